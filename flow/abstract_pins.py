import argparse
import re
import sys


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


def main():
    parser = argparse.ArgumentParser(description="Open the obstructions of a block's abstract over its pins.")
    parser.add_argument("lef")
    parser.add_argument("--halo", type=float, default=0.05, help="clearance around each pin shape, um")
    args = parser.parse_args()

    text = open(args.lef).read()
    pins = {}
    for block in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.M | re.S):
        layer = None
        for line in block.group(2).splitlines():
            match = re.match(r"\s*LAYER (\S+) ;", line)
            if match:
                layer = match.group(1)
            match = re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
            if match and layer:
                x0, y0, x1, y1 = map(float, match.groups())
                halo = args.halo
                pins.setdefault(layer, []).append((x0 - halo, y0 - halo, x1 + halo, y1 + halo))

    obs = re.search(r"^  OBS\n(.*?)^  END$", text, re.M | re.S)
    if not obs or not pins:
        print(f"abstract_pins: no obstruction or no pins in {args.lef}", file=sys.stderr)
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
        if not match or layer not in pins:
            lines.append(line)
            continue
        pieces = [tuple(map(float, match.groups()))]
        for hole in pins[layer]:
            pieces = [piece for rect in pieces for piece in subtract(rect, hole)]
        opened += 1
        for x0, y0, x1, y1 in pieces:
            lines.append(f"     RECT  {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;")

    text = text[:obs.start(1)] + "\n".join(lines) + "\n" + text[obs.end(1):]
    open(args.lef, "w").write(text)
    count = sum(len(shapes) for shapes in pins.values())
    print(f"abstract_pins: {count} pin shapes opened in {opened} obstructions of {args.lef}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
