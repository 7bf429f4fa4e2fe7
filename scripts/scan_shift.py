#!/usr/bin/env python3
"""Scan shift simulation"""

import argparse
import glob
import json
import os
import random
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
HARNESS = os.path.join(ROOT, "tests", "scan")
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIBERTY = os.path.join(FLOW_HOME, "platforms", "asap7", "lib", "NLDM")

# Stages after the chains are stitched, latest first
STAGES = ["6_final", "6_1_fill", "5_3_fillcell", "5_2_route", "5_route", "5_1_grt", "4_cts", "3_place"]
RESULTS = {
    "tile": "build/dog_tile/results/asap7/dog_tile/base",
    "top": "build/dog_filter/results/asap7/dog_filter/base",
}
TILE_CHAINS = 4
TOP_CHAINS = 2
VT_LIBRARIES = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
LIBRARY_GROUPS = ("AO", "OA", "INVBUF", "SIMPLE", "SEQ")
MARGIN = 16
RANDOM_EXTRA = 64


class CheckError(Exception):
    pass


# Progress prefix, which a script that imports this one replaces
LOG_NAME = "scan_shift"


def log(message):
    print(f"{LOG_NAME}: {message}", flush=True)


def latest_database(level, stages=STAGES):
    folder = os.path.join(ROOT, RESULTS[level])
    for stage in stages:
        path = os.path.join(folder, f"{stage}.odb")
        if os.path.isfile(path):
            return path
    raise CheckError(f"no database of the stages {', '.join(stages)} in {RESULTS[level]}")


def run(command, log_path, timeout):
    """Run a tool, keep its output in a log, and fail on a non-zero exit."""
    started = time.time()
    with open(log_path, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, cwd=ROOT)
        except FileNotFoundError:
            raise CheckError(f"{command[0]} is not installed")
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} ran past {timeout} s, see {log_path}")
    if result.returncode != 0:
        with open(log_path) as handle:
            tail = handle.read().splitlines()[-5:]
        raise CheckError(f"{command[0]} exited with {result.returncode}, see {log_path}: " + " | ".join(tail))
    return time.time() - started


def export(database, work, name):
    """Write the database's netlist and trace its chains."""
    netlist = os.path.join(work, f"{name}.v")
    report = os.path.join(work, f"{name}_chains.json")
    for path in (netlist, report):
        if os.path.exists(path):
            os.remove(path)
    seconds = run(["openroad", "-python", "-exit", "-no_splash", "-threads", "1",
                   os.path.join(HARNESS, "chains.py"), "--odb", database, "--netlist", netlist, "--report", report],
                  os.path.join(work, f"{name}_export.log"), 600)
    if not os.path.isfile(report) or not os.path.isfile(netlist):
        raise CheckError(f"the export of {database} wrote no netlist or report")
    with open(report) as handle:
        data = json.load(handle)
    data["chains"] = {int(index): chain for index, chain in data["chains"].items()}
    log(f"{data['design']}: {data['scan_flops']} scan flops, netlist written in {seconds:.0f} s")
    return netlist, data


def expected_chains(data, tile):
    """Length and inversions of each chain, with each tile crossing added from the tile's own chains."""
    expected = {}
    for index, chain in sorted(data["chains"].items()):
        if "error" in chain:
            expected[index] = {"error": chain["error"]}
            continue
        flops = chain["flops"]
        inversions = chain["inversions"]
        error = None
        for instance, master, tile_index in chain["crossings"]:
            inner = tile["chains"].get(tile_index) if tile and master == tile["design"] else None
            if inner is None or "error" in inner:
                error = f"crosses {instance} chain {tile_index}, which has no traced chain"
                break
            flops += inner["flops"]
            inversions += inner["inversions"]
        expected[index] = {"error": error} if error else {
            "flops": flops, "inversions": inversions, "crossings": [c[0] for c in chain["crossings"]]}
    return expected


def check_ports(data, count):
    """Both ports of every chain must exist."""
    missing = []
    for index in range(count):
        for port in (f"scan_in[{index}]", f"scan_out[{index}]"):
            if port not in data["ports"]:
                missing.append(port)
    extra = [port for port in data["ports"] if re.fullmatch(r"scan_(in|out)\[(\d+)\]", port)
             and int(re.search(r"\d+", port).group()) >= count]
    return missing, extra


def write_models(work, designs, netlists, models=()):
    """Cell models from the kit's Liberty, then clock gates and macro stubs for what the given models lack."""
    cells = sorted({cell for data in designs for cell in data["cells"]})
    defined = {data["design"] for data in designs}
    vts = set()
    for cell in cells:
        match = re.search(r"_ASAP7_75t_(\w+)$", cell)
        if match is None or match.group(1) not in VT_LIBRARIES:
            raise CheckError(f"{cell} is not a cell of the kit")
        vts.add(VT_LIBRARIES[match.group(1)])
    libraries = []
    for vt in sorted(vts):
        for group in LIBRARY_GROUPS:
            found = sorted(glob.glob(os.path.join(LIBERTY, f"asap7sc7p5t_{group}_{vt}_TT_nldm_*.lib*")))
            if not found:
                raise CheckError(f"no {group} {vt} Liberty in {LIBERTY}")
            libraries.append(found[-1])

    # Convert the Liberty functions
    cell_models = os.path.join(work, "cells.v")
    script = " ".join(f"read_liberty -overwrite -ignore_miss_func {path};" for path in libraries)
    run(["yosys", "-q", "-p", f"{script} write_verilog -noattr {cell_models}"], os.path.join(work, "cells.log"), 600)
    with open(cell_models) as handle:
        modeled = set(re.findall(r"^module (\S+)\(", handle.read(), re.M))

    # Take the modules of the given models
    supplied = set()
    for path in models:
        with open(path) as handle:
            supplied.update(re.findall(r"^module (\w+)", handle.read(), re.M))

    # Add the clock gates, tap cells and macros
    with open(os.path.join(HARNESS, "clock_gate.v")) as handle:
        gate_model = handle.read()
    extra = os.path.join(work, "extra_cells.v")
    missing = []
    with open(extra, "w") as handle:
        handle.write("// Generated by scripts/scan_shift.py\n\n")
        for cell in cells:
            if cell in modeled or cell in supplied:
                continue
            if cell.startswith("ICG"):
                handle.write(gate_model.replace("ICG_CELL", cell) + "\n")
            else:
                missing.append(cell)
        for cell in sorted({name for data in designs for name in data["physical"]}):
            handle.write(f"module {cell};\nendmodule\n\n")
        macros = {}
        for data in designs:
            macros.update(data["macros"])
        for name, pins in sorted(macros.items()):
            if name not in defined and name not in supplied:
                handle.write(macro_stub(name, pins))
    if missing:
        raise CheckError(f"no model for {len(missing)} cells, first {missing[0]}")
    stubbed = sorted(set(macros) - defined - supplied)
    modeled_macros = sorted(set(macros) & supplied)
    log(f"models: {len(cells)} cells from {len(libraries)} Liberty files, macros stubbed "
        f"{', '.join(stubbed) or 'none'}, modeled {', '.join(modeled_macros) or 'none'}")
    return [cell_models, extra] + [os.path.abspath(path) for path in models] + netlists


def macro_stub(name, pins):
    """A macro outside the chains, with its outputs held low."""
    widths = {}
    directions = {}
    for pin, direction in pins:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
        base, bit = (match.group(1), int(match.group(2))) if match else (pin, None)
        widths[base] = max(widths.get(base, 0), bit + 1) if bit is not None else widths.get(base, 0)
        directions[base] = "output" if direction == "OUTPUT" else "input"
    ports = []
    body = []
    for base in sorted(widths):
        width = f"[{widths[base] - 1}:0] " if widths[base] else ""
        ports.append(f"  {directions[base]} {width}{base}")
        if directions[base] == "output":
            body.append(f"  assign {base} = '0;\n")
    return f"module {name} (\n" + ",\n".join(ports) + "\n);\n" + "".join(body) + "endmodule\n\n"


def build_pattern(count, longest, seed):
    """Flush, a walking one, a random run longer than any chain, and a flush."""
    generator = random.Random(seed)
    flush = longest + MARGIN
    rows = [[0] * count for _ in range(flush)]
    walk_start = len(rows)
    rows.append([1] * count)
    rows += [[0] * count for _ in range(flush)]
    rows += [[generator.getrandbits(1) for _ in range(count)] for _ in range(longest + RANDOM_EXTRA)]
    rows += [[0] * count for _ in range(flush)]
    return rows, walk_start


def simulate(work, sources, top_name, count, rows, jobs, timeout):
    pattern = os.path.join(work, "pattern.mem")
    with open(pattern, "w") as handle:
        handle.write("// Generated by scripts/scan_shift.py\n")
        for row in rows:
            handle.write("".join(str(bit) for bit in reversed(row)) + "\n")

    # Build the testbench
    objects = os.path.join(work, "obj")
    shutil.rmtree(objects, ignore_errors=True)
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-PINMISSING",
               "--top-module", "scan_shift_tb", f"-DDUT={top_name}", f"-GCHAINS={count}", f"-GCYCLES={len(rows)}",
               f'-GPATTERN="{pattern}"', "--Mdir", objects, "-o", "scan_shift", "--build-jobs", str(jobs),
               "-j", str(jobs), os.path.join(HARNESS, "scan_shift_tb.sv")] + sources
    log(f"building the testbench with {len(sources)} sources")
    seconds = run(command, os.path.join(work, "build.log"), 3600)
    log(f"built in {seconds:.0f} s")

    # Run it and read every line
    binary = os.path.join(objects, "scan_shift")
    outputs = []
    errors = []
    done = False
    started = time.time()
    with open(os.path.join(work, "run.log"), "w") as run_log:
        try:
            process = subprocess.Popen([binary], stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, cwd=ROOT)
        except OSError as error:
            raise CheckError(f"the testbench did not start: {error}")
        for line in process.stdout:
            run_log.write(line)
            line = line.rstrip("\n")
            match = re.fullmatch(r"SHIFT (\d+) ([01]+)", line)
            if match:
                cycle = int(match.group(1))
                if cycle != len(outputs) or len(match.group(2)) != count:
                    errors.append(f"unexpected line: {line}")
                    continue
                outputs.append([int(bit) for bit in reversed(match.group(2))])
                if cycle % 4000 == 0:
                    log(f"cycle {cycle} of {len(rows)}")
            elif line.startswith("scan_shift_tb:"):
                log(line)
                done = done or line == "scan_shift_tb: done"
            elif line.startswith("- ") or not line.strip():
                continue
            else:
                errors.append(line)
                log(f"testbench: {line}")
            if time.time() - started > timeout:
                process.kill()
                errors.append(f"the simulation ran past {timeout} s")
                break
        process.wait()
    if process.returncode:
        errors.append(f"the testbench exited with {process.returncode}")
    if not done:
        errors.append("the testbench did not finish")
    if len(outputs) != len(rows):
        errors.append(f"{len(outputs)} of {len(rows)} shift cycles were reported")
    log(f"simulated {len(outputs)} cycles in {time.time() - started:.0f} s")
    return outputs, errors


def judge(index, expected, rows, outputs, walk_start):
    """Compare one chain's scan_out with its scan_in shifted by the traced length."""
    out = [row[index] for row in outputs]
    measured = None
    polarity = out[walk_start - 1] if len(out) >= walk_start else None
    for cycle in range(walk_start, len(out)):
        if out[cycle] != polarity:
            measured = cycle - walk_start
            break
    if "error" in expected:
        return False, f"netlist trace failed ({expected['error']}), {measured} cycles measured"
    length = expected["flops"]
    parity = expected["inversions"] % 2
    mismatches = sum(1 for cycle in range(length, len(out)) if out[cycle] != rows[cycle - length][index] ^ parity)
    passed = measured == length and polarity == parity and mismatches == 0
    detail = (f"{length} flops and {expected['inversions']} inversions in the netlist, "
              f"{'no response' if measured is None else f'{measured} cycles'} measured, "
              f"{'inverted' if polarity else 'true'} at scan_out, {mismatches} bits wrong")
    return passed, detail


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=("tile", "top"), required=True)
    parser.add_argument("--odb", help="database of the level, by default its latest stage")
    parser.add_argument("--tile-odb", help="the tile's database for the top, by default its latest stage")
    parser.add_argument("--netlist", help="simulate this netlist of the level instead of the database's")
    parser.add_argument("--work", help="scratch folder, by default build/scan/LEVEL")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=1800, help="simulation time-out in seconds")
    args = parser.parse_args()

    work = os.path.abspath(args.work or os.path.join(ROOT, "build", "scan", args.level))
    os.makedirs(work, exist_ok=True)
    started = time.time()
    failures = 0
    try:
        # Export the level and, at the top, the tile
        database = os.path.abspath(args.odb or latest_database(args.level))
        log(f"{args.level} database {os.path.basename(database)} ({database})")
        netlist, data = export(database, work, args.level)
        designs = [data]
        tile = None
        if args.level == "top":
            tile_database = os.path.abspath(args.tile_odb or latest_database("tile"))
            log(f"tile database {os.path.basename(tile_database)} ({tile_database})")
            tile_netlist, tile = export(tile_database, work, "tile")
            designs.append(tile)
        if args.netlist:
            netlist = os.path.abspath(args.netlist)
            if not os.path.isfile(netlist):
                raise CheckError(f"{netlist} does not exist")
            log(f"simulating {netlist} in place of the database's netlist")
        sources = [netlist] if tile is None else [netlist, tile_netlist]

        # Work out the chains that the netlist should have
        if args.level == "tile":
            count = TILE_CHAINS
        else:
            count = TILE_CHAINS * data["instances"].get("dog_tile", 0) + TOP_CHAINS
        missing, extra = check_ports(data, count)
        if missing or extra:
            raise CheckError(f"expected {count} chains; missing ports {missing or 'none'}, unexpected {extra or 'none'}")
        expected = expected_chains(data, tile)
        longest = max((chain.get("flops", 0) for chain in expected.values()), default=0)
        log(f"{count} chains, the longest {longest} flops")

        # Simulate the shift
        sources = write_models(work, designs, sources)
        rows, walk_start = build_pattern(count, longest, args.seed)
        outputs, errors = simulate(work, sources, data["design"], count, rows, args.jobs, args.timeout)
        for error in errors[:10]:
            log(f"FAIL simulation: {error}")
        failures += len(errors)

        # Judge each chain
        if len(outputs) == len(rows):
            for index in range(count):
                passed, detail = judge(index, expected[index], rows, outputs, walk_start)
                through = expected[index].get("crossings")
                label = f"chain {index}" + (f" (through {', '.join(through)})" if through else "")
                print(f"{'PASS' if passed else 'FAIL'} {label}: {detail}", flush=True)
                failures += not passed
    except CheckError as error:
        log(f"FAIL {error}")
        failures += 1

    log(f"{'PASS' if not failures else 'FAIL'} ({failures} failed) in {time.time() - started:.0f} s")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
