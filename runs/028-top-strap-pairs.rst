Strap pairs of the top's tie strip and middle channel
=====================================================

The top's grid has a pair of 2.2 um straps, VDD and VSS, over the tie strip west of the partitions and over
the channel between the two columns. Since run 006 the grid builder laid only the first of each pair, and
the plan listed the hole with its cause unknown. The power stage's log names no dropped strap. Its only
messages about these regions are::

    [WARNING PDN-0178] Remaining channel (3.8400, 3.5600) - (11.5200, 1274.0800) on Metal1 for nets: VSS
    [WARNING PDN-0178] Remaining channel (3.8400, 1281.2000) - (11.5200, 2555.5000) on Metal1 for nets: VSS
    [INFO PDN-0254] With straps laid along the lanes between blocks, the grid is whole.

The second message is the builder's own repair, which laid a TopMetal1 VSS strap at x 8.35 to 9.99 um and
1,293.12 to 1,295.32 um with nothing above it on TopMetal2. The missing VSS straps belong at 8.68 to 10.88 um
and 1,291.48 to 1,293.68 um, 2.0 um east of their VDD partners. No obstruction is near them: the partition
abstract blocks Metal1 to TopMetal1 over its outline, 3.04 um and 6.64 um away, the strip's blockage holds
placement only, and the SRAMs block Metal1 to Metal4 far to the east. Skipping the trim step changed
nothing. Laid alone, the VSS strap goes in at its place; with the two commands swapped, the VDD strap is the
one dropped. Stepping the gap found the rule: on TopMetal1 a gap of 3.28 um loses the strap and 3.285 um
keeps it, on TopMetal2 4.0 um loses it and 4.005 um keeps it. The builder drops a strap within twice the
layer's spacing of another net's strap from another command, and the 7.68 um strip leaves at most 3.28 um
between two 2.2 um straps, so no spacing could have kept both.

Each pair is now one ``add_pdn_stripe`` on each layer that names both nets with ``-spacing 2.0``, which
the builder keeps. With its repair no longer needed, the builder also stopped laying a TopMetal1 VDD strap
at x 3,371.3 um beside the banks, which it had placed as a side effect, and the VDD drop east of the banks
rose to 5.65 mV. The spine's straps end with a VSS strap 14.56 um short of the core's east edge, so the VDD
rails there had no strap of their own. A VDD strap at x 3,383.92 um on both top layers closes that, and
``scripts/power_sources.py`` wrote the three new straps' ends into ``signoff/channelizer.toml``; ``--check``
failed on the old list and passes on the new.

================================================== =============== =============== ===============
figure                                             release 1.0     pairs only      pairs and east
                                                                                   strap
================================================== =============== =============== ===============
strip and channel straps, VDD / VSS, each layer    1 / 0 on TM2    1 / 1           1 / 1
full-height TopMetal2 straps, VDD / VSS            45 / 45         45 / 47         46 / 47
global route overflow                              2 tracks        3 tracks        1 track
router violations, final check markers             0, 0            0, 0            0, 0
worst drop, ``signoff --only ir``                  0.381%          0.471% (VDD)    0.381% (VSS),
                                                                                   0.328% (VDD)
DRC, ``signoff --only drc``                        0 (run 023)     not run         0
setup at slow / hold at fast, flow's final stage   +0.801 / +0.073 not recorded    +0.814 / +0.074
================================================== =============== =============== ===============

A run of the ``ir`` check alone reads 0.381% on the layout of release 1.0, where the whole sign-off run
reads 0.538% (runs 023 and 026), because only the whole run gives it the bench's workload activity. The
columns above compare like with like; run 029 gives the whole run's figure on the new grid. Inside the strip
and the channel the drop is small either way, the channel's mean VSS drop going from 0.19 to 0.01 mV. The
``grid`` check passes, and rebuilding with the final script gave the same DEF and GDS.

Not checked here: LVS, antennas and timing sign-off, which run 029 covers. In that whole sign-off run the
top's worst drop is 0.538% (6.46 mV), as in release 1.0: it lies in the spine's west half at mid-height,
far from the strip, the channel and the banks' east side, so the new straps did not move it. Overflow is
1 track, and the router, DRC and LVS are clean.
