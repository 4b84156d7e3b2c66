==========================================
STEVIA-ZFP zero-forcing precoder weights
==========================================

.. ---------------------------------------------------------------------------
.. specification.rst: block specification and datasheet
.. ---------------------------------------------------------------------------

1. Overview
===========

STEVIA-ZFP computes the zero-forcing precoder weights of a 64-antenna massive-MIMO
base station for one subband at a time. The channel matrix H (K users by 64
antennas, K from 4 to 16) arrives on an AXI4-Stream port, and the 64-by-K weight
matrix W leaves on a second one. The block is hardened as one flat macro
(``stevia_zfp``) in ASAP7 at a core clock of 983.04 MHz. Twelve copies on the chip
serve four 100 MHz NR carriers at 16 layers.

The inverse of the Gram matrix is approximated by the tri-diagonal preconditioned
Neumann series of Prabhu et al., "Hardware Efficient Approximative Matrix Inversion
for Linear Pre-Coding in Massive MIMO", section III (equations 5 to 7) and section
III.A, with one reciprocal per pivot computed by a linear seed and one
Newton-Raphson step as in section IV.A of the same paper.

2. Algorithm
============

2.1 Steps
---------

For each subband the block computes the following, in this order. N = 4G is the
padded size, with G = ceil(K/4) groups of four users. Rows and columns K to N-1
belong to padding users, whose channel entries are taken as zero.

======================  ===================================================================
Step                    Result
======================  ===================================================================
Gram                    Z = H H^H / 64, lower triangle computed, upper mirrored
Elimination             pivots d_i, reciprocals r_i, multipliers l_i
Preconditioner          band of X^-1: real diagonal x_i, sub-diagonal s_i
Inner matrix            B = I - X^-1 Z
Series, T = 1           C = I + B
Series, T = 2           F = I + B^2, C = (I + B) F
Series, T = 3           S = B^2, F = I + S, G = I + S^2, Q = F G, C = (I + B) Q
Inverse                 Zinv = X^-1 C^H
Weights                 W = H^H Zinv
======================  ===================================================================

In exact arithmetic Zinv equals C X^-1, the form of equation 6 of the paper,
because X^-1 is Hermitian and C is a polynomial in X^-1 Z. The band of X^-1 is the
tri-diagonal part of (L D L^H)^-1 to first order in the multipliers, where L is the
unit lower bidiagonal factor of the elimination and D = diag(d_i).

2.2 Number formats
------------------

Every stored value is a complex pair of 16-bit two's-complement integers, I in
bits 15:0 and Q in bits 31:16 of a 32-bit entry. The value is the integer times
2^-f, with f fixed for each quantity by the following table.

=====================  ===  ============  =========================================
Quantity               f    Range         Use
=====================  ===  ============  =========================================
H                      15   [-1, 1)       channel in, channel SRAMs
Z                      15   [-1, 1)       Gram matrix
d_i, l_i               15   [-1, 1)       pivots and multipliers (ERU only)
r_i                    11   [0, 16)       reciprocals (ERU only)
x_i, s_i (X^-1 band)   11   [-16, 16)     preconditioner band, register file
B, S, F, G, Q, C       14   [-2, 2)       inner matrix and series products
Zinv                   11   [-16, 16)     approximate inverse
W                      11   [-16, 16)     weights out
=====================  ===  ============  =========================================

The formats fit a channel whose Gram diagonal lies between 1/16 and 1 (average
antenna power per user between -12 dBFS and 0 dBFS). Outside that range values
saturate as defined below and the result is still bit-exact against the model.

2.3 Rounding, saturation and products
-------------------------------------

Accumulators are 40 bits wide for I and for Q. Sums of products are exact, so the
order of accumulation does not change a result. Every store uses the two
functions below, applied to I and Q separately.

* rnd(x, s): x / 2^s rounded to nearest, ties away from zero. For s = 0 it is x.
  For s > 0 it is sign(x) * floor((abs(x) + 2^(s-1)) / 2^s).
* sat(x): x clamped to [-32768, 32767].
* st(x, s) = sat(rnd(x, s)).

A product a b gives I = aI bI - aQ bQ and Q = aI bQ + aQ bI. A product with a
conjugate, a conj(b), gives I = aI bI + aQ bQ and Q = aQ bI - aI bQ. The
conjugate is always taken inside the product, never by negating a stored value,
because -32768 has no 16-bit negative. The only exception is the mirror of the
Gram matrix in section 2.4, which saturates.

Identity terms are never accumulated. Where a result is I + M or 2I - M, the
constant is added to the rounded I part of diagonal entries before saturation.

2.4 Gram matrix
---------------

For j >= k (including j = k) the lanes compute

  a(j, k) = sum over m = 0..63 of H(j, m) conj(H(k, m))

and store Z(j, k) = st(a(j, k), 21) on each part. The upper triangle is the
mirror: Z(k, j) has I = Z(j, k) I and Q = sat(-Z(j, k) Q). The Q part of the
diagonal is exactly zero.

2.5 Elimination and reciprocal
------------------------------

The elimination unit processes i = 0 .. N-1 in order, with a_i = Z(i, i) I and
c_i = Z(i, i-1) (complex). For a padding user (i >= K), r_i = 0, l_i = 0 and
s_i = 0, and no flag is set. For i < K:

* i = 0: d_0 = a_0.
* i >= 1: l_i = st(c_i r_(i-1), 11) on each part (c_i times a real value),
  then d_i = sat(rnd(a_i 2^15 - (c_i I l_i I + c_i Q l_i Q), 15)).
* r_i = recip(d_i).
* i >= 1: s_i = st(-(l_i r_i), 15) on each part. This is X^-1(i, i-1).

recip(d) is computed as follows, with all shifts of non-negative values rounding
down.

1. If d <= 0, the result is 32767 (the largest reciprocal) and the sticky pivot
   flag is set.
2. Normalize: n is the shift in 0..14 for which m = d 2^n lies in [16384, 32767].
3. Linear seed: x0 = 46258 - floor(30840 m / 2^15). The constants are 48/17 and
   32/17 at 2^14, and x0 approximates 2^14 / (m / 2^15) within 1/17.
4. Newton-Raphson step: e = floor((2^30 - m x0) / 2^14), then
   x1 = floor(x0 e / 2^15).
5. Denormalize: r = sat(x1 2^(n-3)) for n >= 3, else r = sat(rnd(x1, 3 - n)).

The band of X^-1 is then

* x_i = sat(r_i + rnd(-(l_(i+1) I s_(i+1) I + l_(i+1) Q s_(i+1) Q), 15)) for
  i < N-1, and x_(N-1) = r_(N-1). The Q part of x_i is zero.
* X^-1(i, i) = x_i, X^-1(i, i-1) = s_i, X^-1(i-1, i) = conj(s_i).

2.6 Inner matrix and series
---------------------------

The products below run over the nonzero entries of each factor. For the inner
matrix, p(i, j) = sum over l = i-1 .. i+1 of X^-1(i, l) Z(l, j).

========  ======================================  =====================================
Result    Sum                                     Store
========  ======================================  =====================================
B         p(i, j)                                 sat(2^14 delta - rnd(p, 12))
C, T = 1  p(i, j)                                 sat(2^15 delta - rnd(p, 12))
S         sum_l B(i, l) B(l, j)                   st(sum, 14)
F         sum_l B(i, l) B(l, j)                   sat(rnd(sum, 14) + 2^14 delta)
G         sum_l S(i, l) S(l, j)                   sat(rnd(sum, 14) + 2^14 delta)
Q         sum_l F(i, l) G(l, j)                   st(sum, 14)
C, T = 2  sum_l A(i, l) F(l, j)                   st(sum, 14)
C, T = 3  sum_l A(i, l) Q(l, j)                   st(sum, 14)
Zinv      sum_l X^-1(j, l) conj(C(k, l))          st(sum, 14), entry (j, k)
W         sum_j conj(H(j, m)) Zinv(j, k)          st(sum, 15), entry (m, k)
========  ======================================  =====================================

delta is 1 on the diagonal (I part only) and 0 elsewhere. A = I + B is formed
entry by entry as A(i, j) = B(i, j) with I part sat(B(i, i) I + 2^14) on the
diagonal. For Zinv, l runs over j-1 .. j+1 within 0 .. N-1. For W, j runs over
0 .. N-1. Weights of padding users come out as zero.
