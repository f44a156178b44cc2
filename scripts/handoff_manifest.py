#!/usr/bin/env python3
# Manifest of the top's hand-off folder: every file with what it is, its hash, the run, the commit and the tools
import argparse
import datetime
import hashlib
import os
import subprocess
import sys

CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]

# Contents of the folder: path, what it is
CONTENTS = [
    ("tsq_top.gds", "layout of tsq_top, the four tsq_event and the eight SRAMs merged in"),
    ("tsq_top.def", "placed and routed design with the pin placement"),
    ("tsq_top.lef", "abstract of tsq_top with antenna areas on its signal pins"),
    ("tsq_top.v", "final netlist without supply pins"),
    ("tsq_top_power.v", "final netlist with supply pins"),
    ("tsq_top.func.sdc", "constraints of the functional mode"),
    ("tsq_top.shift.sdc", "constraints of the scan shift mode"),
]
for corner in CORNERS:
    CONTENTS += [
        (f"tsq_top_{corner}.lib", f"timing model of tsq_top at {corner}, functional mode"),
        (f"tsq_top.{corner}.spef", f"extracted parasitics of tsq_top at {corner}"),
        (f"tsq_top_clock_{corner}.txt", f"clock latency over all of the top's registers, both clocks together, at {corner}, without the driving cell on the clock pins"),
    ]
CONTENTS += [
    ("partition/tsq_event.lef", "abstract of the event partition with antenna areas"),
    ("partition/tsq_event.func.sdc", "partition budgets, functional mode"),
    ("partition/tsq_event.shift.sdc", "partition budgets, scan shift mode"),
]
for corner in CORNERS:
    CONTENTS.append((f"partition/tsq_event_{corner}.lib", f"timing model of the event partition at {corner}"))
CONTENTS += [
    ("scripts/floorplan.tcl", "floorplan script of the top: outline, partitions, SRAMs and pins"),
    ("scripts/cts.tcl", "clock tree script of the top: H-tree, taps, the top's own tree and its balance"),
    ("scripts/htree_route.tcl", "drawn met4 and met5 wires of the H-tree"),
]
for mode in ["func", "shift"]:
    CONTENTS += [
        (f"timing/flat_timing_{mode}_slow.txt", f"flat timing summary, {mode}, setup and hold at ss, partition budgets"),
        (f"timing/flat_timing_{mode}_fast.txt", f"flat timing summary, {mode}, hold at ff, partition budgets"),
        (f"timing/flat_{mode}_slow_setup_paths.txt", f"flat setup paths, {mode}, ss"),
        (f"timing/flat_{mode}_slow_hold_paths.txt", f"flat hold paths, {mode}, ss"),
        (f"timing/flat_{mode}_fast_hold_paths.txt", f"flat hold paths, {mode}, ff"),
        (f"timing/flat_{mode}_slow_boundary_paths.txt", f"flat paths across the partition boundary, {mode}, ss"),
        (f"timing/flat_{mode}_fast_boundary_paths.txt", f"flat paths across the partition boundary, {mode}, ff"),
    ]
CONTENTS += [
    ("timing/clock_figures.txt", "tap spread, insertion delay and skew of smp_clk at ss, flat"),
    ("timing/hold_buffer_share.txt", "hold buffers as a share of the cell area, both levels"),
    ("timing/sram_read_window_slow.txt", "read capture window of each SRAM at ss, an estimate"),
    ("timing/sram_read_window_fast.txt", "read capture window of each SRAM at ff, an estimate"),
]

# The specification's limits on the clock and hold figures: report, key, limit, unit
FIGURES = [
    ("timing/clock_figures.txt", "tap_spread_ps", 150.0, "ps"),
    ("timing/clock_figures.txt", "insertion_delay_ns", 6.0, "ns"),
    ("timing/clock_figures.txt", "clock_skew_ns", 0.7, "ns"),
    ("timing/hold_buffer_share.txt", "design_hold_buffer_pct", 8.0, "%"),
]

TOOLS = [
    ("openroad", ["openroad", "-version"]),
    ("yosys", ["yosys", "-V"]),
    ("sta", ["sta", "-version"]),
    ("klayout", ["klayout", "-v"]),
    ("signoff", ["signoff", "--version"]),
]


def command_output(command, cwd=None):
    result = subprocess.run(command, cwd=cwd, capture_output=True, text=True, timeout=120)
    if result.returncode != 0:
        raise RuntimeError(f"{' '.join(command)} exited {result.returncode}: {result.stderr.strip()}")
    text = result.stdout.strip() or result.stderr.strip()
    if not text:
        raise RuntimeError(f"{' '.join(command)} printed nothing")
    return text.splitlines()[0].strip()


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for chunk in iter(lambda: source.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def report_values(path):
    values = {}
    verdict = None
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] in ("PASS", "FAIL"):
                verdict = line.strip()
            elif len(words) >= 2:
                values[words[0]] = words[1]
    return values, verdict


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--run", default=os.environ.get("RUN", "unnamed"))
    arguments = parser.parse_args()
    folder = arguments.folder
    problems = []

    # Files
    listed = {path for path, _ in CONTENTS}
    for path, _ in CONTENTS:
        full = os.path.join(folder, path)
        if not os.path.isfile(full):
            problems.append(f"missing {path}")
        elif os.path.getsize(full) == 0:
            problems.append(f"empty {path}")
    for root, _, names in os.walk(folder):
        for name in names:
            path = os.path.relpath(os.path.join(root, name), folder)
            if path not in listed and path != "manifest.txt":
                problems.append(f"unlisted {path}")

    # Verdicts and figures
    verdicts = []
    figures = []
    for path, _ in CONTENTS:
        full = os.path.join(folder, path)
        if not path.startswith("timing/") or "_paths" in path or not os.path.isfile(full):
            continue
        values, verdict = report_values(full)
        if verdict is None:
            problems.append(f"no PASS or FAIL line in {path}")
            continue
        verdicts.append((path, verdict))
        for report, key, limit, unit in FIGURES:
            if report != path:
                continue
            if key not in values:
                problems.append(f"no {key} in {path}")
                continue
            figure = float(values[key])
            limit_kind = "under" if unit == "%" else "at most"
            met = figure < limit if unit == "%" else figure <= limit
            figures.append((key, values[key], f"{limit_kind} {limit:g} {unit}", "met" if met else "missed"))

    # Checkout and tools
    checkout_dir = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    try:
        commit = command_output(["git", "rev-parse", "HEAD"], cwd=checkout_dir)
        describe = command_output(["git", "describe", "--always", "--dirty"], cwd=checkout_dir)
    except (RuntimeError, OSError, subprocess.TimeoutExpired) as error:
        problems.append(f"checkout: {error}")
        commit = describe = None
    tools = []
    for name, command in TOOLS:
        try:
            tools.append((name, command_output(command)))
        except (RuntimeError, OSError, subprocess.TimeoutExpired) as error:
            problems.append(f"tool {name}: {error}")

    if problems:
        for problem in problems:
            print(f"handoff_manifest: {problem}", file=sys.stderr)
        print(f"handoff_manifest: FAIL, {len(problems)} problems in {folder}", file=sys.stderr)
        return 1

    # Manifest
    rows = []
    for path, what in CONTENTS:
        full = os.path.join(folder, path)
        rows.append((path, os.path.getsize(full), sha256(full), what))
    lines = [
        "# Hand-off of tsq_top, written by scripts/handoff_manifest.py; paths are relative to this folder",
        f"run {arguments.run}",
        f"commit {commit}",
        f"describe {describe}",
        f"written {datetime.datetime.now(datetime.timezone.utc).strftime('%Y-%m-%dT%H:%M:%SZ')}",
    ]
    lines += [f"tool {name} {version}" for name, version in tools]
    lines += [f"verdict {path} {verdict}" for path, verdict in verdicts]
    lines += [f"figure {key} {value} limit {limit} {state}" for key, value, limit, state in figures]
    lines.append("# file path, bytes, sha256, what it is")
    lines += [f"file {path} {size} {digest} {what}" for path, size, digest, what in rows]
    temporary = os.path.join(folder, "manifest.txt.new")
    with open(temporary, "w") as target:
        target.write("\n".join(lines) + "\n")
    os.replace(temporary, os.path.join(folder, "manifest.txt"))
    print(f"handoff_manifest: {len(rows)} files, run {arguments.run}, {describe}")
    for key, value, limit, state in figures:
        print(f"handoff_manifest: {key} {value}, limit {limit}, {state}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
