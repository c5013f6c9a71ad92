#!/usr/bin/env python3
# Idle against loop-pass power

import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "power"))
import branches  # noqa: E402

NAME = "idle_power"
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
HERE = os.path.join(ROOT, "checks", "power")
DEFAULT_ODB = "build/flow/results/ihp-sg13g2/rhodesite_vce/base/6_final.odb"
DEFAULT_OUT = "build/checks_power/idle_power"
SDC = "flow/constraints/func.sdc"

# Idle limit, as a share of loop-pass power
LIMIT = 0.15

# Least shares of annotated pins and of power in the branches
MIN_ANNOTATED = 0.90
MIN_BRANCH_SHARE = 0.95
WINDOWS = ("pass", "idle")
SPARE_PREFIX = "spare_"


class CheckError(Exception):
    pass


def say(text):
    print(f"{NAME}: {text}", flush=True)


def run(command, log, env=None, timeout=7200):
    started = time.time()
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                env={**os.environ, **(env or {})}, timeout=timeout)
    if result.returncode != 0:
        raise CheckError(f"{os.path.basename(command[0])} failed (exit {result.returncode}), see {log}")
    return time.time() - started


def digest(*items):
    hasher = hashlib.sha256()
    for item in items:
        if os.path.isfile(item):
            with open(item, "rb") as handle:
                for block in iter(lambda: handle.read(1 << 20), b""):
                    hasher.update(block)
        else:
            hasher.update(item.encode())
    return hasher.hexdigest()


def fresh(stamp, key):
    return os.path.isfile(stamp) and open(stamp).read() == key


def env_path(name):
    value = os.environ.get(name)
    if not value:
        raise CheckError(f"{name} is not set")
    return value


def need(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing {path}")
    return path


# Read the design settings
def read_design(path):
    with open(os.path.join(ROOT, path)) as handle:
        design = json.load(handle)
    bench = design["bench"]
    workload = [entry for entry in bench["plusargs"] if "test=workload" in entry]
    if len(workload) != 1:
        raise CheckError(f"{path} names no single workload run")
    return {
        "bench_top": bench["top"],
        "bench_files": [need(os.path.join(ROOT, name)) for name in bench["files"]],
        "rtl_files": [need(os.path.join(ROOT, name)) for name in design["files"]],
        "plusargs": workload[0].split() + [f"+period_ns={design['clocks'][0]['period_ns']}"],
        "macros": design["macros"],
    }


def kit_files(macros):
    kit = os.path.join(env_path("PDK_ROOT"), "ihp-sg13g2", "libs.ref")
    stdcell = need(os.path.join(kit, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib"))
    sram_libs = [need(os.path.join(kit, "sg13g2_sram", "lib", f"{macro}_typ_1p20V_25C.lib")) for macro in macros]
    sram_models = [need(os.path.join(kit, "sg13g2_sram", "verilog", f"{macro}.v")) for macro in macros]
    sram_dir = os.path.join(kit, "sg13g2_sram", "verilog")
    sram_models += sorted(os.path.join(sram_dir, name) for name in os.listdir(sram_dir)
                          if re.match(r"RM_IHPSG13_\dP_core_behavioral_bm_bist.*\.v$", name))
    return stdcell, sram_libs, sram_models


# Write the Liberty cell models
def write_cell_models(stdcell, path):
    raw = path + ".raw"
    subprocess.run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {stdcell}; write_verilog -noattr {raw}"],
                   check=True, cwd=ROOT)
    text = open(raw).read()
    blocks = []
    for block in re.split(r"(?<=endmodule\n)", text):
        header = re.search(r"module (\w+)\(([^)]*)\);", block)
        if header:
            ports = {port.strip() for port in header.group(2).split(",")}
            lines = []
            for line in block.splitlines(keepends=True):
                declaration = re.match(r"\s*(reg|wire)\s+(\S+);", line)
                if declaration and declaration.group(2) not in ports:
                    line = f"  /* verilator tracing_off */\n{line}  /* verilator tracing_on */\n"
                lines.append(line)
            block = "".join(lines)
        blocks.append(block)
    with open(path, "w") as handle:
        handle.write("".join(blocks))
    os.remove(raw)
    return set(re.findall(r"^module (\w+)", open(path).read(), re.M))


def netlist_masters(netlist):
    text = open(netlist).read()
    return set(re.findall(r"^\s+(\w+)\s+\\?\S+\s*\(", text, re.M)) - {"module", "input", "output", "wire", "assign"}


def figures(log):
    found = {}
    for line in open(log):
        match = re.match(r"FIGURE (\w+) (\d+)", line)
        if match:
            found[match.group(1)] = int(match.group(2))
    return found


# Strip a trace to the top-level signals
def rename_hash_codes(path):
    # Rename identifier codes that begin with '#'
    # OpenROAD's read_vcd takes such a code on a vector or real value line for a time stamp and stops (stoll),
    # which Verilator gives some nets depending on the net count.
    used = set()
    with open(path) as inp:
        for line in inp:
            if line.lstrip().startswith("$var"):
                used.add(line.split()[3])
            elif line.startswith("$enddefinitions"):
                break
    renames = {}
    for code in sorted(code for code in used if code.startswith("#")):
        index = len(renames)
        while f"~~{index}" in used:
            index += 1
        renames[code] = f"~~{index}"
        used.add(renames[code])
    if not renames:
        return 0
    temporary = path + ".renamed"
    with open(path) as inp, open(temporary, "w") as out:
        header = True
        for line in inp:
            if header:
                parts = line.split()
                if len(parts) >= 5 and parts[0] == "$var" and parts[3] in renames:
                    parts[3] = renames[parts[3]]
                    line = " ".join(parts) + "\n"
                elif line.startswith("$enddefinitions"):
                    header = False
            elif line[0] in "bBrR":
                value, _, code = line.rstrip("\n").partition(" ")
                if code in renames:
                    line = f"{value} {renames[code]}\n"
            elif line[0] in "01xzXZ":
                code = line[1:].rstrip("\n")
                if code in renames:
                    line = f"{line[0]}{renames[code]}\n"
            out.write(line)
    os.replace(temporary, path)
    return len(renames)


def strip_trace(source, target):
    depth = 0
    kept = set()
    with open(source) as inp, open(target, "w") as out:
        header = True
        for line in inp:
            if header:
                if line.lstrip().startswith("$scope"):
                    depth += 1
                elif line.lstrip().startswith("$upscope"):
                    depth -= 1
                elif line.lstrip().startswith("$var"):
                    if depth > 2:
                        continue
                    kept.add(line.split()[3])
                elif line.startswith("$enddefinitions"):
                    header = False
                out.write(line)
                continue
            if line[0] in "#$":
                out.write(line)
            elif line[0] in "01xzXZ":
                if line[1:].strip() in kept:
                    out.write(line)
            elif line[0] in "bBrR":
                if line.split()[1] in kept:
                    out.write(line)
            else:
                out.write(line)


def parse_window(folder):
    log = open(os.path.join(folder, "power.log")).read()
    annotated = re.search(r"^vcd\s+(\d+)", log, re.M)
    copied = re.search(r"^input\s+(\d+)", log, re.M)
    diodes = re.search(r"^WINDOW diode_pins (\d+) (\d+)", log, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)", log, re.M)
    clocked = re.search(r"^WINDOW registers_clocked (\d+) (\d+)", log, re.M)
    if not (unannotated and clocked and diodes):
        raise CheckError(f"no activity annotation in {folder}/power.log")
    with open(os.path.join(folder, "design.json")) as handle:
        groups = json.load(handle)
    macros = []
    if os.path.isfile(os.path.join(folder, "macros.json")):
        with open(os.path.join(folder, "macros.json")) as handle:
            macros = json.load(handle)
    for group in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
        if group not in groups:
            raise CheckError(f"no {group} group in {folder}/design.json")
    for name in ("instances.json", "clock_activity.txt"):
        need(os.path.join(folder, name))

    # Match the unannotated clock pins
    lines = open(os.path.join(folder, "unannotated.txt")).read().split("Unannotated pins:", 1)
    missing = {line.strip().replace("\\", "") for line in (lines[1] if len(lines) > 1 else "").splitlines()
               if line.strip()}
    clock_pins = [line.strip().replace("\\", "") for line in open(os.path.join(folder, "clock_pins.txt"))
                  if line.strip()]
    clock_missing = [pin for pin in clock_pins if pin in missing]

    annotated = int(annotated.group(1)) if annotated else 0
    copied = int(copied.group(1)) if copied else 0
    if copied != int(diodes.group(1)):
        raise CheckError(f"{copied} pins with set activity in {folder}, but {diodes.group(1)} antenna diode pins")
    total = annotated + copied + int(unannotated.group(1))
    return {
        "groups": groups,
        "macros": macros,
        "annotated": annotated,
        "diode_pins": copied,
        "pins": total,
        "clock_pins": len(clock_pins),
        "clock_missing": clock_missing,
        "registers_clocked": int(clocked.group(1)),
        "registers": int(clocked.group(2)),
        "standard_cells": groups["Total"]["total"] - groups["Macro"]["total"] - groups["Pad"]["total"],
    }


def measure(args):
    failures = []
    out = os.path.join(ROOT, args.out)
    sim = os.path.join(out, "sim")
    os.makedirs(sim, exist_ok=True)
    odb = need(os.path.join(ROOT, args.odb))
    design = read_design(args.design)
    stdcell, sram_libs, sram_models = kit_files(design["macros"])
    flow_home = env_path("FLOW_HOME")
    say(f"database {os.path.relpath(odb, ROOT)}")

    # Write the simulation netlist
    netlist = os.path.join(out, "netlist.v")
    netlist_key = digest(odb, os.path.join(HERE, "netlist.tcl"))
    netlist_stamp = netlist + ".key"
    if not fresh(netlist_stamp, netlist_key):
        say("writing the netlist of the database")
        run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", os.path.join(HERE, "netlist.tcl")],
            os.path.join(out, "netlist.log"), {"POWER_ODB": odb, "POWER_NETLIST": netlist})
        open(netlist_stamp, "w").write(netlist_key)
    routed = re.search(r"NETLIST routed_nets (\d+) nets (\d+)", open(os.path.join(out, "netlist.log")).read())
    if not routed:
        raise CheckError("no net count in netlist.log")
    routed_nets = int(routed.group(1))
    say(f"{routed_nets} of {routed.group(2)} nets have detailed routing")

    # Build the typical cell models
    cells = os.path.join(sim, "cells.v")
    modules = write_cell_models(stdcell, cells)
    modules |= set(re.findall(r"^module (\w+)", open(os.path.join(HERE, "clock_gates.v")).read(), re.M))
    modules |= set(design["macros"])
    unknown = sorted(netlist_masters(netlist) - modules - {"rhodesite_vce"})
    if unknown:
        raise CheckError(f"no simulation model for {', '.join(unknown)}")

    # Add the RTL of modules that the bench places beside the design
    # The netlist is flat, so a unit that the bench instantiates on its own (a store wrapper, say) comes from the RTL.
    defined = {}
    for path in design["rtl_files"]:
        for name in re.findall(r"^\s*module\s+(\w+)", open(path).read(), re.M):
            defined[name] = path
    bench_text = "".join(open(path).read() for path in design["bench_files"])
    beside = sorted({defined[name] for name in defined if name != "rhodesite_vce" and
                     re.search(rf"^\s*{name}\s*(#\s*\(|\w+\s*\()", bench_text, re.M)})
    for path in beside:
        say(f"bench also instantiates {os.path.relpath(path, ROOT)}")

    # Mark the bench's own variables public
    # Verilator 5.046 places the trace activity flag of a process whose first statement is a delay (the clock
    # generators, and the bench's seeding of its store requests) outside every function, and V3Localize then stops
    # with an internal error. Public variables avoid it; -fno-localize stops with another internal fault.
    clocks = os.path.join(sim, "clocks.vlt")
    with open(clocks, "w") as handle:
        handle.write("`verilator_config\n// Generated by checks/idle_power.py\n")
        handle.write(f'public_flat_rw -module "{design["bench_top"]}" -var "*"\n')

    # Build the bench on the netlist
    # Compile without optimization, which builds four times faster.
    sources = [clocks, cells, os.path.join(HERE, "clock_gates.v"), *sram_models, netlist, *beside,
               *design["bench_files"], os.path.join(HERE, "trace_window.sv")]
    binary = os.path.join(sim, "bench")
    build_command = ["verilator", "--binary", "--timing", "--trace", "--trace-underscore",
                     "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-DFUNCTIONAL",
                     "--top-module", design["bench_top"], "-j", "3",
                     "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
                     "--Mdir", os.path.join(sim, "obj"), "-o", binary, *sources]
    build_key = digest(*sources, " ".join(build_command))
    build_stamp = binary + ".key"

    spef = os.path.join(out, "final.spef")
    extract_key = digest(odb, os.path.join(HERE, "extract.tcl"))
    extract_stamp = spef + ".key"
    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        if not fresh(build_stamp, build_key):
            say("building the bench on the netlist (Verilator, about 4 minutes)")
            jobs["build"] = pool.submit(run, build_command, os.path.join(sim, "build.log"))
        if args.estimate:
            say("parasitics estimated from placement, so the figures are no sign-off")
            failures.append("parasitics estimated from placement, not extracted")
        elif routed_nets == 0:
            raise CheckError("the database has no detailed routing to extract")
        elif not fresh(extract_stamp, extract_key):
            say("extracting parasitics with the platform's OpenRCX rules")
            rules = need(os.path.join(flow_home, "platforms", "ihp-sg13g2", "rcx_patterns.rules"))
            jobs["extract"] = pool.submit(
                run, ["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", os.path.join(HERE, "extract.tcl")],
                os.path.join(out, "extract.log"), {"POWER_ODB": odb, "POWER_SPEF": spef, "POWER_RCX_RULES": rules})
        for name, job in jobs.items():
            say(f"{name} done in {job.result():.0f} s")
    if "build" in jobs:
        open(build_stamp, "w").write(build_key)
    if "extract" in jobs:
        open(extract_stamp, "w").write(extract_key)

    # Run the workload for the windows
    seed = ["+verilator+seed+1"]
    full_log = os.path.join(sim, "workload.log")
    say(f"running the workload on the netlist ({' '.join(design['plusargs'])})")
    seconds = run([binary, *seed, *design["plusargs"]], full_log)
    lines = open(full_log).read().splitlines()
    passed = any(line.strip() == "BENCH PASS" for line in lines) and not any("BENCH FAIL" in line for line in lines)
    say(f"workload {'passes' if passed else 'fails'} on the netlist ({seconds:.0f} s)")
    if not passed:
        failed = [line for line in lines if "FAIL" in line]
        for line in failed[:5]:
            print(f"  {line}")
        failures.append("the workload fails on the netlist")
    found = figures(full_log)
    names = ("pass_start_ns", "pass_end_ns", "idle_start_ns", "idle_end_ns")
    if any(name not in found for name in names):
        raise CheckError("the workload printed no pass and idle window")
    windows = {"pass": (found["pass_start_ns"], found["pass_end_ns"]),
               "idle": (found["idle_start_ns"], found["idle_end_ns"])}
    for window, (start, end) in windows.items():
        say(f"{window} window {start} to {end} ns ({(end - start) / 1000:.1f} us)")

    # Trace each window in its own run
    traces = {window: os.path.join(sim, f"{window}.vcd") for window in WINDOWS}
    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        runs = {window: pool.submit(run, [binary, *seed, *design["plusargs"][:-1], f"+trace_start_ns={start}",
                                          f"+trace_end_ns={end}", f"+trace_file={traces[window]}",
                                          design["plusargs"][-1]],
                                    os.path.join(sim, f"{window}.log"))
                for window, (start, end) in windows.items()}
        for window, job in runs.items():
            job.result()
            log = open(os.path.join(sim, f"{window}.log")).read()
            start, end = windows[window]
            if not re.search(rf"^TRACE \S+ {start} {end}$", log, re.M):
                raise CheckError(f"the {window} trace did not cover {start} to {end} ns")
            say(f"{window} trace written, {os.path.getsize(traces[window]) / 1e6:.0f} MB")
            renamed = rename_hash_codes(traces[window])
            if renamed:
                say(f"{window} trace: {renamed} identifier codes that begin with '#' renamed")

    # Check the idle run repeats the pass window
    again = figures(os.path.join(sim, "idle.log"))
    if (again.get("pass_start_ns"), again.get("pass_end_ns")) != windows["pass"]:
        raise CheckError("the traced run does not repeat the workload's pass window")

    if args.bad_idle_trace:
        stripped = os.path.join(sim, "idle_ports.vcd")
        strip_trace(traces["idle"], stripped)
        traces["idle"] = stripped
        say("self-test: the idle trace keeps only the block's ports")

    # Measure each window at the typical corner
    libs = [stdcell, *sram_libs]
    results = {}
    base = os.path.join(out, "selftest") if args.bad_idle_trace else out
    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        jobs = {}
        for window in WINDOWS:
            folder = os.path.join(base, window)
            os.makedirs(folder, exist_ok=True)
            for name in ("design.json", "macros.json", "unannotated.txt", "clock_pins.txt"):
                if os.path.exists(os.path.join(folder, name)):
                    os.remove(os.path.join(folder, name))
            env = {"POWER_ODB": odb, "POWER_LIBS": " ".join(libs), "POWER_SDC": os.path.join(ROOT, SDC),
                   "POWER_SPEF": "estimate" if args.estimate else spef,
                   "POWER_SET_RC": os.path.join(flow_home, "platforms", "ihp-sg13g2", "setRC.tcl"),
                   "POWER_SCOPE": f"{design['bench_top']}/dut", "POWER_VCD": traces[window], "POWER_OUT": folder}
            say(f"measuring the {window} window (OpenROAD, typical corner)")
            jobs[window] = pool.submit(run, ["openroad", "-no_init", "-no_splash", "-exit", "-threads", "2",
                                             os.path.join(HERE, "window_power.tcl")],
                                       os.path.join(folder, "power.log"), env)
        for window, job in jobs.items():
            job.result()
            results[window] = parse_window(os.path.join(base, window))

    # Split each window's power by clock branch
    say("tracing the clock branches of the netlist")
    instances = branches.read_netlist(netlist)
    tree, sinks = branches.trace_tree(instances)
    gates = sum(1 for info in tree.values() if info["gate"])
    say(f"{len(sinks)} clock sinks and {gates} clock gates below the functional clock ports")
    for window in WINDOWS:
        folder = os.path.join(base, window)
        activity = branches.read_activity(os.path.join(folder, "clock_activity.txt"))
        # Leave out the lockup latches and the spare flops, whose clock pins are tied low
        stray = [pin for pin in activity if pin not in sinks
                 and not instances.get(pin.rsplit("/", 1)[0], ("",))[0].startswith("sg13g2_dllrq")
                 and not pin.startswith(SPARE_PREFIX)]
        if stray:
            failures.append(f"{len(stray)} register clock pins reached by no functional clock in the {window} window")
            for pin in stray[:5]:
                print(f"  no functional clock: {pin}")
        rows = branches.breakdown(instances, tree, sinks, branches.read_power(os.path.join(folder, "instances.json")),
                                  activity)
        results[window]["branches"] = rows
        covered = sum(row["total_w"] for row in rows)
        target = results[window]["groups"]["Sequential"]["total"] + results[window]["groups"]["Clock"]["total"]
        results[window]["branch_share"] = covered / target if target else 0.0
        if results[window]["branch_share"] < MIN_BRANCH_SHARE:
            failures.append(f"the clock branches hold only {results[window]['branch_share']:.1%} of the sequential "
                            f"and clock power in the {window} window")

    if not args.estimate:
        log = open(os.path.join(base, "pass", "power.log")).read()
        missing = re.search(r"^WINDOW parasitics_missing (\d+) loaded (\d+)", log, re.M)
        if not missing:
            raise CheckError("no parasitic annotation count in pass/power.log")
        loaded = int(missing.group(2))
        say(f"{missing.group(1)} drivers have no parasitics, {int(missing.group(1)) - loaded} of them drive nothing")
        if loaded:
            failures.append(f"{loaded} drivers with loads but without parasitics")
    return windows, results, failures, base


def report(windows, results, failures, out):
    print()
    print(f"{'':28}{'pass':>12}{'idle':>12}")
    rows = [("window (us)", lambda w: f"{(windows[w][1] - windows[w][0]) / 1000:.1f}")]
    for group in ("Sequential", "Combinational", "Clock"):
        rows.append((f"{group.lower()} (mW)", lambda w, g=group: f"{results[w]['groups'][g]['total'] * 1e3:.3f}"))
    rows.append(("standard cells (mW)", lambda w: f"{results[w]['standard_cells'] * 1e3:.3f}"))
    rows.append(("macros (mW)", lambda w: f"{results[w]['groups']['Macro']['total'] * 1e3:.3f}"))
    rows.append(("registers clocked", lambda w: f"{results[w]['registers_clocked']}/{results[w]['registers']}"))
    rows.append(("pins with activity",
                 lambda w: f"{(results[w]['annotated'] + results[w]['diode_pins']) / results[w]['pins']:.1%}"))
    rows.append(("clock pins with activity",
                 lambda w: f"{results[w]['clock_pins'] - len(results[w]['clock_missing'])}/{results[w]['clock_pins']}"))
    for label, value in rows:
        print(f"{label:28}{value('pass'):>12}{value('idle'):>12}")
    print()
    print("Macros (mW)")
    macro_names = sorted({item["name"] for window in WINDOWS for item in results[window]["macros"]})
    for name in macro_names:
        values = []
        for window in WINDOWS:
            match = [item["total"] for item in results[window]["macros"] if item["name"] == name]
            values.append(f"{match[0] * 1e3:.3f}" if match else "-")
        print(f"  {name:26}{values[0]:>12}{values[1]:>12}")
    print()

    # Print the power by branch
    groups = {window: branches.summary(results[window]["branches"]) for window in WINDOWS}
    keys = []
    for window in WINDOWS:
        for group in groups[window]:
            if (group["domain"], group["branch"]) not in keys:
                keys.append((group["domain"], group["branch"]))
    print("Clock branches: registers clocked and power (registers, clock pins and tree share, mW)")
    print(f"  {'domain':10}{'branch':28}{'gates':>6}{'pass regs':>12}{'idle regs':>12}{'pass':>9}{'idle':>9}")
    for domain, label in keys:
        found = {window: next((group for group in groups[window] if (group["domain"], group["branch"]) ==
                               (domain, label)), None) for window in WINDOWS}
        first = found["pass"] or found["idle"]
        cells = []
        for window in WINDOWS:
            group = found[window]
            cells.append(f"{group['clocked']}/{group['registers']}" if group else "-")
        watts = [f"{found[window]['total_w'] * 1e3:.3f}" if found[window] else "-" for window in WINDOWS]
        print(f"  {domain:10}{label:28}{first['gates']:>6}{cells[0]:>12}{cells[1]:>12}{watts[0]:>9}{watts[1]:>9}")
    for window in WINDOWS:
        say(f"{window} window: the branches hold {results[window]['branch_share']:.1%} of the sequential and clock power")
    print()

    # Write each gate's branch
    with open(os.path.join(out, "branches.txt"), "w") as handle:
        handle.write("# Power by clock branch, written by checks/idle_power.py\n")
        handle.write(f"{'window':8}{'domain':10}{'root':16}{'branch':48}{'clocked':>9}{'registers':>10}"
                     f"{'register_mW':>13}{'tree_mW':>10}{'total_mW':>10}\n")
        for window in WINDOWS:
            for row in sorted(results[window]["branches"], key=lambda row: -row["total_w"]):
                handle.write(f"{window:8}{row['domain']:10}{row['root']:16}{row['label'][:47]:48}{row['clocked']:>9}"
                             f"{row['registers']:>10}{row['register_w'] * 1e3:>13.4f}{row['tree_w'] * 1e3:>10.4f}"
                             f"{row['total_w'] * 1e3:>10.4f}\n")
    say(f"every branch written to {os.path.relpath(os.path.join(out, 'branches.txt'), ROOT)}")

    for window in WINDOWS:
        result = results[window]
        share = (result["annotated"] + result["diode_pins"]) / result["pins"]
        say(f"{window} window: {result['annotated']} of {result['pins']} pins have simulated activity and "
            f"{result['diode_pins']} antenna diode pins their net's ({share:.1%})")
        if share < MIN_ANNOTATED:
            failures.append(f"{window} window has simulated activity on only {share:.1%} of pins")
        if result["clock_missing"]:
            failures.append(f"{len(result['clock_missing'])} clock pins without activity in the {window} window")
            for pin in result["clock_missing"][:5]:
                print(f"  no activity: {pin}")

    ratio = results["idle"]["standard_cells"] / results["pass"]["standard_cells"]
    say(f"idle standard-cell power {results['idle']['standard_cells'] * 1e3:.3f} mW is {ratio:.1%} of "
        f"loop-pass {results['pass']['standard_cells'] * 1e3:.3f} mW (limit {LIMIT:.0%})")
    if ratio > LIMIT:
        failures.append(f"idle power is {ratio:.1%} of loop-pass power, over {LIMIT:.0%}")

    summary = {"ratio": ratio, "limit": LIMIT, "windows_ns": windows,
               "standard_cells_w": {window: results[window]["standard_cells"] for window in WINDOWS},
               "macros_w": {window: results[window]["groups"]["Macro"]["total"] for window in WINDOWS},
               "annotated_share": {window: (results[window]["annotated"] + results[window]["diode_pins"])
                                   / results[window]["pins"] for window in WINDOWS},
               "branches_w": {window: [{"domain": group["domain"], "branch": group["branch"],
                                        "registers": group["registers"], "clocked": group["clocked"],
                                        "total": group["total_w"]} for group in groups[window]]
                              for window in WINDOWS}}
    with open(os.path.join(out, "idle_power.json"), "w") as handle:
        json.dump(summary, handle, indent=2)


def main():
    parser = argparse.ArgumentParser(description="Standard-cell power of the idle window against the loop pass.")
    parser.add_argument("--odb", default=DEFAULT_ODB, help="routed database")
    parser.add_argument("--out", default=DEFAULT_OUT, help="work folder")
    parser.add_argument("--design", default="design.json", help="design settings that name the bench and its workload run")
    parser.add_argument("--estimate", action="store_true",
                        help="estimate parasitics from placement on an unrouted database; the check then fails")
    parser.add_argument("--selftest", dest="bad_idle_trace", action="store_true",
                        help="measure the idle window from a trace without the cells' pins, which must fail")
    args = parser.parse_args()

    try:
        windows, results, failures, base = measure(args)
        report(windows, results, failures, base)
    except Exception as error:
        print(f"{NAME}: FAIL {error}")
        return 1
    if failures:
        print(f"{NAME}: FAIL {'; '.join(failures)}")
        return 1
    print(f"{NAME}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
