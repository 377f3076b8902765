#!/usr/bin/env python3
# ============================================================================
# check_arcs.py
# Port arcs of the timing models against routed timing
# ============================================================================

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_views import parse_liberty, table_values  # noqa: E402

KINDS = ("setup", "hold", "clock_to_output_late", "clock_to_output_early")


def fail(text):
    print(f"FAIL {text}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Liberty tables
# ----------------------------------------------------------------------------

def templates(library):
    found = {}
    for template in library.find("lu_table_template"):
        variables = [template.attributes.get(f"variable_{n}") for n in (1, 2)]
        axes = []
        for n in (1, 2):
            index = template.attributes.get(f"index_{n}")
            if index is not None:
                axes.append([float(value) for value in " ".join(index).replace('"', "").split(",")])
        found[template.args[0]] = (variables, axes)
    return found


def model_pins(path):
    library = parse_liberty(path)
    cells = library.find("cell")
    if len(cells) != 1:
        fail(f"{path}: expected one cell")
    members = list(cells[0].find("pin"))
    for bus in cells[0].find("bus"):
        members.extend(bus.find("pin"))
    return templates(library), {pin.args[0]: pin for pin in members}


def interpolate(axis, value):
    """Returns (lower index, weight of the upper one), extrapolating at the ends."""
    if len(axis) == 1:
        return 0, 0.0
    upper = 1
    while upper < len(axis) - 1 and axis[upper] < value:
        upper += 1
    lower = upper - 1
    return lower, (value - axis[lower]) / (axis[upper] - axis[lower])


def lookup(found, table, first, second):
    """Bilinear value of a two-variable table at (first, second) of its variables."""
    variables, axes = found[table.args[0]]
    values = table_values(table)
    if len(axes) != 2 or len(values) != len(axes[0]) * len(axes[1]):
        fail(f"table {table.args[0]} is not a full two-variable table")
    row, row_weight = interpolate(axes[0], first)
    column, column_weight = interpolate(axes[1], second)
    width = len(axes[1])

    def at(r, c):
        return values[r * width + c]

    near = at(row, column) + (at(row, column + 1) - at(row, column)) * column_weight
    far = at(row + 1, column) + (at(row + 1, column + 1) - at(row + 1, column)) * column_weight
    return variables, near + (far - near) * row_weight


def model_value(found, pin, kind, edge, clock_slew, second):
    """The model's time for a measured point, or None where the pin has no such arc."""
    if kind in ("setup", "hold"):
        wanted = f"{kind}_rising"
        tables = [group for timing in pin.find("timing")
                  if timing.attributes.get("timing_type") == wanted
                  for group in timing.groups if group.kind == f"{edge}_constraint"]
        if len(tables) != 1:
            return None
        variables, value = lookup(found, tables[0], clock_slew, second)
        if variables != ["related_pin_transition", "constrained_pin_transition"]:
            fail(f"{pin.args[0]}: {kind} table has variables {variables}")
        return value
    load = second + float(pin.attributes.get("capacitance", "nan"))
    values = []
    for timing in pin.find("timing"):
        if timing.attributes.get("timing_type") != "rising_edge":
            continue
        for group in timing.groups:
            if group.kind == f"cell_{edge}":
                variables, value = lookup(found, group, clock_slew, load)
                if variables != ["input_net_transition", "total_output_net_capacitance"]:
                    fail(f"{pin.args[0]}: clock-to-output table has variables {variables}")
                values.append(value)
    if len(values) != 2:
        return None
    return max(values) if kind == "clock_to_output_late" else min(values)


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", action="append", required=True, metavar="CORNER=FILE")
    parser.add_argument("--measured", action="append", required=True, metavar="CORNER=FILE")
    parser.add_argument("--optimistic", type=float, required=True,
                        help="ps that an arc may read better than the routed timing")
    parser.add_argument("--pessimistic", type=float, required=True,
                        help="ps that an arc may read worse than the routed timing")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    models = dict(item.split("=", 1) for item in arguments.lib)
    measured = dict(item.split("=", 1) for item in arguments.measured)
    if set(models) != set(measured):
        fail(f"corners of the models {sorted(models)} and of the timing {sorted(measured)} differ")

    lines = []
    failures = 0
    compared = 0
    for corner in sorted(models):
        try:
            found, pins = model_pins(models[corner])
            with open(measured[corner]) as source:
                rows = [line.split() for line in source if line.strip()]
        except (OSError, ValueError) as error:
            fail(f"{corner}: {error}")
        worst = {kind: 0.0 for kind in KINDS}
        if not rows:
            fail(f"{measured[corner]} is empty")
        for number, words in enumerate(rows, 1):
            if len(words) != 7 or words[2] not in KINDS or words[3] not in ("rise", "fall"):
                fail(f"{measured[corner]}:{number}: line not understood")
            _, port, kind, edge = words[:4]
            clock_slew, second, routed = map(float, words[4:])
            if port not in pins:
                fail(f"{models[corner]} has no pin {port}")
            model = model_value(found, pins[port], kind, edge, clock_slew, second)
            if model is None:
                fail(f"{models[corner]}: {port} has no {kind} arc for a {edge} edge")
            difference = model - routed
            compared += 1
            if abs(difference) > abs(worst[kind]):
                worst[kind] = difference

            # An early arc is optimistic when it reads later than the routed
            # timing, every other arc when it reads earlier or shorter.
            optimism = difference if kind == "clock_to_output_early" else -difference
            if optimism > arguments.optimistic or -optimism > arguments.pessimistic:
                failures += 1
                side = "optimistic" if optimism > 0 else "pessimistic"
                lines.append(f"FAIL {corner} {port} {kind} {edge} at {clock_slew:g} ps and "
                             f"{second:g}: model {model:.2f} ps, routed {routed:.2f} ps, "
                             f"{side} by {abs(difference):.2f} ps")
        for kind in KINDS:
            lines.append(f"NOTE {corner} {kind}: largest difference {worst[kind]:+.2f} ps")

    verdict = "PASS" if failures == 0 else "FAIL"
    lines.append(f"{verdict} arcs: {compared} compared, {failures} optimistic by over "
                 f"{arguments.optimistic:g} ps or pessimistic by over {arguments.pessimistic:g} ps")
    with open(arguments.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if not line.startswith("FAIL ") or failures < 40))
    sys.exit(0 if failures == 0 else 1)


if __name__ == "__main__":
    main()
