# Nets routed again beside the changed ones. Each has a pin on a cell that a changed net also
# reaches, and the sign-off routing check of run eco-1 found Metal2 spacing between the two
# nets' vias on that cell while this wire was held.
net2371   # _5637_, beside _0634_
_1320_    # _3774_, beside net2870
net2382   # _4549_, beside _2024_
_2059_    # beside _2025_ at 1094.9, 912.0 um
_2112_    # beside _2025_ at 1274.9, 904.4 um
