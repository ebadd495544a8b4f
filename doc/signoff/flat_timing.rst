Flat timing across the hierarchy
================================

Excerpt of ``make timing TIMING_SOURCE=signoff`` in run 031 (``make signoff`` on a clean checkout of commit
``3b1d084``; run 029 on ``bde093f`` gave the same figures): both levels' final netlists of release 1.0.1,
the sign-off command's extracted parasitics of each level (the partition's by instance), the layout
platform's cell Liberty as in sign-off, constraints ``constraints/channelizer.sdc``, each mode and corner in
its own session. The patched top of release 1.1 reads the same setup and +0.052 ns of hold at the fast
corner in both modes (``runs/031-status-clear-eco.rst``).

=========== ============ ============
mode        setup (ns)   hold (ns)
=========== ============ ============
func slow   +0.240       +0.141
func fast   +2.451       +0.065
shift slow  +17.848      +0.204
shift fast  +19.080      +0.080
=========== ============ ============

Every budget of the four placed contexts passes (``scripts/check_budgets.tcl``), the clock pin among them: the
top delivers an edge of 0.071 to 0.090 ns at slow against 0.25 ns, and each partition's clock pin arrival
lies inside its 0.3 ns insertion window at both corners. The bus latencies are 3, 4, 1 and 1 edges on
all four beams. The gated registers of each partition sit 29 ps after its free ones on average
(``scripts/clock_levels.tcl``, limit 0.1 ns). The per-bus slacks are in ``doc/bus_slack.rst`` and the bus
plan in ``doc/bus_plan.rst``.

Runs 015 to 020 read func slow setup at +0.006 ns here, with the kit's later cell Liberty; run 020 records
that cause. ``make timing-kit`` times the same layouts with that revision as an analysis beside sign-off: in
runs 029 and 031 it reads func setup -0.096 ns at slow and hold +0.043 ns at fast (run 026 gives the paths).
