Power baseline of release 1.2.1
===============================

Release 1.3 must draw at most 85% of release 1.2.1's power at each level. Release 1.2.1's figures could not be
taken as released: the partition's configuration had no ``[power]`` table, so its 70.49 mW averaged the whole
workload run, of which the first third is the fill after reset, while the top averaged the steady window; and
the partition's activity was that of ``u_beam_nw``, a west instance whose feedthroughs carry nothing (review
RD-1).

Release 1.2.1 (commit ``960997f``) was therefore measured again on its own routed layouts, those of run 041,
with the sign-off command's power check alone (``signoff run ... --only power -j 4``), on uncommitted copies of
its configurations. Every run counts activity from 8,051 to 22,596 ns of the workload run (2,000 cycles), the
window that the top used. A copy of the partition's design description names ``dut.u_beam_ne`` as the bench
instance for the east runs. ``scripts/power_subsystem.py``, ``scripts/power_breakdown.py`` and
``scripts/gate_share.py`` (commit ``1ae41e7``) were written for this run and each was seen to fail on a bad
input: runs with different windows, a total above ``--max``, a missing run, a power table short of rows, an
unread activity line, the wrong netlist, and plans with a tighter, a missing or an unused row.

Figures
-------

=============================== ========== ============ ============ ===========
figure, mW, typical corner      as         west, window east, window top, window
                                released
=============================== ========== ============ ============ ===========
power_mw                        70.489     73.064       73.733       331.999
clock network                   9.229      9.209        9.209        5.323
sequential                      32.747     34.384       34.390       12.478
combinational                   17.345     18.249       18.919       3.839
macro                           11.168     11.223       11.215       310.359
leakage                         0.0110     0.0110       0.0110       0.0052
leakage at slow, 125 C                     0.0497       0.0497       0.0234
=============================== ========== ============ ============ ===========

The top counts its four partition copies at one figure, the west run's 73.064 mW here (292.257 mW for four);
the old top figure counted 70.489 mW for each. The top's own cells, the spine, draw 39.742 mW. A power-only
run of the partition reads no GDS, so the top did not take its report as the partition's run; the windowed top
was given the west figure with ``[power] macro_mw``, and its power check notes that the partition's figure is
then an estimate. The spine alone, run with no partition power, gave the same 39.742 mW.

The subsystem is two west partitions, two east ones and the spine: 146.129 + 147.466 + 39.742 = 333.336 mW.
The limits of release 1.3 follow: 62.10 mW for a west partition, 62.67 mW for an east one, 282.20 mW for the
top and 283.34 mW for the subsystem.

What the breakdown shows
------------------------

The partition's registers take 47% of its power and the clock network 13%; the core with its lanes, entries,
bus and fold takes 29.7 mW (41%). Of its 6,264 flip-flops, 2,964 sit behind the 65 clock gates and the rest
are clocked in every cycle. A flip-flop clocked in every cycle costs about 4.8 uW with a quiet data pin and
about 11 uW with a busy one, against 1.4 uW behind a mostly closed gate.

=========================================== ====== ====== ====
registers                                   groups bits   mW
=========================================== ====== ====== ====
gated, under 0.05 toggles a cycle at Q      85     2,752  3.81
gated, busier                               10     212    2.00
clocked every cycle, under 0.05 toggles     167    850    4.12
clocked every cycle, 0.05 to 0.2 toggles    42     545    3.13
clocked every cycle, 0.2 toggles or more    102    1,905  21.33
=========================================== ====== ====== ====

The four sequencer tables (512 bits, 2.08 mW) and the ingress queue toggle in under 2% of cycles but were
clocked in every cycle. The working set's 1,152 bits were gated (open in 4.7% of cycles), while their data pins
followed the shared result buses, 0.31 to 0.44 toggles a cycle. Port B of SRAM A read in all 2,000 cycles
(about 3.6 mW), which the analysis window's schedule needs at 8 multipliers; the other ports were enabled in
1,000 to 1,500 cycles. Each of the spine's banks wrote and read in 1,000 cycles each (4.5 mW a bank). The 65
gates of the partition were open in under 6% of cycles, but for the two bus operand gates (0.876 and 0.628),
and the spine's 66 gates stayed closed in the window.

Not done
--------

Glitch power is in no figure, since the workload runs without cell delays. The partition's breakdown checks
instance names and cells against the power table, not the wiring.
