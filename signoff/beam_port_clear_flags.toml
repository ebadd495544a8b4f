# Beam-port partition, release 1.2.1: sign-off configuration
include = "signoff/beam_port.limits.toml"
design = "designs/beam_port_clear_flags.json"
patience = 3

[files]
synth = "build/eco/clear_flags/beam_port/synth/synth.v"
def = "build/eco/clear_flags/beam_port/final/final.def"
gds = "build/eco/clear_flags/beam_port/final/final.gds"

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

# Reset pulses between two edges in test mode, checked at the partition's ports, where the spine's bus
# assertions cannot see them
[[extra_bench]]
top = "beam_port_pulse_tb"
files = ["build/eco/clear_flags/src/tb/beam_port_pulse_tb.sv"]
plusargs = ["+test=pulse"]

# The change starts from the level's routed release 1.2 layout and only rewires spare cells
[frozen]
start = "build/beam_port/final/final.def"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
# Metal1 is not held: a rerouted pin can take its Via1 at a new place on the pin, whose enclosure is on Metal1.
# Metal5 and Via4 are not held: one released net that gains a load loses its Metal5 wire, rerouted below it.
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "release 1.2.1 clears the partition's flags after the marked status word; the logic is made from spare cells by new wires, and no cell is added, moved or resized, and the fill stays"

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

# Nets rerouted: the 39 nets whose pins the change moves (25 released nets, 14 new ones), and as many
# again for untouched neighbours that the detailed router may move to make room
[[goal]]
figure = "nets_rerouted"
max = 78
