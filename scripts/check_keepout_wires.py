#!/usr/bin/env python3
# Keep-out wiring check

import argparse
import re
import sys

LOW_LAYERS = {"M1", "M2", "M3", "M4"}
SIZE_UM = 25.0
CENTRE_X = 0.40
CENTRE_Y = 0.55


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def segment_box(layer_width, start, end):
    half = layer_width / 2
    return (min(start[0], end[0]) - half, min(start[1], end[1]) - half,
            max(start[0], end[0]) + half, max(start[1], end[1]) + half)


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

    # Collect the routed shapes of every net
    offenders = []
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
                        if layer in LOW_LAYERS and overlaps(patch, keepout):
                            offenders.append(f"{net} {layer} patch")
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
                if layer in LOW_LAYERS:
                    for start, end in zip(points, points[1:]):
                        wires += 1
                        if overlaps(segment_box(width_dbu, start, end), keepout):
                            offenders.append(f"{net} {layer}")
                    if len(points) == 1 and overlaps(segment_box(width_dbu, points[0], points[0]), keepout):
                        offenders.append(f"{net} {layer}")
                for via, point in vias:
                    if re.match(r"^(V[1-4]|VIA[1-4]\d|M[1-4]_M[2-5])", via, re.I) or any(
                            layer_name in via for layer_name in ("M1", "M2", "M3", "M4")):
                        if keepout[0] <= point[0] <= keepout[2] and keepout[1] <= point[1] <= keepout[3]:
                            offenders.append(f"{net} via {via}")

    # Report
    print(f"check_keepout_wires: {wires} wire segments on M1 to M4 read")
    if wires == 0:
        print("check_keepout_wires: FAIL no routed segment on M1 to M4 was read")
        return 1
    if offenders:
        print(f"check_keepout_wires: FAIL {len(offenders)} shapes below M5 inside the keep-out: {offenders[:5]}")
        return 1
    print("check_keepout_wires: PASS no wire or via below M5 inside the keep-out")
    return 0


if __name__ == "__main__":
    sys.exit(main())
