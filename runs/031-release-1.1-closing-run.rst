Closing run of releases 1.0.1 and 1.1
=====================================

``make -j3 signoff`` on a clean clone of commit ``3b1d084``, with ``build/`` empty, took 62 minutes: both
levels of release 1.0.1 from synthesis to GDS with their views, the sign-off command at the partition and
the top, the supply entries, flat timing, budgets, clock levels, scan shift, the reset check and the
kit-Liberty analysis, then the status-clear ECO of release 1.1 on the routed top, the sign-off command on
the patched top and its own checks (``runs/031-status-clear-eco.rst``). The verdicts::

    SIGNOFF PASS beam_port: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS channelizer: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS channelizer_clear_status: 31 passed; not applicable: rebuilt, faults, record

The make target's summary::

    FAIL signoff-beam_port
    FAIL signoff-channelizer
    PASS signoff-sources
    PASS timing
    PASS checks
    PASS timing-kit
    FAIL signoff-channelizer_clear_status
    PASS eco-clear_status-checks

The three ``signoff-*`` steps are marked FAIL by the make target itself, which wanted the verdict line to be
exactly ``SIGNOFF PASS`` where the command prints ``SIGNOFF PASS NAME: ...``. No earlier run had passed, so
the fault had not shown. Commit ``3de6a2b`` reads the line as printed; an OPEN or FAIL verdict still fails
the step. Every project script passes.

The partition's mutation bar is met: survivor 15 of runs 023 and 029 is set aside by the command's own proof,
which ended in 15.5 seconds against its limit of 18, and the redrawn mutant is caught, for 27 of 30 against
26 (90%), with no pending row. The figures of release 1.0.1 are those of run 029 in every other respect:

============================================= ======================== ========================
figure                                        beam_port                channelizer
============================================= ======================== ========================
setup / hold slack, sign-off                  +0.074 / +0.065 ns       +0.667 / +0.076 ns
synthesized / placed cells                    40,892 / 47,143          11,965 / 18,213
overflow, router violations, DRC, LVS         3 tracks, 0, 0, clean    1 track, 0, 0, clean
static IR drop                                0.114% (1.37 mV)         0.538% (6.46 mV)
power, workload run                           69.4 mW                  314.6 mW
mutants, all / control                        27 of 30 / 18 of 20      28 of 30 / 20 of 20
============================================= ======================== ========================

Flat timing across both levels reads func setup +0.240 ns at slow and hold +0.065 ns at fast, and the
analysis with the kit's later cell Liberty -0.096 and +0.043 ns, as in run 029.

``runs/signoff.csv`` (``--record``), the report excerpts in ``doc/signoff/``, the hand-off tables
(``make handoff-docs RUN='run 031' COMMIT=3b1d084``) and the ECO's pictures come from this run's build.
