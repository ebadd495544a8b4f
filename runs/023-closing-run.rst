Closing run: make signoff on a clean checkout
=============================================

``make -j3 signoff THREADS=12 SIGNOFF_JOBS=12 TIMING_THREADS=4`` on a clean clone of commit ``e5c55b5``, with
``build/`` empty, took 48 minutes: both levels from synthesis to GDS with their hand-off views, the sign-off
command at the partition and then at the top (figures recorded in ``runs/signoff.csv``), the check of the
top's supply entries against its layout, flat timing, budgets and clock levels on the sign-off extraction,
scan shift of both levels and the four-state reset check. A first clean run on commit ``6627fbe`` failed the
top's electrical check on one net and was stopped after its timing step passed; run 022 records that miss
and its fix. The stale flat results and views of that run were not used.

The make target's summary::

    FAIL signoff-beam_port
    FAIL signoff-channelizer
    PASS signoff-sources
    PASS timing
    PASS checks

Both ``signoff-*`` steps fail because neither verdict is SIGNOFF PASS::

    SIGNOFF OPEN beam_port (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN channelizer (not signed off): 29 passed; open: levels; not applicable: frozen, rebuilt, faults, record

The partition's one open item is its mutation bar, 25 of 30 caught against 26, which stands in
``signoff/pending`` after the three attempts of runs 017 to 019. The top's ``levels`` check is open because
the partition's run is.

============================================= ======================== ========================
figure                                        beam_port                channelizer
============================================= ======================== ========================
setup slack, func, slow (sign-off)            +0.074 ns                +0.655 ns
hold slack, func, fast (sign-off)             +0.065 ns                +0.077 ns
setup / hold, flow's final stage              +0.070 / +0.079 ns       +0.801 / +0.073 ns
synthesized / placed cells                    40,892 / 47,143          11,965 / 18,207
utilization, routed                           63.2%                    82.4%
die                                           1,266.72 um square       3,395.04 x 2,559.06 um
global route overflow, router violations      3 tracks, 0              2 tracks, 0
DRC markers, LVS                              0 (extra rules), clean   0 (main rules), clean
static IR drop                                0.114% (1.37 mV)         0.538% (6.45 mV)
power, workload run, typical                  69.4 mW                  314.6 mW
mutants, all / control                        25 of 30 / 18 of 20      27 of 30 / 20 of 20
coverage, lines / branches                    99.6% / 99.4%            99.7% / 99.5%
============================================= ======================== ========================

Flat timing with both levels' sign-off parasitics passes in both modes at both corners: func setup +0.240 ns
at slow and hold +0.065 ns at fast, shift +17.741 ns and +0.083 ns. Every budget passes in the four placed
contexts, the clock pin among them (edge 0.075 to 0.091 ns against 0.25 ns), and the partitions' gated
registers sit 29 ps after their free ones. Scan shift flushes every chain of both levels with every SRAM
disabled, and the four-state reset check passes.

Against runs 015 and 016, the partition's sign-off setup slack fell from +0.246 to +0.074 ns as its repair
margin went from 0.3 to 0.1 ns, and flat setup at slow rose from +0.006 to +0.240 ns with the sign-off
Liberty (run 020). The top's drop rose from 0.153% to 0.538% because it is now fed at the strap ends only,
as the plan places the supply.

The ``lock`` check passes at both levels: the clone stood beside the locked limits. The report excerpts are
in ``doc/signoff/``, and the hand-off tables (``make handoff-docs RUN='run 023' COMMIT=e5c55b5``) and the
layout pictures (``make doc-images``) come from this run's build.
