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
