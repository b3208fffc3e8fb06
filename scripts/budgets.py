#!/usr/bin/env python3
"""Partition port budgets from flat timing.

Reads the slack of every partition crossing in flat timing (FLAT_DIR/MODE_CORNER.crossings.tsv,
written by scripts/flat_timing.tcl) and of every port in the partition's own session against its
present constraints (OWN_DIR/LEVEL_MODE_CORNER.tsv, written by scripts/budget_own.tcl), and the
budgets that it was timed against (OWN_DIR/LEVEL_MODE_CORNER.sdc, the copy of the partition's
constraints that scripts/budget_own.tcl read).

For one port, a budget b moves the partition's own slack one for one: an input's or an output's
hold slack rises with its minimum delay (s(b) = s0 + b - b0), its setup slack falls with its
maximum delay (s(b) = s0 - (b - b0)). Flat timing gives the slack S of the same crossing with the
real outside. So the budgets at which the partition meets the port lie between the partition's
own bound (own slack 0) and the outside's bound (the real outside, flat slack 0):

    minimum delay (hold):   b0 - s0  <=  b  <=  b0 - s0 + S
    maximum delay (setup):  b0 + s0 - S  <=  b  <=  b0 + s0

A class of ports shares one budget, so the bounds of every port of the class and every corner are
intersected, and the budget is the middle of what remains, rounded to 5 ps towards the
partition's side: each side then keeps half of the class's common window. An empty window (a port
whose own slack is short while another's outside is tight) is reported, and the outside's bound is
taken, so that the partition repairs, unless the class names the outside as the side that repairs,
where the partition's own bound is taken.

Usage: budgets.py --flat-dir D --own-dir D --out FILE.tsv [--rst FILE.rst]
It exits non-zero if a class has no port, a port has no row, or a row has no timed path.
"""

import argparse
import fnmatch
import math
import re
import sys

CORNERS = ("SS", "FF")

# class: level, instances, direction, ports, far side, mode, and the side that repairs where
# the class's windows do not meet. The tile's lane outputs leave it to the top, which took
# 803 hold cells for the same paths in the third pass and routed clean. With the outside's
# bound (-100 ps) the tile's global route stage took 650 hold buffers and 7% more cell area,
# and its incremental global route after them ran 68 minutes without ending and was
# stopped; with the tile's own bound the same stage took 1,109 hold buffers and ended in
# 29 minutes. Why the first route ran so long was not traced.
CLASSES = [
    ("tile lane in", "ume_tile", "u_tile0 u_tile1 u_tile2 u_tile3", "input",
     "lane_in_valid lane_in_data*", "spine", "func"),
    ("tile sched in", "ume_tile", "u_tile0 u_tile1 u_tile2 u_tile3", "input",
     "fire_* cfg_*", "u_sched", "func"),
    ("tile reset", "ume_tile", "u_tile0 u_tile1 u_tile2 u_tile3", "input",
     "rst_n", "top reset copies", "func"),
    ("tile lane out", "ume_tile", "u_tile0 u_tile1 u_tile2 u_tile3", "output",
     "lane_out_* lane_in_ready", "spine", "func", "outside"),
    ("tile staged out", "ume_tile", "u_tile0 u_tile1 u_tile2 u_tile3", "output",
     "staged_*", "u_sched", "func"),
    ("tile scan in", "ume_tile", "u_tile0 u_tile1 u_tile2 u_tile3", "input",
     "scan_in*", "top scan", "shift"),
    ("tile scan out", "ume_tile", "u_tile0 u_tile1 u_tile2 u_tile3", "output",
     "scan_out*", "top scan", "shift"),
    ("sched edge in", "ume_sched", "u_sched", "input",
     "edge_valid edge_record* tbl_req tbl_write tbl_addr* tbl_wdata*", "top", "func"),
    ("sched staged in", "ume_sched", "u_sched", "input",
     "staged_*", "tiles", "func"),
    ("sched reset", "ume_sched", "u_sched", "input",
     "rst_n", "top reset copies", "func"),
    ("sched tile out", "ume_sched", "u_sched", "output",
     "fire_* cfg_*", "tiles", "func"),
    ("sched edge out", "ume_sched", "u_sched", "output",
     "edge_ready edge_enable step_done tbl_ack tbl_rdata*", "top", "func"),
    ("sched scan in", "ume_sched", "u_sched", "input",
     "scan_in*", "top scan", "shift"),
    ("sched scan out", "ume_sched", "u_sched", "output",
     "scan_out*", "top scan", "shift"),
]


def fail(message):
    print(f"BUDGETS FAIL: {message}")
    sys.exit(1)


def read_rows(path):
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not lines or lines[0].split("\t")[:5] != ["instance", "port", "direction", "setup_ps", "hold_ps"]:
        fail(f"{path} has no header")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) < 5:
            fail(f"{path}:{number}: unparsed line {line!r}")
        instance, port, direction, setup, hold = fields[:5]
        def value(text):
            if text == "none":
                return None
            try:
                return float(text)
            except ValueError:
                fail(f"{path}:{number}: unparsed value {text!r}")
        rows[(instance, port)] = (direction, value(setup), value(hold))
    return rows


def glob_match(name, pattern):
    # get_ports patterns: only * and ? are wild, brackets are literal
    regex = "".join(".*" if c == "*" else "." if c == "?" else re.escape(c) for c in pattern)
    return re.fullmatch(regex, name) is not None


DELAY = re.compile(r"^\s*set_(input|output)_delay\s+\{\*\}\$outside\s+-(min|max)\s+(-?[0-9.]+)\s+(.+?)\s*$")


def sdc_budgets(path, ports):
    """{(port, 'min'|'max'): ps} for the ports given as {name: direction}; later lines override."""
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    found = {}
    for line in text.splitlines():
        match = DELAY.match(line)
        if not match:
            if re.match(r"^\s*set_(input|output)_delay", line):
                fail(f"{path}: unparsed delay line {line!r}")
            continue
        kind, side, value, target = match.groups()
        direction = "input" if kind == "input" else "output"
        if target == "$inputs" and kind == "input":
            names = [p for p, d in ports.items() if d == "input" and p != "clk"]
        elif target == "[all_outputs]" and kind == "output":
            names = [p for p, d in ports.items() if d == "output"]
        else:
            listed = re.fullmatch(r"\[get_ports \{(.+)\}\]", target)
            if not listed:
                fail(f"{path}: unparsed delay target {target!r}")
            names = [p for p, d in ports.items() if d == direction
                     and any(glob_match(p, pattern) for pattern in listed.group(1).split())]
            if not names:
                fail(f"{path}: {target} matches no {direction}")
        for name in names:
            found[(name, side)] = float(value)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--flat-dir", required=True)
    parser.add_argument("--own-dir", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--rst")
    parser.add_argument("--modes", default="func shift")
    args = parser.parse_args()
    modes = args.modes.split()

    flat = {}
    own = {}
    budgets = {}
    for mode in modes:
        for corner in CORNERS:
            flat[(mode, corner)] = read_rows(f"{args.flat_dir}/{mode}_{corner}.crossings.tsv")
            for level in ("ume_tile", "ume_sched"):
                own[(level, mode, corner)] = read_rows(f"{args.own_dir}/{level}_{mode}_{corner}.tsv")
    for level in ("ume_tile", "ume_sched"):
        for mode in modes:
            ports = {port: row[0] for (_, port), row in own[(level, mode, "SS")].items()}
            found = [sdc_budgets(f"{args.own_dir}/{level}_{mode}_{corner}.sdc", ports) for corner in CORNERS]
            if any(other != found[0] for other in found[1:]):
                fail(f"{level} {mode}: the corners' sessions were timed against different budgets")
            budgets[(level, mode)] = found[0]

    results = []
    for name, level, instances, direction, patterns, far, mode, *rest in CLASSES:
        repairs = rest[0] if rest else "partition"
        if mode not in modes:
            continue
        ports = sorted(port for (_, port), row in own[(level, mode, "SS")].items()
                       if row[0] == direction and any(glob_match(port, p) for p in patterns.split()))
        if not ports:
            fail(f"class {name}: no port of {level} matches {patterns}")
        present = {}
        for side in ("min", "max"):
            values = {budgets[(level, mode)].get((port, side)) for port in ports}
            if None in values:
                fail(f"class {name}: a port has no -{side} delay in {level}.{mode}.sdc")
            if len(values) != 1:
                fail(f"class {name}: its ports have different -{side} delays {sorted(values)}")
            present[side] = values.pop()
        # bounds: [low, high] for each side
        bounds = {"min": [-math.inf, math.inf], "max": [-math.inf, math.inf]}
        worst = {"flat_hold": math.inf, "own_hold": math.inf, "flat_setup": math.inf, "own_setup": math.inf}
        count = 0
        for corner in CORNERS:
            for instance in instances.split():
                for port in ports:
                    key = (instance, port)
                    if key not in flat[(mode, corner)]:
                        fail(f"class {name}: no flat row for {instance}/{port} at {mode} {corner}")
                    _, flat_setup, flat_hold = flat[(mode, corner)][key]
                    _, own_setup, own_hold = own[(level, mode, corner)][(level, port)]
                    if flat_hold is not None and own_hold is not None:
                        b0 = present["min"]
                        bounds["min"][0] = max(bounds["min"][0], b0 - own_hold)
                        bounds["min"][1] = min(bounds["min"][1], b0 - own_hold + flat_hold)
                        worst["flat_hold"] = min(worst["flat_hold"], flat_hold)
                        worst["own_hold"] = min(worst["own_hold"], own_hold)
                        count += 1
                    if flat_setup is not None and own_setup is not None:
                        b0 = present["max"]
                        bounds["max"][0] = max(bounds["max"][0], b0 + own_setup - flat_setup)
                        bounds["max"][1] = min(bounds["max"][1], b0 + own_setup)
                        worst["flat_setup"] = min(worst["flat_setup"], flat_setup)
                        worst["own_setup"] = min(worst["own_setup"], own_setup)
        if count == 0:
            fail(f"class {name}: no timed path in flat timing and in its own session")
        chosen = {}
        notes = []
        for side in ("min", "max"):
            low, high = bounds[side]
            if math.isinf(low) or math.isinf(high):
                fail(f"class {name}: no -{side} bound")
            # rounded towards the partition's side: a lower minimum, a higher maximum
            if low <= high and high - low >= 5:
                middle = (low + high) / 2
                value = math.floor(middle / 5) * 5 if side == "min" else math.ceil(middle / 5) * 5
                chosen[side] = min(max(value, low), high)
            elif low <= high:
                middle = (low + high) / 2
                chosen[side] = math.floor(middle * 2) / 2 if side == "min" else math.ceil(middle * 2) / 2
            else:
                # the partition's own bound leaves the repair to the outside, the outside's
                # bound leaves it to the partition
                if repairs == "outside":
                    value = low if side == "min" else high
                    notes.append(f"-{side} window empty, the partition's own bound taken, the outside repairs")
                else:
                    value = high if side == "min" else low
                    notes.append(f"-{side} window empty, the outside's bound taken, the partition repairs")
                chosen[side] = math.floor(value / 5) * 5 if side == "min" else math.ceil(value / 5) * 5
        # whether the budgets in force hold on these layouts: inside the window, or on the
        # side that the class names for an empty one
        holds = {}
        for side in ("min", "max"):
            low, high = bounds[side]
            value = present[side]
            if low <= high:
                holds[side] = low - 0.05 <= value <= high + 0.05
            elif (repairs == "outside") == (side == "min"):
                holds[side] = value <= low + 0.05 if side == "min" else value >= high - 0.05
            else:
                holds[side] = value <= high + 0.05 if side == "min" else value >= low - 0.05
        results.append(dict(name=name, level=level, direction=direction, ports=len(ports), far=far, mode=mode,
                            present_holds="yes" if holds["min"] and holds["max"] else
                            "no (" + ", ".join(f"-{k}" for k in ("min", "max") if not holds[k]) + ")",
                            patterns=patterns, present_min=present["min"], present_max=present["max"],
                            min_low=bounds["min"][0], min_high=bounds["min"][1], budget_min=chosen["min"],
                            max_low=bounds["max"][0], max_high=bounds["max"][1], budget_max=chosen["max"],
                            notes="; ".join(notes), **worst))

    columns = ["name", "level", "mode", "direction", "ports", "far", "patterns", "present_min", "min_low",
               "min_high", "budget_min", "present_max", "max_low", "max_high", "budget_max",
               "flat_hold", "own_hold", "flat_setup", "own_setup", "present_holds", "notes"]
    with open(args.out, "w") as stream:
        stream.write("\t".join(columns) + "\n")
        for row in results:
            stream.write("\t".join(f"{row[c]:.1f}" if isinstance(row[c], float) else str(row[c])
                                   for c in columns) + "\n")
    if args.rst:
        with open(args.rst, "w") as stream:
            stream.write(".. generated by scripts/budgets.py\n\n")
            head = ["class", "ports", "far side", "min window", "min", "max window", "max"]
            def window(low, high):
                return f"{low:.1f} to {high:.1f}" if low <= high else f"{low:.1f} / {high:.1f}"
            body = [[r["name"], str(r["ports"]), r["far"], window(r["min_low"], r["min_high"]),
                     f"{r['budget_min']:g}", window(r["max_low"], r["max_high"]), f"{r['budget_max']:g}"]
                    for r in results]
            widths = [max(len(h), *(len(b[i]) for b in body)) for i, h in enumerate(head)]
            rule = "  ".join("=" * w for w in widths)
            stream.write(rule + "\n" + "  ".join(h.ljust(w) for h, w in zip(head, widths)) + "\n" + rule + "\n")
            for b in body:
                stream.write("  ".join(v.ljust(w) for v, w in zip(b, widths)) + "\n")
            stream.write(rule + "\n")
    for row in results:
        print(f"BUDGET {row['name']}: min {row['budget_min']:.1f} (window {row['min_low']:.1f} to "
              f"{row['min_high']:.1f}, now {row['present_min']:g}), max {row['budget_max']:.1f} (window "
              f"{row['max_low']:.1f} to {row['max_high']:.1f}, now {row['present_max']:g}); "
              f"budgets in force hold: {row['present_holds']}"
              + (f" [{row['notes']}]" if row["notes"] else ""))
    print(f"BUDGETS DONE {len(results)} classes, {args.out}")


if __name__ == "__main__":
    main()
