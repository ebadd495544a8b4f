Channelizer bus plan
====================

Four kinds of bus join the spine to each partition: the beam ingress and egress streams (14 bits) and the
upstream and downstream sub-band streams (19 bits). Every bus is registered at both ends and crosses from
the spine to a partition in one clock cycle, without a station on the way. The buses of a west instance
pass through the feedthroughs of the east instance in the same row, which are buffers only. Clock, reset
and scan also cross the levels, along the middle channel.

Routes
------

Each bus starts and ends at a register. The partition's own bus registers stand at its pins, and the
spine's stand at the edge that faces the partitions or, for the beam streams, at the east edge of the
subsystem.

.. list-table::
   :header-rows: 1
   :widths: 14 24 38 24

   * - bus
     - launch
     - route
     - capture
   * - beam ingress
     - ``u_ingress_station``, at the east edge of the subsystem
     - westwards through the corridor between the banks of its half, then the side channel of the spine
       to the east instance's ``beam_in_*`` pins, or through its ``thru_beam_in_east`` to
       ``thru_beam_in_west`` and across the channel to the west instance's ``beam_in_*`` pins
     - partition input register in ``u_ingress``
   * - sub-band upstream
     - partition output register in ``u_subband_tx``
     - ``subband_out_*`` pins, for a west instance across the channel into the east instance's
       ``thru_subband_out_west`` and out at ``thru_subband_out_east``, then the side channel of the spine
     - receive register of ``u_bank_writer_b`` at the west edge of the spine
   * - sub-band downstream
     - launch register in ``u_crossbar``, at the centre of the spine
     - the side channel of the spine to the east instance's ``subband_in_*`` pins, or through its
       ``thru_subband_in_east`` to ``thru_subband_in_west`` and across the channel
     - partition input register in ``u_subband_rx``
   * - beam egress
     - partition output register in ``u_egress``
     - ``beam_out_*`` pins, for a west instance through ``thru_beam_out_west`` to ``thru_beam_out_east``,
       then the side channel and the corridor eastwards
     - ``u_egress_station``, at the east edge of the subsystem

The host of each west instance is the east instance of its row: ``u_beam_nw`` (beam 0) runs through
``u_beam_ne`` (beam 1), and ``u_beam_sw`` (beam 2) through ``u_beam_se`` (beam 3). The south pair is
mirrored, and the spine's south half mirrors its north half, so the south buses keep the same order. The
Channelizer integration document, section Partition budgets and pin order, lists every pin and its place in
each instance.

Stations
--------

The only stations are ``u_ingress_station`` and ``u_egress_station``, one register for each stream bit at
the east edge of the subsystem. They take the converter interface's timing off the long corridor. The
sub-band buses have none. Their registers inside the spine are pipeline stages of the switch, not
transport stations: the receive register stands at the west edge of the spine, the write staging at the
bank, and the read data, crossbar and launch registers at the centre.

In the generated table below, the station column counts every register between the named ends of a bus,
the spine's pipeline registers included.

Layers and repeaters
--------------------

Signals use Metal1 to Metal5 at both levels, and the routers start at Metal2. TopMetal1 and TopMetal2 carry
power only: the partition's grid is Metal5 straps over its two SRAMs and TopMetal1 straps, which are its
supply pins, and the top's grid is TopMetal1 straps over the spine and the channels and TopMetal2 straps over
the whole subsystem. The top routes no signal over a partition.

Across an east partition the feedthroughs run east to west through the middle band, on Metal3 and Metal5,
the kit's horizontal signal layers. The pins alternate between the two layers, so each layer sees every
second pin. Metal5 is the highest signal layer, and the partition's only power on it is the straps over the
SRAM strips along the north and south edges, away from the middle band. A feedthrough never crosses an SRAM.
The generated table below gives each layer's share of every bus.

Each feedthrough has a buffer at each end: one in the partition netlist at the east end, and a
``sg13g2_buf_4`` that the placement stage puts at every ``thru_*_west`` pin. The two buffers are about one
partition side apart (1,267 um by the locked outline), so the long wire lies between them inside the 2.5 ns
through budget, and the neighbour sees one buffer pin, as the 10 fF port load assumes. The top plans no
repeaters. The router's design repair buffers a top net where the kit's slew, capacitance or fanout limits
require it, and hold repair adds delay cells at the fast corner. Every output port of the subsystem has a
``sg13g2_buf_4``.

Latency
-------

Each count is the number of clock edges from the first register named to the last, as in the Channelizer
interface document, section Bus latencies.

=================== =============================================================== ====== =====
bus                 registers                                                       cycles limit
=================== =============================================================== ====== =====
sub-band upstream   partition output, spine receive, write staging, bank write      3      5
sub-band downstream bank read address, read data, crossbar, launch, partition input 4      6
beam ingress        ``u_ingress_station``, partition input                          1      none
beam egress         partition output, ``u_egress_station``                          1      none
=================== =============================================================== ====== =====

One step of each bus crosses between the levels: the first of the upstream bus, the last of the downstream bus
and the only one of a beam bus. The latency must be the same for all four beams, because both levels run
identical slot generators from the same release edge, so a station on a west route would cost a cycle on all
four buses of that kind. None is needed, because the far west corner adds little to the top's part of the
path. A west instance's bus leaves the spine for the east edge of its host, where its feedthrough pins lie
one pitch from the host's own pins of the same bus. The host owns the wire across its whole width as a
feedthrough with a budget of its own, and the top adds only the crossing of the channel between the columns
(at most 20 um) with a one-pitch jog. Both spare cycles of each sub-band bus stay in reserve.

The longest transport is a bus from the spine to a west instance, or back, through its host's feedthrough.
Its cycle is shared out as follows.

=============================================== ========== ==========================================
part                                            share (ns) held by
=============================================== ========== ==========================================
clock period                                    7.2727
setup uncertainty                               -0.22
path budget across the boundary                 7.0527
west partition, pin to register or back         1.0        input or output delay 6.0527 ns at its pins
east partition's feedthrough, pin to pin        2.5
top, launch to the east edge of the east        3.5527     port delay at the feedthrough end that
partition and the channel crossing                         faces the spine: 7.0527 - 2.5 - 1.0
=============================================== ========== ==========================================

The shares are met with the 5% late derate applied, so they allow about 0.95 ns, 2.38 ns and 3.38 ns of
nominal delay. All three count from the mean clock arrival of their own level, and the clock-levels check
keeps each partition's mean insertion within 0.15 ns of the spine's. A near bus has the same top wire but
6.0527 ns for it, because it ends at the east instance's own pin. The far bus therefore has 2.5 ns less in
the top for the same wire, and the feedthrough check and the flat timing in the tables below show how much
of each share is left.

Clock, reset and scan across the levels
---------------------------------------

The subsystem's clock, reset and test pins sit at the middle of its east edge. The partitions' clock, reset
and test pins sit on Metal4, 1.92 um apart, near the east corner of the edge that faces the middle channel
(the south edge of the north pair and the north edge of the mirrored south pair). The top routes all of
them along the middle channel on Metal2 to Metal5.

.. list-table::
   :header-rows: 1
   :widths: 14 44 42

   * - signal
     - route
     - what holds across the boundary
   * - ``clk``
     - the top's tree from the east edge, through the middle channel to each partition's ``clk`` pin, then
       the partition's own tree
     - The top takes each partition's insertion delay from its timing view and balances the mean register
       arrival of every partition to the spine's within 0.15 ns. The west instances are reached over a
       longer route, which the tree matches.
   * - ``rst_n``
     - ``u_reset_sync`` (two stages), then the middle channel to each partition's ``rst_n`` pin, which is
       registered at the pin, and to the spine's matching register
     - an own input of the partition: 1.0 ns inside, 6.0527 ns for the top from the synchronizer. Every
       register of both levels leaves reset on one edge.
   * - ``scan_in``, ``scan_out``
     - top chain ``i`` runs from ``scan_in[i]`` through a segment of the top, a lockup latch, chain ``i mod
       4`` of the east instance of its half, a lockup latch and the same chain of the west instance to
       ``scan_out[i]``. Chains 0 to 3 serve the north pair and 4 to 7 the south pair.
     - own pins of the partition, 1.0 ns inside. In shift the port delays are 40 - 0.22 - 1.0 = 38.78 ns.
       The negative-level lockup latches (``sg13g2_dllrq_1``) hold each bit for half a cycle where a chain
       changes level, so the skew between levels cannot cause a hold race.
   * - ``scan_en``, ``test_mode``
     - from the east edge to the four partitions
     - static within each mode, so they are held by case analysis in func and timed in shift

Measured
--------

Lengths, layers, registers and the functional slack of each bus are written by the budget check of the
flat timing:

.. include:: bus_table.rst

The flat slack of each bus in both modes:

.. include:: bus_slack.rst
