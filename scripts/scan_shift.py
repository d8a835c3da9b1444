#!/usr/bin/env python3
"""Scan shift simulation of a final netlist, with the chains traced from the netlist itself."""

import argparse
import collections
import itertools
import json
import pathlib
import random
import re
import sys

from check_clamps import CheckError, NetlistParser, parse_function, port_bits, read_liberty, read_text, tokenize

# Port values of the shift mode. Only test_mode and scan_en must reach a hardened block with
# these values, because the block's own reset comes from logic that shift leaves unknown.
SHIFT_MODE = {"test_mode": 1, "scan_en": 1, "rst_n": 1, "presetn": 1}
BLOCK_SHIFT_PINS = ("test_mode", "scan_en")

SCAN_IN = "scan_in"
SCAN_OUT = "scan_out"
EXAMPLES = 5


class Fault(Exception):
    pass


# three-valued logic, None is unknown

def evaluate(tree, values):
    kind = tree[0]
    if kind == "const":
        return tree[1]
    if kind == "var":
        return values.get(tree[1])
    if kind == "not":
        value = evaluate(tree[1], values)
        return None if value is None else 1 - value
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        if left == 0 or right == 0:
            return 0
        return 1 if left == 1 and right == 1 else None
    if kind == "or":
        if left == 1 or right == 1:
            return 1
        return 0 if left == 0 and right == 0 else None
    return None if left is None or right is None else left ^ right


def bit_name(name, index):
    return f"{name}[{index}]"


def plain(name):
    return name[1:] if name.startswith("\\") else name


# library cells

class CellKind:
    def __init__(self, cell):
        self.cell = cell
        self.inputs = cell.inputs()
        self.outputs = cell.outputs()
        self.trees = {pin: parse_function(text) for pin, text in cell.functions.items()
                      if pin in self.outputs and cell.state_vars is None}
        self.storage = cell.sequential and cell.next_state is not None
        self.scan = self.storage and "SI" in self.inputs and "SE" in self.inputs
        self.macro = not cell.sequential and not self.trees and bool(self.outputs)

    def scan_output(self, pin):
        """The shift path's polarity at a scan flop output, as 1 when it inverts SI."""
        state = parse_function(self.cell.next_state)
        stored = [evaluate(state, {"SE": 1, "SI": value}) for value in (0, 1)]
        if None in stored or stored[0] == stored[1]:
            raise Fault(f"{self.cell.name}: next state does not follow SI with SE at 1")
        function = self.cell.functions.get(pin)
        if function is None:
            raise Fault(f"{self.cell.name}/{pin} has no function")
        tree = parse_function(function)
        names = self.cell.state_vars
        values = []
        for value in stored:
            known = {names[0]: value}
            if len(names) > 1:
                known[names[1]] = 1 - value
            values.append(evaluate(tree, known))
        if None in values or values[0] == values[1]:
            raise Fault(f"{self.cell.name}/{pin} does not follow the stored bit")
        return values[0]

    def capture_input(self, pin, target):
        """The D value after which pin reads target, captured with SE at 0, or None."""
        state = parse_function(self.cell.next_state)
        function = parse_function(self.cell.functions[pin])
        names = self.cell.state_vars
        for value in (0, 1):
            stored = evaluate(state, {"SE": 0, "D": value})
            if stored is None:
                continue
            known = {names[0]: stored}
            if len(names) > 1:
                known[names[1]] = 1 - stored
            if evaluate(function, known) == target:
                return value
        return None


# netlist of one level

class Level:
    def __init__(self, module, kinds, blocks):
        self.module = module
        self.name = module.name
        self.kinds = kinds
        self.blocks = blocks
        self.parent = {}
        self.pins = []
        self.drivers = collections.defaultdict(list)
        self.memo = {}
        self.faults = []

        for target, source, line in module.assigns:
            for left, right in zip(target, source):
                self.join(left, self.constant_net(right) or right)

        for name, direction in module.ports.items():
            if direction in ("input", "inout"):
                for bit in port_bits(module, name):
                    self.drivers[self.find(bit)].append(("port", bit))

        for index, instance in enumerate(module.instances):
            directions = self.directions(instance)
            pins = {}
            for pin, bits in instance.pins.items():
                names = self.pin_bits(instance, pin, len(bits))
                for name, bit in zip(names, bits):
                    net = self.constant_net(bit) or self.find(bit)
                    pins[name] = net
                    if directions.get(pin) == "output":
                        self.drivers[net].append((index, name))
            self.pins.append(pins)
        self.indices = {plain(instance.name): number for number, instance in enumerate(module.instances)}

    # connectivity
    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if second.startswith("const:"):
                first, second = second, first
            self.parent[second] = first

    @staticmethod
    def constant_net(bit):
        if bit in ("0", "1"):
            return f"const:{bit}"
        if bit in ("x", "z"):
            return "const:open"
        return None

    def directions(self, instance):
        if instance.cell in self.blocks:
            return self.blocks[instance.cell].module.ports
        kind = self.kinds.get(instance.cell)
        if kind is None:
            if not instance.pins:
                return {}
            raise CheckError(f"{self.name}: no library cell or block {instance.cell} ({plain(instance.name)})")
        return kind.cell.pins

    def pin_bits(self, instance, pin, width):
        if instance.cell in self.blocks:
            block = self.blocks[instance.cell].module
            if pin not in block.ports:
                raise CheckError(f"{self.name}: {plain(instance.name)}.{pin} is no port of {instance.cell}")
            names = port_bits(block, pin)
            if len(names) != width:
                raise CheckError(f"{self.name}: {plain(instance.name)}.{pin} has {width} bits, "
                                 f"the block has {len(names)}")
            return names
        if width == 1:
            return [pin]
        return [bit_name(pin, index) for index in range(width - 1, -1, -1)]

    def net(self, index, pin):
        return self.pins[index].get(pin)

    def index(self, name):
        return self.indices[name]

    def flop_kind(self, name):
        scope, _, inner = name.rpartition("/")
        owner = self.blocks[self.module.instances[self.index(scope)].cell] if scope else self
        return owner.kinds[owner.module.instances[owner.index(inner)].cell]

    # constants of the shift mode
    def value(self, net):
        stack = [(net, False)]
        active = set()
        while stack:
            current, expanded = stack.pop()
            if current in self.memo:
                continue
            if expanded:
                active.discard(current)
                result, pending = self.try_value(current)
                self.memo[current] = None if pending else result
                continue
            if current in active:
                self.memo[current] = None
                continue
            result, pending = self.try_value(current)
            if not pending:
                self.memo[current] = result
                continue
            active.add(current)
            stack.append((current, True))
            stack.extend((item, False) for item in pending)
        return self.memo[net]

    def try_value(self, net):
        if net is None or net == "const:open":
            return None, []
        if net.startswith("const:"):
            return int(net[6:]), []
        drivers = self.drivers.get(net, [])
        if len(drivers) != 1:
            return None, []
        source, pin = drivers[0]
        if source == "port":
            return SHIFT_MODE.get(re.sub(r"\[\d+\]$", "", pin)), []
        instance = self.module.instances[source]
        kind = self.kinds.get(instance.cell)
        if kind is None or pin not in kind.trees:
            return None, []
        inputs = {name: self.net(source, name) for name in kind.inputs}
        pending = [item for item in inputs.values() if item is not None and item not in self.memo]
        if pending:
            return None, pending
        known = {name: self.memo.get(item) if item is not None else None for name, item in inputs.items()}
        return evaluate(kind.trees[pin], known), []

    # scan flops of this level and its blocks
    def scan_flops(self):
        flops = []
        for index, instance in enumerate(self.module.instances):
            kind = self.kinds.get(instance.cell)
            if kind is not None and kind.scan:
                flops.append(plain(instance.name))
            elif instance.cell in self.blocks:
                prefix = plain(instance.name)
                flops.extend(f"{prefix}/{name}" for name in self.blocks[instance.cell].all_flops)
        return flops

    def storage(self, scan):
        found = []
        for instance in self.module.instances:
            kind = self.kinds.get(instance.cell)
            if kind is not None and kind.storage and kind.scan == scan:
                found.append(plain(instance.name))
        return found

    # chain trace, from a scan_out bit back to a scan_in bit
    def trace(self, output):
        flops = []
        taps = []
        inversions = 0
        gates = 0
        faults = []
        start = None
        net = self.find(output)
        seen = set()
        while True:
            if net in seen:
                faults.append(f"loops back on itself at net {net}")
                break
            seen.add(net)
            if net == "const:open":
                faults.append("is unconnected")
                break
            if net.startswith("const:"):
                faults.append(f"is tied to {net[6:]}")
                break
            drivers = self.drivers.get(net, [])
            if not drivers:
                faults.append("is unconnected" if net == self.find(output) else f"reaches net {net}, which has no driver")
                break
            if len(drivers) > 1:
                faults.append(f"reaches net {net}, which has {len(drivers)} drivers")
                break
            source, pin = drivers[0]
            if source == "port":
                start = pin
                break
            instance = self.module.instances[source]
            name = plain(instance.name)

            if instance.cell in self.blocks:
                block = self.blocks[instance.cell]
                chain = block.chains.get(pin)
                if chain is None:
                    faults.append(f"reaches {name}.{pin}, which is no scan output of {instance.cell}")
                    break
                if chain["faults"] or chain["start"] is None:
                    faults.append(f"passes {name}.{pin}, whose own chain is faulty")
                    break
                flops.extend(f"{name}/{flop}" for flop in reversed(chain["flops"]))
                taps.extend((pin, (parity + inversions) % 2) for pin, parity in reversed(chain["taps"]))
                inversions += chain["inversions"]
                gates += chain["gates"]
                net = self.net(source, chain["start"])
                if net is None:
                    faults.append(f"passes {name}, whose pin {chain['start']} is unconnected")
                    break
                continue

            kind = self.kinds[instance.cell]
            if kind.scan:
                parity = inversions % 2
                try:
                    inversions += kind.scan_output(pin)
                except Fault as fault:
                    faults.append(f"reaches {name}: {fault}")
                    break
                flops.append(name)
                taps.append((pin, parity))
                net = self.net(source, "SI")
                if net is None:
                    faults.append(f"reaches {name}, whose SI is unconnected")
                    break
                continue
            if kind.storage or kind.macro or pin not in kind.trees:
                faults.append(f"reaches {name} ({instance.cell}) pin {pin}, which is not a scan flop output")
                break

            # A gate on the path passes it only if its other inputs are constant in shift mode. A
            # buffer or inverter of a held net passes too, so that the trace reaches the gate that holds it.
            values = {item: self.value(self.net(source, item)) for item in kind.inputs}
            free = [item for item in kind.inputs if values[item] is None]
            if not free and len(kind.inputs) == 1:
                free = list(kind.inputs)
            if not free:
                faults.append(f"is held at {evaluate(kind.trees[pin], values)} by {name} ({instance.cell})")
                break
            if len(free) > 1:
                faults.append(f"reaches {name} ({instance.cell}), whose inputs {', '.join(free)} "
                              f"are all unknown in shift mode")
                break
            low = evaluate(kind.trees[pin], dict(values, **{free[0]: 0}))
            high = evaluate(kind.trees[pin], dict(values, **{free[0]: 1}))
            if low is None or high is None:
                faults.append(f"reaches {name} ({instance.cell}), which does not pass pin {free[0]} in shift mode")
                break

            # A held gate is a fault, but the trace goes on through it so that the chain behind it is
            # still shifted and captured, and the simulation shows the fault too.
            if low == high:
                faults.append(f"is held at {low} by {name} ({instance.cell}) in shift mode")
            else:
                inversions += low
            gates += 1
            net = self.net(source, free[0])
            if net is None:
                faults.append(f"reaches {name}, whose pin {free[0]} is unconnected")
                break

        flops.reverse()
        taps.reverse()
        return {"flops": flops, "taps": taps, "inversions": inversions, "gates": gates, "start": start,
                "faults": faults}


# state chosen for a capture
# A small backtrace search, in the manner of PODEM, over the loaded values of scan flops. Macro
# outputs, blocks, unscanned storage and free ports are unknown, so a value found here holds
# whatever they do.

CAPTURE_MODE = dict(SHIFT_MODE, scan_en=0)
BLOCK_CAPTURE_MODE = {"test_mode": 1, "scan_en": 0}
SEARCH_STEPS = 500


class Justifier:
    def __init__(self, level, constants):
        self.level = level
        self.constants = constants
        self.reachable = {}

    def source(self, net):
        """What drives a net: ("value", v), ("flop", name, polarity), ("gate", index, pin) or None."""
        level = self.level
        if net is None or net == "const:open":
            return None
        if net.startswith("const:"):
            return ("value", int(net[6:]))
        drivers = level.drivers.get(net, [])
        if len(drivers) != 1:
            return None
        index, pin = drivers[0]
        if index == "port":
            value = self.constants.get(re.sub(r"\[\d+\]$", "", pin))
            return None if value is None else ("value", value)
        instance = level.module.instances[index]
        kind = level.kinds.get(instance.cell)
        if kind is None:
            return None
        if kind.scan:
            try:
                return ("flop", plain(instance.name), kind.scan_output(pin))
            except Fault:
                return None
        if kind.storage or kind.macro or pin not in kind.trees:
            return None
        return ("gate", index, pin)

    def inputs(self, index):
        kind = self.level.kinds[self.level.module.instances[index].cell]
        return [(name, self.level.net(index, name)) for name in kind.inputs]

    def controllable(self, net):
        """True where some scan flop lies in the net's fan-in."""
        stack = [(net, False)]
        visiting = set()
        while stack:
            current, expanded = stack.pop()
            if current in self.reachable:
                continue
            driver = self.source(current)
            if driver is None or driver[0] != "gate":
                self.reachable[current] = driver is not None and driver[0] == "flop"
                continue
            items = [item for _, item in self.inputs(driver[1])]
            if expanded:
                visiting.discard(current)
                self.reachable[current] = any(self.reachable.get(item, False) for item in items)
            elif current not in visiting:
                visiting.add(current)
                stack.append((current, True))
                stack.extend((item, False) for item in items if item not in self.reachable)
        return self.reachable.get(net, False)

    def evaluate(self, net, loaded):
        values = {}
        stack = [(net, False)]
        visiting = set()
        while stack:
            current, expanded = stack.pop()
            if current in values:
                continue
            driver = self.source(current)
            if driver is None:
                values[current] = None
            elif driver[0] == "value":
                values[current] = driver[1]
            elif driver[0] == "flop":
                stored = loaded.get(driver[1])
                values[current] = None if stored is None else stored ^ driver[2]
            elif expanded:
                visiting.discard(current)
                tree = self.level.kinds[self.level.module.instances[driver[1]].cell].trees[driver[2]]
                values[current] = evaluate(tree, {name: values.get(item) for name, item in self.inputs(driver[1])})
            elif current in visiting:
                values[current] = None
            else:
                visiting.add(current)
                stack.append((current, True))
                stack.extend((item, False) for _, item in self.inputs(driver[1]) if item not in values)
        return values[net], values

    def objective(self, net, target, values):
        """Walk back from net towards one unloaded flop whose value may bring net to target."""
        while True:
            driver = self.source(net)
            if driver is None or driver[0] == "value":
                return None
            if driver[0] == "flop":
                return driver[1], target ^ driver[2]
            index, pin = driver[1], driver[2]
            tree = self.level.kinds[self.level.module.instances[index].cell].trees[pin]
            pins = self.inputs(index)
            known = {name: values.get(item) for name, item in pins}
            free = [(name, item) for name, item in pins if known[name] is None and self.controllable(item)]
            choice = None
            for name, item in free:
                for value in (0, 1):
                    if evaluate(tree, dict(known, **{name: value})) == target:
                        choice = (item, value)
                        break
                if choice:
                    break
            if choice is None:
                for values_tried in itertools.product((0, 1), repeat=min(len(free), 8)):
                    trial = dict(known, **{name: value for (name, _), value in zip(free, values_tried)})
                    if evaluate(tree, trial) == target:
                        choice = (free[0][1], values_tried[0])
                        break
            if choice is None:
                return None
            net, target = choice

    def justify(self, net, target, fixed):
        """Loaded values, added to fixed, that bring net to target, or None."""
        loaded = dict(fixed)
        decisions = []
        for _ in range(SEARCH_STEPS):
            value, values = self.evaluate(net, loaded)
            if value == target:
                return loaded
            step = None if value is not None else self.objective(net, target, values)
            if step is not None:
                decisions.append([step[0], step[1], False])
                loaded[step[0]] = step[1]
                continue
            while decisions and decisions[-1][2]:
                del loaded[decisions.pop()[0]]
            if not decisions:
                return None
            decisions[-1][1] ^= 1
            decisions[-1][2] = True
            loaded[decisions[-1][0]] = decisions[-1][1]
        return None


# synchronizer first stages, from the RTL

def first_stages(synchronizer_files, rtl_files):
    registers = {}
    for path in synchronizer_files:
        text = re.sub(r"//[^\n]*", "", read_text(path))
        module = re.search(r"\bmodule\s+(\w+)", text)
        if not module:
            raise CheckError(f"{path}: no module")
        inputs = set()
        for declaration in re.findall(r"\binput\s+(?:logic|wire)?\s*(?:\[[^\]]*\]\s*)?(\w+)", text):
            inputs.add(declaration)
        stages = [target for target, source in re.findall(r"(\w+)\s*<=\s*(\w+)\s*;", text) if source in inputs]
        if len(stages) != 1:
            raise CheckError(f"{path}: expected one register that samples an input, found {stages}")
        registers[module.group(1)] = stages[0]

    instances = []
    for path in rtl_files:
        text = re.sub(r"//[^\n]*", "", read_text(path))
        for module, register in registers.items():
            pattern = r"\b" + module + r"\b\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(\w+)\s*\("
            for instance in re.findall(pattern, text):
                instances.append((instance, register, module))
    return instances


def match_first_stages(instances, flops):
    found = {}
    faults = []
    for instance, register, module in instances:
        pattern = re.compile(r"(?:^|\.)" + re.escape(instance) + r"\." + re.escape(register) + r"(?:\[\d+\])?(?:\$|$)")
        names = [flop for flop in flops if pattern.search(flop)]
        if not names:
            faults.append(f"no flop of synchronizer {instance} ({module}.{register}) in the netlist")
        for name in names:
            found[name] = f"{instance} ({module})"
    return found, faults


# reading

def read_level(netlist, top, kinds, blocks):
    modules = NetlistParser(tokenize(read_text(netlist), netlist), netlist).modules()
    if top not in modules:
        raise CheckError(f"{netlist}: no module {top}")
    return Level(modules[top], kinds, blocks)


def read_kinds(liberty_files):
    cells = read_liberty(liberty_files)
    if not cells:
        raise CheckError("no cells in the Liberty files")
    return {name: CellKind(cell) for name, cell in cells.items()}


def analyse(level, synchronizers):
    """Trace every chain of a level and check coverage, shift-mode enables and chain ends."""
    level.chains = {}
    faults = []
    outputs = port_bits(level.module, SCAN_OUT) if SCAN_OUT in level.module.ports else []
    inputs = port_bits(level.module, SCAN_IN) if SCAN_IN in level.module.ports else []
    if not outputs or len(outputs) != len(inputs):
        raise CheckError(f"{level.name}: {len(inputs)} scan inputs and {len(outputs)} scan outputs")

    for output in outputs:
        chain = level.trace(output)
        expected = output.replace(SCAN_OUT, SCAN_IN)
        if chain["start"] is not None and chain["start"] != expected:
            chain["faults"].append(f"starts at {chain['start']}, not at {expected}")
        if chain["start"] is not None and not chain["flops"]:
            chain["faults"].append("holds no flop")
        level.chains[output] = chain

    # coverage
    all_flops = level.scan_flops()
    level.all_flops = [flop for flop in all_flops if "/" not in flop]
    count = collections.Counter(flop for chain in level.chains.values() for flop in chain["flops"])
    missing = [flop for flop in all_flops if flop not in count]
    twice = [flop for flop, times in count.items() if times > 1]
    if missing:
        faults.append(f"{len(missing)} scan flops on no chain, for example {', '.join(missing[:EXAMPLES])}")
    if twice:
        faults.append(f"{len(twice)} scan flops on more than one chain, for example {', '.join(twice[:EXAMPLES])}")
    unscanned = level.storage(scan=False)
    level.coverage = {
        "scan flops": len(all_flops),
        "on exactly one chain": sum(1 for flop in all_flops if count[flop] == 1),
        "on no chain": len(missing),
        "on several chains": len(twice),
        "flops without scan": len(unscanned),
    }
    if unscanned:
        faults.append(f"{len(unscanned)} flops without scan, for example {', '.join(unscanned[:EXAMPLES])}")

    # scan enable and test mode in shift
    disabled = []
    for index, instance in enumerate(level.module.instances):
        kind = level.kinds.get(instance.cell)
        if kind is not None and kind.scan and level.value(level.net(index, "SE")) != 1:
            disabled.append(plain(instance.name))
        if instance.cell in level.blocks:
            for pin in BLOCK_SHIFT_PINS:
                if level.value(level.net(index, pin)) != SHIFT_MODE[pin]:
                    faults.append(f"{plain(instance.name)}.{pin} is not {SHIFT_MODE[pin]} in shift mode")
    if disabled:
        faults.append(f"{len(disabled)} scan flops whose SE is not 1 in shift mode, "
                      f"for example {', '.join(disabled[:EXAMPLES])}")

    # chain ends
    first, missing_stages = match_first_stages(synchronizers, level.all_flops + unscanned)
    faults.extend(missing_stages)
    for output, chain in level.chains.items():
        if chain["flops"] and chain["flops"][-1] in first:
            chain["faults"].append(f"ends on {chain['flops'][-1]}, the first stage of synchronizer "
                                   f"{first[chain['flops'][-1]]}")
    level.first_stages = sorted(first)
    level.faults = faults
    return level


# cell models for the simulator

CELL_BLOCK = re.compile(r"^\s*(module|primitive)\s+(\w+).*?^\s*end\1\b", re.S | re.M)


def write_cell_models(model_dir, suffixes, path):
    files = sorted(pathlib.Path(model_dir).glob("asap7sc7p5t_*.v")) + [pathlib.Path(model_dir) / "empty.v"]
    modules = {}
    primitives = {}
    for model in files:
        text = re.sub(r"`(timescale|celldefine|endcelldefine)[^\n]*", "", model.read_text())
        for match in CELL_BLOCK.finditer(text):
            table = modules if match.group(1) == "module" else primitives
            table.setdefault(match.group(2), match.group(0).strip())
    if not modules:
        raise CheckError(f"{model_dir}: no cell models")
    lines = ["`timescale 1ns/10ps", "`celldefine"]
    lines.extend(primitives.values())
    for suffix in suffixes:
        for name, body in modules.items():
            if not name.endswith("_ASAP7_75t_R"):
                continue
            renamed = name[:-1] + suffix
            lines.append(body.replace(name, renamed, 1) if suffix != "R" else body)
    lines.append("`endcelldefine")
    path.write_text("\n\n".join(lines) + "\n")
    return {name[:-1] + suffix for name in modules if name.endswith("_R") for suffix in suffixes}


# stimulus

def pattern_bits(length, seed, chain):
    """A random half and its complement, so every flop sees both values and both transitions."""
    generator = random.Random(seed * 1000 + chain)
    half = [generator.randrange(2) for _ in range((length + 1) // 2)]
    return half + [1 - bit for bit in half]


def write_stimulus(path, by_index, cycles, width):
    with open(path, "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(by_index[index][cycle]) for index in range(width - 1, -1, -1)) + "\n")


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "


def write_capture_task(path, level):
    """The bench's task that writes every flop's scan output after the capture edge, a chain a line."""
    lines = ["task automatic write_capture(int handle);"]
    for output, chain in sorted(level.chains.items(), key=lambda item: bit_index(item[0])):
        for flop, (pin, _) in zip(chain["flops"], chain["taps"]):
            reference = ".".join(escaped(part) for part in flop.split("/"))
            lines.append(f'  $fwrite(handle, "%b", dut.{reference}.{pin});')
        lines.append('  $fwrite(handle, "\\n");')
    lines.append("endtask")
    path.write_text("\n".join(lines) + "\n")


def bit_index(name):
    return int(re.search(r"\[(\d+)\]$", name).group(1))


def state_fill(number, length, seed, index):
    """scan_in while the state of a capture is shifted in: at 0, then at 1, then random."""
    if number == 1:
        return [0] * length
    if number == 2:
        return [1] * length
    generator = random.Random(f"state {seed} {number} {index}")
    return [generator.randrange(2) for _ in range(length)]


def state_name(number):
    if number == 1:
        return "scan_in at 0"
    return "chosen last-flop inputs over scan_in at " + ("1" if number == 2 else "random bits")


def mark_last_flops(by_index, level, end):
    for chain in level.chains.values():
        if chain["start"] is None or not chain["flops"]:
            continue
        by_index[bit_index(chain["start"])][end - len(chain["flops"])] = 1 - chain["inversions"] % 2


def chosen_state(level):
    """Loaded values of scan flops after which the last flop of every chain captures a 1 on scan_out.

    The last flop is first held at the value that reads 1, in case its clock or enable keeps it
    from capturing, and the search runs again without that where the two cannot go together."""
    scopes = {}
    fixed = collections.defaultdict(dict)
    missed = []
    for output, chain in sorted(level.chains.items(), key=lambda item: bit_index(item[0])):
        if chain["start"] is None or not chain["flops"]:
            missed.append(output)
            continue
        pin, parity = chain["taps"][-1]
        scope, _, inner = chain["flops"][-1].rpartition("/")
        if scope not in scopes:
            owner = level.blocks[level.module.instances[level.index(scope)].cell] if scope else level
            scopes[scope] = (owner, Justifier(owner, BLOCK_CAPTURE_MODE if scope else CAPTURE_MODE))
        owner, justifier = scopes[scope]
        index = owner.index(inner)
        kind = owner.kinds[owner.module.instances[index].cell]
        target = kind.capture_input(pin, 1 - parity)
        found = None
        if target is not None:
            held = dict(fixed[scope], **{inner: (1 - parity) ^ kind.scan_output(pin)})
            found = justifier.justify(owner.net(index, "D"), target, held)
            if found is None:
                found = justifier.justify(owner.net(index, "D"), target, fixed[scope])
        if found is None:
            missed.append(output)
            continue
        fixed[scope] = found
    chosen = {}
    for scope, values in fixed.items():
        chosen.update({f"{scope}/{name}" if scope else name: value for name, value in values.items()})
    return chosen, missed


def load_state(by_index, level, chosen, end):
    """Put the chosen values into the bits that each chain shifts in last before end. The flop
    next to scan_in takes the very last bit."""
    for chain in level.chains.values():
        if chain["start"] is None:
            continue
        sequence = by_index[bit_index(chain["start"])]
        total = chain["inversions"] % 2
        for position, (flop, (pin, parity)) in enumerate(zip(chain["flops"], chain["taps"])):
            if flop in chosen:
                bit = chosen[flop] ^ level.flop_kind(flop).scan_output(pin) ^ parity ^ total
                sequence[end - 1 - position] = bit


def write_outputs(args, level, out):
    outputs = port_bits(level.module, SCAN_OUT)
    width = len(outputs)
    lengths = [len(chain["flops"]) for chain in level.chains.values()]
    longest = max(lengths + [1])
    pattern = longest + args.margin
    pattern += pattern % 2
    cycles = longest + pattern

    by_index = {}
    for output in outputs:
        index = bit_index(output)
        by_index[index] = pattern_bits(pattern, args.seed, index) + state_fill(1, cycles - pattern, args.seed, index)

    # captures
    # Each capture is taken from its own loaded state, and the unload of one capture loads the
    # state of the next. Before the first capture the last flop of every chain is loaded so that
    # scan_out would read 1 there if nothing held it low, in a bit that lies past the compared part
    # of the shift. Before a later one, the inputs of every last flop are loaded so that it should
    # capture a 1 on scan_out, over a fill of ones or random bits.
    capture = None
    if args.captures:
        mark_last_flops(by_index, level, cycles)
        chosen, missed = chosen_state(level) if args.captures > 1 else ({}, [])
        unload_pattern = args.margin + args.margin % 2
        unload_cycles = longest + unload_pattern
        capture = {"count": args.captures, "unload_cycles": unload_cycles,
                   "fills": [state_name(number) for number in range(1, args.captures + 1)],
                   "chosen": len(chosen), "missed": missed}
        for number in range(1, args.captures + 1):
            unload = {}
            for output in outputs:
                index = bit_index(output)
                fill = state_fill(number + 1, longest, args.seed, index) if number < args.captures else [0] * longest
                unload[index] = pattern_bits(unload_pattern, args.seed + number, index) + fill
            if number < args.captures:
                mark_last_flops(unload, level, unload_cycles)
                load_state(unload, level, chosen, unload_cycles)
            write_stimulus(out / f"unload_{number}.txt", unload, unload_cycles, width)
        write_capture_task(out / "capture.svh", level)
    write_stimulus(out / "stimulus.txt", by_index, cycles, width)

    chains = []
    for output, chain in level.chains.items():
        index = int(re.search(r"\[(\d+)\]$", output).group(1))
        chains.append({
            "index": index,
            "output": output,
            "start": chain["start"],
            "length": len(chain["flops"]),
            "inversions": chain["inversions"],
            "inverting": chain["inversions"] % 2 == 1,
            "gates": chain["gates"],
            "last": chain["flops"][-1] if chain["flops"] else None,
            "parities": "".join(str(parity) for _, parity in chain["taps"]),
            "faults": chain["faults"],
        })
    record = {
        "level": level.name,
        "netlist": args.netlist,
        "width": width,
        "cycles": cycles,
        "pattern": pattern,
        "seed": args.seed,
        "scan_flops": len(level.scan_flops()),
        "coverage": level.coverage,
        "first_stages": level.first_stages,
        "faults": level.faults,
        "capture": capture,
        "chains": sorted(chains, key=lambda item: item["index"]),
    }
    (out / "chains.json").write_text(json.dumps(record, indent=1) + "\n")
    with open(out / "chains.txt", "w") as handle:
        for output, chain in level.chains.items():
            handle.write(f"{output} from {chain['start']}: {len(chain['flops'])} flops\n")
            for flop in chain["flops"]:
                handle.write(f"  {flop}\n")
    return record


def report_structure(record):
    print(f"{record['level']} from {record['netlist']}")
    print(f"{record['level']}: {record['scan_flops']} scan flops, {len(record['chains'])} chains, "
          f"{len(record['first_stages'])} synchronizer first stages")
    print("  " + ", ".join(f"{count} {label}" for label, count in record["coverage"].items()))
    if record["first_stages"]:
        print(f"  first stages: {', '.join(record['first_stages'])}")
    for chain in record["chains"]:
        if chain["faults"]:
            print(f"  {chain['output']}: FAULT, {'; '.join(chain['faults'])}")
            continue
        polarity = "inverting" if chain["inverting"] else "non-inverting"
        print(f"  {chain['output']}: {chain['length']} flops from {chain['start']}, {chain['inversions']} inversions "
              f"({polarity}), {chain['gates']} gates on the path, last flop {chain['last']}")
    for fault in record["faults"]:
        print(f"  FAULT {fault}")


# commands

def prepare(args):
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    kinds = read_kinds(args.liberty)
    synchronizers = first_stages(args.synchronizer, args.rtl)

    blocks = {}
    for path in args.block:
        block_name = pathlib.Path(path).name
        modules = NetlistParser(tokenize(read_text(path), path), path).modules()
        if len(modules) != 1:
            raise CheckError(f"{path}: expected one module, found {len(modules)}")
        block = analyse(Level(next(iter(modules.values())), kinds, {}), [])
        blocks[block.name] = block
        lengths = ", ".join(f"{output} {len(chain['flops'])}" for output, chain in reversed(block.chains.items()))
        print(f"block {block.name} from {block_name}: {len(block.all_flops)} scan flops, chains {lengths}")

    level = analyse(read_level(args.netlist, args.top, kinds, blocks), synchronizers)
    for block in blocks.values():
        level.faults[:0] = [f"block {block.name}: {fault}" for fault in block.faults]

    used = set(instance.cell for instance in level.module.instances)
    for block in blocks.values():
        used.update(instance.cell for instance in block.module.instances)
    suffixes = sorted({match.group(1) for match in (re.search(r"_ASAP7_75t_(\w+)$", cell) for cell in used) if match})
    models = write_cell_models(args.cell_models, suffixes, out / "cells.v")
    missing = sorted(cell for cell in used if cell not in models and cell not in blocks
                     and not any(pathlib.Path(model).stem == cell for model in args.model))
    if missing:
        raise CheckError(f"no simulation model for {', '.join(missing[:EXAMPLES])}")

    record = write_outputs(args, level, out)
    for path in [out / "observed.txt"] + list(out.glob("captured_*.txt")) + list(out.glob("unloaded_*.txt")):
        path.unlink(missing_ok=True)
    files = [str(out / "cells.v")] + args.model + args.package + args.block + [args.netlist, args.bench]
    plusargs = [f"+cycles={record['cycles']}", f"+stimulus={out / 'stimulus.txt'}",
                f"+observed={out / 'observed.txt'}"]
    if record["capture"]:
        plusargs = [f"+incdir+{out}"] + plusargs + [
            f"+captures={record['capture']['count']}", f"+unload_cycles={record['capture']['unload_cycles']}",
            f"+capture_folder={out}"]
    (out / "bench.f").write_text("\n".join(files + plusargs) + "\n")
    report_structure(record)
    print(f"stimulus: {record['cycles']} cycles, pattern of {record['pattern']} bits a chain, seed {record['seed']}")
    if record["capture"]:
        capture = record["capture"]
        print(f"captures: {capture['count']}, each one cycle with scan_en at 0 and an unload of "
              f"{capture['unload_cycles']} cycles, from states loaded with {', then '.join(capture['fills'])}")
        if capture["count"] > 1:
            print(f"chosen state: {capture['chosen']} flops set for the last flops of "
                  f"{len(record['chains']) - len(capture['missed'])} of {len(record['chains'])} chains")
        if capture["missed"]:
            print(f"  no state found for {', '.join(capture['missed'])}")
    return 0


def read_observed(path, count, width):
    if not path.exists():
        raise CheckError(f"{path} is missing: the simulation did not run")
    lines = [line.strip() for line in path.read_text().splitlines() if line.strip()]
    if len(lines) != count:
        raise CheckError(f"{path.name} has {len(lines)} lines of {count}: the simulation stopped early")
    for number, line in enumerate(lines):
        if len(line) != width or not re.fullmatch(r"[01xzXZ]+", line):
            raise CheckError(f"{path.name} line {number + 1}: cannot read {line!r}")
    return [line.lower() for line in lines]


def read_captured(path, chains, width):
    if not path.exists():
        raise CheckError(f"{path} is missing: the simulation did not reach this capture")
    captured = [line.strip().lower() for line in path.read_text().splitlines()]
    if len(captured) != 2 + len(chains):
        raise CheckError(f"{path.name} has {len(captured)} lines of {2 + len(chains)}: the simulation stopped early")
    for number, line in enumerate(captured):
        if (number < 2 and len(line) != width) or not re.fullmatch(r"[01xz]*", line):
            raise CheckError(f"{path.name} line {number + 1}: cannot read {line[:40]!r}")
    return captured


def check_capture(out, record):
    """Each capture: scan_out held low through the capture cycle, then the captured chain on scan_out,
    first bit first. Every chain must show a 1 as its first bit in one capture at least."""
    width = record["width"]
    chains = record["chains"]
    capture = record["capture"]
    count = capture["count"]
    results = {chain["index"]: {"held": [], "first": [], "ones": 0, "compared": 0, "unknown": 0, "wrong": 0,
                                "notes": []} for chain in chains}

    for number in range(1, count + 1):
        captured = read_captured(out / f"captured_{number}.txt", chains, width)
        unloaded = read_observed(out / f"unloaded_{number}.txt", capture["unload_cycles"], width)
        unload = [line.strip() for line in (out / f"unload_{number}.txt").read_text().splitlines() if line.strip()]
        for line_number, chain in enumerate(chains):
            result = results[chain["index"]]
            notes = result["notes"]
            position = width - 1 - chain["index"]
            length = chain["length"]
            held = captured[0][position] + captured[1][position]
            result["held"].append(held)
            if held != "00":
                notes.append(f"capture {number}: scan_out read {held[0]} before and {held[1]} after the capture "
                             f"edge with scan_en at 0")
            if chain["start"] is None or length == 0:
                result["first"].append("-")
                continue
            values = captured[2 + line_number]
            if len(values) != length:
                raise CheckError(f"captured_{number}.txt: {chain['output']} has {len(values)} flops, "
                                 f"the trace {length}")

            # Unload cycle k reads flop length-1-k, through the inversions between that flop and scan_out.
            seen = [line[position] for line in unloaded]
            wrong = []
            for step in range(length):
                flop = length - 1 - step
                if values[flop] not in "01":
                    result["unknown"] += 1
                    continue
                result["compared"] += 1
                expected = str(int(values[flop]) ^ int(chain["parities"][flop]))
                if seen[step] != expected:
                    wrong.append((step, expected, seen[step]))
            first_value = values[length - 1]
            first = "x" if first_value not in "01" else str(int(first_value) ^ int(chain["parities"][length - 1]))
            result["first"].append(f"{seen[0]}/{first}")
            if first == "x":
                notes.append(f"capture {number}: the last flop captured {first_value}, so the first bit is not known")
            elif seen[0] != first:
                notes.append(f"capture {number}: first bit {seen[0]}, expected {first}")
            elif first == "1":
                result["ones"] += 1
            if wrong:
                step, expected, got = wrong[0]
                notes.append(f"capture {number}: first wrong captured bit at unload cycle {step}, "
                             f"expected {expected}, got {got}")

            # Every bit shifted in during the unload must follow the captured bits out.
            source = int(re.search(r"\[(\d+)\]$", chain["start"]).group(1))
            driven = [int(line[width - 1 - source]) for line in unload]
            flip = 1 if chain["inverting"] else 0
            late = [step for step in range(length, capture["unload_cycles"])
                    if seen[step] != str(driven[step - length] ^ flip)]
            result["compared"] += capture["unload_cycles"] - length
            if late:
                notes.append(f"capture {number}: shifted-in bits wrong from unload cycle {late[0]}")
            result["wrong"] += len(wrong) + len(late)

    failed = False
    rows = []
    for chain in chains:
        result = results[chain["index"]]
        notes = result["notes"]
        if chain["start"] is not None and chain["length"] and not result["ones"]:
            notes.append(f"first bit never a 1 in {count} capture{'s' if count > 1 else ''}")
        if chain["faults"]:
            notes.insert(0, "trace fault")
        if chain["start"] is None or chain["length"] == 0:
            counts = ["-", "-", "-"]
        else:
            counts = [result["compared"], result["unknown"], result["wrong"]]
        rows.append([chain["output"]] + [item for pair in zip(result["held"], result["first"]) for item in pair]
                    + counts + ["FAIL, " + ", ".join(notes) if notes else "pass"])
        failed = failed or bool(notes)

    print(f"{count} captures with scan_en at 0, each followed by an unload")
    for number, fill in enumerate(capture["fills"], 1):
        print(f"  capture {number} from the state loaded with {fill}")
    header = ["output"] + [f"{name} {number}" for number in range(1, count + 1) for name in ("held", "first")]
    header += ["compared", "unknown", "wrong"]
    print(f"{header[0]:<14} " + " ".join(f"{item:>8}" for item in header[1:]) + "  result")
    for row in rows:
        print(f"{row[0]:<14} " + " ".join(f"{item!s:>8}" for item in row[1:-1]) + f"  {row[-1]}")
    return failed


def check(args):
    out = pathlib.Path(args.out)
    record = json.loads((out / "chains.json").read_text())
    stimulus = [line.strip() for line in (out / "stimulus.txt").read_text().splitlines() if line.strip()]
    observed_path = out / "observed.txt"
    if not observed_path.exists():
        raise CheckError(f"{observed_path} is missing: the simulation did not run")
    observed = [line.strip() for line in observed_path.read_text().splitlines() if line.strip()]
    width = record["width"]
    cycles = record["cycles"]
    if len(stimulus) != cycles:
        raise CheckError(f"stimulus has {len(stimulus)} cycles, the record {cycles}")
    if len(observed) != cycles:
        raise CheckError(f"observed.txt has {len(observed)} cycles of {cycles}: the simulation stopped early")
    for number, line in enumerate(observed):
        if len(line) != width or not re.fullmatch(r"[01xzXZ]+", line):
            raise CheckError(f"observed.txt line {number + 1}: cannot read {line!r}")

    report_structure(record)
    failed = bool(record["faults"])
    rows = []
    for chain in record["chains"]:
        seen = [line[width - 1 - chain["index"]].lower() for line in observed]
        length = chain["length"]
        notes = ["trace fault"] if chain["faults"] else []
        if chain["start"] is None or length == 0:
            values = sorted(set(seen))
            taken = f"only {values[0]}" if len(values) == 1 else ", ".join(values[:-1]) + f" and {values[-1]}"
            rows.append((chain["output"], length, "-", "-", f"FAIL, trace fault, the output took {taken}"))
            failed = True
            continue

        # A chain is shifted against the scan_in that the trace reached, so the simulation can
        # confirm a crossed chain as well as a good one.
        source = int(re.search(r"\[(\d+)\]$", chain["start"]).group(1))
        driven = [int(line[width - 1 - source]) for line in stimulus]
        flip = 1 if chain["inverting"] else 0
        wrong = []
        for cycle in range(length, length + record["pattern"]):
            expected = str(driven[cycle - length] ^ flip)
            if seen[cycle] != expected:
                wrong.append((cycle, expected, seen[cycle]))
        if wrong:
            cycle, expected, got = wrong[0]
            notes.append(f"first wrong at cycle {cycle}, expected {expected}, got {got}")
        result = "FAIL, " + ", ".join(notes) if notes else "pass"
        rows.append((chain["output"], length, record["pattern"], len(wrong), result))
        failed = failed or bool(notes)

    print(f"{'output':<14} {'flops':>6} {'compared':>9} {'wrong':>6}  result")
    for output, length, compared, wrong, result in rows:
        print(f"{output:<14} {length:>6} {compared!s:>9} {wrong!s:>6}  {result}")
    if record.get("capture"):
        failed = check_capture(out, record) or failed
        cycles += record["capture"]["count"] * (1 + record["capture"]["unload_cycles"])
    verdict = "FAIL" if failed else "PASS"
    lengths = collections.Counter(chain["length"] for chain in record["chains"])
    summary = ", ".join(f"{count} of {length} flops" for length, count in sorted(lengths.items(), reverse=True))
    print(f"SCAN SHIFT {verdict}: {record['level']}, {len(record['chains'])} chains ({summary}), {cycles} cycles")
    return 1 if failed else 0


def cell_models(args):
    """The kit's cell models for every threshold voltage that the netlists use."""
    used = set()
    for path in args.netlist:
        used.update(re.findall(r"\b\w+_ASAP7_75t_(\w+)\b", read_text(path)))
    models = write_cell_models(args.cell_models, sorted(used), pathlib.Path(args.out))
    print(f"{len(models)} cell models for {', '.join(sorted(used))} in {args.out}")
    return 0


def break_netlist(args):
    """Write a copy of a netlist with one scan fault put in."""
    text = read_text(args.netlist)
    if args.mode == "gate":
        if args.chain is None:
            raise CheckError("the gate mode needs --chain")
        name = f"u_scan_gate.g_bit[{args.chain}].u_and"
        gate = re.search(r"^\s*\w+\s+\\?" + re.escape(name) + r"\s*\((.*?)\);", text, re.S | re.M)
        if gate is None:
            raise CheckError(f"{args.netlist}: no instance {name}")
        pin = re.search(r"\.B\(([^()]*)\)", gate.group(1))
        if pin is None:
            raise CheckError(f"{args.netlist}: {name} has no B connection")
        begin, end = gate.start(1) + pin.start(1), gate.start(1) + pin.end(1)
        pathlib.Path(args.out).write_text(text[:begin] + "1'b0" + text[end:])
        print(f"B of {name} (scan_out[{args.chain}]) tied to 0, was {pin.group(1).strip()}")
        return 0
    if args.chains is None:
        raise CheckError(f"the {args.mode} mode needs --chains")
    chains = {}
    for line in pathlib.Path(args.chains).read_text().splitlines():
        if not line.startswith(" "):
            current = chains.setdefault(line.split()[0], [])
        else:
            current.append(line.strip())
    outputs = sorted(chains)
    if len(outputs) < 2 or any(len(chains[output]) < 4 for output in outputs[:2]):
        raise CheckError(f"{args.chains}: two chains of four flops or more are needed")
    first = chains[outputs[0]][len(chains[outputs[0]]) // 2]
    second = chains[outputs[1]][len(chains[outputs[1]]) // 3]

    flops = {plain(match.group(1)): match for match in
             re.finditer(r"^\s*SDFH\w+\s+(\S+)\s*\((.*?)\);", text, re.S | re.M)}

    def connection(flop, pin):
        if flop not in flops:
            raise CheckError(f"{args.netlist}: no scan flop {flop}")
        match = flops[flop]
        found = re.search(r"\." + pin + r"\(([^()]*)\)", match.group(2))
        if found is None:
            raise CheckError(f"{args.netlist}: {flop} has no {pin} connection")
        return match.start(2) + found.start(1), match.start(2) + found.end(1), found.group(1)

    edits = []
    if args.mode == "swap":
        one, two = connection(first, "SI"), connection(second, "SI")
        edits = [(one[0], one[1], two[2]), (two[0], two[1], one[2])]
        print(f"SI of {first} ({outputs[0]}) and of {second} ({outputs[1]}) swapped")
    elif args.mode == "cut":
        one = connection(first, "SI")
        edits = [(one[0], one[1], "")]
        print(f"SI of {first} ({outputs[0]}) left unconnected")
    else:
        one = connection(first, "CLK")
        edits = [(one[0], one[1], "1'b0")]
        print(f"CLK of {first} ({outputs[0]}) tied to 0")
    for begin, end, replacement in sorted(edits, reverse=True):
        text = text[:begin] + replacement + text[end:]
    pathlib.Path(args.out).write_text(text)
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    setup = commands.add_parser("prepare", help="trace the chains and write the stimulus and file list")
    setup.add_argument("--netlist", required=True)
    setup.add_argument("--top", required=True)
    setup.add_argument("--block", action="append", default=[], help="netlist of a hardened block")
    setup.add_argument("--liberty", action="append", required=True)
    setup.add_argument("--cell-models", required=True, help="folder of the kit's Verilog cell models")
    setup.add_argument("--model", action="append", default=[], help="simulation model of a macro")
    setup.add_argument("--package", action="append", default=[])
    setup.add_argument("--bench", required=True)
    setup.add_argument("--synchronizer", action="append", default=[], help="RTL of a synchronizer module")
    setup.add_argument("--rtl", action="append", default=[], help="RTL of the level")
    setup.add_argument("--seed", type=int, default=1)
    setup.add_argument("--margin", type=int, default=64, help="pattern bits beyond the longest chain")
    setup.add_argument("--captures", type=int, default=0,
                       help="capture cycles with scan_en at 0, each from its own state and with an unload "
                            "(the top's bench)")
    setup.add_argument("--out", required=True)

    result = commands.add_parser("check", help="compare the simulated scan outputs with the chains")
    result.add_argument("--out", required=True)

    cells = commands.add_parser("models", help="write the kit's cell models for the cells of some netlists")
    cells.add_argument("--netlist", action="append", required=True)
    cells.add_argument("--cell-models", required=True, help="folder of the kit's Verilog cell models")
    cells.add_argument("--out", required=True)

    damage = commands.add_parser("break", help="copy a netlist with a scan fault in it")
    damage.add_argument("--netlist", required=True)
    damage.add_argument("--chains", help="chains.txt of the good netlist")
    damage.add_argument("--mode", choices=("swap", "cut", "clock", "gate"), default="swap",
                        help="swap the SI of two chains, cut one SI, tie one CLK to 0, or tie the scan_en "
                             "input of one scan_out gate to 0")
    damage.add_argument("--chain", type=int, help="scan_out bit of the gate mode")
    damage.add_argument("--out", required=True)

    args = parser.parse_args()
    try:
        if args.command == "prepare":
            return prepare(args)
        if args.command == "check":
            return check(args)
        if args.command == "models":
            return cell_models(args)
        return break_netlist(args)
    except (CheckError, OSError, ValueError, KeyError, json.JSONDecodeError) as error:
        print(f"SCAN SHIFT ERROR: {error}")
        return 2
    except Exception as error:
        # A crash must not read as a fault found (exit 1).
        print(f"SCAN SHIFT ERROR: {type(error).__name__}: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
