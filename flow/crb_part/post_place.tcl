# SUPPLY PINS
# Buffers from timing repair come without supply connections until the final report, so the
# placed database is connected here for the checks that read it.
global_connect
