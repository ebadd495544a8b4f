# Channelizer top level with the spare-cell trial: sign-off configuration
include = "signoff/channelizer.limits.toml"
design = "designs/channelizer.json"
patience = 4

# Folder of the trial, which make sets to its own
[vars]
trial = "build/trial"

[files]
synth = "$trial/released/channelizer/synth/synth.v"
def = "$trial/channelizer/final.def"
gds = "$trial/channelizer/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "beam_port"
lef = "$trial/released/beam_port/views/beam_port.lef"
gds = "$trial/released/beam_port/final/final.gds"
lib = { slow = "$trial/released/beam_port/views/beam_port_slow.lib", typical = "$trial/released/beam_port/views/beam_port_typ.lib", fast = "$trial/released/beam_port/views/beam_port_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/channelizer.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/channelizer.sdc"]

# Scan chains are stitched by the layout flow after global placement
[[inserted]]
hold = { scan_en = 0, "u_beam_*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops are swapped to scan flip-flops after the floorplan and stitched by location after global placement; the RTL declares the scan ports, ties scan_out low and leaves scan_in unread, and at the top ties the partitions' scan inputs, which the layout joins to the lockup latches of the top chains"

# The top's die is 8.69 mm2 (3,395 um by 2,559 um): its deck run takes the main rules, as at a release, and each partition's own
# run takes the extra rules too
[decks]
extra_rules = false

# Lockup latches where a top scan chain enters a partition chain
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each top chain passes through two partition chains; a negative-level lockup latch (sg13g2_dllrq_1, reset tied high) holds the bit for half a cycle where the chain changes level, so skew between the levels cannot cause a hold race in shift"

# The subsystem's reset input is asynchronous
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is an asynchronous, active-low input; u_reset_sync asserts at once and releases through two stages, and its output feeds only the partitions' pin registers and the spine's matching register"

# The trial starts from the routed top and only rewires spare cells
[frozen]
start = "$trial/released/channelizer/final/final.def"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
# The change routes up to Metal4 and keeps every wire above it. Metal1 is not held: a rerouted pin can take its
# Via1 at a new place on the pin, whose enclosure is on Metal1.
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "spare cells are rewired on Metal2 to Metal4: two inverters on a config parser's register output and a new load on a net with Metal5 wires; no cell is added, moved or resized, and the fill stays"

# Nothing placed, moved, resized or removed
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Only the six nets whose pins change are rerouted: the register's output, two ties, the two new nets of the
# pair, and the net with Metal5 wires that keeps its wire with a new branch
[[goal]]
figure = "nets_rerouted"
max = 6
