Clean rebuild of release 1.0, and flat timing with the kit's later cell Liberty
===============================================================================

``make -j3 signoff`` on a clean clone of ``d133d12`` (the files of release 1.0, commit ``e5c55b5``), with
``build/`` empty and 8 layout threads, took 48 minutes and reproduced run 023: ``beam_port`` SIGNOFF OPEN
on ``mutants`` alone (28 passed), ``channelizer`` SIGNOFF OPEN on ``levels`` alone (29 passed), the supply
entries, ``timing`` and ``checks`` passing, and no figure of ``runs/signoff.csv`` changed under ``--record``.
This build is also the reference of run 025.

Sign-off, the flow and ``make timing`` read the layout platform's cell Liberty, revision 0.1.3. The kit's
own copy is revision 0.1.4, whose cells read 3 to 5% slower (run 020). ``make timing-kit`` times the same
layouts and the same sign-off extraction flat with that revision, one session a mode and corner; it is an
analysis beside sign-off, and nothing in sign-off changes.

============== ============================== ============================== ===========================
mode, corner   platform Liberty 0.1.3         kit Liberty 0.1.4              change
               setup / hold (ns)              setup / hold (ns)
============== ============================== ============================== ===========================
func, slow     +0.240 / +0.150                **-0.096** / +0.116            -0.336 / -0.034
func, fast     +2.445 / +0.065                +2.425 / +0.048                -0.020 / -0.017
shift, slow    +17.741 / +0.214               +17.702 / +0.156               -0.039 / -0.058
shift, fast    +19.045 / +0.083               +19.021 / +0.048               -0.024 / -0.035
============== ============================== ============================== ===========================

Setup at the slow corner misses by 0.096 ns (TNS -1.240 ns). Every failing path lies inside a partition,
the same in all four, from the transform core's twiddle register through a lane multiplier to its
product register; the buses between the levels keep 0.911 ns or more::

    -0.096  u_beam_ne/u_dct4_core.g_bus.g_side[0].twiddle_cos[1] -> g_lane[6].product_first[34]   (and nw, sw, se)
    -0.087  u_beam_ne/u_dct4_core.g_bus.g_side[0].twiddle_cos[1] -> g_lane[0].product_first[33]   (and nw, sw, se)
    -0.083  u_beam_ne/u_dct4_core.g_bus.g_side[0].twiddle_cos[1] -> g_lane[0].product_first[34]   (and sw)

These are the partition's tightest paths, 6.7 ns of a 7.27 ns period through a carry chain of a21oi cells,
and the later revision's slower cells lengthen them by about 0.3 ns. Hold stays positive everywhere; the worst is 0.048 ns
at the fast corner, on ``scan_in[2]`` into ``u_read_sequencer_3`` and on the partitions' analysis SRAM
address.

Repair that would close it
--------------------------

A scratch copy of the routed partition was put through the final stage with the kit's revision in place of
the platform's. The partition alone then misses by 0.086 ns on five endpoints, and the routed repair stage
(``flow/beam_port/eco.tcl``) closes them by sizing up four cells of the carry chain, with no buffer and no
moved cell: setup +0.027 ns at slow, hold +0.077 ns at fast, the router clean after 40 nets were rerouted.
Flat timing on the sign-off extraction read these paths 10 ps below the flow's figure for the partition
alone, so a partition hardened or repaired against
the later revision with the stage's 0.03 ns margin would be expected to close flat at the top, with the
partition's views rebuilt. This was not run through sign-off or flat timing, and the released layout is
unchanged.

Not checked: the SRAM views have one revision only, and the typical corner was not analysed.
