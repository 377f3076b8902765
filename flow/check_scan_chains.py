#!/usr/bin/env python3
# ============================================================================
# check_scan_chains.py
# Scan chains of a DEF against the chain list
# ============================================================================

import argparse
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
RCLK_CHAIN = 0
LONGEST_CHAIN = 1500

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

def read_chains(path):
    chains = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            match = re.match(r"chain (\d+) (clk|rclk) (\d+) (\S+) (\S+)$", line)
            if match:
                chains.append({"index": int(match.group(1)), "clock": match.group(2),
                               "length": int(match.group(3)), "in": match.group(4),
                               "out": match.group(5), "flops": []})
            elif chains and " " not in line:
                chains[-1]["flops"].append(line)
            else:
                refuse(f"{path}:{number}: line not understood: {line}")
    if not chains:
        refuse(f"{path} lists no chain")
    return chains


def read_def(path):
    """Masters of the components, and the pins of every net."""
    masters = {}
    nets = {}
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS") and len(words) > 1:
                section = words[0]
                continue
            if words[0] == "END":
                section = None
                current = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                masters[words[1]] = words[2]
            elif section == "NETS":
                if words[0] == "-":
                    current = words[1]
                    nets[current] = []
                if current is None:
                    continue
                for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line.split("+")[0]):
                    nets[current].append((inst, pin))
                if "+" in line or line.rstrip().endswith(";"):
                    current = None
    if not masters or not nets:
        refuse(f"{path} has no COMPONENTS or NETS section")
    return masters, nets


# ----------------------------------------------------------------------------
# Tracing
# ----------------------------------------------------------------------------

def trace_back(start_net, pin_net, masters, drivers):
    """Follows a net back through buffers and inverters to a flop, a port or
    anything else. Returns (kind, name, inversions)."""
    net = start_net
    inversions = 0
    for _ in range(200):
        driver = drivers.get(net)
        if driver is None:
            return ("none", net, inversions)
        inst, pin = driver
        if inst == "PIN":
            return ("port", pin, inversions)
        master = masters.get(inst, "")
        if master.startswith("SDFH"):
            return ("flop", inst, inversions)
        if re.match(r"(BUF|HB)", master):
            net = pin_net.get((inst, "A"))
        elif master.startswith("INV"):
            net = pin_net.get((inst, "A"))
            inversions += 1
        else:
            return ("cell", f"{inst} ({master})", inversions)
        if net is None:
            return ("none", inst, inversions)
    return ("loop", net, inversions)


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a DEF")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains", required=True)
    args = parser.parse_args()

    chains = read_chains(args.chains)
    masters, nets = read_def(args.def_file)

    drivers = {}
    pin_net = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            pin_net[(inst, pin)] = net
            if inst == "PIN":
                if pin.startswith("scan_in") or not pin.startswith("scan_out"):
                    drivers.setdefault(net, (inst, pin))
            elif pin in OUTPUT_PINS:
                drivers[net] = (inst, pin)

    listed = set()
    for chain in chains:
        index = chain["index"]
        flops = chain["flops"]
        problems = []
        if len(flops) != chain["length"]:
            problems.append(f"{len(flops)} flops listed, {chain['length']} in its header")
        if len(flops) > LONGEST_CHAIN:
            problems.append(f"{len(flops)} flops, over {LONGEST_CHAIN}")
        if (index == RCLK_CHAIN) != (chain["clock"] == "rclk"):
            problems.append(f"clock {chain['clock']}")
        if flops and "sync_stage1" in flops[-1]:
            problems.append(f"ends on {flops[-1]}")

        listed.update(flops)
        source = ("port", chain["in"])
        for flop in flops:
            if not masters.get(flop, "").startswith("SDFH"):
                problems.append(f"{flop} is no scan flop in the DEF")
                break
            net = pin_net.get((flop, "SI"))
            kind, name, inversions = trace_back(net, pin_net, masters, drivers)
            if (kind, name) != source or inversions % 2:
                problems.append(f"SI of {flop} comes from {kind} {name} ({inversions} inversions), "
                                f"not {source[0]} {source[1]}")
                break
            source = ("flop", flop)

        out_net = None
        for net, pins in nets.items():
            if ("PIN", chain["out"]) in pins:
                out_net = net
                break
        kind, name, inversions = trace_back(out_net, pin_net, masters, drivers)
        if (kind, name) != source or inversions % 2:
            problems.append(f"{chain['out']} comes from {kind} {name}, not {source[0]} {source[1]}")

        report(not problems, f"chain/{index}",
               "; ".join(problems) if problems else f"{len(flops)} flops on {chain['clock']}")

    scan_flops = {inst for inst, master in masters.items() if master.startswith("SDFH")}
    missing = scan_flops - listed
    report(not missing, "coverage",
           f"{len(scan_flops)} scan flops, {len(missing)} on no chain"
           + (f", such as {sorted(missing)[0]}" if missing else ""))

    print(f"{'FAILED' if failures else 'PASSED'}: {len(failures)} of the scan checks failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
