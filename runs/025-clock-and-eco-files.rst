Clock-tree and routed-repair files per block
============================================

Each block's clock-tree settings moved from its ``setup.tcl`` into ``flow/BLOCK/clock.tcl``, with the reason
for each: cluster size and fanout, tree buffers and root buffer, the skew bound, the balance of gated
branches, the SRAM clock pins that are hung on the register tree after it is built, and the repair margins
after the tree. ``flow/lib/clock.tcl`` keeps only the procedures that take those pins off and put them back.
The make rules hash a block's ``clock.tcl`` into its clock-tree stage only.

The final stage used to call a hook that repaired the routed layout with one command of the layout tool. It
now checks setup and hold at the three corners and the slew and load limits on the extracted layout, and
where anything misses it runs the block's ``flow/BLOCK/eco.tcl``: fill removed, an incremental global route
opened, ``repair_design``, ``repair_timing`` for setup and hold, legalization with standing cells held,
``odb::dbWire_destroy`` on every net whose pins or cells changed, the incremental route closed,
``detailed_route``, antenna repair where needed, fill and a new extraction. The margins are 0.03 ns, and
0.15 ns for the top's setup, which is how far sign-off read the top below the flow's final figure in run 023.
The final stage's log says ``eco: not run, timing and limits met`` where nothing misses.

Same layouts
------------

Both levels were built from a clean ``build/`` with 8 threads before the move (the clean clone of ``d133d12``
of run 026) and after it. Everything that the layout holds is the same:

=========================================== ================================ ================================
figure                                      beam_port, before and after      channelizer, before and after
=========================================== ================================ ================================
cells after place, tree, route, final       45,262, 46,545, 47,112, 47,112   14,967, 17,226, 17,629, 17,629
setup / hold at slow, flow's final stage    +0.070 / +0.227 ns               +0.801 / +0.113 ns
setup / hold at fast, flow's final stage    +0.616 / +0.079 ns               +2.492 / +0.073 ns
overflow, router violations, final markers  3 tracks, 0, 0                   2 tracks, 0, 0
``final.def`` sha256                        ``8bdef913b2b41408...``          ``7fd237464649c369...``
``final.v`` sha256                          ``93949318807eb011...``          ``c3f40f1860b9910f...``
=========================================== ================================ ================================

The tree and routed DEFs and the partition's LEF and three Liberty views are also byte-identical. The GDS
files differ only in the date fields of their records, as two builds of the same commit do. The option that
balances gated branches is stated in OpenROAD's terms; the layout tool reports that it balances them anyway,
and the tree is unchanged.

The routed repair on a planted miss
-----------------------------------

A scratch copy of the routed top lost three hold buffers (``hold5290`` to ``hold5292``) on its worst
fast-corner hold path, from ``u_bank_writer_1.staging_data[0]`` to ``u_bank_1.u_macro/A_DIN[16]``; their
loads went back to the buffer's input net, and the copy was routed clean again. The final stage then ran on
it as make runs it:

=============================== ================== ================== ==================
figure                          routed top          planted            after the repair
=============================== ================== ================== ==================
hold, worst, fast / slow        +0.073 / +0.113 ns -0.047 / -0.167 ns +0.082 / +0.199 ns
``A_DIN[16]`` hold, fast / slow +0.073 / +0.113 ns -0.047 / -0.167 ns +0.284 / +0.652 ns
setup, worst, slow              +0.801 ns          +0.801 ns          +0.801 ns
cells                           17,629             17,626             17,635
=============================== ================== ================== ==================

The repair added 9 hold buffers and resized 2 cells, so 7 nets were unrouted and 9 were new. The router
ended with 0 violations after its first iteration found 5, one antenna was mended with a jumper, and the
final check has no marker. The same test on the partition, with three hold buffers taken off the path into
``u_sram_analysis/A_ADDR[1]``, went from -0.035 to +0.072 ns at fast with 3 buffers added and 0 router
violations. The real routed databases were unchanged afterwards.

Not checked: neither repaired copy went through the sign-off command. The repair overshoots the planted
path (+0.284 against the original +0.073 ns at fast), because the slow corner's -0.167 ns drove it. A cell
that the top's repair places beside a partition pin gets no antenna diode, which the routing stage gives.
