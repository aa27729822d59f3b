#!/usr/bin/env python3
# ==============================================================================
# handoff_model_table.py : timing model against flat timing, by interface
# ==============================================================================

import argparse
import re
import sys

# Interfaces of each level, by port name
INTERFACES = {
    "lcor_top": [
        ("event lanes", "input", r"lane_(valid|data)\["),
        ("lane ready", "output", r"lane_ready\["),
        ("result stream", "output", r"res_(tvalid|tdata|tlast)"),
        ("result ready", "input", r"res_tready$"),
        ("scan in", "input", r"scan_(in\[|en$)"),
        ("scan out", "output", r"scan_out\["),
        ("reset", "input", r"rst_n$"),
    ],
    "lcor_tile": [
        ("update", "input", r"upd_(valid|pixel|code)\["),
        ("clear", "input", r"ctl_clear$"),
        ("drain request", "input", r"drn_(req$|beat\[)"),
        ("drain data", "output", r"drn_(valid$|data\[)"),
        ("scan in", "input", r"scan_(in\[|en$)"),
        ("scan out", "output", r"scan_out\["),
        ("reset", "input", r"rst_n$"),
    ],
}

# What each figure is, and which way of a difference is optimistic
FIGURES = {
    ("input", "late"): ("setup need", max),
    ("input", "early"): ("hold need", max),
    ("output", "late"): ("latest output", max),
    ("output", "early"): ("earliest output", min),
}

COLUMNS = ["late", "early", "late_derated", "early_derated"]


def read_figures(path):
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:2] != ["port", "direction"] or any(name not in header for name in COLUMNS):
            raise SystemExit(f"FAIL {path}: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = dict(zip(header, line.rstrip("\n").split("\t")))
            if len(fields) != len(header):
                raise SystemExit(f"FAIL {path} line {number}: {line.strip()}")
            values = {}
            for name in COLUMNS:
                values[name] = float(fields[name]) if fields[name] else None
            values["direction"] = fields["direction"]
            values["sram"] = fields.get("sram") == "1"
            rows[fields["port"]] = values
    if not rows:
        raise SystemExit(f"FAIL {path}: no port")
    return rows


def interface_of(port, direction, interfaces):
    for name, kind, pattern in interfaces:
        if kind == direction and re.match(pattern, port):
            return name
    return None


# The SoC times a model with its own derates, which apply to the model's
# delay arcs and not to its setup and hold constraints; the views fold the
# level's derates into those constraints. So each figure is judged with the
# sign-off derates on both sides, and the difference without them, where the
# folded constraints stand apart by design, is given for reference only.
def compare(corner, flat, model, tolerance, interfaces, problems):
    lines = []
    if set(flat) != set(model):
        problems.append(f"{corner}: ports differ, flat only {sorted(set(flat) - set(model))[:5]}, "
                        f"model only {sorted(set(model) - set(flat))[:5]}")
    groups = {}
    for port, values in flat.items():
        name = interface_of(port, values["direction"], interfaces)
        if name is None:
            problems.append(f"{corner}: port {port} belongs to no interface")
            continue
        groups.setdefault(name, []).append(port)

    for name, kind, _ in interfaces:
        ports = [port for port in groups.get(name, []) if port in model]
        if not ports:
            problems.append(f"{corner}: no port of {name}")
            continue
        estimate = any(flat[port]["sram"] for port in ports)
        for column in ("late", "early"):
            label, pick = FIGURES[(kind, column)]
            derated = column + "_derated"
            timed = [port for port in ports
                     if any(side[port][key] is not None for side in (flat, model) for key in (column, derated))]
            if not timed:
                lines.append((name, label, None, None, None, None, None, estimate))
                continue
            missing = [port for port in timed
                       if any(side[port][key] is None for side in (flat, model) for key in (column, derated))]
            if missing:
                problems.append(f"{corner}: {name} {label} has a path on one side only, at {missing[:3]}")
                continue
            flat_value = pick(flat[port][derated] for port in timed)
            model_value = pick(model[port][derated] for port in timed)
            port_worst = max(timed, key=lambda port: abs(model[port][derated] - flat[port][derated]))
            port_difference = model[port_worst][derated] - flat[port_worst][derated]
            underated_difference = (pick(model[port][column] for port in timed)
                                    - pick(flat[port][column] for port in timed))
            if abs(port_difference) > tolerance:
                problems.append(f"{corner}: {name} {label} differs by {port_difference:+.1f} ps at {port_worst}, "
                                f"tolerance {tolerance} ps")
            lines.append((name, label, flat_value, model_value, model_value - flat_value,
                          port_difference, underated_difference, estimate))
    return lines


def render(corner, lines):
    headers = ["Interface", "Figure", "Flat", "Model", "Difference", "Worst port", "Underated"]
    cells = []
    for name, label, flat_value, model_value, difference, port_difference, underated, estimate in lines:
        def number(value, signed=False):
            if value is None:
                return "--"
            return f"{value:+.1f}" if signed else f"{value:.1f}"
        cells.append([name + (" (est.)" if estimate else ""), label, number(flat_value), number(model_value),
                      number(difference, True), number(port_difference, True), number(underated, True)])
    widths = [max(len(headers[i]), *(len(row[i]) for row in cells)) for i in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    text = [f"{corner}, ps, with the sign-off derates", "", rule,
            "  ".join(h.ljust(w) for h, w in zip(headers, widths)).rstrip(), rule]
    text += ["  ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip() for row in cells]
    text += [rule, ""]
    return "\n".join(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=sorted(INTERFACES), default="lcor_top")
    parser.add_argument("--tolerance", type=float, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("runs", nargs="+", help="CORNER FLAT.tsv MODEL.tsv, repeated")
    arguments = parser.parse_args()
    if len(arguments.runs) % 3:
        raise SystemExit("FAIL runs come as CORNER FLAT MODEL")

    problems = []
    tables = []
    for index in range(0, len(arguments.runs), 3):
        corner, flat_path, model_path = arguments.runs[index:index + 3]
        lines = compare(corner, read_figures(flat_path), read_figures(model_path), arguments.tolerance,
                        INTERFACES[arguments.level], problems)
        tables.append(render(corner, lines))

    with open(arguments.out, "w") as out:
        out.write("\n".join(tables))
    print("\n".join(tables))
    for problem in problems:
        print(f"  {problem}")
    if problems:
        print(f"FAIL {arguments.level} timing models against flat timing: {len(problems)} problems")
        return 1
    print(f"PASS {arguments.level} timing models within {arguments.tolerance:g} ps of flat timing at every port, "
          "both with the sign-off derates")
    return 0


if __name__ == "__main__":
    sys.exit(main())
