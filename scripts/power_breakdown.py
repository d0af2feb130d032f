#!/usr/bin/env python3
"""Power breakdown by unit and kind"""

import argparse
import collections
import json
import re
import statistics
import sys

OUTPUT_PINS = {"Y", "QN", "SN", "CON", "GCLK", "rd_out"}
UNITS = ["u_capture", "u_sequencer", "u_correlator", "u_bias_unit", "u_bank_writer",
         "u_registers", "u_apb_bridge"]
SRAM_PREFIXES = ("u_sample_buffer", "u_decision_buffer", "u_tap_bank")


def fail(message):
    print(f"power_breakdown: FAIL {message}")
    sys.exit(1)


def read_instances(path):
    instances = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: cannot parse {line.strip()!r}")
            name, cell = fields[0], fields[1]
            internal, switching, leakage, total = (float(value) for value in fields[2:])
            instances[name] = {"cell": cell, "internal": internal, "switching": switching,
                               "leakage": leakage, "total": total}
    return instances


def read_activity(path):
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    activity = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            # the annotation loop follows the table
            if line.startswith("foreach {objects setter}"):
                break
            match = pattern.match(line.strip())
            if not match:
                fail(f"{path}:{number}: cannot parse {line.strip()[:80]!r}")
            pin = re.sub(r"\\(.)", r"\1", match.group(1))
            activity[pin] = (float(match.group(2)), float(match.group(3)))
        else:
            fail(f"{path}: the annotation loop after the table is missing")
    return activity


def read_netlist(path):
    """Flat netlist: instance -> (cell, {pin: [nets]})"""
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    cells = {}
    statement = re.compile(r"\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S)
    body = text[text.index(");", text.index("module")) + 2:]
    for chunk in body.split(";\n"):
        chunk = chunk.strip()
        if not chunk or chunk.startswith(("input", "output", "wire", "endmodule", "assign", "inout")):
            continue
        match = statement.match(chunk + ";")
        if not match:
            continue
        cell, name, connections = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\((.*?)\)\s*(?:,|$)", connections, re.S):
            nets = [item.strip().lstrip("\\").strip() for item in net.strip().strip("{}").split(",")]
            pins[pin] = [item for item in nets if item]
        cells[name.lstrip("\\")] = (cell, pins)
    if not cells:
        fail(f"{path}: no instances read")
    return cells


def unit_of(name):
    if "sync" in name:
        return "synchronizers"
    first = name.split(".")[0]
    if first in UNITS:
        return first
    if first.startswith(SRAM_PREFIXES):
        return "sram"
    return None


def is_flop(cell):
    return cell.startswith(("SDF", "DFF", "ASYNC_DFF", "DHL", "DLL"))


def is_buffer(cell):
    return cell.startswith(("BUF", "INV", "HB"))


def vt_of(cell):
    suffix = cell.rsplit("_", 1)[-1]
    return {"L": "LVT", "R": "RVT", "SL": "SLVT"}.get(suffix, "macro")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--period-ps", type=float, required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    print("power_breakdown: reading the power table, activity and netlist")
    instances = read_instances(args.instances)
    activity = read_activity(args.activity)
    cells = read_netlist(args.netlist)
    cycles = 1e12 / args.period_ps

    # Net drivers and loads
    driver = {}
    loads = collections.defaultdict(list)
    for name, (cell, pins) in cells.items():
        for pin, nets in pins.items():
            for net in nets:
                if pin in OUTPUT_PINS:
                    driver[net] = (name, pin)
                else:
                    loads[net].append((name, pin))

    missing = [name for name in cells if name not in instances]
    if missing:
        fail(f"{len(missing)} netlist instances have no power, first {missing[0]}")

    # Clock network from the two clock ports through buffers and gates
    clock_cells = {}
    gate_of = {}
    level_of = {}
    for root in ("clk", "apb_pclk"):
        frontier = [(root, 0, None)]
        while frontier:
            net, level, gate = frontier.pop()
            for name, pin in loads.get(net, []):
                cell = cells[name][0]
                if pin not in ("A", "CLK", "clk"):
                    continue
                if cell.startswith("ICG") and pin == "CLK":
                    clock_cells[name] = (root, level, gate)
                    for out in cells[name][1].get("GCLK", []):
                        frontier.append((out, level + 1, name))
                elif is_buffer(cell) and pin == "A":
                    clock_cells[name] = (root, level, gate)
                    for out in cells[name][1].get("Y", []):
                        frontier.append((out, level + 1, gate))
                else:
                    gate_of[name] = (root, gate)
                    level_of[name] = level

    # Unit of each instance, top-level buffers by the unit of their loads
    unit = {}
    for name in cells:
        if name in clock_cells:
            unit[name] = "clock tree"
        else:
            unit[name] = unit_of(name)
    for _ in range(6):
        for name, (cell, pins) in cells.items():
            if unit[name] is not None:
                continue
            votes = collections.Counter()
            for pin, nets in pins.items():
                if pin in OUTPUT_PINS:
                    for net in nets:
                        for load, _ in loads.get(net, []):
                            if unit.get(load):
                                votes[unit[load]] += 1
            if not votes:
                for pin, nets in pins.items():
                    for net in nets:
                        if net in driver and unit.get(driver[net][0]):
                            votes[unit[driver[net][0]]] += 1
            if votes:
                unit[name] = votes.most_common(1)[0][0]
    for name in cells:
        if unit[name] is None:
            unit[name] = "ports and other"

    # Flop clock-pin energy per cell type from flops whose data input is quiet
    flop_clock_energy = {}
    samples = collections.defaultdict(list)
    for name, (cell, pins) in cells.items():
        if not is_flop(cell):
            continue
        clock_rate = activity.get(f"{name}.CLK", (0, 0))[0]
        data_rate = activity.get(f"{name}.D", (0, 0))[0]
        if clock_rate > 0 and data_rate < 0.002 * clock_rate:
            samples[cell].append(instances[name]["internal"] / clock_rate)
    for cell, values in samples.items():
        flop_clock_energy[cell] = statistics.median(values)

    # A type without quiet flops takes a least-squares fit of internal power
    # on its clock and data rates
    fits = collections.defaultdict(lambda: [0.0] * 5)
    for name, (cell, pins) in cells.items():
        if is_flop(cell) and cell not in flop_clock_energy:
            clock_rate = activity.get(f"{name}.CLK", (0, 0))[0]
            data_rate = activity.get(f"{name}.D", (0, 0))[0]
            internal = instances[name]["internal"]
            sums = fits[cell]
            sums[0] += clock_rate * clock_rate
            sums[1] += clock_rate * data_rate
            sums[2] += data_rate * data_rate
            sums[3] += clock_rate * internal
            sums[4] += data_rate * internal
    for cell, (cc, cd, dd, ci, di) in fits.items():
        determinant = cc * dd - cd * cd
        if determinant <= 0:
            continue
        flop_clock_energy[cell] = (ci * dd - di * cd) / determinant
        print(f"power_breakdown: clock-pin energy of {cell} from a fit, no flop of it has a quiet data input")

    # Kinds
    kinds = collections.Counter()
    units = collections.defaultdict(collections.Counter)
    leakage_vt = collections.Counter()
    count_vt = collections.Counter()
    srams = {}
    no_energy = set()
    for name, (cell, pins) in cells.items():
        power = instances[name]
        dynamic = power["internal"] + power["switching"]
        leakage_vt[vt_of(cell)] += power["leakage"]
        count_vt[vt_of(cell)] += 1
        owner = unit[name]
        units[owner]["total"] += power["total"]
        units[owner]["cells"] += 1
        if cell.startswith("fakeram"):
            kind = "sram"
            srams[name] = {"cell": cell, "power_mw": power["total"] * 1e3,
                           "clock_mw": power["internal"] * 1e3,
                           "enable_share": activity.get(f"{name}.ce_in", (0, 0))[1],
                           "write_share": activity.get(f"{name}.we_in", (0, 0))[1],
                           "clock_share": activity.get(f"{name}.clk", (0, 0))[0] / (2 * cycles)}
            kinds["sram"] += dynamic
        elif name in clock_cells:
            kinds["clock network"] += dynamic
        elif is_flop(cell):
            clock_rate = activity.get(f"{name}.CLK", (0, 0))[0]
            if cell not in flop_clock_energy:
                no_energy.add(cell)
            clock_part = min(power["internal"], flop_clock_energy.get(cell, 0.0) * clock_rate)
            kinds["flop clock pins"] += clock_part
            kinds["flop data"] += dynamic - clock_part
            units[owner]["flop clock pins"] += clock_part
            units[owner]["flop data"] += dynamic - clock_part
        else:
            kinds["combinational"] += dynamic
            units[owner]["combinational"] += dynamic
        kinds["leakage"] += power["leakage"]
    if no_energy:
        fail(f"no quiet flop of cell type {sorted(no_energy)} to estimate its clock-pin energy")

    # Clock gates
    gates = {}
    for name, (cell, pins) in cells.items():
        if not cell.startswith("ICG"):
            continue
        gclk = pins["GCLK"][0]
        enable = activity.get(f"{name}.ENA")
        running = activity.get(f"{name}.GCLK")
        if enable is None or running is None:
            fail(f"no activity on the pins of clock gate {name}")
        sinks = [flop for flop, (root, gate) in gate_of.items() if gate == name]
        flops = [flop for flop in sinks if is_flop(cells[flop][0])]
        gates[name] = {"running_share": running[0] / (2 * cycles), "enable_share": enable[1],
                       "flops": len(flops), "other_sinks": len(sinks) - len(flops),
                       "flop_power_mw": sum(instances[flop]["total"] for flop in flops) * 1e3,
                       "flop_data_toggle_per_cycle":
                           sum(activity.get(f"{flop}.D", (0, 0))[0] for flop in flops) / cycles / max(1, len(flops))}

    # Flops that no gate covers
    ungated = collections.defaultdict(list)
    for flop, (root, gate) in gate_of.items():
        if gate is None and is_flop(cells[flop][0]):
            ungated[(root, unit[flop])].append(flop)
    ungated_rows = []
    for (root, owner), flops in sorted(ungated.items()):
        rates = [activity.get(f"{flop}.D", (0, 0))[0] / cycles for flop in flops]
        ungated_rows.append({"clock": root, "unit": owner, "flops": len(flops),
                             "power_mw": sum(instances[flop]["total"] for flop in flops) * 1e3,
                             "clock_pin_mw": sum(flop_clock_energy[cells[flop][0]] *
                                                 activity.get(f"{flop}.CLK", (0, 0))[0]
                                                 for flop in flops) * 1e3,
                             "data_toggle_per_cycle": sum(rates) / len(rates),
                             "quiet_share": sum(1 for rate in rates if rate < 0.05) / len(rates)})

    # Clock tree by level
    levels = collections.defaultdict(lambda: collections.Counter())
    for name, (root, level, gate) in clock_cells.items():
        key = (root, level, "gated" if gate else "free")
        levels[key]["cells"] += 1
        levels[key]["power_mw"] += (instances[name]["internal"] + instances[name]["switching"]) * 1e3
        levels[key]["gates"] += 1 if cells[name][0].startswith("ICG") else 0

    total = sum(power["total"] for power in instances.values())
    result = {
        "total_mw": total * 1e3,
        "kinds_mw": {key: value * 1e3 for key, value in kinds.items()},
        "units": {key: {k: (v * 1e3 if k != "cells" else v) for k, v in value.items()}
                  for key, value in units.items()},
        "leakage_by_vt_mw": {key: value * 1e3 for key, value in leakage_vt.items()},
        "cells_by_vt": dict(count_vt),
        "flop_clock_energy_fj": {key: value * 1e15 for key, value in flop_clock_energy.items()},
        "srams": srams,
        "gates": gates,
        "ungated_flops": ungated_rows,
        "clock_levels": [{"clock": root, "level": level, "branch": branch, "cells": value["cells"],
                          "gates": value["gates"], "power_mw": value["power_mw"]}
                         for (root, level, branch), value in sorted(levels.items())],
    }
    with open(args.json, "w") as handle:
        json.dump(result, handle, indent=1, sort_keys=True)

    # Summary
    print(f"total {total * 1e3:.2f} mW")
    for key, value in sorted(result["kinds_mw"].items(), key=lambda item: -item[1]):
        print(f"kind {key:18s} {value:8.2f} mW")
    for key, value in sorted(result["units"].items(), key=lambda item: -item[1]["total"]):
        print(f"unit {key:18s} {value['total']:8.2f} mW {int(value['cells']):6d} cells,"
              f" flop clock pins {value.get('flop clock pins', 0):6.2f}, flop data {value.get('flop data', 0):6.2f},"
              f" combinational {value.get('combinational', 0):6.2f} mW")
    for key, value in sorted(result["leakage_by_vt_mw"].items()):
        print(f"leakage {key:6s} {value:8.3f} mW {count_vt[key]:6d} cells")
    for name, value in sorted(srams.items()):
        print(f"sram {name:32s} {value['power_mw']:6.2f} mW enable {value['enable_share']:.3f}"
              f" write {value['write_share']:.3f} clock {value['clock_share']:.3f}")
    for name, value in sorted(gates.items()):
        print(f"gate {name:58s} running {value['running_share']:.3f} flops {value['flops']:5d}"
              f" {value['flop_power_mw']:6.2f} mW data {value['flop_data_toggle_per_cycle']:.3f}")
    for row in ungated_rows:
        print(f"ungated {row['clock']:8s} {row['unit']:16s} {row['flops']:5d} flops {row['power_mw']:6.2f} mW"
              f" clock pins {row['clock_pin_mw']:5.2f} mW data {row['data_toggle_per_cycle']:.3f}"
              f" quiet {row['quiet_share']:.2f}")
    for row in result["clock_levels"]:
        print(f"level {row['clock']:8s} {row['level']:2d} {row['branch']:5s} {row['cells']:4d} cells {row['gates']:3d} gates"
              f" {row['power_mw']:6.3f} mW")
    print(f"power_breakdown: PASS {len(cells)} instances, written {args.json}")


if __name__ == "__main__":
    main()
