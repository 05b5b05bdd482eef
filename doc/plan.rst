Split-beam target estimator
===========================

The block ``tse`` takes the four quadrant signals of one split-beam transducer,
compresses each against the transmitted chirp, and forms for every sample the
sum-beam power and the along- and athwartship phase angles. It detects single
targets in the sum beam, computes a 64-point spectrum of each accepted echo, and
corrects that spectrum into a target record. It is one flat level on IHP SG13G2
with ten single-port SRAM macros. The ports, registers and ordering rules are in
the interface specification. This document gives the units,
their exact arithmetic, the floorplan and the clocking.

The reference model in ``model/`` computes every output bit as written here.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - modules
     - function
   * - input
     - tse_input
     - port register, holding register, overrun count, ping and reset gating
   * - matched filter
     - tse_mf, tse_cmac
     - history writes, tap sequencer, N_MAC complex multiply lanes, four quadrant accumulators
   * - angle unit
     - tse_angle, tse_cordic
     - scaling, sum beam and half-beam cross products, power, CORDIC phases, 4-beat output FIFO
   * - peak detector
     - tse_peak
     - threshold, local maximum, echo length, angle spread, ring writes, 16-entry target queue
   * - spectrum unit
     - tse_fft
     - window load, 64-point block floating point FFT in u_work
   * - correction
     - tse_correct, tse_log2
     - log power, reference and gain, beam compensation, record beats, output FIFO
   * - control
     - tse_apb, tse_cdc
     - APB3 slave, registers, memory windows, configuration and status transfer
   * - shared cells
     - tse_clock_gate, tse_sync, tse_reset_sync, tse_fifo, tse_sram_512x32, tse_sram_64x64, tse_sram_512x64
     - wrappers and small FIFOs

Notation
--------

``a >>> n`` is an arithmetic shift right (rounding toward minus infinity).
``sat_w(v)`` clamps v to the w-bit signed range. ``bitlen(v)`` is the number of
bits of the unsigned value v (0 for 0). All products and sums are exact unless a
shift or clamp is written.

Matched filter
--------------

Let x_k(i) be quadrant k of the sample with in-ping index i, as the complex
integer I + jQ, and h(j) the replica tap j (I and Q, 12 bits), j = 0 to L-1.
Samples with i < 0 (before the ping's first sample) are zero. For each sample i
the filter forms, for each quadrant k,

   y_k(i) = sum over m = 0 to L-1 of x_k(i-m) * conj(h(L-1-m))

with exact 40-bit accumulation. The newest sample meets tap L-1 and the oldest
tap 0. L is REPLICA_LEN as applied at the ping's first beat, limited to
112 N_MAC. L = 0 gives y = 0.

Each sample period runs a capture cycle, one history write to all four
history macros at the write pointer, and then 4 ceil(L / N_MAC) tap cycles. The
taps run in groups of four cycles, and each group applies N_MAC taps to all four
quadrants:

.. list-table::
   :header-rows: 1

   * - N_MAC
     - cycle 0
     - cycle 1
     - cycle 2
     - cycle 3
     - replica reads
   * - 1
     - a q0
     - a q1
     - a q2
     - a q3
     - a
   * - 2
     - a q0, a q1
     - a q2, a q3
     - b q0, b q1
     - b q2, b q3
     - a, b
   * - 3
     - a q0, a q1, a q2
     - b q0, b q1, a q3
     - c q0, b q2, b q3
     - c q1, c q2, c q3
     - a, b, c

Each history macro is read once a cycle and each accumulator updated once a
cycle. A tap's path is address register, SRAM read registered at the macro,
transport register, multiply stage 1, multiply stage 2, and the 40-bit complex
accumulate in one cycle (seven cycles with a second transport stage).

Angle unit
----------

Each accumulator component is scaled with the shift s of the ping:

   q_k = sat_24(y_k >>> s), for I and Q separately

A sample in which any of the 8 components is clamped counts once in
SAT_COUNT. Then, per component,

   sum = q0 + q1 + q2 + q3, fore = q0 + q1, aft = q2 + q3,
   port = q0 + q3, starboard = q1 + q2

   along = fore * conj(aft), athwart = starboard * conj(port)

   P = sum.I^2 + sum.Q^2 (unsigned, 52 bits)

Power code. With e = max(0, bitlen(P) - 26) and m = P >> e, the power code is
e * 2^26 + m (31 bits). The code is monotonic in P, so codes compare as unsigned
integers.

Phase. For a complex value v = I + jQ (along or athwart), let
M = max(abs(I), abs(Q)) and n = max(0, bitlen(M) - 22). The CORDIC starts from
X = I >>> n and Y = Q >>> n (26-bit registers). If X < 0, then X = -X, Y = -Y and
Z = 0x8000, else Z = 0. Then for i = 0 to 15, using the values of the step
before:

   if Y >= 0: X = X + (Y >>> i), Y = Y - (X >>> i), Z = Z + A(i)
   else:      X = X - (Y >>> i), Y = Y + (X >>> i), Z = Z - A(i)

Z is kept to 16 bits (modulo 2^16) and is the angle. A(i) = round(atan(2^-i)
32768 / pi):

8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0

The along angle is the phase of along, the athwart angle the phase of athwart.

Ring. The sum beam is written to u_ring at the sample count modulo 512 as
{sat_16(sum.I >>> 10), sat_16(sum.Q >>> 10)}, I in bits 31 to 16.

Peak detector
-------------

Let c(i), a(i) and t(i) be the power code, along and athwart angle of sample i
of a ping. Sample n is a candidate if

   c(n) >= THRESHOLD, c(n) > c(n-1), c(n) >= c(n+1)

where c of a sample before the ping's first or after its last is 0. With
e = c(n) >> 26 and m = c(n) mod 2^26, the -6 dB level is

   q = ((e-2) * 2^26 + m if e >= 2), (m >> 1 if e = 1), (m >> 2 if e = 0)

The echo extends backward over b samples n-1, n-2, ... and forward over f samples
n+1, n+2, ..., each count stopping at the first sample with c < q, at the ping's
edge, or at 7. The echo length is 1 + b + f. Over the samples n-b to n+f, the
spread of an angle is its largest minus its smallest value, taken as signed
16-bit numbers. With the alongship limit L_a = SPREAD[15:0] and the
athwartship limit L_t = SPREAD[31:16], or L_a where SPREAD[31:16] is 0, the
candidate is accepted if

   ECHO.min <= 1 + b + f <= ECHO.max, spread(a) <= L_a, spread(t) <= L_t

The decision is taken once sample n+7 has been processed or the ping has ended,
so accepted targets enter the queue in the order of n. THRESHOLD, ECHO and
both limits are those in force when sample n+1 was processed. For a ping's
last sample, n+1 is the next ping's first sample. Revision 1 of
the block had one limit, SPREAD[15:0], for both angles (see `Revision 2`_).

An accepted target keeps its sample count p, its in-ping index, c(n), a(n),
t(n), its echo length and the shift s of its ping.

Spectrum unit
-------------

Window. The target with sample count p is loaded once the ring holds sample
p+31, or once its ping has ended (a later beat with ``in_ping`` was processed).
Its window is the samples p-32 to p+31, as x(0) to x(63). A window sample that
lies before its ping's first sample or after its ping's last sample loads as
zero, and the record's clipped flag is set. If, when the load starts, the latest
sample written to the ring has count p + 479 or more, the window may be
overwritten during the load, so the target is dropped and counted in
STALE_COUNT.

Data are 18-bit I and Q. A loaded sample is its ring word, sign-extended.

FFT. Three radix-4 decimation-in-frequency passes (radix-2^2 order) run in place
on x(0) to x(63):

.. list-table::
   :header-rows: 1

   * - pass
     - butterflies
     - inputs a_m, m = 0 to 3
     - output q goes to
     - twiddle exponent
   * - 1
     - b = 0 to 15
     - x(b + 16m)
     - x(b + 16q)
     - q b
   * - 2
     - g = 0 to 3, b = 0 to 3
     - x(16g + b + 4m)
     - x(16g + b + 4q)
     - 4 q b
   * - 3
     - g = 0 to 15
     - x(4g + m)
     - x(4g + q)
     - 0

Before pass P, the unit takes the largest component magnitude M over all 64
words (the loaded data for pass 1, the outputs of pass P-1 otherwise) and the
shift s_P = 0 if M < 2^14, 1 if M < 2^15, else 2. Each input is shifted,
a_m = x >>> s_P for I and Q. The butterfly is

   y0 = a0 + a1 + a2 + a3
   y1 = a0 - j a1 - a2 + j a3
   y2 = a0 - a1 + a2 - a3
   y3 = a0 + j a1 - a2 - j a3

Output q with twiddle exponent 0 is sat_18(y_q). Otherwise it is multiplied by
W(e) = C(e) + j S(e), with C(e) = round(cos(2 pi e / 64) 8192) and
S(e) = round(-sin(2 pi e / 64) 8192), 14-bit signed, e = 1 to 45:

   out.I = sat_18((y.I C - y.Q S + 4096) >>> 13)
   out.Q = sat_18((y.I S + y.Q C + 4096) >>> 13)

The block exponent is E = s_1 + s_2 + s_3. Bin k = k0 + 4 k1 + 16 k2
(k0, k1, k2 = 0 to 3) ends at x(16 k0 + 4 k1 + k2), and the bins are unloaded
in natural order, k = 0 to 63.

Correction
----------

For each bin k with value X (18-bit I and Q):

Bin power. B = X.I^2 + X.Q^2 (unsigned).

Logarithm. If B = 0, lg = 0. Otherwise, with e = bitlen(B) - 1 and
f = ((B * 2^14) >> e) mod 2^14, j = f >> 8 and r = f mod 256,

   lg = 256 e + T(j) + (((T(j+1) - T(j)) r) >> 8)

where T(j) = round(256 log2(1 + j/64)), j = 0 to 64:

0, 6, 11, 17, 22, 28, 33, 38, 44, 49, 54, 59, 63, 68, 73, 78, 82, 87, 92, 96,
100, 105, 109, 113, 118, 122, 126, 130, 134, 138, 142, 146, 150, 154, 157, 161,
165, 169, 172, 176, 179, 183, 186, 190, 193, 197, 200, 203, 207, 210, 213, 216,
220, 223, 226, 229, 232, 235, 238, 241, 244, 247, 250, 253, 256

Level in dB. With the target's shift s and the block exponent E,

   d = ((lg + 512 (E + 10 + s)) * 771) >> 8

in units of 1/256 dB (771/256 stands for 10 log10(2)).

Reference and gain. The u_refgain word of bin k holds the reference level R(k)
in bits 63 to 32 and the gain G(k) in bits 31 to 0, both signed, 1/256 dB.

Beam compensation. For an angle a (along for u_beam_along, athwart for
u_beam_athwart), u = a + 32768 (unsigned 16 bits), the angle cell is
ac = u >> 11 and the angle fraction fa = (u >> 7) mod 16. The frequency cell is
fc = k >> 2 and the frequency fraction ff = k mod 4. The word at address
32 fc + ac holds four signed 16-bit corner values in 1/256 dB: c00 in bits 63 to
48 (frequency cell, angle cell), c01 in bits 47 to 32 (angle cell + 1), c10 in
bits 31 to 16 (frequency cell + 1) and c11 in bits 15 to 0 (both + 1). The
compensation is

   C = (c00 (4-ff)(16-fa) + c01 (4-ff) fa + c10 ff (16-fa) + c11 ff fa) >>> 6

Bin level. The record carries

   level(k) = sat_16((d - R(k) - G(k) - C_along - C_athwart) >>> 2)

in units of 1/64 dB.

Word lengths
------------

Matched filter and angle unit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each component of a product x * conj(h) is a sum of two products of a 16-bit
and a 12-bit value, so its magnitude is at most 2 x 2^15 x 2^11 = 2^27 (reached
only with both inputs at their most negative values). The widths below follow
from that bound and from the clamps written in `Angle unit`_.

.. list-table::
   :header-rows: 1

   * - value
     - largest magnitude
     - width
   * - y_k, 224 taps
     - 224 x 2^27, about 2^34.8
     - 36 bits of the 40-bit accumulator
   * - y_k, 336 taps (N_MAC = 3)
     - 336 x 2^27, about 2^35.4
     - 37 bits of the 40-bit accumulator
   * - q_k
     - clamped
     - 24 bits
   * - fore, aft, port, starboard
     - 2 x 2^23
     - 25 bits
   * - sum
     - 4 x 2^23 = 2^25
     - 26 bits
   * - P
     - 2 x 2^50 = 2^51
     - 52 bits, unsigned
   * - power code
     - 26 x 2^26 + 2^25
     - 31 bits, unsigned
   * - ring word
     - sum >>> 10
     - 16 bits a component

The accumulators therefore keep at least three spare bits and can't overflow.
SHIFT sets where the 24 kept bits sit. If the compressed peak is about 2^b, you
set SHIFT to b - 23. From 12 upward (13 at 336 taps) no clamp can occur, and
the sat_16 of the ring word never acts.

The power code keeps 26 significant bits of P, so one code step is at most
2^-25 of P (1.3 x 10^-7 dB). The largest P, 2^51, gives e = 26 and the code
26 x 2^26 + 2^25, inside 31 bits.

FFT data
~~~~~~~~

The FFT uses 18-bit data and 14-bit twiddles. The data width comes from the
growth of a radix-4 pass, and the twiddle width is matched to it by the
roundoff and coefficient analysis in Quantization Effects in Digital Filters
(Weinstein, 1969), section III.

A radix-4 butterfly adds four inputs with coefficients of magnitude 1, so an
output's magnitude is at most four times the largest input magnitude. That is
two bits of growth a pass. A loaded ring word has 16-bit components in an 18-bit
word, which leaves the two guard bits for the first pass, and the shift of 0 to
2 bits ahead of each pass restores them. With M the largest component, every
word has a magnitude of at most sqrt(2) M, and an output overflows only if its
magnitude reaches 2^17:

.. list-table::
   :header-rows: 1

   * - s_P
     - condition
     - largest butterfly output
   * - 0
     - M < 2^14
     - 4 sqrt(2) (2^14 - 1) < 2^16.5
   * - 1
     - 2^14 <= M < 2^15
     - 4 sqrt(2) 2^14 = 2^16.5
   * - 2
     - M >= 2^15
     - 4 (2^16.5 / 4 + 1.1), about 2^16.5 + 4

The row for s_P = 2 uses the magnitude of the stored words rather than M. Each
of them comes from the ring (at most 2^15.5) or from an earlier pass (at most
about 2^16.5), and the floor of the shift adds at most 1.1 to a magnitude. The
twiddles have magnitudes within 1 +- 6.6 x 10^-5 and their rounding adds at most
0.71, so over three passes no stored word exceeds 92,722 in magnitude, well
under 2^17 = 131,072, and sat_18 never acts. The exact limits on M are
2^14.5 and 2^15.5. The thresholds 2^14 and 2^15 sit below them, so that each test
only checks that the bits above it are zero. Over 3,000 windows built to stress the
bound (corner values, clipped tones, components of -2^15) the largest magnitude
reached was 91,456.

C and S carry 13 fractional bits (8192 stands for 1). Because the exponents stop
at 45, C lies in -8192 to 8153 and S in -8192 to 7839, so both fit 14-bit signed
words. Exponent 0 bypasses the multiplier.

FFT error
~~~~~~~~~

The report models each rounding as white noise, uncorrelated with the signal.
With t fractional bits and N = 2^nu points it gives:

.. list-table::
   :header-rows: 1

   * - effect
     - report's result
   * - rounded coefficients of t_c bits (section III-A)
     - error-to-signal ratio (nu / 6) 2^-2t_c
   * - noise source of one rounded complex product
     - variance 2^-2t / 3
   * - noise source with the rounding of a scaling by 1/2
     - variance (5/6) 2^-2t
   * - scaling by 1/2 ahead of every stage, the worst case of block floating point (sections III-B and III-C)
     - output noise about twice one source, signal variance sigma_x^2 / N, ratio (5/3) N 2^-2t / sigma_x^2
   * - block floating point with E scalings (section III-C)
     - a source followed by S scalings is divided by 4^S, signal variance N sigma_x^2 / 4^E

The coefficient error grows with nu and the roundoff with N, so the report
keeps fewer bits in the coefficients than in the data, and its example
(section III-E) picks both word lengths against one common limit. For N = 64
(nu = 6) and a full-scale white input (sigma_x^2 = 1/3 of full scale squared),
t_c = 13 gives a coefficient ratio of 2^-26 (-78.3 dB), and t = 17 gives a
worst-case roundoff ratio of 5 x 64 x 2^-34 (-77.3 dB). With the sign bits,
14-bit twiddles and 18-bit data hold both errors near -77 dB, about 13 bits rms,
so neither word length is spent on the other's error.

Three details of this FFT differ from the report's model. The multiplies by 1,
-1, j and -j inside a radix-4 butterfly are exact, and only passes 1 and 2 use
inexact twiddles (44 and 32 of their 64 outputs), so the coefficient ratio falls
to about (76 / 384) 2^-26 (-85.3 dB). Each twiddle output is rounded twice, not
four times (1/12 of a unit squared a component). The shift ahead of a pass is a
floor, not the report's randomized rounding, with a mean square of 1/8 (s_P = 1)
and 7/32 (s_P = 2) of a unit squared a component. Its mean error gathers in bins
0 to 15 and adds there coherently.

Following the report's block floating point analysis, a source is multiplied by
4 for every later pass (each word feeds four outputs with unit gain) and divided
by 4^s for every later shift s. In units of the output word, the mean noise
power of a bin is

   N_out = 64 e(s_1) 4^-(s_2+s_3) + 16 (44/64) (1/6) 4^-(s_2+s_3)
   + 16 e(s_2) 4^-s_3 + 4 (32/64) (1/6) 4^-s_3 + 4 e(s_3)

with e(0) = 0, e(1) = 1/4 and e(2) = 7/16 for the shift of a complex word. The
signal power of a bin is 64 sigma_x^2 4^-E, so the noise-to-signal ratio is
N_out 4^E / (64 sigma_x^2). A full-scale white window takes the shifts 1, 2, 1,
and the formula gives N_out = 3.1 and -77.6 dB. It leaves out the coherent part
of the floor's mean error and the twiddle error, which the measurement below
includes, and which add about 2 dB.

The table compares the reference model's FFT with an exact DFT of the same ring
words, 200 windows a row. The ring's own quantization is the floor of sum / 1024,
1/12 of a unit squared a component. Ratios are noise power over signal power,
averaged over the 64 bins.

.. list-table::
   :header-rows: 1

   * - window
     - block shifts
     - FFT, all errors
     - twiddles alone
     - ring quantization
   * - white, full scale
     - 1, 2, 1
     - -75.3 dB
     - -84.6 dB
     - -96.3 dB
   * - white, 20 dB down
     - 0, 0, 1
     - -77.7 dB
     - -84.6 dB
     - -76.3 dB
   * - tone in one bin, full scale
     - 1, 2, 2
     - -77.9 dB
     - -84.5 dB
     - -98.1 dB
   * - echo, full scale
     - 1, 0, 0
     - -72.3 dB
     - -86.2 dB
     - -80.9 dB
   * - echo, 10 dB down
     - 0, 0, 0
     - -76.8 dB
     - -86.3 dB
     - -70.3 dB

An echo here is a compressed pulse centered on x(32), with a band of 0.4 of the
sample rate, a cosine taper and 3 units of noise a component. Its peak sets the
block shifts, so its ratios are higher than those of a white window of equal
peak.

The FFT's own error stays at -72 dB or better, and the twiddles' at -84 dB or
better, for every window. Against the ring's quantization the result depends on
the level. A window that needs no block shift (the largest component stays under
2^14) gets about 7 dB less noise from the FFT than from the ring. A window near
full scale is shifted by up to 2 bits a pass, and the FFT then adds up to 21 dB
more noise than the ring. An error ratio r moves a bin level by about
6.1 sqrt(r) dB rms, so -72 dB is 0.0015 dB for a bin at the window's average
power, a tenth of the record's 1/64 dB step.

Throughput
----------

Sample period
~~~~~~~~~~~~~

The core clock is 480 times the sample rate, so a sample period is 480 cycles.
The matched filter needs

   2 + 4 ceil(L / N_MAC) + 7

cycles (capture, history write, the tap groups, and the seven-cycle tap path).
At the full replica (L = 112 N_MAC) the last accumulate lands in cycle 457 for
every lane count. The remaining
23 cycles move the four accumulators to the angle unit, which then works on that
sample while the matched filter runs the next. The taps hold the replica for
448 cycles of each period, and the other 32 cycles take replica writes. Because
L is limited to 112 N_MAC, the period holds for every N_MAC.

Record
~~~~~~

A record has 960 cycles, two sample periods, since at most one target is
accepted every two samples of a ping. (A candidate needs c(n) > c(n-1), so two
neighboring samples of a ping are never both candidates.) A ping's first sample
can still follow a target at the previous ping's last sample, because c before
a ping's first sample is 0. The spectrum unit makes 512 accesses to
u_work a target: 64 writes while loading, 128 in each of the three passes, and
64 reads while unloading.

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - load 64 ring words into u_work
     - 66
   * - three passes of 128 accesses and the pipeline
     - 3 x about 136
   * - unload with correction, about one bin a cycle
     - 76
   * - total, from one record's start to the next
     - at least 552

The largest component for the next pass's shift must be collected while the
words are written, so that no pass needs an extra read of u_work.

Target queue
~~~~~~~~~~~~

A target at p can't be loaded before the ring holds sample p+31, so it waits
about 31 sample periods from its peak. At one target every two samples about 16
targets are between their peak and their load at any time, and the queue has 16
entries. The newest of them are still in their decision window and not yet
queued, which leaves room for a load that waits on the previous record.

A queued window starts at ring word (p-32) mod 512, which sample p+480
overwrites. A load takes about 66 cycles, during which at most one new sample is
written. A target is therefore stale if the latest sample in the ring has count
p + 479 or more when its load starts, that is after about 448 sample periods of
back-pressure beyond its normal wait.

Size
----

At N_MAC = 1 the block synthesizes to 55,829 standard cells and 9,284
registers (first synthesis, RTL of commit 405904d, slow corner, registers
kept). The specification estimated about 32,000 cells. About half of the cell
area is flip-flops, and the estimate did not count the registers at their full
width. The cells of each unit, with the FIFOs, synchronizers and clock gates it
contains, come from a second synthesis of the same RTL in which the units stay
apart after optimization across their borders. That run gives 55,952 cells.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - registers
   * - peak detector
     - 13,986
     - 3,308
   * - spectrum unit
     - 10,726
     - 1,057
   * - correction
     - 10,663
     - 1,848
   * - matched filter
     - 8,220
     - 1,175
   * - angle unit
     - 8,216
     - 935
   * - control
     - 2,519
     - 695
   * - input
     - 574
     - 262
   * - top level and memory wrappers
     - 1,048
     - 4
   * - total
     - 55,952
     - 9,284

Kept registers
~~~~~~~~~~~~~~

Synthesis keeps every register of the RTL under its own name, because the
sign-off compares the register names of the netlist with those of the RTL. It
still drops the 84 register bits that nothing reads, so no kept register is
unloaded. A synthesis of the same RTL under the free register policy drops 444
more, which are constant or equal to another register from reset on. The 340
of them that serve no function were removed from the RTL after freeze, with
the synthesis report as the reason. The others stay for the reason given.

.. list-table::
   :header-rows: 1

   * - registers
     - bits
     - class
     - outcome
   * - u_fft.work_wdata[63:36], u_mf.rep_wdata[31:24]
     - 36
     - constant, memory bits above the word
     - removed, the macro pins are tied low
   * - u_correct.header_first[0], header_second[31]
     - 2
     - constant, zero header bits
     - removed
   * - u_correct.u_log2.base_3[8], u_fft.state[2]
     - 2
     - constant, unused top bits
     - removed
   * - u_correct.along_cell, along_fraction, athwart_cell, athwart_fraction
     - 18
     - equal to header_second bits
     - removed, wired from the stored angles
   * - upper halves of u_correct.refgain_wdata, along_wdata, athwart_wdata
     - 96
     - equal to the lower halves
     - removed
   * - u_correct.refgain_wmask, along_wmask, athwart_wmask
     - 186
     - equal to one bit for each half
     - removed, two mask bits stay for each table
   * - bit 1 of u_correct.high_high_i/q, low_low_i/q, square_i/q
     - 6
     - constant, bit 1 of a square
     - kept, part of the word lengths
   * - u_mf.length[8:7], lowest[8]
     - 3
     - constant at N_MAC = 1
     - kept, used at N_MAC = 2 and 3
   * - u_fft.window_first[6], window_last[6]
     - 2
     - constant, the peak detector's bounds stay below 64
     - kept, the spectrum unit takes 7-bit bounds
   * - u_peak.candidate[0]
     - 1
     - constant
     - kept, read by the slot scan
   * - data, mask, write and address bits shared by the three table interfaces
     - 74
     - equal across the tables
     - kept, one interface register set beside each macro
   * - sign bits of along_comp, athwart_comp, the four blend terms and the FFT low products, and the sum and difference LSBs of the butterfly outputs
     - 16
     - equal to a neighbor bit
     - kept, part of the word lengths
   * - u_fft.unload_valid
     - 2
     - equal to u_correct.pipe_valid stages
     - kept, each unit times its own reads
   * - total
     - 444
     -
     - 340 removed

A synthesis of the RTL with these registers removed (commit 0bbd460) gives
54,742 cells and 8,944 registers. Its layout estimate meets the clock with
0.27 ns to spare, against 0.19 ns before.

Tie cells
~~~~~~~~~

Synthesis drives every constant pin of the core from one tie-high and one
tie-low net, and gives each of the eight scan outputs a tie cell of its own
until the chains are stitched. Its netlist holds 10 tie cells. The floorplan
step then gives every tied pin a cell of its own, which adds 6,349. Every flop
of the kit has a reset pin, so the registers without a reset account for most
of them. The clock gates' test enables are driven by scan_en and need none.
The pins below are those of the first synthesis.

.. list-table::
   :header-rows: 1

   * - tied pin
     - value
     - pins
   * - reset pin of a register without a reset
     - 1
     - 5,047
   * - SRAM BIST port, held off (enable, clock, selects, address, data, masks)
     - 0
     - 1,030
   * - SRAM bit masks of the memories that write whole words
     - 1
     - 256
   * - SRAM delay select
     - 1
     - 10
   * - register data input (first stage of the two reset synchronizers)
     - 1
     - 2
   * - register data input (bits that are constant by construction)
     - 0
     - 6
   * - scan outputs until the chains are stitched
     - 0
     - 8
   * - total
     -
     - 6,359

The scan stitch removes the eight tie cells on the scan outputs. The repair
after global placement then merges the tie cells of register pins that stand
close, up to the fan-out limit of 8, and leaves each SRAM pin its own. A
placement of the first synthesis's netlist keeps 2,084 tie cells this way,
1,296 of them on SRAM pins and 788 on the 5,055 register pins. Skipping the
floorplan's tie repair does not help, because global placement then buffers
the two constant nets of 5,315 and 1,036 pins with inverter trees.

The tie-sharing step after global placement takes every tied pin off its tie
cell, groups the pins of each value by location, at most 8 to a group and
within 120 um, and gives each group one tie cell at its centre. The new cells
and nets are set dont_touch, because the repair would otherwise give each SRAM
pin its own tie cell again. On the same placed design it leaves 940 tie cells,
and detailed placement makes every cell legal. The repair still reports about
215 of the shared constant nets as holding too many pins or too much wire, and
leaves them so. No crosstalk analysis has been run on these nets, so whether a
shared constant net into an SRAM pin is safe from its neighbors is not
checked. On a layout of the changed RTL with this step, the sign-off's fanout
items find no tie net above 8 loads, and its rtl, structure, crossings and
slack checks pass. The one electrical failure of that run is a clock buffer
with 9 loads, which the tie cells do not touch. The flow runs the step after
the chains are stitched, from the sixth layout on, where it left 938 of 6,356
tie cells.

Planned size
~~~~~~~~~~~~

Plan on about 54,700 cells from synthesis at N_MAC = 1, which is 1.7 times
the specification's estimate. The limits hold the planned size at 64,000
cells, a ceiling set at twice the estimate because synthesis settings alone
move the count by half, and the size check allows 1.5 times that. The
corrected planned size at RTL freeze is 55,829 cells, shared out among the
units as the table of section Size gives. Placement adds about 7,400 cells to the
synthesized count with the flow's own tie cells and about 5,900 with shared
tie cells. The outline is not changed.

.. list-table::
   :header-rows: 1

   * - stage
     - standard cells
     - tie cells
     - run
   * - specification's estimate
     - about 32,000
     -
     -
   * - synthesized at RTL freeze
     - 55,829
     - 10
     - first synthesis, commit 405904d
   * - synthesized, 340 registers removed
     - 54,742
     - 10
     - synthesis of commit 0bbd460
   * - placed, at RTL freeze
     - 63,207
     - 2,084
     - placement of the first synthesis's netlist, seed 7
   * - the same placement with shared tie cells
     - 62,063
     - 940
     - tie-sharing step and detailed placement on a copy
   * - placed, registers removed and tie cells shared
     - 60,630
     - 933
     - layout of commit 0bbd460 with the tie-sharing step, seed 7, 4 threads

Floorplan
---------

Outline
~~~~~~~

The core is a 4:1 rectangle at 52% utilization, measured as (scan-swapped cell
area + macro area) / core area:

   A_core = (A_cells + A_macros) / 0.52
   width = 2 sqrt(A_core), height = sqrt(A_core) / 2

A_cells is the cell area of the scan-swapped netlist from the first synthesis,
and placement repair and the clock tree then add 15 to 20% of it. The first
synthesis record in runs/ gives A_cells and the resulting outline.

The first synthesis gave 55,829 cells at N_MAC = 1, 59,686 at 2 and 63,776 at
3. One lane comes nearest the planned 32,000 cells, so N_MAC is 1 and the
replica holds up to 112 taps. With the synthesis buffers removed, tie cells
added and the flops swapped to scan, A_cells is 1,035,863 um2, and the outline
frozen at RTL freeze is as below. From then on the flow takes the die and core
as fixed values, and the floorplan only reports the utilization that a netlist
gives on them (51.95% on the third layout).

.. list-table::
   :header-rows: 1

   * - item
     - width (um)
     - height (um)
     - area (um2)
   * - core
     - 3,838.56
     - 960.12
     - 3,685,478
   * - die
     - 3,874.08
     - 997.92
     - 3,866,022

.. list-table::
   :header-rows: 1

   * - macro
     - instances
     - size (um)
     - area (um2)
   * - RM_IHPSG13_1P_512x32_c2_bm_bist
     - u_hist0 to u_hist3, u_replica, u_ring
     - 416.64 x 191.34
     - 6 x 79,719.8976 = 478,319.3856
   * - RM_IHPSG13_1P_64x64_c2_bm_bist
     - u_work, u_refgain
     - 784.48 x 64.36
     - 2 x 50,489.1328 = 100,978.2656
   * - RM_IHPSG13_1P_512x64_c2_bm_bist
     - u_beam_along, u_beam_athwart
     - 784.48 x 191.34
     - 2 x 150,102.4032 = 300,204.8064
   * - total
     -
     -
     - 879,502.4576 (0.8795 mm2)

Macro rows
~~~~~~~~~~

The macros line the north and south edges with their pins facing the logic band
between them. The north row is placed R0 and the south row MX. Each row has one
150 um gap for its edge's pins, and neighboring macros are 15 um apart.

.. list-table::
   :header-rows: 1

   * - row
     - west to east
     - macros
     - with gap and spacing
   * - north
     - u_hist0, u_hist2, u_replica, gap, u_hist1, u_hist3, u_beam_along
     - 2,867.68 um
     - 3,077.68 um
   * - south
     - u_ring, gap, u_work, u_refgain, u_beam_athwart
     - 2,770.08 um
     - 2,950.08 um

The north row sets the width. With 36 um between each end macro and the core
edge it needs a core at least 3.15 mm wide, which the outline gives when
A_cells is at least 0.410 mm2. At that width the core is 787.5 um tall, which
leaves about 405 um between the two 191.34 um rows for the logic band.

If the first synthesis gives less cell area, the floorplan uses the fallback
rows. u_beam_along takes u_refgain's place in the south row (u_ring, gap, u_work,
u_beam_along, u_beam_athwart, again 2,770.08 um of macros), and u_refgain,
64.36 um tall, is placed in the band at the east end, against the south row.
The north row then holds 2,083.20 um of macros, and the south row sets the
minimum width at about 3.02 mm (A_cells of 0.308 mm2). Below that the width stays
at 3.02 mm and the utilization falls under 52%. The floorplan script checks that
each row fits before it places a macro.

Pins and layers
~~~~~~~~~~~~~~~

Metal1 to Metal4 are blocked over the macros and Metal5 runs horizontally, so a
pin on the north or south edge can only reach the band through its row's gap.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - placed
   * - north
     - clk, rst_n, in_valid, in_ping, in_data
     - 132
     - in the north row's gap, on Metal2
   * - south
     - ang_valid, ang_ping, ang_data, ang_ready
     - 67
     - in the south row's gap, on Metal2
   * - south
     - tgt_valid, tgt_last, tgt_data, tgt_ready
     - 67
     - east of the south row (x from 2,993 to 3,851 um), on Metal2
   * - west
     - APB (87 pins) and scan (18 pins)
     - 105
     - between the two rows, on Metal3

The pins follow the data flow along the long axis. Samples enter in the north
gap beside the history macros, and the angle stream leaves through the south
gap below them, where the matched filter and the angle unit are placed. The
correction reads u_refgain and both beam tables, which stand at the east end of
the rows, so the target stream leaves on the south edge east of the south row.
The correction is then placed in the east part of the band, which the macro
rows leave free, and a record no longer crosses the block on its way out.

Signals are routed on Metal1 to Metal5, and Metal5 is the only signal layer over
the macros. TopMetal1 carries the power grid. TopMetal2 is left to the chip.

Power grid
~~~~~~~~~~

The grid has Metal1 rails along the rows and VDD and VSS stripes on TopMetal1
over the whole core, SRAMs included, a pair every 20 rows (75.6 um). Stacked
vias join the rails to the stripes. Over each SRAM, Metal5 straps take the
macro's Metal4 supply pins (VDD!, VDDARRAY! and VSS!) up to TopMetal1. The
TopMetal1 stripes are the block's supply pins, and the chip feeds them where its
TopMetal2 straps cross.

Static drop is at most 3% per rail (36 mV at 1.2 V), measured from the TopMetal1
pins to the cells. The chip's own drop on TopMetal2 adds to it and is budgeted
at the chip. A 0.44 um Metal1 rail (0.135 ohm/sq) has 0.31 ohm/um, and between
stripes P apart it drops j r P^2 / 8 for a current j per um of rail. At
P = 75.6 um a rail reaches 3.6 mV, a tenth of the budget, only at about
2.6 W/mm2 of cell power, far above this block's. The budget is therefore held by
the stripes and the via stacks, and sign-off's IR analysis gives the figure.

Clocking and resets
-------------------

Clocks and modes
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - clock
     - func
     - shift
     - setup uncertainty
     - hold uncertainty
     - registers
   * - clk
     - 8.68 ns (115.2 MHz)
     - 40 ns
     - 0.26 ns
     - 0.05 ns
     - everything but the APB register file
   * - pclk
     - 20 ns (50 MHz)
     - 40 ns
     - 0.6 ns
     - 0.05 ns
     - APB slave and register file

The two clocks are asynchronous in both modes. In func, scan_en and scan_mode
are 0. In shift both are 1 and the tester drives both clock pins at 25 MHz.
Timing uses a 5% derate, early and late, on cells and nets. Setup is met at the
slow corner (1.08 V, 125 C) and hold at the slow and fast corners.

Port delays count from the mean clock arrival at the registers, with minimum
delays of 0 ns, inputs driven by sg13g2_buf_2 and outputs loaded with 20 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - budget
   * - in_valid, in_ping, in_data
     - func
     - 3.5 ns input
   * - ang_* and tgt_* outputs, ang_ready, tgt_ready
     - func
     - 3.9 ns
   * - APB
     - func
     - 9 ns input and output
   * - scan_in, scan_out
     - shift
     - 10 ns input and output

In func, scan_in reaches only scan-enable pins held at 0, and scan_out carries no
data. Each gets a written exception, or a chain ends at a register beside its
pin that meets 3.9 ns.

Resets
~~~~~~

rst_n resets the clk domain and presetn the pclk domain. Each is asserted
asynchronously and released through a two-stage synchronizer (tse_reset_sync)
in its own domain. In scan mode the synchronizer is bypassed and the pin drives
the registers' reset directly, so the tester controls it.

Each end of a crossing also takes the other domain's reset, synchronized as data
into its own clock by tse_sync, and clears its state synchronously. A reset
therefore never reaches a register of the running domain outside that register's
clock edge. Request detection ignores a toggle that a reset cleared, so a reset
never creates a request. The minimum reset length of 200 ns (see the interface
specification, section Resets) covers both synchronizers and the clearing of
both ends.

Clock tree, gates and scan
~~~~~~~~~~~~~~~~~~~~~~~~~~

clk enters in the north gap, near the middle of the long axis. Its tree
drives the registers within a skew bound of 0.15 ns, and the ten SRAM clock
pins are clocked at least 0.9 ns ahead of them at the slow corner. After the
tree is built, each SRAM clock pin gets a buffer of its own on the tree net
that reaches it at least that much earlier than its old leaf. The SRAM inputs
need up to 0.93 ns of hold at the slow corner (0.37 ns at the fast one), which
the early clock covers without delay cells, and the clock-to-output of about
6.7 ns (512 words) gains the same advance toward the read registers. The
inputs' setup loses it, which their paths of a few gates can spare. The
buffer stands on the first tree net early enough, so the advance comes out
between 1.0 and 1.25 ns. Before the tree the layout flow times each SRAM
clock pin with the advance that the tree gave on an earlier layout (the
seventh, 1.11 to 1.25 ns), so placement sees the SRAM paths as they will be.
Sign-off times the built tree alone.

Clock gates (tse_clock_gate) stop each unit while it is idle. They are built on
sg13g2_slgcp_1 with the test enable on scan_en, so every gated register shifts
in scan. The kit lists sg13g2_slgcp_1 as don't-use, which keeps the repair
from choosing or resizing it. The gates are instantiated in the RTL, and
synthesis and the layout keep instantiated cells.

Scan flops are swapped in after the floorplan. Chains 0 to 6 hold clk registers
and chain 7 holds pclk registers, so no chain crosses a domain and no lockup
latch is needed. The chains are stitched by location after global placement,
with their ports on the west edge. No chain ends on a synchronizer's first
stage, because that register samples an asynchronous signal and must drive
only the second stage.

Stage margins and RC correlation
--------------------------------

Before routing, wire parasitics are estimated from per-layer resistance and
capacitance per micron, and each stage adds its own setup margin so that its
slack predicts the routed slack. Two targets hold these estimates to the routed
result.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - kept in
   * - per-layer wire R and C used before routing, against OpenRCX on the routed nets
     - within 10% on each of Metal1 to Metal5
     - the RC correlation record in runs/
   * - placement-stage slack with that stage's margin, against post-route extracted slack
     - within 0.4 ns for 95% of the 1,000 worst endpoints
     - the margin correlation record in runs/

RC. On a routed run, every signal net gives its routed length on each layer,
its vias on each cut layer, and its total R and C as sign-off's OpenRCX
extraction gives them. Sign-off extracts with the kit's one nominal model and
writes that extraction for every corner, so the table matches that model. A
least-squares fit over all nets gives the R and C per micron of each layer
and the R of each via cut, each net's residual counted relative to its own
total. Each layer must be within 10% of the value set for the earlier stages,
and a layer that can't be fitted fails the check. The table is fitted on one
routed layout and judged on a later one routed with it.

A fit of the plain totals follows the few longest nets. Its Metal1
capacitance read 0.113 fF/um on the third layout and 0.138 fF/um on the
fourth, where the relative fit moved by under 1% on every layer.

The single signal and clock wire R and C that the placement estimate uses are
the layers' values weighted by the routed length on each layer. Vias are left
out of them, because a via's resistance sits at a pin and not along a wire.

Margins. On the same run, take the 1,000 endpoints with the worst setup slack
after extraction (slow corner, func) and read each one's slack at the placement
stage, with that stage's margin applied. At least
950 of the 1,000 differences must be within 0.4 ns. The margin is set to the
median difference of an earlier routed layout and checked again on every
routed layout.

The placement margin is the cost of the tree. Placement times ideal clocks,
and setup is repaired there against the margin, which must carry what the
tree adds: its skew and the clock-path variation of 5% on the part of each
path's clock that is not shared, less the reconvergence credit. On the
thirteenth layout this came to 0.31 ns at the median, with an insertion delay
of about 3.3 ns and 109 ps of skew. The repairs after placement change only
the cells of paths that fail, so the routed paths are the placed ones, and
one margin predicts them. Paths to and from ports are budgeted at the mean
clock arrival and pay no tree cost, so they read about 0.3 ns better than
the margin predicts.

Revision 2
----------

Revision 2 gives the athwartship angle a spread limit of its own (SPREAD bits
31 to 16, see `Peak detector`_). The interface specification lists what the
host sees. Inside the block the second limit follows the first one on every
step, so both travel with their sample as one value.

.. list-table::
   :header-rows: 1

   * - step
     - registers
     - revision 2
   * - SPREAD register (pclk)
     - ``u_apb.spread``
     - 32 bits, reset 0x0000FFFF
   * - configuration bank (pclk)
     - ``u_apb.bank_spread``
     - 32 bits; bits 31 to 16 take the athwartship limit, or bits 15 to 0 where the written value is 0
   * - core end of the crossing (clk)
     - ``u_apb.u_cdc.cfg_spread``
     - 32 bits, reset 0xFFFFFFFF
   * - limits in force
     - ``u_mf.res_spread``
     - 32 bits, reset 0xFFFFFFFF
   * - sample fields
     - ``u_angle.smp_spread``
     - 32 bits, reset 0
   * - peak detector's limit slots
     - ``u_peak.limit_athwart``
     - 7 slots of 16 bits beside ``u_peak.limit_spread``

The fallback for a zero athwartship limit is taken on the APB side before the
bank, so the core compares the athwartship spread with a plain limit. The new
bank bits cross with the rest of the bank under the same request and
acknowledge, and no other crossing changes. Every new register resets with
the register whose width it extends, and the limit slots shift with the
alongship slots. The change adds 192 registers (32 on pclk, 160 on clk).

Revision 2 ECO
~~~~~~~~~~~~~~

Release 1.2 is revision 2, built as an ECO on the routed database of release
1.1, after that layout's post-route repair. The release 1.1 RTL and scripts
stay as they are, so that ``make`` still rebuilds that database, and the
revision 2 changes to the RTL, the model and the testbench are patches in
``eco/rev2/``, which ``make`` applies to a copy in ``build/rev2/source``. In
this project the post-route repair is the ``eco`` stage and the
``build/pnr/.../eco`` variant; the revision 2 ECO is called ``rev2``
everywhere (targets, folders, variant, sign-off configuration).

The ECO is built in these steps:

#. The patched RTL is synthesized with the release script and settings. That
   netlist is the reference of the equivalence check, and the new registers
   take their names from it.
#. A script compares the routed netlist of release 1.1 with the new
   netlist. Each net gets a structural key, which buffers, drive strengths,
   inverter pairs and the order of symmetric inputs do not change, and a
   signature from biased random simulation. A register, clock gate, macro or
   output whose input key has no equal in the layout and whose signature
   differs has changed. One whose key alone differs is proved equal with an
   SMT solver, and is taken as changed where the proof does not end,
   because random patterns rarely reach a condition on many inputs (an ID
   read needs one address with ``psel`` high). The cone of each changed
   input is copied from the new netlist down to the first nets that the
   layout already has, by key or by proof.
#. The changed inputs are the 192 new registers and the next-state inputs of
   ``u_apb.prdata`` (bits 31 to 16 for the read-back, bits 1 to 0 for the ID)
   and ``u_peak.accepted``. The new logic is the registers' load multiplexers
   (about 2 cells each), the fallback selection (about 25 cells), the
   athwartship slot selection and comparison (about 150 cells) and the
   read-back (about 40 cells), so about 600 cells with the registers.
#. New cells are placed where their connected cells pull them (an average
   over start cells and reused nets of a few copies) and legalized with every
   start cell locked, so no start cell moves. A pin that joins a reused
   signal takes its nearest copy with fewer than 8 loads within 200 um.
   Where none has room, a buffer hangs on the nearest start net of the
   signal with room within 400 um, or takes over one load of the nearest
   one, so no pin is more than one buffer from the signal's start nets. A
   constant takes a new tie cell, because the layout's tie nets are
   dont_touch. A copied net with more than 8 loads, which synthesis had
   buffered, gets a buffer for each group of 8.
#. The new registers are grouped by clock, at most 8 near each other. Each
   group gets a leaf buffer of the same cell as its nearest existing leaf,
   on that leaf's parent net, so the group sees the latency of its
   neighbours and the tree keeps its 0.15 ns skew bound and the fanout limit
   of 8.
#. The new registers of each clock are split by place into one part a
   chain, and each part is stitched into the chain of that clock that
   passes nearest to it, between a start register and its successor. The
   clk chains then hold 1,252 registers each, one of them 1,251, and the
   pclk chain 373, so the chains of each clock still differ by one at most.
   Scan enable pins join the nearest enable net with room.
#. Logic that drives nothing once the changed inputs have moved is removed.
   Only the nets of new, removed or reconnected pins are routed again, then
   antennas are repaired, the rows are filled and metal fill is added.
#. The post-route repair script then runs on sign-off's extraction of the
   patched layout, with the release margins and options, so that it changes
   only the cells of failing paths.
#. Sign-off reads the result with ``signoff/tse_rev2.toml``: the same locked
   limits, a ``[frozen]`` table whose start is the release 1.1 database, and
   targets on the frozen figures.

.. list-table::
   :header-rows: 1

   * - frozen figure
     - target
     - derived from
   * - cells added
     - at most 1,000
     - about 600 patch cells, 24 leaf buffers, fanout buffers and ties, and the repair after the ECO
   * - cells removed
     - at most 60
     - the old read-back and acceptance gates that the patch replaces
   * - cells resized
     - at most 100
     - the repair after the ECO, which on release 1.1 resized 43 cells
   * - cells moved
     - 0
     - every start cell is locked
   * - nets rerouted
     - at most 2,000
     - about 1,300 nets of new and reconnected pins, and half as many again for neighbours that the router moves

Revision 2 ECO, second attempt
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 met the function but missed four of the targets above: 1,022
cells added, 131 removed, 4 moved and 2,011 nets rerouted. Its record names
the causes, and release 1.2.1 changes the way the patch is cut, placed and
repaired at each of them. The function, the RTL patch and the targets stay
as they are.

Each changed input of a start cell is patched in the cheapest of these ways
that a proof accepts:

#. Join at the output. Where the new next state N equals the old one O
   joined with one net T of the new netlist (O or T, O and not T, O xor T),
   or with a new register bit AND such a net (one AND-OR cell), the old cone
   stays and only T is copied. For ``u_apb.prdata`` bits 31 to 16, T is the
   new SPREAD bit under the read-back select, so the old read multiplexer
   stays whole.
#. Copy onto the twin registers. Each new register has a twin, the release
   1.1 register whose uses it takes over (``u_peak.limit_athwart`` slot i
   bit k for ``u_peak.limit_spread`` slot i bit k, and bit k + 16 of each
   widened SPREAD register for bit k), listed in ``eco/rev2/twins.txt``.
   Nets of the old cone that feed only this input are copied with the twin
   in place of the old register, chosen greedily by how many differing
   patterns each mends without spoiling another. For ``u_peak.accepted``
   the athwartship comparison enters the mixed logic through two nets, and
   both are copied onto the athwartship limit slots. Only the old
   comparison gates then lose their loads.
#. Replacement of one old net by a net of the new netlist, whose cone is
   copied. For ``u_apb.prdata`` bits 1 and 0 (the ID) this is one select term.
#. The whole cone, as in release 1.2.

Random patterns rarely read one address, so the signatures that choose
between these are drawn around a solver model of each difference. Every
choice is then proved by SAT sweeping against the new netlist, input by
input, and the next cheapest is tried where a proof fails. The sign-off's
equivalence checks judge the result as before.

Fanout. A constant pin takes the nearest new tie cell of its value within
100 um that has fewer than 8 loads, and a new one only where there is none.
New loads of a reused signal that find no net with room within 200 um are
grouped by place, and each group of up to 8 loads within 100 um gets one
buffer, on the nearest start net of the signal with room within 400 um or
else taking over one load of the nearest one, so no start net exceeds 8
loads. Changed inputs of start cells are moved before new pins are joined,
so a net that loses a load has room for its replacement.

Placement. Fill cells are taken out first, so their sites are free, while
every start logic cell stays where it is. Each new cell, the fanout, tie and
leaf buffers included, goes to the free site nearest its target point (the
average of its connections, or its twin for a new register), searched in
rings of rows and sites, most connected cells first. Every placed cell is
then locked during later legalization. The record gives the largest and
median distance from target point to placed cell, against the 221 um of
release 1.2.

Repair after the ECO. The repair reads the extraction of the patched layout
at both corners, as before. Every start cell is fixed in place. The repair
may size cells that the patch added, add buffers in free sites, and size a
start cell only where the larger cell fits in free sites beside it, so
that nothing moves. A size that does not fit is undone. The repair aims at
the setup target below on paths through new cells and keeps the release
hold margin. A miss that remains is recorded with its path, and the layout
is not changed further by hand.

Routing. Only the nets of new, removed and reconnected pins lose their wires.
The record gives how many other nets the router moved.

Targets of the second attempt. The frozen targets of the first table stand.
Setup is set to at least +0.40 ns at the slow corner (``setup_slack_ns``),
against +0.104 ns in release 1.2 and +0.821 ns for the whole block in
release 1.1, and hold to at least +0.10 ns at the fast corner
(``hold_slack_ns``), the integration margin. Both are goals of the revision 2
sign-off configuration.

Derivative tse_mac2
-------------------

tse_mac2 is revision 2 with two multiply lanes (N_MAC = 2), laid out anew in
the outline of release 1.1 with every pin where release 1.1 has it, so that
the chip can take either block in the same place. The interface
specification gives what the host sees: CAPABILITY reads 0x00E00002 and a
replica of up to 224 taps. The sources are the revision 2 copy with one more
patch, which sets the top's default N_MAC to 2. The release and revision 2
sources are not changed.

Function and throughput
~~~~~~~~~~~~~~~~~~~~~~~

Each tap group of four cycles applies two taps to every quadrant (section
`Matched filter`_), so a replica of L taps takes 4 ceil(L/2) tap cycles, 2L
for an even L. The full 224-tap replica then takes 448 tap cycles, as the
full 112-tap replica does at one lane, and the sample period keeps the
figures of section `Throughput`_: 457 cycles to the last accumulate against
the 480 budget. The record path does not change.

The lanes read the history macros in pairs. Lane 0 reads quadrants 0 and 2
(``u_hist0``, ``u_hist2``) and lane 1 quadrants 1 and 3 (``u_hist1``,
``u_hist3``). The replica is read twice a group, once for each held tap
(``tap_slot[0]`` and ``tap_slot[1]``), and both lanes take both taps.

Size
~~~~

The first synthesis of the derivative gives 59,339 cells, 3,640 of them
buffers that the layout flow removes, and 9,419 registers (revision 2 copy
with N_MAC = 2, slow corner, registers kept). The revision 1 RTL gave 59,686
cells at N_MAC = 2 at the first synthesis of the block (section `Outline`_),
before the register and tie-cell changes of section `Size`_. The second lane
adds 3,692 cells and 283 registers to revision 2 at one lane (55,647 cells and
9,136 registers in the synthesis of release 1.2.1): 32 each of
``lane_sample`` and ``operand_sample``, 24 each of ``tap_slot`` and
``operand_tap``, and 112 and 58 in the second multiplier's two stages, plus
one bit of ``u_peak.history_valid`` that synthesis keeps at two lanes and
not at one. The ceiling of 64,000 cells holds.

At N_MAC = 2 the largest replica length is 224, so ``length[8]`` and
``lowest[8]`` (section `Kept registers`_) stay at 0 in the derivative. They
are kept registers with a constant value, as they are at N_MAC = 1.

.. list-table::
   :header-rows: 1

   * - netlist
     - cells
     - registers
     - run
   * - revision 1, N_MAC = 2, first synthesis
     - 59,686
     -
     - first synthesis of the block
   * - revision 2, N_MAC = 1 (release 1.2.1)
     - 55,647
     - 9,136
     - synthesis of release 1.2.1
   * - tse_mac2 (revision 2, N_MAC = 2)
     - 59,339
     - 9,419
     - first synthesis of the derivative

Floorplan
~~~~~~~~~

The die, the core, the macro rows and the pins are those of release 1.1
(section `Floorplan`_). The rows were drawn with u_replica in the north row
between the two history pairs, which the data flow of two lanes keeps: lane 0
reads u_hist0 and u_hist2 west of the replica, and lane 1 reads u_hist1 and
u_hist3 east of the pin gap. The macro rows need no change, and the pins are
copied from release 1.1's layout rather than placed for this netlist. The
floorplan script of release 1.1 places the macros, and a second script moves
every signal pin onto the shape that it has in release 1.1's repaired layout.
An own check compares the pins of both LEF views.

Each lane reads two history macros 432 um apart and both held taps, so the
cheapest place for a lane is between its pair and the replica, and no fence
is set. The first layout's placement put both multipliers within 600 um of
the replica's centre, with each lane on the side of its pairs' pin edges
nearest the replica:

.. list-table::
   :header-rows: 1

   * - item
     - x of the macros' pin edges (um)
     - centre placed in the first layout (um)
   * - u_hist0, u_hist2 (lane 0)
     - 17.8 to 866.4
     -
   * - lane 0 multiplier
     -
     - 906, 592
   * - u_replica, ``replica_read``
     - 881.8 to 1,298.4
     - 1,060, 742
   * - ``tap_slot[0]``, ``tap_slot[1]``
     -
     - 1,212, 663 and 1,224, 651
   * - lane 1 multiplier
     -
     - 1,427, 570
   * - u_hist1, u_hist3 (lane 1)
     - 1,448.6 to 2,297.3
     -

The utilization at the floorplan and of the final layout is reported by the
project's own script for each layout (runs record).

Replica broadcast
~~~~~~~~~~~~~~~~~

The replica read reaches the lanes through three registers, which the tap
path has at every lane count:

#. ``replica_read`` (24 bits) registers the macro's read data at its pins.
#. ``tap_slot[0]`` and ``tap_slot[1]`` (24 bits each) hold the group's two
   taps. Each drives one input of the tap select of both lanes.
#. ``operand_tap`` (24 bits for each lane) registers the selected tap at the
   lane's multiplier.

The longest hop is from a held tap to the far lane. Placed as the first
layout places them, a held tap is 210 to 490 um from the two operand
registers that it feeds, so one held-tap bit is a net of up to about 700 um.
Were the lanes fenced below their history pairs, the same net would span
about 1,430 um from lane 0 to lane 1. At 0.44 ohm and 0.15 fF a micron (Metal2
to Metal5 in the layer table of the flow's technology set-up), 1,430 um is
about 630 ohm and 215 fF, whose own delay, 0.38 RC, is about 50 ps. A small
scan flop (sg13g2_sdfrbpq_1) takes about 1.27 ns from clock to output into
215 fF at the slow corner, and about 0.5 ns into a buffer that the repair
puts at the start of the wire, which then drives the wire in about 0.4 ns.
With the tap select (0.3 ns) and setup (0.2 ns) the hop takes 1.4 to 2 ns of
the 8.42 ns left after uncertainty. The history data take one hop of at most
about 450 um to the lane's sample register. Neither needs another register
stage at 115.2 MHz.

The hops that bind are elsewhere: the multiplier's first stage (operand to
partial products, about 6.8 ns at the slow corner) and the SRAM read into
``hist_read`` and ``replica_read`` (the macros' 5.5 to 6.1 ns from clock to
output, less the early clock). Both are the same at one lane.

The path from a history or replica address to the accumulator update keeps
its seven cycles, from the edge that loads the address to the edge that
loads the accumulator:

.. list-table::
   :header-rows: 1

   * - edge
     - stage
     - loaded at the edge
   * - 1
     - address
     - ``hist_addr``, ``rep_addr``
   * - 2
     - SRAM read
     - the macros take the address (their clock is about 1 ns early)
   * - 3
     - read
     - ``hist_read``, ``replica_read``
   * - 4
     - transport
     - ``lane_sample``, ``tap_slot``
   * - 5
     - operand
     - ``operand_sample``, ``operand_tap``
   * - 6, 7
     - multiply
     - ``u_cmac`` stages 1 and 2
   * - 8
     - accumulate
     - quadrant accumulators

Every hop is one clock, and no path is timed over more than one. The path
still holds at two lanes where each hop meets setup at the slow corner.
``scripts/tap_path.tcl`` times the worst path into every register group of
each stage from the stage before, at placement and on sign-off's extraction,
and fails on a missing path or a negative slack.

One clock gate (``u_mf.u_datapath_gate``) stops both lanes, about 1,000
registers, while the matched filter is idle. Its branch is balanced with the
free-running registers by the tree, as at one lane, and the clock branch
summary of each layout gives its offset.

Timing, margins and correlation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative keeps every target of tse: the clocks, port budgets, hold
margin of at least 0.10 ns after the post-route repair, IR drop and layers,
at the slow and fast corners with OCV in both modes. The layout flow and its
settings are those of release 1.1, with three inputs of the derivative's
own in ``flow/mac2``: the stage margins, the planned SRAM clock latency and
the clock branch summary that the latency is fitted to. The first layout of
tse_mac2 runs with release 1.1's values. The placement margin and the
latency table of the layouts after it come from that first layout, on
sign-off's extraction, as section `Stage margins and RC correlation`_ derives
them for release 1.1. Both correlations are then judged on tse_mac2's own
sign-off run.

Area recovery of tse_mac2
-------------------------

The derivative fills release 1.1's core to 53.08% at the floorplan (54.62%
final, third layout of release 1.3), where the outline was sized for 52.0%,
and the project's utilization check fails. The outline and pins stay those of
release 1.1, so the derivative has to cost less area. One point of the
3,838.56 x 960.12 um core is 36,855 um2, so the floorplan has to lose at
least 39,800 um2 of cells to reach 52.0%.

Where the area is
~~~~~~~~~~~~~~~~~

Half the cell area is flip-flops. The kit has no flip-flop with an enable
pin, so each of the 6,978 registers that hold their value (the registers that
synthesis builds with an enable) reads its own output through a hold
multiplexer in front of its data pin, mostly an sg13g2_a22oi_1 with an
inverter behind it. ``scripts/area_report.py`` finds these gates in the
netlist: for 6,948 of the 6,978 registers it finds 13,639 cells of 116,005
um2 (12.6% of the cell area, 3.1 points of the core), among them 5,334 of the
10,805 sg13g2_a22oi_1 and 5,145 of the 8,997 inverters. The count includes
the arithmetic of registers that compute from their own value, such as the
accumulators. The units come from a second synthesis of the same sources with
the modules kept apart (``make mac2-area`` writes both tables):

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - area (um2)
     - registers
     - with an enable
     - hold gates (um2)
   * - peak detector
     - 14,539
     - 263,235
     - 3,421
     - 3,408
     - 56,820
   * - spectrum unit
     - 10,501
     - 141,745
     - 1,028
     - 494
     - 9,525
   * - correction
     - 9,835
     - 153,243
     - 1,545
     - 619
     - 10,062
   * - matched filter
     - 12,120
     - 174,010
     - 1,465
     - 726
     - 12,105
   * - angle unit
     - 8,203
     - 114,626
     - 951
     - 882
     - 14,435
   * - control
     - 2,695
     - 54,154
     - 743
     - 718
     - 10,913
   * - input
     - 570
     - 15,449
     - 262
     - 131
     - 2,145
   * - top level and memory wrappers
     - 1,127
     - 9,504
     - 4
     - 0
     - 0
   * - total
     - 59,590
     - 925,964
     - 9,419
     - 6,978
     - 116,005

.. list-table::
   :header-rows: 1

   * - class
     - cells
     - area (um2)
     - share (%)
   * - flip-flops
     - 9,419
     - 461,520
     - 49.9
   * - other logic
     - 22,048
     - 197,781
     - 21.4
   * - AND-OR-invert (sg13g2_a22oi_1)
     - 10,805
     - 117,219
     - 12.7
   * - XOR and XNOR
     - 4,412
     - 64,041
     - 6.9
   * - inverters
     - 8,997
     - 49,609
     - 5.4
   * - buffers (removed by the layout flow)
     - 3,640
     - 33,706
     - 3.6
   * - clock gates, multiplexers, tie cells
     - 18
     - 269
     - 0.0

Most of the hold area is in the peak detector's target queue and history,
whose registers shift only when a sample or a record moves, and in the FIFO
stores:

.. list-table::
   :header-rows: 1

   * - register groups
     - bits
     - hold gates (um2)
   * - ``u_peak.queue_code``, ``queue_index``, ``queue_along``, ``queue_athwart``, ``queue_age``, ``queue_first``, ``queue_shift``, ``queue_last``
     - 1,696
     - 31,227
   * - ``u_peak.history_code``, ``history_along``, ``history_athwart``, ``history_index``
     - 1,089
     - 17,726
   * - ``u_angle.u_fifo.store``, ``u_correct.u_beats.store``
     - 520
     - 8,485
   * - ``u_mf.res_acc_i``, ``res_acc_q``
     - 320
     - 5,640
   * - ``u_peak.limit_spread``, ``limit_athwart``
     - 224
     - 3,646

Levers
~~~~~~

Clock gates remove the hold multiplexers. A gate (sg13g2_slgcp_1, 30.8 um2)
in front of a group of registers that share an enable replaces the group's
multiplexers (about 16 um2 a bit), so groups of four bits and more save area.
The four gates of the RTL stop whole units. Synthesis can turn each enable
into a gate of its own, which the project's synthesis did not do so far.

Synthesis gates an enable only where it can time the registers' asynchronous
clear. In shift, the reset synchronizers hand rst_n and presetn straight to
the clears, selected by scan_mode, and the constraints give the reset inputs
a bound instead of a clock and scan_mode none. A first synthesis with gating
therefore gated 130 bits. The derivative's synthesis reads the constraints
with ``TSE_TIMED_RESETS=1``, which times rst_n, scan_mode and presetn as
inputs of their clocks. Timing scan_mode is what lets the gates in; timing
the resets alone, or naming them as resets to synthesis, still gave 130 bits.
The branch changes what synthesis sees of the reset network, not the network
itself: both netlists drive the two synchronizer stages and the bypass
multiplexer alike. Layout and sign-off keep the bound, and the branch stops
with an error in any mode but func and under sign-off. The change hides no
reset path: the release of the reset in func is synchronous and timed as
before, an asserted clear wins over a gated clock, and the bypass in shift
has no hold check, as before.

Trials with the derivative's sources:

.. list-table::
   :header-rows: 1

   * - clock gating
     - gates (note of synthesis)
     - gated bits
     - cell area (um2)
     - floorplan estimate (%)
   * - release 1.3 settings
     - 4
     - 0
     - 924,145
     - 53.08
   * - 4 bits or more
     - 1,347
     - 6,495
     - 842,154
     - 51.37
   * - 8 bits or more
     - 866
     - 6,547
     - 828,293
     - 51.07
   * - 4 to 8 bits
     - 885
     - 6,677
     - 827,651
     - 51.07
   * - 4 to 8 bits, 130 APB bits left out (chosen)
     - 869
     - 6,563
     - 824,326
     - 50.95

The floorplan estimate adds to the synthesized area the scan flops and the
tie cells that the floorplan holds (6,774 tie cells and 49,163 um2 in release
1.3, shared after placement), and takes off the buffers that the layout flow
removes. The 130 APB bits of the fourth row have enables that synthesis
finds unknown in reset (their enable is the APB write decode). They kept their
multiplexers beside 18 gates, so they are left out of gating. The chosen
setting saves 99,819 um2 at synthesis. Of that, 21,381 um2 are buffers that
the layout flow removes anyway, so the floorplan should lose 78,504 um2 (2.13
points) and come to 50.95%, 1.05 points below the target.

The netlist holds 866 gates, 862 of them added by synthesis. They drive
6,499 registers, 623 gates exactly 8, and 161 of them sit behind a gate of
the RTL, so 1,213 registers are clocked through two gates in series. With
the gates, the units come to (modules kept apart, so the total differs a
little from the flat netlist's 824,326 um2):

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - area (um2)
     - release 1.3 (um2)
   * - peak detector
     - 7,302
     - 212,391
     - 263,235
   * - spectrum unit
     - 9,663
     - 135,395
     - 141,745
   * - correction
     - 8,495
     - 143,727
     - 153,243
   * - matched filter
     - 10,695
     - 162,964
     - 174,010
   * - angle unit
     - 6,608
     - 103,026
     - 114,626
   * - control
     - 2,296
     - 50,974
     - 54,154
   * - input
     - 288
     - 13,432
     - 15,449
   * - top level and memory wrappers
     - 1,004
     - 8,720
     - 9,504
   * - total
     - 46,351
     - 830,628
     - 925,964

Each gate has its test input on scan_en, as the gates of the RTL have, so
every gate is open in shift. Synthesis ties the test input of the gates that
it adds, and the scan swap after the floorplan moves it to scan_en and
removes the tie cell. scan_en then drives 862 more pins, and the layout flow
builds its buffer tree as before.

The gate is a weak driver, and sign-off holds the clock slew at the
registers to 150 ps at the typical corner (about 0.23 ns at the slow one).
Eight scan flops load it with 23.5 fF, which leaves about 11 fF of wire, and
the tree builder leaves such small gated nets without a tree. The placement
pulls a gate's registers together, since their clock net now joins them, but
where it does not, the step after the tree (``flow/scripts/gate_buffers.tcl``)
puts an sg13g2_buf_2 at the centre of the registers of each gate whose
register clock slew at the slow corner passes 0.20 ns. Each such buffer
costs 9.1 um2.

The other levers were left. The registers are those that the function needs
(section `Kept registers`_), so an RTL change would have to remove function.
The tie cells of registers without a reset are shared after placement and
cost the final layout little. A flip-flop without a reset pin does not exist
in the kit.

Costs
~~~~~

- Timing: a gate samples its enable at the clock edge that reaches the gate,
  which comes before the registers' edge by the gate's delay and any buffer
  behind it. The enable is timed as a clock-gating setup and hold check at
  every corner in both modes. At synthesis, with ideal clocks, every enable
  meets its gating check by 2.79 ns or more. Synthesis's own estimate of the
  whole design loses about 0.2 ns with the gates, and its worst path moves to
  the peak detector's walk control. The registers' own paths are one
  multiplexer shorter.
- Clock tree: 862 more gated branches. The tree builder's bound of 0.15 ns
  is its own target, which release 1.3 already passed by 69 ps at sign-off
  (0.219 ns). The goal below bounds the skew that sign-off reads, and the
  leaf-skew check compares the registers behind the new gates with the
  spread of the other registers of their clock.
- Power: a register behind a closed gate takes no clock, so the sequential
  and clock parts of the workload power (32.9 and 14.9 mW in release 1.3)
  fall while enables are low. The peak detector's queue and history load
  once a sample or record. Each gate's clock pin still toggles every cycle.
- Equivalence: sign-off proves the gates as enables. The synthesis writes
  hints for the project's own equivalence run.
- Crossings: registers of the clock-domain crossing block (the captured
  configuration, window and status words) now sit behind gates of
  synthesis; no synchronizer stage does.

Synthesis proves that nothing needed depends on ``u_peak.history_valid[0]``
with the gates, as it does at one lane (section `Size`_ of the derivative),
so the derivative has 9,418 registers.

Targets
~~~~~~~

Every target of release 1.3 holds. The goals of this release are set in
``signoff/tse_mac2.toml`` before its first layout:

.. list-table::
   :header-rows: 1

   * - figure
     - goal
     - reason
   * - workload power
     - at most 61.8 mW
     - release 1.3's figure; registers behind a closed gate take no clock, but each gate's own clock pin toggles every cycle
   * - setup slack
     - at least +0.25 ns
     - release 1.3's +0.814 ns less the 0.2 ns that synthesis's own estimate loses with the gates and the clock slew behind them, with the placement margin to spare
   * - hold slack
     - at least +0.10 ns
     - the target of every layout
   * - clock skew
     - at most 0.30 ns
     - release 1.3 read 0.219 ns at sign-off; the tree balances 862 more gated branches, 161 of them behind gates of the RTL
   * - final utilization
     - at most 52.5%
     - the floorplan should fall 2.13 points, and the final must fall from 54.62% by at least as much

The final utilization is estimated from release 1.3, where the cells grew by
56,770 um2 (1.54 points) from the floorplan to the final layout. The layout
added 7,943 buffers (79,912 um2, of them 1,776 clock buffers of 31,600 um2
and 7,363 of the setup repair), 2,626 inverters (14,920 um2), 237 delay cells
(3,587 um2) and 39 antenna diodes, resized cells by 930 um2, and shared the
tie cells (42,065 um2 fewer). With the gates, the clk tree reaches about
3,700 sinks (491 free registers, 695 gates, the four gates of the RTL and the
SRAMs at its top, 2,071 registers and 165 gates behind the gates of the RTL)
and pclk about 260, about 40% of release 1.3's 9,429, which saves about
19,000 um2 of clock buffers. The buffers behind slow gates may add up to
7,800 um2. The final layout should then come to 52.1 to 52.3%, below the
bound that the floorplan's fall sets.

The first layout of this release runs with the placement margin (0.25 ns)
and SRAM clock latency of release 1.3. The tree changes with the gates, so
the layouts after it take both from that first layout, on sign-off's
extraction, and the correlations are judged on the derivative's own sign-off
run.

Result
~~~~~~

The fourth layout of release 1.4, with the leaves behind ten gates sized
in its post-route repair, is the release. The table gives its figures
beside the plan's (release 1.4 record, sections Fourth layout and Leaf
sizing).

.. list-table::
   :header-rows: 1

   * - figure
     - plan
     - fourth layout
     - fourth layout, leaves sized (release)
   * - cell area at synthesis
     - 824,326 um2
     - 824,326 um2
     - 824,326 um2
   * - floorplan utilization
     - 50.95%
     - 50.94%
     - 50.94%
   * - final utilization
     - 52.1 to 52.3%, at most 52.5%
     - 52.38%
     - 52.38%
   * - setup slack
     - at least +0.25 ns
     - +0.750 ns (the enable of clockgate$_675)
     - +0.750 ns (the same path)
   * - hold slack
     - at least +0.10 ns
     - +0.126 ns
     - +0.125 ns
   * - clock skew
     - at most 0.30 ns
     - 0.207 ns
     - 0.176 ns
   * - gated registers against the other clk registers (leaf-skew check)
     - within their spread
     - 3.539 to 3.757 ns against 3.563 to 3.748 ns, FAIL
     - 3.573 to 3.747 ns against 3.563 to 3.748 ns, PASS
   * - workload power
     - at most 61.8 mW
     - 35.6 mW (clock 12.2, sequential 9.9)
     - 35.6 mW (clock 12.2, sequential 9.9)

The final layout came out above the plan's estimate. The tree builder puts
a leaf buffer of its own behind every gate, so the tree had about 2,070
buffers where release 1.3 had 1,776, not a fifth of them, and the hold
repair took more cells between registers on different leaves until each
gate's registers were stitched together in their chain. The cells still
fell by 82,700 um2 from release 1.3's final layout, more than the 78,600 um2
at the floorplan. On the fourth layout the registers behind the gates
arrived from 3.539 to 3.757 ns at the slow corner, 23 ps before the earliest
of the other clk registers (3.563 to 3.748 ns), so the spread of all of them
(0.218 ns) passed the tree's 0.15 ns bound and the leaf-skew check failed.
Ten groups of registers, each behind one leaf, lay outside the spread; the
post-route repair now sizes such leaves on sign-off's extraction (3 to
sg13g2_buf_16, 7 to sg13g2_buf_8), and the gated registers then arrive from
3.573 to 3.747 ns, inside the spread, with the latest 1 ps from its edge.
