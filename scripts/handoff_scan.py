#!/usr/bin/env python3
import argparse
import re
import sys

SCAN_FLOPS = re.compile(r"sg13g2_sdfrbp(q)?_\d$")
# Cells that the chain may pass between two flops: buffers, the hold repair's delay cells and the
# inverter pairs of timing repair, whose polarity is followed
PASS_CELLS = re.compile(r"sg13g2_(buf|dlygate\w*|dlyb\w*)_\d+$")
INVERTERS = re.compile(r"sg13g2_inv_\d+$")
MODES = ("shift", "capture")


class Fault(Exception):
    pass


def bare(name):
    return name.replace("\\", "").strip()


# NETLIST
def read_netlist(path):
    """Loads of every net as (cell, instance, pin), and the output ports."""
    text = open(path).read()
    loads = {}
    drives = {}
    outputs = set()
    for found in re.finditer(r"^\s*output\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", text, re.M):
        for port in found.group(3).split(","):
            port = bare(port)
            if found.group(1) is None:
                outputs.add(port)
            else:
                high, low = int(found.group(1)), int(found.group(2))
                outputs.update(f"{port}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
    for found in re.finditer(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.M | re.S):
        cell, instance, body = found.group(1), bare(found.group(2)), found.group(3)
        for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)", body):
            net = bare(net)
            loads.setdefault(net, []).append((cell, instance, pin))
            drives.setdefault((instance, pin), net)
    assigns = {}
    for target, source in re.findall(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", text, re.M):
        assigns.setdefault(bare(source), []).append(bare(target))
    return loads, drives, outputs, assigns


def next_stops(net, netlist):
    """Scan data pins and scan output ports reached from a net through buffers, delay cells and
    inverters, each with the number of inversions on the way, modulo 2."""
    loads, drives, outputs, assigns = netlist
    stops = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inverted = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in outputs and net.startswith("scan_out["):
            stops.append(("port", net, inverted))
        pending.extend((target, inverted) for target in assigns.get(net, []))
        for cell, instance, pin in loads.get(net, []):
            if SCAN_FLOPS.match(cell) and pin == "SCD":
                stops.append(("flop", instance, inverted))
            elif PASS_CELLS.match(cell) and pin == "A":
                pending.append((drives.get((instance, "X"), ""), inverted))
            elif INVERTERS.match(cell) and pin == "A":
                pending.append((drives.get((instance, "Y"), ""), 1 - inverted))
    return stops


def trace(netlist, chain):
    """Flops of a chain from scan_in, each with its inversion against scan_in, and the end port."""
    loads, drives, outputs, assigns = netlist
    flops = []
    net = f"scan_in[{chain}]"
    inverted = 0
    while True:
        stops = next_stops(net, netlist)
        if len(stops) != 1:
            raise Fault(f"chain {chain}: after {len(flops)} flops the chain reaches {stops[:4]}, not one stop")
        kind, name, step = stops[0]
        inverted ^= step
        if kind == "port":
            return flops, (name, inverted)
        flops.append((name, inverted))
        net = drives.get((name, "Q"))
        if net is None or len(flops) > 100000:
            raise Fault(f"chain {chain}: flop {name} has no Q net")


# CONSTRAINTS
def case_values(path):
    values = {}
    for value, port in re.findall(r"set_case_analysis\s+(\d)\s+\[get_ports\s+\{?(\w+)\}?\]", open(path).read()):
        values[port] = int(value)
    for port in ("test_mode", "scan_en"):
        if port not in values:
            raise Fault(f"{path} sets no case value on {port}")
    return values


def phase_edges(path):
    edges = {}
    for phase, numbers in re.findall(r"create_generated_clock\s+-name\s+(test_phase\d)\s.*?-edges\s+\{([\d ]+)\}",
                                     open(path).read(), re.S):
        edges[phase] = [int(number) for number in numbers.split()]
    if len(edges) != 4:
        raise Fault(f"{path} defines {len(edges)} phase clocks, not four")
    return edges


def scan_port_phases(path):
    """Chains of each phase from the loop over groups in the scan port constraints."""
    text = open(path).read()
    if not re.search(r"foreach group \{0 1 2 3\}", text) or "at_mean_arrival test_phase$group" not in text \
            or "expr {4 * $group}" not in text:
        raise Fault(f"{path}: the chains of each phase are not the four from 4g, as this script reads them")
    return {chain: f"test_phase{chain // 4}" for chain in range(16)}


# CHAIN FILE OF THE LAYOUT
def read_chain_file(path):
    chains = {}
    current = None
    for number, line in enumerate(open(path), 1):
        header = re.match(r"chain (\d+) group (\d) length (\d+) in (\S+) out (\S+)$", line.strip())
        if header:
            current = int(header.group(1))
            chains[current] = {"group": int(header.group(2)), "length": int(header.group(3)),
                               "in": header.group(4), "out": header.group(5), "flops": []}
        elif line.startswith("  ") and current is not None:
            chains[current]["flops"].append(bare(line))
        elif line.strip():
            raise Fault(f"{path}:{number}: not understood: {line.strip()}")
    return chains


# DESCRIPTION
def write_description(args):
    chains = read_chain_file(args.chains)
    netlist = read_netlist(args.netlist)
    folder = args.sdc_dir
    settings = {mode: case_values(f"{folder}/{mode}.sdc") for mode in MODES}
    edges = {mode: phase_edges(f"{folder}/{mode}.sdc") for mode in MODES}
    phases = scan_port_phases(f"{folder}/scan_ports.sdc")

    lines = ["# Kiowa-DBF scan description for the tester",
             "",
             "[settings]",
             f"# mode     test_mode  scan_en  (case analysis of {folder}/func.sdc, shift.sdc and capture.sdc)"]
    settings["func"] = case_values(f"{folder}/func.sdc")
    for mode in ("func", "shift", "capture"):
        lines.append(f"{mode:10s} {settings[mode]['test_mode']:9d}  {settings[mode]['scan_en']:7d}")
    lines += ["",
              "[pulses]",
              "# test_clk pulses are counted from 0 after test_mode rises; a phase passes the pulses whose",
              f"# count modulo 4 is given (generated clock edges of {folder}/shift.sdc and capture.sdc)"]
    for mode in MODES:
        for phase, numbers in sorted(edges[mode].items()):
            lines.append(f"{mode:10s} {phase}  pulse {(numbers[0] - 1) // 2} of every 4")
    lines += ["",
              "[sequence]",
              "# doc/specification.rst (Clocks and modes) and doc/interface.rst (Scan)",
              "1 test_mode and scan_en change only while test_clk is stopped.",
              "2 The slot counter is cleared while test_mode is low, so the first test_clk pulse after test_mode",
              "  rises is pulse 0.",
              "3 Shift: test_mode 1, scan_en 1. Group g shifts on pulse g of every four, so a load of the longest",
              "  chain takes four pulses a bit. scan_in is changed and scan_out strobed only on the pulses of the",
              "  chain's own phase.",
              "4 Capture: stop test_clk, set scan_en 0. Every group captures on the next pulse 0 of every four; the",
              "  count goes on from shift, because test_mode stays high.",
              "5 Functional use: test_clk stopped, test_mode 0 and scan_en 0.",
              "",
              "[chains]",
              "# chain group phase scan_in scan_out length; then the flops in shift order, the first fed by",
              "# scan_in and the last driving scan_out, traced in the hand-off netlist. A flop marked inverted",
              "# holds the complement of the bit shifted in, because the chain passes an odd number of inverters."]
    for chain in sorted(chains):
        flops, (port, out_inverted) = trace(netlist, chain)
        entry = chains[chain]
        if port != entry["out"] or f"scan_in[{chain}]" != entry["in"]:
            raise Fault(f"chain {chain} ends at {port}, the chain file gives {entry['in']} to {entry['out']}")
        if [name for name, _ in flops] != entry["flops"]:
            raise Fault(f"chain {chain}: the netlist's order is not the layout's chain file's")
        lines.append(f"chain {chain} group {entry['group']} phase {phases[chain]} scan_in {entry['in']} "
                     f"scan_out {port} length {len(flops)} scan_out_inverted {'yes' if out_inverted else 'no'}")
        lines.extend(f"  {index} {name}{' inverted' if inverted else ''}"
                     for index, (name, inverted) in enumerate(flops, 1))
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"scan description: {len(chains)} chains traced, {sum(len(chains[c]['flops']) for c in chains)} flops")


# CHECK
def read_description(path):
    text = open(path).read()
    settings = {}
    for mode, test_mode, scan_en in re.findall(r"^(func|shift|capture)\s+(\d)\s+(\d)$", text, re.M):
        settings[mode] = {"test_mode": int(test_mode), "scan_en": int(scan_en)}
    pulses = {}
    for mode, phase, pulse in re.findall(r"^(shift|capture)\s+(test_phase\d)\s+pulse (\d) of every 4$", text, re.M):
        pulses[(mode, phase)] = int(pulse)
    chains = {}
    current = None
    in_chains = False
    for number, line in enumerate(text.splitlines(), 1):
        if line == "[chains]":
            in_chains = True
            continue
        if not in_chains or line.startswith("#"):
            continue
        header = re.match(r"chain (\d+) group (\d) phase (test_phase\d) scan_in (\S+) scan_out (\S+) length (\d+) "
                          r"scan_out_inverted (yes|no)$", line)
        flop = re.match(r"  (\d+) (\S+)( inverted)?$", line)
        if header:
            current = int(header.group(1))
            chains[current] = {"group": int(header.group(2)), "phase": header.group(3), "in": header.group(4),
                               "out": (header.group(5), int(header.group(7) == "yes")),
                               "length": int(header.group(6)), "flops": []}
        elif flop and current is not None:
            if int(flop.group(1)) != len(chains[current]["flops"]) + 1:
                raise Fault(f"{path}:{number}: position {flop.group(1)} out of turn")
            chains[current]["flops"].append((flop.group(2), int(flop.group(3) is not None)))
        else:
            raise Fault(f"{path}:{number}: not understood: {line}")
    return settings, pulses, chains


def check_description(args):
    settings, pulses, chains = read_description(args.description)
    netlist = read_netlist(args.netlist)
    faults = []

    # Settings against the hand-off SDCs, which the chip's test flow reads
    for mode in ("func", "shift", "capture"):
        written = case_values(f"{args.handoff}/kiowa_dbf_{mode}.sdc")
        if settings.get(mode) != {port: written[port] for port in ("test_mode", "scan_en")}:
            faults.append(f"{mode}: settings {settings.get(mode)}, the hand-off SDC holds {written}")
    for mode in MODES:
        for phase, numbers in phase_edges(f"{args.handoff}/kiowa_dbf_{mode}.sdc").items():
            if pulses.get((mode, phase)) != (numbers[0] - 1) // 2:
                faults.append(f"{mode} {phase}: pulse {pulses.get((mode, phase))}, the hand-off SDC's edges {numbers}")

    # Chains against the netlist, and each chain's phase against its scan port budgets
    if sorted(chains) != list(range(16)):
        faults.append(f"chains {sorted(chains)}, not 0 to 15")
    delays = open(f"{args.handoff}/kiowa_dbf_shift.sdc").read()
    for chain, entry in sorted(chains.items()):
        try:
            flops, port = trace(netlist, chain)
        except Fault as error:
            faults.append(str(error))
            continue
        if entry["flops"] != flops:
            first = next((index for index, (a, b) in enumerate(zip(entry["flops"], flops)) if a != b),
                         min(len(flops), len(entry["flops"])))
            faults.append(f"chain {chain}: shift order differs from the netlist at position {first + 1}")
        if entry["length"] != len(flops) or entry["in"] != f"scan_in[{chain}]" or entry["out"] != port:
            faults.append(f"chain {chain}: {entry['in']} to {entry['out']} length {entry['length']}, "
                          f"the netlist gives scan_in[{chain}] to {port} length {len(flops)}")
        if entry["phase"] != f"test_phase{entry['group']}":
            faults.append(f"chain {chain}: group {entry['group']} on {entry['phase']}")
        budget = re.search(r"set_input_delay\s.*-clock \[get_clocks \{(\w+)\}\].*-max.*\[get_ports \{?scan_in\\?\[" +
                           str(chain) + r"\\?\]\}?\]", delays)
        if not budget or budget.group(1) != entry["phase"]:
            faults.append(f"chain {chain}: on {entry['phase']}, its scan_in budget in the shift SDC is on "
                          f"{budget.group(1) if budget else 'no clock'}")
    for fault in faults[:20]:
        print(f"FAULT {fault}")
    if faults:
        print(f"scan description: {len(faults)} faults")
        return 1
    print(f"scan description passes: {len(chains)} chains in the netlist's shift order, "
          f"{sum(len(entry['flops']) for entry in chains.values())} flops, settings and phases as the hand-off SDCs")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=("write", "check"))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", help="chain file of the layout, for write")
    parser.add_argument("--sdc-dir", default="flow/sdc", help="mode constraints of the layout, for write")
    parser.add_argument("--output", help="scan description, for write")
    parser.add_argument("--description", help="scan description, for check")
    parser.add_argument("--handoff", help="hand-off folder with the mode SDCs, for check")
    args = parser.parse_args()
    try:
        return write_description(args) or 0 if args.command == "write" else check_description(args)
    except (Fault, OSError) as error:
        print(f"FAULT {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
