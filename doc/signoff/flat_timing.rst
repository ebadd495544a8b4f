Flat timing across the hierarchy
================================

Excerpt of ``make timing TIMING_SOURCE=signoff`` in run 023 (``make signoff`` on a clean checkout of commit
``e5c55b5``): both levels' final netlists, the sign-off command's extracted parasitics of each level (the
partition's by instance), the layout platform's cell Liberty as in sign-off, constraints
``constraints/channelizer.sdc``, each mode and corner in its own session.

=========== ============ ============
mode        setup (ns)   hold (ns)
=========== ============ ============
func slow   +0.240       +0.150
func fast   +2.445       +0.065
shift slow  +17.741      +0.214
shift fast  +19.045      +0.083
=========== ============ ============

Every budget of the four placed contexts passes (``scripts/check_budgets.tcl``), the clock pin among them: the
top delivers an edge of 0.075 to 0.091 ns at slow against 0.25 ns, and each partition's mean register
insertion lies 0.033 to 0.061 ns from the spine's, within 0.15 ns. The bus latencies are 3, 4, 1 and 1 edges on
all four beams. The gated registers of each partition sit 29 ps after its free ones on average
(``scripts/clock_levels.tcl``, limit 0.1 ns). The per-bus slacks are in ``doc/bus_slack.rst`` and the bus
plan in ``doc/bus_plan.rst``.

Runs 015 to 020 read func slow setup at +0.006 ns here, with the kit's later cell Liberty; run 020 records
that cause.
