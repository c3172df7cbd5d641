# METAL ECO
# Release 1.3 is the release 1.2 top with a functional change in its metal and via layers
# alone, made from the spares on the base's final database. files.synth is the patched RTL
# through the top's own synthesis, which the equivalence check holds the patched layout to.
[files]
synth = "build/eco/synth.v"
odb = "build/crb_top/eco.odb"
gds = "build/crb_top/eco.gds"

[frozen]
start = "build/crb_top/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
reason = "a metal-only change on the release 1.2 base layers: every cell, fill, tie and diode keeps its master and place, and the clock tree keeps its cells and sinks"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
