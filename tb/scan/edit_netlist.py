#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import scan_shift  # noqa: E402


def statement_span(text, instance):
    match = re.search(r"\n\s*[\w$]+\s+\\?" + re.escape(instance) + r"\s+\(", text)
    if not match:
        sys.exit(f"edit_netlist: no instance {instance}")
    return match.start(), text.index(";", match.end())


def set_pin(text, instance, pin, net):
    start, end = statement_span(text, instance)
    statement = text[start:end]
    edited, count = re.subn(r"\." + pin + r"\((\\\S+\s|[^()])*\)", f".{pin}({net})", statement, count=1)
    if count != 1:
        sys.exit(f"edit_netlist: {instance} has no pin {pin}")
    return text[:start] + edited + text[end:]


def pin_text(text, instance, pin):
    start, end = statement_span(text, instance)
    match = re.search(r"\." + pin + r"\(((?:\\\S+\s|[^()])*)\)", text[start:end])
    if not match:
        sys.exit(f"edit_netlist: {instance} has no pin {pin}")
    return match.group(1).strip()


def net_text(bit):
    return bit + " " if bit.startswith("\\") else bit


def add_wire(text, module, name):
    head = re.search(r"\bmodule\s+" + re.escape(module) + r"\b[^;]*;", text)
    return text[:head.end()] + f"\n wire {name};" + text[head.end():]


def add_instance(text, module, body):
    start = re.search(r"\bmodule\s+" + re.escape(module) + r"\b", text).start()
    end = text.index("endmodule", start)
    return text[:end] + body + "\n" + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--case", required=True)
    parser.add_argument("--cells", nargs="+", required=True)
    parser.add_argument("--listing")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    order = {}
    if arguments.listing:
        with open(arguments.listing) as listing:
            for line in listing:
                chain, position, flop = line.split()
                order[(int(chain), int(position))] = flop

    directions = scan_shift.cell_directions(arguments.cells)
    module = scan_shift.read_netlist(arguments.netlist, directions)[arguments.level]
    scan_shift.connect(module, directions, {})
    with open(arguments.netlist) as source:
        text = source.read()

    with open(arguments.case) as case:
        rows = [line.split() for line in case if line.strip() and not line.startswith("#")]
    for row in rows:
        if row[0].isdigit() and row[1] != "-":
            chain, position, fault = int(row[0]), int(row[1]), row[2]
            flop = order[(chain, position)]
            if fault in ("tie0", "tie1"):
                text = set_pin(text, flop, "SI", f"1'b{fault[-1]}")
            elif fault == "cut":
                text = set_pin(text, flop, "SI", "")
            elif fault == "skip":
                text = set_pin(text, order[(chain, position + 1)], "SI", pin_text(text, flop, "SI"))
            else:
                sys.exit(f"edit_netlist: unknown chain fault {fault}")
            print(f"chain {chain} position {position} ({flop}): {fault}")
        elif row[0].isdigit():
            continue
        else:
            port, fault = row
            driver, pin = module.drivers[port]
            if driver in ("port", "assign"):
                sys.exit(f"edit_netlist: {port} is not driven by a cell")
            loose = "edit_" + re.sub(r"\W", "_", port)
            text = add_wire(text, arguments.level, loose)
            text = set_pin(text, driver, pin, loose)
            if fault == "unreset":
                # a flop without reset that toggles, so it never leaves X
                text = add_wire(text, arguments.level, "edit_toggle")
                text = add_instance(text, arguments.level,
                                    f" DFFHQNx1_ASAP7_75t_R edit_flop (.CLK(clk), .D(edit_toggle), .QN(edit_toggle));\n"
                                    f" BUFx2_ASAP7_75t_R edit_buffer (.A(edit_toggle), .Y({net_text(port)}));")
            elif fault != "undriven":
                sys.exit(f"edit_netlist: unknown port fault {fault}")
            print(f"{port}: {fault} (was {driver}/{pin})")

    with open(arguments.out, "w") as target:
        target.write(text)


if __name__ == "__main__":
    main()
