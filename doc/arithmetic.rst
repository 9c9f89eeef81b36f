Arithmetic
==========

This note fixes every word length, rounding point and scaling step of the
datapath. The reference model (``model/fde_model.py``) implements it bit for
bit, and the RTL must give the same soft symbols, decisions, error energies
and saturation counts.

Number formats and rounding
---------------------------

A value in format Qm.f is a two's-complement integer of m+f bits that stands
for the integer divided by 2^f.

.. list-table::
   :header-rows: 1

   * - signal
     - format
     - note
   * - received spectrum Y0, Y1 (port)
     - Q1.11, I and Q
     - range [-1, 1)
   * - coefficients (W, G, X)
     - Q2.10, I and Q
     - range [-2, 2)
   * - multiply-array output Z
     - Q1.15, I and Q
     -
   * - transform data between stages
     - Q1.15, I and Q
     -
   * - twiddle factors
     - Q2.14, I and Q
     - 1.0 is 16384, so 1, -1 and -j are exact
   * - decision spectrum S (forward transform output)
     - Q1.15, I and Q
     -
   * - soft symbols (inverse transform output)
     - Q1.15, I and Q
     -
   * - decisions
     - 2-bit level code for I and for Q
     - stored as 4 bits for both modulations

Every requantization rounds to nearest, with ties towards plus infinity, and
then saturates. For an integer ``v`` and a shift ``k`` this is::

    round_shift(v, k) = floor((v + 2^(k-1)) / 2^k)          (k > 0)
    round_shift(v, 0) = v
    sat16(v)          = min(max(v, -32768), 32767)

The chapter on quantization methods in *Finite Precision Digital Signal
Processing for Space Division Multiplexing* (chapter 4, fixed-point results of
the 2x2 and 4x4 equalizers) finds rounding better than floor and ceiling, and
filter taps loss-free from 7 bits. The slice's coefficients have 12 bits. *Implementation
of an adaptive equalizer based on machine learning* (section 4.1) uses 16-bit
words with 15 fraction bits for the data path, which the slice adopts for Z, the
transform data, S and the soft symbols.

Every saturation of one component (I or Q) at one requantization point counts
as one saturation event. The events of all points in the datapath are added in
the ``SATURATIONS`` counter.

Complex products are formed at full precision::

    re(a*b) = a.re*b.re - a.im*b.im
    im(a*b) = a.re*b.im + a.im*b.re

Coefficient word
----------------

A bin's word has 256 bits. Bits 239:0 hold ten complex coefficients ``c0`` to
``c9``, coefficient ``ci`` in bits 24i+23:24i with I in the lower 12 bits and Q
in the upper 12 bits. Coefficients are indexed by stream number, not by role,
so the word does not depend on which stream is stronger.

.. list-table::
   :header-rows: 1

   * - index
     - name
     - meaning
   * - c0, c1
     - M00, M01
     - MMSE row of stream 0, applied to Y0 and Y1
   * - c2, c3
     - M10, M11
     - MMSE row of stream 1
   * - c4, c5
     - G00, G01
     - single-stream filter of stream 0 once stream 1 is cancelled
   * - c6
     - X0
     - cross term of stream 0 (G0 times the channel column of stream 1)
   * - c7, c8
     - G10, G11
     - single-stream filter of stream 1 once stream 0 is cancelled
   * - c9
     - X1
     - cross term of stream 1

Bits 255:240 are zero in every bin except bin 0, which carries the packet
settings:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 240
     - index of the stronger stream (s); the weaker one is w = 1 - s
   * - 241
     - 16-QAM flag of stream 0 (0 is QPSK)
   * - 242
     - 16-QAM flag of stream 1
   * - 243
     - reserved, zero
   * - 251:244
     - pair count: the number of block pairs that this slice equalizes with
       this packet's coefficients, 1 to 255, with 0 standing for 256
   * - 255:252
     - reserved, zero

Multiply array
--------------

For the bin k of a job, with Y0, Y1 from the spectrum buffer (Q1.11
integers), coefficients from the store (Q2.10 integers) and, for a
cancellation job, S from the forward transform (Q1.15 integers)::

    P0S:  Z = sat16(round_shift(Ms0*Y0 + Ms1*Y1, 6))
    P0W:  Z = sat16(round_shift(Mw0*Y0 + Mw1*Y1, 6))
    C1:   Z = sat16(round_shift(2*(Gw0*Y0 + Gw1*Y1) - Xw*S, 7))    S from the stronger stream's P0S decisions
    C2:   Z = sat16(round_shift(2*(Gs0*Y0 + Gs1*Y1) - Xs*S, 7))    S from the weaker stream's C1 decisions

applied to I and Q separately. A product of a Q2.10 coefficient and a Q1.11
sample is in units of 2^-21, and one with a Q1.15 sample in units of 2^-25,
so the cancellation term enters the sum with a gain of 8. That gain makes up
for the forward transform's full 1/512 scaling (see below), so that X keeps the
natural size G times the other stream's channel column.

Transforms
----------

Both transforms are 512-point radix-2^2 transforms built from nine radix-2
butterfly stages. They are described here on an array ``x[0..511]`` that is replaced
stage by stage; a streaming pipeline computes exactly the same values.

The forward transform (decimation in frequency, natural order in,
bit-reversed order out) applies these operations in order:

.. list-table::
   :header-rows: 1

   * - step
     - operation
   * - F1
     - butterfly, span 256
   * - F2
     - multiply by -j where bits 8 and 7 of the position are both 1
   * - F3
     - butterfly, span 128
   * - F4
     - twiddle W512^e with e = (p mod 128) * (b8 + 2*b7)
   * - F5
     - butterfly, span 64
   * - F6
     - multiply by -j where bits 6 and 5 are both 1
   * - F7
     - butterfly, span 32
   * - F8
     - twiddle W512^e with e = 4 * (p mod 32) * (b6 + 2*b5)
   * - F9
     - butterfly, span 16
   * - F10
     - multiply by -j where bits 4 and 3 are both 1
   * - F11
     - butterfly, span 8
   * - F12
     - twiddle W512^e with e = 16 * (p mod 8) * (b4 + 2*b3)
   * - F13
     - butterfly, span 4
   * - F14
     - multiply by -j where bits 2 and 1 are both 1
   * - F15
     - butterfly, span 2
   * - F16
     - twiddle W512^e with e = 64 * (p mod 2) * (b2 + 2*b1), the constant W8 stage
   * - F17
     - butterfly, span 1

Here p is the position in the array and bi its bit i. A butterfly of span L
takes each pair of positions p and p+L for which bit log2(L) of p is 0::

    x[p]   <- scale(x[p] + x[p+L])
    x[p+L] <- scale(x[p] - x[p+L])

After F17, position p holds bin bitrev9(p) of the transform
``X[k] = sum x[n] W512^(n*k)``, divided by the scale of the stages.

The inverse transform (decimation in time, bit-reversed order in, natural
order out) is the transpose of the forward one with conjugated factors. Its
input array holds bin bitrev9(p) at position p, and it applies F17, F16, ...,
F1 in that order, with +j in place of -j and the conjugate of each twiddle.
Its output position n then holds ``sum X[k] W512^(-n*k)``, divided by the scale
of the stages.

Twiddle factors are rounded once from double precision::

    forward:  W512^e = (round(cos(2*pi*e/512) * 16384), -round(sin(2*pi*e/512) * 16384))
    inverse:  conjugate of the forward factor
    round(v) = floor(v + 0.5)

and a twiddle product is requantized as::

    re = sat16(round_shift(a.re*w.re - a.im*w.im, 14))
    im = sat16(round_shift(a.re*w.im + a.im*w.re, 14))

Multiplication by -j or +j swaps the components and negates one, so it needs
no rounding, but a negated -32768 saturates to 32767 and counts as one
saturation event. Positions whose twiddle exponent e is 0 are passed
unchanged.

Butterfly scaling
~~~~~~~~~~~~~~~~~

``scale(v)`` is ``sat16(round_shift(v, 1))`` in a halving stage and
``sat16(v)`` in a full stage.

- Forward transform: all nine butterfly stages halve. Its input is the
  remodulated decisions, whose magnitude is at most 0.671 (16-QAM corner at
  half scale). A butterfly that halves cannot raise the largest magnitude, and
  a twiddle keeps it, so no component of any stage can exceed 0.671 plus the
  rounding, and no input of the forward transform can saturate it. Its
  output is ``DFT(r)/512``.
- Inverse transform: the butterflies of span 2, 8 and 32 halve (the second,
  fourth and sixth stages in processing order); the other six are full. Its
  output is ``IDFT(Z) * 512 / 8 = 64 * IDFT(Z)``.

The inverse stages follow the growth of a valid spectrum rather than the
worst case. A valid spectrum is one whose soft symbols sit at half the unit
constellation (QPSK at +-0.354, 16-QAM corners at +-0.474). Its Z has an RMS
of 0.177 (complex), and each radix-2 stage multiplies the RMS by sqrt(2). The
halving stages hold the RMS at 0.25 or below through the seventh stage, 0.354
after the eighth and 0.5 at the output, so the largest intermediate component
has a standard deviation of 0.25 and 4 sigma stays within range. An input
above that level saturates and is counted, and the estimator must scale Y
for it (see the integration notes). A worst-case bound for the inverse would
need all nine stages to halve and would leave only about 7 bits of resolution
in the soft symbols.

The two transforms together scale by 8/512, and the gain of 8 on the
cancellation term in the multiply array restores a unit gain from decisions to
their cancelled contribution.

Slicer and remodulator
----------------------

The slicer decides each component c of a soft symbol separately. Decisions are
level codes 0 to 3 for levels -3, -1, +1 and +3; QPSK uses codes 1 and 2 only.

.. list-table::
   :header-rows: 1

   * - modulation
     - rule
   * - QPSK
     - code 1 if c < 0, else code 2
   * - 16-QAM
     - code 0 if c < -10362, 1 if c < 0, 2 if c < 10362, else 3

A decision word holds the I code in bits 1:0 and the Q code in bits 3:2.
The remodulator maps each code to the constellation at half scale (Q1.15):

.. list-table::
   :header-rows: 1

   * - code
     - QPSK
     - 16-QAM
   * - 0
     - (unused)
     - -15543
   * - 1
     - -11585
     - -5181
   * - 2
     - +11585
     - +5181
   * - 3
     - (unused)
     - +15543

The values are round(2^15/(2*sqrt(2))), round(2^15/(2*sqrt(10))) and
round(3*2^15/(2*sqrt(10))); the 16-QAM threshold 10362 is round(2^15/sqrt(10)),
midway between its inner and outer levels. The remodulator of the forward
transform also emits these points for the decisions it reads.

The slicer's error energy of a job is::

    acc    = sum over the 512 symbols of (z.re - r.re)^2 + (z.im - r.im)^2
    energy = round_shift(acc, 12)

with r the remodulated decision of z. acc needs 43 bits and energy 31, so it
never saturates.

Scale conventions for the estimator
-----------------------------------

With transmitted symbols s of unit mean energy and S_u their unitary spectrum
(DFT divided by sqrt(512)), the datapath expects::

    Y  = a * (H * S_u + n)        a = 4 / sqrt(512) = 0.177
    M  = MMSE rows of H, G = single-stream rows, X = G times the other column

Then Z = a * S_u, the soft symbols are s / 2, and S is a * S_u of the
decisions divided by 8. The test-case generator uses these conventions.
