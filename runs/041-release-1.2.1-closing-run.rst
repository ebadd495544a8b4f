Closing run of release 1.2.1
============================

``make -j3 signoff`` on a clean clone of commit ``960997f``, with ``build/`` empty, took 2 hours 16 minutes: release
1.2 first, both levels from synthesis to GDS with their views, the sign-off command at the partition and the
top, the supply entries, flat timing, budgets and clock levels, scan shift, the reset check, the spare check,
flat timing with the kit's later cell Liberty and scan capture with both revisions; then release 1.2.1, the
patched copy and its cases, the change on both routed levels with the views of both, a whole sign-off run of
each changed level with its own configuration, and the same project steps on the changed layouts, the
timing steps on the sign-off command's extraction of the changed levels. The make target's summary::

    PASS signoff-beam_port
    PASS signoff-channelizer
    PASS signoff-sources
    PASS timing
    PASS checks
    PASS timing-kit
    PASS timing-capture
    PASS eco-clear_flags-src
    PASS eco-clear_flags-layout
    PASS eco-clear_flags-top-views
    PASS signoff-beam_port_clear_flags
    PASS signoff-channelizer_clear_flags
    PASS eco-clear_flags-timing
    PASS eco-clear_flags-checks
    PASS eco-clear_flags-timing-kit
    PASS eco-clear_flags-timing-capture

Every step passes.

A level's sign-off step passes on SIGNOFF PASS, and on SIGNOFF OPEN only where every open item is a ``tool:``
row of ``signoff/pending`` (``scripts/signoff_verdict.py``). The verdicts::

    SIGNOFF OPEN beam_port (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN channelizer (not signed off): 29 passed; open: levels; not applicable: frozen, rebuilt, faults, record
    SIGNOFF OPEN beam_port_clear_flags (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record
    SIGNOFF OPEN channelizer_clear_flags (not signed off): 30 passed; open: levels; not applicable: rebuilt, faults, record

Release 1.2 rebuilt cell for cell as in run 038 (same figures below), but this time the partition's
mutation draw left survivor 15 standing (25 of 30), so its sign-off is OPEN on the ``tool:`` row and the
top's OPEN on ``levels`` behind it, where run 038 had SIGNOFF PASS with 27 of 30 on the same files. The
release 1.2.1 partition drew the same survivors (12, 13, 15, 17 and 26) and is OPEN on its own ``tool:``
row, and its top OPEN on ``levels`` alone. Every other item passes at every level.

The layouts of the change are those of the development runs of run 040 byte for byte (final DEF, netlist and
used spare list of both levels).

One slip: as the step ``eco-clear_flags-timing`` began, the clone was pulled to ``4f66739`` by mistake and
reset to ``960997f`` about 15 seconds later, so that step's sub-makes may have read that commit's make files.
They differ from ``960997f`` only in the path of the spare check (``make spares-check SPARES_CHANGE=...``,
the same script and arguments) and a documentation target, neither of which the timing step uses, and every
later step ran on ``960997f``.

Figures
-------

============================================= ====================== ====================== ====================== ======================
figure                                        beam_port              channelizer            beam_port_clear_flags  channelizer_clear_flags
============================================= ====================== ====================== ====================== ======================
setup / hold slack, sign-off (ns)             +0.115 / +0.083        +0.650 / +0.058        +0.118 / +0.083        +0.650 / +0.058
synthesized / placed cells                    40,892 / 48,817        11,977 / 21,465        39,963 / 48,817        11,980 / 21,465
cells added / removed / resized / moved       -                      -                      0 / 0 / 0 / 0          0 / 0 / 0 / 0
nets rerouted (goal)                          -                      -                      43 (78)                39 (76)
``[frozen]`` items                            -                      -                      10 of 10               12 of 12
wire length, vias                             2,275,221 um, 376,160  1,534,736 um, 154,962  2,276,910 um, 376,247  1,537,087 um, 155,074
router violations, DRC, LVS                   0, 0, clean            0, 0, clean            0, 0, clean            0, 0, clean
static IR drop                                0.118% (1.42 mV)       0.552% (6.63 mV)       0.119% (1.43 mV)       0.552% (6.63 mV)
power, workload run                           70.5 mW                321.6 mW               70.5 mW                321.7 mW
mutants, all / control                        25 of 30 / 18 of 20    28 of 30 / 20 of 20    25 of 30 / 18 of 20    28 of 30 / 20 of 20
lines / branches covered                      99.6% / 99.4%          99.7% / 99.5%          99.6% / 99.4%          99.7% / 99.5%
============================================= ====================== ====================== ====================== ======================

The synthesized count of the changed levels is that of the patched RTL's synthesis, which ``equiv`` compares
with the layout; the layout's cells are those of release 1.2. The sign-off command's count of rerouted nets
equals the script's at both levels.

Flat timing of the changed levels on the sign-off extraction, worst slack in ns (release 1.2 in brackets,
where it differs):

============== ================= ================= ================= =================
mode, corner   setup, 0.1.3      hold, 0.1.3       setup, 0.1.4      hold, 0.1.4
============== ================= ================= ================= =================
func, slow     +0.428            +0.181            +0.150            +0.167
func, fast     +2.346            +0.043            +2.322            +0.049
shift, slow    +17.892           +0.241            +17.854           +0.214
shift, fast    +19.035           +0.043            +19.011           +0.049
============== ================= ================= ================= =================

Every worst path is that of release 1.2. The bus stages move by 0.022 ns at most (``doc/bus_slack.rst``):
the west beams' upstream buses, through the east partitions' feedthroughs beside which the partition's new
wires run, lose 0.022 ns of setup at the slow corner (upstream 0 from +3.897 to +3.875 ns); on all four
beams ingress gains up to 0.010 ns of setup and loses 0.004 ns of hold, since the change joins the
partition's ingress pin registers' nets and puts diodes on them, and egress loses up to 0.013 ns of setup.
The partition budgets move by 0.010 ns at most (``doc/partition_budgets.rst``).

The partition budgets in the four placed contexts and the clock levels pass at both corners with both
Liberty revisions on the changed levels. Scan capture of the changed levels at 25 MHz passes at both corners with both
revisions: recovery from ``rst_n`` +11.336 ns at the slow corner with 0.1.4 (+11.339 ns in release 1.2),
removal at least +19.155 ns over the same 27,827 clears, the 1 ns reset pulse with +0.223 ns (0.1.3) and
+0.225 ns (0.1.4) to spare, and at 137.5 MHz with ``rst_n`` held high a lowest slack of +0.150 ns. The fastest
capture clock with a reset released in the cycle stays 58.1 MHz (0.1.3) and 57.7 MHz (0.1.4).

Project checks on release 1.2.1: the unit benches of the patched copy (111 and 67 checks), its four-state
reset check, the two mixed-release parts (``flags_old_partitions``, ``flags_old_spine``), scan shift through
every chain of both changed levels (the spare flip-flops that the change uses stay in their chains), the
spare check with the change's used lists and the top's supply entries all pass.

``equiv`` and ``rtl`` pass at both changed levels, with the spare flip-flops, which keep their ``spare_*``
names, standing for the patched RTL's registers (the partition's ``status_held[12]``; the spine's
``clear_mark``, ``status_launch_word[12]`` and ``status_word[12]``). ``equiv`` proves every point; ``rtl``
leaves 332 of the partition's 19,120 compare points to 20,000 random cycles, as it does in release 1.2 (332
of 19,117).

CI (``HOME`` empty, ``.ci/run``) passed in 12 minutes 58 seconds on a clean clone of ``960997f`` with
``SIGNOFF_JOBS=6``, beside this run.

``runs/signoff.csv`` (``--record``), the report excerpts ``doc/signoff/beam_port_clear_flags.rst`` and
``doc/signoff/channelizer_clear_flags.rst`` (``make doc-signoff``), the hand-off tables of the integration
notes and the bus plan (``make handoff-docs`` on the changed levels' layouts and timing) and the pictures
of the used spares (``make doc-images-clear-flags``) come from this run's build. ``make spares-check
SPARES_CHANGE=clear_flags``, added after this run as the path of ``make eco-clear_flags-spares``, ran on its
build with the same result.
