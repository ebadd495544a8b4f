Channelizer integration
=======================

The channelizer is delivered as one hard block, ``channelizer``, in IHP SG13G2. It takes four 12-bit real IF
beams, splits each into 32 sub-bands, moves groups of sub-bands between beams as configured, and returns
four rebuilt beams. It runs on one clock at 137.5 MHz and has one asynchronous reset. All of its signal pins
lie on its east edge, which abuts the converter-interface block, and its supply enters on TopMetal2 at its
north and south edges.

Inside, four instances of the hardened partition ``beam_port`` stand in a 2x2 grid west of a spine that holds
the sub-band switch. The behaviour at the ports is specified in the Channelizer interface document, and the
design, floorplan and clocking in the Channelizer design document. The README states whether the current
layout is signed off.

Instantiation
-------------

The top has no parameters. Connect it as follows, with beam b in bit b of the valid and control vectors and
in bits 12b+11 to 12b of the data vectors.

.. code-block:: systemverilog

   channelizer u_channelizer (
     .clk             (clk),
     .rst_n           (rst_n),
     .ingress_valid   (ingress_valid),
     .ingress_control (ingress_control),
     .ingress_data    (ingress_data),
     .egress_valid    (egress_valid),
     .egress_control  (egress_control),
     .egress_data     (egress_data),
     .scan_en         (scan_en),
     .test_mode       (test_mode),
     .scan_in         (scan_in),
     .scan_out        (scan_out)
   );

The widths and directions are in the Channelizer interface document, section Top ``channelizer``. In
functional use, tie ``scan_en`` and ``test_mode`` low.

East-edge abutment
------------------

The converter-interface block abuts the east edge of the subsystem with no channel between them. The signal
pins are 0.84 um apart and alternate between Metal3 and Metal5, starting on Metal3 at the north end of each
group. They form three groups, from north to south.

.. list-table::
   :header-rows: 1
   :widths: 18 54 28

   * - group
     - pins, north to south
     - place
   * - north streams
     - ``ingress_valid[0]``, ``ingress_control[0]``, ``ingress_data[11:0]``, ``egress_valid[0]``,
       ``egress_control[0]``, ``egress_data[11:0]``, then the same for beam 1 (data bits 23 to 12)
     - centred on the east-edge pin band of the north partitions
   * - clock, reset and test
     - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - centred on the east edge
   * - south streams
     - beam 3 (data bits 47 to 36), then beam 2 (data bits 35 to 24), each in the order of the north group
     - centred on the east-edge pin band of the south partitions

Data buses run from their highest bit to their lowest. The exact positions are in the subsystem's LEF view.
Each ingress pin is registered in ``u_ingress_station``, each egress pin is driven from ``u_egress_station``,
and every output port has a ``sg13g2_buf_4``.

I/O timing
----------

The port budgets in functional mode count from the mean clock arrival at the subsystem's registers. Balance
the clock of your launching and capturing registers to that arrival. The subsystem's Liberty views give every
port's arcs against the ``clk`` pin at each corner, with its clock tree included. The setup uncertainty of
0.22 ns is taken once, inside the subsystem's share.

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - ports
     - mode
     - budget
   * - ``ingress_valid``, ``ingress_control``, ``ingress_data``
     - func
     - at most 3.3 ns from the clock edge to the pin on your side. The subsystem keeps
       7.2727 - 0.22 - 3.3 = 3.7527 ns from the pin to its station.
   * - ``egress_valid``, ``egress_control``, ``egress_data``
     - func
     - at most 2.9 ns from the pin to your capturing register, its setup included. The subsystem keeps
       7.2727 - 0.22 - 2.9 = 4.1527 ns from its station to the pin.
   * - ``rst_n``
     - func
     - at most 3.3 ns to the pin, and the path from the pin into the synchronizer is held to
       7.2727 - 0.22 = 7.0527 ns whatever the clock. It has no hold check.
   * - ``scan_in``, ``scan_en``, ``test_mode``, ``scan_out``
     - shift
     - 10 ns each way at 40 ns
   * - all inputs and outputs
     - both
     - minimum delays of zero outside: an input may change from the mean clock arrival on, and your
       capturing register may need no hold time beyond that arrival

The subsystem is timed with a ``sg13g2_buf_2`` driving every input and 10 fF on every output. Time the
interface again with your own drivers and loads if they differ.

Clock and reset
---------------

``clk`` runs at 137.5 MHz (7.2727 ns) in functional mode and at 25 MHz (40 ns) in scan shift. The subsystem
has one clock domain. Its tree starts at the ``clk`` pin, balances the spine's registers, its banks and the
clock pins of the four partitions, and takes each partition's own insertion delay from that partition's
timing view.

``rst_n`` is asynchronous and active low. You can assert it at any time, but the clock must run while it is
low, because the reset reaches the registers through clocked stages. With ``rst_n`` high, ``clk`` may stop
low for any time, and operation continues at the next rising edge. In functional mode, hold it low across at
least one rising edge of ``clk``. ``u_reset_sync`` asserts at once and releases through two stages. Its output
drives the ``rst_n`` pin of each partition, which registers it once more, and one matching register in the
spine, so every register of both levels leaves reset on the same edge. If the synchronizer first samples
``rst_n`` high at edge n, all registers first load normally at edge n + 3, and the cycle that ends at edge
n + 3 is cycle 0. Because ``rst_n`` is asynchronous, n is uncertain by one edge, so your source must not rely
on the exact cycle. The Channelizer interface document, section Clock, reset and timebase, gives the full
rule.

After a reset the subsystem behaves as if started from zero state, whatever its SRAMs held. Every beam is
routed straight through, the configuration number is 0 and the error flags are clear. Each egress stream
carries zero samples for the first 384 sample slots (768 clocks), and then the rebuilt beam. Words presented
during reset are ignored, and a word presented in cycle 0 is the first accepted.

Ingress sources and configuration
---------------------------------

Your source may present a word on any beam in any cycle, without regard to the internal timebase, and no more
than one control word in any two consecutive cycles. At 8 multipliers a source that presents one sample every
second clock, in cycles of either parity, never overruns or underruns; the Channelizer interface document,
section Ingress, gives the rule for any count. Other sample timing is allowed. A sample that finds the elastic
buffer full is dropped and sets the overrun flag, a sample slot that finds no sample after the first one
carries zero and sets the underrun flag, and a control word that finds the forwarding queue full is dropped
and sets the control-overflow flag. These flags are reported per beam in the status word, which is the one
egress control word of each frame (512 clocks).

The schedule and routing tables are loaded by configuration packets, which are sequences of ingress control
words (``valid`` and ``control`` both high) on any beam. A header word has bit 11 set and the opcode in bits
10:8, and the last word of each packet is a check word whose bits 10:0 are the inverted XOR of bits 10:0 of
the earlier words. Each complete, valid schedule or routing packet writes one entry of the shadow tables, and
a commit packet makes them active at the next read-side frame boundary, where the configuration number
increments by one (modulo 64). Wait until the status word shows the new number before you send further table
packets, because a packet that completes while a commit is pending is rejected. Bad, truncated and rejected
packets set sticky flags in bits 6 to 8 of the status word, so compare them with their previous values to see
a new error, and let one controller own the configuration, because packets that complete on several beams in
the same cycle are applied in beam order. The formats, opcodes and rejection rules are in the Channelizer
interface document, section Configuration packets, and the status word in its section Status word.

Supply and power grid
---------------------

.. list-table::
   :header-rows: 1
   :widths: 14 24 62

   * - level
     - layers
     - use
   * - partition
     - Metal1
     - rails along the rows
   * - partition
     - Metal5
     - 1.6 um straps, a pair every 52.92 um, over the logic south and north of the feedthrough band;
       2.0 um straps every 20 um across the Metal4 supply pins of its two SRAMs
   * - partition
     - TopMetal1
     - 2.2 um straps, a pair every 75.6 um, which are the partition's supply pins
   * - top
     - TopMetal1
     - straps over the spine, the channels and the tie strip
   * - top
     - TopMetal2
     - 4.0 um straps running north to south over the whole subsystem, joined by vias to the partitions'
       TopMetal1 pins (2.2 um over the tie strip and middle channel). They are the subsystem's supply
       pins.

Each level expects the grid of the level above it to land on its own top supply layer. A partition expects
TopMetal2 straps over its TopMetal1 straps and nothing else of the top over it. The subsystem expects the
chip's supply at both ends of each TopMetal2 strap, at its north and south edges. The east edge takes no
supply, because the converter interface abuts it.

Static IR drop is limited to 3% per rail in total, 1.5% within the partition and 1.5% at the top, with ideal
sources at the ends of the TopMetal2 straps. Run 023 measured 0.114% in the partition and 0.538% at the top
on the workload's typical activity. The drop of the chip's grid up to those points is outside that budget.
The Channelizer design document, section Power, derives both grids.

Keep-outs and layers
--------------------

Signals use Metal1 to Metal5 at both levels. TopMetal1 and TopMetal2 carry power only. The top routes no
signal over a partition, and the subsystem's LEF view, like the partition's, blocks every layer that it
occupies over its whole outline, apart from the pins. Treat the outline as a keep-out for your cells and
for every routing layer, and connect only at the east-edge pins and at the ends of the TopMetal2 straps.

Inside, the partitions sit in a 2x2 grid with channels of at most 20 um between them, the south pair
mirrored, and a narrow tie strip along the west boundary holds the ties of the west instances' unused
feedthrough inputs. The Channelizer design document, section Floorplan, shows the arrangement, and the
Channelizer bus plan document gives the routes across it.

Scan and test
-------------

The subsystem is full scan, with eight chains from ``scan_in[i]`` to ``scan_out[i]``. Each chain runs through
a segment of the top and then through chain ``i mod 4`` of the east and then the west partition of one half,
chains 0 to 3 in the north half and 4 to 7 in the south half. A negative-level lockup latch stands where a
chain enters a partition. The scan shift check (``make scan-shift``) prints the length of each chain.

======= ========= =========== ============= =========================================================
mode    clock     ``scan_en`` ``test_mode`` behaviour
======= ========= =========== ============= =========================================================
func    137.5 MHz 0           0             normal operation
shift   25 MHz    1           1             chains shift, every reset held inactive, SRAMs disabled
capture           0           1             functional capture, resets follow ``rst_n`` directly
======= ========= =========== ============= =========================================================

To apply a pattern:

1. Set ``test_mode`` and ``scan_en`` high, and shift the pattern in on ``scan_in`` at up to 25 MHz while the
   previous response shifts out on ``scan_out``. No flip-flop is reset while ``scan_en`` is high, even with
   ``rst_n`` low, and both ports of every SRAM are disabled, so shifting never writes a macro.
2. Set ``scan_en`` low with ``test_mode`` still high, and give the capture edges.
3. Set ``scan_en`` high again to shift the response out.

In capture the reset synchronizer and the partitions' reset registers are bypassed, and the resets of both
levels follow ``rst_n`` directly, so a pattern bit in a reset register cannot clear the other flip-flops.
Hold ``rst_n`` high in capture unless the pattern is meant to reset the block. The SRAMs are not covered by
scan, and their BIST inputs are tied off.

Partition budgets and pin order
-------------------------------

A path that crosses the boundary of a partition has the cycle less the setup uncertainty,
7.2727 - 0.22 = 7.0527 ns. Every bus pin of the partition is registered at the pin, and so is ``rst_n``, and
the feedthroughs are buffers only. The partition keeps 1.0 ns between a pin and its register (the pin
budget) and 2.5 ns through a feedthrough, and the level outside keeps the rest. The shares count from the
mean clock arrival at each level's registers, and they are met with the 5% late derate applied, so 1.0 ns
allows about 0.95 ns of nominal delay and 2.5 ns about 2.38 ns.

.. list-table::
   :header-rows: 1
   :widths: 20 30 22 28

   * - class
     - pins
     - partition's share
     - port delay in the partition constraints
   * - own input
     - ``beam_in_*``, ``subband_in_*``
     - 1.0 ns, pin to register, setup included
     - input delay 7.0527 - 1.0 = 6.0527 ns
   * - own output
     - ``beam_out_*``, ``subband_out_*``
     - 1.0 ns, register to pin
     - output delay 6.0527 ns, so the output is at the pin by 1.0 ns
   * - feedthrough, through path
     - ``thru_*_in_east`` to ``thru_*_in_west``, ``thru_*_out_west`` to ``thru_*_out_east``
     - 2.5 ns, pin to pin
     - 7.0527 - 2.5 - 1.0 = 3.5527 ns at the end that faces the spine, and 1.0 ns, the west neighbour's
       pin budget, at the end that faces it
   * - clock pin, transition
     - ``clk``
     - input transition at most 0.25 ns at the slow corner
     - none, the partition constraints set no transition limit at ``clk``
   * - clock pin, insertion
     - ``clk``
     - the partition's own insertion from ``clk`` to the mean of its registers, from its timing view
     - the arrival at ``clk`` from the top's clock source must lie within 0.15 ns of the spine's mean
       insertion less the partition's own
   * - reset
     - ``rst_n``
     - 1.0 ns, registered at the pin
     - input delay 6.0527 ns from the top's synchronizer
   * - scan
     - ``scan_in[3:0]``, ``scan_out[3:0]``
     - 1.0 ns
     - 6.0527 ns in func, 40 - 0.22 - 1.0 = 38.78 ns in shift
   * - test
     - ``scan_en``, ``test_mode``
     - 1.0 ns
     - static within each mode and held by case analysis, so the 38.78 ns of shift is the budget that is
       timed

In shift the feedthrough ends that face the spine have 40 - 0.22 - 2.5 - 1.0 = 36.28 ns. The minimum port
delays are zero, so each level meets hold on its own against a neighbour of zero delay, and at the fast
corner no input of a partition may change before its mean clock arrival. Flat timing checks hold across the
boundary at the fast corner with 50 ps of uncertainty.

The clock-pin insertion budget follows from the clock-levels check, which allows each partition's mean
register insertion to differ from the spine's by at most 0.15 ns, the skew target of both trees. With the
partition's own insertion T\ :sub:`p` from its view and the spine's mean insertion T\ :sub:`s`, the top must
deliver the clock edge at ``clk`` between T\ :sub:`s` - T\ :sub:`p` - 0.15 ns and
T\ :sub:`s` - T\ :sub:`p` + 0.15 ns, at each corner.

A project script measures every class in the four placed contexts on the flat netlist with the extracted
parasitics of both levels. The measured figures are below.

.. include:: partition_budgets.rst

The pins follow the spine's order on the east edge. Each own bus pin sits one pitch north of the
feedthrough bit that carries the same bit for the west instance, and each feedthrough's west end sits at the
height of its east end, so a west instance's pin meets its bit in the east instance one pitch away, on the
same layer. The table gives each pin in the partition's frame and in each instance.

.. include:: partition_pins.rst

Bus plan
--------

The routes, layers, stations and latencies of the buses, and their measured lengths and slack, are in the
Channelizer bus plan document. Every bus crosses from the spine to a partition in one cycle with no station
on the way, and the sub-band buses take 3 cycles upstream (at most 5) and 4 downstream (at most 6) on all
four beams.

Release 1.1: the status-clear packet
------------------------------------

Release 1.1 adds one configuration packet, ``clear`` (opcode 4, the words ``C00`` and ``3FF``), which clears
the switch's sticky flags (status bits 6 to 8) without a reset. Bits 9 to 11, which the partitions set,
still clear only at reset. The Channelizer interface document, sections Configuration packets and Status
word, gives the rules, among them which status word first shows a clear and how a controller confirms one.
A release 1.0 or 1.0.1 part rejects the packet as a bad one, and the status word does not tell the releases
apart, so send it only to a part that you know to be release 1.1.

Nothing else changes at the ports, and the outline, pins, pin order, supply straps and partitions are those
of release 1.0.1. Release 1.1 was made as an ECO on the routed top of release 1.0.1: 114 cells were placed in
the spine, 62 released cells that only the replaced logic read were removed, no released cell moved, and 369
nets were routed again by the sign-off command's count (run 031). Take the views of release 1.1
from ``build/eco/clear_status/views/`` (``make eco-clear_status``), with the partition's views of release
1.0.1. The files have the same names as those of release 1.0.1. The LEF is byte-identical; the SDC files
differ only in the register that the port delays take as their clock reference, and the Liberty, netlist and
SPEF files carry the new logic. Hold at the subsystem is +0.052 ns at the fast corner in the sign-off run of
release 1.1, against +0.076 ns in release 1.0.1.

The layout has no spare cells, so this change needed new placement and every layer above it. A metal-only
change of the same logic would have needed at least the cells the ECO placed, within reach of the four
parsers and the tables: four scan flip-flops (``sg13g2_sdfrbp_1``), 23 inverters, 24 ``o21ai``, 9 ``nor3``,
8 ``nor2``, 8 ``a22oi``, 6 ``nand2``, 6 ``a21oi``, 3 each of ``nand3``, ``a21o``, ``nand2b``, ``xnor2`` and
``and2``, 2 each of ``nor2b`` and ``or4``, one each of ``nor4`` and ``nand3b``, and five buffers, 114 cells
in all. They lie over 0.12 mm by 1.24 mm of the spine (``doc/images/eco_clear_status_patched.png``). A
spare-cell set of a few generic kinds, such as ``nand2``, ``nor2``, inverters and scan flip-flops, would
need roughly twice as many gates once the complex cells are remapped onto them; that figure is an estimate,
not a mapping that was run.

Release 1.2.1: the partitions' flags and a clear
------------------------------------------------

From release 1.2.1 a valid clear packet clears the partitions' flags (status bits 9 to 11: underrun, overrun
and control overflow) of all four beams as well as the switch's (bits 6 to 8), so that you no longer need a
reset, which drops every open packet and the configuration, to clear them. Nothing changes at the ports. The
switch carries the clear to the partitions in bit 12 of the first downstream status word that it launches
after the clear, on the sub-band bus between the spine and the partitions, and each partition clears its flags
once it has sent that marked word on its egress stream; the egress status word keeps bits 11:0 as they were
and has no bit 12. The Channelizer interface document, sections Configuration packets and Status word, gives
the cycles: which egress status word is the marked one, from which cycle bits 9 to 11 count again (up to 517
cycles after the clear's completion cycle ``t``), and how to confirm a clear. In short, read bits 6 to 8 of
the marked word to confirm it, log bits 9 to 11 of the marked word as events up to its send, and take a bit of
9 to 11 set in a later word as a new event, not a failed clear.

The status word does not tell the releases apart, nor a mixed part. A part built from a release 1.2.1 spine
with release 1.2 partitions, or from a release 1.2 spine with release 1.2.1 partitions, clears bits 6 to 8
only, as release 1.1 and 1.2 do. Combine the partition and the top of the same release: the top's views of
release 1.2.1 are made with the partition's views of release 1.2.1. The interface document gives a test with
a deliberate underrun that tells a part whose partitions keep their flags. The bench cases of both mixed
parts (``flags_old_partitions``, ``flags_old_spine``) are in commit ``960997f``, whose
``make eco-clear_flags-mixed`` builds each mixed top and runs its case.

The change was made in the metal layers alone, on the base layers of release 1.2, from the spare cells
(runs 040 and 041): no cell was added, removed, moved or resized, the fill stayed, and the outline, pins, pin
order, supply straps and clock tree are those of release 1.2. The masks that change, from the XOR of each
layer of the released and the changed GDS:

=================================== ======================================================================
level                               masks that change
=================================== ======================================================================
partition (all four instances)      Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4, Metal5
top, the partitions aside           Via1, Metal2, Via2, Metal3, Via3, Metal4
the merged subsystem                Via1 to Via4 and Metal2 to Metal5: eight masks
=================================== ======================================================================

Metal1 and all layers below it, and TopVia1 to TopMetal2, are unchanged at both levels. In the partition,
Metal5 and Via4 change only by the removal of one net's Metal5 run and its two Via4 cuts; no Metal5 shape is
added and the Metal5 supply straps stay.

In commit ``960997f``, ``make views`` builds the views of release 1.2.1 beside those of release 1.2, in
``build/eco/clear_flags/beam_port/views/`` and ``build/eco/clear_flags/channelizer/views/``, with the same file
names. Both LEF abstracts are byte-identical to release 1.2's. The GDS, netlists, Liberty and SPEF files
carry the change. The partition's mode and capture SDC files take another register as the clock reference
of their port delays, since the register nearest the tree's mean arrival is found on the new extraction; the
top's SDC files are unchanged. Each spare list marks the spares that the change took with the nets that they
now join. The change used 21 spares in each partition (one scan flip-flop, 13 gates, a buffer and six
antenna diodes) and 20 in the spine (three scan flip-flops, ten gates, two buffers and five diodes), and left
1,505 and 2,332; the spine's parser region still holds the spares for a change of the release 1.1 size twice
over (section Spare cells).

Timing is that of release 1.2 in the sign-off runs of release 1.2.1 (run 041): setup +0.650 ns and hold
+0.058 ns at the subsystem with the partitions by their views, and flat func setup +0.428 ns at slow and
hold +0.043 ns at fast (+0.150 and +0.049 ns with the kit's later Liberty). The bus stages move by 0.022 ns
at most, the budgets by 0.010 ns (the generated tables above come from that run), and scan capture passes as
before (section Scan capture). Static IR drop and power are within 0.1% of release 1.2's.

Release 1.3: lower power, same ports
------------------------------------

Release 1.3 is a new hardening of both levels for lower power. Nothing changes at the ports: the function is
release 1.2.1's cycle for cycle, the pins, pin order and outlines are those of release 1.2.1, the bus latencies
stay 3 and 4 cycles, and the I/O budgets (input delay 3.3 ns, output delay 2.9 ns) count from the clock's mean
arrival at the east-edge port registers, which stays within 50 ps of release 1.2.1's:

=============== ===================== =====================
corner          release 1.2.1         release 1.3
=============== ===================== =====================
slow, 125 C     2.227 ns              2.196 ns
fast, -40 C     0.956 ns              0.949 ns
=============== ===================== =====================

Keep the balance of the converter interface's clock that you set for release 1.2.1. A release 1.3 partition
behaves as a release 1.2.1 one, so the parts of the two releases can be mixed, but combine the views of one
release: the top's views of release 1.3 are made with the partition's views of release 1.3.

Power on the workload run's steady window at the typical corner, from the closing run 046. It is 8.7% to
9.8% below release 1.2.1, short of the 15% that was asked:

=================================== =============== ===============
figure (mW)                         release 1.2.1   release 1.3
=================================== =============== ===============
partition, west instance            73.06           65.92
partition, east instance            73.73           66.55
spine                               39.74           39.43
subsystem (two west, two east and   333.34          304.38
the spine)
=================================== =============== ===============

Leakage is no higher than release 1.2.1's at the typical corner and at 125 C. The supply grid is release
1.2.1's. The static drop is 0.170% in the partition and 0.526% at the top on this activity (0.119% and 0.552%
in release 1.2.1). Inside the partition, registers that hold between jobs are clock gated, so the partition's
current changes more from cycle to cycle than before; its average is the figure above.

Spare cells
-----------

Both levels carry spare cells from release 1.2 on, so that a later change of logic can be made in the metal
layers alone, on the same base layers. The spares stand in clusters of 14 cells on a regular grid over each
level's standard-cell area: a scan flip-flop, a ``buf_2``, an antenna diode, two inverters, a ``nand2``, a
``nor2``, an ``o21ai``, an ``a21oi``, an ``a22oi``, and an ``xnor2`` or, in every second cluster, a delay
cell (``dlygate4sd3_1``, about 0.25 ns at the fast corner) for hold, with the cluster's own tie cells. The
plan (Channelizer design, section Spare cells) derives the kinds from the release 1.1 change, the grid and
the reach, and gives the procedure for a metal-only change.

================================== ============================ ============================
figure (run 036)                   partition (each instance)    spine
================================== ============================ ============================
tiles, clusters                    11 x 11, 109                 8 x 21, 168
spare gates and flip-flops         1,090 (2.24% of 48,681       1,680
                                   placed cells)
cells with ties and diodes         1,526                        2,352
largest distance from a cell to    115.7 um (bound 124 um)      113.2 um (bound 124 um)
the nearest cluster
cell area of the spares            19,084 um\ :sup:`2`          29,415 um\ :sup:`2`
================================== ============================ ============================

Every spare's instance name begins with ``spare_``, as ``spare_<column>_<row>_<kind>``, and its tie nets are
``spare_<column>_<row>_low0``, ``_low1`` and ``_high``. The views of each level list them
(``BLOCK_spares.csv``: instance, master, role, cluster, place, orientation and the tie net on its inputs).
Their inputs are tied and their outputs left open. The spare flip-flops are clocked by ``clk`` through the
tree, cleared with the level's other registers, and in the scan chains like any register, so the chain
lengths include them (1,566 flip-flops in each partition chain). In functional mode they hold 0, and
equivalence and the testbench see nothing of them. The spares are placed FIRM and, but for the flip-flops,
marked dont-touch, so keep them so in any later repair of your own.

The cells in the top's tie strip and the channels between the partitions (646 in run 036) are not within
reach of a cluster. They are ties, diodes, lockup latches and clock, scan and hold buffers, which a change of
logic does not alter.

Scan capture
------------

In capture (``test_mode`` high, ``scan_en`` low) every register takes functional data at the edges you give,
and the resets of both levels follow ``rst_n`` through the test-mode selects, bypassing ``u_reset_sync`` and
the partitions' pin registers. A low pulse on ``rst_n`` clears every register at once, and its release is
timed at the next rising edge of ``clk`` as recovery and removal at each clear. The capture constraints,
``constraints/channelizer_capture.sdc`` for the top and ``constraints/beam_port_capture.sdc`` for the
partition, take the tester timing below at the subsystem's pins. Times count from the mean clock arrival, as
in the other modes, and T is the capture period.

.. list-table::
   :header-rows: 1
   :widths: 18 50 32

   * - signal
     - tester timing in capture
     - in the constraints
   * - ``clk``
     - 25 MHz (T = 40 ns), the shift clock
     - period 40 ns, uncertainty 0.22 ns for setup and 0.05 ns for hold
   * - ``test_mode``
     - high from the first shift of a test to its end, changed only while ``scan_en`` is high
     - case analysis 1
   * - ``scan_en``
     - falls 0 to 10 ns after the last shift edge and rises 0 to 10 ns after the capture edge, so it is low at
       least 30 ns before the capture edge and stays low past it
     - case analysis 0; the capture check also times its own paths with these delays
   * - ``rst_n``
     - asserted and released at the falling edge of ``clk``, 1 ns either way, that is between T/2 - 1 ns and
       T/2 + 1 ns (19 to 21 ns at 25 MHz); held high through captures that must not reset
     - input delay T/2 + 1 ns max and T/2 - 1 ns min, no exception
   * - ``rst_n`` pulse
     - low for at least 1 ns, the specification's shortest capture pulse
     - width of the pulse at every clear against the cell's limit
   * - streams, ``scan_in``, ``scan_out``
     - a quarter of the period outside, 10 ns at 25 MHz as in shift
     - input and output delay T/4 max, 0 min

The top keeps 2.5 ns of the reset path up to the partition pins, so the partition's capture constraints take
the release up to T/2 + 3.5 ns after the mean arrival, and as early as T/2 - 1 ns. The top's share measured
2.0 ns at the slow corner in run 035.

``make timing-capture`` times capture flat over both levels at the slow and fast corners with both cell
Liberty revisions, the layout platform's 0.1.3 and the kit's 0.1.4, on the flow's extraction or, with
``TIMING_SOURCE=signoff``, on the sign-off command's. Each session reports the worst setup and hold of every
path, recovery and removal from ``rst_n`` at every clear it reaches, the 1 ns pulse at those clears against
the low-pulse limit of their cell at the slew of the pin, every path through the test-mode selects, and the
changes of ``scan_en``. At 25 MHz a negative slack fails the target, as do a clear without a recovery or
removal check, a select that carries a path but has none, and any input that the session cannot read. Run
038, the closing run of release 1.2, gave the following on the sign-off command's extraction.

============== ================ ================ =================== ================ ===========
corner,        all paths        ``rst_n``        narrowest pulse     pulse slack      ``scan_en``
Liberty        setup / hold     recovery /       at a clear (ns)     (ns)             setup / hold
               (ns)             removal (ns)
============== ================ ================ =================== ================ ===========
slow, 0.1.3    +11.394 / +0.181 +11.394 /        0.869               +0.223           +15.916 /
                                +19.421                                               +0.264
fast, 0.1.3    +15.910 / +0.043 +15.910 /        0.943               +0.677           +24.537 /
                                +19.198                                               +0.116
slow, 0.1.4    +11.339 / +0.167 +11.339 /        0.868               +0.225           +15.400 /
                                +19.361                                               +0.210
fast, 0.1.4    +15.841 / +0.049 +15.841 /        0.943               +0.673           +24.182 /
                                +19.155                                               +0.076
============== ================ ================ =================== ================ ===========

Of 27,848 asynchronous clears, 27,827 follow ``rst_n`` in capture, the spare flip-flops among them, and 21
are tied inactive. The worst recovery is at the far partition registers (``u_beam_sw/u_dct4_core.odd_second``)
at the slow corner. The tightest clear against its limit is one at the top with a slew of about 0.4 ns.
Hold is lowest where it is in func and shift, between registers at the fast corner.

At 137.5 MHz capture does not hold when a reset is released in the cycle. With ``rst_n`` held high it holds
at both corners with both revisions. The at-speed sessions keep the tester timing above with T = 7.2727 ns
and search for the fastest passing period, which they time at the found period and 10 ps below it (run
038).

============== ===================== ========================= ========================= ==================
corner,        ``rst_n`` recovery    fastest clock with a      fastest clock with        paths between
Liberty        at 137.5 MHz (ns)     release in the cycle      ``rst_n`` held high       registers at
                                                                                         137.5 MHz (ns)
============== ===================== ========================= ========================= ==================
slow, 0.1.3    -4.970                17.22 ns (58.1 MHz)       137.5 MHz                 +0.428 / +0.181
fast, 0.1.3    -0.453                8.18 ns (122.2 MHz)       137.5 MHz                 +2.672 / +0.043
slow, 0.1.4    -5.025                17.33 ns (57.7 MHz)       137.5 MHz                 +0.150 / +0.167
fast, 0.1.4    -0.522                8.32 ns (120.2 MHz)       137.5 MHz                 +2.647 / +0.049
============== ===================== ========================= ========================= ==================

Give at-speed captures with ``rst_n`` held high, and reset the subsystem in a capture at 25 MHz, or at up to
57 MHz with this tester timing. No place of the release within the cycle rescues 137.5 MHz at the slow
corner, where recovery misses by 5 ns.

Hand-off views
--------------

``make views`` builds the views of both levels from their routed databases and writes them to
``build/channelizer/views/`` and ``build/beam_port/views/``. ``make views-check`` lists them and fails on one
that is missing or empty.

.. list-table::
   :header-rows: 1
   :widths: 18 46 36

   * - view
     - files, for the top
     - contents
   * - GDS
     - ``channelizer.gds``
     - the routed layout, partitions and SRAMs merged
   * - LEF
     - ``channelizer.lef``
     - abstract with the east-edge pins, the supply straps and the blocked layers
   * - Liberty
     - ``channelizer_slow.lib``, ``channelizer_typ.lib``, ``channelizer_fast.lib``
     - timing model of the whole subsystem for each corner, made with the partition's view at that corner
   * - netlist
     - ``channelizer.v``, with ``beam_port.v`` from the partition's views
     - final netlists of the top and of the partition
   * - SPEF
     - ``channelizer_slow.spef``, ``channelizer_typ.spef``, ``channelizer_fast.spef``
     - the top's parasitics for each corner. The partition's are in its own views, read once for each
       instance.
   * - SDC
     - ``channelizer_func.sdc``, ``channelizer_shift.sdc``, ``channelizer_capture.sdc``
     - constraints for each mode, and for scan capture at 25 MHz (section Scan capture)
   * - spare list
     - ``channelizer_spares.csv``, ``beam_port_spares.csv``
     - every spare cell with its master, cluster, place and tie net (section Spare cells)

For flat timing of the chip, read both netlists, link ``channelizer`` as the top of the block, and read the
partition SPEF once for each of the four instances with its instance path.

Timing with the kit's later cell Liberty
----------------------------------------

Sign-off, the flow and the flat timing above read the layout platform's cell Liberty, revision 0.1.3. The kit
ships revision 0.1.4, whose cells are 3 to 5% slower. From release 1.2 on, the routing and final stages
repair both levels against the slow and fast corners of both revisions, and ``make timing-kit`` times both
levels flat with revision 0.1.4 on the sign-off extraction and fails on a miss. Run 038 gives, in ns:

============== ======================= ======================= ======================= =======================
mode, corner   setup, 0.1.3            hold, 0.1.3             setup, 0.1.4            hold, 0.1.4
============== ======================= ======================= ======================= =======================
func, slow     +0.428                  +0.181                  +0.150                  +0.167
func, fast     +2.346                  +0.043                  +2.322                  +0.049
shift, slow    +17.892                 +0.241                  +17.854                 +0.214
shift, fast    +19.035                 +0.043                  +19.011                 +0.049
============== ======================= ======================= ======================= =======================

In release 1.0.1 the later revision missed setup by 0.096 ns at slow on the transform core's lane
multipliers (``twiddle_cos`` to ``product_first``), whose product adders had been sized against revision
0.1.3 alone (runs 026 and 034). The partition budgets and clock levels pass with the same layouts. The
kit's fast SRAM view is characterized at -55 C, the cells at -40 C.

What was not checked
--------------------

These items rest on a model or were not analysed. Treat figures that depend on them as estimates.

- The corner SPEFs of the views are scaled copies of one nominal extraction (capacitance times 1.12 at slow
  and 0.88 at fast, resistance nominal), not extractions of their own. The recorded flat timing and the
  budget figures were run on the sign-off command's extraction of each corner instead.
- The typical corner is covered only by the Liberty views, which are abstract models. Flat timing of both
  levels was run at the slow and fast corners only.
- The kit's fast SRAM view is characterized at 1.32 V and -55 C, the cells at -40 C.
- Scan capture is timed flat at the slow and fast corners only, against the tester timing of section Scan
  capture. The pulse width at the clears is computed from the timer's rise and fall arrivals and the cells'
  Liberty tables, because the timer checks pulse width at clock pins only.
- The budget check grounds coupling capacitance at each net, and no crosstalk analysis was run at either
  level.
- Static IR drop assumes ideal sources at the ends of the TopMetal2 straps and the activity of one workload
  run of the testbench.
- The SRAMs are not covered by scan, and their BIST is not brought out.
- The subsystem's Liberty and LEF views have not been checked against the layout by a timing or abutment run
  at the chip level.
- The converter interface's side of the east-edge budgets (3.3 ns in, 2.9 ns out, its driver and load) is
  assumed by the constraints and not checked against that block.
