Crimper-BPP specification
=========================

Crimper-BPP is the burst preamble processor of the hub DSP. For one upstream burst it
captures the 256-sample preamble of eight subcarriers, estimates the carrier-frequency
offset (CFO), the sampling-clock offset (SCO) and the 2x2 polarization matrix of each
subcarrier, and reports them to the equalizer before the burst ends. The hub carries two
instances, each serving eight of its 16 upstream subcarriers. We harden the block flat in
ASAP7 as ``crimper_bpp`` with a 1.0 GHz core clock.

This document is the contract for the RTL, the reference model (``model/``) and the
testbench. Port and register behaviour as seen from outside is tabulated in the interface
notes (Crimper-BPP interface notes); this document holds the formats and the arithmetic.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - contents
   * - core
     - ``core_clk``
     - 1.0 ns
     - all logic except the fabric side of the two FIFOs
   * - fabric
     - ``fab_clk``
     - 2.0 ns, asynchronous to the core clock
     - fabric side of the FIFOs, fabric reset synchronizer

Each domain has its own active-low reset (``core_rst_n``, ``fab_rst_n``). It is asserted
asynchronously at a two-stage reset synchronizer and released through it. All other
registers take a synchronous reset from the synchronizer output, because no ASAP7 scan
flop has an asynchronous reset. In ``scan_mode`` each synchronizer is bypassed and the
domain reset comes straight from its port, so that resets are controllable in test.

There are two modes. In ``func`` both clocks run at their periods and ``scan_en`` and
``scan_mode`` are 0. In ``shift`` both clocks run at 10 ns and both test inputs are 1.

Burst flow
----------

#. Grant. The MAC sends a GRANT packet with a burst tag, a start time and the initial CFO
   and SCO.
#. Capture. The timebase counts ``chan_valid`` cycles from the end of the core reset. A
   valid word's timebase value is the count of valid words before it, so the first valid
   word after a core reset has the value 0. The valid word whose timebase value equals the
   start time is sample 0, and it and the next 255 valid words are written to the eight
   sample memories at addresses 0 to 255.
#. Passes. Pass 0 is the correlation pass and passes 1 to N are the Newton iterations
   (N from CONFIG). A pass has R = ceil(8/LANES) rounds of 256 cycles.
#. Solver. After each pass p >= 1 the Newton solver updates both offsets.
#. Report. After the last update the report unit sends 13 beats to the equalizer, and a
   status message goes to the fabric.

The CONFIG in force at the start of capture (iteration count and frequency indices) is
the one that the burst uses. A later CONFIG applies from the next capture. A CONFIG whose
last word is accepted at ``fab_in`` at least 32 valid words before a start time is in force
at that capture, unless it waits behind a held REFLOAD. With less time, the capture may use
this CONFIG or the one before it.

Number formats
--------------

All values are two's complement unless marked unsigned. ``rhe(x)`` rounds the rational
``x`` to the nearest integer, and a tie to the even integer. ``floor`` and ``>>`` (an
arithmetic shift) round toward minus infinity, and ``trunc`` toward zero.

.. list-table::
   :header-rows: 1

   * - quantity
     - width
     - scale
   * - sample component (X I, X Q, Y I, Y Q)
     - 8
     - integer
   * - reference bit
     - 1
     - 0 means +1, 1 means -1
   * - CFO, SCO
     - 24
     - 2 pi / 2^24 rad per sample; the SCO also per unit of frequency index
   * - frequency index f_k
     - 5
     - integer, -15 to 15
   * - NCO phase
     - 24, unsigned
     - 2 pi / 2^24 rad
   * - sine, cosine
     - 10
     - 1/512
   * - derotated component
     - 9
     - integer, as the sample
   * - correlation sum S
     - 18
     - 512 times sample scale
   * - stored matrix entry M12
     - 12
     - 1/8 of a sample unit (3 fractional bits)
   * - predictor entry M
     - 9
     - integer, sample scale
   * - predicted component
     - 11
     - integer
   * - phase-error term e
     - 20
     - integer
   * - curvature term c
     - 20, unsigned
     - integer
   * - lane terms t_e, t_c
     - 27 and 36
     - integer
   * - gradient accumulators G_f, G_s
     - 40
     - integer
   * - Hessian accumulators H_ff, H_fs, H_ss
     - 53
     - integer

Memories
--------

Nine ``fakeram7_256x32`` macros (one read-write port, one-cycle read) sit behind the
wrapper ``bpp_sram``. The kit's read data is undefined after a cycle without chip enable,
so every read is registered in the cycle after the read and used at no other time.

* Sample memory k (k = 0 to 7) holds subcarrier k, sample n at word n. Subcarrier k is
  ``chan_data[32k+31:32k]``, with X I in bits 7:0, X Q in 15:8, Y I in 23:16 and Y Q in
  31:24.
* The reference memory holds symbol n at word n. Bits [4k+3:4k] belong to subcarrier k:
  bit 4k is the sign of X I, 4k+1 of X Q, 4k+2 of Y I and 4k+3 of Y Q. So
  ``r_X = (1 - 2 b0) + j (1 - 2 b1)`` and ``r_Y = (1 - 2 b2) + j (1 - 2 b3)``, and every
  reference symbol has power 2.

Capture writes the sample memories and the passes read them, and the two never overlap.
REFLOAD writes the reference memory only while no burst is between capture start and its
last solver update (section Control and packets), so a pass never sees a half-loaded
reference.

Lane datapath
-------------

There are LANES lanes (3 or 4, a parameter of ``crimper_bpp``). In round r of a pass,
lane j takes subcarrier ``k = r * LANES + j``. A lane with k >= 8 idles with its clock
gated, and its terms are zero. All active lanes read the same address n in the same cycle,
and reference word n goes to all of them.

NCO
~~~

For subcarrier k the phase step is ``w_k = (CFO + f_k * SCO) mod 2^24``. The phase is
zero at sample 127 of every round:

``phase[n] = (w_k * (n - 127)) mod 2^24``, for n = 0 to 255,

so it starts each round at ``-127 * w_k`` and advances by ``w_k`` each sample. Because the
phase reference is the middle of the preamble, a change of the offsets between passes
rotates the samples against the stored matrices by an amount centred on zero, and the
reported matrices refer to sample 127.

Sine and cosine
~~~~~~~~~~~~~~~

The top 12 phase bits ``a = phase[23:12]`` address a quarter-wave table of 1024 unsigned
9-bit entries with a half-step offset:

``T[i] = rhe(511 * sin(2 pi (i + 0.5) / 4096))``, i = 0 to 1023.

With quadrant ``q = a[11:10]`` and ``i = a[9:0]``:

.. list-table::
   :header-rows: 1

   * - q
     - sin
     - cos
   * - 0
     - T[i]
     - T[1023 - i]
   * - 1
     - T[1023 - i]
     - -T[i]
   * - 2
     - -T[i]
     - -T[1023 - i]
   * - 3
     - -T[1023 - i]
     - T[i]

Both outputs are 10-bit signed. The table is a ROM in logic, generated by
``model/sincos.py`` into ``rtl/bpp_sincos_rom.sv``.

Derotator
~~~~~~~~~

Each polarization ``a + j b`` is multiplied by ``cos - j sin`` and scaled back:

``y'_I = rhe((a * cos + b * sin) / 512)``, ``y'_Q = rhe((b * cos - a * sin) / 512)``.

Since ``|a + j b| <= 181.02`` and every table pair has ``cos^2 + sin^2 < 512^2``, each
derotated part fits 9 bits and ``|y'_p| <= 182``. An exhaustive run of the model over the
full-scale corners and all 4,096 table addresses gives at most 181 in magnitude.

Correlator and matrix store
~~~~~~~~~~~~~~~~~~~~~~~~~~~

For output polarization p and reference polarization q (each X or Y) the lane sums over
the round

``S_pq = sum_n y'_p[n] * conj(r_q[n])``, that is
``Re = y'_I r_I + y'_Q r_Q`` and ``Im = y'_Q r_I - y'_I r_Q`` for each sample.

``|S_pq| <= 256 * 182 * sqrt(2) = 65,891``, so each part fits 18 bits. At the end of the
round each part becomes ``M12 = rhe(S / 64)``, the matrix entry at sample scale (the sum
divided by 512, since 256 samples times the reference power of 2) with three fractional
bits. It fits 12 bits (at most 1,030). The lane stores the eight values of each of its R
subcarriers and replaces them at the end of that subcarrier's round in every pass.

The predictor entry is ``M = rhe(M12 / 8)``, a 9-bit integer with ``|M| <= 130``.

The correlation treats the two reference polarizations as uncorrelated. With independent
random QPSK symbols on X and Y, each entry picks up leakage of about
``|M| |sum_n r_X conj(r_Y)| / 512`` from the other polarization (up to 6 sample units at
an entry size of 56 in the model). Reference patterns whose polarizations are orthogonal
over the 256 symbols, such as ``r_Y[n] = (-1)^n r_X[n]``, remove it.

Terms
~~~~~

In passes 1 to N each sample gives a phase-error term and a curvature term, computed from
the predictor of the previous pass for that subcarrier (``M_prev``; the matrices that pass
p writes are used only from pass p + 1).

* Prediction: ``y^_p = M_prev_pX * r_X[n] + M_prev_pY * r_Y[n]``, with
  ``Re(M r) = M_I r_I - M_Q r_Q`` and ``Im(M r) = M_I r_Q + M_Q r_I``.
  ``|y^_p| <= 2 * 130 * sqrt(2) < 368``; we keep 11 bits for each part.
* ``e = sum_p (y^_I,p * y'_Q,p - y^_Q,p * y'_I,p)``, which is Im(conj(y^) y') summed over
  both polarizations. ``|e| <= 2 * 368 * 182 = 133,952``. We keep 20 bits, since the
  partial sums of the four products reach 375,648.
* ``c = sum_p (y^_I,p^2 + y^_Q,p^2)``, unsigned, at most ``2 * 368^2 = 270,848``; 20 bits.
* With the centred index ``m = 2n - 255`` (odd, -255 to 255), ``t_e = m * e`` and
  ``t_c = m^2 * c``. ``|t_e| <= 34,157,760`` fits 27 bits, and
  ``0 <= t_c <= 17,611,891,200`` fits 36 bits as a signed value.

The lane registers ``t_e`` and ``t_c`` at its output together with a valid bit. A lane
that is idle, or in pass 0, gives no valid terms.

Reduction and accumulators
--------------------------

For lane j with frequency index f_j (that of its subcarrier in the current round) the
reduction forms five weighted terms: ``t_e``, ``f_j t_e``, ``t_c``, ``f_j t_c`` and
``f_j^2 t_c``, of 30, 39 and 43 bits for the three weighted ones (bounds 5.1e8, 2.6e11
and 4.0e12). A term without its valid bit counts as zero. An adder tree in two
registered stages sums each of the five over the lanes, and each sum is added to its
accumulator in one cycle:

.. list-table::
   :header-rows: 1

   * - accumulator
     - sum of
     - bound over 8 x 256 terms
     - width
   * - G_f
     - t_e
     - 8 * 32,768 * 133,952 = 3.51e10
     - 40
   * - G_s
     - f t_e
     - 15 * 3.51e10 = 5.27e11
     - 40
   * - H_ff
     - t_c
     - 8 * 5,592,320 * 270,848 = 1.21e13
     - 53
   * - H_fs
     - f t_c
     - 15 * 1.21e13 = 1.82e14
     - 53
   * - H_ss
     - f^2 t_c
     - 225 * 1.21e13 = 2.73e15
     - 53

Here 32,768 is the sum of ``|m|`` and 5,592,320 the sum of m^2 over one round. No
accumulator can overflow, so none saturates. The accumulators are cleared at the start of every pass.
Each loop holds one adder and the clear multiplexer, and nothing else, because the solver
reads all five in the cycle after the last term.

Newton solver
-------------

After the accumulators of pass p >= 1 are complete, the solver runs these steps on the
five sums and the offsets (CFO, SCO) in force for that pass.

#. Normalization. ``s`` is the smallest integer >= 0 for which each of the five sums,
   shifted right by ``s``, lies within -2^23 to 2^23 - 1. The mantissas are
   ``a = H_ff >> s``, ``b = H_fs >> s``, ``d = H_ss >> s``, ``g = G_f >> s`` and
   ``h = G_s >> s``. The shared exponent cancels in the quotients below.
#. Products. ``det = a d - b^2``, ``n_f = d g - b h`` and ``n_s = a h - b g``, exactly
   (49 bits).
#. Flooring the mantissas can leave an error of up to ``a + d + 2|b|`` in det, so a det
   that does not exceed that is taken as zero. If ``det <= a + d + 2|b|`` both offsets
   stay as they are and the burst's singular flag is set. Eight equal frequency indices
   give an exactly singular system and always take this branch.
#. Quotients. ``q_f = clamp(trunc(n_f * 2^24 / det))`` and likewise ``q_s``, where clamp
   limits to -2^23 to 2^23 - 1.
#. Scaling. The quotient is ``G/H`` in radians per sample per unit of m; the phase at
   sample n moves by half a step per unit of m, so the step in offset units is
   ``2 * 2^24 / (2 pi)`` times the quotient. With ``K = rhe(2^25 / (2 pi)) = 5,340,354``,
   ``step_f = (q_f * K + 2^23) >> 24`` and ``step_s = (q_s * K + 2^23) >> 24``.
#. Update. ``CFO = clamp(CFO + step_f)`` and ``SCO = clamp(SCO + step_s)``, clamped to
   the 24-bit range. A clamp sets the burst's saturated flag. The step is added because a
   positive e means that the estimate is low.

One update takes at most 64 cycles from the cycle after the last term to the new offsets.
This is a design limit, not an estimate (section Cycle budget).

The shared exponent is set by the largest sum, usually H_ss, so one unit of ``g`` moves the
CFO by ``K d / det``. With the reset frequency indices that is 20 to 25 LSB, and about 95
LSB with indices of +-15. The error left after the last update is of that order. 95 LSB
is 3.6e-5 rad per sample, or 4.6 mrad of phase across half the preamble, well below the
resolution of an 8-bit sample (about 8 mrad at full scale).

Report
------

The report is 13 beats of 64 bits on ``rpt_data``, with ``rpt_last`` on beat 12. A beat
moves when ``rpt_valid`` and ``rpt_ready`` are both high.

.. list-table::
   :header-rows: 1

   * - beat
     - bits
     - content
   * - 0
     - 63:56
     - burst tag
   * - 0
     - 55:52
     - flags: bit 52 singular (some update had det <= a + d + 2|b|), bit 53 saturated
       (some offset was clamped), bits 55:54 zero
   * - 0
     - 51:48
     - iteration count N
   * - 0
     - 47:24
     - CFO after the last update
   * - 0
     - 23:0
     - SCO after the last update
   * - 1 to 12
     - 63:0
     - bits ``64(b-1)+63 : 64(b-1)`` of the packed matrix vector P

P holds 64 values of 12 bits, value v in ``P[12v+11:12v]``, with
``v = 8k + 2(2p + q) + i``: k the subcarrier, p the output polarization (X 0, Y 1), q the
reference polarization (X 0, Y 1) and i 0 for the real and 1 for the imaginary part. The
values are the M12 entries that the last pass measured, at sample scale with three
fractional bits, referred to sample 127. They were measured with the offsets in force
before the last update.

Control and packets
-------------------

Fabric words cross into the core domain through an asynchronous FIFO of 16 words and are
parsed there. A packet is a header word and its payload, with ``fab_in_last`` on its last
word. Header bits 31:28 give the type.

.. list-table::
   :header-rows: 1

   * - type
     - code
     - header bits 7:0
     - payload
   * - GRANT
     - 1
     - burst tag
     - exactly 3 words: start time (32 bits), initial CFO (bits 23:0), initial SCO
       (bits 23:0)
   * - REFLOAD
     - 2
     - start address
     - 1 to 256 words, written to addresses start, start + 1, ... modulo 256
   * - CONFIG
     - 3
     - unused
     - exactly 3 words: iteration count (32-bit unsigned, 1 to 7); frequency indices
       f_0 to f_3 as signed bytes 0 to 3; f_4 to f_7 likewise

Header bits not listed and payload bits 31:24 of the offsets are ignored. The reset values
of CONFIG are N = 3 and f = -7, -5, -3, -1, 1, 3, 5, 7.

Errors. A packet of another type, with a payload of the wrong length, or with a value out
of range (an iteration count outside 1 to 7, a frequency index outside -15 to 15) is
dropped whole and answered with one error message when its last word arrives. Reference
words already written stay. A REFLOAD of more than 256 words writes its first 256. The code of the first error that applies is sent: type, then
length, then range.

GRANT. When a GRANT is complete, the difference ``D = start - timebase`` (signed 32-bit)
decides it. It is rejected as busy if a grant is already armed, else as late if
``D <= 0``, else as early if ``D > 2^24``. Otherwise it arms the grant slot. When the
timebase reaches the start time the slot empties. If the sample memories then hold a
burst whose last solver update has not happened, the grant is rejected as an overrun and
nothing is captured. Otherwise capture starts. The outcome of a start time that lies
within 32 valid words of the timebase when the GRANT's last word is accepted at
``fab_in`` is not specified. A GRANT that waits behind a held REFLOAD is decided when the
parser reaches it, against the timebase of that cycle.

REFLOAD. The parser holds a REFLOAD at its header, taking no payload word, while a grant is
armed or a burst is between its capture start and its last solver update. Packets behind
it wait in the input FIFO, so no capture can start during a load, and ``fab_in_ready``
falls once the FIFO is full. A REFLOAD therefore never changes the reference of a burst
in progress. With the FIFO empty when the header arrives, ``fab_in`` accepts the header
and 17 more words before ``fab_in_ready`` stays low, since the first payload word waits in
the parser's word register and 16 fill the FIFO. A REFLOAD without payload is held in the
same way and answered with its length error when the hold ends.

Passes of a captured burst start when its capture is complete and the previous report has
been accepted whole. Capture of the next burst may go on meanwhile.

Messages to the fabric
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - message
     - word
     - bits
     - content
   * - STATUS
     - 0
     - 31:28
     - 8
   * -
     - 0
     - 27:24
     - the burst's flags (bit 24 singular, bit 25 saturated)
   * -
     - 0
     - 23:16
     - messages dropped since the previous STATUS, saturating at 255
   * -
     - 0
     - 7:0
     - burst tag
   * -
     - 1
     - 31:0
     - the count of valid words before the cycle in which the burst's last report beat was
       accepted
   * - ERROR
     - 0
     - 31:28
     - 9
   * -
     - 0
     - 27:24
     - code: 1 busy, 2 late, 3 early, 4 overrun, 5 type, 6 length, 7 range
   * -
     - 0
     - 11:8
     - type field of the packet (1 for grant codes 1 to 4)
   * -
     - 0
     - 7:0
     - header bits 7:0 (the tag for a GRANT)

Unlisted bits are zero. A STATUS message is formed once the last report beat of its burst
has been accepted. A message enters the output FIFO whole or not at all. The output FIFO
holds 16 words, and the fabric output port holds one more message. The port sends a
one-word message at most every second fabric cycle, and a two-word message at most every
third. A message that finds too little room, or comes while the fabric domain is in reset or the FIFOs are being
flushed, is dropped without stalling anything and counted in the next STATUS message.

The composer writes one word a core cycle into the output FIFO, and a STATUS goes in as
two words in consecutive cycles. Messages formed together are served in the order overrun
ERROR, grant ERROR, STATUS, parser ERROR, and a waiting message can be passed by one of an
earlier class that is formed after it. Overrun ERRORs are formed at least two cycles apart
and grant ERRORs at least four, so each is served before its source forms the next. A
parser ERROR formed while the previous one still waits holds the parser, which then takes
no word until the composer serves the waiting one.

Reset of one domain
-------------------

* Either reset empties both FIFOs. The flush is a four-phase handshake between the
  domains that holds the pointers of both sides at zero until each side has seen the
  reset, so that a reset pulse shorter than a fabric cycle is never missed. A side clears
  its pointers only after the other side has stopped using them (section FIFO flush).
* ``fab_in_ready`` falls at the first fabric edge after ``fab_rst_n`` is asserted, and
  within three fabric cycles after ``core_rst_n`` is asserted, and stays low until the
  flush is done.
* A fabric reset restarts the sender too, so the first word after it is a header. After a
  core reset alone, if the fabric side had taken part of a packet, it drops the input words
  up to and including the next ``fab_in_last``, so the parser always starts on a header.
  Every flush aborts the parser's open packet.
* The fabric side starts a message only when all its words are in the FIFO and no flush
  is under way. It then finishes the message from its own buffer, so ``fab_out_last`` is
  never lost to a core reset.
* A core reset alone clears the timebase, the grant slot, capture, the passes, the
  report, CONFIG and the count of dropped messages. The memories keep their contents. ``rpt_valid`` is low and the input
  bus is ignored during the reset. Every clock gate is open while its domain is in reset,
  so that the synchronous reset reaches every register.
* A fabric reset alone leaves a burst in progress alone, and its report still goes to the
  equalizer. Its STATUS message is dropped while the fabric domain is in reset and
  counted.

FIFO flush
~~~~~~~~~~

The core side leads the flush and the fabric side follows. Four registers carry it
between the domains, each through a two-stage synchronizer, and the fabric side also
synchronizes the output of the core reset synchronizer.

.. list-table::
   :header-rows: 1

   * - register
     - domain
     - meaning
   * - ``u_flush.req_q``
     - core
     - request: both sides stop and clear their pointers
   * - ``u_flush.hold_q``
     - core
     - the core side is not running (1 in reset)
   * - ``u_flush.ack_q``
     - fabric
     - the fabric side has stopped and its pointers are zero
   * - ``u_flush.need_q``
     - fabric
     - the fabric side has been reset and not flushed since (1 in reset)

A core reset puts the core side into the first step below, and a fabric reset sets
``need_q``, which takes a running core side there. The steps are:

#. Settle. ``hold_q`` is high and ``req_q`` low. The core side waits for 16 cycles in a
   row without an acknowledge. An acknowledge that answers a request cut off by a core
   reset has arrived by then, as long as the fabric period is less than three core
   periods (it is two in ``func`` and one in ``shift``), so the next acknowledge is a
   fresh one.
#. Request. ``req_q`` rises. In the first cycle in which the fabric side sees it, the
   fabric side clears its pointers. It raises ``ack_q`` one cycle later and clears
   ``need_q``.
#. Clear. On the acknowledge the core side clears its pointers, and it lowers ``req_q``
   two cycles later.
#. Release. The fabric side lowers ``ack_q`` when it sees the request fall.
#. Run. On the falling acknowledge the core side runs and lowers ``hold_q``. The fabric
   side runs when it sees ``hold_q`` low with no request, acknowledge or ``need_q``.

The FIFO pointers are not reset with their domain. Each side clears them only in the
handshake, after the other side has stopped, so neither side ever reads a pointer that
jumps back. The core side clears its pointers two cycles before it lowers the request,
and the fabric side one cycle before it raises the acknowledge, so the zero is through
the other side's synchronizer before the signal that announces it. ``hold_q`` rises at the first core edge of a reset and stays high through the
settle step, so the fabric side sees even a short pulse.

The fabric side stops taking words while either the synchronized core reset is low or
the synchronized ``hold_q`` is high, so ``fab_in_ready`` falls at the third fabric edge
after ``core_rst_n`` falls. A pulse that ends before a fabric edge samples the reset is
still caught, because ``hold_q`` rises at the next core edge and stays high. The fabric
input port notes whether the sender
is inside a packet. If a flush starts while it is, the port takes and discards words up
to and including the next ``fab_in_last``. A fabric reset clears this record.

The fabric output port starts a message only while running, and only when the FIFO holds
the whole message (a first word with ``last``, or two words). It copies both words into
its own registers at once, so a flush or a core reset that follows does not cut it. While
the core side is not running, the parser drops its open packet and the composer drops
each message that it forms, and counts it.

Cycle budget
------------

.. list-table::
   :header-rows: 1

   * - item
     - cycles at four lanes, N = 3
   * - 4 passes x 2 rounds x 256
     - 2,048
   * - pipeline depth from memory address to accumulator, at most 20 a pass
     - 80
   * - 3 solver updates, at most 64 each
     - 192
   * - report, 13 beats and its start
     - 20
   * - total, against ceil(8/LANES) x 1,024 + 350 = 2,398
     - 2,340

At three lanes the same items give 3,364 against 3,422. The testbench measures from the
capture of the last preamble sample to the acceptance of the last report beat with
``rpt_ready`` held high.

Size
----

The lane count moves the size most, so the first synthesis counted cells by unit before
LANES was set. Both runs below synthesized the full RTL against the SS libraries at
1.0 GHz, before scan. Run ``synth-l4`` is commit 8b40135 with LANES = 4, and run
``synth-l3`` is commit c32ec43 with LANES = 3.

.. list-table::
   :header-rows: 1

   * - unit
     - first estimate
     - ``synth-l4``, four lanes
     - ``synth-l3``, three lanes
   * - lanes
     - 40,000
     - 63,181
     - 47,961
   * - reduction and accumulators
     - 3,000
     - 16,642
     - 14,356
   * - Newton solver
     - 4,000
     - 8,324
     - 8,472
   * - capture
     - 2,000
     - 2,116
     - 2,116
   * - packet unit, report, sequencer and the two FIFOs
     - 4,000
     - 10,571
     - 9,737
   * - fabric side, flush, reset synchronizers and top
     -
     - 589
     - 589
   * - memory wrappers (nine)
     -
     - 621
     - 621
   * - total cells
     - 53,000
     - 102,044
     - 83,852
   * - flops
     -
     - 11,363
     - 9,961
   * - clock gates (inferred)
     -
     - 104 (96)
     - 100 (93)
   * - area including the nine memories
     -
     - 16,416 um2
     - 14,114 um2

LANES is the value whose total comes nearest 53,000. Three lanes are 30,852 cells away
and four are 49,044 away, so LANES is 3. The cycle bound is then 3,422 (section Cycle
budget).

Every unit came out above its estimate, and the three-lane counts are the corrected
estimates from here on. A lane is about 16,000 cells, most of them in multipliers that
synthesis maps for speed and in two quarter-wave sine tables built as logic. The
reduction's weighting grows with
the lane count, by 2,286 cells a lane between the two runs, and the solver is about 8,400
cells because its multiplier, divider and wide adders are also mapped for speed. The run
record of ``synth-l4`` has the diagnosis.

The limits set ``cells`` to 106,000, twice the first estimate, and sign-off's size check
accepts a synthesized netlist of up to 1.5 times that, 159,000 cells. The three-lane
netlist is 79% of the limit and 53% of that ceiling.

Floorplan
---------

Outline
~~~~~~~

The outline is derived from the synthesized netlist by ``flow/outline.tcl``. The script
sums the standard-cell area, with each flop counted at the size of the SDFH twin that
replaces it after the floorplan, adds the memories and divides by the starting utilization
of 54%. The die, which is what integration receives, is 1.2 times as wide as it is high.
A margin of 2.16 um (eight rows) surrounds the core, so that the M4 pins of memories flush
with its south edge land on tracks.

* The core height is that of a 1.2:1 core of the needed area, rounded up to whole rows
  (0.27 um).
* The die height adds the margin twice, and the die width is 1.2 times the die height.
* The core width is the die width less the margin twice, rounded to whole sites
  (0.054 um). The core is then a little wider than 1.2:1 and holds at least the area
  needed.

The floorplan of run ``synth-l3`` counts 11,668 um2 of standard cells at scan size (9,948
flops swapped) and 3,160 um2 of memories. Note that the 14,114 um2 of the synthesis
already contains the memories. This gives:

* core area (11,668 + 3,160) / 0.54 = 27,459 um2
* core height sqrt(27,459 / 1.2) = 151.27 um, rounded up to 561 rows, 151.470 um
* die 155.790 um high and 1.2 x 155.790 = 186.948 um wide, 29,125 um2
* core width 186.948 - 4.320 = 182.628 um, exactly 3,382 sites
* utilization 53.6% of a core of 27,663 um2

In run ``floor-l3`` the script, run on the synthesized netlist with the outline cleared,
gave exactly these figures, and the routed die of run ``rebuild-l3`` is 186.948 x
155.790 um, 1.2000:1 and 29,124.6 um2.

The die area of 29,125 um2 is a sign-off limit. Up to run ``floor-l3`` the script applied
the ratio to the core, which gave a core of 181.548 x 151.470 um and a die of 185.868 x
155.790 um (1.193:1) in run ``clean-l3``. The floorplan check holds the die to 1.2:1
within half a site and to the area limit.

The outline is fixed at RTL freeze. From then on ``CORE_AREA`` and ``DIE_AREA`` are given
in the flow configuration, the script takes them as they are and reports the utilization
that results, and the outline joins the sign-off limits.

Memory row
~~~~~~~~~~

Every sample word leaves a memory for its lane and every reference word goes to all
lanes, so the memories form one row along the south edge with the lanes above them.

* The row starts at the west edge of the core, flush with its south edge, and its units
  stand back to back (``MEMORY_ROW_SPAN`` = 0).
* Sample memory k serves lane k mod LANES. A lane's memories are placed in facing pairs
  across a pin channel. The west memory of a pair is mirrored (MY) so that its pins face
  east, and the east one is R0. A lane's odd memory stands alone, mirrored, with its
  channel on its east side.
* The reference memory feeds every lane. It is inserted between two lanes' groups where it
  splits the count of memories most evenly. The groups stay whole.
* A channel is 10.0 um, rounded up to 186 sites (10.044 um). Its rows are tapped at both
  ends and hold the read registers and the hold buffers of the memory inputs.
* ``flow/macro_place.tcl`` finds the memories by name query, derives the order from
  LANES and stops if the row is wider than the core.

At three lanes the groups are lane 0 (S0, S3, S6), lane 1 (S1, S4, S7) and lane 2 (S2,
S5). The reference memory goes after lane 0, which leaves three memories west of it and
five east (after lane 1 it would be six and two). At four lanes the split is four and
four, and the reference memory is in the middle of the row. The three-lane row, from the
floorplan of run ``synth-l3``, is unchanged on the 1.2:1 outline, whose core also starts
2.160 um from the west edge of the die:

.. list-table::
   :header-rows: 1

   * - from west
     - memory
     - lane
     - orientation
     - x of west edge (um)
   * - 1
     - sample 0
     - 0
     - MY, channel east
     - 2.160
   * - 2
     - sample 3
     - 0
     - R0
     - 20.574
   * - 3
     - sample 6
     - 0
     - MY, channel east
     - 28.944
   * - 4
     - reference
     - all
     - MY, channel east
     - 47.358
   * - 5
     - sample 1
     - 1
     - MY, channel east
     - 65.772
   * - 6
     - sample 4
     - 1
     - R0
     - 84.186
   * - 7
     - sample 7
     - 1
     - MY, channel east
     - 92.556
   * - 8
     - sample 2
     - 2
     - MY, channel east
     - 110.970
   * - 9
     - sample 5
     - 2
     - R0
     - 129.384

A memory is 8.36 x 42 um and takes 155 sites (8.37 um). The row holds three pairs of
26.784 um and three lone memories of 18.414 um, 135.6 um in all, or 74% of the 182.628 um
core width. The memories take the lowest 42 um of the 151.5 um core height.

The reference word is split into 4-bit slices, one for each lane and slot, by the
sequencer's multiplexers, and each lane registers its slice (``nco_ref_q``). We placed
the packed row and a row spread over the whole width, with the reference memory centred
on the core's centre line and the units on each side evenly spaced, on the 1.2:1 outline
(run ``floor-l3``, commit 23eb7b3 with the changes of that run). Both are at SS with
estimated parasitics after detailed placement:

.. list-table::
   :header-rows: 1

   * - figure
     - packed row
     - spread row, reference centred
   * - setup WNS, functional constraints (TNS)
     - +80.4 ps (0)
     - +90.5 ps (0)
   * - setup WNS, flow constraints (TNS)
     - +51.1 ps (0)
     - +73.9 ps (0)
   * - wirelength (HPWL)
     - 310,137 um
     - 321,404 um
   * - overflowed tiles in the placer's routability estimate
     - 95 (0.11%)
     - 187 (0.21%)
   * - mean congestion of the worst 0.5% of tiles
     - 0.981
     - 0.999
   * - worst path from a memory to its read register
     - +701.1 ps
     - +700.0 ps
   * - worst path from the reference read register to a lane
     - +610.0 ps
     - +741.8 ps
   * - longest net between them (HPWL)
     - 55.6 um
     - 36.7 um

The spread row shortens the reference paths, but those keep over 600 ps of slack either
way. Its setup gains of 10 and 23 ps are within what two placements of the same netlist
differ by, since the packed row itself lost 32 ps from the old outline to the new one. It
costs 3.6% of wirelength and twice the congested tiles, and with the reference memory on
the centre line the five memories east of it stand 1.7 um apart. The row therefore stays
packed. ``MEMORY_ROW_SPAN`` above 0 still builds the spread row, and
the floorplan check then holds the reference memory to the centre line. In run
``rebuild-l3`` the packed row on the 1.2:1 die routed with no overflow and no DRC beyond
stock.

What sits where
~~~~~~~~~~~~~~~

::

                   north: fab_* pins, centred at 3/4 of the width
      +--------------------------------------------------------------------+
      |         reduction and accumulators, solver         |  packet unit, |
      |                                                    |  both FIFOs   |
    W | capture                                            |               | E
      |     lane 0     |        |     lane 1     | lane 2  |  report       |
      |                |        |                |         |  registers    |
      | S0 ch S3 S6 ch | REF ch | S1 ch S4 S7 ch | S2 ch S5|               |
      +--------------------------------------------------------------------+
                   south: scan ports

The sketch gives the intent. The block has no fences, and the layout picture of run
``release-f`` shows where placement put each unit:

* Lane 0 spreads over the west third above the row and lane 1 over the middle, both
  reaching down into the channels around their memories. Lane 2 fills the east part of
  the core, beside and above the east end of the row, rather than over its own memories.
* The reduction and accumulators sit east of the centre, between lane 1 and lane 2, and
  the solver in the north-east corner.
* The capture and memory read registers are mostly at the west edge beside the channelizer
  pins and in the channels of the row.
* The packet unit and both FIFOs sit at the north edge under and west of the fabric pins.

No fence was added, because no run showed a miss that a fence would cure. The four-lane
trial (run ``place-l4``) put the reduction and the fourth lane east of the packed row.

Keep-outs
~~~~~~~~~

* Rows are cut back 1.0 um around every memory, and the memory grid has the same halo.
* Each pin channel carries a partial blockage of 40% density from the row's base to 2 um
  above the memories, which keeps global placement from packing the channel and its mouth
  with lane logic. The blockages become soft before detailed placement, because the
  legalizer treats a partial blockage as a hard one.
* Taps are placed every 25 um in each row, and at both ends of every short row segment
  beside the memories.

Pins
~~~~

The pins of a group take consecutive slots 0.192 um apart along the edge. They alternate
between the edge's two layers, each snapped to its own tracks, so each layer carries a pin
every 0.384 um.

.. list-table::
   :header-rows: 1

   * - edge
     - layers
     - ports, in order
     - place
   * - west
     - M4, M6
     - ``chan_data[127:0]``, ``core_rst_n``, ``core_clk``, ``chan_valid``,
       ``chan_data[255:128]``
     - centred on the edge, 259 pins over 50 um of 155.8 um
   * - east
     - M4, M6
     - ``rpt_data``, ``rpt_valid``, ``rpt_last``, ``rpt_ready``
     - centred on the edge, 67 pins over 13 um
   * - north
     - M5, M7
     - ``fab_in_data``, ``fab_in_valid``, ``fab_in_last``, ``fab_in_ready``,
       ``fab_clk``, ``fab_rst_n``, ``fab_out_ready``, ``fab_out_valid``,
       ``fab_out_last``, ``fab_out_data``
     - centred at 3/4 of the width, 72 pins over 14 um
   * - south
     - M5, M7
     - ``scan_in[i]`` and ``scan_out[i]`` for chain i, and the test controls ``scan_en``
       and ``scan_mode``
     - chain i of 0 to 14 under the middle of the i-th of 15 equal strips from the west,
       chain 15 near the east corner, the test controls just east of the middle

Signals route on M1 to M7. The router uses M2 to M7, and M1 carries the cells' pins and
rails. Clock nets route on M4 to M7. M8 and M9 carry only power.

Power grid
----------

The supply enters at the block's pins, which are the M9 straps. A mesh on M9, M8 and M7
takes the current down to straps on M6 and M5 and to the rails on M2 and M1.

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width (um)
     - pitch (um)
   * - M1, M2
     - rails along the rows
     - 0.018
     - 0.54
   * - M5
     - straps
     - 0.12
     - 5.4
   * - M6
     - straps
     - 0.288
     - 5.4
   * - M7
     - mesh
     - 0.544
     - 10.8
   * - M8
     - mesh
     - 1.6
     - 10.8
   * - M9
     - mesh and supply pins, to the block boundary
     - 1.6
     - 10.8
   * - M5 over each memory
     - macro grid
     - 0.12
     - 1.296

Each pitch holds one VDD and one VSS stripe. The memories' own supply stripes run east to
west on M4, and the macro grid picks them up and meets the M6 straps. The rails connect to
M5 through a stacked via. The M6 to M7 and M8 to M9 vias get a wider cut pitch (0.078 and
0.114 um) than the grid generator would use, because its default breaks the layout rules.

Sign-off computes the power at SS from the workload run, and the grid is designed for that
total.

* The memories' Liberty gives 1.345 pJ for each clock edge, rise and fall, so 2.69 mW
  while a memory is clocked at 1.0 GHz, and 0.013 pJ for each transition of a signal pin.
  Sign-off adds 1.5 mW for each memory. In run ``composer-b`` the nine memories drew
  38.9 mW together. The Liberty is a typical view, so these are estimates.
* The logic's power comes from the activity of the workload run on the final netlist. In
  run ``composer-b`` the block drew 62.8 mW at SS, 23.9 mW of it outside the memories.

The static drop is held to 3% of the supply on each rail at SS, which is 18.9 mV of the
0.63 V on VDD and on VSS separately.

Clock tree
----------

``core_clk`` gets one tree from its pin at the middle of the west edge, built with SLVT
buffers (``BUFx12f``, ``BUFx8`` and ``BUFx4f``). The port buffers, the clock-gate copies
(``ICGx8DC``), the leaf buffers and the trim buffers are SLVT as well. In run cts-order
they raised the SLVT share from 10.2% to 11.4% of the cells, against the 25% cap, and
took 54 ps (14%) off the insertion delay at SS, on estimated parasitics. The share was
11.6% in run ``release-f``, where the clock nets are driven by 1,184 SLVT cells: 655
gate copies, the two port buffers, and 527 buffers of the tree, the leaves and the trim.
In run ``composer-b``, with about 7,000 fewer hold buffers, it was 14.2%.

* The tree builder would give the memories a macro tree of their own, clocked well ahead
  of the registers around them. Their clock pins are therefore taken off the net before
  the tree is built, and afterwards each memory gets a leaf buffer of its own, hung on
  the tree in the same way as those of the ungated flops (below).
* The builder balances gated against free branches coarsely, so the gates are shaped
  first: nested gates are flattened (the inner gate takes its parent's clock and both
  enables), and every gate is cloned by location until each copy drives at most 24
  sinks within 20 um. The copies are the builder's leaves. An SLVT ``BUFx16f`` at each
  clock port drives the root of its tree.
* Once the tree is built, the ungated flops are grouped by location under leaf buffers
  of their own, at most 24 within 20 um, and the tree that the builder made for them is
  removed with its dummy loads. Each leaf buffer goes on the clock net of a nearby gate,
  so that its flops see the arrival of the gated registers. The builder balanced its
  leaf nets without these buffers, so of the gates at most 20 um further away than the
  nearest, a leaf buffer takes the one whose clock net has the fewest loads, and no leaf
  net of the tree takes several of them.
* Leaf groups whose earliest sink arrives more than 55 ps ahead of the latest sink get
  trim buffers (``BUFx4f``, counted as 20 ps each) in front of their leaf cell, as many
  as their own latest sink allows, in up to three rounds at SS. A gate's own clock pin
  is the earliest sink of its group, a gate delay ahead of its registers, so the window
  is set well inside the 70 ps of skew that the tree aims at. In run ``cts-order`` the
  55 ps window added 339 trim buffers, where a 70 ps window had added 8.
* The copies of a gate share its enable, which then spans the gate's whole register
  group. The enable pins are grouped by location, at most 8 within 40 um, each group
  behind a ``BUFx6f`` at its centre, level by level with twice the span, and the last
  level is driven by one buffer beside the enable's driver. Left to ``repair_design``,
  the net became a chain of buffers across the lane, which cost the reset path into the
  enables 145 ps of slack (run ``floor-l3``).
* Clock wires are estimated on M5 (19 ohm/um instead of the platform's 51 ohm/um).
* The insertion delay is held to 350 ps and the skew to 80 ps over every sink, memories
  included, at SS and at FF. With that skew every register, and so every port register,
  is within 80 ps of the mean arrival that the port budgets count from. The tree aims at
  320 ps of insertion delay and 70 ps of skew at SS. In run ``composer-b`` the routed
  tree, on extracted parasitics, gave 266.2 ps and 59.4 ps at SS, and 176.9 ps and
  43.8 ps at FF. The memories' clock pins rest on their typical-only view, so these
  figures are estimates.
* After the tree the constraints are read again with propagated clocks, the scan chains
  are ordered again and their ports buffered (section Scan), and timing is repaired at
  both corners with the measured hold margin (section Hold repair).

The first tree, built by the stock builder on the four-lane trial, missed both caps (run
``cts-l4``), and its record gives the cause.

Clock gates are ``bpp_clock_gate``, a wrapper of ``ICGx1_ASAP7_75t_R``. The RTL has one
for each lane, the reduction, the solver, the capture write path and the report buffer,
seven at three lanes. Synthesis gates every bank of 8 or more flops that share an enable.
The SE pin of every gate is ``scan_en``, so all gates are open during shift. Every gate is
open while its domain is in reset, so that the synchronous reset reaches every register.

``fab_clk`` enters in the fabric group on the north edge and drives only the fabric side of
the FIFOs, the fabric ports, the fabric side of the flush and the fabric reset
synchronizer. It needs a small tree.

Hold repair
-----------

The constraints carry 10 ps of hold uncertainty on both clocks, and sign-off times hold
with it at every corner. The flow's own margin therefore covers only the error of its
parasitic estimate, and hold is repaired in two places.

* At the clock tree stage, on wires estimated from placement, and again at global routing
  on the router's estimate, every endpoint is repaired to ``HOLD_SLACK_MARGIN``, 7.04 ps.
  This is the 99th percentile of the hold slack that functional register paths lost at
  FF from the clock tree stage to the routed database with extracted parasitics, on
  release 1.0's flow (run record hold-margin). The other classes lost less at that
  percentile: 5.76 ps on scan links between leaf groups, 2.46 ps on port paths and
  2.26 ps on scan links within a group. Memory paths lost 16.93 ps. They are 162 of the
  8,009 endpoints, and the flow's repair takes one margin, so what they lose beyond
  7.04 ps is left to the ECO stage.
* FF sets the margin. Without hold buffers, at the clock tree stage, each scan link
  within a group had at least 24.6 ps more slack at SS than at FF, and each functional
  path 13.7 ps more, which exceeds what they lose more at SS (3.08 and 11.01 ps at the
  99th percentile). Port paths are the exception, since 228 of the 311 had less than
  11 ps more slack at SS. What they lose at SS beyond the margin (10.39 ps at the 99th
  percentile) is also left to the ECO stage.
* After detailed routing the ECO stage times the routed database on its extracted
  parasitics, both corners loaded, with the functional constraints, which time the scan
  inputs as well. It adds buffers wherever hold slack lies below ``ECO_HOLD_MARGIN``
  (2 ps), keeping a setup margin of 0. Only the new buffers are legalized, and only the
  nets of their pins are routed again. The constraints are read once: their port delays
  refer to register clock pins, and OpenSTA can't replace such a delay, so the shift
  constraints can't follow in the same session.
* The ECO stage then extracts its database afresh and times each mode at SS and at FF in
  a session of its own. It fails if any setup or hold endpoint misses.
* In ``shift`` OpenSTA passes no clock through a clock gate whose SE pin is held at 1,
  and leaves the gated registers untimed. The flow's own check therefore holds SE at 1
  on the scan flops instead of at ``scan_en``, and takes the paths from ``scan_en`` to
  the gates' enables as false, since the constant holds every gate open in ``shift``.
  This replaces the port's constant in a run-time copy of the constraints, so that the
  port delays count from the mean arrival over every register, as in sign-off (run
  record hold-a). Sign-off times the gated registers with the constraints as written.
* The scan order is kept (section Scan). Within one leaf group the launching and
  capturing flops share their clock net. At FF every such link had at least 11.96 ps of
  hold slack without a buffer at the clock tree stage, well above the margin, so these
  links take none.

Scan
----

The block is full scan.

* After the floorplan every flop is swapped for its SDFH twin of the same drive and Vt,
  keeping its name and nets. The only exceptions are the four flops of the two reset
  synchronizers, which have an asynchronous reset that no ASAP7 scan flop has.
* An SDFH has only the inverted output QN, so each chain inverts between flops.
* There are 16 chains. Chains 0 to 14 are on ``core_clk`` and chain 15 is on ``fab_clk``.
  Each flop's clock is traced through buffers, inverters and clock gates to its port.
* The chains are stitched after global placement, before the clock gates are cloned.
  The core flops are sorted from west to east and cut into 15 strips of equal count,
  within one flop. Each chain runs north through the west half of its strip and back
  south through the east half, so that both of its ends are at the south edge. Chain 15
  holds every fabric flop, so its length is set by the fabric side.
* The ports of chain i sit under the middle of the i-th of 15 strips of equal width, and
  those of chain 15 near the east corner (section Pins). The strips of flops are of
  equal count, not width, so a port need not sit under its own chain.
* Once the gates are cloned and the clock tree is built and trimmed, each chain is
  ordered again, with the same flops and ports. It passes through one leaf group (the
  flops of one clock-gate copy or leaf buffer) at a time, in the order of the first
  stitch. A group with flops in both halves of the chain is taken once in each half, so
  the chain keeps to its course north and back. Of the next four groups it takes the one
  that costs least in wire plus 1 um for every ps by which that group's first flop is
  clocked after the flop before it. A link from an early leaf to a late one is then
  rare. The list of chains in the results is rewritten in this order.
* Placement repair can put a buffer after a chain's last flop and hang functional loads
  on the net that the buffer drives towards ``scan_out``. When the chain is ordered
  again, only the path that serves ``scan_out`` alone moves to the new last flop, and
  those loads stay with the flop that drove them.
* In run ``cts-order`` the new order alone cut the hold buffers of the clock tree stage
  from 10,642 to 8,489. The routed database of run ``rebuild-l3`` holds 8,794 hold
  buffers, against 10,864 in run ``clean-l3``. Run ``release-f`` added 8,687 at the clock
  tree stage, and run ``composer-b``, with the measured hold margin, 1,572.
* After the second ordering every scan port without a buffer of its own gets a
  ``BUFx4f`` beside its pin, so that a ``scan_in`` port drives only the buffer's input
  and a ``scan_out`` port is driven only by the buffer's output.
* No chain ends on the first stage of a synchronizer, whose output would then reach a
  port. If it would, the last flop that is not such a stage is moved to the end, at the
  first stitch and again after the second ordering.
* Scan enable nets with more than 24 SE loads, or with loads more than 20 um apart, are
  split by location into groups within both, each behind a ``BUFx6f`` at its centre. In run
  ``signoff-l3`` an unsplit net of 66 loads missed the slew limit once routed.
* In ``scan_mode`` each domain's reset comes straight from its port, so that the tester
  controls the resets.
* Shift runs at 10 ns on both clocks with ``scan_en`` and ``scan_mode`` at 1.

The flow's constraints leave ``scan_en`` free, with a 400 ps input budget, so that the
shift paths get hold repair. ``scan_mode`` never changes within a mode, so the flow's
constraints take it as a false path. The two sign-off modes set both by case analysis.

Timing budgets
--------------

Port budgets count from the mean clock arrival at the block's registers, which the
constraints take from the built tree at each corner. The neighbour's share of each period
is the delay set on the port. Every input is driven by ``BUFx2_ASAP7_75t_R`` and every
output is loaded with 10 fF. Minimum delays are 0 on every port.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside the block
     - inside the block
   * - ``chan_valid``, ``chan_data`` (in)
     - core
     - 400 ps
     - 600 ps
   * - ``rpt_valid``, ``rpt_last``, ``rpt_data`` (out)
     - core
     - 450 ps
     - 550 ps
   * - ``rpt_ready`` (in)
     - core
     - 550 ps
     - 450 ps
   * - ``fab_in_*``, ``fab_out_ready`` (in)
     - fabric
     - 1.1 ns
     - 0.9 ns
   * - ``fab_in_ready``, ``fab_out_*`` (out)
     - fabric
     - 1.1 ns
     - 0.9 ns
   * - ``scan_in`` (in) in ``func``
     - core (chain 15 fabric)
     - 400 ps
     - 600 ps
   * - ``scan_out`` (out) in ``func``
     - core (chain 15 fabric)
     - 450 ps
     - 550 ps
   * - every port in ``shift``
     - both at 10 ns
     - 4 ns
     - 6 ns

``rpt_ready`` gets 550 ps, the complement of the 450 ps output budget, because the
equalizer drives it from its own register under the same split as our report outputs. The
450 ps left here go to the load enable of the report registers. The clock uncertainty also
comes out of the inside share (for ``rpt_ready``, 450 - 30 = 420 ps).

.. list-table::
   :header-rows: 1

   * - clock
     - setup uncertainty
     - hold uncertainty
   * - ``core_clk``
     - 30 ps
     - 10 ps
   * - ``fab_clk``
     - 60 ps
     - 10 ps

The same figures apply in ``shift``. Setup and hold are checked in both modes at SS and
FF, with a derate of 5% early and late on cells and nets. The memory has only a typical
view (0.7 V, 25 C), so its cells get 10%, and figures that rest on its timing are
estimates.

The following paths are bounded by a maximum delay of 0.8 ns without clock latency and
have no hold check:

* the Gray pointers and the flush handshake into the first stage of their two-stage
  synchronizers, in both directions
* the FIFO words into the reading domain
* the two reset ports, which are asserted asynchronously

A pointer launched by the core can change every core cycle, so the bits of one update
must reach the synchronizer within one core period of each other. Their spread is at most
the bound plus the skew plus the larger uncertainty, 800 + 80 + 60 = 940 ps, inside the
1,000 ps period. The FIFO words are read only behind the synchronized write pointer, and
with the same bound they settle before the pointer that announces them.
