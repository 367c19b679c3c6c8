==========================
Tororo-CORR interface
==========================

Tororo-CORR receives one dual-polarization beam of 512 fine channels from
the channelizer on its west edge and sends integrated full-Stokes profiles
and status packets to the readout block on its east edge. This document
defines what is seen at the ports of ``tororo_corr`` and of its partition
``corr_part``, fully enough to verify the design from it.

1. Top-level ports
==================

Every port is synchronous to ``clk``. The stream input has no backpressure,
and the output is a valid/ready stream.

.. table:: Ports of ``tororo_corr``

   ===============  =====  =====  ==========================================
   Port             Dir    Width  Description
   ===============  =====  =====  ==========================================
   ``clk``          in     1      Core clock ``core_clk``, 120 MHz
   ``rst_n``        in     1      Reset, active low, synchronous
   ``in_valid``     in     1      A beat is presented on ``in_data``
   ``in_frame``     in     1      The beat is a header (first beat of a frame)
   ``in_data``      in     256    Beat contents
   ``out_valid``    out    1      A beat is presented on ``out_data``
   ``out_ready``    in     1      The readout accepts the beat
   ``out_last``     out    1      Last beat of a dump or status packet
   ``out_data``     out    64     Beat contents
   ``scan_en``      in     1      Scan shift enable
   ``scan_in``      in     34     Scan chain inputs
   ``scan_out``     out    34     Scan chain outputs
   ===============  =====  =====  ==========================================

A beat is presented at the input in every cycle in which ``in_valid`` is
high at the rising edge of ``clk``. ``in_frame`` is ignored while
``in_valid`` is low. An output beat is transferred at each rising edge at
which ``out_valid`` and ``out_ready`` are both high. Once ``out_valid`` is
high, it stays high and ``out_last`` and ``out_data`` stay unchanged until
the beat is transferred, except at reset.

2. Input frames
===============

2.1 Frame types
---------------

The input is a sequence of frames. A frame begins with a header beat
(``in_frame`` high). Bits 7 to 0 of the header give the frame type.

.. table:: Frame types

   ======  ========================  ======================================
   Type    Frame                     Length
   ======  ========================  ======================================
   0x01    Sample frame              Header and any number of sample beats
   0x02    Configuration packet      Header only
   0x03    Dump request              Header only
   0x04    Status request            Header only
   other   Unknown                   Header only; ignored and counted
   ======  ========================  ======================================

A beat with ``in_frame`` low belongs to the frame of the last header. It is a
sample beat if that frame is a sample frame, and a stray beat otherwise. A
stray beat, and every beat before the first header after reset, is ignored
and counted in ``STRAY``. The unknown header is counted there too.

2.2 Sample frames
-----------------

A sample frame's beats after its header are numbered from 0. Beat ``n``
carries time sample ``t = n mod 8`` of channel group ``g = (n div 8) mod 64``,
so a block of 512 beats holds 8 time samples of all 512 channels, in runs of
8 beats per group. A block begins at every beat with ``n mod 512 = 0``.
A frame normally holds a whole number of blocks, but the next header may
come at any beat, which ends the frame early (a truncated frame).

Each beat holds eight channel samples. Channel ``8g + j`` lies in
``in_data[32j+31:32j]``, with the fields below, each a two's complement
8-bit number.

.. table:: Channel sample fields

   =========  =============================
   Bits       Field
   =========  =============================
   7:0        X polarization, real part
   15:8       X polarization, imaginary part
   23:16      Y polarization, real part
   31:24      Y polarization, imaginary part
   =========  =============================

Partition ``k`` handles channels ``8g + 2k`` (lane 0) and ``8g + 2k + 1``
(lane 1), that is ``in_data[64k+63:64k]``. The group index ``g`` is called
the pair index inside the partition.

The header of a sample frame carries no field besides its type.

2.3 Configuration packets
-------------------------

A configuration packet performs one write. Its header holds the fields
below. Bits not listed are ignored.

.. table:: Configuration header fields

   ===========  ==========  ================================================
   Bits         Field       Meaning
   ===========  ==========  ================================================
   7:0          TYPE        0x02
   9:8          TARGET      0 register, 1 phase table, 2 dispersion offset
   31:16        ADDRESS     Register address, or table index
   63:32        DATA        Register value (TARGET 0)
   255:128      PART_DATA   Partition ``k`` uses bits ``128+32k+31:128+32k``
   ===========  ==========  ================================================

A phase table write (TARGET 1) uses ADDRESS bits 7:0 as ``{slot, pair}``
(slot in bits 7:6) and writes one 32-bit word into each partition's table.
The word holds four 8-bit phases, in turns times 256.

.. table:: Phase table word

   =======  =========================
   Bits     Phase
   =======  =========================
   7:0      Lane 0, X polarization
   15:8     Lane 0, Y polarization
   23:16    Lane 1, X polarization
   31:24    Lane 1, Y polarization
   =======  =========================

A dispersion offset write (TARGET 2) uses ADDRESS bits 5:0 as the pair and
writes bits 15:0 of each partition's PART_DATA word as that pair's offset.
ADDRESS bits 15:8 of a phase table write and bits 15:6 of an offset write
are ignored.

A register write with an address not in the register map, or a write with
TARGET 3, is ignored and counted in ``STRAY``.

2.4 Dump and status requests
----------------------------

A dump request (type 0x03) asks for the integrated profiles. A status
request (type 0x04) asks for a status packet, and bits 63:32 of its header
are a tag that the status packet returns.

3. Registers
============

Registers are written by configuration packets with TARGET 0 and are never
read back directly. The status packet reports the state that matters to the
readout. Every register is cleared by reset.

.. table:: Register map

   =======  ===============  ========  ======================================
   Address  Name             Bits      Description
   =======  ===============  ========  ======================================
   0x0000   ``CONTROL``      1:0       ``SLOT``, the active phase table slot
   \                         8         ``ENABLE``, accumulation allowed
   0x0001   ``SHIFT``        3:0       Requantization shift
   0x0002   ``PRED_PHASE``   31:0      Predictor phase, turns times 2^32
   0x0003   ``PRED_DIFF1``   31:0      First forward difference
   0x0004   ``PRED_DIFF2``   31:0      Second forward difference
   0x0005   ``PRED_DIFF3``   31:0      Third forward difference
   =======  ===============  ========  ======================================

Value bits that the map does not list are ignored. A slot is active when
``ENABLE`` is 1, and the active slot is ``SLOT``. The phase table and the
offsets hold the values last written, and the predictor registers step as
section 4.3 gives. The phase table keeps its contents through reset. The
dispersion offsets are cleared by reset.

4. Processing
=============

4.1 Phase rotation and requantization
-------------------------------------

Each of the four complex values of a partition beat (two lanes, two
polarizations) is multiplied by the phasor of its phase ``p`` from the
active slot at the beat's pair index. The phasor is ``(C(p), S(p))`` with
``C(p) = round(A cos(2 pi p / 256))`` and ``S(p) = round(A sin(2 pi p /
256))``, where ``A = 2^(PHASOR_BITS-1) - 1`` and ``round`` rounds half away
from zero. ``PHASOR_BITS`` is 7, so ``A`` is 63.

For input ``(a, b)`` the rotated value is ``u = a C - b S`` and
``v = a S + b C``. Each of ``u`` and ``v`` is requantized with the shift
``s`` of register ``SHIFT``. For ``s > 0`` the result is
``floor((x + 2^(s-1)) / 2^s)``, and for ``s = 0`` it is ``x``. The result is
then limited to the range -7 to +7.

4.2 Detection
-------------

With requantized values ``X = (xr, xi)`` and ``Y = (yr, yi)`` of one lane,
the four products are:

.. table:: Detected products

   =====  ===========  ================================
   Index  Product      Value
   =====  ===========  ================================
   0      ``XX``       ``xr*xr + xi*xi``
   1      ``YY``       ``yr*yr + yi*yi``
   2      ``XY_RE``    ``xr*yr + xi*yi``
   3      ``XY_IM``    ``xi*yr - xr*yi``
   =====  ===========  ================================

4.3 Pulse-phase predictor and gating
------------------------------------

The predictor keeps four 32-bit registers ``P``, ``D1``, ``D2`` and ``D3``
(the ``PRED_`` registers). Every sample beat of pair 0, whether accumulated
or blanked, takes the phase ``P[31:16]`` for its time sample ``t`` and then
steps the predictor: ``P = P + D1``, ``D1 = D1 + D2``, ``D2 = D2 + D3``,
each modulo 2^32 and computed from the values before the step. The sample
beats of pairs 1 to 63 of the same block use the phase that pair 0 took for
the same ``t``. A write to a ``PRED_`` register replaces that register
before the next sample beat of pair 0.

Each partition holds a 16-bit dispersion offset ``O`` for each pair. The
bin of a sample beat is bits 15:13 of ``(phase - O) mod 2^16``.

4.4 Accumulation
----------------

Each partition holds 512 words, one for each pair and bin, at address
``8 * pair + bin``. A word holds eight 24-bit signed sums, product ``q`` of
lane ``L`` in bits ``24(4L+q)+23 : 24(4L+q)``. An accumulated sample beat
adds each of its eight products to the sum of its word, and each sum is
limited to the range ``-2^23`` to ``2^23 - 1`` after every addition.

A run is the sequence of consecutive sample beats of one pair within one
block. Within a run, a new segment starts whenever the bin differs from the
bin of the run's previous beat. A run may have two segments. From the
start of a third segment, the rest of the run in that partition is dropped:
its products are not added, and each dropped beat adds 2 to ``DROPPED``.

Every segment costs the accumulator one read and one write. A sample frame
of fewer than 3 sample beats must therefore be followed by at least two
cycles without a sample beat (its successor's header counts as one) before
the next sample beat. Back-to-back frames of one or two beats, each with a
bin change, need more accumulator cycles than there are, and samples are
then lost. Frames of 3 or more beats, and any input that keeps this rule,
lose nothing.

4.5 Blanking
------------

Whether a sample beat is accumulated is decided once for each block, at its
first beat, and the decision holds for every beat of that block in the
frame. A block is blanked when any of the following holds at its first beat:

* no slot is active;
* the beat is presented less than 520 cycles after the first cycle in which
  ``rst_n`` is high after a reset;
* a dump has been requested by an earlier frame and the beat is presented in
  or before the cycle in which that dump's last beat is transferred.

A blanked block adds nothing to any sum. Each of its beats adds 1 to
``BLANKED``. A block that is cut short by a header is blanked or accumulated
up to the header, and the next frame starts a new block.

5. Output packets
=================

5.1 Dumps
---------

A dump sends every accumulator word of all four partitions and clears it.
It is 6,144 beats long. Beat ``12a + 3k + m`` carries bits ``64m+63:64m`` of
word ``a`` of partition ``k``, for address ``a`` from 0 to 511, partition
``k`` from 0 to 3 and ``m`` from 0 to 2. ``out_last`` is high on beat 6,143
only. The dump contains every sample of every block accumulated before the
dump request, and a block accumulated after the dump request adds onto
cleared words. With ``out_ready`` high throughout, the dump takes 6,144
consecutive cycles from its first beat to its last.

5.2 Status packets
------------------

A status packet is four beats long, with ``out_last`` high on the fourth.

.. table:: Status packet

   ======  =======  ===========================================================
   Beat    Bits     Field
   ======  =======  ===========================================================
   0       7:0      0x04
   0       8        ``READY``: every partition has finished its clear sweep
   0       9        ``ENABLE`` of ``CONTROL``
   0       11:10    ``SLOT`` of ``CONTROL``
   0       31:12    zero
   0       63:32    Tag of the status request
   1       31:0     ``BLANKED``: sample beats blanked
   1       63:32    ``DROPPED``: channel samples dropped by the segment rule
   2       31:0     ``CFG_REFUSED``: phase table writes refused
   2       63:32    ``DUMP_REFUSED``: dump requests refused
   3       31:0     ``STATUS_REFUSED``: status requests refused
   3       63:32    ``STRAY``: stray beats, unknown headers, bad writes
   ======  =======  ===========================================================

The counters are 32 bits wide, cleared by reset, and stop at 2^32 - 1. A
status packet reports the counters and flags as they stand in the cycle in
which the packet starts (section 6), at least 16 cycles after its request,
so they include every event caused by a beat presented before the request
and may include events caused by beats presented after it.

6. Order of requests
====================

The table gives the outcome wherever requests meet on one resource.

.. table:: Requests that meet

   ===========================================  =================================================
   Case                                         Outcome
   ===========================================  =================================================
   Configuration against sample traffic         Every write takes effect for the beats after it
                                                in the input and for none before it.
   Phase table write to the active slot         Refused, counts in ``CFG_REFUSED``; the table is
                                                unchanged. Writes to other slots are made.
   Dump request while a dump is requested or    Refused, counts in ``DUMP_REFUSED``.
   in progress (up to and including the cycle
   of its last transfer)
   Dump request before ``READY`` or before a    Held, and started once every sweep is done and a
   slot was first activated after reset         slot has been activated. Blocks stay blanked.
   Status request while one is waiting (not     Refused, counts in ``STATUS_REFUSED``. One request
   yet started)                                 can wait while a packet is sent.
   Status request during a dump                 Waits; its packet is sent after the dump's last
                                                beat. A status packet never interrupts a dump.
   Dump and status request both waiting (not    The status packet is started first.
   yet started)
   ``out_ready`` low during a dump              The dump is held and the blanking of section 4.5
                                                lasts until its last transfer.
   Sample blocks against a dump                 Section 4.5.
   ===========================================  =================================================

A request waits until its packet starts. With the output idle, a status
packet starts 16 cycles after its request and its first beat is presented 5
cycles later; a dump starts 17 cycles after its request at the earliest (or
after the cycle in which a held request can start) and its first beat is
presented 13 cycles later. Behind another packet, the next one starts in
the latest of these cycles:

- the cycle in which it would start with the output idle;
- the cycle after the fifth-last beat is presented, counting back from the
  last beat of the packet ahead and including beats of earlier packets (no
  bound while fewer than five beats have been presented since reset);
- if the packet ahead is a status packet, 5 cycles after it started.

An output beat is presented in the first cycle in which it is on
``out_data`` with ``out_valid`` high, whether ``out_ready`` is high or not.
The later of the last two bounds is never later than 3 cycles before the
last beat of the packet ahead is presented, and exactly then with
``out_ready`` high throughout; behind a status packet that started with the
output idle, it is the cycle of that packet's first beat. A request
presented in or after the cycle in which a packet starts waits behind that
packet: one more status request can be accepted behind a started status
packet, and a status request presented after a dump has started is sent
after the dump's last beat. With the output idle, a status
packet is started within 32 cycles of its request, and a dump is started
and its first beat presented within 48 cycles of its request (or of the
cycle in which a held request can start). Because a waiting status request
goes first, status requests closer together than a status packet delay a
dump for as long as they continue.

7. Reset
========

``rst_n`` is active low and sampled on the rising edge of ``clk``. Its
minimum length is 4 cycles. A beat presented while ``rst_n`` is low is
ignored, and the first beat that can be accepted is the one presented in
the first cycle with ``rst_n`` high.

Reset clears the registers, the dispersion offsets, the counters, any
waiting request and any packet in progress. It reaches the output stage at
the east edge three cycles after the pin, so ``out_valid`` is low from the
fourth cycle after ``rst_n`` is first sampled low until a status packet or
dump is ready after reset. A beat transferred in the first three of those
cycles belongs to a packet that is then lost. A configuration write
presented before ``rst_n`` is first sampled low is made.

After reset, each partition clears its 512 accumulator words in a sweep of
512 cycles. ``READY`` is set when every sweep has finished: with R the
first cycle with ``rst_n`` high and the output idle, a status request
presented in cycle R+500 or later reports ``READY`` = 1, and one presented
in cycle R+499 or earlier reports 0. Blocks are blanked until 520 cycles
after reset (section 4.5). The phase table keeps its contents, but no slot
is active.

8. Partition ports
==================

8.1 Ports
---------

``corr_part`` has no parameters and is told nothing about its position.
Its inputs are registered at its pins and its outputs are driven by
registers, so that its port budget is set by the top-level routes.

.. table:: Ports of ``corr_part``

   ===============  ===  =====  ==============================================
   Port             Dir  Width  Description
   ===============  ===  =====  ==============================================
   ``clk``          in   1      Core clock
   ``rst_n``        in   1      Reset, active low, pipelined by the top level
   ``smp_valid``    in   1      Sample beat to accumulate (blanked beats are 0)
   ``smp_pair``     in   6      Pair index ``g``
   ``smp_time``     in   3      Time sample ``t``
   ``smp_data``     in   64     Lane 0 in bits 31:0, lane 1 in bits 63:32
   ``prd_phase``    in   16     Pulse phase of this beat
   ``cfg_valid``    in   1      Configuration write
   ``cfg_target``   in   2      0 register, 1 phase table, 2 offset
   ``cfg_addr``     in   8      Register address, ``{slot, pair}`` or pair
   ``cfg_data``     in   32     Register value or this partition's word
   ``dmp_rd``       in   1      Read and clear one accumulator word
   ``dmp_addr``     in   9      Word address
   ``dmp_valid``    out  1      ``dmp_data`` holds a word
   ``dmp_data``     out  192    Dumped word
   ``sts_ready``    out  1      Clear sweep finished
   ``sts_idle``     out  1      No sample in the pipeline, write queue empty
   ``sts_drop``     out  1      One beat dropped by the segment rule
   ``scan_en``      in   1      Scan shift enable
   ``scan_in``      in   8      Scan chain inputs
   ``scan_out``     out  8      Scan chain outputs
   ===============  ===  =====  ==============================================

8.2 Use of the ports
--------------------

A partition processes every sample beat that it is given. The blanking of
section 4.5, the counters and the order rules of section 6 belong to the
top level. The top level keeps to the following rules, and a partition is
verified against them alone.

- ``smp_valid`` and ``cfg_valid`` are never high in the same cycle. Any
  order of sample beats and configuration writes is allowed, back to back
  included, and a write takes effect for the beats presented after it and
  for none before it.
- A sample beat is presented only while ``sts_ready`` is high.
- Sample beats come in runs. A beat with ``smp_time`` 0, or of another
  pair than the beat before it, starts a new run, and the beats of a run
  carry ``smp_time`` 0, 1, 2 and so on, up to 7. Cycles without a sample
  beat may fall inside a run.
- A run of fewer than 8 beats is followed by at least one cycle without a
  sample beat, and by at least two when it has fewer than 3 beats and
  began after a cycle without one, except that such a run, when it ends a
  top-level frame of 3 or more beats, may be followed by one cycle
  without a sample beat (section 4.4: a frame of 9 or 10 beats, or of
  512m+1 or 512m+2 beats, whose last run follows a cycle without a sample
  beat, needs only the next header).
- Register writes go to ``CONTROL`` (address 0, only ``SLOT`` is used) and
  ``SHIFT`` (address 1). A phase table write may address any slot, the
  active one included. The top level refuses writes to the active slot
  while a slot is enabled, and blanks every block while none is.
- A ``dmp_rd`` is given only in a cycle in which ``sts_ready`` and
  ``sts_idle`` are both high and no sample beat is presented in that cycle
  or the one before it. No sample beat is presented in the 5 cycles after
  a ``dmp_rd``, and the first beat after a ``dmp_rd`` starts a new run.
  ``dmp_rd`` comes at most once every two cycles and never for the same
  word twice within 3 cycles. The top level reads a dump no earlier than
  15 cycles after the request, and every block after the request is
  blanked (sections 4.5 and 6).
- ``dmp_valid`` and ``dmp_data`` follow ``dmp_rd`` by exactly 5 cycles,
  and the word is cleared after it is read.
- The inputs may hold any value while ``rst_n`` is low.

8.3 Reset and status
--------------------

``rst_n`` is sampled on the rising edge of ``clk`` and is at least 4
cycles long. In the following, cycle 0 is the first cycle with ``rst_n``
high, in which a configuration write is already accepted. A partition
then holds the state given in the table below, whatever its inputs held
during reset.

.. table:: Partition state after reset

   ======================  ===================================================
   Item                    State
   ======================  ===================================================
   Active slot             0
   ``SHIFT``               0
   Dispersion offsets      0
   Phase table             Unchanged
   Accumulator words       Cleared by the sweep, which ends with ``sts_ready``
   ======================  ===================================================

No ``CONTROL`` write is needed before samples. A sample beat presented
once ``sts_ready`` is high is rotated with the phases of slot 0, or of the
slot of the last ``CONTROL`` write, and accumulated.

The status outputs follow the rules below.

.. table:: Status outputs of ``corr_part``

   ==============  ===========================================================
   Output          Rule
   ==============  ===========================================================
   ``sts_ready``   Low from the second cycle after ``rst_n`` is first sampled
                   low. High from cycle 514, at the end of the clear sweep,
                   until the next reset.
   ``sts_idle``    Low from the second cycle after ``rst_n`` is first sampled
                   low up to cycle 1. After that it is low exactly in the
                   cycles that a sample beat holds, and high in every other
                   cycle. A beat presented in cycle ``c`` holds cycles
                   ``c+2`` to ``w+1``, where ``w`` is the cycle of its last
                   macro write. ``w`` is ``c+9``, or up to ``c+13`` when the
                   write waits in the write queue. A dropped beat is never
                   written and holds cycles ``c+2`` to ``c+4``. Configuration
                   writes and dump reads do not change the flag.
   ``sts_drop``    High for one cycle, in cycle ``c+4``, for each beat
                   presented in cycle ``c`` that the segment rule drops.
                   Low from the second cycle after ``rst_n`` is first
                   sampled low.
   ``dmp_valid``   High exactly 5 cycles after each ``dmp_rd``, low in
                   every other cycle. Low from the second cycle after
                   ``rst_n`` is first sampled low.
   ==============  ===========================================================
