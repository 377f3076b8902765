#!/usr/bin/env python3
# ============================================================================
# scan_flush.py
# Scan shift bench writer, chain damage and verdict
# ============================================================================

import argparse
import glob
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
TEMPLATE = os.path.join(ROOT, "tb", "scan", "scan_flush_tb.sv.in")

CHAIN_COUNT = 24
RCLK_CHAIN = 0
LONGEST_CHAIN = 1500
ALTERNATING_BITS = 64
OBSERVED_BITS = 600
SNAPSHOTS = 24
CELL_FLAVOURS = ("L", "SL")


def refuse(text):
    print(f"ERROR {text}")
    sys.exit(2)


# ----------------------------------------------------------------------------
# Chain list
# ----------------------------------------------------------------------------

# Register names are written as in the layout database, with escaped
# brackets. The netlist writes the same name as one escaped identifier.
def read_chains(path):
    chains = []
    header = []
    try:
        handle = open(path)
    except OSError as error:
        refuse(f"cannot read {path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            text = line.rstrip("\n")
            if text.startswith("#"):
                header.append(text)
                continue
            if not text.strip():
                continue
            match = re.fullmatch(r"chain (\d+) (clk|rclk) (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\]", text)
            if match:
                chains.append({"index": int(match.group(1)), "clock": match.group(2),
                               "length": int(match.group(3)), "in": int(match.group(4)),
                               "out": int(match.group(5)), "flops": []})
            elif chains and re.fullmatch(r"\S+", text):
                chains[-1]["flops"].append(text)
            else:
                refuse(f"{path}:{number}: line not understood: {text}")
    if not chains:
        refuse(f"{path} lists no chain")
    return header, chains


def write_chains(path, header, chains):
    with open(path, "w") as handle:
        for line in header:
            handle.write(line + "\n")
        for chain in chains:
            handle.write(f"chain {chain['index']} {chain['clock']} {chain['length']} "
                         f"scan_in[{chain['in']}] scan_out[{chain['out']}]\n")
            for flop in chain["flops"]:
                handle.write(flop + "\n")


def netlist_name(flop):
    return flop.replace("\\", "")


# ----------------------------------------------------------------------------
# Shift pattern
# ----------------------------------------------------------------------------

# Each chain gets its own stream: an alternating run, then a maximal-length
# sequence (x^31 + x^28 + 1) seeded by the chain index, so that chains
# swapped between ports also fail.
def chain_stream(index, length):
    bits = [position % 2 for position in range(min(ALTERNATING_BITS, length))]
    state = 0x5A5A5A5 ^ (0x9E3779B1 * (index + 1)) & 0x7FFFFFFF
    if state == 0:
        state = 1
    while len(bits) < length:
        feedback = ((state >> 30) ^ (state >> 27)) & 1
        state = ((state << 1) | feedback) & 0x7FFFFFFF
        bits.append(feedback)
    return bits


def shift_cycles(chains):
    return max(chain["length"] for chain in chains) + OBSERVED_BITS


# ----------------------------------------------------------------------------
# Bench writer
# ----------------------------------------------------------------------------

def write_flavour_cells(directory, out_path):
    """Wrappers that give every cell of the regular-threshold models the
    names of the other flavours, which share its function."""
    sources = sorted(glob.glob(os.path.join(directory, "asap7sc7p5t_*_RVT_*.v")))
    if not sources:
        refuse(f"no cell models found in {directory}")
    modules = []
    for source in sources:
        text = open(source).read()
        for match in re.finditer(r"\bmodule\s+(\w+)_ASAP7_75t_R\s*\(([^)]*)\)\s*;(.*?)\bendmodule",
                                 text, re.S):
            name, ports, body = match.group(1), match.group(2), match.group(3)
            ports = [port.strip() for port in ports.split(",") if port.strip()]
            directions = {}
            for direction, names in re.findall(r"^\s*(input|output)\s+([^;]+);", body, re.M):
                for port in names.split(","):
                    directions[port.strip()] = direction
            if set(ports) != set(directions):
                refuse(f"ports of {name}_ASAP7_75t_R not understood in {source}")
            modules.append((name, ports, directions))
    if not modules:
        refuse(f"no cell module found in {directory}")
    with open(out_path, "w") as handle:
        handle.write(f"// Written by tb/scan/scan_flush.py from the cell models in {directory}\n")
        for name, ports, directions in modules:
            for flavour in CELL_FLAVOURS:
                handle.write(f"module {name}_ASAP7_75t_{flavour} ({', '.join(ports)});\n")
                for port in ports:
                    handle.write(f"  {directions[port]} {port};\n")
                connections = ", ".join(f".{port}({port})" for port in ports)
                handle.write(f"  {name}_ASAP7_75t_R base ({connections});\n")
                handle.write("endmodule\n")
    return len(modules)


def generate(arguments):
    header, chains = read_chains(arguments.chains)
    os.makedirs(arguments.out, exist_ok=True)
    cycles = shift_cycles(chains)

    # stimulus, one line a shift cycle, scan_in[23] first
    streams = {chain["in"]: chain_stream(chain["index"], cycles) for chain in chains}
    with open(os.path.join(arguments.out, "scan_in.mem"), "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(streams[port][cycle]) if port in streams else "0"
                                 for port in reversed(range(CHAIN_COUNT))) + "\n")

    # register state at the snapshots, each chain as one vector, first
    # register in the lowest bit
    probes = []
    for chain in chains:
        if not chain["flops"]:
            continue
        references = ",\n      ".join(f"dut.\\{netlist_name(flop)} .QN"
                                       for flop in reversed(chain["flops"]))
        probes.append(f"    $fdisplay(dump, \"S %0d {chain['index']} %b\", cycle, {{\n      {references}}});")

    template = open(TEMPLATE).read()
    bench = (template
             .replace("@GENERATOR@", "tb/scan/scan_flush.py from " + arguments.chains)
             .replace("@CYCLES@", str(cycles))
             .replace("@SNAPSHOTS@", str(SNAPSHOTS))
             .replace("@PROBES@", "\n".join(probes)))
    with open(os.path.join(arguments.out, "scan_flush_tb.sv"), "w") as handle:
        handle.write(bench)

    count = write_flavour_cells(arguments.cells, os.path.join(arguments.out, "cell_flavours.v"))
    print(f"scan bench: {len(chains)} chains, {sum(len(c['flops']) for c in chains)} registers, "
          f"{cycles} shift cycles, {count} cells wrapped for {', '.join(CELL_FLAVOURS)}")


# ----------------------------------------------------------------------------
# Damaged chain lists for the self-test
# ----------------------------------------------------------------------------

def damage(arguments):
    header, chains = read_chains(arguments.chains)
    by_index = {chain["index"]: chain for chain in chains}
    chain = by_index.get(arguments.chain)
    if chain is None:
        refuse(f"no chain {arguments.chain} in {arguments.chains}")
    flops = chain["flops"]
    if arguments.swap is not None:
        first, second = arguments.swap
        if max(first, second) >= len(flops):
            refuse(f"chain {arguments.chain} has only {len(flops)} registers")
        flops[first], flops[second] = flops[second], flops[first]
    if arguments.drop is not None:
        if arguments.drop >= len(flops):
            refuse(f"chain {arguments.chain} has only {len(flops)} registers")
        del flops[arguments.drop]
        chain["length"] = len(flops)
    write_chains(arguments.out, header, chains)


# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

def expected_output(stream, length, cycle):
    """scan_out after shift edge `cycle` (1-based), or None before the chain
    is full. The edge takes scan_in[cycle - 1] of the stream, and every stage
    inverts."""
    source = cycle - length
    if source < 0:
        return None
    return stream[source] ^ (length & 1)


def seen_length(stream, observed, cycles):
    """The one delay and inversion parity that explain every known output."""
    matches = []
    for length in range(1, LONGEST_CHAIN + 1):
        compared = 0
        good = True
        for cycle in range(length, cycles + 1):
            value = observed[cycle - 1]
            if value not in "01":
                continue
            compared += 1
            if int(value) != expected_output(stream, length, cycle):
                good = False
                break
        if good and compared >= OBSERVED_BITS // 2:
            matches.append(length)
    return matches


def judge(arguments):
    header, chains = read_chains(arguments.chains)
    cycles = shift_cycles(chains)
    lines = []
    failures = 0

    def verdict(ok, text):
        nonlocal failures
        if not ok:
            failures += 1
        lines.append(f"{'PASS' if ok else 'FAIL'}  {text}")

    # simulator outcome
    status_ok = arguments.status == 0
    verdict(status_ok, f"simulator exit status {arguments.status}"
            + (" (time-out)" if arguments.status == 124 else ""))

    outputs = []
    snapshots = {}
    finished = False
    unparsed = 0
    if os.path.exists(arguments.dump):
        for line in open(arguments.dump):
            words = line.split()
            if len(words) == 2 and words[0] == "O" and re.fullmatch(r"[01xz]{%d}" % CHAIN_COUNT, words[1]):
                outputs.append(words[1])
            elif len(words) == 4 and words[0] == "S" and re.fullmatch(r"[01xz]+", words[3]):
                snapshots.setdefault(int(words[1]), {})[int(words[2])] = words[3]
            elif words == ["END"]:
                finished = True
            else:
                unparsed += 1
    verdict(finished and len(outputs) == cycles and unparsed == 0
            and sorted(snapshots) == list(range(cycles - SNAPSHOTS + 1, cycles + 1)),
            f"dump {arguments.dump}: {len(outputs)} of {cycles} shift cycles, "
            f"{len(snapshots)} of {SNAPSHOTS} snapshots, {unparsed} lines not understood, "
            f"{'complete' if finished else 'not complete'}")

    indices = sorted(chain["index"] for chain in chains)
    verdict(indices == list(range(CHAIN_COUNT)), f"chain list holds {len(chains)} chains")

    lines.append("")
    lines.append(f"{cycles} shift cycles at 10 ns. Each chain takes {ALTERNATING_BITS} alternating bits, "
                 f"then a pseudo-random sequence of its own.")
    lines.append(f"The state of every listed register is compared in the last {SNAPSHOTS} cycles.")
    lines.append("")
    lines.append(f"{'chain':>5} {'clock':>5} {'length':>6} {'regs':>6} {'seen':>6} {'known':>6} "
                 f"{'outputs':>8} {'out err':>8} {'state err':>9}  result")

    for chain in chains:
        index = chain["index"]
        port = chain["out"]
        length = chain["length"]
        stream = chain_stream(index, cycles)
        observed = "".join(output[CHAIN_COUNT - 1 - port] for output in outputs) if outputs else ""
        problems = []

        if len(chain["flops"]) != length:
            problems.append(f"{len(chain['flops'])} registers listed for length {length}")
        if chain["in"] != index or chain["out"] != index:
            problems.append("ports do not carry the chain index")
        if (chain["clock"] == "rclk") != (index == RCLK_CHAIN):
            problems.append(f"clock {chain['clock']}")
        if length > LONGEST_CHAIN:
            problems.append(f"longer than {LONGEST_CHAIN}")

        # scan_out against the stream delayed by the listed length
        compared = 0
        output_errors = 0
        if len(observed) == cycles:
            for cycle in range(1, cycles + 1):
                expected = expected_output(stream, length, cycle)
                if expected is None:
                    continue
                compared += 1
                if observed[cycle - 1] != str(expected):
                    output_errors += 1
            seen = seen_length(stream, observed, cycles)
        else:
            seen = []
            problems.append("no scan_out record")
        # the registers start unknown, so scan_out is known from edge L on
        known_from = None
        if len(observed) == cycles:
            known = [cycle for cycle in range(1, cycles + 1) if observed[cycle - 1] in "01"]
            known_from = known[0] if known else None
            if known_from != length or len(known) != cycles - length + 1:
                problems.append(f"scan_out known from edge {known_from}, {len(known)} edges known")
        if compared < OBSERVED_BITS:
            problems.append(f"only {compared} outputs compared")
        if output_errors:
            problems.append(f"{output_errors} outputs differ")
        if seen != [length]:
            problems.append(f"delay seen {seen or 'none'}")

        # every listed register against its place in the chain
        state_errors = 0
        state_count = 0
        missing = 0
        for cycle in sorted(snapshots):
            vector = snapshots[cycle].get(index)
            if vector is None or len(vector) != len(chain["flops"]):
                missing += 1
                continue
            for position in range(len(chain["flops"])):
                value = vector[len(vector) - 1 - position]
                expected = stream[cycle - 1 - position] ^ ((position + 1) & 1)
                state_count += 1
                if value != str(expected):
                    state_errors += 1
        if not snapshots or missing:
            problems.append(f"{missing} of {len(snapshots)} state snapshots missing or short")
        if state_errors:
            problems.append(f"{state_errors} of {state_count} register states differ")

        ok = not problems
        if not ok:
            failures += 1
        seen_text = str(seen[0]) if len(seen) == 1 else ("none" if not seen else "many")
        lines.append(f"{index:>5} {chain['clock']:>5} {length:>6} {len(chain['flops']):>6} {seen_text:>6} "
                     f"{str(known_from):>6} {compared:>8} {output_errors:>8} {state_errors:>9}  {'PASS' if ok else 'FAIL'}"
                     + ("" if ok else "  " + "; ".join(problems)))

    lines.append("")
    lines.append(f"SCAN FLUSH {'PASS' if failures == 0 else 'FAIL'}: {failures} failures, "
                 f"{len(chains)} chains, {sum(len(c['flops']) for c in chains)} registers")
    text = "\n".join(lines) + "\n"
    with open(arguments.summary, "w") as handle:
        handle.write(f"netlist {arguments.netlist}\nchains  {arguments.chains}\n\n")
        handle.write(text)
    print(text, end="")
    return 0 if failures == 0 else 1


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Scan shift bench of the final netlist")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("generate", help="write the bench, stimulus and cell wrappers")
    command.add_argument("--chains", required=True)
    command.add_argument("--cells", required=True, help="folder of the regular-threshold cell models")
    command.add_argument("--out", required=True)

    command = commands.add_parser("damage", help="write a chain list with one fault")
    command.add_argument("--chains", required=True)
    command.add_argument("--chain", type=int, required=True)
    command.add_argument("--swap", type=int, nargs=2, metavar=("FIRST", "SECOND"))
    command.add_argument("--drop", type=int, metavar="POSITION")
    command.add_argument("--out", required=True)

    command = commands.add_parser("judge", help="compare the dump with the chain list")
    command.add_argument("--chains", required=True)
    command.add_argument("--netlist", required=True)
    command.add_argument("--dump", required=True)
    command.add_argument("--status", type=int, required=True)
    command.add_argument("--summary", required=True)

    arguments = parser.parse_args()
    if arguments.command == "generate":
        generate(arguments)
    elif arguments.command == "damage":
        if (arguments.swap is None) == (arguments.drop is None):
            refuse("give exactly one of --swap and --drop")
        damage(arguments)
    else:
        sys.exit(judge(arguments))


if __name__ == "__main__":
    main()
