Release 1.2.1: the flag-clear change on the spare cells of release 1.2
======================================================================

Release 1.2.1 makes a valid clear packet clear the partitions' flags (status bits 9 to 11) as well as the
switch's (Channelizer interface document, sections Configuration packets and Status word; Channelizer design,
section Release 1.2.1: clearing the partitions' flags). The spine marks the first downstream status word after
a valid clear with bit 12 on all four streams, and each partition clears its underrun, overrun and control
overflow flags at the end of the cycle in which it sends that word on its egress stream. The change is metal-only: it
is made on the routed databases of release 1.2 from their spare cells, and no cell is added, removed, moved
or resized.

The released sources, bench and scripts stay those of release 1.2. ``eco/clear_flags/`` holds the patches to
the RTL, the model, the case generator and the bench notes, which ``make`` applies to a copy in
``build/eco/clear_flags/src/``, and the scripts of the change; ``eco/clear_flags.mk`` and
``eco/clear_flags/layout.mk`` are its make include. Each changed level has its own sign-off configuration,
``signoff/beam_port_clear_flags.toml`` and ``signoff/channelizer_clear_flags.toml``.

The figures below come from the closing run 041 (``runs/041-release-1.2.1-closing-run.rst``), which built
release 1.2 and then the change from a clean checkout. The attempts at holding Metal5 were made on the
release 1.2 build of the same day before the layout scripts were committed (``77284d0``); their figures
are those of those runs.

The patched copy
----------------

``make eco-clear_flags-src`` copies ``rtl/``, ``model/``, ``tb/``, the case generator and the unit benches,
applies the four patches, checks the patched model and generates every case with it. Only the cases that
``eco/clear_flags/cases.txt`` lists may differ from the committed ones: the expected output and notes of
``clear`` (the locked release 1.2 case expects the partitions' flags kept until reset; the sentence of the
interface document that changes it, "From release 1.2.1 a valid clear also clears the partitions' three
flags (status bits 9, 10 and 11) of all four beams, with no new port", stands in ``cases.txt``), and the three new cases ``flags`` (19,570 cycles: a clear with an overrun in the
window between the last egress status word before it and the marked word, review RC-1, and the other
review cases), ``flags_old_partitions`` and ``flags_old_spine``. The step fails on any other difference:
with ``flags_old_spine`` left out of the list, its comparison fails.

The unit benches of the patched stream units and switch pass (111 and 67 checks). Their reset select bench
reads release 1.2's synthesized netlists: the change leaves the reset network as it is, and the patched
synthesis maps the reset logic with a ``nand2b_2`` that the bench has no model for and that the layout does
not hold. ``make eco-clear_flags-mixed`` runs the top bench on the two parts that mix releases, a release
1.2.1 spine with release 1.2 partitions and the reverse, each with the case that the model wrote for it;
both pass. The four-state reset check passes on the patched RTL.

Cones and mapping
-----------------

``eco/clear_flags/cones.py`` compares the fan-in cones of the registers that the change adds or changes in
the released and the patched synthesized netlists; ``tools/remap.tcl`` remaps the difference onto the spare
kinds (inverter, ``nand2``, ``nor2``, ``o21ai``, ``a21oi``, ``a22oi``, ``xnor2``, ``buf_2``), and
``eco/clear_flags/remap.py`` writes the plan and the mapping (``build/eco/clear_flags/LEVEL/mapping.txt``).
A changed data pin is first tried as its released data net and one gate over a released net of its cone,
checked on two independent sets of 16,384 random patterns; the cone is copied where no such form fits.

========================================= ================================ ==================================
register (pin D)                          synthesized cells                spare kinds
========================================= ================================ ==================================
partition ``u_ingress.control_overflow``  3 ``nand2``, 1 ``o21ai``         3 ``nand2``, 1 ``o21ai``
partition ``u_ingress.overrun_flag``      ``a22oi``, inverter, ``nand2``,  ``a22oi``, inverter, 2 ``nand2``,
                                          ``nand2b``, 4 ``nor2b``,         ``nor2``
                                          ``nor4``
partition ``u_ingress.underrun_flag``     ``a21o``, ``nand2``              3 ``nand2``
partition ``u_egress.status_held[12]``    new register, ``mux2``           spare flip-flop, ``a22oi``, 2
                                                                           inverters
top ``u_crossbar.cross_data`` bits 12,    ``a21o`` each (old | (m & x),    ``a21oi`` and inverter each
28, 44, 60                                x = ``status_word[12]``)
top ``u_config_tables.clear_mark``        new register, inverter,          spare flip-flop, inverter,
                                          ``o21ai``                        ``o21ai``
top ``status_launch_word[12]``,           new registers                    two spare flip-flops
``status_word[12]``
========================================= ================================ ==================================

In the partition four released gates are read by nothing once the change is made. Three of them drove the
old data pins; their outputs are disconnected and they stay in place. The fourth still drives an input of
one of those three, so it stays connected and no input floats. The top leaves no released gate unread.

Spares
------

``eco/clear_flags/eco.tcl`` opens each routed level, takes for each cell of the plan the nearest free spare of
a kind that computes its function (with its other inputs tied) within the plan's reach of 124 um, flip-flops
first, and checks that each spare flip-flop shares clock and reset with the neighbours of its register. It
gives a spare buffer to a released net that lies beyond reach and to a net at its fanout limit, and a spare
antenna diode to each new wire over 100 um where one is within reach.

==================== ============================================ ============================================
kind                 partition (each instance)                    spine
==================== ============================================ ============================================
scan flip-flop       1 (``status_held[12]``)                      3 (``clear_mark``, ``status_launch_word[12]``,
                                                                  ``status_word[12]``)
logic gates          3 ``nand2``, 2 ``a21oi``, 2 ``a22oi``,       4 ``a21oi``, 5 inverters, 1 ``o21ai``
                     2 ``o21ai``, 1 ``nor2``, 3 inverters
buffer               1, splitting a net at its fanout limit        2, bridging released nets beyond reach
antenna diode        6, on long new wires                         5, on long new wires
delay cell           0                                            0
used / left          21 / 1,505 of the 1,526 spares and ties          20 / 2,332 of the 2,352 spares and ties
==================== ============================================ ============================================

No spare serves hold: the shortest path that the change creates is 0.263 ns over hold at the fast corner in
the partition (from the sub-band pin register to the spare flip-flop of ``status_held[12]``) and 0.177 ns at
the top (between the spare flip-flops of ``status_launch_word[12]`` and ``status_word[12]``), 0.257 and 0.169
ns with the kit's later Liberty. ``make eco-clear_flags-spares`` checks every spare of both levels, the used
ones against the change's list (``used.csv``, which names every spare pin that the change connects), and
counts what is left: at the top the parser region still holds the spares for the release 1.1 change twice
over. A reach of 20 um makes the script fail before any edit: no spare flip-flop lies that close to
``status_held[12]``.

Routing and masks
-----------------

The script destroys the wires of each net whose pins change, routes them incrementally, and in detail with
Metal4 as the top layer while every other net with wires above Metal4 is held: its wire leaves the net for
the route, a copy stands as fixed special wiring, and the wire comes back unchanged after it. Five ways of
keeping the change off Metal5 were tried on the partition:

==================================================== ===============================================================
route                                                result on the partition
==================================================== ===============================================================
detailed route up to Metal5, global route with no    4 nets with new Metal5 wires
Metal5 capacity
the same, global route on layers up to Metal4        3 nets; the detailed router leaves the guides on long
                                                     horizontal runs
the same, global route up to Metal3                  6 nets on Metal5
detailed route up to Metal4, the nets above it held  197,745 lines of router violations: the router reads the
by special copies beside their wires                 held wire and its copy as cuts shorting each other
detailed route up to Metal4, held wires detached     0 violations; Metal5 and Via4 changed on one net only
for the route and put back                           (kept)
==================================================== ===============================================================

The one net is ``u_subband_rx.pin_data[12]``, a released net that gains a load: its wire is redone below
Metal5, so its Metal5 run (31 um\ :sup:`2`) and two Via4 cuts go, and no Metal5 or Via4 shape is added. The
partition's Metal5 supply straps stay (the DEF's special nets are unchanged). At the top no changed net has
wires on Metal5, and the top's configuration holds Metal5 and Via4.

``eco/clear_flags/masks.py`` compares each mask by the XOR of the merged shapes of the released and changed
GDS (the top without the partition, whose stream is compared on its own), and ``routes.py`` lists the nets
that changed on each layer:

============ ===================== ================================= ============================================
level        masks that change     nets changed on layers above      reason
                                   Metal3
============ ===================== ================================= ============================================
partition    Via1, Metal2, Via2,   18 on Via3 and Metal4, 1 on Via4  Metal4 is the vertical layer over the
             Metal3, Via3, Metal4, and Metal5                        crowded Metal2, and takes the new nets'
             Via4, Metal5                                            north-south runs of up to 120 um; Metal5
                                                                     and Via4 as above
top          Via1, Metal2, Via2,   17 on Via3 and Metal4             as in the partition, for the runs between
             Metal3, Via3, Metal4                                    the tables, the crossbar and the spares
============ ===================== ================================= ============================================

Metal1 and every layer below it are unchanged at both levels, and so are TopVia1 to TopMetal2. The sign-off
``[frozen]`` table holds TopVia1 and above at both levels, and Via4 and Metal5 at the top; it does not hold
Metal1, since a new Via1 on a pin has its enclosure on Metal1 even where the merged mask stays the same.
A held Metal2 makes ``masks.py`` fail.

Timing of the change
--------------------

The script times the changed layout on its own extraction at the slow and fast corners of both cell Liberty
revisions, every path through a changed pin (47 pins in the partition, 41 at the top) and the sinks of any
clock net that it reroutes; it reroutes none at either level.

====================================== ================ ================ ================ ================
figure, script's timing (ns)           partition 1.2    partition 1.2.1  top 1.2          top 1.2.1
====================================== ================ ================ ================ ================
setup / hold, slow, 0.1.3              +0.119 / +0.235  +0.120 / +0.235  +0.815 / +0.167  +0.815 / +0.167
setup / hold, fast, 0.1.3              +0.640 / +0.083  +0.643 / +0.083  +2.487 / +0.063  +2.487 / +0.063
setup / hold, slow, 0.1.4              +0.080 / +0.217  +0.080 / +0.217  +0.785 / +0.153  +0.785 / +0.153
setup / hold, fast, 0.1.4              +0.617 / +0.063  +0.621 / +0.063  +2.469 / +0.045  +2.469 / +0.045
new paths, setup slow / hold fast      -                +4.085 / +0.263  -                +3.377 / +0.177
new paths, the same with 0.1.4         -                +4.008 / +0.257  -                +3.281 / +0.169
nets rerouted (script and sign-off)    -                43               -                39
====================================== ================ ================ ================ ================

The rerouted nets are, in the partition, the 25 released nets whose pins change, the 14 new nets, the 3 old
data nets that the change empties and deletes, and one neighbour, ``net960``, whose pins stay; at the top,
26 released nets, 12 new ones and one neighbour, ``_10001_``. The antenna check after routing covers the
neighbours with the rest (0 violations), and the whole-level timing above and at sign-off times them. The
goal on nets rerouted was set from the script's count of the nets that it unroutes and creates (39 and 38),
twice over (78 and 76); that count leaves out the 3 emptied data nets of the partition, which the sign-off
command counts too, and both levels stay within it.
