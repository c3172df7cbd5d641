# Every clear and preset arc of the kit's registers and latches is disabled. Recovery and
# removal are still timed, but no path runs through a clear or preset pin to a register.
set_disable_timing -from RESET_B [get_lib_cells {*/sg13g2_*dfrbp* */sg13g2_*dfbbp* */sg13g2_dlhr* */sg13g2_dllr*}]
set_disable_timing -from SET_B [get_lib_cells */sg13g2_*dfbbp*]
