#!/usr/bin/env python3
"""SLVT share check"""

import argparse
import re
import sys

LIMIT_PERCENT = 28.0
VT_SUFFIX = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")
VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
PHYSICAL_ONLY = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAP)")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign",
            "supply0", "supply1", "tri", "parameter", "localparam"}


class CheckError(Exception):
    pass


def def_masters(path):
    masters = []
    declared = None
    inside = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS "):
                declared = int(line.split()[1])
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                inside = False
                continue
            if inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    masters.append(match.group(2))
    if declared is None:
        raise CheckError(f"{path} has no COMPONENTS section")
    if declared != len(masters):
        raise CheckError(f"{path} declares {declared} components, {len(masters)} were read")
    return masters


def verilog_masters(path):
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = re.findall(r"\bmodule\s+\\?(\S+?)[\s(;]", text)
    if len(modules) != 1:
        raise CheckError(f"{path} holds {len(modules)} modules; a flat netlist is needed")
    masters = []
    for statement in text.split(";"):
        words = statement.split()
        if not words or words[0] in KEYWORDS:
            continue
        if words[0] == "module" or words[0].startswith("endmodule"):
            continue
        match = re.match(r"\s*\\?(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement)
        if not match:
            raise CheckError(f"cannot read the statement '{' '.join(words)[:60]}'")
        masters.append(match.group(1))
    return masters


def main():
    parser = argparse.ArgumentParser(description="Hold the SLVT share of a netlist or DEF to its limit.")
    parser.add_argument("design", help="a flat Verilog netlist (.v) or a DEF (.def)")
    parser.add_argument("--limit", type=float, default=LIMIT_PERCENT, help="percent of cells")
    arguments = parser.parse_args()

    print(f"slvt: reading {arguments.design}", flush=True)
    try:
        if arguments.design.endswith(".def"):
            masters = def_masters(arguments.design)
        elif arguments.design.endswith(".v"):
            masters = verilog_masters(arguments.design)
        else:
            raise CheckError("give a .v or a .def file")
    except (OSError, CheckError) as error:
        print(f"slvt: FAIL {error}")
        return 1

    counts = {name: 0 for name in VT_NAMES.values()}
    physical = 0
    others = {}
    for master in masters:
        if PHYSICAL_ONLY.match(master):
            physical += 1
            continue
        match = VT_SUFFIX.search(master)
        if match:
            counts[VT_NAMES[match.group(1)]] += 1
        else:
            others[master] = others.get(master, 0) + 1
    cells = sum(counts.values())
    print(f"slvt: {len(masters)} instances, {physical} fill, tap and decap left out", flush=True)
    if others:
        listed = ", ".join(f"{count} {name}" for name, count in sorted(others.items()))
        print(f"slvt: left out, no threshold voltage: {listed}")
    if cells == 0:
        print("slvt: FAIL no standard cells found")
        return 1
    for name, count in counts.items():
        print(f"slvt: {name:5s} {count:7d} {100.0 * count / cells:6.2f}%")
    share = 100.0 * counts["SLVT"] / cells
    if share > arguments.limit:
        print(f"slvt: FAIL SLVT is {share:.2f}% of {cells} cells, above {arguments.limit:g}%")
        return 1
    print(f"slvt: PASS SLVT is {share:.2f}% of {cells} cells, limit {arguments.limit:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
