Channelizer integration
=======================

The channelizer is delivered as one hard block, ``channelizer``, that serves the four antenna beams of the
payload processor. It takes four 12-bit real IF beams, splits them into 32 sub-bands, routes groups of
sub-bands between beams as configured, and returns four rebuilt beams. All of its signal pins lie on the east
edge, which abuts the converter-interface block. It runs on one clock at 137.5 MHz and has one
asynchronous reset.

The behaviour at the ports is specified in the Channelizer interface document, and the design, floorplan and
clocking in the Channelizer design document.

Instantiation
-------------

The top has no parameters. Connect it as follows, with beam b in bit b of the valid and control vectors
and in bits 12b+11 to 12b of the data vectors.

.. code-block:: systemverilog

   channelizer u_channelizer (
     .clk             (clk),
     .rst_n           (rst_n),
     .ingress_valid   (ingress_valid),
     .ingress_control (ingress_control),
     .ingress_data    (ingress_data),
     .egress_valid    (egress_valid),
     .egress_control  (egress_control),
     .egress_data     (egress_data),
     .scan_en         (scan_en),
     .test_mode       (test_mode),
     .scan_in         (scan_in),
     .scan_out        (scan_out)
   );

The widths and directions are in the Channelizer interface document, section Top ``channelizer``. In
functional use, tie ``scan_en`` and ``test_mode`` low.

Clock and reset
---------------

``clk`` runs at 137.5 MHz in functional mode and at 25 MHz in scan shift. The block has one clock domain and
builds its own balanced tree from the clock pin. The insertion delay for each corner is in the Liberty view.

``rst_n`` is asynchronous and active low. You can assert it at any time, but the clock must run while it is
low, because the reset reaches the registers through clocked stages. Hold ``rst_n`` low for at least two
rising edges of ``clk``. The egress outputs are defined only after that.

The release is synchronized inside the block. If the synchronizer first samples ``rst_n`` high at edge n,
all registers first load normally at edge n + 3, and the cycle that ends at edge n + 3 is cycle 0. A word that
your source presents in cycle 0 is the first one accepted, and words presented during reset are ignored.
Because ``rst_n`` is asynchronous, n is uncertain by one edge, so your source must not rely on the exact
cycle. The Channelizer interface document, section Clock, reset and timebase, gives the full rule.

After each reset the block behaves as if started from zero state, whatever the SRAMs held. The routing is
straight through, the configuration number is 0 and the error flags are clear. Each egress stream carries
zero samples for the first 384 sample slots (768 clocks), and then the rebuilt beam.

Ingress sources
---------------

Your source may present a word on any beam in any cycle, without regard to the internal timebase. It must
keep these two limits:

- On average, no more than one sample every second clock, which is the sample-slot rate of the block.
- No more than one control word in any two consecutive cycles, whether or not samples are sent as well.

A source that is clocked by ``clk`` and sends one sample every second cycle meets the first limit at either
phase. A sample that arrives while the elastic buffer is full is dropped and sets the overrun flag. Once the
first sample after reset has arrived, a sample slot that finds no sample carries zero and sets the underrun
flag. A control word that finds the forwarding queue full is dropped and sets the control-overflow flag.
These flags are reported per beam in the status word.

Configuration
-------------

The schedule and routing tables are loaded with configuration packets, which are sequences of ingress
control words (``valid`` and ``control`` both high) on any beam. A header word has bit 11 set and the opcode
in bits 10:8. The last word of each packet is a check word, whose bits 10:0 are the inverted XOR of bits
10:0 of the earlier words. The packet formats are defined in the Channelizer interface document, section
Configuration packets. The examples below follow them.

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - packet
     - words
   * - schedule entry for position 5, output o from bank o
     - ``0x905``, ``0x0E4``, ``0x61E``
   * - routing group 0 of output 1, destinations 0 to 31 from source 0
     - ``0xA08``, ``0x01F``, ``0x000``, ``0x5E8``
   * - commit
     - ``0xB00``, ``0x4FF``

To change the configuration:

1. Send one table packet for each schedule entry or routing group that changes. Each complete, valid packet
   writes one entry of the shadow tables.
2. Send a commit packet. The shadow tables become active at the next frame boundary of the read side, and
   the configuration number increments by one (modulo 64).
3. Watch the status words on any egress stream until bits 5:0 show the new configuration number. The status
   word of the first frame that uses the new tables carries it.
4. Only then send further table packets. A packet that completes while a commit is pending is rejected and
   sets the commit-pending flag.

A status word is the one egress control word of each frame (one frame is 512 clocks). Bits 6 to 8 flag bad,
truncated and rejected packets on any beam. The flags are sticky until reset, so your controller must
compare them with their previous values to notice a new error. Packets that complete on several beams in the
same cycle are applied in beam order, so one controller should own the configuration.

East-edge abutment
------------------

The converter-interface block abuts the east edge of the subsystem, and all signal pins, ``clk`` included,
lie on that edge. The pin positions are given in the LEF view.

The port budgets in functional mode are given against the mean clock arrival at the port registers of the
subsystem. Balance the clock of your launching and capturing registers to that arrival, which the Liberty
view gives for each corner.

============================================ ====================================================
ports                                        budget in ``func``
============================================ ====================================================
``ingress_valid``, ``ingress_control``,      3.3 ns from the clock edge to the pin for your side
``ingress_data``
``egress_valid``, ``egress_control``,        2.9 ns from the pin to your capturing register,
``egress_data``                              including its setup
all inputs                                   hold closed for zero outside delay
all outputs                                  hold closed for zero outside delay
``scan_in``, ``scan_out``                    10 ns each way in ``shift``
============================================ ====================================================

The subsystem is timed with ``sg13g2_buf_2`` driving each input and 10 fF on each output. The top uses
Metal1 to Metal5 for signals and TopMetal1 and TopMetal2 for power, so the LEF view blocks all layers up to
TopMetal2 over the block apart from the pins. Connect the chip supply to both ends of each TopMetal2 strap
at the boundary of the block. The static IR drop budget of 3% per rail assumes ideal sources at those
points, so the drop of the chip grid up to them is outside it.

Hand-off views
--------------

``make handoff`` builds the views from the routed databases of both levels and writes them to
``build/handoff/``. The README states whether those databases are signed off.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - view
     - files
     - contents
   * - GDS
     - ``channelizer.gds``
     - assembled layout with the partitions and SRAMs merged
   * - LEF
     - ``channelizer.lef``
     - abstract with the east-edge pins and the supply straps
   * - Liberty
     - ``channelizer_slow_1p08V_125C.lib``, ``channelizer_typ_1p20V_25C.lib``,
       ``channelizer_fast_1p32V_m40C.lib``
     - timing model for each corner
   * - netlist
     - ``channelizer.v``, ``beam_port.v``
     - final netlists of the top and of the partition
   * - SPEF
     - ``channelizer_CORNER.spef``, ``beam_port_CORNER.spef``
     - parasitics for the same three corners, maximum RC at slow and minimum RC at fast
   * - SDC
     - ``channelizer_func.sdc``, ``channelizer_shift.sdc``
     - constraints for each mode

For flat timing of the chip, read both netlists, link ``channelizer`` as the top of the block, and read the
partition SPEF once for each of the four instances with its instance path.

Test modes
----------

The block is full scan, with eight chains from ``scan_in[i]`` to ``scan_out[i]``.

======= ========= =========== ============= =========================================================
mode    clock     ``scan_en`` ``test_mode`` behaviour
======= ========= =========== ============= =========================================================
func    137.5 MHz 0           0             normal operation
shift   25 MHz    1           1             chains shift, resets held inactive, SRAMs disabled
capture tester    0           1             functional capture, resets follow ``rst_n`` directly
======= ========= =========== ============= =========================================================

In capture, the reset synchronizer and the reset registers of the partitions are bypassed, so a pattern bit
in a reset register cannot clear the other flip-flops. The SRAMs are not covered by scan, and their BIST
inputs are tied off. The chain lengths are recorded with the scan insertion run in runs/.
