Buffers at the west ends of the feedthroughs
============================================

The budget check in the four placed contexts (``scripts/check_budgets.tcl``, on the flat netlist of run 012)
missed at the west ends of the east instances' feedthroughs::

    thru_*_out_west   arrival at the pin   1.64 ns   budget <= 1.0 ns   (u_beam_ne, u_beam_se)
    thru_subband_in_west required at the pin 6.035 ns budget >= 6.0527 ns

Each feedthrough had one buffer, at its east end. The 1.2 mm of wire from there to the west edge was left on
the west pin, so the west instance's output register drove about 150 fF through a hold buffer (0.93 ns), and
the west instance's input registers saw the slow edge of the unbuffered wire. The partition's own run could
not see it, because its constraints give every port a 10 fF load and a ``sg13g2_buf_2`` driver.

The placement stage now puts a ``sg13g2_buf_4`` at the pin of every ``thru_*_west`` port
(``place(end_buffers)`` in ``flow/beam_port/setup.tcl``), so the long wire lies between two buffers inside
the 2.5 ns through budget, and the neighbour's port sees one buffer pin, as the port load assumes.

================================== =============== ===============
figure (slow corner)               run 012         run 013
================================== =============== ===============
``thru_*_out_west`` arrival        1.64 ns         0.858 ns
``thru_subband_in_west`` required  6.035 ns        6.212 ns
partition cells, final             46,850          47,047
partition setup, flow              +0.131 ns       +0.049 ns
partition setup, sign-off          +0.114 ns       passes (36 of 36)
================================== =============== ===============

Every budget of the four contexts now passes. The flat run on the flow's extraction, scaled to the maximum
capacitance, reads -0.290 ns on a multiplier path inside the partitions, where the sign-off command's own
extraction of the same partition passes; the flat run is to be repeated on the sign-off extraction.
