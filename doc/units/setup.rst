Setup unit
==========

The setup unit ``dmt_setup`` takes the three beats of each base triangle,
finds the three edge levels and the interior level, and fills a bank of lane
constants for the walker and the lane. It works through one triangle at a
time with one pipelined FP32 FMA in a fixed sequence and one FP16 FMA for the
direction differences, while a beat buffer takes the next triangle. The rules
that it implements are those of the interface document (Interface, sections
Base-triangle stream and Edge levels and the interior level), and its ports
towards the decoder and the walker are those of the specification
(Specification, Setup to walker).

Structure
---------

A triangle passes through three sets of registers.

==================  ==========  ===========================================
registers           bits        contents
==================  ==========  ===========================================
beat buffer         689         the three vertices, scale, bias, micromap
                                level, tag and caps as they arrive, and
                                ``TARGET`` as it was when beat 2 was accepted
working set         692         the same fields for the triangle being set
                                up, with the three canonical-order flags
temporaries         192         six FP32 words for r, X, Y, dx and dy
constant banks      2 x 1606    the lane constants in the specification's
                                layout
==================  ==========  ===========================================

Every beat goes straight from ``bt_data`` into the beat buffer through a
clock gate of its own. The triangle moves into the working set in the cycle
after its beat 2 is accepted if the working set is free, or as soon as it
becomes free. You can therefore send the next triangle's three beats while
the current one waits for its bank. ``bt_ready`` is a register output. It is
low during reset and until ``cfg_loaded`` is high, and low while the beat
buffer holds a complete triangle that cannot move.

The banks hold their bits inverted, because the library's flip-flops have
only an inverted output. Held this way, a bank drives ``const_bank0`` and
``const_bank1`` and takes the working set's outputs without an inverter per
bit. The ports carry the true values.

Operation sequence
------------------

The level sequence runs in rounds of four steps. Step k of a round serves
vertex k or edge k, and the fourth step issues nothing, so a result is back
from the operand register and the three FMA stages exactly when the next
round needs it. A step issues one FMA. Its result is available four steps
later.

=====  ======  ==============================  ================================
round  steps   FMA                             beside it
=====  ======  ==============================  ================================
0      0-2     e = fma(-w, r0, 1)              r0 from the seed table
1      4-6     r1 = fma(r0, e, r0)
2      8-10    e = fma(-w, r1, 1)
3      12-14   r2 = fma(r1, e, r1)
4      16-18   X = fma(x, r2, +0)
5      20-22   Y = fma(y, r2, +0)
6      24-26   dx = fma(1, X(k+1), -X(k))      compare of edge 0, steps 24-27
7      28-30   dy = fma(1, Y(k+1), -Y(k))      compare of edge 1, steps 28-31
8      32-34   t = fma(dy, dy, +0)             compare of edge 2, steps 32-35
9      36-38   d2 = fma(dx, dx, t)
10     41-43                                   threshold count of edges 0, 1, 2
11     44                                      edge levels, L, level entry and
                                               error pulses
=====  ======  ==============================  ================================

The squared length is taken in triangle order. This gives the same bits as
the canonical order, because fma(1, P, -Q) is the exact negation of
fma(1, Q, -P) apart from the sign of a zero or a NaN, and squaring removes
the sign. Meanwhile the canonical order of each edge is found by comparing
the two 128-bit positions one 32-bit word per step, from w down to x. The
first word that differs decides, and equal positions keep the triangle's
order.

Each squared length is copied into a register before its threshold count,
because the FMA output also feeds every difference word of both banks.

Once the levels are known and both the bank for the triangle and the
``tri_*`` register are free, the difference sequence runs. In step 0 the
positions, directions, scale, bias, flags and L are copied into the bank. In
steps 0 to 19 the FP32 FMA issues the components of E1, E2, G0, G1 and G2 in
the bank's order, and the FP16 FMA issues the matching components of F1, F2,
H0, H1 and H2. Each is fma(1, Q, -P). Every word of the bank has its own
clock gate and takes its result in steps 4 to 23. Step 24 offers the
triangle on ``tri_valid``.

Timing
------

=========================================  ================================
event                                      cycles after the cycle in which
                                           beat 2 is accepted
=========================================  ================================
triangle enters the working set            1, with the working set free
``lvl_valid`` rises with L and M           47
``err_cap`` or ``err_vertex`` pulses       47
``tri_valid`` rises                        72, with the bank free
=========================================  ================================

A triangle holds the working set for 71 cycles, so setup delivers one
triangle every 71 cycles when it is the limit. The walker takes 153 cycles for
a level-4 triangle, so a stream of level-4 triangles finds the next triangle
ready whenever the walker asks for one.

The level entry for the decoder is held in a register until ``lvl_ready``
takes it. The difference sequence does not wait for it, and the entry has
always been loaded by the time the sequence ends, so the working set is
released at its last step. This holds because the difference sequence of a
triangle starts only after the walker has taken the triangle before it, and
the walker takes a triangle only with its decoded lattice, whose level entry
the decoder has therefore already taken. The proof is described in
*Verification*, section "Proofs".

Banks
-----

Triangle n after a reset uses bank n mod 2. A bank is claimed when the
difference sequence starts and is free again when the walker pulses
``bank_release`` with its number. Both banks are free after a reset. A
release in the same cycle as the check for that bank counts, so the sequence
can start in that cycle. No bank word changes between the triangle's offer and
the release of its bank.

Reciprocal seed
---------------

For w = (1 + f) 2^(E - 127) with the top seven fraction bits m, the seed takes
the middle of the interval f = (m + 0.5) / 128 in which f lies:

    1 / w ~ 2^(127 - E) / (1 + (m + 0.5) / 128) = 2^(126 - E) S / 256

    S = floor(65536 / (128 + m + 0.5) + 0.5)

S lies between 257 and 510, so its bit 8 is the hidden bit of r0 and its bits
[7:0] are r0's fraction bits [22:15]. The biased exponent of r0 is 253 - E,
and r0 is +0 where that is not above zero. The seed is within 2^-7.7 of 1/w,
and each Newton step squares the error, so two steps are enough for FP32. The
result is still defined bit for bit by the sequence above and not by its
accuracy.

The 128 entries are a case statement generated by ``scripts/gen_seed_table.py``
in integer arithmetic. Run it after a change, and run it with ``--check`` to
compare the committed table with the formula.

Threshold count
---------------

The raw level counts the k from 0 to 4 for which d2 > T 4^k. The unit finds
it without five comparators. d2 is never negative, and multiplying a positive
normal T by 4^k only raises its exponent by 2k. With D the difference of the
biased exponents of d2 and T, every k with 2k < D counts, and k = D / 2 counts
as well when the fraction of d2 is the larger. The count is limited to 0 to 5.
A T 4^k that overflows needs no case of its own, since D is then below 2k.

The other values of T are taken as follows, with a NaN d2 giving 0 in every
case.

==================================  ========================================
T                                   raw level
==================================  ========================================
NaN                                 0
zero or subnormal, either sign      5 for a nonzero d2, else 0
negative, including -infinity       5
+infinity                           0
positive normal                     the count above
==================================  ========================================

A subnormal T is flushed to zero like every other FP32 operand. A negative T
that overflows becomes -infinity, which every d2 exceeds.

Levels and errors
-----------------

The micromap level M is taken as 5 where it is 6 or 7, and each cap is then
limited to that M. Both cases set ``err_cap``. An edge with an invalid end
point takes its cap, and a triangle with any invalid vertex sets
``err_vertex``. Each error pulses for one cycle per triangle, 47 cycles after
beat 2 is accepted. The level entry carries M after the limit to 5.

Resets
------

A reset drops the triangles in the beat buffer and the working set, frees
both banks, clears ``lvl_valid`` and ``tri_valid`` and holds ``bt_ready`` low.
After the reset the first beat accepted is beat 0 of a new triangle, and the
first triangle uses bank 0.
