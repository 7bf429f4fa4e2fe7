"""Targeted scan preloads for the clock gates"""

import glob
import gzip
import os
import re

from scan_shift import CheckError, LIBERTY, LIBRARY_GROUPS, VT_LIBRARIES

RESET_PORT = "rst_n"


def plain(name):
    """A netlist or database name without its escapes."""
    return name.strip().lstrip("\\").replace("\\", "")


class Cell:
    """A kit cell: its kind, pins and the function of each output."""

    def __init__(self, name):
        self.name = name
        self.kind = "logic"
        self.inputs = []
        self.outputs = {}


def parse_function(text):
    """Compile a Liberty function into a three-valued evaluator over a dict of pin values."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*+^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            inner = primary()
            return lambda values: None if inner(values) is None else 1 - inner(values)
        if token == "(":
            inner = expression()
            if take() != ")":
                raise CheckError(f"unbalanced function {text}")
            return inner
        if token in ("0", "1"):
            return lambda values, constant=int(token): constant
        return lambda values, pin=token: values[pin]

    def chain(operator, operand, combine):
        def parse():
            terms = [operand()]
            while peek() == operator:
                take()
                terms.append(operand())
            if len(terms) == 1:
                return terms[0]
            return lambda values: combine([term(values) for term in terms])
        return parse

    def all_of(values):
        if 0 in values:
            return 0
        return None if None in values else 1

    def any_of(values):
        if 1 in values:
            return 1
        return None if None in values else 0

    def parity(values):
        return None if None in values else sum(values) % 2

    exclusive = chain("^", primary, parity)
    product = chain("*", exclusive, all_of)
    expression = chain("+", product, any_of)
    result = expression()
    if position != len(tokens):
        raise CheckError(f"cannot parse the function {text}")
    return result


def read_library(masters):
    """Kind, pins and output functions of each kit cell in masters."""
    vts = sorted({VT_LIBRARIES[re.search(r"_ASAP7_75t_(\w+)$", name).group(1)] for name in masters})
    paths = []
    for vt in vts:
        for group in LIBRARY_GROUPS:
            paths += sorted(glob.glob(os.path.join(LIBERTY, f"asap7sc7p5t_{group}_{vt}_TT_nldm_*.lib*")))[-1:]
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = pin = None
            depth = 0
            for line in handle:
                stripped = line.strip()
                match = re.match(r"cell \((\S+)\)", stripped)
                if match and depth == 1:
                    cell = Cell(match.group(1)) if match.group(1) in masters else None
                    if cell:
                        cells[cell.name] = cell
                elif cell is not None:
                    match = re.match(r"pin \((\w+)\)", stripped)
                    if match and depth == 2:
                        pin = match.group(1)
                    elif stripped.startswith(("ff (", "latch (")):
                        cell.kind = "flop"
                    elif stripped.startswith("clock_gating_integrated_cell"):
                        cell.kind = "gate"
                    elif pin and depth == 3 and stripped.startswith("direction"):
                        direction = stripped.split(":")[1].strip(" ;")
                        if direction == "input":
                            cell.inputs.append(pin)
                        elif direction == "output":
                            cell.outputs[pin] = None
                    elif pin and depth == 3 and stripped.startswith("function"):
                        cell.outputs[pin] = re.search(r'"(.*)"', stripped).group(1)
                depth += line.count("{") - line.count("}")
                if depth < 3:
                    pin = None
                if depth < 2:
                    cell = None
    missing = sorted(set(masters) - set(cells))
    if missing:
        raise CheckError(f"no Liberty cell for {len(missing)} masters, first {missing[0]}")
    for cell in cells.values():
        functions = {}
        for pin, text in cell.outputs.items():
            functions[pin] = parse_function(text) if text and cell.kind == "logic" else None
            if text in ("A", "!A") and cell.kind == "logic":
                cell.kind = "buffer" if text == "A" else "inverter"
        cell.functions = functions
        if cell.kind == "logic" and not cell.inputs:
            cell.kind = "tie"
    return cells


class Netlist:
    """One module of a flat netlist written by the flow: ports, instances and their nets."""

    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.ports = {}
        self.instances = {}
        self.drivers = {}
        self.loads = {}
        for statement in text.split(";"):
            statement = statement.strip()
            head = statement.split(None, 1)[0] if statement else ""
            if head in ("input", "output", "inout"):
                match = re.fullmatch(r"\w+\s*(?:\[(\d+):(\d+)\])?\s*(\S+)", statement)
                name = plain(match.group(3))
                if match.group(1) is None:
                    self.ports[name] = head
                else:
                    high, low = int(match.group(1)), int(match.group(2))
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports[f"{name}[{bit}]"] = head
                continue
            if head in ("module", "wire", "endmodule", ""):
                if head == "module":
                    self.design = statement.split()[1].split("(")[0]
                continue
            match = re.fullmatch(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)", statement, re.S)
            if match is None:
                continue
            pins = {}
            for pin, expression in re.findall(r"\.(\w+)\(\s*(\{[^}]*\}|[^)]*?)\s*\)", match.group(3)):
                if expression.startswith("{"):
                    items = [item for item in re.split(r",\s*", expression.strip("{} \n")) if item]
                    for index, item in enumerate(items):
                        pins[f"{pin}[{len(items) - 1 - index}]"] = plain(item)
                elif expression:
                    pins[pin] = plain(expression)
            self.instances[plain(match.group(2))] = (match.group(1), pins)

    def connect(self, library):
        """Index each net's driver and loads once the cells are known."""
        self.library = library
        for name, (master, pins) in self.instances.items():
            cell = library.get(master)
            for pin, net in pins.items():
                if cell is not None and pin in cell.outputs:
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                self.drivers[port] = (None, port)

    def cell(self, name):
        return self.library.get(self.instances[name][0])

    def pin_net(self, name, pin):
        return self.instances[name][1].get(pin)

    def source(self, net):
        """Follow a net back through buffers and inverters, returning the first other driver and the inversions."""
        inversions = 0
        while True:
            driver = self.drivers.get(net)
            if driver is None or driver[0] is None:
                return driver, inversions
            cell = self.cell(driver[0])
            if cell is None or cell.kind not in ("buffer", "inverter"):
                return driver, inversions
            inversions += cell.kind == "inverter"
            net = self.pin_net(driver[0], cell.inputs[0])

    def flops(self):
        return sorted(name for name in self.instances if (self.cell(name) or Cell("")).kind == "flop")

    def gates(self):
        return sorted(name for name in self.instances if (self.cell(name) or Cell("")).kind == "gate")

    def reset_flops(self):
        """Flops fed through buffers and inverters from the reset port or from another such flop.

        Returns each with the value it stores while the reset is released."""
        released = {}
        changed = True
        while changed:
            changed = False
            for flop in self.flops():
                if flop in released:
                    continue
                driver, inversions = self.source(self.pin_net(flop, "D"))
                if driver == (None, RESET_PORT):
                    released[flop] = 1 ^ (inversions % 2)
                elif driver and driver[0] in released and driver[1] == "QN":
                    released[flop] = (1 - released[driver[0]]) ^ (inversions % 2)
                else:
                    continue
                changed = True
        return released

    def reset_values(self, resets):
        """Value that each flop loads while the reset is asserted, where its data input fixes one."""
        asserted = {flop: 1 - value for flop, value in resets.items()}
        memo = {}
        values = {}
        for flop in self.flops():
            value = self.evaluate(self.pin_net(flop, "D"), asserted, memo)
            if value is not None:
                values[flop] = value
        return values

    def cone(self, net):
        """Flops, ports and other sources that reach a net through logic alone."""
        flops, others = set(), set()
        pending, seen = [net], set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            driver = self.drivers.get(current)
            if driver is None or driver[0] is None:
                others.add(current)
                continue
            cell = self.cell(driver[0])
            if cell is None or cell.kind in ("gate", "tie"):
                others.add(driver[0])
            elif cell.kind == "flop":
                flops.add(driver[0])
            else:
                pending += [self.pin_net(driver[0], pin) for pin in cell.inputs]
        return flops, others

    def clocked(self, net):
        """Flops whose clock pin a net reaches through buffers and inverters."""
        flops = set()
        pending = [net]
        while pending:
            current = pending.pop()
            for name, pin in self.loads.get(current, []):
                cell = self.cell(name)
                if cell is None:
                    continue
                if cell.kind == "flop" and pin == "CLK":
                    flops.add(name)
                elif cell.kind in ("buffer", "inverter"):
                    pending += [self.pin_net(name, output) for output in cell.outputs]
        return flops

    def evaluate(self, net, stored, memo):
        """Three-valued value of a net, given the value that each flop stores (None for unknown)."""
        if net in memo:
            return memo[net]
        memo[net] = None
        driver = self.drivers.get(net)
        value = None
        if driver is not None and driver[0] is not None:
            name, pin = driver
            cell = self.cell(name)
            if cell is None or cell.kind == "gate":
                value = None
            elif cell.kind == "flop":
                value = None if stored.get(name) is None else 1 - stored[name]
            elif cell.kind == "tie":
                value = int(cell.outputs[pin])
            else:
                values = {input_pin: self.evaluate(self.pin_net(name, input_pin), stored, memo)
                          for input_pin in cell.inputs}
                value = cell.functions[pin](values)
        memo[net] = value
        return value


def analyze_gates(netlist, resets):
    """Cone and clocked flops of every clock gate of a module."""
    gates = {}
    for gate in netlist.gates():
        enable = netlist.pin_net(gate, "ENA")
        cone, others = netlist.cone(enable)
        gates[gate] = {
            "enable": enable,
            "cone": cone,
            "others": others,
            "resets": cone & set(resets),
            "clocked": netlist.clocked(netlist.pin_net(gate, "GCLK")),
        }
    return gates


def plan_gate(netlist, info, resets, learned, reset_values):
    """Flops to hold at their reset value, flops to set away from it and flops to check after the reset.

    learned gives the value that each flop stores after the reset, None where the learning runs
    disagreed. The enable must read 0 with the reset released and the cone at its reset state, and 1
    with the reset asserted. Each flop that the gate clocks is then taken out of the held set while the
    enable still reads 0 without it."""
    held = {flop: learned.get(flop) for flop in info["cone"] if learned.get(flop) is not None}
    released = dict(held)
    released.update(resets)
    opened = netlist.evaluate(info["enable"], held, {})
    if opened != 1:
        return None, f"the enable reads {opened} in the reset state, so it has no reset term"
    closed = netlist.evaluate(info["enable"], released, {})
    if closed != 0:
        return None, f"the enable reads {closed} with the reset released from the reset state"
    for flop in sorted(info["cone"] & info["clocked"]):
        if flop not in held or flop in resets:
            continue
        trial = dict(released)
        del trial[flop]
        if netlist.evaluate(info["enable"], trial, {}) == 0:
            del released[flop]
            del held[flop]
    away = {flop: 1 - learned[flop] for flop in info["clocked"]
            if flop not in held and learned.get(flop) is not None}
    check = {flop: reset_values[flop] for flop in info["clocked"] if flop in reset_values}
    return {"held": held, "away": away, "check": check}, None


def chain_flops(chains, tile_chains, index):
    """Flops of one top chain from scan_in, with the inversions ahead of each flop's scan input."""
    flops = []
    for entry in chains[index]["order"]:
        if entry[0] == "flop":
            flops.append((plain(entry[1]), entry[2]))
        else:
            _, instance, inversions, inner = entry
            for _, name, more in tile_chains[inner]["order"]:
                flops.append((f"{plain(instance)}/{plain(name)}", inversions + more))
    return flops


def stored_values(layout, capture):
    """Value that each flop stores, from the scan_out bits of a capture (one list of bits per chain)."""
    stored = {}
    for index, (flops, parity) in layout.items():
        length = len(flops)
        bits = capture[index]
        if len(bits) < length:
            raise CheckError(f"chain {index}: {len(bits)} captured bits for {length} flops")
        for position, (name, inversions) in enumerate(flops, 1):
            stored[name] = bits[length - position] ^ (parity % 2) ^ (inversions % 2)
    return stored


def preload_rows(layout, shift_cycles, values, generator):
    """Shift-in rows that leave each named flop storing its value and the rest random."""
    columns = {}
    for index, (flops, _) in layout.items():
        column = [generator.getrandbits(1) for _ in range(shift_cycles)]
        for position, (name, inversions) in enumerate(flops, 1):
            if name in values:
                column[shift_cycles - position] = values[name] ^ (inversions % 2)
        columns[index] = column
    count = len(layout)
    return [[columns[index][shift] for index in range(count)] for shift in range(shift_cycles)]
