Release 1.3: closing run
========================

``make -j3 signoff`` on a clean clone of commit ``3ab99e4`` in ``/work/r13b``, with ``build/`` an empty folder of
its own, which nothing else touched while it ran. The flows replayed the synthesis, layout and view results of
the same inputs, which the build of run 045 had made. The first attempt, on ``63e5017`` in a clone outside the
workspace (where the lock check has no locked files to read, N/A), failed one step: with two buffers ahead of
the top's tree, the east-edge port registers' mean clock arrival was 61 ps late at slow on the sign-off
extraction (2.288 ns against 2.227 ns, 50 ps allowed; 0.989 ns against 0.956 ns at fast passed). Commit
``3ab99e4`` keeps one buffer, and this run was made from scratch on it. It took 58 minutes, with the
partition's ``drc`` the longest check, and failed one step, scan capture with the kit's later cell Liberty
(section Scan capture).

=============================== ========= ================================================================
step                            result    note
=============================== ========= ================================================================
``signoff-beam_port``           PASS      SIGNOFF OPEN on ``goals:power_mw`` alone (65.92 mW, at most
                                          62.10), the item that the step accepts by name
``signoff-beam_port_east``      PASS      placement, power and goals with an east instance's activity:
                                          66.55 mW, open on the same goal row
``signoff-channelizer``         PASS      SIGNOFF OPEN on ``goals:power_mw`` (303.12 mW, at most 282.20) and
                                          ``levels``, behind the partition's OPEN
``signoff-sources``             PASS      supply entries at the ends of the TopMetal2 straps
``power-check``                 PASS      subsystem 304.38 mW, open under the ``power-subsystem`` row;
                                          365 and 66 gates within their plans; leakage below release
                                          1.2.1's at both levels and corners
``timing``                      PASS      flat timing, budgets in the four contexts, clock levels and the
                                          east-edge arrival
``checks``                      PASS      four-state reset, scan shift of both levels, spare cells
``timing-kit``                  PASS      the same with the kit's later cell Liberty 0.1.4
``timing-capture``              FAIL      with the kit's Liberty 0.1.4 only: the change of ``scan_en`` into
                                          a capture has -0.032 ns of hold at slow and -0.022 ns at fast
``lockstep``                    PASS      18 runs against release 1.2.1's RTL, 90 s
=============================== ========= ================================================================

Power
-----

Every figure is the sign-off command's power check on the workload run's steady window (8,051 to 22,596 ns) at
the typical corner, against release 1.2.1's measured the same way in run 044.

========================== =============== =============== =============== =============== =============== =================
level, 1.2.1 / 1.3         clock network   registers       logic           SRAMs           leakage (uW)    total
========================== =============== =============== =============== =============== =============== =================
partition, west instance   9.21 / 10.14    34.38 / 27.59   18.25 / 16.97   11.22 / 11.22   11.04 / 10.98   73.06 / 65.92
partition, east instance   9.21 / 10.14    34.39 / 27.59   18.92 / 17.61   11.21 / 11.21   11.04 / 10.98   73.73 / 66.55
spine                      5.32 / 5.21     12.48 / 12.65   3.84 / 3.47     18.10 / 18.10   5.18 / 5.10     39.74 / 39.43
top, as the command counts                                                                                 332.00 / 303.12
subsystem                                                                                                  333.34 / 304.38
========================== =============== =============== =============== =============== =============== =================

Leakage, from ``make leakage-check``:

=========== ================== ==================
level       typical corner     slow corner, 125 C
=========== ================== ==================
partition   10.98 uW (-0.6%)   49.50 uW (-0.5%)
spine       5.10 uW (-1.5%)    23.03 uW (-1.5%)
=========== ================== ==================

Timing and layout against release 1.2.1
---------------------------------------

=========================================== ============================ ============================
figure                                      release 1.2.1 (run 041)      release 1.3 (run 046)
=========================================== ============================ ============================
partition: placed cells, utilization        48,817, 64.4%                46,296, 63.7%
top: placed cells, utilization              21,465, 82.9%                21,016, 82.8%
clock gates, partition / spine              65 / 66                      365 / 66
dies (goals 1.57 to 1.64 and 8.50 to 8.87   1.605 and 8.69 mm2           1.605 and 8.69 mm2
mm2)
setup / hold, sign-off, partition           +0.118 / +0.083 ns           +0.084 / +0.067 ns
setup / hold, sign-off, top                 +0.650 / +0.058 ns           +0.886 / +0.060 ns
flat func setup at slow, 0.1.3 / 0.1.4      +0.428 / +0.150 ns           +0.461 / +0.149 ns
flat hold at fast, 0.1.3 / 0.1.4            +0.043 / +0.049 ns           +0.060 / +0.040 ns
east-edge clock arrival, slow / fast        2.227 / 0.956 ns             2.196 / 0.949 ns
scan capture at 25 MHz                      passes, both revisions       fails with 0.1.4 (``scan_en``
                                                                         hold -0.032 ns)
spare gates and flip-flops                  1,090 per partition, 1,680   1,090 per partition (2.36%),
                                            in the spine                 1,680 in the spine
static IR drop, partition / top             0.119% / 0.552%              0.170% / 0.526%
power, partition (west) / subsystem         73.06 / 333.34 mW            65.92 / 304.38 mW
=========================================== ============================ ============================

The partition's setup slack shrank from +0.118 to +0.084 ns at sign-off. Its worst paths are the input paths
to the pin registers, which the port delays count from the mean clock arrival: behind the 300 gates that
synthesis infers the registers take their clock later, which moves the mean, and the pin registers, which are
not gated, keep theirs. Flat hold at fast with the kit's Liberty 0.1.4 is +0.040 ns, from a sequencer table
register of the partition, now behind an inferred gate, into SRAM B's data input; release 1.2.1 had +0.049
ns there and the platform's Liberty gives +0.060 ns. It is 3 ps under the +0.043 ns that release 1.2.1 kept
at its worst, and stands in ``signoff/pending``.

Scan capture
------------

``make timing-capture`` failed with the kit's later cell Liberty 0.1.4 alone::

    capture slow   40.000     scan_en changes                            13.347   -0.032  setup to u_beam_nw/u_dct4_core.g_lane[3].product_first[14]$_DFFE_PP0P_/RESET_B
    capture fast   40.000     scan_en changes                            23.614   -0.022  setup to u_beam_nw/u_dct4_core.g_lane[3].product_second[12]$_DFFE_PP0P_/RESET_B
    timing: FAIL capture slow: 1 negative slacks

The ends that the row names are those of its setup figure. The hold end, which run 048 found on a rebuild of
the same layouts with the same figures, is the SCE pin of ``spare_7_10_flop``, a spare flip-flop of the spine
on the top's ``scan_en`` port net; an earlier version of this record took the setup ends for the failing ones.
With the platform's Liberty 0.1.3 the same check passes (+0.026 ns at slow, +0.015 ns at fast), as do
recovery and removal of ``rst_n`` (+9.966 ns), the 1 ns reset pulse (+0.330 ns) and every path at 25 MHz. In
release 1.2.1 the worst end of this check was a clock gate's test enable, at +0.116 ns. The repair needs a new
layout and another closing run (run 048); it stands in ``signoff/pending`` and was not made in this run. The fastest capture clock with a reset released in the
cycle is 49.8 MHz (57.7 MHz in release 1.2).

Mutation
--------

The partition caught 27 of 30 (survivors 15, 26 and 27; survivor 12 proved equivalent) and 18 of 20 in control
logic; the top 28 of 30 and 20 of 20. Survivor 15 is the same expression as in release 1.2.1, so the ``tool:``
row stays, but the bar was met and the command noted that nothing failed under it.

CI
--

``.ci/run`` with ``HOME`` empty passed in 17 minutes 15 seconds on a clean clone of ``63e5017``, beside the first
closing attempt, and in 11 minutes 33 seconds on a clean clone of ``fc4c686``, which holds ``3ab99e4`` and the
records of this run. It now runs the lockstep bench as well.
