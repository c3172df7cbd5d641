# Scan enable high in the functional mode: the lock-up latches then feed flops that take
# their scan input, so the false path from them no longer holds.
set_case_analysis 1 [get_ports scan_en]
