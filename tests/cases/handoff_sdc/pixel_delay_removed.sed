# expect endpoints timed for max
/^set_output_delay {\*}\$core_outside -max 3\.6 \[get_ports pix_\*\]$/d
