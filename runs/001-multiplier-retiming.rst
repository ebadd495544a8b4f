Retiming of the multiplier pipelines
====================================

Synthesis is allowed to retime only the product registers of the multiplier pipelines (``even_product*`` and
``odd_product*`` in the analysis window, ``first_product*`` and ``second_product*`` in the synthesis window,
``product_first`` and ``product_second`` of each DCT lane). Every other register keeps its name under the
keep policy, so that the equivalence and RTL checks pair registers by name.

The first trial named only ``rst_n`` as the reset, and no register was allowed to move, because the local reset
is formed from ``rst_n``, ``scan_en`` and ``test_mode`` through the pin register::

    RETIME-002 ... 0 of 6939 registers may move, and 6939 may not as the named resets do not set them

With ``scan_en`` and ``test_mode`` held low during reset, and two reset edges for the pin register, 808
registers may move, but the tool found no move that pays::

    RETIME-002 ... no move pays where 1% of area costs 1.00% of period; 808 of 6939 registers may move

The latest path by the layout estimate is a port path (``u_egress.beam_out_data`` to its pin), which
retiming can't shorten, so the period doesn't fall. The netlist therefore keeps every register under its
source name, and no ``[[retimed]]`` entry is needed. If a later RTL lets a move pay, synthesis will say so in
its log, and the moved registers must then be listed under ``[[retimed]]`` in the partition's sign-off
configuration.

=========================== ========= =========
setting                     cells     worst slack (ideal)
=========================== ========= =========
keep, no retiming            46,362   -1.081 ns
keep, product registers      47,079   -1.009 ns
=========================== ========= =========

The second row is on the RTL as later revised. The multiplier paths left after placement (-0.355 ns) were
closed by timing repair after the clock tree.
