# Channelizer top level with the status-clear ECO of release 1.1: sign-off configuration
include = "signoff/channelizer.limits.toml"
design = "designs/channelizer_clear_status.json"
patience = 4

[files]
synth = "build/eco/clear_status/synth/synth.v"
def = "build/eco/clear_status/final/final.def"
gds = "build/eco/clear_status/final/final.gds"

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
# Supply entries at both ends of every TopMetal2 strap, written by scripts/power_sources.py
sources.VDD = [
    ["TopMetal2", 5.580, 1.100],
    ["TopMetal2", 5.580, 2557.960],
    ["TopMetal2", 69.160, 2.000],
    ["TopMetal2", 69.160, 2557.060],
    ["TopMetal2", 144.760, 2.000],
    ["TopMetal2", 144.760, 2557.060],
    ["TopMetal2", 220.360, 2.000],
    ["TopMetal2", 220.360, 2557.060],
    ["TopMetal2", 295.960, 2.000],
    ["TopMetal2", 295.960, 2557.060],
    ["TopMetal2", 371.560, 2.000],
    ["TopMetal2", 371.560, 2557.060],
    ["TopMetal2", 447.160, 2.000],
    ["TopMetal2", 447.160, 2557.060],
    ["TopMetal2", 522.760, 2.000],
    ["TopMetal2", 522.760, 2557.060],
    ["TopMetal2", 598.360, 2.000],
    ["TopMetal2", 598.360, 2557.060],
    ["TopMetal2", 673.960, 2.000],
    ["TopMetal2", 673.960, 2557.060],
    ["TopMetal2", 749.560, 2.000],
    ["TopMetal2", 749.560, 2557.060],
    ["TopMetal2", 825.160, 2.000],
    ["TopMetal2", 825.160, 2557.060],
    ["TopMetal2", 900.760, 2.000],
    ["TopMetal2", 900.760, 2557.060],
    ["TopMetal2", 976.360, 2.000],
    ["TopMetal2", 976.360, 2557.060],
    ["TopMetal2", 1051.960, 2.000],
    ["TopMetal2", 1051.960, 2557.060],
    ["TopMetal2", 1127.560, 2.000],
    ["TopMetal2", 1127.560, 2557.060],
    ["TopMetal2", 1203.160, 2.000],
    ["TopMetal2", 1203.160, 2557.060],
    ["TopMetal2", 1288.380, 1.100],
    ["TopMetal2", 1288.380, 2557.960],
    ["TopMetal2", 1355.560, 2.000],
    ["TopMetal2", 1355.560, 2557.060],
    ["TopMetal2", 1431.160, 2.000],
    ["TopMetal2", 1431.160, 2557.060],
    ["TopMetal2", 1506.760, 2.000],
    ["TopMetal2", 1506.760, 2557.060],
    ["TopMetal2", 1582.360, 2.000],
    ["TopMetal2", 1582.360, 2557.060],
    ["TopMetal2", 1657.960, 2.000],
    ["TopMetal2", 1657.960, 2557.060],
    ["TopMetal2", 1733.560, 2.000],
    ["TopMetal2", 1733.560, 2557.060],
    ["TopMetal2", 1809.160, 2.000],
    ["TopMetal2", 1809.160, 2557.060],
    ["TopMetal2", 1884.760, 2.000],
    ["TopMetal2", 1884.760, 2557.060],
    ["TopMetal2", 1960.360, 2.000],
    ["TopMetal2", 1960.360, 2557.060],
    ["TopMetal2", 2035.960, 2.000],
    ["TopMetal2", 2035.960, 2557.060],
    ["TopMetal2", 2111.560, 2.000],
    ["TopMetal2", 2111.560, 2557.060],
    ["TopMetal2", 2187.160, 2.000],
    ["TopMetal2", 2187.160, 2557.060],
    ["TopMetal2", 2262.760, 2.000],
    ["TopMetal2", 2262.760, 2557.060],
    ["TopMetal2", 2338.360, 2.000],
    ["TopMetal2", 2338.360, 2557.060],
    ["TopMetal2", 2413.960, 2.000],
    ["TopMetal2", 2413.960, 2557.060],
    ["TopMetal2", 2489.560, 2.000],
    ["TopMetal2", 2489.560, 2557.060],
    ["TopMetal2", 2581.740, 2.000],
    ["TopMetal2", 2581.740, 2557.060],
    ["TopMetal2", 2657.340, 2.000],
    ["TopMetal2", 2657.340, 2557.060],
    ["TopMetal2", 2732.940, 2.000],
    ["TopMetal2", 2732.940, 2557.060],
    ["TopMetal2", 2808.540, 2.000],
    ["TopMetal2", 2808.540, 2557.060],
    ["TopMetal2", 2884.140, 2.000],
    ["TopMetal2", 2884.140, 2557.060],
    ["TopMetal2", 2959.740, 2.000],
    ["TopMetal2", 2959.740, 2557.060],
    ["TopMetal2", 3035.340, 2.000],
    ["TopMetal2", 3035.340, 2557.060],
    ["TopMetal2", 3110.940, 2.000],
    ["TopMetal2", 3110.940, 2557.060],
    ["TopMetal2", 3186.540, 2.000],
    ["TopMetal2", 3186.540, 2557.060],
    ["TopMetal2", 3262.140, 2.000],
    ["TopMetal2", 3262.140, 2557.060],
    ["TopMetal2", 3337.740, 2.000],
    ["TopMetal2", 3337.740, 2557.060],
    ["TopMetal2", 3383.920, 1.100],
    ["TopMetal2", 3383.920, 2557.960],
]
sources.VSS = [
    ["TopMetal2", 9.780, 1.100],
    ["TopMetal2", 9.780, 2557.960],
    ["TopMetal2", 31.360, 2.000],
    ["TopMetal2", 31.360, 2557.060],
    ["TopMetal2", 106.960, 2.000],
    ["TopMetal2", 106.960, 2557.060],
    ["TopMetal2", 182.560, 2.000],
    ["TopMetal2", 182.560, 2557.060],
    ["TopMetal2", 258.160, 2.000],
    ["TopMetal2", 258.160, 2557.060],
    ["TopMetal2", 333.760, 2.000],
    ["TopMetal2", 333.760, 2557.060],
    ["TopMetal2", 409.360, 2.000],
    ["TopMetal2", 409.360, 2557.060],
    ["TopMetal2", 484.960, 2.000],
    ["TopMetal2", 484.960, 2557.060],
    ["TopMetal2", 560.560, 2.000],
    ["TopMetal2", 560.560, 2557.060],
    ["TopMetal2", 636.160, 2.000],
    ["TopMetal2", 636.160, 2557.060],
    ["TopMetal2", 711.760, 2.000],
    ["TopMetal2", 711.760, 2557.060],
    ["TopMetal2", 787.360, 2.000],
    ["TopMetal2", 787.360, 2557.060],
    ["TopMetal2", 862.960, 2.000],
    ["TopMetal2", 862.960, 2557.060],
    ["TopMetal2", 938.560, 2.000],
    ["TopMetal2", 938.560, 2557.060],
    ["TopMetal2", 1014.160, 2.000],
    ["TopMetal2", 1014.160, 2557.060],
    ["TopMetal2", 1089.760, 2.000],
    ["TopMetal2", 1089.760, 2557.060],
    ["TopMetal2", 1165.360, 2.000],
    ["TopMetal2", 1165.360, 2557.060],
    ["TopMetal2", 1240.960, 2.000],
    ["TopMetal2", 1240.960, 2557.060],
    ["TopMetal2", 1292.580, 1.100],
    ["TopMetal2", 1292.580, 2557.960],
    ["TopMetal2", 1317.760, 2.000],
    ["TopMetal2", 1317.760, 2557.060],
    ["TopMetal2", 1393.360, 2.000],
    ["TopMetal2", 1393.360, 2557.060],
    ["TopMetal2", 1468.960, 2.000],
    ["TopMetal2", 1468.960, 2557.060],
    ["TopMetal2", 1544.560, 2.000],
    ["TopMetal2", 1544.560, 2557.060],
    ["TopMetal2", 1620.160, 2.000],
    ["TopMetal2", 1620.160, 2557.060],
    ["TopMetal2", 1695.760, 2.000],
    ["TopMetal2", 1695.760, 2557.060],
    ["TopMetal2", 1771.360, 2.000],
    ["TopMetal2", 1771.360, 2557.060],
    ["TopMetal2", 1846.960, 2.000],
    ["TopMetal2", 1846.960, 2557.060],
    ["TopMetal2", 1922.560, 2.000],
    ["TopMetal2", 1922.560, 2557.060],
    ["TopMetal2", 1998.160, 2.000],
    ["TopMetal2", 1998.160, 2557.060],
    ["TopMetal2", 2073.760, 2.000],
    ["TopMetal2", 2073.760, 2557.060],
    ["TopMetal2", 2149.360, 2.000],
    ["TopMetal2", 2149.360, 2557.060],
    ["TopMetal2", 2224.960, 2.000],
    ["TopMetal2", 2224.960, 2557.060],
    ["TopMetal2", 2300.560, 2.000],
    ["TopMetal2", 2300.560, 2557.060],
    ["TopMetal2", 2376.160, 2.000],
    ["TopMetal2", 2376.160, 2557.060],
    ["TopMetal2", 2451.760, 2.000],
    ["TopMetal2", 2451.760, 2557.060],
    ["TopMetal2", 2527.360, 2.000],
    ["TopMetal2", 2527.360, 2557.060],
    ["TopMetal2", 2619.540, 2.000],
    ["TopMetal2", 2619.540, 2557.060],
    ["TopMetal2", 2695.140, 2.000],
    ["TopMetal2", 2695.140, 2557.060],
    ["TopMetal2", 2770.740, 2.000],
    ["TopMetal2", 2770.740, 2557.060],
    ["TopMetal2", 2846.340, 2.000],
    ["TopMetal2", 2846.340, 2557.060],
    ["TopMetal2", 2921.940, 2.000],
    ["TopMetal2", 2921.940, 2557.060],
    ["TopMetal2", 2997.540, 2.000],
    ["TopMetal2", 2997.540, 2557.060],
    ["TopMetal2", 3073.140, 2.000],
    ["TopMetal2", 3073.140, 2557.060],
    ["TopMetal2", 3148.740, 2.000],
    ["TopMetal2", 3148.740, 2557.060],
    ["TopMetal2", 3224.340, 2.000],
    ["TopMetal2", 3224.340, 2557.060],
    ["TopMetal2", 3299.940, 2.000],
    ["TopMetal2", 3299.940, 2557.060],
    ["TopMetal2", 3375.540, 2.000],
    ["TopMetal2", 3375.540, 2557.060],
]
# End of supply entries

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

# The ECO starts from the routed top of release 1.0.1 and keeps its ports, pins, outline, placement and tree
# The ECO removes the released cells whose only reader was the replaced logic and adds four flip-flops; the
# list below is written by eco/clear_status/frozen.py from the edit list.
[frozen]
start = "build/channelizer/final/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the patch rebuilds the fan-in of 15 registers and adds the four parsers' clear flip-flops; the released cells that only the replaced logic read are removed, and the new flip-flops join leaves of the released clock tree"
# Frozen exceptions, written by eco/clear_status/frozen.py
except = [
    "_18008_",
    "_18009_",
    "_18857_",
    "_18965_",
    "_18966_",
    "_18967_",
    "_18968_",
    "_18973_",
    "_19085_",
    "_19087_",
    "_19088_",
    "_19090_",
    "_19091_",
    "_19093_",
    "_19096_",
    "_19097_",
    "_19405_",
    "_19895_",
    "_19896_",
    "_19897_",
    "_19898_",
    "_19899_",
    "_19900_",
    "_19901_",
    "_19902_",
    "_19926_",
    "_19927_",
    "_19930_",
    "_19931_",
    "_19932_",
    "_19934_",
    "_19935_",
    "_19937_",
    "_19938_",
    "_19939_",
    "_19940_",
    "_19941_",
    "_19942_",
    "_19943_",
    "_19944_",
    "_19945_",
    "_19947_",
    "_19949_",
    "_19950_",
    "_19951_",
    "_19954_",
    "_19955_",
    "_19956_",
    "_19957_",
    "_19958_",
    "_19985_",
    "_19986_",
    "_19988_",
    "_19989_",
    "_19990_",
    "_19991_",
    "_19992_",
    "_19994_",
    "_19995_",
    "_19996_",
    "_19997_",
    "_19998_",
    "u_config_parser_0.clear$_DFF_PP0_",
    "u_config_parser_1.clear$_DFF_PP0_",
    "u_config_parser_2.clear$_DFF_PP0_",
    "u_config_parser_3.clear$_DFF_PP0_",
]
# End of frozen exceptions

# Cells added: at most twice the synthesized difference of the changed logic, 201 cells
[[goal]]
figure = "cells_added"
max = 402

# No released cell moves
[[goal]]
figure = "cells_moved"
max = 0

# Nets rerouted: at most three for each cell of the synthesized difference, its own output net and two
# released nets whose pins change or that the router takes up beside it
[[goal]]
figure = "nets_rerouted"
max = 603
