import argparse
import os
import re
import subprocess
import sys
import time
from collections import Counter
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent / "flat_timing.tcl"

# Liberty notes and unrelated clock pairs, which say nothing about this run.
HARMLESS_WARNINGS = {"1010", "1212"}


def corner_file(pattern, corner):
    return Path(pattern.format(corner=corner))


def run_session(args, mode, corner, out):
    prefix = out / f"{mode}_{corner}"
    for stale in out.glob(f"{mode}_{corner}.*"):
        stale.unlink()
    env = dict(os.environ)
    env.update(
        FLAT_MODE=mode,
        FLAT_CORNER=corner,
        FLAT_DEVELOPMENT="1" if args.development else "0",
        FLAT_REPORT=str(prefix),
        FLAT_PLATFORM_DIR=str(Path(args.platform_dir)),
        FLAT_SDC=args.sdc.format(mode=mode),
        FLAT_TOP_NETLIST=args.top_netlist,
        FLAT_TILE_NETLIST=args.tile_netlist,
        FLAT_TILE_SPEF=str(corner_file(args.tile_spef, corner)),
        FLAT_TOP_SPEF="" if args.development else str(corner_file(args.top_spef, corner)),
    )
    command = ["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", str(SCRIPT)]
    start = time.monotonic()
    with open(f"{prefix}.log", "w") as log:
        try:
            result = subprocess.run(command, env=env, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = "timeout"
        except OSError as error:
            code = f"cannot start sta: {error}"
    return mode, corner, code, time.monotonic() - start


def judge(mode, corner, code, out):
    """The session's figures and the reasons it fails."""
    prefix = out / f"{mode}_{corner}"
    faults = []
    figures = {}
    summary = Path(f"{prefix}.tsv")
    if summary.exists():
        for line in summary.read_text().splitlines():
            key, _, value = line.partition("\t")
            figures[key] = value
    if code != 0:
        faults.append(f"sta exit {code}")
    if "error" in figures:
        faults.append(figures["error"])
    if figures.get("done") != "1":
        faults.append("the session did not finish")

    # UNEXPECTED MESSAGES
    log = Path(f"{prefix}.log")
    text = log.read_text(errors="replace") if log.exists() else ""
    messages = Counter()
    for line in text.splitlines():
        match = re.match(r"(Error|Warning) ?(\d*)", line)
        if match and not (match.group(1) == "Warning" and match.group(2) in HARMLESS_WARNINGS):
            messages[line.strip()] += 1
    for message, count in messages.items():
        faults.append(message if count == 1 else f"{message} ({count} times)")

    # CHECKS AND SLACK
    if figures.get("check_setup_clean") == "0":
        faults.append(f"check_setup is not clean, see {prefix}.check_setup")
    for key in ("setup_wns_ps", "hold_wns_ps"):
        if key in figures and float(figures[key]) < 0:
            faults.append(f"{key} {figures[key]}")
    return figures, faults


def main():
    parser = argparse.ArgumentParser(description="Flat setup and hold of adt_top with its eight tiles, per mode and corner.")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--top-spef", help="the top's SPEF; {corner} is replaced by SS or FF")
    parser.add_argument("--tile-spef", required=True, help="the tile's SPEF; {corner} is replaced by SS or FF")
    parser.add_argument("--sdc", default="constraints/adt_top_{mode}.sdc")
    parser.add_argument("--modes", nargs="+", default=["func", "shift", "capture", "bist"])
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"], choices=["SS", "FF"])
    parser.add_argument("--platform-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each session")
    parser.add_argument(
        "--development",
        action="store_true",
        help="the top is not routed: leave out its SPEF and keep every clock ideal; never a sign-off result",
    )
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    if args.development:
        print("flat_timing: DEVELOPMENT MODE, no top SPEF and ideal clocks; not a sign-off result")
    elif not args.top_spef:
        sys.exit("flat_timing: FAIL, --top-spef is required outside development mode")

    # INPUTS
    missing = []
    used = []
    for path in (args.top_netlist, args.tile_netlist):
        if not Path(path).is_file():
            missing.append(path)
    for mode in args.modes:
        if not Path(args.sdc.format(mode=mode)).is_file():
            missing.append(args.sdc.format(mode=mode))
    for corner in args.corners:
        patterns = [("tile", args.tile_spef)] + ([] if args.development else [("top", args.top_spef)])
        for level, pattern in patterns:
            path = corner_file(pattern, corner)
            if not path.is_file():
                missing.append(str(path))
            kind = "per-corner" if "{corner}" in pattern else "one file for every corner"
            used.append(f"{corner} {level} SPEF {path} ({kind})")
    for line in used:
        print(f"flat_timing: {line}")
    if missing:
        for path in missing:
            print(f"flat_timing: missing {path}")
        print("flat_timing: FAIL")
        sys.exit(1)

    # SESSIONS
    sessions = [(mode, corner) for corner in args.corners for mode in args.modes]
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda session: run_session(args, *session, out), sessions))

    # SUMMARY
    rows = []
    failed = False
    corner_seconds = {}
    header = f"{'mode':8} {'corner':6} {'setup WNS':>10} {'setup TNS':>11} {'hold WNS':>9} {'seconds':>8}  worst setup path"
    rows.append(header)
    details = []
    for mode, corner, code, seconds in results:
        figures, faults = judge(mode, corner, code, out)
        corner_seconds[corner] = corner_seconds.get(corner, 0.0) + seconds
        path = f"{figures.get('max_startpoint', '-')} -> {figures.get('max_endpoint', '-')}"
        rows.append(
            f"{mode:8} {corner:6} {figures.get('setup_wns_ps', '-'):>10} {figures.get('setup_tns_ps', '-'):>11} "
            f"{figures.get('hold_wns_ps', '-'):>9} {seconds:8.0f}  {path}"
        )
        details.append(f"{mode} {corner} worst hold path: {figures.get('min_startpoint', '-')} -> {figures.get('min_endpoint', '-')}")
        for fault in faults[:10]:
            details.append(f"{mode} {corner} FAIL: {fault}")
        failed = failed or bool(faults)
    rows.append("")
    rows.extend(details)
    rows.append("")
    for corner, seconds in corner_seconds.items():
        rows.append(f"{corner}: {seconds:.0f} s of sessions, {len(args.modes)} modes, {args.jobs} at a time")
    rows.extend(used)
    if failed:
        verdict = "FLAT TIMING FAIL"
    elif args.development:
        verdict = "FLAT TIMING MET IN DEVELOPMENT MODE (no top SPEF, ideal clocks): not a sign-off result"
    else:
        verdict = "FLAT TIMING PASS"
    rows.append(verdict)
    text = "\n".join(rows) + "\n"
    (out / "summary.txt").write_text(text)
    sys.stdout.write(text)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
