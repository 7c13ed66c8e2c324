import argparse
import re
import statistics
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist_sim import ROOT, distinct_names, fail, model_files, module_ports, need_files, read_text, run  # noqa: E402

TOOL = "scan_shift"

# Port values in shift mode. The resets are held inactive, since the chains
# bypass every synchronous reset and the synchronizers are off the chains.
SHIFT_CLOCKS = ("clk", "reg_clk")
HELD = {"tck": "1'b0", "rst_n": "1'b1", "reg_rst_n": "1'b1", "trst_n": "1'b1", "scan_en": "1'b1", "test_mode": "1'b1"}

PORT_BIT = re.compile(r"^(\w+)(?:\[(\d+)\])?$")


def read_chains(path):
    """Chains of a chain file as (number, scan input, scan output, length, polarity)."""
    chains = []
    for line in read_text(path).splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) < 5 or fields[-1] not in ("=", "~") or not fields[3].isdigit():
            fail(TOOL, f"{path}: cannot read the line starting {' '.join(fields[:4])}")
        for port in fields[1:3]:
            if not PORT_BIT.match(port):
                fail(TOOL, f"{path}: {port} is not a port bit")
        chains.append((int(fields[0]), fields[1], fields[2], int(fields[3]), fields[-1]))
    if not chains:
        fail(TOOL, f"{path} lists no chain")
    return chains


def port_bits(ports, direction, prefix):
    bits = set()
    for port_direction, name, width, low in ports:
        if port_direction == direction and name.startswith(prefix):
            bits.update(f"{name}[{low + bit}]" if width > 1 else name for bit in range(width))
    return bits


def write_hookup(path, top, ports, chains):
    """The bench's include: the top with every chain on chain_in and chain_out."""
    chain_of_input = {chain[1]: index for index, chain in enumerate(chains)}
    chain_of_output = {chain[2]: index for index, chain in enumerate(chains)}
    lines = []
    connections = []
    for direction, name, width, low in ports:
        bits = [f"{name}[{low + bit}]" if width > 1 else name for bit in range(width)]
        if direction == "input":
            if name in SHIFT_CLOCKS:
                connections.append(f".{name}(shift_clock)")
            elif name in HELD:
                connections.append(f".{name}({HELD[name]})")
            elif any(bit in chain_of_input for bit in bits):
                values = [f"chain_in[{chain_of_input[bit]}]" if bit in chain_of_input else "1'b0" for bit in reversed(bits)]
                connections.append(f".{name}({{{', '.join(values)}}})")
            else:
                connections.append(f".{name}({width}'b0)")
        elif any(bit in chain_of_output for bit in bits):
            lines.append(f"wire [{width - 1}:0] dut_{name};")
            for index, bit in enumerate(bits):
                if bit in chain_of_output:
                    lines.append(f"assign chain_out[{chain_of_output[bit]}] = dut_{name}[{index}];")
            connections.append(f".{name}(dut_{name})")
        else:
            connections.append(f".{name}()")
    lines.append(f"{top} dut (")
    lines.append(",\n".join(f"  {connection}" for connection in connections))
    lines.append(");")
    path.write_text("\n".join(lines) + "\n")


def measure(records, chain, limit):
    """Cycles from scan_in to scan_out and the polarity, or None when no lag fits."""
    driven = "".join(record[1][chain] for record in records)
    seen = "".join(record[0][chain] for record in records)
    inverse = driven.translate(str.maketrans("01", "10"))
    for lag in range(1, limit + 1):
        if seen[lag:] == driven[: len(driven) - lag]:
            return lag, "="
        if seen[lag:] == inverse[: len(driven) - lag]:
            return lag, "~"
    return None


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of every chain of a netlist in Verilator.")
    parser.add_argument("--netlist", action="append", required=True, help="netlist files, the top's first")
    parser.add_argument("--model", action="append", default=[], help="models of macros")
    parser.add_argument("--chains", required=True, help="chain file written by flow/scripts/scan_chains.tcl")
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True, help="build folder")
    parser.add_argument("--max-spread-pct", type=float, default=1.0)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=5400, help="seconds for the build and for the run")
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    need_files(TOOL, [args.chains])
    chains = read_chains(args.chains)
    models = model_files(TOOL, args.netlist, args.model, work)

    # CHAINS AGAINST THE PORTS
    ports = module_ports(TOOL, args.netlist, args.top)
    inputs = port_bits(ports, "input", "scan_in")
    outputs = port_bits(ports, "output", "scan_out")
    listed_inputs = [chain[1] for chain in chains]
    listed_outputs = [chain[2] for chain in chains]
    problems = []
    for listed, present, kind in ((listed_inputs, inputs, "input"), (listed_outputs, outputs, "output")):
        for bit in sorted(set(listed) - present):
            problems.append(f"chain {kind} {bit} is not a port of {args.top}")
        for bit in sorted(present - set(listed)):
            problems.append(f"scan {kind} {bit} of {args.top} is in no chain")
        if len(set(listed)) != len(listed):
            problems.append(f"a scan {kind} serves two chains")
    if problems:
        fail(TOOL, "; ".join(problems))

    # BUILD
    longest = max(chain[3] for chain in chains)
    cycles = 2 * longest + 256
    write_hookup(work / "scan_shift_dut.svh", args.top, ports, chains)
    command = [
        "verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "--top-module", "scan_shift_tb", f"-GCHAINS={len(chains)}", f"-GCYCLES={cycles}",
        "--Mdir", str(work / "obj"), "-j", str(args.threads), "--build-jobs", str(args.threads),
        "-o", "scan_shift", f"+incdir+{work}",
        str(ROOT / "tb/netlist/scan_shift_tb.sv"),
    ]
    command += [str(path) for path in models + args.model + distinct_names(TOOL, args.netlist, work)]
    started = time.time()
    run(TOOL, command, work / "build.log", args.timeout)
    built = time.time()

    # SHIFT
    run(TOOL, [str(work / "obj/scan_shift")], work / "shift.log", args.timeout)
    finished = time.time()
    log = read_text(work / "shift.log")
    if "SHIFT DONE" not in log:
        fail(TOOL, f"the simulation ended early (log {work / 'shift.log'})")
    records = []
    for line in log.splitlines():
        fields = line.split()
        if len(fields) == 4 and fields[0] == "SHIFT":
            records.append((fields[2][::-1], fields[3][::-1]))
    if len(records) != cycles:
        fail(TOOL, f"{len(records)} shift cycles recorded, {cycles} expected")

    # LENGTHS
    faults = []
    lengths = []
    for index, (number, scan_input, scan_output, length, polarity) in enumerate(chains):
        found = measure(records, index, cycles - 128)
        if found is None:
            print(f"chain {number:2d} {scan_input} -> {scan_output}: no lag up to {cycles - 128} cycles, stated {length} {polarity}")
            faults.append(f"chain {number} does not shift")
            continue
        lag, seen_polarity = found
        lengths.append(lag)
        print(f"chain {number:2d} {scan_input} -> {scan_output}: {lag} cycles {seen_polarity}, stated {length} {polarity}")
        if lag != length or seen_polarity != polarity:
            faults.append(f"chain {number} shifts in {lag} cycles {seen_polarity}, stated {length} {polarity}")

    if lengths:
        spread = max(lengths) - min(lengths)
        percent = 100.0 * spread / statistics.mean(lengths)
        print(f"{len(lengths)} of {len(chains)} chains shift, mean length {statistics.mean(lengths):.1f}")
        print(f"FIGURE scan_length_min {min(lengths)}")
        print(f"FIGURE scan_length_max {max(lengths)}")
        print(f"FIGURE scan_spread {spread}")
        print(f"FIGURE scan_spread_pct {percent:.2f}")
        if len(lengths) == len(chains) and percent > args.max_spread_pct:
            faults.append(f"chain lengths spread by {percent:.2f}%, limit {args.max_spread_pct}%")
    print(f"build {built - started:.0f} s, {cycles} shift cycles in {finished - built:.0f} s")

    if faults:
        for fault in faults:
            print(f"  {fault}")
        fail(TOOL, f"{len(faults)} faults in {len(chains)} chains")
    print(f"scan_shift: PASS: {len(chains)} chains of {args.top} shift as listed")


if __name__ == "__main__":
    main()
