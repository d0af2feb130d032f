#!/usr/bin/env python3
# ECO 1 faults in the RTL

import argparse
import pathlib
import sys

RTL = pathlib.Path("rtl")
REGISTERS = "registers.sv"
TOP = "autonoe_pre.sv"

EVENT_TERMS = "(swap && overflow[tap_set] != 4'd0) || (overflow_event && !(status_write && command_write_data[8]))"

# Mutations of the ECO's new logic, each a list of (file, text, replacement)
MUTATIONS = {
    "event_clear_wins": [(
        REGISTERS,
        EVENT_TERMS,
        "((swap && overflow[tap_set] != 4'd0) || overflow_event) && !(status_write && command_write_data[8])",
    )],
    "event_every_swap": [(
        REGISTERS,
        "(swap && overflow[tap_set] != 4'd0)",
        "swap",
    )],
    "event_old_frozen_set": [(
        REGISTERS,
        "overflow[tap_set] != 4'd0",
        "overflow[frozen_set] != 4'd0",
    )],
    "event_clear_none": [(
        REGISTERS,
        "(overflow_event && !(status_write && command_write_data[8]))",
        "overflow_event",
    )],
    "event_clear_bit0": [(
        REGISTERS,
        "(overflow_event && !(status_write && command_write_data[8]))",
        "(overflow_event && !(status_write && command_write_data[0]))",
    )],
    "irq_without_enable": [(
        REGISTERS,
        "|| (overflow_event && irq_overflow);",
        "|| overflow_event;",
    )],
    "enable_other_bit": [(
        REGISTERS,
        "irq_overflow <= command_write_data[3];",
        "irq_overflow <= command_write_data[2];",
    )],
    "enable_no_reset": [(
        REGISTERS,
        "      irq_overflow <= 1'b0;\n",
        "",
    )],
    "revision_zero": [(
        REGISTERS,
        "REVISION = 4'd1;",
        "REVISION = 4'd0;",
    )],
    "event_no_core_reset": [(
        REGISTERS,
        "      overflow_event    <= 1'b0;\n",
        "",
    )],

    # The bank writer's end of an accumulation sets the flag while RUN is
    # clear, so an accumulation that ends after a stop sets it
    "event_after_stop": [
        (
            TOP,
            "    .tap_set            (tap_set),\n",
            "    .tap_set            (tap_set),\n"
            "    .accumulation_done  (accumulation_done),\n"
            "    .done_set           (done_set),\n",
        ),
        (
            REGISTERS,
            "  input  logic            tap_set,\n",
            "  input  logic            tap_set,\n"
            "  input  logic            accumulation_done,\n"
            "  input  logic            done_set,\n",
        ),
        (
            REGISTERS,
            EVENT_TERMS,
            "(swap && overflow[tap_set] != 4'd0) || (accumulation_done && !run && overflow[done_set] != 4'd0)"
            " || (overflow_event && !(status_write && command_write_data[8]))",
        ),
    ],

    # A clearing STATUS write whose request falls within 28 cycles of its
    # execution leaves the flag as it was. Only an APB reset that cuts the
    # access drops the request that soon at the bench's core periods.
    "event_clear_cut": [
        (
            REGISTERS,
            "  logic        overflow_event;\n",
            "  logic        overflow_event;\n"
            "  logic        cut_watch;\n"
            "  logic        cut_flag;\n"
            "  logic [4:0]  cut_age;\n"
            "\n"
            "  always_ff @(posedge clk) begin\n"
            "    if (reset) begin\n"
            "      cut_watch <= 1'b0;\n"
            "      cut_flag  <= 1'b0;\n"
            "      cut_age   <= '0;\n"
            "    end else if (status_write && command_write_data[8]) begin\n"
            "      cut_watch <= 1'b1;\n"
            "      cut_flag  <= overflow_event;\n"
            "      cut_age   <= '0;\n"
            "    end else if (cut_watch && !request_synced) begin\n"
            "      cut_watch <= 1'b0;\n"
            "    end else if (cut_watch && cut_age != 5'd31) begin\n"
            "      cut_age <= cut_age + 5'd1;\n"
            "    end\n"
            "  end\n",
        ),
        (
            REGISTERS,
            EVENT_TERMS,
            EVENT_TERMS + "\n                           || (cut_watch && !request_synced && cut_age < 5'd28 && cut_flag)",
        ),
    ],
}


def main():
    parser = argparse.ArgumentParser(description="Plant one ECO 1 fault in the RTL.")
    parser.add_argument("name", choices=sorted(MUTATIONS))
    args = parser.parse_args()

    # Check every edit before writing any
    sources = {}
    for name, text, replacement in MUTATIONS[args.name]:
        path = RTL / name
        source = sources.get(path) or path.read_text()
        matches = source.count(text)
        if matches != 1:
            print(f"eco1_fault: {args.name}: {matches} matches in {path}, expected exactly 1")
            return 1
        sources[path] = source.replace(text, replacement)

    for path, source in sources.items():
        path.write_text(source)
    print(f"eco1_fault: {args.name} planted in {', '.join(str(path) for path in sources)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
