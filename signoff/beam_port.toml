# Beam-port partition: sign-off configuration
include = "signoff/beam_port.limits.toml"
name = "beam_port$side"
design = "designs/beam_port$side.json"
patience = 3

[files]
synth = "build/beam_port/synth/synth.v"
def = "build/beam_port/final/final.def"
gds = "build/beam_port/final/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Power on the workload run's steady window, as at the top
# The bench's instance is a west partition, whose feedthroughs carry nothing; -D side=_east runs the power
# check with an east instance's activity (designs/beam_port_east.json).
[power]
workload = "test=workload"
from_ns = "steady_from_ns"
to_ns = "steady_to_ns"
# The typical corner; -D power_corner=slow_1p08V_125C measures leakage at 125 C
corner = "$power_corner"

# At most 85% of release 1.2.1's 73.06 mW (west instance, steady window); the east instance's bound is
# 62.67 mW, so this bound holds both
[[goal]]
figure = "power_mw"
max = 62.10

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
files = ["tb/beam_port_pulse_tb.sv"]
plusargs = ["+test=pulse"]

[vars]
side = ""
power_corner = "typ_1p20V_25C"
