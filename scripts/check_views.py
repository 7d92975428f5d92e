#!/usr/bin/env python3
"""Hand-off views check"""

import argparse
import concurrent.futures
import fnmatch
import hashlib
import json
import os
import re
import subprocess
import sys
import time
import tomllib
from pathlib import Path

VIEWS = ["dmt.gds", "dmt.lef", "dmt.v", "dmt_SS.lib", "dmt_FF.lib", "dmt_SS.spef", "dmt_FF.spef",
         "dmt_func.sdc", "dmt_shift.sdc"]
PARTS = ["lef", "gds", "liberty", "sdc"]
CORNERS = ["SS", "FF"]
MODES = ["func", "shift"]
SCRIPT = Path(__file__).with_suffix(".tcl")

# die outline, frozen with the core at RTL freeze
DIE_UM = (207.792, 131.76)
GRID_UM = 0.001

# pin plan: the edge of each port group and the layers of each edge
PIN_GROUPS = [
    ("west", ["clk", "rst_n", "cb_*", "bt_*"]),
    ("east", ["tri1_*", "tri0_*", "vtx1_*", "vtx0_*"]),
    ("south", ["ring_*", "scan_*"]),
]
EDGE_LAYERS = {"west": {"M4", "M6"}, "east": {"M4", "M6"}, "south": {"M5", "M7"}}
SUPPLY_LAYER = "M9"
BLOCKED_LAYERS = [f"M{number}" for number in range(1, 10)]

# clk enters at the southwest corner, the end of the west edge nearest the cluster spine
CLOCK_PORT = "clk"
CLOCK_BAND = 0.05

# interfaces by port name, in the order of the tables
INTERFACES = [
    ("credits", "*_credit"),
    ("bt_", "bt_*"),
    ("cb_", "cb_*"),
    ("vtx", "vtx*"),
    ("tri", "tri*"),
    ("ring_", "ring_*"),
    ("scan", "scan_*"),
    ("resets", "*rst_n"),
]
DETAIL_PORTS = ["bt_valid", "bt_ready", "cb_valid", "cb_ready", "vtx0_valid", "tri0_valid", "vtx0_credit",
                "ring_in_valid", "ring_out_valid"]

# The block and the constraints are timed in the timer that VIEWS_TIMER names, not in sta: sta
# passes no clock through a clock gate whose test enable is held at 1, so in shift it leaves every
# register behind a gate untimed (the lockup latch path into u_ring.copy, 106.6 ps off sign-off),
# and it drops the gate's enable checks (cb_valid's hold 4.5 ps short of the model and sign-off).
# The models are still loaded in sta.
MODEL_TOLERANCE_PS = 3.0
SIGNOFF_TOLERANCE_PS = 2.0
INSERTION_LIMIT_PS = 350.0
SRAM_MASTERS = ["fakeram7_128x64", "fakeram_256x128"]

SDC_COMMANDS = {"current_design", "create_clock", "create_generated_clock", "set_clock_uncertainty",
                "set_propagated_clock", "set_clock_latency", "set_clock_transition", "set_clock_groups",
                "set_input_delay", "set_output_delay", "set_max_delay", "set_min_delay", "set_false_path",
                "set_multicycle_path", "set_case_analysis", "set_timing_derate", "set_driving_cell",
                "set_load", "set_input_transition", "set_max_transition", "set_max_capacitance",
                "set_max_fanout", "set_disable_timing", "set_units"}


class Report:
    def __init__(self):
        self.failures = []

    def say(self, part, text):
        print(f"views: {part}: {text}", flush=True)

    def fail(self, part, text):
        self.failures.append(f"{part}: {text}")
        print(f"views: FAIL {part}: {text}", flush=True)


def statements(path):
    text = Path(path).read_text().replace("\\\n", " ")
    for line in text.splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            yield line


def session(tool, part, environment, log):
    command = {"openroad": [os.environ.get("OPENROAD", "openroad"), "-exit", "-no_init", "-no_splash"],
               "sta": [os.environ.get("STA", "sta"), "-no_init", "-no_splash", "-exit"],
               "timer": os.environ.get("VIEWS_TIMER", "").split()}[tool]
    if not command:
        raise SystemExit(f"views: FAIL no command for the {tool} session (VIEWS_TIMER)")
    started = time.time()
    with open(log, "w") as stream:
        status = subprocess.run(command + [str(SCRIPT)], env={**os.environ, **environment, "VIEWS_PART": part},
                                stdout=stream, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL).returncode
    lines = Path(log).read_text().splitlines()
    return status, lines, time.time() - started


def session_failed(report, part, name, result, log):
    status, lines, _ = result
    failed = [line for line in lines if line.startswith("views: FAIL")]
    errors = [line for line in lines if re.match(r"(\[ERROR|Error)", line)]
    if status != 0 or failed or errors:
        reason = (failed or errors or [f"exit {status}"])[0]
        report.fail(part, f"{name} did not read back ({reason}), see {log}")
        return True
    return False


def unfound(lines):
    return [line for line in lines if re.search(r"WARNING.*(not found|does nothing|no .* matched)", line, re.I)]


def layer_names():
    names = {}
    platform = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/KLayout"
    for name, source in re.findall(r"<name>([^<]*)</name>.*?<source>(\d+/\d+)@", (platform / "asap7.lyp").read_text(), re.S):
        words = name.split()
        names[source] = " ".join(words[3:]) if len(words) > 3 else name
    for name, source in re.findall(r"'([\w.]+) : (\d+/\d+)'", (platform / "asap7.lyt").read_text()):
        names.setdefault(source, f"{name} drawing")
    return names


def netlist_ports(path):
    ports = []
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(\w+)\s*;", line)
        if match:
            ports.append((match.group(1), match.group(2) or "", match.group(5),
                          int(match.group(3) or 0), int(match.group(4) or 0), bool(match.group(2))))
        elif re.match(r"\s*wire\b", line):
            break
    return ports


def bits(ports):
    names = set()
    for _, _, name, high, low, bus in ports:
        if bus:
            names.update(f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1))
        else:
            names.add(name)
    return names


def interface(port):
    for name, pattern in INTERFACES:
        if fnmatch.fnmatchcase(port, pattern):
            return name
    return "other"


def same(value, target):
    return abs(value - target) <= GRID_UM / 2


# abstract
def check_lef(report, views, work, netlist):
    part = "lef"
    result = session("openroad", part, {"VIEWS_DIR": str(views)}, work / "lef.log")
    if session_failed(report, part, "dmt.lef", result, work / "lef.log"):
        return None
    lines = result[1]
    macro = [line.split() for line in lines if line.startswith("lef-macro ")]
    if len(macro) != 1:
        report.fail(part, "the session printed no macro")
        return None
    _, name, kind, width, height = macro[0]
    width, height = float(width), float(height)
    report.say(part, f"macro {name}, class {kind}, {width:g} x {height:g} um")
    if kind != "BLOCK":
        report.fail(part, f"class {kind}, not BLOCK")
    if not (same(width, DIE_UM[0]) and same(height, DIE_UM[1])):
        report.fail(part, f"size {width:g} x {height:g} um is not the die, {DIE_UM[0]:g} x {DIE_UM[1]:g} um")

    pins = {}
    for line in lines:
        if line.startswith("lef-pin "):
            _, pin, direction, use, layer, *box = line.split()
            entry = pins.setdefault(pin, {"direction": direction, "use": use, "shapes": []})
            entry["shapes"].append((layer, *map(float, box)))
    obstructions = {}
    for line in lines:
        if line.startswith("lef-obstruction "):
            _, layer, *box = line.split()
            obstructions.setdefault(layer, []).append(tuple(map(float, box)))

    # signal pins: every port once, on its planned edge and layers
    signals = {pin: entry for pin, entry in pins.items() if entry["use"] not in ("POWER", "GROUND")}
    ports = bits(netlist)
    for missing in sorted(ports - set(signals))[:5]:
        report.fail(part, f"netlist port {missing} has no pin")
    for extra in sorted(set(signals) - ports)[:5]:
        report.fail(part, f"pin {extra} is no port of the netlist")
    counts = {}
    west = {}
    for pin, entry in sorted(signals.items()):
        planned = [edge for edge, patterns in PIN_GROUPS if any(fnmatch.fnmatchcase(pin, p) for p in patterns)]
        if len(planned) != 1:
            report.fail(part, f"pin {pin} has no edge in the pin plan")
            continue
        edge = planned[0]
        for layer, x0, y0, x1, y1 in entry["shapes"]:
            touched = [side for side, on in (("west", same(x0, 0)), ("east", same(x1, width)),
                                              ("south", same(y0, 0)), ("north", same(y1, height))) if on]
            if touched != [edge]:
                report.fail(part, f"pin {pin} at ({x0:g}, {y0:g}) lies on {touched or 'no edge'}, planned {edge}")
            if layer not in EDGE_LAYERS[edge]:
                report.fail(part, f"pin {pin} on {layer}, the {edge} edge takes {sorted(EDGE_LAYERS[edge])}")
            side = touched[0] if len(touched) == 1 else "no"
            counts[(side, layer)] = counts.get((side, layer), 0) + 1
            if edge == "west":
                west[pin] = (y0 + y1) / 2
    for (edge, layer), count in sorted(counts.items()):
        report.say(part, f"{count} pins on the {edge} edge on {layer}")
    if CLOCK_PORT in west:
        lowest = min(west, key=west.get)
        clock_y = west[CLOCK_PORT]
        report.say(part, f"{CLOCK_PORT} at y = {clock_y:g} um, the lowest west pin is {lowest}")
        if lowest != CLOCK_PORT or clock_y > CLOCK_BAND * height:
            report.fail(part, f"{CLOCK_PORT} is not at the southern end of the west edge (y = {clock_y:g} um)")

    # supply pins: vertical straps on the top layer, the two nets alternating
    straps = []
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        entry = pins.get(net)
        if not entry or entry["use"] != use:
            report.fail(part, f"no {use} pin {net}")
            continue
        for layer, x0, y0, x1, y1 in entry["shapes"]:
            if layer != SUPPLY_LAYER or (y1 - y0) < 10 * (x1 - x0):
                report.fail(part, f"{net} shape ({x0:g}, {y0:g}, {x1:g}, {y1:g}) on {layer} is no vertical {SUPPLY_LAYER} strap")
            straps.append((x0, net, (x0, y0, x1, y1)))
    order = [net for _, net, _ in sorted(straps)]
    if any(first == second for first, second in zip(order, order[1:])):
        report.fail(part, "VDD and VSS straps do not alternate")
    if straps:
        widths = sorted({round(box[2] - box[0], 3) for _, _, box in straps})
        pitches = sorted({round(second[0] - first[0], 3) for first, second in zip(sorted(straps), sorted(straps)[2:])})
        report.say(part, f"{order.count('VDD')} VDD and {order.count('VSS')} VSS straps on {SUPPLY_LAYER}, "
                         f"{widths} um wide, {pitches} um apart on one net, "
                         f"y {min(s[2][1] for s in straps):g} to {max(s[2][3] for s in straps):g} um")

    # obstructions by layer
    for layer in sorted(obstructions, key=lambda name: (not name.startswith("M"), name)):
        area = sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in obstructions[layer])
        report.say(part, f"obstruction on {layer}: {len(obstructions[layer])} shapes, "
                         f"{100 * area / (width * height):.1f}% of the die")
    for layer in BLOCKED_LAYERS:
        if layer not in obstructions:
            report.fail(part, f"no obstruction on {layer}")
    return pins


# layout
def check_gds(report, views, pins, netlist_text, power_config):
    part = "gds"
    try:
        import klayout.db as db
    except ImportError as error:
        report.fail(part, f"cannot load KLayout's Python module ({error}); run with $PYTHON_EXE")
        return
    layout = db.Layout()
    try:
        layout.read(str(views / "dmt.gds"))
    except RuntimeError as error:
        report.fail(part, f"dmt.gds does not read back: {error}")
        return
    tops = [cell.name for cell in layout.top_cells()]
    report.say(part, f"top cells {tops}, {layout.cells()} cells, database unit {layout.dbu} um")
    if tops != ["dmt"]:
        report.fail(part, f"top cells are {tops}, not ['dmt']")
        return
    top = layout.top_cell()
    box = top.dbbox()
    report.say(part, f"extent ({box.left:g}, {box.bottom:g}) to ({box.right:g}, {box.top:g}) um")
    if not (same(box.left, 0) and same(box.bottom, 0) and same(box.right, DIE_UM[0]) and same(box.top, DIE_UM[1])):
        report.fail(part, f"extent is not the die, {DIE_UM[0]:g} x {DIE_UM[1]:g} um")

    # layers used anywhere in the hierarchy
    names = layer_names()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        count = sum(cell.shapes(index).size() for cell in layout.each_cell())
        if count == 0:
            continue
        key = f"{info.layer}/{info.datatype}"
        report.say(part, f"layer {key:7s} {names.get(key, 'not in the kit'):16s} {count:9d} shapes")
        if key not in names:
            report.fail(part, f"layer {key} is not a layer of the kit")

    # empty cells: only the SRAMs, whose layout the kit lacks
    used = {}
    for instance in top.each_inst():
        used[instance.cell.name] = used.get(instance.cell.name, 0) + 1
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or not cell.bbox().empty():
            continue
        if cell.name in SRAM_MASTERS:
            expected = len(re.findall(rf"^\s*{cell.name}\s", netlist_text, re.M))
            report.say(part, f"{cell.name} is an empty cell, placed {used.get(cell.name, 0)} times "
                             f"({expected} in the netlist)")
            if used.get(cell.name, 0) != expected:
                report.fail(part, f"{cell.name} placed {used.get(cell.name, 0)} times, the netlist has {expected}")
        else:
            report.fail(part, f"cell {cell.name} is empty")

    # pin labels and supply straps against the abstract
    if pins is None:
        report.fail(part, "no abstract to compare the pins with")
        return
    labels = {}
    metal = db.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        name = names.get(f"{info.layer}/{info.datatype}", "unnamed")
        for shape in top.shapes(index).each(db.Shapes.STexts):
            labels.setdefault(shape.text_string, set()).add(name.split()[0])
        if name == f"{SUPPLY_LAYER} drawing":
            metal = db.Region(top.begin_shapes_rec(index))
    unlabelled = [pin for pin, entry in pins.items()
                  if any(shape[0] not in labels.get(pin, set()) for shape in entry["shapes"])]
    report.say(part, f"{len(pins) - len(unlabelled)} of {len(pins)} abstract pins labelled on their layer")
    for pin in unlabelled[:5]:
        report.fail(part, f"pin {pin} has no label on its layer")
    supply = db.Region()
    for net in ("VDD", "VSS"):
        for _, x0, y0, x1, y1 in pins.get(net, {"shapes": []})["shapes"]:
            supply.insert(db.Box(*(round(value / layout.dbu) for value in (x0, y0, x1, y1))))
    uncovered = supply.interacting(supply - metal).count()
    if uncovered:
        report.fail(part, f"{uncovered} supply pin shapes are not covered by {SUPPLY_LAYER} metal")
    else:
        report.say(part, f"every supply pin shape lies on {SUPPLY_LAYER} metal")

    # feed points of the drop analysis on the supply pins
    sources = tomllib.loads(Path(power_config).read_text()).get("power", {}).get("sources", {})
    for net in ("VDD", "VSS"):
        points = sources.get(net, [])
        missed = [point for point in points
                  if not any(layer == point[0] and x0 <= point[1] <= x1 and y0 <= point[2] <= y1
                             for layer, x0, y0, x1, y1 in pins.get(net, {"shapes": []})["shapes"])]
        report.say(part, f"{len(points) - len(missed)} of {len(points)} {net} feed points of {power_config} on {net} pins")
        if not points:
            report.fail(part, f"{power_config} gives no {net} feed points")
        elif missed:
            report.fail(part, f"{len(missed)} {net} feed points miss the {net} pins")


# Liberty models against the block's own timing
def liberty_statement(text, pin, timing_type):
    start = text.find(f'pin("{pin}")')
    end = text.find("pin(", start + 1)
    block = text[start:end]
    match = re.search(rf"timing_type : {timing_type};.*?values\(\"([-\d.]+)", block, re.S)
    return float(match.group(1)) if match else None


def write_conditions(views, work, netlist):
    clocks = {}
    kept = {"flat": [], "model": []}
    for line in statements(views / "dmt_func.sdc"):
        command = line.split()[0]
        if command in ("create_clock", "set_propagated_clock", "set_load", "set_case_analysis"):
            kept["flat"].append(line)
            kept["model"].append(line)
        elif command == "set_timing_derate":
            kept["flat"].append(line)
            # The model holds the derates in its setup and hold tables but not in its output arcs, so
            # it is timed with the block's cell and net derates, as the cluster must time it.
            if "get_lib_cells" not in line:
                kept["model"].append(line)
        elif command in ("set_input_delay", "set_output_delay"):
            clock = re.search(r"-clock \[get_clocks \{?([\w]+)\}?\]", line)
            port = re.search(r"\[get_ports (?:\{([^}]+)\}|(\S+?))\]\s*$", line)
            if clock and port:
                clocks[port.group(1) or port.group(2)] = (command, clock.group(1))
    for name, lines in kept.items():
        delays = [f"{command} 0 -clock {clock} [get_ports {{{port}}}]" for port, (command, clock) in sorted(clocks.items())]
        (work / f"conditions_{name}.sdc").write_text("\n".join(lines + delays) + "\n")
    declarations = [f" {direction} {width} {name};".replace("  ", " ") for direction, width, name, *_ in netlist]
    connections = ",\n".join(f"  .{name}({name})" for _, _, name, *_ in netlist)
    (work / "model_top.v").write_text(
        "module dmt_model_top (" + ", ".join(name for _, _, name, *_ in netlist) + ");\n"
        + "\n".join(declarations) + "\n dmt u_dmt (\n" + connections + ");\nendmodule\n")
    return clocks


def port_figures(lines):
    figures = {}
    for line in lines:
        if line.startswith("port "):
            _, name, direction, setup, hold = line.split()
            figures[name] = (direction, float(setup), float(hold))
    return figures


def constraint(direction, slacks, period):
    setup, hold = slacks
    if abs(setup) > 1e20 and abs(hold) > 1e20:
        return None
    if direction == "input":
        return (period - setup, -hold)
    return (period - setup, hold)


def check_liberty(report, views, work, netlist, jobs):
    part = "liberty"
    clocks = write_conditions(views, work, netlist)
    periods = {}
    held = set()
    for line in statements(views / "dmt_func.sdc"):
        match = re.match(r"create_clock -name (\w+) -period ([\d.]+)", line)
        if match:
            periods[match.group(1)] = float(match.group(2))
        match = re.match(r"set_case_analysis \S+ \[get_ports \{?([^}\]]+)\}?\]", line)
        if match:
            held.update(match.group(1).split())
    tasks = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        for corner in CORNERS:
            environment = {"VIEWS_DIR": str(views), "VIEWS_WORK": str(work), "VIEWS_CORNER": corner,
                           "VIEWS_PATH_PORTS": ",".join(DETAIL_PORTS)}
            for kind, tool in (("model", "sta"), ("flat", "timer")):
                tasks[(kind, corner)] = pool.submit(session, tool, kind, environment, work / f"{kind}_{corner}.log")
    worst_difference = 0.0
    for corner in CORNERS:
        model = tasks[("model", corner)].result()
        flat = tasks[("flat", corner)].result()
        report.say(part, f"{corner}: model session {model[2]:.0f} s, flat session {flat[2]:.0f} s")
        if session_failed(report, part, f"dmt_{corner}.lib", model, work / f"model_{corner}.log"):
            continue
        if session_failed(report, part, f"dmt.v with dmt_{corner}.spef", flat, work / f"flat_{corner}.log"):
            continue
        for warning in unfound(model[1] + flat[1])[:3]:
            report.fail(part, f"{corner}: {warning}")

        # statements of the model
        text = (views / f"dmt_{corner}.lib").read_text()
        area = next(float(line.split()[1]) for line in model[1] if line.startswith("model-area "))
        flat_area = next(float(line.split()[1]) for line in flat[1] if line.startswith("flat-area "))
        report.say(part, f"{corner}: area {area:.1f} um2 in the model, {flat_area:.1f} um2 of cells and SRAMs in the netlist, "
                         f"footprint {DIE_UM[0] * DIE_UM[1]:.1f} um2")
        if abs(area - flat_area) > 0.001 * flat_area:
            report.fail(part, f"{corner}: model area {area:.1f} um2 is not the netlist's {flat_area:.1f} um2")
        bare, loaded = (int(word) for word in next(line.split()[1:] for line in flat[1] if line.startswith("spef-unannotated ")))
        report.say(part, f"{corner}: dmt_{corner}.spef leaves {bare} drivers without parasitics, {loaded} of them with loads")
        if loaded:
            report.fail(part, f"{corner}: dmt_{corner}.spef leaves {loaded} loaded nets without parasitics")
        for clock in ("clk", "ring_clk"):
            low = liberty_statement(text, clock, "min_clock_tree_path")
            high = liberty_statement(text, clock, "max_clock_tree_path")
            period = liberty_statement(text, clock, "minimum_period")
            latency = next((line.split()[2:] for line in flat[1] if line.startswith(f"latency {clock} ")), None)
            mean = next((line.split()[2:] for line in flat[1] if line.startswith(f"mean-latency {clock} ")), None)
            if latency is None or mean is None:
                report.fail(part, f"{corner}: the block's session gave no latency of {clock}")
                continue
            report.say(part, f"{corner}: {clock} mean arrival at the block's {mean[1]} registers {float(mean[0]):.1f} ps "
                             f"with the derates, which the port budgets count from")
            if low is None or high is None:
                report.fail(part, f"{corner}: the model states no insertion delay for {clock}")
                continue
            report.say(part, f"{corner}: {clock} insertion delay {low:.1f} to {high:.1f} ps in the model (rise, 0 ps slew), "
                             f"{float(latency[0]):.1f} to {float(latency[1]):.1f} ps at the block's {latency[2]} sinks "
                             f"without derates; minimum period {period:.1f} ps")
            if abs(high - float(latency[1])) > MODEL_TOLERANCE_PS:
                report.fail(part, f"{corner}: {clock} insertion delay {high:.1f} ps in the model, {float(latency[1]):.1f} ps in the block")
            if clock == CLOCK_PORT and corner == "SS" and high > INSERTION_LIMIT_PS:
                report.fail(part, f"SS: {clock} insertion delay {high:.1f} ps is above {INSERTION_LIMIT_PS:g} ps")
            if period is None or period > periods[clock]:
                report.fail(part, f"{corner}: {clock} minimum period {period} ps is above {periods[clock]:g} ps")

        # every port, the model's constraint or output delay against the block's
        model_ports = port_figures(model[1])
        flat_ports = port_figures(flat[1])
        worst = {}
        skipped = []
        for port, (direction, *slacks) in sorted(flat_ports.items()):
            if port not in model_ports:
                report.fail(part, f"{corner}: port {port} is not in the model")
                continue
            if port not in clocks or port in held:
                skipped.append(port)
                continue
            clock = clocks.get(port, (None, "clk"))[1]
            block = constraint(direction, slacks, periods.get(clock, 0))
            modelled = constraint(direction, model_ports[port][1:], periods.get(clock, 0))
            if block is None and modelled is None:
                continue
            if block is None or modelled is None:
                report.fail(part, f"{corner}: port {port} is timed only in the {'model' if block is None else 'block'}")
                continue
            difference = max(abs(block[0] - modelled[0]), abs(block[1] - modelled[1]))
            group = interface(port)
            if difference >= worst.get(group, (-1,))[0]:
                worst[group] = (difference, port)
            worst_difference = max(worst_difference, difference)
            if difference > MODEL_TOLERANCE_PS:
                report.fail(part, f"{corner}: port {port} differs by {difference:.1f} ps between model and block")
            if port in DETAIL_PORTS:
                kind = ("setup", "hold") if direction == "input" else ("output max", "output min")
                report.say(part, f"{corner}: {port:15s} {kind[0]:10s} model {modelled[0]:7.1f} block {block[0]:7.1f} ps, "
                                 f"{kind[1]:10s} model {modelled[1]:7.1f} block {block[1]:7.1f} ps")
        report.say(part, f"{corner}: not compared, without a port delay or held by case analysis: {', '.join(skipped)}")
        for group, (difference, port) in worst.items():
            report.say(part, f"{corner}: interface {group:7s} largest difference {difference:.2f} ps at {port}")

        # SRAMs on the paths compared in detail
        current = None
        for line in flat[1]:
            if line.startswith("path-port "):
                current = line.split()[1]
            elif line.startswith("path ") and current:
                words = line.split()
                if words[-1] != "none":
                    report.say(part, f"{corner}: {current} {words[1]} path passes SRAM {words[-1]}: an estimate")
        if not any(line.startswith("path ") and line.split()[-1] != "none" for line in flat[1]):
            report.say(part, f"{corner}: no path of the ports compared in detail passes an SRAM")
    report.say(part, f"largest difference between model and block over all ports {worst_difference:.2f} ps "
                     f"(tolerance {MODEL_TOLERANCE_PS:g} ps)")


# constraints, stand-alone and read back
def check_sdc(report, views, work, jobs, figures):
    part = "sdc"
    for mode in MODES:
        path = views / f"dmt_{mode}.sdc"
        commands = {}
        for line in statements(path):
            command = line.split()[0]
            commands[command] = commands.get(command, 0) + 1
            if command not in SDC_COMMANDS:
                report.fail(part, f"dmt_{mode}.sdc: '{line[:60]}' is not a constraint of the views")
        report.say(part, f"dmt_{mode}.sdc: " + ", ".join(f"{count} {command}" for command, count in sorted(commands.items())))
    tasks = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        for mode in MODES:
            for corner in CORNERS:
                pins = sorted(set(re.findall(r"-reference_pin \[get_pins \{([^}]*)\}\]", (views / f"dmt_{mode}.sdc").read_text())))
                environment = {"VIEWS_DIR": str(views), "VIEWS_WORK": str(work), "VIEWS_CORNER": corner, "VIEWS_MODE": mode,
                               "VIEWS_REFERENCE_PINS": ",".join(pins)}
                tasks[(mode, corner)] = pool.submit(session, "timer", "sdc", environment, work / f"sdc_{mode}_{corner}.log")
    for (mode, corner), task in tasks.items():
        log = work / f"sdc_{mode}_{corner}.log"
        result = task.result()
        if session_failed(report, part, f"dmt_{mode}.sdc at {corner}", result, log):
            continue
        for warning in unfound(result[1])[:3]:
            report.fail(part, f"dmt_{mode}.sdc at {corner}: {warning}")
        values = {}
        offset = 0.0
        for line in result[1]:
            words = line.split()
            if words and words[0] in ("setup", "hold"):
                values[words[0]] = float(words[1])
            if words[:1] == ["reference"] and len(words) == 4:
                offset = max(offset, abs(float(words[2]) - float(words[3])))
                report.say(part, f"{mode} {corner}: reference {words[1]} arrives {float(words[2]) - float(words[3]):+.1f} ps "
                                 f"from the mean arrival")
            if words[:1] == ["path"] and len(words) > 2 and words[-1] != "none":
                report.say(part, f"{mode} {corner}: worst {words[1]} path passes SRAM {words[-1]}: an estimate")

        # The file fixes the reference register that sign-off picks again at each corner, nearest the
        # mean arrival, so port paths may move by the reference's distance from that mean.
        tolerance = SIGNOFF_TOLERANCE_PS + offset
        for check in ("setup", "hold"):
            value = values.get(check)
            if value is None:
                report.fail(part, f"dmt_{mode}.sdc at {corner}: no {check} slack")
                continue
            reference = figures.get((check, mode, corner))
            if reference is None:
                report.fail(part, f"no sign-off {check} slack for {mode} at {corner}")
                continue
            report.say(part, f"{mode:5s} {corner}: {check:5s} slack {value:7.1f} ps, sign-off {reference:7.1f} ps, "
                             f"tolerance {tolerance:.1f} ps ({result[2]:.0f} s)")
            if abs(value - reference) > tolerance:
                report.fail(part, f"{mode} {corner}: {check} slack {value:.1f} ps is {value - reference:+.1f} ps from sign-off")


def signoff_figures(path, layout):
    report = json.loads(Path(path).read_text())
    if layout:
        digest = hashlib.sha256(Path(layout).read_bytes()).hexdigest()
        if report.get("inputs", {}).get(layout) != digest:
            return None
    figures = {}
    for name, value in report.get("figures", {}).items():
        match = re.fullmatch(r"(setup|hold)_slack_(\w+)_(SS|FF)_ns", name)
        if match and isinstance(value, (int, float)):
            figures[(match.group(1), match.group(2), match.group(3))] = 1000.0 * value
    return figures


def main():
    parser = argparse.ArgumentParser(description="Read the hand-off views back and hold them to the plan.")
    parser.add_argument("views", type=Path, help="folder of the nine views")
    parser.add_argument("--only", default=",".join(PARTS), help=f"parts to check, of {','.join(PARTS)}")
    parser.add_argument("--signoff", help="report.json of a sign-off run with the slack check")
    parser.add_argument("--layout", help="layout the sign-off report must have read, as named in it")
    parser.add_argument("--power", default="signoff/dmt_common.toml", help="sign-off settings with the feed points")
    parser.add_argument("--work", type=Path, help="folder for logs, default VIEWS/check")
    parser.add_argument("--jobs", type=int, default=2)
    arguments = parser.parse_args()
    views = arguments.views.resolve()
    work = (arguments.work or views / "check").resolve()
    work.mkdir(parents=True, exist_ok=True)
    parts = arguments.only.split(",")
    report = Report()
    started = time.time()

    # every view present, not empty
    print(f"views: checking {', '.join(parts)} of {views}", flush=True)
    missing = [view for view in VIEWS if not (views / view).is_file() or (views / view).stat().st_size == 0]
    for view in missing:
        report.fail("files", f"{view} is missing or empty")
    netlist = netlist_ports(views / "dmt.v") if "dmt.v" not in missing else []
    if "dmt.v" not in missing and not netlist:
        report.fail("files", "dmt.v declares no port")

    pins = None
    if "lef" in parts and "dmt.lef" not in missing:
        pins = check_lef(report, views, work, netlist)
    if "gds" in parts and "dmt.gds" not in missing:
        check_gds(report, views, pins, (views / "dmt.v").read_text() if netlist else "", arguments.power)
    if "liberty" in parts and not missing:
        check_liberty(report, views, work, netlist, arguments.jobs)
    if "sdc" in parts and not missing:
        figures = {}
        if not arguments.signoff or not Path(arguments.signoff).is_file():
            report.fail("sdc", f"no sign-off report to compare with ({arguments.signoff})")
        else:
            figures = signoff_figures(arguments.signoff, arguments.layout)
            if figures is None:
                report.fail("sdc", f"{arguments.signoff} was made on another layout than {arguments.layout}")
                figures = {}
            report.say("sdc", f"sign-off figures from {arguments.signoff}: {len(figures)} slacks by mode and corner")
        check_sdc(report, views, work, arguments.jobs, figures)

    elapsed = time.time() - started
    if report.failures:
        print(f"views: FAIL {len(report.failures)} findings in {', '.join(parts)} ({elapsed:.0f} s)")
        return 1
    print(f"views: PASS {', '.join(parts)} of {len(VIEWS)} views ({elapsed:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
