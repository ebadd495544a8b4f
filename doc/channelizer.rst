Channelizer design
==================

The channelizer splits four real IF beams into 32 sub-bands each, moves contiguous groups of sub-bands
between beams in a sub-band switch, and rebuilds four output beams. It is built in IHP SG13G2 and runs on
one clock, ``clk``, at 137.5 MHz (7.2727 ns), which is twice the beam sample rate. It has about 84,000
placed cells and 12 two-port 256x32 SRAMs.

The design has two levels. The partition ``beam_port`` (about 18,000 cells, two SRAMs) handles one beam.
It is hardened once and placed four times. The top, ``channelizer`` (about 12,000 cells besides the
partitions, four SRAMs), holds the sub-band switch in a spine column east of the partitions and places the
four instances.

============== ===== ============ ===========
instance       beam  place        orientation
============== ===== ============ ===========
``u_beam_nw``  0     north-west   R0
``u_beam_ne``  1     north-east   R0
``u_beam_sw``  2     south-west   MX
``u_beam_se``  3     south-east   MX
============== ===== ============ ===========

The cell counts are estimates until the first synthesis of each level.

Partition ``beam_port``
-----------------------

Each partition takes one beam at one 12-bit sample every second clock, splits it into 16-bit sub-band
samples for the switch, and rebuilds one output beam from the switched sub-bands that it receives. Analysis
and synthesis share one DCT-IV core.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - unit
     - instance
     - function
   * - ``ingress``
     - ``u_ingress``
     - beam input register, elastic buffer, control-word forwarding queue
   * - ``analysis_window``
     - ``u_analysis_window``
     - ELT analysis butterflies, with the overlap state in SRAM A
   * - ``dct4_core``
     - ``u_dct4_core``
     - 32-point DCT-IV with ``MULTIPLIERS`` pipelined multipliers, working set in registers
   * - ``core_sequencer``
     - ``u_core_sequencer``
     - per-block schedule of the core, of the SRAM ports and of the streams
   * - ``synthesis_window``
     - ``u_synthesis_window``
     - ELT synthesis butterflies and overlap-add, with the state in SRAM B
   * - ``subband_tx``, ``subband_rx``
     - ``u_subband_tx``, ``u_subband_rx``
     - sub-band bus registers at the pins
   * - ``egress``
     - ``u_egress``
     - beam output register and status word insertion
   * - ``feedthrough``
     - ``u_feedthrough``
     - buffers for the buses of the west instance, no registers
   * - ``sram_2p_256x32``
     - ``u_sram_analysis``, ``u_sram_synthesis``
     - SRAM A and SRAM B

Top ``channelizer``
-------------------

The top holds the sub-band switch. Each bank stores one input beam as sub-bands, and the crossbar reads the
banks under a schedule that gives each output a different bank in each sample slot. The schedule and
routing tables are loaded by configuration packets on the ingress streams and take effect at a frame
boundary.

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - unit
     - instance
     - function
   * - ``ingress_station``
     - ``u_ingress_station``
     - one register stage for each ingress beam stream at the east edge
   * - ``egress_station``
     - ``u_egress_station``
     - one register stage for each egress beam stream at the east edge
   * - ``bank_writer``
     - ``u_bank_writer_0`` to ``u_bank_writer_3``
     - receive register at the west edge of the spine, write staging at the bank
   * - ``sram_2p_256x32``
     - ``u_bank_0`` to ``u_bank_3``
     - sub-band banks, port A writes and port B reads
   * - ``config_parser``
     - ``u_config_parser_0`` to ``u_config_parser_3``
     - packet assembly, check and validation for one ingress stream
   * - ``config_tables``
     - ``u_config_tables``
     - shadow and active schedule and routing tables, commit at the frame boundary
   * - ``read_sequencer``
     - ``u_read_sequencer_0`` to ``u_read_sequencer_3``
     - source bank, address, half, guard and sign for one output
   * - ``crossbar``
     - ``u_crossbar``
     - 4x4 selection of read data, output register and launch register
   * - ``reset_sync``
     - ``u_reset_sync``
     - two-stage reset synchronizer with asynchronous assertion
   * - ``clock_gate``
     - one for each gated register group
     - wrapper for the gating cell ``sg13g2_slgcp_1`` of the kit

Streams and timebase
--------------------

All registers of both levels leave reset on the same clock edge. The top synchronizes ``rst_n`` once, each
partition registers its ``rst_n`` pin once more, and the spine takes its reset through a matching register.
A slot generator in each unit that needs the timebase adds ``MULTIPLIERS`` to a 4-bit phase in each cycle
and opens a sample slot when the phase wraps. The other cycles are control slots. A block is 32 sample
slots and a frame is 8 blocks, and the units count slots rather than clocks.

A beam stream has 14 bits (``valid``, ``control`` and 12 data bits) and a sub-band stream has 19 bits
(``valid``, ``control``, ``frame`` and 16 data bits). Ingress does not depend on the timebase phase. Samples
pass through a small elastic buffer that the sample slots empty, and control words enter a forwarding queue
that the control slots empty. Configuration packets travel as ingress control words. Downstream, the switch
sends one status word per frame, which the partition forwards to its egress stream.

You will find the cycle-exact rules for the release edge, the slots, the elastic buffer, the streams and the
status word in the Channelizer interface document, sections Clock, reset and timebase, Beam streams,
Sub-band streams and Status word.

Signal processing
-----------------

The analysis is an extended lapped transform (ELT) with M = 32 sub-bands and overlap factor K = 2, so each
basis function is 128 samples long. The transform and its window follow H. S. Malvar, "Signal Processing
with Lapped Transforms", Artech House, 1992. The analysis folds four input blocks into 32 values with
windowing butterflies and applies a 32-point DCT-IV. The synthesis is the transpose, a DCT-IV followed by
windowing butterflies with overlap-add. The DCT-IV is computed through a 16-point complex FFT with a
pre-twiddle and a post-twiddle, and one core serves both directions once each per block. The exact integer
arithmetic, with each rounding and saturation, is given in the Channelizer interface document, section
Signal processing, and the reference model reproduces it bit for bit.

The word widths are 12 bits at the input, 16 bits for sub-band samples and 12 bits at the output. Sub-band
samples saturate symmetrically to plus and minus 32767, so the negation in the switch cannot overflow. For
any input, the values that the core stores stay within 92,651 in magnitude, inside the 18-bit range, and a
butterfly sum before its halving stays within 171,198, which needs 19 bits.

With the switch passing each beam straight through, an egress sample differs from the input sample 384
slots earlier by at most 10 LSB, provided no sub-band sample saturates. The bound is the sum of two worst
cases. Each rounding error lies in an interval set by its step (a halving addition, for example, can only
round up by half a unit), and these intervals, weighted by the gains of their paths to the output, add up to
at most 10.65 LSB. The quantized window and twiddles add at most 0.31 LSB at full-scale input. The error is
an integer, so the bound is 10 LSB. Over 5.7 million samples of random, full-scale, sine, step and ramp
input the largest error seen by the reference model's check is 3 LSB.

The analysis scales sub-band samples to twice the orthonormal transform of the input. The largest gain from
a sine to a sub-band sample is then 11.3, so no sine within the 12-bit input range saturates a sub-band.
Only an input shaped to match one basis function saturates, and the bound then does not apply. Four times
the orthonormal transform would halve the rounding error, but every sine above -3 dBFS would then saturate.

Sizing parameter ``MULTIPLIERS``
--------------------------------

``MULTIPLIERS`` is the number of multipliers in the DCT-IV core and the parameter that moves the size most.
The plan is 8 and the accepted range is 4 to 8. It is a parameter of ``beam_port`` with a default of 8,
which the top does not override. The slot generator gives a beam rate of exactly 137.5 MHz times
``MULTIPLIERS``/16.

=============== ========================= ====================== ============
``MULTIPLIERS`` sample slots              block period (clocks)  beam rate
=============== ========================= ====================== ============
8               odd cycles                64                     68.750 Msps
7               7 in 16 cycles            73.14 on average       60.156 Msps
6               6 in 16 cycles            85.33 on average       51.563 Msps
5               5 in 16 cycles            102.4 on average       42.969 Msps
4               one in four cycles        128                    34.375 Msps
=============== ========================= ====================== ============

The core schedule is set per block of 32 slots, so its work fits at each accepted count. A DCT-IV pass takes
48 complex products (16 in the pre-twiddle, 8 in each of the first two FFT stages and 16 in the
post-twiddle), because the last two FFT stages multiply only by 1 and -j and use additions. Two passes per
block need 384 real 18x18 products. A block lasts 512/``MULTIPLIERS`` clocks, so the core offers 512
multiplier cycles per block at any count and is 75% busy. The window butterflies have their own multipliers,
sized for the full rate. Each direction takes 128 products per block, which needs at least two multipliers
in each direction at 64 clocks per block.

Size
~~~~

The synthesis of each level is counted against the estimates. The figures below are from the closing run
023 on commit ``e5c55b5``: synthesized cells from the sign-off command's ``size`` check (slow corner,
registers kept by name), placed cells from its ``placement`` check, with fill and diodes left out.

================== =========== ================= ============= =================
level              estimate    synthesized       registers     placed and routed
================== =========== ================= ============= =================
``beam_port``      18,000      40,892            6,155         47,143
``channelizer``    12,000      11,965            2,604         18,207
subsystem          84,000                                      206,779
================== =========== ================= ============= =================

The top meets its estimate. The partition is more than twice its estimate, and the subsystem follows it.
The eight 19x18 multipliers of the core and the four 18x16 multipliers of the windows alone take about
11,000 cells, and the core's two register working sets, its operand network and the output reorder and
pairing registers take most of the rest. A first revision of the core shared the operand registers of the
four lanes of each bus and removed constant write selects, which took the partition from 47,079 to 39,725
cells with the same function.

``MULTIPLIERS`` stays at 8. At 4 the partition synthesizes to 36,340 cells, nearer the estimate, but the beam
rate halves to 34.375 Msps, and the requirement of one sample per two clocks per beam, which the locked
throughput goal of 500 samples per 1,000 clocks measures, holds only at 8.

Memories
--------

The 12 SRAMs are ``RM_IHPSG13_2P_256x32_c2_bm_bist`` (702.83 um by 136.97 um) behind the wrapper
``sram_2p_256x32``, with ``A_DLY`` and ``B_DLY`` tied to 1 and the BIST inputs tied off. Read data is
registered at the macro pins with no logic in between, because the clock-to-output time is about 5.3 ns at
the slow corner. No word is read on one port while the other port writes it, and the simulation model of
the wrapper asserts this while the port is enabled.

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - instance
     - level
     - contents
   * - ``u_sram_analysis`` (SRAM A)
     - partition
     - analysis overlap state and the transform reorder buffer
   * - ``u_sram_synthesis`` (SRAM B)
     - partition
     - synthesis overlap-add state
   * - ``u_bank_0`` to ``u_bank_3``
     - top
     - sub-bands of input beam b for two frames of eight blocks

SRAM contents survive a reset. Each unit counts the blocks written since reset and reads older state as
zero, so the output after any reset matches a design started from zero state. The address maps of SRAM A
and SRAM B follow the schedule of the core sequencer and are defined with its RTL.

Each bank is written on port A and read on port B. A word holds two sub-bands of one block, and each sample
is written alone into its half with the bit mask, so no sample waits for its partner.

=========== ===============================================
bank bits   contents
=========== ===============================================
address 7   page, the parity of the frame number
address 6:4 block number within the frame
address 3:0 pair p
data 15:0   sub-band 2p
data 31:16  sub-band 2p+1
=========== ===============================================

The read side runs two blocks (64 slots) behind the write side. Block m of a page is then read after its
last write and well before the next write to the same word, 16 blocks later, so no bank word is read and
written in the same cycle.

Bus plan
--------

The wide buses run between the spine and the east edges of the partitions. Transport between the spine and
any partition takes one cycle with no station on the way, so the feedthroughs in the east instances are
buffers only. Each count below is the number of clock edges from the first register named to the last, and
the four buses of a kind have the same count whatever their length.

.. list-table::
   :header-rows: 1
   :widths: 18 48 14 10 10

   * - bus
     - path
     - stations
     - cycles
     - limit
   * - sub-band upstream
     - partition output register, spine receive register, write staging, bank write
     - none
     - 3
     - 5
   * - sub-band downstream
     - bank read address, read data register, crossbar register, launch register, partition input register
     - none
     - 4
     - 6
   * - beam ingress
     - ``u_ingress_station``, partition input register
     - ``u_ingress_station``
     - 1
     - none
   * - beam egress
     - partition output register, ``u_egress_station``
     - ``u_egress_station``
     - 1
     - none

The two spare cycles on each sub-band bus are kept in reserve. They can only be spent on all four buses of a
kind together, because the latency must be identical for the four instances and must hold from the far west
corner.

Length and layers in the table below are taken from the first routed run of the top, and the flat slack from
the flat timing run on that database with the extracted parasitics of both levels. Both runs are recorded in
runs/, with the source of each figure.

.. list-table::
   :header-rows: 1
   :widths: 18 8 14 24 12 12 12

   * - bus
     - beam
     - partition
     - route
     - length (um)
     - layers
     - flat slack (ns)
   * - sub-band upstream
     - 0
     - ``u_beam_nw``
     - feedthrough of ``u_beam_ne``
     -
     -
     -
   * - sub-band upstream
     - 1
     - ``u_beam_ne``
     - direct
     -
     -
     -
   * - sub-band upstream
     - 2
     - ``u_beam_sw``
     - feedthrough of ``u_beam_se``
     -
     -
     -
   * - sub-band upstream
     - 3
     - ``u_beam_se``
     - direct
     -
     -
     -
   * - sub-band downstream
     - 0
     - ``u_beam_nw``
     - feedthrough of ``u_beam_ne``
     -
     -
     -
   * - sub-band downstream
     - 1
     - ``u_beam_ne``
     - direct
     -
     -
     -
   * - sub-band downstream
     - 2
     - ``u_beam_sw``
     - feedthrough of ``u_beam_se``
     -
     -
     -
   * - sub-band downstream
     - 3
     - ``u_beam_se``
     - direct
     -
     -
     -
   * - beam ingress
     - 0
     - ``u_beam_nw``
     - corridor, feedthrough of ``u_beam_ne``
     -
     -
     -
   * - beam ingress
     - 1
     - ``u_beam_ne``
     - corridor
     -
     -
     -
   * - beam ingress
     - 2
     - ``u_beam_sw``
     - corridor, feedthrough of ``u_beam_se``
     -
     -
     -
   * - beam ingress
     - 3
     - ``u_beam_se``
     - corridor
     -
     -
     -
   * - beam egress
     - 0
     - ``u_beam_nw``
     - corridor, feedthrough of ``u_beam_ne``
     -
     -
     -
   * - beam egress
     - 1
     - ``u_beam_ne``
     - corridor
     -
     -
     -
   * - beam egress
     - 2
     - ``u_beam_sw``
     - corridor, feedthrough of ``u_beam_se``
     -
     -
     -
   * - beam egress
     - 3
     - ``u_beam_se``
     - corridor
     -
     -
     -

Floorplan
---------

The partitions sit in a 2x2 grid west of the spine, and the converter-interface block of the chip abuts the
east edge of the subsystem. The south pair is mirrored about the horizontal axis. The top routes no signal
over a partition, because Metal5 and TopMetal1 there carry the partition grid. Signals use Metal1 to Metal5
at both levels.

::

    west boundary                                                  east edge
    +---+-------------+---+-------------+----+-----------------------+
    |   |             |   |             |    |  bank 0               |
    |   |  u_beam_nw  |   |  u_beam_ne  |    |  bank 1               |
    |   |  R0         |   |  R0         |    |                       |
    | T +-------------+ C +-------------+ S  |  crossbar and tables  |
    |   |        middle channel         |    |                       |
    |   +-------------+   +-------------+    |                       |
    |   |  u_beam_sw  |   |  u_beam_se  |    |  bank 2               |
    |   |  MX         |   |  MX         |    |  bank 3               |
    +---+-------------+---+-------------+----+-----------------------+

    T  tie strip
    C  channel between the west and the east instances
    S  side channel of the spine

Partition
~~~~~~~~~

The partition is square, at 52% starting utilization counted as synthesized cells and SRAMs over the core
area. With the two SRAMs at 96,266.6 um\ :sup:`2` each, the core side is

.. math::

   S = \sqrt{\frac{A_\mathrm{cells} + 192{,}533\ \mathrm{um}^2}{0.52}}

where the cell area :math:`A_\mathrm{cells}` is taken from the first synthesis of the partition. S is
rounded up to whole rows of 3.78 um and whole sites of 0.48 um, and the outline adds the core margin of the
floorplan settings on each side. The estimate of about 1,000 um corresponds to 327,000 um\ :sup:`2` of
cells, about 18 um\ :sup:`2` per cell at 18,000 cells.

In the frame of the partition, SRAM A lies along the north edge in R0 with its pins facing south, and SRAM
B lies along the south edge in MX with its pins facing north. Both sit against the west edge, so each SRAM
strip takes 702.83 um of the side and blocks Metal1 to Metal4 over a height of 136.97 um. The analysis logic
is placed under SRAM A, the synthesis logic over SRAM B, and the core between them near the east edge. The
feedthroughs run on Metal3 and Metal5 through the middle band, parallel to the SRAM strips, and do not cross
an SRAM.

.. list-table::
   :header-rows: 1
   :widths: 22 60 18

   * - edge
     - pins
     - count
   * - east, middle band
     - ``beam_in_*``, ``beam_out_*``, ``subband_in_*``, ``subband_out_*`` and the east ends ``thru_*_east``
     - 132
   * - west, middle band
     - the west ends ``thru_*_west``
     - 66
   * - south, near the east corner
     - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - 12

The east-edge pins follow the order of the spine. Each bus pin of the partition sits next to the
feedthrough pin of the same bit, and each west end sits at the height of its east end. The pairs are
``beam_in_*`` with ``thru_beam_in_east``, ``beam_out_*`` with ``thru_beam_out_east``, ``subband_in_*`` with
``thru_subband_in_east`` and ``subband_out_*`` with ``thru_subband_out_east``, bit by bit in the order
given in the Channelizer interface document, section Partition ``beam_port`` (``{valid, control, data}``
for a beam bus and ``{valid, control, frame, data}`` for a sub-band bus). A bus pin of a west instance
then meets the feedthrough end of the east instance one pin pitch away, and no bus needs more than a
one-pitch jog in the 20 um channel.

Top
~~~

The channels between partitions are at most 20 um wide. The channels beside the SRAMs of the spine are not
capped. The subsystem is 2S plus the middle channel high, and its width is the tie strip, two partition
sides, the channel between them and the spine.

The spine is at least one bank wide (702.83 um) plus its side channels, and as tall as two partitions plus
the middle channel. It is symmetric about the horizontal centre line. Banks 0 and 1 are placed in the north
half and banks 2 and 3 in the south half, each with its pins toward the logic that uses it, and the crossbar
and the tables are at the centre. Horizontal corridors between the banks carry the beam streams from the
east edge to the partitions.

Mirroring the south pair reverses their east-edge order. The south half of the spine is a mirror of its
north half, so a mirrored partition meets a mirrored spine order, and no bus twists in a channel. The mirror
also turns the narrow pins of the south pair toward the middle channel, where the top routes clock, reset and
scan to the four instances.

In the west instances the feedthrough inputs have no driver, and the top ties them low. There are 33 such
inputs on each edge of each west instance. Those on the west edge are tied from cells in a strip one row
band wide along the west boundary of the subsystem. Those on the east edge are tied from cells in the channel
between the west and the east instance. The feedthrough outputs of the west instances are left open.

Power
-----

Each level has its own grid, and the drops of the two add. Static IR drop is limited to 3% per rail in
total, shared as 1.5% (18 mV of 1.2 V) within the partition and 1.5% at the top. Both are analysed at the
typical corner with the activity of the workload run of the testbench.

=========== ============ ======================= ============================================================
level       layer        straps                  use
=========== ============ ======================= ============================================================
partition   Metal1       0.44 um, every row      rails of the cells
partition   Metal5       1.6 um, a pair every    logic area south and north of the feedthrough band, each
                         52.92 um                strap over a rail of its own net
partition   Metal5       2.0 um every 20 um      across the Metal4 supply pins of each SRAM
partition   TopMetal1    2.2 um, a pair every    north to south; the supply pins of the partition
                         75.6 um
top         TopMetal1    2.2 um                  over the spine, the tie strip and the channel between the
                                                 columns
top         TopMetal2    4.0 um                  north to south over every TopMetal1 strap of the spine and
                                                 of the partitions; 2.2 um over the strip and channel pairs
                                                 and over the spine's last VDD strap
=========== ============ ======================= ============================================================

The supply enters at both ends of every TopMetal2 strap at the north and south edges of the subsystem.
Sign-off takes exactly those points, two for each of the 93 straps, as sources (``[power]`` in
``signoff/channelizer.toml``, written by ``scripts/power_sources.py`` from the routed top and checked against
it by ``make signoff``). The east edge abuts the converter interface and takes no supply.

Currents
~~~~~~~~

The figures below come from the sign-off run of the layout of runs 015 and 016 (commit ``fd7ec20``). A
partition draws 69.4 mW, of which its two SRAMs take 11.2 mW, so 57.8 mA in all and 48.5 mA for its cells.
The top draws 314 mW: 277.5 mW in the four partitions, 18.1 mW in the four banks and 18.7 mW in the spine
logic, so 262 mA in all.

Partition grid
~~~~~~~~~~~~~~

Within the partition, current flows from the TopMetal1 straps down a stack of vias at each crossing with a
rail of the same net, and along the rail to the cells. There are 167 rails of each net, so a rail carries
0.29 mA. With a TopMetal1 pair every 75.6 um, about 2,300 stacks serve each net and carry 21 uA each. A stack
under a 2.2 um strap has five cuts on each of Via1 to Via4 and two TopVia1 cuts, 18 ohm with the sign-off
cut resistances (20 ohm for Via1 to Via4, 4 ohm for TopVia1), which drops 0.38 mV. A rail fed at both ends of
a 75.6 um segment drops 0.05 mV more (0.135 ohm per square, 0.44 um wide). These are 2% of the share, and
the cuts run at 1% of the Via1 current limit of 0.4 mA a cut. The pitch is not set by the drop: halving it
would double the stacks, each of which blocks the Metal2 and Metal4 tracks under its strap. At 75.6 um the
straps take 6% of those tracks.

The Metal5 straps join each TopMetal1 strap to its neighbours of the same net across the logic, so that the
cells under a strap whose TopMetal2 joint or stacks are weak are fed sideways, and every stack of the rail
under a strap lands on it. Each is centred on a rail of its own net, which is why the pitch is an even
number of rows (14) and a strap pair sits half a pitch, 7 rows, apart. A strap with its spacing takes about 5
of the 126 Metal5 tracks in a pitch, so 8% of Metal5 in the logic area. Within 10 um of the feedthrough band
(568.45 um to 698.69 um in the partition's frame, found from the stream pins) there is no Metal5 strap, and
all 310 tracks stay free for the 132 stream and feedthrough bits, of which about half run on Metal3. The
routed partition of run 015 used 10.4% of its Metal5 tracks.

Top grid
~~~~~~~~

The TopMetal2 straps carry the current of each partition column, the north and the south instance, from
both edges. A column draws 115.6 mA through about 16.7 straps of each net, 6.9 mA a strap, spread over the
2,559 um height. With the partition's TopMetal1 strap under each one, a strap of width W on TopMetal2
(0.0145 ohm per square) has W / 0.0145 + 2.2 / 0.021 squares per um in parallel, and the drop at
mid-height of a strap fed at both ends is I R / 8. The stock 2.2 um strap gives 8.7 mV (0.72%), nearly half
the share on one strap. At 4.0 um it gives 5.8 mV (0.49%), which leaves the rest of the share for the spine
and the joints. The end of a strap carries 3.5 mA, 5% of the TopMetal2 current limit of a 4.0 um strap
(16 mA per um). The straps over the tie strip and the channel between the columns stay at 2.2 um, as the
strip is too narrow for wider ones and they carry only the current of their own rows.

Each of these two pairs is laid by one ``add_pdn_stripe`` that names both nets, with 2.0 um between the
straps, and you must keep it so. The grid builder drops, without a message, a strap that comes within twice
the layer's minimum spacing of a strap of the other net laid by another ``add_pdn_stripe``, which is 3.28 um
on TopMetal1 and 4.0 um on TopMetal2. Within one command it keeps the spacing given, which the technology LEF
allows down to 1.64 um and 2.0 um. Laid as two commands of one net each, every pair lost its second strap
whichever net it carried, and the grid builder fed those rails with a TopMetal1 strap of its own that had no
TopMetal2 above it. The rows of the strip are 7.68 um wide and leave at most 3.28 um between two 2.2 um
straps, so no spacing could have kept both straps there.

The spine's straps alternate from its west side and end with a VSS strap 14.56 um short of the core's east
edge, so the VDD rails beside the east side of the banks reach no strap of their own. A 2.2 um VDD strap is
placed midway between that VSS strap and the core's edge, on both top layers. Without it the grid builder
fills that channel with short TopMetal1 straps beside each bank, which are fed only through the rails at
their ends.

Results
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - sign-off ``ir``
     - runs 015 and 016: stock straps, every strap point a source
     - run 029: this grid, sources at the strap ends
   * - partition, within its 1.5% share
     - 0.144% (1.72 mV)
     - 0.114% (1.37 mV)
   * - top, within its 1.5% share
     - 0.153% (1.84 mV)
     - 0.538% (6.46 mV)

The top's drop matches the derivation, 5.8 mV on a column strap plus the spine's share, and its worst point
lies in the spine's west half at mid-height, between the ends that feed its straps. The Metal5 straps took a
fifth off the partition's drop. Runs 021, 022 and 028 give the routing, deck and timing figures before and
after each change, which left the overflow at 1 to 3 tracks and every router and deck check clean. The
strap pairs of run 028 did not move the top's worst figure (0.538% in runs 023 and 029).

Power recovery
--------------

Release 1.3 lowers the power of both levels and keeps the function of release 1.2.1 cycle for cycle at every
port. The target is at most 85% of release 1.2.1's ``power_mw`` at each level, on the workload run of the
bench in its steady window (``steady_from_ns`` to ``steady_to_ns``, 2,000 cycles) at the typical corner, as
the sign-off command's power check measures it. The outline, pins, latencies, spare cells, the clock's
arrival at the east-edge port registers and the timing margins of each block's clock and ECO files stay
those of release 1.2.1. Leakage at the typical corner and at 125 C must not rise.

Baseline
~~~~~~~~

Release 1.2.1 was measured again on its own layouts with the steady window at both levels (run 044). The
partition's released figure averaged the whole run, a third of which is the fill after reset, and came
from a west instance, whose feedthroughs carry nothing. The partition is now measured with the activity of
a west instance (``u_beam_nw``) and of an east one (``u_beam_ne``), and the subsystem is two of each and
the spine (``make power-subsystem``). The top's own figure counts its four copies at the partition's west
run.

================================== ================= ================= =================
figure (mW, typical corner)        as released       steady window     85%
================================== ================= ================= =================
partition, west instance           70.49 (whole run) 73.06             62.10
partition, east instance                             73.73             62.67
spine                              39.74             39.74             33.78
top, four copies at the west run   321.70            332.00            282.20
subsystem, two west, two east      321.70            333.34            283.34
and the spine
================================== ================= ================= =================

The east instance draws 0.67 mW more, in the feedthrough buffers that carry its west neighbour's streams.
Leakage is below 0.1% of the power: 0.011 mW in the partition and 0.005 mW in the spine at the typical
corner, 0.050 mW and 0.023 mW at 125 C.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

``make power-breakdown-LEVEL`` splits a level's power check by class and by unit, and gives each register
group's clock and data activity. A combinational cell counts towards the units whose registers its output
reaches first. In the partition's baseline (west instance):

============================== ======= ========== =============== ======= ========
unit                           clock   registers  combinational   SRAM    total mW
============================== ======= ========== =============== ======= ========
core lanes (``g_lane``)                5.80       6.04                    11.85
clock tree                     9.02                                       9.02
synthesis window               0.05    5.21       3.08                    8.33
SRAM A (``u_sram_analysis``)                      0.47            6.65    7.11
core registers, bus and fold   0.03    9.31       3.21                    12.55
analysis window                        3.91       1.77                    5.69
core sequencer                 0.02    4.53       0.93                    5.48
core working set (``g_entry``) 0.09    3.08       2.13                    5.30
SRAM B (``u_sram_synthesis``)                     0.27            4.58    4.84
stream units, spare flip-flops         2.54       0.27                    2.81
total                          9.21    34.38      18.25           11.22   73.06
============================== ======= ========== =============== ======= ========

The registers take 47% and the clock network 13%, so the registers' clocks and data pins are the lever. A
scan flip-flop (``sg13g2_sdfrbp_1``) clocked in every cycle spends 2.9 uW in its clock pin's internal
energy (0.021 pJ a cycle) and its share of the leaf buffers, and each toggle at its data pin costs 0.021 pJ
as well, twice a clock edge. Of the 6,264 flip-flops, 3,300 were clocked in every cycle: 850 of them toggle
in under 5% of cycles (4.1 mW), among them the sequencer's four tables (512 bits, 2.08 mW) and the ingress
queue, and 1,905 carry new data in most cycles (21.3 mW). The working set's 1,152 bits sit behind their own
gates, open in 5% of cycles, but their data pins follow the shared result buses, which move 0.3 to 0.44
times a cycle. The SRAMs are enabled on the accesses that the schedule needs, and no more: port B of SRAM A
reads the input history in every cycle at 8 multipliers (3.6 mW), because each block's analysis reads the
64 words of four blocks, and the spine's banks write and read in half the cycles each. The windows'
multipliers work in every cycle. In the spine, 88% of the top's figure is the four partitions, and the banks
take 18.1 of the spine's 39.7 mW.

Measures
~~~~~~~~

The measures go in this order, each judged on the partition's power check before the next:

1. Clock gates from synthesis. Synthesis turns every register enable shared by at least 16 bits into a
   clock gate of the kit's gating cell, with ``scan_en`` as its test enable, as the wrappers' gates have.
   Smaller sets keep their multiplexers, because a gate and its branch of the tree cost more than a few
   registers save: with sets of 4 bits the partition had 291 new gates and its clock network rose by
   1.0 mW, with 32 bits only 64 sets qualified. Target: the registers with an enable that are clocked in
   every cycle, 1,135 bits, the sequencer's tables and the windows' sums among them. Estimate: 2 to 3 mW.
2. Load enables on the core's registers that hold between jobs. Each group below loads only in the cycles
   whose value a later cycle reads, and synthesis gates it.

   ========================================= ========== =========================== ============ ========
   group                                     bits       loads when                  share at 8   estimate
   ========================================= ========== =========================== ============ ========
   lane products ``product_first``,          560        the lane has a job in its   0.75         0.70 mW
   ``product_second``                                   product stages
   bus results ``result_pipe``               228        a job is in stages 2 to 4   0.75         0.29 mW
   tag payloads of ``even_pipe`` and         77         the previous stage is valid 0.75         0.10 mW
   ``odd_pipe``
   first and second operand levels           152        a job reads them            0.25 to 0.63 0.43 mW
   post-twiddle results, bands               80         a post-twiddle result       0.25         0.30 mW
   working-set write plan                    56         the plan or the next one    0.39, 0.52   0.15 mW
                                                        is not empty
   sequencer input word                      32         a requested word arrives    0.25         0.12 mW
   ========================================= ========== =========================== ============ ========

   At 4 multipliers the shares halve or stay. Estimate: 2.1 mW less the new gates.
3. Quiet data pins in the working set. Each entry's write data is zero outside its write cycles, so its
   1,152 data pins toggle only when the entry is written. Estimate: 1.1 mW at the data pins and part of the
   entry multiplexers' 2.1 mW.
4. Small roots behind the gates. The tree builder starts the branch behind every gate with the root cell,
   and most of the partition's gates drive a single leaf cluster. Once the tree is built, the flow resizes
   each ``sg13g2_buf_16`` root behind a gate to ``sg13g2_buf_8``. Target: the 284 ``buf_16`` roots behind
   inferred gates (3.9 mW), and the leakage that they add. Estimate: 1 to 1.5 mW.

Measures tried and not kept: ``sg13g2_buf_4`` as the tree's root cell (1.4 mW, but 0.19 ns more insertion
delay, which moved the east-edge port registers' clock by 0.45 ns); ``sg13g2_buf_2`` in the tree and a repair that hands spare setup slack back to
power (0.3 mW, for 40 to 50 ps of the setup slack); a tree without ``buf_16`` cells (0.4 mW more); gates driving
their registers with no tree behind them (1.2 ns of skew); buf_16 roots resized after the tree (the input
paths to the pin registers missed by 2 ps with the kit's later Liberty). Measures considered and not taken:
pairing the two samples of an SRAM A history word into one write (1.1 mW)
would move the history writes against the reads of the analysis window; the spine's banks write each sample
alone so that the upstream bus latency stays three cycles; the spare flip-flops stay on the free clock, as
their plan needs; lower margins are not a measure.

Result
~~~~~~

The measures took the partition from 73.06 to 65.92 mW (west instance) and the subsystem from 333.34 to
304.38 mW, 9.8% and 8.7% (runs 045 and 046), against the 15% that was the target. The registers fell from
34.38 to 27.59 mW; the clock network rose from 9.21 to 10.14 mW, since each inferred gate drives about eight
registers and starts a branch of the tree. What remains is the work that the schedule needs at 8
multipliers: the lanes' and the windows' pipelines, port B of SRAM A and the SRAMs' other accesses, and the
clock of the registers that load in every cycle. The goal stands as missed in ``signoff/pending``.

Clock gates and their open shares
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each gate holds its registers in the cycles that the schedule leaves them idle, so a gate that opens more
often than the plan says wastes power without changing any output. ``make gate-share-LEVEL
GATE_PLAN=doc/gate_plan_LEVEL.csv`` gives every gate's open share on the workload run, named by the register
group that it clocks, and fails when a share exceeds the plan's figure for that group, or when a gate or a
plan row has no counterpart. The plan's figures follow from the schedule with a small margin (a working-set
entry is written in one cycle in twenty, a lane's products load in three of four cycles at 8 multipliers).

Verification of the changed registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A register whose enable the release adds has a shadow assertion: the value that the release 1.2.1 register,
loading in every cycle, would hold (``$past`` of its old next state) must equal the gated register in every
cycle in which the design reads it. The project's own benches compile these assertions (``SHADOW_CHECKS``
defined): the lockstep bench and the DSP unit benches. The sign-off command's benches start from random
states, where ``$past`` holds no history in the first cycle, so they leave them out. The lockstep bench (``make lockstep``) runs release 1.2.1's RTL and the
current RTL side by side, the top at 8 multipliers and the partition alone at 4 to 8, and compares every
port in every cycle through random traffic, resets at every block position, reset pulses, clears and commits
around frame starts and status launches, and scan shifts. The unit benches' reset, test-mode and forwarding
runs cover 5 and 7 multipliers. The gates that synthesis infers leave the RTL as it is, so the equivalence
checks of both levels cover them.


Clock
-----

The design has one clock domain. ``clk`` enters at the east edge. The clock tree of the top balances the
spine registers, the banks and the clock pins of the four partitions, and it takes the insertion delay of
each partition from its timing view. The clock pins of the west instances are reached along the middle
channel, and the tree matches their longer route.

From release 1.3 two ``sg13g2_buf_8`` sit between ``clk`` and the top's tree. The partition's insertion
delay became 0.2 ns shorter with the power measures, and the tree, which balances the spine to the partitions,
would reach the east-edge port registers that much earlier; the buffers keep their mean arrival within 50 ps
of release 1.2.1's 2.227 ns at slow and 0.956 ns at fast, from which the I/O budgets count.

Clock gates use ``sg13g2_slgcp_1`` behind the ``clock_gate`` wrapper, with ``scan_en`` as the test enable,
so the gated registers receive the clock in scan shift. From release 1.3 synthesis also turns every register
enable shared by 16 bits or more into a gate of the same cell, and the layout's scan step puts its test
enable on ``scan_en`` as well (section Power recovery).

Test
----

All registers are scanned. Flip-flops are swapped to ``sg13g2_sdfrbp_1`` after the floorplan and stitched
by location after global placement.

========== ======== ==========================================================
level      chains   make-up
========== ======== ==========================================================
partition  4        ``scan_in[i]`` to ``scan_out[i]`` inside one partition
top        8        one top segment and two partition chains each
========== ======== ==========================================================

The four partitions have 16 chains, two for each top chain. A lockup latch is placed where a chain passes
from one level to the other, because registers on the two sides are balanced only to the mean clock
arrival.

====== ========= =========== =============
mode   clock     ``scan_en`` ``test_mode``
====== ========= =========== =============
func   137.5 MHz 0           0
shift  25 MHz    1           1
====== ========= =========== =============

While ``scan_en`` is high, the resets are held inactive at both levels, the reset registers of the
partitions included, so shifting never resets a flip-flop. Both ports of each SRAM are disabled while
``scan_en`` is high, so shift does not write or read a macro. With ``test_mode`` high and ``scan_en`` low,
the resets of both levels follow ``rst_n`` directly. The Channelizer interface document, section Reset and
test, gives these rules per port.

Reset pulses and selects
~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis warns that ``rst_n`` reaches each partition's ``rst_n`` pin both directly and through the
synchronizer, so that the pulse at the pin may be too short for the cells, and that a select in front of a
clear is built of gates. Neither needs a change to the RTL. At each level the select of the reset is the
kit's multiplexer cell ``sg13g2_mux2_1``, with the inverted ``test_mode`` as its select, followed by an OR
with ``scan_en``. This drives every clear pin of the level, and a second multiplexer cell drives the
partitions' ``rst_n`` pins. Each pull-up branch of the multiplexer cell holds an arm input in series, so the
cell cannot pulse while both arms are high, whatever the timing of its select. The selects built of gates
are second copies of the two resets that synthesis makes for the clock gates' enables. They reach no clear,
and they can pulse only when ``test_mode`` changes outside reset and shift.

The shortest low pulse that the registers of each level can see is given below. The synchronizer's own
registers are cleared by ``rst_n`` through an OR with ``scan_en``.

==================== ================================ ================================= ======
registers            functional                       capture                           shift
==================== ================================ ================================= ======
synchronizer         the ``rst_n`` pulse              the ``rst_n`` pulse               none
partition            two clock periods (14.5 ns)      the ``rst_n`` pulse, 0.03 ns less none
spine                two clock periods (14.5 ns)      the ``rst_n`` pulse, 0.15 ns less none
==================== ================================ ================================= ======

In functional mode ``rst_n`` spans a rising edge, the synchronizer releases two edges after ``rst_n`` rises,
and the pin register and the matching register add one more, so both levels stay in reset for at least two
periods. In capture the registers (``sg13g2_sdfrbp_1``) need 0.67 ns of low pulse at their clear pins in the
slow library at the largest slew of the routed reset trees, 0.39 ns, and the trees shorten a low pulse by up
to 0.15 ns, so ``rst_n`` must stay low for at least 0.82 ns in capture. The specification rounds this up to 1
ns (section Corner cases), and the bench's pulse run holds it for 1.82 ns. The slews and the shortening were
measured with the static timer on the routed netlists and parasitics of the build of run 026, whose final
netlists are those of runs 023 and 029, at the slow corner with ``test_mode`` held high. The capture
constraints time the release of a capture pulse as recovery and removal at every clear, and the pulse's width
at each clear against its cell's limit (Channelizer integration, section Scan capture). On the layouts of
release 1.2, with the spare flip-flops among the clears, the 1 ns pulse arrives no narrower than 0.868 ns,
and the tightest clear needs 0.729 ns at a slew of 0.43 ns with the kit's later cell Liberty (run 038), so
the 1 ns minimum still holds.

A change of ``test_mode`` while ``rst_n`` is low, once a rising edge has passed, changes no reset, because
both arms of each select are low. Before that edge the pin register and the matching register still hold 1.
If ``test_mode`` rises there, the resets assert at once. If it falls, the resets that ``rst_n`` asserted in
capture are released until the next rising edge and then held for the full functional reset. When
``scan_en`` rises shortly after ``rst_n`` falls, the synchronizer's clear, and in capture every reset, pulse
low in the same way and are then held inactive for the shift, which a reset must end. Such a pulse is as
short as the skew between the two inputs, but a full reset or a shift and a reset always follow it before
the next release. While the synchronizer releases, ``rst_n`` is high, so ``test_mode`` may change only in
shift, where the OR with ``scan_en`` holds every reset inactive. When ``scan_en`` falls, ``rst_n`` is low,
so the resets can only assert.

The reset select bench of the stream unit tests (``tests/unit/stream``) takes the reset logic of both levels
from the synthesized netlists and gives each cell a delay, the multiplexer cell its internal inverter and
held node, and each register a shortest clear pulse of 0.82 ns and a recovery window. It applies every
sequence of three lines from a functional and from a capture start, with the changes of a line at once, or
0.03 ns or 0.5 ns apart in every order. All 18,430 sequences that the rules allow pass with no hazard at any
clear. Their shortest pulses are 0.02 ns at the synchronizer's clear, 0.04 ns at the spine's and 0.3 ns at
the partition's, and a later reset cleared every register behind each of them. The allowed sequences also
pass with each multiplexer built of gates, so the rules alone keep the hazard from the clears. The
partitions' pins then pulse in shift, where the OR with ``scan_en`` masks them.

The bench is seen to fail on the 47,106 sequences that the rules forbid. With the multiplexers built of
gates, 9,744 of them fail, 2,760 times with a hazard at a clear. With the selects as synthesized, 9,144
fail, each a shift that no reset ends, and none moves a clear twice. A capture pulse of 0.5 ns fails too. A
SPICE run of the cells at the slow corner keeps the multiplexer within 1 mV of the supply when ``test_mode``
changes with both arms high. The gate-built copy dips by 6 mV with 15 fF of wire on its inverted select,
more than the routed wire of either level (6 fF at the top), and falls to 0.56 V with 60 fF and to 0 V with
150 fF.

Spare cells
-----------

Both levels carry spare cells so that a later change of logic can be made in the metal layers alone, with the
cells and fill of the released layout left where they are. The spares stand in clusters, one cluster in each
tile of a regular grid over the standard-cell area of the level, and the clusters come in two variants that
alternate like a checkerboard. The partition's spares serve all four instances, since the four are one
layout.

Kinds and counts
~~~~~~~~~~~~~~~~

The kinds come from the release 1.1 change (Channelizer integration, section Release 1.1: the status-clear
packet), whose 114 cells are remapped onto a few generic kinds below. A metal-only change can't place a cell,
so a buffer for drive, a delay cell for hold and an antenna diode are spares too.

============= ======= ================================= =================================
1.1 kind      cells   made from spares as               spare cells
============= ======= ================================= =================================
sdfrbp_1      4       sdfrbp_1                          4 flip-flops
inv           23      inv_1                             23 inv
o21ai         24      o21ai_1                           24 o21ai
nor3          9       nor2, inv, nor2                   18 nor2, 9 inv
nor2          8       nor2_1                            8 nor2
a22oi         8       a22oi_1                           8 a22oi
nand2         6       nand2_1                           6 nand2
a21oi         6       a21oi_1                           6 a21oi
nand3         3       nand2, inv, nand2                 6 nand2, 3 inv
a21o          3       a21oi, inv                        3 a21oi, 3 inv
nand2b        3       inv, nand2                        3 inv, 3 nand2
xnor2         3       xnor2_1                           3 xnor2
and2          3       nand2, inv                        3 nand2, 3 inv
nor2b         2       inv, nor2                         2 inv, 2 nor2
or4           2       two nor2 into a nand2             4 nor2, 2 nand2
nor4          1       as or4, then inv                  2 nor2, 1 nand2, 1 inv
nand3b        1       inv, then as nand3                2 inv, 2 nand2
buffers       5       buf_2                             5 buf
total         114                                       159
============= ======= ================================= =================================

The change needs 4 flip-flops, 49 inverters, 34 nor2, 23 nand2, 24 o21ai, 9 a21oi, 8 a22oi, 3 xnor2 and 5
buffers, 159 cells. Every cluster holds the cells below, placed in two adjacent rows 24.00 um (50 sites)
long, the flip-flop's row to the south. Inverters are doubled because they are a third of the remapped change.
A cluster whose tile column and row add up to an even number holds the ``xnor2``, and the others hold the
delay cell in its place.

.. list-table::
   :header-rows: 1
   :widths: 30 10 44 16

   * - master
     - count
     - inputs
     - row
   * - ``sg13g2_sdfrbp_1``
     - 1
     - ``D`` on tie 0, the other pins as in Ties, flip-flops and names
     - south
   * - ``sg13g2_buf_2``
     - 1
     - tie 0
     - south
   * - ``sg13g2_tielo``
     - 1
     - tie 0, for ``D``, the buffer, both inverters, the nand2 and the diode (7 pins)
     - south
   * - ``sg13g2_antennanp``
     - 1
     - tie 0
     - south
   * - ``sg13g2_inv_1``
     - 2
     - tie 0
     - north
   * - ``sg13g2_nand2_1``
     - 1
     - tie 0
     - north
   * - ``sg13g2_nor2_1``
     - 1
     - tie 1
     - north
   * - ``sg13g2_o21ai_1``
     - 1
     - tie 1
     - north
   * - ``sg13g2_a21oi_1``
     - 1
     - tie 2
     - north
   * - ``sg13g2_a22oi_1``
     - 1
     - tie 2
     - north
   * - ``sg13g2_xnor2_1`` (even clusters) or ``sg13g2_dlygate4sd3_1`` (odd clusters)
     - 1
     - tie 1
     - north
   * - ``sg13g2_tielo``
     - 1
     - tie 1, for the nor2, the o21ai and the xnor2 (7 pins) or the delay cell (6 pins)
     - north
   * - ``sg13g2_tiehi``
     - 1
     - tie 2, for the a21oi and the a22oi (7 pins)
     - north

A cluster has 14 cells, of which 10 are spare gates and flip-flops. Each row holds its cells in the order of
the table from west to east. The south row is exactly 24.00 um (18.24, 2.40, 1.92 and 1.44 um). The north row
is 22.08 um with the ``xnor2`` (3.84 um) and 22.56 um with the delay cell (4.32 um), which leaves 1.92 or
1.44 um at its east end for fill.

The delay cell is there for hold. A change that takes logic out of a path can leave it short at the fast
corner, and the other spares add little delay there. The platform's fast Liberty (1.32 V, -40 C), at 20 ps
of input slew and 5 fF of load, gives the delay cell 250 ps rising and 254 ps falling, ``buf_2`` 45 and 47
ps, and ``inv_1`` 23 and 22 ps. A cluster with the delay cell thus offers about 340 ps in one chain, and one
with the ``xnor2`` about 90 ps. The flow's ``dont_use`` list bars ``sg13g2_dl*`` from synthesis and repair
only, and the spares are made by script.

The counts per level follow from the grids of the next section.

============== ======== ===== ===== ===== ===== ===== ===== ===== ===== ======= ===== ======
level          clusters flops inv   nor2  nand2 o21ai a21oi a22oi xnor2 dlygate buf_2 diodes
============== ======== ===== ===== ===== ===== ===== ===== ===== ===== ======= ===== ======
partition      109      109   218   109   109   109   109   109   55    54      109   109
spine          168      168   336   168   168   168   168   168   84    84      168   168
1.1 twice over          8     98    68    46    48    18    16    6             10
============== ======== ===== ===== ===== ===== ===== ===== ===== ===== ======= ===== ======

The spine takes the remapped change twice over in every kind, most narrowly in nor2 (168 against 68). A
change must also find its spares near the logic that it alters. The 1.1 change lay over 0.12 mm by 1.24 mm of
the spine. A frame of that size at the centre of the spine has 48 clusters within the reach bound below, which
take the remapped change once (96 inverters and 48 nor2 against 49 and 34). So do 94% of the places of such a
frame in the spine. Along the spine's west and east edge columns, at every height, only 22 to 26 clusters are
in reach, and a change of that size there needs cells from beyond the bound.

The config parsers and tables are the logic that a change of the 1.1 kind alters. Within the reach bound of
the bounding box of ``u_config_parser_*`` and ``u_config_tables``, the clusters must hold the remapped change
at least once: 34 nor2, 49 inverters, 24 o21ai, 23 nand2, 9 a21oi, 8 a22oi, 3 xnor2, 5 buffers and 4
flip-flops. The project's spare script counts them on the placed and the final DEF of the spine. In a
rebuild of release 1.1 from its commit, which is not a recorded run, those units lie within x 2,569 to 3,149
um and y 639 to 1,916 um, and 89 clusters of this grid are within the bound of that box. The target is
therefore likely met, but it is known only once a build with spares is measured.

The partition's rule is 1% of its placed cells in spare gates and flip-flops, ties and diodes aside: at least
472 for the 47,143 placed cells of section Size (run 023). Its grid gives 1,090 (2.3%).

Placement
~~~~~~~~~

Each level's tiles fill the bounding box of its standard-cell area exactly, from the box's south-west corner.
A cluster is placed where its footprint lies on whole sites of two adjacent rows, clear of every blockage and
SRAM halo and inside its tile, as close to the tile's aim point as it can be (Manhattan distance between the
centres, then the lower, then the western place). The aim point is the tile's centre, with one exception in
the spine given below. A tile with no such place has no cluster.

=========== ======================================= ======= =================== ======== ===============
level       box of the standard-cell area (um)      tiles   pitch x by y (um)   clusters worst distance
=========== ======================================= ======= =================== ======== ===============
partition   x 3.84 to 1,262.88, y 3.78 to 1,262.52  11 x 11 114.458 by 114.431  109      115.9 um
            (the core)
spine       x 2,567.04 to 3,391.20, y 3.78 to       8 x 21  103.020 by 121.500  168      114.0 um
            2,555.28 (east of the east partitions)
=========== ======================================= ======= =================== ======== ===============

Smaller grids also meet the bound of section Reach (10 x 11 tiles in the partition at 121.4 um, 7 x 21 in the
spine at 121.7 um), but with under 3 um in hand. The grids above keep 8 to 10 um in hand, so that a small
change of the floorplan does not break the bound, and the spine's eighth column brings more clusters within
reach of its logic, the config parsers among them.

In the partition, the twelve tiles of the six western columns along the north and south edges lie under the
SRAM halos and have no cluster. In the spine, no cluster stands in the 30.5 um strip between a bank's halo
and the core's east edge (x 3,360.70 to 3,391.20 beside each bank), because its flip-flop would be the only
register of its scan band there. The strip is closed to clusters, but its cells are measured like any other.
In the spine's east column, a tile that overlaps the height of a bank's halo aims at x 3,379.20 instead of
its centre, so that its cluster stands against the core's east edge in the band above or below the bank.
These are the tiles (7,3) to (7,6) and (7,14) to (7,17). In all, 44 clusters stand 5 um or more from their
tile's centre, all in the bands beside the banks, and every tile has a cluster.

The worst distance is the largest, over all free row area, from a point to the nearest cluster centre,
computed from the floorplans that the settings give, so it does not depend on the placement. A tile's corner
is half the sum of the pitches from its centre (114.4 um in the partition, 112.3 um in the spine), and
snapping a cluster to sites and rows adds up to 2.1 um. The worst point of the east strip is 107.3 um from a
cluster. With the east column's clusters aimed at their tiles' centres, a point of the strip beside bank 1
lay 147.6 um from the nearest cluster at 7 x 21 tiles and 139.9 um at 8 x 21.

The top's tie strip, the channel between the columns and the middle channel are left out. They lie west of
the east partitions' east edge under soft blockages that keep the spine's logic out, and they hold only the
tie cells of the west instances' feedthrough inputs, the antenna diodes at the partitions' pins, the lockup
latches with their ties, and clock, scan and hold buffers of the nets that the top routes along them. None
of them is logic whose function a change would alter, and the strip (10.08 um) and the channel between the
columns (19.68 um) are narrower than a cluster.

Reach
~~~~~

Every placed cell in the standard-cell area must lie within 124 um, measured from its centre to the centre of
the nearest cluster in Manhattan distance. The bound is the smaller of two limits on a new wire between the
changed logic and a spare, less 15.78 um for the half-span of a cluster (12.00 + 3.78 um) and 8.8 um for the
largest offset of a pin from its cell's centre among the masters in use (``Q`` of ``sg13g2_sdfrbp_1``).

A change routed to a spare and back adds two wires of length L. Take 10% of the period, 0.727 ns, for them,
0.346 ns a wire before the timer's 5% net derate. The worst case is Metal2's resistance with Metal3's
capacitance (2.535 ohm and 0.183 fF per um in the platform's RC settings), with the capacitance raised by
1.12 to the maximum RC at which sign-off judges the slow corner (0.205 fF per um). The wire is driven by the
weakest spare output, the rising ``o21ai_1`` at 10.6 kohm (the slope of its delay table at the slow corner).
Then

.. math::

   t(L) = R_\mathrm{d} c L + \frac{r c L^2}{2} = 2.173\ \mathrm{ps/um} \cdot L + 2.60 \cdot 10^{-4}\ \mathrm{ps/um^2} \cdot L^2

which reaches 0.346 ns at L = 156 um. The wire's own RC is 6 ps of that.

This limit holds for wires that a spare drives. The wire from the changed logic to a spare's input is driven
by an existing cell, which may be weaker: the rising ``nor4_1`` has 18.5 kohm, for which the same budget
allows 91 um. A wire driven by an existing cell weaker than 10.6 kohm must be timed at the slow corner with
maximum RC before the change is committed, as the procedure in Using the spares does for every change.

The antenna rule of the technology LEF, which the flow and sign-off check, allows 200 times the gate area in
cumulative metal on a net that reaches no diffusion, the same as rule Ant.b of the kit's deck. With the
flow's 30% margin this is 140. The smallest input among the spare gates is ``buf_2``'s ``A`` with 0.2132
um\ :sup:`2`, so a 0.20 um wire on Metal2 or Metal3 may be 140 x 0.2132 / 0.20 = 149 um long if all of it
reaches the gate before the driver's diffusion does. The other gate inputs allow 158 um (flip-flop ``D``) to
304 um (``xnor2``). The antenna limit is the smaller of the two, so the bound is 149.2 - 15.78 - 8.8 = 124.6
um, rounded down to 124 um.

The delay cell's input is smaller, 0.1092 um\ :sup:`2`, and allows 76 um. With a cluster's
``sg13g2_antennanp`` on the net (2.02 um\ :sup:`2` of diffusion) the LEF's ratio rises to about 40,000, so a
diode removes the antenna limit and leaves the 156 um of the delay budget. Each cluster's diode waits on its
low tie for a net whose new wire is longer than the antenna length of the gate that it reaches.

Ties, flip-flops and names
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every spare input is tied by its own cluster's ties, each of which drives at most 7 pins, under the Liberty
fanout limit of 8, so that a change can take one more load from it. Each tie net must keep at most 8 loads
after a change, which the electrical check and the spare script confirm. The outputs of the combinational
spares are left open, as the ``Q_N`` pins of the registers are. A cluster holds both constants because a spare
taken into use often needs one on a pin that it does not use (a high on a NAND input, a low on a NOR input).
Where a change needs a second high in one cluster, it takes it from the next cluster's ``tiehi``, or from a
spare inverter whose input stays on the low tie.

The spare flip-flop is the flow's scan cell, ``sg13g2_sdfrbp_1``, with ``D`` low. Its ``CLK`` is on the net of
the ``clk`` port, ungated, so the clock tree takes it as a sink. Its ``RESET_B`` is on the clear net of the
level, the net on the ``RESET_B`` pins of all registers but the synchronizer's when the spares are made (the
OR with ``scan_en`` of section Reset pulses and selects). Its ``SCE`` is on ``scan_en``. The flip-flops are
made before the chains are stitched, so the stitcher takes them into the chains by location like any
register, every register stays scanned, and chain lengths stay within one of each other. After reset the
flip-flop holds 0 and loads 0 at every edge.

The spares are made in the placement stage after global placement, and after the port and feedthrough
buffers, before stitching. They are placed FIRM, so that no later legalization moves them, and every spare but
the flip-flop is set dont-touch, so that repair never sizes, buffers or removes a cell whose output drives
nothing. A dont-touch flip-flop stops the clock tree builder, so the flip-flops are not dont-touch, and repair
could resize one or buffer its scan link. The spare script therefore checks every spare's master, the
flip-flops' included, against the placement stage.

The stitcher keeps the chains' ends on the block's own registers, and places each spare flip-flop in its own
chain between the two neighbours nearest to it, judged by the longer of its two links, so chain lengths stay
balanced. Band order alone put spare flip-flops at band turns and chain ends, with links of up to 1,804 um
at the top. The spine's south and north tile rows lie 540 to 573 um from the nearest register, so no chain
can pass their clusters closely, and a first limit of 150 um on every spare link could not be met there. The
spare script therefore requires every spare flip-flop to be linked in and out, through repair buffers and
inverter pairs, by no link longer than the longest that the stitch makes between two of the block's own
registers.

The names are ``spare_<column>_<row>_<kind>``, with the tile's column and row counted from 0 at the
south-west tile and the kinds ``flop``, ``buf``, ``diode``, ``inv0``, ``inv1``, ``nand2``, ``nor2``,
``o21ai``, ``a21oi``, ``a22oi``, ``xnor2`` or ``dly``, ``tielo0``, ``tielo1`` and ``tiehi``. The tie nets are
``spare_<column>_<row>_low0``, ``_low1`` and ``_high``. The hand-off names the spares by the prefix
``spare_``.

The spare script reads the placed and the final DEF of each level and fails on any of the following.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - item
     - limit
   * - cells by master
     - the counts of section Kinds and counts, and 14 ``spare_*`` cells a cluster (1,526 in the partition,
       2,352 in the spine)
   * - masters and places
     - unchanged since the placement stage, for every spare
   * - distance
     - at most 124 um for every placed cell outside the exempt regions
   * - tie nets
     - at most 8 loads each
   * - scan links
     - every spare flip-flop linked in and out, by no link longer than the longest between two of the
       block's own registers
   * - config parsers (spine)
     - the remapped 1.1 change once, within 124 um of the box of ``u_config_parser_*`` and
       ``u_config_tables``

A metal-only change gives the script its list of used spare pins with ``--used`` (a CSV file with the
columns ``instance``, ``master``, ``pin`` and ``net``). It has one row for each spare pin that the change
moved off its tie or connected, outputs included. Each listed pin must be on exactly its listed net. Every
other pin is checked as above, so a spare pin that the change took into use without listing it fails, and so
does a row that names no spare. A tie may drive the spare pins listed onto its net, and other pins only if
the tie is listed itself, with 8 loads at most. With a list, the ``Q`` of a spare flip-flop that is not
listed must reach scan inputs alone. The script then reports the spares used and left of each kind, and in
the spine whether the clusters near the config parsers still hold the remapped 1.1 change without the used
ones. The same list passed to the spare list view adds the columns ``used`` and ``used_pins`` (each used pin
with its net), and passed to the spare picture as ``SPARE_IMAGE_USED`` rings the used spares in red.

Cost
~~~~

The figures come from the Liberty files (area, and leakage and clock pin energy at the typical corner), from
the sign-off record of run 031 (cell area, timed endpoints and power), and from run 023 (utilization, and
the registers of section Size).

=================================== ======================== ========================
figure                              partition                spine
=================================== ======================== ========================
cells, of which spare gates and     1,526 (1,090)            2,352 (1,680)
flip-flops
cell area                           19,080 um\ :sup:`2`      29,409 um\ :sup:`2`
                                    (+2.4% of 808,892)       (+9.2% of 319,656)
utilization, cells and macros over  63.2% to 64.4%           82.4% to 82.7%
the core
leakage                             0.23 uW                  0.36 uW
clock power of the spare            0.38 mW (0.55% of 69.4   0.59 mW, 2.11 mW for the
flip-flops                          mW)                      subsystem (0.67% of 314.6)
clock sinks (registers of section   +109 to 6,264            +168 to 2,772
Size)
=================================== ======================== ========================

A cluster takes 174.14 um\ :sup:`2` and leaks 2.05 nW with the ``xnor2``, and 175.96 um\ :sup:`2` and 2.25
nW with the delay cell. Each spare flip-flop draws 2.9 uW in its clock pin's internal energy (0.021 pJ a
cycle with ``D`` and ``Q`` low) and 0.6 uW in its pin's 2.9 fF at 137.5 MHz. The tree's extra buffers come on
top, and the power check gives the whole figure. The partition's cells fill 58.8% of its rows, 60.2% with the
spares.

Sign-off and project checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~

No check that passes may fail because of the spares. Each check sees them as follows.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - check
     - spares
   * - equivalence, ``rtl``
     - In functional mode, where ``scan_en`` is held at 0, a spare flip-flop's ``Q`` reaches only the next
       register's scan input, so it is not observable, and the combinational spares reach nothing. No
       setting is needed.
   * - gate simulation
     - The same holds with ``scan_en`` at 0. The flip-flops start at random and clear at reset.
   * - structure, electrical
     - Open outputs carry no net. Every input is tied, and a tie drives at most 7 pins, 8 after a change.
   * - LVS, DRC
     - Kit cells in legal places, with open outputs as on every register's ``Q_N``.
   * - antenna
     - The tie nets stay inside their cluster, under 30 um, and reach the tie's diffusion.
   * - density
     - The deck's density rules are not run (``[decks]`` sets none). A cluster replaces 181 um\ :sup:`2`
       of fill, 0.5% of a 200 um window.
   * - floorplan and scan, scan shift
     - The flip-flops are stitched by the same code, so every register is in a chain, lengths differ by at
       most one, and the stitching record names them. Shift resets nothing, as for any register. No cluster
       enters a bank's keep-out, the strip east of a bank or the tie strip.
   * - four-state reset, coverage, mutants
     - These read the RTL, which has no spares.
   * - timing, clocks, budgets, flat timing
     - The spare flip-flops add sinks to both trees and scan links to the chains. Run them again on the new
       layout.
   * - capture timing
     - The capture-pulse figures of section Reset pulses and selects (largest clear-tree slew and pulse
       shortening) come from a build without spares. The spares add 109 clear sinks to each partition and
       168 to the spine, so the project's capture timing measures them again on the first build with spares,
       and that section takes the new figures.
   * - frozen
     - Not set for a release. A metal-only change sets it as in Using the spares.
   * - record
     - Cell area moves more than 2% at both levels (2.4% and 9.2%), and the top's timed endpoints by at
       least 4.8% (the four checked pins of each spare flip-flop, on 13,937). Power moves under 1% (0.55% and
       0.67%). The first sign-off run with spares must therefore be recorded (``--record``, as ``make
       signoff`` does).

Using the spares
~~~~~~~~~~~~~~~~

A metal-only change starts from the released final database of the level that it changes. Map the new logic
onto the spare kinds as in the table above, and take each spare from a cluster within 124 um of the logic
that it joins. Move each used input from its tie to the change's net and connect the outputs. A new register
is a spare flip-flop whose scan link stays, wired as follows.

- A register on the level's clear net rewires only ``D``, ``Q`` and ``Q_N``.
- A register with no reset also moves ``RESET_B`` to a high tie.
- A register with a set takes inverters on ``D`` and ``Q``, both of its cluster's inverters, and keeps its
  ``RESET_B`` on the clear net. Its scan link stays on ``Q``.
- A register on another reset moves ``RESET_B`` to that reset's net, for example the ``rst_n`` OR
  ``scan_en`` of a stage of ``u_reset_sync``.

The ``Q_N`` of a register, spare or existing, may feed new logic. It is 1 after reset, and the scan link
stays on ``Q``.

A path that loses logic may need delay for hold at the fast corner. Take a delay cell from a cluster with an
odd column and row sum, or the buffer and inverters of any cluster. The nearest delay cell can lie beyond the
bound, up to 227 um away in the partition and 215 um in the spine, and a wire to it is timed as below.

Each new wire longer than the antenna length of the gate that it reaches needs a diode. For a wire into a
spare input (149 um for ``buf_2``, 76 um for the delay cell), move the cluster's diode from its tie to that
net. For a wire that ends at an existing gate, whose antenna length is 140 times its gate area over 0.20 um
(126 um for a ``buf_1`` input), take the diode of the cluster nearest that gate, because the driver's end
already has the spare's own output diffusion.

Destroy the wires of every net whose pins changed, route them incrementally and then in detail on Metal2 to
Metal5, all without placing, moving, resizing or removing a cell, and without touching the fill. Then run
``check_antennas`` with no margin. The change fails if it lists any net. The router may reroute neighbouring
nets, and those are checked in the same way. Time the changed level at the slow corner with maximum RC, and
at the fast corner for hold, before the change is committed.

Sign-off then takes ``[frozen]`` with the released database as its start, ``keep = ["base_layers",
"clock_tree", "ports", "pins", "pin_order", "outline"]`` and ``layers = ["TopVia1", "TopMetal1", "TopVia2",
"TopMetal2"]``. The same cells then stand in the same places with the same fill, the clock tree is the
released one, and only Metal1 to Metal5 and Via1 to Via4 may change. The router lays no Metal1 wire, but the
trial change showed it placing new Via1 cuts at pins whose access point it moved, and a Via1's lower
enclosure lies on Metal1, so a metal-only change here also needs the Metal1 mask (run 037). The run record of
a change names the layers that changed.

A change of the partition is a change of all four instances, and its abstract stays the same while its pins
do.

Release 1.2.1: clearing the partitions' flags
---------------------------------------------

In release 1.2.1 a valid clear packet also clears the partitions' flags (status bits 9 to 11) of all four
beams, by the rules of the Channelizer interface document, sections Configuration packets and Status word.
The spine marks the first status word launched after the clear with bit 12 of the sub-band bus, and each
partition clears its flags in the cycle in which it sends that word. No port, pin or outline changes. The
RTL patch (``eco/clear_flags/rtl.patch``) is made from the spares of the release 1.2 layouts of both
levels, in the metal layers alone, as section Using the spares describes.

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - level
     - register
     - next state
   * - spine
     - ``u_config_tables.clear_mark`` (new)
     - set by a valid clear, cleared by the next status launch unless a clear completes in it
   * - spine
     - ``u_config_tables.status_launch_word[12]`` and ``status_word[12]`` (new)
     - ``clear_mark``, then ``status_launch_word[12]``, as the word's other bits
   * - spine
     - ``u_crossbar.cross_data[o][12]``, one for each output
     - ``status_word[12]`` in the status slot, as bits 11:0
   * - partition
     - ``u_egress.status_held[12]`` (new)
     - bit 12 of the pin register, loaded with bits 11:0
   * - partition
     - ``u_ingress.underrun_flag``, ``overrun_flag`` and ``control_overflow_flag``
     - cleared when a marked word is sent, unless the flag's event falls in the same cycle

Bits 11:0 of ``status_launch_word`` and ``status_word`` load at every edge, with no enable, on the ungated
clock, and the netlist holds them as plain flip-flops with a reset. Bit 12 of each does the same, so the
spare flip-flops, whose ``CLK`` is on the ``clk`` net, need no enable logic to stand for them.

The logic below is an estimate, made by mapping the patch by hand onto the release 1.2 netlists and reusing
the nets that they hold next to these registers. The ECO run's own figures replace it. In the spine
``clear_mark`` takes one ``o21ai`` on its own ``Q_N``, the status launch and the existing NOR of the four
parsers' clear outputs. The next two registers are wired in line with no gate. Each output's bit 12 takes
an ``a21oi`` that adds the status term to its existing select tree, and an inverter. In the partition
``status_held[12]`` takes an ``a22oi`` and an inverter on the load selects of bits 11:0. A ``nand2`` of the
status send and ``status_held[12]`` with an inverter gives the clear, and each flag takes a ``nor2`` of its
own ``Q_N`` and the clear into the ``nand2b`` that it already has.

========== ============= =========================================== ========================================
level      flip-flops    gates                                       clusters within 124 um of the logic's
                                                                     box
========== ============= =========================================== ========================================
spine      3             9 (1 o21ai, 4 a21oi, 4 inv)                 12, in x 2,699 to 2,926 um and y 877 to
                                                                     1,002 um
partition  1             7 (1 a22oi, 1 nand2, 3 nor2, 2 inv)         4, in x 1,177 to 1,227 um and y 593 to
                                                                     700 um
========== ============= =========================================== ========================================

A cluster holds one flip-flop, so the spine's registers come from three clusters, and the partition's
``nor2`` take three of its four. The counts above are measured to the bounding box of the changed logic,
and a cluster in reach of the box can still be too far from a pin that it joins. The spares are therefore
assigned net by net. Each new net takes its spares from the clusters nearest to the pins that it joins,
nearest first, and each of its new wires is checked against the limits of section Reach, the 156 um of the
delay budget and the antenna length of the gate that it reaches. A wire longer than that antenna length
takes a diode as section Using the spares describes. Every new net is then timed at the slow corner with
maximum RC. The partition's clear net needs this most, because it runs from its inverter to three ``nor2``
in three clusters. If its timing falls short, it is driven from a ``buf_2`` instead.

The new registers are on each level's clear net and keep their scan links. Two spine links run from one
spare flip-flop straight to another in a different cluster, so time them for hold at the fast corner and
add a delay cell or a ``buf_2`` where they fall short.

Sign-off holds TopVia1 and the layers above at both levels. Metal1 is never held, because a Via1 cut that
the router adds at a moved pin access point changes the Metal1 mask (section Using the spares). Try the
change first with Metal5 and Via4 held as well, because Metal5 carries the partition's grid. The trial on
the release 1.2 layouts (run 037) changed Metal1 to Metal4 and Via1 to Via3, with its wires on Metal2 to
Metal4 and Metal1 only in the Via1 enclosures. Release Metal5 and Via4 only if the router can't finish, and
let the run record name the layers that changed.

The change is verified as follows.

- The reference model and the testbench take the new rules. A new testbench run, ``flags``, holds a part
  for each rule and for each finding of the change's review that asks for a case, as the table below lists.
  The ``clear`` run keeps its cases, and its expected words change where a partition flag is now reported
  once after a clear.
- Two more cases, ``flags_old_partitions`` and ``flags_old_spine``, run the testbench on a top built with
  one level's RTL from release 1.2, a release 1.2.1 spine with release 1.2 partitions and the reverse, with
  the model set to match (``make eco-clear_flags-mixed``). On both, the partitions' flags stay set through
  every clear. The generator checks that a release 1.2.1 part would show fewer flags in the same words, and
  each case fails on the release 1.2.1 top.
- The model's own check runs the controller's confirmation procedure of the interface document (section
  Configuration packets) on its status words. It finds the marked word by the rule of ``c + 15`` for a check
  word in each cycle from ``F - 8`` to ``F - 3``, finds bits 6 to 8 of that word zero when no switch event
  follows the clear, repeats the clear once when one does, ends after one clear on a partition that keeps
  overrunning, and tells both mixed parts by the deliberate underrun.
- The unit benches of ``ingress`` and ``egress`` cover a clear with and without an event in the same cycle
  on each flag, and show no mark at the egress. The switch benches cover the mark of ``config_tables`` for
  a clear before, in and after a launch cycle.
- Coverage and mutants run on the patched RTL at both levels. Every mutant of the mark and of the
  partitions' clear must be killed, at the top or in the unit benches. Three terms can't be reached in the
  system. The underrun and overrun flags' events in their clearing cycle need the event in a control slot,
  because a status word is sent only there. An underrun is raised only in a sample slot, and at 8
  multipliers so is an overrun, because the buffer never holds two samples at the start of a control slot.
  ``clear_mark``'s term for a clear in a launch cycle needs a clear in an even cycle, which never happens at
  8 multipliers. The unit benches drive these inputs directly and kill their mutants. A mutant of these
  terms that survives the top bench is named in the run record with this reason.
- ``signoff/beam_port_clear_flags.toml`` and ``signoff/channelizer_clear_flags.toml`` run every check on the
  changed layouts, the top's with the changed partition. Each takes ``[frozen]`` with the released final DEF
  as its start, ``keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]`` and the
  held layers above. Equivalence and the ``rtl`` check take the patched RTL, with each used spare
  flip-flop matched to the register that it stands for.
- The change then runs through the project steps of ``make signoff`` on the changed layouts of both
  levels. These are flat timing, the partition budgets, the clock levels and capture timing, each with
  both cell Liberty revisions, then scan shift, the four-state reset check on the patched RTL, the top's
  supply entries and the spare script. The partition's new wires lie in its feedthrough band (568.45 to
  698.69 um), 36 to 86 um from the east edge of its core, where the router may move the east pair's feedthroughs that
  carry the west pair's sub-band buses, so flat timing decides for those nets. The spare script takes the
  change's list of used spares and checks every other spare as before. For the rule of the config parsers
  it counts only spares whose inputs are still tied.
- The goals are 0 cells added, removed, resized and moved at both levels, and a bound on the nets rerouted
  at each level. The bound is the ECO's own count of nets whose pins change, diodes and delay cells
  included, plus an allowance of as many again for neighbour nets that the router moves. Run 037 moved no
  neighbour net (its 4 rerouted nets at each level all had pins that changed), so it gives no figure for
  the allowance. By the estimate above the ECO's count is about 35 in the spine (10 new nets, 13 existing
  ones that the change taps or whose loads it moves, and up to 12 tie nets) and about 26 in the partition
  (10, 8 and up to 8). The configurations take the bound from the ECO run's count, and the run record lists
  every neighbour net that the router moved, each checked for antennas and timed as the changed nets are.

At 8 multipliers ``F + 6`` is a sample slot, in which a partition can raise an underrun or an overrun, and
``F + 7`` a control slot, in which it can raise only a control overflow. A control slot never starts with
a full buffer and a sample slot never with a full queue, so no flag can be raised in both cycles.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - run and part
     - what it shows
   * - ``flags``, flags on every beam
     - underrun, overrun and control overflow on every beam, with the switch's truncation, all reported in the
       marked word, and each shown again only after a new event
   * - ``flags``, events on the way
     - events from the clear to ``F + 6``, among them an overrun between the last word before the clear and
       the marked word's arrival, all appear in the marked word
   * - ``flags``, events in ``F + 6`` and ``F + 7``
     - an underrun and an overrun in ``F + 6`` appear in the marked word and are cleared, and a control
       overflow in ``F + 7``, also on the beam of that underrun, stands and appears in the next word
   * - ``flags``, check word from ``F - 8`` to ``F - 3``
     - the check word presented in each of these cycles, one frame each, so that the clear completes in
       ``F - 2``, ``F``, ``F``, ``F + 2``, ``F + 2`` and ``F + 4``, and an underrun on another beam shows
       that the marked word reaches the egress port in ``F + 9`` for the first three and ``F + 521`` for the
       last three, the first egress status word at or after ``c + 15``
   * - ``flags``, consecutive clears
     - marked words in four consecutive frames, and second clears that complete in ``F + 4`` and ``F + 6`` of
       the word that the first one marked, so that the partitions clear in ``F + 7`` and again one frame
       later (an overrun in ``F + 300`` shows in the second marked word only)
   * - ``flags``, persistent overrun
     - a beam that overruns in every sample slot across two clears shows its overrun in the word after each
       marked word, from events of ``F + 7`` on, while bits 6 to 8 of each marked word are zero
   * - ``flags``, a clear's own words
     - three clears on consecutive cycles that fill the forwarding queue, which drops the header of a fourth
   * - ``flags``, reset after a clear
     - resets asserted in cycles ``t + 1``, ``L``, ``F + 3`` and ``F + 6`` of a clear that completes in
       ``t = F - 2``, each followed by an overrun that status words 0 and 1 of the next run show, a reset
       while a mark waits for its launch and one while the marked word is in the partition, and a clear sent
       during a reset (the ``clear`` run holds a clear that is open when reset asserts)
   * - ``flags``, negative samples
     - negative straight-through sub-band samples, with bit 12 set, reach every partition while partition
       flags are set and no clear is sent, and the flags show in two unmarked words and in the marked word
       after them
   * - ``flags_old_partitions`` and ``flags_old_spine``
     - on each mixed part, flags on every beam, a deliberate underrun, and clears in consecutive frames, with
       every partition flag kept in status words 0 to 3

Budgets at the partition boundary
---------------------------------

The bus ports of the partition are registered at the pin, and so is ``rst_n``, so the reset tree of the
partition has a whole cycle. The feedthroughs are buffers only. The cycle is 7.2727 ns. The setup
uncertainty of 0.22 ns is taken off once, which leaves 7.0527 ns for a path that crosses the boundary. The
partition takes the following shares of it, and the top keeps the rest.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - path
     - partition
     - port delay in the partition constraints
   * - input pin to first register
     - 1.0 ns
     - input delay 7.0527 - 1.0 = 6.0527 ns
   * - last register to output pin
     - 1.0 ns
     - output delay 7.0527 - 1.0 = 6.0527 ns
   * - feedthrough, pin to pin
     - 2.5 ns
     - 7.0527 - 2.5 = 4.5527 ns in total, split as below

A feedthrough path joins a west instance to the spine. The end that faces the west instance carries the
1.0 ns share of that instance, and the end that faces the spine carries the 3.5527 ns of the top. So
``thru_beam_out_west`` and ``thru_subband_out_west`` have an input delay of 1.0 ns, ``thru_beam_out_east``
and ``thru_subband_out_east`` an output delay of 3.5527 ns, ``thru_beam_in_east`` and
``thru_subband_in_east`` an input delay of 3.5527 ns, and ``thru_beam_in_west`` and
``thru_subband_in_west`` an output delay of 1.0 ns. The one-pitch jog between the two instances is part of
the share of the top.

The timer applies 5% late and early derates to the cell and net delays at both levels, so each share is met
by derated delays, and the port delays are not reduced again. A 1.0 ns share allows about 0.95 ns of nominal
delay, including the setup or clock-to-output time of the register, and the 2.5 ns share about 2.38 ns. The
derates also separate the late and early clock arrival of a register by about a tenth of the clock path
below the point where launch and capture part. The level that owns that part of the clock path pays the
spread from its share.

The port delays count from the mean clock arrival at the registers of the partition, not from its clock pin.
Before the clock tree is built they apply to the ideal clock. Afterwards they refer to the register closest
to the mean arrival at each corner, where the mean is taken midway between the early and late arrivals. The
top balances the mean register arrival of the partition against its own registers through the insertion
delay in the partition timing view, so the two levels meet at that mean, and each share stays independent of
the insertion delay of the partition. A port register that is clocked away from the mean loses the
difference from its share, and sign-off limits that skew.

The clock pin has a budget of its own. The top must deliver an edge of at most 0.25 ns at ``clk``, which the
partition's constraints state as a transition limit, and must place the pin's arrival so that the
partition's mean register insertion lies within 0.15 ns of the spine's. The partition's tree is timed from a
``sg13g2_buf_2`` driver, and its worst slack and the 31 ps between its gated and free registers stay the same
for any edge from 0.02 ns to 0.4 ns (run 020), so the budget costs the partition nothing. The budget check
holds the top to both in every placed context.

These are setup budgets for the ``func`` mode. The minimum port delays are zero, so each level meets hold
on its own against a neighbour of zero delay, and flat timing checks hold across the boundary at the fast
corner with 50 ps of uncertainty. A project script checks the partition budgets in each of the four
placed contexts. A timing model of the partition is used while the top is planned, but flat timing with the
extracted parasitics of both levels decides.

Verification
------------

The reference model implements the Channelizer interface document bit for bit. It covers the timebase, the
ingress buffer and queue, both transforms, the switch with its tables and guards, configuration packets and
status words. It checks the 18-bit range of the core on each vector and the error bound of section Signal
processing on straight-through signals without saturation.

The self-checking top-level testbench is written from the interface document, independently of the RTL.
Each run plays a stimulus from tests/cases/, generated with the reference model, and compares each egress
word with the words that the model expects. The bus latencies and the SRAM collision rule are asserted in all runs.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - run
     - what it shows
   * - workload
     - sustained full-rate input on all four beams, at least 500 samples per 1,000 clocks on each beam at 8
       multipliers, and the activity for power
   * - straight
     - straight-through reconstruction of impulses, tones, steps and noise on both source phases, and the
       latency of 384 slots
   * - groups
     - even and odd shifts, band-edge, shifted-edge and overlapping groups, and a permuted schedule
   * - fullscale
     - full-scale tones through odd-shift groups, sub-band saturation and negation, with the assertion that
       no sub-band sample is -32768
   * - packets
     - good, bad, truncated and rejected packets, entries that are not permutations, packets on several beams
       at once, control overflow, underrun and overrun
   * - commit
     - commits just before, on and just after a read-side frame start, and a table packet rejected while a
       commit is pending
   * - phases
     - sources on both phases relative to the reset release, a first sample in cycle 0, and words during
       reset ignored
   * - reset
     - a reset in mid-traffic against the model restarted from zero, a clean first status word, a one-cycle
       reset pulse and samples in the first cycle after reset

A separate elaboration at ``MULTIPLIERS`` = 4 checks that the slot count per 1,000 clocks equals the stated
rate.

Sign-off is the ``signoff`` command, run on ``signoff/beam_port.toml`` and then on
``signoff/channelizer.toml``. It checks the testbench on RTL and netlists, coverage and mutants,
equivalence, setup and hold in both modes at the slow and fast corners, port budgets, electrical limits, the
layout, the power grid, static IR drop, DRC and LVS. CI runs the lock, design and bench checks, the early
checks of each level and the flow through global placement. ``make signoff`` rebuilds both levels from a
clean checkout and runs the command and the scripts below.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - script
     - checks
   * - scan shift simulation
     - a pattern through each chain of both levels, with the assertions of the SRAM models on
   * - four-state simulation
     - no control output and no egress word is unknown after reset
   * - flat timing
     - setup and hold across both levels with the extracted parasitics of both levels
   * - partition budgets
     - the port budgets above in each of the four placed contexts
   * - floorplan and scan
     - utilization, keep-outs, pin sides and order, macro orientation, chains, routing layers, channel
       widths, the tie strip and its cells

The results of each run are recorded in runs/.
