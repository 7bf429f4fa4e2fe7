"""Scan chain netlist export"""

import argparse
import json
import re
import sys

import openroad

SCAN_FLOP = "SDFH"


def signal_mterms(master):
    return [mterm for mterm in master.getMTerms() if mterm.getSigType() not in ("POWER", "GROUND")]


def is_buffer(master):
    return master.getName().startswith(("BUF", "HB"))


def is_inverter(master):
    return master.getName().startswith(("INV", "CKINV"))


def chain_loads(net):
    """Scan inputs, block scan pins and ports that a net reaches through buffers and inverters."""
    found = []
    pending = [(net, 0)]
    visited = set()
    while pending:
        current, inversions = pending.pop()
        if current is None or current.getId() in visited:
            continue
        visited.add(current.getId())
        for bterm in current.getBTerms():
            if bterm.getName().startswith("scan_out["):
                found.append(("port", bterm.getName(), inversions))
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            pin = iterm.getMTerm().getName()
            if master.getName().startswith(SCAN_FLOP) and pin == "SI":
                found.append(("flop", inst, inversions))
            elif master.isBlock() and pin.startswith("scan_in["):
                found.append(("block", iterm, inversions))
            elif is_buffer(master) or is_inverter(master):
                output = [term for term in inst.getITerms() if term.isOutputSignal()]
                if len(output) == 1:
                    pending.append((output[0].getNet(), inversions + is_inverter(master)))
    return found


def walk(block, index, limit):
    """Follow one chain from scan_in[index] to its scan_out port."""
    port = block.findBTerm(f"scan_in[{index}]")
    if port is None:
        return {"error": f"scan_in[{index}] is not a port"}
    net = port.getNet()
    flops = 0
    inversions = 0
    crossings = []
    order = []
    seen = set()
    while net is not None and flops <= limit:
        found = chain_loads(net)
        if len(found) != 1:
            names = ", ".join(kind for kind, _, _ in found) or "nothing"
            return {"error": f"after {flops} flops the chain fans out to {names}"}
        kind, target, path_inversions = found[0]
        inversions += path_inversions
        if kind == "port":
            if target != f"scan_out[{index}]":
                return {"error": f"the chain ends on {target}"}
            return {"flops": flops, "inversions": inversions, "crossings": crossings, "order": order}
        if kind == "flop":
            if target.getName() in seen:
                return {"error": f"the chain loops at {target.getName()}"}
            seen.add(target.getName())
            order.append(["flop", target.getName(), inversions])
            flops += 1
            inversions += 1
            net = target.findITerm("QN").getNet()
        else:
            inst = target.getInst()
            pin = target.getMTerm().getName()
            crossings.append([inst.getName(), inst.getMaster().getName(), int(re.search(r"\d+", pin).group())])
            order.append(["block", inst.getName(), inversions, crossings[-1][2]])
            net = inst.findITerm(pin.replace("scan_in", "scan_out")).getNet()
    return {"error": f"the chain stops after {flops} flops"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    # Read the database
    tech = openroad.Tech()
    design = openroad.Design(tech)
    design.readDb(args.odb)
    block = design.getBlock()
    if block is None:
        print(f"chains: {args.odb} holds no block")
        return 1
    print(f"chains: read {block.getName()} from {args.odb}", flush=True)

    # Write the netlist
    design.evalTclString(f"write_verilog {args.netlist}")
    print(f"chains: wrote {args.netlist}", flush=True)

    # Trace every chain
    ports = [bterm.getName() for bterm in block.getBTerms()]
    indices = sorted(int(re.search(r"\d+", name).group()) for name in ports if name.startswith("scan_in["))
    limit = sum(1 for inst in block.getInsts() if inst.getMaster().getName().startswith(SCAN_FLOP))
    chains = {}
    for index in indices:
        chains[index] = walk(block, index, limit)
        summary = {key: value for key, value in chains[index].items() if key != "order"}
        print(f"chains: scan_in[{index}] {summary}", flush=True)

    # List the masters that need a model
    masters = {inst.getMaster() for inst in block.getInsts()}
    physical = sorted(master.getName() for master in masters if not signal_mterms(master))
    macros = {}
    for master in masters:
        if master.isBlock():
            macros[master.getName()] = [[mterm.getName(), mterm.getIoType()] for mterm in signal_mterms(master)]
    cells = sorted(master.getName() for master in masters if signal_mterms(master) and not master.isBlock())
    instances = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            instances[inst.getMaster().getName()] = instances.get(inst.getMaster().getName(), 0) + 1

    report = {
        "design": block.getName(),
        "odb": args.odb,
        "scan_flops": limit,
        "ports": ports,
        "chains": chains,
        "cells": cells,
        "physical": physical,
        "macros": macros,
        "instances": instances,
    }
    with open(args.report, "w") as handle:
        json.dump(report, handle, indent=1)
    print(f"chains: wrote {args.report}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
