#!/usr/bin/env python3
# ==============================================================================
# feed_points.py : top supply feed points for the drop analysis
# ==============================================================================

import re
import sys

# ------------------------------------------------------------------------------
# Landing sites
# ------------------------------------------------------------------------------

# The SoC's grid lands on every other M9 strap of a rail, in rows 43.2 um
# apart. The VSS sites sit half a pitch east of the VDD sites, so that the
# landing pads of the two rails alternate along a row. A pad covers 12.8 um
# of its strap, which is modelled by five points 3.2 um apart.
PITCH = 43.2
COLUMNS = 8
ROWS = 9
FIRST_ROW = 12.96
FIRST_COLUMN = {"VDD": 10.36, "VSS": 7.16 + PITCH / 2}
PAD_OFFSETS = (-6.4, -3.2, 0.0, 3.2, 6.4)


def points(rail):
    sites = []
    for row in range(ROWS):
        y = FIRST_ROW + PITCH * row
        line = []
        for column in range(COLUMNS):
            x = FIRST_COLUMN[rail] + PITCH * column
            for offset in PAD_OFFSETS:
                line.append(f'["M9", {x:.2f}, {y + offset:.2f}]')
        sites.append("    " + ", ".join(line) + ",")
    return f"sources.{rail} = [\n" + "\n".join(sites) + "\n]"


# ------------------------------------------------------------------------------
# Configuration update
# ------------------------------------------------------------------------------

def main():
    if len(sys.argv) != 2:
        sys.exit("usage: feed_points.py signoff/lcor_top.toml")
    path = sys.argv[1]
    text = open(path).read()
    for rail in ("VDD", "VSS"):
        pattern = re.compile(rf"^sources\.{rail} = \[\n(?:    .*\n)*\]", re.MULTILINE)
        text, count = pattern.subn(points(rail), text)
        if count != 1:
            sys.exit(f"feed_points.py: {count} lists of sources.{rail} in {path}")
    open(path, "w").write(text)


if __name__ == "__main__":
    main()
