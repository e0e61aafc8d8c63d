# Vertical lifting lane partition
include = "signoff/vlane.limits.toml"
design = "designs/vlane.json"

[files]
synth = "build/vlane/1_synth.v"
odb = "build/vlane/final.odb"
gds = "build/vlane/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/vlane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vlane_shift.sdc"]

# Corners, with the pad cells' Liberty for the chip's testbench
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# State memories
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Stripe memories, for the chip's testbench only
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Scan chains
# The chains are joined at placement and the RTL ties the scan outputs low, so equivalence compares the
# functional mode only.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the scan chains are stitched after global placement"

# Port budgets
# Every lane port is a register on both sides, and the chip side of each port keeps 4.0 ns of the period.
[[timing.port]]
name = ["*"]
input_ns = [-0.1, 4.0]
output_ns = [-0.25, 4.0]
driver = "sg13g2_buf_4"
load_ff = 50

# Lane unit testbench, with vectors from tb/unit/gen_vlane_vectors.py
[[extra_bench]]
top = "vlane_unit_tb"
files = ["tb/unit/vlane_unit_tb.sv"]
plusargs = [
  "+vectors=tests/cases/vlane/mixed",
  "+vectors=tests/cases/vlane/long",
  "+vectors=tests/cases/vlane/short",
  "+vectors=tests/cases/vlane/before_reset +after_reset=tests/cases/vlane/after_reset +reset_cycle=2000"
]

# Reserved bit of the pass tag
[[allow]]
what = "unread_input"
names = ["sample_tag[0]"]
reason = "bit 0 of the pass tag is reserved and always zero, so the lane reads nothing from it"
