# ----------------------------------------------------------------------------
# views_report.py  Pin sides and keep-out layers of the written views
# ----------------------------------------------------------------------------

import re
import sys
from collections import defaultdict

import klayout.db as db

SINGLE_PINS = {"clk", "rst_n", "s_axi_aclk", "s_axi_aresetn", "scan_en", "test_mode"}

LAYERS = [("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50),
          ("Metal5", 67), ("TopMetal1", 126), ("TopMetal2", 134)]


def read_lef(path):
    size = None
    pins = []
    obstructions = []
    pin = None
    layer = None
    in_obstructions = False
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "OBS":
                in_obstructions = True
            elif in_obstructions and words[0] == "LAYER":
                layer = words[1]
            elif in_obstructions and words[0] == "RECT":
                obstructions.append((layer, *(float(value) for value in words[1:5])))
            elif in_obstructions and words[0] == "END":
                in_obstructions = False
            elif words[0] == "PIN":
                pin = {"name": words[1], "use": "SIGNAL", "shapes": []}
            elif pin and words[0] == "USE":
                pin["use"] = words[1]
            elif pin and words[0] == "LAYER":
                layer = words[1]
            elif pin and words[0] == "RECT":
                pin["shapes"].append((layer, *(float(value) for value in words[1:5])))
            elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin["name"]:
                pins.append(pin)
                pin = None
    if size is None or not pins:
        sys.exit(f"{path}: no macro size or no pins")
    return size, pins, obstructions


def interface(name):
    if name in SINGLE_PINS:
        return name
    match = re.match(r"(s_axi_|[a-z]+[0-9]?_)", name)
    return match.group(1) if match else re.sub(r"\[.*", "", name)


def side(shape, width, height):
    layer, x1, y1, x2, y2 = shape
    edges = {"west": x1, "east": width - x2, "south": y1, "north": height - y2}
    return min(edges, key=edges.get)


def pin_report(size, pins, output):
    width, height = size
    groups = defaultdict(list)
    supplies = defaultdict(list)
    for pin in pins:
        if not pin["shapes"]:
            sys.exit(f"pin {pin['name']} has no shape")
        if pin["use"] in ("POWER", "GROUND"):
            supplies[pin["name"]].extend(pin["shapes"])
            continue
        shape = pin["shapes"][0]
        edge = side(shape, width, height)
        along = (shape[1] + shape[3]) / 2 if edge in ("north", "south") else (shape[2] + shape[4]) / 2
        groups[(edge, interface(pin["name"]), shape[0])].append(along)

    with open(output, "w") as report:
        report.write(f"outline_um  {width:.2f} x {height:.2f}\n\n")
        report.write(f"{'side':<6} {'interface':<14} {'layer':<8} {'pins':>5} {'from_um':>9} {'to_um':>9}\n")
        order = {"north": 0, "west": 1, "east": 2, "south": 3}
        for (edge, prefix, layer), places in sorted(groups.items(), key=lambda item: (order[item[0][0]], min(item[1]))):
            report.write(f"{edge:<6} {prefix:<14} {layer:<8} {len(places):>5} {min(places):>9.2f} {max(places):>9.2f}\n")
        report.write(f"\n{'total':<6} {'':<14} {'':<8} {sum(len(places) for places in groups.values()):>5}\n\n")
        report.write(f"{'supply':<6} {'layer':<10} {'shapes':>6} {'width_um':>9} {'first_x_um':>11} {'pitch_um':>9}\n")
        for name, shapes in sorted(supplies.items()):
            for layer in sorted({shape[0] for shape in shapes}):
                on_layer = sorted(shape for shape in shapes if shape[0] == layer)
                widths = sorted({round(shape[3] - shape[1], 3) for shape in on_layer})
                centres = sorted({round((shape[1] + shape[3]) / 2, 3) for shape in on_layer})
                pitch = centres[1] - centres[0] if len(centres) > 1 else 0.0
                report.write(f"{name:<6} {layer:<10} {len(on_layer):>6} {widths[0]:>9.2f} {centres[0]:>11.2f} {pitch:>9.2f}\n")


def keepout_report(gds, size, obstructions, keepout, output):
    width, height = size
    layout = db.Layout()
    layout.read(gds)
    top = layout.top_cell()
    scale = 1.0 / layout.dbu
    box = db.Box(round((width - keepout) * scale), 0, round(width * scale), round(keepout * scale))
    area = box.area() / scale ** 2
    with open(output, "w") as report:
        report.write(f"keepout_um  {width - keepout:.2f} 0.00 {width:.2f} {keepout:.2f}\n\n")
        report.write(f"{'layer':<10} {'gds_shapes':>10} {'gds_um2':>9} {'gds_pct':>8} {'lef_obs_um2':>12}\n")
        for name, number in LAYERS:
            index = layout.find_layer(number, 0)
            drawn = db.Region()
            if index is not None:
                drawn = db.Region(top.begin_shapes_rec_touching(index, box)) & db.Region(box)
                drawn.merge()
            blocked = db.Region()
            for layer, x1, y1, x2, y2 in obstructions:
                if layer == name:
                    blocked.insert(db.Box(round(x1 * scale), round(y1 * scale), round(x2 * scale), round(y2 * scale)))
            blocked = (blocked & db.Region(box)).merged()
            covered = drawn.area() / scale ** 2
            report.write(f"{name:<10} {drawn.count():>10} {covered:>9.1f} {100.0 * covered / area:>8.2f}"
                         f" {blocked.area() / scale ** 2:>12.1f}\n")


def main():
    if len(sys.argv) != 6:
        sys.exit("usage: views_report.py LEF GDS KEEPOUT_UM PINS_REPORT KEEPOUT_REPORT")
    lef, gds, keepout, pins_output, keepout_output = sys.argv[1:]
    size, pins, obstructions = read_lef(lef)
    pin_report(size, pins, pins_output)
    keepout_report(gds, size, obstructions, float(keepout), keepout_output)


if __name__ == "__main__":
    main()
