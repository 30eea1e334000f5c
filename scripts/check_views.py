#!/usr/bin/env python3
"""Checks dmap's hand-off views: the LEF abstract against the routed
database, and the Liberty models against the flat block at SS and FF.

    python3 scripts/check_views.py VIEW_DIR DATA_DIR
"""

import argparse
import re
import sys
from pathlib import Path

# The model may differ from the flat block by a third of the setup
# uncertainty, which the top's margin then still covers.
TOLERANCE = 10.0
# The views' reference arrival must be the flat block's, to the figure's
# rounding
REFERENCE_TOLERANCE = 0.1
CORNERS = ("slow", "fast")
# Port checks that the model can't carry, with the reason. They are
# printed, and the flat block must meet them.
NOT_MODELLED = {
    ("apb_rst_n", "setup"): "its path to the core's synchroniser crosses from apb_clk "
    "and is bounded without clock latency, while the model's setup arc holds the insertion",
}
ROUTING_LAYERS = tuple(f"M{index}" for index in range(1, 10))
SUPPLY_LAYERS = ("M8", "M9")
PIN_DEPTH = 0.2

failures = []


def fail(text):
    failures.append(text)
    print(f"FAIL: {text}")


def close(a, b, eps=0.0005):
    return abs(a - b) <= eps


def rect_key(layer, rect):
    return (layer,) + tuple(round(value, 3) for value in rect)


def read_data(path):
    """Records of a data file by kind; the file must end with its end record."""
    if not path.exists():
        sys.exit(f"ERROR: no data at {path}")
    records = {"port": {}, "clock": {}, "reference": {}, "pin": [], "strap": [], "die": None}
    ended = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        kind = fields[0]
        try:
            if kind == "view":
                continue
            if kind == "end":
                ended = True
            elif kind == "port":
                name, direction, setup, hold = fields[1:5]
                records["port"][name] = (
                    direction,
                    None if setup == "none" else float(setup),
                    None if hold == "none" else float(hold),
                )
            elif kind == "clock":
                records["clock"][fields[1]] = (float(fields[2]), float(fields[3]), int(fields[4]))
            elif kind == "reference":
                records["reference"][fields[1]] = (fields[2], float(fields[3]))
            elif kind == "die":
                records["die"] = (float(fields[1]), float(fields[2]))
            elif kind == "pin":
                name, use, layer = fields[1:4]
                records["pin"].append((name, use, layer, tuple(float(v) for v in fields[4:8])))
            elif kind == "strap":
                name, layer = fields[1:3]
                records["strap"].append((name, layer, tuple(float(v) for v in fields[3:7])))
            else:
                raise ValueError(kind)
        except (ValueError, IndexError):
            sys.exit(f"ERROR: {path} line {number} can't be read: {line!r}")
    if not ended:
        sys.exit(f"ERROR: {path} has no end record")
    return records


def read_lef(path):
    """Size, pins {name: (use, [(layer, rect)])} and blockages [(layer, rect)]."""
    if not path.exists():
        sys.exit(f"ERROR: no abstract at {path}")
    size = None
    pins = {}
    blockages = []
    section = None
    pin = None
    layer = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            section, pin, layer = "pin", words[1], None
            pins[pin] = ["SIGNAL", []]
        elif words[0] == "USE" and section == "pin":
            pins[pin][0] = words[1]
        elif words[0] == "OBS":
            section, layer = "obs", None
        elif words[0] == "LAYER" and section in ("pin", "obs"):
            layer = words[1]
        elif words[0] == "RECT" and section in ("pin", "obs"):
            if layer is None or len(words) != 5:
                sys.exit(f"ERROR: {path} line {number} can't be read: {line!r}")
            rect = tuple(float(value) for value in words[1:5])
            if section == "pin":
                pins[pin][1].append((layer, rect))
            else:
                blockages.append((layer, rect))
        elif words[0] in ("POLYGON", "PATH", "VIA"):
            sys.exit(f"ERROR: {path} line {number}: {words[0]} is not read by this check")
        elif words[0] == "END" and len(words) == 2 and section == "pin" and words[1] == pin:
            section = None
        elif words[0] == "END" and len(words) == 1 and section == "obs":
            section = None
    if size is None:
        sys.exit(f"ERROR: {path} has no SIZE")
    return size, pins, blockages


def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


def union_area(rects):
    xs = sorted({x for r in rects for x in (r[0], r[2])})
    ys = sorted({y for r in rects for y in (r[1], r[3])})
    area = 0.0
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
            if any(r[0] <= cx <= r[2] and r[1] <= cy <= r[3] for r in rects):
                area += (x1 - x0) * (y1 - y0)
    return area


def on_outline(rect, side, half):
    """Whether a pin shape lies inside the L with one side on its outline."""
    x0, y0, x1, y1 = rect
    eps = 0.0005
    edges = (
        ("south", close(y0, 0) and x1 <= side + eps),
        ("west", close(x0, 0) and y1 <= side + eps),
        ("east", close(x1, side) and y1 <= half + eps),
        ("north", close(y1, side) and x1 <= half + eps),
        ("notch floor", close(y1, half) and x0 >= half - eps),
        ("notch wall", close(x1, half) and y0 >= half - eps),
    )
    return [name for name, hit in edges if hit]


def check_abstract(view_dir, flat):
    size, pins, blockages = read_lef(view_dir / "dmap.lef")
    side, height = flat["die"]
    half = side / 2
    notch = (half, half, side, side)
    print(f"Abstract: {len(pins)} pins, {len(blockages)} blockage shapes, size {size[0]} by {size[1]}")
    if not (close(size[0], side) and close(size[1], height)):
        fail(f"abstract size {size} is not the die's {side} by {height}")

    # The L on every routing layer, nothing in the notch
    by_layer = {}
    for layer, rect in blockages:
        by_layer.setdefault(layer, []).append(rect)
    l_area = side * side * 3 / 4
    for layer in ROUTING_LAYERS:
        rects = by_layer.get(layer, [])
        area = union_area(rects)
        if abs(area - l_area) > 0.01:
            fail(f"blockage on {layer} covers {area:.2f} um2, not the L's {l_area:.2f} um2")
    shapes = [(layer, rect, "blockage") for layer, rect in blockages]
    shapes += [(layer, rect, name) for name, (_, geometry) in pins.items() for layer, rect in geometry]
    for layer, rect, owner in shapes:
        if overlap(rect, notch) > 1e-6:
            fail(f"{owner} has a {layer} shape {rect} in the notch")
        if rect[0] < 0 or rect[1] < 0 or rect[2] > side or rect[3] > side:
            fail(f"{owner} has a {layer} shape {rect} outside the outline")

    # Signal pins: the database's shapes exactly, on the outline
    db_signal = {}
    for name, use, layer, rect in flat["pin"]:
        if use not in ("POWER", "GROUND"):
            db_signal.setdefault(name, set()).add(rect_key(layer, rect))
    lef_signal = {name: geometry for name, (use, geometry) in pins.items() if use not in ("POWER", "GROUND")}
    for name in sorted(set(db_signal) - set(lef_signal)):
        fail(f"pin {name} of the database is missing from the abstract")
    for name in sorted(set(lef_signal) - set(db_signal)):
        fail(f"pin {name} of the abstract is not in the database")
    edges_used = {}
    for name in sorted(set(db_signal) & set(lef_signal)):
        lef_shapes = {rect_key(layer, rect) for layer, rect in lef_signal[name]}
        if lef_shapes != db_signal[name]:
            fail(f"pin {name}: abstract {sorted(lef_shapes)}, database {sorted(db_signal[name])}")
        for layer, rect in lef_signal[name]:
            edges = on_outline(rect, side, half)
            depth = min(rect[2] - rect[0], rect[3] - rect[1])
            if not edges or depth > PIN_DEPTH + 0.0005:
                fail(f"pin {name} shape {rect} on {layer} is not on the outline")
            for edge in edges:
                edges_used[edge] = edges_used.get(edge, 0) + 1
    print(f"Signal pins: {len(lef_signal)} in the abstract, {len(db_signal)} in the database; "
          + ", ".join(f"{count} on the {edge}" for edge, count in sorted(edges_used.items())))

    # Supply pins: M8 and M9 only, each shape a strap or pin of the database's
    # net, cut back to the outline
    db_supply = {}
    supply_shapes = [(name, layer, rect) for name, use, layer, rect in flat["pin"]
                     if use in ("POWER", "GROUND") and layer in SUPPLY_LAYERS]
    for name, layer, rect in supply_shapes + flat["strap"]:
        clipped = tuple(min(max(value, 0.0), side) for value in rect)
        db_supply.setdefault(name, set()).add(rect_key(layer, clipped))
    lef_supply = {name: geometry for name, (use, geometry) in pins.items() if use in ("POWER", "GROUND")}
    for name in ("VDD", "VSS"):
        geometry = lef_supply.get(name)
        if not geometry:
            fail(f"supply pin {name} is missing from the abstract")
            continue
        layers = {layer for layer, _ in geometry}
        if layers != set(SUPPLY_LAYERS):
            fail(f"supply pin {name} is on {sorted(layers)}, not M8 and M9 alone")
        unknown = [(layer, rect) for layer, rect in geometry if rect_key(layer, rect) not in db_supply.get(name, set())]
        for layer, rect in unknown[:5]:
            fail(f"supply pin {name}: {layer} shape {rect} is no strap or pin of the database")
        counts = {layer: sum(1 for shape_layer, _ in geometry if shape_layer == layer) for layer in SUPPLY_LAYERS}
        print(f"Supply pin {name}: {counts['M8']} shapes on M8, {counts['M9']} on M9")
    for name in sorted(set(lef_supply) - {"VDD", "VSS"}):
        fail(f"supply pin {name} of the abstract is not VDD or VSS")


def check_timing(corner, flat, model):
    worst = {}
    compared = 0
    untimed = []
    for name in sorted(set(flat["port"]) | set(model["port"])):
        if name not in flat["port"] or name not in model["port"]:
            fail(f"{corner}: port {name} is in one view only")
            continue
        direction = flat["port"][name][0]
        for index, check in ((1, "setup"), (2, "hold")):
            flat_slack = flat["port"][name][index]
            model_slack = model["port"][name][index]
            if flat_slack is None and model_slack is None:
                untimed.append(f"{check} of {name}")
                continue
            if flat_slack is None or model_slack is None:
                fail(f"{corner}: {check} of {name} is timed in one view only "
                     f"(flat {flat_slack}, model {model_slack})")
                continue
            if (name, check) in NOT_MODELLED:
                print(f"{corner}: {check} of {name} not compared, because {NOT_MODELLED[name, check]} "
                      f"(flat {flat_slack:.1f} ps, model {model_slack:.1f} ps)")
                if flat_slack < 0:
                    fail(f"{corner}: {check} slack of {name} is {flat_slack:.1f} ps flat")
                continue
            compared += 1
            difference = model_slack - flat_slack
            key = (direction, check)
            if key not in worst or abs(difference) > abs(worst[key][0]):
                worst[key] = (difference, name, flat_slack, model_slack)
            if abs(difference) > TOLERANCE:
                fail(f"{corner}: {check} slack of {name} is {model_slack:.1f} ps by the model, "
                     f"{flat_slack:.1f} ps flat ({difference:+.1f})")
    print(f"{corner}: {compared} port checks compared, {len(untimed)} untimed in both views"
          + (f" ({', '.join(untimed[:3])}, ...)" if untimed else ""))
    for (direction, check), (difference, name, flat_slack, model_slack) in sorted(worst.items()):
        print(f"  {direction:6} {check:5}: largest difference {difference:+.1f} ps at {name} "
              f"(flat {flat_slack:.1f}, model {model_slack:.1f})")

    for clock in ("core_clk", "apb_clk"):
        if clock not in flat["clock"] or clock not in model["clock"]:
            fail(f"{corner}: no insertion of {clock}")
            continue
        flat_min, flat_max, sinks = flat["clock"][clock]
        model_min, model_max, _ = model["clock"][clock]
        print(f"{corner}: {clock} insertion flat {flat_min:.1f} to {flat_max:.1f} ps over {sinks} pins, "
              f"model {model_min:.1f} to {model_max:.1f} ps")
        for side, flat_value, model_value in (("min", flat_min, model_min), ("max", flat_max, model_max)):
            if abs(model_value - flat_value) > TOLERANCE:
                fail(f"{corner}: {side} insertion of {clock} is {model_value:.1f} ps by the model, "
                     f"{flat_value:.1f} ps flat")

        if clock not in flat["reference"] or clock not in model["reference"]:
            fail(f"{corner}: no reference arrival of {clock}")
            continue
        register, flat_value = flat["reference"][clock]
        _, view_value = model["reference"][clock]
        print(f"{corner}: {clock} reference arrival {view_value:.1f} ps by the views, "
              f"{flat_value:.1f} ps flat at {register}")
        if abs(view_value - flat_value) > REFERENCE_TOLERANCE:
            fail(f"{corner}: reference arrival of {clock} is {view_value:.1f} ps by the views, "
                 f"{flat_value:.1f} ps flat")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("view_dir", type=Path)
    parser.add_argument("data_dir", type=Path)
    args = parser.parse_args()

    data = {}
    for corner in CORNERS:
        for view in ("flat", "model"):
            data[view, corner] = read_data(args.data_dir / f"{view}_{corner}.tsv")
    if data["flat", "slow"]["die"] is None or not data["flat", "slow"]["pin"]:
        sys.exit("ERROR: the flat data holds no die or pins")

    check_abstract(args.view_dir, data["flat", "slow"])
    for corner in CORNERS:
        check_timing(corner, data["flat", corner], data["model", corner])

    if failures:
        print(f"VIEWS CHECK FAIL: {len(failures)} misses, tolerance {TOLERANCE:.0f} ps")
        sys.exit(1)
    print(f"VIEWS CHECK PASS: tolerance {TOLERANCE:.0f} ps")


if __name__ == "__main__":
    main()
