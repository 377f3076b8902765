#!/usr/bin/env python3
# ============================================================================
# stage_slack.py
# Table of the worst slack by pipeline stage
# ============================================================================

import argparse
import sys


class ReportError(Exception):
    pass


def read_report(path):
    stages = []
    names = set()
    end = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            fields = line.rstrip("\n").split("\t")
            where = f"{path}:{number}"
            if end is not None:
                raise ReportError(f"{where}: line after the end line")
            if fields[0] == "end" and len(fields) == 3:
                try:
                    end = (int(fields[1]), int(fields[2]))
                except ValueError:
                    raise ReportError(f"{where}: cannot parse the end line")
                continue
            if fields[0] != "stage" or len(fields) != 9:
                raise ReportError(f"{where}: cannot parse '{line.strip()}'")
            stage, pattern, registers, timed, setup, setup_end, hold, hold_end = fields[1:]
            try:
                registers = int(registers)
                timed = int(timed)
            except ValueError:
                raise ReportError(f"{where}: cannot parse the register counts")
            if registers == 0 or timed == 0:
                raise ReportError(f"{where}: stage {stage} has no register with a timed "
                                  f"D pin ({pattern})")
            try:
                setup = float(setup)
                hold = float(hold)
            except ValueError:
                raise ReportError(f"{where}: cannot parse the slack of stage {stage}")
            if stage in names:
                raise ReportError(f"{where}: stage {stage} stands twice")
            names.add(stage)
            stages.append((stage, pattern, registers, timed, setup, setup_end, hold, hold_end))
    if end is None:
        raise ReportError(f"{path}: the report ends before its end line")
    if end[0] != len(stages):
        raise ReportError(f"{path}: {len(stages)} stages read, the end line counts {end[0]}")
    if end[1] != 0:
        raise ReportError(f"{path}: {end[1]} registers fall outside exactly one stage")
    return stages


def table(header, rows):
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(),
             rule]
    for row in rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--spef", required=True)
    args = parser.parse_args()

    try:
        stages = read_report(args.report)
    except (OSError, ReportError) as error:
        print(f"stage_slack: {error}", file=sys.stderr)
        return 1

    header = ["Stage", "Registers", "Count", "Timed", "Worst setup (ps)", "Worst hold (ps)",
              "Setup endpoint", "Hold endpoint"]
    rows = [[f"``{stage}``", f"``{pattern}``", str(registers), str(timed), f"{setup:.1f}",
             f"{hold:.1f}", f"``{setup_end}``", f"``{hold_end}``"]
            for stage, pattern, registers, timed, setup, setup_end, hold, hold_end in stages]

    title = "Worst slack by pipeline stage"
    lines = [
        title,
        "=" * len(title),
        "",
        "The table below gives, for each register stage of the normalizer and the warp",
        "pipeline, the worst setup and hold slack of the paths that end at the D pins of",
        "its registers. Timing is at the slow corner (SS libraries, typical SRAM views",
        "derated) with the functional constraints and the extracted parasitics. Scan",
        "inputs are left out, because they capture nothing while scan_en is low. A",
        "register whose D pin is tied to a constant has no timed path, so Timed can be",
        "lower than Count.",
        "",
        "This file was written by flow/stage_slack.tcl in the router and by",
        f"flow/stage_slack.py, from ``{args.odb}`` and ``{args.spef}``.",
        "",
    ]
    lines += table(header, rows)
    worst_setup = min(stages, key=lambda stage: stage[4])
    worst_hold = min(stages, key=lambda stage: stage[6])
    lines += [
        "",
        f"The worst setup slack is {worst_setup[4]:.1f} ps in ``{worst_setup[0]}``, and the "
        f"worst hold slack is {worst_hold[6]:.1f} ps in ``{worst_hold[0]}``.",
    ]
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
