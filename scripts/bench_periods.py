#!/usr/bin/env python3
# Testbench across core periods

import argparse
import concurrent.futures
import csv
import json
import os
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_models  # noqa: E402

RUN_TIMEOUT_S = 600


def fail(message):
    print(f"bench_periods: FAIL {message}")
    sys.exit(1)


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split() if not word.startswith("+period_ns="))


# Judge one run as the bench states it: the last line is BENCH PASS and no
# line reports a failure
def judge(log_text, returncode):
    lines = [line for line in log_text.splitlines() if line.strip()]
    failures = [line for line in lines if "BENCH FAIL" in line or re.search(r"\$error|[Aa]ssertion failed|%Error", line)]
    if returncode != 0:
        return "fail", f"exit {returncode}" + (f": {failures[0]}" if failures else "")
    if failures:
        return "fail", failures[0]
    if not lines or lines[-1].strip() != "BENCH PASS":
        return "fail", f"last line is not BENCH PASS: {lines[-1] if lines else '(empty log)'}"
    return "pass", ""


def simulate(command, log_path):
    try:
        result = subprocess.run(command, shell=True, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                timeout=RUN_TIMEOUT_S, text=True, errors="replace")
        text = result.stdout
        code = result.returncode
    except subprocess.TimeoutExpired as error:
        text = (error.stdout or b"").decode(errors="replace") if isinstance(error.stdout, bytes) else (error.stdout or "")
        text += f"\ntimed out after {RUN_TIMEOUT_S} s\n"
        code = -1
    with open(log_path, "w") as handle:
        handle.write(text)
    return text, code


def main():
    parser = argparse.ArgumentParser(description="Run every bench run of a design description at several core periods and tabulate the verdicts.")
    parser.add_argument("--design", required=True, help="design.json")
    parser.add_argument("--lib", action="append", required=True, help="Liberty of the kit cells that the RTL instantiates")
    parser.add_argument("--periods", required=True, help="core periods in ns, separated by spaces")
    parser.add_argument("--run", required=True, help="simulator command; {filelist}, {top}, {timescale} and {plusargs} are filled in")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    try:
        with open(args.design) as handle:
            design = json.load(handle)
        bench = design["bench"]
        sources = {path: open(path).read() for path in design["files"]}
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read the design: {error}")
    periods = args.periods.split()
    if not periods or not bench.get("plusargs"):
        fail("no periods or no bench runs to judge")
    label = os.path.basename(args.design)

    # Models of the kit cells in the RTL
    gates = {cell for text in sources.values() for cell in cell_models.kit_cells(text)}
    ties = {cell for cell in gates if cell.startswith("TIE")}
    unknown = [cell for cell in gates if not cell.startswith("ICG") and cell not in ties]
    if unknown:
        fail(f"no model for the kit cells {' '.join(sorted(unknown))}")
    models = cell_models.write_clock_gate_models(args.lib, gates - ties, os.path.join(args.out, "clock_gates.v"))
    tie_models = cell_models.write_tie_models(args.lib, ties, os.path.join(args.out, "tie_cells.v"))

    # File list with the selection's defines
    filelist = os.path.join(args.out, "bench.f")
    with open(filelist, "w") as handle:
        for define in design.get("defines", []):
            handle.write(f"+define+{define}\n")
        for path in [models, tie_models] + design["files"] + bench["files"]:
            handle.write(path + "\n")

    # Every run at every period, the period added last as sign-off adds it
    jobs = []
    for period in periods:
        for plusargs in bench["plusargs"]:
            words = f"{plusargs} +period_ns={period}"
            name = run_name(plusargs)
            log_path = os.path.join(args.out, f"{name.replace('=', '_').replace(',', '_')}_{period}.log")
            command = args.run.format(filelist=shlex.quote(filelist), top=bench["top"],
                                      timescale=bench.get("timescale", "1ns/1ps"), plusargs=words)
            jobs.append((period, name, command, log_path))
    print(f"bench_periods: {label}, {len(bench['plusargs'])} runs at {len(periods)} periods ({' '.join(periods)} ns), {args.jobs} at a time")

    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(simulate, command, log_path): (period, name, log_path)
                   for period, name, command, log_path in jobs}
        for future in concurrent.futures.as_completed(futures):
            period, name, log_path = futures[future]
            text, code = future.result()
            verdict, reason = judge(text, code)
            stop_line = next((line.strip() for line in text.splitlines() if "stop in progress" in line), "")
            figure = next((line.split()[-1] for line in text.splitlines() if line.startswith("FIGURE burst_cycles")), "")
            results[(period, name)] = (verdict, reason, stop_line, figure)
            print(f"bench_periods: {period} ns {name}: {verdict}{' (' + reason + ')' if reason else ''}", flush=True)

    # Table of verdicts, one row a period
    names = [run_name(plusargs) for plusargs in bench["plusargs"]]
    table = os.path.join(args.out, "table.csv")
    with open(table, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["period_ns"] + names + ["burst_cycles", "stop_case"])
        for period in periods:
            figure = next((results[(period, name)][3] for name in names if results[(period, name)][3]), "")
            stop_line = next((results[(period, name)][2] for name in names if results[(period, name)][2]), "")
            stop_line = re.sub(r"^\[[^\]]*\]\s*", "", stop_line)
            writer.writerow([period] + [results[(period, name)][0] for name in names] + [figure, stop_line])
    failed = [(period, name) for (period, name), result in results.items() if result[0] != "pass"]
    print(f"bench_periods: table in {table}")
    if failed:
        for period, name in sorted(failed):
            print(f"bench_periods: FAIL {name} at {period} ns: {results[(period, name)][1]}")
        print(f"bench_periods: FAIL {len(failed)} of {len(results)} runs")
        sys.exit(1)
    print(f"bench_periods: PASS {len(results)} of {len(results)} runs")


if __name__ == "__main__":
    main()
