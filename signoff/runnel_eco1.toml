# Runnel-DWT chip, output pad ECO
include = ["signoff/runnel.limits.toml", "signoff/runnel_chip.toml"]

# The RTL is a copy with eco/runnel_eco1.patch applied, which make eco-rtl writes with this design file.
design = "build/runnel_eco1/design.json"

[files]
synth = "build/runnel_eco1/1_synth.v"
odb = "build/runnel_eco1/final.odb"
gds = "build/runnel_eco1/final.gds"

# Frozen from the signed-off chip
[frozen]
start = "build/runnel/final.odb"
keep = ["ports", "netlist", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
except = ["u_pad_out_*"]
reason = "the output bus and its forwarded clock swap their sg13g2_IOPadOut30mA pads for sg13g2_IOPadOut16mA, of the same footprint and pins, to lower the bounce on the I/O supplies (Integration notes, section Simultaneous switching of the outputs)"

# Targets of the ECO: the 35 pad cells change and nothing else is added, removed, moved or rerouted
[[goal]]
figure = "cells_resized"
min = 35
max = 35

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
figure = "nets_rerouted"
max = 0

# The capacity run must see a slower scheduler (design review R2)
# The patch changes the repository's RTL, and make eco-rtl carries it into the ECO's copy.
[[fault]]
patch = "tests/faults/slow_scheduler.patch"
build = "make eco-rtl"
fails = "bench:run/test=capacity"
