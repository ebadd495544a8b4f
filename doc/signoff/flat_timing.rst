Flat timing across the hierarchy
================================

Excerpt of ``make timing TIMING_SOURCE=signoff`` on the RTL freeze commit and the layout of runs 013 and 014:
both levels' final netlists, the sign-off command's extracted parasitics of each level (the partition's by
instance), constraints ``constraints/channelizer.sdc``, each mode and corner in its own session.

=========== ============ ============ ==========================================================
mode        setup (ns)   hold (ns)    worst path
=========== ============ ============ ==========================================================
func slow   -0.178       0.166        multiplier of the transform core inside each partition
func fast   2.460        0.012
shift slow  17.347       0.269
shift fast  18.910       0.073
=========== ============ ============ ==========================================================

The one miss is the same multiplier path in every partition (``u_dct4_core`` operand register to
``g_lane[6].product_first``). It is launched from a register behind the bus's clock gate and captured by an
ungated one, and in context the launch clock arrives 0.27 ns after the capture clock. The partition's own
sign-off run passes this path at +0.057 ns. The difference comes from the partition's clock input, which in
context is driven by the top's tree rather than by the ideal driver of the partition's constraints.

Every budget of the four placed contexts passes (``scripts/check_budgets.tcl``), the bus latencies are 3, 4,
1 and 1 edges on all four beams, and the partitions' mean clock insertion is within 0.035 ns of the spine's
at both corners (``scripts/clock_levels.tcl``). The bus plan is in ``doc/bus_plan.rst``.
