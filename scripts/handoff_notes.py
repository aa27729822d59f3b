#!/usr/bin/env python3
# ==============================================================================
# handoff_notes.py : notes and file list of the hand-off folder
# ==============================================================================

import argparse
import hashlib
import os
import re
import sys
import textwrap

SRAM_NOTE = ("The code-table SRAM fakeram7_128x64 has an abstract and one typical timing view in the kit, "
             "which serves every corner, so each figure through an SRAM is an estimate.")

NOTES = """\
lcor_tile and lcor_top hand-off views

Written by make handoff from the routed databases of commit {commit}
(tile stage {tile_stage}).

Each level has its routed GDS with filler cells (the kit's flow inserts no
metal fill), its LEF abstract, its final netlist with the scan chains, a
timing model and a SPEF at the slow (SS, 0.63 V, 100 C), typical (TT,
0.70 V, 25 C) and fast (FF, 0.77 V, 0 C) corners, and one SDC for each mode
(func, shift). The top's netlist instantiates lcor_tile, whose netlist is
given beside it.

The timing models carry no input drive and no OCV derate, and their setup
and hold arcs are not derated when the SoC derates the model. At SS and FF
each level has a late model (LEVEL_slow.lib, LEVEL_fast.lib) and an early
model (LEVEL_slow_early.lib, LEVEL_fast_early.lib). They differ only in the
clock-to-output arcs, which the late model takes from each output's latest
path and the early model from its earliest path. A timer must read the
early model as the min library and the late model as the max library of
the same corner (OpenSTA: read_liberty -min and read_liberty -max), or it
gives each output change too late for hold. The typical models hold the
level's leakage at TT (cell_leakage_power) and no dynamic power. The kit
has one set of extraction rules, so the three SPEF files of a level are
the same extraction.

The SDC files count the port budgets from a named register's clock pin
(-reference_pin), so they read against the netlists given here.

{sram}
The top's GDS holds fakeram7_128x64 as an empty cell of that name, where
the SoC's SRAM layout goes.

Files
{files}
"""


def md5(path):
    digest = hashlib.md5()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def mark_sram(path):
    with open(path) as model:
        text = model.read()
    text, count = re.subn(r'^(\s*comment\s*:\s*)"[^"]*"\s*;', rf'\1"{SRAM_NOTE}";', text, count=1, flags=re.M)
    if count != 1:
        raise SystemExit(f"FAIL {path}: no comment attribute to hold the SRAM note")
    with open(path, "w") as model:
        model.write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--tile-stage", required=True)
    arguments = parser.parse_args()

    top = os.path.join(arguments.folder, "lcor_top")
    models = sorted(name for name in os.listdir(top) if name.endswith(".lib"))
    if len(models) != 5:
        raise SystemExit(f"FAIL {top}: {len(models)} timing models, expected 5")
    for name in models:
        mark_sram(os.path.join(top, name))

    rows = []
    for level in ("lcor_tile", "lcor_top"):
        for name in sorted(os.listdir(os.path.join(arguments.folder, level))):
            path = os.path.join(arguments.folder, level, name)
            rows.append(f"  {md5(path)}  {os.path.getsize(path):>11}  {level}/{name}")
    with open(os.path.join(arguments.folder, "README.txt"), "w") as notes:
        notes.write(NOTES.format(commit=arguments.commit, tile_stage=arguments.tile_stage,
                                 sram=textwrap.fill(SRAM_NOTE, 76), files="\n".join(rows)))
    print(f"{len(rows)} files listed in {os.path.join(arguments.folder, 'README.txt')}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
