#!/usr/bin/env python3
# Gate-level power check
import argparse
import gzip
import json
import os
import re
import subprocess
import sys
import time

IDLE_LIMIT = 0.15
QUARTER_LIMIT = 0.40
ANNOTATED_LIMIT = 0.95
PARASITICS_LIMIT = 0.99
MACRO_ENABLES = {
    "fakeram_256x128": ("ce_in", "we_in"),
    "fakeregfile_64x64": ("wen_in", "ren_in"),
    "fakeregfile_128x64": ("wen_in", "ren_in"),
}
SCOPE = "tb_tunduru_l1d.dut."


def fail(message):
    sys.exit(f"FAIL: {message}")


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def write(path, text):
    with open(path, "w") as handle:
        handle.write(text)


# Inputs of the netlist step

def source(args):
    lines = []
    for path in (args.odb, args.spef):
        if not path:
            continue
        if not os.path.isfile(path):
            fail(f"no file {path}")
        status = os.stat(path)
        lines.append(f"{os.path.abspath(path)} {status.st_size} {int(status.st_mtime)}")
    text = "\n".join(lines) + "\n"
    if not os.path.isfile(args.out) or read(args.out) != text:
        write(args.out, text)
        print(f"power: netlist source {args.odb}")


# Tool logs

TOOL_ERROR = re.compile(r"^(\[ERROR|Error|ERROR|FAIL)")


def check_log(path):
    errors = [line for line in read(path).splitlines() if TOOL_ERROR.match(line)]
    for line in errors[:20]:
        print(line)
    if errors:
        fail(f"{len(errors)} errors in {path}")


def log(args):
    check_log(args.log)
    print(f"power: {args.log} has no errors")


# Bench runs

FIGURE = re.compile(r"^FIGURE (window_start_ns|window_end_ns|cycles) (\S+)$", re.M)


def bench_run(command, path):
    print(f"power: {' '.join(command)}")
    start = time.monotonic()
    with open(path, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    seconds = time.monotonic() - start
    text = read(path)
    if result.returncode != 0:
        fail(f"{command[0]} exited with {result.returncode}, see {path}")
    bench_lines = [line for line in text.splitlines() if line.startswith("BENCH ")]
    if not bench_lines or bench_lines[-1] != "BENCH PASS" or any(line.startswith("BENCH FAIL") for line in bench_lines):
        fail(f"the bench did not pass, see {path}")
    figures = {}
    for name, value in FIGURE.findall(text):
        if name in figures:
            fail(f"{path} prints {name} twice")
        figures[name] = float(value)
    for name in ("window_start_ns", "window_end_ns", "cycles"):
        if name not in figures:
            fail(f"{path} prints no {name}")
    if figures["window_end_ns"] <= figures["window_start_ns"]:
        fail(f"{path} gives an empty window")
    return figures, seconds, text


def simulate(args):
    design = json.loads(read("design.json"))
    period = f"+period_ns={design['clocks'][0]['period_ns']}"
    plusargs = args.run.split()
    folder = args.out
    load = args.load

    # Find the window with a run that records nothing
    first, first_seconds, _ = bench_run([args.sim, *plusargs, period], f"{folder}/{load}.window.log")
    start_ps = round(first["window_start_ns"] * 1000)
    end_ps = round(first["window_end_ns"] * 1000)
    print(f"power: {load} window {start_ps} to {end_ps} ps")

    # Record the activity of that window
    raw = f"{folder}/{load}.raw.saif"
    for path in (raw, raw + ".start"):
        if os.path.exists(path):
            os.remove(path)
    command = [args.sim, *plusargs, period, f"+power_saif={raw}", f"+power_from_ps={start_ps}", f"+power_to_ps={end_ps}"]
    if args.enables:
        command.append("+power_enables")
    second, second_seconds, text = bench_run(command, f"{folder}/{load}.log")
    for name in ("window_start_ns", "window_end_ns", "cycles"):
        if second[name] != first[name]:
            fail(f"{load}: {name} is {second[name]} with activity recorded, {first[name]} without")
    if f"power: activity to {end_ps} ps" not in text:
        fail(f"{load}: the harness did not close the activity window")

    # Take off the rises that the writer counts at the start
    start = time.monotonic()
    nets = merge_saif(raw, raw + ".start", f"{folder}/{load}.saif", end_ps - start_ps, port_offsets(args.netlist))
    merge_seconds = time.monotonic() - start
    os.remove(raw)
    os.remove(raw + ".start")
    write(f"{folder}/{load}.sim",
          f"window_start_ns {first['window_start_ns']}\nwindow_end_ns {first['window_end_ns']}\n"
          f"cycles {first['cycles']:.0f}\nrun_s {first_seconds:.1f}\nrecorded_run_s {second_seconds:.1f}\n"
          f"merge_s {merge_seconds:.1f}\nsaif_bits {nets}\n")
    print(f"power: {load} activity of {nets} bits in {folder}/{load}.saif")


# Activity files

SAIF_HEADER = re.compile(r'^(// .*|\(SAIFILE|\(SAIFVERSION "2\.0"\)|\(DIRECTION "backward"\)|\(PROGRAM_NAME "Verilator"\)'
                         r'|\(DIVIDER / \)|\(TIMESCALE 1ps\))$')
SAIF_SCOPE = re.compile(r"^ *(\(INSTANCE \S+|\(NET|\))$")
SAIF_BIT = re.compile(r"^( *)\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ 0\) \(TX 0\) \(TB 0\) \(TC (\d+)\)\)$")


PORT_RANGE = re.compile(r"^\s*(?:input|output|inout)\s+\[(\d+):(\d+)\]\s+(\w+)\s*;", re.M)
SAIF_BUS_BIT = re.compile(r"^(\w+)\\\[(\d+)\\\]$")


def port_offsets(netlist):
    offsets = {}
    for high, low, name in PORT_RANGE.findall(read(netlist)):
        if int(high) < int(low):
            fail(f"{netlist}: ascending port range of {name} not handled")
        offsets[name] = int(low)
    return offsets


def merge_saif(window_path, start_path, out_path, duration, offsets):
    bits = 0
    depth = 0
    skipped = None
    scopes = []
    with open(window_path) as window, open(start_path) as start, open(out_path, "w") as out:
        for number, (line, start_line) in enumerate(zip(window, start), 1):
            line = line.rstrip("\n")
            start_line = start_line.rstrip("\n")
            bit = SAIF_BIT.match(line)
            if bit:
                start_bit = SAIF_BIT.match(start_line)
                if not start_bit or start_bit.group(2) != bit.group(2):
                    fail(f"{start_path} line {number} does not match {window_path}")
                high = int(bit.group(4))
                toggles = int(bit.group(5)) - int(start_bit.group(5))
                if high > duration or toggles < 0:
                    fail(f"{window_path} line {number} does not fit the window")
                # Verilator numbers the bits of a vector from 0, whatever its declared range
                name = bit.group(2)
                bus_bit = SAIF_BUS_BIT.match(name)
                in_design = [scope for scope in scopes if scope] == ["tb_tunduru_l1d", "dut"]
                if in_design and bus_bit and bus_bit.group(1) in offsets:
                    name = f"{bus_bit.group(1)}\\[{int(bus_bit.group(2)) + offsets[bus_bit.group(1)]}\\]"
                text = f"{bit.group(1)}({name} (T0 {duration - high}) (T1 {high}) (TZ 0) (TX 0) (TB 0) (TC {toggles}))"
            elif line.startswith("(DURATION ") and start_line.startswith("(DURATION "):
                text = f"(DURATION {duration})"
            elif line == start_line and (SAIF_HEADER.match(line) or SAIF_SCOPE.match(line)):
                text = line
            else:
                fail(f"{window_path} line {number} not understood: {line[:80]}")

            # Keep the bench's own scope alone, since a package scope beside it stops the reader
            scope = SAIF_SCOPE.match(line) or line == "(SAIFILE"
            if scope and line.strip() != ")":
                if depth == 1 and skipped is None and line.strip() != "(INSTANCE tb_tunduru_l1d":
                    skipped = depth
                depth += 1
                scopes.append(line.strip()[len("(INSTANCE "):] if line.strip().startswith("(INSTANCE ") else "")
            elif scope:
                depth -= 1
                scopes.pop()
                if skipped is not None and depth == skipped:
                    skipped = None
                    continue
            if skipped is None:
                out.write(text + "\n")
                bits += 1 if bit else 0
        if window.readline() or start.readline():
            fail(f"{window_path} and {start_path} differ in length")
    if depth != 0:
        fail(f"{window_path} ends inside a scope")
    if bits == 0:
        fail(f"{window_path} holds no activity")
    return bits


# Power at the typical corner

def power(args):
    folder = args.out
    load = args.load
    saif = args.saif or f"{folder}/{load}.saif"
    environment = dict(os.environ, POWER_LOAD=load, POWER_DIR=args.design, POWER_OUT=folder, POWER_SAIF=saif,
                       POWER_PLATFORM=args.platform)
    command = ["sta", "-no_init", "-no_splash", "-exit", "-threads", str(args.threads), "scripts/power_sta.tcl"]
    path = f"{folder}/{load}.sta.log"
    print(f"power: {load} power analysis, log {path}")
    figures = f"{folder}/{load}.power"
    if os.path.exists(figures):
        os.remove(figures)
    start = time.monotonic()
    with open(path, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=environment)
    seconds = time.monotonic() - start
    if result.returncode != 0:
        print("\n".join([line for line in read(path).splitlines() if not line.startswith("Warning")][-10:]))
        fail(f"sta exited with {result.returncode}, see {path}")
    check_log(path)
    if not os.path.isfile(figures):
        fail(f"sta wrote no {figures}")
    with open(figures, "a") as handle:
        handle.write(f"sta_s {seconds:.1f}\n")
    power, problems = judge_power(figures)
    print(f"power: {load} analysed in {seconds:.0f} s, total {float(power['total_w']) * 1e3:.3f} mW, "
          f"standard cells {float(power['standard_cell_w']) * 1e3:.3f} mW, activity on {power['share']:.1%} of pins")
    for problem in problems:
        print(f"FAIL: {problem}")
    if problems:
        sys.exit(1)


POWER_KEYS = {"load", "odb", "parasitics", "clock_tree_built", "nets", "unannotated_drivers", "unannotated_loaded",
              "macros", "total_w", "macro_w", "macro_group_w", "clock_group_w", "leakage_w", "standard_cell_w", "sta_s"}
SIM_KEYS = {"window_start_ns", "window_end_ns", "cycles", "run_s", "recorded_run_s", "merge_s", "saif_bits"}


def read_figures(path, keys):
    figures = {}
    for number, line in enumerate(read(path).splitlines(), 1):
        match = re.match(r"^(\S+) (.+)$", line)
        if not match or not (match.group(1) in keys or match.group(1).startswith("activity_")):
            fail(f"{path} line {number} not understood: {line}")
        figures[match.group(1)] = match.group(2)
    for key in keys:
        if key not in figures:
            fail(f"{path} has no {key}")
    return figures


def number(figures, key, path):
    try:
        return float(figures[key])
    except ValueError:
        fail(f"{path}: {key} is not a number")


# SRAM enables at idle

ENABLE = re.compile(r"^POWER_ENABLE (\S+) ([01]) (\d+\.\d+)$")


def macro_instances(netlist):
    found = {}
    pattern = re.compile(r"^\s*(" + "|".join(MACRO_ENABLES) + r")\s+\\?(\S+)\s*\(", re.M)
    for master, name in pattern.findall(read(netlist)):
        found[name] = master
    if not found:
        fail(f"no SRAM macros in {netlist}")
    return found


def enables(args):
    instances = macro_instances(args.netlist)
    text = read(args.log)
    windows = dict(FIGURE.findall(text))
    if "window_start_ns" not in windows or "window_end_ns" not in windows:
        fail(f"{args.log} prints no window")
    start = float(windows["window_start_ns"])
    end = float(windows["window_end_ns"])

    # Follow each enable through the run
    events = {}
    for line in text.splitlines():
        if not line.startswith("POWER_ENABLE"):
            continue
        match = ENABLE.match(line)
        if not match:
            fail(f"{args.log}: line not understood: {line}")
        path, value, at = match.groups()
        if not path.startswith(SCOPE):
            fail(f"{args.log}: enable outside the design: {path}")
        instance, _, monitor = path[len(SCOPE):].rpartition(".")
        pin = monitor[2:]
        if instance not in instances or pin not in MACRO_ENABLES[instances[instance]]:
            fail(f"{args.log}: enable of no macro pin: {path}")
        events.setdefault((instance, pin), []).append((float(at), value))

    # Judge the window, starting from the value held when it opens
    problems = []
    for instance, master in sorted(instances.items()):
        for pin in MACRO_ENABLES[master]:
            changes = events.get((instance, pin))
            if not changes or changes[0][0] != 0.0:
                fail(f"{args.log}: no starting value of {instance}/{pin}")
            held = "0"
            rises = []
            for at, value in changes:
                if at <= start:
                    held = value
                elif at <= end and value == "1":
                    rises.append(at)
            if held == "1":
                problems.append(f"{instance}/{pin} ({master}) is asserted when the window opens at {start:.1f} ns")
            if rises:
                problems.append(f"{instance}/{pin} ({master}) is asserted at {rises[0]:.3f} ns"
                                f"{f' and {len(rises) - 1} more times' if len(rises) > 1 else ''}")
    pins = sum(len(MACRO_ENABLES[master]) for master in instances.values())
    lines = [f"idle window {start:.1f} to {end:.1f} ns, {len(instances)} macros, {pins} enable pins"]
    lines += [f"SRAM enabled at idle: {problem}" for problem in problems]
    write(args.out, "\n".join(lines) + "\n")
    for line in lines[:21]:
        print(f"power: {line}")
    print(f"power: {len(problems) or 'no'} SRAM enable pins asserted in the idle window")


# Annotation of one load

def judge_power(path):
    power = read_figures(path, POWER_KEYS)
    load = power["load"]
    problems = []
    counts = {key[len("activity_"):]: int(value) for key, value in power.items() if key.startswith("activity_")}
    pins = sum(counts.values())
    annotated = counts.get("saif", 0)
    share = annotated / pins if pins else 0.0
    if share < ANNOTATED_LIMIT:
        problems.append(f"{load}: activity annotated on {share:.1%} of pins ({annotated} of {pins}), "
                        f"below {ANNOTATED_LIMIT:.0%}")
    nets = number(power, "nets", path)
    unannotated = number(power, "unannotated_loaded", path)
    if nets <= 0 or 1 - unannotated / nets < PARASITICS_LIMIT:
        problems.append(f"{load}: parasitics missing on {unannotated:.0f} of {nets:.0f} nets with loads")
    total = number(power, "total_w", path)
    macro = number(power, "macro_w", path)
    standard = number(power, "standard_cell_w", path)
    if not total > 0 or not macro > 0 or not standard > 0:
        problems.append(f"{load}: power figures not positive")
    if abs(macro - number(power, "macro_group_w", path)) > 1e-3 * total:
        problems.append(f"{load}: macro instances and the tool's macro group disagree")
    power["share"] = share
    power["pins"] = pins
    return power, problems


# Report and verdict

def report(args):
    loads = {"idle": args.idle, "quarter": args.quarter, "workload": args.full}
    figures = {}
    runs = {}
    for load, path in loads.items():
        runs[load] = read_figures(path[:-len(".power")] + ".sim", SIM_KEYS)
    problems = []

    # Activity annotation and parasitics of each load
    rows = []
    for load, path in loads.items():
        power, found = judge_power(path)
        if power["load"] != load:
            found.append(f"{path} holds the {power['load']} load")
        problems += found
        figures[load] = power
        rows.append((load, float(power["total_w"]), float(power["macro_w"]), float(power["standard_cell_w"]),
                     power["share"]))

    # Same database, parasitics and macros for all three
    for key in ("odb", "parasitics", "clock_tree_built", "macros"):
        if len({figures[load][key] for load in loads}) != 1:
            problems.append(f"the loads differ in {key}")

    # Ratios to full load
    full = number(figures["workload"], "standard_cell_w", args.full)
    idle_ratio = number(figures["idle"], "standard_cell_w", args.idle) / full if full > 0 else float("inf")
    quarter_ratio = number(figures["quarter"], "standard_cell_w", args.quarter) / full if full > 0 else float("inf")
    if idle_ratio > IDLE_LIMIT:
        problems.append(f"idle standard-cell power is {idle_ratio:.1%} of full load, above {IDLE_LIMIT:.0%}")
    if quarter_ratio > QUARTER_LIMIT:
        problems.append(f"quarter-load standard-cell power is {quarter_ratio:.1%} of full load, above {QUARTER_LIMIT:.0%}")

    # SRAM enables in the idle window
    enable_lines = read(args.enables).splitlines()
    if not enable_lines or not enable_lines[0].startswith("idle window"):
        fail(f"{args.enables} not understood")
    problems += enable_lines[1:]

    # Write the report
    first = figures["workload"]
    lines = [
        "Tunduru-L1D gate-level power",
        "",
        f"Database: {first['odb']}",
        f"Parasitics: {first['parasitics']} ({number(first, 'unannotated_loaded', args.full):.0f} of "
        f"{number(first, 'nets', args.full):.0f} nets with loads have none)",
        f"Clocks: {'propagated through the built tree' if first['clock_tree_built'] == '1' else 'ideal, no tree built'}",
        "Corner: typical (TT cells; the SRAM macros have a typical view only)",
        "",
        f"{'Load':<10}{'Window ns':>20}{'Total mW':>11}{'Macro mW':>11}{'Cells mW':>11}{'Of full':>9}{'Annotated':>11}",
    ]
    for load, total, macro, standard, share in rows:
        window = f"{float(runs[load]['window_start_ns']):.1f}-{float(runs[load]['window_end_ns']):.1f}"
        lines.append(f"{load:<10}{window:>20}{total * 1e3:>11.3f}{macro * 1e3:>11.3f}{standard * 1e3:>11.3f}"
                     f"{standard / full if full > 0 else 0:>9.1%}{share:>11.1%}")
    lines += [
        "",
        f"Idle over full load, standard cells: {idle_ratio:.1%} (limit {IDLE_LIMIT:.0%})",
        f"Quarter over full load, standard cells: {quarter_ratio:.1%} (limit {QUARTER_LIMIT:.0%})",
        f"SRAM enables in the idle window: {len(enable_lines) - 1} ({enable_lines[0]})",
        "",
        f"{'Load':<10}{'Run s':>8}{'Recorded s':>12}{'Merge s':>9}{'Power s':>9}{'Cycles':>8}",
    ]
    for load in loads:
        run = runs[load]
        lines.append(f"{load:<10}{float(run['run_s']):>8.1f}{float(run['recorded_run_s']):>12.1f}"
                     f"{float(run['merge_s']):>9.1f}{float(figures[load]['sta_s']):>9.1f}{float(run['cycles']):>8.0f}")
    lines += [
        "",
        "The macro figures rest on typical-only SRAM views and are estimates. Activity comes from a zero-delay",
        "simulation of the netlist, so glitches are not counted.",
        "",
    ]
    lines += [f"FAIL: {problem}" for problem in problems]
    lines.append("Power check FAIL" if problems else "Power check PASS")
    write(args.out, "\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"power: report {args.out}")
    if problems:
        sys.exit(1)


# Power of every load at one corner

MACRO_VIEWS = ("fakeram_256x128", "fakeregfile_64x64", "fakeregfile_128x64")
GROUPS = ("total", "sequential", "combinational", "clock", "macro", "pad")
COMPONENTS = ("internal", "switching", "leakage", "total")
CORNER_KEYS = {"corner", "load", "saif", "odb", "parasitics", "clock_tree_built", "libraries", "nets",
               "unannotated_loaded", "saif_read", "macros", "macro_instances_w", "voltage", "temperature", "sta_s"}
CORNER_KEYS |= {f"{group}_{component}_w" for group in GROUPS for component in COMPONENTS}
NOMINAL = re.compile(r"^\s*nom_(voltage|temperature)\s*:\s*(-?[\d.]+)\s*;", re.M)


def nominal(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        head = handle.read(20000)
    found = dict(NOMINAL.findall(head))
    if "voltage" not in found or "temperature" not in found:
        fail(f"{path} gives no nominal voltage and temperature in its header")
    return float(found["voltage"]), float(found["temperature"])


def corner(args):
    name = args.corner
    loads = args.loads.split()

    # Check the inputs of every session
    needed = [f"{args.design}/{file}" for file in ("netlist.v", "netlist.spef", "stage.tcl")]
    needed += [f"{args.run}/{load}.saif" for load in loads]
    needed += [f"{args.platform}/lib/NLDM/{macro}.lib" for macro in MACRO_VIEWS]
    for path in needed:
        if not os.path.isfile(path):
            fail(f"{name}: no file {path}")

    # Check the corner's cell views, all at one voltage and temperature
    if not args.liberty:
        fail(f"{name}: no Liberty files given")
    conditions = set()
    for path in args.liberty:
        if not os.path.isfile(path):
            fail(f"{name}: no Liberty file {path}")
        if f"_{name}_" not in os.path.basename(path):
            fail(f"{name}: {path} is not a view of this corner")
        conditions.add(nominal(path))
    if len(conditions) != 1:
        fail(f"{name}: the Liberty files differ in voltage or temperature: {sorted(conditions)}")
    voltage, temperature = conditions.pop()
    print(f"power: {name} corner, {len(args.liberty)} cell libraries at {voltage} V and {temperature:.0f} C")

    # Run all loads in one session, so that the netlist and parasitics are read once
    os.makedirs(args.out, exist_ok=True)
    for load in loads:
        path = f"{args.out}/{name}.{load}.groups"
        if os.path.exists(path):
            os.remove(path)
    environment = dict(os.environ, POWER_CORNER=name, POWER_LIBERTY=" ".join(args.liberty), POWER_DIR=args.design,
                       POWER_RUN=args.run, POWER_OUT=args.out, POWER_LOADS=" ".join(loads),
                       POWER_PLATFORM=args.platform)
    command = ["sta", "-no_init", "-no_splash", "-exit", "-threads", str(args.threads), "scripts/power_corner.tcl"]
    log_path = f"{args.out}/{name}.sta.log"
    print(f"power: {name} power analysis, log {log_path}")
    start = time.monotonic()
    with open(log_path, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=environment)
    seconds = time.monotonic() - start
    if result.returncode != 0:
        print("\n".join([line for line in read(log_path).splitlines() if not line.startswith("Warning")][-10:]))
        fail(f"{name}: sta exited with {result.returncode}, see {log_path}")
    check_log(log_path)

    # Judge the annotation of each load
    problems = []
    for load in loads:
        path = f"{args.out}/{name}.{load}.groups"
        if not os.path.isfile(path):
            fail(f"{name}: sta wrote no {path}")
        with open(path, "a") as handle:
            handle.write(f"voltage {voltage}\ntemperature {temperature}\nsta_s {seconds:.1f}\n")
        figures, found = judge_corner(path, name, load)
        problems += found
        print(f"power: {name} {load}, standard cells {figures['standard_cell_w'] * 1e3:.3f} mW, "
              f"macros {figures['macro_total_w'] * 1e3:.3f} mW, activity on {figures['share']:.1%} of pins")
    print(f"power: {name} analysed in {seconds:.0f} s")
    for problem in problems:
        print(f"FAIL: {problem}")
    if problems:
        sys.exit(1)


def judge_corner(path, name, load):
    written = read_figures(path, CORNER_KEYS)
    names = ("corner", "load", "saif", "odb", "parasitics")
    figures = {key: value if key in names else number(written, key, path) for key, value in written.items()}
    problems = []
    if figures["corner"] != name or figures["load"] != load:
        fail(f"{path} holds the {figures['load']} load at {figures['corner']}")
    where = f"{name} {load}"

    # Judge the share that this load's file names, since a pin that it leaves out keeps the activity
    # of the load before
    counts = {key[len("activity_"):]: value for key, value in figures.items() if key.startswith("activity_")}
    pins = sum(counts.values())
    share = counts.get("saif", 0) / pins if pins else 0.0
    read_share = figures["saif_read"] / pins if pins else 0.0
    if share < ANNOTATED_LIMIT:
        problems.append(f"{where}: activity annotated on {share:.1%} of pins ({counts.get('saif', 0):.0f} of {pins:.0f}), "
                        f"below {ANNOTATED_LIMIT:.0%}")
    elif read_share < ANNOTATED_LIMIT:
        problems.append(f"{where}: {figures['saif']} names {read_share:.1%} of pins ({figures['saif_read']:.0f} of "
                        f"{pins:.0f}), below {ANNOTATED_LIMIT:.0%}")

    # Check parasitics and figures
    nets = figures["nets"]
    if nets <= 0 or 1 - figures["unannotated_loaded"] / nets < PARASITICS_LIMIT:
        problems.append(f"{where}: parasitics missing on {figures['unannotated_loaded']:.0f} of {nets:.0f} nets with loads")
    total = figures["total_total_w"]
    if not total > 0 or not figures["macro_total_w"] > 0 or not total - figures["macro_total_w"] > 0:
        problems.append(f"{where}: power figures not positive")
    if abs(figures["macro_instances_w"] - figures["macro_total_w"]) > 1e-3 * total:
        problems.append(f"{where}: macro instances and the tool's macro group disagree")
    if figures["macros"] < 1:
        problems.append(f"{where}: no SRAM macros in the netlist")
    for component in COMPONENTS:
        figures[f"standard_cell_{component}_w"] = figures[f"total_{component}_w"] - figures[f"macro_{component}_w"]
    figures["standard_cell_w"] = figures["standard_cell_total_w"]
    figures["share"] = share
    return figures, problems


# Load of each bench window

RATES = re.compile(r"requests per cycle: offered (\d+\.\d+) achieved (\d+\.\d+); probes per cycle: offered (\d+\.\d+) "
                   r"achieved (\d+\.\d+); misses per load (\d+\.\d+) over (\d+) cycles$")
TOTALS = re.compile(r"totals: requests (\d+) \(loads (\d+), stores (\d+)\)")
WARMING = re.compile(r"warming (\d+) lines$")
IDLE_NOTE = "idle: clocks running, no traffic"


def bench_window(run, load, period):
    path = f"{run}/{load}.window.log"
    lines = read(path).splitlines()
    bench = [line for line in lines if line.startswith("BENCH ")]
    if not bench or bench[-1] != "BENCH PASS":
        fail(f"{path}: the bench did not pass")
    found = {}
    for index, line in enumerate(lines):
        match = re.match(r"^FIGURE (window_start_ns|window_end_ns) (\S+)$", line)
        if match:
            if match.group(1) in found:
                fail(f"{path} prints {match.group(1)} twice")
            found[match.group(1)] = (index, float(match.group(2)))
    if "window_start_ns" not in found or "window_end_ns" not in found:
        fail(f"{path} prints no window")
    (first, start), (last, end) = found["window_start_ns"], found["window_end_ns"]
    rates = [match for match in map(RATES.search, lines) if match]
    totals = [match for match in map(TOTALS.search, lines) if match]
    if len(totals) != 1:
        fail(f"{path} prints {len(totals)} totals lines, not one")
    requests, _, stores = map(int, totals[0].groups())
    window = {"start_ns": start, "end_ns": end, "key_lines": []}

    # Take the rates of a traffic run and count its stores after the warming
    if rates:
        warming = [match for match in map(WARMING.search, lines) if match]
        if len(rates) != 1 or len(warming) != 1:
            fail(f"{path} prints {len(rates)} rate lines and {len(warming)} warming lines, not one of each")
        offered, achieved, probes_offered, probes_achieved, misses = map(float, rates[0].groups()[:5])
        cycles = int(rates[0].group(6))
        traffic = requests - int(warming[0].group(1))
        if abs(offered * cycles - traffic) > 1:
            fail(f"{path}: {traffic} requests follow the warming, but the offered rate gives {offered * cycles:.1f}")
        window.update(offered=offered, achieved=achieved, probes_offered=probes_offered,
                      probes_achieved=probes_achieved, misses=misses, cycles=cycles, stores=stores, requests=traffic)
        window["key_lines"].append(rates[0].group(0))

    # Accept an idle run only with nothing printed inside its window
    elif any(line.endswith(IDLE_NOTE) for line in lines[:first]):
        if last != first + 1:
            fail(f"{path}: the idle window holds lines not understood: {lines[first + 1][:80]}")
        window.update(offered=0.0, achieved=0.0, probes_offered=0.0, probes_achieved=0.0, misses=None,
                      cycles=round((end - start) / period), stores=0, requests=0)
        window["key_lines"].append(IDLE_NOTE)
    else:
        fail(f"{path} prints neither request rates nor the idle note")

    # Compare with the run that recorded the activity
    recorded = read(f"{run}/{load}.log")
    for line in window["key_lines"] + [lines[first], lines[last]]:
        if line not in recorded:
            fail(f"{run}/{load}.log, the run that recorded the activity, lacks the line: {line}")
    return window


# Report of every load at every corner

def power_table(args):
    loads = args.loads.split()
    corners = args.corners.split()
    if "workload" not in loads:
        fail("the full-load window (workload) is not among the loads")
    design = json.loads(read("design.json"))
    period = float(design["clocks"][0]["period_ns"])
    windows = {load: bench_window(args.run, load, period) for load in loads}

    # Read and judge the figures of each session
    problems = []
    figures = {}
    for name in corners:
        for load in loads:
            path = f"{args.corners_dir}/{name}.{load}.groups"
            if not os.path.isfile(path):
                fail(f"no file {path}, run the {name} corner first")
            figures[name, load], found = judge_corner(path, name, load)
            problems += found
    for key in ("odb", "parasitics", "clock_tree_built", "macros", "nets", "unannotated_loaded"):
        if len({figures[pair][key] for pair in figures}) != 1:
            problems.append(f"the corners or loads differ in {key}")
    for load in loads:
        if len({figures[name, load]["saif"] for name in corners}) != 1:
            problems.append(f"the corners read different activity for the {load} load")

    # Header
    first = figures[corners[0], loads[0]]
    database = first["odb"]
    source_path = f"{args.design}/source.txt"
    if os.path.isfile(source_path):
        database = read(source_path).split()[0]
    clocks = "propagated through the built tree" if first["clock_tree_built"] == 1 else "ideal, no tree built"
    lines = [
        "Tunduru-L1D routed power by corner",
        "",
        "Written by make power-report, one OpenSTA session for each corner",
        f"Database: {database}",
        f"Netlist: {args.design}/netlist.v, {first['macros']:.0f} SRAM macros, clocks {clocks}",
        f"Parasitics: {args.design}/netlist.spef, {first['parasitics']}, {first['unannotated_loaded']:.0f} of "
        f"{first['nets']:.0f} nets with loads unannotated",
        f"Activity: {', '.join(f'{args.run}/{load}.saif' for load in loads)}",
        "",
        f"{'Load':<10}{'Window ns':>16}{'Cycles':>8}{'Requests/cycle':>20}{'Probes/cycle':>20}{'Misses':>8}  Stores",
        f"{'':<34}{'offered':>10}{'achieved':>10}{'offered':>10}{'achieved':>10}{'/load':>8}",
    ]
    for load in loads:
        window = windows[load]
        stores = (f"{window['stores'] / window['requests']:.1%} ({window['stores']} of {window['requests']})"
                  if window["requests"] else "none, no requests")
        misses = f"{window['misses']:.3f}" if window["misses"] is not None else "-"
        lines.append(f"{load:<10}{window['start_ns']:>8.1f}-{window['end_ns']:<7.1f}{window['cycles']:>8}"
                     f"{window['offered']:>10.4f}{window['achieved']:>10.4f}{window['probes_offered']:>10.4f}"
                     f"{window['probes_achieved']:>10.4f}{misses:>8}  {stores}")

    # Power by group
    lines += [
        "",
        "Power in mW. Clock is OpenSTA's Clock group, registers its Sequential group, logic its Combinational group.",
        "",
        f"{'Corner':<8}{'Load':<10}{'Clock':>8}{'Registers':>11}{'Logic':>8}{'Cells':>9}{'Macros':>10}{'Total':>10}"
        f"{'Cells/full':>12}",
    ]
    for name in corners:
        full = figures[name, "workload"]["standard_cell_w"]
        mark = "" if name == "TT" else "*"
        for load in loads:
            power = figures[name, load]
            lines.append(f"{name:<8}{load:<10}{power['clock_total_w'] * 1e3:>8.3f}"
                         f"{power['sequential_total_w'] * 1e3:>11.3f}{power['combinational_total_w'] * 1e3:>8.3f}"
                         f"{power['standard_cell_w'] * 1e3:>9.3f}{power['macro_total_w'] * 1e3:>9.3f}{mark:1}"
                         f"{power['total_total_w'] * 1e3:>9.3f}{mark:1}{power['standard_cell_w'] / full:>12.1%}")

    # Power by component
    lines += [
        "",
        "Standard-cell and macro power by component, in mW",
        "",
        f"{'Corner':<8}{'Load':<10}{'Internal':>10}{'Switching':>11}{'Leakage':>10}{'Macro int.':>12}{'Macro leak.':>13}",
    ]
    for name in corners:
        mark = "" if name == "TT" else "*"
        for load in loads:
            power = figures[name, load]
            lines.append(f"{name:<8}{load:<10}{power['standard_cell_internal_w'] * 1e3:>10.3f}"
                         f"{power['standard_cell_switching_w'] * 1e3:>11.3f}{power['standard_cell_leakage_w'] * 1e3:>10.3f}"
                         f"{power['macro_internal_w'] * 1e3:>11.3f}{mark:1}{power['macro_leakage_w'] * 1e3:>12.3f}{mark:1}")

    # Corners and run times
    lines += ["", f"{'Corner':<8}{'Cell views':>16}{'Libraries':>11}{'Session s':>11}"]
    for name in corners:
        power = figures[name, loads[0]]
        lines.append(f"{name:<8}{power['voltage']:>8.2f} V {power['temperature']:>3.0f} C{power['libraries']:>11.0f}"
                     f"{power['sta_s']:>11.1f}")
    lines += [
        "",
        "Every macro figure is an estimate, because the kit's fakeram and fakeregfile macros have a typical",
        "Liberty view only (0.7 V, 25 C). The SS and FF rows reuse that typical view, marked *, so their macro",
        "and total figures are typical macro power beside the corner's cell power.",
        "The kit's extraction rules hold one corner, so the SS and FF rows use the same parasitics as TT.",
        "Every corner uses the same activity, from zero-delay simulation of the netlist at the functional",
        "clock, so glitches are not counted. The Clock group holds the clock buffers, inverters and clock",
        "gates with the clock nets they drive. The internal power of the registers' own clock pins is counted",
        "with the registers.",
        "The idle run offers no traffic in its window and prints no rates, so its rates are given as zero.",
        "Stores are counted over the requests that follow the warming of each run.",
        "",
    ]
    lines += [f"FAIL: {problem}" for problem in problems]
    lines.append("Power report FAIL" if problems else "Power report PASS")
    write(args.out, "\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"power: report {args.out}")
    if problems:
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Gate-level power check")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("source")
    command.add_argument("out")
    command.add_argument("odb")
    command.add_argument("spef")
    command.set_defaults(run_command=source)

    command = commands.add_parser("log")
    command.add_argument("log")
    command.set_defaults(run_command=log)

    command = commands.add_parser("simulate")
    command.add_argument("--sim", required=True)
    command.add_argument("--load", required=True)
    command.add_argument("--run", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("--netlist", required=True)
    command.add_argument("--enables", action="store_true")
    command.set_defaults(run_command=simulate)

    command = commands.add_parser("power")
    command.add_argument("--load", required=True)
    command.add_argument("--design", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("--saif")
    command.add_argument("--platform", required=True)
    command.add_argument("--threads", type=int, default=1)
    command.set_defaults(run_command=power)

    command = commands.add_parser("enables")
    command.add_argument("--log", required=True)
    command.add_argument("--netlist", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run_command=enables)

    command = commands.add_parser("report")
    command.add_argument("--idle", required=True)
    command.add_argument("--quarter", required=True)
    command.add_argument("--full", required=True)
    command.add_argument("--enables", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run_command=report)

    command = commands.add_parser("corner")
    command.add_argument("--corner", required=True)
    command.add_argument("--loads", required=True)
    command.add_argument("--design", required=True)
    command.add_argument("--run", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("--platform", required=True)
    command.add_argument("--threads", type=int, default=1)
    command.add_argument("--liberty", nargs="*", default=[])
    command.set_defaults(run_command=corner)

    command = commands.add_parser("table")
    command.add_argument("--corners", required=True)
    command.add_argument("--loads", required=True)
    command.add_argument("--design", required=True)
    command.add_argument("--run", required=True)
    command.add_argument("--corners-dir", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run_command=power_table)

    args = parser.parse_args()
    args.run_command(args)


if __name__ == "__main__":
    main()
