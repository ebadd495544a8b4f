Closing run of release 1.0.1
============================

``make -j3 signoff`` on a clean clone of commit ``bde093f``, with ``build/`` empty and the default thread
counts, took 51 minutes: both levels from synthesis to GDS with their views, the sign-off command at the
partition and then at the top with ``--record``, the top's supply entries against its layout, flat timing,
budgets and clock levels on the sign-off extraction, scan shift and the four-state reset check, and, new in
this release, flat timing with the kit's later cell Liberty as an analysis. The make target's summary::

    FAIL signoff-beam_port
    FAIL signoff-channelizer
    PASS signoff-sources
    PASS timing
    PASS checks
    PASS timing-kit

Both ``signoff-*`` steps fail because neither verdict is SIGNOFF PASS, on the same items as release 1.0::

    SIGNOFF OPEN beam_port (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN channelizer (not signed off): 29 passed; open: levels; not applicable: frozen, rebuilt, faults, record

Against release 1.0 (runs 023 and 026), the partition is unchanged: its final DEF and netlist have the same
hashes, and every figure of its run is the same. The top's netlist is the same too, as the RTL change of this
release touches only assertions; its grid now lays every strap pair and a VDD strap east of the banks (run
028), and its clock tree and repair files moved without changing the layout (run 025).

============================================= ======================== ========================
figure                                        beam_port                channelizer
============================================= ======================== ========================
setup slack, func, slow (sign-off)            +0.074 ns                +0.667 ns (was +0.655)
hold slack, func, fast (sign-off)             +0.065 ns                +0.076 ns (was +0.077)
setup / hold, flow's final stage              +0.070 / +0.079 ns       +0.814 / +0.074 ns
synthesized / placed cells                    40,892 / 47,143          11,965 / 18,213
global route overflow, router violations      3 tracks, 0              1 track (was 2), 0
DRC markers, LVS                              0 (extra rules), clean   0 (main rules), clean
static IR drop                                0.114% (1.37 mV)         0.538% (6.46 mV)
power, workload run, typical                  69.4 mW                  314.6 mW
bench runs                                    9 (``test=pulse`` new)   9 (``test=pulse`` new)
mutants, all / control                        25 of 30 / 18 of 20      28 of 30 (was 27) / 20 of 20
coverage, lines / branches                    99.6% / 99.4%            99.7% / 99.5%
============================================= ======================== ========================

The top's worst drop stays where it was, at x 1,922 um and y 1,278 um in the spine's west half, halfway
between the strap ends that feed it, so the new straps in the strip, the channel and east of the banks did
not move the figure. Supply now enters at 186 points, both ends of 93 TopMetal2 straps.

Flat timing with both levels' sign-off parasitics passes in both modes at both corners: func setup +0.240 ns
at slow and hold +0.065 ns at fast, shift +17.848 ns and +0.080 ns. Every budget passes in the four placed
contexts (clock edge 0.071 to 0.090 ns at slow against 0.25 ns), the gated registers of each partition sit
29 ps after their free ones, and scan shift flushes every chain (1,538 and 1,539 bits in the partition, 3,402
to 3,404 at the top) with every SRAM disabled. The four-state reset check passes.

With the kit's later cell Liberty (revision 0.1.4), the same layouts read func setup -0.096 ns at slow, on
the partitions' lane multiplier paths that run 026 lists, and hold +0.043 ns at fast, on ``scan_in[2]`` into
``u_read_sequencer_3``; shift reads +17.805 and +0.043 ns. That is an analysis beside sign-off, which keeps
the platform's revision 0.1.3.

The hand-off tables (``make handoff-docs RUN='run 029' COMMIT=bde093f``), the report excerpts in
``doc/signoff/``, ``runs/signoff.csv`` and the top's picture come from this run's build. The ``lock`` check
passes at both levels.
