#!/usr/bin/env python3
"""Rate-switch simulation of the routed clock-switch cone at SS and FF."""

import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cone  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
CORNERS = ("SS", "FF")
PERIOD = {"a": 1000.0, "b": 1250.0}
SLOWER_PERIOD = 1250.0
FOLLOWING_EDGES = 6
EDGE_TOLERANCE_PS = 1.0
STA_TOLERANCE_PS = 1.0
EXTRACT_TIMEOUT = 1800
COMPILE_TIMEOUT = 300
RUN_TIMEOUT = 600


class CheckError(Exception):
    pass


def run(command, log, timeout, cwd=None, env=None):
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd, env=env)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} timed out after {timeout} s (log {log})")
    if result.returncode != 0:
        raise CheckError(f"{' '.join(command[:4])} exited with {result.returncode} (log {log})")


def pinned(command, cpus):
    return ["taskset", "-c", cpus] + command


# Extraction
# One OpenROAD session per corner. The results are kept next to a stamp of
# the database and the scripts, so a second run on the same database reuses them.
def extract(database, directory, cpus, sessions):
    inputs = [os.path.join(HERE, "extract.tcl"), os.path.join(ROOT, "constraints/clocks.sdc"),
              os.path.join(ROOT, "flow/settings.tcl")]
    status = os.stat(database)
    digest = hashlib.sha256()
    digest.update(f"{os.path.realpath(database)} {status.st_size} {status.st_mtime_ns}".encode())
    for path in inputs:
        with open(path, "rb") as file:
            digest.update(file.read())
    stamp = os.path.join(directory, "stamp")
    outputs = [os.path.join(directory, name) for name in
               ("netlist.v", "SS.sdf", "FF.sdf", "SS.arrivals", "FF.arrivals")]
    if os.path.exists(stamp) and open(stamp).read() == digest.hexdigest() and all(map(os.path.exists, outputs)):
        return "reused"
    os.makedirs(directory, exist_ok=True)
    if os.path.exists(stamp):
        os.remove(stamp)
    cpu_list = cpus.split(",")
    jobs = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=sessions) as pool:
        for index, corner in enumerate(CORNERS):
            env = dict(os.environ, RATE_SWITCH_DB=os.path.abspath(database), RATE_SWITCH_CORNER=corner,
                       RATE_SWITCH_OUT=os.path.abspath(directory), RATE_SWITCH_ROOT=ROOT)
            command = pinned(["openroad", "-no_init", "-exit", os.path.join(HERE, "extract.tcl")],
                             cpu_list[index % len(cpu_list)])
            work = os.path.join(directory, f"work_{corner}")
            os.makedirs(work, exist_ok=True)
            jobs.append(pool.submit(run, command, os.path.join(directory, f"extract_{corner}.log"),
                                    EXTRACT_TIMEOUT, work, env))
        for job in jobs:
            job.result()
    for path in outputs:
        if not os.path.exists(path):
            raise CheckError(f"extraction wrote no {path}")
    with open(stamp, "w") as file:
        file.write(digest.hexdigest())
    return "run"


def read_arrivals(path):
    arrivals = {}
    references = {}
    parasitics = None
    for line in open(path):
        words = line.split()
        if line.startswith("# parasitics:"):
            parasitics = line.split(":", 1)[1].strip()
        elif line.startswith("#"):
            continue
        elif words and words[0] == "reference" and len(words) == 4:
            references[words[2]] = (words[1].replace("\\", ""), float(words[3]))
        elif len(words) == 3:
            arrivals[words[0].replace("\\", "")] = {"a": float(words[1]), "b": float(words[2])}
        else:
            raise CheckError(f"{path}: line not understood: {line.strip()[:80]}")
    if not arrivals or set(references) != {"clk_a", "clk_b"} or parasitics is None:
        raise CheckError(f"{path} is incomplete")
    return arrivals, references, parasitics


def choose_samples(arrivals, count):
    """Earliest and latest flops of each clock and an even spread between them."""
    order = sorted(arrivals, key=lambda pin: (arrivals[pin]["a"], pin))
    chosen = [order[round(index * (len(order) - 1) / (count - 1))] for index in range(count)]
    for side in "ab":
        by_side = sorted(arrivals, key=lambda pin: (arrivals[pin][side], pin))
        chosen.extend([by_side[0], by_side[-1]])
    return list(dict.fromkeys(chosen))


# Case edits
def apply_case(case, netlist_text, sdf_texts):
    for old, new in case.get("netlist", []):
        found = len(re.findall(old, netlist_text))
        if found != 1:
            raise CheckError(f"case netlist edit {old!r} matches {found} times")
        netlist_text = re.sub(old, new, netlist_text)
    for load, (rise, fall) in case.get("sdf_interconnect", {}).items():
        escaped = re.escape(load.replace(".", "\\.").replace("[", "\\[").replace("]", "\\]"))
        pattern = rf"(\(INTERCONNECT \S+ {escaped}) \([^()]*\)(?: \([^()]*\))?\)"
        for corner in sdf_texts:
            found = len(re.findall(pattern, sdf_texts[corner]))
            if found != 1:
                raise CheckError(f"case SDF edit of {load} matches {found} times at {corner}")
            sdf_texts[corner] = re.sub(pattern, rf"\1 ({rise}::{rise}) ({fall}::{fall}))", sdf_texts[corner])
    return netlist_text, sdf_texts


# Name clashes in the SPEF
# read_spef takes a node such as "net:12" of a net that shares its name with
# an instance for a pin of that instance, drops it and warns (STA-1652). The
# check fails if a cone net is one of them and reports the coupling that the
# cone's nets lose to them.
def spef_clashes(path, instance_names, cone_nets):
    names = {}
    nets = set()
    couplings = []
    section = None
    current = None
    capacitors = False
    with open(path) as file:
        for line in file:
            if line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*PORTS"):
                section = None
            elif line.startswith("*D_NET"):
                current = line.split()[1][1:]
                nets.add(current)
                section = "net"
            elif section == "map":
                words = line.split()
                if len(words) == 2 and words[0].startswith("*"):
                    names[words[0][1:]] = words[1].replace("\\", "")
            elif section == "net" and line.startswith(("*CAP", "*RES", "*CONN", "*END")):
                capacitors = line.startswith("*CAP")
            elif section == "net" and capacitors and names.get(current) in cone_nets:
                words = line.split()
                if len(words) == 4 and words[0].isdigit():
                    couplings.append((names[current], words[2].lstrip("*").split(":")[0], float(words[3])))
    clashing = {index for index in nets if names.get(index) in instance_names}
    lost = {}
    for net, other, value in couplings:
        if other in clashing:
            lost[net] = lost.get(net, 0.0) + value
    clashing_nets = {names[index] for index in clashing}
    return clashing_nets, sorted(clashing_nets & cone_nets), lost


# Analysis of one run
def read_events(directory):
    signals = {}
    requests = []
    settled = done = None
    for line in open(os.path.join(directory, "events.log")):
        words = line.split()
        if len(words) == 4 and words[0] == "E":
            signals.setdefault(words[2], []).append((float(words[1]), words[3]))
        elif len(words) == 4 and words[0] == "REQUEST":
            requests.append((int(words[1]), int(words[2]), float(words[3])))
        elif len(words) == 2 and words[0] == "SETTLED":
            settled = float(words[1])
        elif len(words) == 2 and words[0] == "DONE":
            done = float(words[1])
        else:
            raise CheckError(f"{directory}/events.log: line not understood: {line.strip()[:80]}")
    if settled is None or done is None or not requests:
        raise CheckError(f"{directory}: the run did not finish")
    return signals, requests, settled, done


def analyse(directory, samples, references, arrivals, limits):
    faults = []
    signals, requests, settled, done = read_events(directory)

    hits = []
    for line in open(os.path.join(directory, "stdout.log")):
        words = line.split()
        if words and words[0] in ("VIOLATION", "METASTABLE") and len(words) == 4:
            hits.append((words[0], float(words[1]), words[2], words[3]))
        elif re.search(r"\$finish called at", line) or not line.strip():
            continue
        else:
            raise CheckError(f"{directory}/stdout.log: line not understood: {line.strip()[:80]}")
    for kind, moment, where, side in hits:
        if kind == "VIOLATION" and moment >= settled:
            faults.append(f"{side} violation at {where.split('.')[-1]} at {moment:.1f} ps")

    unknown = [moment for moment, value in signals.get("root", []) if value not in ("0", "1")]
    known = [moment for moment, value in signals.get("root", []) if value in ("0", "1") and moment > max(unknown, default=0.0)]
    loaded = [moment for moment, value in signals.get("rate_q", []) if value in ("0", "1")]
    known_from = known[0] - loaded[0] if known and loaded else float("inf")

    for name, events in signals.items():
        for moment, value in events:
            if moment >= settled and value not in ("0", "1"):
                faults.append(f"{name} is {value} at {moment:.1f} ps")
                break

    def rises(name, start=float("-inf"), end=float("inf")):
        return [moment for moment, value in signals.get(name, []) if value == "1" and start <= moment < end]

    if rises("gated_scan", settled):
        faults.append("scan_clk passes its gate with scan_mode low")

    # A runt at a gate output could be swallowed by the OR3's input delay in
    # this model, so every gated pulse must be a whole phase as well.
    for side in "ab":
        events = [(moment, value) for moment, value in signals.get(f"gated_{side}", []) if moment >= settled]
        for (start, value), (end, _) in zip(events, events[1:]):
            if value == "1" and end - start < limits["min_phase_ps"]:
                faults.append(f"gated_{side} pulse of {end - start:.1f} ps at {start:.1f} ps")
                break

    # Request instants at the rate register output
    loads = []
    for index, value, edge in requests:
        changes = [moment for moment, _ in signals.get("rate_q", []) if edge <= moment < edge + 2000.0]
        if not changes:
            raise CheckError(f"{directory}: the rate register did not load request {index}")
        loads.append((index, value, changes[0]))

    # Windows open 5 ns ahead of their request so that the old clock's last phases count
    windows = []
    for position, (index, value, moment) in enumerate(loads):
        start = settled if position == 0 else moment - 5000.0
        end = loads[position + 1][2] - 5000.0 if position + 1 < len(loads) else done
        windows.append((index, value, moment, start, end))

    root = [(moment, value) for moment, value in signals.get("root", []) if moment >= settled]
    phases = []
    for (start, value), (end, _) in zip(root, root[1:]):
        phases.append((value, end - start, end))

    results = []
    for index, value, moment, start, end in windows:
        new, old = ("b", "a") if value == 1 else ("a", "b")
        direction = f"clk_{old}->clk_{new}"
        highs = [length for level, length, finish in phases if level == "1" and start <= finish < end]
        lows = [length for level, length, finish in phases if level == "0" and start <= finish < end]
        if not highs or not lows:
            raise CheckError(f"{directory}: no complete phase at the root around request {index}")
        row = {"request": index, "direction": direction, "high": min(highs), "low": min(lows),
               "metastable": sum(1 for kind, when, _, _ in hits if kind == "METASTABLE" and start <= when < end),
               "captured": {where.split(".")[-1] for kind, when, where, _ in hits
                            if kind == "METASTABLE" and start <= when < end},
               "faults": []}
        first_new = rises(f"gated_{new}", moment, end)
        if not first_new:
            row["faults"].append(f"request {index}: clk_{new} never reaches the root")
            row["cycles"] = float("inf")
            results.append(row)
            continue
        late_old = rises(f"gated_{old}", first_new[0], end)
        if late_old:
            row["faults"].append(f"request {index}: clk_{old} still pulses at {late_old[0]:.1f} ps after clk_{new} started")
        root_new = rises("root", first_new[0], end)
        latencies = []
        for position in range(len(samples)):
            edges = rises(f"sample{position}", root_new[0] if root_new else end, end)
            if len(edges) < FOLLOWING_EDGES + 1:
                row["faults"].append(f"request {index}: sample {position} sees too few clk_{new} edges")
                continue
            latencies.append(edges[0] - moment)
            for first, second in zip(edges, edges[1:FOLLOWING_EDGES + 1]):
                if abs(second - first - PERIOD[new]) > EDGE_TOLERANCE_PS:
                    row["faults"].append(f"request {index}: sample {position} has a {second - first:.1f} ps cycle after the switch")
                    break
        row["cycles"] = max(latencies) / SLOWER_PERIOD if latencies else float("inf")
        results.append(row)

    # Insertion delay from each switch gate's clock pin against STA
    agreement = 0.0
    # The first request moves to clk_b, so clk_a is steady ahead of it and
    # clk_b at the end of its window.
    if len(windows) < 2 or windows[0][1] != 1:
        raise CheckError(f"{directory}: the first request must move to clk_b")
    for side, clock, end in (("a", "clk_a", windows[0][2]), ("b", "clk_b", windows[0][4])):
        pin_rises = rises(f"clock_pin_{side}", settled)
        for position, pin in enumerate(samples):
            edges = rises(f"sample{position}", settled, end)
            if not edges or not pin_rises:
                raise CheckError(f"{directory}: no steady clk_{side} edge at sample {position}")
            cause = max(moment for moment in pin_rises if moment < edges[-1])
            simulated = edges[-1] - cause
            expected = arrivals[pin][side] - references[clock][1]
            agreement = max(agreement, abs(simulated - expected))
    if agreement > STA_TOLERANCE_PS:
        faults.append(f"simulated insertion delay differs from STA by {agreement:.2f} ps")
    return results, faults, agreement, known_from


# Waveform listing of one request, one row per change of the select, a gate
# enable or the root, from the select's change to one new period after the
# new clock's first rising edge at the root
LISTED = (("clk_a", "clk_a"), ("clk_b", "clk_b"), ("select", "rate_q"), ("enable_a", "enable_a"),
          ("enable_b", "enable_b"), ("root", "root"))


def listing(directory, request):
    signals, requests, settled, done = read_events(directory)
    found = [(value, edge) for index, value, edge in requests if index == request]
    if not found:
        raise CheckError(f"{directory}: no request {request} to list")
    value, edge = found[0]
    new = "b" if value == 1 else "a"
    changes = [moment for moment, _ in signals.get("rate_q", []) if edge <= moment < edge + 2000.0]
    if not changes:
        raise CheckError(f"{directory}: the rate register did not load request {request}")
    start = changes[0]
    first_new = [moment for moment, level in signals.get(f"gated_{new}", []) if level == "1" and moment > start]
    root_new = [moment for moment, level in signals.get("root", []) if level == "1" and first_new and moment >= first_new[0]]
    if not root_new:
        raise CheckError(f"{directory}: clk_{new} never reaches the root after request {request}")
    end = root_new[0] + PERIOD[new]

    def level(name, moment):
        before = [value for when, value in signals.get(name, []) if when <= moment]
        if not before:
            return "x"
        # The rate register's model output is its inverted QN pin.
        if name == "rate_q" and before[-1] in "01":
            return "1" if before[-1] == "0" else "0"
        return before[-1]

    moments = sorted({moment for name in ("rate_q", "enable_a", "enable_b", "root")
                      for moment, _ in signals.get(name, []) if start <= moment <= end})
    lines = [f"request {request}, clk_{'a' if new == 'b' else 'b'} to clk_{new}, "
             f"select changes at {start / 1000:.3f} ns",
             f"{'time ps':>8}  " + "  ".join(f"{label:>8}" for label, _ in LISTED)]
    for moment in moments:
        lines.append(f"{moment - start:8.1f}  " + "  ".join(f"{level(name, moment):>8}" for _, name in LISTED))
    return lines


def duty_estimate(model, derate):
    """Shortest root phase from the switch path's rise and fall delays, derated as OCV would."""
    shortest = float("inf")
    root_pins = model["cone"]["u_clock_switch.u_root"][2]
    for side, pin in (("a", "A"), ("b", "B")):
        gate = f"u_clock_switch.u_gate_{side}.u_icg"
        parts = [model["interconnect"][f"{gate}/CLK"][1:], model["cells"][gate]["iopath"][("CLK", "GCLK")],
                 model["interconnect"][f"u_clock_switch.u_root/{pin}"][1:],
                 model["cells"]["u_clock_switch.u_root"]["iopath"][(pin, "Y")]]
        rise = sum(part[0] for part in parts)
        fall = sum(part[1] for part in parts)
        half = PERIOD[side] / 2
        high = half + (1 - derate) * fall - (1 + derate) * rise
        low = half + (1 - derate) * rise - (1 + derate) * fall
        shortest = min(shortest, high, low)
    return shortest


def simulate(corner, directory, model, samples, offsets, requests, cpus):
    os.makedirs(directory, exist_ok=True)
    with open(os.path.join(directory, f"cone_{corner}.v"), "w") as file:
        file.write(cone.verilog(model, corner))
    binary = os.path.abspath(os.path.join(directory, f"bench_{corner}.vvp"))
    run(["iverilog", "-g2012", f"-DSAMPLES={len(samples)}", "-s", "rate_switch_bench", "-o", binary,
         os.path.join(HERE, "cells.v"), os.path.join(directory, f"cone_{corner}.v"), os.path.join(HERE, "bench.sv")],
        os.path.join(directory, f"compile_{corner}.log"), COMPILE_TIMEOUT)
    runs = {}
    for offset in offsets:
        run_directory = os.path.join(directory, f"{corner}_offset_{offset:g}")
        os.makedirs(run_directory, exist_ok=True)
        for name in ("events.log", "stdout.log"):
            if os.path.exists(os.path.join(run_directory, name)):
                os.remove(os.path.join(run_directory, name))
        runs[offset] = (run_directory, pinned(["vvp", "-n", binary, f"+offset={offset}", f"+requests={requests}"], cpus))
    return runs


def spread_offsets(count):
    return [round(index * PERIOD["b"] / count, 1) for index in range(count)]


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(f"{str(cell):<{width}}" for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("database", nargs="?", default="build/flow/final.odb")
    parser.add_argument("--out", help="default build/rate_switch/run, or build/rate_switch/CASE for a case")
    parser.add_argument("--extract-dir", help="default build/rate_switch/extract/STEM of the database")
    parser.add_argument("--case", help="bad input: a JSON file of netlist or SDF edits and limits")
    parser.add_argument("--spread", type=int, default=8, help="clk_b offsets spread evenly over one clk_b period")
    parser.add_argument("--offsets", default="", help="further clk_b offsets against clk_a, ps")
    parser.add_argument("--requests", type=int, default=20)
    parser.add_argument("--samples", type=int, default=9)
    parser.add_argument("--cpus", default=os.environ.get("RATE_SWITCH_CPUS", "13,14"))
    parser.add_argument("--sessions", type=int, default=len(CORNERS), help="OpenROAD sessions at once")
    parser.add_argument("--waveform", default="SS:0", help="CORNER:OFFSET of the run whose first switch each way is listed")
    arguments = parser.parse_args()
    os.chdir(ROOT)
    if arguments.out is None:
        name = os.path.splitext(os.path.basename(arguments.case))[0] if arguments.case else "run"
        arguments.out = os.path.join("build/rate_switch", name)
    began = time.time()
    limits = {"min_phase_ps": 450.0, "max_cycles": 8.0}
    report_lines = []
    record_lines = []

    def say(text=""):
        print(text)
        report_lines.append(text)

    os.makedirs(arguments.out, exist_ok=True)
    report = os.path.join(arguments.out, "report.txt")
    record = os.path.join(arguments.out, "record.rst")
    try:
        case = {}
        if arguments.case:
            with open(arguments.case) as file:
                case = json.load(file)
            unknown = set(case) - {"description", "netlist", "sdf_interconnect", "limits", "window_shift", "expect"}
            if unknown:
                raise CheckError(f"case keys not understood: {sorted(unknown)}")
            for key, value in case.get("limits", {}).items():
                if key not in limits:
                    raise CheckError(f"case limit {key} not understood")
                limits[key] = float(value)
        for tool in ("openroad", "iverilog", "vvp", "taskset"):
            if not shutil.which(tool):
                raise CheckError(f"{tool} is not on PATH")
        if not os.path.exists(arguments.database):
            raise CheckError(f"{arguments.database} does not exist")
        if arguments.spread < 1 or arguments.sessions < 1:
            raise CheckError("--spread and --sessions must be at least 1")
        chosen = spread_offsets(arguments.spread)
        chosen += [float(text) for text in arguments.offsets.split(",") if text.strip()]
        listed_corner, listed_offset = arguments.waveform.split(":")
        listed_offset = float(listed_offset)
        if listed_corner not in CORNERS:
            raise CheckError(f"--waveform corner {listed_corner} is not one of {', '.join(CORNERS)}")

        stem = os.path.splitext(os.path.basename(arguments.database))[0]
        extract_directory = arguments.extract_dir or os.path.join("build/rate_switch/extract", stem)
        extraction = extract(arguments.database, extract_directory, arguments.cpus, arguments.sessions)
        arrivals = {}
        references = {}
        for corner in CORNERS:
            arrivals[corner], references[corner], parasitics = read_arrivals(
                os.path.join(extract_directory, f"{corner}.arrivals"))
        samples = choose_samples(arrivals["SS"], arguments.samples)

        netlist_text = open(os.path.join(extract_directory, "netlist.v")).read()
        sdf_texts = {corner: open(os.path.join(extract_directory, f"{corner}.sdf")).read() for corner in CORNERS}
        if case:
            netlist_text, sdf_texts = apply_case(case, netlist_text, sdf_texts)

        clash_note = None
        spef = os.path.join(extract_directory, "SS.spef")
        if os.path.exists(spef) and parasitics.startswith("extract_parasitics"):
            instance_names = set(cone.read_netlist(netlist_text)[0])
            probe = cone.build(netlist_text, sdf_texts["SS"], samples)
            cone_nets = {net for _, _, pins in probe["cone"].values() for net in pins.values()}
            cone_nets.update(probe["pin_net"].values())
            clashing, inside, lost = spef_clashes(spef, instance_names, cone_nets)
            if inside:
                raise CheckError(f"read_spef drops nodes of cone nets {inside[:3]}, which share a name with an instance")
            clash_note = "no net shares its name with an instance, so read_spef keeps every node"
            if clashing:
                clash_note = (f"{len(clashing)} nets share a name with an instance, so read_spef drops their "
                              f"inner nodes (STA-1652); none is in the cone, whose nets lose "
                              f"{sum(lost.values()) * 1000:.2f} fF of coupling to them in all, "
                              f"at most {max(lost.values(), default=0.0) * 1000:.2f} fF on one net")

        # Offsets per corner
        # Four clk_b periods take as long as five clk_a periods, so the pattern
        # of edges repeats every 5 ns and offsets o and o + 250 ps meet the same
        # edge relations. To the spread we add, per corner, the offset at which
        # each synchroniser sees the other side's enable fall in the middle of
        # its setup and hold window.
        models = {}
        crossings = {}
        offsets = {}
        notes = {}
        runs = {}
        for corner in CORNERS:
            try:
                models[corner] = cone.build(netlist_text, sdf_texts[corner], samples)
                crossings[corner] = cone.crossing_offsets(models[corner])
            except cone.ConeError as error:
                raise CheckError(f"{corner}: {error}")
            notes[corner] = {offset: "" for offset in chosen}
            for crossing in crossings[corner]:
                offset = round(crossing["offset"] + float(case.get("window_shift", 0.0)), 1)
                notes[corner][offset] = f"window {crossing['side']}"
            offsets[corner] = sorted(notes[corner])
            for offset, job in simulate(corner, arguments.out, models[corner], samples, offsets[corner],
                                        arguments.requests, arguments.cpus).items():
                runs[(corner, offset)] = job
        if (listed_corner, listed_offset) not in runs:
            raise CheckError(f"--waveform {arguments.waveform} names no simulated case")
        with concurrent.futures.ThreadPoolExecutor(max_workers=len(arguments.cpus.split(","))) as pool:
            jobs = {key: pool.submit(run, command, os.path.join(directory, "stdout.log"), RUN_TIMEOUT, directory)
                    for key, (directory, command) in runs.items()}
            for job in jobs.values():
                job.result()

        say(f"Rate switch on {arguments.database}")
        say(f"parasitics: {parasitics}; extraction {extraction}")
        if clash_note:
            say(clash_note)
        say(f"cone: {len(models['SS']['cone'])} cells, {len(samples)} sampled flops")
        say(f"limits: no phase under {limits['min_phase_ps']:g} ps at u_clock_switch.u_root/Y, "
            f"new clock at the flops within {limits['max_cycles']:g} cycles of clk_b")
        for corner in CORNERS:
            for crossing in crossings[corner]:
                say(f"{corner}: window {crossing['side']} at offset {crossing['offset']:.1f} ps (+ k x 250): "
                    f"{crossing['launch']} falls into {crossing['capture']}, window "
                    f"{crossing['window'][0]:.1f} ps setup, {crossing['window'][1]:.1f} ps hold")
        if case:
            say(f"case: {arguments.case}: {case.get('description', '')}")
            say(f"case expects a fault containing: {case.get('expect', '')}")
        say()
        columns = ["corner", "direction", "offset ps", "note", "high ps", "low ps", "cycles", "meta", "result"]
        header = (f"{columns[0]:6} {columns[1]:14} {columns[2]:>9} {columns[3]:9} {columns[4]:>8} {columns[5]:>8} "
                  f"{columns[6]:>7} {columns[7]:>5}  {columns[8]}")
        say(header)
        say("-" * len(header))
        table = []
        failed = False
        details = []
        agreement = 0.0
        settle = 0.0
        for corner in CORNERS:
            for offset in offsets[corner]:
                directory = runs[(corner, offset)][0]
                results, faults, match, known_from = analyse(directory, samples, references[corner], arrivals[corner], limits)
                agreement = max(agreement, match)
                settle = max(settle, known_from)
                for direction in ("clk_a->clk_b", "clk_b->clk_a"):
                    rows = [row for row in results if row["direction"] == direction]
                    if not rows:
                        raise CheckError(f"{directory}: no {direction} request")
                    high = min(row["high"] for row in rows)
                    low = min(row["low"] for row in rows)
                    cycles = max(row["cycles"] for row in rows)
                    metastable = sum(row["metastable"] for row in rows)
                    problems = [fault for row in rows for fault in row["faults"]]
                    if high < limits["min_phase_ps"]:
                        problems.append(f"high phase of {high:.1f} ps")
                    if low < limits["min_phase_ps"]:
                        problems.append(f"low phase of {low:.1f} ps")
                    if cycles > limits["max_cycles"]:
                        problems.append(f"{cycles:.2f} cycles to the new clock")
                    # A window case must hit its synchroniser in the direction in
                    # which the old side's enable falls into it, or it missed
                    # the crossing that it was placed on.
                    for crossing in crossings[corner]:
                        old = "b" if crossing["side"] == "a" else "a"
                        flop = cone.identifier("c/" + crossing["capture"])
                        if notes[corner][offset] == f"window {crossing['side']}" and direction.startswith(f"clk_{old}") \
                                and not any(flop in row["captured"] for row in rows):
                            problems.append(f"the window {crossing['side']} case never met the window of {crossing['capture']}")
                    problems.extend(faults)
                    result = "fail" if problems else "pass"
                    failed = failed or bool(problems)
                    note = notes[corner][offset]
                    say(f"{corner:6} {direction:14} {offset:9.1f} {note:9} {high:8.1f} {low:8.1f} {cycles:7.2f} "
                        f"{metastable:5d}  {result}")
                    table.append([corner, direction, f"{offset:.1f}", note or "spread", f"{high:.1f}", f"{low:.1f}",
                                  f"{cycles:.2f}", str(metastable), result])
                    for problem in dict.fromkeys(problems):
                        details.append(f"{corner} {direction} offset {offset:g}: {problem}")
        say()
        say(f"{arguments.requests // 2} requests each way per row, request phase stepped through clk_a and clk_b; "
            f"meta counts synchroniser captures inside the setup and hold window")
        say(f"simulated insertion delay against STA: largest difference {agreement:.2f} ps "
            f"(limit {STA_TOLERANCE_PS:g})")
        say(f"from the unknown start state, u_root/Y is known {settle:.0f} ps after the rate register first loads, at the latest")
        estimates = ", ".join(f"{duty_estimate(models[corner], 0.05):.1f} ps at {corner}" for corner in CORNERS)
        say(f"shortest phase with 5% OCV on the switch path, estimated from the same delays and not judged: {estimates}")
        say("sampled flops: " + ", ".join(samples))
        say()
        waveforms = []
        for request in (0, 1):
            lines = listing(runs[(listed_corner, listed_offset)][0], request)
            lines[0] = f"{listed_corner}, offset {listed_offset:g} ps, " + lines[0]
            waveforms.append(lines)
            for line in lines:
                say(line)
            say()
        for detail in details[:40]:
            say(f"FAULT {detail}")
        say(f"run time {time.time() - began:.0f} s")
        verdict = "RATE_SWITCH FAIL" if failed else "RATE_SWITCH PASS"

        record_lines.extend(rst_table(columns, table))
        for lines in waveforms:
            record_lines.extend(["", lines[0] + ":", "", ".. code-block:: text", ""])
            record_lines.extend("   " + line for line in lines[1:])
        record_lines.extend(["", f"Verdict: {verdict}, run time {time.time() - began:.0f} s."])
    except (CheckError, OSError, ValueError, KeyError) as error:
        say(f"ERROR {error}")
        verdict = "RATE_SWITCH FAIL"
        record_lines = [f"Verdict: {verdict}: {error}"]
    say(verdict)
    with open(report, "w") as file:
        file.write("\n".join(report_lines) + "\n")
    with open(record, "w") as file:
        file.write("\n".join(record_lines) + "\n")
    return 0 if verdict == "RATE_SWITCH PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
