# ============================================================================
# check_common.py
# Summary and readers shared by the layout checks
# ============================================================================

import os
import re
import sys

KEY_LINE = re.compile(r"^(\w+) = (.*)$")

# Spare cells and revision ties are kept for metal-only changes and are
# counted apart from the functional cells.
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


def metal_fix_kind(name):
    if name.startswith(SPARE_PREFIX):
        return "spares"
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
