Metal-only readiness: route only the new branch of a released net
=================================================================

Release 1.2.1 changed the partition's Via4 and Metal5 masks, because its route destroyed the whole wire of a
released net that gained a load (``u_subband_rx.pin_data[12]``) and laid it again below Metal5 (run 040). For
release 1.3 the metal-only method must leave everything above Metal4 as released. This run changes the route
so that such a net keeps its wire and only the branch to its new load is routed. It is tried on copies of
both routed levels with the spare trial's changes, two new ones in the partition and one of them at the top.
The levels are those that the build held when the run began, release 1.2's (``build/beam_port/final/`` and
``build/channelizer/final/``, written at 12:49 and 12:50 on the day of the run). Nothing is released.

The branch route
----------------

``eco/metal_only/branch.tcl`` sorts each net whose pins changed since the snapshot of the released layout. A
released net that keeps all its pins and gains loads keeps its wire. Its new loads go on a net of their own,
whose only other pin is a port on the next layer over a segment of the released wire, at the nearest place
on Metal2 to Metal4 whose via cut and new enclosure clear every other shape by the layer's spacing and 0.1 um.
The released wire is held through the route as fixed special wiring, as are all nets with wires above Metal4,
and the router's top layer is Metal4. After the route the via is added where the router ended on the port,
and the branch's wire and loads move onto the released net. A net that loses a pin is routed whole as before,
and the script stops when such a net has a wire on a layer that must stay.

Two limits of the router shaped this. It leaves a partly routed net as it is, so a new pin on the released
net would stay open, and it wires only one pin of a port, so the tap is a single port on a net of its own. Its
own check also joins wires at their ends and not where they overlap. The first joins put the via at the
port's centre, where the router had ended 5 nm away, and the check found opens and dead ends on those nets. A
tap right over the new load gave off-grid and spacing markers.

The via now goes where the router ended on the wire's centre line, a stub on the port's layer joins any other
end, and a tap keeps 1.5 um from the loads' centre and 0.26 um from a segment's end. ``eco/metal_only/eco.tcl``
routes through the same procedure, so its use for a change that names its registers is unchanged otherwise.

The changes
-----------

``make spare-trial`` copies each routed level, with the partition's views, into ``released/`` under
``SPARES_BUILD`` (here ``/var/cache/nevis-dtp/p13/d/m``), and copies it again whenever a released file's size
or time changes. ``eco/spares/trial.tcl`` then makes the changes on the copies:

========= ======================================================================================================
change    what the script did
========= ======================================================================================================
clone     partition: ``spare_0_1_flop`` clones ``u_dct4_core.g_lane[2].product_second[14]``, 56.7 um away. Its
          ``D`` joins the register's D net and one load moves to its Q net
load      partition: ``spare_7_5_inv0`` reads ``_12768_``, a net with Metal5 wires, from a tap 1.7 um away.
          Top: ``spare_2_13_inv0`` reads ``net4247`` the same way, from a tap 1.6 um away. The inverters'
          outputs stay open
gated     partition: ``spare_7_3_flop`` mirrors ``u_synthesis_window.g_ring[4].bits[54]``, a register
          behind the clock gate ``u_synthesis_window.g_ring[4].u_gate.u_cell`` (enable ``_01133_``), through a
          hold multiplexer of its cluster's ``inv0``, ``a22oi`` and ``inv1`` (D = enable ? the register's D :
          Q). One of the register's loads moves to the spare's Q
pair      top: ``spare_0_9_inv0`` and ``spare_0_9_inv1`` on ``u_config_parser_3.entry_first[4]``, as in run 037
========= ======================================================================================================

The clone and the pair now pass over a register whose output has wires above Metal4, since that net loses
loads and is routed whole.

================================ ======================================= =======================================
figure                           beam_port                               channelizer
================================ ======================================= =======================================
cells added, removed, moved      0, 0, 0                                 0, 0, 0
nets tapped (kept their wire)    6                                       1
nets routed whole / new          6 / 3                                   3 / 2
nets rerouted                    15                                      6
router violations, check         0, 0, 0                                 0, 0, 0
markers, antenna
script's setup / hold, slow and  +0.119 / +0.235, +0.640 / +0.083 ns,    +0.815 / +0.167, +2.487 / +0.063 ns,
fast                             as released                             as released
script's run time                19 s                                    10 s
================================ ======================================= =======================================

The six tapped nets of the partition are the clone's D net, the enable, the mirrored register's D net,
``_12768_`` and the two spare flip-flops' Q nets, which carry their scan links. On Via3 and Metal4 only five
nets changed, each by a new branch or, for ``bits[54]``, by its whole reroute::

    routes: changed on Via3 5: _01133_ _12768_ _34315_ u_dct4_core.g_lane\[2\].product_first\[14\] u_synthesis_window.g_ring\[4\].bits\[54\]
    routes: changed on Metal4 5: _01133_ _12768_ _34315_ u_dct4_core.g_lane\[2\].product_first\[14\] u_synthesis_window.g_ring\[4\].bits\[54\]

The gated register
------------------

The spare flip-flop's clock comes straight from the tree, while the group's passes through its clock gate.
The script times both clock pins on its own extraction (``gated_*`` in ``summary.txt`` and the
``gated_setup_*.rpt`` and ``gated_hold_*.rpt`` reports):

================================== ============ ============
figure (ns)                        slow         fast
================================== ============ ============
spare flip-flop clock arrival      1.961        0.861
group register clock arrival       1.978        0.866
difference (spare earlier)         0.018        0.005
setup slack into / out of spare    +1.542 /     \-
                                   +4.713
hold slack into / out of spare     \-           +0.248 /
                                                +0.132
================================== ============ ============

The spare's clock arrives 18 ps before its group's at the slow corner and 5 ps before at the fast one. That
much setup is lost on paths into it and hold on paths out of it, and gained back on the other two. No path
through it comes near the level's worst slack.

Masks
-----

``eco/metal_only/masks.py`` compares each layer of the released and changed streams (the top without the
partition):

============ ================================== ==================================
layer        beam_port: added / removed um2     channelizer: added / removed um2
============ ================================== ==================================
Metal1       same                               same
Via1         0.214 / 0.106                      0.108 / 0.036
Metal2       10.222 / 4.530                     3.044 / 2.134
Via2         0.794 / 0.433                      0.361 / 0.217
Metal3       36.034 / 13.160                    15.390 / 8.582
Via3         0.325 / 0.036                      0.108 / 0.072
Metal4       11.014 / 0                         7.114 / 6.694
Via4         same                               same
Metal5       same                               same
TopVia1 to   same                               same
TopMetal2
============ ================================== ==================================

Every removed piece belongs to a net that was routed whole: the ties and the outputs of the registers that
lose loads (at the top, the Metal4 run of ``u_config_parser_3.entry_first[4]``). No tapped net lost a shape.

Release 1.2.1 again
-------------------

``eco/metal_only/eco.tcl`` ran once more on the release 1.2 partition with the release 1.2.1 plan
(``build/eco/clear_flags/beam_port/plan.tcl``). It tapped 15 released nets, ``u_subband_rx.pin_data[12]``
among them (from Metal3 down to Metal2, 38.1 um from its new load), and passed with 0 router, check and
antenna violations and the same 43 rerouted nets as the release.

============== ========================================= =========================================
layer          release 1.2.1 (whole reroute)             branch route
============== ========================================= =========================================
Metal2         +58.310 / -37.167 um2                     +44.254 / -10.445 um2
Via1           +1.002 / -0.714 um2                       +0.784 / -0.495 um2
Via2           +4.007 / -2.491 um2                       +2.888 / -1.227 um2
Metal3         +207.336 / -56.832 um2                    +144.012 / -18.664 um2
Via3           +1.697 / -0.289 um2                       +1.300 / 0 um2
Metal4         +233.408 / -30.252 um2                    +193.200 / 0 um2
Via4           0 / -0.072 um2 (2 cuts)                   same
Metal5         0 / -30.946 um2                           same
============== ========================================= =========================================

Changed-pin slack, setup at slow and hold at fast, was +4.017 and +0.263 ns (+4.085 and +0.263 at the
release), and the level's slack stayed as released.

Sign-off
--------

Both copies ran ``signoff run signoff/LEVEL_trial.toml -D trial=SPARES_BUILD -j 4 --only GROUP``, a run and an
``--out`` for each group (``make spare-trial-signoff-LEVEL-GROUP``). The ``[frozen]`` table keeps
``base_layers`` and holds Via4, Metal5 and TopVia1 to TopMetal2 at both levels.

================================== ================================ ================================
check                              beam_port_trial                  channelizer_trial
================================== ================================ ================================
frozen                             PASS (12 of 12)                  PASS (12 of 12)
routing                            PASS (6 of 6)                    PASS (6 of 6)
antenna                            PASS                             PASS
parasitics, slack, electrical,     PASS                             PASS
clocks
drc                                PASS (3 of 3, 1,942 s)           PASS (3 of 3, 2,262 s)
sign-off setup / hold              +0.115 / +0.083 ns               +0.650 / +0.058 ns
================================== ================================ ================================

Sign-off slack is that of the released levels in run 037 at both levels. ``lvs``, ``equiv``, ``rtl`` and
``structure`` were queued after ``drc`` and did not run on these levels, which the build replaced meanwhile.

On the next levels
------------------

The build's levels were replaced during the run (partition at 18:54, top at 18:56, 46,339 cells in the
partition against 48,681). ``make spare-trial`` copied them anew on its next call. The top's trial passed on
them as it stood. The partition's clone stopped, since the spare nearest the corner had no register on its
reset net whose output stays below Metal5, and the clone now tries the free spares from the corner outwards
(commit ``1953f3d``). With that the partition passed too:

================================ ======================================= =======================================
figure                           beam_port                               channelizer
================================ ======================================= =======================================
changes                          ``spare_6_0_flop`` clones               ``spare_2_10_inv0`` and ``_inv1`` on
                                 ``u_synthesis_window.second_``          ``u_config_parser_3.entry_index[0]``,
                                 ``factor_weight[0]``,                   ``spare_5_6_inv0`` reads ``net2465``
                                 ``spare_1_4_inv0`` reads ``net9839``,
                                 ``spare_4_2_flop`` joins the group of
                                 ``clockgate$_231``
nets tapped / whole / new        6 / 6 / 3                               1 / 3 / 2
nets rerouted                    16                                      6
router violations, check         0, 0, 0                                 0, 0, 0
markers, antenna
script's setup / hold, slow and  +0.109 / +0.249, +0.636 / +0.078 ns,    +0.424 / +0.120, +2.319 / +0.043 ns,
fast                             as released                             as released
gated clock arrival, spare       +0.018 ns slow, +0.005 ns fast          \-
against group
gated setup into / out of        +1.622 / +4.918, +0.242 / +0.163 ns     \-
spare, hold into / out of spare
masks changed                    Metal2, Via1, Via2, Metal3, Via3,       Metal2, Via1, Via2, Metal3, Via3,
                                 Metal4 (Via4 to TopMetal2 the same)     Metal4 (Via4 to TopMetal2 the same)
================================ ======================================= =======================================

Here the spare's clock arrives 18 ps after its group's at the slow corner. The extra rerouted net is
``u_core_sequencer.synthesis_upper[0][6]``, a neighbour that the router moved on Metal2 to Metal4.

These copies ran the same groups but ``drc``, and ``lvs``, ``equiv``, ``rtl`` and ``structure`` at the partition
only:

================================== ================================ ================================
check                              beam_port_trial                  channelizer_trial
================================== ================================ ================================
frozen                             PASS (12 of 12)                  PASS (12 of 12)
routing                            PASS (6 of 6)                    PASS (6 of 6)
antenna                            PASS                             PASS
parasitics, slack, electrical,     PASS                             PASS
clocks
lvs                                PASS (10 of 10)                  not run
equiv, rtl, structure              PASS (6, 7 and 7 items)          not run
sign-off setup / hold              +0.091 / +0.073 ns               +0.279 / +0.049 ns
================================== ================================ ================================

The partition's ``equiv`` and ``rtl`` hold the clone and the gated spare with its hold multiplexer equal to the
synthesized netlist, ``rtl`` with 332 of 19,071 compare points resting on 20,000 random cycles. No sign-off of
these levels as released was run, so the sign-off slack has nothing to compare with here. The script's own
timing of the release and the change agree at both levels.

Not checked
-----------

The top was streamed and timed with the released partition, so the two changed levels were not signed off
together, and no views of the changed partition were made. ``drc`` ran on release 1.2's levels only, and the
top's ``lvs`` on neither, since it needs a signed-off run of the partition. ``goals`` was not run, since the
locked goals need the bench and size checks. ``equiv``, ``rtl`` and ``structure`` ran on the next partition
only, and the new spare flip-flops' scan links were not shifted. The new loads of the ``load`` change
leave their inverters' outputs open, so they add wire and load only. The release 1.2.1 plan was not run again
at the top, where no changed net had Metal5 wires.

A released net that loses a load is still routed whole. The route stops on such a net when it has wires above
the router's top layer (seen with the top layer at Metal2 on the release 1.2.1 plan, which named ten ties with
Metal3 wires), and the trial passes over registers whose outputs have them. Trimming the dead end of such a
wire is not done. The tap's clearance is judged against wires, special wires and ports, not against cell
obstructions, which the router's check and sign-off's ``drc`` cover here. The copy step was seen to fail on
dummy levels, once on a file that changed after its list was taken and once on a missing file.

On the release 1.3 levels
-------------------------

The trial was made again with the same targets on copies of the levels of release 1.3's closing run 046
(commit ``3ab99e4``), in a checkout of its own whose build held only those copies. The partition's gated-group
change took ``spare_4_2_flop`` into the group of a gate that synthesis inferred, as a mirror of
``u_core_sequencer.synthesis_lower[1][6]``, 21.9 um from both, with its hold multiplexer from spare gates:

::

    flow: trial: gated_clock_slow_ns 1.780 1.774 0.006
    flow: trial: gated_clock_fast_ns 0.777 0.776 0.000
    flow: trial: gated_setup_slow_ns 1.316 5.188
    flow: trial: gated_hold_fast_ns 0.241 0.154

The spare is clocked 6 ps after the group at slow and with it at fast; its paths in and out have 1.316 and
5.188 ns of setup at slow and 0.241 and 0.154 ns of hold at fast. The masks that changed, from the GDS XOR of
each layer: Metal2, Via1, Via2, Metal3, Via3 and Metal4 in the partition, Metal2, Via1, Via2, Metal3 and Via3 at
the top; Metal1 and everything from Via4 up are unchanged at both levels. The sign-off groups run on these
copies passed at both levels: ``frozen`` (base layers, and Via4 to TopMetal2 held), ``routing`` and
``antenna``; ``parasitics``, ``slack``, ``electrical`` and ``clocks``, with the released slack (partition +0.084
/ +0.067 ns, top +0.886 / +0.060 ns); and ``equiv``, ``rtl`` and ``structure`` at the partition. ``drc`` and
``lvs`` were not run on these copies for lack of time (``drc`` passed on the release 1.2 copies and ``lvs`` on
the partition of an earlier release 1.3 layout, above), nor ``equiv``, ``rtl`` and ``structure`` at the top.
