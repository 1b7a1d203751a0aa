#!/usr/bin/env python3
"""Open a clearance round a hardened block's signal pins in its abstract's obstructions.

OpenROAD's write_abstract_lef -bloat_occupied_layers blocks each used layer with one rectangle over the whole block,
which covers the block's own pins: the router at the level above can then reach a pin only through the obstruction.
This rewrites the obstruction of each layer that holds signal pins as that rectangle less each pin bloated by one
track pitch of its layer, clipped to the rectangle. The file is rewritten in place; anything that does not parse
stops the script.

usage: lef_clearance.py LEF TECH_LEF
"""
import re
import sys


def pitches(tech_lef):
    """Track pitch of each routing layer, from the technology LEF."""
    result = {}
    layer = None
    for line in open(tech_lef):
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            layer = words[1]
        elif words[:1] == ["PITCH"] and layer:
            result[layer] = float(words[1])
        elif words[:1] == ["END"] and len(words) == 2 and words[1] == layer:
            layer = None
    return result


def subtract(box, holes):
    """Rectangles covering box less the union of holes, as x slabs merged along x."""
    x0, y0, x1, y1 = box
    holes = [(max(a, x0), max(b, y0), min(c, x1), min(d, y1)) for a, b, c, d in holes]
    holes = [h for h in holes if h[0] < h[2] and h[1] < h[3]]
    xs = sorted({x0, x1, *[h[0] for h in holes], *[h[2] for h in holes]})
    slabs = []
    for left, right in zip(xs, xs[1:]):
        middle = (left + right) / 2
        covered = sorted((h[1], h[3]) for h in holes if h[0] <= middle <= h[2])
        free = []
        bottom = y0
        for low, high in covered:
            if low > bottom:
                free.append((bottom, low))
            bottom = max(bottom, high)
        if bottom < y1:
            free.append((bottom, y1))
        if slabs and slabs[-1][2] == free:
            slabs[-1][1] = right
        else:
            slabs.append([left, right, free])
    return [(left, low, right, high) for left, right, free in slabs for low, high in free]


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    lef, tech = sys.argv[1:]
    pitch = pitches(tech)
    text = open(lef).read()
    # signal pins and their rectangles by layer
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.S | re.M):
        body = match.group(2)
        use = re.search(r"USE (\w+) ;", body)
        if not use:
            sys.exit(f"pin {match.group(1)} has no USE")
        if use.group(1) not in ("SIGNAL", "CLOCK"):
            continue
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer is None or len(words) != 6:
                    sys.exit(f"pin {match.group(1)}: cannot read '{line.strip()}'")
                pins.setdefault(layer, []).append(tuple(float(w) for w in words[1:5]))
    if not pins:
        sys.exit(f"{lef}: no signal pins found")
    obs = re.search(r"^  OBS\n(.*?)^  END\n", text, re.S | re.M)
    if not obs:
        sys.exit(f"{lef}: no OBS section")
    lines = []
    layer = None
    opened = 0
    for line in obs.group(1).splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1].rstrip(";")
            lines.append(line)
        elif words[:1] == ["RECT"] and layer in pins:
            if len(words) != 6:
                sys.exit(f"OBS {layer}: cannot read '{line.strip()}'")
            if layer not in pitch:
                sys.exit(f"no pitch for layer {layer} in {tech}")
            bloat = pitch[layer]
            box = tuple(float(w) for w in words[1:5])
            holes = [(a - bloat, b - bloat, c + bloat, d + bloat) for a, b, c, d in pins[layer]]
            for rect in subtract(box, holes):
                lines.append("     RECT  " + " ".join(f"{v:.4f}".rstrip("0").rstrip(".") for v in rect) + " ;")
            opened += 1
        else:
            lines.append(line)
    if opened != len(pins):
        sys.exit(f"{lef}: {len(pins)} pin layers, {opened} obstruction rectangles opened")
    text = text[:obs.start(1)] + "\n".join(lines) + "\n" + text[obs.end(1):]
    open(lef, "w").write(text)
    print(f"lef_clearance: opened {sum(len(p) for p in pins.values())} pins on {', '.join(sorted(pins))}")


if __name__ == "__main__":
    main()
