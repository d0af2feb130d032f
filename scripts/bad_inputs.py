#!/usr/bin/env python3
# Own checks on bad inputs

import argparse
import json
import math
import os
import re
import shlex
import shutil
import subprocess
import sys
import time

from check_floorplan import OUTLINES, REVISION

HERE = os.path.dirname(os.path.abspath(__file__))
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CELL = re.compile(r"^(\s*)(\w+)_ASAP7_75t_(L|R|SL)\b", re.M)
WRONG_EDGE_PORT = "irq"
RESET_MODULE = "registers"
RESET_REGISTER = "run"
SLVT_MARGIN_PERCENT = 1.0
OVERFLOW = 3
REVISION_BIT = 1
TIE_PINS = {"high": "H", "low": "L"}

CASES = []


class NoInput(Exception):
    pass


def case(early, on_request=False, outline_key=None):
    def register(function):
        CASES.append((function.__name__, early, on_request, function, outline_key))
        return function
    return register


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise NoInput(f"cannot read {path}: {error.strerror}")


def write(folder, name, text):
    path = os.path.join(folder, name)
    with open(path, "w") as handle:
        handle.write(text)
    return path



# DEF editing

def def_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def die_units(text):
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not match:
        raise NoInput("no UNITS DISTANCE MICRONS")
    return int(match.group(1))


def die_area(text):
    match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not match:
        raise NoInput("no DIEAREA")
    return tuple(int(value) for value in match.groups())


def nets_span(text):
    match = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
    if not match:
        raise NoInput("no NETS section")
    return match.span(1)


def net_of(text, instance, pin):
    start, end = nets_span(text)
    match = re.compile(rf"^\s*- (\S+) [^;]*?\( {re.escape(def_name(instance))} {pin} \)", re.M).search(text, start, end)
    if not match:
        raise NoInput(f"no net on {instance}/{pin}")
    return match.group(1)


def net_item(text, net):
    start, end = nets_span(text)
    match = re.compile(rf"^\s*- {re.escape(net)} [^;]*;", re.M).search(text, start, end)
    if not match:
        raise NoInput(f"no net {net}")
    return match


# Move one pin connection from its net onto another net
def move_connection(text, instance, pin, net):
    old = net_item(text, net_of(text, instance, pin))
    token = f"( {def_name(instance)} {pin} )"
    item = re.sub(rf"\s*{re.escape(token)}", "", old.group(0), count=1)
    text = text[:old.start()] + item + text[old.end():]
    new = net_item(text, net)
    item = new.group(0)
    split = item.find(" +") if " +" in item else len(item) - 2
    item = f"{item[:split]} {token}{item[split:]}"
    return text[:new.start()] + item + text[new.end():]


# Netlist editing

def netlist_connection(text, instance, pin):
    head = re.search(rf"\s\\?{re.escape(instance)}\s+\(", text)
    if not head:
        raise NoInput(f"no instance {instance} in the netlist")
    end = text.index(");", head.end())
    connection = re.compile(rf"\.{pin}\(([^()]*)\)").search(text, head.end(), end)
    if not connection:
        raise NoInput(f"{instance} has no pin {pin}")
    return connection


# Longest chain in the stitch step's chain file
def longest_chain(args):
    try:
        chains = json.loads(read(args.chains))["chains"]
    except (ValueError, KeyError) as error:
        raise NoInput(f"cannot read {args.chains}: {error}")
    chain = max(chains, key=lambda item: item["length"])
    if chain["length"] < 3 or len(chain["flops"]) != chain["length"]:
        raise NoInput(f"chain {chain['chain']} is too short or lists {len(chain['flops'])} flops for {chain['length']}")
    return chains, chain


# Check command lines, as the make rules give them

def floorplan_command(args, placed):
    return [sys.executable, os.path.join(HERE, "check_floorplan.py"), "--scan", args.scan_def, "--placed", placed,
            *[item for path in args.settings for item in ("--settings", path)], "--outline", args.outline,
            *[item for lef in args.lef for item in ("--lef", lef)]]


def simulation_options(args):
    return [*[item for lib in args.lib for item in ("--lib", lib)],
            *[item for model in args.model for item in ("--model", model)], "--run", args.run]


def scan_shift_command(args, chains, netlist, folder):
    return [sys.executable, os.path.join(HERE, "scan_shift_sim.py"), "--chains", chains, "--netlist", netlist,
            "--top", args.top, *simulation_options(args), "--out", os.path.join(folder, "sim")]


def vt_share_command(args, netlist):
    return [sys.executable, os.path.join(HERE, "check_vt_share.py"), netlist, "--max-percent", f"{args.slvt_percent:g}"]


def overflow_command(log):
    return [sys.executable, os.path.join(HERE, "check_overflow.py"), log]


# Floorplan cases

@case(early=True)
def macro_in_keepout(args, folder):
    text = read(args.placed_def)
    die = die_area(text)
    targets = OUTLINES[args.outline]
    if targets["keepout_um"] is not None:
        side = targets["keepout_um"] * die_units(text)
    else:
        side = targets["keepout_share"] * (die[3] - die[1])
    corner = (round(die[2] - side), round(die[3] - side))
    macros = re.findall(r"^(\s*- (\S+) fakeram\S* \+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \) \S+ ;)$", text, re.M)
    if not macros:
        raise NoInput("no macros in the placed DEF")
    line, name, x, y, tail = min(macros, key=lambda m: abs(int(m[2]) - corner[0]) + abs(int(m[3]) - corner[1]))
    moved = (max(int(x), corner[0]), corner[1])
    text = text.replace(f"{line}{x} {y}{tail}", f"{line}{moved[0]} {moved[1]}{tail}", 1)
    placed = write(folder, "placed.def", text)
    name = name.replace("\\", "")
    return (f"{name} moved from ({x}, {y}) to ({moved[0]}, {moved[1]}), into the keep-out",
            floorplan_command(args, placed), [rf"FAULT no cells or macros in the keep-out: .*{re.escape(name)}"])


@case(early=True)
def outline_grown(args, folder):
    text = read(args.placed_def)
    die = die_area(text)
    grown = (die[0], die[1], die[2] + (die[2] - die[0]) // 10, die[3] + (die[3] - die[1]) // 10)
    text = text.replace("DIEAREA ( %d %d ) ( %d %d )" % die, "DIEAREA ( %d %d ) ( %d %d )" % grown, 1)
    placed = write(folder, "placed.def", text)
    area = (grown[2] - grown[0]) * (grown[3] - grown[1]) / die_units(text) ** 2
    if OUTLINES[args.outline]["die_area_um2"] is not None:
        expected = [r"FAULT die area [\d.]+ um2 \(at most \d+\)"]
    else:
        expected = [r"FAULT outline unchanged from the floorplan"]
    return (f"outline grown by a tenth each way to {area:.1f} um2", floorplan_command(args, placed), expected)


# Only for an outline frozen at given sizes: a narrower die stays within the
# area bound and must still fail
@case(early=True, outline_key="die_um")
def outline_narrowed(args, folder):
    text = read(args.placed_def)
    die = die_area(text)
    narrowed = (die[0], die[1], die[2] - (die[2] - die[0]) // 100, die[3])
    text = text.replace("DIEAREA ( %d %d ) ( %d %d )" % die, "DIEAREA ( %d %d ) ( %d %d )" % narrowed, 1)
    placed = write(folder, "placed.def", text)
    width = (narrowed[2] - narrowed[0]) / die_units(text)
    return (f"outline narrowed by a hundredth to {width:.3f} um wide", floorplan_command(args, placed),
            [r"FAULT outline equal to release 1\.0's"])


@case(early=True)
def pin_on_wrong_edge(args, folder):
    text = read(args.placed_def)
    die = die_area(text)
    pin = re.search(rf"^\s*- {WRONG_EDGE_PORT} \+ NET [^;]*?\+ LAYER \S+ \( (-?\d+) -?\d+ \) \( -?\d+ -?\d+ \)"
                    rf"\s*\+ (?:PLACED|FIXED) (\( -?\d+ -?\d+ \) \S+) ;", text, re.M)
    if not pin:
        raise NoInput(f"no placed pin {WRONG_EDGE_PORT}")
    moved = f"( {die[0] - int(pin.group(1))} {(die[1] + die[3]) // 2} ) N"
    text = text[:pin.start(2)] + moved + text[pin.end(2):]
    placed = write(folder, "placed.def", text)
    return (f"south pin {WRONG_EDGE_PORT} moved from {pin.group(2)} to {moved}, on the west edge",
            floorplan_command(args, placed), [rf"FAULT .*misplaced .*\b{WRONG_EDGE_PORT}\b"])


@case(early=True)
def scan_in_off_enable(args, folder):
    text = read(args.placed_def)
    flops = re.findall(r"^\s*- (\S+) SDFH\S+ ", text, re.M)
    if not flops:
        raise NoInput("no scan flops in the placed DEF")

    # Tie SI to the flop's own D net, taking a flop whose D is not fed by another flop
    for flop in flops[:50]:
        flop = flop.replace("\\", "")
        net = net_of(text, flop, "D")
        if " QN )" not in net_item(text, net).group(0):
            break
    else:
        raise NoInput("every D net tried is fed by a flop")
    held = net_of(text, flop, "SI")
    placed = write(folder, "placed.def", move_connection(text, flop, "SI", net))
    return (f"SI of {flop} moved from {held} to its D net {net}", floorplan_command(args, placed),
            [r"FAULT chains not stitched yet; \d+ of \d+ SI pins held by scan_en"])


# Spare cell cases

# Remove the items of one DEF section that match a pattern, keeping its count
def drop_items(text, section, pattern):
    match = re.search(rf"^{section} (\d+) ;\n(.*?)^END {section}", text, re.M | re.S)
    if not match:
        raise NoInput(f"no {section} section")
    body, count = re.subn(pattern, "", match.group(2), flags=re.M)
    return text[:match.start()] + f"{section} {int(match.group(1)) - count} ;\n" + body + text[match.end(2):], count


@case(early=True)
def spare_cluster_removed(args, folder):
    text = read(args.placed_def)
    die = die_area(text)
    places = {}
    for number, x, y in re.findall(r"^\s*- spare_(\d+)_\w+ \S+ \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", text, re.M):
        places.setdefault(number, []).append((int(x), int(y)))
    if len(places) < 2:
        raise NoInput(f"{len(places)} placed spare clusters in {args.placed_def}")

    # Take the cluster nearest the middle of the die, but not the last one,
    # whose loss would leave the numbering without a gap
    def offset(number):
        x = sum(p[0] for p in places[number]) / len(places[number])
        y = sum(p[1] for p in places[number]) / len(places[number])
        return abs(x - (die[0] + die[2]) / 2) + abs(y - (die[1] + die[3]) / 2)

    last = max(places, key=int)
    number = min((n for n in places if n != last), key=offset)
    prefix = re.escape(f"spare_{number}_")
    text, cells = drop_items(text, "COMPONENTS", rf"^\s*- {prefix}\w+ [^;]*;\n")
    text, nets = drop_items(text, "NETS", rf"^\s*- {prefix}\w+ [^;]*;\n")
    start, end = nets_span(text)
    text = text[:start] + re.sub(rf" *\( {prefix}\w+ \w+ \)", "", text[start:end]) + text[end:]
    placed = write(folder, "placed.def", text)
    return (f"cluster spare_{number}, {offset(number) / die_units(text):.1f} um from the middle of the die, removed: "
            f"{cells} cells and {nets} nets", floorplan_command(args, placed),
            [rf"FAULT \d+ spare clusters numbered 00 to \d+: missing {number}\b"])


@case(early=True)
def spare_tie_moved(args, folder):
    text = read(args.placed_def)

    # Move the first gate input of cluster 01 onto cluster 00's tie net of the
    # same level, which keeps its logic value
    for tie in ("high", "low"):
        item = net_item(text, f"spare_01_{tie}").group(0)
        pins = [(inst, pin) for inst, pin in re.findall(r"\( (spare_01_\w+) (\w+) \)", item)
                if not re.match(r"spare_01_(tie|flop)_", inst)]
        if pins:
            break
    else:
        raise NoInput("no gate input on the tie nets of cluster 01")
    inst, pin = pins[0]
    placed = write(folder, "placed.def", move_connection(text, inst, pin, f"spare_00_{tie}"))
    return (f"{inst}/{pin} moved from spare_01_{tie} to spare_00_{tie}", floorplan_command(args, placed),
            [rf"FAULT every spare input on its cluster's own tie net and tie cell: .*\b{inst}/{pin}\b"])


@case(early=True)
def revision_tie_swapped(args, folder):
    text = read(args.placed_def)
    side = "high" if REVISION >> REVISION_BIT & 1 else "low"
    other = "low" if side == "high" else "high"
    selected = f"u_registers.u_revision.gen_bit[{REVISION_BIT}].u_{side}"
    spare = f"u_registers.u_revision.gen_bit[{REVISION_BIT}].u_{other}"
    net = net_of(text, selected, TIE_PINS[side])
    target = net_of(text, spare, TIE_PINS[other])

    # Move every load of the selected tie onto the other cell of the pair
    item = net_item(text, net).group(0).split(" +")[0]
    loads = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", item)
             if inst.replace("\\", "") != selected]
    if not loads:
        raise NoInput(f"{selected} drives no loads")
    for inst, pin in loads:
        text = move_connection(text, inst, pin, target)
    placed = write(folder, "placed.def", text)
    return (f"{' '.join(f'{inst}/{pin}' for inst, pin in loads)} moved from {selected} to {spare}",
            floorplan_command(args, placed),
            [rf"FAULT revision {REVISION} read from .*: bit {REVISION_BIT} reads u_{other}$"])


# Chain cases

@case(early=False)
def chain_link_broken(args, folder):
    _, chain = longest_chain(args)
    index = chain["length"] // 2
    flop = chain["flops"][index]
    text = read(args.stitched_def)
    linked = net_of(text, flop, "SI")
    stitched = write(folder, "stitched.def", move_connection(text, flop, "SI", "scan_en"))
    return (f"SI of {flop}, flop {index} of chain {chain['chain']}, moved from {linked} to scan_en",
            floorplan_command(args, stitched), [rf"FAULT chain {chain['chain']}: {index} flops on "])


@case(early=False)
def shift_length_wrong(args, folder):
    chains, chain = longest_chain(args)
    recorded = chain["length"]
    chain["length"] += 1
    path = write(folder, "chains.json", json.dumps({"chains": chains}, indent=1) + "\n")
    return (f"chain {chain['chain']} listed with {chain['length']} flops instead of {recorded}",
            scan_shift_command(args, path, args.final_netlist, folder),
            [rf"chain {chain['chain']} \({chain['length']} flops\) \d+ wrong bits", r"FAIL 1 of \d+ chains do not shift as recorded"])


@case(early=False)
def shift_link_broken(args, folder):
    _, chain = longest_chain(args)
    index = chain["length"] // 2
    flop, previous = chain["flops"][index], chain["flops"][index - 1]
    text = read(args.final_netlist)

    # Feed the flop from its predecessor's scan input, so the predecessor drops out of the chain
    bypass = netlist_connection(text, previous, "SI").group(1)
    connection = netlist_connection(text, flop, "SI")
    text = text[:connection.start(1)] + bypass + text[connection.end(1):]
    netlist = write(folder, os.path.basename(args.final_netlist), text)
    return (f"SI of {flop} moved to {bypass.strip()}, the scan input of {previous}, on chain {chain['chain']}",
            scan_shift_command(args, args.chains, netlist, folder),
            [rf"chain {chain['chain']} \({chain['length']} flops\) \d+ wrong bits", r"FAIL 1 of \d+ chains do not shift as recorded"])


# Equivalence case, about ten minutes, so it runs only when named

@case(early=False, on_request=True)
def equiv_gate_swapped(args, folder):
    text = read(args.final_netlist)

    # Turn the first XOR of the array into an XNOR, which inverts its output
    gate = re.search(r"^(\s*)XOR2(x\d+_ASAP7_75t_(?:L|R|SL)) (\\u_correlator\.\S+)", text, re.M)
    if not gate:
        raise NoInput(f"no XOR of the array in {args.final_netlist}")
    text = text[:gate.start()] + f"{gate.group(1)}XNOR2{gate.group(2)} {gate.group(3)}" + text[gate.end():]
    netlist = write(folder, os.path.basename(args.final_netlist), text)
    command = shlex.split(args.equiv.replace("{netlist}", netlist).replace("{out}", os.path.join(folder, "equiv")))
    return (f"{gate.group(3).lstrip(chr(92))} turned from XOR2{gate.group(2)} into XNOR2{gate.group(2)}", command,
            [r"equiv: not proved"])


# Reset case

@case(early=True)
def reset_lost(args, folder):
    try:
        files = json.loads(read(args.design))["files"]
    except (ValueError, KeyError) as error:
        raise NoInput(f"cannot read {args.design}: {error}")
    found = [path for path in files if re.search(rf"\bmodule\s+{RESET_MODULE}\b", read(path))]
    if len(found) != 1:
        raise NoInput(f"module {RESET_MODULE} found in {len(found)} files")
    source = found[0]
    text = read(source)

    # Drop the register from the first reset branch that assigns it
    for branch in re.finditer(r"if \(reset\) begin\n(.*?)\n\s*end\b", text, re.S):
        line = re.compile(rf"^[ \t]*{RESET_REGISTER}\s*<=[^;]*;\n", re.M).search(text, branch.start(1), branch.end(1) + 1)
        if line:
            break
    else:
        raise NoInput(f"no reset of {RESET_REGISTER} in {source}")
    copy = write(folder, os.path.basename(source), text[:line.start()] + text[line.end():])
    command = [sys.executable, os.path.join(HERE, "reset_x_sim.py"), "--design", args.design, *simulation_options(args),
               "--outputs", args.outputs, "--replace", f"{source}={copy}", "--out", os.path.join(folder, "sim")]
    return (f"{RESET_REGISTER} in {source} without its reset", command,
            [r"\S+ is x", r"output checks found an unknown value after both resets"])


# SLVT share cases

def slvt_swap(args, folder, netlist):
    text = read(netlist)
    flavours = {"L": 0, "R": 0, "SL": 0}
    for match in CELL.finditer(text):
        if not PHYSICAL.match(match.group(2)):
            flavours[match.group(3)] += 1
    total = sum(flavours.values())
    if not total:
        raise NoInput(f"no kit cells in {netlist}")
    needed = max(1, math.floor((args.slvt_percent + SLVT_MARGIN_PERCENT) / 100 * total) - flavours["SL"] + 1)
    if needed > flavours["R"]:
        raise NoInput(f"{flavours['R']} RVT cells, {needed} needed")
    swapped = 0

    def swap(match):
        nonlocal swapped
        if swapped < needed and match.group(3) == "R" and not PHYSICAL.match(match.group(2)):
            swapped += 1
            return f"{match.group(1)}{match.group(2)}_ASAP7_75t_SL"
        return match.group(0)

    path = write(folder, os.path.basename(netlist), CELL.sub(swap, text))
    share = 100 * (flavours["SL"] + swapped) / total
    return (f"{swapped} RVT cells of {netlist} swapped to SLVT, {share:.1f} % of {total}", vt_share_command(args, path),
            [r"FAIL SLVT \d+ of \d+ cells"])


@case(early=True)
def slvt_placed(args, folder):
    return slvt_swap(args, folder, args.placed_netlist)


@case(early=False)
def slvt_final(args, folder):
    return slvt_swap(args, folder, args.final_netlist)


# Overflow cases

def congestion_edit(args, folder, total):
    text = read(args.route_log)
    start = text.rfind("Final congestion report:")
    if start < 0:
        raise NoInput(f"no congestion report in {args.route_log}")
    end = text.find("\n\n", start)
    end = len(text) if end < 0 else end
    figures = rf"{OVERFLOW} / 0 / {OVERFLOW}"
    report, count = re.subn(r"^((M\d+)\s+[1-9]\d*\s+\d+\s+[\d.]+%\s+)\d+\s*/\s*\d+\s*/\s*\d+", rf"\g<1>{figures}",
                            text[start:end], count=1, flags=re.M)
    if not count:
        raise NoInput("no routing layer row in the last congestion report")
    layer = re.search(rf"^(M\d+)\s.*{figures}$", report, re.M).group(1)
    if total:
        report, count = re.subn(r"^(Total\s+\d+\s+\d+\s+[\d.]+%\s+)\d+\s*/\s*\d+\s*/\s*\d+", rf"\g<1>{figures}",
                                report, count=1, flags=re.M)
        if not count:
            raise NoInput("no total row in the last congestion report")
    log = write(folder, os.path.basename(args.route_log), text[:start] + report + text[end:])
    return layer, overflow_command(log)


@case(early=False)
def overflow_last_route(args, folder):
    layer, command = congestion_edit(args, folder, total=True)
    return (f"overflow {OVERFLOW} on {layer} and in the total of the last congestion report", command,
            [rf"{layer} overflow {OVERFLOW}$", rf"FAIL overflow {OVERFLOW} "])


@case(early=False)
def overflow_layer_only(args, folder):
    layer, command = congestion_edit(args, folder, total=False)
    return (f"overflow {OVERFLOW} on {layer} of the last congestion report, total row left at 0", command,
            [rf"FAIL overflow on {layer} but none in the total row"])


def run_case(name, function, args):
    folder = os.path.join(args.out, name)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    try:
        description, command, expected = function(args, folder)
    except NoInput as error:
        return False, f"no bad input made, {error}"
    print(f"bad_inputs: {name}: {description}", flush=True)

    log = os.path.join(folder, "check.log")
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(log, "w") as handle:
        handle.write(f"{shlex.join(command)}\n\n{result.stdout}")
    output = result.stdout
    if result.returncode == 0:
        return False, f"the check passed, see {log}"
    if "Traceback" in output:
        return False, f"the check crashed (exit {result.returncode}), see {log}"
    found = []
    for pattern in expected:
        match = re.search(pattern, output, re.M)
        if not match:
            return False, f"exit {result.returncode} without /{pattern}/, see {log}"
        line = output[output.rfind("\n", 0, match.start()) + 1:].split("\n", 1)[0].strip()
        if line not in found:
            found.append(line)
    return True, f"exit {result.returncode}, {' | '.join(found)}"


def main():
    parser = argparse.ArgumentParser(description="Run each own check on a bad copy of a real output and require the expected failure.")
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--design", required=True, help="design.json")
    parser.add_argument("--settings", action="append", required=True, help="the flow's make settings, later files replacing earlier ones")
    parser.add_argument("--outline", choices=sorted(OUTLINES), default="release")
    parser.add_argument("--scan-def", required=True)
    parser.add_argument("--placed-def", required=True)
    parser.add_argument("--placed-netlist", required=True)
    parser.add_argument("--stitched-def", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--final-netlist", required=True)
    parser.add_argument("--route-log", required=True, help="global-route log")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--model", action="append", default=[])
    parser.add_argument("--outputs", required=True, help="control outputs of the reset check")
    parser.add_argument("--slvt-percent", type=float, required=True)
    parser.add_argument("--run", required=True, help="simulator command of the simulation checks")
    parser.add_argument("--equiv", required=True, help="equivalence command, with {netlist} and {out}")
    parser.add_argument("--early", action="store_true", help="only the cases on RTL, scan and placed outputs")
    parser.add_argument("--case", action="append", default=[], help="run only this case")
    args = parser.parse_args()

    if args.case:
        selected = [(name, function) for name, _, _, function, _ in CASES if name in args.case]
    else:
        selected = [(name, function) for name, early, on_request, function, key in CASES
                    if (early or not args.early) and not on_request
                    and (key is None or OUTLINES[args.outline].get(key) is not None)]
    unknown = sorted(set(args.case) - {name for name, _, _, _, _ in CASES})
    if unknown or not selected:
        print(f"bad_inputs: FAIL no such case {' '.join(unknown)}" if unknown else "bad_inputs: FAIL no case selected")
        sys.exit(1)
    os.makedirs(args.out, exist_ok=True)
    print(f"bad_inputs: {len(selected)} of {len(CASES)} cases, outputs in {args.out}")

    started = time.monotonic()
    missed = []
    for name, function in selected:
        case_started = time.monotonic()
        caught, detail = run_case(name, function, args)
        seconds = time.monotonic() - case_started
        print(f"bad_inputs: {name} {'caught' if caught else 'MISSED'} in {seconds:.1f} s: {detail}", flush=True)
        if not caught:
            missed.append(name)

    seconds = time.monotonic() - started
    if missed:
        print(f"bad_inputs: FAIL {len(missed)} of {len(selected)} cases not caught in {seconds:.0f} s: {' '.join(missed)}")
        sys.exit(1)
    print(f"bad_inputs: PASS {len(selected)} of {len(selected)} cases caught by their checks in {seconds:.0f} s")


if __name__ == "__main__":
    main()
