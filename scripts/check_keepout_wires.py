#!/usr/bin/env python3
# Keep-out wiring check

import argparse
import re
import sys

LOW_LAYERS = {"M1", "M2", "M3", "M4"}
SIZE_UM = 25.0
CENTRE_X = 0.40
CENTRE_Y = 0.55
CORRIDOR_UM = 5.0
CORRIDOR_INSET_UM = 1.0


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def segment_box(layer_width, start, end):
    half = layer_width / 2
    return (min(start[0], end[0]) - half, min(start[1], end[1]) - half,
            max(start[0], end[0]) + half, max(start[1], end[1]) + half)


def via_metals(name, table):
    """Metal layers of a via, from the DEF's own definitions or a technology via's name."""
    if name in table:
        return table[name]
    match = re.match(r"(?i)^via(\d)_?(\d)", name)
    if match:
        return {f"M{match.group(1)}", f"M{match.group(2)}"}
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    arguments = parser.parse_args()

    # Read the die and the units
    with open(arguments.def_file) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]

    # Place the keep-out as the specification does
    width = die[2] - die[0]
    height = die[3] - die[1]
    half = SIZE_UM * units / 2
    centre_x = die[0] + CENTRE_X * width
    centre_y = die[1] + CENTRE_Y * height
    keepout = (centre_x - half, centre_y - half, centre_x + half, centre_y + half)
    print(f"check_keepout_wires: keep-out {[round(value / units, 2) for value in keepout]} um in {arguments.def_file}")

    # Place the monitor corridor: M7 to the north edge, M5 and M6 where it crosses the keep-out
    corridor_right = keepout[2] - CORRIDOR_INSET_UM * units
    corridor_left = corridor_right - CORRIDOR_UM * units
    corridor = (corridor_left, keepout[1], corridor_right, die[3])
    corridor_foot = (corridor_left, keepout[1], corridor_right, keepout[3])
    print(f"check_keepout_wires: corridor {[round(value / units, 2) for value in corridor]} um")
    regions = [("keep-out", keepout, LOW_LAYERS), ("corridor", corridor, {"M7"}),
               ("corridor foot", corridor_foot, {"M5", "M6"})]

    def intruded(layers, box):
        return [name for name, region, region_layers in regions
                if layers & region_layers and overlaps(box, region)]

    # Read the metal layers of the vias that the DEF defines
    via_table = {}
    vias_section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.M | re.S)
    if vias_section:
        for definition in vias_section.group(1).split(";"):
            name_match = re.match(r"\s*-\s+(\S+)", definition)
            if name_match:
                via_table[name_match.group(1)] = set(re.findall(r"\b(M\d)\b", definition))

    # Collect the routed shapes of every net
    offenders = []
    unknown_vias = set()
    wires = 0
    for section in ("SPECIALNETS", "NETS"):
        match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.M | re.S)
        if not match:
            print(f"check_keepout_wires: FAIL no {section} section")
            return 1
        for statement in match.group(1).split(";"):
            name_match = re.match(r"\s*-\s+(\S+)", statement)
            if not name_match:
                continue
            net = name_match.group(1)
            for piece in re.split(r"\+ (?:ROUTED|FIXED|COVER|SHIELD \S+)|\bNEW\b", statement)[1:]:
                tokens = piece.replace("(", " ( ").replace(")", " ) ").split()
                if not tokens:
                    continue
                layer = tokens[0]
                position = 1
                width_dbu = 0
                if section == "SPECIALNETS" and position < len(tokens) and tokens[position].isdigit():
                    width_dbu = int(tokens[position])
                    position += 1
                points = []
                vias = []
                while position < len(tokens):
                    if tokens[position] == "RECT" and points:
                        # A patch is given relative to the last point
                        low_x, low_y, high_x, high_y = (int(value) for value in tokens[position + 2:position + 6])
                        base = points[-1]
                        patch = (base[0] + low_x, base[1] + low_y, base[0] + high_x, base[1] + high_y)
                        for region in intruded({layer}, patch):
                            offenders.append(f"{net} {layer} patch in the {region}")
                        position = tokens.index(")", position) + 1
                    elif tokens[position] == "(":
                        x_text, y_text = tokens[position + 1], tokens[position + 2]
                        previous = points[-1] if points else (0, 0)
                        x = previous[0] if x_text == "*" else int(x_text)
                        y = previous[1] if y_text == "*" else int(y_text)
                        points.append((x, y))
                        position = tokens.index(")", position) + 1
                    elif tokens[position] in ("+", "SHAPE", "MASK", "VIRTUAL") or tokens[position].isdigit():
                        position += 1
                    else:
                        if points:
                            vias.append((tokens[position], points[-1]))
                        position += 1
                for start, end in zip(points, points[1:]):
                    if layer in LOW_LAYERS:
                        wires += 1
                    for region in intruded({layer}, segment_box(width_dbu, start, end)):
                        offenders.append(f"{net} {layer} in the {region}")
                if len(points) == 1:
                    for region in intruded({layer}, segment_box(width_dbu, points[0], points[0])):
                        offenders.append(f"{net} {layer} in the {region}")
                for via, point in vias:
                    via_layers = via_metals(via, via_table)
                    if via_layers is None:
                        unknown_vias.add(via)
                        continue
                    for region in intruded(via_layers, (point[0], point[1], point[0] + 1, point[1] + 1)):
                        offenders.append(f"{net} via {via} in the {region}")

    # Report
    print(f"check_keepout_wires: {wires} wire segments on M1 to M4 read")
    if unknown_vias:
        print(f"check_keepout_wires: FAIL vias of unknown layers: {sorted(unknown_vias)[:5]}")
        return 1
    if wires == 0:
        print("check_keepout_wires: FAIL no routed segment on M1 to M4 was read")
        return 1
    if offenders:
        print(f"check_keepout_wires: FAIL {len(offenders)} shapes in the keep-out or the corridor: {offenders[:5]}")
        return 1
    print("check_keepout_wires: PASS no wire or via below M5 inside the keep-out, none on M7 in the corridor"
          " and none on M5 or M6 where it crosses the keep-out")
    return 0


if __name__ == "__main__":
    sys.exit(main())
