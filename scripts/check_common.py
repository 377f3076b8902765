# ============================================================================
# check_common.py
# Summary and readers shared by the layout checks
# ============================================================================

import os
import re
import sys

KEY_LINE = re.compile(r"^(\w+) = (.*)$")

# Spare cells and revision ties are kept for metal-only changes and are
# counted apart from the functional cells. A spare whose output an ECO has
# wired to a load is a functional cell again (see used_spares).
SPARE_PREFIX = "spare_"
REVISION_MARK = "gen_revision"


# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

class Summary:
    def __init__(self, check):
        self.check = check
        self.lines = []
        self.failed = []

    def report(self, status, name, detail):
        self.lines.append(f"{status} {name}: {detail}")
        if status == "FAIL":
            self.failed.append(name)

    def require(self, paths):
        for path in paths:
            if not os.path.isfile(path):
                self.report("FAIL", "input", f"{path} not found")

    def finish(self, output):
        verdict = "FAIL" if self.failed else "PASS"
        if self.failed:
            verdict += f" ({', '.join(self.failed)})"
        self.lines.append(f"{self.check}: {verdict}")
        text = "\n".join(self.lines) + "\n"
        sys.stdout.write(text)
        with open(output, "w") as handle:
            handle.write(text)
        sys.exit(1 if self.failed else 0)


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

# A line that starts with '#' is skipped only where comments is set. The
# flow-check results hold no comments, so such a line there is unparsed.
def read_keys(path, comments=False):
    values = {}
    unparsed = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or (comments and line.startswith("#")):
                continue
            match = KEY_LINE.match(line.rstrip("\n"))
            if not match:
                unparsed.append((number, line.strip()))
                continue
            values[match.group(1)] = match.group(2)
    return values, unparsed


def metal_fix_kind(name, used=frozenset()):
    if name.startswith(SPARE_PREFIX):
        return None if name in used else "spares"
    if REVISION_MARK in name:
        return "revision_ties"
    return None


# Reads a DEF up to the end of its COMPONENTS section and returns the master
# of every component with the count that the section declares. Each line
# ahead of the section is passed, split into words, to header(), and the
# component names are appended to names where it is given.
def read_components(path, header=None, names=None):
    masters = []
    inside = False
    record = ""
    declared = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not inside:
                if words[:1] == ["COMPONENTS"]:
                    inside = True
                    declared = int(words[1])
                elif header:
                    header(words)
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                return masters, declared
            record += " " + line.strip()
            if not record.rstrip().endswith(";"):
                continue
            entry = record.split()
            record = ""
            if len(entry) < 3 or entry[0] != "-":
                raise ValueError(f"unparsed component record: {' '.join(entry)[:80]}")
            masters.append(entry[2])
            if names is not None:
                names.append(entry[1])
    raise ValueError("no complete COMPONENTS section")


# ----------------------------------------------------------------------------
# Spare use
# ----------------------------------------------------------------------------

def read_pin_directions(paths):
    directions = {}
    master = pin = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) < 2:
                    continue
                if words[0] == "MACRO":
                    master, pin = words[1], None
                    directions[master] = {}
                elif master and words[0] == "PIN":
                    pin = words[1]
                elif master and pin and words[0] == "DIRECTION":
                    directions[master][pin] = words[1]
                elif words[0] == "END" and words[1] == master:
                    master = pin = None
    return directions


def net_connections(tokens):
    """Instance and pin pairs of a net record, up to its first option."""
    pairs = []
    position = 2
    while position < len(tokens) and tokens[position] not in ("+", ";"):
        if tokens[position] != "(" or position + 3 >= len(tokens) or tokens[position + 3] != ")":
            raise ValueError(f"unparsed net record: {' '.join(tokens)[:80]}")
        pairs.append((tokens[position + 1], tokens[position + 2].replace("\\", "")))
        position += 4
    return pairs


def read_spare_nets(path):
    """Port directions and the connections of every net that touches a spare."""
    ports = {}
    nets = []
    section = None
    declared = counted = 0
    record = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if section is None:
                if words[:1] == ["PINS"]:
                    section = "pins"
                elif words[:1] == ["NETS"]:
                    section, declared = "nets", int(words[1])
                continue
            if section == "pins":
                if words[:2] == ["END", "PINS"]:
                    section = None
                elif words[:1] == ["-"] and "DIRECTION" in words:
                    ports[words[1].replace("\\", "")] = words[words.index("DIRECTION") + 1]
                continue
            # The connections end at the first option, the first
            # routing line or the next net, whichever comes first.
            if words[:1] == ["("] and record:
                record += words
            else:
                if record and SPARE_PREFIX in " ".join(record):
                    nets.append(net_connections(record))
                record = []
                if words[:2] == ["END", "NETS"]:
                    break
                if words[:1] == ["-"]:
                    counted += 1
                    record = words
            if record and ("+" in record or record[-1].endswith(";")):
                if SPARE_PREFIX in " ".join(record):
                    nets.append(net_connections(record))
                record = []
        else:
            raise ValueError("no complete NETS section")
    if counted != declared:
        raise ValueError(f"NETS declares {declared} entries, {counted} read")
    return ports, nets


# A spare is used when one of its outputs drives a load, which is an input
# of another instance or an output port. The inputs of unused spares are no
# load, because every cluster's TIELO holds them. A spare that feeds a used
# spare is used too, and so is a tie left on an input of a used spare.
def used_spares(path, masters, directions):
    def direction(instance, pin):
        if instance == "PIN":
            if pin not in ports:
                raise ValueError(f"net on port {pin}, which the PINS section lacks")
            return ports[pin]
        if instance not in masters:
            raise ValueError(f"net on instance {instance}, which the COMPONENTS section lacks")
        master = masters[instance]
        if pin not in directions.get(master, {}):
            raise ValueError(f"no LEF direction for pin {pin} of {master}")
        return directions[master][pin]

    if not any(name.startswith(SPARE_PREFIX) for name in masters):
        return {}
    ports, nets = read_spare_nets(path)
    feeds = {}
    used = {}
    for pairs in nets:
        drivers = [instance for instance, pin in pairs
                   if instance.startswith(SPARE_PREFIX) and direction(instance, pin) == "OUTPUT"]
        for driver in drivers:
            for instance, pin in pairs:
                kind = direction(instance, pin)
                if instance == "PIN" and kind in ("OUTPUT", "INOUT"):
                    used.setdefault(driver, f"port {pin}")
                elif instance != "PIN" and kind in ("INPUT", "INOUT"):
                    if instance.startswith(SPARE_PREFIX):
                        feeds.setdefault(driver, []).append((instance, pin))
                    else:
                        used.setdefault(driver, f"{instance}/{pin}")

    # A spare that only feeds spares is used once one of them is
    changed = True
    while changed:
        changed = False
        for driver, loads in feeds.items():
            if driver in used:
                continue
            for instance, pin in loads:
                if instance in used:
                    used[driver] = f"{instance}/{pin}"
                    changed = True
                    break
    return used
