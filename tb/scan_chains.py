#!/usr/bin/env python3
# ============================================================================
# scan_chains.py : scan chain lengths and polarity from a netlist
# ============================================================================

import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}:;,.=]")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^INV\w*_ASAP7_75t_\w+$")
SCAN_FLOP = re.compile(r"^SDFH\w*_ASAP7_75t_\w+$")
SYNC_FIRST = re.compile(r"\.stage1(\[\d+\])?(\$|$)")
MAX_STEPS = 1_000_000


class NetlistError(Exception):
    pass


# ----------------------------------------------------------------------------
# Parsing
# ----------------------------------------------------------------------------

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.range = {}
        self.instances = {}
        self.alias = {}

    def bits(self, name):
        if name not in self.range:
            return [name]
        msb, lsb = self.range[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def tokens_of(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    for token in TOKEN.findall(text):
        yield token[1:] if token.startswith("\\") else token


def statements(tokens):
    statement = []
    for token in tokens:
        if token in ("endmodule",):
            if statement:
                raise NetlistError(f"unterminated statement: {' '.join(statement[:8])}")
            yield [token]
        elif token == ";":
            yield statement
            statement = []
        else:
            statement.append(token)
    if statement:
        raise NetlistError(f"unterminated statement at end: {' '.join(statement[:8])}")


def parse_expression(items, module):
    """Bits of an expression, most significant first."""
    bits = []
    position = 0
    while position < len(items):
        item = items[position]
        if item in ("{", "}", ","):
            position += 1
            continue
        if re.match(r"\d+'", item):
            width, value = item.split("'")
            bits.extend([f"const:{value}"] * int(width))
            position += 1
            continue
        if position + 1 < len(items) and items[position + 1] == "[":
            close = items.index("]", position)
            index = items[position + 2:close]
            if len(index) == 1:
                bits.append(f"{item}[{index[0]}]")
            elif len(index) == 3 and index[1] == ":":
                msb, lsb = int(index[0]), int(index[2])
                step = -1 if msb >= lsb else 1
                bits.extend(f"{item}[{bit}]" for bit in range(msb, lsb + step, step))
            else:
                raise NetlistError(f"{module.name}: cannot read select {' '.join(items[position:close + 1])}")
            position = close + 1
            continue
        bits.extend(module.bits(item))
        position += 1
    return bits


def parse_connections(items, module, instance):
    connections = []
    position = 0
    while position < len(items):
        if items[position] == ",":
            position += 1
            continue
        if items[position] != "." or items[position + 2] != "(":
            raise NetlistError(f"{module.name}: instance {instance}: only named connections are read")
        pin = items[position + 1]
        depth = 0
        end = position + 2
        while True:
            if items[end] == "(":
                depth += 1
            elif items[end] == ")":
                depth -= 1
                if depth == 0:
                    break
            end += 1
        connections.append((pin, parse_expression(items[position + 3:end], module)))
        position = end + 1
    return connections


def parse(paths):
    modules = {}
    module = None
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for statement in statements(tokens_of(text)):
            head = statement[0] if statement else ""
            if head == "module":
                module = Module(statement[1])
                modules[module.name] = module
                module.ports = [item for item in statement[2:] if item not in ("(", ")", ",")]
            elif head == "endmodule":
                module = None
            elif module is None:
                if head and not head.startswith("`"):
                    raise NetlistError(f"{path}: statement outside a module: {' '.join(statement[:8])}")
            elif head in ("input", "output", "inout", "wire"):
                rest = statement[1:]
                bounds = None
                if rest and rest[0] == "[":
                    bounds = (int(rest[1]), int(rest[3]))
                    rest = rest[5:]
                for name in [item for item in rest if item != ","]:
                    if bounds:
                        module.range[name] = bounds
                    if head != "wire":
                        module.direction[name] = head
            elif head == "assign":
                equal = statement.index("=")
                left = parse_expression(statement[1:equal], module)
                right = parse_expression(statement[equal + 1:], module)
                if len(left) != len(right):
                    raise NetlistError(f"{module.name}: assign of unequal widths")
                for target, source in zip(left, right):
                    module.alias[target] = source
            elif len(statement) >= 4 and statement[2] == "(" and statement[-1] == ")":
                cell, name = statement[0], statement[1]
                module.instances[name] = (cell, parse_connections(statement[3:-1], module, name))
            else:
                raise NetlistError(f"{module.name}: unread statement: {' '.join(statement[:8])}")
    return modules


# ----------------------------------------------------------------------------
# Tracing
# ----------------------------------------------------------------------------

class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.tables = {}

    def table(self, name):
        if name not in self.tables:
            self.tables[name] = self.trace(self.modules[name])
        return self.tables[name]

    def trace(self, module):
        def root(net):
            seen = 0
            while net in module.alias:
                net = module.alias[net]
                seen += 1
                if seen > 64:
                    raise NetlistError(f"{module.name}: assign loop at {net}")
            return net

        loads = {}
        pins = {}
        for name, (cell, connections) in module.instances.items():
            sub = self.modules.get(cell)
            for pin, bits in connections:
                if sub:
                    pin_bits = sub.bits(pin)
                elif len(bits) > 1:
                    pin_bits = [f"{pin}[{bit}]" for bit in range(len(bits) - 1, -1, -1)]
                else:
                    pin_bits = [pin]
                if len(pin_bits) != len(bits):
                    raise NetlistError(f"{module.name}: {name}.{pin} has {len(bits)} bits, {len(pin_bits)} expected")
                for pin_bit, net in zip(pin_bits, bits):
                    net = root(net)
                    pins[(name, pin_bit)] = net
                    pin_base = pin_bit.split("[")[0]
                    is_output = (sub.direction.get(pin_base) == "output") if sub else pin in OUTPUT_PINS
                    if not is_output:
                        loads.setdefault(net, []).append((name, pin_bit))

        port_of = {}
        for port in module.ports:
            if module.direction.get(port) == "output":
                for bit in module.bits(port):
                    port_of.setdefault(root(bit), []).append(bit)

        def next_stages(start):
            found = []
            queue = [(start, 0)]
            seen = {start}
            while queue:
                net, inverted = queue.pop()
                for bit in port_of.get(net, []):
                    if bit.startswith("scan_out["):
                        found.append(("port", bit, inverted))
                for name, pin in loads.get(net, []):
                    cell = module.instances[name][0]
                    if SCAN_FLOP.match(cell) and pin == "SI":
                        found.append(("flop", name, inverted))
                    elif cell in self.modules and pin.startswith("scan_in["):
                        found.append(("block", (name, pin), inverted))
                    elif pin == "A" and (BUFFER.match(cell) or INVERTER.match(cell)):
                        out = pins.get((name, "Y"))
                        if out is not None and out not in seen:
                            seen.add(out)
                            queue.append((out, inverted ^ (1 if INVERTER.match(cell) else 0)))
            return found

        flops = {name for name, (cell, _) in module.instances.items() if SCAN_FLOP.match(cell)}
        used = set()
        chains = []
        width = len(module.bits("scan_in")) if "scan_in" in module.range else 0
        for index in range(width):
            start = f"scan_in[{index}]"
            net = root(start)
            length = 0
            inverted = 0
            last = None
            through = []
            members = []
            for _ in range(MAX_STEPS):
                found = next_stages(net)
                if len(found) != 1:
                    where = last or start
                    names = ", ".join(str(item[1]) for item in found) or "nothing"
                    raise NetlistError(f"{module.name}: chain {index} after {where} reaches {names}")
                kind, item, path_inverted = found[0]
                inverted ^= path_inverted
                if kind == "port":
                    if item != f"scan_out[{index}]":
                        raise NetlistError(f"{module.name}: chain {index} ends at {item}")
                    break
                if kind == "flop":
                    if item in used:
                        raise NetlistError(f"{module.name}: chain {index} meets {item} a second time")
                    used.add(item)
                    members.append(item)
                    length += 1
                    inverted ^= 1
                    last = item
                    net = pins[(item, "QN")]
                else:
                    name, pin = item
                    sub_index = int(pin[len("scan_in["):-1])
                    sub = self.table(module.instances[name][0])[sub_index]
                    length += sub["length"]
                    inverted ^= sub["inverted"]
                    last = f"{name}/{sub['last']}"
                    members.extend(f"{name}/{flop}" for flop in sub["flops"])
                    used.update(members[-sub["length"]:])
                    through.append(f"{name}:{sub_index}")
                    net = pins[(name, f"scan_out[{sub_index}]")]
            else:
                raise NetlistError(f"{module.name}: chain {index} does not end")
            chains.append({"length": length, "inverted": inverted, "last": last,
                           "through": through, "flops": members})

        missing = sorted(flops - used)
        if missing:
            raise NetlistError(f"{module.name}: {len(missing)} scan flops on no chain, first {missing[0]}")
        return chains


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True, help="number of chains the level must have")
    parser.add_argument("--include", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("netlists", nargs="+")
    options = parser.parse_args()

    try:
        modules = parse(options.netlists)
        if options.top not in modules:
            raise NetlistError(f"no module {options.top} in {' '.join(options.netlists)}")
        chains = Tracer(modules).table(options.top)
        if len(chains) != options.chains:
            raise NetlistError(f"{options.top}: {len(chains)} chains, {options.chains} expected")
    except (NetlistError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"scan_chains: FAIL {error}", file=sys.stderr)
        return 1

    lengths = ", ".join(str(chain["length"]) for chain in chains)
    inverted = ", ".join(f"1'b{chain['inverted']}" for chain in chains)
    with open(options.include, "w") as handle:
        handle.write(f"// Written by tb/scan_chains.py from {' '.join(options.netlists)}\n")
        handle.write(f"localparam int CHAINS = {len(chains)};\n")
        handle.write(f"localparam int LENGTH [CHAINS] = '{{{lengths}}};\n")
        handle.write(f"localparam bit INVERTED [CHAINS] = '{{{inverted}}};\n")

    with open(options.table, "w") as handle:
        handle.write(f"{'chain':>5}  {'length':>6}  {'inverted':>8}  {'sync end':>8}  through / last flop\n")
        for index, chain in enumerate(chains):
            sync_end = "yes" if SYNC_FIRST.search(chain["last"] or "") else "no"
            through = " ".join(chain["through"]) or "-"
            handle.write(f"{index:>5}  {chain['length']:>6}  {chain['inverted']:>8}  {sync_end:>8}  "
                         f"{through} / {chain['last']}\n")
    total = sum(chain["length"] for chain in chains)
    print(f"scan_chains: {options.top} {len(chains)} chains, {total} flops, lengths {min(c['length'] for c in chains)}"
          f" to {max(c['length'] for c in chains)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
