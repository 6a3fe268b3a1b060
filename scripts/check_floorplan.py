#!/usr/bin/env python3
"""Hold a placed DEF and the flow settings to the floorplan targets of the partition or the top.

    check_floorplan.py LEVEL PLACED.def [POWER_SOURCES.toml]    the top's supply taps, beside the DEF by default
    check_floorplan.py --routed LEVEL FINAL.def [...]             utilization is then reported, not judged
    check_floorplan.py --rotate-first-macro BAD.def PLACED.def    writes a copy with one macro turned

Prints every item as PASS or FAIL and exits 1 on any FAIL, or when the check cannot run.
"""
import os
import re
import sys
import tomllib

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
SRAM = "RM_IHPSG13_1P_512x64_c2_bm_bist"
LEFS = [
    os.path.join(KIT, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
    os.path.join(KIT, "sg13g2_sram", "lef", SRAM + ".lef"),
]
UTIL_TOLERANCE = 0.03
MAX_CHANNEL = 30.0
LAYERS_BELOW_TM2 = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
                    "TopVia1", "TopMetal1"]
PARTITION_ORIENT = {"u_part_nw": "N", "u_part_ne": "FN", "u_part_sw": "FS", "u_part_se": "S"}
SIGNAL_TOP_LAYER = {"erg_part": "Metal5", "erg": "TopMetal1"}
TAPS_PER_RAIL = 6


class Report:
    def __init__(self):
        self.failed = 0

    def item(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}")
        if not ok:
            self.failed += 1

    def figure(self, name, detail):
        print(f"INFO  {name}: {detail}")


# INPUTS

def read_cfg(level):
    settings = {}
    with open(f"flow/{level}.cfg.tcl") as cfg:
        for line in cfg:
            line = line.split(";#")[0].strip()
            match = re.match(r"set\s+(\w+)\s+(.+)$", line)
            if match:
                value = match.group(2).strip().strip("{}")
                try:
                    settings[match.group(1)] = float(value)
                except ValueError:
                    settings[match.group(1)] = value
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    text = open(path).read()
    design = {"units": 1000.0, "rows": [], "components": {}, "pins": {}, "blockages": [],
              "special": [], "supply": {}, "vias": {}}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if units:
        design["units"] = float(units.group(1))
    scale = design["units"]
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = tuple(float(v) / scale for v in die.groups())

    for row in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(\d+)\s+(\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                           text, re.M):
        site, x, y, nx, ny, sx, sy = row.groups()
        width = int(nx) * float(sx) / scale if int(nx) > 1 else 0.48
        design["rows"].append((float(x) / scale, float(y) / scale, float(x) / scale + width,
                               float(y) / scale + 3.78))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for entry in section.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        halo = re.search(r"\+\s+HALO\s+(?:SOFT\s+)?(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)", rest)
        design["components"][name.replace("\\", "")] = {
            "master": master,
            "placed": place is not None,
            "x": float(place.group(2)) / scale if place else None,
            "y": float(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None,
            "halo": tuple(float(v) / scale for v in halo.groups()) if halo else None,
        }

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for entry in section.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, _, rest = match.groups()
        if "+ SPECIAL" in rest or "USE POWER" in rest or "USE GROUND" in rest:
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)", rest)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        design["pins"][name.replace("\\", "")] = {
            "layer": layer.group(1) if layer else None,
            "x": float(place.group(1)) / scale if place else None,
            "y": float(place.group(2)) / scale if place else None,
        }

    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            kind = re.search(r"-\s+(LAYER\s+(\S+)|PLACEMENT)", entry)
            rect = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            if kind and rect:
                layer = kind.group(2) if kind.group(2) else "PLACEMENT"
                design["blockages"].append((layer, tuple(float(v) / scale for v in rect.groups())))

    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
            if match:
                layers = re.findall(r"\+\s+LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", match.group(2))
                layers = list(layers[0]) if layers else re.findall(r"\+\s+RECT\s+(\S+)", match.group(2))
                design["vias"][match.group(1)] = layers

    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    nets = re.split(r"^\s*-\s+(\S+)", section.group(1), flags=re.M)[1:] if section else []
    for net, wiring in zip(nets[0::2], nets[1::2]):
        for segment in re.finditer(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)([^\n]*)", wiring):
            layer, width, rest = segment.group(1), float(segment.group(2)) / scale, segment.group(3)
            points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", rest)
            via = re.search(r"\)\s+(\S+)\s*$", rest.strip())
            coords = []
            for x, y in points:
                last = coords[-1] if coords else (0.0, 0.0)
                coords.append((last[0] if x == "*" else float(x) / scale, last[1] if y == "*" else float(y) / scale))
            if via and via.group(1) not in ("+",) and not via.group(1).startswith("(") and len(coords) == 1:
                design["special"].append((design["vias"].get(via.group(1), [layer]), (coords[0] * 2)))
            elif len(coords) >= 2:
                (x0, y0), (x1, y1) = coords[0], coords[1]
                # Special wires end flush at their points; only the width spreads across the path
                across_x = width / 2 if x0 == x1 else 0.0
                across_y = width / 2 if y0 == y1 else 0.0
                box = (min(x0, x1) - across_x, min(y0, y1) - across_y, max(x0, x1) + across_x, max(y0, y1) + across_y)
                design["special"].append(([layer], box))
                design["supply"].setdefault(net, []).append((layer, box))
    return design


# GEOMETRY

def footprint(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def pin_side(orient):
    """Side of the placed macro that holds the SRAM's pin edge (the bottom edge of its LEF)."""
    return {"N": "south", "FN": "south", "S": "north", "FS": "north",
            "W": "east", "FE": "east", "E": "west", "FW": "west"}[orient]


def overlap(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > 1e-6 and min(a[3], b[3]) - max(a[1], b[1]) > 1e-6


def grow(box, left, bottom, right, top):
    return (box[0] - left, box[1] - bottom, box[2] + right, box[3] + top)


def row_area(rows):
    return sum((r[2] - r[0]) * (r[3] - r[1]) for r in rows)


def cell_area(design, sizes):
    area = 0.0
    for component in design["components"].values():
        master = component["master"]
        if master not in sizes or master in (SRAM, "erg_part") or re.match(r"sg13g2_(fill|decap)", master):
            continue
        area += sizes[master][0] * sizes[master][1]
    return area


# CHECKS

def check_common(report, level, design, sizes, cfg, routed):
    unplaced = [name for name, c in design["components"].items() if not c["placed"]]
    report.item("placement", not unplaced, f"{len(design['components'])} instances, {len(unplaced)} unplaced")

    # The utilization targets hold for the placed design. After routing the figure includes the clock tree,
    # hold and repair buffers and antenna diodes, and is reported alone.
    target = cfg["util_target"]
    util = cell_area(design, sizes) / row_area(design["rows"])
    detail = f"{util * 100:.1f}% of the rows (target {target * 100:.0f}% +/- {UTIL_TOLERANCE * 100:.0f} at placement)"
    if routed:
        report.figure("utilization after routing", detail)
    else:
        report.item("utilization", abs(util - target) <= UTIL_TOLERANCE, detail)

    layers = str(cfg.get("signal_layers", ""))
    wanted = f"Metal1-{SIGNAL_TOP_LAYER[level]}"
    report.item("routing layers", layers == wanted, f"signals on {layers or 'unset'}, planned {wanted}")
    top = SIGNAL_TOP_LAYER[level]
    order = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
    high = [n for n, p in design["pins"].items() if p["layer"] and order.index(p["layer"]) > order.index(top)]
    report.item("pin layers", not high, f"{len(high)} signal pins above {top}")


def check_partition(report, design, sizes, cfg):
    x0, y0, x1, y1 = design["die"]
    macros = {n: c for n, c in design["components"].items() if c["master"] == SRAM}
    report.item("macro count", len(macros) == 4, f"{len(macros)} {SRAM}")
    columns = {}
    for name, macro in macros.items():
        engine = re.search(r"engine\W*(\d+)", name)
        kind = "delay" if "delay" in name else "slot" if "slot" in name else None
        if engine and kind:
            columns[f"{kind}{engine.group(1)}"] = (name, macro)
    report.item("macro roles", sorted(columns) == ["delay0", "delay1", "slot0", "slot1"], ", ".join(sorted(columns)))
    if sorted(columns) != ["delay0", "delay1", "slot0", "slot1"]:
        return

    boxes = {key: footprint(macro, sizes) for key, (_, macro) in columns.items()}
    order = sorted(boxes, key=lambda key: boxes[key][0])
    report.item("macro columns west to east", order == ["delay0", "slot0", "slot1", "delay1"], " ".join(order))
    upright = all(abs((b[2] - b[0]) - 191.34) < 0.01 and abs((b[3] - b[1]) - 784.48) < 0.01 for b in boxes.values())
    report.item("macro columns 191 x 784 um", upright, "rotated into columns" if upright else "not rotated")
    north = max(y1 - b[3] for b in boxes.values())
    report.item("macros along the north edge", north <= 10.0, f"largest gap to the north edge {north:.2f} um")

    rows = design["rows"]
    for engine in ("0", "1"):
        delay, slot = boxes["delay" + engine], boxes["slot" + engine]
        toward_slot = "east" if slot[0] > delay[0] else "west"
        toward_delay = "west" if toward_slot == "east" else "east"
        for key, wanted in (("delay" + engine, toward_slot), ("slot" + engine, toward_delay)):
            name, macro = columns[key]
            side = pin_side(macro["orient"])
            report.item(f"orientation {key}", side == wanted,
                        f"{macro['orient']}, pin edge {side}, datapath {wanted}")

            halo = macro["halo"]
            if halo is None:
                report.item(f"halo {key}", False, "no halo")
                continue
            left, bottom, right, top = halo
            pin_halo = right if side == "east" else left
            report.item(f"halo {key}", abs(pin_halo - cfg["halo_pin"]) < 0.01 and bottom >= cfg["halo_row"] - 0.01,
                        f"pin edge {pin_halo:.1f} um, south {bottom:.1f} um")

            box = boxes[key]
            keep = grow(box, cfg["halo_pin"] if side == "west" else cfg["halo_row"], cfg["halo_row"],
                        cfg["halo_pin"] if side == "east" else cfg["halo_row"], cfg["halo_row"])
            inside = [r for r in rows if overlap(r, keep)]
            report.item(f"rows clear of {key}", not inside, f"{len(inside)} rows within its halo")

    datapaths = [boxes["slot0"][0] - boxes["delay0"][2] - 2 * cfg["halo_pin"],
                 boxes["delay1"][0] - boxes["slot1"][2] - 2 * cfg["halo_pin"]]
    report.item("datapath channels", all(abs(w - cfg["datapath_width"]) < 1.0 for w in datapaths),
                " and ".join(f"{w:.1f} um" for w in datapaths))

    pins = design["pins"]
    off_edge = [n for n, p in pins.items() if p["y"] is None or abs(p["y"] - y0) > 1.0]
    report.item("pins on the spine edge", pins and not off_edge, f"{len(pins) - len(off_edge)} of {len(pins)} on the south edge")
    far = [n for n, p in pins.items() if p["x"] is None or p["x"] < x1 - cfg["pin_span"] - 1.0]
    report.item("pins near the centre corner", not far,
                f"{len(far)} pins further than {cfg['pin_span']:.0f} um from the east end")

    # The straps must map onto themselves, net for net, when the partition is mirrored
    straps = {}
    for layers, box in design["special"]:
        if layers == ["TopMetal1"] and box[3] - box[1] > (y1 - y0) / 2:
            straps[round((box[0] + box[2]) / 2, 2)] = box
    centres = sorted(straps)
    mirrored = all(any(abs((x1 - c) - d) < 0.01 for d in centres) for c in centres)
    report.item("TopMetal1 straps symmetric", bool(centres) and mirrored, f"{len(centres)} straps")


def check_top(report, design, sizes, cfg):
    x0, y0, x1, y1 = design["die"]
    comps = design["components"]
    parts = {n: c for n, c in comps.items() if c["master"] == "erg_part"}
    for name, orient in PARTITION_ORIENT.items():
        part = parts.get(name)
        report.item(f"orientation {name}", part is not None and part["orient"] == orient,
                    f"{part['orient'] if part else 'missing'}, planned {orient}")
    if len(parts) != 4:
        return
    boxes = {n: footprint(c, sizes) for n, c in parts.items()}

    # The partitions' own grid below TopMetal1 belongs to them; the top draws none over them
    lower = [layer for layers, b in design["special"] if any(overlap(b, p) for p in boxes.values())
             for layer in layers if layer in LAYERS_BELOW_TM2[:-2]]
    report.item("top supply metal over partitions", not lower,
                f"{len(lower)} shapes below TopMetal1" if lower else "TopMetal1 and TopMetal2 only")

    # Channels: the gap from each partition to the die edge and to the nearest rows
    rows = design["rows"]
    for name, box in sorted(boxes.items()):
        gaps = []
        west = "w" in name.split("_")[-1]
        north = "n" in name.split("_")[-1]
        gaps.append(box[0] - x0 if west else x1 - box[2])
        gaps.append(y1 - box[3] if north else box[1] - y0)
        beside = [r for r in rows if r[1] < box[3] and r[3] > box[1]]
        lateral = [r[0] - box[2] for r in beside if r[0] >= box[2] - 1e-6] if west else \
                  [box[0] - r[2] for r in beside if r[2] <= box[0] + 1e-6]
        facing = [r for r in rows if r[0] < box[2] and r[2] > box[0]]
        vertical = [box[1] - r[3] for r in facing if r[3] <= box[1] + 1e-6] if north else \
                   [r[1] - box[3] for r in facing if r[1] >= box[3] - 1e-6]
        gaps += [min(lateral) if lateral else float("inf"), min(vertical) if vertical else float("inf")]
        report.item(f"channels {name}", max(gaps) <= MAX_CHANNEL,
                    "outer " + ", ".join(f"{g:.1f}" for g in gaps[:2]) + " um, to spine rows " +
                    ", ".join(f"{g:.1f}" for g in gaps[2:]) + " um")

    # Keep-out in the horizontal arm, about 500 um east of the centre
    size = cfg["keepout_size"]
    placement = [b for layer, b in design["blockages"] if layer == "PLACEMENT"
                 and abs((b[2] - b[0]) - size) < 0.1 and abs((b[3] - b[1]) - size) < 0.1]
    report.item("keep-out placement blockage", len(placement) == 1, f"{len(placement)} blockage of {size:.0f} x {size:.0f} um")
    if not placement:
        return
    keepout = placement[0]
    centre = ((keepout[0] + keepout[2]) / 2, (keepout[1] + keepout[3]) / 2)
    offset = centre[0] - (x0 + x1) / 2
    arm = (max(b[3] for n, b in boxes.items() if n.endswith(("sw", "se"))),
           min(b[1] for n, b in boxes.items() if n.endswith(("nw", "ne"))))
    in_arm = arm[0] < keepout[1] and keepout[3] < arm[1]
    report.item("keep-out position", in_arm and abs(offset - cfg["keepout_offset"]) < 25.0,
                f"{offset:.0f} um east of the centre, {'inside' if in_arm else 'outside'} the horizontal arm")
    blocked = {layer for layer, b in design["blockages"] if layer != "PLACEMENT" and abs(b[0] - keepout[0]) < 0.01
               and abs(b[3] - keepout[3]) < 0.01}
    missing = [layer for layer in LAYERS_BELOW_TM2 if layer not in blocked]
    report.item("keep-out routing blockages", not missing, "every layer below TopMetal2" if not missing
                else "missing on " + ", ".join(missing))
    cells = [n for n, c in comps.items() if c["placed"] and c["master"] in sizes and overlap(footprint(c, sizes), keepout)]
    report.item("keep-out has no cells", not cells, f"{len(cells)} instances inside")
    inside_rows = [r for r in rows if overlap(r, keepout)]
    report.item("keep-out has no rows", not inside_rows, f"{len(inside_rows)} rows inside")
    metal = [(layers, b) for layers, b in design["special"] if overlap(b, keepout) or
             (b[0] == b[2] and keepout[0] < b[0] < keepout[2] and keepout[1] < b[1] < keepout[3])]
    low = [m for m in metal if any(layer in LAYERS_BELOW_TM2 for layer in m[0])]
    report.item("keep-out has no metal below TopMetal2", not low, f"{len(low)} supply shapes or vias inside")

    # Pins: audio and clock on the west edge, APB, TAP and scan on the south edge
    for edge, names, test in (("west", cfg["west_pins"], lambda p: abs(p["x"] - x0) < 1.0),
                              ("south", cfg["south_pins"], lambda p: abs(p["y"] - y0) < 1.0)):
        patterns = [re.compile(re.escape(n).replace(r"\*", ".*") + "$") for n in names.split()]
        chosen = {n: p for n, p in design["pins"].items() if any(pat.match(n) for pat in patterns)}
        wrong = [n for n, p in chosen.items() if p["x"] is None or not test(p)]
        report.item(f"pins on the {edge} edge", chosen and not wrong, f"{len(chosen) - len(wrong)} of {len(chosen)}")


def check_taps(report, design, sources_path):
    """Each supply tap that the power analysis draws must land on its own net's metal of its layer."""
    with open(sources_path, "rb") as sources:
        taps = tomllib.load(sources)["sources"]
    for net in ("VDD", "VSS"):
        points = taps.get(net, [])
        shapes = design["supply"].get(net, [])
        landed = [p for p in points if any(layer == p[0] and box[0] <= p[1] <= box[2] and box[1] <= p[2] <= box[3]
                                           for layer, box in shapes)]
        report.item(f"supply taps {net}", len(points) == TAPS_PER_RAIL and len(landed) == len(points),
                    f"{len(landed)} of {len(points)} taps on {net} metal of their layer, planned {TAPS_PER_RAIL}")


def rotate_first_macro(bad_path, def_path):
    text = open(def_path).read()
    match = re.search(r"(\+\s+(?:FIXED|FIRM|PLACED)\s+\(\s*-?\d+\s+-?\d+\s*\)\s+)(\S+)(?=[^;]*;)",
                      text[text.index(SRAM):])
    start = text.index(SRAM) + match.start(2)
    turned = {"W": "E", "E": "W", "FW": "FE", "FE": "FW"}.get(match.group(2), "W")
    with open(bad_path, "w") as out:
        out.write(text[:start] + turned + text[start + len(match.group(2)):])
    print(f"wrote {bad_path} with the first macro turned from {match.group(2)} to {turned}")


def main():
    routed = "--routed" in sys.argv
    if routed:
        sys.argv.remove("--routed")
    if len(sys.argv) == 4 and sys.argv[1] == "--rotate-first-macro":
        rotate_first_macro(sys.argv[2], sys.argv[3])
        return 0
    if len(sys.argv) not in (3, 4) or sys.argv[1] not in SIGNAL_TOP_LAYER:
        print(__doc__)
        return 1
    level, def_path = sys.argv[1:3]
    sources_path = sys.argv[3] if len(sys.argv) == 4 else os.path.join(os.path.dirname(def_path), "power_sources.toml")
    report = Report()
    try:
        lefs = LEFS + (["build/erg_part/erg_part.lef"] if level == "erg" else [])
        sizes = read_lef_sizes(lefs)
        cfg = read_cfg(level)
        design = read_def(def_path)
        check_common(report, level, design, sizes, cfg, routed)
        (check_partition if level == "erg_part" else check_top)(report, design, sizes, cfg)
        if level == "erg":
            check_taps(report, design, sources_path)
    except Exception as error:  # a check that cannot run fails
        report.item("check ran", False, f"{type(error).__name__}: {error}")
    print(f"{level}: {'FAIL' if report.failed else 'PASS'} ({report.failed} failed)")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
