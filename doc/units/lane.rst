Vertex lane
===========

The lane ``dmt_lane`` turns each send of the walker into a displaced
clip-space position. It takes the send from the walker's issue registers and
holds the result in its own output register nine clock cycles later, so a
send issued in cycle D (held in the issue registers in D + 1) is in the
lane's output register in D + 10. The lane accepts one send in every cycle
and never stalls. It contains 21 fused multiply-adds (``dmt_fma``): eight
for position, eight for direction, one for the height mapping and four for
the displacement.

Stages
------

A send moves one stage per cycle. Stage 1 is the cycle in which its fields
sit in the issue registers. The three multiply-adds of a chain each take
three stages.

=====  ========  =======================================  ================================
stage  group     position and direction                   height
=====  ========  =======================================  ================================
1      first     ``fma(u, E1, P0)`` or ``fma(t, G, PA)``  read request to the height store
2      first     first multiply-add                       bank and position select
3      first     first multiply-add, second weight        code converted to h / 2048
4      second    ``fma(v, E2, p)`` or an edge pass        ``fma(h / 2048, s, b)``
5      second    second multiply-add                      mapping
6      second    second multiply-add                      mapping
7      displace  corner select, displacement              g ready
8      displace  displacement
9      displace  displacement into the output register
=====  ========  =======================================  ================================

Constants are read from the bank named by the send, in the stage that uses
them, and are not carried down the pipe:

=====  ============================================================
stage  constants read
=====  ============================================================
1      E1 and F1 (interior), G and H of the edge (edge vertex), P0
       and D0, or the end point PA and DA picked by the flip bit
4      E2, F2, height scale s and bias b
7      position and direction of a corner
=====  ============================================================

The last read of a bank for a send issued in cycle D is therefore in cycle
D + 7. The walker must not release the bank before the last send of the
triangle has passed that cycle.

Weights
~~~~~~~

The lane forms the weights k / 2^L itself from ``issue_u``, ``issue_v`` and
``issue_level``. A weight is a normal number with a 5-bit fraction in FP32
for position and in FP16 for direction, and k = 0 gives +0. The first weight
(u inside the triangle, t along an edge) is formed in stage 1 from the issue
registers. The second weight is formed in stage 3 and registered in its FP16
form. Its FP32 form follows from that register by adding 112 to a nonzero
exponent, which takes one gate.

Edge vertices and corners
~~~~~~~~~~~~~~~~~~~~~~~~~

An edge vertex uses the first multiply-add for ``fma(t, G, PA)``. The second
one then gets a = -0 and b = +0, which returns its third operand bit for bit,
signed zeros included, so no bypass registers are needed.

A corner runs through the first six stages on the interior operands, and
stage 7 replaces the interpolated position and direction by the corner's
input values from the constants. The result is the same as passing the
input through, at the cost of a three-way select in stage 7.

Height
~~~~~~

In stage 1 the lane drives ``hs_rd_buf``, the enable of bank
``issue_hword[0]`` and the word address ``issue_hword[6:1]`` in both halves
of ``hs_rd_addr``. The word returns in stage 2, where the lane picks the
bank and the 11-bit code at ``issue_hpos`` and registers the code. Stage 3
converts h / 2048 to FP32 with a 10-bit fraction. The mapping runs in stages
4 to 6, so g is in its register when the displacement starts in stage 7.

The displacement computes ``fma(widen(d), g, p)``. The widened direction has
a 10-bit fraction and is therefore the narrow operand a. The product is
exact, so it equals ``fma(g, widen(d), p)`` of the interface document.

Clock gating
~~~~~~~~~~~~

Each stage group has its own ``dmt_clock_gate`` with its test enable on
``scan_en``. The valid bits run on the free clock and are reset by
``rst_n``. Every other lane register has no reset.

=========  ==================================  ===================================
group      registers                           enable (valid of the stage)
=========  ==================================  ===================================
first      stages 1 to 3 of interpolation,     stage 1, 2 or 3
           send fields, second weight
second     stages 4 to 6 of interpolation,     stage 4, 5 or 6
           send fields
height     height code, h / 2048, mapping      stage 2, 3, 4, 5 or 6
displace   displacement, tag, output register  stage 7, 8 or 9
=========  ==================================  ===================================

A register of a gated group captures whatever reaches it while the group
is enabled. This is harmless, because a register with no valid send in it
is never read by a valid send.

Fused multiply-add
------------------

``dmt_fma`` computes ``fma(a, b, c)`` with the rules of the interface
document (Interface, section "Number formats"), in three register stages
with no reset and no enable. Operands presented in cycle n give the result
in its last register in cycle n + 3. The first operand may have a shorter
fraction (``A_FRAC_W``), which makes the multiplier smaller.

=========  =====  ======  ========  ===================================
parameter  FP32   FP16    default   meaning
=========  =====  ======  ========  ===================================
EXP_W      8      5       8         exponent bits of a, b, c and y
FRAC_W     23     10      23        fraction bits of b, c and y
A_FRAC_W   5..23  5..10   23        fraction bits of a
=========  =====  ======  ========  ===================================

One FP32 multiply-add is about 2.1 ns of logic at SS, so it is split into
three stages of roughly equal delay. With two stages each half would miss
943 ps once clock uncertainty, OCV and wires are counted. The split is:

1. Booth radix-4 partial products of a times b, compressed by rows of 3:2
   counters. A multiplier of up to six Booth digits (every instance in the
   lane) also finishes the product with a carry-propagate adder, while the
   full FP32 one registers sum and carry. In parallel, the exponent
   difference shifts c, complemented for an effective subtraction, into a
   frame of ``PA + 2 P + 3`` bits with the product two places below c.
   Bits of c below the frame only set its lowest bit.
2. The final addition. For an effective subtraction the sum and the sum plus
   one are formed together, and the sign of the sum picks the magnitude
   (end-around carry). A tree of pairs counts the leading zeros.
3. The normalizing shift and rounding to nearest even. The sticky bit comes
   from a mask of the magnitude, and the exponent, overflow and underflow
   are formed with and without a rounding carry, so that the carry only
   selects. NaN, infinity and the sum of two zeros override the result.

When c lies more than two places above the product, or the product is zero,
the frame is anchored at c. The product then lies below a quarter of the
last place of c and rounds away, so it is left in the sum instead of being
cleared, which keeps a gate out of stage 2. Two zero terms are caught as a
special case, because their sign follows the zero rule.
