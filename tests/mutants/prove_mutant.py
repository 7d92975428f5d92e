#!/usr/bin/env python3
# Equivalence proof of a mutated RTL copy

import argparse
import json
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

# Clocking of the ring node as the specification gives it: each domain's
# inputs change only while its clock falls, and ring_clk rises only after
# four rising edges of clk (clk is 943 ps and ring_clk 4 ns).
RING_CLOCKING = """
  reg clk_was = 0;
  reg ring_was = 0;
  reg [2:0] clk_rises = 0;
  reg [3:0] core_was = 0;
  reg [17:0] ring_inputs_was = 0;
  always @($global_clock) begin
    clk_was <= clk;
    ring_was <= ring_clk;
    core_was <= {rst_n, err_set};
    ring_inputs_was <= {ring_rst_n, ring_in_valid, ring_in_data};
    if (ring_clk && !ring_was)
      clk_rises <= 0;
    else if (clk && !clk_was && clk_rises != 3'd7)
      clk_rises <= clk_rises + 3'd1;
  end
  always @(*) begin
    if (!(!clk && clk_was))
      assume ({rst_n, err_set} == core_was);
    if (!(!ring_clk && ring_was))
      assume ({ring_rst_n, ring_in_valid, ring_in_data} == ring_inputs_was);
    if (ring_clk && !ring_was)
      assume (clk_rises >= 3'd4);
  end
"""

# Each mutant names the file and module, the files of its submodules, the one
# line that changes, the inputs held constant, the clocking assumed, the proof
# engine and its time budget. The expected verdict is part of the entry, so
# that a control mutant that must differ fails the script when it is proved
# equal, and a proof without an answer fails too.
MUTANTS = {
    "decoder_corner_end": {
        "file": "rtl/dmt_decoder.v",
        "module": "dmt_decoder",
        "parameters": {},
        "more": ["rtl/dmt_decoder_fetch.v", "rtl/dmt_decoder_field.v", "rtl/dmt_decoder_pack.v",
                 "rtl/dmt_decoder_predict.v", "rtl/dmt_decoder_queue.v", "rtl/dmt_clock_gate.v",
                 "tests/models/asap7_cells.v"],
        "line": "      if (c_corner) begin",
        "mutated": "      if (1'b0) begin",
        "hold": {"scan_en": 0},
        "engine": "abc pdr",
        "budget": 1800,
        "expect": "equal",
    },
    "decoder_first_end": {
        "file": "rtl/dmt_decoder.v",
        "module": "dmt_decoder",
        "parameters": {},
        "more": ["rtl/dmt_decoder_fetch.v", "rtl/dmt_decoder_field.v", "rtl/dmt_decoder_pack.v",
                 "rtl/dmt_decoder_predict.v", "rtl/dmt_decoder_queue.v", "rtl/dmt_clock_gate.v",
                 "tests/models/asap7_cells.v"],
        "line": "      if (c_corner) begin",
        "mutated": "      if (c_corner | c_first) begin",
        "hold": {"scan_en": 0},
        "engine": "abc pdr",
        "budget": 600,
        "expect": "different",
    },
    "ring_flush_quiet": {
        "file": "rtl/dmt_ring.v",
        "module": "dmt_ring",
        "parameters": {},
        "more": ["rtl/dmt_sync.v", "rtl/dmt_clock_gate.v", "tests/models/asap7_cells.v"],
        "environment": RING_CLOCKING,
        "line": "      flush_acknowledge <= flush_seen && (flush_acknowledge || (!request_seen && !acknowledge));",
        "mutated": "      flush_acknowledge <= flush_seen && (1'b1 || (!request_seen && !acknowledge));",
        "hold": {"scan_en": 0},
        "engine": "abc pdr",
        "budget": 600,
        "expect": "equal",
    },
    "ring_armed_high": {
        "file": "rtl/dmt_ring.v",
        "module": "dmt_ring",
        "parameters": {},
        "more": ["rtl/dmt_sync.v", "rtl/dmt_clock_gate.v", "tests/models/asap7_cells.v"],
        "environment": RING_CLOCKING,
        "line": "      armed <= armed || (!request_seen && !acknowledge);",
        "mutated": "      armed <= armed || (request_seen && !acknowledge);",
        "hold": {"scan_en": 0},
        "engine": "abc pdr",
        "budget": 600,
        "expect": "different",
    },
}


def write_copy(name, entry, folder):
    source = os.path.join(ROOT, entry["file"])
    lines = open(source).read().split("\n")
    hits = [n for n, line in enumerate(lines) if line == entry["line"]]
    if len(hits) != 1:
        sys.exit("%s: expected one line to mutate in %s, found %d" % (name, entry["file"], len(hits)))
    lines[hits[0]] = entry["mutated"]
    copy = os.path.join(folder, "mutated_" + os.path.basename(entry["file"]))
    with open(copy, "w") as out:
        out.write("\n".join(lines))
    print("%s: %s line %d changed, copy in %s" % (name, entry["file"], hits[0] + 1, copy))
    return source, copy


def read_ports(entry, sources, folder):
    """Ports of the module as Yosys reads it, with the parameters applied."""
    script = os.path.join(folder, "ports.ys")
    with open(script, "w") as out:
        for path in sources:
            out.write("read_verilog -sv %s\n" % path)
        if entry["parameters"]:
            setting = " ".join("-set %s %d" % item for item in entry["parameters"].items())
            out.write("chparam %s %s\n" % (setting, entry["module"]))
        out.write("hierarchy -top %s\nproc\n" % entry["module"])
        out.write("write_json %s\n" % os.path.join(folder, "ports.json"))
    result = subprocess.run(["yosys", "-q", "-s", script], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit("yosys could not read the module:\n%s" % result.stderr[-2000:])
    design = json.load(open(os.path.join(folder, "ports.json")))
    names = [name for name in design["modules"] if name == entry["module"] or name.endswith("\\" + entry["module"])]
    if not names:
        sys.exit("module %s not found" % entry["module"])
    return design["modules"][names[0]]["ports"]


def write_miter(entry, ports, folder):
    """Both copies on the same inputs, every output compared in every cycle."""
    module = entry["module"]
    hold = entry.get("hold", {})
    overrides = ", ".join(".%s(%d)" % item for item in entry["parameters"].items())
    overrides = " #(%s)" % overrides if overrides else ""
    inputs = [name for name, port in ports.items() if port["direction"] == "input"]
    outputs = [name for name, port in ports.items() if port["direction"] == "output"]
    text = ["module miter (input clk);"]
    for name in inputs:
        width = len(ports[name]["bits"])
        if name == "clk":
            continue
        if name in hold:
            text.append("  wire [%d:0] %s = %d;" % (width - 1, name, hold[name]))
        else:
            text.append("  (* anyseq *) wire [%d:0] %s;" % (width - 1, name))
    for name in outputs:
        width = len(ports[name]["bits"])
        text.append("  wire [%d:0] %s_original;" % (width - 1, name))
        text.append("  wire [%d:0] %s_mutated;" % (width - 1, name))
    connections = ", ".join(".%s(%s)" % (name, name) for name in inputs)
    for copy in ("original", "mutated"):
        text.append("  %s_%s%s %s (%s, %s);" % (
            module, copy, overrides, copy, connections,
            ", ".join(".%s(%s_%s)" % (name, name, copy) for name in outputs)))
    text.append(entry.get("environment", ""))
    text.append("  always @(*) begin")
    for name in outputs:
        text.append("    assert (%s_original == %s_mutated);" % (name, name))
    text.append("  end")
    text.append("endmodule")
    path = os.path.join(folder, "miter.sv")
    with open(path, "w") as out:
        out.write("\n".join(text) + "\n")
    return path


def main():
    parser = argparse.ArgumentParser(description="Prove a mutated RTL copy equal to the original module.")
    parser.add_argument("names", nargs="*", help="mutants (default: all)")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "mutants"), help="work folder")
    args = parser.parse_args()

    failed = 0
    for name in args.names or MUTANTS:
        entry = MUTANTS[name]
        module = entry["module"]
        folder = os.path.join(args.out, name)
        os.makedirs(folder, exist_ok=True)
        source, copy = write_copy(name, entry, folder)
        more = [os.path.join(ROOT, path) for path in entry.get("more", [])]
        ports = read_ports(entry, [source] + more, folder)
        miter = write_miter(entry, ports, folder)

        # Drop the module's own assertions, which hold only for the inputs that
        # its neighbours give, and start both copies from zeros
        sby = os.path.join(folder, "proof.sby")
        with open(sby, "w") as out:
            out.write("[options]\nmode prove\nmulticlock on\n\n")
            out.write("[engines]\n%s\n\n" % entry["engine"])
            out.write("[script]\n")
            for path in more:
                out.write("read_verilog -sv %s\n" % os.path.basename(path))
            out.write("read_verilog -sv %s\nrename %s %s_original\n" % (os.path.basename(source), module, module))
            out.write("read_verilog -sv %s\nrename %s %s_mutated\n" % (os.path.basename(copy), module, module))
            out.write("chformal -remove\nread_verilog -formal miter.sv\nprep -top miter\n")
            out.write("setundef -undriven -zero\nsetundef -init -zero\n\n")
            out.write("[files]\n%s\n" % "\n".join(more + [source, copy, miter]))
        print("%s: proving %s against its copy with %s, at most %d s" % (name, module, entry["engine"], entry["budget"]))
        try:
            result = subprocess.run(["sby", "-f", sby], cwd=folder, capture_output=True, text=True,
                                    timeout=entry["budget"])
            output = result.stdout
        except subprocess.TimeoutExpired as expired:
            output = (expired.stdout or b"").decode() + "\nno answer within %d s\n" % entry["budget"]
        with open(os.path.join(folder, "sby.log"), "w") as log:
            log.write(output)
        # Take the engine's own status: the replay of a counterexample trace
        # can fail after the engine has found it
        engine = [line.split("Status returned by engine:")[-1].strip() for line in output.splitlines()
                  if "Status returned by engine:" in line]
        summary = [line.split("DONE")[-1].strip() for line in output.splitlines() if "DONE" in line]
        status = engine[-1] if engine else summary[-1] if summary else "no verdict"
        if status.startswith("PASS") or status.startswith("(PASS"):
            verdict = "equal"
        elif status.startswith("FAIL") or status.startswith("(FAIL"):
            verdict = "different"
        else:
            verdict = "undecided %s" % status
        good = verdict == entry["expect"]
        print("%s: %s, expected %s: %s" % (name, verdict, entry["expect"], "ok" if good else "FAILED"))
        failed += not good
    print("mutant proofs: %s" % ("PASS" if failed == 0 else "FAIL, %d not as expected" % failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
