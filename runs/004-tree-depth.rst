Clock tree depth
================

With the pin registers in place, two pin paths still missed by up to 0.05 ns (``subband_in_data[4]`` to
``u_subband_rx.pin_data[4]``). The capture clock reached the pin registers 0.32 ns before the mean arrival
that the port delays count from::

    3.228  clock network delay (propagated)   launch, mean arrival with late derate
    2.907  clock network delay (propagated)   capture at rst_pin_q, early derate

The tree was 23 levels deep, with 2,971 buffers and a latency of 3.1 to 3.2 ns, so the 5% early and late
derates alone set the registers 0.3 ns apart (``CTS-0928``: 395 ps, derates included). Most leaves drove one to
three registers. Four trees were built on the same placement (run 003's) to find the cause.

===== ================================================= ======= ====== =============
trial options beside cluster size 8 and -no_gate_clones buffers levels latency (ps)
===== ================================================= ======= ====== =============
flow  diameter 60 um, buffer distance 160 um, skew 0.15 2,971   23     3,124 - 3,203
a     skew 0.15                                         1,165   10     1,724 - 1,827
b     diameter 60 um, skew 0.30                         2,447   9      1,670 - 1,782
c     buffer distance 300 um, skew 0.15                 1,202   14     1,926 - 2,031
d     skew 0.15, buffers from the libraries             1,190   10     1,802 - 1,878
===== ================================================= ======= ====== =============

The distance between buffers is a limit on every branch in this tree builder, not only on the root, and
doubled the depth. The cluster diameter split the leaves. Trial a was taken: no diameter and no buffer
distance, buffers sg13g2_buf_4 to sg13g2_buf_16, skew bounded at 0.15 ns. The partition then closed
(run 005).
