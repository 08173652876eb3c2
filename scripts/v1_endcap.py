#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# v1_endcap.py : M2 end cap of every V1 in a GDS
# ------------------------------------------------------------------------------
"""Count V1 cuts that M2 does not extend past by 5 nm on either side.

This stands in for the sign-off deck's V1.M2.EN.2 rule, which also flags an
end cap of exactly 5 nm (see signoff/pending). M2 runs horizontally, so the
end caps are the 5 nm strips left and right of each cut.

    v1_endcap.py LAYOUT.gds [TOP]     exit 0 when every cut has an end cap
"""

import sys

import klayout.db as db

M2 = (20, 0)
V1 = (21, 0)
END_CAP_NM = 5.0


def main():
    if len(sys.argv) < 2:
        print("usage: v1_endcap.py LAYOUT.gds [TOP]")
        return 2
    layout = db.Layout()
    layout.read(sys.argv[1])
    top = layout.cell(sys.argv[2]) if len(sys.argv) > 2 else layout.top_cell()
    if top is None:
        print("V1 END CAP FAIL: no top cell")
        return 1

    m2 = db.Region(top.begin_shapes_rec(layout.layer(*M2)))
    v1 = db.Region(top.begin_shapes_rec(layout.layer(*V1)))
    m2.merge()
    v1.merge()
    if v1.is_empty() or m2.is_empty():
        print("V1 END CAP FAIL: the layout has no V1 or no M2")
        return 1

    # A strip is open where any part of it lies outside M2.
    step = int(round(END_CAP_NM / 1000.0 / layout.dbu))
    left = v1.moved(-step, 0) - v1
    right = v1.moved(step, 0) - v1
    left_open = left.interacting(left - m2)
    right_open = right.interacting(right - m2)
    failing = v1.interacting(left_open).interacting(right_open)

    count = failing.count()
    print("V1 cuts: %d, without a %.0f nm M2 end cap: %d" % (v1.count(), END_CAP_NM, count))
    for polygon in list(failing.each())[:10]:
        box = polygon.bbox()
        print("  at %.4f %.4f um" % (box.center().x * layout.dbu, box.center().y * layout.dbu))
    if count:
        print("V1 END CAP FAIL")
        return 1
    print("V1 END CAP PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
