#!/usr/bin/env python3
"""Hold each level's final layout and sign-off run to the targets that the sign-off command does not judge."""

import argparse
import json
import re
import sys
import tomllib

from check_floorplan import TARGETS as FLOORPLAN_TARGETS


class Report:
    def __init__(self):
        self.failed = False

    def result(self, rule, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {rule}: {detail}")
        self.failed |= not passed


class Unreadable(Exception):
    pass


def level_files(pairs):
    files = {}
    for pair in pairs:
        level, separator, path = pair.partition("=")
        if not separator or not level or not path:
            raise Unreadable(f"'{pair}' is not LEVEL=FILE")
        files[level] = path
    return files


def read_lef(paths):
    macros = {}
    for path in paths:
        name = None
        in_pin = False
        in_properties = False
        with open(path) as lef:
            for number, line in enumerate(lef, 1):
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if words[0] == "PROPERTYDEFINITIONS":
                    in_properties = True
                elif in_properties:
                    in_properties = words[:2] != ["END", "PROPERTYDEFINITIONS"]
                elif words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"class": None, "size": None}
                elif name is None:
                    continue
                elif words[0] == "PIN":
                    in_pin = True
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == name:
                        name = None
                    else:
                        in_pin = False
                elif words[0] == "CLASS" and not in_pin and macros[name]["class"] is None:
                    macros[name]["class"] = " ".join(words[1:]).rstrip(" ;").strip()
                elif words[0] == "SIZE":
                    found = re.match(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line.strip())
                    if not found:
                        raise Unreadable(f"{path}:{number}: can't read '{line.strip()}'")
                    macros[name]["size"] = (float(found.group(1)), float(found.group(2)))
    return macros


def read_def(path):
    design = {"dbu": None, "die": None, "components": {}}
    declared = None
    section = False
    statement = ""
    with open(path) as source:
        for number, line in enumerate(source, 1):
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue
            if not section:
                words = stripped.split()
                if words[0] == "UNITS":
                    design["dbu"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(value) for value in re.findall(r"-?\d+", stripped)]
                    if len(numbers) != 4:
                        raise Unreadable(f"{path}:{number}: the die is not a rectangle: '{stripped}'")
                    design["die"] = numbers
                elif words[0] == "COMPONENTS":
                    declared = int(words[1])
                    section = True
                continue
            if stripped.startswith("END COMPONENTS"):
                break
            statement += " " + stripped
            if not stripped.endswith(";"):
                continue
            text, statement = statement.strip(), ""
            found = re.match(r"-\s+(\S+)\s+(\S+)", text)
            place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
            if not found:
                raise Unreadable(f"{path}:{number}: can't read the component '{text[:80]}'")
            if not place:
                raise Unreadable(f"{path}:{number}: {found.group(1)} is not placed")
            design["components"][found.group(1)] = {
                "master": found.group(2),
                "location": (int(place.group(1)), int(place.group(2))),
                "orient": place.group(3),
            }
    if design["dbu"] is None or design["die"] is None or declared is None:
        raise Unreadable(f"{path}: no UNITS, DIEAREA or COMPONENTS section")
    if len(design["components"]) != declared:
        raise Unreadable(f"{path}: {len(design['components'])} components read of {declared} declared")
    return design


def master_of(macros, name):
    macro = macros.get(name)
    if macro is None or macro["class"] is None or macro["size"] is None:
        raise Unreadable(f"no LEF with the class and size of {name}")
    return macro


def placed_box(component, macro, dbu):
    x, y = component["location"]
    width, height = macro["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x / dbu, y / dbu, x / dbu + width, y / dbu + height)


def union_area(boxes):
    xs = sorted({value for box in boxes for value in (box[0], box[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered = 0.0
        top = None
        for bottom, upper in spans:
            if top is None or bottom > top:
                covered += upper - bottom
                top = upper
            elif upper > top:
                covered += upper - top
                top = upper
        area += covered * (right - left)
    return area


def threshold_voltage(master):
    found = re.search(r"_ASAP7_75t_(SL|L|R|SRAM)$", master)
    if not found:
        raise Unreadable(f"the cell {master} has no ASAP7 threshold voltage suffix")
    return found.group(1)


def check_vt(report, arguments):
    macros = read_lef(arguments.lef)
    counts = {}
    for level, path in level_files(arguments.layout).items():
        design = read_def(path)
        cells = 0
        slvt = 0
        blocks = {}
        for component in design["components"].values():
            macro = master_of(macros, component["master"])
            if macro["class"].startswith("BLOCK"):
                blocks[component["master"]] = blocks.get(component["master"], 0) + 1
                continue
            if macro["class"] in ("CORE SPACER", "CORE WELLTAP"):
                continue
            cells += 1
            slvt += threshold_voltage(component["master"]) == "SL"
        if not cells:
            raise Unreadable(f"{path}: no standard cell")
        counts[level] = (cells, slvt, blocks)
        share = 100.0 * slvt / cells
        report.result(f"slvt/{level}", share <= arguments.max_percent,
                      f"{slvt} of {cells} cells SLVT, {share:.1f}% (at most {arguments.max_percent:g}%)")

    # the whole block, each hardened level counted once for every copy of it
    for level, (cells, slvt, blocks) in counts.items():
        nested = [name for name in blocks if name in counts]
        if not nested:
            continue
        for name in nested:
            cells += blocks[name] * counts[name][0]
            slvt += blocks[name] * counts[name][1]
        share = 100.0 * slvt / cells
        copies = ", ".join(f"{blocks[name]} x {name}" for name in nested)
        report.result(f"slvt/{level}+blocks", share <= arguments.max_percent,
                      f"{slvt} of {cells} cells SLVT with {copies}, {share:.1f}% (at most {arguments.max_percent:g}%)")


def check_floorplan(report, arguments):
    macros = read_lef(arguments.lef)
    level = arguments.level
    if level not in FLOORPLAN_TARGETS:
        raise Unreadable(f"the floorplan check has no targets for {level}")
    limit = FLOORPLAN_TARGETS[level]["placed_utilization_max"]
    design = read_def(arguments.layout)
    dbu = design["dbu"]
    die = [value / dbu for value in design["die"]]
    core = (die[2] - die[0]) * (die[3] - die[1])

    # utilization, cells and taps over the core that macros and their halos leave free
    cells = 0.0
    boxes = {}
    for name, component in design["components"].items():
        macro = master_of(macros, component["master"])
        if macro["class"].startswith("BLOCK"):
            boxes[name] = placed_box(component, macro, dbu)
        elif macro["class"] != "CORE SPACER":
            cells += macro["size"][0] * macro["size"][1]
    halo = arguments.halo
    kept_out = [(max(die[0], box[0] - halo), max(die[1], box[1] - halo), min(die[2], box[2] + halo),
                 min(die[3], box[3] + halo)) for box in boxes.values()]
    free = core - union_area(kept_out)
    if free <= 0:
        raise Unreadable(f"{arguments.layout}: macros leave no free core")
    value = 100.0 * cells / free
    report.result(f"utilization/{level}", value <= limit,
                  f"{cells:.1f} um2 of cells and taps on {free:.1f} um2 of free core, {value:.1f}% "
                  f"(at most {limit:g}%)")

    # channels, between the stacked blocks and the band of memories
    if not arguments.block_master:
        return
    stack = [box for name, box in boxes.items() if design["components"][name]["master"] == arguments.block_master]
    band = [box for name, box in boxes.items() if design["components"][name]["master"] == arguments.band_master]
    if len(stack) != arguments.blocks or not band:
        report.result(f"channels/{level}", False, f"{len(stack)} copies of {arguments.block_master} of "
                      f"{arguments.blocks}, {len(band)} of {arguments.band_master}")
        return
    stack.append((min(box[0] for box in band), min(box[1] for box in band),
                  max(box[2] for box in band), max(box[3] for box in band)))
    stack.sort(key=lambda box: box[1])
    channels = [upper[1] - lower[3] for lower, upper in zip(stack, stack[1:])]
    passed = all(0 < channel <= arguments.channel_max for channel in channels)
    report.result(f"channels/{level}", passed, ", ".join(f"{channel:.2f}" for channel in channels)
                  + f" um from south to north (at most {arguments.channel_max:g})")


def figure(run, name, path):
    if name in run.get("figures", {}):
        return run["figures"][name]
    ir_figures = run.get("checks", {}).get("ir", {}).get("figures", {})
    if name in ir_figures and "value" in ir_figures[name]:
        return ir_figures[name]["value"]
    raise Unreadable(f"{path}: no figure {name}")


def check_ir(report, arguments):
    reports = level_files(arguments.report)
    limits = level_files(arguments.limits)
    if set(reports) != set(limits):
        raise Unreadable("each level needs both a sign-off report and a limits file")
    total = 0.0
    for level, path in reports.items():
        with open(path) as source:
            run = json.load(source)
        if run.get("top") != level:
            raise Unreadable(f"{path}: a run of {run.get('top')}, not of {level}")
        if "ir" not in run.get("checks", {}):
            raise Unreadable(f"{path}: no ir section (the run left out {', '.join(run.get('not_run', [])) or 'nothing'})")
        with open(limits[level], "rb") as source:
            limit = tomllib.load(source).get("limits", {}).get("ir_drop_pct")
        if limit is None:
            raise Unreadable(f"{limits[level]}: no ir_drop_pct under [limits]")
        drop = float(figure(run, "ir_drop_pct", path))
        millivolts = float(figure(run, "ir_drop_mv", path))
        total += drop
        report.result(f"ir/{level}", drop <= limit,
                      f"{drop:.3f}% ({millivolts:.2f} mV), worst rail (at most {limit:g}%), "
                      f"ir check {run['checks']['ir'].get('status')}")

    # the levels' drops add up on each rail; the worst rails' sum bounds every rail's
    report.result("ir/total", total <= arguments.total_percent,
                  f"{total:.3f}% over {', '.join(reports)} (at most {arguments.total_percent:g}%)")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    vt = commands.add_parser("vt", help="share of SLVT cells")
    vt.add_argument("--layout", action="append", required=True, help="LEVEL=DEF of the final layout")
    vt.add_argument("--lef", action="append", required=True)
    vt.add_argument("--max-percent", type=float, required=True)

    floorplan = commands.add_parser("floorplan", help="utilization and channels of the final layout")
    floorplan.add_argument("--level", required=True)
    floorplan.add_argument("--layout", required=True, help="DEF of the final layout")
    floorplan.add_argument("--lef", action="append", required=True)
    floorplan.add_argument("--halo", type=float, required=True, help="macro halo in um")
    floorplan.add_argument("--block-master", help="the stacked hardened block")
    floorplan.add_argument("--blocks", type=int, default=4)
    floorplan.add_argument("--band-master", help="the memories that form the band")
    floorplan.add_argument("--channel-max", type=float)

    ir = commands.add_parser("ir", help="static drop of each level and their sum")
    ir.add_argument("--report", action="append", required=True, help="LEVEL=report.json of its sign-off run")
    ir.add_argument("--limits", action="append", required=True, help="LEVEL=its limits file")
    ir.add_argument("--total-percent", type=float, required=True)

    arguments = parser.parse_args()
    if arguments.command == "floorplan" and arguments.block_master and (
            not arguments.band_master or arguments.channel_max is None):
        parser.error("--block-master needs --band-master and --channel-max")

    report = Report()
    try:
        {"vt": check_vt, "floorplan": check_floorplan, "ir": check_ir}[arguments.command](report, arguments)
    except (OSError, ValueError, KeyError, IndexError, tomllib.TOMLDecodeError, Unreadable) as error:
        report.result(f"{arguments.command}/inputs", False, str(error))
    print("targets:", "FAIL" if report.failed else "PASS", arguments.command)
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
