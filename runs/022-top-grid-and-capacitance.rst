Top grid fed at the strap ends, and the top's capacitance margin
================================================================

Until run 016 the top's TopMetal2 straps were the stock 2.2 um, and the sign-off drop analysis fed each net
over all of its TopMetal2 pin shapes, so every point of every strap was a source and the drop (0.15%) said
little about the grid. The plan places the supply entries at both ends of every TopMetal2 strap, at the
north and south edges. ``scripts/power_sources.py`` now writes exactly those 90 points into
``signoff/channelizer.toml`` from the routed top, and ``make signoff`` fails if they differ from the layout.
The derivation in the plan (Power) gives 8.7 mV at mid-height on a 2.2 um strap over a partition column and
5.8 mV on a 4.0 um one, so the straps over the spine and the partitions are now 4.0 um wide. The grid
builder drops the TopMetal2 straps over the VSS straps of the tie strip and the middle channel at any
spacing tried (2.0, 2.4 and 3.6 um; at 3.6 it also fails to connect the TopMetal1 straps), as it did in run
016; their rails are fed through the rows of the middle channel.

The first ``make signoff`` on a clean checkout (commit ``6627fbe``) then failed the top's electrical check on
one net::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_beam_ne/scan_out[3] 312.5 fF (at most 300)

The net carries scan chain 3 from the north-east partition's south-east corner to the north-west
partition's scan input, 1.3 mm west. The flow's repair saw 280 fF on its nominal extraction, under the
limit, while sign-off judges the slow corner on the maximum RC, 1.12 times nominal. The top's routing stage
now repairs capacitance with 15% in hand (``route(cap_margin)`` in ``flow/channelizer/setup.tcl``, passed to
``repair_design -cap_margin``), which buffers that net and eight others. Electrical then passes 19 of 19
(``--only parasitics,electrical``).

=========================================== =============== ======================= ================
figure                                      run 016         first clean run         with the margin
=========================================== =============== ======================= ================
TopMetal2 strap width                       2.2 um          4.0 um                  4.0 um
drop sources                                every strap     90 strap ends           90 strap ends
IR drop, sign-off                           0.153%          0.538% (6.46 mV)        run 023
placed cells (sign-off)                     18,039          18,198                  run 023
setup, flow, slow                           +0.897 ns       +0.792 ns               +0.801 ns
hold, flow, fast                            +0.080 ns       +0.080 ns               +0.073 ns
global route overflow, router violations    1, 0            2, 0                    2, 0
setup / hold, sign-off                      +0.874 / +0.029 +0.640 / +0.070 ns      run 023
DRC markers (main rules), LVS               0, clean        0, clean                run 023
electrical                                  passes          1 pin over              passes
=========================================== =============== ======================= ================

The drop of 6.46 mV with real sources matches the derivation (5.8 mV on a column strap, plus the spine's
share) and leaves 0.96% of the top's 1.5% share. The top's worst setup path in the first clean run is the
``rst_n`` input into the reset synchronizer, which its ``set_max_delay`` bounds (+0.640 ns); the cause of
the change from run 016 was not traced.
