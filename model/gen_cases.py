#!/usr/bin/env python3
# Case sets for the tessellator testbench

import argparse
import itertools
import math
import os
import random
import struct
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import dmt_model as model

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
ALT_TARGET = 0x3A800000


def f32(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def f16(value):
    return struct.unpack("<H", struct.pack("<e", value))[0]


def value32(bits):
    return struct.unpack("<f", struct.pack("<I", bits))[0]


def correction_range(fmt, level):
    corrections = model.FORMATS[fmt]["corrections"]
    if level > len(corrections):
        return 0, 0
    width = corrections[level - 1][1]
    return -(1 << (width - 1)), (1 << (width - 1)) - 1


def encode_block(fmt, mode, shifts, corners, corrections):
    fields = model.FORMATS[fmt]
    block = fmt | mode << 1
    for level in range(len(fields["corrections"])):
        block |= shifts[level] << (fields["shifts"] + 3 * level)
    for k, height in enumerate(corners):
        block |= height << (fields["heights"] + 11 * k)
    for level, (offset, width) in enumerate(fields["corrections"], 1):
        for n, correction in enumerate(corrections[level]):
            block |= (correction & ((1 << width) - 1)) << (offset + n * width)
    return block


class Vertex:
    def __init__(self, position, direction, height):
        self.position = position
        self.direction = direction
        self.height = height

    def word(self):
        return model.join(self.position, 32)


class Triangle:
    def __init__(self, vertices, micromap, fmt, caps, mode, expect, note, scale=None, bias=None):
        self.vertices = vertices
        self.micromap = micromap
        self.fmt = fmt
        self.caps = caps
        self.mode = mode
        self.expect = expect
        self.note = note
        self.scale = scale
        self.bias = bias


class CaseSet:
    def __init__(self, name, seed, target=model.DEFAULT_TARGET, equal_positions=False):
        self.name = name
        self.rng = random.Random(seed)
        self.target = target
        self.equal_positions = equal_positions
        self.vertices = []
        self.triangles = []
        self.expected_status = None

    # Mesh construction

    def direction(self):
        rng = self.rng
        return tuple(f16(rng.uniform(-1.0, 1.0)) for _ in range(3)) + (f16(rng.uniform(-0.1, 0.1)),)

    def vertex(self, x, y, w=None, position=None, direction=None, height=None):
        """Add a vertex at screen position (x, y), or at a given clip position."""
        rng = self.rng
        if position is None:
            if w is None:
                w = rng.uniform(0.6, 2.5)
            w = value32(f32(w))
            z = rng.uniform(0.1, 0.9)
            position = (f32(x * w), f32(y * w), f32(z * w), f32(w))
        if direction is None:
            direction = self.direction()
        if height is None:
            height = rng.randrange(2048)
        self.vertices.append(Vertex(tuple(position), tuple(direction), height))
        return len(self.vertices) - 1

    def triangle(self, vertices, micromap, fmt=None, caps=None, mode=None, expect=None, note="",
                 scale=None, bias=None):
        if fmt is None:
            fmt = 0 if min(micromap, 5) <= 3 else 1
        self.triangles.append(Triangle(tuple(vertices), micromap, fmt, caps, mode, expect, note, scale, bias))
        return len(self.triangles) - 1

    def shape(self, cx, cy, sides, angle, micromap, **options):
        a, b, c = sides
        corner = (c * c + a * a - b * b) / (2 * c)
        height = math.sqrt(max(a * a - corner * corner, 0.0))
        points = [(0.0, 0.0), (c, 0.0), (corner, height)]
        mx = sum(p[0] for p in points) / 3
        my = sum(p[1] for p in points) / 3
        cos, sin = math.cos(angle), math.sin(angle)
        ids = []
        for px, py in points:
            px, py = px - mx, py - my
            ids.append(self.vertex(cx + px * cos - py * sin, cy + px * sin + py * cos))
        return self.triangle(ids, micromap, **options)

    # Edges shared between triangles

    def edge_key(self, triangle, edge):
        ids = self.triangles[triangle].vertices
        return frozenset((ids[edge], ids[(edge + 1) % 3]))

    def shared_edges(self):
        owners = {}
        for index in range(len(self.triangles)):
            for edge in range(3):
                owners.setdefault(self.edge_key(index, edge), []).append((index, edge))
        shared = []
        for key, users in owners.items():
            if len(users) > 2:
                raise ValueError("%s: edge shared by more than two triangles" % self.name)
            if len(users) == 2:
                shared.append((key, users[0], users[1]))
        return shared

    def components(self):
        parent = list(range(len(self.triangles)))

        def find(n):
            while parent[n] != n:
                parent[n] = parent[parent[n]]
                n = parent[n]
            return n

        for _, (a, _), (b, _) in self.shared_edges():
            parent[find(a)] = find(b)
        return [find(n) for n in range(len(self.triangles))]

    # Blocks and beats

    def build(self):
        rng = self.rng
        shared = self.shared_edges()
        shared_keys = {key: (a, b) for key, a, b in shared}
        roots = self.components()

        # Pick mode, shifts, scale and bias per connected group
        groups = {}
        for index, triangle in enumerate(self.triangles):
            group = groups.setdefault(roots[index], {})
            if triangle.mode is not None:
                if group.get("mode", triangle.mode) != triangle.mode:
                    raise ValueError("%s: neighbours ask for different overflow modes" % self.name)
                group["mode"] = triangle.mode
        for root in sorted(groups):
            group = groups[root]
            group.setdefault("mode", rng.randrange(2))
            group["shifts"] = [rng.randrange(5) for _ in range(5)]
            group["scale"] = f32(rng.choice((1, -1)) * rng.uniform(0.01, 0.2))
            group["bias"] = f32(rng.uniform(-0.05, 0.05))

        # Take caps of shared edges from the lower micromap level
        for triangle in self.triangles:
            if triangle.caps is None:
                triangle.caps = [min(triangle.micromap, 5)] * 3
        for key, (a, edge_a), (b, edge_b) in shared:
            cap = min(self.triangles[a].micromap, self.triangles[b].micromap, 5)
            self.triangles[a].caps = list(self.triangles[a].caps)
            self.triangles[b].caps = list(self.triangles[b].caps)
            self.triangles[a].caps[edge_a] = cap
            self.triangles[b].caps[edge_b] = cap

        # Corrections on a shared edge fit both formats and are equal on both sides
        edge_ranges = {}
        for key, (a, _), (b, _) in shared:
            for level in range(1, 6):
                low_a, high_a = correction_range(self.triangles[a].fmt, level)
                low_b, high_b = correction_range(self.triangles[b].fmt, level)
                edge_ranges[(key, level)] = (max(low_a, low_b), min(high_a, high_b))
        edge_corrections = {}

        self.bt_beats = []
        self.blocks = []
        for index, triangle in enumerate(self.triangles):
            group = groups[roots[index]]
            ids = triangle.vertices
            corrections = {}
            for level in range(1, 6):
                values = []
                for i, j in model.added_vertices(level):
                    low, high = correction_range(triangle.fmt, level)
                    for edge in range(3):
                        n = model.edge_step(level, edge, i, j)
                        key = self.edge_key(index, edge)
                        if n is None or key not in shared_keys:
                            continue
                        if ids[edge] > ids[(edge + 1) % 3]:
                            n = (1 << level) - n
                        slot = (key, level, n)
                        if slot not in edge_corrections:
                            edge_corrections[slot] = rng.randint(*edge_ranges[(key, level)])
                        low = high = edge_corrections[slot]
                    values.append(rng.randint(low, high))
                corrections[level] = values
            corners = [self.vertices[v].height for v in ids]
            block = encode_block(triangle.fmt, group["mode"], group["shifts"], corners, corrections)
            self.blocks.append(block)

            beats = []
            for k, v in enumerate(ids):
                vertex = self.vertices[v]
                beats.append(model.join(vertex.position, 32) | model.join(vertex.direction, 16) << 128)
            scale = group["scale"] if triangle.scale is None else triangle.scale
            bias = group["bias"] if triangle.bias is None else triangle.bias
            beats[0] |= (scale | bias << 32) << 192
            beats[1] |= (triangle.micromap | index % 32 << 3) << 192
            beats[2] |= (triangle.caps[0] | triangle.caps[1] << 3 | triangle.caps[2] << 6) << 192
            self.bt_beats.extend(beats)

        self.cb_beats = []
        for block in self.blocks:
            count = model.FORMATS[block & 1]["beats"]
            self.cb_beats.extend(model.split(block, count, 128))

        self.results = model.run_stream(self.bt_beats, self.cb_beats, self.target)
        self.shared = shared

    # Checks

    def check(self):
        errors = []
        results = self.results

        for index, (triangle, result) in enumerate(zip(self.triangles, results)):
            if triangle.expect is not None:
                level, edges = triangle.expect
                if result.level != level or tuple(result.edge_levels) != tuple(edges):
                    errors.append("triangle %d (%s): L %d, edges %s, expected L %d, edges %s"
                                  % (index, triangle.note, result.level, list(result.edge_levels),
                                     level, list(edges)))
        errors.extend(mesh_errors(results, allow_equal_positions=self.equal_positions))

        status = model.status_of(results)
        if self.expected_status is not None and status != self.expected_status:
            errors.append("status %d, expected %d" % (status, self.expected_status))

        self.shared_lines = []
        for key, (a, edge_a), (b, edge_b) in self.shared:
            problems, points = shared_edge_errors(results, a, edge_a, b, edge_b)
            errors.extend(problems)
            for position in points:
                self.shared_lines.append(a << 144 | b << 128 | position)
        return errors

    # Case files

    def write(self, directory):
        results = self.results
        prefix = os.path.join(directory, self.name)
        lines = []
        counts = []
        for index, result in enumerate(results):
            triangles = result.micro_triangles()
            counts.append(len(triangles))
            for positions in triangles:
                lines.append(int(model.triangle_line(index, result.base.tag, positions), 16))
        config = [self.target, len(results), len(self.cb_beats), len(lines),
                  model.status_of(results), len(self.shared_lines)]

        model.write_hex(prefix + ".bt.hex", self.bt_beats, 64)
        model.write_hex(prefix + ".cb.hex", self.cb_beats, 32)
        model.write_hex(prefix + ".tri.hex", lines, 102)
        model.write_hex(prefix + ".cnt.hex", counts, 4)
        model.write_hex(prefix + ".cfg.hex", config, 8)
        model.write_hex(prefix + ".shared.hex", self.shared_lines, 40)
        return config

    def summary(self):
        rows = []
        for index, (triangle, result) in enumerate(zip(self.triangles, self.results)):
            rows.append("  %2d  M %d  fmt %d  caps %s  edges %s  L %d  status %d  %4d  %s"
                        % (index, triangle.micromap, triangle.fmt, "".join(map(str, result.caps)),
                           "".join(map(str, result.edge_levels)), result.level, result.status,
                           len(result.triangles), triangle.note))
        return rows


def mesh_errors(results, allow_equal_positions=False):
    errors = []
    for index, result in enumerate(results):
        for triangle in result.triangles:
            (i0, j0), (i1, j1), (i2, j2) = triangle
            area = (i1 - i0) * (j2 - j0) - (j1 - j0) * (i2 - i0)
            if len(set(triangle)) != 3 or area <= 0:
                errors.append("triangle %d: micro-triangle %s is degenerate or turned over"
                              % (index, triangle))
            positions = [result.positions[vertex] for vertex in triangle]
            if len(set(positions)) != 3 and not allow_equal_positions:
                errors.append("triangle %d: micro-triangle %s has equal positions" % (index, triangle))
    return errors


def shared_edge_errors(results, a, edge_a, b, edge_b):
    first, second = results[a], results[b]
    errors = []
    if first.edge_levels[edge_a] != second.edge_levels[edge_b]:
        errors.append("triangles %d and %d: edge levels %d and %d on one edge"
                      % (a, b, first.edge_levels[edge_a], second.edge_levels[edge_b]))
    points_a = first.edge_vertices(edge_a)
    points_b = second.edge_vertices(edge_b)
    same_direction = first.base.position_words[edge_a] == second.base.position_words[edge_b]
    if not same_direction:
        points_b = points_b[::-1]
    if points_a != points_b:
        errors.append("triangles %d and %d: vertices along the shared edge differ" % (a, b))
    if first.edge_segments(edge_a) != second.edge_segments(edge_b):
        errors.append("triangles %d and %d: sides along the shared edge differ" % (a, b))
    expected = (1 << first.edge_levels[edge_a]) + 1
    if len(points_a) != expected:
        errors.append("triangles %d and %d: %d vertices on the shared edge, expected %d"
                      % (a, b, len(points_a), expected))
    return errors, points_a


# Case sets

def workload():
    cases = CaseSet("workload", 101)

    # Two jittered grids of level-4 triangles, one per overflow mode
    for grid, (x0, y0, mode) in enumerate(((-0.75, -0.6, 0), (0.1, 0.15, 1))):
        columns, rows, pitch = 5, 2, 0.11
        ids = {}
        for r in range(rows + 1):
            for c in range(columns + 1):
                jitter_x = cases.rng.uniform(-0.012, 0.012)
                jitter_y = cases.rng.uniform(-0.012, 0.012)
                ids[(c, r)] = cases.vertex(x0 + c * pitch + jitter_x, y0 + r * pitch + jitter_y)
        for r in range(rows):
            for c in range(columns):
                quad = (ids[(c, r)], ids[(c + 1, r)], ids[(c + 1, r + 1)], ids[(c, r + 1)])
                if (c + r) % 2:
                    first, second = (quad[0], quad[1], quad[2]), (quad[0], quad[2], quad[3])
                else:
                    first, second = (quad[0], quad[1], quad[3]), (quad[1], quad[2], quad[3])
                for corners in (first, second):
                    rotation = cases.rng.randrange(3)
                    corners = corners[rotation:] + corners[:rotation]
                    cases.triangle(corners, 4, mode=mode, expect=(4, (4, 4, 4)), note="grid %d" % grid)
    cases.expected_status = 0
    return cases


def mixed():
    cases = CaseSet("mixed", 102)
    v = cases.vertex

    # Corner rounding: shared corners at x = 0.09 and x = -0.59
    a0 = v(0, 0, position=(f32(0.09), f32(0.30), f32(0.5), f32(1.0)))
    a1 = v(0, 0, position=(f32(-0.59), f32(0.42), f32(0.6), f32(1.0)))
    a2 = v(-0.2, 0.8)
    a3 = v(-0.3, 0.02)
    cases.triangle((a0, a1, a2), 5, expect=(5, (4, 5, 5)), note="x 0.09 and -0.59, M 5")
    cases.triangle((a3, a1, a0), 4, mode=1, expect=(4, (4, 4, 4)), note="x 0.09 and -0.59, M 4")

    # Level 5 and level 3 on one edge with cap 3
    b0 = v(0.3, 0.3)
    b1 = v(0.82, 0.36)
    b2 = v(0.55, 0.85)
    b3 = v(0.52, -0.08)
    cases.triangle((b0, b1, b2), 5, expect=(5, (3, 5, 5)), note="M 5 beside M 3")
    cases.triangle((b0, b3, b1), 3, expect=(3, (3, 3, 3)), note="M 3 beside M 5")

    # Shared vertex with w = +0
    c0 = v(0, 0, position=(f32(0.2), f32(-0.3), f32(0.5), 0))
    c1 = v(0.35, -0.62)
    c2 = v(0.36, -0.613)
    c3 = v(0.45, -0.55)
    cases.triangle((c0, c1, c2), 2, caps=(2, 2, 1), expect=(2, (2, 1, 1)), note="w = 0, M 2")
    cases.triangle((c1, c0, c3), 3, caps=(2, 3, 3), expect=(3, (2, 3, 3)), note="w = 0, M 3")

    # Levels 0 to 2, and interior levels below the micromap level
    cases.shape(-0.8, -0.85, (0.1, 0.1, 0.1), 0.3, 0, expect=(0, (0, 0, 0)), note="M 0")
    cases.shape(-0.6, -0.85, (0.1, 0.12, 0.09), 1.1, 1, mode=0, expect=(1, (1, 1, 1)), note="M 1")
    cases.shape(-0.4, -0.85, (0.1, 0.08, 0.11), 2.0, 2, mode=1, expect=(2, (2, 2, 2)), note="M 2")
    cases.shape(-0.25, -0.85, (0.022, 0.024, 0.021), 0.4, 5, expect=(2, (2, 2, 2)), note="M 5, small")
    cases.shape(-0.15, -0.85, (0.045, 0.05, 0.042), 2.4, 4, expect=(3, (3, 3, 3)), note="M 4, small")
    cases.shape(-0.05, -0.85, (0.011, 0.012, 0.0115), 0.9, 3, expect=(1, (1, 1, 1)), note="M 3, small")

    # Level 4 with an edge at level 0, and its neighbour on that edge
    e0 = v(-0.70, -0.50)
    e1 = v(-0.695, -0.50)
    e2 = v(-0.6975, -0.40)
    e3 = v(-0.6975, -0.60)
    cases.triangle((e0, e1, e2), 4, expect=(4, (0, 4, 4)), note="L 4, edge at 0")
    cases.triangle((e3, e1, e0), 4, expect=(4, (4, 0, 4)), note="L 4, edge at 0, neighbour")

    # Level 5 with edges at 0 and 1 from the caps of its neighbours
    f0 = v(-0.9, 0.1)
    f1 = v(-0.55, 0.05)
    f2 = v(-0.75, 0.45)
    f3 = v(-0.7, -0.2)
    f4 = v(-0.45, 0.4)
    cases.triangle((f0, f1, f2), 5, expect=(5, (0, 1, 5)), note="L 5, edges at 0 and 1")
    cases.triangle((f1, f0, f3), 0, expect=(0, (0, 0, 0)), note="M 0 neighbour")
    cases.triangle((f4, f2, f1), 1, expect=(1, (1, 1, 1)), note="M 1 neighbour")

    # One edge in the same direction in both triangles
    g0 = v(0.6, -0.3)
    g1 = v(0.65, -0.32)
    g2 = v(0.62, -0.26)
    g3 = v(0.63, -0.36)
    cases.triangle((g0, g1, g2), 3, expect=(3, (2, 3, 3)), note="same direction, M 3")
    cases.triangle((g0, g1, g3), 2, expect=(2, (2, 2, 2)), note="same direction, M 2")

    # Edge at 1 below level 4 and level 5
    h0 = v(0.7, 0.0)
    h1 = v(0.711, 0.0)
    h2 = v(0.705, 0.1)
    h3 = v(0.705, -0.22)
    cases.triangle((h0, h1, h2), 4, expect=(4, (1, 4, 4)), note="L 4, edge at 1")
    cases.triangle((h1, h0, h3), 5, expect=(5, (1, 5, 5)), note="L 5, edge at 1")

    # Cap at L - 3, subnormal inputs and signed zeros
    tiny = 1.0e-40
    k0 = v(0, 0, position=(f32(tiny), f32(-0.1), 0x80000000, f32(1.0)),
           direction=(f16(3.0e-6), 0x8000, f16(0.5), f16(-2.0e-6)))
    k1 = v(0.12, -0.05)
    k2 = v(0.02, 0.02, direction=(0x0001, f16(-0.75), 0x8000, 0))
    cases.triangle((k0, k1, k2), 4, caps=(1, 4, 4), expect=(4, (1, 4, 4)), note="cap 1, subnormals")

    # Overflow in both modes
    cases.shape(0.3, -0.85, (0.05, 0.045, 0.048), 0.7, 3, mode=1, expect=(3, (3, 3, 3)), note="M 3, clamp")
    cases.shape(0.45, -0.85, (0.04, 0.045, 0.05), 1.9, 5, mode=0, expect=(3, (3, 3, 3)), note="M 5, wrap")
    cases.expected_status = 4
    return cases


def stitch():
    cases = CaseSet("stitch", 103)
    v = cases.vertex

    # Level 4 with one edge at level 0
    a0 = v(-0.6, -0.2)
    a1 = v(-0.594, -0.2)
    a2 = v(-0.597, -0.1)
    a3 = v(-0.597, -0.3)
    cases.triangle((a0, a1, a2), 4, expect=(4, (0, 4, 4)), note="L 4, edge at 0")
    cases.triangle((a1, a0, a3), 4, expect=(4, (0, 4, 4)), note="neighbour")

    # Level 5 with edges at 0 and 1
    b0 = v(-0.3, 0.2)
    b1 = v(-0.295, 0.2)
    b2 = v(-0.2, 0.6)
    b3 = v(-0.2975, -0.1)
    b4 = v(0.1, 0.5)
    cases.triangle((b0, b1, b2), 5, expect=(5, (0, 1, 5)), note="L 5, edges at 0 and 1")
    cases.triangle((b1, b0, b3), 5, expect=(5, (0, 5, 5)), note="neighbour on edge 0")
    cases.triangle((b2, b1, b4), 1, expect=(1, (1, 1, 1)), note="neighbour on edge 1")

    # Micromap level 5 with all edges at level 0, and a neighbour
    c0 = v(0.4, -0.5)
    c1 = v(0.405, -0.5)
    c2 = v(0.4025, -0.496)
    c3 = v(0.4025, -0.8)
    cases.triangle((c0, c1, c2), 5, expect=(0, (0, 0, 0)), note="M 5, all edges at 0")
    cases.triangle((c1, c0, c3), 5, expect=(5, (0, 5, 5)), note="neighbour")

    # Level 5 with two edges at 0
    d0 = v(0.3, 0.1)
    d1 = v(0.8, 0.15)
    d2 = v(0.5, 0.6)
    d3 = v(0.6, -0.15)
    d4 = v(0.8, 0.5)
    cases.triangle((d0, d1, d2), 5, expect=(5, (0, 0, 5)), note="L 5, two edges at 0")
    cases.triangle((d1, d0, d3), 0, expect=(0, (0, 0, 0)), note="neighbour on edge 0")
    cases.triangle((d2, d1, d4), 0, expect=(0, (0, 0, 0)), note="neighbour on edge 1")

    # Level 4 with edge 2 at level 0
    e0 = v(-0.8, 0.55)
    e1 = v(-0.5, 0.6)
    e2 = v(-0.795, 0.555)
    e3 = v(-0.9, 0.62)
    cases.triangle((e0, e1, e2), 4, expect=(4, (4, 4, 0)), note="L 4, edge 2 at 0")
    cases.triangle((e0, e2, e3), 0, expect=(0, (0, 0, 0)), note="neighbour on edge 2")

    # Level 5 with edge 1 at 0 and edge 2 at 1
    f0 = v(-0.4, 0.7)
    f1 = v(0.1, 0.65)
    f2 = v(-0.2, 0.95)
    f3 = v(0.05, 0.98)
    f4 = v(-0.45, 0.92)
    cases.triangle((f0, f1, f2), 5, expect=(5, (5, 0, 1)), note="L 5, edges 1 and 2 at 0 and 1")
    cases.triangle((f2, f1, f3), 0, expect=(0, (0, 0, 0)), note="neighbour on edge 1")
    cases.triangle((f0, f2, f4), 1, expect=(1, (1, 1, 1)), note="neighbour on edge 2")

    # Level 5 with edge 0 at 1 and edge 2 at 0
    g0 = v(0.2, 0.65)
    g1 = v(0.7, 0.7)
    g2 = v(0.35, 0.97)
    g3 = v(0.45, 0.5)
    g4 = v(0.15, 0.9)
    cases.triangle((g0, g1, g2), 5, expect=(5, (1, 5, 0)), note="L 5, edges 0 and 2 at 1 and 0")
    cases.triangle((g1, g0, g3), 1, expect=(1, (1, 1, 1)), note="neighbour on edge 0")
    cases.triangle((g0, g2, g4), 0, expect=(0, (0, 0, 0)), note="neighbour on edge 2")

    # Level 5 with edge 2 alone at 1
    k0 = v(-0.9, -0.5)
    k1 = v(-0.4, -0.55)
    k2 = v(-0.7, -0.15)
    k3 = v(-0.95, -0.2)
    cases.triangle((k0, k1, k2), 5, expect=(5, (5, 5, 1)), note="L 5, edge 2 at 1")
    cases.triangle((k0, k2, k3), 1, expect=(1, (1, 1, 1)), note="neighbour on edge 2")

    # Level 5 with a stitched edge at level 1 whose next edge is decimated
    # without a stitch, one for each edge
    cases.shape(-0.5, -0.75, (0.5, 0.55, 0.6), 0.2, 5, caps=(1, 3, 5), expect=(5, (1, 3, 5)),
                note="edge 0 at 1, edge 1 at 3")
    cases.shape(0.0, -0.75, (0.5, 0.55, 0.6), 1.4, 5, caps=(5, 1, 2), expect=(5, (5, 1, 2)),
                note="edge 1 at 1, edge 2 at 2")
    cases.shape(0.5, -0.75, (0.5, 0.55, 0.6), 2.6, 5, caps=(4, 5, 1), expect=(5, (4, 5, 1)),
                note="edge 2 at 1, edge 0 at 4")
    cases.expected_status = 0
    return cases


def errors():
    cases = CaseSet("errors", 104, equal_positions=True)
    v = cases.vertex

    # Block format against micromap level
    cases.shape(-0.6, -0.6, (0.1, 0.09, 0.11), 0.2, 4, fmt=0, expect=(4, (4, 4, 4)), note="64-byte block, M 4")
    cases.shape(-0.3, -0.6, (0.025, 0.022, 0.02), 1.2, 2, fmt=1, expect=(2, (2, 2, 2)), note="128-byte block, M 2")

    # Invalid vertices
    def bad(position, caps, expect, note, corner=1):
        ids = [v(0.0, 0.0), v(0.1, 0.0), v(0.05, 0.09)]
        ids[corner] = v(0, 0, position=position)
        cases.triangle(ids, 3, caps=caps, expect=expect, note=note)

    bad((f32(-0.1), f32(0.2), f32(-0.5), f32(-1.0)), (2, 1, 3), (3, (2, 1, 3)), "w < 0")
    bad((f32(0.1), f32(0.2), f32(0.5), 0), (1, 2, 3), (3, (1, 2, 3)), "w = +0", corner=2)
    bad((f32(0.1), 0x7FA12345, f32(0.5), f32(1.0)), (2, 2, 2), (2, (2, 2, 2)), "NaN y", corner=0)
    bad((0xFF800000, f32(0.2), f32(0.5), f32(1.0)), (1, 1, 2), (2, (1, 1, 2)), "infinite x")
    bad((f32(0.1), f32(0.2), f32(0.5), 0x00000005), (2, 1, 1), (2, (2, 1, 1)), "subnormal w", corner=2)

    # Caps and micromap levels out of range
    cases.shape(0.3, 0.3, (0.1, 0.1, 0.1), 0.5, 2, caps=(3, 2, 7), expect=(2, (2, 2, 2)), note="caps above M")
    cases.shape(0.5, 0.3, (0.1, 0.1, 0.1), 1.5, 6, fmt=1, caps=(2, 1, 2), expect=(2, (2, 1, 2)), note="M 6")
    cases.shape(0.7, 0.3, (0.045, 0.045, 0.045), 2.5, 7, fmt=1, caps=(1, 5, 1), expect=(3, (1, 3, 1)), note="M 7")
    cases.shape(0.9, 0.3, (0.1, 0.1, 0.1), 0.8, 1, caps=(1, 6, 0), expect=(1, (1, 1, 0)), note="cap of edge 1 above M")
    cases.shape(0.3, -0.3, (0.6, 0.55, 0.62), 0.3, 5, fmt=0, expect=(5, (5, 5, 5)), note="64-byte block, M 5")
    bad((f32(0.1), f32(0.2), f32(0.5), 0x80000000), (2, 2, 2), (2, (2, 2, 2)), "w = -0", corner=0)
    cases.expected_status = 7
    return cases


def alt():
    cases = CaseSet("alt", 105, ALT_TARGET)

    # Edge lengths that give levels 1 to 5 against a target of 2^-10
    cases.shape(-0.8, -0.8, (0.045, 0.042, 0.048), 0.2, 5, expect=(1, (1, 1, 1)), note="M 5")
    cases.shape(-0.6, -0.7, (0.09, 0.085, 0.1), 1.0, 5, expect=(2, (2, 2, 2)), note="M 5")
    a0 = cases.vertex(-0.2, -0.2)
    a1 = cases.vertex(-0.02, -0.21)
    a2 = cases.vertex(-0.1, -0.04)
    a3 = cases.vertex(-0.08, -0.4)
    cases.triangle((a0, a1, a2), 4, expect=(3, (3, 3, 3)), note="M 4")
    cases.shape(0.4, -0.5, (0.35, 0.38, 0.33), 2.0, 5, expect=(4, (4, 4, 4)), note="M 5")
    cases.shape(0.2, 0.4, (0.7, 0.65, 0.6), 0.4, 5, expect=(5, (5, 5, 5)), note="M 5")
    cases.triangle((a0, a3, a1), 3, expect=(3, (3, 3, 3)), note="M 3 neighbour")
    cases.expected_status = 0
    return cases


def levels():
    cases = CaseSet("levels", 111)
    rng = cases.rng

    # Build one base triangle per triple of edge levels, highest L first. Sides of
    # 0.25 to 0.4 give d2 of at least 2^-4, well above T*4^4 = 2^-6, so every raw
    # level is 5 and the cap alone sets the edge level.
    for level in range(5, 0, -1):
        for caps in itertools.product(range(level + 1), repeat=3):
            if max(caps) != level:
                continue
            sides = tuple(rng.uniform(0.25, 0.4) for _ in range(3))
            cases.shape(rng.uniform(-0.6, 0.6), rng.uniform(-0.6, 0.6), sides, rng.uniform(0, 2 * math.pi), level,
                        caps=caps, expect=(level, caps), note="caps %d%d%d" % caps)
    cases.expected_status = 0
    return cases


def seed_position(target_bits, w, axis):
    """Clip position whose screen coordinate on one axis reaches target_bits with 1/w rounded, and
    falls short of it with 1/w one ulp low. None if no such coordinate exists for this w."""
    r = model.reciprocal(w)
    guess = f32(value32(target_bits) * value32(w))
    for x in range(guess - 8, guess + 9):
        if model.fma_bits(model.FP32, x, r, 0) < target_bits:
            continue
        if model.fma_bits(model.FP32, x, r - 1, 0) >= target_bits:
            return None
        coordinates = [0, 0]
        coordinates[axis] = x
        return coordinates
    return None


# Values of w tried for one seed entry before one is taken that is not
# sensitive to a flipped seed bit
SEED_TRIES = 4000


def reciprocal_from_seed(w, seed):
    """1/w after the two Newton steps of the interface, from a given seed."""
    r = seed
    minus_w = model.decode(model.FP32, model.negate(model.FP32, w))
    for _ in range(2):
        e = model.fma(model.FP32, minus_w, model.decode(model.FP32, r), model.ONE)
        r = model.fma(model.FP32, model.decode(model.FP32, r), model.decode(model.FP32, e), model.decode(model.FP32, r))
    return r


def seed_flip_lowers(w, bit):
    """True if flipping one fraction bit of the seed entry of w gives a lower 1/w."""
    seed = model.reciprocal_seed(w)
    if not seed:
        return False
    return reciprocal_from_seed(w, seed ^ 1 << (15 + bit)) < reciprocal_from_seed(w, seed)


def displacement_ties():
    """Bias and FP16 directions whose displacement of two positions is an exact tie.

    With scale 0 the mapped height is the bias g, and a base corner is
    displaced by fma(g, d, p) with its own d and p. Each p has only bit 9 of
    its fraction set and lies 18 or 19 places below the product, so that bit 9
    reaches the lowest places of the adder's frame and the sum is an exact
    tie between two FP32 values. Only the place of that bit decides the
    rounding.
    """
    ties = {}
    for fraction in range(1, 4096):
        g = 127 << 23 | fraction
        ties = {}
        for below in (18, 19):
            p = (127 - below) << 23 | 1 << 9
            for mantissa in range(1024):
                d = 15 << 10 | mantissa
                total = (1024 + mantissa) * ((1 << 23) | fraction) + (1 << (33 - below)) + (1 << (19 - below))
                if total >= 1 << 34 or total % 1024 != 512:
                    continue
                if model.fma_bits(model.FP32, g, model.widen(d), p) != model.fma_bits(model.FP32, g, model.widen(d), p | 1):
                    ties[below] = (d, p)
                    break
        if len(ties) == 2:
            return g, ties[18], ties[19]
    raise RuntimeError("no displacement tie found")


def special():
    cases = CaseSet("special", 106, equal_positions=True)
    rng = cases.rng
    v = cases.vertex

    # Mapped heights at the limits of FP32
    nan = 0x7FC12345
    infinity = 0x7F800000
    cases.shape(-0.8, 0.8, (0.1, 0.1, 0.1), 0.1, 2, scale=nan, bias=f32(0.01), note="NaN scale")
    cases.shape(-0.6, 0.8, (0.1, 0.1, 0.1), 0.7, 2, scale=infinity, bias=0, note="infinite scale")
    cases.shape(-0.4, 0.8, (0.1, 0.1, 0.1), 1.3, 2, scale=f32(0.1), bias=infinity | 0x80000000,
                note="negative infinite bias")
    cases.shape(-0.2, 0.8, (0.1, 0.1, 0.1), 1.9, 2, scale=f32(3.0e38), bias=f32(3.0e38), note="height overflow")
    cases.shape(0.0, 0.8, (0.1, 0.1, 0.1), 2.5, 2, scale=f32(2.0e-38), bias=f32(-1.0e-38), note="tiny height")
    cases.shape(0.2, 0.8, (0.1, 0.1, 0.1), 3.1, 2, scale=0x00400000, bias=f32(0.02), note="subnormal scale")
    cases.shape(0.4, 0.8, (0.1, 0.1, 0.1), 3.7, 2, scale=0x80000000, bias=0x80000000, note="negative zero height")

    # Directions with FP16 infinities, NaN, the largest value and subnormals
    d_special = [
        (0x7C00, f16(0.5), 0x7E01, f16(65504.0)),
        (f16(1.0), 0xFC00, f16(-65504.0), 0x0200),
        (f16(-60000.0), f16(60000.0), 0x83FF, f16(-0.25)),
    ]
    ids = [v(0.6 + 0.1 * k, 0.8 + 0.05 * (k == 2), direction=d_special[k]) for k in range(3)]
    cases.triangle(ids, 2, note="FP16 specials")

    # Positions at the limits of FP32
    big = [f32(3.0e38), f32(-3.0e38), f32(1.0e38)]
    ids = [v(0, 0, position=(big[k], f32(0.1 * k), big[(k + 1) % 3], f32(1.0))) for k in range(3)]
    cases.triangle(ids, 2, scale=f32(0.5), bias=f32(0.5), note="position overflow")
    tiny = [f32(1.5e-38), f32(1.2e-38), f32(1.3e-38)]
    ids = [v(0, 0, position=(tiny[k], f32(0.2 * k - 0.6), f32(0.5), f32(1.0 + k))) for k in range(3)]
    cases.triangle(ids, 2, scale=0, bias=0, note="tiny differences")

    # Exact cancellation and signed zeros in the displacement
    ids = [v(0, 0, position=(f32(0.5), 0x80000000, f32(-0.25), f32(1.0)),
             direction=(f16(-1.0), f16(1.0), f16(0.5), 0)),
           v(0, 0, position=(f32(0.75), 0x80000000, f32(0.3), f32(1.0)),
             direction=(f16(-1.5), 0x8000, f16(0.5), 0x8000)),
           v(0, 0, position=(f32(0.5), f32(0.125), f32(-0.25), f32(1.0)),
             direction=(f16(-1.0), f16(1.0), f16(0.5), 0))]
    cases.triangle(ids, 2, scale=0, bias=f32(0.5), note="cancellation")
    ids = [v(0, 0, position=(0x80000000, f32(-0.2), 0x80000000, f32(1.0)), direction=(0, 0x8000, 0x3C00, 0)),
           v(0, 0, position=(0x80000000, f32(0.3), 0x80000000, f32(1.0)), direction=(0x8000, 0, 0xBC00, 0)),
           v(0, 0, position=(f32(0.1), f32(0.3), 0x80000000, f32(1.0)), direction=(0, 0, 0x3C00, 0))]
    cases.triangle(ids, 2, scale=0x80000000, bias=0x80000000, note="signed zeros")
    ids = [v(0, 0, position=(f32(0.1 + 0.3 * k), 0, 0, f32(1.0 + 0.5 * k)),
             direction=(f16(0.5 - 0.25 * k), 0, 0x8000 * (k == 1), f16(0.125))) for k in range(3)]
    cases.triangle(ids, 2, scale=0, bias=f32(-0.5), note="zero y and z under a negative height")

    # Level-4 and level-5 triangles, two of each so that both halves of the
    # boundary store take part, with coordinates of random sign and exponent
    # so that the re-sent positions take many values in every bit
    def wide_position():
        position = [f32(rng.choice((1, -1)) * rng.uniform(1, 2) * 2.0 ** rng.randint(-20, 20)) for _ in range(3)]
        return tuple(position) + (f32(rng.uniform(1, 2) * 2.0 ** rng.randint(-20, 20)),)

    def wide_direction():
        return tuple(f16(rng.choice((1, -1)) * rng.uniform(1, 2) * 2.0 ** rng.randint(-12, 14)) for _ in range(4))

    for micromap in (5, 4, 5, 4):
        ids = [v(0, 0, position=wide_position(), direction=wide_direction()) for _ in range(3)]
        cases.triangle(ids, micromap, expect=(micromap, (micromap,) * 3), note="wide values, M %d" % micromap)

    # Positions and directions that change sign inside the triangle, so that
    # the interpolations cancel to many depths
    crossings = [
        ((-0.3, -0.2, -0.1, 1.0), (0.35, -0.1, 0.2, 1.2), (0.05, 0.4, 0.05, 0.9),
         (1.0, -1.0, 0.5, -0.25), (-1.0, 0.9, -0.6, 0.3), (0.3, 0.2, -0.1, 0.7)),
        ((0.25, -0.3, 0.4, 1.5), (-0.3, 0.2, -0.35, 0.8), (0.1, 0.35, -0.05, 1.1),
         (-0.6, 0.25, 0.9, 0.125), (0.7, -0.3, -0.8, -0.2), (-0.05, 0.6, 0.3, 0.05)),
    ]
    for p0, p1, p2, d0, d1, d2 in crossings:
        ids = [v(0, 0, position=tuple(f32(c) for c in p), direction=tuple(f16(c) for c in d))
               for p, d in ((p0, d0), (p1, d1), (p2, d2))]
        cases.triangle(ids, 5, expect=(5, (5, 5, 5)), note="sign changes inside, M 5")

    # Every entry of the reciprocal seed table, twice. Vertex 0 sits at the
    # screen origin and vertices 1 and 2 one ulp beyond 2^-7 on one axis
    # each, so edges 0 and 2 have d2 just above T and drop to level 0 if 1/w
    # comes out one ulp low. Each w is chosen so that flipping bit 0 of its
    # seed entry, or bit 1 for the second vertex of the entry, gives a lower
    # 1/w after the two Newton steps.
    just_above = f32(2.0 ** -7) + 1
    slots = [(entry, bit) for entry in range(128) for bit in (0, 1)]
    rng.shuffle(slots)
    exponents = [rng.randint(-40, 40) for _ in slots]
    exponents[0] = 124
    exponents[1] = -110
    for n in range(0, len(slots), 2):
        ids = [v(0, 0, position=(0, 0, f32(0.5), f32(rng.uniform(0.5, 3.0))))]
        for axis in (0, 1):
            entry, bit = slots[n + axis]
            coordinates = None
            tries = 0
            while coordinates is None:
                w = (127 + exponents[n + axis]) << 23 | entry << 16 | rng.randrange(1 << 16)
                tries += 1
                if tries > SEED_TRIES or seed_flip_lowers(w, bit):
                    coordinates = seed_position(just_above, w, axis)
            ids.append(v(0, 0, position=(coordinates[0], coordinates[1], f32(0.25), w)))
        cases.triangle(ids, 1, expect=(1, (1, 1, 1)),
                       note="seeds %d bit %d and %d bit %d" % (slots[n] + slots[n + 1]))
    cases.expected_status = 0
    return cases


def target_set(name, seed, target, levels):
    """Two small triangles under a TARGET at a limit: one plain, one with a zero-length edge."""
    cases = CaseSet(name, seed, target, equal_positions=True)
    v = cases.vertex
    plain, degenerate = levels
    cases.shape(-0.5, 0.0, (0.1, 0.1, 0.1), 0.4, 2, expect=(plain, (plain,) * 3), note="plain")
    a = v(0, 0, position=(f32(0.3), f32(0.2), f32(0.1), f32(1.0)))
    b = v(0, 0, position=(f32(0.3), f32(0.2), f32(0.9), f32(1.0)))
    c = v(0, 0, position=(f32(0.6), f32(0.5), f32(0.5), f32(2.0)))
    cases.triangle((a, b, c), 2, expect=degenerate, note="edge 0 of zero length")
    cases.expected_status = 0
    return cases


def target_flushed():
    return target_set("target_flushed", 107, 0x00000001, (2, (2, (0, 2, 2))))


def target_negative():
    return target_set("target_negative", 108, 0xBF800000, (2, (2, (2, 2, 2))))


def target_infinite():
    return target_set("target_infinite", 109, 0x7F800000, (0, (0, (0, 0, 0))))


def target_nan():
    return target_set("target_nan", 110, 0x7FC00000, (0, (0, (0, 0, 0))))


def height_cancellations(remainders):
    """Scale and bias that map one corner height to an exact small remainder.

    The product of the height h / 2^11 and the scale has up to 35 significant
    bits. The bias is minus that product rounded down to 24 bits, so the sum
    is the remainder r alone, in units of the product's last place, and its
    leading bit lies near the foot of the adder's frame.
    """
    found = []
    for remainder in remainders:
        for fraction in range(1, 1 << 16):
            scale = 127 << 23 | fraction * 2654435761 % (1 << 23)
            height = 1025 + 2 * (fraction * 40503 % 511)
            product = height * (1 << 23 | scale & 0x7FFFFF)
            low = product.bit_length() - 24
            if product % (1 << low) != remainder:
                continue
            bias = f32(-(product - remainder) * 2.0 ** -34)
            mapped = model.fma(model.FP32, model.dyadic(height, 11), model.decode(model.FP32, scale),
                               model.decode(model.FP32, bias))
            if mapped == f32(remainder * 2.0 ** -34):
                found.append((scale, bias, height))
                break
        else:
            raise RuntimeError("no scale for a remainder of %d" % remainder)
    return found


def exact():
    """Exact cases of the multiply-adds: rounding ties, close directions, cancelled heights."""
    cases = CaseSet("exact", 111)
    v = cases.vertex

    # Exact rounding ties in the displacement of x and y at two corners
    bias, (d18, p18), (d19, p19) = displacement_ties()
    ids = [v(0, 0, position=(p18, p19, f32(0.5), f32(1.0)), direction=(d18, d19, f16(0.25), f16(0.125))),
           v(0, 0, position=(p19, p18, f32(0.25), f32(1.0)), direction=(d19, d18, f16(-0.5), f16(0.125))),
           v(0, 0, position=(f32(0.3), f32(0.4), f32(0.5), f32(1.0)))]
    cases.triangle(ids, 2, scale=0, bias=bias, note="displacement ties")

    # Directions of vertices 0 and 2 one step of 2^-5 or 2^-6 apart, so that
    # in the second direction multiply-add of a vertex next to edge 0 the
    # addend lies 2^9 or 2^10 above the product, and its leading bit four or
    # five places below the top of the adder's frame
    near = (f16(1.0), f16(-1.0), f16(1.0), f16(0.5))
    apart = (f16(1.0 + 2.0 ** -5), f16(-1.0 - 2.0 ** -5), f16(1.0 + 2.0 ** -5), f16(0.5 + 2.0 ** -6))
    ids = [v(-0.5, -0.4, direction=near), v(0.5, -0.4, direction=near), v(0.0, 0.5, direction=apart)]
    cases.triangle(ids, 5, expect=(5, (5, 5, 5)), note="close directions, M 5")

    # Corner heights whose mapping cancels to a remainder of 10 to 56 units of
    # the product's last place, displaced along x from x = 0 so that the
    # mapped height itself reaches the port
    for scale, bias, height in height_cancellations((10, 20, 28, 40, 56)):
        ids = [v(0, 0, position=(0, f32(0.1 * k), f32(0.5), f32(1.0)),
                 direction=(f16(1.0), 0, 0, 0), height=height) for k in range(3)]
        cases.triangle(ids, 0, caps=(0, 0, 0), expect=(0, (0, 0, 0)), scale=scale, bias=bias,
                       note="mapped height cancels")

    # At level 3 the vertices (i, 1) take x = fma(1/8, E2, fma(i/8, E1, 1))
    # with E1 = 0. E2 = (2^m + 1) * 2^-21 makes the sum 1 + 2^(m-24) + 2^-24,
    # an exact tie with an even last place, so a single stray addend bit below
    # the round bit rounds x up. The product lies 22 - m places below the
    # addend, which sweeps the alignment shift. Zero scale and bias leave x
    # undisplaced.
    for m in (None, 2, 4, 6, 8, 10, 12):
        step = 2.0 ** -24 if m is None else (2 ** m + 1) * 2.0 ** -21
        ids = [v(0, 0, position=(f32(1.0), 0, f32(0.5), f32(1.0)), direction=(f16(0.5), 0, 0, 0)),
               v(0, 0, position=(f32(1.0), f32(0.6), f32(0.5), f32(1.0)), direction=(f16(0.5), 0, 0, 0)),
               v(0, 0, position=(f32(1.0 + step * (8 if m is None else 1)), f32(0.1), f32(0.5), f32(1.0)),
                 direction=(f16(0.5), 0, 0, 0))]
        cases.triangle(ids, 3, expect=(3, (3, 3, 3)), scale=0, bias=0, note="interpolation tie")
    cases.expected_status = 0
    return cases


SETS = [workload, mixed, stitch, errors, alt, special, target_flushed, target_negative, target_infinite,
        target_nan, exact, levels]


def corner_rounding_note(cases):
    first = cases.vertices[0].position[0]
    second = cases.vertices[1].position[0]
    naive = model.fma_bits(model.FP32, f32(1.0), model.subtract(model.FP32, second, first), first)
    return first, second, naive


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the case sets of tests/cases from the reference model.")
    parser.add_argument("--out", default=CASES, help="output directory (default: tests/cases)")
    parser.add_argument("sets", nargs="*", help="sets to write (default: all)")
    args = parser.parse_args(argv)

    os.makedirs(args.out, exist_ok=True)
    failed = False
    for make in SETS:
        if args.sets and make.__name__ not in args.sets:
            continue
        cases = make()
        print("%s: building %d base triangles" % (cases.name, len(cases.triangles)))
        cases.build()
        problems = cases.check()
        for row in cases.summary():
            print(row)
        if cases.name == "mixed":
            first, second, naive = corner_rounding_note(cases)
            print("%s: x %08x + (%08x - %08x) = %08x, against %08x (%r against %r)"
                  % (cases.name, first, second, first, naive, second, value32(naive), value32(second)))
            if naive == second:
                problems.append("the corner-rounding pair rounds back to its end point")
        if cases.name == "alt":
            default_levels = [model.Tessellation(cases.bt_beats[3 * n:3 * n + 3], cases.blocks[n]).level
                              for n in range(len(cases.triangles))]
            alt_levels = [result.level for result in cases.results]
            print("%s: levels %s, with the default target %s" % (cases.name, alt_levels, default_levels))
            if alt_levels == default_levels:
                problems.append("the alternative target gives the default levels")
        if cases.name == "levels":
            short = [index for index, result in enumerate(cases.results) if result.raw_levels != [5, 5, 5]]
            print("%s: %d base triangles with a raw level below 5" % (cases.name, len(short)))
            if short:
                problems.append("raw level below 5 in base triangles %s" % short)
        for problem in problems:
            print("%s: %s" % (cases.name, problem))
        if problems:
            failed = True
            print("%s: FAIL, files not written" % cases.name)
            continue
        config = cases.write(args.out)
        print("%s: %d base triangles, %d block beats, %d micro-triangles, status %d, %d shared vertices"
              % (cases.name, config[1], config[2], config[3], config[4], config[5]))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
