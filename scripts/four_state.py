import argparse
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist_sim import ROOT, distinct_names, fail, model_files, module_ports, read_text, run  # noqa: E402

TOOL = "four_state"

# OUTPUT CLASSES
# A control output must be 0 or 1 once its domain's reset has ended. An output
# that the interface defines as zero while its valid is low must be exactly
# zero then. Data that is unknown until its first transfer (the tile's result
# fields), and scan_out, which carries chain flops without reset outside shift
# mode, are not judged.
CONTROL = {
    "adt_top": {"ev_ready": "rst_n", "res_valid": "rst_n", "reg_ack": "reg_rst_n", "tdo": "trst_n"},
    "adt_tile": {"res_valid": "rst_n"},
}
ZERO_WHILE_IDLE = {
    "adt_top": {"res_data": "res_valid", "reg_rdata": "reg_ack"},
    "adt_tile": {},
}
NOT_JUDGED = {
    "adt_top": {"scan_out"},
    "adt_tile": {"res_dist", "res_index", "scan_out"},
}

# INPUTS
# Clocks and resets come from the bench. Every other input is idle at 0, the
# TAP's tms aside, which the bench drives as the interface asks.
BENCH_INPUTS = ("clk", "reg_clk", "tck", "rst_n", "reg_rst_n", "trst_n", "tms")
RESETS = ("rst_n", "reg_rst_n", "trst_n")


def write_hookup(path, top, ports):
    """The bench's include: the top, with all outputs concatenated on observed, first port first."""
    lines = []
    connections = []
    observed = []
    for direction, name, width, _ in ports:
        if direction == "input":
            value = name if name in BENCH_INPUTS else f"{width}'b0"
            connections.append(f".{name}({value})")
        else:
            lines.append(f"wire [{width - 1}:0] dut_{name};")
            connections.append(f".{name}(dut_{name})")
            observed.append(f"dut_{name}")
    lines.append(f"wire [{sum(port[2] for port in ports if port[0] != 'input') - 1}:0] observed = {{{', '.join(observed)}}};")
    lines.append(f"{top} dut (")
    lines.append(",\n".join(f"  {connection}" for connection in connections))
    lines.append(");")
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation of a netlist in Icarus.")
    parser.add_argument("--netlist", action="append", required=True, help="netlist files, the top's first")
    parser.add_argument("--model", action="append", default=[], help="models of macros")
    parser.add_argument("--top", required=True, choices=sorted(CONTROL))
    parser.add_argument("--work", required=True, help="build folder")
    parser.add_argument("--cycles", type=int, default=700, help="clk cycles from power-up")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for the build and for the run")
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    models = model_files(TOOL, args.netlist, args.model, work)

    # OUTPUTS AGAINST THE CLASSES
    ports = module_ports(TOOL, args.netlist, args.top)
    control = CONTROL[args.top]
    zero_while_idle = ZERO_WHILE_IDLE[args.top]
    outputs = [port for port in ports if port[0] != "input"]
    names = [port[1] for port in outputs]
    classified = set(control) | set(zero_while_idle) | NOT_JUDGED[args.top]
    unclassified = sorted(set(names) - classified)
    absent = sorted(classified - set(names))
    if unclassified or absent:
        fail(TOOL, f"outputs of {args.top} in no class: {unclassified}; classes naming no output: {absent}")
    for port in ports:
        if port[0] == "input" and port[1] in RESETS and port[1] not in set(control.values()):
            fail(TOOL, f"reset {port[1]} of {args.top} guards no control output")

    # BUILD AND RUN
    write_hookup(work / "four_state_dut.svh", args.top, ports)
    image = work / "four_state.vvp"
    command = [
        "iverilog", "-g2012", "-o", str(image), "-s", "four_state_tb", f"-Pfour_state_tb.CYCLES={args.cycles}",
        "-I", str(work), str(ROOT / "tb/netlist/four_state_tb.sv"),
    ]
    command += [str(path) for path in models + args.model + distinct_names(TOOL, args.netlist, work)]
    started = time.time()
    run(TOOL, command, work / "build.log", args.timeout)
    built = time.time()
    run(TOOL, ["vvp", "-n", str(image)], work / "run.log", args.timeout)
    finished = time.time()
    log = read_text(work / "run.log")
    if "STATE DONE" not in log:
        fail(TOOL, f"the simulation ended early (log {work / 'run.log'})")

    # SLICES OF observed
    slices = {}
    position = 0
    for _, name, width, _ in outputs:
        slices[name] = (position, position + width)
        position += width

    # JUDGE
    records = 0
    checked = {name: 0 for name in list(control) + list(zero_while_idle)}
    first_fault = {}
    faults = 0
    for line in log.splitlines():
        fields = line.split()
        if len(fields) != 6 or fields[0] != "STATE":
            continue
        records += 1
        cycle = int(fields[1])
        released = dict(zip(RESETS, fields[2:5]))
        values = {name: fields[5][start:end] for name, (start, end) in slices.items()}
        for name, reset in control.items():
            if released[reset] != "1":
                continue
            checked[name] += 1
            if set(values[name]) - {"0", "1"}:
                faults += 1
                first_fault.setdefault(name, f"{values[name]} at cycle {cycle}")
        for name, valid in zero_while_idle.items():
            if released[control[valid]] != "1" or values[valid] != "0":
                continue
            checked[name] += 1
            if set(values[name]) != {"0"}:
                faults += 1
                first_fault.setdefault(name, f"{values[name]} while {valid} is low, at cycle {cycle}")
    if records != args.cycles:
        fail(TOOL, f"{records} cycles recorded, {args.cycles} expected")

    for name in list(control) + list(zero_while_idle):
        kind = "control" if name in control else "zero while idle"
        verdict = f"first fault {first_fault[name]}" if name in first_fault else ("known" if name in control else "zero")
        print(f"{name:10s} {kind:16s} {checked[name]:4d} cycles checked, {verdict}")
    print(f"build {built - started:.0f} s, {args.cycles} clk cycles in {finished - built:.0f} s")
    short = [name for name, count in checked.items() if count < 300]
    if short:
        fail(TOOL, f"fewer than 300 cycles checked for {', '.join(short)}")
    if faults:
        fail(TOOL, f"{len(first_fault)} outputs of {args.top} unknown or not zero after reset")
    print(f"four_state: PASS: every judged output of {args.top} is known after reset")


if __name__ == "__main__":
    main()
