#!/usr/bin/env python3
# Cell and hold buffer census

import argparse
import collections
import gzip
import json
import pathlib
import re
import statistics
import sys

STAGES = ("place", "stitch", "cts", "global_route", "eco")
PHYSICAL = re.compile(r"^(TAP_TAPCELL_ROW_|PHY_EDGE_ROW_|FILLER_)")


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = float(words[1]) * float(words[3])
    return sizes


def read_def(path, with_nets=False):
    components = {}
    nets = {}
    section = None
    net = None
    done = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("END COMPONENTS"):
                section = None
                if not with_nets:
                    break
                continue
            if line.startswith("NETS"):
                section = "nets"
                continue
            if line.startswith("END NETS"):
                break
            text = line.strip()
            if section == "components" and text.startswith("- "):
                words = text.split()
                components[words[1].replace("\\", "")] = words[2]
            elif section == "nets":
                if text.startswith("- "):
                    net = text.split()[1]
                    nets[net] = []
                    done = False
                    text = text[len("- " + net):]
                elif done or text.startswith(("+", "NEW")):
                    done = done or text.startswith("+")
                    continue
                if "+" in text:
                    text = text.split("+")[0]
                    done = True
                for match in re.finditer(r"\(\s*(\S+)\s+(\S+)\s*\)", text):
                    nets[net].append((match.group(1).replace("\\", ""), match.group(2).replace("\\", "")))
    if not components:
        sys.exit(f"hold_census: no components in {path}")
    return components, nets


def kind_of(name, master):
    leaf = name.split(".")[-1]
    if PHYSICAL.match(name):
        return "physical"
    if master.startswith("fakeram"):
        return "macro"
    if re.match(r"hold\d+$", leaf):
        return "hold repair"
    if re.match(r"(clkbuf|clkload|clone)", leaf) or master.startswith("ICG"):
        return "clock tree"
    if re.match(r"(input|output)\d+$", leaf) or leaf.startswith("scan_out_buffer"):
        return "port buffers"
    if re.match(r"(rebuffer|split|wire|max_cap|max_length|fanout|load_slew|gate)\d*", leaf):
        return "design and setup repair"
    return "synthesized logic"


def census(args, sizes):
    rows = []
    previous = None
    for stage in STAGES:
        components, _ = read_def(args.build / stage / f"{args.design}.def")
        counts = collections.Counter()
        areas = collections.Counter()
        for name, master in components.items():
            kind = kind_of(name, master)
            if master not in sizes:
                sys.exit(f"hold_census: no size for {master}")
            counts[kind] += 1
            areas[kind] += sizes[master]
        added = collections.Counter()
        removed = collections.Counter()
        if previous is not None:
            for name in components.keys() - previous.keys():
                added[kind_of(name, components[name])] += 1
            for name in previous.keys() - components.keys():
                removed[kind_of(name, previous[name])] += 1
        rows.append((stage, counts, areas, added, removed, components))
        previous = components
    return rows


def trace_holds(components, nets, stage_of):
    pin_net = {}
    for net, pins in nets.items():
        for pin in pins:
            pin_net[pin] = net

    def is_hold(name):
        return name in components and kind_of(name, components[name]) == "hold repair"

    def is_repeater(name):
        return name in components and re.match(r"(BUF|INV|HB)", components[name]) and not is_hold(name)

    heads = []
    for name in components:
        if not is_hold(name):
            continue
        feeding = pin_net.get((name, "A"))
        if feeding is None:
            sys.exit(f"hold_census: hold buffer {name} has no input net")
        if any(is_hold(inst) and pin == "Y" for inst, pin in nets[feeding]):
            continue
        heads.append(name)

    results = []
    for head in heads:
        buffers = []
        sinks = []
        frontier = [head]
        while frontier:
            inst = frontier.pop()
            buffers.append(inst)
            for load, pin in nets[pin_net[(inst, "Y")]]:
                if (load, pin) == (inst, "Y"):
                    continue
                if is_hold(load) and pin == "A":
                    frontier.append(load)
                else:
                    sinks.append((load, pin))
        # Follow plain buffers and inverters to the pins that they serve
        ends = []
        for load, pin in sinks:
            depth = 0
            stack = [(load, pin)]
            while stack:
                inst, pin = stack.pop()
                if inst != "PIN" and is_repeater(inst) and depth < 8:
                    depth += 1
                    out = pin_net.get((inst, "Y"))
                    stack.extend((i, p) for i, p in nets.get(out, []) if (i, p) != (inst, "Y"))
                else:
                    ends.append((inst, pin))
        results.append((head, buffers, ends, collections.Counter(stage_of.get(b, "?") for b in buffers)))
    return results


def end_class(inst, pin, components):
    if inst == "PIN":
        return "output port", pin
    master = components.get(inst, "")
    unit = inst.split(".")[0] if inst.startswith("u_") and "." in inst else "top"
    if master.startswith("fakeram"):
        bus = re.sub(r"\[.*", "", pin)
        return "SRAM input", f"{inst.split('.')[0]} {bus}"
    if master.startswith("SDF"):
        if pin == "SI":
            return "scan input (shift)", unit
        if pin == "D":
            return "functional data", unit
        return f"flop {pin}", unit
    return "logic input", unit


def read_paths(path):
    if not path.is_file():
        sys.exit(f"hold_census: missing {path}")
    checks = json.load(open(path))["checks"]
    paths = {}
    for check in checks:
        launch = check["source_clock_path"][-1]["arrival"] if check["source_clock_path"] else 0.0
        capture = check["target_clock_path"][-1]["arrival"] if check["target_clock_path"] else 0.0
        paths[check["endpoint"]] = {
            "start": check["startpoint"],
            "slack": check["slack"] * 1e12,
            "skew": (capture - launch) * 1e12,
            "data": (check["data_arrival_time"] - launch) * 1e12,
            "hold": check["margin"] * 1e12,
            "crpr": check["crpr"] * 1e12,
        }
    return paths


def read_ends(path):
    if not path.is_file():
        sys.exit(f"hold_census: missing {path}")
    ends = {}
    for line in open(path):
        match = re.match(r"^(\S+) \((\S+)\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)", line)
        if match:
            ends[match.group(1)] = float(match.group(5))
    if not ends:
        sys.exit(f"hold_census: no ends parsed from {path}")
    return ends


def quartiles(values):
    if not values:
        return "-"
    if len(values) == 1:
        return f"{values[0]:.1f}"
    low, mid, high = statistics.quantiles(values, n=4)
    return f"{low:.1f} / {mid:.1f} / {high:.1f}"


def end_pin(inst, pin):
    return pin if inst == "PIN" else f"{inst}/{pin}"


def main():
    parser = argparse.ArgumentParser(description="Count cells by kind and stage, and hold buffers by the ends that they serve.")
    parser.add_argument("--build", type=pathlib.Path, required=True, help="build folder of one configuration")
    parser.add_argument("--design", default="autonoe_pre")
    parser.add_argument("--lef", action="append", default=[], help="LEF files with the cell and macro sizes")
    parser.add_argument("--margin", type=float, default=10.0, help="hold margin of the clock tree stage, ps")
    parser.add_argument("-o", "--output", type=pathlib.Path, required=True, help="report file")
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    lines = []
    say = lines.append

    # Cells by kind at the end of each stage
    print("hold_census: reading the stage layouts", flush=True)
    rows = census(args, sizes)
    synthesized = args.build / "synth" / f"{args.design}.v"
    synth_cells = 0
    if synthesized.is_file():
        synth_cells = len(re.findall(r"^\s*[A-Za-z0-9_]+_ASAP7_75t_[LRS]+L?\s+\S+\s*\(", synthesized.read_text(), re.M))
    kinds = ["synthesized logic", "port buffers", "design and setup repair", "clock tree", "hold repair", "physical", "macro"]
    say(f"cells by kind at the end of each stage ({args.build})")
    say(f"synthesized netlist: {synth_cells} cells")
    say(f"{'stage':14s}" + "".join(f"{kind:>26s}" for kind in kinds) + f"{'placed':>10s}{'std area um2':>14s}")
    for stage, counts, areas, added, removed, components in rows:
        placed = sum(counts[k] for k in kinds if k not in ("physical", "macro"))
        area = sum(areas[k] for k in kinds if k not in ("physical", "macro"))
        say(f"{stage:14s}" + "".join(f"{counts[k]:>12d} {areas[k]:>9.1f} um2" for k in kinds) + f"{placed:>10d}{area:>14.1f}")
    say("")
    say("of these, scan flops (synthesized logic) and clock gates (clock tree)")
    for stage, counts, areas, added, removed, components in rows:
        flops = [m for m in components.values() if m.startswith("SDF")]
        gates = [m for m in components.values() if m.startswith("ICG")]
        say(f"{stage:14s} scan flops {len(flops):6d} {sum(sizes[m] for m in flops):9.1f} um2   clock gates {len(gates):4d} {sum(sizes[m] for m in gates):7.1f} um2")
    say("physical cells are the tap and row-end cells; the fillers of the final layout are not counted")
    say("")
    say("added (+) and removed (-) by each stage")
    for stage, counts, areas, added, removed, components in rows[1:]:
        say(f"{stage:14s}" + "  ".join(f"{k} +{added[k]} -{removed[k]}" for k in kinds if added[k] or removed[k]))
    say("")

    # Hold buffers by the stage that added them
    stage_of = {}
    for stage, counts, areas, added, removed, components in rows:
        for name, master in components.items():
            if kind_of(name, master) == "hold repair" and name not in stage_of:
                stage_of[name] = stage
    final_components, nets = read_def(args.build / "eco" / f"{args.design}.def", with_nets=True)
    print("hold_census: tracing hold buffers", flush=True)
    chains = trace_holds(final_components, nets, stage_of)
    total = sum(len(buffers) for _, buffers, _, _ in chains)
    hold_area = sum(sizes[final_components[b]] for _, buffers, _, _ in chains for b in buffers)
    say(f"hold buffers in the final layout: {total} ({hold_area:.1f} um2) in {len(chains)} chains")
    say("by stage: " + ", ".join(f"{s} {n}" for s, n in sorted(collections.Counter(stage_of[b] for _, buffers, _, _ in chains for b in buffers).items())))
    say("chain length: " + ", ".join(f"{k} buffers x {v}" for k, v in sorted(collections.Counter(len(b) for _, b, _, _ in chains).items())))
    say("")

    # Share each chain's buffers among the classes of the ends that it serves
    by_class = collections.Counter()
    by_unit = collections.Counter()
    ends_by_class = collections.defaultdict(set)
    chain_of_end = {}
    for head, buffers, ends, stages in chains:
        classes = [end_class(inst, pin, final_components) for inst, pin in ends]
        for (cls, unit), (inst, pin) in zip(classes, ends):
            ends_by_class[cls].add(end_pin(inst, pin))
            chain_of_end[end_pin(inst, pin)] = len(buffers)
        if not classes:
            classes = [("no load", "-")]
        share = len(buffers) / len(classes)
        for cls, unit in classes:
            by_class[cls] += share
            by_unit[(cls, unit)] += share
    say("hold buffers by the ends that they serve (a chain that serves several ends is shared among them)")
    for cls, count in by_class.most_common():
        say(f"  {cls:24s} {count:7.0f} buffers  {len(ends_by_class[cls]):5d} ends")
    say("")
    say("by class and unit or macro bus")
    for (cls, unit), count in by_unit.most_common():
        if count >= 5:
            say(f"  {cls:24s} {unit:32s} {count:7.0f}")
    say("")

    # Paths that the clock tree stage's repair saw under its margin
    say(f"clock tree stage, before repair, ends under the {args.margin:g} ps margin: launch-to-capture skew, data path, library hold, CRPR, slack (ps, quartiles)")
    before = {corner: read_paths(args.build / "cts" / f"hold_before_repair_{corner}.json") for corner in ("slow", "fast")}
    after = {corner: read_ends(args.build / "cts" / f"hold_after_repair_{corner}.ends") for corner in ("slow", "fast")}
    routed = {corner: read_ends(args.build / "hold" / f"routed_{corner}.ends") for corner in ("slow", "fast")}
    components_cts, _ = read_def(args.build / "cts" / f"{args.design}.def")

    def classify(endpoint):
        inst, _, pin = endpoint.rpartition("/")
        if not inst:
            return end_class("PIN", endpoint, components_cts)
        return end_class(inst, pin, components_cts)

    for corner in ("fast", "slow"):
        groups = collections.defaultdict(list)
        for endpoint, path in before[corner].items():
            groups[classify(endpoint)[0]].append(path)
        for cls, paths in sorted(groups.items(), key=lambda item: -len(item[1])):
            say(f"  {corner:5s} {cls:24s} {len(paths):5d} ends  skew {quartiles([p['skew'] for p in paths])}  data {quartiles([p['data'] for p in paths])}  "
                f"hold {quartiles([p['hold'] for p in paths])}  CRPR {quartiles([p['crpr'] for p in paths])}  slack {quartiles([p['slack'] for p in paths])}")
    both = before["slow"].keys() & before["fast"].keys()
    say(f"  ends under the margin at FF only {len(before['fast'].keys() - both)}, at SS only {len(before['slow'].keys() - both)}, at both {len(both)}")
    for cls in sorted({classify(e)[0] for e in before["fast"].keys() | before["slow"].keys()}):
        ends = [e for e in before["fast"].keys() | before["slow"].keys() if classify(e)[0] == cls]
        negative = [e for e in ends if min(before["fast"].get(e, {"slack": 1e9})["slack"], before["slow"].get(e, {"slack": 1e9})["slack"]) < 0]
        say(f"  {cls:24s} {len(ends):5d} ends under the margin, {len(negative):5d} of them under zero")
    say("")

    # Estimated slack after the stage against the routed, extracted slack of the same ends
    say("ends repaired at the clock tree stage: slack after repair on estimated wires against the routed layout on extracted wires, before its own ECO (ps)")
    repaired = before["slow"].keys() | before["fast"].keys()
    for corner in ("fast", "slow"):
        shifts = [routed[corner][e] - after[corner][e] for e in repaired if e in routed[corner] and e in after[corner]]
        say(f"  {corner:5s} {len(shifts):5d} ends  routed minus estimated: quartiles {quartiles(shifts)}, "
            f"min {min(shifts):.1f}, max {max(shifts):.1f}, 2nd percentile {statistics.quantiles(shifts, n=50)[0]:.1f}")
        for cls in sorted({classify(e)[0] for e in repaired}):
            part = [routed[corner][e] - after[corner][e] for e in repaired if classify(e)[0] == cls and e in routed[corner] and e in after[corner]]
            if len(part) > 1:
                say(f"        {cls:24s} {len(part):5d} ends  quartiles {quartiles(part)}  min {min(part):.1f}  2nd percentile {statistics.quantiles(part, n=50)[0]:.1f}")
    every = {corner: [routed[corner][e] - after[corner][e] for e in after[corner] if e in routed[corner]] for corner in ("fast", "slow")}
    for corner in ("fast", "slow"):
        say(f"  every end under 100 ps at {corner}: {len(every[corner])} ends, routed minus estimated quartiles {quartiles(every[corner])}, "
            f"2nd percentile {statistics.quantiles(every[corner], n=50)[0]:.1f}, min {min(every[corner]):.1f}")
    say("")

    # The global route stage: its repair and its estimate against the routed layout
    say(f"global route stage, before repair, ends under the {args.margin:g} ps margin")
    route_before = {corner: read_paths(args.build / "global_route" / f"hold_before_repair_{corner}.json") for corner in ("slow", "fast")}
    route_after = {corner: read_ends(args.build / "global_route" / f"hold_after_repair_{corner}.ends") for corner in ("slow", "fast")}
    for corner in ("fast", "slow"):
        groups = collections.defaultdict(list)
        for endpoint, path in route_before[corner].items():
            groups[classify(endpoint)[0]].append(path)
        for cls, paths in sorted(groups.items(), key=lambda item: -len(item[1])):
            say(f"  {corner:5s} {cls:24s} {len(paths):5d} ends  skew {quartiles([p['skew'] for p in paths])}  slack {quartiles([p['slack'] for p in paths])}")
    for corner in ("fast", "slow"):
        shifts = [routed[corner][e] - route_after[corner][e] for e in route_after[corner] if e in routed[corner]]
        say(f"  every end under 100 ps at {corner}: {len(shifts)} ends, routed minus global route estimate quartiles {quartiles(shifts)}, "
            f"2nd percentile {statistics.quantiles(shifts, n=50)[0]:.1f}, min {min(shifts):.1f}")
    say("")

    text = "\n".join(lines) + "\n"
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(text)
    print(text)


if __name__ == "__main__":
    main()
