import glob
import os
import re
import signal
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
LIBERTY_GROUPS = ("AO", "OA", "SIMPLE", "INVBUF", "SEQ")
LIBERTY_FLAVORS = ("RVT", "LVT", "SLVT")
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")

MODULE = re.compile(r"^\s*module\s+(\\\S+|[A-Za-z_][\w$]*)", re.M)
INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+|logic\s+|reg\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", re.M)
KEYWORDS = {
    "module", "input", "output", "inout", "wire", "reg", "logic", "assign", "always",
    "always_ff", "always_comb", "always_latch", "if", "else", "for", "case", "begin",
    "end", "initial", "function", "task", "localparam", "parameter", "genvar", "generate",
}


def fail(tool, message):
    print(f"{tool}: FAIL: {message}")
    sys.exit(1)


def need_files(tool, paths):
    for path in paths:
        if not Path(path).is_file():
            fail(tool, f"missing input {path}")


def read_text(path):
    with open(path, errors="replace") as handle:
        return handle.read()


def modules_and_cells(paths):
    """Module names defined in the files, and the module names that they instantiate."""
    defined = set()
    used = set()
    for path in paths:
        text = read_text(path)
        defined.update(name.lstrip("\\") for name in MODULE.findall(text))
        for cell, _ in INSTANCE.findall(text):
            if cell not in KEYWORDS:
                used.add(cell.lstrip("\\"))
    return defined, used


def module_ports(tool, paths, top):
    """Ports of the top module in order of declaration, as (direction, name, width, lsb)."""
    header = re.compile(r"^\s*module\s+\\?" + re.escape(top) + r"\s*[(;#]", re.M)
    for path in paths:
        text = read_text(path)
        found = header.search(text)
        if not found:
            continue
        end = text.find("endmodule", found.end())
        body = text[found.end():end]
        ports = []
        for direction, msb, lsb, names in PORT.findall(body):
            width = abs(int(msb) - int(lsb)) + 1 if msb else 1
            low = min(int(msb), int(lsb)) if msb else 0
            for name in names.split(","):
                ports.append((direction, name.strip().lstrip("\\"), width, low))
        if not ports:
            fail(tool, f"module {top} in {path} declares no ports")
        return ports
    fail(tool, f"no module {top} in {', '.join(str(path) for path in paths)}")


def kit_models(tool, cells, out_dir):
    """Write models of the kit cells in use, from the kit's typical Liberty, into out_dir."""
    library_dir = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
    libraries = []
    for group in LIBERTY_GROUPS:
        for flavor in LIBERTY_FLAVORS:
            found = sorted(glob.glob(str(library_dir / f"asap7sc7p5t_{group}_{flavor}_TT_nldm_*.lib*")))
            if not found:
                fail(tool, f"no typical Liberty for {group} {flavor} in {library_dir}")
            libraries.append(found[0])
    out_dir.mkdir(parents=True, exist_ok=True)
    liberty_models = out_dir / "kit_cells.v"
    script = "".join(f"read_liberty -ignore_miss_func {library}; " for library in libraries)
    script += f"write_verilog -noattr {liberty_models}"
    run(tool, ["yosys", "-q", "-p", script], out_dir / "kit_cells.log", 600)
    defined, _ = modules_and_cells([liberty_models])

    # The clock gates' Liberty holds a state table, which read_liberty skips,
    # so each gate in use gets a wrapper of the model in tb/netlist.
    gate_model = ROOT / "tb/netlist/asap7_clock_gate.v"
    need_files(tool, [gate_model])
    wrappers = []
    for cell in sorted(cells):
        if cell.startswith("ICG") and KIT_CELL.search(cell):
            wrappers.append(
                f"module {cell} (GCLK, ENA, SE, CLK);\n"
                "  output GCLK;\n  input ENA;\n  input SE;\n  input CLK;\n\n"
                "  asap7_clock_gate u_model (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));\n\n"
                "endmodule\n"
            )
            defined.add(cell)

    # Taps, fillers and decaps have no function, and no pins in a netlist
    for cell in sorted(cells):
        if cell.startswith(PHYSICAL_ONLY) and KIT_CELL.search(cell) and cell not in defined:
            wrappers.append(f"module {cell};\nendmodule\n")
            defined.add(cell)
    extra_cells = out_dir / "kit_extra_cells.v"
    extra_cells.write_text("// Written by scripts/netlist_sim.py for the kit cells that Liberty gives no model.\n" + "\n".join(wrappers))

    missing = sorted(cell for cell in cells if KIT_CELL.search(cell) and cell not in defined)
    if missing:
        fail(tool, f"no model for kit cells {', '.join(missing[:10])}")
    return [liberty_models, gate_model, extra_cells]


def model_files(tool, netlists, models, out_dir):
    """Every file that the simulation of the netlists needs, with no cell left undefined."""
    need_files(tool, netlists + models)
    defined, used = modules_and_cells(netlists + models)
    kit = kit_models(tool, used, out_dir)
    unknown = sorted(cell for cell in used - defined if not KIT_CELL.search(cell))
    if unknown:
        fail(tool, f"no model or netlist for {', '.join(unknown[:10])}")
    return kit


def distinct_names(tool, netlists, out_dir):
    """Copies of the netlists in which no instance shares its name with a net.

    The clock tree names a buffer and its output net alike, which Verilog
    allows and a simulator that compiles to C does not.
    """
    need_files(tool, netlists)
    copies = []
    for number, path in enumerate(netlists):
        text = read_text(path)
        nets = set(re.findall(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?([A-Za-z_][\w$]*)\s*;", text, re.M))
        clash = re.compile(r"^(\s*[A-Za-z_][\w$]*\s+)([A-Za-z_][\w$]*)(\s*\()", re.M)

        def rename(match):
            name = match.group(2)
            if name in nets:
                return f"{match.group(1)}{name}_cell{match.group(3)}"
            return match.group(0)

        copy = Path(out_dir) / f"netlist_{number}_{Path(path).name}"
        copy.write_text(clash.sub(rename, text))
        copies.append(copy)
    return copies


def run(tool, command, log, timeout):
    """Run a command with its output in log; a failure, crash or time-out fails the check."""
    with open(log, "w") as handle:
        try:
            process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, start_new_session=True)
        except FileNotFoundError:
            fail(tool, f"{command[0]} is not installed")
        try:
            returncode = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            # The compilers that Verilator starts are in the same group
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            fail(tool, f"{Path(command[0]).name} ran past {timeout} s (log {log})")
    if returncode != 0:
        tail = read_text(log).splitlines()[-15:]
        print("\n".join(tail))
        fail(tool, f"{Path(command[0]).name} exited with {returncode} (log {log})")
