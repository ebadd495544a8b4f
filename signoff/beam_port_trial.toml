# Beam-port partition with the spare-cell trial: sign-off configuration
include = "signoff/beam_port.limits.toml"
design = "designs/beam_port.json"
patience = 3

# Folder of the trial, which make sets to its own
[vars]
trial = "build/trial"

[files]
synth = "$trial/released/beam_port/synth/synth.v"
def = "$trial/beam_port/final.def"
gds = "$trial/beam_port/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/beam_port.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/beam_port.sdc"]

# Partition budgets: 1.0 ns inside for own ports, 2.5 ns through a feedthrough
[[timing.port]]
name = ["*"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "sg13g2_buf_2"
load_ff = 10.0

[[timing.port]]
name = ["rst_n", "scan_en", "test_mode", "scan_in*", "beam_in_*", "subband_in_*", "scan_out*", "beam_out_*", "subband_out_*"]
modes = ["func"]
input_ns = [0.0, 6.0527]
output_ns = [0.0, 6.0527]

[[timing.port]]
name = ["rst_n", "scan_en", "test_mode", "scan_in*", "beam_in_*", "subband_in_*", "scan_out*", "beam_out_*", "subband_out_*"]
modes = ["shift"]
input_ns = [0.0, 38.78]
output_ns = [0.0, 38.78]

[[timing.port]]
name = ["thru_beam_in_east*", "thru_subband_in_east*", "thru_beam_out_east*", "thru_subband_out_east*"]
modes = ["func"]
input_ns = [0.0, 3.5527]
output_ns = [0.0, 3.5527]

[[timing.port]]
name = ["thru_beam_in_east*", "thru_subband_in_east*", "thru_beam_out_east*", "thru_subband_out_east*"]
modes = ["shift"]
input_ns = [0.0, 36.28]
output_ns = [0.0, 36.28]

# Scan chains are stitched by the layout flow after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops are swapped to scan flip-flops after the floorplan and stitched by location after global placement; the RTL declares the scan ports, ties scan_out low and leaves scan_in unread"

# The partition counts its own slots, so the downstream frame flag feeds only an RTL assertion
[[allow]]
what = "unread_input"
names = ["subband_in_frame"]
reason = "every unit derives block and frame positions from its own slot generator, which leaves reset with the spine's; the downstream frame flag is part of the stream format and only an RTL assertion checks its alignment"

# The trial starts from the routed partition and only rewires spare cells
[frozen]
start = "$trial/released/beam_port/final/final.def"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
# The change routes up to Metal4 and keeps every wire above it. Metal1 is not held: a rerouted pin can take its
# Via1 at a new place on the pin, whose enclosure is on Metal1.
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "spare cells are rewired on Metal2 to Metal4: a clone of a register, a new load on a net with Metal5 wires, and a new member of a clock-gated group with a hold multiplexer; no cell is added, moved or resized, and the fill stays"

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

# Only the 15 nets whose pins change are rerouted, and a neighbour that the router may move: the six released
# nets that gain loads and keep their wires with a new branch, the two registers' Q nets and four ties that lose
# pins, and the three new nets of the hold multiplexer
[[goal]]
figure = "nets_rerouted"
max = 16
