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
            for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
                if "USE POWER" in pin.group(2) or "USE GROUND" in pin.group(2):
                    continue
                if re.search(r"DIRECTION OUTPUT", pin.group(2)):
                    outputs[name].add(pin.group(1))
                for layer, rects in re.findall(r"LAYER (\S+) ;((?:\s*RECT [^;]*;)+)", pin.group(2)):
                    for rect in re.findall(r"RECT ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)", rects):
                        x0, y0, x1, y1 = (float(v) for v in rect)
                        centres.append(((x0 + x1) / 2, (y0 + y1) / 2))
                        shapes[name].append((pin.group(1), layer, (x0, y0, x1, y1)))
            pins[name] = centres
    return sizes, pins, shapes, directions, sites, outputs


def read_settings(paths):
    settings = {}
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"^(\w+)\s*:?=\s*(.*)$", line.strip())
                if match:
                    settings[match.group(1)] = match.group(2).strip()
    return settings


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
    sizes, macro_pins, pin_shapes, directions, sites, outputs = read_lefs(args.lef)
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
        followers = {}
        for name, origin in stitched.items():
            followers.setdefault(origin, []).append(name)
        branching = [str(origin) for origin, names in followers.items() if len(names) > 1]
        check.expect(not branching, f"no chain branches{': at ' + ' '.join(branching[:3]) if branching else ''}")
        on_chain = set()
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
            wanted = {"apb_pclk"} if chain == APB_CHAIN else {"clk"}
            check.expect(length > 0 and reaches and clocks == wanted, f"chain {chain}: {length} flops on {' '.join(sorted(clocks))}, ends at scan_out[{chain}]")
        check.expect(len(on_chain) == len(flops), f"{len(on_chain)} of {len(flops)} flops on a chain")

    if check.faults:
        print(f"check_floorplan: FAILED, {len(check.faults)} faults")
        sys.exit(1)
    print("check_floorplan: passed")


if __name__ == "__main__":
    main()
