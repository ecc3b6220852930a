#!/usr/bin/env python3
"""Metal-only stage of a change on the spare-cell base."""

import argparse
import json
import re
import sys
from collections import defaultdict

HELD_FROM = "V4"  # the first layer that the change may not touch
METALS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
CUTS = ["V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8", "V9"]
ORDER = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9",
         "Pad"]
CHANGE_LAYERS = {"M1", "V1", "M2", "V2", "M3", "V3", "M4"}
LANDING_LAYERS = ("M2", "M3")


def fail(message):
    print(f"m1 stage: STOP: {message}")
    sys.exit(1)


def unescape(name):
    return name.replace("\\", "")


def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")


# ---------------------------------------------------------------------------------------------------------------
# LEF: layer widths, via shapes and the pins of the cells

class Lef:
    def __init__(self, paths):
        self.width = {}
        self.area = {}
        self.direction = {}
        self.vias = {}      # name -> list of (layer, x0, y0, x1, y1) in DEF units
        self.macros = {}    # name -> (width, height, {pin: [(layer, x0, y0, x1, y1)]})
        self.units = 1000
        for path in paths:
            self.read(path)

    def read(self, path):
        lines = open(path).read().split("\n")
        i = 0
        scale = self.units
        while i < len(lines):
            words = lines[i].split()
            if len(words) >= 2 and words[0] == "LAYER" and not lines[i].startswith(" "):
                name = words[1]
                i += 1
                while i < len(lines) and not lines[i].startswith(f"END {name}"):
                    w = lines[i].split()
                    if len(w) >= 2 and w[0] == "WIDTH":
                        self.width[name] = round(float(w[1]) * scale)
                    elif len(w) >= 2 and w[0] == "AREA":
                        self.area[name] = float(w[1]) * scale * scale
                    elif len(w) >= 2 and w[0] == "DIRECTION":
                        self.direction[name] = w[1]
                    i += 1
            elif len(words) >= 2 and words[0] == "VIA" and not lines[i].startswith(" "):
                name = words[1]
                shapes = []
                layer = None
                i += 1
                while i < len(lines) and not lines[i].startswith(f"END {name}"):
                    w = lines[i].replace(";", " ").split()
                    if w and w[0] == "LAYER":
                        layer = w[1]
                    elif w and w[0] == "RECT" and layer:
                        x0, y0, x1, y1 = (round(float(v) * scale) for v in w[1:5])
                        shapes.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
                    i += 1
                self.vias[name] = shapes
            elif len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
                size = (0, 0)
                pins = {}
                i += 1
                while i < len(lines) and not lines[i].startswith(f"END {name}"):
                    w = lines[i].replace(";", " ").split()
                    if w and w[0] == "SIZE":
                        size = (round(float(w[1]) * scale), round(float(w[3]) * scale))
                    elif w and w[0] == "PIN":
                        pin = w[1]
                        rects = []
                        layer = None
                        i += 1
                        while i < len(lines) and lines[i].split()[:2] != ["END", pin]:
                            v = lines[i].replace(";", " ").split()
                            if v and v[0] == "LAYER":
                                layer = v[1]
                            elif v and v[0] == "RECT" and layer:
                                x0, y0, x1, y1 = (round(float(t) * scale) for t in v[1:5])
                                rects.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
                            elif v and v[0] == "POLYGON" and layer:
                                xs = [round(float(t) * scale) for t in v[1::2]]
                                ys = [round(float(t) * scale) for t in v[2::2]]
                                rects.append((layer, min(xs), min(ys), max(xs), max(ys)))
                            i += 1
                        pins[pin] = rects
                    i += 1
                self.macros[name] = (size[0], size[1], pins)
            i += 1


# ---------------------------------------------------------------------------------------------------------------
# DEF

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)")


class Element:
    """One NEW element of a net's regular wiring, with its text and its shapes."""

    def __init__(self, text, lef, vias):
        self.text = text.strip()
        self.rects = []   # (layer, x0, y0, x1, y1)
        words = self.text.replace("(", " ( ").replace(")", " ) ").split()
        self.layer = words[0]
        pts = []
        last = [None, None]
        via = None
        rect = None
        k = 1
        while k < len(words):
            if words[k] == "(":
                end = words.index(")", k)
                vals = words[k + 1:end]
                x = last[0] if vals[0] == "*" else int(vals[0])
                y = last[1] if vals[1] == "*" else int(vals[1])
                last = [x, y]
                if rect is not None:
                    rect = [int(v) for v in vals[:4]]
                else:
                    pts.append((x, y))
                k = end + 1
            elif words[k] == "RECT":
                rect = []
                k += 1
            elif words[k] in ("MASK", "STYLE"):
                k += 2
            elif words[k] in ("TAPER", "VIRTUAL"):
                k += 1
            else:
                via = words[k]
                k += 1
        self.points = pts
        self.via = via
        self.is_rect = rect is not None
        half = lef.width.get(self.layer, 18) // 2
        if rect is not None and pts:
            x, y = pts[0]
            self.rects.append((self.layer, x + rect[0], y + rect[1], x + rect[2], y + rect[3]))
        elif len(pts) >= 2:
            for (xa, ya), (xb, yb) in zip(pts, pts[1:]):
                self.rects.append((self.layer, min(xa, xb) - half, min(ya, yb) - half, max(xa, xb) + half,
                                   max(ya, yb) + half))
        if via is not None:
            shapes = vias.get(via) or lef.vias.get(via)
            if shapes is None:
                fail(f"via {via} is defined neither in the DEF nor in the LEF")
            x, y = pts[-1]
            for layer, x0, y0, x1, y1 in shapes:
                self.rects.append((layer, x + x0, y + y0, x + x1, y + y1))
        elif len(pts) == 1 and rect is None:
            self.rects.append((self.layer, pts[0][0] - half, pts[0][1] - half, pts[0][0] + half, pts[0][1] + half))
        self.layers = sorted({r[0] for r in self.rects}, key=ORDER.index)


def touches(rects_a, rects_b):
    for la, ax0, ay0, ax1, ay1 in rects_a:
        for lb, bx0, by0, bx1, by1 in rects_b:
            if la == lb and ax0 <= bx1 and bx0 <= ax1 and ay0 <= by1 and by0 <= ay1:
                return True
    return False


class Net:
    def __init__(self, name, attrs, pins, elements, tail=""):
        self.name = name
        self.attrs = attrs        # the net's attributes (+ USE, + NONDEFAULTRULE ...), as they were
        self.pins = pins          # list of (instance, pin), "PIN" for a port
        self.elements = elements  # list of Element

    def text(self):
        out = [f"    - {escape(self.name)}"]
        line = "     "
        for inst, pin in self.pins:
            token = f" ( {escape(inst)} {pin} )" if inst != "PIN" else f" ( PIN {escape(pin)} )"
            if len(line) + len(token) > 120:
                out.append(line)
                line = "     "
            line += token
        out.append(line + " " + (self.attrs or "+ USE SIGNAL"))
        for k, element in enumerate(self.elements):
            out.append(("      + ROUTED " if k == 0 else "      NEW ") + element.text)
        out.append("      ;")
        return "\n".join(out)


def read_def(path, lef):
    text = open(path).read()
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    before, body, after = text[:start + 1], text[start + 1:end + 1], text[end + 1:]
    vias = {}
    if "\nVIAS " in before:
        vtext = before[before.index("\nVIAS "):before.index("\nEND VIAS")]
        for block in vtext.split("\n    - ")[1:]:
            name = block.split()[0]
            shapes = []
            for layer, x0, y0, x1, y1 in re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block):
                shapes.append((layer, int(x0), int(y0), int(x1), int(y1)))
            if shapes:
                vias[name] = shapes
    comps = {}
    ctext = before[before.index("\nCOMPONENTS "):before.index("\nEND COMPONENTS")]
    for m in re.finditer(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", ctext, re.M):
        comps[unescape(m.group(1))] = (m.group(2), int(m.group(3)), int(m.group(4)), m.group(5))
    lines = body.split("\n")
    header = lines[0]
    nets = []
    cur = []
    for line in lines[1:]:
        if not line.strip():
            continue
        cur.append(line)
        if line.rstrip().endswith(";"):
            nets.append("\n".join(cur))
            cur = []
    if cur:
        fail(f"{path}: a net in NETS does not end")
    return before, header, nets, after, comps, vias


def parse_net(block, lef, vias):
    m = re.match(r"\s*- (\S+)", block)
    name = unescape(m.group(1))
    rest = block[m.end():]
    mr = re.search(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\b", rest)
    head = rest[:mr.start()] if mr else rest.rstrip().rstrip(";")
    mp = re.search(r"(?:^|\s)\+\s", head)
    conn = head[:mp.start()] if mp else head
    attrs = " ".join(head[mp.start():].split()) if mp else ""
    pins = [(unescape(a), b) for a, b in re.findall(r"\( (\S+) (\S+) \)", conn)]
    elements = []
    if mr:
        wiring = rest[mr.end():].rstrip().rstrip(";")
        if re.search(r"\+ (?!ROUTED|FIXED|COVER|NOSHIELD)", wiring):
            fail(f"net {name} has attributes after its wiring")
        for piece in re.split(r"\bNEW\b", wiring):
            if piece.strip():
                elements.append(Element(piece, lef, vias))
    return Net(name, attrs, pins, elements, "")


def pin_rects(comps, lef, inst, pin):
    if inst not in comps:
        fail(f"instance {inst} is not in the DEF")
    master, x, y, orient = comps[inst]
    if master not in lef.macros:
        fail(f"master {master} of {inst} is not in the LEF")
    w, h, pins = lef.macros[master]
    if pin not in pins:
        fail(f"{master} has no pin {pin}")
    out = []
    for layer, x0, y0, x1, y1 in pins[pin]:
        if orient == "N":
            r = (x + x0, y + y0, x + x1, y + y1)
        elif orient == "FS":
            r = (x + x0, y + h - y1, x + x1, y + h - y0)
        elif orient == "S":
            r = (x + w - x1, y + h - y1, x + w - x0, y + h - y0)
        elif orient == "FN":
            r = (x + w - x1, y + y0, x + w - x0, y + y1)
        else:
            fail(f"{inst} has orientation {orient}")
        out.append((layer,) + r)
    return out


def centre(rects):
    return (sum(r[1] + r[3] for r in rects) / (2 * len(rects)), sum(r[2] + r[4] for r in rects) / (2 * len(rects)))


def components_of(net, extra_anchors, comps, lef):
    """Pieces of the net: each a list of its pins, anchors and wire elements (as ("wire", index))."""
    nodes = [p for p in net.pins if p[0] != "PIN"]
    items = [pin_rects(comps, lef, *p) for p in nodes]
    nodes += [("anchor", a) for a in extra_anchors]
    items += [[a] for a in extra_anchors]
    nodes += [("wire", k) for k in range(len(net.elements))]
    items += [e.rects for e in net.elements]
    parent = list(range(len(items)))

    def find(i):
        while parent[i] != i:
            parent[i] = parent[parent[i]]
            i = parent[i]
        return i

    index = defaultdict(list)
    for k, rects in enumerate(items):
        for r in rects:
            for gx in range(r[1] // 2000, r[3] // 2000 + 1):
                for gy in range(r[2] // 2000, r[4] // 2000 + 1):
                    index[(r[0], gx, gy)].append(k)
    for k, rects in enumerate(items):
        near = set()
        for r in rects:
            for gx in range(r[1] // 2000, r[3] // 2000 + 1):
                for gy in range(r[2] // 2000, r[4] // 2000 + 1):
                    near.update(index.get((r[0], gx, gy), []))
        for j in near:
            if j != k and find(j) != find(k) and touches(rects, items[j]):
                parent[find(j)] = find(k)
    groups = defaultdict(list)
    for k in range(len(items)):
        groups[find(k)].append(nodes[k])
    return list(groups.values())


def dead_end(elements, k, adjacent, alive, gone, stay_rects):
    """A straight wire with one end that reached only what the cut removed."""
    e = elements[k]
    if e.via is not None:
        # A via with one of its metals joined to nothing that stays
        for layer in {r[0] for r in e.rects if r[0] in METALS}:
            side = [r for r in e.rects if r[0] == layer]
            if any(touches(side, elements[j].rects) for j in adjacent[k] & alive):
                continue
            if any(touches(side, r) for r in stay_rects):
                continue
            if any(touches(side, elements[j].rects) for j in adjacent[k] & gone):
                return True
        return False
    if len(e.points) != 2 or not e.rects:
        return False
    half = (e.rects[0][3] - e.rects[0][1] if e.points[0][1] == e.points[1][1] else e.rects[0][4] - e.rects[0][2]) // 2
    for x, y in e.points:
        end = [(e.layer, x - half, y - half, x + half, y + half)]
        if any(touches(end, elements[j].rects) for j in adjacent[k] & alive):
            continue
        if any(touches(end, r) for r in stay_rects):
            continue
        if any(touches(end, elements[j].rects) for j in adjacent[k] & gone):
            return True
    return False


def union_area(rects):
    xs = sorted({v for r in rects for v in (r[1], r[3])})
    ys = sorted({v for r in rects for v in (r[2], r[4])})
    area = 0
    for xa, xb in zip(xs, xs[1:]):
        for ya, yb in zip(ys, ys[1:]):
            if any(r[1] <= xa and xb <= r[3] and r[2] <= ya and yb <= r[4] for r in rects):
                area += (xb - xa) * (yb - ya)
    return area


def min_area_patches(elements, alive, gone, adjacent, lef):
    """Patches that bring each piece of metal that the cut shortened back to its layer's minimum area.

    A piece that must stay (under a via of a held layer, say) can be left smaller than the minimum area once
    its stub is gone. The patch lengthens it along the layer's direction, on the same layer, centred on it."""
    out = []
    alive_set = set(alive)
    done = set()
    for k in alive:
        if not adjacent[k] & gone:
            continue
        for layer in ("M2", "M3", "M4"):
            if layer not in elements[k].layers or (k, layer) in done:
                continue
            island = [r for r in elements[k].rects if r[0] == layer]
            members = {k}
            grow = True
            while grow and len(island) < 60:
                grow = False
                for j in alive_set - members:
                    mine = [r for r in elements[j].rects if r[0] == layer]
                    if mine and touches(island, mine):
                        island += mine
                        members.add(j)
                        grow = True
            for j in members:
                done.add((j, layer))
            if len(island) >= 60 or union_area(island) >= lef.area.get(layer, 0):
                continue
            x0 = min(r[1] for r in island)
            y0 = min(r[2] for r in island)
            x1 = max(r[3] for r in island)
            y1 = max(r[4] for r in island)
            cx, cy = (x0 + x1) // 2, (y0 + y1) // 2
            if lef.direction.get(layer) == "HORIZONTAL":
                length = int(lef.area[layer] * 1.3 / (y1 - y0)) + 2
                x0, x1 = min(x0, cx - length // 2), max(x1, cx + length // 2)
            else:
                length = int(lef.area[layer] * 1.3 / (x1 - x0)) + 2
                y0, y1 = min(y0, cy - length // 2), max(y1, cy + length // 2)
            text = f"{layer} ( {cx} {cy} ) RECT ( {x0 - cx} {y0 - cy} {x1 - cx} {y1 - cy} )"
            out.append(Element(text, lef, {}))
    return out


LANDING_MIN = 90     # nm along the wire, for the router to find a way onto it
LANDING_MAX = 400


def landing_rects(element):
    """The M2 and M3 wires of an element that a branch may land on: straight wires of some length."""
    if element.via is not None or len(element.points) < 2:
        return []
    return [r for r in element.rects if r[0] in LANDING_LAYERS and max(r[3] - r[1], r[4] - r[2]) >= LANDING_MIN]


def landing_box(rect, cx, cy):
    """A box of at most LANDING_MAX along a wire, centred on its point nearest to (cx, cy)."""
    layer, x0, y0, x1, y1 = rect
    half = LANDING_MAX // 2
    if x1 - x0 >= y1 - y0:
        px = min(max(cx, x0 + half), x1 - half) if x1 - x0 > LANDING_MAX else (x0 + x1) / 2
        return (layer, int(max(x0, px - half)), y0, int(min(x1, px + half)), y1)
    py = min(max(cy, y0 + half), y1 - half) if y1 - y0 > LANDING_MAX else (y0 + y1) / 2
    return (layer, x0, int(max(y0, py - half)), x1, int(min(y1, py + half)))


def distance(rect, cx, cy):
    return max(rect[1] - cx, 0, cx - rect[3]) + max(rect[2] - cy, 0, cy - rect[4])


# ---------------------------------------------------------------------------------------------------------------

def read_changes(path):
    changes = []
    for number, line in enumerate(open(path), 1):
        line = line.split("#")[0].strip()
        if not line:
            continue
        words = line.split()
        if len(words) != 3 or words[0] != "connect" or "/" not in words[1]:
            fail(f"{path}:{number}: cannot read '{line}'")
        inst, pin = words[1].rsplit("/", 1)
        kind, _, ref = words[2].partition(":")
        if kind not in ("new", "pin", "net") or not ref:
            fail(f"{path}:{number}: cannot read the net '{words[2]}'")
        changes.append((number, inst, pin, kind, ref))
    return changes


# Prepare
# Moves the pins of the change's connections, cuts the stubs of the pins that leave a routed net, picks each
# branch's landing on an M2 or M3 wire of the net that it joins, lists every touched net with the layers of
# its edit, and stops if an edit reaches V4. Writes the cut DEF, with each branch as a temporary net, and
# the router's list of temporary nets and landings. COMPONENTS is copied as it is, so no cell is added,
# removed, resized, moved or swapped.
def prepare(args):
    lef = Lef(args.lef)
    before, header, blocks, after, comps, vias = read_def(args.def_file, lef)
    names = [unescape(b.split()[1]) for b in blocks]
    by_name = {n: k for k, n in enumerate(names)}
    pin_net = {}
    for k, block in enumerate(blocks):
        head = block.split("+")[0]
        for a, b in re.findall(r"\( (\S+) (\S+) \)", head):
            pin_net[(unescape(a), b)] = names[k]
    changes = read_changes(args.changes)
    report = []
    say = report.append

    # Resolve every connection in the base
    moves = []
    for number, inst, pin, kind, ref in changes:
        if inst not in comps:
            fail(f"line {number}: no instance {inst}")
        master = comps[inst][0]
        if pin not in lef.macros[master][2]:
            fail(f"line {number}: {master} has no pin {pin}")
        if kind == "pin":
            rinst, rpin = ref.rsplit("/", 1)
            if (rinst, rpin) not in pin_net:
                fail(f"line {number}: {ref} is on no net of the base")
            target = ("old", pin_net[(rinst, rpin)])
        elif kind == "net":
            if ref not in by_name:
                fail(f"line {number}: no net {ref} in the base")
            target = ("old", ref)
        else:
            if ref in by_name:
                fail(f"line {number}: new net {ref} has the name of a net of the base")
            target = ("new", ref)
        moves.append((inst, pin, pin_net.get((inst, pin)), target))
    seen = set()
    for inst, pin, _, _ in moves:
        if (inst, pin) in seen:
            fail(f"{inst}/{pin} is connected twice")
        seen.add((inst, pin))

    spares = sorted({m[0] for m in moves if m[0].startswith("spare_")})
    others = sorted({m[0] for m in moves if not m[0].startswith("spare_")})
    for inst, pin, old, target in moves:
        if inst.startswith("spare_") and old is not None and "_tie_" not in old:
            fail(f"spare pin {inst}/{pin} is on {old}, not on its group's tie net")

    # Nets that lose pins, and the branches into nets of the base
    nets = {}

    def net(name):
        if name not in nets:
            nets[name] = parse_net(blocks[by_name[name]], lef, vias)
        return nets[name]

    leaving = defaultdict(list)
    for inst, pin, old, target in moves:
        if old is not None and target != ("old", old):
            leaving[old].append((inst, pin))
    branches = defaultdict(list)   # (net, key) -> pins
    for inst, pin, old, target in moves:
        if target[0] == "old" and target[1] != old:
            key = inst.rsplit("_", 1)[0] if inst.startswith("spare_") else inst
            branches[(target[1], key)].append((inst, pin))
    new_nets = defaultdict(list)
    for inst, pin, old, target in moves:
        if target[0] == "new":
            new_nets[target[1]].append((inst, pin))
    for name, pins in new_nets.items():
        if len(pins) < 2:
            fail(f"new net {name} has only {pins}")

    # The cut, the landings and the rejoins
    # A wire that touches a leaving pin's shapes goes with the pin, since it would short the pin's new net to
    # the old one. Leaves that the cut strands are pruned back to the rest of the net. A branch lands on the
    # nearest M2 or M3 shape of its net that the cut keeps. Where a net used a leaving pin's metal as a
    # through path, the cut splits it, and each split-off piece is joined again to the main piece by a
    # temporary net between landings on both, so no wire of the base is routed again.
    touched = sorted(set(leaving) | {n for n, _ in branches})
    temp = []
    removed = {}
    lone = defaultdict(list)
    patches = {}
    for name in touched:
        n = net(name)
        gone_pins = leaving.get(name, [])
        gone_rects = [pin_rects(comps, lef, *p) for p in gone_pins]
        stay_pins = [p for p in n.pins if p not in gone_pins]
        stay_rects = [pin_rects(comps, lef, *p) for p in stay_pins if p[0] != "PIN"]
        gone = set()
        for k, e in enumerate(n.elements):
            if any(touches(e.rects, g) for g in gone_rects):
                gone.add(k)
        anchors = {}
        for (bnet, key), pins in sorted(branches.items()):
            if bnet != name:
                continue
            cx, cy = centre([r for p in pins for r in pin_rects(comps, lef, *p)])
            best = None
            for k, e in enumerate(n.elements):
                if k in gone:
                    continue
                for r in landing_rects(e):
                    if best is None or distance(r, cx, cy) < best[0]:
                        best = (distance(r, cx, cy), k, r)
            if best is None:
                # Routing to the net's own pins would route the net again
                fail(f"net {name} has no M2 or M3 wire of at least {LANDING_MIN} nm left for the branch of {key}")
            box = landing_box(best[2], cx, cy)
            shared = [t for t in temp if t["joins"] == name and t["kind"] == "branch"
                      and any(touches([box], [b]) for b in t["landings"])]
            if shared:
                # Two branches that would land on one wire share one temporary net and its landing
                shared[0]["pins"] += pins
                continue
            anchors[key] = (best[1], box, best[0])
            temp.append({"net": f"m1_branch_{len(temp)}", "joins": name, "pins": pins, "landings": [box],
                         "kind": "branch", "distance_nm": best[0]})
        anchor_elements = {a[0] for a in anchors.values()}
        adjacent = {k: set() for k in range(len(n.elements))}
        for x in range(len(n.elements)):
            for y in range(x + 1, len(n.elements)):
                if touches(n.elements[x].rects, n.elements[y].rects):
                    adjacent[x].add(y)
                    adjacent[y].add(x)
        alive = [k for k in range(len(n.elements)) if k not in gone]
        while True:
            alive_set = set(alive)
            leaves = [k for k in alive if k not in anchor_elements and (
                          (len(adjacent[k] & alive_set) <= 1 and adjacent[k] & gone
                           and not any(touches(n.elements[k].rects, r) for r in stay_rects))
                          or dead_end(n.elements, k, adjacent, alive_set, gone, stay_rects))]
            if not leaves:
                break
            gone.update(leaves)
            alive = [k for k in alive if k not in leaves]
        removed[name] = [n.elements[k] for k in sorted(gone)]
        for e in removed[name]:
            high = [l for l in e.layers if ORDER.index(l) >= ORDER.index(HELD_FROM)]
            if high:
                fail(f"net {name}: the cut reaches {', '.join(high)} ({e.text})")
        patches[name] = min_area_patches(n.elements, alive, gone, adjacent, lef)
        n.elements = [n.elements[k] for k in alive] + patches[name]
        n.pins = stay_pins
        # Pieces left by the cut
        boxes = [a[1] for a in anchors.values()]
        pieces = components_of(n, boxes, comps, lef)
        if len(pieces) > 1:
            pieces.sort(key=lambda piece: -len(piece))
            main = pieces[0]
            main_rects = [r for node in main if node[0] == "wire" for r in landing_rects(n.elements[node[1]])]
            if not main_rects:
                fail(f"net {name}: the main piece left by the cut has no M2 or M3 shape")
            for piece in pieces[1:]:
                piece_rects = [r for node in piece if node[0] == "wire" for r in landing_rects(n.elements[node[1]])]
                pins = [node for node in piece if node[0] not in ("wire", "anchor")]
                if piece_rects:
                    best = min(((distance(m, (r[1] + r[3]) / 2, (r[2] + r[4]) / 2), r, m) for r in piece_rects
                                for m in main_rects), key=lambda t: t[0])
                    d, r, m = best
                    here = landing_box(r, (m[1] + m[3]) / 2, (m[2] + m[4]) / 2)
                    there = landing_box(m, (r[1] + r[3]) / 2, (r[2] + r[4]) / 2)
                    temp.append({"net": f"m1_branch_{len(temp)}", "joins": name, "pins": [],
                                 "landings": [here, there], "kind": "rejoin", "distance_nm": d})
                elif pins:
                    cx, cy = centre([x for p in pins for x in pin_rects(comps, lef, *p)])
                    m = min(main_rects, key=lambda t: distance(t, cx, cy))
                    temp.append({"net": f"m1_branch_{len(temp)}", "joins": name, "pins": pins,
                                 "landings": [landing_box(m, cx, cy)], "kind": "rejoin",
                                 "distance_nm": distance(m, cx, cy)})
                    lone[name] += pins
                else:
                    fail(f"net {name}: a piece with neither pins nor wires: {piece}")
        n.pins = [p for p in n.pins if p not in lone[name]]

    # The router's list and the cut DEF
    out_blocks = []
    moved = {(m[0], m[1]) for m in moves}
    for k, block in enumerate(blocks):
        name = names[k]
        if name in nets and (removed.get(name) or leaving.get(name) or lone.get(name)):
            out_blocks.append(nets[name].text())
        else:
            out_blocks.append(block)
    for t in temp:
        out_blocks.append(Net(t["net"], "", [tuple(p) for p in t["pins"]], [], "").text())
    for name, pins in sorted(new_nets.items()):
        out_blocks.append(Net(name, "", pins, [], "").text())
    count = len(out_blocks)
    with open(args.out_def, "w") as handle:
        handle.write(before)
        handle.write(f"NETS {count} ;\n")
        handle.write("\n".join(out_blocks) + "\n")
        handle.write(after)

    for name, added in patches.items():
        for e in added:
            say(f"patch on {name}: {e.text}")
    plan = {"moves": [[i, p, o, list(t)] for i, p, o, t in moves], "spares": spares, "others": others,
            "temporary": temp, "new_nets": {k: v for k, v in sorted(new_nets.items())},
            "removed": {k: [e.text for e in v] for k, v in removed.items()},
            "removed_layers": {k: sorted({l for e in v for l in e.layers}, key=ORDER.index) for k, v in removed.items()},
            "touched": touched, "patches": {k: [e.text for e in v] for k, v in patches.items() if v}}
    json.dump(plan, open(args.plan, "w"), indent=1)
    with open(args.out_tcl, "w") as handle:
        handle.write("# Generated by flow/m1_stage.py prepare: the branches of the change and their landings\n")
        handle.write("set m1_branches {\n")
        for t in temp:
            boxes = " ".join(f"{{{l} {x0} {y0} {x1} {y1}}}" for l, x0, y0, x1, y1 in t["landings"])
            handle.write(f"  {{{t['net']} {{{boxes}}}}}\n")
        handle.write("}\n")
        handle.write("set m1_new_nets {\n" + "".join(f"  {n}\n" for n in sorted(new_nets)) + "}\n")
        handle.write("set m1_spares {\n" + "".join(f"  {s}\n" for s in spares) + "}\n")

    # Report
    say(f"m1 stage: {len(changes)} connections, {len(spares)} spares used, {len(others)} cells of the base "
        f"with a pin moved")
    kinds = defaultdict(int)
    for s in spares:
        kinds[comps[s][0]] += 1
    say("spares used by kind: " + ", ".join(f"{k} {v}" for k, v in sorted(kinds.items())))
    say("spares used: " + " ".join(spares))
    say("cells of the base with a pin moved: " + " ".join(others))
    say(f"touched nets of the base: {len(touched)}; new nets: {len(new_nets)}; temporary nets: {len(temp)} "
        f"({sum(t['kind'] == 'branch' for t in temp)} branches to a landing, "
        f"{sum(t['kind'] == 'rejoin' for t in temp)} rejoins)")
    say("")
    say("touched net | pins leaving | branches | rejoins | layers of the cut | landing layers")
    for name in touched:
        lay = plan["removed_layers"].get(name, [])
        mine = [t for t in temp if t["joins"] == name]
        lands = sorted({b[0] for t in mine for b in t["landings"]})
        say(f"{name} | {len(leaving.get(name, []))} | {sum(t['kind'] != 'rejoin' for t in mine)} | "
            f"{sum(t['kind'] == 'rejoin' for t in mine)} | {' '.join(lay) or '-'} | {' '.join(lands) or '-'}")
    say("")
    say("temporary net | joins | kind | pins | landing (um) | distance from the pins (um) | nearest pin of the net")
    for t in temp:
        near = "-"
        if t["landings"]:
            layer, x0, y0, x1, y1 = t["landings"][0]
            base_pins = [p for p in nets[t["joins"]].pins if p[0] != "PIN"]
            if base_pins:
                near = min(base_pins, key=lambda p: distance(
                    (layer, x0, y0, x1, y1), *centre(pin_rects(comps, lef, *p))))
                near = f"{near[0]}/{near[1]}"
            where = f"{layer} ({(x0 + x1) / 2000:.3f}, {(y0 + y1) / 2000:.3f})"
        else:
            where = "the net's pins"
        pins = " ".join(f"{i}/{p}" for i, p in t["pins"]) or "-"
        say(f"{t['net']} | {t['joins']} | {t['kind']} | {pins} | {where} | {t['distance_nm'] / 1000:.2f} | {near}")
    say("")
    say(f"every cut lies below {HELD_FROM}; branches are routed on M2 to M4 with V1 to V3 from the pins on M1")
    text = "\n".join(report)
    print(text)
    open(args.report, "w").write(text + "\n")


# Splice
# Checks that every new wire lies on M1 to M4 and V1 to V3 and merges each branch into the net that it
# joins. Every other net keeps its DEF text. Each touched and new net must come out as one connected piece.
SPLITS = []


def on_landing(element, box):
    """A wire that the router drew along its landing pin, inside the landed wire's own shape.

    Merged, it would lie on the landed wire twice and close a loop between the join and the wire's end."""
    if element.via is not None or element.layer != box[0]:
        return False
    return all(box[1] <= r[1] and r[3] <= box[3] and box[2] <= r[2] and r[4] <= box[4] for r in element.rects) or \
        (not element.is_rect and len(element.points) == 2 and
         all(box[1] <= x <= box[3] and box[2] <= y <= box[4] for x, y in element.points))


def nodes(element, layer):
    """Points at which a DEF path element can be joined on a layer: its ends and its via."""
    if element.is_rect:
        return set()
    if element.via is not None:
        return {element.points[-1]} if any(r[0] == layer for r in element.rects) else set()
    if element.layer != layer:
        return set()
    return set(element.points)


def join_at_node(name, branch, elements, new, box, lef, vias):
    """Split the landing wire where the branch meets it, so that the join is a node of the net's paths.

    A path that starts in the middle of another path's segment touches it but is not joined to it in the
    DEF's wire graph, which leaves the net open for extraction. The split changes no shape."""
    layer = box[0]
    points = set()
    for e in new:
        if touches(e.rects, [box]):
            points |= nodes(e, layer)
    points = {p for p in points if box[1] <= p[0] <= box[3] and box[2] <= p[1] <= box[4]}
    if not points:
        fail(f"{branch} has no node on its landing of {name}")
    out = list(elements)
    for px, py in sorted(points):
        if any((px, py) in nodes(e, layer) for e in out):
            continue
        for k, e in enumerate(out):
            if e.is_rect or e.via is not None or e.layer != layer or len(e.points) != 2:
                continue
            (x1, y1), (x2, y2) = e.points
            inside = (x1 == x2 == px and min(y1, y2) < py < max(y1, y2)) or \
                     (y1 == y2 == py and min(x1, x2) < px < max(x1, x2))
            if inside:
                out[k:k + 1] = [Element(f"{layer} ( {x1} {y1} ) ( {px} {py} )", lef, vias),
                                Element(f"{layer} ( {px} {py} ) ( {x2} {y2} )", lef, vias)]
                SPLITS.append((name, layer, px, py))
                break
        else:
            fail(f"{branch} meets {name} at ({px}, {py}) on {layer}, off the centre line of its wires")
    return out


def splice(args):
    lef = Lef(args.lef)
    plan = json.load(open(args.plan))
    before, header, blocks, after, comps, vias = read_def(args.cut_def, lef)
    _, _, rblocks, _, _, rvias = read_def(args.routed_def, lef)
    vias.update(rvias)
    routed = {}
    wanted = {t["net"] for t in plan["temporary"]} | set(plan["new_nets"])
    for block in rblocks:
        name = unescape(block.split()[1])
        if name in wanted:
            routed[name] = parse_net(block, lef, vias)
    missing = sorted(wanted - set(routed))
    if missing:
        fail(f"the router's DEF lacks {missing}")
    report = []
    say = report.append
    added = {}
    for name in sorted(wanted):
        n = routed[name]
        if not n.elements:
            fail(f"{name} has no wires")
        for e in n.elements:
            bad = [l for l in e.layers if l not in CHANGE_LAYERS]
            if bad:
                fail(f"{name}: a new wire on {', '.join(bad)} ({e.text})")
        added[name] = n.elements
    names = [unescape(b.split()[1]) for b in blocks]
    joins = defaultdict(list)
    for t in plan["temporary"]:
        joins[t["joins"]].append(t)
    out = []
    merged = {}
    for k, block in enumerate(blocks):
        name = names[k]
        if name in {t["net"] for t in plan["temporary"]}:
            continue
        if name in plan["new_nets"]:
            n = parse_net(block, lef, vias)
            n.elements = added[name]
            merged[name] = n
            out.append(n.text())
        elif name in joins:
            n = parse_net(block, lef, vias)
            for t in joins[name]:
                n.pins += [tuple(p) for p in t["pins"]]
                for box in t["landings"]:
                    added[t["net"]] = [e for e in added[t["net"]] if not on_landing(e, box)]
                    n.elements = join_at_node(name, t["net"], n.elements, added[t["net"]], box, lef, vias)
                n.elements += added[t["net"]]
            merged[name] = n
            out.append(n.text())
        else:
            out.append(block)
    # Every touched and new net must be one connected piece
    for name, n in sorted(merged.items()):
        groups = components_of(n, [], comps, lef)
        if len(groups) != 1:
            fail(f"net {name} is in {len(groups)} pieces after the splice: {groups}")
    for name in plan["touched"]:
        if name in merged:
            continue
        block = blocks[names.index(name)]
        n = parse_net(block, lef, vias)
        if n.elements:
            groups = components_of(n, [], comps, lef)
            if len(groups) != 1:
                fail(f"net {name} is in {len(groups)} pieces after the cut: {groups}")
    with open(args.out_def, "w") as handle:
        handle.write(before)
        handle.write(f"NETS {len(out)} ;\n")
        handle.write("\n".join(out) + "\n")
        handle.write(after)

    # Run record: shapes removed and added per net, by layer
    def count(elements):
        c = defaultdict(int)
        for e in elements:
            for l in e.layers:
                c[l] += 1
        return " ".join(f"{l} {c[l]}" for l in ORDER if c[l])

    say("net | pins | shapes removed, by layer | shapes added, by layer")
    for name in sorted(set(plan["touched"]) | set(plan["new_nets"])):
        rem = [Element(t, lef, vias) for t in plan["removed"].get(name, [])]
        add = []
        if name in plan["new_nets"]:
            add = added[name]
        for t in joins.get(name, []):
            add += added[t["net"]]
        add += [Element(t, lef, vias) for t in plan["patches"].get(name, [])]
        pins = len(merged[name].pins) if name in merged else "-"
        say(f"{name} | {pins} | {count(rem) or '-'} | {count(add) or '-'}")
    all_added = [e for v in added.values() for e in v]
    layers = sorted({l for e in all_added for l in e.layers}, key=ORDER.index)
    say("")
    say(f"m1 splice: {len(plan['temporary'])} branches merged into {len(joins)} nets of the base, "
        f"{len(plan['new_nets'])} new nets, {len(all_added)} wire elements added on {' '.join(layers)}, "
        f"{len(SPLITS)} landing wires split at their joins; "
        f"every touched and new net is one connected piece")
    text = "\n".join(report)
    print(text)
    open(args.report, "w").write(text + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    sub = parser.add_subparsers(dest="step", required=True)
    p = sub.add_parser("prepare")
    p.add_argument("--def", dest="def_file", required=True)
    p.add_argument("--changes", required=True)
    p.add_argument("--lef", nargs="+", required=True)
    p.add_argument("--out-def", required=True)
    p.add_argument("--out-tcl", required=True)
    p.add_argument("--plan", required=True)
    p.add_argument("--report", required=True)
    s = sub.add_parser("splice")
    s.add_argument("--cut-def", required=True)
    s.add_argument("--routed-def", required=True)
    s.add_argument("--plan", required=True)
    s.add_argument("--lef", nargs="+", required=True)
    s.add_argument("--out-def", required=True)
    s.add_argument("--report", required=True)
    args = parser.parse_args()
    prepare(args) if args.step == "prepare" else splice(args)


if __name__ == "__main__":
    main()
