Retiming turned off
===================

The multiplier pipelines were revised in the RTL, and with the product registers still open to retiming,
synthesis now moved them::

    Retimed beam_port: 509 registers removed, 191 made; before mapping, expected lateness 371 ps, was 587

The partition then missed setup by 0.94 ns after routing, with a TNS of -4662 ns, on recovery checks from the
``rst_n`` pin::

    rst_n (in) -> _40300_ (nand2_2) -> ... -> _40301_ (nand4_1) -> 7 buffers -> input_data[12]/RESET_B
    -0.943 slack (VIOLATED)

With retiming, synthesis built the local reset's select (``test_mode ? rst_n : rst_pin_q``) of gates, with
the consensus term ``rst_n & rst_pin_q``. Case analysis on ``test_mode`` doesn't block that term, so ``rst_n``
reaches every asynchronous reset through it in functional mode, and the pin's 1.0 ns budget can't hold the
reset tree. Without retiming the select is a ``sg13g2_mux2_1``, whose ``rst_n`` arm case analysis cuts. The
moved registers would also lose their source names (``retimed[149]``), which the equivalence and RTL checks
pair by.

============================= ========= ========== ============= =============
synthesis                      cells     registers  WNS (ideal)   TNS (ideal)
============================= ========= ========== ============= =============
product registers retimed      39,725    5,837      -1.164 ns     -6,439 ns
no retiming                    40,894    6,155      -1.013 ns     -235 ns
============================= ========= ========== ============= =============

Retiming is off (``beam_port_RETIME`` is empty in ``flow/flow.mk``), so no ``[[retimed]]`` entry is needed.
Timing repair after the clock tree closes the multiplier paths, as in run 005.
