#!/usr/bin/env python3
# ==============================================================================
# scan_mutant.py : faulty netlist copies for the scan run
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

FLOP = re.compile(r"^ SDFHx\d_ASAP7_75t_\w+ (\S+)\s+\((.*?)\);", re.M | re.S)


def pin_net(connections, pin):
    match = re.search(r"\." + pin + r"\(([^()]*)\)", connections)
    if not match:
        sys.exit(f"scan_mutant.py: pin {pin} not found in '{connections[:80]}'")
    return match.group(1).strip()


def add_cells(text, wires, cells):
    position = text.rindex("endmodule")
    declarations = "".join(f" wire {wire};\n" for wire in wires)
    return text[:position] + declarations + "".join(cells) + text[position:]


# ------------------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------------------

# The scan enable is taken through one register at the block's pin, the case
# of finding DR-8 in the Cochranix-LCOR Design Review, so the block shifts for
# one cycle more.
def scan_enable_register(text, index):
    body_start = text.index(";") + 1
    body = text[body_start:]
    body, count = re.subn(r"\((\s*)scan_en(\s*)\)", r"(\1scan_en_registered\2)", body)
    if count == 0:
        sys.exit("scan_mutant.py: no pin connected to scan_en")
    cells = [" DFFHQNx1_ASAP7_75t_L scan_en_register (.CLK(clk),\n    .D(scan_en),\n    .QN(scan_en_register_n));\n",
             " INVx1_ASAP7_75t_L scan_en_register_inverter (.A(scan_en_register_n),\n    .Y(scan_en_registered));\n"]
    return add_cells(text[:body_start] + body, ["scan_en_register_n", "scan_en_registered"], cells)


def nth_flop(text, index):
    flops = list(FLOP.finditer(text))
    if not flops:
        sys.exit("scan_mutant.py: no scan flops")
    return flops[index % len(flops)]


# One flop's scan enable is tied low, so it never shifts.
def scan_enable_tied(text, index):
    flop = nth_flop(text, index)
    connections = flop.group(2)
    changed = re.sub(r"\.SE\([^()]*\)", ".SE(scan_en_tied)", connections)
    text = text[:flop.start(2)] + changed + text[flop.end(2):]
    return add_cells(text, ["scan_en_tied"], [" TIELOx1_ASAP7_75t_L scan_en_tie (.L(scan_en_tied));\n"])


# One flop's scan input is moved to its data input, which breaks its chain.
def broken_chain(text, index):
    flop = nth_flop(text, index)
    connections = flop.group(2)
    changed = re.sub(r"\.SI\([^()]*\)", f".SI({pin_net(connections, 'D')})", connections)
    return text[:flop.start(2)] + changed + text[flop.end(2):]


# A line that the netlist reader does not know
def unreadable_line(text, index):
    return add_cells(text, [], [" specify\n endspecify\n"])


FAULTS = {
    "scan-enable-register": scan_enable_register,
    "scan-enable-tied":     scan_enable_tied,
    "broken-chain":         broken_chain,
    "unreadable-line":      unreadable_line,
}


def main():
    parser = argparse.ArgumentParser(description="faulty netlist copies for the scan run")
    parser.add_argument("fault", choices=sorted(FAULTS))
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--index", type=int, default=700, help="which scan flop a single-flop fault takes")
    arguments = parser.parse_args()

    text = Path(arguments.netlist).read_text()
    Path(arguments.output).write_text(FAULTS[arguments.fault](text, arguments.index))
    print(f"{arguments.fault} written to {arguments.output}")


if __name__ == "__main__":
    main()
