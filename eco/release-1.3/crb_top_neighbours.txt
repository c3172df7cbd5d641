# Nets routed again beside the changed ones, because a held wire of theirs blocked a changed
# pin in run eco-1. The first five sit next to a changed net's via on a cell, where the
# sign-off routing check found Metal2 spacing while their wires were held. The router itself
# reported the other three, against the routes of _1320_ and of bit 0's next state.
net2371              # _5637_, beside _0634_
_1320_               # _3774_, beside net2870
net2382              # _4549_, beside _2024_
_2059_               # beside _2025_ at 1094.9, 912.0 um
_2112_               # beside _2025_ at 1274.9, 904.4 um
net3146              # beside _1320_
row_number\[3\]      # beside _1320_
spare_u_regs_6_low   # tie net across the output of spare_u_regs_0
_1292_               # beside net3148 at 748.8, 926.7 um (second routed database)
net2481              # beside row_number\[3\] at 1105.9, 962.9 um (second routed database)
_2060_               # beside _2059_, reported by the router (third routed database)
_2733_               # beside net2481, reported by the router (third routed database)
_2735_               # beside net2481, reported by the router (third routed database)
