#!/usr/bin/env python3
# ==============================================================================
# handoff_fault.py : faulty copies of hand-off views for the checks
# ==============================================================================

import argparse
import re
import sys


def unmatched_port(source, target):
    with open(source) as sdc:
        text = sdc.read()
    text += "set_input_delay 10.0000 -clock [get_clocks {clk}] [get_ports {lane_dta[0]}]\n"
    with open(target, "w") as sdc:
        sdc.write(text)


def moved_pin(source, target):
    with open(source) as lef:
        text = lef.read()
    pin = re.search(r"^  PIN (\S+)\n(?:(?!  END).*\n)*?\s+USE SIGNAL ;\n(?:(?!  END).*\n)*?\s+RECT\s+(\S+) (\S+) (\S+) (\S+)",
                    text, re.M)
    if not pin:
        raise SystemExit(f"{source}: no signal pin")
    for group in (4, 2):
        moved = f"{float(pin.group(group)) + 0.5:.3f}"
        text = text[:pin.start(group)] + moved + text[pin.end(group):]
    print(f"pin {pin.group(1)} moved by 0.5 um")
    with open(target, "w") as lef:
        lef.write(text)


def removed_shape(source, target):
    import klayout.db as db
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cell()
    for layer in layout.layer_indexes():
        shapes = top.shapes(layer)
        for shape in shapes.each():
            print(f"shape on {layout.get_info(layer)} removed from {top.name}")
            shapes.erase(shape)
            layout.write(target)
            return
    raise SystemExit(f"{source}: {top.name} has no shape of its own")


def slower_arc(source, target):
    with open(source) as model:
        text = model.read()
    arc = re.search(r'timing_type : setup_rising;.*?values\(([^)]*)\)', text, re.S)
    if not arc:
        raise SystemExit(f"{source}: no setup arc")
    values = re.sub(r"-?\d+\.\d+", lambda number: f"{float(number.group(0)) + 20:.5f}", arc.group(1))
    text = text[:arc.start(1)] + values + text[arc.end(1):]
    pin = re.findall(r'pin\("([^"]+)"\)', text[:arc.start()])[-1]
    print(f"setup arc of {pin} 20 ps longer")
    with open(target, "w") as model:
        model.write(text)


FAULTS = {
    "unmatched-port": unmatched_port,
    "moved-pin": moved_pin,
    "removed-shape": removed_shape,
    "slower-arc": slower_arc,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=sorted(FAULTS))
    parser.add_argument("source")
    parser.add_argument("target")
    arguments = parser.parse_args()
    FAULTS[arguments.fault](arguments.source, arguments.target)
    return 0


if __name__ == "__main__":
    sys.exit(main())
