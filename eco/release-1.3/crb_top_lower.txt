# Nets routed first and alone on Metal2 and Metal3. Each ends at a spare input far from its
# driver, and routed on every layer it rose to Metal4, so the spare gate saw up to 421 times
# its area of Metal3 not yet joined to the driver (run eco-1).
_0634_
_2810_
