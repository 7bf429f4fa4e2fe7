#!/usr/bin/env python3
"""Gate-level frames from random and targeted scan states"""

import argparse
import hashlib
import json
import os
import random
import re
import shutil
import subprocess
import sys
import threading
import time

import four_state
import gate_targets
import scan_shift
from scan_shift import CheckError, ROOT

scan_shift.LOG_NAME = "gate_frame"
log = scan_shift.log

BENCH = os.path.join(ROOT, "tb", "dog_filter_tb.sv")
RAM_MODELS = os.path.join(ROOT, "tests", "four_state", "models.v")
CASES = os.path.join(ROOT, "tests", "cases")
ROUTED_STAGES = ["6_final", "6_1_fill", "5_3_fillcell", "5_2_route", "5_route"]
TESTS = ("smoke", "diagonal", "short_malformed", "converging", "saturation", "stalls", "workload")

# The learning runs hold the reset long enough for the reset pipeline and
# every flop behind it, then shift the state out.
LEARN_RESET_CYCLES = 32
LEARN_SEED = 1001
TARGET_SEED = 2001

# Bench lines by kind
LINES = {
    "case": r"case (\S+): (\d+) stimulus beats, (\d+) expected beats, (\d+) frames",
    "test": r"test \S+: clock period [\d.]+ ns, reset (\d+) cycles, .*",
    "preload": r"scan preload: (\d+) shift cycles on (\d+) chains",
    "preload_file": r"scan preload from (\S+)",
    "capture_start": r"scan capture: (\d+) shift cycles after a reset of (\d+) cycles",
    "capture": r"CAPTURE (\d+) ([01]+)",
    "capture_done": r"scan capture done",
    "shift": r"SHIFT (\d+) ([01]+) ([01]+)",
    "progress": r"progress: cycle (\d+), (\d+) beats in, (\d+) beats out",
    "frame": r"frame (\d+) out: (\d+) cycles, (\d+) beats so far",
    "frame_time": r"largest frame time (\d+) cycles, limit (\d+)",
    "figure": r"FIGURE frame_cycles (\d+)",
    "summary": r"(\d+) output beats matched, (\d+) frames, (\d+) resets, (\d+) cycles",
    "pass": r"BENCH PASS",
    "fail": r"BENCH FAIL: (.*)",
    "mismatch": r"mismatch at output beat (\d+) \(frame (\d+), position (\d+)\)",
    "got": r"  (got|expected) +([0-9a-fA-FxXzZ]{32})",
}


def read_meta(cases, case):
    """Stimulus beats, expected beats and frames of a case."""
    path = os.path.join(cases, case, "meta.hex")
    try:
        with open(path) as handle:
            words = [line.strip() for line in handle if line.strip() and not line.startswith("//")]
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    if len(words) < 3:
        raise CheckError(f"{path} is short")
    return [int(word, 16) for word in words[:3]]


def measured_run(command, log_path, timeout, cwd):
    """Run a tool to its end, returning its exit code, seconds and peak memory in MB."""
    started = time.time()
    with open(log_path, "w") as handle:
        try:
            process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd)
        except OSError as error:
            raise CheckError(f"{command[0]} did not start: {error}")
        timer = threading.Timer(timeout, process.kill)
        timer.start()
        _, status, usage = os.wait4(process.pid, 0)
        timer.cancel()
    process.returncode = os.waitstatus_to_exitcode(status)
    seconds = time.time() - started
    if seconds >= timeout:
        raise CheckError(f"{command[0]} ran past {timeout} s, see {log_path}")
    return process.returncode, seconds, usage.ru_maxrss / 1024


def build(work, sources, jobs, timeout):
    """Build the bench on the netlists, with the preload, unless the last build had the same inputs."""
    objects = os.path.join(work, "obj")
    binary = os.path.join(objects, "gate_frame")

    # Verilator is two-state, so the bench's checks for unknown outputs cannot
    # fail here. The four-state reset simulation covers them. Unique X values
    # give the clock gate latches and SRAM arrays, which no chain reaches, the
    # seed's random start.
    command = ["verilator", "--main", "--exe", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-PINMISSING",
               "--timescale", "1ns/1ps", "--x-assign", "unique", "--x-initial", "unique", "-DSCAN_PRELOAD",
               "--top-module", "dog_filter_tb", "--verilate-jobs", str(jobs), "--Mdir", objects, "-o", "gate_frame",
               BENCH] + sources
    digest = hashlib.sha256(" ".join(command).encode())
    for path in [BENCH] + sources:
        with open(path, "rb") as handle:
            digest.update(handle.read())
    stamp = os.path.join(work, "build.stamp")
    if os.path.isfile(binary) and os.path.isfile(stamp):
        with open(stamp) as handle:
            if handle.read().strip() == digest.hexdigest():
                log(f"the build in {objects} has the same inputs, so it is kept")
                return binary
    shutil.rmtree(objects, ignore_errors=True)
    if os.path.exists(stamp):
        os.remove(stamp)

    # Verilate, then compile once Verilator's own memory is freed
    steps = [("verilator", command, "verilate.log", f"verilating the bench with {len(sources)} sources"),
             ("make", ["make", "-C", objects, "-f", "Vdog_filter_tb.mk", f"-j{jobs}"], "compile.log",
              f"compiling with {jobs} jobs")]
    for name, step, log_name, action in steps:
        log(action)
        log_path = os.path.join(work, log_name)
        code, seconds, peak = measured_run(step, log_path, timeout, ROOT)
        if code != 0:
            with open(log_path) as handle:
                tail = handle.read().splitlines()[-5:]
            raise CheckError(f"{name} exited with {code}, see {log_path}: " + " | ".join(tail))
        log(f"{name} done in {seconds:.0f} s, peak memory {peak:.0f} MB")
    if not os.path.isfile(binary):
        raise CheckError(f"the build wrote no {binary}")
    with open(stamp, "w") as handle:
        handle.write(digest.hexdigest() + "\n")
    return binary


def simulate(binary, work, seed, test, shift_cycles, cwd, timeout, label=None, extra=()):
    """Run one seed and read every line of the bench."""
    command = [binary, f"+test={test}", f"+seed={seed}", f"+shift_cycles={shift_cycles}",
               "+verilator+rand+reset+2", f"+verilator+seed+{seed}"] + list(extra)
    result = {"errors": [], "lines": {kind: [] for kind in LINES}, "unparsed": []}
    label = label or f"seed {seed}"
    log_path = os.path.join(work, label.replace(" ", "") + ".log")
    started = time.time()
    with open(log_path, "w") as run_log:
        run_log.write(" ".join(command) + "\n")
        try:
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, cwd=cwd)
        except OSError as error:
            raise CheckError(f"the bench did not start: {error}")
        timer = threading.Timer(timeout, process.kill)
        timer.start()
        for line in process.stdout:
            run_log.write(line)
            line = line.rstrip("\n")
            if line.startswith("- ") or not line.strip():
                continue
            for kind, pattern in LINES.items():
                match = re.fullmatch(pattern, line)
                if match:
                    result["lines"][kind].append(match.groups())
                    break
            else:
                result["unparsed"].append(line)
                log(f"{label}: unparsed: {line}")
                continue
            if kind == "shift" and int(match.group(1)) % 1000 == 0:
                log(f"{label}: shifted {match.group(1)} of {shift_cycles}")
            elif kind in ("progress", "frame", "summary", "fail", "mismatch", "got", "capture_start"):
                log(f"{label}: {line.strip()}")
        _, status, usage = os.wait4(process.pid, 0)
        timer.cancel()
    process.returncode = os.waitstatus_to_exitcode(status)
    result["seconds"] = time.time() - started
    result["peak_mb"] = usage.ru_maxrss / 1024
    result["code"] = process.returncode
    if result["seconds"] >= timeout:
        result["errors"].append(f"the run passed its time-out of {timeout} s")
    return result


def check_preload(shifts, expected, shift_cycles):
    """Each chain's scan_out must repeat its scan_in, delayed by the traced length and inverted by its parity."""
    errors = []
    count = len(expected)
    rows = {}
    for number, bits_in, bits_out in shifts:
        if len(bits_in) != count or len(bits_out) != count or int(number) in rows:
            errors.append(f"shift line {number} does not fit {count} chains")
            continue
        rows[int(number)] = ([int(bit) for bit in reversed(bits_in)], [int(bit) for bit in reversed(bits_out)])
    if sorted(rows) != list(range(1, shift_cycles + 1)):
        errors.append(f"{len(rows)} of {shift_cycles} shift lines")
        return errors, 0
    compared = 0
    for index, chain in sorted(expected.items()):
        length = chain["flops"]
        parity = chain["inversions"] % 2
        wrong = [shift for shift in range(length + 1, shift_cycles + 1)
                 if rows[shift][1][index] != rows[shift - length][0][index] ^ parity]
        compared += shift_cycles - length
        if wrong:
            errors.append(f"chain {index} ({length} flops): {len(wrong)} of {shift_cycles - length} bits at scan_out "
                          f"differ from scan_in, the first at shift {wrong[0]}")
    return errors, compared


def judge(result, meta, shift_cycles, expected, minimum_reset):
    """Pass only a run that loads every chain, reports the whole case and nothing else."""
    lines = result["lines"]
    chains = len(expected)
    errors = list(result["errors"])
    _, expected_beats, frames = meta
    if result["code"] != 0:
        errors.append(f"the bench exited with {result['code']}")
    for reason in lines["fail"]:
        errors.append(f"bench: {reason[0]}")
    for line in result["unparsed"]:
        errors.append(f"unparsed line: {line}")
    if lines["preload"] != [(str(shift_cycles), str(chains))]:
        errors.append(f"the preload of {shift_cycles} shifts on {chains} chains was not reported")
    preload_errors, compared = check_preload(lines["shift"], expected, shift_cycles)
    errors += preload_errors
    if [int(groups[0]) for groups in lines["test"]] != [minimum_reset]:
        errors.append(f"the reset of {minimum_reset} cycles was not reported")
    summary = lines["summary"]
    beats = cycles = None
    if len(summary) == 1:
        beats, seen_frames, _, cycles = (int(value) for value in summary[0])
        if beats != expected_beats or seen_frames != frames:
            errors.append(f"{beats} beats in {seen_frames} frames matched, the case has {expected_beats} in {frames}")
    else:
        errors.append("no summary line" if not summary else f"{len(summary)} summary lines")

    # Take the stop of a failed run from its first failure
    if lines["fail"]:
        stop = re.search(r"\(cycle (\d+),", lines["fail"][0][0])
        cycles = int(stop.group(1)) if stop else None
        out = re.search(r"(\d+) of \d+ out", lines["fail"][0][0])
        beats = int(lines["mismatch"][0][0]) if lines["mismatch"] else int(out.group(1)) if out else None
    if len(lines["pass"]) != 1:
        errors.append("no BENCH PASS")
    return errors, beats, cycles, compared


def write_rows(path, rows):
    """One line of bits a shift cycle, chain 0 on the right, as the bench reads it."""
    with open(path, "w") as handle:
        for row in rows:
            handle.write("".join(str(bit) for bit in reversed(row)) + "\n")


def check_rows(shifts, rows):
    """The bits that the bench shifted in must be the file's."""
    for number, bits_in, _ in shifts:
        index = int(number) - 1
        if index >= len(rows) or [int(bit) for bit in reversed(bits_in)] != rows[index]:
            return [f"shift {number} did not take the preload file's bits"]
    return []


def judge_capture(result, shift_cycles, expected, capture_cycles, reset_cycles, rows):
    """Check a capture run and return the captured scan_out bits of each chain."""
    lines = result["lines"]
    errors = list(result["errors"])
    if result["code"] != 0:
        errors.append(f"the bench exited with {result['code']}")
    errors += [f"bench: {reason[0]}" for reason in lines["fail"]]
    errors += [f"unparsed line: {line}" for line in result["unparsed"]]
    preload_errors, _ = check_preload(lines["shift"], expected, shift_cycles)
    errors += preload_errors + check_rows(lines["shift"], rows)
    if lines["capture_start"] != [(str(capture_cycles), str(reset_cycles))]:
        errors.append(f"the capture of {capture_cycles} shifts after {reset_cycles} reset cycles was not reported")
    captured = lines["capture"]
    if [int(number) for number, _ in captured] != list(range(1, capture_cycles + 1)) or len(lines["capture_done"]) != 1:
        errors.append(f"{len(captured)} of {capture_cycles} capture lines")
    bits = {index: [int(line[1][-1 - index]) for line in captured] for index in expected}
    return errors, bits


def learn(binary, work, cwd, args, shift_cycles, expected):
    """Value that each flop stores after a reset, None where two complementary starts disagree."""
    generator = random.Random(LEARN_SEED)
    first = [[generator.getrandbits(1) for _ in expected] for _ in range(shift_cycles)]
    starts = [first, [[1 - bit for bit in row] for row in first]]
    capture_cycles = max(chain["flops"] for chain in expected.values())
    captures = []
    for number, rows in enumerate(starts, 1):
        path = os.path.join(work, f"learn{number}.mem")
        write_rows(path, rows)
        label = f"learning run {number}"
        log(f"{label}: preload, reset for {LEARN_RESET_CYCLES} cycles, shift {capture_cycles} cycles out")
        result = simulate(binary, work, number, "smoke", shift_cycles, cwd, args.timeout, label,
                          [f"+preload={path}", f"+capture={capture_cycles}", f"+reset_cycles={LEARN_RESET_CYCLES}"])
        errors, bits = judge_capture(result, shift_cycles, expected, capture_cycles, LEARN_RESET_CYCLES, rows)
        if errors:
            raise CheckError(f"{label}: {errors[0]}")
        log(f"{label}: done in {result['seconds']:.0f} s")
        captures.append(bits)
    return captures


def learned_values(captures, layout):
    values = [gate_targets.stored_values(layout, capture) for capture in captures]
    return {name: value if all(other[name] == value for other in values[1:]) else None
            for name, value in values[0].items()}


def plan_targets(top_net, tile_net, learned):
    """Preload values for each clock gate with a reset term, applied in every tile at once."""
    tiles = sorted(name for name, (master, _) in top_net.instances.items() if master == tile_net.design)
    top_resets = top_net.reset_flops()
    tile_resets = tile_net.reset_flops()
    if not top_resets or not tile_resets:
        raise CheckError(f"no reset flops found behind {gate_targets.RESET_PORT} ({len(top_resets)} at the top, "
                         f"{len(tile_resets)} in the tile)")

    # Check the reset state against the structure
    for tile in tiles:
        driver, _ = top_net.source(top_net.pin_net(tile, gate_targets.RESET_PORT))
        if driver is None or driver[0] not in top_resets:
            raise CheckError(f"{tile}.{gate_targets.RESET_PORT} is not driven by a reset flop")
    held = {}
    for name, value in top_resets.items():
        held[name] = learned.get(name)
    for tile in tiles:
        for name, value in tile_resets.items():
            held[f"{tile}/{name}"] = learned.get(f"{tile}/{name}")
    asserted = {**top_resets, **{f"{tile}/{name}": value for tile in tiles for name, value in tile_resets.items()}}
    wrong = [name for name, value in held.items() if value != 1 - asserted[name]]
    if wrong:
        raise CheckError(f"{len(wrong)} reset flops do not read asserted after the reset, first {wrong[0]}")
    log(f"reset flops: {len(top_resets)} at the top, {len(tile_resets)} in each tile, all asserted after the reset")

    # Check the learned state against the value that each flop's data input loads in reset
    reset_values = {"top": top_net.reset_values(top_resets), "tile": tile_net.reset_values(tile_resets)}
    expected = dict(reset_values["top"])
    for tile in tiles:
        expected.update({f"{tile}/{name}": value for name, value in reset_values["tile"].items()})
    wrong = sorted(name for name, value in expected.items() if learned.get(name) != value)
    if wrong:
        raise CheckError(f"{len(wrong)} of {len(expected)} flops with a reset value in the netlist did not store it "
                         f"after the reset, first {wrong[0]}")
    log(f"{len(expected)} flops load a fixed value in reset, and every one stored it")

    # Plan each gate
    targets = []
    for level, netlist, instances, resets in (("top", top_net, [None], top_resets),
                                              ("tile", tile_net, tiles, tile_resets)):
        for gate, info in gate_targets.analyze_gates(netlist, resets).items():
            if not info["resets"]:
                log(f"{level} gate {gate}: no reset flop in the cone of its enable, not targeted")
                continue
            values = dict(held)
            error = None
            counts = {"cone": len(info["cone"]), "clocked": len(info["clocked"]), "held": 0, "away": 0}
            check = {}
            for instance in instances:
                prefix = f"{instance}/" if instance else ""
                local = {name[len(prefix):]: value for name, value in learned.items() if name.startswith(prefix)}
                unchained = sorted((info["cone"] | info["clocked"]) - set(local))
                if unchained:
                    raise CheckError(f"{prefix}{unchained[0]} is on no traced chain")
                plan, error = gate_targets.plan_gate(netlist, info, resets, local, reset_values[level])
                if error:
                    break
                values.update({prefix + name: value for name, value in plan["held"].items()})
                values.update({prefix + name: value for name, value in plan["away"].items()})
                check.update({prefix + name: value for name, value in plan["check"].items()})
                counts["held"] += len(plan["held"])
                counts["away"] += len(plan["away"])
            label = f"{gate}" + (f" in {len(instances)} tiles" if instances != [None] else " at the top")
            log(f"target {label}: {counts['cone']} flops in the enable's cone, {counts['clocked']} clocked, "
                f"{counts['held']} held at their reset value, {counts['away']} set away from it, {len(check)} "
                f"with a reset value to check" + (f"; {error}" if error else ""))
            targets.append({"gate": gate, "label": label, "values": values, "check": check, "error": error,
                            "counts": counts})
    return targets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", help="the top's database, by default its latest routed stage")
    parser.add_argument("--tile-odb", help="the tile's database, by default its latest routed stage")
    parser.add_argument("--netlist", help="simulate this top netlist instead of the database's")
    parser.add_argument("--tile-netlist", help="simulate this tile netlist instead of the database's")
    parser.add_argument("--cases", default=CASES, help="folder of the case folders")
    parser.add_argument("--test", choices=TESTS, default="smoke")
    # A clock gate without its reset term was caught by about one seed in seven
    parser.add_argument("--seeds", type=int, default=23)
    parser.add_argument("--first-seed", type=int, default=1)
    parser.add_argument("--work", help="scratch folder, by default build/gate_frame")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--build-timeout", type=int, default=7200)
    parser.add_argument("--timeout", type=int, default=3600, help="time-out of each seed in seconds")
    parser.add_argument("--targets", help="run only the targeted runs whose gate name matches this expression")
    parser.add_argument("--reset-state", help="take the learned reset state from this file of an earlier run")
    args = parser.parse_args()
    if args.first_seed < 1 or args.seeds < 0:
        parser.error("seeds start at 1, because Verilator takes +verilator+seed+0 as no seed")

    work = os.path.abspath(args.work or os.path.join(ROOT, "build", "gate_frame"))
    os.makedirs(work, exist_ok=True)
    started = time.time()
    failures = 0
    results = []
    targeted = []
    try:
        # Export both levels
        databases = {}
        for level, given in (("top", args.odb), ("tile", args.tile_odb)):
            databases[level] = os.path.abspath(given or scan_shift.latest_database(level, ROUTED_STAGES))
            if not os.path.isfile(databases[level]):
                raise CheckError(f"{databases[level]} does not exist")
            stamp = time.strftime("%Y-%m-%d %H:%M", time.localtime(os.path.getmtime(databases[level])))
            log(f"{level} database {databases[level]} ({stamp})")
        netlist, top = scan_shift.export(databases["top"], work, "top")
        tile_netlist, tile = scan_shift.export(databases["tile"], work, "tile")
        exported = (netlist, tile_netlist)
        for given in (args.netlist, args.tile_netlist):
            if given:
                if not os.path.isfile(given):
                    raise CheckError(f"{given} does not exist")
                log(f"simulating {os.path.abspath(given)} in place of the database's netlist")
        netlist = os.path.abspath(args.netlist or netlist)
        tile_netlist = os.path.abspath(args.tile_netlist or tile_netlist)

        # Size the preload from the traced chains
        chains = scan_shift.TILE_CHAINS * top["instances"].get("dog_tile", 0) + scan_shift.TOP_CHAINS
        missing, extra = scan_shift.check_ports(top, chains)
        if missing or extra:
            raise CheckError(f"expected {chains} chains; missing ports {missing or 'none'}, unexpected {extra or 'none'}")
        expected = scan_shift.expected_chains(top, tile)
        broken = [index for index, chain in expected.items() if "error" in chain]
        if broken:
            raise CheckError(f"chain {broken[0]} was not traced: {expected[broken[0]]['error']}")
        longest = max(chain["flops"] for chain in expected.values())
        shift_cycles = longest + scan_shift.RANDOM_EXTRA
        log(f"{chains} chains, the longest {longest} flops, {shift_cycles} shift cycles")

        # Read the case and the reset length
        case = "smoke" if args.test == "stalls" else args.test
        cases = os.path.abspath(args.cases)
        meta = read_meta(cases, case)
        try:
            minimum_reset = four_state.minimum_reset()
        except four_state.CheckError as error:
            raise CheckError(str(error))
        log(f"case {case} from {cases}: {meta[0]} stimulus beats, {meta[1]} expected beats, {meta[2]} frames, "
            f"reset {minimum_reset} cycles")
        cwd = ROOT
        if cases != os.path.abspath(CASES):
            cwd = os.path.join(work, "cases_root")
            shutil.rmtree(cwd, ignore_errors=True)
            os.makedirs(os.path.join(cwd, "tests"))
            os.symlink(cases, os.path.join(cwd, "tests", "cases"))

        # Build once
        sources = scan_shift.write_models(work, [top, tile], [netlist, tile_netlist], [RAM_MODELS])
        binary = build(work, sources, args.jobs, args.build_timeout)

        # Run each seed
        for seed in range(args.first_seed, args.first_seed + args.seeds):
            log(f"seed {seed}: {args.test}, {shift_cycles} shifts, reset {minimum_reset} cycles")
            result = simulate(binary, work, seed, args.test, shift_cycles, cwd, args.timeout)
            errors, beats, cycles, compared = judge(result, meta, shift_cycles, expected, minimum_reset)
            results.append((seed, errors, beats, cycles, compared, result))
            for error in errors[:10]:
                log(f"seed {seed}: FAIL {error}")
            failures += bool(errors)

        # Map every scan flop to its chain position
        layout = {}
        for index, chain in sorted(expected.items()):
            flops = gate_targets.chain_flops(top["chains"], tile["chains"], index)
            if len(flops) != chain["flops"]:
                raise CheckError(f"chain {index}: {len(flops)} flops listed, {chain['flops']} traced")
            layout[index] = (flops, chain["inversions"])
        capture_cycles = longest

        # Learn the reset state, or take it from an earlier run
        state_path = os.path.join(work, "reset_state.json")
        if args.reset_state:
            with open(args.reset_state) as handle:
                captures = [{int(index): bits for index, bits in capture.items()} for capture in json.load(handle)]
            log(f"reset state from {os.path.abspath(args.reset_state)}")
        else:
            captures = learn(binary, work, cwd, args, shift_cycles, expected)
            with open(state_path, "w") as handle:
                json.dump(captures, handle)
        learned = learned_values(captures, layout)
        fixed = sum(value is not None for value in learned.values())
        log(f"reset state: {fixed} of {len(learned)} flops store the same value after both resets")

        # Plan the targeted preloads from the databases' netlists, which the chains were traced on
        log("reading the netlists for the clock gates")
        top_net = gate_targets.Netlist(exported[0])
        tile_net = gate_targets.Netlist(exported[1])
        masters = {master for design in (top_net, tile_net) for master, pins in design.instances.values()
                   if pins and master not in top["macros"] and master not in tile["macros"]
                   and master != tile_net.design}
        library = gate_targets.read_library(masters)
        top_net.connect(library)
        tile_net.connect(library)
        targets = plan_targets(top_net, tile_net, learned)
        if not targets:
            raise CheckError("no clock gate with a reset term was found")

        # Run each target
        for number, target in enumerate(targets, 1):
            if args.targets and not re.search(args.targets, target["gate"]):
                continue
            label = f"target {number}"
            if target["error"]:
                targeted.append((number, target, [target["error"]], None, None, None))
                failures += 1
                continue
            rows = gate_targets.preload_rows(layout, shift_cycles, target["values"],
                                             random.Random(TARGET_SEED + number))
            path = os.path.join(work, f"target{number}.mem")
            write_rows(path, rows)
            # Read the gate's flops back after a reset of the minimum length
            log(f"{label}: {target['label']}, {shift_cycles} shifts, reset {minimum_reset} cycles, "
                f"shift {capture_cycles} cycles out")
            result = simulate(binary, work, number, args.test, shift_cycles, cwd, args.timeout, f"{label} capture",
                              [f"+preload={path}", f"+capture={capture_cycles}", f"+reset_cycles={minimum_reset}"])
            errors, bits = judge_capture(result, shift_cycles, expected, capture_cycles, minimum_reset, rows)
            seconds = result["seconds"]
            kept = None
            if not errors:
                stored = gate_targets.stored_values(layout, bits)
                kept = sorted(name for name, value in target["check"].items() if stored[name] != value)
                if kept:
                    errors.append(f"{len(kept)} of {len(target['check'])} flops behind the gate kept a value other "
                                  f"than their reset value, first {kept[0]}")
                log(f"{label}: {len(target['check']) - len(kept)} of {len(target['check'])} flops behind the gate "
                    f"hold their reset value after the reset")

            # Run the frame from the same preload
            log(f"{label}: {args.test} from the same preload")
            result = simulate(binary, work, number, args.test, shift_cycles, cwd, args.timeout, label,
                              [f"+preload={path}"])
            frame_errors, beats, cycles, compared = judge(result, meta, shift_cycles, expected, minimum_reset)
            frame_errors += check_rows(result["lines"]["shift"], rows)
            result["seconds"] += seconds
            result["kept"] = kept
            result["frame_failed"] = bool(frame_errors)
            errors += frame_errors
            targeted.append((number, target, errors, beats, cycles, result))
            for error in errors[:10]:
                log(f"{label}: FAIL {error}")
            failures += bool(errors)
    except CheckError as error:
        log(f"FAIL {error}")
        failures += 1

    # Report each seed
    for seed, errors, beats, cycles, compared, result in results:
        known = cycles if cycles is not None else "(unknown)"
        run = f"stopped at cycle {known}" if errors else f"{known} cycles from reset"
        matched = f"{beats if beats is not None else '(unknown)'} of {meta[1]} beats matched"
        print(f"{'FAIL' if errors else 'PASS'} seed {seed}: {compared} scan_out bits checked in the preload, {run}, "
              f"{matched}, {result['seconds']:.0f} s, peak {result['peak_mb']:.0f} MB", flush=True)

    # Report each targeted run
    for number, target, errors, beats, cycles, result in targeted:
        counts = target["counts"]
        head = (f"{'FAIL' if errors else 'PASS'} target {number} ({target['label']}): {counts['held']} flops held at "
                f"their reset value, {counts['away']} set away from it")
        if result is None:
            print(f"{head}, not run: {errors[0]}", flush=True)
            continue
        known = cycles if cycles is not None else "(unknown)"
        run = f"stopped at cycle {known}" if result["frame_failed"] else f"{known} cycles from reset"
        matched = f"{beats if beats is not None else '(unknown)'} of {meta[1]} beats matched"
        checked = len(target["check"])
        after = ("the capture failed" if result["kept"] is None
                 else f"{checked - len(result['kept'])} of {checked} flops behind the gate hold their reset value")
        print(f"{head}; after the {minimum_reset}-cycle reset {after}; frame {run}, {matched}; "
              f"{result['seconds']:.0f} s", flush=True)
    log(f"{'PASS' if not failures else 'FAIL'} ({failures} failed) in {time.time() - started:.0f} s")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
