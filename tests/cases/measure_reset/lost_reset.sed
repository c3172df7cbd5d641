# Drop the reset value of the tap's dither sign register.
/^      part_row_dither <= 1'b1;$/d
