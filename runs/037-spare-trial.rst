Spare-cell trial: a metal-only change at each level
===================================================

Release 1.2 places spare-cell clusters at both levels (Channelizer design, section Spare cells). This run
tries them once with a small change at each level, made in the metal layers alone on a copy of the routed
database, and signs both copies off in the checks that a metal-only change must pass. The change is not
released. The layouts are those of ``make flow-final`` and ``make views`` with the spare clusters of the
place stage, built in this run from the release 1.1 sources.

The change
----------

``make spare-trial`` runs ``eco/spares/trial.tcl`` on a copy of ``build/BLOCK/final/final.odb`` of each level
and writes ``build/trial/BLOCK/final.{odb,def,v,gds,sdc,spef}``, with the changed nets and pins in
``changes.txt`` and the figures in ``summary.txt``. The script places, moves, resizes and removes no cell and
leaves the fill where it is. It opens an incremental global route, moves the spares' inputs from their tie
nets to the change's nets, destroys the wires of every net whose pins changed, and routes them globally and
in detail. It then checks antennas at the full ratio (no margin), counts the router's markers, extracts,
times slow and fast, and fails on any antenna, marker, negative slack or new limit violation. The GDS is
streamed by ``flow/lib/gds.py`` as for the release, the top's with the released partition.
``eco/spares/routes.py`` then compares each DEF with the released one and fails on any added, removed,
resized or moved cell, on a change to the supply nets, pins or blockages, and on a wire or via on a held
layer.

In the partition, the spare flip-flop nearest to the south-west corner of the core, ``spare_0_1_flop``
(54.72, 189.00 um), became a clone of ``u_dct4_core.g_lane[2].product_second[15]``, the nearest register on
the same reset net (``net5671``) and clock root that no macro or port feeds. The spare's ``D`` moved from
``spare_0_1_low0`` to the register's D net, and the register's load nearer to the spare (``_50944_/B_N``)
moved to the spare's Q net. The spare's scan link (``SCD``, ``SCE`` and the chain on ``Q``) stayed. At the
top, the free inverter pair ``spare_0_13_inv0`` and ``spare_0_13_inv1`` was put on
``u_config_parser_1.check_sum[2]``, 8.5 um from the register: the first inverter reads the register, and the
second drives both of its function loads (``_19037_/A``, ``_18748_/B``) on a new net. The register's scan
link stays on its Q.

======================== ====================================== ======================================
figure                   beam_port                              channelizer
======================== ====================================== ======================================
pins moved               2                                      6 (4 spare pins, 2 loads)
nets unrouted / new      4 / 0                                  2 / 2
nets rerouted            4                                      4
layers changed           Metal2 to Metal5, Via1 to Via4         Metal2 to Metal4, Via1 to Via3
Metal1 wires             none                                   none
antenna violations       0                                      0
router violations        0                                      0
script's run time        7 s                                    5 s
======================== ====================================== ======================================

Sign-off
--------

Each copy has a configuration of its own, ``signoff/beam_port_trial.toml`` and
``signoff/channelizer_trial.toml``, that includes the level's locked limits, points ``[files]`` at the
trial's DEF and GDS (``synth`` stays the level's synthesized netlist), and freezes the release::

    [frozen]
    start = "build/beam_port/final/final.def"
    keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
    layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

and the same with ``build/channelizer/final/final.def`` at the top. Goals of 0 cells added, removed, resized
and moved and at most 4 nets rerouted stand in both files, but ``goals`` was not run, because the locked
goals of the limits files need the bench and size checks. The top's configuration takes the released
partition's views, as the top's own does.

Both ran with ``--only frozen,equiv,rtl,structure,routing,antenna,drc,lvs,parasitics,slack,electrical,clocks``
and 4 jobs.

============ ================================ ================================
check        beam_port_trial                  channelizer_trial
============ ================================ ================================
frozen       PASS (10 of 10)                  PASS (10 of 10)
equiv        PASS                             PASS
rtl          PASS (332 of 19,128 points by    PASS
             20,000 random cycles)
structure    PASS                             PASS
routing      PASS                             PASS
antenna      PASS                             PASS
drc          PASS                             PASS
lvs          PASS                             ERROR (11 of 12)
parasitics   PASS                             PASS
slack        PASS                             PASS
electrical   PASS                             PASS
clocks       PASS                             PASS
============ ================================ ================================

The top's ``lvs`` compares the whole top (125,031 instances, 23,564 nets, 134 ports) with no open, short or
port fault, and stops at one item::

    error inside/beam_port: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first

The item needs the partition's SPICE netlist or a sign-off run of the partition on the same GDS. Only a
``--only lvs,slack`` run of the partition was made here, which did not satisfy it, so the top's trial fails
on that item and not on the change. The sign-off
figures agree with the script: 0 cells added, removed, resized and moved, 4 nets rerouted at each level, 0
router and 0 DRC violations.

The first attempt also held Metal1. It failed ``frozen`` at both levels, on new Via1 cuts at pins whose
access point the router moved, for example::

    fail layer/Metal1: 1 changes: scan_spare_0_1_sdfrbp_0_Q (Via1_XY new at 72.485 191.1)
    fail layer/Metal1: 2 changes: spare_0_7_inv_0_Y (Via1_YY new at 2615.05 915.6), spare_0_7_inv_1_Y (Via1_YY new at 2616.49 917.7)

The router lays no Metal1 wire (its bottom layer is Metal2), but a Via1's lower enclosure is Metal1, so a
metal-only change here needs the Metal1 mask too. Every other check of that attempt passed but the top's
``lvs``, which had no sign-off run of the partition to show that the partition is clean. The spare names in
those lines are the first version of the spare settings, before the clusters' cells took the names of the
plan.

Timing
------

Slack in ns, the worst over both modes. The script's figures come from the flow's own extraction, the
sign-off figures from the command's. The released figures come from ``--only lvs,slack`` and ``--only slack``
runs of ``signoff/beam_port.toml`` and ``signoff/channelizer.toml`` on the same build.

============================== ==================== ====================
figure                         released             trial
============================== ==================== ====================
beam_port setup slow, script   +0.082               +0.082
beam_port hold fast, script    +0.085               +0.085
beam_port setup, sign-off      +0.055               +0.055
beam_port hold, sign-off       +0.079               +0.079
channelizer setup slow, script +0.761               +0.761
channelizer hold fast, script  +0.066               +0.066
channelizer setup, sign-off    +0.511               +0.511
channelizer hold, sign-off     +0.071               +0.071
============================== ==================== ====================

The worst paths do not pass through the change. Through the changed pins, the script reports setup
+0.927 ns at slow and hold +0.162 ns at fast in the partition, and +4.674 and +0.309 ns at the top.

Later spare settings
--------------------

The spare settings changed twice during this run. The full sign-off above is on the second version. The
third (11 by 11 tiles in the partition, 8 by 21 in the spine, and a delay cell in place of the xnor2 in every
other cluster) was built in a folder of its own, where ``make spare-trial`` passed at both levels with the
same kind of change: ``spare_0_1_flop`` cloned the same register 77.4 um away in the partition, and
``spare_1_6_inv0`` and ``spare_1_6_inv1`` went on ``u_config_parser_2.check_sum[3]`` at the top, 4 nets
rerouted at each level and the script's slack unchanged. Sign-off of that build ran ``frozen``, ``equiv``,
``structure``, ``routing``, ``antenna``, ``parasitics``, ``slack``, ``electrical`` and ``clocks``, and all
passed at both levels (setup +0.123 and hold +0.052 ns in the partition, +0.479 and +0.071 ns at the top).
``rtl``, ``drc`` and ``lvs`` were not run on it, nor a sign-off of its released layouts.

Not checked
-----------

The trial ran no whole sign-off: ``goals``, ``power``, ``ir``, ``crossings``, ``gatesim``, ``levels`` and the
rest were left out, and so were the scan shift and reset checks of ``scripts/checks.mk``. The top was timed
with the released partition's views and its GDS merged with the released partition, so the two changes were
never signed off together. The clone's scan link was not shifted. The spare inverters' Metal1 enclosures were
judged by ``frozen`` only, and no mask-by-mask comparison of the GDS was made.

On the release 1.2 layouts
--------------------------

After the closing run 038, ``make spare-trial`` and ``make spare-trial-signoff`` ran once more on that run's
build (commit ``d2bc6cf``), where a signed-off run of the partition stands. In the partition the script
cloned ``u_dct4_core.g_lane[2].product_second[14]`` into ``spare_0_1_flop``, and at the top it put
``spare_0_9_inv0`` and ``spare_0_9_inv1`` on ``u_config_parser_3.entry_first[4]``. Both levels passed all
twelve checks, the top's ``lvs`` among them (11 of 11 items, the partition's item now served by its
sign-off run).

================================= ======================================= =======================================
figure                            beam_port                               channelizer
================================= ======================================= =======================================
cells added, removed, resized,    0, 0, 0, 0                              0, 0, 0, 0
moved
nets rerouted                     4                                       4
layers changed                    Metal2 to Metal4, Via1 to Via3          Metal2 to Metal4, Via1 to Via3
supply nets, fill, pins,          unchanged                               unchanged
blockages
antenna, router markers, DRC      0, 0, 0                                 0, 0, 0
script's setup / hold, released   +0.119 / +0.083 ns, unchanged           +0.815 / +0.063 ns, unchanged
and trial
sign-off checks                   12 of 12 pass                           12 of 12 pass
sign-off setup / hold             +0.115 / +0.083 ns, as released         +0.650 / +0.058 ns, as released
================================= ======================================= =======================================
