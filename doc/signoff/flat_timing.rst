Flat timing across the hierarchy
================================

Excerpt of ``make timing`` and ``make timing-kit`` with ``TIMING_SOURCE=signoff`` in run 038 (``make
signoff`` on a clean checkout of commit ``d2bc6cf``, release 1.2): both levels' final netlists, the sign-off
command's extracted parasitics of each level (the partition's by instance), constraints
``constraints/channelizer.sdc``, each mode and corner in its own session. The first pair of columns reads the
layout platform's cell Liberty 0.1.3, as sign-off does, and the second the kit's later revision 0.1.4.

=========== ============ ============ ============ ============
mode        setup, 0.1.3 hold, 0.1.3  setup, 0.1.4 hold, 0.1.4
=========== ============ ============ ============ ============
func slow   +0.428       +0.181       +0.150       +0.167
func fast   +2.346       +0.043       +2.322       +0.049
shift slow  +17.892      +0.241       +17.854      +0.214
shift fast  +19.035      +0.043       +19.011      +0.049
=========== ============ ============ ============ ============

Every budget of the four placed contexts passes (``scripts/check_budgets.tcl``), the clock pin among them:
the top delivers an edge of 0.049 to 0.062 ns at slow against 0.25 ns, and each partition's clock pin
arrival lies inside its 0.3 ns insertion window at both corners. The bus latencies are 3, 4, 1 and 1 edges
on all four beams. The gated registers of each partition sit 34 ps after its free ones on average
(``scripts/clock_levels.tcl``, limit 0.1 ns). The per-bus slacks are in ``doc/bus_slack.rst`` and the bus
plan in ``doc/bus_plan.rst``. The budgets and clock levels with revision 0.1.4 were run on the same build
after the closing run (run 039).
