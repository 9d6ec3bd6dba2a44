#!/usr/bin/env python3
# ==========================================================================
# eco_plan.py : netlist edits that carry changed cones into a layout
# ==========================================================================
"""Compare the routed netlist of a release with the synthesized netlist of
its ECO and write the edits that turn one into the other.

Registers, clock gates and macros are matched by name. Every data input of
them and every output port is an endpoint. An endpoint whose function of
the matched state and inputs differs between the two netlists, or that
exists only in the ECO, is changed, and the ECO's fan-in cone of each
changed endpoint is carried over whole. Functions are compared over biased
random patterns, so an endpoint judged unchanged is only presumed so: the
equivalence check of the final netlist against the ECO's RTL decides.

The plan is a list of lines that flow/eco_place.tcl applies:

    remove   INST                    a register that the ECO no longer has
    cell     INST MASTER             a new cell
    net      NET                     a new net
    connect  INST PIN NET            NET is an existing or a new net
    endpoint INST PIN NET            reconnect an existing cell's input
    output   PORT NET                the port's buffer takes NET
    clock    INST PIN NET|-          the clock that the ECO gives (- for the root)
    rename   INST NAME               a register that the ECO names otherwise
"""

import argparse
import gzip
import os
import hashlib
import re
import sys
from collections import defaultdict

import numpy as np

WORDS = 256
SCAN_PORTS = ("scan_out",)
RARE = 16
BIASES = [0.5, 0.5, 0.5, 0.5, 0.25, 0.75, 0.1, 0.9, 0.03, 0.97, 0.01, 0.99, 0.003, 0.997, 0.001, 0.999]


# --------------------------------------------------------------------------
# Liberty
# --------------------------------------------------------------------------
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name in cells:
                continue
            body = group_body(text, match.end() - 1)
            cells[name] = parse_cell(body)
    return cells


def group_body(text, start):
    depth = 0
    for match in BRACES.finditer(text, start):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return text[start + 1:match.start()]
    raise ValueError("unbalanced Liberty group")


BRACES = re.compile(r"[{}]")


def parse_cell(body):
    cell = {"pins": {}, "state": False, "clock_pins": set()}
    if re.search(r"\b(ff|latch|statetable)\s*\(", body) or "clock_gating_integrated_cell" in body:
        cell["state"] = True
    for match in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
        kind, name = match.groups()
        pin_body = group_body(body, match.end() - 1)
        direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
        function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
        if re.search(r"\bclock\s*:\s*true", pin_body) or "clock_gate_clock_pin" in pin_body:
            cell["clock_pins"].add(name)
        cell["pins"][name] = {
            "direction": direction.group(1) if direction else "input",
            "function": function.group(1) if function else None,
        }
    return cell


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b1\b", "ONES", expression)
    expression = re.sub(r"\b0\b", "ZEROS", expression)
    expression = re.sub(r"(?<=[\w)])\s+(?=[\w(~])", " & ", expression)
    return compile(expression, "<function>", "eval")


# --------------------------------------------------------------------------
# Verilog netlist
# --------------------------------------------------------------------------
def unescape(token):
    token = token.strip()
    return token[1:] if token.startswith("\\") else token


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    ports = {}
    for match in re.finditer(r"\b(input|output)\s+(\[(\d+):(\d+)\]\s+)?([^;]+);", text):
        direction, _, high, low, names = match.groups()
        for name in names.split(","):
            name = unescape(name)
            if high is None:
                ports[name] = direction
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{bit}]"] = direction
    insts = {}
    body = text[text.index(";") + 1:]
    pattern = re.compile(r"(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+\s|[A-Za-z_][\w$\[\]\.]*)\s*\((.*?)\)\s*;", re.S)
    for match in pattern.finditer(body):
        cell, name, pins = match.groups()
        if cell in ("input", "output", "wire", "module", "assign"):
            continue
        connections = {}
        for pin_match in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", pins):
            pin, value = pin_match.groups()
            value = value.strip()
            if not value:
                continue
            if value.startswith("{"):
                parts = [unescape(p) for p in re.split(r",\s*", value[1:-1].strip())]
                width = len(parts)
                for position, net in enumerate(parts):
                    connections[f"{pin}[{width - 1 - position}]"] = net
            else:
                connections[pin] = unescape(value)
        insts[unescape(name)] = (cell, connections)
    return ports, insts


# --------------------------------------------------------------------------
# Netlist model
# --------------------------------------------------------------------------
def base_name(name):
    return name.split("$")[0]


class Design:
    def __init__(self, ports, insts, library):
        self.ports = ports
        self.insts = insts
        self.library = library
        self.driver = {}
        self.loads = defaultdict(list)
        self.state = {}
        for port, direction in ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
        for name, (cell, connections) in list(insts.items()):
            info = library.get(cell)
            if info is None and not connections:
                del insts[name]
                continue
            if info is None:
                raise SystemExit(f"eco_plan: no Liberty cell {cell} for {name}")
            if not self.is_logic(cell):
                self.state[name] = cell
            for pin, net in connections.items():
                direction = pin_direction(info, pin)
                if direction == "output":
                    self.driver[net] = ("inst", name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.by_base = {}
        for name in self.state:
            key = base_name(name)
            if key in self.by_base:
                raise SystemExit(f"eco_plan: two state cells share the name {key}")
            self.by_base[key] = name

    def is_logic(self, cell):
        info = self.library[cell]
        outputs = [p for p in info["pins"].values() if p["direction"] == "output"]
        return bool(outputs) and all(p["function"] for p in outputs) and not info["state"]

    def endpoints(self):
        result = {}
        for name, cell in self.state.items():
            info = self.library[cell]
            for pin, net in self.insts[name][1].items():
                if pin_direction(info, pin) != "input" or pin_base(pin) in info["clock_pins"]:
                    continue
                if pin in ("SE", "SI"):
                    continue
                result[("state", base_name(name), pin)] = net
        for port, direction in self.ports.items():
            if direction == "output" and not port.startswith(SCAN_PORTS):
                result[("port", port)] = port
        return result


def pin_base(pin):
    return pin.split("[")[0]


def pin_direction(info, pin):
    entry = info["pins"].get(pin) or info["pins"].get(pin_base(pin))
    if entry is None:
        raise SystemExit(f"eco_plan: pin {pin} is not in the Liberty cell")
    return entry["direction"]


# --------------------------------------------------------------------------
# Signatures
# --------------------------------------------------------------------------
def leaf_pattern(key):
    seed = int.from_bytes(hashlib.sha256(repr(key).encode()).digest()[:8], "little")
    generator = np.random.default_rng(seed)
    # Each leaf draws its own bias for each word, so that some patterns hold
    # a few leaves free and the rest almost constant.
    biases = generator.choice(BIASES, size=WORDS)
    bits = generator.random((WORDS, 64)) < biases[:, None]
    return np.packbits(bits, axis=1, bitorder="little").view(np.uint64).reshape(WORDS)


class Simulator:
    def __init__(self, design, functions):
        self.design = design
        self.functions = functions
        self.values = {}
        self.ones = np.full(WORDS, np.uint64(0xFFFFFFFFFFFFFFFF))
        self.zeros = np.zeros(WORDS, dtype=np.uint64)

    def leaf_key(self, source):
        if source[0] == "port":
            return ("port", source[1])
        _, name, pin = source
        return ("state", base_name(name), pin)

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            source = self.design.driver.get(current)
            if source is None:
                self.values[current] = leaf_pattern(("floating", current))
                stack.pop()
                continue
            if source[0] == "port" or source[1] in self.design.state:
                self.values[current] = leaf_pattern(self.leaf_key(source))
                stack.pop()
                continue
            _, name, pin = source
            cell, connections = self.design.insts[name]
            inputs = [n for p, n in connections.items()
                      if pin_direction(self.design.library[cell], p) != "output"]
            pending = [n for n in inputs if n not in self.values]
            if pending:
                stack.extend(pending)
                continue
            scope = {"ONES": self.ones, "ZEROS": self.zeros}
            for p, n in connections.items():
                if pin_direction(self.design.library[cell], p) != "output":
                    scope[p] = self.values[n]
            for p, n in connections.items():
                if pin_direction(self.design.library[cell], p) == "output":
                    self.values[n] = eval(self.functions[(cell, p)], {}, scope)
            stack.pop()
        return self.values[net]


def compile_library(library, designs):
    functions = {}
    for design in designs:
        for cell, _ in design.insts.values():
            info = library[cell]
            for pin, entry in info["pins"].items():
                if entry["direction"] == "output" and entry["function"] and (cell, pin) not in functions:
                    functions[(cell, pin)] = compile_function(entry["function"])
    return functions


def informative(value):
    ones = int(sum(bin(int(word)).count("1") for word in value))
    return min(ones, WORDS * 64 - ones) >= RARE


# --------------------------------------------------------------------------
# Plan
# --------------------------------------------------------------------------
def eco_name(name, taken):
    head, _, leaf = name.rpartition(".")
    candidate = f"{head}.eco{leaf}" if head else f"eco{leaf}"
    while candidate in taken:
        candidate += "_"
    taken.add(candidate)
    return candidate


def scan_master(cell):
    match = re.match(r"DFFHQNx(\d)_ASAP7_75t_(\w+)$", cell)
    if match:
        return f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}"
    return cell


# --------------------------------------------------------------------------
# Edited netlist
# --------------------------------------------------------------------------
def apply_plan(routed, lines, library):
    """The routed netlist with the plan's edits, clocks on the root and the
    scan pins of new cells on scan_en, for a functional comparison."""
    insts = {name: (cell, dict(connections)) for name, (cell, connections) in routed.insts.items()}
    for line in lines:
        words = line.split()
        kind = words[0]
        if kind == "remove":
            del insts[words[1]]
        elif kind == "cell":
            info = library[words[2]]
            connections = {}
            for pin in ("SE", "SI"):
                if pin in info["pins"]:
                    connections[pin] = "scan_en"
            insts[words[1]] = (words[2], connections)
        elif kind in ("connect", "endpoint"):
            insts[words[1]][1][words[2]] = words[3]
        elif kind == "clock":
            insts[words[1]][1][words[2]] = "clk" if words[3] == "-" else words[3]
        elif kind == "output":
            for name, (cell, connections) in insts.items():
                if connections.get("Y") == words[1] and cell.startswith("BUF"):
                    connections["A"] = words[2]
                    break
            else:
                raise SystemExit(f"eco_plan: no buffer drives port {words[1]}")
        elif kind == "rename":
            insts[words[2]] = insts.pop(words[1])
    return insts


def verilog_net(net, ports):
    match = re.match(r"^([A-Za-z_]\w*)\[(\d+)\]$", net)
    if net in ports and match:
        return net
    if re.match(r"^[A-Za-z_]\w*$", net):
        return net
    return f"\\{net} "


def write_netlist(path, routed, insts):
    buses = defaultdict(list)
    for port, direction in routed.ports.items():
        match = re.match(r"^(\w+)\[(\d+)\]$", port)
        if match:
            buses[(match.group(1), direction)].append(int(match.group(2)))
        else:
            buses[(port, direction)] = []
    nets = set()
    for _, connections in insts.values():
        nets.update(connections.values())
    with open(path, "w") as handle:
        handle.write(f"module ebro_lane ({', '.join(sorted({name for name, _ in buses}))});\n")
        for (name, direction), bits in sorted(buses.items()):
            width = f"[{max(bits)}:{min(bits)}] " if bits else ""
            handle.write(f"  {direction} {width}{name};\n")
        for net in sorted(nets - set(routed.ports)):
            handle.write(f"  wire {verilog_net(net, routed.ports)};\n")
        for name, (cell, connections) in sorted(insts.items()):
            grouped = defaultdict(dict)
            single = {}
            for pin, net in connections.items():
                match = re.match(r"^(\w+)\[(\d+)\]$", pin)
                if match:
                    grouped[match.group(1)][int(match.group(2))] = net
                else:
                    single[pin] = net
            parts = [f".{pin}({verilog_net(net, routed.ports)})" for pin, net in sorted(single.items())]
            for pin, bits in sorted(grouped.items()):
                items = ", ".join(verilog_net(bits[b], routed.ports) for b in sorted(bits, reverse=True))
                parts.append(f".{pin}({{{items}}})")
            handle.write(f"  {cell} {verilog_net(name, {})} ({', '.join(parts)});\n")
        handle.write("endmodule\n")


# --------------------------------------------------------------------------
# Combinational check of the candidates
# --------------------------------------------------------------------------
def leaf_of(design, net):
    source = design.driver.get(net)
    if source is None:
        return ("floating", net)
    if source[0] == "port":
        return ("port", source[1])
    if source[1] in design.state:
        return ("state", base_name(source[1]), source[2])
    return None


def write_cones(path, design, outputs, leaf_names):
    """A module of the design's logic alone, with every register, macro and
    port output as an input, and the given nets as outputs."""
    cells = set()
    stack = [net for _, net in outputs]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if leaf_of(design, net) is not None:
            continue
        name = design.driver[net][1]
        if name in cells:
            continue
        cells.add(name)
        cell, connections = design.insts[name]
        for pin, other in connections.items():
            if pin_direction(design.library[cell], pin) != "output":
                stack.append(other)

    def net_name(net):
        leaf = leaf_of(design, net)
        if leaf is not None:
            return leaf_names[leaf]
        return f"\\{net} "

    inputs = sorted(set(leaf_names.values()))
    with open(path, "w") as handle:
        ports = inputs + [name for name, _ in outputs]
        handle.write(f"module cones ({', '.join(ports)});\n")
        for name in inputs:
            handle.write(f"  input {name};\n")
        for name, _ in outputs:
            handle.write(f"  output {name};\n")
        wires = {n for name in cells for n in design.insts[name][1].values() if leaf_of(design, n) is None}
        for net in sorted(wires):
            handle.write(f"  wire {net_name(net)};\n")
        for name in sorted(cells):
            cell, connections = design.insts[name]
            parts = ", ".join(f".{pin}({net_name(net)})" for pin, net in sorted(connections.items()))
            handle.write(f"  {cell} \\{name}  ({parts});\n")
        for name, net in outputs:
            handle.write(f"  assign {name} = {net_name(net)};\n")
        handle.write("endmodule\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--reuse", action="store_true",
                        help="take nets of the layout whose patterns match instead of cone cells")
    parser.add_argument("--cones", help="folder of the combinational check: its modules (in/) and outputs")
    parser.add_argument("--differs", help="outputs of the cones that the check found to differ or left open")
    parser.add_argument("--netlist", help="the edited netlist, for the equivalence check")
    parser.add_argument("--carry", action="append", default=[],
                        help="a register whose cone is carried whole (repeatable)")
    args = parser.parse_args()

    library = read_liberty(args.lib)
    routed = Design(*read_netlist(args.routed), library)
    eco = Design(*read_netlist(args.eco), library)
    functions = compile_library(library, [routed, eco])

    routed_sim = Simulator(routed, functions)
    eco_sim = Simulator(eco, functions)
    routed_ends = routed.endpoints()
    eco_ends = eco.endpoints()

    # An endpoint whose patterns hardly ever show the rarer value says little,
    # so it counts as changed and its cone is carried over.
    changed = []
    for key, net in sorted(eco_ends.items()):
        if key not in routed_ends:
            changed.append(key)
            continue
        value = eco_sim.value(net)
        if not informative(value) or not np.array_equal(routed_sim.value(routed_ends[key]), value):
            changed.append(key)

    # Nets of the routed netlist by function, for reuse inside the cones
    existing = {}
    for net, source in routed.driver.items():
        if net.startswith("clknet") or source[0] == "port":
            continue
        if source[0] == "inst" and source[1] in routed.state:
            continue
        value = routed_sim.value(net)
        if informative(value):
            existing.setdefault(value.tobytes(), net)
    candidates = {}
    if args.reuse:
        for net, source in eco.driver.items():
            if source[0] == "inst" and source[1] not in eco.state:
                match = existing.get(eco_sim.value(net).tobytes())
                if match is not None:
                    candidates[net] = match

    # The patterns only propose: the endpoints that they find alike and the
    # nets that they would reuse are written as two modules of logic for a
    # combinational equivalence check (--cones), whose differing and
    # undecided points (--differs) then count as changed and not reusable.
    alike = [key for key in sorted(eco_ends) if key not in changed]
    if args.cones and not args.differs:
        leaves = set()
        for design, nets in ((eco, [eco_ends[k] for k in alike] + list(candidates)),
                             (routed, [routed_ends[k] for k in alike] + list(candidates.values()))):
            for net in nets:
                leaf = leaf_of(design, net)
                if leaf is not None:
                    leaves.add(leaf)
            for name, (cell, connections) in design.insts.items():
                for pin, net in connections.items():
                    leaf = leaf_of(design, net)
                    if leaf is not None and pin_direction(library[cell], pin) != "output":
                        leaves.add(leaf)
        leaf_names = {leaf: f"leaf_{index}" for index, leaf in enumerate(sorted(leaves, key=repr))}
        pairs = [(f"end_{index}", eco_ends[key], routed_ends[key], repr(key)) for index, key in enumerate(alike)]
        pairs += [(f"net_{index}", net, match, net) for index, (net, match) in enumerate(sorted(candidates.items()))]
        write_cones(os.path.join(args.cones, "in", "eco.v"), eco, [(o, n) for o, n, _, _ in pairs], leaf_names)
        write_cones(os.path.join(args.cones, "in", "routed.v"), routed, [(o, m) for o, _, m, _ in pairs], leaf_names)
        with open(os.path.join(args.cones, "pairs.tsv"), "w") as handle:
            for output, _, _, what in pairs:
                handle.write(f"{output}\t{what}\n")
        print(f"eco_plan: {len(alike)} endpoints and {len(candidates)} nets written for the check")
        return

    if args.differs:
        with open(os.path.join(args.cones, "pairs.tsv")) as handle:
            pairs = dict(line.rstrip("\n").split("\t") for line in handle)
        with open(args.differs) as handle:
            failed = {line.split()[-1] for line in handle if line.strip()}
        for output in failed:
            if output not in pairs:
                raise SystemExit(f"eco_plan: the check names {output}, which is no output of the cones")
        refused = {pairs[o] for o in failed}
        changed = sorted(set(changed) | {key for key in alike if repr(key) in refused})
        candidates = {net: match for net, match in candidates.items() if net not in refused}
        proved = len(alike) + len(candidates)
    elif args.reuse:
        raise SystemExit("eco_plan: --reuse needs the check's --differs")

    # cone of every changed endpoint in the ECO netlist
    # Registers named by --carry take their whole cone from the ECO, with no
    # net of the layout reused in it.
    carried = [key for key in eco_ends if key[0] == "state" and key[1] in set(args.carry)]
    changed = sorted(set(changed) | set(carried))
    cone = set()
    reused = {}
    seen = set()
    for keys, reuse in ((carried, False), (changed, True)):
        stack = [eco_ends[key] for key in keys]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            source = eco.driver.get(net)
            if source is None or source[0] == "port" or source[1] in eco.state:
                continue
            match = candidates.get(net) if reuse else None
            if match is not None:
                reused[net] = match
                continue
            name = source[1]
            if name in cone:
                continue
            cone.add(name)
            cell, connections = eco.insts[name]
            for pin, other in connections.items():
                if pin_direction(library[cell], pin) != "output":
                    stack.append(other)

    removed = sorted(n for n in routed.state if base_name(n) not in eco.by_base)
    added_state = sorted(n for n in eco.state if base_name(n) not in routed.by_base)

    taken = set(routed.insts) | set(routed.driver) | set(routed.loads)
    lines = []
    new_names = {}
    for name in sorted(cone) + added_state:
        new_names[name] = eco_name(name, taken) if name in cone else name
    for name in removed:
        lines.append(f"remove {name}")

    net_map = dict(reused)

    def routed_net(net):
        if net in net_map:
            return net_map[net]
        source = eco.driver.get(net)
        if source is None:
            raise SystemExit(f"eco_plan: net {net} of the ECO has no driver")
        if source[0] == "port":
            mapped = source[1]
            net_map[net] = mapped
            return mapped
        name, pin = source[1], source[2]
        if name in eco.state and base_name(name) in routed.by_base:
            routed_inst = routed.by_base[base_name(name)]
            mapped = routed.insts[routed_inst][1].get(pin)
            if mapped is None:
                mapped = eco_name(f"{net}", taken)
                lines.append(f"net {mapped}")
                lines.append(f"connect {routed_inst} {pin} {mapped}")
            net_map[net] = mapped
            return mapped
        mapped = eco_name(net, taken)
        lines.append(f"net {mapped}")
        net_map[net] = mapped
        return mapped

    for name in added_state:
        cell = eco.insts[name][0]
        lines.append(f"cell {name} {scan_master(cell)}")
    for name in sorted(cone):
        cell = eco.insts[name][0]
        lines.append(f"cell {new_names[name]} {cell}")

    for name in sorted(cone) + added_state:
        cell, connections = eco.insts[name]
        info = library[cell]
        for pin, net in connections.items():
            if name in added_state and pin_base(pin) in info["clock_pins"]:
                source = eco.driver.get(net)
                if source is None or source[0] == "port":
                    lines.append(f"clock {name} {pin} -")
                else:
                    lines.append(f"clock {name} {pin} {routed_net(net)}")
                continue
            if name in added_state and pin == "SE":
                continue
            # An output whose net the cone reuses from the layout is left
            # on a net of its own: a full adder may serve one output alone.
            if net in reused and pin_direction(info, pin) == "output":
                spare = eco_name(f"{net}_spare", taken)
                lines.append(f"net {spare}")
                lines.append(f"connect {new_names[name]} {pin} {spare}")
                continue
            lines.append(f"connect {new_names[name]} {pin} {routed_net(net)}")

    for key in changed:
        net = routed_net(eco_ends[key])
        if key[0] == "port":
            lines.append(f"output {key[1]} {net}")
            continue
        _, base, pin = key
        if base in routed.by_base:
            lines.append(f"endpoint {routed.by_base[base]} {pin} {net}")

    # A register whose reset value changed has another cell name in the ECO
    # (for example a credit bit now reset to 1), and takes that name.
    renamed = 0
    for name in eco.state:
        routed_name = routed.by_base.get(base_name(name))
        if routed_name is not None and routed_name != name:
            lines.append(f"rename {routed_name} {name}")
            renamed += 1

    with open(args.plan, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    if args.netlist:
        write_netlist(args.netlist, routed, apply_plan(routed, lines, library))

    by_module = defaultdict(int)
    for key in changed:
        name = key[1] if key[0] == "state" else "(ports)"
        by_module[name.split(".")[0] if "." in name else "(top)"] += 1
    with open(args.summary, "w") as handle:
        handle.write(f"endpoints_routed {len(routed_ends)}\n")
        handle.write(f"endpoints_eco {len(eco_ends)}\n")
        handle.write(f"endpoints_changed {len(changed)}\n")
        handle.write(f"state_removed {len(removed)}\n")
        handle.write(f"state_added {len(added_state)}\n")
        handle.write(f"cone_cells {len(cone)}\n")
        handle.write(f"nets_reused {len(reused)}\n")
        handle.write(f"state_renamed {renamed}\n")
        handle.write(f"points_refused {len(refused) if args.differs else 0}\n")
        for module, count in sorted(by_module.items()):
            handle.write(f"changed_in {module} {count}\n")
    print(open(args.summary).read(), end="")


if __name__ == "__main__":
    main()
