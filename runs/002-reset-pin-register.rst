Reset pin register placed at its loads
======================================

The first pass of the partition to GDS closed hold and routed without a violation, but missed setup at the
slow corner on one pin path::

    Startpoint: rst_n (input port clocked by clk)
    Endpoint: rst_pin_q$_DFF_P_
    rst_n (in) -> rebuffer7002 (buf_8) -> load_slew12898 (buf_16) -> ... 5 buffers ... 9.959 arrival
    -0.325 slack (VIOLATED)   after the tree
    -0.265 slack (VIOLATED)   after routing and the routed repair

``rst_pin_q`` drives the local reset of every register, so the placer pulled it to the centre of its loads,
far from the ``rst_n`` pin on the south edge. The pin's budget is 1.0 ns, and the wire took five buffers.

The placement stage now moves every register that a port reads or writes directly to its pin before the
scan chains are stitched (46 registers). The reset tree behind ``rst_pin_q`` is buffered by the design repair
and keeps over 1.1 ns of recovery slack.

============ ============ ============ ===========
run          setup WNS    setup TNS    hold WNS
============ ============ ============ ===========
002          -0.265 ns    -0.345 ns    +0.010 ns
003          -0.050 ns    -0.053 ns    +0.001 ns
============ ============ ============ ===========

The global route of run 002 ended with 10 tracks of overflow on 9 gcell edges, and detailed routing with no
violation.
