#!/usr/bin/env python3
import argparse
import math

IR_LENGTH = 4
IDCODE = 0x10ADA001
INSTRUCTION_IDCODE = 0x1
INSTRUCTION_BIST_START = 0x8
INSTRUCTION_BIST_STATUS = 0x9
STATUS_DONE = 0x01

BIST_CYCLES = 5121
CLOCK_PERIOD_NS = 0.941
TCK_PERIOD_NS = 40.0

# Start and status cross between tck and clk through two-flop synchronizers
# each way, which the margin covers several times over.
MARGIN = 2.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    run_tck = math.ceil(BIST_CYCLES * CLOCK_PERIOD_NS / TCK_PERIOD_NS * MARGIN)
    lines = [
        "! Memory BIST of adt_top through its IEEE 1149.1 TAP, written by scripts/bist_svf.py.",
        "! Before it: every reset released, clk running, RUN clear.",
        f"! Pass: BIST_STATUS reads 0x{STATUS_DONE:02X} (DONE, no fail bit).",
        "TRST OFF;",
        "ENDIR IDLE;",
        "ENDDR IDLE;",
        "STATE RESET;",
        "STATE IDLE;",
        f"FREQUENCY {1e9 / TCK_PERIOD_NS:.2E} HZ;",
        "",
        "! IDCODE",
        f"SIR {IR_LENGTH} TDI ({INSTRUCTION_IDCODE:X});",
        f"SDR 32 TDI (00000000) TDO ({IDCODE:08X}) MASK (FFFFFFFF);",
        "",
        "! Start",
        f"SIR {IR_LENGTH} TDI ({INSTRUCTION_BIST_START:X});",
        "SDR 1 TDI (1);",
        f"RUNTEST {run_tck} TCK;",
        "",
        "! Status",
        f"SIR {IR_LENGTH} TDI ({INSTRUCTION_BIST_STATUS:X});",
        f"SDR 8 TDI (00) TDO ({STATUS_DONE:02X}) MASK (FF);",
        "",
    ]
    with open(options.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"bist_svf: {options.out}, {run_tck} TCK cycles of wait")


if __name__ == "__main__":
    main()
