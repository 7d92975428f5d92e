#!/usr/bin/env python3
"""Bad abstract for the views check"""

import re
import sys


def main():
    if len(sys.argv) != 3:
        print("usage: views_bad_lef.py GOOD.lef BAD.lef")
        return 2
    text = open(sys.argv[1]).read()

    # change the class and the height
    text, classes = re.subn(r"CLASS BLOCK ;", "CLASS CORE ;", text, count=1)
    text, sizes = re.subn(r"SIZE (\S+) BY (\S+) ;", r"SIZE \1 BY 125.0 ;", text, count=1)

    # move clk to M5
    def to_m5(match):
        return re.sub(r"LAYER M\d ;", "LAYER M5 ;", match.group(0))
    text, clocks = re.subn(r"  PIN clk\n.*?  END clk\n", to_m5, text, count=1, flags=re.S)

    # move vtx0_valid to the west edge, keeping its width
    def to_west(match):
        def shift(rect):
            x0, y0, x1, y1 = (float(value) for value in rect.groups())
            return f"RECT  0 {y0:g} {x1 - x0:g} {y1:g} ;"
        return re.sub(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", shift, match.group(0))
    text, moves = re.subn(r"  PIN vtx0_valid\n.*?  END vtx0_valid\n", to_west, text, count=1, flags=re.S)

    if (classes, sizes, clocks, moves) != (1, 1, 1, 1):
        print(f"views_bad_lef: {sys.argv[1]} lacks the class, size, clk or vtx0_valid to change")
        return 1
    open(sys.argv[2], "w").write(text)
    print(f"views_bad_lef: wrote {sys.argv[2]} with four faults")
    return 0


if __name__ == "__main__":
    sys.exit(main())
