#!/usr/bin/env python3
import argparse
import csv
import hashlib
import json
import os
import re
import shutil
import sys

MODES = ("func", "shift", "capture")
REQUIRED_CORNERS = ("slow", "fast")
CHECKS = ("setup", "hold", "recovery", "removal")
RAILS = ("VDD", "VSS")
TAPS_PER_RAIL = 5
WORST_NODES = 10
TAP_TOLERANCE_UM = 0.01


class Fault(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_text(path):
    if not os.path.isfile(path):
        raise Fault(f"{path} is missing")
    return open(path).read()


# SAME LAYOUT
def check_layout(report, results):
    # An ECO's sign-off also reads the DEF that its frozen check starts from, so the input is
    # taken by its path in the layout's own folder, not by its name alone.
    for suffix in ("6_final.def", "6_final.gds"):
        wanted = os.path.realpath(os.path.join(results, suffix))
        signed = [digest for path, digest in report["inputs"].items()
                  if path.endswith(suffix) and os.path.realpath(path) == wanted]
        if len(signed) != 1:
            raise Fault(f"the sign-off report lists {len(signed)} inputs that are {results}/{suffix}")
        if sha256(wanted) != signed[0]:
            raise Fault(f"{suffix} of {results} is not the one that sign-off read")


# TIMING
def corner_folders(signoff, mode):
    folder = os.path.join(signoff, "timing", mode)
    if not os.path.isdir(folder):
        raise Fault(f"sign-off has no timing of mode {mode}")
    corners = sorted(os.listdir(folder))
    for prefix in REQUIRED_CORNERS:
        if not any(corner.startswith(prefix) for corner in corners):
            raise Fault(f"sign-off has no {prefix} corner in mode {mode}")
    return [(corner, os.path.join(folder, corner)) for corner in corners]


def report_paths(path):
    """Slack, check and clock of every path in a report_checks file, in its order."""
    text = read_text(path)
    paths = []
    for block in re.split(r"\n(?=Startpoint: )", text):
        if not block.startswith("Startpoint: "):
            continue
        endpoint = re.search(r"Endpoint: (\S+)\s*\n?\s*\(([^)]*)\)", block)
        slack = re.search(r"^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        group = re.search(r"Path Group: (\S+)", block)
        if not (endpoint and slack and group):
            raise Fault(f"{path}: a path that is not understood: {block[:120]!r}")
        clock = re.search(r"clock(?:ed by)? (\S+)$", endpoint.group(2).strip())
        check = re.match(r"(\w+) check", endpoint.group(2))
        paths.append({"endpoint": endpoint.group(1), "group": group.group(1), "slack": float(slack.group(1)),
                      "check": check.group(1) if check else "", "clock": clock.group(1) if clock else ""})
    if not paths:
        raise Fault(f"{path} holds no path")
    return paths


def endpoint_clocks(tsv):
    """Clocks of each register instance, from its clock pins, and of each output port, from its delay."""
    by_instance = {}
    by_port = {}
    for fields in tsv:
        if fields[0] == "sink":
            instance = fields[2].rsplit("/", 1)[0]
            by_instance.setdefault(instance, set()).add(fields[1])
        elif fields[0] == "sdc" and fields[1] == "set_output_delay":
            clock = next((word[7:] for word in fields if word.startswith("clocks:")), None)
            ports = [word[6:] for word in fields if word.startswith("ports:")]
            for port in ports:
                if clock:
                    by_port.setdefault(port, set()).add(clock)
    return by_instance, by_port


def timing_summary(folder):
    path = os.path.join(folder, "sta.tsv")
    tsv = [line.rstrip("\n").split("\t") for line in open(path)] if os.path.isfile(path) else None
    if tsv is None:
        raise Fault(f"{path} is missing")
    by_instance, by_port = endpoint_clocks(tsv)
    rows = {}
    unknown = []
    for fields in tsv:
        if fields[0] != "slack":
            continue
        if len(fields) < 6:
            raise Fault(f"{path}: slack line not understood: {fields}")
        role, endpoint = fields[2], fields[5]
        check = role.replace("output ", "")
        slack = float(fields[4])
        if fields[3] == "1":
            clocks = by_port.get(endpoint)
        else:
            clocks = by_instance.get(endpoint.rsplit("/", 1)[0])
        if not clocks:
            unknown.append(endpoint)
            clocks = {"other"}
        key = (check, "+".join(sorted(clocks)))
        count, worst, failing = rows.get(key, (0, None, 0))
        rows[key] = (count + 1, slack if worst is None else min(worst, slack), failing + (slack < 0))
    for check in CHECKS:
        if not any(key[0] == check for key in rows):
            raise Fault(f"{path}: no {check} endpoint")
    return rows


def copy_timing(signoff, out, lines):
    folder = os.path.join(out, "timing")
    os.makedirs(folder, exist_ok=True)
    lines.append("Worst slack of every check, by the clock of the endpoint's register or output delay. Endpoints that")
    lines.append("sign-off lists without a register clock pin (SRAM pins, clock gate enables, bounded reset paths)")
    lines.append("stand under 'other'.")
    lines.append("")
    lines.append("mode     corner            check     clock                     endpoints  worst_ns  failing")
    written = []
    for mode in MODES:
        for corner, source in corner_folders(signoff, mode):
            for report in ("setup", "hold"):
                paths = report_paths(os.path.join(source, f"{report}.rpt"))
                target = os.path.join(folder, f"{mode}_{corner}_{report}.rpt")
                shutil.copyfile(os.path.join(source, f"{report}.rpt"), target)
                written.append((target, len(paths)))
            for (check, clock), (count, worst, failing) in sorted(timing_summary(source).items()):
                lines.append(f"{mode:8s} {corner:17s} {check:9s} {clock:25s} {count:9d}  {worst:8.3f}  {failing:7d}")
    return written


# IR
def read_taps(path):
    taps = {rail: [] for rail in RAILS}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if len(words) != 6 or words[0] not in taps:
            raise Fault(f"{path}:{number}: not understood: {line.strip()}")
        taps[words[0]].append((words[1], *[float(value) for value in words[2:]]))
    for rail in RAILS:
        if len(taps[rail]) != TAPS_PER_RAIL or any(tap[0] != "TopMetal1" for tap in taps[rail]):
            raise Fault(f"{rail} has taps {taps[rail]}, not {TAPS_PER_RAIL} on TopMetal1")
    return taps


def tap_lines(rail, taps):
    return [f"  {rail} tap on {layer}: ({x0:.3f}, {y0:.3f}) to ({x1:.3f}, {y1:.3f}) um, "
            f"centre ({(x0 + x1) / 2:.3f}, {(y0 + y1) / 2:.3f})" for layer, x0, y0, x1, y1 in taps[rail]]


def grid_log(path):
    text = read_text(path)
    fields = {}
    for key in ("Total power", "Supply voltage", "Worstcase IR drop"):
        found = re.search(rf"^{key}\s*: ([-0-9.e+]+) ", text, re.M)
        if not found:
            raise Fault(f"{path} has no line '{key}'")
        fields[key] = float(found.group(1))
    return fields


def worst_nodes(path, supply):
    if not os.path.isfile(path):
        raise Fault(f"{path} is missing")
    with open(path) as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            raise Fault(f"{path}: header not understood: {header}")
        nodes = [(abs(float(row[5]) - supply), row) for row in reader]
    if not nodes:
        raise Fault(f"{path} holds no node")
    nodes.sort(key=lambda node: -node[0])
    return [f"  {drop * 1000:7.3f} mV  {row[0]} {row[1]} on {row[2]} at ({row[3]}, {row[4]})"
            for drop, row in nodes[:WORST_NODES]]


def functional_ir(signoff, report, taps):
    if "ir" not in report["checks"]:
        raise Fault("the sign-off report has no IR check")
    power = report["figures"].get("power_mw")
    if power is None:
        raise Fault("the sign-off report has no power figure")
    notes = " ".join(report["checks"]["ir"].get("notes", []))
    lines = [f"Functional static IR drop from sign-off, power {power:.2f} mW in mode func at the typical corner "
             f"(sign-off's workload). {notes}."]
    for item in report["checks"]["ir"]["items"]:
        lines.append(f"sign-off {item['name']}: {item['status']}, {item['text']}")
    for rail in RAILS:
        if f"{rail} over its {TAPS_PER_RAIL} pin shapes on TopMetal1" not in notes:
            raise Fault(f"sign-off does not say that {rail} was fed over its {TAPS_PER_RAIL} TopMetal1 pins")
        log = grid_log(os.path.join(signoff, "ir", f"{rail}.log"))
        lines.append("")
        lines.append(f"{rail}: worst drop {log['Worstcase IR drop'] * 1000:.2f} mV, "
                     f"{log['Worstcase IR drop'] / 1.2 * 100:.2f}% of 1.2 V, at {log['Total power'] * 1000:.2f} mW")
        lines.extend(tap_lines(rail, taps))
        lines.append(f"  worst {WORST_NODES} nodes:")
        lines.extend(worst_nodes(os.path.join(signoff, "ir", f"{rail}.voltage.csv"), log["Supply voltage"]))
    return lines


def shift_ir(folder, results, taps):
    log_path = os.path.join(folder, "ir.log")
    text = read_text(log_path)
    read = re.search(r"Reading DEF file: (\S+)", text)
    if not read:
        raise Fault(f"{log_path} names no DEF")
    layout_def = os.path.join(results, "6_final.def")
    if not os.path.isfile(read.group(1)) or sha256(read.group(1)) != sha256(layout_def):
        raise Fault(f"the shift IR check read {read.group(1)}, which is not {layout_def}")
    if os.path.getmtime(log_path) < os.path.getmtime(layout_def):
        raise Fault(f"{log_path} is older than {layout_def}")
    power = re.search(r"^shift power: ([0-9.]+) mW", text, re.M)
    verdict = re.search(r"^SHIFT IR (PASS|FAIL).*$", text, re.M)
    flush = read_text(os.path.join(folder, "flush.log"))
    flushed = re.search(r"^SCAN FLUSH PASS.*$", flush, re.M)
    if not (power and verdict and flushed):
        raise Fault(f"{log_path} or flush.log lacks the power, the verdict or the passed flush")
    lines = [f"Shift static IR drop from the project's shift IR check (scripts/shift_ir.sh on {read.group(1)}), "
             f"power {power.group(1)} mW at the typical corner from the scan flush with random data "
             f"({flushed.group(0)}), drop scaled by 1.25.", verdict.group(0)]
    for rail in RAILS:
        result = re.search(rf"^SHIFT IR {rail}: .*$", text, re.M)
        sources = [tuple(float(value) for value in found)
                   for found in re.findall(rf"^{rail} source at ([0-9.]+) ([0-9.]+) um", text, re.M)]
        if not result:
            raise Fault(f"{log_path} has no result for {rail}")
        centres = sorted(((x0 + x1) / 2, (y0 + y1) / 2) for _, x0, y0, x1, y1 in taps[rail])
        if len(sources) != len(centres) or any(abs(a - c) > TAP_TOLERANCE_UM or abs(b - d) > TAP_TOLERANCE_UM
                                                for (a, b), (c, d) in zip(sorted(sources), centres)):
            raise Fault(f"the shift IR sources of {rail} {sources} are not the database's taps {centres}")
        supply = 1.2 if rail == "VDD" else 0.0
        lines.append("")
        lines.append(result.group(0))
        lines.extend(tap_lines(rail, taps))
        lines.append(f"  worst {WORST_NODES} nodes at the simulated power:")
        lines.extend(worst_nodes(os.path.join(folder, f"{rail}.voltage.csv"), supply))
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="sign-off folder of the released layout")
    parser.add_argument("--results", required=True, help="layout results folder")
    parser.add_argument("--shift-ir", required=True, help="output folder of the shift IR check")
    parser.add_argument("--taps", required=True, help="supply taps written from the final database")
    parser.add_argument("--out", required=True, help="hand-off folder")
    args = parser.parse_args()

    try:
        report_path = os.path.join(args.signoff, "report.json")
        try:
            report = json.loads(read_text(report_path))
        except json.JSONDecodeError as error:
            raise Fault(f"{report_path}: {error}")
        check_layout(report, args.results)
        verdict = f"Sign-off folder {args.signoff}, verdict {report['verdict']}, version {report['version']}."

        summary = [verdict, ""]
        written = copy_timing(args.signoff, args.out, summary)
        slack = report["checks"].get("slack")
        if not slack:
            raise Fault("the sign-off report has no slack check")
        summary.append("")
        summary.extend(f"sign-off {item['name']}: {item['status']}, {item['text']}" for item in slack["items"])
        with open(os.path.join(args.out, "timing", "summary.txt"), "w") as handle:
            handle.write("\n".join(summary) + "\n")

        taps = read_taps(args.taps)
        ir_folder = os.path.join(args.out, "ir")
        os.makedirs(ir_folder, exist_ok=True)
        with open(os.path.join(ir_folder, "functional.txt"), "w") as handle:
            handle.write("\n".join([verdict, ""] + functional_ir(args.signoff, report, taps)) + "\n")
        with open(os.path.join(ir_folder, "shift.txt"), "w") as handle:
            handle.write("\n".join(shift_ir(args.shift_ir, args.results, taps)) + "\n")
    except (Fault, OSError, KeyError, ValueError) as error:
        print(f"FAULT {error}")
        print("sign-off reports not copied")
        return 1

    print(f"timing reports: {len(written)} from {args.signoff} ({report['verdict']}), "
          f"{sum(count for _, count in written)} paths, summary in timing/summary.txt")
    print(f"IR reports: functional and shift, {TAPS_PER_RAIL} taps a rail from the database")
    return 0


if __name__ == "__main__":
    sys.exit(main())
