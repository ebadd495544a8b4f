Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan, and a
second time later from the same two documents. Each finding below came with a failing case. The plan and
the specification carry the fix, and the last column names the test or run that covers it. Runs named
``test=NAME`` are runs of the top-level testbench (``tb/channelizer_tb.sv``). Unit benches live under
``tests/unit/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Guards only at a group's own ends, with band edges exempt. A group from source 10 to destination 0
       puts sub-band 10 at position 0 unguarded, and overlapping groups leave positions unguarded.
     - serious
     - Guards are found on the resolved position map. Position 0 or 31 is exempt only when its source is
       the same band edge.
     - ``test=groups`` (band-edge, shifted-edge and overlapping groups, sample by sample against the
       model); ``tests/unit/switch`` guard bench
   * - DR-2
     - A timebase fixed at one slot every two clocks zero-fills half the slots at 4 multipliers and misses
       the beam rate by 0.8 to 1.5% at 5 to 7.
     - serious
     - Slot generator: a 4-bit phase adds ``MULTIPLIERS`` every clock, and every unit counts slots.
     - ``make model`` (slot count per 1,000 clocks at 4 to 8); ``tests/unit/stream`` slot generator
       bench; ``tests/unit/dsp`` loopback at 4 to 8; ``test=workload`` prints the throughput figure
   * - DR-3
     - The slot parity follows this subsystem's reset, so a source on the other parity loses every
       sample on half of all resets.
     - serious
     - Ingress takes words in any cycle through an elastic buffer and a forwarding queue. The latency for
       both source phases is specified.
     - ``test=phases`` (source on each phase, a sample in cycle 0); ``tests/unit/stream`` ingress bench
       on all 16 phases
   * - DR-4
     - A sub-band sample saturated to -32768 in an odd block of an odd-shift group is negated to
       -32768 again.
     - serious
     - Sub-band samples saturate symmetrically to plus and minus 32767.
     - ``test=fullscale`` (blocks shaped to drive one sub-band past saturation, odd shifts on every
       output); assertion in ``channelizer`` that no downstream sample is -32768
   * - DR-5
     - The west instances' feedthrough inputs are undriven and lie on the subsystem's west boundary.
     - serious
     - Tie cells in a one-row strip along the west boundary and in the west-to-east channel.
     - floorplan check ``scripts/check_floorplan.tcl`` (strip and channel, ties inside them); sign-off
       ``structure`` (no undriven net)
   * - DR-6
     - SRAM contents survive reset, so the first blocks after a mid-traffic reset mix old state, and
       after power-up they are unknown.
     - serious
     - Blocks written since reset are counted and older state reads as zero. The switch sends zeros
       until its first written block is read.
     - ``test=reset`` (mid-traffic reset against a model restarted from zero); ``tests/unit/dsp`` reset
       loopback with the SRAMs holding old data
   * - DR-7
     - ``rst_n`` timed from the top's synchronizer to every flip-flop cannot meet the partition's 1.0 ns
       input budget.
     - serious
     - ``rst_n`` is registered at each partition pin, and the spine takes its reset through a matching
       register.
     - assertion in ``channelizer`` that all partitions and the spine leave reset on one cycle; the
       bench's rule check of identical egress timing on all four beams; sign-off recovery and removal
       slack at both levels
   * - DR-8
     - Scan shift drives random addresses and enables into the SRAMs.
     - minor
     - The SRAM wrapper holds both ports disabled while ``scan_en`` is high, and its same-word assertion
       applies only to enabled ports.
     - ``tests/unit/stream`` SRAM bench (no write and no assertion during shift)
   * - DR-9
     - Every clean reset sets the sticky error flags, because empty slots during the fill are counted.
     - minor
     - Underruns count only after a stream's first sample since reset.
     - the bench's rule check that the first status word after a clean reset is clean (``test=phases``,
       ``test=reset``)
   * - DR-10
     - Own pins and feedthrough ends at unrelated heights force 66 jogs in a 20 um channel.
     - minor
     - Each own pin sits next to the feedthrough pin of the same bit.
     - pin-order items of ``scripts/check_floorplan.tcl``; the top's global-route overflow in ``runs/``
   * - DR-11
     - The latency table counted the beam ingress and egress as two cycles under a rule that gives one.
     - minor
     - Every row counts the edges from the first register named to the last.
     - assertions in ``channelizer`` on the upstream (3) and downstream (4) edges of every beam; the
       bench's first-sample latency check

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-12
     - A table packet that arrives after a commit, before the frame start, leaks into the configuration
       that the commit activates, while the status word reports the committed number.
     - serious
     - While a commit is pending every table packet is rejected and flagged. Table writes that complete in
       the commit's own cycle are part of it, and a commit must complete two cycles before the frame
       start.
     - ``test=commit`` (table packet while pending, commits around the frame start); ``tests/unit/switch``
       parser bench at 4 to 8 multipliers
   * - DR-13
     - Exchanging banks between two outputs inside one routing group puts two unrelated beams' sub-bands
       side by side with no guard.
     - serious
     - A change of scheduled bank between neighbouring positions is a group edge for the guard rule.
     - ``test=commit`` (banks exchanged inside one group); ``tests/unit/switch`` guard bench
   * - DR-14
     - Control words on consecutive clocks before the samples start overflow the forwarding queue, and a
       later commit activates a partly loaded configuration.
     - serious
     - At most one control word in any two cycles at the port, a 4-entry queue, and a sticky
       control-overflow flag in the status word.
     - ``test=packets`` (back-to-back control words); ``tests/unit/stream`` ingress bench
   * - DR-15
     - A 0 shifted into a partition's reset register clears the partition when ``scan_en`` falls for
       capture.
     - serious
     - The partition has a ``test_mode`` pin. In capture the resets of both levels follow ``rst_n``
       directly, and in shift no reset acts.
     - partition reset bench in ``tests/unit/dsp``
   * - DR-16
     - At 5 to 7 multipliers a source at the exact rate but another phase finds a slot one cycle early,
       and a zero is inserted.
     - minor
     - At those counts the first sample slot after the first sample is skipped and the buffer holds three
       entries, which adds one slot of latency.
     - ``tests/unit/stream`` ingress bench at the exact rate on all phases; ``make model``

Review of the status-clear change
---------------------------------

The status-clear packet of release 1.1 was reviewed before its patch was written, by two reviewers who had
only the specification and the change request. Severity is high where two implementations that follow the
text would differ at the ports, medium where a case was left undefined, and low for wording. The
specification carries every fix.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-17
     - The corner case "a header with opcode 0 or 4 to 7 is rejected when it arrives" still stands, so
       ``C00``, ``3FF`` either clears the flags or sets bad packet and truncated.
     - high
     - The corner case names opcodes 0, 5, 6 and 7, and a clear header opens a packet.
     - ``test=clear`` (every valid clear)
   * - DR-18
     - Only completion has a cycle. A truncating header or a stray payload word on another beam in the
       clear's control slot is flagged before the clear or with it, depending on the reading, and the
       flag is cleared or stands.
     - high
     - A word arrives at the parser in cycle ``c + 3`` and its flag is set at the end of that cycle. A flag
       raised in the clear's own cycle stands, on any beam.
     - ``test=clear`` (bad, truncating and stray words with a clear in the same slot, both beam orders)
   * - DR-19
     - The status word rule "an event before the launch cycle is included" contradicts the clear.
     - high
     - The rule excludes events followed by a clear before the launch and keeps events in the clear's own
       cycle.
     - ``test=clear`` (status words around each clear)
   * - DR-20
     - "Any packet that completes while a commit is pending is rejected" still covers the clear.
     - medium
     - Only table and commit packets are rejected for a pending commit.
     - ``test=clear`` (clear while a commit is pending, in its completion cycle and at ``F``)
   * - DR-21
     - When a clear header's bits 7:0 are checked is not stated: ``C05`` then ``A00`` gives truncated
       alone or bad packet alone.
     - medium
     - The bits are checked at completion with the check word; the header opens a packet whatever they
       are.
     - ``test=clear`` (nonzero header bits, completed and cut off)
   * - DR-22
     - The rule for header bits 7:0 given on the clear's row alone implies that a commit header's bits are
       not checked.
     - medium
     - Header bits 7:0 that the payload column does not name are unused and must be zero; the commit row
       says so too.
     - ``test=packets`` (unused bits set); ``test=clear``
   * - DR-23
     - "The first status word after the next frame start" is one frame late for a clear that completes in
       the cycle of a read-side frame start.
     - medium
     - The first word to show a clear is the one launched after the first frame start ``F >= t``; it is at
       the egress in ``F + 9``.
     - ``test=clear`` (clears completing in, before and after a launch cycle)
   * - DR-24
     - A controller cannot tell a cleared, a failed and a dropped clear apart.
     - medium
     - No acknowledgement; the specification gives the confirming procedure through the status word, and
       bit 11 shows a dropped word.
     - ``test=clear`` (clear after a control overflow)
   * - DR-25
     - A clear on one beam hides a fault of another beam's packet that no status word has shown yet.
     - medium
     - Stated: a clear removes every beam's switch flags, shown or not, and a controller clears only with
       no other packet in flight.
     - ``test=clear`` (flags raised on other beams and cleared)
   * - DR-26
     - A controller that sends ``C00``, ``3FF`` to a release 1.0 or 1.0.1 part sets bits 6 and 7 and cannot
       tell why.
     - medium
     - Stated: those releases reject opcode 4, and the status word does not identify the release.
     - none; release 1.0.1's ``test=packets`` covers the rejection of undefined opcodes
   * - DR-27
     - After a clear, bits 6 to 8 count from the clear and bits 9 to 11 from reset, which the field table
       did not say.
     - low
     - The status word table has a column of what clears each field.
     - ``test=clear`` (partition flags set across a clear)
   * - DR-28
     - "As they stand in its launch cycle" and "a sticky flag" leave the clear's timing loose.
     - low
     - "Held in its launch cycle"; flags are sticky until reset or a valid clear.
     - wording only

Review of the release 1.2 request
---------------------------------

The request for release 1.2 (new base layers with spare cells, the status-clear packet in the sources,
closure on both cell Liberty revisions and a timed capture cycle) was reviewed before it was carried out, by
a reviewer who hunted what would go wrong across the design if it were carried out as written. The request
carries every fix.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - RB-1
     - Spare flip-flops left out of the chains fail the project's scan check and break full scan, and a
       dont-touch spare flip-flop stops the clock tree builder.
     - serious
     - Spare flip-flops are scan flip-flops stitched into the chains by location, on the clock tree, with
       ``D`` tied, so that a metal-only use rewires only ``D`` and ``Q``.
     - scan shift of both levels with the spares in the chains (run 036 and the closing run 038)
   * - RB-2
     - A distance bound over every cell fails at the top, whose tie strip and channel cells lie about 2.5 mm
       from any place where the spine can hold a cluster.
     - serious
     - The distance is measured over each level's standard-cell area, and the tie strip and channels are
       exempt, with the reason in the plan.
     - the spare script on both final DEFs, seen to fail once (run 036)
   * - RB-3
     - Spare kinds taken from the 1.1 change's logic alone leave a metal-only change no hold buffer and no
       antenna diode, and a spare gate reached over a few hundred micrometres breaks the antenna ratio.
     - serious
     - Every cluster holds a buffer and an antenna diode, and every second one a delay cell. The reach is
       the smaller of a wire-delay bound and an antenna bound.
     - the trial metal-only change through antenna and hold timing (run 037)
   * - RB-4
     - With a locked bench pending row of ``*``, any miss could be listed and the base layers handed off
       open.
     - serious
     - Each level reaches SIGNOFF PASS, or OPEN on the partition's existing ``tool:`` mutation row alone.
       A new row stands only after three different, well-founded attempts, or for a fault of the command.
     - the closing run of release 1.2 (run 038)
   * - RB-5
     - With the 1.1 patches folded into the sources, the status-clear ECO stays in CI and ``make signoff``,
       where its patches no longer apply and its ``[frozen]`` exceptions name cells that no longer exist,
       and the claim that the layout is ready for metal-only changes is never tried.
     - serious
     - The ECO leaves CI, make and ``signoff/``, and release 1.1 is rebuilt from its commit. A trial
       metal-only change on scratch copies of both levels, with ``[frozen]`` keeping ``base_layers``, goes
       through the router, DRC, LVS, antenna and timing.
     - the trial metal-only change (run 037)

Review of the spare-cell plan
-----------------------------

The plan's section Spare cells was reviewed before the flow change by a reviewer with no part in it, who had
the specification and the plan. The reviewer worked five cases through it: a new flip-flop at the far west
corner of a partition, an inverter beside a parser, a hold buffer on a path that a change shortens, a spare
under the partition grid's Metal5 straps, and a long new wire into a spare gate. The first and fourth held.
The plan carries every fix below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - SR-1
     - The reach sized both wires with the weakest spare output at nominal RC, but the wire into a spare is
       driven by an existing cell (the rising ``nor4_1`` at 18.5 kohm allows 101 um), the slow corner is
       signed off at maximum RC (175 um falls to 156 um), and the 19 um allowance left 3.2 um for a pin's
       offset where ``sdfrbp_1``'s ``Q`` is 8.8 um from its centre.
     - medium
     - The bound is the smaller of the delay limit at maximum RC (156 um) and the antenna limit (149 um),
       less 15.78 um of half-span and 8.8 um of pin offset, so 124 um. The delay limit is stated for
       spare-driven wires, and a wire from an existing cell weaker than 10.6 kohm is timed at the slow,
       maximum-RC corner before the change is committed.
     - the spare script on both final DEFs (distance at most 124 um); the trial metal-only change, timed at
       the slow corner with maximum RC (run record)
   * - SR-2
     - The plan said only the spine's corners lack clusters for a change of the 1.1 size, but every place
       along its west and east edge columns has 22 to 25 clusters in reach, against 34 nor2 needed, and the
       plan did not show the config parsers within reach.
     - medium
     - The text names the edge columns (22 to 26 clusters with the new grid). A target requires the
       remapped 1.1 change once within the bound of the box of ``u_config_parser_*`` and
       ``u_config_tables``. A rebuild of release 1.1 gives 89 clusters there, so it is likely met.
     - the spare script on the placed and final spine DEFs (parser-region count)
   * - SR-3
     - Only new wires into spare inputs were protected. A spare's output wire to an existing gate (126 um
       for a ``buf_1`` input) and the neighbours that the router reroutes had no antenna remedy.
     - medium
     - A new wire that ends at an existing gate and is longer than that gate's antenna length takes the
       diode of the cluster nearest that gate. The change runs ``check_antennas`` with no margin after
       routing and fails on any net listed, rerouted neighbours included.
     - the trial metal-only change (run record)
   * - SR-4
     - Four spine clusters stood in the 30.5 um strip east of the bank halos, alone in their scan bands, so
       their flip-flops' scan links were at least 723 um, and repair could buffer them or resize a
       flip-flop that is not dont-touch. The plan called the links a few microns.
     - medium
     - No cluster stands in the strip, and the east column's tiles beside a bank aim at the core's east edge
       (worst strip distance 107.3 um). The flip-flops stay free of dont-touch, and the spare script checks
       every spare's master against the placement. A spare flip-flop goes between its nearest chain
       neighbours, and no spare link may be longer than the longest between the block's own registers (a
       first limit of 150 um could not be met where the spine has no register within 540 um, run 036).
     - the spare script on both final DEFs (masters, scan links); scan shift of both levels
   * - SR-5
     - A register with no reset on a cluster's ``tiehi`` together with a gate used as an inverter gives the
       tie 9 loads, over the Liberty limit of 8.
     - low
     - A second high comes from the next cluster's ``tiehi`` or from a spare inverter with its input on the
       low tie. Each tie net keeps at most 8 loads after a change.
     - the electrical check and the spare script's tie rule on the trial metal-only change (run record)
   * - SR-6
     - One cluster offers about 90 ps at the fast corner, under twice the 50 ps hold uncertainty, and a
       west-edge register of the spine has one cluster in reach.
     - low
     - Clusters alternate on a checkerboard. Even ones hold ``xnor2_1`` and odd ones
       ``dlygate4sd3_1`` (250 ps at the fast corner, with its 76 um antenna length). The kinds, counts and
       row widths follow, and the spine still takes the 1.1 ``xnor2`` twice over (84 against 6).
     - the spare script on both final DEFs (counts by master); hold timing at the fast corner in the trial
       metal-only change (run record)
   * - SR-7
     - ``[frozen]`` had no ``layers`` entry, so a change on Metal1, TopMetal1 or TopMetal2 would pass
       unseen.
     - medium
     - ``[frozen]`` freezes TopVia1, TopMetal1, TopVia2 and TopMetal2. Metal1 left the list after the trial
       change, where the router placed new Via1 cuts at pins, whose lower enclosure is on Metal1.
     - the trial metal-only change (run record, which names the layers that changed)
   * - SR-8
     - The capture-pulse figures were measured without spares, which add clear sinks to both levels.
     - low
     - A row of the check table has the clear-tree slew and pulse shortening measured again, and section
       Reset pulses and selects updated.
     - capture timing on the first build with spares (run 038: narrowest pulse 0.868 ns at a clear
       against 0.729 ns)
   * - SR-9
     - The plan counted 15 cells a cluster, 11 of them spare gates and flip-flops, where there are 14 and
       10, said power moves more than 2%, and cited run 031 for figures that sections Size and Currents
       give from other runs.
     - low
     - Every count and total follows from 14 and 10 on the new grids (1,526 and 1,090 in the partition,
       2,352 and 1,680 in the spine). The record reason is cell area and endpoints, with power under 1%.
       Each figure names its run.
     - the spare script on both final DEFs (counts by master, ``spare_*`` totals); the record check of the
       first sign-off run with spares
   * - SR-10
     - The plan called its tile counts the fewest within the bound, which smaller grids disproved.
     - low
     - The claim is gone. The grids (11 x 11 and 8 x 21) are chosen for 8 to 10 um in hand and for
       capacity near the spine's logic.
     - the spare script on both final DEFs (distance)
   * - SR-11
     - The procedure covered only a new register on the clear net or with no reset.
     - low
     - A set register is ``sdfrbp_1`` with inverters on ``D`` and ``Q``, and its scan link stays on ``Q``.
       A register on another reset moves ``RESET_B`` to that reset's net.
     - gate simulation and equivalence of the first change that adds such a register; not yet tried

Review of the release 1.2.1 change
----------------------------------

The change of release 1.2.1 (a clear packet also clears the partitions' flags, made from the spare cells of
release 1.2) was reviewed in two steps. Three faults were found in the request before it was taken up (RC-1
to RC-3). The specification and the plan of the change were then given to a reviewer with no part in it, who
worked the clear packet's own words in the forwarding queue, an overrun in the cycle in which the marked word
arrives, a clear completing in a launch cycle, a clear in the last frame before reset, the west pair's marked
words through the east pair's feedthroughs and a sample with bit 12 set in a sample slot. All six held, and
the reviewer found RC-4 to RC-14 in the procedure, the wording and the plan. The specification and the plan
carry every fix below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - RC-1
     - A partition that clears its flags when the marked word arrives loses an overrun raised between the
       last egress status word before the clear and that arrival, up to a frame, while the controller's
       check reads success.
     - high
     - The partition reports its flags in the marked word and clears them at the end of the cycle in which
       it sends that word. An event in that cycle stands.
     - ``test=flags``, overruns between word 0's send cycle and the next marked word
   * - RC-2
     - The partition's ``tool:`` mutation row names the configuration ``beam_port``, so it does not cover
       the change's configuration, whose mutants draw survivor 15 again.
     - medium
     - ``beam_port_clear_flags`` has a row of its own with the same reason and stand-in.
     - the change's sign-off runs (``signoff/pending``)
   * - RC-3
     - The spare check fails on every used spare (an output on a net, an input off its tie).
     - medium
     - The check takes the change's list of used spare pins and checks every other spare as before.
     - the spare check on both changed levels, seen to fail on six bad lists
   * - RC-4
     - With a release 1.2.1 spine and release 1.2 partitions, or a source that keeps overrunning, bits 9 to
       11 stay set in the word after the marked one, and a procedure that repeats the clear until they are
       zero never ends.
     - medium
     - A clear is confirmed by bits 6 to 8 of the first word that shows it, as in release 1.1. Bits 9 to 11
       set in the next word are events from the marked word's send cycle on, which the controller logs.
     - ``test=flags``, an overrun across two clears; the two mixed-release runs
   * - RC-5
     - The procedure said that all six flags count from the clear, but bits 9 to 11 of the marked word
       report every partition event up to ``F + 6``, before or after the clear, and count again only from
       ``F + 7``, up to 517 cycles after the clear's completion cycle.
     - low
     - The specification says so, and the controller logs bits 9 to 11 of the marked word as the
       partitions' report.
     - ``test=flags``, events while the marked word is on its way
   * - RC-6
     - The mark is not visible at the egress, so a controller one cycle off in its estimate of the clear's
       completion reads the wrong word, a frame off.
     - low
     - A port rule names the marked word: the first egress status word at or after ``c + 15``, for a check
       word presented at the ingress port in cycle ``c`` with no earlier word waiting.
     - ``test=flags``, the check word swept from ``F - 8`` to ``F - 3``; the model's procedure check
   * - RC-7
     - New partition wires lie in the feedthrough band near the east edge, where the router may move the
       east pair's feedthroughs that carry the west pair's buses, but the plan ran only the sign-off
       command on the change, and its reroute bounds left no room for neighbour nets.
     - medium
     - ``make signoff`` runs every project step on the changed layouts (flat timing, budgets and clock
       levels with both Liberty revisions, capture, scan shift, four-state reset, spares). The reroute
       bound allows for neighbour nets.
     - the closing run of release 1.2.1 (run 041)
   * - RC-8
     - The plan said the trial changed Metal2 to Metal4 only, while its own procedure needs new Via1 cuts
       with Metal1 enclosures.
     - low
     - Metal1 is never held by the ``[frozen]`` table, since a new Via1 cut has its enclosure on Metal1.
       The masks that change are taken from the XOR of each layer of the two GDS, where a Via1 enclosure
       inside a released Metal1 pin leaves the merged mask as it was.
     - the route and mask reports of the change at each level (run 040): Metal1 unchanged at both, Via1 to
       Via3 and Metal2 to Metal4 changed at both, Via4 and Metal5 in the partition by one removed wire
   * - RC-9
     - The plan wired registers' ``Q_N``, which the procedure for using spares did not allow.
     - low
     - The procedure allows ``Q_N`` as a new load's source. It is 1 after reset, and the scan link stays
       on ``Q``.
     - equivalence and ``rtl`` on both changed levels
   * - RC-10
     - Reach was measured to the bounding box of the logic, not to each net, so a spare could be 181 um
       from the pin that it joins, and a clear net fanning out to three clusters could pass 229 um.
     - low
     - Spares are assigned per net, nearest first, and every new wire is checked against the delay and
       antenna lengths and timed at the slow corner with maximum RC.
     - the change's own timing and antenna reports; sign-off slack and antenna checks
   * - RC-11
     - The underrun flag's event in its clearing cycle and ``clear_mark``'s clear in a launch cycle can't
       occur in the system at 8 multipliers, so their mutants can't be killed by the top bench.
     - low
     - The unit benches drive these inputs directly, and such a survivor is named with this reason.
     - the unit benches of ``ingress``, ``egress`` and the switch on the patched copy
   * - RC-12
     - The specification said that a clear completing while the frame's word is on its way leaves the
       partitions' flags, which is false when an earlier clear marked that word.
     - low
     - The exception is stated.
     - ``test=flags``, consecutive clears with the second between ``L`` and ``F + 6``
   * - RC-13
     - One name stood for both the beam and the sub-band input registers, a sample's bit 12 was not ruled
       out as a mark, and the rule that no flag can be raised before ``t + 2`` held only for the switch.
     - low
     - The registers are named apart, only a word with ``valid`` and ``control`` both 1 carries a mark, and
       the ``t + 2`` rule names the switch's flags.
     - ``test=flags``, negative samples with bit 12 set between unmarked words
   * - RC-14
     - Cases were missing from the plan: an event at ``F + 6``, a reset between the clear and the send,
       negative samples with a flag set and no clear, mixed releases, the controller's procedure, the
       spares left near the parsers, and whether the status registers load every cycle.
     - low
     - The plan's verification table lists each of them. The status registers load every cycle, so the
       spare flip-flops need no enable.
     - ``test=flags`` and the mixed-release runs; the spare check's count of spares left

Review of the release 1.3 request
---------------------------------

Release 1.3 is a new hardening of both levels that lowers power and keeps release 1.2.1's function. Before it
was taken up, one reviewer read the request, the requirements, the plan, the interface document, the design
document's timebase, power, spare and clock-gating sections, the integration notes, the sign-off
configurations and run 041, hunting what goes wrong at limits, mode changes and against the budgets.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - RD-1
     - The partition's configuration had no power window, so its 70.49 mW averaged the whole workload run,
       a third of it the fill after reset, while the top averaged the steady window. A saving made only in
       the fill would count towards the goal and save nothing in operation. The partition's activity was a
       west instance's, whose feedthroughs carry nothing.
     - serious
     - The partition takes the top's window. Release 1.2.1 is measured again with it, with a west and an
       east instance's activity, and the subsystem figure is two of each plus the spine. The goals are 85%
       of those figures.
     - run 044 (the baseline); the ``[power]`` table and goals of both configurations;
       ``make signoff-beam_port_east`` and ``make power-check``
   * - RD-2
     - Regating or rebuilding the clock tree moves the clock's mean arrival at the east-edge port registers,
       from which the I/O budgets count. Every budget check still passes, since each counts from the new
       mean, while an integrator who keeps the old balance loses the difference on ingress.
     - serious
     - The mean arrival stays within 50 ps of release 1.2.1's (2.227 ns at slow, 0.956 ns at fast), measured
       by the project's script. The integration notes give both.
     - ``scripts/clock_levels.tcl`` in ``make timing`` and ``make timing-kit``, on both final layouts
   * - RD-3
     - An assertion that a gated register is not read in the cycle whose edge is stopped misses the stale
       value read in the next cycle. The locked bench reaches few capture-pulse positions and commits around
       a frame start, and runs only at 8 multipliers.
     - serious
     - Shadow assertions compare each gated register with an every-cycle copy in every cycle in which it is
       read. A lockstep bench runs release 1.2.1's and the current RTL side by side, the top at 8 multipliers
       and the partition at 4 to 8, with resets, pulses, clears and commits at every position. The unit
       benches' reset, test-mode and forwarding runs cover 5 and 7.
     - ``make lockstep`` (in CI and ``make signoff``); the shadow assertions in ``rtl/dct4_core.sv`` and
       ``rtl/core_sequencer.sv``, run by the unit benches; ``tests/unit/dsp`` at 5 and 7 multipliers
   * - RD-4
     - A power goal missed after three attempts could not pass ``make signoff``, whose verdict step accepted
       only ``tool:`` rows, so the only way through would have been to write a design miss as a fault of the
       command.
     - serious
     - A missed goal stands under its own row, never ``tool:``. The sign-off step accepts exactly the items
       named on its command line (``scripts/signoff_verdict.py --accept``), in a commit of its own, and the
       README states the miss.
     - ``scripts/signoff_verdict.py`` and ``scripts/power_subsystem.py --accept``, each seen to fail on an
       open item or a miss that no argument names
   * - RD-5
     - A clock gate's enable stuck open changes no output, so its mutant survives every functional run, and
       nothing but the total power shows that a gate ever closes.
     - serious
     - A project script gives every gate's open share on the workload run and holds it to the plan's figure
       for its register group. The mutation proof replaces a power-only enable stuck open, since it changes
       no output.
     - ``make power-check`` (``scripts/gate_share.py`` with ``doc/gate_plan_LEVEL.csv``, seen to fail on a
       tighter plan); the mutants of both levels

Review of the power plan
------------------------

The specification, the plan's section Power recovery and the changed RTL were given to a reviewer with no
part in them, who worked a gated register read in the cycle after its stopped edge, a gate closed across
reset release, a capture pulse and a configuration commit, an SRAM enable dropped on a cycle whose read data
is used two cycles later, a gate's enable path at the slow corner through the gating cell's latch, and the
multiplier counts 5 and 7, on the RTL, the lockstep bench and a layout of the first measures. Two faults
and one gap in the tests were found (RP-1 to RP-3). The cases that held are listed as well.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - RP-1
     - The 300 gates that synthesis infers had their test enable tied low. Scan shift failed on that layout
       (``scan_out`` unknown after 1,631 edges, no pattern bit through any chain), while equivalence, which
       holds ``scan_en`` at 0, and the floorplan check, which looked at flip-flops only, passed.
     - serious
     - The scan step puts every gate's test enable on ``scan_en``, and the floorplan and scan check fails on
       a gate without it (``scan.gates``, seen to fail on that layout).
     - ``make scan-shift`` in ``make signoff``; ``scan.gates`` of the floorplan check in CI
   * - RP-2
     - Leakage rose on that layout, 10.97 to 11.16 uW at the typical corner and 49.4 to 50.5 uW at 125 C,
       against the rule that it must not. The rise was in the clock network: about 300 small gates and the
       ``buf_16`` root that the tree builder put behind each.
     - moderate
     - The partition's tree takes ``buf_4`` roots (plan, measure 4). Leakage is compared with release 1.2.1's
       at both corners in the closing run.
     - the power check at the typical corner and at 125 C in the closing run
   * - RP-3
     - No test of the project showed a shadow assertion failing on a bad enable.
     - minor
     - ``make lockstep-negative`` runs the current RTL with one broken enable at a time, 19 mutants, and each
       must fail on its own named assertion.
     - ``make lockstep-negative``
   * - RP-4
     - The operand levels load in the read cycle and are read only there, by the lane or bus operand
       registers; the second levels only by post-twiddle jobs.
     - none
     - The assertion compares in that cycle.
     - ``make lockstep`` at 4 to 8 multipliers
   * - RP-5
     - Tags, bus results and products: each stage loads when the stage before is valid, and every read of a
       payload is qualified by its valid flag, zeroed, or needs the write enable. The phased lanes'
       accumulator reads ``product_second`` in every cycle, but overwrites it at the start of each job.
     - none
     - The assertions compare in exactly the read cycles.
     - ``make lockstep-negative`` (``product_second_current`` at 5 and 7, ``result_third_current`` at 8)
   * - RP-6
     - The write plans: ``take_sum`` is a subset of the enable, so a held plan is the zero that it would
       load again.
     - none
     - None needed.
     - ``analysis_plan_current`` at 5 in ``make lockstep-negative``
   * - RP-7
     - The sequencer's input word is requested in cycle Q, arrives in Q+1, is captured at its end and read
       by the core in Q+2 only.
     - none
     - None needed.
     - ``input_word_current`` at 7 in ``make lockstep-negative``
   * - RP-8
     - A gate closed across reset release, a reset pulse between edges in test mode, and a commit: every
       gated register clears asynchronously, the gating latch is closed while the clock is high, and no
       reader uses a gated value before its first load. Commits are in the spine, where synthesis added no
       gate.
     - none
     - None needed.
     - ``make lockstep`` (reset pulses); unit test-mode runs at 5 and 7
   * - RP-9
     - No SRAM enable changed. The working set's zeroed write data and its entry's gate use the same enable
       bit, so no write is lost.
     - none
     - None needed. A gate minimum above 32 bits would put a multiplexer between the SRAM's data pins and
       ``input_data``.
     - ``make lockstep``
   * - RP-10
     - The longest new enable runs from the issue decode (about 30 levels) to a gate's ``GATE`` pin: 0.87 ns
       of slack at slow and 0.63 ns with the kit's later Liberty. The other new enables are register outputs
       or two or three gates.
     - minor
     - None now. If that slack erodes, register the plan's load from the look-ahead decode.
     - sign-off ``slack``, and ``make timing-kit``
   * - RP-11
     - At 5 and 7 multipliers the lanes take both buses and are matched by the tag's lane field; nothing
       assumes eight lanes or an even count.
     - none
     - None needed.
     - ``make lockstep`` at 5 and 7; ``tests/unit/dsp`` at 5 and 7
   * - RP-12
     - A power-only enable stuck at 1 is proved to change no output and replaced in the mutation draw.
     - none
     - None needed.
     - the mutants of both levels
   * - RP-13
     - In scan shift the RTL holds gated registers, while the layout clocks them through the gates' test
       enable. A reset always ends a shift, so nothing differs after it.
     - none
     - None needed.
     - ``make lockstep`` (differences only in shift, where the interface document defines no output)
