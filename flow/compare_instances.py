# ============================================================================
# compare_instances.py
# Instances, masters and locations of two DEF files
# ============================================================================

import re
import sys

COMPONENT = re.compile(r"^\s*- (\S+) (\S+)(?: \+ SOURCE \S+)? \+ (PLACED|FIXED|FIRM|COVER) "
                       r"\( (-?\d+) (-?\d+) \) (\S+) ;$")


def components(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"FAIL cannot read {path}: {error}")
    found = {}
    declared = None
    inside = False
    for number, line in enumerate(lines, 1):
        if line.startswith("COMPONENTS "):
            declared = int(line.split()[1])
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            inside = False
            break
        if not inside:
            continue
        match = COMPONENT.match(line)
        if not match:
            sys.exit(f"FAIL {path} line {number} is not understood: {line.strip()}")
        name, master, _, x, y, orient = match.groups()
        if name in found:
            sys.exit(f"FAIL {path} names {name} twice")
        found[name] = (master, int(x), int(y), orient)
    if declared is None or inside:
        sys.exit(f"FAIL {path} has no complete COMPONENTS section")
    if declared != len(found):
        sys.exit(f"FAIL {path} declares {declared} components and lists {len(found)}")
    return found


if len(sys.argv) != 3:
    sys.exit("usage: compare_instances.py REFERENCE.def EDITED.def")
reference, edited = components(sys.argv[1]), components(sys.argv[2])

differences = []
for name in sorted(set(reference) | set(edited)):
    before, after = reference.get(name), edited.get(name)
    if before != after:
        differences.append(f"  {name}: {before} -> {after}")

if differences:
    print(f"FAIL instances: {len(differences)} differ ({len(reference)} against {len(edited)})")
    print("\n".join(differences[:20]))
    sys.exit(1)
print(f"PASS instances: {len(reference)} with identical masters, locations and orientations")
