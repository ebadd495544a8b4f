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

# At most 85% of release 1.2.1's 332.00 mW (steady window, four partition copies at the west run)
[[goal]]
figure = "power_mw"
max = 282.20

[power]
workload = "test=workload"
from_ns = "steady_from_ns"
to_ns = "steady_to_ns"
# The typical corner; -D power_corner=slow_1p08V_125C measures leakage at 125 C
corner = "$power_corner"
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

[vars]
power_corner = "typ_1p20V_25C"
