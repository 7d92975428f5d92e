#!/usr/bin/env python3
# Self-checks of the reference model

import itertools
import os
import random
import shutil
import sys
import tempfile
import traceback
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import dmt_model as model
import gen_cases
from dmt_model import FP16, FP32

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
SET_STATUS = {"workload": 0, "mixed": 4, "stitch": 0, "errors": 7, "alt": 0, "special": 0,
              "target_flushed": 0, "target_negative": 0, "target_infinite": 0, "target_nan": 0, "exact": 0,
              "levels": 0}

# Sets in which NaN or infinite results can give two vertices of one micro-triangle the same position
EQUAL_POSITIONS = {"errors", "special", "target_flushed", "target_negative", "target_infinite", "target_nan"}

# The exact set repeats one base position under different heights to reach
# arithmetic corner cases, so its triangles are not neighbours in a mesh.
NOT_A_MESH = {"exact"}


# Exact rational reference

def rational(fmt, bits):
    """Value of bits after flushing subnormals: a Fraction, or a string for specials."""
    sign = bits >> (fmt.width - 1) & 1
    exponent = bits >> fmt.fraction_bits & fmt.exponent_mask
    fraction = bits & ((1 << fmt.fraction_bits) - 1)
    if exponent == fmt.exponent_mask:
        return "nan" if fraction else ("-inf" if sign else "+inf")
    if exponent == 0:
        return "-0" if sign else "+0"
    value = (1 + Fraction(fraction, 1 << fmt.fraction_bits)) * Fraction(2) ** (exponent - fmt.bias)
    return -value if sign else value


def reference_round(fmt, value):
    sign = value < 0
    magnitude = -value if sign else value
    exponent = 0
    while magnitude >= Fraction(2) ** (exponent + 1):
        exponent += 1
    while magnitude < Fraction(2) ** exponent:
        exponent -= 1
    unit = Fraction(2) ** (exponent - fmt.fraction_bits)
    scaled = magnitude / unit
    whole = scaled.numerator // scaled.denominator
    rest = scaled - whole
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and whole % 2):
        whole += 1
    rounded = whole * unit
    sign_bits = fmt.sign_bit if sign else 0
    if rounded >= Fraction(2) ** (fmt.emax + 1):
        return sign_bits | fmt.infinity
    if rounded < Fraction(2) ** fmt.emin:
        return sign_bits
    while rounded >= Fraction(2) ** (exponent + 1):
        exponent += 1
    fraction = rounded / Fraction(2) ** exponent - 1
    return sign_bits | (exponent + fmt.bias) << fmt.fraction_bits | int(fraction * (1 << fmt.fraction_bits))


def reference_fma(fmt, a, b, c):
    """fma with a as a Fraction or bits, b and c as bits, in rational arithmetic."""
    a = a if isinstance(a, Fraction) else rational(fmt, a)
    b = rational(fmt, b)
    c = rational(fmt, c)
    if "nan" in (a, b, c):
        return fmt.quiet_nan

    def is_zero(x):
        return x in ("+0", "-0") or (isinstance(x, Fraction) and x == 0)

    def is_infinite(x):
        return x in ("+inf", "-inf")

    def negative(x):
        if isinstance(x, Fraction):
            return x < 0
        return x.startswith("-")

    product_negative = negative(a) != negative(b)
    if (is_infinite(a) and is_zero(b)) or (is_zero(a) and is_infinite(b)):
        return fmt.quiet_nan
    product_infinite = is_infinite(a) or is_infinite(b)
    if product_infinite and is_infinite(c) and product_negative != negative(c):
        return fmt.quiet_nan
    if product_infinite:
        return (fmt.sign_bit if product_negative else 0) | fmt.infinity
    if is_infinite(c):
        return (fmt.sign_bit if negative(c) else 0) | fmt.infinity

    def finite(x):
        return x if isinstance(x, Fraction) else Fraction(0)

    total = finite(a) * finite(b) + finite(c)
    if total == 0:
        both_negative_zeros = is_zero(a) or is_zero(b)
        both_negative_zeros = both_negative_zeros and product_negative and is_zero(c) and negative(c)
        return fmt.sign_bit if both_negative_zeros else 0
    return reference_round(fmt, total)


def corner_values(fmt):
    shift = fmt.fraction_bits
    top = fmt.exponent_mask
    values = [
        0, fmt.sign_bit, 1, (1 << shift) - 1,
        1 << shift, (1 << shift) + 1, ((top - 1) << shift) | ((1 << shift) - 1), (top - 1) << shift,
        fmt.bias << shift, (fmt.bias << shift) | 1, ((fmt.bias - 1) << shift) | ((1 << shift) - 1),
        (fmt.bias + 1) << shift, ((fmt.bias - shift - 1) << shift),
        top << shift, fmt.quiet_nan, (top << shift) | 1,
    ]
    return values + [value | fmt.sign_bit for value in values]


def random_value(fmt, rng, near=None):
    shift = fmt.fraction_bits
    choice = rng.random()
    if choice < 0.05:
        return rng.choice(corner_values(fmt))
    if near is not None and choice < 0.5:
        exponent = near >> shift & fmt.exponent_mask
        exponent = min(max(exponent + rng.randint(-shift - 2, shift + 2), 0), fmt.exponent_mask - 1)
        return rng.randrange(2) << (fmt.width - 1) | exponent << shift | rng.getrandbits(shift)
    return rng.getrandbits(fmt.width)


def check_fma_against_reference(fmt, count, seed):
    rng = random.Random(seed)
    mismatches = []

    # Corner inputs, every combination
    corners = corner_values(fmt)
    cases = [(a, b, c) for a in corners for b in corners for c in corners[::3]]

    # Random inputs, with addends near the product to provoke cancellation
    for _ in range(count):
        a = random_value(fmt, rng)
        b = random_value(fmt, rng)
        product = model.fma_bits(fmt, a, b, 0)
        cases.append((a, b, random_value(fmt, rng, near=product)))

    for a, b, c in cases:
        got = model.fma_bits(fmt, a, b, c)
        want = reference_fma(fmt, a, b, c)
        if got != want:
            mismatches.append((a, b, c, got, want))

    # Exact dyadic weights as the first operand
    for _ in range(count // 4):
        level = rng.randint(0, 5)
        weight = Fraction(rng.randint(0, 1 << level), 1 << level)
        b = random_value(fmt, rng)
        c = random_value(fmt, rng)
        got = model.fma(fmt, model.dyadic(weight.numerator, weight.denominator.bit_length() - 1),
                        model.decode(fmt, b), model.decode(fmt, c))
        want = reference_fma(fmt, weight, b, c)
        if got != want:
            mismatches.append((weight, b, c, got, want))
    return len(cases), mismatches


# Arithmetic

def test_fma_fp32_against_rationals():
    total, mismatches = check_fma_against_reference(FP32, 20000, 1)
    print("  fp32: %d cases, %d mismatches" % (total, len(mismatches)))
    assert not mismatches, mismatches[:5]


def test_fma_fp16_against_rationals():
    total, mismatches = check_fma_against_reference(FP16, 20000, 2)
    print("  fp16: %d cases, %d mismatches" % (total, len(mismatches)))
    assert not mismatches, mismatches[:5]


def test_fma_known_values():
    fma = model.fma_bits
    known = [
        (FP32, 0x3FC00000, 0x40000000, 0x3E800000, 0x40500000),   # 1.5 * 2 + 0.25
        (FP32, 0x3F800000, 0xBF2E147A, 0x3DB851EC, 0xBF170A3C),   # 0.09 + (-0.68)
        (FP32, 0x7F000000, 0x40000000, 0x00000000, 0x7F800000),   # 2^127 * 2 overflows
        (FP32, 0x7F7FFFFF, 0x3F800000, 0x73000000, 0x7F800000),   # max plus half an ulp rounds up
        (FP32, 0x00800000, 0x3F000000, 0x00000000, 0x00000000),   # 2^-127 flushes
        (FP32, 0x80800000, 0x3F000000, 0x00000000, 0x80000000),   # to a zero of its sign
        (FP32, 0x3F7FFFFF, 0x00800000, 0x00000000, 0x00000000),   # just below 2^-126 after rounding
        (FP32, 0x3F7FFFFF, 0x00800001, 0x00000000, 0x00800000),   # rounds up to 2^-126
        (FP32, 0x80000000, 0x3F800000, 0x80000000, 0x80000000),   # -0 + -0
        (FP32, 0x00000000, 0xBF800000, 0x80000000, 0x80000000),   # +0 * -1 + -0
        (FP32, 0x3F800000, 0x3F800000, 0xBF800000, 0x00000000),   # exact cancellation
        (FP32, 0x80000000, 0x3F800000, 0x00000000, 0x00000000),   # -0 + +0
        (FP32, 0x7F800000, 0x00000000, 0x3F800000, 0x7FC00000),   # inf * 0
        (FP32, 0x7F800000, 0x3F800000, 0xFF800000, 0x7FC00000),   # inf - inf
        (FP32, 0x3F800000, 0x3F800000, 0xFFA00001, 0x7FC00000),   # NaN sign and payload dropped
        (FP32, 0x3F800000, 0x00000001, 0x00000000, 0x00000000),   # subnormal input
        (FP32, 0xBF800000, 0x00400000, 0x80000000, 0x80000000),   # -1 * subnormal + -0
        (FP32, 0x7F800000, 0x00000003, 0x3F800000, 0x7FC00000),   # inf * flushed subnormal
        (FP16, 0x3C00, 0x3C00, 0x3C00, 0x4000),
        (FP16, 0x7BFF, 0x3C00, 0x5000, 0x7C00),                    # 65504 + 32 rounds to 65536
        (FP16, 0x7BFF, 0x3C00, 0x4C00, 0x7C00),                    # tie at 65520 goes to even, infinity
        (FP16, 0x7BFF, 0x3C00, 0x4BFF, 0x7BFF),
        (FP16, 0x0400, 0x3800, 0x0000, 0x0000),
        (FP16, 0x7C00, 0x8000, 0x3C00, 0x7E00),
        (FP16, 0x3C00, 0x0001, 0x8000, 0x0000),
    ]
    for fmt, a, b, c, want in known:
        got = fma(fmt, a, b, c)
        assert got == want, "fma(%x, %x, %x) = %x, expected %x" % (a, b, c, got, want)
    print("  %d known values" % len(known))


def test_widen():
    known = {0x3C00: 0x3F800000, 0x7BFF: 0x477FE000, 0x0400: 0x38800000, 0x0001: 0x00000000,
             0x8200: 0x80000000, 0xFC00: 0xFF800000, 0x7C01: 0x7FC00000, 0xFE00: 0x7FC00000,
             0xC200: 0xC0400000}
    for half, want in known.items():
        assert model.widen(half) == want, "widen(%04x)" % half
    for half in range(0x10000):
        value = rational(FP16, half)
        got = model.widen(half)
        if isinstance(value, Fraction):
            assert rational(FP32, got) == value, "widen(%04x) inexact" % half
    print("  every FP16 value widened")


def test_reciprocal():
    seeds = []
    for m in range(128):
        divisor = Fraction(128) + m + Fraction(1, 2)
        value = Fraction(65536) / divisor + Fraction(1, 2)
        seed = value.numerator // value.denominator
        assert 256 <= seed <= 510
        w = 0x3F800000 | m << 16
        assert model.reciprocal_seed(w) == (126 << 23 | (seed & 0xFF) << 15)
        seeds.append(seed)
    assert seeds[0] == 510 and seeds[-1] == 257

    # No seed above 2^125
    assert model.reciprocal_seed(253 << 23) == 0
    assert model.reciprocal_seed(252 << 23) != 0

    rng = random.Random(3)
    worst = 0
    for _ in range(3000):
        w = rng.randint(1 << 23, 250 << 23)
        r = model.reciprocal(w)
        exact = 1 / rational(FP32, w)
        unit = Fraction(2) ** ((r >> 23 & 0xFF) - 127 - 23)
        worst = max(worst, abs(rational(FP32, r) - exact) / unit)
    print("  worst reciprocal error after two steps: %.3f ulp" % float(worst))
    assert worst <= 2


def test_raw_level():
    target = 0x38800000
    for k in range(5):
        bound = 0x38800000 + (2 * k << 23)
        assert model.raw_level(bound, target) == k
        assert model.raw_level(bound + 1, target) == k + 1
    assert model.raw_level(0x7FC00000, target) == 0
    assert model.raw_level(0x7F800000, target) == 5
    assert model.raw_level(0x00000000, target) == 0
    assert model.raw_level(0x7F800000, 0x7F000000) == 1
    assert model.raw_level(0x00000000, 0xBF800000) == 5
    assert model.raw_level(0x3F800000, 0x7FC00000) == 0
    assert model.raw_level(0x00800000, 0x00000001) == 5
    assert model.raw_level(0x00800000, 0x807FFFFF) == 5
    assert model.raw_level(0x00000000, 0x007FFFFF) == 0
    assert model.raw_level(0x7F800000, 0x7D000000) == 3


# Height decoder

def test_lattice_order():
    assert [model.lattice_size(level) for level in range(6)] == [3, 6, 15, 45, 153, 561]
    assert [len(model.added_vertices(level)) for level in range(1, 6)] == [3, 9, 30, 108, 408]
    assert model.added_vertices(1) == [(1, 0), (0, 1), (1, 1)]
    assert model.added_vertices(2)[:4] == [(1, 0), (3, 0), (0, 1), (1, 1)]


def test_decoder_worked_example():
    # Format 0, wrap, level-1 shift 2, corners 100, 300, 1000
    block = 0 | 2 << 2 | 100 << 11 | 300 << 22 | 1000 << 33
    block |= (5 & 0x7FF) << 44 | (-3 & 0x7FF) << 55 | (400 & 0x7FF) << 66
    heights = model.decode_heights(block, 1)
    assert heights == {(0, 0): 100, (2, 0): 300, (0, 2): 1000,
                       (1, 0): 220, (0, 1): 538, (1, 1): (650 + 1600) % 2048}

    # Clamp instead of wrap
    heights = model.decode_heights(block | 2, 1)
    assert heights[(1, 1)] == 2047

    # Format 1 with a level-5 correction of -1
    block = 1 | 100 << 17 | 101 << 28 | 102 << 39 | 1 << 611
    heights = model.decode_heights(block, 5)
    assert heights[(1, 0)] == ((100 * 31 + 101) // 32) - 1


def test_decoder_field_offsets():
    layouts = {0: [(44, 76, 11), (77, 157, 9), (158, 367, 7)],
               1: [(50, 73, 8), (74, 136, 7), (137, 286, 5), (287, 610, 3), (611, 1018, 1)]}
    for fmt, fields in layouts.items():
        for level, (offset, last, width) in enumerate(fields, 1):
            added = model.added_vertices(level)
            assert offset + len(added) * width - 1 == last
            for n in (0, len(added) - 1):
                block = fmt | ((1 << width) - 1) << (offset + n * width)
                heights = model.decode_heights(block, level)
                changed = [vertex for vertex in added if heights[vertex]]
                assert changed == [added[n]], (fmt, level, n, changed)
                assert heights[added[n]] == 2047


def test_decoder_levels_nest():
    rng = random.Random(4)
    for fmt, levels in ((0, 3), (1, 5)):
        for _ in range(20):
            block = rng.getrandbits(512 if fmt == 0 else 1024) & ~1 | fmt
            full = model.decode_heights(block, levels)
            for level in range(levels + 1):
                part = model.decode_heights(block, level)
                scale = 1 << (levels - level)
                assert all(full[(i * scale, j * scale)] == h for (i, j), h in part.items())


def test_decoder_format_mismatch():
    rng = random.Random(5)
    block = rng.getrandbits(512) & ~1
    heights = model.decode_heights(block, 5)
    for level in (4, 5):
        scale = 1 << (5 - level)
        for i, j in model.added_vertices(level):
            p, q = model.parents(i, j)
            mid = (heights[(p[0] * scale, p[1] * scale)] + heights[(q[0] * scale, q[1] * scale)]) >> 1
            assert heights[(i * scale, j * scale)] == mid


# Micro-triangles

def test_full_lattices():
    for level in range(6):
        triangles = model.lattice_triangles(level)
        vertices = {vertex for triangle in triangles for vertex in triangle}
        assert len(triangles) == 4 ** level
        assert len(vertices) == model.lattice_size(level)


def doubled_area(triangle):
    (i0, j0), (i1, j1), (i2, j2) = triangle
    return (i1 - i0) * (j2 - j0) - (j1 - j0) * (i2 - i0)


def edge_points(level, edge, step):
    """Lattice points of base edge k at multiples of step from vertex k, in winding order."""
    side = 1 << level
    points = []
    for n in range(0, side + 1, step):
        points.append(((n, 0), (side - n, n), (0, side - n))[edge])
    return points


def triangulation_problems(level, edge_levels, triangles):
    """Ways in which triangles fail to tile the level-L base triangle with the given edge levels."""
    side = 1 << level
    problems = []

    # Find triangles sent twice, rotations included
    seen = {}
    for triangle in triangles:
        first = triangle.index(min(triangle))
        key = tuple(triangle[first:]) + tuple(triangle[:first])
        seen[key] = seen.get(key, 0) + 1
    for key, count in sorted(seen.items()):
        if count > 1:
            problems.append("%s sent %d times" % (key, count))

    # Check lattice bounds and winding
    for triangle in triangles:
        if any(i < 0 or j < 0 or i + j > side for i, j in triangle):
            problems.append("%s leaves the base triangle" % (triangle,))
        if doubled_area(triangle) <= 0:
            problems.append("%s is degenerate or turned over" % (triangle,))

    # Sum the area
    area = sum(doubled_area(triangle) for triangle in triangles)
    if area != 4 ** level:
        problems.append("area %d, expected %d" % (area, 4 ** level))

    # Match every directed side with its reverse
    sides = {}
    for triangle in triangles:
        for n in range(3):
            key = (triangle[n], triangle[(n + 1) % 3])
            sides[key] = sides.get(key, 0) + 1
    open_sides = set()
    for (a, b), count in sorted(sides.items()):
        if count > 1:
            problems.append("side %s-%s used %d times" % (a, b, count))
        if (b, a) not in sides:
            open_sides.add((a, b))

    # Compare the open sides with the kept segments of the three edges
    kept = set()
    for edge in range(3):
        points = edge_points(level, edge, 1 << (level - edge_levels[edge]))
        kept.update(zip(points, points[1:]))
    for a, b in sorted(open_sides - kept):
        problems.append("side %s-%s has no reverse and is not a kept segment" % (a, b))
    for a, b in sorted(kept - open_sides):
        problems.append("kept segment %s-%s is not an outer side" % (a, b))

    # Count the vertices used on each edge
    used = {vertex for triangle in triangles for vertex in triangle}
    for edge in range(3):
        count = len(used & set(edge_points(level, edge, 1)))
        if count != (1 << edge_levels[edge]) + 1:
            problems.append("edge %d holds %d vertices, expected %d"
                            % (edge, count, (1 << edge_levels[edge]) + 1))
    return problems


def decimated_mesh(level, edge_levels):
    triangles = []
    for triangle in model.lattice_triangles(level):
        moved = tuple(model.snap(level, edge_levels, vertex) for vertex in triangle)
        if len(set(moved)) == 3:
            triangles.append(moved)
    return triangles


def edge_level_triples(level):
    return [edges for edges in itertools.product(range(level + 1), repeat=3) if max(edges) == level]


def test_decimation_is_clean():
    checked = 0
    for level in range(6):
        for edges in edge_level_triples(level):
            problems = triangulation_problems(level, edges, decimated_mesh(level, edges))
            assert not problems, (level, edges, problems[:5])
            checked += 1
    print("  %d edge-level triples tile their base triangle" % checked)
    assert checked == 216


def own_edge_mesh(level, edge_levels):
    """Mesh in which a stitch pass snaps its strip onto its own edge only."""
    stitched = [edge for edge in range(3) if edge_levels[edge] < level - 3]
    triangles = []
    for triangle in model.lattice_triangles(level):
        owners = [edge for edge in stitched
                  if any(model.edge_step(level, edge, *vertex) not in (None, 0, 1 << level) for vertex in triangle)]
        levels = edge_levels
        if owners:
            levels = tuple(edge_levels[edge] if edge == owners[0] else level for edge in range(3))
        moved = tuple(model.snap(level, levels, vertex) for vertex in triangle)
        if len(set(moved)) == 3:
            triangles.append(moved)
    return triangles


# L 5 with edge 0 stitched, whose row end (0, 1) must move to (0, 2) on edge 2 at level 4
STITCH_BESIDE_DECIMATED = (5, (0, 5, 4))


def test_triangulation_check_catches_bad_meshes():
    level, edges = STITCH_BESIDE_DECIMATED
    good = decimated_mesh(level, edges)
    assert not triangulation_problems(level, edges, good)

    # Leave the row end of the stitch pass on the neighbouring decimated edge
    problems = triangulation_problems(level, edges, own_edge_mesh(level, edges))
    print("  L 5, edges 0 5 4, own-edge snap: %d problems, first %s" % (len(problems), problems[:3]))
    assert problems

    # Repeat at every triple where a stitched edge meets another decimated edge
    changed = []
    exposed = []
    for level in range(6):
        for triple in edge_level_triples(level):
            stitched = [edge for edge in range(3) if triple[edge] < level - 3]
            if any(triple[other] < level for edge in stitched for other in range(3) if other != edge):
                exposed.append((level, triple))
            wrong = own_edge_mesh(level, triple)
            if sorted(wrong) == sorted(decimated_mesh(level, triple)):
                continue
            changed.append((level, triple))
            assert triangulation_problems(level, triple, wrong), (level, triple)
    two_stitched = sum(1 for level, triple in changed if sum(e < level - 3 for e in triple) == 2)
    print("  own-edge snap changes the mesh and is caught at %d triples, %d of them with two stitched edges"
          % (len(changed), two_stitched))
    assert changed == exposed, sorted(set(changed) ^ set(exposed))

    # Send one triangle twice, as it is and rotated
    level, edges = STITCH_BESIDE_DECIMATED
    corner = next(triangle for triangle in good if (0, 0) in triangle)
    problems = triangulation_problems(level, edges, good + [corner])
    print("  one triangle twice: %s" % problems[:3])
    assert problems
    rotated = corner[1:] + corner[:1]
    problems = triangulation_problems(level, edges, good + [rotated])
    print("  one triangle twice, rotated: %s" % problems[:3])
    assert problems

    # Leave one triangle out
    problems = triangulation_problems(level, edges, [triangle for triangle in good if triangle != corner])
    print("  one triangle left out: %s" % problems[:3])
    assert problems


# Case sets

def case_sets():
    prefixes = []
    for name in SET_STATUS:
        prefix = os.path.join(CASES, name)
        assert os.path.exists(prefix + ".cfg.hex"), "missing case set %s" % name
        prefixes.append(prefix)
    return prefixes


# Runs of the case sets, kept because several checks read each one. Callers
# get copies of the lists, since a check may replace an entry.
LOADED = {}


def load(prefix):
    if prefix not in LOADED:
        config = model.read_hex(prefix + ".cfg.hex")
        results = model.run_stream(model.read_hex(prefix + ".bt.hex"), model.read_hex(prefix + ".cb.hex"), config[0])
        LOADED[prefix] = (config, results)
    config, results = LOADED[prefix]
    return list(config), list(results)


def geometric_neighbours(results):
    """Pairs of edges with the same two end points, found from the input beats."""
    edges = {}
    pairs = []
    for index, result in enumerate(results):
        words = result.base.position_words
        for edge in range(3):
            key = frozenset((words[edge], words[(edge + 1) % 3]))
            for other, other_edge in edges.get(key, []):
                pairs.append((other, other_edge, index, edge))
            edges.setdefault(key, []).append((index, edge))
    return pairs


def shared_edge_problems(results):
    problems = []
    pairs = geometric_neighbours(results)
    for a, edge_a, b, edge_b in pairs:
        first, second = results[a], results[b]
        points_a = first.edge_vertices(edge_a)
        points_b = second.edge_vertices(edge_b)
        if first.base.position_words[edge_a] != second.base.position_words[edge_b]:
            points_b = points_b[::-1]
        if points_a != points_b:
            problems.append("triangles %d and %d: vertices along the edge differ" % (a, b))
        if first.edge_segments(edge_a) != second.edge_segments(edge_b):
            problems.append("triangles %d and %d: sides along the edge differ" % (a, b))
    return pairs, problems


def test_case_files_match_model():
    for prefix in case_sets():
        errors = model.check_set(prefix)
        assert not errors, (prefix, errors)
        config = model.read_hex(prefix + ".cfg.hex")
        name = os.path.basename(prefix)
        assert config[4] == SET_STATUS[name], (name, config[4])
        print("  %s: %d base triangles, %d micro-triangles, status %d" % (name, config[1], config[3], config[4]))


def test_case_sets_watertight():
    for prefix in case_sets():
        config, results = load(prefix)
        name = os.path.basename(prefix)
        pairs, problems = shared_edge_problems(results)
        if name in NOT_A_MESH:
            assert len(model.read_hex(prefix + ".shared.hex")) == 0, name
            print("  %s: not a mesh, %d pairs of triangles on common base positions not compared" % (name, len(pairs)))
            continue
        assert not problems, (name, problems)

        # Every listed shared vertex lies on an edge that both triangles hold
        shared = model.read_hex(prefix + ".shared.hex")
        for line in shared:
            a, b, position = line >> 144, line >> 128 & 0xFFFF, line & ((1 << 128) - 1)
            edges_a = [edge for p, edge, q, _ in pairs if (p, q) == (a, b)]
            assert edges_a, (name, a, b)
            assert any(position in results[a].edge_vertices(edge) for edge in edges_a)
            assert position in results[b].positions.values()
        print("  %s: %d shared edges, %d listed vertices" % (name, len(pairs), len(shared)))


def test_case_sets_not_degenerate():
    for prefix in case_sets():
        _, results = load(prefix)
        name = os.path.basename(prefix)
        for index, result in enumerate(results):
            for triangle in result.triangles:
                (i0, j0), (i1, j1), (i2, j2) = triangle
                assert (i1 - i0) * (j2 - j0) - (j1 - j0) * (i2 - i0) > 0, (name, index, triangle)
                if name not in EQUAL_POSITIONS:
                    assert len({result.positions[vertex] for vertex in triangle}) == 3, (name, index, triangle)


def test_case_sets_tile_base_triangles():
    for prefix in case_sets():
        _, results = load(prefix)
        name = os.path.basename(prefix)
        for index, result in enumerate(results):
            problems = triangulation_problems(result.level, result.edge_levels, result.triangles)
            assert not problems, (name, index, result.edge_levels, problems[:5])
        print("  %s: %d base triangles" % (name, len(results)))


def levels_set_problems(results):
    """The levels set holds every edge-level triple of L 1 to 5 once, from its caps, in order of falling L."""
    problems = []
    expected = [(level, triple) for level in range(5, 0, -1) for triple in edge_level_triples(level)]
    found = [(result.level, tuple(result.edge_levels)) for result in results]
    missing = sorted(set(expected) - set(found))
    if missing:
        problems.append("%d base triangles against %d triples, missing %s" % (len(found), len(expected), missing[:5]))
    elif found != expected:
        first = next((index for index, (a, b) in enumerate(zip(found, expected)) if a != b), len(expected))
        problems.append("triples out of order or repeated from base triangle %d" % first)
    for index, result in enumerate(results):
        if result.raw_levels != [5, 5, 5]:
            problems.append("triangle %d: raw levels %s" % (index, result.raw_levels))
        if result.micromap != result.level or tuple(result.caps) != tuple(result.edge_levels):
            problems.append("triangle %d: M %d and caps %s do not set L and the edge levels"
                            % (index, result.micromap, result.caps))
    return problems


def test_levels_set_covers_every_triple():
    _, results = load(os.path.join(CASES, "levels"))
    problems = levels_set_problems(results)
    assert not problems, problems[:5]
    counts = [sum(1 for result in results if result.level == level) for level in range(5, 0, -1)]
    print("  %d base triangles, %s for L 5 to 1" % (len(results), counts))

    # Leave out one triple, then swap the first and last triangles
    level, edges = STITCH_BESIDE_DECIMATED
    left_out = next(index for index, result in enumerate(results)
                    if (result.level, result.edge_levels) == (level, edges))
    problems = levels_set_problems(results[:left_out] + results[left_out + 1:])
    print("  without L 5, edges 0 5 4: %s" % problems)
    assert problems
    swapped = list(results)
    swapped[0], swapped[-1] = swapped[-1], swapped[0]
    problems = levels_set_problems(swapped)
    print("  first and last swapped: %s" % problems)
    assert problems


def test_corner_rounding_pair():
    _, results = load(os.path.join(CASES, "mixed"))
    first, second = 0x3DB851EC, 0xBF170A3D
    assert results[0].base.positions[0][0] == first
    assert results[0].base.positions[1][0] == second
    naive = model.fma_bits(FP32, 0x3F800000, model.subtract(FP32, second, first), first)
    print("  0.09 + (-0.59 - 0.09) gives %08x, the corner is %08x" % (naive, second))
    assert naive != second


def seed_sweep_problems(results):
    """The seed triangles of the special set reach every seed entry twice, each time on an edge
    that drops a level when 1/w comes out one ulp low."""
    problems = []
    uses = [0] * 128
    sensitive = set()
    just_above = 0x3C000001
    for index, result in enumerate(results):
        if result.micromap != 1 or list(result.base.positions[0][:2]) != [0, 0]:
            continue
        if result.edge_levels != (1, 1, 1):
            problems.append("triangle %d: edge levels %s" % (index, result.edge_levels))
        for corner, axis in ((1, 0), (2, 1)):
            position = result.base.positions[corner]
            w = position[3]
            entry = w >> 16 & 0x7F
            uses[entry] += 1
            for bit in (0, 1):
                if gen_cases.seed_flip_lowers(w, bit):
                    sensitive.add((entry, bit))
            r = model.reciprocal(w)
            if model.fma_bits(FP32, position[axis], r, 0) < just_above:
                problems.append("triangle %d: vertex %d is not beyond 2^-7" % (index, corner))
            if model.fma_bits(FP32, position[axis], r - 1, 0) >= just_above:
                problems.append("triangle %d: vertex %d stays beyond 2^-7 with 1/w one ulp low" % (index, corner))
    short = [entry for entry in range(128) if uses[entry] < 2]
    if short:
        problems.append("seed entries reached fewer than twice: %s" % short)
    return problems, sensitive


def test_seed_sweep():
    _, results = load(os.path.join(CASES, "special"))
    problems, sensitive = seed_sweep_problems(results)
    assert not problems, problems
    print("  all 128 seed entries twice; a flipped bit 0 lowers 1/w for %d entries, bit 1 for %d"
          % (sum(1 for _, bit in sensitive if bit == 0), sum(1 for _, bit in sensitive if bit == 1)))

    # Leave out one seed triangle
    seeds = [index for index, result in enumerate(results) if result.micromap == 1]
    problems, _ = seed_sweep_problems(results[:seeds[0]] + results[seeds[0] + 1:])
    print("  without the first seed triangle: %s" % problems)
    assert problems


def reference_vertex(result, vertex):
    """Displaced position of one lattice vertex, recomputed with rational arithmetic."""
    beats = result.base.beats
    level = result.level
    side = 1 << level
    i, j = vertex
    positions = [[beat >> (32 * c) & 0xFFFFFFFF for c in range(4)] for beat in beats]
    directions = [[beat >> (128 + 16 * c) & 0xFFFF for c in range(4)] for beat in beats]
    words = [beat & ((1 << 128) - 1) for beat in beats]

    def difference(fmt, q, p):
        return reference_fma(fmt, Fraction(1), q, p ^ fmt.sign_bit)

    corners = {(0, 0): 0, (side, 0): 1, (0, side): 2}
    if vertex in corners:
        position = positions[corners[vertex]]
        direction = directions[corners[vertex]]
    elif j == 0 or i + j == side or i == 0:
        edge, n = (0, i) if j == 0 else (1, j) if i + j == side else (2, side - j)
        a, b = edge, (edge + 1) % 3
        if words[b] < words[a]:
            a, b = b, a
            n = side - n
        t = Fraction(n, side)
        position = [reference_fma(FP32, t, difference(FP32, positions[b][c], positions[a][c]), positions[a][c])
                    for c in range(4)]
        direction = [reference_fma(FP16, t, difference(FP16, directions[b][c], directions[a][c]), directions[a][c])
                     for c in range(4)]
    else:
        u, v = Fraction(i, side), Fraction(j, side)
        position, direction = [], []
        for c in range(4):
            e1 = difference(FP32, positions[1][c], positions[0][c])
            e2 = difference(FP32, positions[2][c], positions[0][c])
            position.append(reference_fma(FP32, v, e2, reference_fma(FP32, u, e1, positions[0][c])))
            f1 = difference(FP16, directions[1][c], directions[0][c])
            f2 = difference(FP16, directions[2][c], directions[0][c])
            direction.append(reference_fma(FP16, v, f2, reference_fma(FP16, u, f1, directions[0][c])))

    scale = beats[0] >> 192 & 0xFFFFFFFF
    bias = beats[0] >> 224 & 0xFFFFFFFF
    g = reference_fma(FP32, Fraction(result.heights[vertex], 2048), scale, bias)
    displaced = [reference_fma(FP32, g, model.widen(direction[c]), position[c]) for c in range(4)]
    return sum(component << (32 * c) for c, component in enumerate(displaced))


def test_case_vertices_against_rationals():
    rng = random.Random(6)
    for prefix in case_sets():
        _, results = load(prefix)
        checked = 0
        for result in results:
            vertices = sorted(result.positions)
            for vertex in rng.sample(vertices, min(len(vertices), 12)):
                assert reference_vertex(result, vertex) == result.positions[vertex], (prefix, vertex)
                checked += 1
        print("  %s: %d vertices" % (os.path.basename(prefix), checked))


# Checks seen failing on bad input

def test_checks_catch_bad_files():
    source = os.path.join(CASES, "alt")
    with tempfile.TemporaryDirectory() as directory:
        prefix = os.path.join(directory, "alt")
        for suffix in (".bt.hex", ".cb.hex", ".tri.hex", ".cnt.hex", ".cfg.hex", ".shared.hex"):
            shutil.copy(source + suffix, prefix + suffix)
        assert not model.check_set(prefix)

        # Flip one bit of one expected micro-triangle
        lines = open(prefix + ".tri.hex").read().splitlines()
        lines[5] = lines[5][:-1] + "%x" % (int(lines[5][-1], 16) ^ 1)
        open(prefix + ".tri.hex", "w").write("\n".join(lines) + "\n")
        errors = model.check_set(prefix)
        print("  bad micro-triangle: %s" % errors)
        assert errors

        # Flip one bit of one shared vertex
        shutil.copy(source + ".tri.hex", prefix + ".tri.hex")
        lines = open(prefix + ".shared.hex").read().splitlines()
        lines[2] = lines[2][:-1] + "%x" % (int(lines[2][-1], 16) ^ 1)
        open(prefix + ".shared.hex", "w").write("\n".join(lines) + "\n")
        errors = model.check_set(prefix)
        print("  bad shared vertex: %s" % errors)
        assert errors


def test_watertight_check_catches_a_crack():
    _, results = load(os.path.join(CASES, "alt"))
    pairs, problems = shared_edge_problems(results)
    assert pairs and not problems
    a, edge = pairs[0][0], pairs[0][1]
    beats = list(results[a].base.beats)
    block = results[a].block

    # Change the stored height of a corner on the shared edge
    block ^= 1 << (model.FORMATS[block & 1]["heights"] + 11 * edge + 5)
    results[a] = model.Tessellation(beats, block, results[a].target)
    _, problems = shared_edge_problems(results)
    print("  changed edge height: %s" % problems)
    assert problems


TESTS = [value for name, value in sorted(globals().items()) if name.startswith("test_")]


def main():
    failed = 0
    for test in sorted(TESTS, key=lambda function: function.__code__.co_firstlineno):
        print("%s ..." % test.__name__, flush=True)
        try:
            test()
        except Exception:
            failed += 1
            traceback.print_exc()
            print("%s FAIL" % test.__name__, flush=True)
        else:
            print("%s ok" % test.__name__, flush=True)
    print("%d of %d model checks failed" % (failed, len(TESTS)) if failed else "all %d model checks passed" % len(TESTS))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
