#!/usr/bin/env python3
# ============================================================================
# power_windows.py
# Workload windows, idle power ratio and warp latency
# ============================================================================

import argparse
import json
import re
import sys

FIGURE = re.compile(r"^FIGURE (\w+) (\S+)$", re.M)
WINDOW_FIGURES = ("full_start_ns", "full_end_ns", "idle_start_ns", "idle_end_ns")
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")

# Classes of the clock network walk and the breakdown row of each. A
# register's internal power goes to its clock branch, its switching power
# to the data.
CLOCK_CLASSES = {
    "ungated_buffer":   "clock tree to the gates",
    "ungated_logic":    "clock tree to the gates",
    "gate":             "clock gates",
    "ungated_register": "ungated registers",
    "gated_buffer":     "gated branches",
    "gated_logic":      "gated branches",
    "gated_register":   "gated branches",
}
BREAKDOWN_ROWS = ("leakage", "clock tree to the gates", "clock gates", "ungated registers",
                  "gated branches", "data")

STATE_FIELD = re.compile(r"\((T0|T1|TX) ")
SAIF_RECORD = re.compile(r"^\((?:\\.|[^\s()\\])+ \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\)(?: \((?:TC|IG) \d+\))*\)$")


class Failure(Exception):
    pass


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")


def bench_figures(path):
    text = read(path)
    if not re.search(r"^BENCH PASS$", text, re.M) or re.search(r"BENCH FAIL|%Error", text):
        raise Failure(f"{path}: the bench did not pass")
    figures = {}
    for name, value in FIGURE.findall(text):
        figures[name] = value
    return figures


def picoseconds(figures, name, path):
    if name not in figures:
        raise Failure(f"{path}: no figure {name}")
    try:
        return round(float(figures[name]) * 1000.0)
    except ValueError:
        raise Failure(f"{path}: figure {name} is not a number: {figures[name]}")


def windows(path):
    figures = bench_figures(path)
    full_start, full_end, idle_start, idle_end = (picoseconds(figures, name, path) for name in WINDOW_FIGURES)
    if not 0 < full_start < full_end <= idle_start < idle_end:
        raise Failure(f"{path}: windows out of order: full {full_start} to {full_end} ps, "
                      f"idle {idle_start} to {idle_end} ps")
    return {"full": (full_start, full_end), "idle": (idle_start, idle_end)}


# ---------------------------------------------------------------- reports

def saif_duration_ps(path):
    text = read(path)[:2000]
    duration = re.search(r"\(DURATION (\d+)\)", text)
    timescale = re.search(r"\(TIMESCALE (\d+) ?(fs|ps|ns|us)\)", text)
    if not duration or not timescale:
        raise Failure(f"{path}: no DURATION or TIMESCALE")
    factor = {"fs": 0.001, "ps": 1.0, "ns": 1000.0, "us": 1.0e6}[timescale.group(2)]
    return int(duration.group(1)) * int(timescale.group(1)) * factor


def unknown_share(path):
    """Share of pin time that the run spent at X or Z, over the written pins."""
    text = read(path)
    duration = re.search(r"^\(DURATION (\d+)\)$", text, re.M)
    if not duration:
        raise Failure(f"{path}: no DURATION")
    duration = int(duration.group(1))
    unknown = 0
    total = 0
    for number, line in enumerate(text.splitlines(), 1):
        if not STATE_FIELD.search(line):
            continue
        record = SAIF_RECORD.match(line)
        if not record:
            raise Failure(f"{path}:{number}: cannot read the record: {line.strip()}")
        zero, one, other = (int(value) for value in record.groups())
        if zero + one + other != duration:
            raise Failure(f"{path}:{number}: state times add up to {zero + one + other}, the duration is {duration}")
        unknown += other
        total += duration
    if total == 0:
        raise Failure(f"{path}: no state durations")
    return unknown / total


def power_groups(path):
    """Total power of each group, and its internal, switching and leakage parts."""
    groups = {}
    parts = {}
    for line in read(path).splitlines():
        fields = line.split()
        if len(fields) >= 5 and fields[0] in GROUPS:
            try:
                parts[fields[0]] = tuple(float(field) for field in fields[1:5])
            except ValueError:
                raise Failure(f"{path}: cannot read the line: {line.strip()}")
            groups[fields[0]] = parts[fields[0]][3]
    for name in GROUPS:
        if name not in groups:
            raise Failure(f"{path}: no {name} row")
    return groups, parts


def macro_total(path):
    total = 0.0
    count = 0
    for line in read(path).splitlines():
        fields = line.split()
        if len(fields) == 5 and re.match(r"^[-+0-9.e]+$", fields[3]):
            total += float(fields[3])
            count += 1
    if count == 0:
        raise Failure(f"{path}: no macro listed")
    return total, count


def annotation(path):
    counts = {}
    for line in read(path).splitlines():
        if line.startswith(("Unannotated", "Annotated")):
            break
        fields = line.split()
        if len(fields) == 2 and fields[1].isdigit():
            counts[fields[0]] = int(fields[1])
        elif fields:
            raise Failure(f"{path}: cannot read the line: {line.strip()}")
    total = sum(counts.values())
    if total == 0:
        raise Failure(f"{path}: no pin counted")
    return counts.get("saif", 0), total


def breakdown(folder, cells):
    """Cell power of a window by its share of the clock network, in W."""
    classes = {}
    for number, line in enumerate(read(f"{folder}/classes.txt").splitlines(), 1):
        fields = line.split()
        if len(fields) != 2 or fields[0] not in CLOCK_CLASSES:
            raise Failure(f"{folder}/classes.txt:{number}: cannot read the line: {line.strip()}")
        classes[fields[1]] = fields[0]
    if not any(kind == "gate" for kind in classes.values()):
        raise Failure(f"{folder}/classes.txt: no clock gate on the clock network")
    try:
        instances = json.loads(read(f"{folder}/instances.json"))
        rows = dict.fromkeys(BREAKDOWN_ROWS, 0.0)
        for instance in instances:
            internal, switching, leakage = (float(instance[key]) for key in ("internal", "switching", "leakage"))
            kind = classes.get(re.sub(r"\\(.)", r"\1", instance["name"]), "data")
            rows["leakage"] += leakage
            if kind.endswith("_register"):
                rows[CLOCK_CLASSES[kind]] += internal
                rows["data"] += switching
            else:
                rows[CLOCK_CLASSES.get(kind, "data")] += internal + switching
    except (ValueError, KeyError, TypeError) as error:
        raise Failure(f"{folder}/instances.json: cannot read the instance powers: {error}")
    total = sum(rows.values())
    if abs(total - cells) > 1.0e-3 * cells:
        raise Failure(f"{folder}: the breakdown adds up to {total:.6e} W, the cells to {cells:.6e} W")
    return rows


def macro_clocks(path):
    """Toggle density of each macro's clock pin, by macro, from the run's activity."""
    clocks = {}
    for number, line in enumerate(read(path).splitlines(), 1):
        fields = line.split()
        if fields[:2] != ["POWER", "macro_clock"]:
            continue
        if len(fields) != 5:
            raise Failure(f"{path}:{number}: cannot read the macro clock line: {line.strip()}")
        try:
            density = float(fields[3])
        except ValueError:
            raise Failure(f"{path}:{number}: cannot read the density: {line.strip()}")
        if fields[4] not in ("saif", "vcd"):
            raise Failure(f"{path}:{number}: the clock pin of {fields[2]} takes no activity from the run "
                          f"({fields[4]})")
        clocks[fields[2]] = density
    if not clocks:
        raise Failure(f"{path}: no macro clock pin listed")
    return clocks


def missing_liberty(path):
    """Cells without a Liberty view, other than physical-only cells."""
    missing = []
    for line in read(path).splitlines():
        fields = line.split()
        if len(fields) == 3 and fields[0] == "POWER" and fields[1] == "no_liberty":
            if not re.match(r"^(TAPCELL|FILLER|DECAP)", fields[2]):
                missing.append(fields[2])
    return missing


# ---------------------------------------------------------------- commands

def command_windows(args):
    spans = windows(args.log)
    for name, (start, end) in spans.items():
        print(f"{name}_start_ps={start}")
        print(f"{name}_end_ps={end}")


def command_power(args):
    lines = []
    failures = []
    spans = windows(args.log)
    result = {}

    for name in ("full", "idle"):
        folder = f"{args.work}/{name}"
        start, end = spans[name]

        # Activity run against the reference run. At the end of the idle
        # window the bench's own finish may come before the window module's.
        log = read(f"{folder}/run.log")
        endings = [f"WINDOW END {end / 1000.0:.3f}"]
        if name == "idle":
            endings.append(f"FIGURE idle_end_ns {end / 1000.0:.3f}")
        if not any(ending in log for ending in endings):
            raise Failure(f"{folder}/run.log: the run did not reach the window's end at {end / 1000.0:.3f} ns")
        reference = [line for line in read(args.log).splitlines() if " NOTE " in line]
        for line in [line for line in log.splitlines() if " NOTE " in line]:
            if line not in reference:
                raise Failure(f"{folder}/run.log departs from the reference run: {line}")

        duration = saif_duration_ps(f"{folder}/activity.saif")
        if abs(duration - (end - start)) > 1.0:
            raise Failure(f"{folder}/activity.saif covers {duration:.0f} ps, the window {end - start} ps")

        groups, parts = power_groups(f"{folder}/power.rpt")
        macros, macro_count = macro_total(f"{folder}/macros.rpt")
        if abs(macros - groups["Macro"]) > 1.0e-3 * max(groups["Macro"], 1.0e-9):
            raise Failure(f"{folder}: macro instances sum to {macros:.6e} W, the Macro group is "
                          f"{groups['Macro']:.6e} W")
        cells = groups["Total"] - groups["Macro"] - groups["Pad"]

        annotated, pins = annotation(f"{folder}/annotation.rpt")
        share = annotated / pins
        unknown = unknown_share(f"{folder}/pins.saif")
        unparasitic = re.search(r"^POWER loaded_nets_without_parasitics (\d+)$", read(f"{folder}/run_power.log"), re.M)
        if not unparasitic:
            raise Failure(f"{folder}/run_power.log: no count of nets without parasitics")
        if int(unparasitic.group(1)) > 0:
            raise Failure(f"{folder}: {unparasitic.group(1)} loaded nets have no parasitics")
        missing = missing_liberty(f"{folder}/run_power.log")
        if missing:
            raise Failure(f"{folder}: cells without a Liberty view: {' '.join(sorted(set(missing))[:10])}")

        rows = breakdown(folder, cells)
        clocks = macro_clocks(f"{folder}/run_power.log")
        toggling = sorted(macro for macro, density in clocks.items() if density > 0.0)

        result[name] = cells
        result[name + " macros"] = groups["Macro"]
        result[name + " toggling"] = toggling
        lines.append(f"{name + ' window':<22} {start / 1000.0:>11.3f} to {end / 1000.0:.3f} ns")
        lines.append(f"{name + ' cells':<22} {cells * 1000.0:>11.4f} mW   "
                     f"(total {groups['Total'] * 1000.0:.4f} mW less {macro_count} macros "
                     f"{groups['Macro'] * 1000.0:.4f} mW)")
        lines.append(f"{name + ' annotation':<22} {share * 100.0:>11.2f} %    ({annotated} of {pins} pins)")
        lines.append(f"{name + ' unknown time':<22} {unknown * 100.0:>11.2f} %")
        for group in ("Sequential", "Clock", "Combinational", "Macro"):
            internal, switching, leakage, _ = (value * 1000.0 for value in parts[group])
            lines.append(f"{name + ' ' + group.lower():<22} {internal:>11.4f} mW internal, "
                         f"{switching:.4f} mW switching, {leakage:.4f} mW leakage")
        for row in BREAKDOWN_ROWS:
            lines.append(f"{name + ' ' + row:<36} {rows[row] * 1000.0:>9.4f} mW {rows[row] / cells * 100.0:>6.2f} %")
        lines.append(f"{name + ' macro clocks':<22} {len(toggling):>11d} of {len(clocks)} toggling")
        if share < args.annotation_min:
            failures.append(f"annotation: {share * 100.0:.2f}% of pins annotated in the {name} window, at least "
                            f"{args.annotation_min * 100.0:.2f}% needed")
        if unknown > args.unknown_max:
            failures.append(f"unknown: {unknown * 100.0:.2f}% of pin time unknown in the {name} window, at most "
                            f"{args.unknown_max * 100.0:.2f}% allowed")

    if result["full"] <= 0.0:
        raise Failure(f"full-load standard-cell power is {result['full']} W")
    ratio = result["idle"] / result["full"]
    lines.append(f"{'idle / full':<22} {ratio * 100.0:>11.2f} %")
    lines.append(f"{'limit':<22} {args.limit * 100.0:>11.2f} %")
    if ratio > args.limit:
        failures.append(f"ratio: idle power is {ratio * 100.0:.2f}% of full-load power, "
                        f"at most {args.limit * 100.0:.2f}% allowed")

    # Limits in mW, each taken only when given
    bounds = (("idle cells", result["idle"], args.idle_cells_max),
              ("idle macros", result["idle macros"], args.idle_macros_max),
              ("full cells", result["full"], args.full_cells_max))
    for label, value, bound in bounds:
        if bound is None:
            continue
        lines.append(f"{label + ' limit':<22} {bound:>11.4f} mW")
        if value * 1000.0 > bound:
            failures.append(f"{label}: {value * 1000.0:.4f} mW, at most {bound:.4f} mW allowed")
    if args.idle_macro_clocks and result["idle toggling"]:
        failures.append(f"idle macro clocks: {len(result['idle toggling'])} macro clock pins toggle in the "
                        f"idle window: {' '.join(result['idle toggling'])}")
    return lines, failures


def command_latency(args):
    figures = bench_figures(args.log)
    if "warp_latency_cycles" not in figures:
        raise Failure(f"{args.log}: no figure warp_latency_cycles")
    try:
        latency = int(figures["warp_latency_cycles"])
    except ValueError:
        raise Failure(f"{args.log}: warp_latency_cycles is not a whole number: {figures['warp_latency_cycles']}")
    lines = [f"{'warp latency':<22} {latency:>11d} cycles",
             f"{'limit':<22} {args.limit:>11d} cycles"]
    failures = []
    if latency > args.limit:
        failures.append(f"latency: {latency} cycles, at most {args.limit} allowed")
    return lines, failures


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    parse = commands.add_parser("windows", help="print the two windows of a bench log in ps")
    parse.add_argument("--log", required=True)

    power = commands.add_parser("power", help="judge the idle to full-load power ratio")
    power.add_argument("--log", required=True, help="bench log of the reference run")
    power.add_argument("--work", required=True, help="folder with full/ and idle/")
    power.add_argument("--limit", type=float, required=True)
    power.add_argument("--annotation-min", type=float, required=True)
    power.add_argument("--unknown-max", type=float, required=True)
    power.add_argument("--summary", required=True)
    power.add_argument("--idle-cells-max", type=float, help="mW")
    power.add_argument("--idle-macros-max", type=float, help="mW")
    power.add_argument("--full-cells-max", type=float, help="mW")
    power.add_argument("--idle-macro-clocks", action="store_true",
                       help="fail when a macro clock pin toggles in the idle window")

    latency = commands.add_parser("latency", help="judge the warp-blend latency of a bench log")
    latency.add_argument("--log", required=True)
    latency.add_argument("--limit", type=int, required=True)
    latency.add_argument("--summary", required=True)

    args = parser.parse_args()
    if args.command == "windows":
        try:
            command_windows(args)
        except Failure as failure:
            sys.exit(f"power_windows: {failure}")
        return

    try:
        lines, failures = (command_power if args.command == "power" else command_latency)(args)
    except Failure as failure:
        lines, failures = [], [f"error: {failure}"]
    lines += [f"FAIL {failure}" for failure in failures]
    lines.append("FAIL" if failures else "PASS")
    with open(args.summary, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
