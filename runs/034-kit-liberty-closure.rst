Closure on both cell Liberty revisions
======================================

Sign-off, the flow and ``make timing`` read the layout platform's cell Liberty, revision 0.1.3. The kit
ships revision 0.1.4, whose cells are 3 to 5% slower. Both levels now meet timing with both revisions. The
routing and final stages repair against the slow and fast corners of both, and ``make timing-kit`` has
become a check that fails on any negative slack.

All figures come from builds of one clone at ``22f2bb3`` with 4 threads. The *before* build is that commit
as it stands. The *after* build has the changes below. Flat timing reads the flow's own extraction, scaled
for the corners (``TIMING_SOURCE=flow``). No sign-off run was made.

Cause
-----

With the kit's revision, flat func setup at slow missed by 0.187 ns (TNS -3.798 ns) in the before build. All
44 failing endpoints are lane product registers of the transform core, the same in all four partitions::

    -0.19  u_beam_se/u_dct4_core.g_lane[6].product_first[34]   (and nw, ne, sw)
    -0.18  u_beam_*/u_dct4_core.g_lane[0].product_first[33]     and [34]
    -0.14  u_beam_*/u_dct4_core.g_lane[6].product_first[33]

The worst path runs from ``g_bus.g_side[0].twiddle_cos[1]``, behind the lane clock gate, through 31 cells
(6.30 ns of logic after a 0.48 ns clock-to-output). Every data pin on the path has 0 to 2 ps of wire delay
and a load of 4 to 17 fF, so the placement of the operand and product registers is not the cause. The carry
end of the path is a ripple chain of ten single-bit ``a21oi``/``a21o`` stages, 2.36 ns in all::

    0.231    5.238 ^ u_beam_se/_51627_/Y (sg13g2_o21ai_1)
    0.224    5.461 v u_beam_se/_52120_/Y (sg13g2_a21oi_1)
    0.236    5.698 ^ u_beam_se/_52122_/Y (sg13g2_a21oi_1)
    ...
    0.220    7.449 ^ u_beam_se/_52793_/Y (sg13g2_a21oi_1)
    0.144    7.593 v u_beam_se/_52832_/Y (sg13g2_nor2b_1)

Synthesis sizes a product's carry network by the time it sees. Its layout estimate gave these paths +0.13 ns,
so it kept the small network. The flow then repaired them to its margin against revision 0.1.3 only. The
same path reads +0.148 ns in the flat timing with that revision, which means 0.1.4 costs it 0.335 ns,
about 5% of its length. The cause is therefore the flow, which closes every near-critical path against one
revision. The ripple chain itself is only a symptom.

A synthesis-only fix was tried first and not kept. A 0.4 ns setup path margin on the lane products'
``D`` pins in ``tools/synth.tcl`` rebuilt the partition (40,894 to 39,969 cells, die 1266.72 to 1259.04 um).
It moved the lane paths by only 44 ps after layout. Flat kit setup stayed at -0.147 ns, and TNS grew to
-10.39 ns, with ``g_entry[4].synthesis_value`` and other lane bits newly failing. The layout's repair, not
the synthesized form, decides where these paths end.

Fix
---

``flow/lib/common.tcl`` defines the repair corners ``slow fast kit_slow kit_fast``. A ``kit_`` corner reads
the kit's revision of that corner's cells beside the same SRAM or partition views. The routing stage opens
the clocked layout on these four corners. Its ``repair_design`` and ``repair_timing`` therefore meet the
existing margins (``route(setup_margin)`` 0.1 ns, ``route(hold_margin)`` 0.05 ns) at both revisions. The
final stage times those four corners and typ. It runs the block's ``eco.tcl`` (margins 0.03 ns, top setup
0.15 ns) if any of them misses, and it prints and reports the kit corners too (``setup_kit_slow.rpt`` and
the others).

The clock-tree stage still opens on the platform's two corners. With all four loaded, the tree builder
gave 639 of its 823 leaf buffers the full fanout of 8, and hanging the SRAM clock pins failed with ``clock: no leaf net
with room for u_sram_analysis.u_macro/B_CLK``. The tree is therefore unchanged, and its repair still aims at
revision 0.1.3.

The RTL, the synthesis script and every bus latency are unchanged. The synthesized netlists are identical
in both builds.

In the after build the worst path of the before build reads +0.156 ns with 0.1.4. The routing repair made
five carry cells ``a21oi_2`` (``_52120_``, ``_52122_``, ``_52203_``, ``_52382_``, ``_52426_``) and
reworked the operand end, so the logic takes 6.02 ns instead of 6.30 ns.

Results
-------

================================== ========================== ==========================
figure                             before                     after
================================== ========================== ==========================
beam_port cells, place / final     45,262 / 47,112            45,262 / 47,229
beam_port core, utilization        1,584,804 um2, 63.2%       1,584,804 um2, 63.2%
beam_port final setup slow (0.1.3) +0.070 ns                  +0.082 ns
beam_port final hold fast (0.1.3)  +0.079 ns                  +0.085 ns
beam_port final kit_slow / fast    not timed                  setup +0.038 / hold +0.069 ns
channelizer cells, place / final   14,970 / 17,584            14,906 / 17,395
channelizer core, utilization      8,642,849 um2, 82.4%       8,642,849 um2, 82.4%
channelizer final setup slow       +0.835 ns                  +0.756 ns
channelizer final hold fast        +0.056 ns                  +0.050 ns
channelizer final kit_slow / fast  not timed                  setup +0.736 / hold +0.042 ns
================================== ========================== ==========================

The partition gained 117 cells, and the router ended clean at both levels (0 violations, 0 final check
markers). The top's placement and hold buffers changed with the partition's new timing views.

Flat timing, worst setup / hold (ns):

============== ========================== ========================== ==========================
mode, corner   0.1.3 before               0.1.4 before               0.1.4 after
============== ========================== ========================== ==========================
func, slow     +0.148 / +0.117            **-0.187** / +0.096        +0.134 / +0.135
func, fast     +2.621 / +0.042            +2.604 / +0.016            +2.562 / +0.017
shift, slow    +17.705 / +0.195           +17.667 / +0.139           +17.385 / +0.221
shift, fast    not measured               +19.015 / +0.016           +18.925 / +0.061
============== ========================== ========================== ==========================

With the platform's revision, ``make timing`` on the after build passes every session, both budget
checks and both clock level checks, with exit status 0. Flat setup / hold is +0.455 / +0.160 ns for func at
slow, +2.582 / +0.025 ns for func at fast, +17.422 / +0.251 ns for shift at slow and +18.946 / +0.077 ns for
shift at fast. The gated registers of each partition sit 34 ps after the free ones at slow. The before
build's ``make timing`` was disturbed, because a layout rebuilt under it while it ran. Its shift session at
fast and its budgets at slow therefore stopped on inputs that had changed, and only the three sessions in
the table count.

The check on a bad input
------------------------

``make timing-kit`` used to ignore a session's exit status, and it failed only when a session wrote no verdict
or no summary. Every session must now end in ``timing: PASS MODE CORNER`` as well. All four sessions still run
and their summaries are printed before the target fails. On the before build's layouts (copied to
``build/baseline/`` with their scaled SPEFs and given as ``TIMING_TOP_NETLIST``, ``TIMING_*_SPEF_*`` and so
on, with ``TIMING_KIT_BUILD=build/timing-kit-release-layout``) it failed as expected::

    timing: FAIL func slow: 1 negative slacks
    make[1]: *** [scripts/timing.mk:123: build/timing-kit-release-layout/flat/func_slow.pass] Error 1
    func  slow   all paths                          -0.187    0.096
    make: *** [scripts/timing.mk:125: timing-kit] Error 2

The layouts of the synthesis-only attempt failed the same way, at -0.147 ns. The after build passes with exit
status 0.

Open
----

Kit hold at the fast corner is thin at the top: +0.017 ns from ``u_bank_writer_1.staging_data[15]`` into
``u_bank_1.u_macro``. The kit's fast SRAM view is at -55 C while the cells are at -40 C, and the before build
read +0.016 ns there. Sign-off's extraction, the typical corner with 0.1.4 and the partition's timing views
with 0.1.4 were not checked. The clock-tree stage's repair does not see the kit revision. ``make signoff``
now fails on a kit miss, and the lines of the Makefile, the README and the flat timing notes that call
``make timing-kit`` an analysis still have to be brought up to date.
