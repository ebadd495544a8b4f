Scan capture: the end that misses hold with the kit's Liberty
=============================================================

Run 046 failed scan capture with the kit's later cell Liberty 0.1.4 on the change of ``scan_en`` into a
capture, by -0.032 ns of hold at slow and -0.022 ns at fast. Its record, the README and the pending row named
lane product registers of the partition, behind inferred clock gates, as the failing ends. Those are the ends
of the row's setup figure: the row's note named only the setup end. This run finds the hold end.

What was run
------------

- The build of release 1.3 again, on a new machine: ``make -j2 THREADS=7 flow-final beam_port-views
  channelizer-views`` in the main checkout at ``6948ecb``, whose design sources, constraints and flow are those
  of ``3ab99e4``. The flows replayed the synthesis, layout and view results of the same inputs.
- ``signoff run signoff/NAME.toml -j 4 --only parasitics,slack`` at both levels, for the sign-off extraction.
  Both gave run 046's figures: partition setup +0.084 ns and hold +0.067 ns, top +0.886 ns and +0.060 ns.
- The four check sessions of ``make timing-capture`` (slow and fast, each Liberty revision) on that extraction,
  with ``TIMING_SOURCE=signoff``, the top's netlist from the flow's final stage (the run above writes no
  netlist of the top) and ``CAPTURE_BUILD`` set to a folder of their own, after the change of this run to the
  check's note (below). The at-speed sessions were not run.

Result
------

All four sessions gave run 046's ``scan_en`` figures, and the kit's two failed as there::

    capture slow   40.000     scan_en changes    13.347   -0.032  setup to u_beam_nw/u_dct4_core.g_lane[3].product_first[14]$_DFFE_PP0P_/RESET_B, hold to spare_7_10_flop/SCE
    capture fast   40.000     scan_en changes    23.614   -0.022  setup to u_beam_nw/u_dct4_core.g_lane[3].product_second[12]$_DFFE_PP0P_/RESET_B, hold to spare_7_10_flop/SCE
    timing: FAIL capture slow: 1 negative slacks

With the platform's Liberty 0.1.3 the hold end is the same, at +0.026 ns (slow) and +0.015 ns (fast).

The hold end is the SCE pin of ``spare_7_10_flop``, a spare flip-flop of the spine, which takes ``scan_en``
straight from the top's port net, with no buffer. The tester changes ``scan_en`` at the mean clock arrival,
from which the capture constraints count the port delays (2.081 ns at slow with 0.1.4); it reaches the SCE
pin 51 ps later, and that flip-flop's clock arrives at 2.344 ns, 0.26 ns after the mean. With 0.05 ns of
uncertainty and 0.230 ns of hold time that leaves -0.032 ns. No clear pin of the partition is the hold end
in any of the four sessions.

What it means
-------------

- Where ``scan_en`` rises too early after the capture edge, that spare flip-flop takes its scan input in
  place of its data input in the capture. Its data input is tied, so a pattern that expects the tie value there
  would see the chain's previous bit.
- Both levels time ``scan_en`` as a constant in func and shift, so no repair in the flow sees its change into a
  capture. The repair is therefore at the top alone: a hold repair of ``scan_en``'s own paths in the top's
  routing stage, where the kit's corners are loaded, with ``scan_en`` free and every other start false for
  hold, and the mode's constant restored after it. The partition's layout need not change.
- A trial of that repair on the top's clock-tree database of this build (placement parasitics, the routing
  stage's four corners, 0.12 ns in hand) found only ``scan_en`` among the starts under the margin, added six
  buffers, and moved that SCE pin from -0.060 ns to +0.124 ns at the kit's fast corner (on placement
  parasitics). The repair was not made: it needs a new top layout and another closing run, which release
  1.3's open work holds.

The check's change
------------------

``scripts/capture_timing.tcl`` now names both ends in the ``scan_en`` row: the setup end, as before, and the
hold end. The pass or fail of the check is unchanged. The kit's sessions above failed with it on the known
miss.
