#!/usr/bin/env python3
# ============================================================================
# views_liberty.py
# Derated clock-to-output and clock tree tables for the timing models
# ============================================================================

# Each output of a written model carries two clock-to-output arcs, an early
# one marked with an sdf_cond and a late one, and each clock input a min
# and a max clock tree arc, all without the derates of the constraints.
# "request" lists the index points of every output's tables for
# views_outputs.tcl, and "patch" writes the times that it measured into the
# tables of each output arc and scales the clock tree arcs by the early and
# late clock derates that the same session recorded.

import argparse
import re
import sys

PIN = re.compile(r'pin\("([^"]+)"\) \{\s*direction : output;')
TEMPLATE = re.compile(r'lu_table_template\((\w+)\) \{(.*?)\}', re.S)
TABLE = re.compile(r'(cell_rise|cell_fall)\((\w+)\) \{\s*values\((.*?)\);\s*\}', re.S)
TREE = re.compile(r'timing_type : (min|max)_clock_tree_path;')
TREE_SIDE = {"min": "early", "max": "late"}


def fail(text):
    print(f"views_liberty: {text}", file=sys.stderr)
    sys.exit(1)


def closing_brace(text, start):
    """Returns the index of the brace that closes the one at start."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    fail("unbalanced braces")


def numbers(text):
    return [float(word) for word in re.findall(r"[-0-9.eE+]+", text)]


def templates(text):
    found = {}
    for match in TEMPLATE.finditer(text):
        body = match.group(2)
        variables = re.findall(r"variable_\d : (\w+);", body)
        indices = [numbers(index) for index in re.findall(r'index_\d\("([^"]*)"\)', body)]
        found[match.group(1)] = (variables, indices)
    return found


def blocks(text, start, end, keyword):
    """Yields (start, end) of each group named keyword between start and end."""
    position = start
    while True:
        position = text.find(keyword, position, end)
        if position < 0:
            return
        brace = text.index("{", position)
        close = closing_brace(text, brace)
        yield position, close
        position = close


def outputs(text):
    """Yields (name, capacitance, clock, [timing group spans]) for every output pin."""
    for match in PIN.finditer(text):
        end = closing_brace(text, text.index("{", match.start()))
        body = text[match.start():end]
        capacitance = re.search(r"\bcapacitance : ([-0-9.eE+]+);", body)
        if capacitance is None:
            fail(f"{match.group(1)} has no capacitance")
        groups = list(blocks(text, match.start(), end, "timing()"))
        clocks = set()
        for group_start, group_end in groups:
            related = re.search(r'related_pin : "(\w+)"', text[group_start:group_end])
            kind = re.search(r"timing_type : (\w+)", text[group_start:group_end])
            if related is None or kind is None or kind.group(1) != "rising_edge":
                fail(f"{match.group(1)} has an arc that is no clock-to-output arc")
            clocks.add(related.group(1))
        if len(groups) != 2 or len(clocks) != 1:
            fail(f"{match.group(1)} has {len(groups)} arcs from {sorted(clocks)}, not an early "
                 f"and a late one from one clock")
        yield match.group(1), float(capacitance.group(1)), clocks.pop(), groups


def table_axes(found, template):
    if template not in found:
        fail(f"no template {template}")
    variables, indices = found[template]
    if variables != ["input_net_transition", "total_output_net_capacitance"]:
        fail(f"template {template} has variables {variables}")
    return indices[0], indices[1]


def request(arguments):
    text = open(arguments.lib).read()
    found = templates(text)
    lines = []
    for name, capacitance, clock, groups in outputs(text):
        slews = set()
        loads = set()
        for group_start, group_end in groups:
            for table in TABLE.finditer(text, group_start, group_end):
                slew_axis, load_axis = table_axes(found, table.group(2))
                slews.update(slew_axis)
                loads.update(load_axis)
        slew_list = " ".join(f"{value:g}" for value in sorted(slews))
        load_list = " ".join(f"{value:g}" for value in sorted(loads))
        lines.append(f"{name} {clock} {capacitance:g} {{{slew_list}}} {{{load_list}}}")
    if not lines:
        fail(f"{arguments.lib} has no output pin")
    with open(arguments.out, "w") as output:
        output.write("\n".join(lines) + "\n")


def measured_times(path):
    times = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if len(words) != 7:
                fail(f"{path}:{number}: line not understood")
            port = words[0]
            slew, load, rise_early, rise_late, fall_early, fall_late = map(float, words[1:])
            times[(port, round(slew, 4), round(load, 4))] = {
                ("cell_rise", "early"): rise_early, ("cell_rise", "late"): rise_late,
                ("cell_fall", "early"): fall_early, ("cell_fall", "late"): fall_late}
    if not times:
        fail(f"{path} is empty")
    return times


def read_derates(path):
    factors = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if len(words) != 2 or words[0] not in ("early", "late") or words[0] in factors:
                fail(f"{path}:{number}: line not understood")
            try:
                factors[words[0]] = float(words[1])
            except ValueError:
                fail(f"{path}:{number}: line not understood")
    if set(factors) != {"early", "late"}:
        fail(f"{path} lacks an early or a late derate")
    return factors


def tree_edits(text, factors, edits):
    """Adds the scaled tables of every clock tree arc to edits and returns the arc count."""
    arcs = 0
    clocks = {}
    for start, end in blocks(text, 0, len(text), "timing()"):
        kind = TREE.search(text, start, end)
        if kind is None:
            continue
        pin = text.rfind('pin("', 0, start)
        name = text[pin + 5:text.index('"', pin + 5)]
        clocks.setdefault(name, []).append(kind.group(1))
        tables = list(TABLE.finditer(text, start, end))
        if sorted(table.group(1) for table in tables) != ["cell_fall", "cell_rise"]:
            fail(f"{name} has a {kind.group(1)} clock tree arc without a rise and a fall table")
        factor = factors[TREE_SIDE[kind.group(1)]]
        for table in tables:
            rows = []
            for row in re.findall(r'"([^"]*)"', table.group(3)):
                rows.append('"' + ",".join(f"{value * factor:.2f}" for value in numbers(row)) + '"')
            if not rows:
                fail(f"{name} has an empty {kind.group(1)} clock tree table")
            edits.append((table.start(3), table.end(3), ",\\\n ".join(rows)))
        arcs += 1
    if not clocks:
        fail("no clock tree arc in the model")
    for name, kinds in clocks.items():
        if sorted(kinds) != ["max", "min"]:
            fail(f"{name} has the clock tree arcs {kinds}, not one min and one max")
    return arcs


def patch(arguments):
    text = open(arguments.lib).read()
    found = templates(text)
    times = measured_times(arguments.times)
    edits = []
    pins = 0
    for name, capacitance, clock, groups in outputs(text):
        tables = []
        for group_start, group_end in groups:
            group_tables = list(TABLE.finditer(text, group_start, group_end))
            if {table.group(1) for table in group_tables} != {"cell_rise", "cell_fall"}:
                fail(f"{name} has an arc without a rise and a fall table")
            tables.append(group_tables)
        # The writer marks the early arc with an sdf_cond.
        marked = ["sdf_cond" in text[group_start:group_end] for group_start, group_end in groups]
        if sorted(marked) != [False, True]:
            fail(f"{name} has no arc marked early and one unmarked")
        roles = ["early" if early else "late" for early in marked]
        for group, role in zip(tables, roles):
            for table in group:
                slew_axis, load_axis = table_axes(found, table.group(2))
                rows = []
                for slew in slew_axis:
                    row = []
                    for load in load_axis:
                        key = (name, round(slew, 4), round(load, 4))
                        if key not in times:
                            fail(f"no time measured for {name} at {slew:g} ps and {load:g} fF")
                        row.append(f"{times[key][(table.group(1), role)]:.2f}")
                    rows.append('"' + ",".join(row) + '"')
                edits.append((table.start(3), table.end(3), ",\\\n ".join(rows)))
        pins += 1
    arcs = tree_edits(text, read_derates(arguments.derates), edits)
    for start, end, values in sorted(edits, reverse=True):
        text = text[:start] + values + text[end:]
    with open(arguments.out, "w") as output:
        output.write(text)
    print(f"views_liberty: {pins} outputs and {arcs} clock tree arcs, {len(edits)} tables derated")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    listing = commands.add_parser("request")
    listing.add_argument("--lib", required=True)
    listing.add_argument("--out", required=True)
    writing = commands.add_parser("patch")
    writing.add_argument("--lib", required=True)
    writing.add_argument("--times", required=True)
    writing.add_argument("--derates", required=True)
    writing.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if arguments.command == "request":
        request(arguments)
    else:
        patch(arguments)


if __name__ == "__main__":
    main()
