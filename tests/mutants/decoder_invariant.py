#!/usr/bin/env python3
# Level-0 invariant of the decoder, proved by k-induction

import argparse
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
MORE = ["rtl/dmt_decoder_fetch.v", "rtl/dmt_decoder_field.v", "rtl/dmt_decoder_pack.v",
        "rtl/dmt_decoder_predict.v", "rtl/dmt_decoder_queue.v", "rtl/dmt_clock_gate.v",
        "tests/models/asap7_cells.v"]

# While a decode runs at level 0, the first step both ends it and gives stage
# 1 the count of an even row, so the c_corner mutants of the sign-off and
# third draws change no register that a running decode reads. The control
# starts level-0 decodes with two items left, which must break the invariant.
PROPERTY = """
  // level-0 decode invariant, in functional mode after a reset
  reg reset_seen = 1'b0;
  always @(posedge clk) if (!rst_n) reset_seen <= 1'b1;
  always @(*) begin
    assume (!scan_en);
    if (reset_seen && c_run) begin
      assert (c_level <= dec_level);
      if (c_level == 3'd0) begin
        assert (c_rem == 5'd1 && !c_odd_row && c_row == 5'd0 && dec_level == 3'd0);
        assert ({c_take, c_last_even} == 3'd3);
      end
    end
  end
"""

CASES = {
    "invariant": (None, 4, "pass"),
    "control": (("      c_rem <= 5'd1;", "      c_rem <= (lvl_level == 3'd0) ? 5'd2 : 5'd1;"), 40, "fail"),
}


def main():
    parser = argparse.ArgumentParser(description="Prove the decoder's level-0 invariant.")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "mutants", "decoder_invariant"))
    args = parser.parse_args()

    failed = 0
    for name, (change, depth, expect) in CASES.items():
        folder = os.path.join(args.out, name)
        os.makedirs(folder, exist_ok=True)

        # Drop the decoder's own assertions, which hold only for its neighbours' inputs
        text = open(os.path.join(ROOT, "rtl", "dmt_decoder.v")).read()
        text = text.replace("      assert (~|dec_en | active);", "")
        text = text.replace("      assert (~hs_release | busy[hs_release_buf]);", "")
        if change:
            if text.count(change[0]) != 1:
                sys.exit("%s: the line to change is not found once" % name)
            text = text.replace(change[0], change[1])
        end = text.rindex("endmodule")
        with open(os.path.join(folder, "dmt_decoder_harness.v"), "w") as out:
            out.write(text[:end] + PROPERTY + text[end:])

        with open(os.path.join(folder, "proof.sby"), "w") as out:
            out.write("[options]\nmode prove\ndepth %d\nmulticlock on\n\n[engines]\nsmtbmc yices\n\n[script]\n" % depth)
            out.write("read_verilog -sv %s\n" % " ".join(os.path.basename(path) for path in MORE))
            out.write("read_verilog -sv -formal dmt_decoder_harness.v\nprep -top dmt_decoder\nflatten\n")
            out.write("chformal -remove a:src=*dmt_decoder_queue.v* a:src=*dmt_decoder_pack.v*\n\n[files]\n")
            out.write("\n".join(os.path.join(ROOT, path) for path in MORE) + "\ndmt_decoder_harness.v\n")
        print("%s: proving the level-0 invariant by k-induction" % name)
        result = subprocess.run(["sby", "-f", "proof.sby"], cwd=folder, capture_output=True, text=True, timeout=900)
        with open(os.path.join(folder, "sby.log"), "w") as log:
            log.write(result.stdout + result.stderr)
        done = [line for line in result.stdout.splitlines() if "DONE" in line]
        verdict = "pass" if done and "(PASS" in done[-1] else "fail" if done and "(FAIL" in done[-1] else "undecided"
        good = verdict == expect
        print("%s: %s, expected %s: %s" % (name, verdict, expect, "ok" if good else "FAILED"))
        failed += not good
    print("decoder invariant: %s" % ("PASS" if failed == 0 else "FAIL"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
