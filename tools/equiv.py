#!/usr/bin/env python3
# Equivalence of a layout netlist with the RTL

import argparse
import os
import re
import shutil
import subprocess
import sys

SCAN_OUTPUTS = "scan_out"


def run(command, cwd, log):
    print(f"equiv: {' '.join(command[:3])} ... > {log}")
    with open(log, "w") as handle:
        return subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT).returncode


# The scan outputs are stitched after synthesis and differ from the RTL's
# constant; they become plain wires in the copy that is compared.
def strip_scan_outputs(source, target):
    with open(source) as handle:
        text = handle.read()
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    ports = [p.strip() for p in header.group(1).split(",")]
    kept = [p for p in ports if p != SCAN_OUTPUTS]
    if len(kept) == len(ports):
        sys.exit(f"equiv: {source} has no port {SCAN_OUTPUTS}")
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]
    text, count = re.subn(rf"\boutput\s+(\[\d+:\d+\]\s*){SCAN_OUTPUTS}\s*;", rf"wire \g<1>{SCAN_OUTPUTS};", text)
    if count != 1:
        sys.exit(f"equiv: no declaration of {SCAN_OUTPUTS} in {source}")
    with open(target, "w") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser(description="Prove a netlist equal to the RTL, with scan held off.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--stages", required=True, help="synthesis stages that guide the proof")
    parser.add_argument("--top", required=True)
    parser.add_argument("--threads", default="6")
    parser.add_argument("--wall", default="5400", help="time budget in seconds")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--define", action="append", default=[], help="RTL define of the configuration")
    parser.add_argument("rtl", nargs="+")
    args = parser.parse_args()

    # The checker refuses links and inputs in its own folder
    work = os.path.realpath(args.out)
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)
    libs = [os.path.realpath(lib) for lib in args.lib]

    reference = os.path.join(inputs, "ref.v")
    findings = os.path.join(work, "findings.txt")
    command = ["gatesyn", "ref", "--top", args.top, "--remove-port", SCAN_OUTPUTS, "-o", reference, "--findings", findings]
    for lib in libs:
        command += ["--lib", lib]
    for define in args.define:
        command += ["-D", define]
    if run(command + [os.path.realpath(f) for f in args.rtl], os.getcwd(), os.path.join(work, "ref.log")):
        sys.exit("equiv: the reference could not be written")

    # Values that the RTL leaves open (x, reads past an end) may take any value
    with open(findings) as handle:
        kinds = {line.split()[0] for line in handle if line.strip()}
    open_values = sorted(kinds & {"x", "undriven", "full_case", "parallel_case"})
    if open_values:
        print(f"equiv: the RTL leaves values open ({', '.join(open_values)}), see {findings}")

    strip_scan_outputs(args.netlist, os.path.join(inputs, "net.v"))
    shutil.copytree(os.path.realpath(args.stages), os.path.join(inputs, "stages"))

    job = os.path.join(work, "job.yaml")
    with open(job, "w") as handle:
        handle.write("input_paths:\n")
        handle.write("  - ['in/ref.v', 'in/ref.v.boxes']\n")
        handle.write("  - ['in/net.v', 'in/ref.v.boxes']\n")
        handle.write(f"verilog_design1_top: '{args.top}'\n")
        handle.write(f"verilog_design2_top: '{args.top}'\n")
        handle.write("liberty_files: [" + ", ".join(f"'{lib}'" for lib in libs) + "]\n")
        handle.write("mode: replace\n")
        handle.write(f"golden_x: {'dont_care' if open_values else 'free'}\n")
        handle.write("coarse_cells: true\n")
        handle.write("clock: ['clk', 'apb_pclk']\n")
        handle.write("constants: {scan_en: 0}\n")
        # Two clocks: the pulse guards would need the crossings' timing
        handle.write("control_rule: off\n")
        handle.write("hints: ['in/stages']\n")
        handle.write(f"threads: {args.threads}\n")
        handle.write(f"budget_wall_s: {args.wall}\n")
        handle.write("report_json: report.json\n")

    code = run(["eqcheck", "--config", "job.yaml"], work, os.path.join(work, "equiv.log"))
    with open(os.path.join(work, "equiv.log")) as handle:
        tail = handle.read().splitlines()[-12:]
    print("\n".join(tail))
    if code != 0:
        sys.exit(f"equiv: not proved (exit {code}), see {os.path.join(work, 'equiv.log')}")
    print("equiv: proved")


if __name__ == "__main__":
    main()
