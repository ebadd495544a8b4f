Flat timing across the hierarchy
================================

Excerpt of ``make timing TIMING_SOURCE=signoff`` on the layout of runs 015 and 016: both levels' final
netlists, the sign-off command's extracted parasitics of each level (the partition's by instance),
constraints ``constraints/channelizer.sdc``, each mode and corner in its own session.

=========== ============ ============ ==========================================================
mode        setup (ns)   hold (ns)    worst setup path
=========== ============ ============ ==========================================================
func slow   +0.006       +0.140       multiplier of the transform core inside the partitions
func fast   +2.499       +0.020
shift slow  +17.763      +0.240
shift fast  +19.046      +0.049
=========== ============ ============ ==========================================================

On the layout of runs 013 and 014 the same run read -0.178 ns at func slow, on a multiplier path launched
behind a clock gate, where the partition alone passed at +0.057 ns. Run 015 records the cause and the fix.

Every budget of the four placed contexts passes (``scripts/check_budgets.tcl``), the bus latencies are 3, 4,
1 and 1 edges on all four beams, and the partitions' mean clock insertion is within 0.054 ns of the spine's
at both corners (``scripts/clock_levels.tcl``). The bus plan is in ``doc/bus_plan.rst``.
