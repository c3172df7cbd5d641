# Renames the partition's reset bypass multiplexer, which the parasitics still name.
s/ u_reset_bypass (/ u_reset_bypass_renamed (/
