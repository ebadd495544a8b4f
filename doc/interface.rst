Channelizer interface
=====================

This document specifies what is seen at the ports of the channelizer subsystem and of its beam-port
partition, cycle by cycle where it matters. It is complete enough to build a testbench and a reference
model from. Sizes assume the planned core of 8 multipliers unless a rule names ``MULTIPLIERS``.

Clock, reset and timebase
-------------------------

Every register runs on ``clk`` (137.5 MHz, 7.2727 ns) and takes its reset from one release edge. The
top synchronizes ``rst_n`` in ``u_reset_sync`` (two stages, asynchronous assertion). The synchronized reset
drives the four partitions' ``rst_n`` pins and one matching register in the spine. Each partition registers
its ``rst_n`` pin once more, so every register of both levels leaves reset on the same edge.

Cycles are counted from that release. If ``rst_n`` is first sampled high by the synchronizer at edge
``n``, the registers of both levels first load normally at edge ``n + 3``. Cycle 0 is the clock period
that ends at edge ``n + 3``, and cycle ``c`` the period that ends at edge ``n + 3 + c``. A register
"holds a value in cycle ``c + 1``" when it loaded it at the edge that ends cycle ``c``. A word that a
source presents during cycle 0 is the first that any port accepts. Words presented during reset are
ignored.

Each unit that needs the timebase holds its own slot generator. The generator is a 4-bit phase ``p``
that is 0 in cycle 0 and adds ``MULTIPLIERS`` in every cycle. Cycle ``c`` is a *sample slot* when
``p + MULTIPLIERS`` reaches 16 in that cycle (the phase wraps). Every cycle that is not a sample slot is
a *control slot*. At 8 multipliers the sample slots are the odd cycles and the control slots the even
ones. At 4 multipliers every fourth cycle (3, 7, 11, ...) is a sample slot.

Sample slots are numbered from 0. Slot ``S`` belongs to block ``B = S / 32`` at position
``S mod 32``, and block ``B`` to frame ``B / 8``. At 8 multipliers a block is 64 cycles and a frame 512.
Every unit counts slots, never cycles.

Beam streams
------------

A beam stream has 14 bits: ``valid``, ``control`` and 12 data bits. Data is two's complement.

========== ========= ===================================
valid      control   meaning
========== ========= ===================================
0          x         idle
1          0         sample
1          1         control word
========== ========= ===================================

Ingress
~~~~~~~

The source may present a word in any cycle. A source that presents sample ``n`` in cycle
``floor((16 n + k) / MULTIPLIERS)``, for one fixed integer ``k``, never overruns or underruns. Other timing
is allowed, and the buffer rules below decide which samples are dropped and which slots carry zero. The
source must present at most one control word in any two consecutive cycles, with or without samples.

A sample is written into an elastic buffer in the cycle after it is registered at the partition's pin,
and it can be read one cycle after that. Each sample slot takes one sample from the buffer. A slot that
finds the buffer empty carries zero. Before the first sample since reset has been read, such a slot is not
counted. After it, the slot counts as an *underrun* and sets the sticky underrun flag. A sample that finds
the buffer full is dropped and sets the sticky overrun flag.

At 4 and 8 multipliers the buffer has 2 entries. At 5, 6 and 7 multipliers the slots are unevenly spaced,
so a source at the exact rate can find a slot one cycle early. At these counts the buffer has 3 entries,
and the first sample slot after the first sample becomes readable is skipped: it carries zero, is not
counted, and takes nothing from the buffer. This keeps one sample in reserve and adds one slot of latency.

A control word enters a forwarding queue of 4 entries. The queue sends its oldest word upstream in each
control slot of the partition. A control word that finds the queue full is dropped and sets the sticky
control-overflow flag.

Ingress timing, for a word presented at the subsystem's ingress port in cycle ``c``:

- ``u_ingress_station`` holds it in cycle ``c + 1`` and the partition's beam input register in cycle ``c + 2``
  (the beam ingress bus has a latency of 1);
- a sample can be taken by a sample slot in cycle ``c + 3`` or later;
- a control word can be sent upstream in a control slot in cycle ``c + 3`` or later.

Egress
~~~~~~

The egress stream carries one sample in every sample slot from slot 0 on. It carries the frame's status
word in the first control slot after the cycle in which the status word is in the partition's sub-band
input register, and nothing in the other control slots. A word sent in the slot of cycle ``c`` is in the partition's output register in
cycle ``c + 1`` and at the subsystem's egress port, after ``u_egress_station``, in cycle ``c + 2``.

Sub-band streams
----------------

A sub-band stream has 19 bits: ``valid``, ``control``, ``frame`` and 16 data bits. Samples travel in
sample slots and control words in control slots. ``frame`` is 1 on the first sample of a frame and 0 elsewhere.
Frames count sub-band blocks, not slot blocks: ``frame`` marks sub-band 0 of analysis block ``m`` with
``m`` a multiple of 8, which travels upstream in slot block ``m + 3`` and downstream in slot block
``m + 5``.

Upstream, from each partition to the switch, the stream carries sub-band samples and the forwarded ingress
control words. In slots 0 to 95 after a reset the upstream stream carries zero samples. A forwarded control
word is in data bits 11:0, and bits 15:12 are zero. Downstream, from the switch to each partition, it
carries switched sub-band samples and one status word per frame.

Signal processing
-----------------

Each partition splits its beam with an extended lapped transform (ELT) of ``M = 32`` sub-bands and overlap
factor ``K = 2`` (basis length 128), and rebuilds its output beam with the synthesis transform. All
arithmetic is integer. ``rnd(x, n)`` is ``(x + 2**(n-1)) >> n`` with an arithmetic shift (round half up).
``sat(x, lo, hi)`` clamps.

Window
~~~~~~

The window is ``h[t] = 1/(2*sqrt(2)) - cos((t + 0.5) * pi / 64) / 2`` for ``t = 0 .. 127``, quantized to
``hq[t] = round(h[t] * 32768)`` (16-bit signed, round half away from zero).

Analysis
~~~~~~~~

Input block ``m`` is ``x_m[p] = x[32 m + p]``, where ``x[S]`` is the sample taken in slot ``S``. Blocks
before reset are zero. For ``r = 0 .. 15`` let ``p0 = 15 - r`` and ``p1 = 16 + r``. The folded vector
``v`` of block ``m`` is::

    v[r]      = rnd( hq[96+p0]*x_m[p0]   + hq[96+p1]*x_m[p1]
                   - hq[32+p0]*x_m-2[p0] - hq[32+p1]*x_m-2[p1], 12)
    v[31 - r] = rnd( hq[p0]*x_m-3[p0]    - hq[p1]*x_m-3[p1]
                   - hq[64+p0]*x_m-1[p0] + hq[64+p1]*x_m-1[p1], 12)

The sub-band samples of block ``m`` are ``s_m[k] = sat(D(v)[k], -32767, 32767)``. The saturation is
symmetric, so the switch's negation never overflows.

Transform core D
~~~~~~~~~~~~~~~~

``D`` maps 32 signed values of at most 18 bits to 32 values of 18 bits. It is a DCT-IV computed through a
16-point complex FFT. Coefficients are 18-bit signed with 16 fractional bits,
``W = (round(65536*cos a), round(65536*sin a))``. A complex product with rounding shift ``n`` is::

    cmul(z, W, n) = ( rnd(z.re*W.re - z.im*W.im, n), rnd(z.re*W.im + z.im*W.re, n) )

The steps are:

1. Pre-twiddle: ``z[n] = cmul(v[2n] + j*v[31-2n], exp(-j*pi*(4n+1)/128), 16)`` for ``n = 0 .. 15``.
2. FFT, decimation in frequency, stages ``s = 0 .. 3`` with half span ``h = 8 >> s``. For each group
   start ``g`` (a multiple of ``2h``) and ``i = 0 .. h-1``, with ``a = z[g+i]`` and ``b = z[g+i+h]``::

       z[g+i]   = ( rnd(a.re + b.re, 1), rnd(a.im + b.im, 1) )
       z[g+i+h] = cmul(a - b, exp(-j*2*pi*i/(2h)), 17)

3. Reorder: ``T[k] = z[bitreverse4(k)]``.
4. Post-twiddle: ``Y[k] = cmul(T[k], exp(-j*pi*k/32), 16)``.
5. Output: ``D[2k] = Y[k].re`` and ``D[31-2k] = -Y[k].im`` for ``k = 0 .. 15``.

The twiddles of stages 2 and 3 are 1 and ``-j``. Their products are exact, so the RTL may replace them by
additions with the same result. Every stored complex component fits 18 bits signed for any input within
the stated ranges (the largest is 92,651). The butterfly sums ``a + b`` and ``a - b`` reach 171,198
before they are halved, so those adders need 19 bits. The model checks both on every vector.

Synthesis
~~~~~~~~~

The switched sub-band samples of block ``m`` for this output beam are ``q_m[k]`` (16 bits). The core input
is ``c[k] = 2 * q_m[k]``, and ``u_m = D(c)``. Output block ``b`` is complete once ``u_b+3`` is known::

    y_b[p0] = rnd( hq[96+p0]*u_b[r] - hq[32+p0]*u_b+2[r]
                 + hq[p0]*u_b+3[31-r] - hq[64+p0]*u_b+1[31-r], 15)
    y_b[p1] = rnd( hq[96+p1]*u_b[r] - hq[32+p1]*u_b+2[r]
                 - hq[p1]*u_b+3[31-r] + hq[64+p1]*u_b+1[31-r], 15)

and each output sample is ``sat(y, -2048, 2047)``. Blocks of ``u`` before reset are zero.

In floating point the analysis and synthesis are exact inverses, so with the switch passing every beam
straight through the output beam equals the input beam delayed. The fixed-point error bound is stated in
the design specification and checked by the reference model.

Pipeline and latency
~~~~~~~~~~~~~~~~~~~~

All offsets below are in blocks of 32 sample slots and hold at every multiplier count.

=========================================== ===================================
event                                       slot block
=========================================== ===================================
ingress samples of block ``m`` taken        ``m``
analysis window of block ``m``              ``m + 1``
analysis transform of block ``m``           ``m + 2``
sub-band sample ``k`` of block ``m`` sent   slot ``32 (m + 3) + k``
switch reads position ``k`` of block ``m``  slot ``32 (m + 5) + k``
synthesis transform of block ``m``          ``m + 7``
synthesis window, output block ``m - 3``    ``m + 8``
egress sample ``p`` of block ``m - 3``      slot ``32 (m + 9) + p``
=========================================== ===================================

So the egress sample in slot ``S`` is the output sample ``y[S - 384]``, and zero for ``S < 384``. With the
switch passing straight through, ``y[S] = x[S]`` within the error bound.

Bus latencies
~~~~~~~~~~~~~

Each count is the number of clock edges from the first register named to the last.

=================== ======================================================================= =========
bus                 path                                                                    cycles
=================== ======================================================================= =========
sub-band upstream   partition output register, spine receive register, write staging,       3
                    bank write
sub-band downstream bank read (address), read data register, crossbar register, launch      4
                    register, partition sub-band input register
beam ingress        ``u_ingress_station``, partition beam input register                    1
beam egress         partition output register, ``u_egress_station``                         1
=================== ======================================================================= =========

A word that a partition sends upstream in the slot of cycle ``c`` (sample or control word) is in the
partition's output register in cycle ``c + 1``, in the spine's receive register in cycle ``c + 2``, in
the write staging register in cycle ``c + 3``, and written to its bank at the edge that ends cycle
``c + 3``. The spine presents the bank read address for position ``k`` of block ``m`` in the cycle of its
own slot ``32 (m + 5) + k``, the macro samples it at the edge that ends that cycle, and the partition's sub-band input register loads the sample
four edges later, so it holds the sample in that cycle plus 5. The partition supports only this downstream
timing at its pins. Both levels run identical slot generators from the same release edge, so positions line
up for every beam.

State after reset
~~~~~~~~~~~~~~~~~

SRAM contents survive a reset. Each unit counts the blocks it has written since reset and reads any older
state as zero, so the output after any reset equals that of a design started from zero. The switch sends
zero samples until the first block written since reset comes up for reading.

Sub-band switch
---------------

Banks
~~~~~

Bank ``b`` stores the sub-bands of input beam ``b`` for two frames. Word address is
``{page, block[2:0], pair[3:0]}``, where page is the frame number's parity, and the word holds sub-band
``2*pair`` in bits 15:0 and ``2*pair+1`` in bits 31:16. Each sample is written alone into its half with the
bit mask.

Schedule and routing
~~~~~~~~~~~~~~~~~~~~

The schedule table has one entry per output position ``k`` (32 entries). Entry ``k`` gives, for each
output ``o``, the bank ``sched[k][o]`` it reads at position ``k``. Every entry must be a permutation of the
four banks.

The routing table has eight groups per output. Group ``g`` of output ``o`` is
``{first destination, last destination, first source}``, each 5 bits. A group with first destination
greater than last destination is empty. For output ``o`` the resolved map gives each position ``k`` the
lowest-numbered group ``g`` with ``first <= k <= last``, or none. Its source sub-band is
``src = first source + (k - first destination)``. A position whose source would lie outside 0 to 31 is
treated as covered by no group.

Position ``k`` of output ``o`` reads as zero when any of these hold:

- no group covers ``k``;
- ``k`` is a *guard*: the group at ``k - 1`` or ``k + 1`` differs from the group at ``k`` (none counts as
  a group), or the bank ``sched[k-1][o]`` or ``sched[k+1][o]`` differs from ``sched[k][o]``;
- for ``k = 0``, the left neighbour is taken as different unless ``src = 0``, and for ``k = 31`` the right
  neighbour is taken as different unless ``src = 31``.

Otherwise the sample is sub-band ``src`` of block ``m`` from bank ``sched[k][o]``. Where the group's shift
(destination minus source) is odd and ``m`` is odd, the sample is negated.

Reset state: schedule entry ``k`` maps output ``o`` to bank ``o``, group 0 of output ``o`` is
``{0, 31, 0}`` and groups 1 to 7 are empty (``{31, 0, 0}``). This passes every beam straight through.

Configuration packets
~~~~~~~~~~~~~~~~~~~~~

Packets are sequences of ingress control words on any beam. A *header* word has bit 11 set. Every other
word of a packet has bit 11 clear.

======== ========= ========== ======================================================================
opcode   name      words      payload
======== ========= ========== ======================================================================
1        schedule  3          header ``[4:0]`` = position ``k``; word 1 ``[7:0]`` = banks for outputs
                              3, 2, 1, 0 (2 bits each, output 0 in bits 1:0)
2        routing   4          header ``[4:0]`` = ``{output[1:0], group[2:0]}``; word 1 ``[9:5]`` = first
                              destination, ``[4:0]`` = last destination; word 2 ``[4:0]`` = first source
3        commit    2          none; header ``[7:0]`` must be zero
4        clear     2          none; header ``[7:0]`` must be zero (from release 1.1)
======== ========= ========== ======================================================================

The header holds the opcode in bits 10:8. The last word of every packet is the check word, whose bits 10:0
are the inverted XOR of bits 10:0 of all earlier words of the packet. Unused payload bits, and header bits
7:0 that the payload column does not name, must be zero. The only valid clear packet is therefore ``C00``,
``3FF``.

A control word *arrives* at the parser in cycle ``c + 3``, where ``c`` is the control slot in which the
partition sent it upstream, and a packet is *complete* in the cycle in which its check word arrives. A flag
that a word raises, on completion or on arrival, is set at the end of that cycle, and words that partitions
send upstream in the same control slot arrive in the same cycle on every beam. The parser rejects a
complete packet, with a flag that is sticky until reset or a valid clear packet, when:

============================================== ===================
case                                            flag
============================================== ===================
check word wrong, or unused bits not zero       bad packet
opcode 0, 5, 6 or 7                             bad packet
schedule entry not a permutation                bad packet
header arrives before the packet is complete   truncated (the new header starts a new packet)
payload word arrives with no packet open       truncated
table packet while a commit is pending         commit pending
commit packet while a commit is pending        commit pending
============================================== ===================

A complete, valid table packet writes one entry of the shadow tables. A complete, valid commit packet
that completes in cycle ``t`` makes a commit pending. Let ``F`` be the first cycle after ``t + 1`` in
which the spine presents the read address of position 0 of a block whose number is a multiple of 8 (a
read-side frame start). The spare cycle lets the read side look up its tables one cycle ahead. Reads from cycle ``F`` on use the shadow tables as they stood at the end of cycle ``t``, and
the configuration number increments by one. The commit is pending in cycles ``t + 1`` to ``F``, and any
table or commit packet that completes while a commit is pending is rejected; a clear packet is not. Packets
that complete in the same cycle are applied in beam order with table writes before a commit, so the highest beam's entry stands and every
table write of that cycle is part of the commit. A controller must wait until the status word shows the
new configuration number before it sends further table packets.

A complete, valid clear packet (release 1.1) that completes in cycle ``t`` clears the switch's three flags
(status bits 6, 7 and 8) at the end of cycle ``t``, whichever beam carried it and whatever beams raised the
flags, including flags that no status word has shown yet. A flag raised in cycle ``t`` itself, on any beam,
by a packet completing or a word arriving, stands: the clear removes only flags set in cycles before ``t``,
whatever the beam order. A clear is accepted while a commit is pending and in the cycle in which a commit
completes or takes effect. It changes neither the pending commit, the tables nor the configuration number,
and it raises no flag. Clears that complete in the same cycle act as one.

From release 1.2.1 a valid clear also clears the partitions' three flags (status bits 9, 10 and 11) of all
four beams, with no new port. The switch marks the first status word that it launches after the clear's
completion cycle ``t``, which is the word that first shows the clear, by setting bit 12 of that word on all
four downstream streams (section Status word). A clear that completes in a launch cycle ``L`` marks the
next word, because word ``L`` still shows the switch's flags from before the clear. The clears that complete
from one launch cycle up to the cycle before the next all mark the same word, so they act as one. Each
partition reports its flags in the marked word as in any other and clears them at the end of the cycle in
which it sends that word, that is, loads it into its egress output register. A flag raised in that cycle
stands and appears in the next status word. The egress status word has no bit 12, so the mark is not seen
at the egress port.

A clear header opens a packet whatever its bits 7:0, and those bits are checked, with the check word, only
when the packet completes. A clear that completes with a wrong check word or with header bits 7:0 not zero
is a bad packet: it raises bad packet and clears nothing. A clear that a header cuts off before its check
word is truncated and clears nothing, and a payload word after a complete clear is truncated, as for every
packet. A clear whose check word is dropped by a control overflow stays open, and the next header
truncates it.

A clear is not acknowledged. To confirm one, a controller sends it on a beam with no packet open, sends no
other packet until the status word that first shows the clear (section Status word) has been read, and
finds bits 6 to 8 all zero in it. A flag set in that word means that the clear failed or that a new event
followed it, and the controller repeats the clear. Because a clear removes every beam's switch flags, a
controller should send one only when no other beam has a packet in flight, or it may hide that packet's
fault.

From release 1.2.1 you confirm a clear in the same way, by bits 6 to 8 of the first status word that shows it,
and you repeat it only for those bits. That word is the marked one. Its bits 9 to 11 are each partition's
report of every event up to the cycle before the partition sends it, whether the event came before the clear
or after it, so log them as such. At 8 multipliers that is cycle ``F + 6``, where ``F`` is the read-side frame
start after which the marked word is launched (section Status word). The partition clears its flags as it
sends the marked word, and bits 9 to 11 count again from that send cycle, ``F + 7``, which can be up to 517
cycles after the clear's completion cycle ``t``. The next status word is the first to show them. A bit of 9 to
11 set there is an event from cycle ``F + 7`` on and not a failed clear, because a clear that completed can't
fail to clear the partitions of a release 1.2.1 part. Log it, and don't repeat the clear for it.

You can tell which egress status word is the marked one from the cycle ``c`` in which the clear's check
word is presented at the ingress port. At 8 multipliers, with no earlier control word waiting in that
beam's forwarding queue, the clear completes in cycle ``c + 6`` for an odd ``c`` and ``c + 7`` for an even
``c``, and the marked word is the first egress status word at or after cycle ``c + 15``, on every beam. A
source that keeps to the control-word rule of section Ingress never leaves an earlier word waiting at 8
multipliers, because each control word leaves the queue 3 or 4 cycles after it is presented. The word
after the marked one, 512 cycles later, is the first whose bits 9 to 11 count from cycle ``F + 7``.

Release 1.0 and 1.0.1 parts reject opcode 4 as a bad packet when the header arrives, so ``C00``, ``3FF``
sets bits 6 and 7 there and clears nothing. Release 1.1 and 1.2 parts clear bits 6 to 8 and keep bits 9 to
11 until reset. So does a part that pairs a release 1.2.1 spine with release 1.2 partitions, because the
partitions ignore bit 12, and a part that pairs a release 1.2 spine with release 1.2.1 partitions, because
the spine never sets it. The status word identifies neither the release nor a mixed part, and a test that
used opcode 4 as an undefined opcode must use 5, 6 or 7 from release 1.1 on.

A part whose partitions keep their flags can be found with a deliberate underrun. Hold back a beam's
samples for a few slots after its first sample since reset, so that bit 9 is set, then send samples at the
slot rate again and send a clear. In the word after the one that the rule above names as marked, bit 9 is
still set on a partition that keeps its flags (release 1.1 or 1.2, or either mixed part) and clear on a
release 1.2.1 part.

Control words are counted from the first control word since reset. The parser drops a packet that is still
open when reset asserts, a clear among them, and the reset clears every flag. From release 1.2.1 the reset
also clears the mark in the spine and in every partition, so a clear whose marked word has not been sent
when reset asserts leaves nothing behind.

Status word
~~~~~~~~~~~

The switch sends one status word per frame on every downstream stream. It is launched in the first control
slot after the read-side frame start ``F`` and follows the same four-edge path as the samples, so it is in
the partition's sub-band input register in that control slot's cycle plus 5. The partition forwards it to its egress stream in its next
control slot and ORs its own flags into it. The switch's flags (bits 6 to 8) are sticky until reset or a
valid clear packet. In releases 1.1 and 1.2 the partition's flags (bits 9 to 11) are sticky until reset
only, because a clear does not reach the partitions, so after a clear bits 6 to 8 count from the clear and
bits 9 to 11 from reset. From release 1.2.1 the partition's flags are sticky until reset or until the
partition sends a marked status word, as below.

A status word takes the switch's flags held in its launch cycle ``L``. A word launched in or before the
clear's completion cycle ``t`` shows the flags from before the clear. A word launched after ``t`` shows them
cleared, apart from flags raised in cycles ``t`` to ``L - 1``. The first status word to show a clear is the
one launched after the first read-side frame start ``F`` with ``F >= t``, and it reaches the egress port in
cycle ``F + 9``. At 8 multipliers, the top's count, words arrive and packets complete only in odd cycles and
status words are launched only in even ones, so a clear never completes in a launch cycle, and the first
cycle in which a switch flag can be raised after a clear is ``t + 2``. A partition's flags keep their own
slots: at 8 multipliers an underrun or an overrun is raised only in a sample slot (odd cycles) and a control
overflow only in a control slot (even cycles), so a control overflow can be raised in cycle ``t + 1``.

From release 1.2.1 the first status word to show a clear also carries the mark, bit 12 on the sub-band
bus. Only a downstream word with ``valid`` and ``control`` both 1 carries a mark. Bit 12 of a sample is
a data bit, set in many negative samples, and never clears a flag. The marked word is in the partition's sub-band
input register in cycle ``L + 5``, and the partition sends it in its first control slot after that cycle,
which is cycle ``L + 6``, or ``F + 7``, at 8 multipliers. The partition ORs into it the flags that it holds
in that cycle, which hold every event since its previous clear or reset up to cycle ``F + 6``, before the
clear or after it. It clears them at the end of the cycle, so its flags count again from cycle ``F + 7``.
An event in cycle ``F + 7`` stands and appears in the next word. At 8 multipliers cycle ``F + 7`` is a
control slot, so only a control overflow can fall in it. Every flag raised after a partition
sent its last status word before the clear therefore appears in a later word. A partition that cleared its
flags when the marked word reached its sub-band input register would lose the events since its previous
word, up to a frame of them.

The word after the marked one is the first to show the partition's flags as they count from cycle
``F + 7``. A frame is 512 cycles at 8 multipliers, so that word is launched in cycle ``F + 513`` and
reaches the egress port in cycle ``F + 521``. Its bits 6 to 8 cover the events of cycles ``t`` to
``F + 512``, and its bits 9 to 11 those of cycles ``F + 7`` to ``F + 518``.

A clear that completes in cycle ``L`` or later, while that frame's word is on its way, does not mark that
word. The word shows the switch's flags from before the clear, and the next frame's word carries the mark.
The partitions keep their flags as they send that frame's word, unless an earlier clear marked it. In that
case they clear their flags in cycle ``F + 7`` for the earlier clear and again one frame later for the
later one. When clears complete in consecutive frames, each frame's word is marked, and each reports the
partition's events since the word before it.

======= ====================================================== ==========================================
bits    field                                                  cleared by
======= ====================================================== ==========================================
5:0     active configuration number (modulo 64, 0 after reset) reset (set to 0)
6       bad packet (any beam)                                  reset, or a clear packet on any beam
7       truncated (any beam)                                   reset, or a clear packet on any beam
8       commit pending rejected a packet (any beam)            reset, or a clear packet on any beam
9       underrun (this beam, set in the partition)             reset, and from release 1.2.1 a clear
                                                               packet on any beam when the partition
                                                               sends the marked word
10      overrun (this beam, set in the partition)              as bit 9
11      control overflow (this beam, set in the partition)     as bit 9
12      clear mark (sub-band bus only, from release 1.2.1)     set in the first word launched after a
                                                               valid clear, and in no other
======= ====================================================== ==========================================

On the sub-band bus the status word uses data bits 12:0 from release 1.2.1 and bits 11:0 before it, and
the bits above are zero. Bits 11:9 are zero there too, because each partition adds its own flags. The
egress status word keeps bits 11:0 and has no mark.

Ports
-----

Top ``channelizer``
~~~~~~~~~~~~~~~~~~~

=================== ===== ====== =============================================================
port                width dir    use
=================== ===== ====== =============================================================
``clk``             1     in     137.5 MHz
``rst_n``           1     in     asynchronous, active low
``ingress_valid``   4     in     bit ``b`` for beam ``b``
``ingress_control`` 4     in     bit ``b`` for beam ``b``
``ingress_data``    48    in     beam ``b`` in bits ``12b+11`` to ``12b``
``egress_valid``    4     out
``egress_control``  4     out
``egress_data``     48    out    beam ``b`` in bits ``12b+11`` to ``12b``
``scan_en``         1     in     low in functional mode
``test_mode``       1     in     low in functional mode
``scan_in``         8     in
``scan_out``        8     out
=================== ===== ====== =============================================================

Partition ``beam_port``
~~~~~~~~~~~~~~~~~~~~~~~

Every partition port is registered at the pin, except the feedthroughs, which are buffers only.

========================== ===== ====== ==========================================================
port                       width dir    use
========================== ===== ====== ==========================================================
``clk``                    1     in
``rst_n``                  1     in     synchronous to ``clk``, active low, registered at the pin
``scan_en``                1     in
``test_mode``              1     in     resets taken from the ``rst_n`` pin directly
``scan_in``                4     in
``scan_out``               4     out
``beam_in_valid``          1     in     own beam ingress
``beam_in_control``        1     in
``beam_in_data``           12    in
``beam_out_valid``         1     out    own beam egress
``beam_out_control``       1     out
``beam_out_data``          12    out
``subband_in_valid``       1     in     downstream sub-band stream
``subband_in_control``     1     in
``subband_in_frame``       1     in
``subband_in_data``        16    in
``subband_out_valid``      1     out    upstream sub-band stream
``subband_out_control``    1     out
``subband_out_frame``      1     out
``subband_out_data``       16    out
``thru_beam_in_east``      14    in     ``{valid, control, data}``, leaves at ``thru_beam_in_west``
``thru_beam_in_west``      14    out
``thru_subband_in_east``   19    in     ``{valid, control, frame, data}``, leaves at the west end
``thru_subband_in_west``   19    out
``thru_beam_out_west``     14    in     leaves at ``thru_beam_out_east``
``thru_beam_out_east``     14    out
``thru_subband_out_west``  19    in     leaves at ``thru_subband_out_east``
``thru_subband_out_east``  19    out
========================== ===== ====== ==========================================================

The partition has one parameter, ``MULTIPLIERS`` (4 to 8, default 8), which the top does not override.

Reset and test
~~~~~~~~~~~~~~

In functional mode the partition's registers take their reset from the register at the ``rst_n`` pin, and
the spine's from its matching register. While ``scan_en`` is high every reset is held inactive. While
``test_mode`` is high and ``scan_en`` low (capture), the resets of both levels follow ``rst_n`` directly,
bypassing the synchronizer and the pin registers, so a pattern bit in a reset register can never clear
the other flip-flops. While ``scan_en`` is high both ports of every SRAM are disabled.

In capture, a low pulse on ``rst_n`` resets every register of both levels at once, even when no rising edge
of ``clk`` falls inside it. The cycle in which the pulse ends is cycle 0 of the next run, so its ingress
words are the first accepted, and the ports then behave as after any other reset. The egress shows its
normal word in that cycle until the pulse, and all zero from the pulse until cycle 2. The spine's bus
assertions are armed by a count that the spine's reset clears asynchronously, so a pulse between edges
disarms them as it clears the spine.

SRAM wrapper
~~~~~~~~~~~~

``sram_2p_256x32`` wraps ``RM_IHPSG13_2P_256x32_c2_bm_bist`` with ``A_DLY`` and ``B_DLY`` tied to 1 and the
BIST inputs tied off. Each port has ``enable``, ``write``, ``address[7:0]``, ``write_data[31:0]``,
``write_mask[31:0]`` and ``read_data[31:0]``. Read data appears at the macro's output after the edge that
samples the address and is registered by the user's logic at the next edge. A port never reads or writes a
word that the other port writes in the same cycle. The wrapper's simulation model asserts this while the
port is enabled, and holds both ports disabled while ``scan_en`` is high.

Corner cases
------------

These rules settle what the sections above leave open.

- In capture, a low pulse of ``rst_n`` must last at least 1 ns. The registers need 0.82 ns at their clear
  pins at the slow corner, after the reset trees have shortened the pulse.
- In functional mode ``rst_n`` must be held low across at least one rising edge of ``clk``. The egress port shows its normal
  word in the cycle at whose end ``rst_n`` is first sampled low, and all zero from the next cycle until
  the first word of the next run (cycle 2).
- Idle words are all zero: ``valid``, ``control`` and data. This holds for egress control slots without a
  status word and for every cycle during reset.
- A buffer or queue is full when it was full at the start of the write cycle. A read in the same cycle
  does not make room.
- At 5 to 7 multipliers the skipped slot is the first sample slot in which the elastic buffer holds a
  sample, that is, the slot that would otherwise have taken the first sample.
- A partition flag is set at the end of its event cycle. That is the slot for an underrun, and for an
  overrun or a control overflow the write cycle, in which the word is in the partition's beam input
  register. The flag appears in status words sent in a later control slot, in every one of them before
  release 1.2.1, and from release 1.2.1 in each up to and including the first marked word. A flag set in
  the cycle in which a marked word is sent is not in that word and stands, so it appears in the next.
- The configuration number and the switch's flags in a status word are those held in its launch cycle
  ``L``, so an event in cycle ``e`` is included when ``e`` is before ``L``, unless a valid clear completes
  in a cycle ``t`` with ``e < t < L``. An event in the clear's own cycle (``e = t``) is included.
- From release 1.2.1 the word launched in cycle ``L`` is marked when a valid clear completed in a cycle
  ``t`` with ``L' <= t < L``, where ``L'`` is the previous launch cycle, or in any cycle since reset before
  the first launch. At 8 multipliers a clear never completes in a launch cycle. At other counts a clear in
  cycle ``L`` marks the next word.
- A header with opcode 0, 5, 6 or 7 is rejected as a bad packet when it arrives and opens no packet, so
  payload words after it count as truncated. A clear header (opcode 4) opens a packet like any valid
  header, whatever its bits 7:0.
- A packet that fails a check raises only the bad-packet flag, even while a commit is pending.
- Two commits that complete in the same cycle make one commit, and the configuration number steps by one.
- The lowest-numbered group that covers a position decides it. When that group's source lies outside
  0 to 31, the position reads zero even if a higher-numbered group also covers it.
- Read-side frame starts are the spine's slots ``32 (m + 5)`` with ``m`` a multiple of 8, the first at
  slot 160. A status word is sent for every frame from frame 0 on.
