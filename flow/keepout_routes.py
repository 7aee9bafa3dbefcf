# ----------------------------------------------------------------------------
# keepout_routes.py  Signal wires of a routed DEF inside the keep-out
# ----------------------------------------------------------------------------

import re
import sys

LOW_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4"}


def main():
    if len(sys.argv) != 6:
        sys.exit("usage: keepout_routes.py DEF X1 Y1 X2 Y2 (keep-out in um)")
    path = sys.argv[1]
    x1, y1, x2, y2 = (float(value) for value in sys.argv[2:])

    units = None
    in_nets = False
    nets = 0
    segments = 0
    inside = []
    layers = set()
    net = None
    point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
    with open(path) as layout:
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("NETS "):
                in_nets = True
            elif line.startswith("END NETS"):
                in_nets = False
            elif in_nets:
                text = line.strip()
                if text.startswith("- "):
                    net = text.split()[1]
                    nets += 1
                match = re.search(r"(?:ROUTED|NEW)\s+(\S+)\s+(.*)", text)
                if match:
                    layers.add(match.group(1))
                if not match or match.group(1) not in LOW_LAYERS:
                    continue
                x = y = None
                previous = None
                for px, py in point.findall(match.group(2)):
                    x = x if px == "*" else int(px)
                    y = y if py == "*" else int(py)
                    segments += 1
                    low_x, high_x = sorted((x, previous[0] if previous else x))
                    low_y, high_y = sorted((y, previous[1] if previous else y))
                    if low_x / units < x2 and high_x / units > x1 and low_y / units < y2 and high_y / units > y1:
                        inside.append(net)
                    previous = (x, y)
    if units is None or nets == 0:
        sys.exit(f"{path}: no units or no nets read")
    names = sorted(set(inside))
    print(f"{nets} nets, {segments} points on Metal1 to Metal4, {len(inside)} segments inside the keep-out "
          f"{' '.join(names[:5])}")
    print(f"signal layers {' '.join(sorted(layers))}")
    sys.exit(1 if inside else 0)


main()
