Setup margin for the partition in context
=========================================

Flat timing on the sign-off extraction of both levels (``make timing TIMING_SOURCE=signoff``, layout of runs
013 and 014) missed setup at the slow corner on the transform core's multiplier path in every partition::

    u_beam_ne/u_dct4_core.g_bus.g_side[0].operand_imag[0] -> g_lane[6].product_first[34]   -0.178 ns

The launch register sits behind the bus's clock gate and the capture register on an ungated branch. In
context the partition's clock input is driven by the top's tree, and the launch clock arrives 0.27 ns after
the capture clock, where the partition's own run, from its ideal clock driver, passed the same path at
+0.057 ns. The partition's constraints cannot show the top's drive, so the partition now repairs setup with
0.3 ns in hand after the tree and 0.25 ns after global routing (``cts(setup_margin)``,
``route(setup_margin)`` in ``flow/beam_port/setup.tcl``).

======================================= =============== ===============
figure                                  runs 013, 014   runs 015, 016
======================================= =============== ===============
partition setup, sign-off (slow)        +0.057 ns       +0.246 ns
partition hold, sign-off (fast)         +0.081 ns       +0.048 ns
partition placed cells, sign-off        47,074          47,287
top setup, sign-off                     +0.831 ns       +0.874 ns
top hold, sign-off                      +0.023 ns       +0.029 ns
flat setup, func slow                   -0.178 ns       +0.006 ns
flat hold, func fast                    +0.012 ns       +0.020 ns
flat setup and hold, shift              pass            pass
budgets in the four contexts            pass            pass
======================================= =============== ===============

Flat setup now passes with 6 ps to spare. The margin is thin, and a later change to the partition's tree or
to the top's clock drive can take it away: the flat run is part of ``make signoff`` for that reason.
