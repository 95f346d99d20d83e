.. ===========================================================================
.. specification.rst    Skagway-OPD design specification
.. ===========================================================================

================================
Skagway-OPD design specification
================================

1 Design
========

Skagway-OPD classifies the preambles of Wi-Fi packets on one 80 MHz segment
so that the MAC can decide on a spatial-reuse transmission. The block takes the
four 20 MHz subchannels of its segment as one interleaved sample stream from
four antennas. For each subchannel it detects the packet, finds the symbol
timing and the carrier offset, transforms the training and signal symbols,
combines the antennas, decodes the signal fields, looks up the BSS color and
writes a one-byte verdict into the 128-bit cascade record that passes through
every instance of the chip.

The block is one hard macro in ASAP7, closed at 1.0625 GHz (941 ps) at the SS
corner (0.63 V, 100 C). The sign-off level is named ``opd`` and its top module
is ``skagway_opd``. What is seen at the ports and registers is given in the
Skagway-OPD interface specification. This document gives the units, the
schedule and every arithmetic step, exactly enough for the reference model and
the RTL to agree bit for bit.

2 Data flow
===========

Samples flow from north to south. The units are listed in Table 1 in the order
of the data flow.

.. table:: Table 1. Units

   =================== ============= ======================================================
   Module              Copies        Function
   =================== ============= ======================================================
   opd_ingest          1             AXI4-Stream slave, buffer write address, sample index
   opd_sample_port     4             sample buffer and its arbiter
   opd_detector        4             autocorrelations, packet state, timing, carrier offset, RSSI
   opd_fft_sched       1             job queue and buffer read sequencing
   opd_fft_lane        FFT_LANES     carrier rotator and 64-point FFT
   opd_combiner        1             channel estimates, maximal-ratio combining, soft bits
   opd_deinterleaver   1             soft-bit store, deinterleaved read
   opd_viterbi         1             64-state decoder, survivors, traceback
   opd_sig_check       1             L-SIG checks, repeated-SIG test, format, CRC, fields
   opd_classifier      1             color table, OBSS-PD decision, hit counts, verdicts
   opd_cascade         1             cascade record registers and merge
   opd_ring_node       1             ring frames on ``ring_clk``, handshake to ``clk``
   opd_config          1             registers, table requests, read-back
   =================== ============= ======================================================

``FFT_LANES`` is 2 or 4. With 2 lanes a job is done in two passes (antennas 0
and 1, then 2 and 3). With 4 lanes a job is one pass.

3 Notation
==========

All arithmetic is on two's-complement integers. ``x >>> n`` is an arithmetic
right shift (floor division by 2^n). ``sat_w(x)`` clamps x to the signed range
of w bits. ``msb(x)`` is the index of the highest set bit of a positive x.
A complex value is a pair (I, Q). Sample indices of a subchannel count the
samples written since ``rst_n`` ended, modulo 2^16, starting at 0. Phases are
unsigned fractions of a turn: a 16-bit angle has 2^16 units per turn and a
20-bit phase has 2^20 units per turn.

The reference model follows these steps in this order. Where a step names a
width, intermediate results never overflow that width.

4 Ingest and sample buffers
===========================

4.1 Ingest
----------

``s_axis_tready`` is the main domain's synchronous reset (section 10), so
every beat is accepted while the logic is out of reset. An accepted beat is registered. In
the next cycle its 128-bit word is written to the sample buffer of subchannel
``s_axis_tuser`` at that subchannel's write address, the address and the
sample index of the subchannel advance by one, and the detector of the
subchannel receives the sample and its index.

A subchannel delivers one sample every 53.125 cycles at line rate. Beats of
one subchannel must be at least 40 cycles apart, and that spacing may be
sustained. Each detector holds two pending samples. A sample that arrives
while both are full is written to the buffer, skipped by the detector, and
sets that subchannel's overrun flag (``STATUS`` register).

4.2 Sample buffer word
----------------------

Each sample buffer (``fakeram_256x128``, 256 words) holds the last 256 samples
of one subchannel. Sample n is at address n mod 256, in the same layout as
``s_axis_tdata``: antenna a occupies bits 32a+31 to 32a, with I in bits
32a+15 to 32a and Q in bits 32a+31 to 32a+16.

4.3 Buffer port
---------------

One ``opd_sample_port`` serves each buffer with one access per cycle, in this
priority: the ingest write, then a detector read, then an FFT read. A detector
read or FFT read that loses waits and is repeated in a later cycle. Read data
is valid in the cycle after the access. The order of the ingest write and a
read of another address is free. A read of the address being written in the
same cycle cannot happen because the write wins the cycle.

5 Detector
==========

Each detector runs once for every sample of its subchannel. Only the top 8
bits of each I and Q value are used (bits 15 to 8 of each 16-bit field,
signed). Write r_a[n] for the 8-bit complex sample of antenna a at index n.
Samples older than index 0 (before the first sample after reset) read as 0.

5.1 Running sums
----------------

For every new sample n, the detector reads samples n-16, n-32, n-64 and n-128
from its buffer and updates three running sums. c16 and p16 start from 0 at
reset, and c64 from (-128, 0)::

   c16[n] = c16[n-1] + sum_a ( r_a[n] * conj(r_a[n-16])  - r_a[n-16] * conj(r_a[n-32]) )
   p16[n] = p16[n-1] + sum_a ( |r_a[n]|^2 - |r_a[n-16]|^2 )
   c64[n] = c64[n-1] + sum_a ( r_a[n] * conj(r_a[n-64])  - r_a[n-64] * conj(r_a[n-128]) )

with ``x * conj(y) = (xI*yI + xQ*yQ, xQ*yI - xI*yQ)`` and
``|x|^2 = xI^2 + xQ^2``. The sums are exact: c16 fits 24 bits per component,
p16 fits 23 bits and c64 fits 26 bits per component. The magnitudes used below
are the L1 norms ``a16 = |c16.I| + |c16.Q|`` and ``a64 = |c64.I| + |c64.Q|``.

Taking the top byte truncates, which lowers each I and Q value by half an
LSB on average. Over noise of an LSB or more that adds 1/2 to every term of
c64 on I, and 128 over its 64 samples and four antennas. The start value
of c64 cancels this offset for good, which matters for weak packets, whose
c64 is only a few hundred.

5.2 Packet state
----------------

The detector holds the state given in Table 2. All comparisons are made after
the running sums of sample n have been updated. ``run`` counts samples.

.. table:: Table 2. Detector states

   ========= ========================================================= ==================================================
   State     Action at each sample n                                   Next state
   ========= ========================================================= ==================================================
   IDLE      if 2*a16 > p16 and p16 >= MIN_POWER, run += 1,            STF when run reaches 32, latching c16_lat = c16
             else run = 0                                              and p16_lat = p16 of this sample (RSSI, 5.4),
                                                                       with stf_peak = 0
   STF       run += 1; if a64 > stf_peak: stf_peak = a64               WAIT when 2*a16 <= p16, with stf_end = n,
                                                                       dip = n, dip_a64 = a64 and no fall;
                                                                       IDLE when run reaches 200
   WAIT      if a64 <= dip_a64: dip = n and dip_a64 = a64;             LTF when n = stf_end + 96, with M = a64,
             if there is no fall yet and 2*a64 < stf_peak: fall = n    c64_lat = c64, flat = 0 and
                                                                       F = min(stf_end + 151, dip + 97, fall + 129),
                                                                       the last term only where fall was set
   LTF       d = abs(D.I) + abs(D.Q), D = c64[n] - c64[n-1];           JOBS when flat was 16, d[n] + d[n-1] > M >> 6
             flat += 1 if d <= M >> 7, else flat = 0, until            and n - 1 >= F - 4, with n_ref = n - 1 (edge
             flat is 16, then flat holds; run += 1; unless             exit); JOBS when 2*a64 < M, with n_ref = F if
             the edge exit is taken: if a64 > M: M = a64 and           n - F > 0, else n_ref = n - 32 (either
             c64_lat = c64                                             way, carrier offset 5.3 and LTF job posted);
                                                                       IDLE when run reaches 200
   JOBS      post the jobs of Table 3 in turn, until the last one      IDLE when n - n_ref, modulo 2^16, reaches or
             or an abort                                               passes 320 + HOLD_OFF
   ========= ========================================================= ==================================================

``run`` is cleared on every state change. The WAIT action is not taken at the sample that ends
the state. Indices and their differences are taken modulo 2^16. In LTF the
edge exit is tested first, with M and flat as they stood before the sample, and a sample that
takes it leaves M and c64_lat unchanged. Otherwise a sample that raises M
cannot end the state. When an end condition and the limit of 200 samples
meet on one sample, the end condition is taken. MIN_POWER and
HOLD_OFF come from the ``DETECT`` register. An abort from the signal checks
(7.4) drops the jobs of the packet that are not yet posted. It has no effect
in any other state. The end of JOBS depends only on n_ref, so the detector
re-arms at a sample that the reference model can predict.

n_ref is the estimate of the index of the first sample of L-SIG (its guard
interval included). While r[n] repeats r[n-64] inside the long training
field, every term that enters c64 equals the one that leaves it, so d stays
at the noise and flat reaches 16 on the 33-sample plateau of c64, whatever
the carrier offset. The first sample of L-SIG breaks the repetition and
raises d to about the mean power of one sample (M >> 6), so the edge exit
is taken at that sample or the next and n_ref lands one sample early or on
it. The sum over two samples keeps a single noise spike on the plateau from
ending the state.

The half-maximum exit serves a plateau that noise or the channel breaks up,
which happens below about 20 dB SNR. The crossing itself is bent by the
cross terms of L-SIG with the second long training symbol, by up to 19
samples on a noise-free flat channel and by 30 or more at 10 dB, so it only
marks that L-SIG has begun. The estimate then comes from F, the earliest of
three marks that need no plateau. The STF state ends about 9 samples after
the short training field, so L-SIG starts near stf_end + 151. a64 is least
where the window of c64 pairs the first 64 samples of the long training
field with the end of the short one, 97 samples before L-SIG. On its way
down a64 passes half the level of the short training field, which stf_peak
holds, where half the window still pairs short training samples, 129
samples before L-SIG. The first two marks read the noisy end of the short
training field and on weak packets often err late together; the third
reads the middle of the falling slope. The earliest mark is taken because a
late estimate costs latency and an early one only moves the window into the
guard interval. A crossing after F leaves n_ref = F however late it comes;
n - 32 is taken only where the crossing comes at or before F. The edge exit
counts only from 3 samples before F, so that a noise step on the rising
edge of c64 cannot end the state early.

The reference model's sweep over every LENGTH and four formats at a noise
of 100 RMS gives -7 to 0, -8 to +2 and -11 to +3 samples for packets 16,
20 and 23 dB under the nominal level on flat channels, and -11 to +5, -11
to +10 and -14 to +7 on multipath channels of 3 samples' spread. On a flat
channel at 15 dB it gives -6 to +1, on multipath channels at 20 dB -5 to
+4, and noise-free and at 30 dB the edge exit still gives -1 to +1 on a
flat channel and -1 to +3 on multipath channels. Over 20,000 random draws
at each level, with a gain of 0.4 to 1.5 and an occasional second tap on
each antenna and a carrier offset of up to 200 kHz, the estimate lands 4 or
more samples late on 0, 9 and 132 packets 20, 23 and 26 dB under nominal,
and 13 or more late on 0, 0 and 5. Section 12.4 gives what these tails
cost in latency.

5.3 Carrier offset
------------------

Angles are taken by the CORDIC of 5.6 on c16_lat and c64_lat, giving 16-bit
angles t16 and t64. The offset w is a signed 20-bit phase step per sample::

   wc = sign_extend_20(t16)
   r  = wrap_20(16 * t64 - 64 * wc)          (signed 20-bit result)
   w  = wc + (r >>> 6)

wrap_20 keeps the low 20 bits as a signed value. The coarse step wc comes from
the 16-sample period and covers +-625 kHz. The fine correction r comes from
the 64-sample period, so the result keeps the range of wc with the precision
of the long symbols.

5.4 RSSI
--------

With P = p16_lat (the power over 16 samples of four antennas)::

   e    = msb(P)                               (P = 0 gives code 0)
   f    = the four bits of P below bit e       (zero-filled when e < 4)
   code = 3*e + L[f]
   L    = 0 0 1 1 1 1 1 2 2 2 2 2 2 3 3 3      (f = 0 .. 15)
   rssi = sat_8(code + RSSI_OFFSET)

L[f] is 10*log10(1 + f/16) rounded to the nearest integer. rssi is in dBm,
signed, in 1 dB steps, and RSSI_OFFSET comes from the ``LEVELS`` register.
RSSI_OFFSET is the value in force when the detector enters STF.

5.5 Symbol jobs
---------------

Every FFT window starts B = 4 samples early, inside the guard interval, to
leave margin for timing error and channel spread. The jobs of one packet are
listed in Table 3. Each job is posted once the last sample of its window
(start + 63) has been written, and never while the previous job of the same
subchannel is still unaccepted.

.. table:: Table 3. Jobs of one packet

   ======= ==================== ============================
   Job     Window start         Symbol
   ======= ==================== ============================
   LTF     n_ref - 64 - B       second long training symbol
   LSIG    n_ref + 16 - B       L-SIG
   RLSIG   n_ref + 96 - B       RL-SIG, or first data symbol
   SIGA1   n_ref + 176 - B      HE-SIG-A1 or U-SIG-1
   SIGA2   n_ref + 256 - B      HE-SIG-A2 or U-SIG-2
   ======= ==================== ============================

A job carries its subchannel, its kind, the buffer address of its window
start (start mod 256), the step w and the start phase::

   phase0 = wrap_20( w * sign_extend(start - n_ref) )

where start - n_ref is taken as a signed 16-bit value.

5.6 CORDIC angle
----------------

The angle of (x, y), two signed integers, is computed by 16 vectoring
iterations. A[i] = round(2^16 * atan(2^-i) / (2*pi)) for i = 0 to 15::

   t = 0
   if x < 0: x, y, t = -x, -y, 32768
   for i in 0 .. 15:
       if y > 0: x, y, t = x + (y >>> i), y - (x >>> i), t + A[i]
       else:     x, y, t = x - (y >>> i), y + (x >>> i), t - A[i]
   angle = t mod 65536

x and y are held in 28 bits. The table A starts 8192, 4836, 2555, 1297, 651.

6 FFT lanes and combining
=========================

6.1 Scheduler
-------------

The scheduler holds one pending job for each subchannel. At each pass
boundary it starts the next pass in this order: a signal job (LSIG, RLSIG,
SIGA1, SIGA2) before an L-LTF pass, and among equals the lowest subchannel
first. An L-LTF job with 2 lanes is two passes and yields to a signal job
between them. A pass reads 64 consecutive buffer words from the window start
(addresses wrap at 256) and steps the lanes once for each word read. The lanes
advance only on a step. After the last pass in the queue the scheduler steps
the lanes with zero input until they are empty. The scheduler does not issue
a read while the combiner's input queue cannot take the outputs already in
flight.

6.2 Rotator
-----------

Each lane first removes the carrier offset. For the j-th sample of a pass
(j = 0 to 63) the phase is ``phi = (phase0 + j*w) mod 2^20`` and::

   p     = ((phi + 2048) >> 12) mod 256
   c     = C[p] = round(2047 * cos(2*pi*p/256))
   s     = S[p] = round(2047 * sin(2*pi*p/256))
   out.I = sat_12((xI*c + xQ*s + 16384) >>> 15)
   out.Q = sat_12((xQ*c - xI*s + 16384) >>> 15)

where (xI, xQ) is the antenna's full 16-bit sample. This multiplies by
exp(-j*phi) and keeps 12 bits.

6.3 FFT
-------

The FFT is the 64-point radix-2^2 decimation-in-frequency algorithm in a
single-path delay-feedback pipeline. It is given here as the order of
operations on a frame x[0..63] (the rotator outputs in input order). Every
butterfly output is halved::

   H(v) = sat_12((v + 1) >>> 1)          (each of I and Q, v the exact sum)

Stage pair k (k = 1, 2, 3) works on blocks of size N_k = 64, 16, 4. For each
block starting at b and for m = 0 .. N_k/2 - 1 (BF2I)::

   u = x[b+m]; v = x[b+m+N_k/2]
   x[b+m] = H(u + v); x[b+m+N_k/2] = H(u - v)

then for each half-block of size N_k/2 starting at h = b + g*N_k/2 (g = 0, 1)
and m = 0 .. N_k/4 - 1 (BF2II)::

   u = x[h+m]; v = x[h+m+N_k/4]
   if g = 1: v = (v.Q, -v.I)                (multiply by -j)
   x[h+m] = H(u + v); x[h+m+N_k/4] = H(u - v)

then, for k = 1 and 2, each quarter-block q (q = 0..3, in order: sums of
BF2I and BF2II, sum/difference, difference/sum, difference/difference) and
element m = 0 .. N_k/4 - 1 is multiplied by W^(e) with
e = m * [0, 2, 1, 3][q] * (64 / N_k)::

   Wc = round(1024 * cos(2*pi*e/64)),  Ws = round(-1024 * sin(2*pi*e/64))
   y.I = sat_12((x.I*Wc - x.Q*Ws + 512) >>> 10)
   y.Q = sat_12((x.I*Ws + x.Q*Wc + 512) >>> 10)

Multiplication by W^0 is skipped (no rounding). After the third stage pair
the element at position p holds bin k = bitrev6(p), and equals the DFT bin
divided by 64. Bin k is tone k for k < 32 and tone k - 64 otherwise. The lane
emits the bins in position order with their bin number and the job's tag.

6.4 Tones
---------

The tone sets are given in Table 4. Pilots (+-7, +-21) and DC are never used.

.. table:: Table 4. Tone sets

   ============ ============================================== =======
   Set          Tones                                           Count
   ============ ============================================== =======
   LTF          -26 .. 26 without 0                              52
   DATA48       -26 .. 26 without 0, +-7, +-21                   48
   DATA52       -28 .. 28 without 0, +-7, +-21                   52
   EXTRA        -28, -27, 27, 28                                  4
   ============ ============================================== =======

Data subcarrier d counts the tones of DATA48 or DATA52 from the lowest
frequency upward, from d = 0.

The long training symbol L[k] for tones -26 to 26 is::

   1 1 -1 -1 1 1 -1 1 -1 1 1 1 1 1 1 -1 -1 1 1 -1 1 -1 1 1 1 1 0
   1 -1 -1 1 1 -1 1 -1 1 -1 -1 -1 -1 -1 1 1 -1 -1 1 -1 1 -1 1 1 1 1

The EXTRA tones of L-SIG and RL-SIG carry the known values v = -1, -1, -1, 1
on tones -28, -27, 27, 28.

6.5 Channel estimates
---------------------

The estimate SRAM (``fakeram_256x128``) word at address {subchannel, bin}
holds H for four antennas. Antenna a occupies bits 24a+23 to 24a, I in the
lower 12 bits and Q in the upper 12. Bits 127 to 96 are written as 0.

LTF job, every tone k of LTF::

   H_a[k] = sat_12(L[k] * Y_a[k])

With 2 lanes the first pass writes antennas 0 and 1 with zero in the fields
of antennas 2 and 3, and the second pass reads the word and writes it back
with antennas 2 and 3 filled in. The combiner takes two cycles for each
output of that pass, and its input queue paces the lanes (6.1).

The same job sums the estimate power and sets the soft-bit shift of the
subchannel::

   A = sum over a and k in LTF of (H_a[k].I^2 + H_a[k].Q^2)
   shift = max(0, msb(A) - 8)                        (A = 0 gives 0)

LSIG job: the EXTRA tones of every antenna, Y_L, are written into the
estimate words of the EXTRA bins (27, 28, 36 and 37) in the layout of an
estimate. Those words are free at that time, because the previous packet of the
subchannel has finished its signal jobs. RLSIG job: the EXTRA tones give the
estimates, which replace Y_L in the same words::

   H_a[k] = H( v[k] * (Y_L,a[k] + Y_R,a[k]) )        (H of 6.3)

With 2 lanes both jobs update the EXTRA words by read-modify-write, as the
second L-LTF pass does, and the antennas of the other pass are kept. These
estimates are written for every packet, because the repeated-SIG test comes
later. They are in place before the SIGA1 job of the same packet.

6.6 Maximal-ratio combining
---------------------------

For a signal job, each tone k of its data set (DATA48 for LSIG and RLSIG,
DATA52 for SIGA1 and SIGA2) is combined over the antennas, with H read from
the estimate SRAM::

   z[k]  = sum_a ( H_a[k].I * Y_a[k].I + H_a[k].Q * Y_a[k].Q )
   soft  = max(-15, min(15, z[k] >>> shift))

With 2 lanes the first pass leaves a partial sum for each tone and the second
pass completes it. The soft bit is 5 bits, signed. A positive value means
coded bit 1 (BPSK maps bit 0 to -1 and bit 1 to +1). The soft bits of the
EXTRA tones of SIGA1 and SIGA2 are also captured for read-back
(``EXTRA_SOFT`` registers).

7 Decoding
==========

7.1 Deinterleaving
------------------

The deinterleaver keeps, for each subchannel, two regions of 52 soft bits.
LSIG and RLSIG use region 0 (48 soft bits). SIGA1 uses region 0 and SIGA2
region 1. Each soft bit is stored at its coded-bit position as it arrives, so
the decoder reads the pair of a trellis step in one access. Coded bit j of a
symbol lies on data subcarrier::

   d = 3*(j mod 16) + floor(j/16)      (48 coded bits)
   d = 4*(j mod 13) + floor(j/13)      (52 coded bits)

A codeword is ready when its last symbol is complete: LSIG alone (48 coded
bits, 24 trellis steps), RLSIG alone (48, 24), or SIGA1 and SIGA2 together
(104, 52, coded bits 0 to 51 from SIGA1 and 52 to 103 from SIGA2). Codewords
go to the decoder one at a time, in the order they became ready. Region 0
of a subchannel is not overwritten before its codeword has been read.

7.2 Viterbi decoder
-------------------

The code is the rate-1/2, constraint-length-7 code with generators 133 and
171 (octal). The state s is the last six input bits, s[5] the newest. From
predecessor p with input bit u the coded bits are::

   A = u ^ p[4] ^ p[3] ^ p[1] ^ p[0]
   B = u ^ p[5] ^ p[4] ^ p[3] ^ p[0]

and the next state is {u, p[5:1]}. Step t takes soft bits sA = coded bit 2t
and sB = coded bit 2t+1. The cost of hypothesis bit b for soft bit x is::

   m1(x) = ((15 - x) * 13 + 32) >> 6       (cost of b = 1, 0 .. 6)
   m0(x) = ((15 + x) * 13 + 32) >> 6       (cost of b = 0, 0 .. 6)
   bm    = m_A(sA) + m_B(sB)               (0 .. 12)

Path metrics are 7 bits, modulo 128, and start at 0 for state 0 and 16 for
every other state. For each new state s' = {u, q}, the predecessors are
p0 = {q, 0} and p1 = {q, 1}::

   c0 = (pm[p0] + bm(p0, u)) mod 128
   c1 = (pm[p1] + bm(p1, u)) mod 128
   d  = 1 if signed_7(c0 - c1) > 0 else 0
   pm'[s'] = c1 if d else c0

The 64 decision bits d of step t form one word, bit s' for state s', written
to the survivor register file at address t. The comparison by the sign of a
7-bit difference is right only while the two candidates differ by at most 63.
The largest spread of the 64 metrics plus the largest branch metric, for this
code and this metric, is computed by the reference model's bound script and
is given in 7.3. An assertion in the decoder checks the candidate difference
in every add-compare-select against metrics kept without wrap-around, and the
reference model makes the same check. The testbench cannot see inside the
block, so it runs the cases that drive the difference to its bound.

After the last step, traceback starts from state 0 (the six tail bits are
zero). For t from the last step down to 0, with the word of step t::

   bit[t] = s[5]
   s      = {s[4:0], word[s]}

7.3 Path-metric bound
---------------------

With per-bit costs from 0 to q, the review of the plan found a reachable
metric spread of 8q and a candidate difference of 10q, so q must be at most
6. The costs of 7.2 give q = 6 and a candidate difference of at most 60
against the 63 that the comparison tolerates. The starting spread of 16 lies
inside the reachable steady-state spread. The reference model's bound script
repeats this computation and fails if the bound exceeds 63.

7.4 Signal checks
-----------------

L-SIG (24 decoded bits b[0..23]): RATE is b[0..3], b[4] is reserved, LENGTH
is b[5..16] (b[5] least significant), b[17] is even parity over b[0..17] and
b[18..23] is the tail. L-SIG passes when the parity holds and b[3] is 1. A
failing L-SIG gives a verdict of class SIG_ERROR and aborts the packet.

RL-SIG: the 24 bits decoded from the RLSIG job are compared with those of
L-SIG. If they differ, the packet is legacy: verdict class LEGACY, format 0,
and the packet is aborted. If they are equal, the format follows from LENGTH
mod 3: 0 is EHT, 1 is HE SU, 2 is HE MU.

Signal field (52 decoded bits): the CRC is computed over b[0..41] with the
8-bit register c initialized to all ones and the polynomial x^8 + x^2 + x + 1,
one bit at a time::

   for i in 0 .. 41:
       f = c[7] ^ b[i]
       c = ((c << 1) & 0xFF) ^ (f ? 0x07 : 0)
   crc = ~c[7:4]                         (c[7] sent first, in b[42])

The field passes when b[42..45] equals crc[3], crc[2], crc[1], crc[0]. Both
tails (b[18..23] of L-SIG and b[46..51] of the field) are also compared with
zero, but that comparison cannot fail, because the traceback of 7.2 starts
from state 0, which forces the last six decoded bits to zero. A failing field
gives class SIG_ERROR. A passing field gives the BSS color and the UL flag by
format, as in Table 5.

.. table:: Table 5. Fields by format

   ========= =============== ===========
   Format    BSS color       UL flag
   ========= =============== ===========
   HE SU     b[8..13]        b[2]
   HE MU     b[5..10]        b[0]
   EHT       b[7..12]        b[6]
   ========= =============== ===========

The least significant color bit is the lowest index.

8 Classification
================

A packet with a passing signal field is classified by its color c, its RSSI
and the color table word of c (Table 6 of the interface specification). The
class is decided in this order:

1. c equals OWN_COLOR: INTRA_BSS.
2. The color's valid bit is clear: UNKNOWN_COLOR.
3. The level is the word's OBSS-PD level when its SRG bit is set, else
   NON_SRG_LEVEL. RSSI below the level gives SR_ALLOWED, else SR_BLOCKED.

For SR_ALLOWED and SR_BLOCKED the hit count of c is incremented (saturating)
by a read-modify-write of the table. The verdict byte and the LAST_INFO
register of the subchannel are updated for every class.

9 Cascade
=========

``casc_in`` is registered at the west edge and again at the east edge, so
``casc_out`` follows ``casc_in`` two cycles later. Between the two registers,
bytes 4s to 4s+3 (s the segment index) are replaced by the block's own four
verdict bytes while the ownership bit is set and the main domain is out of
reset. The record registers have no reset. An own byte takes the verdict when
it is decided, and its bits 6:0 are cleared when the detector of its
subchannel enters STF (5.2).

10 Clocks and resets
====================

``clk`` runs every unit but the ring node, and ``ring_clk`` runs the ring
node. They are asynchronous. Each reset input is synchronized by
``opd_reset_sync``. Its first two flops assert at once and release after two
edges of the clock, and two plain flops behind them make the assertion
synchronous as well. The synchronous reset asserts at the second or third
edge after the input falls, so the registers take their reset values one
edge later, and it releases at the fourth or fifth edge after the input
rises.
Every register of the domain takes this reset synchronously, and the
port-facing outputs are registers that it clears: ``s_axis_tready``, the
merge of the own bytes into ``casc_out`` and ``ring_out_valid``. An
asynchronous assertion would reach those outputs at an arbitrary point of the
clock period and could reach a neighbour's registers as a part-merged record
or a metastable valid.

The handshake between the ring node and the main domain is a toggle pair.
The ring side toggles ``req`` with the command held in its registers, the
main side executes it and toggles ``ack`` with the result held in its
registers. Each toggle crosses through an ``opd_sync`` (two flops, no reset).
The synchronized reset of each domain also crosses to the other as a level.
While the ring domain is in reset, the main side copies the synchronized
``req`` into its edge detector and its ``ack``, so no edge is seen when the
reset ends. While the main domain is in reset, it does the same, and its
``ack_ok`` flag is 0, so a command acknowledged then is reported as not
executed. The main side keeps copying for one cycle after the synchronized
ring reset ends, because the ring node's last update of ``req`` can arrive one
cycle after that level. While the ring node sees the main domain in reset, it
clears ``req`` and sends no request, so both toggles settle at 0 when both
domains start from reset (copying in both directions would leave them unknown
in a four-state simulation). The reset value of the command registers is a
read of register 0, which has no side effect.

A command whose acknowledge has not returned by cycle 14 of its frame is sent
on with NACK, and the ring node refuses later frames until the acknowledge
returns. This happens only with ``clk`` stopped, in which case the command is
executed once the clock runs again although it was reported as not executed.

A detector overrun (4.1) leaves the running sums of that subchannel inexact
until the next main reset, because the skipped sample is never added. The
overrun flag tells software to reset the block.

11 Sizes and margins
====================

The planned size of the block is the frozen RTL's 111,295 synthesized cells
(15,360 flops), in place of the first plan's 50,000. The sign-off limits
carry a cells figure of 100,000, and the size check allows synthesis 1.5
times that figure, 150,000 cells.

A subchannel symbol of four antennas takes 128 cycles with 2 lanes, so the
four subchannels of an 80 MHz symbol take 512 of the 4,250 cycles of a 4 us
symbol. The latency from the last sample of the SIGA2 window (n_ref + 315) to
the verdict on ``casc_out`` is budgeted in Table 6 for the subchannel served
last.

.. table:: Table 6. Verdict latency, 2 lanes

   =================================== ========
   Step                                Cycles
   =================================== ========
   Last sample written                 2
   FFT input, four subchannels         512
   Lane drain and combining            80
   52 trellis steps                    52
   Traceback with read latency         56
   CRC, table read, decision           6
   Cascade merge to ``casc_out``       2
   Total, against 800                  710
   =================================== ========

The other worst case is three signal jobs behind an L-LTF pass with its
read-modify-write, 2 + 128 + 384 + 80 + 116 = 710.

The cascade ports leave 941 - 612 = 329 ps inside the block on each side.
The cascade flops therefore sit at their pins behind one buffer, and each
side is held to 200 ps at SS as a design target, read from the block's
Liberty.

12 Floorplan and clocking
=========================

12.1 Outline
------------

The outline is set from the synthesized netlist at 53% utilization, counting
every flop at the size of its scan flop, the tap cells and the macros over the
core, with the height 1.25 times the width. The frozen RTL (run r05) gives
the figures in Table 7, and this outline is fixed for every later netlist,
which fills it at its own utilization (55.0% at the floorplan for the RTL
of commit 449dfda, run r21). The floorplan rules hold only an outline that
is not frozen to the 53%.

.. table:: Table 7. Outline at RTL freeze

   =============================== =====================
   Item                            Value
   =============================== =====================
   Standard cells, scan size       15,413 um2
   Tap cells                       199 um2
   Macros                          7,344 um2
   Core at 53%                     43,309 um2
   Die, width by height            186.624 by 233.280 um
   =============================== =====================

The core stands one row height inside the die on every side.

12.2 Macros and pins
--------------------

Every macro is placed in orientation R0, with its pins on its west edge. The
four sample buffers stand in a row flush with the north edge, subchannel 0
westmost, each with a channel of 25.4 um on its west side that holds its
sample port, detector and the hold buffers of its pins. The estimate SRAM
stands 0.096 um under sample buffer 3 and shares its channel. The gap keeps
the M4 wire of the buffer's lowest pin at least 72 nm from the SRAM's M4 obstruction,
which abutment left at 48 nm. An 18 um
band east of that column holds the cascade output registers and the ring
output. The survivor register file and the color table are flush with the
south edge, next to the decoder and the classifier.

The pins are placed by edge as the interface specification gives them. The
``s_axis`` pins of antenna a stand over channel a on M5 at a 0.288 um pitch.
The cascade and ring pins start 4 um above the south edge on M4 at a
0.192 um pitch, each east pin at the offset and on the layer of its west
partner, so that instances abut. ``clk`` is at the center of the south edge,
with the main-domain pins to its west and the ring-domain pins to its east.
The main reset synchronizer sits under ``s_axis_tready``, because its output
is that port.

12.3 Clocks, grid and scan
--------------------------

``clk`` enters at the south pin and must reach every flop and the SRAM clock
pins within 350 ps at SS, with a skew of at most 80 ps among the flops. The
SRAM clock pins are clocked late on purpose (below), so they are held to the
insertion limit and their hold, and take no part in the skew. The port registers
must lie within 47 ps (5% of the period) of the mean arrival, and every port
budget counts from that mean. The tree is a scripted trunk: an SLVT BUFx16f
at the pin, a repeater up the centre column and an H-tree from the core
centre that splits four ways to a 4 by 4 grid of region taps. Every trunk
net after the root buffer has double spacing and a width from the kit's
width tables, 0.12 um on M5 and 0.16 um on M6 and M7, and the layers' own
width on M2 to M4. These widths hold through the detailed route only. The
router rewrites every net that keeps its wires in the timing ECO without
the rule's widths, and a wide net that it routes again there is spaced
against neighbours drawn at the default width, so the ECO routes every net
with the rules off: the signed-off layout's trunk has the layers' own widths
and the LEF's spacing, and the sign-off extraction times it so. Each
unit-level clock gate is
cloned once for every cluster of about 300 of its registers, and each clone
stands at its cluster's centre, shares the enable and ``scan_en`` of its
original and is fed from its region tap. The free registers of a region hang
on free taps of about 300 flops each, so gated and free branches both pass
one cell below the region tap. The trunk, the taps, the gates and their
clones and the leaf buffers are SLVT. Every branch is measured before any
padding and then padded with delay buffers to a common target, set so that
the latest register arrives by 350 ps at SS with estimated parasitics. The
estimate reads the routed tree late, which leaves the margin for the routing
that follows. The SRAM clock pins are clocked 20 ps after the common target,
because setup into the SRAMs is short while their outputs have over 200 ps
to spare, and their inputs keep 50 ps of hold. The ``casc_in`` port
registers have a tap of their own 15 ps ahead of the common target, which
saves hold buffers behind ``casc_in``. Clock gates sit in the units they
gate, and their test enable is ``scan_en``. After the tree, run r08 gives 248
to 318 ps at the flops and up to 331 ps at an SRAM clock pin, a skew of 70 ps
and 31 ps for the port registers, with estimated parasitics.

The power grid uses M1 and M2 followpins, M5 pairs every 2.7 um and M6
pairs every 5.4 um that also reach the SRAMs' M4 rails, 0.544 um M7 straps at a 10.8 um pitch
that cross the M6 and M8 straps, and 1.6 um straps on M8 and M9 at a 5.4 um
pitch, with the supply pins on M9. One via array joins the M2 followpins to
M5, and every other array joins two adjacent layers, so no stack from M5 to
M8 leaves an M6 or M7 landing wider than the 640 nm limit, and the arrays
from M6 up use a cut pitch of 78 nm (114 nm from M8 to M9). Each SRAM has a
grid of its own centred on its M4 rails, because the current of a macro
enters the grid along its centre line: the 256x128 macros get M5 straps
every 2.7 um and M7 straps every 5.4 um, and the
survivor register file and the color table get 0.408 um M5 straps every
1.008 um, M6 pairs every 1.35 um and M7 pairs every 2.7 um. Signals route on
M2 to M7. A clock tree cell draws ten times the current of a logic cell, so
every clock cell above 2 uA stands on an M5 pair, where its current leaves
the 18 nm rails at once.

Scan has eight chains, stitched by location after placement. Chains 0 to 6
hold the ``clk`` flops, balanced by count (2,173 or 2,174 in run r05), and
chain 7 holds the 117 ``ring_clk`` flops. The scan flop (SDFHx1) has only an
inverted output, so the chains invert. No chain ends on the first stage of a
synchronizer.

12.4 Measured latency
---------------------

The testbench counts verdict latency from the beat that carries the last
sample of the deciding symbol as sent, as section 4 of the interface
specification does. Its largest figure is 622 cycles, in the
``min_spacing`` run, where four subchannels carry one L-SIG at the same
sample with beats 40 cycles apart. The same packets at line rate give 533
cycles. The timing estimate puts the SIGA2 window's last sample (n_ref +
315, from which Table 6 counts) 5 samples before the last sample of the
symbol when n_ref lands one sample early, which is 200 cycles at the
40-cycle beat. Counted as in Table 6, the latency is therefore about 820
cycles, against the budget of 710. The lane takes 76 steps from its first
input to its first output and the combiner 9 cycles to its first soft bit,
more than the 80 cycles budgeted for both, and the decoder takes 109 cycles
for a 52-step codeword against 108. The limit of 800 therefore holds under
full load only while n_ref lands no more than 3 samples late at the 40-cycle
beat and 4 at line rate, and for a lone packet while it lands no more than
12 late. The ``weak_late_four`` run (four weak packets at the same sample,
40-cycle beat) gives 581 cycles and ``weak_late_alone`` 112; on both sets of
draws the detector before the fall mark of 5.2 missed the bound. The tails
of 5.2 still pass these margins: 23 dB under nominal about 1 draw in 2,000
lands 4 or more samples late, so four such packets at the same sample can
miss the bound at the 40-cycle beat, and 26 dB under nominal about 1 draw in
4,000 lands 13 or more late, which misses it even alone. The 2-lane
schedule has no room for these: four SIGA2 jobs take 512 cycles of FFT
input alone. The bound is therefore not met for every weak packet.
