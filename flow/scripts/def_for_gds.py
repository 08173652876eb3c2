#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# def_for_gds.py : routed DEF cleaned for KLayout's stream-out
# ------------------------------------------------------------------------------
"""Copy a routed DEF, dropping route points that KLayout's DEF reader mishandles.

The detailed router ends some wires with a short collinear step that has no
end extension, such as ( 204630 * ) ( 204633 * 0 ). KLayout merges the two
steps into one path and applies the last point's zero extension to all of
it, so the previous step's own extension is lost from the GDS. A step
shorter than the half width lies inside that extension, so it is dropped
and the path keeps its default end.

The router also leaves single-point wires, such as NEW M2 ( 132810 18243 ),
which stand for a square of the wire's width. KLayout draws nothing for
them, so each becomes the same square as a RECT.
"""

import re
import sys

HALF_WIDTH = 9

HALF_WIDTHS = {"M1": 9, "M2": 9, "M3": 9, "M4": 12, "M5": 12, "M6": 16, "M7": 16, "M8": 20, "M9": 20}

POINT = re.compile(r"^(\s+(?:NEW|\+ ROUTED) (M\d) \( -?\d+ -?\d+ \))(\s*;?)$", re.M)

STEP = re.compile(r"\( (\*|-?\d+) (\*|-?\d+) \)(\s+)\( (\*|-?\d+) (\*|-?\d+) 0 \)")


def covered(match):
    x0, y0, _, x1, y1 = match.groups()
    if x1 == "*" and y1 != "*" and y0 != "*":
        return abs(int(y1) - int(y0)) < HALF_WIDTH
    if y1 == "*" and x1 != "*" and x0 != "*":
        return abs(int(x1) - int(x0)) < HALF_WIDTH
    return False


def main():
    source, target = sys.argv[1], sys.argv[2]
    dropped = 0

    def replace(match):
        nonlocal dropped
        if covered(match):
            dropped += 1
            return "( %s %s )" % (match.group(1), match.group(2))
        return match.group(0)

    def square(match):
        nonlocal squares
        squares += 1
        half = HALF_WIDTHS[match.group(2)]
        return "%s RECT ( -%d -%d %d %d )%s" % (match.group(1), half, half, half, half, match.group(3))

    squares = 0
    with open(source) as infile, open(target, "w") as outfile:
        in_nets = False
        statement = []
        for line in infile:
            if line.startswith("NETS ") or line.startswith("SPECIALNETS "):
                in_nets = True
            elif line.startswith("END NETS") or line.startswith("END SPECIALNETS"):
                in_nets = False
            if not in_nets:
                outfile.write(line)
                continue
            statement.append(line)
            if line.rstrip().endswith(";"):
                text = "".join(statement)
                if " 0 )" in text:
                    text = STEP.sub(replace, text)
                text = POINT.sub(square, text)
                outfile.write(text)
                statement = []
        outfile.write("".join(statement))
    print("def_for_gds: %d zero-extension steps inside a wire end dropped, %d single-point wires drawn as squares" % (dropped, squares))


if __name__ == "__main__":
    main()
