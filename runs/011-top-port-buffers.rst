Top output ports and long scan outputs
======================================

The top's first sign-off timing runs failed the electrical check twice::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst scan_out_buffer_scan_out_2_/X 321.8 fF (at most 300)
    fail port_buffers: 2 ports meet logic with no buffer or pad between: egress_control[0], egress_data[24]

The scan output buffer stands at its partition's scan pin, at the mouth of the middle channel, and drives the
wire to the centre of the east edge, which the placement estimate priced under the limit. The routing stage
now runs the design repair on the global routes, before timing repair, so the routed load is seen.

Two egress registers drive both their output port and the scan input of the next flip-flop of a top chain.
Repair buffered most such nets, but not these two. The top now puts a buffer (sg13g2_buf_4) on each output
port after global placement, before the chains are stitched.

======================================== ============ =========== ===================================
layout                                   setup slack  hold slack  electrical (sign-off)
======================================== ============ =========== ===================================
run 007, no repair at global route       +0.291 ns    +0.052 ns   scan_out_2 buffer at 321.8 fF
run 011, design repair at global route   +0.729 ns    +0.034 ns   2 ports without a buffer
run 012, output ports buffered           +0.553 ns    +0.068 ns   19 of 19 passed
======================================== ============ =========== ===================================

Slack is sign-off's, by the partitions' views.
