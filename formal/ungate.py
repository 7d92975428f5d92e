#!/usr/bin/env python3
"""Clock gates to enables, and checkers bound to the flat model"""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
checkers = sys.argv[3:]
lines = open(source).read().split("\n")

# find the gates
gates = {}
index = 0
while index < len(lines):
    line = lines[index]
    match = re.match(r"\s*cell \\ICG\S+ (\S+)$", line)
    if match:
        ports = {}
        index += 1
        while lines[index].strip() != "end":
            port = re.match(r"\s*connect \\(\w+) (.*)$", lines[index])
            if port:
                ports[port.group(1)] = port.group(2)
            index += 1
        gates[ports["GCLK"]] = ports
    index += 1
print(f"ungate: {len(gates)} clock gates", flush=True)

# Move each gated register to the gate's clock with the gate's enable. The
# gate samples its enable while the clock is low, so the register takes D at
# an edge exactly when the enable was high in the cycle before that edge.
output = []
moved = 0
free_clocks = set()
extra = []
wires = []
serial = 0
index = 0
while index < len(lines):
    line = lines[index]
    match = re.match(r"(\s*)cell \$(dff|dffe) (\S+)$", line)
    if not match:
        if re.match(r"^end$", line) and extra:
            output.extend(extra)
            extra = []
        output.append(line)
        index += 1
        continue
    indent, kind, name = match.groups()
    body = []
    index += 1
    while lines[index].strip() != "end":
        body.append(lines[index])
        index += 1
    index += 1
    clock = next(re.match(r"\s*connect \\CLK (.*)$", b).group(1) for b in body if "connect \\CLK " in b)
    if clock not in gates:
        free_clocks.add(clock)
        output.append(line)
        output.extend(body)
        output.append(indent + "end")
        continue
    gate = gates[clock]
    serial += 1
    enable = f"$ungate${serial}"
    wires.append(f"  wire {enable}")
    extra.append(f"  cell $or $ungate_or${serial}")
    extra.append("    parameter \\A_SIGNED 0")
    extra.append("    parameter \\B_SIGNED 0")
    extra.append("    parameter \\A_WIDTH 1")
    extra.append("    parameter \\B_WIDTH 1")
    extra.append("    parameter \\Y_WIDTH 1")
    extra.append(f"    connect \\A {gate['ENA']}")
    extra.append(f"    connect \\B {gate['SE']}")
    if kind == "dffe":
        extra.append(f"    connect \\Y {enable}_gate")
        wires.append(f"  wire {enable}_gate")
        en_line = next(b for b in body if "connect \\EN " in b)
        own = re.match(r"\s*connect \\EN (.*)$", en_line).group(1)
        polarity = next(b for b in body if "EN_POLARITY" in b)
        if polarity.strip().endswith("0"):
            sys.exit(f"ungate: {name} has a low enable")
        extra.append("  end")
        extra.append(f"  cell $and $ungate_and${serial}")
        extra.append("    parameter \\A_SIGNED 0")
        extra.append("    parameter \\B_SIGNED 0")
        extra.append("    parameter \\A_WIDTH 1")
        extra.append("    parameter \\B_WIDTH 1")
        extra.append("    parameter \\Y_WIDTH 1")
        extra.append(f"    connect \\A {enable}_gate")
        extra.append(f"    connect \\B {own}")
        extra.append(f"    connect \\Y {enable}")
        extra.append("  end")
        body = [b for b in body if "connect \\EN " not in b]
    else:
        extra.append(f"    connect \\Y {enable}")
        extra.append("  end")
        body.insert(0, "    parameter \\EN_POLARITY 1")
    body = [re.sub(r"connect \\CLK .*$", lambda m: "connect \\CLK " + gate["CLK"], b) for b in body]
    body.append(f"    connect \\EN {enable}")
    output.append(f"{indent}cell $dffe {name}")
    output.extend(body)
    output.append(indent + "end")
    moved += 1

top = next(n for n, text in enumerate(output) if text.startswith("module \\dmt"))
output[top + 1:top + 1] = wires

# bind each checker to the top's wires that its ports name
bound = []
for path in checkers:
    text = open(path).read()
    module = re.search(r"^module (\w+)", text, re.M).group(1)
    ports = re.findall(r"^\s*input\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?(\\\S+|\w+)", text, re.M)
    bound.append(f"  cell \\{module} \\u_check_{module}")
    for port in ports:
        name = port if port.startswith("\\") else "\\" + port
        bound.append(f"    connect {name} {name}")
    bound.append("  end")
    print(f"ungate: checker {module} on {len(ports)} wires", flush=True)
end = next(n for n in range(top, len(output)) if output[n] == "end")
output[end:end] = bound

print(f"ungate: {moved} registers moved behind enables; free clocks: {', '.join(sorted(free_clocks))}", flush=True)
open(target, "w").write("\n".join(output))
