#!/usr/bin/env python3
# ============================================================================
# check_clock_arcs.py
# Clock tree arcs of the timing models against routed timing
# ============================================================================

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_arcs import interpolate, model_pins  # noqa: E402
from check_views import table_values  # noqa: E402

KINDS = ("min_clock_tree_path", "max_clock_tree_path")
CLOCKS = ("clk", "rclk")


def fail(text):
    print(f"FAIL {text}")
    sys.exit(1)


def model_value(found, pin, kind, edge, slew):
    """The model's insertion delay at a port transition, or None without the arc."""
    tables = [group for timing in pin.find("timing")
              if timing.attributes.get("timing_type") == kind
              for group in timing.groups if group.kind == f"cell_{edge}"]
    if len(tables) != 1:
        return None
    variables, axes = found[tables[0].args[0]]
    values = table_values(tables[0])
    if variables[0] != "input_net_transition" or len(axes) != 1 or len(values) != len(axes[0]):
        fail(f"{pin.args[0]}: {kind} table is not one of input transition")
    index, weight = interpolate(axes[0], slew)
    return values[index] + (values[index + 1] - values[index]) * weight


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
        if not rows:
            fail(f"{measured[corner]} is empty")
        seen = set()
        for number, words in enumerate(rows, 1):
            if len(words) != 7 or words[0] != corner or words[1] not in CLOCKS or \
                    words[2] not in KINDS or words[3] not in ("rise", "fall"):
                fail(f"{measured[corner]}:{number}: line not understood")
            _, clock, kind, edge, slew, routed, sink = words
            try:
                slew, routed = float(slew), float(routed)
            except ValueError:
                fail(f"{measured[corner]}:{number}: line not understood")
            if clock not in pins:
                fail(f"{models[corner]} has no pin {clock}")
            model = model_value(found, pins[clock], kind, edge, slew)
            if model is None:
                fail(f"{models[corner]}: {clock} has no {kind} arc for a {edge} edge")
            seen.add((clock, kind, edge))
            compared += 1

            # A max arc is optimistic when it reads earlier than the latest
            # routed arrival, a min arc when it reads later than the earliest.
            difference = model - routed
            optimism = difference if kind == "min_clock_tree_path" else -difference
            verdict = "PASS"
            if optimism > arguments.optimistic or -optimism > arguments.pessimistic:
                failures += 1
                verdict = "FAIL"
            side = "optimistic" if optimism > 0 else "pessimistic"
            lines.append(f"{verdict} {corner} {clock} {kind} {edge} at {slew:g} ps: model "
                         f"{model:.2f} ps, routed {routed:.2f} ps ({sink}), {side} by "
                         f"{abs(difference):.2f} ps")
        missing = [f"{clock} {kind} {edge}" for clock in CLOCKS for kind in KINDS
                   for edge in ("rise", "fall") if (clock, kind, edge) not in seen]
        if missing:
            fail(f"{measured[corner]} lacks {', '.join(missing)}")

    verdict = "PASS" if failures == 0 else "FAIL"
    lines.append(f"{verdict} clock tree arcs: {compared} compared, {failures} optimistic by over "
                 f"{arguments.optimistic:g} ps or pessimistic by over {arguments.pessimistic:g} ps")
    with open(arguments.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(0 if failures == 0 else 1)


if __name__ == "__main__":
    main()
