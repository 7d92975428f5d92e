#!/usr/bin/env python3
# RTL copies with a planted fault for the bench

import argparse
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

# Each copy changes whole lines of one RTL file. A run names the bench set,
# the random start state and a line that its log must hold.
COPIES = {
    "lane_longer": {
        "file": "rtl/dmt_lane.v",
        "changes": [
            ("  genvar n;",
             "  genvar n;\n  wire [127:0] pos_10;\n  reg [127:0] pos_11;\n  reg valid_11;\n  reg [TAG_W-1:0] tag_11;"),
            ("  assign out_valid = valid[10];",
             "  always @(posedge clk) valid_11 <= rst_n & valid[10];\n  assign out_valid = valid_11;"),
            ("        .y   (out_pos[32*n +: 32])",
             "        .y   (pos_10[32*n +: 32])"),
            ("  assign out_tag = tag_10;",
             "  always @(posedge clk) begin\n    pos_11 <= pos_10;\n    tag_11 <= tag_10;\n  end\n"
             "  assign out_pos = pos_11;\n  assign out_tag = tag_11;"),
        ],
        "set": "mixed",
        "seed": 1,
        "expect": "dmt_assembler.v:473",
    },
}


def write_copy(name, entry, folder):
    source = os.path.join(ROOT, entry["file"])
    lines = open(source).read().split("\n")
    for old, new in entry["changes"]:
        hits = [n for n, line in enumerate(lines) if line == old]
        if len(hits) != 1:
            sys.exit("%s: expected one line '%s' in %s, found %d" % (name, old.strip(), entry["file"], len(hits)))
        lines[hits[0]] = new
        print("%s: %s line %d changed" % (name, entry["file"], hits[0] + 1))
    copy = os.path.join(folder, os.path.basename(entry["file"]))
    with open(copy, "w") as out:
        out.write("\n".join(lines))
    return copy


def main():
    parser = argparse.ArgumentParser(description="Write an RTL copy with a planted fault and run the bench on it.")
    parser.add_argument("name", choices=sorted(COPIES))
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "copies"), help="work folder")
    parser.add_argument("--run", action="store_true", help="run the bench set and require the expected failure")
    args = parser.parse_args()

    entry = COPIES[args.name]
    folder = os.path.join(args.out, args.name)
    os.makedirs(folder, exist_ok=True)
    copy = write_copy(args.name, entry, folder)
    print("%s: copy in %s" % (args.name, copy))
    if not args.run:
        return 0

    checks = os.path.join(folder, "checks")
    command = ["make", "-s", "random-start", "RANDOM_START_SET=%s" % entry["set"],
               "RANDOM_START_SEEDS=%d" % entry["seed"], "CHECKS_BUILD=%s" % checks,
               "BENCH_SIM_SWAP=%s=%s" % (entry["file"], os.path.relpath(copy, ROOT))]
    print("%s: %s" % (args.name, " ".join(command)))
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    print(result.stdout.rstrip())
    log = os.path.join(checks, "random_start", str(entry["seed"]), "test=%s.log" % entry["set"])
    text = open(log).read() if os.path.exists(log) else ""
    hits = [line for line in text.splitlines() if entry["expect"] in line]
    if result.returncode != 0 and hits:
        print("%s: failed as it must: %s" % (args.name, hits[0].strip()))
        return 0
    print("%s: FAILED, the run did not fail at %s (exit %d)" % (args.name, entry["expect"], result.returncode))
    return 1


if __name__ == "__main__":
    sys.exit(main())
