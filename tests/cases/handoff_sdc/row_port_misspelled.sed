# expect Warning.*row_start
s/^\(set_input_delay {\*}\$core_outside -max 3\.6 \[get_ports {row_sync \)row_first}\]$/\1row_start}]/
