#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=#]|\S")
PASS_CELLS = re.compile(r"^(BUF|HB)")
INVERTERS = re.compile(r"^(INV|CKINVDC)")
LATCHES = re.compile(r"^(DHL|DLL)")
FLOPS = re.compile(r"^(DFF|SDF)")
SCAN_FLOPS = re.compile(r"^SDF")
CLOCK_GATES = re.compile(r"^ICG")


# threshold flavours of one cell share their pins
def family(cell):
    return re.sub(r"_75t_(R|L|SL)$", "_75t", cell)


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Module:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.widths = {}
        self.instances = {}
        self.drivers = {}
        self.loads = defaultdict(list)


def tokens_of(path):
    with open(path) as source:
        text = re.sub(r"//[^\n]*|^\s*`[^\n]*", "", source.read(), flags=re.M)
    return TOKEN.findall(text)


def cell_directions(paths):
    directions = {}
    for path in paths:
        module = None
        for token_list in statements(tokens_of(path)):
            if token_list[0] in ("module", "primitive"):
                module = family(token_list[1])
                directions[module] = {}
            elif token_list[0] in ("input", "output", "inout") and module:
                for word in token_list[1:]:
                    if re.match(r"^[A-Za-z_]\w*$", word):
                        directions[module][word] = token_list[0]
    return directions


def statements(tokens):
    current = []
    for token in tokens:
        if token in ("endmodule", "endprimitive"):
            current = []
            continue
        if token == ";":
            if current:
                yield current
            current = []
        else:
            current.append(token)


def vector(tokens, position):
    if position < len(tokens) and tokens[position] == "[":
        msb = int(tokens[position + 1])
        lsb = int(tokens[position + 3])
        return (msb, lsb), position + 5
    return None, position


def expression(module, tokens):
    bits = []
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token in ("{", "}", ","):
            position += 1
            continue
        if re.match(r"^\d+'", token):
            base = token[token.index("'") + 1].lower()
            digits = token[token.index("'") + 2:].replace("_", "")
            width = int(token[:token.index("'")])
            if base == "b":
                value = digits.rjust(width, "0")
            else:
                value = bin(int(digits, 16 if base == "h" else 10))[2:].rjust(width, "0")
            bits.extend("const" + bit.lower() for bit in value[-width:])
            position += 1
            continue
        name = token
        position += 1
        if position < len(tokens) and tokens[position] == "[":
            if tokens[position + 2] == ":":
                msb, lsb = int(tokens[position + 1]), int(tokens[position + 3])
                step = -1 if msb >= lsb else 1
                bits.extend(f"{name}[{index}]" for index in range(msb, lsb + step, step))
                position += 5
            else:
                bits.append(f"{name}[{tokens[position + 1]}]")
                position += 3
        elif name in module.widths and module.widths[name] is not None:
            msb, lsb = module.widths[name]
            step = -1 if msb >= lsb else 1
            bits.extend(f"{name}[{index}]" for index in range(msb, lsb + step, step))
        else:
            bits.append(name)
    return bits


def read_netlist(path, directions):
    modules = {}
    module = None
    for words in statements(tokens_of(path)):
        head = words[0]
        if head == "module":
            module = Module(words[1])
            modules[module.name] = module
        elif head in ("input", "output", "inout", "wire"):
            width, position = vector(words, 1)
            for name in words[position:]:
                if name == ",":
                    continue
                module.widths[name] = width
                if head != "wire":
                    module.directions[name] = head
        elif head == "assign":
            split = words.index("=")
            targets = expression(module, words[1:split])
            sources = expression(module, words[split + 1:])
            for target, source in zip(targets, sources):
                module.drivers[target] = ("assign", source)
        else:
            cell = head
            position = 1
            if words[position] == "#":
                depth = 0
                while True:
                    position += 1
                    depth += words[position] == "("
                    depth -= words[position] == ")"
                    if depth == 0:
                        break
                position += 1
            name = plain(words[position])
            pins = {}
            position += 2
            while position < len(words):
                if words[position] != ".":
                    position += 1
                    continue
                pin = words[position + 1]
                depth = 0
                end = position + 2
                while True:
                    depth += words[end] == "("
                    depth -= words[end] == ")"
                    if depth == 0:
                        break
                    end += 1
                pins[pin] = expression(module, words[position + 3:end])
                position = end + 1
            module.instances[name] = (cell, pins)
    for module in modules.values():
        for port, direction in module.directions.items():
            if direction == "input":
                for bit in expression(module, [port]):
                    module.drivers[bit] = ("port", bit)
    return modules


def pin_direction(cell, pin, directions, blocks):
    if cell in blocks:
        return blocks[cell].directions.get(pin)
    return directions.get(family(cell), {}).get(pin)


def connect(module, directions, blocks):
    for name, (cell, pins) in module.instances.items():
        for pin, bits in pins.items():
            direction = pin_direction(cell, pin, directions, blocks)
            if direction is None:
                sys.exit(f"scan_shift: no direction for {cell}.{pin}")
            vector_pin = len(bits) > 1 or (cell in blocks and blocks[cell].widths.get(pin) is not None)
            for index, bit in enumerate(bits):
                pin_bit = f"{pin}[{len(bits) - 1 - index}]" if vector_pin else pin
                if direction == "output":
                    module.drivers[bit] = (name, pin_bit)
                else:
                    module.loads[bit].append((name, pin_bit))


def pin_net(module, instance, pin_bit):
    cell, pins = module.instances[instance]
    match = re.match(r"^(.*)\[(\d+)\]$", pin_bit)
    if match and match.group(1) in pins:
        bits = pins[match.group(1)]
        return bits[len(bits) - 1 - int(match.group(2))]
    bits = pins.get(pin_bit)
    return bits[0] if bits else None


def source_of(module, net):
    inverted = False
    for _ in range(200):
        if net is None:
            return None, inverted
        driver = module.drivers.get(net)
        if driver is None:
            return None, inverted
        instance, pin = driver
        if instance == "port":
            return pin, inverted
        if instance == "assign":
            net = pin
            continue
        cell = module.instances[instance][0]
        if PASS_CELLS.match(cell):
            net = pin_net(module, instance, "A")
        elif INVERTERS.match(cell):
            inverted = not inverted
            net = pin_net(module, instance, "A")
        elif CLOCK_GATES.match(cell):
            net = pin_net(module, instance, "CLK")
        else:
            return f"{instance}/{pin}", inverted
    return None, inverted


class Chain:
    def __init__(self, index):
        self.index = index
        self.length = 0
        self.inversions = 0
        self.flops = []
        self.clocks = set()
        self.own = 0
        self.fault = None
        self.head = []


def walk(module, index, block_chains, scan_enable):
    chain = Chain(index)
    net = f"scan_out[{index}]"
    start = f"scan_in[{index}]"
    for _ in range(1000000):
        driver = module.drivers.get(net)
        if driver is None:
            chain.fault = f"net {net} has no driver"
            break
        instance, pin = driver
        if instance == "port":
            if pin != start:
                chain.fault = f"reaches input {pin}, not {start}"
            break
        if instance == "assign":
            if pin.startswith("const"):
                chain.fault = f"tied to {pin[5:]} at {net}"
                break
            net = pin
            continue
        cell = module.instances[instance][0]
        if cell in block_chains:
            match = re.match(r"^scan_out\[(\d+)\]$", pin)
            if not match:
                chain.fault = f"reaches {instance}/{pin} of block {cell}"
                break
            inner = block_chains[cell][int(match.group(1))]
            if inner.fault:
                chain.fault = f"block {instance} chain {inner.index}: {inner.fault}"
                break
            chain.length += inner.length
            chain.inversions += inner.inversions
            clock = pin_net(module, instance, "clk")
            chain.clocks.add(source_of(module, clock))
            net = pin_net(module, instance, f"scan_in[{inner.index}]")
            if net is None:
                chain.fault = f"{instance}/scan_in[{inner.index}] is not connected"
                break
            continue
        if SCAN_FLOPS.match(cell) and pin == "QN":
            chain.length += 1
            chain.own += 1
            chain.inversions += 1
            chain.flops.append(instance)
            chain.clocks.add(source_of(module, pin_net(module, instance, "CLK")))
            enable = source_of(module, pin_net(module, instance, "SE"))
            if enable != (scan_enable, False):
                chain.fault = f"{instance}/SE comes from {enable[0]}, not {scan_enable}"
                break
            net = pin_net(module, instance, "SI")
            if net is None:
                chain.fault = f"{instance}/SI is not connected"
                break
        elif PASS_CELLS.match(cell) or LATCHES.match(cell):
            net = pin_net(module, instance, "D" if LATCHES.match(cell) else "A")
        elif INVERTERS.match(cell):
            chain.inversions += 1
            net = pin_net(module, instance, "A")
        else:
            chain.fault = f"reaches {instance}/{pin} ({cell})"
            break
        if net is None:
            chain.fault = f"{instance} has an open input on the chain"
            break
        if net.startswith("const"):
            chain.fault = f"tied to {net[5:]} at {instance}"
            break
    else:
        chain.fault = f"no end after {chain.length} flops"
    return chain


# flops from scan_in up to the break of a broken chain, which are then not reported as off every chain.
# Each step looks through buffers and inverters for the nearest scan input.
def walk_forward(module, index):
    flops = []
    net = f"scan_in[{index}]"
    visited = set()
    while net is not None and net not in visited:
        visited.add(net)
        following = None
        layer = [net]
        for _ in range(32):
            deeper = []
            for current in layer:
                for instance, pin in module.loads.get(current, []):
                    cell = module.instances[instance][0]
                    if SCAN_FLOPS.match(cell) and pin == "SI" and following is None:
                        flops.append(instance)
                        following = pin_net(module, instance, "QN")
                    elif (PASS_CELLS.match(cell) or INVERTERS.match(cell)) and pin == "A":
                        deeper.append(pin_net(module, instance, "Y"))
            if following is not None or not deeper:
                break
            layer = deeper
        net = following
    return flops


def read_synchronizers(path):
    kept = set()
    if path:
        with open(path) as listing:
            for line in listing:
                words = line.split()
                if len(words) == 2 and words[0] in ("reset", "first"):
                    kept.add(words[1])
    return kept


def check_level(module, block_chains, kept, report):
    faults = []
    count = len(expression(module, ["scan_out"]))
    chains = [walk(module, index, block_chains, "scan_en") for index in range(count)]

    # membership
    on_chain = {}
    for chain in chains:
        if chain.fault:
            chain.head = walk_forward(module, chain.index)
        for flop in chain.flops + chain.head:
            if flop in on_chain:
                faults.append(f"{flop} is on chains {on_chain[flop]} and {chain.index}")
            on_chain[flop] = chain.index
    flops = [name for name, (cell, _) in module.instances.items() if FLOPS.match(cell)]
    off_chain = []
    for name in sorted(flops):
        if name in kept and name in on_chain:
            faults.append(f"synchronizer flop {name} is on chain {on_chain[name]}")
        elif name not in kept and name not in on_chain:
            off_chain.append(name)
    for name in off_chain[:10]:
        faults.append(f"flop {name} ({module.instances[name][0]}) is on no chain")
    if len(off_chain) > 10:
        faults.append(f"{len(off_chain) - 10} more flops are on no chain")
    for name in sorted(kept - set(flops)):
        faults.append(f"synchronizer flop {name} is not in the netlist")

    # clocks and balance
    by_clock = defaultdict(list)
    for chain in chains:
        if not chain.fault and chain.length == 0:
            chain.fault = "holds no flop"
        if chain.fault:
            faults.append(f"chain {chain.index}: {chain.fault}")
            continue
        if len(chain.clocks) != 1:
            names = ", ".join(sorted(f"{clock}{' inverted' if inverted else ''}" for clock, inverted in chain.clocks))
            faults.append(f"chain {chain.index}: clocked from {names}")
            continue
        clock, inverted = next(iter(chain.clocks))
        if inverted or clock is None:
            faults.append(f"chain {chain.index}: clock {clock}{' inverted' if inverted else ''}")
        if chain.own:
            by_clock[clock].append(chain)
    for clock, members in by_clock.items():
        lengths = [chain.own for chain in members]
        if max(lengths) - min(lengths) > 1:
            faults.append(f"chains on {clock} are unbalanced: {min(lengths)} to {max(lengths)} flops")

    print(f"{module.name}: {len(flops)} flops, {len(on_chain)} on {count} chains, {len(kept)} synchronizer flops kept off",
          file=report)
    for chain in chains:
        clocks = ",".join(sorted(str(clock) for clock, _ in chain.clocks))
        state = f"FAULT {chain.fault}, {len(chain.head)} flops ahead of the break" if chain.fault else "ok"
        print(f"  chain {chain.index}: length {chain.length} ({chain.own} own), inversions {chain.inversions}, "
              f"clock {clocks}, {state}", file=report)
    return chains, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--synchronizers")
    parser.add_argument("--block", action="append", default=[], metavar="NAME=NETLIST[:SYNCHRONIZERS]")
    parser.add_argument("--cells", nargs="+", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--listing")
    arguments = parser.parse_args()

    directions = cell_directions(arguments.cells)
    faults = []
    block_chains = {}
    blocks = {}
    with open(arguments.report, "w") as report:

        # hardened blocks first, whose chains the level passes through
        for entry in arguments.block:
            name, _, files = entry.partition("=")
            netlist, _, synchronizers = files.partition(":")
            modules = read_netlist(netlist, directions)
            if name not in modules:
                sys.exit(f"scan_shift: {netlist} has no module {name}")
            connect(modules[name], directions, {})
            blocks[name] = modules[name]
            chains, block_faults = check_level(modules[name], {}, read_synchronizers(synchronizers or None), report)
            block_chains[name] = chains
            faults += [f"{name}: {fault}" for fault in block_faults]

        modules = read_netlist(arguments.netlist, directions)
        if arguments.level not in modules:
            sys.exit(f"scan_shift: {arguments.netlist} has no module {arguments.level}")
        module = modules[arguments.level]
        connect(module, directions, blocks)
        chains, level_faults = check_level(module, block_chains, read_synchronizers(arguments.synchronizers), report)
        faults += [f"{arguments.level}: {fault}" for fault in level_faults]

        for fault in faults:
            print(f"FAULT {fault}", file=report)

    # a broken chain keeps its row, with the length found from scan_out back to the break, so that the
    # simulation runs on every chain
    with open(arguments.table, "w") as table:
        for chain in chains:
            print(f"{chain.index} {chain.length} {chain.inversions % 2}", file=table)

    if arguments.listing:
        with open(arguments.listing, "w") as listing:
            for chain in chains:
                for position, flop in enumerate(reversed(chain.flops)):
                    print(f"{chain.index} {position} {flop}", file=listing)

    with open(arguments.report) as report:
        sys.stdout.write(report.read())
    if faults:
        print(f"scan_shift: {len(faults)} faults in {arguments.level}")
        sys.exit(1)
    print(f"scan_shift: {len(chains)} chains of {arguments.level} walked, every flop but the synchronizers on one")


if __name__ == "__main__":
    main()
