import argparse
import re
import sys

# The abstract closes each metal layer that the block uses over the whole block. The block's floorplan keeps a band
# along each pin edge free of its own wires on the layers next to the pins' layer, and on the pins' layer between the
# pins (flow/floorplan_slice.tcl, pin bands); this opens the obstructions over that band again, so that the top's
# router can reach a pin's outer part from outside or through a via from the layer above or below. The pins reach
# past the band, where the block's own wires meet them.


def subtract(rect, hole):
    x0, y0, x1, y1 = rect
    hx0, hy0, hx1, hy1 = hole
    if hx0 >= x1 or hx1 <= x0 or hy0 >= y1 or hy1 <= y0:
        return [rect]
    pieces = []
    if hy0 > y0:
        pieces.append((x0, y0, x1, hy0))
    if hy1 < y1:
        pieces.append((x0, hy1, x1, y1))
    middle_y0, middle_y1 = max(y0, hy0), min(y1, hy1)
    if hx0 > x0:
        pieces.append((x0, middle_y0, hx0, middle_y1))
    if hx1 < x1:
        pieces.append((hx1, middle_y0, x1, middle_y1))
    return pieces


def band(edge, depth, width, height):
    """The box of the band of one edge, depth um deep, over the edge's whole length."""
    return {
        "west": (0.0, 0.0, depth, height),
        "east": (width - depth, 0.0, width, height),
        "south": (0.0, 0.0, width, depth),
        "north": (0.0, height - depth, width, height),
    }[edge]


def segment_supply_pins(text, layer, length, first):
    """Cut each supply pin shape on layer that runs more than two lengths along x at first + k * length."""
    cut_count = 0

    def cut(block):
        nonlocal cut_count
        if not re.search(r"USE (POWER|GROUND)", block.group(2)):
            return block.group(0)
        lines = []
        current = None
        for line in block.group(2).splitlines(keepends=True):
            match = re.match(r"\s*LAYER (\S+) ;", line)
            if match:
                current = match.group(1)
            match = re.match(r"(\s*)RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
            if not match or current != layer:
                lines.append(line)
                continue
            x0, y0, x1, y1 = map(float, match.groups()[1:])
            if x1 - x0 <= 2 * length or y1 - y0 >= x1 - x0:
                lines.append(line)
                continue
            edges = [x0]
            position = first
            while position < x1:
                if position > x0:
                    edges.append(position)
                position += length
            edges.append(x1)
            for left, right in zip(edges, edges[1:]):
                lines.append(f"{match.group(1)}RECT  {left:.3f} {y0:.3f} {right:.3f} {y1:.3f} ;\n")
            cut_count += len(edges) - 2
        return f"  PIN {block.group(1)}\n{''.join(lines)}  END {block.group(1)}"

    text = re.sub(r"^  PIN (\S+)\n(.*?)^  END \1", cut, text, flags=re.M | re.S)
    return text, cut_count


def main():
    parser = argparse.ArgumentParser(description="Open the obstructions of a block's abstract over its pin bands.")
    parser.add_argument("lef")
    parser.add_argument("--band", type=float, required=True, help="depth of the band along each pin edge, um")
    parser.add_argument("--segment-layer", help="layer of the supply pin shapes to cut into pieces")
    parser.add_argument("--segment-length", type=float, help="length of each piece, um")
    parser.add_argument("--segment-first", type=float, help="x of the first cut, um")
    args = parser.parse_args()

    text = open(args.lef).read()
    size = re.search(r"^\s+SIZE (\S+) BY (\S+) ;", text, re.M)
    if not size:
        print(f"abstract_pins: no SIZE in {args.lef}", file=sys.stderr)
        return 1
    width, height = float(size.group(1)), float(size.group(2))
    tolerance = 1e-6

    # pins by edge and layer, with the shallowest pin's depth
    depths = {}
    for block in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.M | re.S):
        if re.search(r"USE (POWER|GROUND)", block.group(2)):
            continue
        layer = None
        for line in block.group(2).splitlines():
            match = re.match(r"\s*LAYER (\S+) ;", line)
            if match:
                layer = match.group(1)
            match = re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
            if not (match and layer):
                continue
            x0, y0, x1, y1 = map(float, match.groups())
            if x0 <= tolerance:
                edge, depth = "west", x1
            elif x1 >= width - tolerance:
                edge, depth = "east", width - x0
            elif y1 >= height - tolerance:
                edge, depth = "north", height - y0
            elif y0 <= tolerance:
                edge, depth = "south", y1
            else:
                print(f"abstract_pins: pin {block.group(1)} is on no edge", file=sys.stderr)
                return 1
            key = (edge, layer)
            depths[key] = min(depths.get(key, depth), depth)
    if not depths:
        print(f"abstract_pins: no signal pins in {args.lef}", file=sys.stderr)
        return 1

    # the holes: the band on the pins' layer and on the metal layers next to it; each pin reaches past the band
    holes = {}
    for (edge, layer), depth in sorted(depths.items()):
        if depth <= args.band:
            print(f"abstract_pins: {layer} pins on the {edge} edge reach only {depth} um, not past the band",
                  file=sys.stderr)
            return 1
        number = int(re.fullmatch(r"M(\d+)", layer).group(1))
        for opened in (layer, f"M{number - 1}", f"M{number + 1}"):
            holes.setdefault(opened, []).append(band(edge, args.band, width, height))

    obs = re.search(r"^  OBS\n(.*?)^  END$", text, re.M | re.S)
    if not obs:
        print(f"abstract_pins: no obstruction in {args.lef}", file=sys.stderr)
        return 1

    lines = []
    layer = None
    opened = 0
    for line in obs.group(1).splitlines():
        match = re.match(r"\s*LAYER (\S+) ;", line)
        if match:
            layer = match.group(1)
            lines.append(line)
            continue
        match = re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
        if not match or layer not in holes:
            lines.append(line)
            continue
        pieces = [tuple(map(float, match.groups()))]
        for hole in holes[layer]:
            pieces = [piece for rect in pieces for piece in subtract(rect, hole)]
        if pieces != [tuple(map(float, match.groups()))]:
            opened += 1
        for x0, y0, x1, y1 in pieces:
            lines.append(f"     RECT  {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;")

    text = text[:obs.start(1)] + "\n".join(lines) + "\n" + text[obs.end(1):]
    if args.segment_layer:
        layer, length, first = args.segment_layer, args.segment_length, args.segment_first
        if length is None or first is None or length <= 0:
            print("abstract_pins: --segment-layer needs --segment-length above 0 and --segment-first", file=sys.stderr)
            return 1
        text, cuts = segment_supply_pins(text, layer, length, first)
        if cuts == 0:
            print(f"abstract_pins: no supply pin shape on {layer} to cut in {args.lef}", file=sys.stderr)
            return 1
        print(f"abstract_pins: supply pins on {layer} cut {cuts} times into pieces of {length} um")
    open(args.lef, "w").write(text)
    for (edge, layer), depth in sorted(depths.items()):
        print(f"abstract_pins: {edge} edge, {layer} pins {depth:.3f} um deep")
    print(f"abstract_pins: {opened} obstructions opened over the pin bands of {args.lef}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
