#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import re
import sys

# Targets of the specification, by outline
ASPECT = 1.5
KEEPOUT_LAYERS = ("M1", "M2", "M3")
TOP_SIGNAL_LAYER = "M7"
WEST_PORTS = re.compile(r"^(clk|rst_n|eq_\w+)$")
SOUTH_PORTS = re.compile(r"^(apb_\w+|irq|scan_\w+)$")
OUTLINES = {
    "release": {
        "utilization": 0.46,
        "utilization_tolerance": 0.005,
        "die_area_um2": None,
        "keepout_share": 0.25,
        "keepout_um": None,
        "orientations": {
            "u_sample_buffer_0": ("S", "east"),
            "u_sample_buffer_1": ("FN", "east"),
            "u_decision_buffer_0": ("S", "east"),
            "u_decision_buffer_1": ("S", "east"),
            "u_tap_bank_0": ("N", "west"),
            "u_tap_bank_1": ("N", "west"),
            "u_tap_bank_2": ("N", "west"),
            "u_tap_bank_3": ("N", "west"),
        },
    },
    "fast": {
        "utilization": None,
        "die_area_um2": 28778,
        "die_um": (207.765, 138.510),
        "keepout_share": None,
        "keepout_um": 34.628,
        "orientations": {
            "u_sample_buffer_0": ("S", "east"),
            "u_sample_buffer_1": ("FN", "east"),
            "u_decision_buffer_0": ("S", "east"),
            "u_decision_buffer_1": ("S", "east"),
            "u_tap_bank_0": ("N", "west"),
            "u_tap_bank_1": ("N", "west"),
            "u_tap_bank_2": ("N", "west"),
            "u_tap_bank_3": ("N", "west"),
        },
    },
    "compact": {
        "utilization": None,
        "die_area_um2": 21583,
        "keepout_share": None,
        "keepout_um": 34.628,
        "orientations": {
            "u_sample_buffer_0": ("FN", "east"),
            "u_sample_buffer_1": ("S", "east"),
            "u_decision_buffer_0": ("S", "east"),
            "u_decision_buffer_1": ("S", "east"),
            "u_tap_bank_0": ("N", "west"),
            "u_tap_bank_1": ("N", "west"),
            "u_tap_bank_2": ("N", "west"),
            "u_tap_bank_3": ("N", "west"),
        },
    },
}
OPEN_STRIP_UM = 2.0
CHAINS = 16
APB_CHAIN = 15
SCAN_FLOP = re.compile(r"^SDFHx\d+_ASAP7_75t_L$")
PLAIN_FLOP = re.compile(r"^(DFF|SDF|DHL|DLL)")
TAP = re.compile(r"^TAPCELL")
SPARE = re.compile(r"^spare_(\d+)_(\w+)$")
SPARE_SETTINGS = ("SPARE_CELLS", "SPARE_TIE_HIGH", "SPARE_TIE_LOW", "SPARE_DISTANCE", "SPARE_SPREAD", "MACRO_HALO")
SPARE_SHARE_PERCENT = 2.0
SPARE_FLOP_PINS = ("CLK", "SE", "SI")

# Revision ties and the read data flops of PARAMETERS.REVISION
REVISION = 1
REVISION_BITS = 4
REVISION_TIE = re.compile(r"^u_registers\.u_revision\.gen_bit\[(\d+)\]\.u_(high|low)$")
REVISION_CELLS = {"high": "TIEHIx1_ASAP7_75t_R", "low": "TIELOx1_ASAP7_75t_R"}
REVISION_FLOP = re.compile(r"^u_registers\.response_data\[(1[6-9])\]")
REVISION_REACH_UM = 10.0


class Def:
    def __init__(self, path, sites):
        with open(path) as handle:
            text = handle.read()
        self.path = path
        self.dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = tuple(int(v) for v in die.groups())
        self.rows = []
        for row in re.finditer(r"^ROW (\S+) (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            name, site, x, y, columns, lines, step = row.group(1), row.group(2), int(row.group(3)), int(row.group(4)), int(row.group(5)), int(row.group(6)), int(row.group(7))
            width, height = (round(v * self.dbu) for v in sites[site])
            self.rows.append((name, (x, y, x + columns * width, y + lines * height), width, height))
        self.tracks = {}
        for track in re.finditer(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+)(?: MASK \d+(?: SAMEMASK)?)? LAYER (\S+)", text, re.M):
            axis, start, count, step, layer = track.group(1), int(track.group(2)), int(track.group(3)), int(track.group(4)), track.group(5)
            self.tracks.setdefault((layer, axis), set()).update(range(start, start + count * step, step))
        self.components = {}
        for item in self.section(text, "COMPONENTS"):
            head = re.match(r"- (\S+) (\S+)", item)
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", item)
            self.components[unescape(head.group(1))] = (head.group(2), place.groups() if place else None)
        self.pins = {}
        for item in self.section(text, "PINS"):
            name = unescape(re.match(r"- (\S+)", item).group(1))
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)
            shape = tuple(int(v) for v in layer.groups()[1:]) if layer else None
            place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", item)
            net = re.search(r"\+ NET (\S+)", item)
            direction = re.search(r"\+ DIRECTION (\S+)", item)
            special = "+ SPECIAL" in item or "USE POWER" in item or "USE GROUND" in item
            self.pins[name] = ((layer.group(1), shape) if layer else None, place.groups() if place else None, special,
                               unescape(net.group(1)) if net else name, direction.group(1) if direction else None)
        self.blockages = []
        for item in self.section(text, "BLOCKAGES"):
            kind = re.match(r"- (LAYER (\S+)|PLACEMENT)", item)
            layer = kind.group(2) if kind.group(2) else "PLACEMENT"
            for rect in re.finditer(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item):
                self.blockages.append((layer, tuple(int(v) for v in rect.groups())))
        self.nets = {}
        for item in self.section(text, "NETS"):
            name = unescape(re.match(r"- (\S+)", item).group(1))
            head = item.split("+")[0]
            self.nets[name] = [(unescape(a), b) for a, b in re.findall(r"\( (\S+) (\S+) \)", head)]

    @staticmethod
    def section(text, name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        if not match:
            return []
        return [item.strip() for item in re.split(r"\n\s*(?=- )", match.group(1)) if item.strip().startswith("-")]


def unescape(name):
    return name.replace("\\", "")


def read_lefs(paths):
    sizes = {}
    pins = {}
    shapes = {}
    sites = {}
    outputs = {}
    inputs = {}
    directions = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for layer in re.finditer(r"^LAYER (\S+)(.*?)^END \1", text, re.M | re.S):
            direction = re.search(r"DIRECTION (HORIZONTAL|VERTICAL)", layer.group(2))
            if direction:
                directions[layer.group(1)] = direction.group(1)
        for site in re.finditer(r"^SITE (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", site.group(2))
            sites[site.group(1)] = (float(size.group(1)), float(size.group(2)))
        for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            name, body = macro.group(1), macro.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
            centres = []
            shapes[name] = []
            outputs[name] = set()
            inputs[name] = set()
            for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
                if "USE POWER" in pin.group(2) or "USE GROUND" in pin.group(2):
                    continue
                if re.search(r"DIRECTION OUTPUT", pin.group(2)):
                    outputs[name].add(pin.group(1))
                elif re.search(r"DIRECTION INPUT", pin.group(2)):
                    inputs[name].add(pin.group(1))
                for layer, rects in re.findall(r"LAYER (\S+) ;((?:\s*RECT [^;]*;)+)", pin.group(2)):
                    for rect in re.findall(r"RECT ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)", rects):
                        x0, y0, x1, y1 = (float(v) for v in rect)
                        centres.append(((x0 + x1) / 2, (y0 + y1) / 2))
                        shapes[name].append((pin.group(1), layer, (x0, y0, x1, y1)))
            pins[name] = centres
    return sizes, pins, shapes, directions, sites, outputs, inputs


def read_settings(paths):
    settings = {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"\\\n", " ", handle.read())
        for line in text.splitlines():
            match = re.match(r"^(\w+)\s*:?=\s*(.*)$", line.strip())
            if match:
                settings[match.group(1)] = " ".join(match.group(2).split())
    return settings


# Cells of one spare cluster by name suffix, as (cell, tie, kind), and the
# spare limits in um
def spare_plan(settings):
    missing = [name for name in SPARE_SETTINGS if not settings.get(name)]
    if missing:
        raise ValueError(f"no {' '.join(missing)} in the settings")
    cells = {"tie_high": (settings["SPARE_TIE_HIGH"], None, "tie"), "tie_low": (settings["SPARE_TIE_LOW"], None, "tie")}
    for entry in settings["SPARE_CELLS"].split():
        match = re.fullmatch(r"(\w+):(\w+):(\d+):(high|low)", entry)
        if not match:
            raise ValueError(f"SPARE_CELLS entry {entry} is not kind:cell:count:tie")
        kind, master, count, tie = match.groups()
        for index in range(int(count)):
            cells[f"{kind}_{index}"] = (master, tie, kind)
    limits = {}
    for name in ("SPARE_DISTANCE", "SPARE_SPREAD", "MACRO_HALO"):
        try:
            limits[name] = float(settings[name])
        except ValueError:
            raise ValueError(f"{name} {settings[name]} is not a number")
    return cells, limits


def overlap(a, b):
    return max(0, min(a[2], b[2]) - max(a[0], b[0])) * max(0, min(a[3], b[3]) - max(a[1], b[1]))


def covers(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


# Placed outline of a cell from its DEF orientation
def outline(x, y, orient, width, height):
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


# Pin shape on the die from its DEF orientation
def pin_box(layer, place):
    lx, ly, ux, uy = layer[1]
    x, y = int(place[1]), int(place[2])
    corners = [{"N": (px, py), "S": (-px, -py), "W": (-py, px), "E": (py, -px),
                "FN": (-px, py), "FS": (px, -py), "FW": (py, px), "FE": (-py, -px)}[place[3]]
               for px, py in ((lx, ly), (ux, uy))]
    return (x + min(c[0] for c in corners), y + min(c[1] for c in corners),
            x + max(c[0] for c in corners), y + max(c[1] for c in corners))


def transform(point, orient, width, height):
    px, py = point
    return {
        "N": (px, py),
        "S": (width - px, height - py),
        "FN": (width - px, py),
        "FS": (px, height - py),
    }[orient]


class Checker:
    def __init__(self):
        self.faults = []

    def expect(self, condition, message):
        if condition:
            print(f"check_floorplan: ok    {message}")
        else:
            print(f"check_floorplan: FAULT {message}")
            self.faults.append(message)


def main():
    parser = argparse.ArgumentParser(description="Hold the layout and the flow settings to the floorplan and scan targets.")
    parser.add_argument("--scan", required=True, help="DEF after the scan swap, before any repair")
    parser.add_argument("--placed", required=True, help="placed DEF")
    parser.add_argument("--settings", action="append", required=True, help="the flow's make settings, later files replacing earlier ones")
    parser.add_argument("--outline", choices=sorted(OUTLINES), default="release")
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()

    targets = OUTLINES[args.outline]
    orientations = targets["orientations"]
    check = Checker()
    sizes, macro_pins, pin_shapes, directions, sites, outputs, inputs = read_lefs(args.lef)
    settings = read_settings(args.settings)
    print(f"check_floorplan: reading {args.scan}")
    start = Def(args.scan, sites)
    print(f"check_floorplan: reading {args.placed}")
    placed = Def(args.placed, sites)
    dbu = placed.dbu

    # Outline
    die = placed.die
    width, height = die[2] - die[0], die[3] - die[1]
    check.expect(abs(width / height - ASPECT) < 0.002, f"outline {width / dbu:.3f} x {height / dbu:.3f} um is {ASPECT}:1, wider than tall")
    check.expect(start.die == die, "outline unchanged from the floorplan")
    die_area = width * height / dbu / dbu
    if targets["die_area_um2"] is not None:
        check.expect(die_area <= targets["die_area_um2"], f"die area {die_area:.1f} um2 (at most {targets['die_area_um2']})")
    if targets.get("die_um") is not None:
        frozen = tuple(round(v * dbu) for v in targets["die_um"])
        check.expect((width, height) == frozen, f"outline equal to release 1.0's {targets['die_um'][0]:.3f} x {targets['die_um'][1]:.3f} um")

    # The core is the box of the rows and the macros, which sit flush with its
    # west and east edges. It must keep the flow's margin to the die.
    margin = round(float(settings["CORE_MARGIN"]) * dbu)
    boxes = [r[1] for r in start.rows]
    for name, (master, place) in start.components.items():
        if master.startswith("fakeram") and place:
            w, h = round(sizes[master][0] * dbu), round(sizes[master][1] * dbu)
            boxes.append(outline(int(place[1]), int(place[2]), place[3], w, h))
    core = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
    inner = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    check.expect(covers(inner, core) and core[0] == inner[0] and core[1] == inner[1],
                 f"core {(core[2] - core[0]) / dbu:.3f} x {(core[3] - core[1]) / dbu:.3f} um at the margin of the die")
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu / dbu

    # Starting utilization of the scan-inserted netlist
    cell_area = 0.0
    macro_area = 0.0
    missing = set()
    for name, (master, _) in start.components.items():
        if TAP.match(master):
            continue
        if master not in sizes:
            missing.add(master)
            continue
        area = sizes[master][0] * sizes[master][1]
        if master.startswith("fakeram"):
            macro_area += area
        else:
            cell_area += area
    check.expect(not missing, f"every cell has a LEF size{': missing ' + ' '.join(sorted(missing)) if missing else ''}")
    utilization = (cell_area + macro_area) / core_area
    summary = f"starting utilization {100 * utilization:.2f} % ({cell_area:.0f} um2 cells, {macro_area:.0f} um2 macros, {core_area:.0f} um2 core)"
    if targets["utilization"] is not None:
        check.expect(abs(utilization - targets["utilization"]) <= targets["utilization_tolerance"], summary)
    else:
        check.expect(utilization < 1.0, summary)

    # Keep-out
    if targets["keepout_um"] is not None:
        side = targets["keepout_um"] * dbu
    else:
        side = targets["keepout_share"] * height
    keepout = (round(die[2] - side), round(die[3] - side), die[2], die[3])
    check.expect(True, f"keep-out {side / dbu:.3f} um square at {keepout[0] / dbu:.3f} {keepout[1] / dbu:.3f}")
    rows_inside = [r[0] for r in placed.rows if overlap(r[1], keepout) > 0]
    check.expect(not rows_inside, f"no rows in the keep-out{': ' + ' '.join(rows_inside[:5]) if rows_inside else ''}")
    inside = []
    for name, (master, place) in placed.components.items():
        if place is None or master not in sizes:
            continue
        box = outline(int(place[1]), int(place[2]), place[3], round(sizes[master][0] * dbu), round(sizes[master][1] * dbu))
        if overlap(box, keepout) > 0:
            inside.append(name)
    check.expect(not inside, f"no cells or macros in the keep-out{': ' + ' '.join(inside[:5]) if inside else ''}")
    for layer in KEEPOUT_LAYERS:
        check.expect(any(kind == layer and covers(box, keepout) for kind, box in placed.blockages), f"routing blockage on {layer} covers the keep-out")
    check.expect(any(kind == "PLACEMENT" and covers(box, keepout) for kind, box in placed.blockages), "placement blockage covers the keep-out")

    # Pin edges
    west, south, stray, unplaced = 0, 0, [], []
    for name, (layer, place, special, net, _) in placed.pins.items():
        if special:
            continue
        if place is None:
            unplaced.append(name)
            continue
        box = pin_box(layer, place)
        port = re.sub(r"\[\d+\]$", "", net)
        if WEST_PORTS.match(port):
            if box[0] == die[0]:
                west += 1
            else:
                stray.append(name)
        elif SOUTH_PORTS.match(port):
            if box[1] == die[1]:
                south += 1
            else:
                stray.append(name)
        else:
            stray.append(name)
    check.expect(not unplaced, f"every pin placed{': ' + ' '.join(unplaced[:5]) if unplaced else ''}")
    check.expect(not stray and west and south, f"{west} pins on the west edge, {south} on the south edge{', misplaced ' + ' '.join(stray[:5]) if stray else ''}")

    # Macros
    macros = {}
    for name, (master, place) in placed.components.items():
        if master.startswith("fakeram"):
            macros[name] = (master, place)
    check.expect(len(macros) == len(orientations), f"{len(macros)} macros placed")
    boxes = {}
    for name, (master, place) in macros.items():
        w, h = round(sizes[master][0] * dbu), round(sizes[master][1] * dbu)
        boxes[name] = outline(int(place[1]), int(place[2]), place[3], w, h)
    site, row_height = placed.rows[0][2], placed.rows[0][3]
    for short, (orient, edge) in orientations.items():
        found = [name for name in macros if name.startswith(short + ".") or name == short]
        if len(found) != 1:
            check.expect(False, f"{short} found once")
            continue
        name = found[0]
        master, place = macros[name]
        check.expect(place[3] == orient, f"{short} orientation {place[3]} (wanted {orient})")
        check.expect(place[0] in ("FIXED", "FIRM"), f"{short} is fixed")
        box = boxes[name]
        check.expect((box[0] - core[0]) % site == 0 and (box[1] - core[1]) % row_height == 0, f"{short} on the placement grid")
        w, h = sizes[master]
        xs = [transform(p, place[3], w, h)[0] for p in macro_pins[master]]
        side_found = "west" if max(xs) < w / 2 else "east" if min(xs) > w / 2 else "both"
        check.expect(side_found == edge, f"{short} pins face {side_found} (wanted {edge})")
        off_track = []
        for pin, layer, rect in pin_shapes[master]:
            corners = [transform(point, place[3], w, h) for point in ((rect[0], rect[1]), (rect[2], rect[3]))]
            if directions.get(layer) == "HORIZONTAL":
                twice, tracks = round(2 * int(place[2]) + sum(c[1] for c in corners) * dbu), placed.tracks.get((layer, "Y"), set())
            else:
                twice, tracks = round(2 * int(place[1]) + sum(c[0] for c in corners) * dbu), placed.tracks.get((layer, "X"), set())
            if twice % 2 or twice // 2 not in tracks:
                off_track.append(pin)
        check.expect(pin_shapes[master] and not off_track,
                     f"{short} {len(pin_shapes[master]) - len(off_track)} of {len(pin_shapes[master])} signal pins on their tracks{': off ' + ' '.join(off_track[:3]) if off_track else ''}")
        strip_um = round(OPEN_STRIP_UM * dbu)
        strip = (box[2], box[1], box[2] + strip_um, box[3]) if edge == "east" else (box[0] - strip_um, box[1], box[0], box[3])
        blocked = [other for other, obox in boxes.items() if other != name and overlap(strip, obox) > 0]
        check.expect(not blocked and covers(core, strip), f"{short} pin edge faces {OPEN_STRIP_UM} um of open core")

    # Routing layers
    check.expect(settings.get("MAX_ROUTING_LAYER") == TOP_SIGNAL_LAYER, f"flow's top signal layer {settings.get('MAX_ROUTING_LAYER')} (wanted {TOP_SIGNAL_LAYER})")
    check.expect(re.fullmatch(r"M[1-7]", settings.get("MIN_ROUTING_LAYER", "")) is not None, f"flow's lowest signal layer {settings.get('MIN_ROUTING_LAYER')}")
    pin_layers = sorted({layer[0] for layer, _, special, _, _ in placed.pins.values() if not special and layer})
    check.expect(all(int(layer[1:]) <= int(TOP_SIGNAL_LAYER[1:]) for layer in pin_layers), f"signal pins on {' '.join(pin_layers)}")

    # Scan flops and enable
    masters = {name: master for name, (master, _) in placed.components.items()}
    flops = [name for name, master in masters.items() if PLAIN_FLOP.match(master)]
    plain = [name for name in flops if not SCAN_FLOP.match(masters[name])]
    check.expect(flops and not plain, f"{len(flops)} flops, all LVT SDFH{': not ' + ' '.join(plain[:5]) if plain else ''}")
    drivers = {}
    for net, pins in placed.nets.items():
        for inst, pin in pins:
            if inst == "PIN":
                if placed.pins.get(pin, (None,) * 5)[4] == "INPUT":
                    drivers[net] = ("PIN", pin)
            elif pin in outputs.get(masters.get(inst, ""), ()):
                drivers[net] = (inst, pin)
    pin_net = {}
    for net, pins in placed.nets.items():
        for inst, pin in pins:
            pin_net[(inst, pin)] = net

    # Trace a net back through buffers, inverters and clock gates to what drives it
    def source(net):
        inverted = False
        for _ in range(256):
            if net not in drivers:
                return None, inverted
            inst, pin = drivers[net]
            if inst == "PIN":
                return ("PIN", pin), inverted
            master = masters.get(inst, "")
            if re.match(r"^(BUFx|HB)", master) and (inst, "A") in pin_net:
                net = pin_net[(inst, "A")]
            elif re.match(r"^(INVx|CKINV)", master) and (inst, "A") in pin_net:
                net = pin_net[(inst, "A")]
                inverted = not inverted
            elif re.match(r"^ICG", master) and (inst, "CLK") in pin_net:
                net = pin_net[(inst, "CLK")]
            else:
                return (inst, pin), inverted
        return None, inverted

    off_enable = [name for name in flops if source(pin_net.get((name, "SE"))) != (("PIN", "scan_en"), False)]
    check.expect(not off_enable, f"every scan flop's SE follows scan_en through its buffer tree{': not ' + ' '.join(off_enable[:5]) if off_enable else ''}")

    # Scan chains, once stitched; until then SI follows scan_en
    stitched = {}
    followers = {}
    ends = set()
    on_chain = set()
    held = 0
    for name in flops:
        origin, inverted = source(pin_net.get((name, "SI")))
        if origin == ("PIN", "scan_en") and not inverted:
            held += 1
        elif origin and (origin[0] == "PIN" and origin[1].startswith("scan_in") or origin[0] in masters and PLAIN_FLOP.match(masters[origin[0]])):
            stitched[name] = origin
    if not stitched:
        check.expect(held == len(flops), f"chains not stitched yet; {held} of {len(flops)} SI pins held by scan_en")
    else:
        for name, origin in stitched.items():
            followers.setdefault(origin, []).append(name)
        branching = [str(origin) for origin, names in followers.items() if len(names) > 1]
        check.expect(not branching, f"no chain branches{': at ' + ' '.join(branching[:3]) if branching else ''}")
        for chain in range(CHAINS):
            node = ("PIN", f"scan_in[{chain}]")
            length = 0
            clocks = set()
            while node in followers and length <= len(flops):
                flop = followers[node][0]
                on_chain.add(flop)
                clock, _ = source(pin_net.get((flop, "CLK")))
                clocks.add(clock[1] if clock and clock[0] == "PIN" else "?")
                node = (flop, "QN")
                length += 1
            end = [net for net, pins in placed.nets.items() if ("PIN", f"scan_out[{chain}]") in pins]
            reaches = bool(end) and source(end[0])[0] == node
            if reaches:
                ends.add(node)
            wanted = {"apb_pclk"} if chain == APB_CHAIN else {"clk"}
            check.expect(length > 0 and reaches and clocks == wanted, f"chain {chain}: {length} flops on {' '.join(sorted(clocks))}, ends at scan_out[{chain}]")
        check.expect(len(on_chain) == len(flops), f"{len(on_chain)} of {len(flops)} flops on a chain")

    # Spare cell plan
    try:
        plan, limits = spare_plan(settings)
    except ValueError as error:
        check.expect(False, f"spare cell settings read: {error}")
        finish(check)

    def centre(name):
        master, place = placed.components[name]
        if place is None or master not in sizes:
            return None
        box = outline(int(place[1]), int(place[2]), place[3], round(sizes[master][0] * dbu), round(sizes[master][1] * dbu))
        return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)

    def loads(name, pin):
        net = pin_net.get((name, pin))
        return [item for item in placed.nets.get(net, []) if item != (name, pin)]

    def listed(items):
        return f": {' '.join(items[:5])}{' ...' if len(items) > 5 else ''}" if items else ""

    # Group the spare cells by cluster
    clusters = {}
    strays = []
    for name in placed.components:
        match = SPARE.match(name)
        if match and match.group(2) in plan and match.group(1) == f"{int(match.group(1)):02d}":
            clusters.setdefault(int(match.group(1)), {})[match.group(2)] = name
        elif name.startswith("spare_"):
            strays.append(name)
    spares = [name for cells in clusters.values() for name in cells.values()]
    spare_names = set(spares)
    last = max(clusters, default=-1)
    gaps = [f"{number:02d}" for number in range(last + 1) if number not in clusters]
    numbering = f"{len(clusters)} spare clusters numbered 00 to {last:02d}" if clusters else "spare clusters found, none named spare_00_*"
    check.expect(clusters and not gaps, f"{numbering}{': missing ' + ' '.join(gaps[:5]) if gaps else ''}")
    wrong = []
    for number, cells in sorted(clusters.items()):
        for suffix, (master, _, _) in plan.items():
            name = f"spare_{number:02d}_{suffix}"
            if suffix not in cells:
                wrong.append(f"{name}:missing")
            elif masters[name] != master:
                wrong.append(f"{name}:{masters[name]}")
    check.expect(clusters and not wrong, f"every spare cluster holds its {len(plan)} cells, with the masters the settings give{listed(wrong)}")
    check.expect(not strays, f"no other instance named spare_*{listed(strays)}")

    # Place of every spare cell, clear of the keep-out and the macro halos
    unplaced = [name for name in spares if centre(name) is None]
    unplaced_names = set(unplaced)
    fixed = sum(1 for name in spares if placed.components[name][1] and placed.components[name][1][0] == "FIXED")
    check.expect(spares and not unplaced, f"{len(spares) - len(unplaced)} of {len(spares)} spare cells placed, {fixed} fixed{listed(unplaced)}")
    halo = round(limits["MACRO_HALO"] * dbu)
    grown = [(box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo) for box in boxes.values()]
    blocked = []
    for name in spares:
        master, place = placed.components[name]
        if name in unplaced_names:
            continue
        box = outline(int(place[1]), int(place[2]), place[3], round(sizes[master][0] * dbu), round(sizes[master][1] * dbu))
        if overlap(box, keepout) > 0 or any(overlap(box, other) > 0 for other in grown):
            blocked.append(name)
    check.expect(not blocked, f"no spare cell in the keep-out or within {limits['MACRO_HALO']} um of a macro{listed(blocked)}")

    # Distance of every register to every cell of its nearest cluster, and
    # spread of each cluster about its centre
    centres = {}
    extremes = {}
    spread, spread_name = 0.0, "-"
    for number, cells in clusters.items():
        points = {name: centre(name) for name in cells.values()}
        points = {name: point for name, point in points.items() if point}
        if not points:
            continue
        mean = (sum(p[0] for p in points.values()) / len(points), sum(p[1] for p in points.values()) / len(points))
        centres[number] = mean
        sums = [p[0] + p[1] for p in points.values()]
        differences = [p[0] - p[1] for p in points.values()]
        extremes[number] = (min(sums), max(sums), min(differences), max(differences))
        for name, point in points.items():
            distance = (abs(point[0] - mean[0]) + abs(point[1] - mean[1])) / dbu
            if distance > spread:
                spread, spread_name = distance, name
    check.expect(centres and spread <= limits["SPARE_SPREAD"],
                 f"spare cells within {limits['SPARE_SPREAD']:g} um of their cluster's centre, worst {spread:.2f} um at {spread_name}")
    registers = [name for name, master in masters.items() if master.startswith("SDFH") and not name.startswith("spare_")]
    reach, reach_name, beyond = 0.0, "-", 0
    for name in registers:
        point = centre(name)
        if point is None:
            distance = float("inf")
        else:
            # Distance to the farthest cell of the cluster, from the extremes
            # of x + y and x - y over its cells
            total, difference = point[0] + point[1], point[0] - point[1]
            distance = min((max(total - low_sum, high_sum - total, difference - low_difference, high_difference - difference)
                            for low_sum, high_sum, low_difference, high_difference in extremes.values()), default=float("inf")) / dbu
        if distance > limits["SPARE_DISTANCE"]:
            beyond += 1
        if distance > reach:
            reach, reach_name = distance, name
    check.expect(registers and not beyond,
                 f"{len(registers) - beyond} of {len(registers)} scan flops within {limits['SPARE_DISTANCE']:g} um of every cell of a spare cluster, worst {reach:.2f} um at {reach_name}")

    # Spare inputs on their own cluster's tie, outputs open
    misfed = []
    loaded = []
    unlinked = []

    # Follow a spare flop's output through the chain nets, where only SI
    # pins, scan_out ports and the ports' buffers may load it
    def scan_path(name, pin, depth=0):
        for inst, load in loads(name, pin):
            if inst == "PIN":
                ok = load.startswith("scan_out")
            elif load == "SI":
                ok = True
            else:
                master = masters.get(inst, "")
                ok = depth < 4 and load == "A" and re.match(r"^(BUFx|HB)", master) is not None \
                    and all(scan_path(inst, out, depth + 1) for out in outputs.get(master, ()))
            if not ok:
                return False
        return True

    for number, cells in clusters.items():
        for suffix, name in cells.items():
            master, tie, kind = plan[suffix]
            if tie is None:
                continue
            net = f"spare_{number:02d}_{tie}"
            driver = drivers.get(net, (None, None))[0]
            for pin in sorted(inputs.get(master, ())):
                if kind == "flop" and pin in SPARE_FLOP_PINS:
                    continue
                if pin_net.get((name, pin)) != net or driver != f"spare_{number:02d}_tie_{tie}":
                    misfed.append(f"{name}/{pin}")
            for pin in sorted(outputs.get(master, ())):
                if kind == "flop" and pin == "QN" and stitched:
                    if not ((name, pin) in followers or (name, pin) in ends) or not scan_path(name, pin):
                        unlinked.append(f"{name}/{pin}")
                elif loads(name, pin):
                    loaded.append(f"{name}/{pin}")
    check.expect(clusters and not misfed, f"every spare input on its cluster's own tie net and tie cell{listed(misfed)}")
    if stitched:
        check.expect(not loaded and not unlinked, f"spare outputs open, spare flop QN only on its chain{listed(loaded + unlinked)}")
    else:
        check.expect(not loaded, f"spare outputs open{listed(loaded)}")

    # Spare flops on the port's clock net and the scan enable tree
    spare_flops = [name for number, cells in clusters.items() for suffix, name in cells.items() if plan[suffix][2] == "flop"]
    clock_net = placed.pins["clk"][3] if "clk" in placed.pins else None
    enable = (("PIN", "scan_en"), False)
    off_clock = [name for name in spare_flops if clock_net is None or pin_net.get((name, "CLK")) != clock_net]
    check.expect(not off_clock, f"{len(spare_flops)} spare flops with CLK on the net of port clk{listed(off_clock)}")
    held_pins = ("SE",) if stitched else ("SE", "SI")
    off_enable = [f"{name}/{pin}" for name in spare_flops for pin in held_pins if source(pin_net.get((name, pin))) != enable]
    check.expect(not off_enable, f"spare flops with {' and '.join(held_pins)} on the scan_en tree{listed(off_enable)}")
    if stitched:
        off_chain = [name for name in spare_flops if name not in on_chain]
        check.expect(not off_chain, f"{len(spare_flops) - len(off_chain)} of {len(spare_flops)} spare flops on a chain{listed(off_chain)}")

    # Revision ties: cells, the selected tie of each bit, place
    ties = {}
    for name, master in masters.items():
        match = REVISION_TIE.match(name)
        if match:
            ties[(int(match.group(1)), match.group(2))] = name
    wanted = [(bit, side) for bit in range(REVISION_BITS) for side in ("high", "low")]
    wrong = [f"gen_bit[{bit}].u_{side}:{masters[ties[(bit, side)]] if (bit, side) in ties else 'missing'}"
             for bit, side in wanted if (bit, side) not in ties or masters[ties[(bit, side)]] != REVISION_CELLS[side]]
    wrong += [ties[key] for key in ties if key not in wanted]
    check.expect(not wrong, f"{len(ties)} revision ties, a {REVISION_CELLS['high']} and a {REVISION_CELLS['low']} for each of {REVISION_BITS} bits{listed(wrong)}")
    selected = []
    misread = []
    for bit in range(REVISION_BITS):
        side = "high" if REVISION >> bit & 1 else "low"
        selected.append(f"bit {bit} u_{side}")
        driving = [other for other in ("high", "low") if (bit, other) in ties
                   and any(loads(ties[(bit, other)], pin) for pin in outputs.get(masters[ties[(bit, other)]], ()))]
        if driving != [side]:
            misread.append(f"bit {bit} reads {' and '.join('u_' + other for other in driving) or 'nothing'}")
    check.expect(not misread, f"revision {REVISION} read from {', '.join(selected)}, the other tie of each pair unloaded{': ' + ', '.join(misread) if misread else ''}")
    readers = [centre(name) for name in masters if REVISION_FLOP.match(name)]
    if len(readers) != 4 or None in readers:
        check.expect(False, f"revision ties beside the response_data[16..19] flops: {len(readers)} flops found, 4 placed wanted")
    else:
        middle = (sum(p[0] for p in readers) / 4, sum(p[1] for p in readers) / 4)
        far, far_name = 0.0, "-"
        for name in ties.values():
            point = centre(name)
            distance = float("inf") if point is None else (abs(point[0] - middle[0]) + abs(point[1] - middle[1])) / dbu
            if distance > far:
                far, far_name = distance, name
        check.expect(ties and far <= REVISION_REACH_UM,
                     f"revision ties within {REVISION_REACH_UM:g} um of the response_data[16..19] flops, worst {far:.2f} um at {far_name}")

    # Spare summary
    spare_area = sum(sizes[masters[name]][0] * sizes[masters[name]][1] for name in spares if masters[name] in sizes)
    other_area = 0.0
    unsized = []
    for name, master in masters.items():
        if master.startswith("fakeram") or TAP.match(master) or name in spare_names:
            continue
        if master not in sizes:
            unsized.append(master)
            continue
        other_area += sizes[master][0] * sizes[master][1]
    share = 100 * spare_area / other_area if other_area else float("inf")
    check.expect(not unsized and share <= SPARE_SHARE_PERCENT,
                 f"spares: {len(clusters)} clusters, {len(spares)} cells, {spare_area:.1f} um2, {share:.2f} % of the "
                 f"{other_area:.1f} um2 of other standard cells (at most {SPARE_SHARE_PERCENT:g} %){listed(sorted(set(unsized)))}")

    finish(check)


def finish(check):
    if check.faults:
        print(f"check_floorplan: FAILED, {len(check.faults)} faults")
        sys.exit(1)
    print("check_floorplan: passed")


if __name__ == "__main__":
    main()
