#!/usr/bin/env python3
# ECO 1 faults in the register file

import argparse
import pathlib
import sys

TARGET = pathlib.Path("build/eco1/rtl/registers.sv")

# One-line mutations of the ECO's new logic, as (text, replacement)
MUTATIONS = {
    "event_clear_wins": (
        "(swap && overflow[tap_set] != 4'd0) || (overflow_event && !(status_write && command_write_data[8]))",
        "((swap && overflow[tap_set] != 4'd0) || overflow_event) && !(status_write && command_write_data[8])",
    ),
    "event_every_swap": (
        "(swap && overflow[tap_set] != 4'd0)",
        "swap",
    ),
    "event_old_frozen_set": (
        "overflow[tap_set] != 4'd0",
        "overflow[frozen_set] != 4'd0",
    ),
    "event_clear_none": (
        "(overflow_event && !(status_write && command_write_data[8]))",
        "overflow_event",
    ),
    "event_clear_bit0": (
        "(overflow_event && !(status_write && command_write_data[8]))",
        "(overflow_event && !(status_write && command_write_data[0]))",
    ),
    "irq_without_enable": (
        "|| (overflow_event && irq_overflow);",
        "|| overflow_event;",
    ),
    "enable_other_bit": (
        "irq_overflow <= command_write_data[3];",
        "irq_overflow <= command_write_data[2];",
    ),
    "enable_no_reset": (
        "      irq_overflow <= 1'b0;\n",
        "",
    ),
    "revision_zero": (
        "REVISION = 4'd1;",
        "REVISION = 4'd0;",
    ),
    "event_no_core_reset": (
        "      overflow_event    <= 1'b0;\n",
        "",
    ),
}


def main():
    parser = argparse.ArgumentParser(description="Plant one ECO 1 fault in the patched register file.")
    parser.add_argument("name", choices=sorted(MUTATIONS))
    args = parser.parse_args()

    text, replacement = MUTATIONS[args.name]
    source = TARGET.read_text()
    matches = source.count(text)
    if matches != 1:
        print(f"eco1_fault: {args.name}: {matches} matches in {TARGET}, expected exactly 1")
        return 1
    TARGET.write_text(source.replace(text, replacement))
    print(f"eco1_fault: {args.name} planted in {TARGET}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
