#!/usr/bin/env python3
# ============================================================================
# check_views.py
# Checks of the hand-off LEF, Liberty and netlist
# ============================================================================

import argparse
import hashlib
import os
import re
import sys

CORNER_ORDER = ["ff", "tt", "ss"]

# Ports by interface, as clocked at the boundary
STREAM_INPUTS = ["frm_tvalid", "frm_tuser", "frm_tlast", "frm_tdata", "tli_tvalid", "tli_tdata",
                 "tlo_tready", "dsc_tready"]
STREAM_OUTPUTS = ["frm_tready", "tli_tready", "tlo_tvalid", "tlo_tlast", "tlo_tdata",
                  "dsc_tvalid", "dsc_tdata"]
REGISTER_INPUTS = ["reg_req", "reg_wr", "reg_addr", "reg_wdata"]
REGISTER_OUTPUTS = ["reg_ack", "reg_rdata", "irq_frame_done"]
CLOCKS = ["clk", "rclk"]

# Clock periods of the specification, in ps
CLOCK_PERIODS = {"clk": 727.0, "rclk": 5000.0}

# tli_tlast is read by no logic, so it has no arc in any view.
UNREAD_INPUTS = ["tli_tlast"]

SUPPLY_PINS = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYERS = ["M8", "M9"]

MANIFEST_FILES = ["efov.lef", "efov_ss.lib", "efov_tt.lib", "efov_ff.lib", "efov.v",
                  "efov.spef", "efov_func.sdc", "efov_shift.sdc", "efov.gds"]


class Checks:
    def __init__(self):
        self.failures = 0
        self.passes = 0

    def expect(self, condition, text):
        if condition:
            self.passes += 1
        else:
            self.failures += 1
            print(f"FAIL {text}")
        return condition

    def note(self, text):
        print(f"NOTE {text}")


# ----------------------------------------------------------------------------
# Ports of the RTL
# ----------------------------------------------------------------------------

PORT = re.compile(r"^\s*(input|output)\s+logic\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*,?\s*$")


def rtl_ports(path):
    """Returns {bit name: direction} of the top module's ports."""
    ports = {}
    with open(path) as source:
        text = source.read()
    header = re.search(r"module\s+efov\b.*?\)\s*\(\s*(.*?)\)\s*;", text, re.S)
    if not header:
        raise ValueError(f"{path}: no port list of module efov")
    for line in header.group(1).splitlines():
        line = re.sub(r"//.*|/\*.*?\*/", "", line).strip()
        if not line:
            continue
        found = PORT.match(line)
        if not found:
            raise ValueError(f"{path}: cannot parse port line '{line}'")
        direction, high, low, name = found.groups()
        if high is None:
            ports[name] = direction
        else:
            for bit in range(int(low), int(high) + 1):
                ports[f"{name}[{bit}]"] = direction
    if not ports:
        raise ValueError(f"{path}: module efov has no ports")
    return ports


def bits_of(ports, base):
    return [name for name in ports if name == base or name.startswith(base + "[")]


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

TOKEN = re.compile(r'\s+|\\\n|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"\\]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def liberty_tokens(text):
    position = 0
    tokens = []
    while position < len(text):
        found = TOKEN.match(text, position)
        if not found:
            raise ValueError(f"cannot read Liberty text at offset {position}")
        token = found.group(0)
        position = found.end()
        if token.isspace() or token.startswith("/*") or token == "\\\n":
            continue
        tokens.append(token)
    return tokens


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse_liberty(path):
    with open(path) as source:
        tokens = liberty_tokens(source.read())
    position = 0

    def statement(parent):
        nonlocal position
        name = tokens[position]
        position += 1
        if tokens[position] == ":":
            value = []
            position += 1
            while tokens[position] != ";":
                value.append(unquote(tokens[position]))
                position += 1
            position += 1
            parent.attributes[name] = " ".join(value)
            return
        if tokens[position] != "(":
            raise ValueError(f"{path}: unexpected '{tokens[position]}' after '{name}'")
        position += 1
        args = []
        while tokens[position] != ")":
            if tokens[position] != ",":
                args.append(unquote(tokens[position]))
            position += 1
        position += 1
        if position < len(tokens) and tokens[position] == "{":
            position += 1
            group = Group(name, args)
            while tokens[position] != "}":
                statement(group)
            position += 1
            parent.groups.append(group)
        else:
            if position < len(tokens) and tokens[position] == ";":
                position += 1
            parent.attributes.setdefault(name, args)

    root = Group("root", [])
    try:
        while position < len(tokens):
            statement(root)
    except IndexError:
        raise ValueError(f"{path}: Liberty text ends inside a statement")
    libraries = root.find("library")
    if len(libraries) != 1:
        raise ValueError(f"{path}: {len(libraries)} library groups, expected one")
    return libraries[0]


def table_values(group):
    values = []
    for argument in group.attributes.get("values", []):
        for number in argument.split(","):
            values.append(float(number))
    return values


def liberty_summary(path):
    """Returns the cell's pins as {name: {direction, clock, arcs, delays, period}}."""
    library = parse_liberty(path)
    cells = library.find("cell")
    if len(cells) != 1 or cells[0].args != ["efov"]:
        raise ValueError(f"{path}: expected the one cell efov")
    members = list(cells[0].find("pin"))
    for bus in cells[0].find("bus"):
        for pin in bus.find("pin"):
            if not pin.args or not pin.args[0].startswith(bus.args[0] + "["):
                raise ValueError(f"{path}: bus {bus.args[0]} holds pin {pin.args}")
            if "direction" not in pin.attributes:
                pin.attributes["direction"] = bus.attributes.get("direction")
            members.append(pin)
    pins = {}
    for pin in members:
        if pin.args[0] in pins:
            raise ValueError(f"{path}: pin {pin.args[0]} stands twice")
        arcs = set()
        delays = []
        period = {}
        for timing in pin.find("timing"):
            related = timing.attributes.get("related_pin", "")
            kind = timing.attributes.get("timing_type", "combinational")
            arcs.add((related, kind))
            if kind == "rising_edge":
                for table in timing.groups:
                    if table.kind in ("cell_rise", "cell_fall"):
                        delays.extend(table_values(table))
            if kind == "minimum_period":
                for table in timing.groups:
                    if table.kind in ("rise_constraint", "fall_constraint"):
                        period.setdefault(related, []).extend(table_values(table))
        pins[pin.args[0]] = {
            "direction": pin.attributes.get("direction"),
            "clock": pin.attributes.get("clock") == "true",
            "arcs": arcs,
            "delays": delays,
            "period": period,
        }
    return library.args[0], pins


def check_liberty(checks, corner, path, ports):
    try:
        name, pins = liberty_summary(path)
    except (OSError, ValueError) as error:
        checks.expect(False, f"{corner}: {error}")
        return None
    checks.expect(name == f"efov_{corner}", f"{corner}: library is named {name}, not efov_{corner}")

    for port, direction in ports.items():
        if checks.expect(port in pins, f"{corner}: port {port} has no pin"):
            checks.expect(pins[port]["direction"] == direction,
                          f"{corner}: pin {port} is {pins[port]['direction']}, not {direction}")
    for pin in pins:
        checks.expect(pin in ports, f"{corner}: pin {pin} is no port of the RTL")

    for clock in CLOCKS:
        if clock in pins:
            checks.expect(pins[clock]["clock"], f"{corner}: {clock} is not marked as a clock")
            periods = pins[clock]["period"].get(clock)
            if checks.expect(bool(periods), f"{corner}: {clock} has no minimum period"):
                checks.expect(max(periods) <= CLOCK_PERIODS[clock],
                              f"{corner}: {clock} needs a minimum period of {max(periods):.1f} ps, "
                              f"over its period of {CLOCK_PERIODS[clock]:.0f} ps")

    def inputs_checked(bases, clock):
        for base in bases:
            for port in bits_of(ports, base):
                arcs = pins.get(port, {}).get("arcs", set())
                checks.expect((clock, "setup_rising") in arcs,
                              f"{corner}: {port} has no setup check to {clock}")
                checks.expect((clock, "hold_rising") in arcs,
                              f"{corner}: {port} has no hold check to {clock}")

    def outputs_launched(bases, clock):
        for base in bases:
            for port in bits_of(ports, base):
                arcs = pins.get(port, {}).get("arcs", set())
                checks.expect((clock, "rising_edge") in arcs,
                              f"{corner}: {port} has no clock-to-output arc from {clock}")

    inputs_checked(STREAM_INPUTS, "clk")
    outputs_launched(STREAM_OUTPUTS, "clk")
    inputs_checked(REGISTER_INPUTS, "rclk")
    outputs_launched(REGISTER_OUTPUTS, "rclk")
    for port in UNREAD_INPUTS:
        if pins.get(port, {}).get("arcs"):
            checks.note(f"{corner}: unread input {port} has arcs")

    periods = ", ".join(f"{clock} {max(pins[clock]['period'][clock]):.1f} ps" for clock in CLOCKS
                        if pins.get(clock, {}).get("period", {}).get(clock))
    delays = [value for pin in pins.values() if pin["direction"] == "output"
              for value in pin["delays"]]
    if delays:
        checks.note(f"{corner}: {len(pins)} pins, minimum period {periods}, clock-to-output "
                    f"{min(delays):.1f} to {max(delays):.1f} ps")
    return pins


def check_corner_order(checks, models):
    """Clock-to-output and minimum period must fall from SS to TT to FF."""
    corners = [corner for corner in CORNER_ORDER if corner in models]
    if len(corners) < 2:
        return
    for faster, slower in zip(corners, corners[1:]):
        fast_pins = models[faster]
        slow_pins = models[slower]
        for clock in CLOCKS:
            fast = fast_pins.get(clock, {}).get("period", {}).get(clock)
            slow = slow_pins.get(clock, {}).get("period", {}).get(clock)
            if fast and slow:
                checks.expect(max(fast) < max(slow),
                              f"{faster} minimum period of {clock} ({max(fast):.1f} ps) is not "
                              f"below the {slower} one ({max(slow):.1f} ps)")
        compared = 0
        for pin, fast in fast_pins.items():
            slow = slow_pins.get(pin)
            if fast["direction"] != "output" or not fast["delays"] or not slow or \
                    not slow["delays"]:
                continue
            compared += 1
            checks.expect(min(fast["delays"]) < min(slow["delays"]) and
                          max(fast["delays"]) < max(slow["delays"]),
                          f"{faster} clock-to-output of {pin} ({min(fast['delays']):.1f} to "
                          f"{max(fast['delays']):.1f} ps) is not below the {slower} one "
                          f"({min(slow['delays']):.1f} to {max(slow['delays']):.1f} ps)")
        checks.expect(compared > 0, f"no clock-to-output arc to compare between {faster} and "
                                    f"{slower}")


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

ROUTING_LAYERS = [f"M{number}" for number in range(1, 10)]
TECH_LEF_NAME = "asap7_tech_1x_201209.lef"
LEF_STATEMENT = re.compile(r'"[^"]*"|#[^\n]*|;|[^\s;"]+')


def default_tech_lef():
    if os.environ.get("PLATFORM_DIR"):
        return os.path.join(os.environ["PLATFORM_DIR"], "lef", TECH_LEF_NAME)
    if os.environ.get("FLOW_HOME"):
        return os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef", TECH_LEF_NAME)
    return None


def tech_spacing(path):
    """Returns {routing layer: (plain spacings, spacing table rows)} in microns.

    A row is (width it applies above, [(run length a column applies above,
    spacing)]), the first row and column applying always.
    """
    with open(path) as source:
        text = source.read()
    spacing = {}
    for found in re.finditer(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1\b", text, re.S | re.M):
        layer, body = found.groups()
        statements = " ".join(token for token in LEF_STATEMENT.findall(body)
                              if token[0] not in '"#').split(";")
        plain = []
        rows = []
        for statement in statements:
            words = statement.split()
            if len(words) == 2 and words[0] == "SPACING":
                plain.append(float(words[1]))
            elif words[:2] == ["SPACINGTABLE", "PARALLELRUNLENGTH"]:
                first = words.index("WIDTH")
                lengths = [float(word) for word in words[2:first]]
                step = len(lengths) + 2
                for start in range(first, len(words), step):
                    row = words[start:start + step]
                    if len(row) != step or row[0] != "WIDTH":
                        raise ValueError(f"{path}: spacing table of {layer} not understood")
                    rows.append((float(row[1]), list(zip(lengths, map(float, row[2:])))))
        if plain or rows:
            spacing[layer] = (plain, rows)
    return spacing


def clearance(rules, length):
    """Spacing that the layer asks beside a wide OBS along a run of this length."""
    plain, rows = rules
    value = max(plain, default=0.0)
    if rows:
        value = max([value] + [spacing for index, (run, spacing) in enumerate(rows[-1][1])
                               if index == 0 or length > run])
    return value


def parse_lef(path):
    macro = None
    size = None
    scale = None
    block = False
    pins = {}
    pin = None
    obs = None
    layer = None

    def rect(words, number):
        if scale is None or len(words) != 6 or words[5] != ";":
            raise ValueError(f"{path}:{number}: cannot read '{' '.join(words)}'")
        units = []
        for word in words[1:5]:
            value = float(word) * scale
            if abs(value - round(value)) > 1e-6:
                raise ValueError(f"{path}:{number}: {word} is off the database grid")
            units.append(round(value))
        return tuple(units)

    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[:2] == ["DATABASE", "MICRONS"]:
                scale = int(words[2])
            elif words[0] == "MACRO":
                if macro is not None:
                    raise ValueError(f"{path}:{number}: a second MACRO")
                macro = words[1]
            elif macro is None:
                continue
            elif obs is not None and "done" not in obs:
                if words[0] == "LAYER" and len(words) == 3:
                    layer = words[1]
                elif words[0] == "RECT" and layer is not None:
                    obs.setdefault(layer, []).append(rect(words, number))
                elif words == ["END"]:
                    obs["done"] = True
                else:
                    raise ValueError(f"{path}:{number}: cannot read '{line.strip()}' in OBS")
            elif words[:2] == ["CLASS", "BLOCK"]:
                block = True
            elif words[0] == "SIZE" and pin is None:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "OBS" and pin is None:
                if obs is not None:
                    raise ValueError(f"{path}:{number}: a second OBS")
                obs = {}
                layer = None
            elif words[0] == "PIN":
                pin = {"direction": None, "use": None, "shapes": [], "units": []}
                pins[words[1]] = pin
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and words[0] == "RECT":
                shape = rect(words, number)
                pin["shapes"].append((layer, [float(word) for word in words[1:5]]))
                pin["units"].append((layer, shape))
            elif words[0] == "END" and pin is not None and len(words) == 2 and \
                    words[1] in pins and pins[words[1]] is pin:
                pin = None
            elif pin is not None and words[0] not in ("PORT", "END", "SHAPE") and \
                    not words[0].startswith("ANTENNA"):
                raise ValueError(f"{path}:{number}: cannot read '{line.strip()}' in a pin")
    if macro is None:
        raise ValueError(f"{path}: no MACRO")
    if obs is not None and "done" not in obs:
        raise ValueError(f"{path}: OBS has no END")
    if obs is not None:
        del obs["done"]
    return macro, block, size, scale, pins, obs


def grown(rect, margin):
    x1, y1, x2, y2 = rect
    return (x1 - margin, y1 - margin, x2 + margin, y2 + margin)


def overlap(first, second):
    return min(first[2], second[2]) > max(first[0], second[0]) and \
        min(first[3], second[3]) > max(first[1], second[1])


def union_area(rects):
    """Area covered by the rectangles, by slabs between their x edges."""
    edges = sorted({x for x1, _, x2, _ in rects for x in (x1, x2)})
    area = 0
    for left, right in zip(edges, edges[1:]):
        spans = sorted((y1, y2) for x1, y1, x2, y2 in rects if x1 <= left and x2 >= right)
        covered = 0
        top = None
        for y1, y2 in spans:
            if top is None or y1 > top:
                covered += y2 - y1
                top = y2
            elif y2 > top:
                covered += y2 - top
                top = y2
        area += covered * (right - left)
    return area


def check_obs(checks, scale, size, pins, obs, spacing):
    """OBS keeps clear of every pin shape and blocks the rest of the outline."""
    outline = (0, 0, round(size[0] * scale), round(size[1] * scale))
    for layer in ROUTING_LAYERS:
        if not checks.expect(layer in spacing, f"LEF: technology LEF has no spacing on {layer}"):
            continue
        shapes = [(name, shape) for name in sorted(pins) for shape_layer, shape in
                  pins[name]["units"] if shape_layer == layer]

        # The OBS beside a cut-out is wider than every row of the spacing
        # table, and runs along the longest pin side of the layer.
        length = max((max(shape[2] - shape[0], shape[3] - shape[1]) for _, shape in shapes),
                     default=0)
        needed = clearance(spacing[layer], length / scale)
        margin = round(needed * scale)
        blocked = obs.get(layer, [])

        overlaps = sorted({name for name, shape in shapes for rect in blocked
                           if overlap(shape, rect)})
        checks.expect(not overlaps, f"LEF: OBS on {layer} overlaps pin shapes of "
                                    f"{len(overlaps)} pins ({', '.join(overlaps[:3])})")
        close = sorted({name for name, shape in shapes for rect in blocked
                        if name not in overlaps and overlap(grown(shape, margin), rect)})
        checks.expect(not close, f"LEF: OBS on {layer} is closer than {needed:g} um to "
                                 f"{len(close)} pins ({', '.join(close[:3])})")

        clipped = []
        for rect in blocked + [grown(shape, margin) for _, shape in shapes]:
            piece = (max(rect[0], outline[0]), max(rect[1], outline[1]),
                     min(rect[2], outline[2]), min(rect[3], outline[3]))
            if piece[2] > piece[0] and piece[3] > piece[1]:
                clipped.append(piece)
        open_area = (outline[2] * outline[3] - union_area(clipped)) / scale ** 2
        checks.expect(open_area == 0, f"LEF: {layer} leaves {open_area:.6f} um2 open beyond "
                                      f"the pin cut-outs")
    checks.note("LEF: OBS rectangles by layer, " + ", ".join(
        f"{layer} {len(obs.get(layer, []))}" for layer in ROUTING_LAYERS))


def check_lef(checks, path, ports, tech_lef):
    try:
        macro, block, size, scale, pins, obs = parse_lef(path)
    except (OSError, ValueError, IndexError) as error:
        checks.expect(False, f"LEF: {error}")
        return
    checks.expect(macro == "efov", f"LEF: macro is {macro}, not efov")
    checks.expect(block, "LEF: macro is not CLASS BLOCK")
    if not checks.expect(size is not None and size[0] > 0 and size[1] > 0, "LEF: no SIZE"):
        return
    width, height = size
    for port, direction in ports.items():
        pin = pins.get(port)
        if not checks.expect(pin is not None, f"LEF: port {port} has no pin"):
            continue
        checks.expect(pin["direction"] == direction.upper(),
                      f"LEF: pin {port} is {pin['direction']}, not {direction.upper()}")
        checks.expect(pin["use"] in ("SIGNAL", "CLOCK"), f"LEF: pin {port} has USE {pin['use']}")
        on_edge = any(x1 <= 0 or y1 <= 0 or x2 >= width or y2 >= height
                      for _, (x1, y1, x2, y2) in pin["shapes"])
        checks.expect(on_edge, f"LEF: pin {port} has no shape on the outline")
    for name, use in SUPPLY_PINS.items():
        pin = pins.get(name)
        if not checks.expect(pin is not None, f"LEF: supply pin {name} is missing"):
            continue
        checks.expect(pin["use"] == use, f"LEF: {name} has USE {pin['use']}, not {use}")
        layers = {layer for layer, _ in pin["shapes"]}
        for layer in SUPPLY_LAYERS:
            checks.expect(layer in layers, f"LEF: {name} has no shape on {layer}")
    for name in pins:
        checks.expect(name in ports or name in SUPPLY_PINS, f"LEF: pin {name} is no port")

    if not checks.expect(obs, "LEF: no OBS") or \
            not checks.expect(scale, "LEF: no DATABASE MICRONS in UNITS") or \
            not checks.expect(tech_lef, "LEF: no technology LEF, give --tech-lef or set "
                                        "PLATFORM_DIR"):
        return
    try:
        spacing = tech_spacing(tech_lef)
    except (OSError, ValueError, IndexError) as error:
        checks.expect(False, f"LEF: {error}")
        return
    check_obs(checks, scale, size, pins, obs, spacing)


# ----------------------------------------------------------------------------
# Netlist, parasitics and manifest
# ----------------------------------------------------------------------------

def check_netlist(checks, path, ports):
    declared = {}
    inside = False
    with open(path) as source:
        for line in source:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "module":
                inside = words[1].split("(")[0] == "efov"
                continue
            if words[0] == "endmodule":
                inside = False
                continue
            if not inside or words[0] not in ("input", "output"):
                continue
            found = re.match(r"(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+)", line.strip())
            if not found:
                checks.expect(False, f"netlist: cannot parse '{line.strip()}'")
                continue
            direction, high, low, name = found.groups()
            name = name.rstrip(";")
            if high is None:
                declared[name] = direction
            else:
                for bit in range(min(int(low), int(high)), max(int(low), int(high)) + 1):
                    declared[f"{name}[{bit}]"] = direction
    if not checks.expect(declared, f"netlist: module efov declares no port in {path}"):
        return
    for port, direction in ports.items():
        checks.expect(declared.get(port) == direction,
                      f"netlist: port {port} is {declared.get(port)}, not {direction}")
    for name in declared:
        checks.expect(name in ports, f"netlist: port {name} is no port of the RTL")


def check_spef(checks, path):
    design = None
    with open(path) as source:
        for number, line in enumerate(source):
            if line.startswith("*DESIGN "):
                design = line.split(None, 1)[1].strip().strip('"')
                break
            if number > 50:
                break
    checks.expect(design == "efov", f"SPEF: design is {design}, not efov")


def check_manifest(checks, path):
    folder = os.path.dirname(path)
    listed = {}
    with open(path) as manifest:
        for line in manifest:
            words = line.split()
            if not checks.expect(len(words) == 2 and len(words[0]) == 64,
                                 f"manifest: cannot parse '{line.strip()}'"):
                continue
            listed[words[1]] = words[0]
    for name in MANIFEST_FILES:
        if not checks.expect(name in listed, f"manifest: {name} is not listed"):
            continue
        digest = hashlib.sha256()
        try:
            with open(os.path.join(folder, name), "rb") as view:
                for chunk in iter(lambda: view.read(1 << 20), b""):
                    digest.update(chunk)
        except OSError as error:
            checks.expect(False, f"manifest: {error}")
            continue
        checks.expect(digest.hexdigest() == listed[name], f"manifest: {name} has changed")
    for name in listed:
        checks.expect(name in MANIFEST_FILES, f"manifest: {name} is no view")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--lef")
    parser.add_argument("--tech-lef", default=default_tech_lef())
    parser.add_argument("--lib", action="append", default=[], metavar="CORNER=FILE")
    parser.add_argument("--netlist")
    parser.add_argument("--spef")
    parser.add_argument("--manifest")
    args = parser.parse_args()

    checks = Checks()
    try:
        ports = rtl_ports(args.rtl)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1

    if not (args.lef or args.lib or args.netlist or args.spef or args.manifest):
        print("FAIL no view to check")
        return 1
    if args.lef:
        check_lef(checks, args.lef, ports, args.tech_lef)
    models = {}
    for item in args.lib:
        corner, _, path = item.partition("=")
        if not checks.expect(corner in CORNER_ORDER and path, f"cannot read --lib {item}"):
            continue
        pins = check_liberty(checks, corner, path, ports)
        if pins is not None:
            models[corner] = pins
    check_corner_order(checks, models)
    others = [(args.netlist, lambda path: check_netlist(checks, path, ports)),
              (args.spef, lambda path: check_spef(checks, path)),
              (args.manifest, lambda path: check_manifest(checks, path))]
    for path, check in others:
        if path:
            try:
                check(path)
            except OSError as error:
                checks.expect(False, str(error))

    verdict = "PASS" if checks.failures == 0 else "FAIL"
    print(f"{verdict} views: {checks.passes} checks passed, {checks.failures} failed, "
          f"{len(ports)} ports")
    return 0 if checks.failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
