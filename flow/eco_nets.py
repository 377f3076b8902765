# ============================================================================
# eco_nets.py
# Splice of rerouted nets and compare of held nets
# ============================================================================

import argparse
import re
import sys

ENTRY = re.compile(r"^\s*- (\S+)")
PIN = re.compile(r"\( (\S+) (\S+) \)")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_lines(path):
    try:
        return open(path).read().split("\n")
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def nets_section(lines, path):
    """Line span of the NETS section and the span of each entry by name."""
    start = end = None
    for number, line in enumerate(lines):
        if line.startswith("NETS "):
            start = number
        elif start is not None and line.startswith("END NETS"):
            end = number
            break
    if start is None or end is None:
        fail(f"{path} has no complete NETS section")
    entries = {}
    name = None
    for number in range(start + 1, end):
        line = lines[number]
        if name is None:
            match = ENTRY.match(line)
            if not match:
                fail(f"{path} line {number + 1} is not understood: {line.strip()}")
            name, first = match.group(1), number
            if name in entries:
                fail(f"{path} names net {name} twice")
        if line.rstrip().endswith(";"):
            entries[name] = (first, number + 1)
            name = None
    if name is not None:
        fail(f"{path} ends its NETS section inside net {name}")
    return start, end, entries


def special_section(lines):
    """Lines of the SPECIALNETS section, or None where the file has none."""
    start = next((number for number, line in enumerate(lines) if line.startswith("SPECIALNETS ")), None)
    if start is None:
        return None
    end = next((number for number in range(start, len(lines)) if lines[number].startswith("END SPECIALNETS")),
               len(lines))
    return lines[start:end + 1]


def pins(text):
    """Connections of an entry, read up to its first option."""
    head = text.split(" + ", 1)[0]
    return sorted(PIN.findall(head))


def read_touched(path):
    names = [line.strip() for line in read_lines(path) if line.strip() and not line.startswith("#")]
    if not names:
        fail(f"{path} lists no touched net")
    return names


def splice(arguments):
    patched = read_lines(arguments.patched)
    routed = read_lines(arguments.routed)
    touched = read_touched(arguments.touched)
    _, _, patched_entries = nets_section(patched, arguments.patched)
    _, _, routed_entries = nets_section(routed, arguments.routed)

    replacement = {}
    for name in touched:
        for entries, path in ((patched_entries, arguments.patched), (routed_entries, arguments.routed)):
            if name not in entries:
                fail(f"touched net {name} is not in {path}")
        first, last = routed_entries[name]
        text = routed[first:last]
        old_first, old_last = patched_entries[name]
        if pins("\n".join(text)) != pins("\n".join(patched[old_first:old_last])):
            fail(f"net {name} has other connections after the route")
        replacement[old_first] = (old_last, text)

    output = []
    number = 0
    while number < len(patched):
        if number in replacement:
            last, text = replacement[number]
            output.extend(text)
            number = last
        else:
            output.append(patched[number])
            number += 1
    with open(arguments.out, "w") as channel:
        channel.write("\n".join(output))
    print(f"spliced nets {len(touched)} into {arguments.out}")


def held(arguments):
    reference = read_lines(arguments.reference)
    edited = read_lines(arguments.edited)
    touched = set(read_touched(arguments.touched))
    _, _, reference_entries = nets_section(reference, arguments.reference)
    _, _, edited_entries = nets_section(edited, arguments.edited)

    differ = []
    for name, (first, last) in reference_entries.items():
        if name in touched:
            continue
        if name not in edited_entries:
            differ.append(f"{name}: missing")
            continue
        edited_first, edited_last = edited_entries[name]
        if reference[first:last] != edited[edited_first:edited_last]:
            differ.append(f"{name}: wiring or connections differ")
    added = sorted(set(edited_entries) - set(reference_entries) - touched)
    for name in added:
        differ.append(f"{name}: not in the reference and not touched")
    missing = sorted(touched - set(edited_entries))
    for name in missing:
        differ.append(f"{name}: touched but not in {arguments.edited}")

    if special_section(reference) != special_section(edited):
        differ.append("SPECIALNETS: the supply wiring differs")

    held_count = len(set(reference_entries) - touched)
    if differ:
        print(f"FAIL held nets: {len(differ)} differences over {held_count} held nets and SPECIALNETS")
        print("\n".join(f"  {line}" for line in differ[:20]))
        sys.exit(1)
    routed = sum(1 for name in touched if "+ ROUTED" in
                 "\n".join(edited[edited_entries[name][0]:edited_entries[name][1]]))
    print(f"PASS held nets: {held_count} with identical NETS text, and identical SPECIALNETS")
    print(f"nets rerouted {routed} of {len(touched)} touched")


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
command = commands.add_parser("splice")
command.add_argument("--patched", required=True)
command.add_argument("--routed", required=True)
command.add_argument("--touched", required=True)
command.add_argument("--out", required=True)
command.set_defaults(run=splice)
command = commands.add_parser("held")
command.add_argument("--reference", required=True)
command.add_argument("--edited", required=True)
command.add_argument("--touched", required=True)
command.set_defaults(run=held)
arguments = parser.parse_args()
arguments.run(arguments)
