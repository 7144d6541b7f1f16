#!/usr/bin/env python3
"""Flat timing of tmr_store in both modes at both corners, one sta session of flat_timing.tcl each."""

import argparse
import concurrent.futures
import os
import pathlib
import re
import shutil
import subprocess
import sys
import time

# generated files belong under build/, so no bytecode beside the sources
sys.dont_write_bytecode = True
from check_scan_shift import CheckError, netlist_from  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parent.parent
SESSION = ROOT / "scripts/flat_timing.tcl"
REFERENCE = ROOT / "scripts/flat_reference.tcl"
PICKED = re.compile(r"^flat_reference: (core_clk|apb_pclk) (\S+)$", re.M)
RESULT = re.compile(r"^flat_timing: (\S+) (\S+) setup (\S+) ps \(TNS (\S+)\) hold (\S+) ps \(TNS (\S+)\), "
                    r"\d+ cells, parasitics \S+ \((\d+) drivers unannotated\), clocks \S+\n"
                    r"flat_timing: \1 \2 through partition pins setup (\S+) ps hold (\S+) ps$", re.M)


def reference(mode, corner, env, args):
    """The registers that the top's own session counts the port budgets from, as
    FLAT_REFERENCE wants them (CLOCK=PIN;CLOCK=PIN), or None and the reason."""
    log = args.out / f"{mode}_{corner}_reference.log"
    try:
        with open(log, "w") as output:
            result = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", str(REFERENCE)],
                                    stdout=output, stderr=subprocess.STDOUT, env=env, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        return None, f"reference session timed out after {args.timeout} s"
    text = log.read_text()
    picked = dict(PICKED.findall(text))
    if result.returncode != 0 or set(picked) != {"core_clk", "apb_pclk"}:
        reason = next((line for line in text.splitlines() if "FAIL" in line or line.startswith("Error")),
                      f"exit {result.returncode}, clocks {sorted(picked)}")
        return None, f"reference session: {reason}, see {log}"
    return ";".join(f"{clock}={pin}" for clock, pin in sorted(picked.items())), None


def session(mode, corner, inputs, args):
    """One mode and corner: the figures, or the reason that it gave none."""
    log = args.out / f"{mode}_{corner}.log"
    env = dict(os.environ, FLAT_MODE=mode, FLAT_CORNER=corner, FLAT_REPORTS=str(args.out), **inputs)
    picked, reason = reference(mode, corner, env, args)
    if picked is None:
        return mode, corner, None, reason
    env["FLAT_REFERENCE"] = picked
    started = time.monotonic()
    try:
        with open(log, "w") as output:
            result = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", str(SESSION)],
                                    stdout=output, stderr=subprocess.STDOUT, env=env, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        return mode, corner, None, f"timed out after {args.timeout} s"
    seconds = time.monotonic() - started
    text = log.read_text()
    found = RESULT.search(text)
    if found is None or found.group(1) != mode or found.group(2) != corner:
        reason = next((line for line in text.splitlines() if "FAIL" in line or line.startswith("Error")),
                      f"exit {result.returncode}")
        return mode, corner, None, f"{reason}, see {log}"
    figures = [float(value) for value in found.groups()[2:6]] + [int(found.group(7))] \
        + [float(value) for value in found.groups()[7:9]]
    negative = figures[0] < 0 or figures[2] < 0
    if negative != (result.returncode != 0):
        return mode, corner, figures, f"exit {result.returncode} does not match the slack, see {log}"
    return mode, corner, figures, f"{seconds:.0f} s"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    results = ROOT / "build/base"
    parser.add_argument("--partition-netlist", type=pathlib.Path,
                        default=results / "tmr_partition/results/6_final.v",
                        help="Verilog netlist, or an OpenROAD database to write one from")
    parser.add_argument("--top-netlist", type=pathlib.Path, default=results / "tmr_store/results/6_final.v")
    parser.add_argument("--partition-spef", type=pathlib.Path,
                        default=results / "tmr_partition/results/6_final.spef")
    parser.add_argument("--top-spef", type=pathlib.Path, default=results / "tmr_store/results/6_final.spef")
    parser.add_argument("--partition-views", type=pathlib.Path, default=results / "tmr_partition/views",
                        help="folder of the partition's timing views, which the top's own session reads")
    parser.add_argument("--no-parasitics", action="store_true", help="time without wire parasitics")
    parser.add_argument("--ideal-clocks", action="store_true", help="keep the clocks ideal, before the tree")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--jobs", type=int, default=4, help="sessions at once, one thread each")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each session")
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "build/checks/flat_timing")
    args = parser.parse_args()
    args.out = args.out.absolute()
    args.out.mkdir(parents=True, exist_ok=True)

    try:
        if shutil.which("sta") is None:
            raise CheckError("sta not found")
        inputs = {
            "FLAT_PARTITION_NETLIST": str(netlist_from(args.partition_netlist, args.out / "netlists")),
            "FLAT_TOP_NETLIST": str(netlist_from(args.top_netlist, args.out / "netlists")),
            "FLAT_PARASITICS": "none" if args.no_parasitics else "spef",
            "FLAT_CLOCKS": "ideal" if args.ideal_clocks else "propagated",
            "FLAT_PARTITION_VIEWS": str(args.partition_views),
        }
        for corner in args.corners:
            view = args.partition_views / f"tmr_partition_{corner}.lib"
            if not view.is_file():
                raise CheckError(f"missing {view}")
        if not args.no_parasitics:
            for path in (args.partition_spef, args.top_spef):
                if not path.is_file():
                    raise CheckError(f"missing {path}")
            inputs["FLAT_PARTITION_SPEF"] = str(args.partition_spef)
            inputs["FLAT_TOP_OWN_SPEF"] = str(args.top_spef)
            joined = args.out / "tmr_store_joined.spef"
            result = subprocess.run([sys.executable, str(ROOT / "scripts/flat_spef.py"), "--top", str(args.top_spef),
                                     "--partition", str(args.partition_spef), "--out", str(joined)],
                                    capture_output=True, text=True, timeout=args.timeout)
            if result.returncode != 0 or not joined.is_file():
                raise CheckError(f"flat_spef.py failed: {(result.stdout + result.stderr).strip()[-500:]}")
            print(result.stdout.strip())
            inputs["FLAT_TOP_SPEF"] = str(joined)
    except CheckError as error:
        print(f"flat_timing: FAIL, {error}")
        return 1

    print(f"netlists: {inputs['FLAT_PARTITION_NETLIST']} in each of 8 copies, {inputs['FLAT_TOP_NETLIST']}")
    if args.no_parasitics:
        print("parasitics: none, so wire delay is zero")
    else:
        print(f"parasitics: {args.partition_spef} in each copy, {args.top_spef} joined to it at the partition pins")
    print(f"clocks: {inputs['FLAT_CLOCKS']}; 'pins' columns are paths through a partition pin")

    sessions = [(mode, corner) for mode in args.modes for corner in args.corners]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        outcomes = list(pool.map(lambda pair: session(*pair, inputs, args), sessions))

    print(f"{'mode':<6} {'corner':<6} {'setup ps':>9} {'TNS ps':>10} {'hold ps':>9} {'TNS ps':>10} "
          f"{'pins setup':>10} {'pins hold':>9} {'unannotated':>11}  result")
    failed = []
    for mode, corner, figures, note in outcomes:
        if figures is None or not note.endswith(" s"):
            failed.append(f"{mode} {corner}")
            print(f"{mode:<6} {corner:<6} {'':>9} {'':>10} {'':>9} {'':>10} {'':>10} {'':>9} {'':>11}  FAIL, {note}")
            continue
        setup, setup_total, hold, hold_total, unannotated, pins_setup, pins_hold = figures
        verdict = "pass" if setup >= 0 and hold >= 0 else "FAIL"
        if verdict == "FAIL":
            failed.append(f"{mode} {corner}")
        print(f"{mode:<6} {corner:<6} {setup:>9.1f} {setup_total:>10.1f} {hold:>9.1f} {hold_total:>10.1f} "
              f"{pins_setup:>10.1f} {pins_hold:>9.1f} {unannotated:>11}  {verdict} ({note})")

    if failed:
        print(f"flat_timing: FAIL, {', '.join(failed)}")
        return 1
    print("flat_timing: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
