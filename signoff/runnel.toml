# Runnel-DWT chip top
include = ["signoff/runnel.limits.toml", "signoff/runnel_chip.toml"]
design = "design.json"

[files]
synth = "build/runnel/1_synth.v"
odb = "build/runnel/final.odb"
gds = "build/runnel/final.gds"

# The capacity run must see a slower scheduler (design review R2)
[[fault]]
patch = "tests/faults/slow_scheduler.patch"
fails = "bench:run/test=capacity"
