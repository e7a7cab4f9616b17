Slice arithmetic
================

A slice computes every pixel value with four operators: a plane evaluation
A*x + B*y + C with one rounding, a table-driven reciprocal for pass 0, an fp32
multiply for the perspective correction, and an fp32 subtract for the
derivatives. This section defines each of them bit for bit. The RTL and the
Python model (``model/qai_arith.py``) both follow it, so that the testbench can
compare every beat exactly.

All values are IEEE fp32 words. We use the following conventions throughout.

- Round to nearest even (RNE) is the only rounding mode.
- A denormal input is read as zero of the same sign.
- A result whose biased exponent is 0 or less after rounding is flushed to
  zero with the sign of the exact result. Rounding here is to 24 bits with an
  unbounded exponent, so tininess is detected after rounding.
- A result whose biased exponent is 255 or more after rounding becomes
  infinity of the same sign.
- Every NaN result is the canonical NaN 0x7FC00000, whatever the NaN inputs were.

In the tables below, ``e`` is a biased exponent, ``m = 2^23 + f`` the 24-bit
significand of a normal operand, and ``>>`` a logical right shift that drops
the low bits.

Per-pixel values
----------------

The sequencer gives each pixel its quad position (x, y) and its number p. Pass
0 reads the record with attribute index 0 of the pixel's slot, and passes 1 to
n read index k. The value of a pixel is formed as follows.

=============== ============================================================
quantity        definition
=============== ============================================================
P_k             plane evaluation of record k at the pixel centre
w               reciprocal of P_0, sent in beat 0 and kept for passes 1 to n
v_k perspective fp32 multiply of P_k by w
v_k linear      P_k
v_k flat        C of record k, with a denormal flushed and a NaN made canonical
ddx, ddy        fp32 subtract v_k(pixel 1) - v_k(pixel 0) and v_k(pixel 2) - v_k(pixel 0)
=============== ============================================================

The mode field of record 0 is not read, and the reserved mode code 3 is flat.
In flat mode A and B are not read, so a NaN there has no effect. Helper pixels
are computed exactly like covered pixels.

Pixel centre
------------

The centre of pixel p of quad (x, y) is (2x + p[0] + 0.5, 2y + p[1] + 0.5).
It is carried exactly as an odd 15-bit integer over 2::

    X = 4x + 2p[0] + 1,  Y = 4y + 2p[1] + 1,  centre = (X/2, Y/2)

X is then normalized for the multiplier. With kx the bit length of X (1 to
15), Xn = X << (15 - kx) is a 15-bit integer with bit 14 set, and
X/2 = Xn * 2^(kx - 16). Y gives Yn and ky in the same way. These depend on
the quad position only, so the sequencer can form them ahead of the plane read.

Plane evaluation
----------------

The evaluation is a fused three-input add of two exact products and C, with a
single RNE rounding at the end. The reference document ("GPUs: Applications of
Computer Arithmetic in 3D Graphics", slide "Plane Equation Solver") leaves the
internal precision of such fused operators to the application. We choose a
64-bit window with a jam bit, which gives the correctly rounded sum in every
case that matters for interpolation and a tight bound otherwise.

Special operands
~~~~~~~~~~~~~~~~

These are checked first, in this order.

1. If A, B or C is a NaN, the result is 0x7FC00000.
2. Otherwise, if the terms A*x, B*y and C include both +inf and -inf, the
   result is 0x7FC00000. The centre is never zero, so the sign of A*x is the
   sign of A.
3. Otherwise, if a term is infinite, the result is that infinity.
4. Otherwise, if all three terms are zero, the result is zero, negative only
   when A, B and C are all negative zeros.

Terms
~~~~~

Each nonzero term is a 39-bit field ``F`` and a 9-bit field exponent ``E``,
with the value F * 2^(E - 166).

====== ============== ==========
term   F (39 bits)    E (9 bits)
====== ============== ==========
A*x    mA * Xn        eA + kx
B*y    mB * Yn        eB + ky
C      mC << 15       eC + 1
====== ============== ==========

A product field lies in [2^37, 2^39) and the C field in [2^38, 2^39). A zero
term has F = 0, takes no part in the choice of Emax below and contributes
nothing to the sum.

Alignment and sum
~~~~~~~~~~~~~~~~~

Emax is the largest E of the nonzero terms. Every nonzero term is aligned to
it in a 61-bit magnitude::

    V = F << 22
    d = Emax - E
    J = 1 if any of bits d down to 0 of V is set, else 0
    aligned = ((V >> d) with bit 0 replaced by J)

For d of 61 or more, aligned = 1. Bit 0 is therefore a jam bit of weight half
the window LSB, and bits 1 to 21 are guard bits below the field of the
largest term. The signed sum

    S = sum of (+aligned or -aligned, by the sign of the term)

is taken in 64-bit two's complement. It never overflows, because each
magnitude is below 2^61.

Normalization, rounding and packing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

If S = 0, the result is +0. Otherwise::

    sign = 1 if S < 0
    M    = |S|                     (63 bits)
    q    = position of the leading one of M (0 to 62)
    N    = M << (62 - q)           (63 bits, bit 62 set)
    sig  = N[62:39],  g = N[38],  t = OR of N[37:0]
    E    = Emax + q - 61           (signed, -59 to 270)
    if g and (t or sig[0]):  sig = sig + 1
    if sig = 2^24:  sig = 2^23,  E = E + 1

Then E of 0 or less gives zero with ``sign``, E of 255 or more gives infinity
with ``sign``, and otherwise the result is {sign, E[7:0], sig[22:0]}.

Intermediate widths
~~~~~~~~~~~~~~~~~~~

============== ===== =====================================
signal         bits  note
============== ===== =====================================
X, Y, Xn, Yn   15    unsigned
kx, ky         4     1 to 15
F              39    24 x 15 unsigned product
E, Emax        9     2 to 269
d              6     saturated at 63
aligned        61    unsigned, bit 0 is the jam bit
S              64    two's complement
q              6
N              63
E (result)     10    two's complement
============== ===== =====================================

The window suits a pipeline of five or six stages at 800 MHz: the two
multipliers, the alignment shifters, a three-to-two compressor with a 64-bit
carry-propagate adder, the leading-one count with the normalizing shift, and
the rounding increment.

Accuracy
~~~~~~~~

Let T be the exact sum of the three terms, computed from the flushed inputs.
The result relates to T as follows. The cases are checked in
``model/test_arith.py`` against exact rational arithmetic.

================================================= ==============================
case                                              result
================================================= ==============================
no term loses a nonzero bit below bit 0 in the    RNE of T (exact, then rounded)
alignment (always so when every d is 22 or less)
only one term has J = 1 and q is 25 or more       RNE of T
any other case                                    ``|result - T| < 0.5 ulp + 2^-58 * max |term|``
================================================= ==============================

The second case holds because the terms without a jam are multiples of the
window LSB, so T and S lie strictly inside the same LSB interval, and every
rounding boundary is a multiple of that LSB when q is 25 or more. The third
case needs a cancellation of 34 bits or more between the two terms that keep
all their bits, or two jammed terms, and then the two jammed terms are each
below 2^-20 of the largest one. The bound is stated before the flush and the
overflow.

In the random test of 20,000 evaluations (seed 7) the three cases occurred
8,873, 6,143 and 4,984 times. Every result of the third case was still the
correctly rounded sum, so the bound was not reached there. A directed test
builds a sum that the truncated window would leave exactly on a midpoint, so
that only the jam bit of the smallest term decides the rounding.

Reciprocal
----------

Pass 0 forms w = 1/P_0 by the quadratic interpolation of the reference
document (slides "Quadratic Interpolation Algorithm" and "Special Function
Statistics in Modern GPUs", 1/X on [1,2) with 7 index bits and 26, 16 and 10
bit coefficients). The tables live in ``rtl/qai_recip_table.sv``, which
``model/recip_table_gen.py`` generates.

Special operands
~~~~~~~~~~~~~~~~

========================= =================
P_0                       w
========================= =================
NaN                       0x7FC00000
+0, -0, or denormal       infinity, same sign
+inf, -inf                zero, same sign
========================= =================

Normal operands
~~~~~~~~~~~~~~~

A negative input gives the negative reciprocal, so only the magnitude is
computed and the sign is copied. For an input with exponent e and fraction f::

    i  = f[22:16]                         (table index)
    h  = f[15:0]
    sq = (h * h) >> 16                    (16 bits)
    t1 = (c1[i] * h) >> 8                 (32-bit product, 24 bits kept)
    t2 = (c2[i] * sq) >> 9                (26-bit product, 17 bits kept)
    Fr = (c0[i] * 16 - t1 + t2) mod 2^30  (30 bits)

If f = 0, the result is the exact power of two with fraction 0 and exponent
254 - e. Otherwise its fraction is Fr[29:7] and its exponent is 253 - e. An
exponent of 0 or less flushes the result to zero with the input's sign. No
input overflows.

With the fraction bits of the input read as Xl = h * 2^-23, the sum
approximates 2/X - 1 for X = 1 + f * 2^-23 as::

    Fr * 2^-30 = C0 - C1 * Xl + C2 * Xl^2

with the table formats below. All three entries are unsigned. C1 is always
subtracted and C2 added, because 1/X falls and is convex.

========== ====== ================================================
entry      bits   value
========== ====== ================================================
c0[i]      26     C0 = c0 * 2^-26, the fraction of 2/X at the interval start
c1[i]      16     C1 = c1 * 2^-15, the magnitude of the slope (0.5 to 2)
c2[i]      10     C2 = c2 * 2^-9, the curvature term (0.25 to 2)
========== ====== ================================================

Note that the sum is taken modulo 2^30 and C0 modulo 1. Entry 0 needs C0 just
above 1.0 (2/X is close to 2 there), and storing it modulo 1 lets the dropped
carry restore it. The generator checks that the true sum lies in [0, 2^30)
for every input with f not zero, so the wrap never reaches the result. C0 also
carries a rounding offset of half an output LSB, so the truncation of Fr gives
a result close to round to nearest.

Table generation
~~~~~~~~~~~~~~~~

For each of the 128 intervals the generator starts from the minimax quadratic
of 2/X - 1 and rounds the coefficients one at a time in the order of the
reference document's method (C1, then C2, then C0), refitting the remaining
ones after each rounding so that the truncation of one is absorbed by the
others. It then evaluates candidates around the rounded values exactly as
above, for all 65,536 values of h. Among the candidates whose largest error is
below 0.93 ulp it keeps the one with the most exactly rounded results (option
``--limit``). With the limit at 0 it keeps the smallest largest error instead,
which gives 0.9189 ulp and 88.5% exactly rounded.

Accuracy
~~~~~~~~

The error of the result against the exact reciprocal must be below 1 ulp for
every significand. ``model/recip_check.py`` evaluates all 2^23 significands
with the committed ROM as specified, in integer arithmetic, and fails if any
error reaches 1 ulp. Its run on the committed table
(``cd model && python3 recip_check.py``) printed:

.. code-block:: text

   significands checked: 8388608
   worst error: 0.9283 ulp at fraction 0x080046
   exactly rounded: 7558789 (90.11%)
   errors of 1 ulp or more: 0
   PASS

For comparison, the reference document quotes 0.98 ulp and 87% exactly
rounded for the same table sizes. The check was also run with
``--perturb 77``, which adds 2^-23 to C0 of one entry. It then reported a worst
error of 1.5899 ulp with 30,495 errors of 1 ulp or more, printed FAIL and
exited with status 1.

Perspective multiply
--------------------

The corrected value is the fp32 product P_k * w with RNE and flushing.

========================================== ===================
operands                                   result
========================================== ===================
either NaN                                 0x7FC00000
infinity and zero                          0x7FC00000
infinity and nonzero                       infinity, sign XOR
zero and finite                            zero, sign XOR
normal and normal                          see below
========================================== ===================

For two normal operands, the 48-bit product mA * mB is normalized to 24 bits
with a guard bit and a sticky bit and rounded RNE. The biased exponent is
eA + eB - 127, plus 1 when the product is 2^47 or more, plus 1 when the
rounding carries out. The flush and overflow rules above then apply with the
sign XOR.

Derivative subtract
-------------------

ddx and ddy are fp32 subtracts a - b with RNE and flushing, on the final values
of the pass. The result is the exact difference rounded, so any correct
implementation (single path or near and far paths) agrees bit for bit.

========================================== ===================
operands                                   result
========================================== ===================
either NaN, or inf - inf of the same sign  0x7FC00000
a infinite                                 a
b infinite                                 b with its sign inverted
a and b both zero                          zero, negative only for -0 - (+0)
exact difference zero, operands nonzero    +0
otherwise                                  RNE of a - b, then flush or overflow
========================================== ===================

The inputs are already flushed values, so the difference of two normals is
never rounded when it falls below the normal range, and the flush then simply
replaces it by zero of its sign.

Unit vectors
------------

``python3 model/qai_arith.py vectors FILE COUNT --seed SEED`` writes COUNT
random vectors of each operator, and ``tests/cases/arith_units.hex`` holds 500
of each from seed 1. The operands favour cancellation, far-apart terms, the
edges of the exponent range and special values. Each line is one 160-bit word
in hexadecimal, readable with ``$readmemh``.

========== ===================================================
bits       field
========== ===================================================
[159:156]  operator: 0 plane, 1 reciprocal, 2 multiply, 3 subtract, 4 flat
[155:143]  x (plane only)
[142:130]  y (plane only)
[129:128]  p (plane only)
[127:96]   A, the reciprocal input, or the first operand
[95:64]    B, or the second operand (subtrahend of the subtract)
[63:32]    C (plane and flat only)
[31:0]     expected result
========== ===================================================

Unused fields are zero. The tests of the model itself are run with
``python3 -m pytest model``.
