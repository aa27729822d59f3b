#!/usr/bin/env python3
# =============================================================================
# rc_correlation.py : estimated against extracted parasitics, net by net
# =============================================================================
#
# Usage: rc_correlation.py ESTIMATE.spef EXTRACTED.spef [MIN_CAP_FF]
#
# Reads two SPEF files of one layout and compares, for every net found in
# both whose estimated wire capacitance is at least MIN_CAP_FF (default
# 10 fF, about 60 um of wire), the total wire capacitance and the total wire
# resistance. Prints the ratio extracted / estimated of the sums and the
# quartiles of the ratios net by net, for all such nets and for the strip's
# crossbar and tile buses. A file with no net, or nets that share no name,
# is an error.

import gzip
import re
import statistics
import sys

UNITS = {"F": 1e15, "PF": 1e3, "FF": 1.0, "NF": 1e6,
         "OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}


def read_spef(path):
    opener = gzip.open if path.endswith(".gz") else open
    names = {}
    nets = {}
    c_unit = r_unit = None
    net = None
    section = None
    with opener(path, "rt") as spef:
        for line in spef:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "*C_UNIT":
                c_unit = float(words[1]) * UNITS[words[2].upper()]
            elif key == "*R_UNIT":
                r_unit = float(words[1]) * UNITS[words[2].upper()]
            elif key == "*NAME_MAP":
                section = "names"
            elif section == "names" and key.startswith("*") and key[1:].isdigit():
                names[key] = words[1]
            elif key == "*D_NET":
                name = names.get(words[1], words[1])
                net = nets.setdefault(name, [float(words[2]) * c_unit, 0.0])
                section = None
            elif key == "*RES":
                section = "res"
            elif key in ("*CAP", "*CONN"):
                section = None
            elif key == "*END":
                net = None
                section = None
            elif section == "res" and net is not None and len(words) >= 4:
                net[1] += float(words[3]) * r_unit
    if c_unit is None or r_unit is None:
        sys.exit(f"rc_correlation: {path} has no *C_UNIT or *R_UNIT")
    if not nets:
        sys.exit(f"rc_correlation: {path} has no *D_NET")
    return {re.sub(r"\\", "", name): value for name, value in nets.items()}


def quartiles(values):
    if len(values) < 4:
        return "-"
    q = statistics.quantiles(values, n=4)
    return f"{q[0]:.2f} / {q[1]:.2f} / {q[2]:.2f}"


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: rc_correlation.py ESTIMATE.spef EXTRACTED.spef [MIN_CAP_FF]")
    estimate = read_spef(sys.argv[1])
    extracted = read_spef(sys.argv[2])
    min_cap = float(sys.argv[3]) if len(sys.argv) == 4 else 10.0
    common = [name for name in estimate if name in extracted]
    if not common:
        sys.exit("rc_correlation: the two files share no net name")
    classes = {
        "all nets": lambda name: True,
        "crossbar and tile buses": lambda name: "crossbar" in name or "upd_" in name or "window" in name,
        "drain buses": lambda name: "drn_" in name or "drain" in name,
        "clock nets": lambda name: "clk" in name or "clock" in name,
    }
    print(f"{len(estimate)} nets estimated, {len(extracted)} extracted, {len(common)} in both, "
          f"threshold {min_cap:g} fF")
    print(f"{'class':<26} {'nets':>6} {'C est fF':>10} {'C ext/est':>10} {'C quartiles':>20} "
          f"{'R est ohm':>10} {'R ext/est':>10} {'R quartiles':>20}")
    for label, select in classes.items():
        chosen = [name for name in common if select(name) and estimate[name][0] >= min_cap]
        if not chosen:
            print(f"{label:<26} {0:>6}")
            continue
        c_est = sum(estimate[name][0] for name in chosen)
        c_ext = sum(extracted[name][0] for name in chosen)
        r_est = sum(estimate[name][1] for name in chosen)
        r_ext = sum(extracted[name][1] for name in chosen)
        c_ratios = [extracted[name][0] / estimate[name][0] for name in chosen]
        r_ratios = [extracted[name][1] / estimate[name][1] for name in chosen if estimate[name][1] > 0]
        print(f"{label:<26} {len(chosen):>6} {c_est / len(chosen):>10.1f} {c_ext / c_est:>10.3f} "
              f"{quartiles(c_ratios):>20} {r_est / len(chosen):>10.1f} "
              f"{(r_ext / r_est if r_est else float('nan')):>10.3f} {quartiles(r_ratios):>20}")


if __name__ == "__main__":
    main()
