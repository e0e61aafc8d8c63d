# Runnel-DWT chip: modes, corners, views, ports, crossings and supplies
# The chip's sign-off configuration includes this file, as does the configuration of release 1.3's output pad
# ECO, which make does not build.

# Modes
[[mode]]
name = "func"
sdc = ["constraints/runnel_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/runnel_shift.sdc"]

# Corners, with the pad cells' own Liberty
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Memories
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Vertical lane partition, hardened by signoff/vlane.toml
[[macro]]
name = "vlane"
lef = "build/vlane/vlane.lef"
gds = "build/vlane/final.gds"
lib = { slow = "build/vlane/vlane_slow.lib", typical = "build/vlane/vlane_typ.lib", fast = "build/vlane/vlane_fast.lib" }

# Interrupt, a sticky level that the host reads through its own synchronizer
# The constraints bound it from its register by one core period and keep its hold check against the core clock
# edge, through an output delay of zero either way.
[[timing.port]]
name = ["irq"]
modes = ["func"]
output_ns = [0.0, 0.0]

# Board loads
[[timing.macro_pin]]
name = ["u_pad_out_clk_fwd/pad", "u_pad_out_data_*/pad", "u_pad_out_valid/pad", "u_pad_out_start/pad", "u_pad_irq/pad"]
reason = "the 10 pF board load is above the output pads' Liberty limits (2.6 pF for the 30 mA pad, 2.1 pF for the 16 mA pad) and inside their delay tables (to 30 and 15 pF)"

# Scan chains
# The chains, their lockup latches and the lanes' segments are joined at placement, so equivalence compares the
# functional mode only.
[[inserted]]
hold = { test_mode = 0, scan_en = 0 }
stage = "layout"
reason = "the scan chains are stitched after global placement, through the lanes and lockup latches, onto the scan inputs of the test multiplexers"

# Pad inputs that the specification calls asynchronous or static
[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "the reset pad, released through a two-flop synchronizer in each clock domain"

[[crossing]]
scheme = "synchroniser"
from = ["out_hold"]
reason = "an outside pin, asynchronous to out_clk"

[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "held constant in each mode"

# Crossings between the clock domains
[[crossing]]
scheme = "synchroniser"
from = ["u_core.event_acknowledge", "u_core.event_request", "u_core.row_free_toggle", "u_core.row_release_toggle", "u_core.u_out_link.u_fifo.read_gray", "u_core.u_out_link.u_fifo.u_write_pointer_sync.data_in"]
reason = "toggle handshakes between the pixel and core domains, and the Gray-coded pointers of the output FIFO, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core.event_data", "u_core.row_release_info"]
reason = "flag events and row release fields, held by the pixel domain until the core acknowledges the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_out_link.u_fifo.storage"]
reason = "output FIFO words, read only below the synchronized write pointer"

[[crossing]]
scheme = "other"
from = ["pix_data"]
to = ["u_core.u_vlane0.scan_in", "u_core.u_vlane1.scan_in"]
reason = "the lanes' scan inputs, read only in shift mode, where the core clock times the pixel pads; the scan enable holds them unread in functional mode"

# Bench runs beyond the twelve of design.json: frame gaps after short tiles and short frames, each at the
# interface guide's least gap and below it, and short last tiles of one level; a hold or a slow output clock
# over the end of a frame whose last tile is short; level count increases and short last tiles behind full
# tiles with the gap kept; short frames with one level more after frames that end in a short tile, with the
# gap kept; the LL copy after level count decreases; holds that end as a stripe's buffer is freed; and frames
# of full tiles under a duty-cycled hold or a slow output clock, and a frame after a short last tile under a
# slow output clock, which may lose stripes but no input row
[[extra_bench]]
top = "runnel_tb"
files = ["tb/runnel_tb.sv"]
plusargs = ["+test=short_tile_gap", "+test=short_frame_gap", "+test=short_tile_levels", "+test=hold_short_tile",
            "+test=level_increase", "+test=short_tile_level_increase", "+test=short_last_tile", "+test=ll_copy",
            "+test=hold_stripe_free", "+test=duty_hold", "+test=slow_output", "+test=slow_output_short_tile"]

# Lockup latches of the scan chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock domain to another, transparent while the launching clock is low"

# Supply feed points
[power]
# Core supplies enter at the pad end of each TopMetal2 feed strip, and I/O supplies at the bond pins of
# their pads, which feed no cell of the core. Written by flow/power_sources.tcl from the routed chip.
sources.VDD = [
  ["TopMetal2", 892.330, 280.670],  # u_pad_vdd_0
  ["TopMetal2", 868.995, 280.665],  # u_pad_vdd_0
  ["TopMetal2", 845.665, 280.665],  # u_pad_vdd_0
  ["TopMetal2", 2318.330, 548.330],  # u_pad_vdd_1
  ["TopMetal2", 2318.335, 524.995],  # u_pad_vdd_1
  ["TopMetal2", 2318.335, 501.665],  # u_pad_vdd_1
  ["TopMetal2", 2318.330, 1839.330],  # u_pad_vdd_2
  ["TopMetal2", 2318.335, 1815.995],  # u_pad_vdd_2
  ["TopMetal2", 2318.335, 1792.665],  # u_pad_vdd_2
  ["TopMetal2", 1236.330, 2318.330],  # u_pad_vdd_3
  ["TopMetal2", 1212.995, 2318.335],  # u_pad_vdd_3
  ["TopMetal2", 1189.665, 2318.335],  # u_pad_vdd_3
  ["TopMetal2", 280.670, 548.330],  # u_pad_vdd_4
  ["TopMetal2", 280.665, 524.995],  # u_pad_vdd_4
  ["TopMetal2", 280.665, 501.665],  # u_pad_vdd_4
  ["TopMetal2", 280.670, 2011.330],  # u_pad_vdd_5
  ["TopMetal2", 280.665, 1987.995],  # u_pad_vdd_5
  ["TopMetal2", 280.665, 1964.665],  # u_pad_vdd_5
]
sources.VSS = [
  ["TopMetal2", 550.000, 300.000],  # u_pad_vss_0
  ["TopMetal2", 525.000, 300.000],  # u_pad_vss_0
  ["TopMetal2", 500.000, 300.000],  # u_pad_vss_0
  ["TopMetal2", 1927.000, 300.000],  # u_pad_vss_1
  ["TopMetal2", 1902.000, 300.000],  # u_pad_vss_1
  ["TopMetal2", 1877.000, 300.000],  # u_pad_vss_1
  ["TopMetal2", 2299.000, 1238.000],  # u_pad_vss_2
  ["TopMetal2", 2299.000, 1213.000],  # u_pad_vss_2
  ["TopMetal2", 2299.000, 1188.000],  # u_pad_vss_2
  ["TopMetal2", 550.000, 2299.000],  # u_pad_vss_3
  ["TopMetal2", 525.000, 2299.000],  # u_pad_vss_3
  ["TopMetal2", 500.000, 2299.000],  # u_pad_vss_3
  ["TopMetal2", 1841.000, 2299.000],  # u_pad_vss_4
  ["TopMetal2", 1816.000, 2299.000],  # u_pad_vss_4
  ["TopMetal2", 1791.000, 2299.000],  # u_pad_vss_4
  ["TopMetal2", 300.000, 1325.000],  # u_pad_vss_5
  ["TopMetal2", 300.000, 1300.000],  # u_pad_vss_5
  ["TopMetal2", 300.000, 1275.000],  # u_pad_vss_5
]
sources.IOVDD = [
  ["TopMetal2", 1213.000, 131.500],  # u_pad_iovdd_0
  ["TopMetal2", 2467.500, 1472.000],  # u_pad_iovdd_1
  ["TopMetal2", 869.000, 2467.500],  # u_pad_iovdd_2
  ["TopMetal2", 2074.000, 2467.500],  # u_pad_iovdd_3
  ["TopMetal2", 131.500, 955.000],  # u_pad_iovdd_4
]
sources.IOVSS = [
  ["TopMetal2", 1558.000, 131.500],  # u_pad_iovss_0
  ["TopMetal2", 2467.500, 783.000],  # u_pad_iovss_1
  ["TopMetal2", 2467.500, 2074.000],  # u_pad_iovss_2
  ["TopMetal2", 1472.000, 2467.500],  # u_pad_iovss_3
  ["TopMetal2", 131.500, 1730.000],  # u_pad_iovss_4
]
