#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py
# Placed design against the floorplan targets
# ============================================================================

import argparse
import os
import re
import sys

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

ASPECT_RANGE = (1.45, 1.55)
UTILIZATION_RANGE = {"floorplan": (0.61, 0.70), "place": (0.61, 0.75)}
SLVT_SHARE_MAX = 0.28
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_LAYERS = {"M8", "M9"}
BANK_MASTER = "fakeram7_256x256"
BUFFER_MASTER = "fakeram_256x64"

SOUTH = ("frm_", "tli_", "tlo_", "dsc_", "scan_", "clk", "rst_n")
WEST = ("reg_", "irq_", "rclk", "rrst_n")
EDGE_LAYER = {"south": "M5", "west": "M4"}

failures = []


def report(ok, name, detail):
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
    if not ok:
        failures.append(name)


def refuse(text):
    print(f"ERROR {text}")
    sys.exit(2)


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_config(path):
    settings = {}
    text = open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
                master = None
    return sizes


def read_def(path):
    if not os.path.isfile(path):
        refuse(f"DEF {path} not found")
    design = {"components": [], "pins": [], "rows": []}
    section = None
    record = ""
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                design["dbu"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(w) for w in words if re.match(r"^-?\d+$", w)]
                design["die"] = numbers[:4]
            elif words[0] == "ROW":
                design["rows"].append((float(words[3]), float(words[4]), words[5],
                                       int(words[7]), float(words[11])))
            elif words[0] in ("COMPONENTS", "PINS"):
                section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        record += " " + line.strip()
        if not record.rstrip().endswith(";"):
            continue
        entry = record.split()
        record = ""
        if section == "COMPONENTS" and entry[0] == "-":
            placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", " ".join(entry))
            design["components"].append({
                "name": entry[1], "master": entry[2],
                "placed": placed.group(1) if placed else None,
                "x": float(placed.group(2)) if placed else None,
                "y": float(placed.group(3)) if placed else None,
                "orient": placed.group(4) if placed else None})
        elif section == "PINS" and entry[0] == "-":
            text = " ".join(entry)
            layer = re.search(r"\+ LAYER (\w+)", text)
            placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", text)
            use = re.search(r"\+ USE (\w+)", text)
            design["pins"].append({
                "name": entry[1],
                "layer": layer.group(1) if layer else None,
                "use": use.group(1) if use else "SIGNAL",
                "x": float(placed.group(2)) if placed else None,
                "y": float(placed.group(3)) if placed else None})
    for key in ("dbu", "die"):
        if key not in design:
            refuse(f"{path}: no {key.upper()} statement")
    if not design["rows"] or not design["components"] or not design["pins"]:
        refuse(f"{path}: ROW, COMPONENTS or PINS section missing or empty")
    return design


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--config", required=True)
parser.add_argument("--stage", choices=sorted(UTILIZATION_RANGE), default="place")
arguments = parser.parse_args()

config = read_config(arguments.config)
lef_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
lef_files = [os.path.join(lef_dir, f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in ("R", "L", "SL")]
lef_files += [os.path.join(lef_dir, f"{master}.lef") for master in (BANK_MASTER, BUFFER_MASTER)]
for path in lef_files:
    if not os.path.isfile(path):
        refuse(f"LEF {path} not found")
sizes = read_lef_sizes(lef_files)
design = read_def(arguments.def_file)
dbu = design["dbu"]

# Core from the rows
core_llx = min(row[0] for row in design["rows"]) / dbu
core_lly = min(row[1] for row in design["rows"]) / dbu
core_urx = max(row[0] / dbu + row[3] * row[4] / dbu for row in design["rows"])
row_height = sizes.get("TAPCELL_ASAP7_75t_R", (0, 0.27))[1]
core_ury = max(row[1] for row in design["rows"]) / dbu + row_height
die_llx, die_lly, die_urx, die_ury = [value / dbu for value in design["die"]]

for component in design["components"]:
    if component["master"] not in sizes:
        refuse(f"no LEF size for master {component['master']}")
    if component["placed"] is None:
        report(False, "placement", f"{component['name']} is not placed")

# Macro boxes
def box(component):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["x"] / dbu, component["y"] / dbu
    return (x, y, x + width, y + height)

banks = [c for c in design["components"] if c["master"] == BANK_MASTER]
buffers = [c for c in design["components"] if c["master"] == BUFFER_MASTER]
macros = banks + buffers

# Outline
core_width = core_urx - core_llx
core_height = core_ury - core_lly
aspect = core_width / core_height
report(ASPECT_RANGE[0] <= aspect <= ASPECT_RANGE[1], "outline",
       f"core {core_width:.2f} x {core_height:.2f} um, aspect {aspect:.3f}, target 1.5")

# Utilization over cells and macros, without taps and end caps
physical = re.compile(r"^(TAPCELL|FILLER|DECAP)")
area = sum(sizes[c["master"]][0] * sizes[c["master"]][1]
           for c in design["components"] if not physical.match(c["master"]))
utilization = area / (core_width * core_height)
low, high = UTILIZATION_RANGE[arguments.stage]
report(low <= utilization <= high, "utilization",
       f"{100 * utilization:.1f}% of the core, bounds {100 * low:.0f}% to {100 * high:.0f}% at {arguments.stage}")

# Threshold voltage mix
cells = [c for c in design["components"] if c not in macros and not physical.match(c["master"])]
slvt = sum(1 for c in cells if c["master"].endswith("_SL"))
share = slvt / max(len(cells), 1)
report(share <= SLVT_SHARE_MAX, "slvt_share", f"{slvt} of {len(cells)} cells, {100 * share:.1f}%, limit 28%")

# Macros
report(len(banks) == 8 and len(buffers) == 2, "macro_count", f"{len(banks)} frame banks, {len(buffers)} tile buffers")
for macro in macros:
    x1, y1, x2, y2 = box(macro)
    inside = core_llx - 1e-6 <= x1 and x2 <= core_urx + 1e-6 and core_lly - 1e-6 <= y1 and y2 <= core_ury + 1e-6
    fixed = macro["placed"] in ("FIXED", "FIRM")
    report(inside and fixed, f"macro_place/{macro['name']}", f"({x1:.2f}, {y1:.2f}) {macro['orient']} {macro['placed']}")

# Pins face the channel of their group: the west column of each pair is
# mirrored (FN in DEF, MY in OpenROAD) and the east column is unmirrored.
def facing(group):
    columns = sorted({round(box(m)[0], 3) for m in group})
    ok = len(columns) == 2
    for macro in group:
        west_column = round(box(macro)[0], 3) == columns[0]
        expected = "FN" if west_column else "N"
        ok = ok and macro["orient"] == expected
    return ok, columns

centre = (core_llx + core_urx) / 2
for label, group in (("west_banks", [b for b in banks if box(b)[0] < centre]),
                     ("east_banks", [b for b in banks if box(b)[0] >= centre]),
                     ("tile_buffers", buffers)):
    ok, columns = facing(group)
    orients = ", ".join(sorted(f"{m['name']}:{m['orient']}" for m in group))
    report(ok and len(group) in (2, 4), f"macro_orientation/{label}", orients)

# Keep-outs
halo_x = float(config.get("MACRO_ROWS_HALO_X", "nan"))
halo_y = float(config.get("MACRO_ROWS_HALO_Y", "nan"))
if halo_x != halo_x or halo_y != halo_y:
    refuse("MACRO_ROWS_HALO_X or _Y missing in the configuration")
intruders = []
keepouts = [(x1 - halo_x, y1 - halo_y, x2 + halo_x, y2 + halo_y) for x1, y1, x2, y2 in map(box, macros)]
for cell in cells + [c for c in design["components"] if physical.match(c["master"])]:
    width, height = sizes[cell["master"]]
    x1, y1 = cell["x"] / dbu, cell["y"] / dbu
    x2, y2 = x1 + width, y1 + height
    for kx1, ky1, kx2, ky2 in keepouts:
        if x1 < kx2 - 1e-6 and x2 > kx1 + 1e-6 and y1 < ky2 - 1e-6 and y2 > ky1 + 1e-6:
            intruders.append(cell["name"])
            break
report(not intruders, "keepout", f"{len(intruders)} cells inside a {halo_x} x {halo_y} um macro halo"
       + (f", such as {intruders[0]}" if intruders else ""))

# Pins
clock_x = None
bank_bottom = min(box(b)[1] for b in banks) if banks else core_ury
misplaced = []
for pin in design["pins"]:
    name = pin["name"]
    if pin["use"] in ("POWER", "GROUND"):
        if pin["layer"] not in SUPPLY_LAYERS:
            misplaced.append(f"{name} on {pin['layer']}")
        continue
    if pin["x"] is None:
        misplaced.append(f"{name} unplaced")
        continue
    x, y = pin["x"] / dbu, pin["y"] / dbu
    if name.startswith(SOUTH):
        side = "south" if abs(y - die_lly) < 0.5 else None
    elif name.startswith(WEST):
        side = "west" if abs(x - die_llx) < 0.5 else None
        if side and y > bank_bottom:
            misplaced.append(f"{name} beside the west bank column")
    else:
        misplaced.append(f"{name} has no edge in the plan")
        continue
    expected = "south" if name.startswith(SOUTH) else "west"
    if side != expected:
        misplaced.append(f"{name} not on the {expected} edge")
    elif pin["layer"] != EDGE_LAYER[side]:
        misplaced.append(f"{name} on {pin['layer']}, not {EDGE_LAYER[side]}")
    if name == "clk":
        clock_x = x
report(not misplaced, "pin_sides", f"{len(design['pins'])} pins" + (f", wrong: {'; '.join(misplaced[:5])}" if misplaced else ""))

if clock_x is None:
    report(False, "pin_order", "clk pin not found")
else:
    frame_east = max(p["x"] / dbu for p in design["pins"] if p["name"].startswith("frm_"))
    tile_west = min(p["x"] / dbu for p in design["pins"] if p["name"].startswith(("tlo_", "dsc_")))
    report(frame_east < clock_x < tile_west, "pin_order",
           f"frm_ ends at {frame_east:.1f}, clk at {clock_x:.1f}, tlo_ and dsc_ start at {tile_west:.1f} um")

# Routing layers
top = config.get("MAX_ROUTING_LAYER")
bottom = config.get("MIN_ROUTING_LAYER")
report(top == "M7" and bottom == "M2", "routing_layers", f"MIN_ROUTING_LAYER {bottom}, MAX_ROUTING_LAYER {top}")
high_pins = [p["name"] for p in design["pins"] if p["use"] not in ("POWER", "GROUND") and p["layer"] not in SIGNAL_LAYERS]
report(not high_pins, "signal_pin_layers", f"{len(high_pins)} signal pins above M7")

print(f"{'FAILED' if failures else 'PASSED'}: {len(failures)} of the floorplan checks failed")
sys.exit(1 if failures else 0)
