Flat timing with the sign-off Liberty, and the clock pin budget
===============================================================

Run 015 raised the partition's setup repair margin to 0.3 ns because flat timing on the sign-off extraction
of runs 013 and 014 missed setup at the slow corner on a multiplier path inside every partition::

    u_beam_nw/u_dct4_core.g_bus.g_side[1].twiddle_sin[2] -> g_lane[5].product_first[24]   -0.178 ns

The launch register is behind a clock gate and the capture register is not, so the miss was taken for a
clock skew that the partition's own run, from an ideal driver at its clock pin, could not see. That reading
was wrong. The same path, on the layout of runs 015 and 016, timed in two sessions:

================================== ===================== =====================
figure (slow corner)               partition alone       flat, both levels
================================== ===================== =====================
launch clock, in the partition     1.294 ns              1.336 ns
capture clock, in the partition    1.156 ns              1.161 ns
data path, clock pin to D          6.258 ns              6.547 ns
slack                              +0.326 ns             +0.006 ns
================================== ===================== =====================

The clocks differ by 40 ps, the data path by 0.29 ns, and every cell on it is 2 to 5% slower in the flat
session. Its script (``scripts/flat_timing.tcl``) read the cell Liberty from the kit's ``libs.ref``
(revision 0.1.4), while synthesis, the flow and the sign-off command read the layout platform's copy
(revision 0.1.3). The flat script now reads the platform's copy, and on the same layout flat setup at the slow
corner is +0.326 ns and hold at the fast corner +0.029 ns.

The clock pin was measured as well. With the driver removed from the partition's constraints and an edge of
0.02 to 0.40 ns set at ``clk`` alone, the partition's worst setup slack stays at +0.326 ns and its gated
registers stay 31 ps after the free ones on average, so the tree is balanced at any edge the top can deliver.
In context the top delivers 0.043 to 0.055 ns at slow, and the gated registers sit 33 ps after the free ones.

Changes:

- ``scripts/flat_timing.tcl`` reads the cells from ``PLATFORM_DIR``, as every other timing step does.
- ``constraints/beam_port.sdc`` limits the edge at the clock pin to 0.25 ns (``set_max_transition``).
- ``scripts/check_budgets.tcl`` holds each placed instance to that edge and to an insertion at the clock pin
  that puts the partition's mean register insertion within 0.15 ns of the spine's, at both corners.
- ``scripts/clock_levels.tcl`` reports the gated and free registers of each partition and fails beyond
  0.1 ns between their means.
- The partition's setup repair margin goes back to 0.1 ns (run 021), with the reason in its setup file.

================================== =============== ====================
figure, layout of runs 015/016     kit Liberty     platform Liberty
================================== =============== ====================
flat setup, func, slow             +0.006 ns       +0.326 ns
flat hold, func, fast              +0.020 ns       +0.029 ns
clock pin edge, slow (budget 0.25) not checked     0.043 to 0.055 ns
clock pin insertion window         not checked     passes, 4 instances
gated against free, in context     not checked     +0.033 ns
================================== =============== ====================

The kit's later Liberty revision is a risk that this project does not analyse: with it every cell reads a
few percent slower, and the margins above would be smaller by about 0.3 ns at the slow corner.
