#!/usr/bin/env python3
# Reference model of the tessellator

import argparse
import sys
from fractions import Fraction

NAN, INFINITE, ZERO, NUMBER = range(4)


class Format:
    def __init__(self, width, exponent_bits, precision):
        self.width = width
        self.precision = precision
        self.fraction_bits = precision - 1
        self.bias = (1 << (exponent_bits - 1)) - 1
        self.emin = 1 - self.bias
        self.emax = self.bias
        self.exponent_mask = (1 << exponent_bits) - 1
        self.sign_bit = 1 << (width - 1)
        self.infinity = self.exponent_mask << self.fraction_bits
        self.quiet_nan = self.infinity | 1 << (self.fraction_bits - 1)


FP32 = Format(32, 8, 24)
FP16 = Format(16, 5, 11)

DEFAULT_TARGET = 0x38800000
HEIGHT_MASK = 0x7FF


# Floating-point values
#
# A decoded value is (kind, sign, magnitude, exponent) and stands for
# (-1)^sign * magnitude * 2^exponent when its kind is NUMBER.

def decode(fmt, bits):
    sign = bits >> (fmt.width - 1) & 1
    exponent = bits >> fmt.fraction_bits & fmt.exponent_mask
    fraction = bits & ((1 << fmt.fraction_bits) - 1)
    if exponent == fmt.exponent_mask:
        if fraction:
            return (NAN, 0, 0, 0)
        return (INFINITE, sign, 0, 0)

    # Flush subnormal inputs to a zero of the same sign
    if exponent == 0:
        return (ZERO, sign, 0, 0)
    magnitude = fraction | 1 << fmt.fraction_bits
    return (NUMBER, sign, magnitude, exponent - fmt.bias - fmt.fraction_bits)


def dyadic(numerator, log2_denominator):
    if numerator == 0:
        return (ZERO, 0, 0, 0)
    sign = 1 if numerator < 0 else 0
    return (NUMBER, sign, abs(numerator), -log2_denominator)


ONE = dyadic(1, 0)
PLUS_ZERO = (ZERO, 0, 0, 0)


def round_pack(fmt, total, exponent):
    sign = 1 if total < 0 else 0
    magnitude = -total if sign else total
    excess = magnitude.bit_length() - fmt.precision

    # Round to nearest, ties to even, with no bound on the exponent
    if excess > 0:
        kept = magnitude >> excess
        rest = magnitude - (kept << excess)
        half = 1 << (excess - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
            if kept >> fmt.precision:
                kept >>= 1
                excess += 1
        magnitude = kept
    else:
        magnitude <<= -excess
    exponent += excess

    # Overflow to infinity, flush tiny results
    top = exponent + fmt.fraction_bits
    sign_bits = fmt.sign_bit if sign else 0
    if top > fmt.emax:
        return sign_bits | fmt.infinity
    if top < fmt.emin:
        return sign_bits
    fraction = magnitude - (1 << fmt.fraction_bits)
    return sign_bits | (top + fmt.bias) << fmt.fraction_bits | fraction


def fma(fmt, a, b, c):
    """fma(a, b, c) on decoded operands, returned as bits of fmt."""
    kind_a, sign_a, magnitude_a, exponent_a = a
    kind_b, sign_b, magnitude_b, exponent_b = b
    kind_c, sign_c, magnitude_c, exponent_c = c

    # NaN cases
    if kind_a == NAN or kind_b == NAN or kind_c == NAN:
        return fmt.quiet_nan
    product_sign = sign_a ^ sign_b
    product_infinite = kind_a == INFINITE or kind_b == INFINITE
    product_zero = kind_a == ZERO or kind_b == ZERO
    if product_infinite and product_zero:
        return fmt.quiet_nan
    if product_infinite and kind_c == INFINITE and product_sign != sign_c:
        return fmt.quiet_nan

    # Infinite results
    if product_infinite:
        return (fmt.sign_bit if product_sign else 0) | fmt.infinity
    if kind_c == INFINITE:
        return (fmt.sign_bit if sign_c else 0) | fmt.infinity

    # Both terms zero
    if product_zero and kind_c == ZERO:
        return fmt.sign_bit if product_sign and sign_c else 0

    # Exact sum
    if product_zero:
        total = -magnitude_c if sign_c else magnitude_c
        exponent = exponent_c
    else:
        product = magnitude_a * magnitude_b
        product_exponent = exponent_a + exponent_b
        if product_sign:
            product = -product
        if kind_c == ZERO:
            total = product
            exponent = product_exponent
        else:
            addend = -magnitude_c if sign_c else magnitude_c
            exponent = min(product_exponent, exponent_c)
            total = (product << (product_exponent - exponent)) + (addend << (exponent_c - exponent))
    if total == 0:
        return 0
    return round_pack(fmt, total, exponent)


def fma_bits(fmt, a, b, c):
    return fma(fmt, decode(fmt, a), decode(fmt, b), decode(fmt, c))


def negate(fmt, bits):
    return bits ^ fmt.sign_bit


def subtract(fmt, q, p):
    """fma(1, q, -p), the difference used for every edge vector."""
    return fma(fmt, ONE, decode(fmt, q), decode(fmt, negate(fmt, p)))


def widen(bits):
    kind, sign, magnitude, exponent = decode(FP16, bits)
    if kind == NAN:
        return FP32.quiet_nan
    if kind == INFINITE:
        return (FP32.sign_bit if sign else 0) | FP32.infinity
    if kind == ZERO:
        return FP32.sign_bit if sign else 0
    return round_pack(FP32, -magnitude if sign else magnitude, exponent)


def exact_value(fmt, bits):
    """Exact value of bits, subnormals included, for comparisons."""
    sign = bits >> (fmt.width - 1) & 1
    exponent = bits >> fmt.fraction_bits & fmt.exponent_mask
    fraction = bits & ((1 << fmt.fraction_bits) - 1)
    if exponent == fmt.exponent_mask:
        if fraction:
            return float("nan")
        return float("-inf") if sign else float("inf")
    if exponent == 0:
        value = Fraction(fraction, 1 << (fmt.fraction_bits - fmt.emin))
    else:
        value = Fraction(fraction | 1 << fmt.fraction_bits) * Fraction(2) ** (exponent - fmt.bias - fmt.fraction_bits)
    return -value if sign else value


# Vectors

def split(value, count, width):
    mask = (1 << width) - 1
    return tuple(value >> (width * n) & mask for n in range(count))


def join(parts, width):
    value = 0
    for n, part in enumerate(parts):
        value |= part << (width * n)
    return value


# Base-triangle fields

class BaseTriangle:
    def __init__(self, beats):
        self.beats = tuple(beats)
        self.positions = [split(beat & ((1 << 128) - 1), 4, 32) for beat in beats]
        self.position_words = [beat & ((1 << 128) - 1) for beat in beats]
        self.directions = [split(beat >> 128 & ((1 << 64) - 1), 4, 16) for beat in beats]
        self.scale = beats[0] >> 192 & 0xFFFFFFFF
        self.bias = beats[0] >> 224 & 0xFFFFFFFF
        self.micromap_level = beats[1] >> 192 & 7
        self.tag = beats[1] >> 195 & 0x1F
        self.caps = tuple(beats[2] >> (192 + 3 * k) & 7 for k in range(3))


# Edge levels

def reciprocal_seed(w):
    exponent = w >> 23 & 0xFF
    m = w >> 16 & 0x7F

    # S = floor(65536 / (128 + m + 0.5) + 0.5) in integers
    divisor = 257 + 2 * m
    seed = (4 * 65536 + divisor) // (2 * divisor)

    if 253 - exponent <= 0:
        return 0
    return (253 - exponent) << 23 | (seed & 0xFF) << 15


def reciprocal(w):
    r = reciprocal_seed(w)
    minus_w = decode(FP32, negate(FP32, w))
    for _ in range(2):
        e = fma(FP32, minus_w, decode(FP32, r), ONE)
        r = fma(FP32, decode(FP32, r), decode(FP32, e), decode(FP32, r))
    return r


def vertex_valid(position):
    for component in position:
        if decode(FP32, component)[0] in (NAN, INFINITE):
            return False
    kind, sign, _, _ = decode(FP32, position[3])
    return kind == NUMBER and sign == 0


def screen_position(position):
    x, y, _, w = position
    r = decode(FP32, reciprocal(w))
    screen_x = fma(FP32, decode(FP32, x), r, PLUS_ZERO)
    screen_y = fma(FP32, decode(FP32, y), r, PLUS_ZERO)
    return screen_x, screen_y


def squared_length(first, second):
    dx = subtract(FP32, second[0], first[0])
    dy = subtract(FP32, second[1], first[1])
    inner = fma(FP32, decode(FP32, dy), decode(FP32, dy), PLUS_ZERO)
    return fma(FP32, decode(FP32, dx), decode(FP32, dx), decode(FP32, inner))


def raw_level(d2, target):
    length = exact_value(FP32, d2)
    if length != length:
        return 0
    bound = exact_value(FP32, target)

    # Flush a subnormal target as the multiply-add inputs are flushed
    if target >> 23 & 0xFF == 0:
        bound = Fraction(0)

    level = 0
    for k in range(5):
        scaled = bound
        if isinstance(bound, Fraction):
            scaled = bound * 4 ** k
            if abs(scaled) >= 2 ** 128:
                scaled = float("inf") if scaled > 0 else float("-inf")
        if length > scaled:
            level += 1
    return level


def canonical_flip(first, second):
    return second < first


# Height decoder

FORMATS = {
    0: {"beats": 4, "shifts": 2, "heights": 11,
        "corrections": [(44, 11), (77, 9), (158, 7)]},
    1: {"beats": 8, "shifts": 2, "heights": 17,
        "corrections": [(50, 8), (74, 7), (137, 5), (287, 3), (611, 1)]},
}


def lattice_size(level):
    side = 1 << level
    return (side + 1) * (side + 2) // 2


def added_vertices(level):
    side = 1 << level
    return [(i, j) for j in range(side + 1) for i in range(side + 1 - j) if i % 2 or j % 2]


def parents(i, j):
    if i % 2 and j % 2:
        return (i + 1, j - 1), (i - 1, j + 1)
    if i % 2:
        return (i - 1, j), (i + 1, j)
    return (i, j - 1), (i, j + 1)


def block_format(block):
    return block & 1


def decode_heights(block, level):
    fields = FORMATS[block_format(block)]
    clamp = block >> 1 & 1
    base = fields["heights"]
    heights = {
        (0, 0): block >> base & HEIGHT_MASK,
        (1, 0): block >> (base + 11) & HEIGHT_MASK,
        (0, 1): block >> (base + 22) & HEIGHT_MASK,
    }

    for current in range(1, level + 1):
        heights = {(2 * i, 2 * j): h for (i, j), h in heights.items()}

        # Levels that the format lacks take zero corrections and shift
        if current <= len(fields["corrections"]):
            offset, width = fields["corrections"][current - 1]
            shift = block >> (fields["shifts"] + 3 * (current - 1)) & 7
        else:
            offset, width, shift = 0, 0, 0

        for n, (i, j) in enumerate(added_vertices(current)):
            correction = 0
            if width:
                correction = block >> (offset + n * width) & ((1 << width) - 1)
                if correction >> (width - 1):
                    correction -= 1 << width
            p, q = parents(i, j)
            value = ((heights[p] + heights[q]) >> 1) + (correction << shift)
            if clamp:
                value = min(max(value, 0), HEIGHT_MASK)
            else:
                value &= HEIGHT_MASK
            heights[(i, j)] = value
    return heights


# Lattice geometry

def edge_step(level, edge, i, j):
    """Steps from vertex edge along that edge, or None if (i, j) is off it."""
    side = 1 << level
    if edge == 0 and j == 0:
        return i
    if edge == 1 and i + j == side:
        return j
    if edge == 2 and i == 0:
        return side - j
    return None


def edge_point(level, edge, n):
    side = 1 << level
    if edge == 0:
        return (n, 0)
    if edge == 1:
        return (side - n, n)
    return (0, side - n)


def corner_index(level, i, j):
    side = 1 << level
    return {(0, 0): 0, (side, 0): 1, (0, side): 2}.get((i, j))


def lattice_triangles(level):
    side = 1 << level
    triangles = []
    for j in range(side):
        for i in range(side - j):
            triangles.append(((i, j), (i + 1, j), (i, j + 1)))
            if i + j <= side - 2:
                triangles.append(((i + 1, j), (i + 1, j + 1), (i, j + 1)))
    return triangles


def snap(level, edge_levels, vertex):
    i, j = vertex
    for edge in range(3):
        n = edge_step(level, edge, i, j)
        if n is None or edge_levels[edge] >= level:
            continue
        step = 1 << (level - edge_levels[edge])
        if n % step:
            return edge_point(level, edge, n - n % step)
    return vertex


# One base triangle

class Tessellation:

    def __init__(self, beats, block, target=DEFAULT_TARGET):
        self.base = BaseTriangle(beats)
        self.block = block
        self.target = target
        self.status = 0
        self._levels()
        self._format_check()
        self.heights = decode_heights(block, self.level)
        self._constants()
        self._mesh()

    def _levels(self):
        base = self.base
        micromap = base.micromap_level
        if micromap > 5:
            micromap = 5
            self.status |= 2
        self.micromap = micromap

        caps = []
        for cap in base.caps:
            if cap > micromap:
                cap = micromap
                self.status |= 2
            caps.append(cap)
        self.caps = tuple(caps)

        self.valid = [vertex_valid(position) for position in base.positions]
        if not all(self.valid):
            self.status |= 4
        screen = [screen_position(position) if valid else None
                  for position, valid in zip(base.positions, self.valid)]

        self.flips = []
        self.raw_levels = []
        edge_levels = []
        for edge in range(3):
            first, second = edge, (edge + 1) % 3
            flip = canonical_flip(base.position_words[first], base.position_words[second])
            self.flips.append(flip)
            if not (self.valid[first] and self.valid[second]):
                self.raw_levels.append(None)
                edge_levels.append(self.caps[edge])
                continue
            if flip:
                first, second = second, first
            raw = raw_level(squared_length(screen[first], screen[second]), self.target)
            self.raw_levels.append(raw)
            edge_levels.append(min(raw, self.caps[edge]))
        self.edge_levels = tuple(edge_levels)
        self.level = max(edge_levels)

    def _format_check(self):
        fmt = block_format(self.block)
        if (fmt == 0 and self.micromap >= 4) or (fmt == 1 and self.micromap <= 3):
            self.status |= 1

    def _constants(self):
        base = self.base
        p, d = base.positions, base.directions
        self.e1 = [subtract(FP32, p[1][c], p[0][c]) for c in range(4)]
        self.e2 = [subtract(FP32, p[2][c], p[0][c]) for c in range(4)]
        self.f1 = [subtract(FP16, d[1][c], d[0][c]) for c in range(4)]
        self.f2 = [subtract(FP16, d[2][c], d[0][c]) for c in range(4)]
        self.edge_first = []
        self.g = []
        self.h = []
        for edge in range(3):
            first, second = edge, (edge + 1) % 3
            if self.flips[edge]:
                first, second = second, first
            self.edge_first.append(first)
            self.g.append([subtract(FP32, p[second][c], p[first][c]) for c in range(4)])
            self.h.append([subtract(FP16, d[second][c], d[first][c]) for c in range(4)])

    def undisplaced(self, vertex):
        base = self.base
        level = self.level
        i, j = vertex

        corner = corner_index(level, i, j)
        if corner is not None:
            return list(base.positions[corner]), list(base.directions[corner])

        for edge in range(3):
            n = edge_step(level, edge, i, j)
            if n is None:
                continue
            if self.flips[edge]:
                n = (1 << level) - n
            t = dyadic(n, level)
            first = self.edge_first[edge]
            position = [fma(FP32, t, decode(FP32, self.g[edge][c]), decode(FP32, base.positions[first][c]))
                        for c in range(4)]
            direction = [fma(FP16, t, decode(FP16, self.h[edge][c]), decode(FP16, base.directions[first][c]))
                         for c in range(4)]
            return position, direction

        u = dyadic(i, level)
        v = dyadic(j, level)
        position = []
        direction = []
        for c in range(4):
            partial = fma(FP32, u, decode(FP32, self.e1[c]), decode(FP32, base.positions[0][c]))
            position.append(fma(FP32, v, decode(FP32, self.e2[c]), decode(FP32, partial)))
            partial = fma(FP16, u, decode(FP16, self.f1[c]), decode(FP16, base.directions[0][c]))
            direction.append(fma(FP16, v, decode(FP16, self.f2[c]), decode(FP16, partial)))
        return position, direction

    def mapped_height(self, vertex):
        h = dyadic(self.heights[vertex], 11)
        return fma(FP32, h, decode(FP32, self.base.scale), decode(FP32, self.base.bias))

    def displaced(self, vertex):
        position, direction = self.undisplaced(vertex)
        g = decode(FP32, self.mapped_height(vertex))
        return tuple(fma(FP32, g, decode(FP32, widen(direction[c])), decode(FP32, position[c]))
                     for c in range(4))

    def _mesh(self):
        level = self.level
        self.triangles = []
        for triangle in lattice_triangles(level):
            moved = tuple(snap(level, self.edge_levels, vertex) for vertex in triangle)
            if len(set(moved)) == 3:
                self.triangles.append(moved)
        used = sorted({vertex for triangle in self.triangles for vertex in triangle})
        self.positions = {vertex: join(self.displaced(vertex), 32) for vertex in used}

    def micro_triangles(self):
        """Displaced positions of each micro-triangle, as 128-bit words."""
        return [tuple(self.positions[vertex] for vertex in triangle) for triangle in self.triangles]

    def edge_vertices(self, edge):
        """Displaced positions used on base edge k, in order from vertex k."""
        steps = []
        for vertex, position in self.positions.items():
            n = edge_step(self.level, edge, *vertex)
            if n is not None:
                steps.append((n, position))
        return [position for _, position in sorted(steps)]

    def edge_segments(self, edge):
        """Micro-triangle sides that lie on base edge k, as position pairs."""
        segments = set()
        for triangle in self.triangles:
            for a, b in ((0, 1), (1, 2), (2, 0)):
                if (edge_step(self.level, edge, *triangle[a]) is not None
                        and edge_step(self.level, edge, *triangle[b]) is not None):
                    segments.add(frozenset((self.positions[triangle[a]], self.positions[triangle[b]])))
        return segments


# Streams

def split_blocks(beats):
    blocks = []
    index = 0
    while index < len(beats):
        count = FORMATS[block_format(beats[index])]["beats"]
        if index + count > len(beats):
            raise ValueError("block stream ends inside a block")
        blocks.append(join(beats[index:index + count], 128))
        index += count
    return blocks


def run_stream(bt_beats, cb_beats, target=DEFAULT_TARGET):
    if len(bt_beats) % 3:
        raise ValueError("base-triangle stream ends inside a triangle")
    blocks = split_blocks(cb_beats)
    count = len(bt_beats) // 3
    if len(blocks) < count:
        raise ValueError("fewer blocks than base triangles")
    return [Tessellation(bt_beats[3 * n:3 * n + 3], blocks[n], target) for n in range(count)]


def status_of(results):
    status = 0
    for result in results:
        status |= result.status
    return status


def triangle_line(index, tag, positions):
    value = index << 392 | tag << 384 | positions[0] << 256 | positions[1] << 128 | positions[2]
    return "%0102x" % value


# Case files

HEADER = "// Generated by model/gen_cases.py from the reference model; do not edit."


def read_hex(path):
    values = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("//", 1)[0].strip()
            if not text:
                continue
            try:
                values.append(int(text, 16))
            except ValueError:
                raise ValueError("%s:%d: not a hex value: %r" % (path, number, text))
    return values


def write_hex(path, values, digits):
    with open(path, "w") as handle:
        handle.write(HEADER + "\n")
        for value in values:
            if value >> (4 * digits):
                raise ValueError("%s: value wider than %d digits" % (path, digits))
            handle.write("%0*x\n" % (digits, value))


def check_set(prefix):
    config = read_hex(prefix + ".cfg.hex")
    if len(config) != 6:
        return ["%s.cfg.hex: %d words, expected 6" % (prefix, len(config))]
    target, triangles, cb_count, total, status, shared = config
    bt_beats = read_hex(prefix + ".bt.hex")
    cb_beats = read_hex(prefix + ".cb.hex")
    expected_lines = read_hex(prefix + ".tri.hex")
    expected_counts = read_hex(prefix + ".cnt.hex")
    shared_lines = read_hex(prefix + ".shared.hex")

    errors = []
    if len(bt_beats) != 3 * triangles:
        errors.append("bt beats %d, config says %d triangles" % (len(bt_beats), triangles))
    if len(cb_beats) != cb_count:
        errors.append("cb beats %d, config says %d" % (len(cb_beats), cb_count))
    if len(expected_lines) != total:
        errors.append("tri lines %d, config says %d" % (len(expected_lines), total))
    if len(shared_lines) != shared:
        errors.append("shared lines %d, config says %d" % (len(shared_lines), shared))

    results = run_stream(bt_beats, cb_beats, target)
    counts = [len(result.triangles) for result in results]
    if counts != expected_counts:
        errors.append("micro-triangle counts differ from cnt file")
    if status_of(results) != status:
        errors.append("status %d, config says %d" % (status_of(results), status))

    lines = []
    for index, result in enumerate(results):
        for positions in result.micro_triangles():
            lines.append(int(triangle_line(index, result.base.tag, positions), 16))
    if sorted(lines) != sorted(expected_lines):
        errors.append("micro-triangles differ from tri file (%d against %d lines)"
                      % (len(lines), len(expected_lines)))

    for line in shared_lines:
        first, second, position = line >> 144, line >> 128 & 0xFFFF, line & ((1 << 128) - 1)
        for index in (first, second):
            if index >= len(results) or position not in results[index].positions.values():
                errors.append("shared vertex %032x is not a vertex of triangle %d" % (position, index))
    return errors


# Command line

def main(argv=None):
    parser = argparse.ArgumentParser(description="Reference model of the tessellator dmt.")
    commands = parser.add_subparsers(dest="command", required=True)

    fma_command = commands.add_parser("fma", help="one fused multiply-add on hex operands")
    fma_command.add_argument("format", choices=["fp32", "fp16"])
    fma_command.add_argument("operands", nargs=3)

    run_command = commands.add_parser("run", help="tessellate base triangles and blocks from hex files")
    run_command.add_argument("bt")
    run_command.add_argument("cb")
    run_command.add_argument("--target", default="%08x" % DEFAULT_TARGET)

    check_command = commands.add_parser("check", help="rerun case sets and compare with their files")
    check_command.add_argument("prefixes", nargs="+", help="case set path without suffix, as tests/cases/mixed")

    args = parser.parse_args(argv)

    if args.command == "fma":
        fmt = FP32 if args.format == "fp32" else FP16
        a, b, c = (int(operand, 16) for operand in args.operands)
        print("%0*x" % (fmt.width // 4, fma_bits(fmt, a, b, c)))
        return 0

    if args.command == "run":
        results = run_stream(read_hex(args.bt), read_hex(args.cb), int(args.target, 16))
        for index, result in enumerate(results):
            print("// triangle %d: M %d, edge levels %s, L %d, status %d, %d micro-triangles"
                  % (index, result.micromap, list(result.edge_levels), result.level,
                     result.status, len(result.triangles)))
            for positions in result.micro_triangles():
                print(triangle_line(index, result.base.tag, positions))
        return 0

    failed = 0
    for prefix in args.prefixes:
        try:
            errors = check_set(prefix)
        except (OSError, ValueError) as error:
            errors = [str(error)]
        for error in errors:
            print("%s: %s" % (prefix, error))
        print("%s: %s" % (prefix, "FAIL" if errors else "pass"))
        failed += bool(errors)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
