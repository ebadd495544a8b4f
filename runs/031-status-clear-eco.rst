Status-clear ECO on the routed top of release 1.0.1
===================================================

Release 1.1 adds the clear packet (opcode 4) of the Channelizer interface document, sections Configuration
packets and Status word, as a functional ECO of the routed top of release 1.0.1. The change touches the four
configuration parsers, which now take opcode 4 and raise a one-cycle ``clear``, and the tables unit, whose
three sticky flags now clear unless a flag is raised in the clear's own cycle. The partitions, the banks and
the released sources, constraints and flow scripts are unchanged: ``eco/clear_status/`` holds the RTL, model
and bench patches that make applies to a copy, and the ECO's own sign-off configuration is
``signoff/channelizer_clear_status.toml``. The figures come from run 031 (``make -j3 signoff`` on a clean
clone of ``3b1d084``, ``runs/031-release-1.1-closing-run.rst``), which built release 1.0.1 and then the
ECO; ``make eco-clear_status`` on the release's build in two other folders gave the same edit list, cells
and slacks.

Goals
-----

The goals were set from the synthesized difference, before the first sign-off run. Synthesis of the patched
top gives 11,985 cells against the release's 11,973, but that count hides a wider restructuring, so the
difference is counted on the changed logic: of the 457 cells in the fan-in cones of the 15 changed and 4 new
registers, 197 have no structural equal in the released netlist, which with the 4 new registers gives 201
cells. The goals are at most 402 cells added (twice that), no released cell moved, and at most 603 nets
rerouted, that is three for each cell of the difference: its own output net and two released nets whose
pins change or that the router takes up beside it.

What the script carried
-----------------------

``eco/clear_status/cones.py`` compared every register's cone in the two synthesized netlists. 15 registers
changed (``packet_open``, ``bad_packet`` and ``unused_set`` of each parser, and the tables' ``bad_flag``,
``truncated_flag`` and ``pending_flag``) and 4 were added (each parser's ``clear``), exactly as the RTL diff
expects. 676 other endpoints differ in structure but were proved equal over all their inputs, and 261 were
matched on random patterns only; the sign-off ``equiv`` check covers those. Within the new cones, 54
released nets were reused, 11 of them through a new inverter, and 94 cells were copied. The edit list was
checked on 4,096 random patterns: all 19 new data pins take their patched function.

``eco/clear_status/eco.tcl`` opened the final database of release 1.0.1, took the fill out, locked every
cell, built the edits, removed the 62 released cells that only the replaced logic read, stitched the four
new scan flip-flops into chains 3 and 5 between spine flip-flops next to them, placed the new cells by their
connections and legalized them around the locked layout. The new hold paths on the scan links took 4 hold
buffers (hold -0.085 ns on the placement, +0.050 ns after). It then destroyed the wires of every net whose
pins changed, routed them incrementally and in detail, found no antenna violation, filled the rows and
extracted again. It took 5 seconds.

======================================== ====================== ======================
figure                                   release 1.0.1          patched
======================================== ====================== ======================
cells, fill aside                        17,635                 17,687
cells added / removed / resized / moved  -                      114 / 62 / 0 / 0
nets rerouted, by the script             -                      307 (114 new)
nets rerouted, by sign-off               -                      369 (goal 603)
setup / hold at slow, script's timing    +0.809 / +0.114 ns     +0.807 / +0.121 ns
setup / hold at fast, script's timing    +2.495 / +0.074 ns     +2.494 / +0.065 ns
setup / hold, sign-off                   +0.667 / +0.076 ns     +0.666 / +0.052 ns
global route overflow                    1 track                1 track
router violations, check markers         0, 0                   0, 0
DRC markers, LVS                         0, clean               0, clean
static IR drop                           0.538% (6.46 mV)       0.538% (6.46 mV)
power, workload run                      314.6 mW               314.7 mW
flat timing, func setup slow / hold fast +0.240 / +0.065 ns     +0.240 / +0.052 ns
mutants, all / control                   28 of 30 / 20 of 20    28 of 30 / 20 of 20
======================================== ====================== ======================

The sign-off command counts 369 rerouted nets where the script counts 307; its count also takes nets whose
wires the router moved without changing their pins. The sign-off run of the patched top reports, for the
frozen table::

    PASS  frozen       7 of 7 items passed, 125 s
            note: placement: frozen.except allows 62 changes
            note: clock_tree: frozen.except allows 4 changes
    PASS  goals        6 of 6 items passed, 0 s

with ``ports``, ``pins``, ``pin_order``, ``outline``, ``placement`` and ``clock_tree`` at 0 changes outside the
listed exceptions, which ``eco/clear_status/frozen.py`` writes from the edit list and ``make signoff``
checks. ``equiv`` proves the patched layout equal to the resynthesized patched RTL, and ``rtl`` to the
patched RTL. Flat timing of both levels on the patched top passes in both modes at both corners (shift
+17.854 and +0.052 ns), the budgets and clock levels pass, scan shift flushes all eight chains with the four
new flip-flops in them, and the four-state reset check passes on the patched RTL.

``doc/images/eco_clear_status_released.png`` and ``eco_clear_status_patched.png`` show the same frame of the
spine before and after, the removed and the added cells marked.

Not checked: the ECO's own timing reads slow and fast only, and its typical corner is left to sign-off. The
261 endpoints matched by random patterns rest on the sign-off ``equiv`` proof. The script's gates were each
seen to fail on a planted fault in a scratch copy (a 2 ns setup uncertainty, a 1 ns hold uncertainty, a
0.02 ns transition limit, diodes removed, an obstruction over a new cell, a cell moved, a difference of 10),
but those faults are not a make target. The top's draw on the patched sources put one mutant into the new
term (``config_parser.sv:52``, ``opcode == 3'd4`` stuck at 0), which the clear run catches; its two
survivors (``core_sequencer.sv:268`` and ``request_upper`` in a partition) lie outside the change, as in the
release.
