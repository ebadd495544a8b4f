# Channelizer top level: sign-off configuration
include = "signoff/channelizer.limits.toml"
design = "designs/channelizer.json"
patience = 4

[files]
synth = "build/channelizer/synth/synth.v"
def = "build/channelizer/final/final.def"
gds = "build/channelizer/final/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "beam_port"
lef = "build/beam_port/views/beam_port.lef"
gds = "build/beam_port/final/final.gds"
lib = { slow = "build/beam_port/views/beam_port_slow.lib", typical = "build/beam_port/views/beam_port_typ.lib", fast = "build/beam_port/views/beam_port_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/channelizer.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/channelizer.sdc"]

[power]
workload = "test=workload"
from_ns = "steady_from_ns"
to_ns = "steady_to_ns"

# Scan chains are stitched by the layout flow after global placement
[[inserted]]
hold = { scan_en = 0, "u_beam_*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops are swapped to scan flip-flops after the floorplan and stitched by location after global placement; the RTL declares the scan ports, ties scan_out low and leaves scan_in unread, and at the top ties the partitions' scan inputs, which the layout joins to the lockup latches of the top chains"

# The top's die is 9.3 mm2: its deck run takes the main rules, as at a release, and each partition's own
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
