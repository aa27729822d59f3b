#!/usr/bin/env python3
# ==============================================================================
# check_broadcasts.py : one register of each tile broadcast for each column
# ==============================================================================

# The reset, the clear and the drain's beat index reach the tiles through a
# register for each tile column (Cochranix-LCOR Specification, section
# 5.1), each driving the four tiles of its column alone. Synthesis merges
# equal registers unless flow/lcor_top/synth_keep.tcl keeps them. This
# check reads the top's gate netlist, counts the flops of each broadcast by
# bit, and checks that no two of them drive one net.

import re
import sys

COLUMNS = 4
BEAT_INDEX_BITS = 6

# name in the netlist: number of bits
EXPECTED = {
    "tile_rst_n": COLUMNS,
    "tile_clear_column": COLUMNS,
    "u_collector.drn_beat": COLUMNS * BEAT_INDEX_BITS,
}


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: check_broadcasts.py NETLIST")
    path = sys.argv[1]
    try:
        with open(path) as netlist:
            text = netlist.read()
    except OSError as error:
        raise SystemExit(f"FAIL broadcasts: cannot read {path}: {error}")

    # instances: MASTER \NAME ( .PIN(NET), ... );
    instance = re.compile(r"^\s*(\w+)\s+\\(\S+)\s*\((.*?)\);", re.M | re.S)
    found = {name: {} for name in EXPECTED}
    for master, name, body in instance.findall(text):
        match = re.fullmatch(r"(.+)\[(\d+)\]\$_\w+", name)
        if not match or match.group(1) not in EXPECTED:
            continue
        outputs = re.findall(r"\.(QN?)\(([^()]*)\)", body)
        if not outputs:
            raise SystemExit(f"FAIL broadcasts: flop {name} ({master}) has no Q or QN pin in {path}")
        found[match.group(1)].setdefault(int(match.group(2)), []).append((name, outputs[0][1].strip()))

    faults = 0
    nets = {}
    for register, bits in EXPECTED.items():
        flops = found[register]
        missing = sorted(set(range(bits)) - set(flops))
        extra = sorted(set(flops) - set(range(bits)))
        doubled = sorted(bit for bit, names in flops.items() if len(names) > 1)
        for name, net in (entry for names in flops.values() for entry in names):
            nets.setdefault(net, []).append(name)
        if missing or extra or doubled:
            faults += 1
            print(f"FAIL {register}: {len(flops)} of {bits} bits as flops"
                  f"{', missing ' + ' '.join(map(str, missing)) if missing else ''}"
                  f"{', unexpected ' + ' '.join(map(str, extra)) if extra else ''}"
                  f"{', doubled ' + ' '.join(map(str, doubled)) if doubled else ''}")
        else:
            print(f"PASS {register}: {bits} bits, one flop each")
    shared = {net: names for net, names in nets.items() if len(names) > 1}
    for net, names in sorted(shared.items()):
        faults += 1
        print(f"FAIL net {net} driven by {len(names)} broadcast flops: {' '.join(names)}")
    if faults:
        raise SystemExit(f"BROADCASTS FAIL: {faults} faults in {path}")
    print(f"BROADCASTS PASS: {path}")


if __name__ == "__main__":
    main()
