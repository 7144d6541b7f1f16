#!/usr/bin/env python3
"""Four-state check that tmr_store has no unknown control output after reset."""

import argparse
import json
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
END_MARK = "XPROP END"
ERROR_MARK = "XPROP ERROR"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default=ROOT / "designs/tmr_store.json", type=pathlib.Path)
    parser.add_argument("--driver", default=ROOT / "tests/cases/tmr_xprop_driver.sv", type=pathlib.Path)
    parser.add_argument("--cells", default=ROOT / "tests/cases/asap7_cells.v", type=pathlib.Path)
    parser.add_argument("--memory", default=ROOT / "sim/fakeregfile_64x64.sv", type=pathlib.Path)
    parser.add_argument("--out", default=ROOT / "build/formal/xprop", type=pathlib.Path)
    parser.add_argument("--replace", action="append", default=[], metavar="FILE=COPY",
                        help="simulate COPY in place of the design file FILE")
    parser.add_argument("--plusarg", action="append", default=[], help="plusarg for the driver, without the +")
    parser.add_argument("--timeout", default=300, type=int, help="seconds for the simulation")
    args = parser.parse_args()

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            sys.exit(f"check_xprop: FAIL, {tool} not found")

    design = json.loads(args.design.read_text())
    files = [ROOT / name for name in design["files"]]

    for pair in args.replace:
        original, _, copy = pair.partition("=")
        target = (ROOT / original).resolve()
        if not copy or target not in [path.resolve() for path in files]:
            sys.exit(f"check_xprop: FAIL, --replace {pair} names no design file")
        files = [pathlib.Path(copy).resolve() if path.resolve() == target else path for path in files]

    sources = [args.memory, args.cells, *files, args.driver]
    for path in sources:
        if not path.is_file():
            sys.exit(f"check_xprop: FAIL, missing {path}")

    args.out.mkdir(parents=True, exist_ok=True)
    image = args.out / "tmr_xprop.vvp"
    log = args.out / "tmr_xprop.log"
    image.unlink(missing_ok=True)

    # Icarus has no concurrent assertions, so they are left out of the build.
    compile_command = ["iverilog", "-g2012", "-gsupported-assertions", "-o", str(image),
                       "-s", "tmr_xprop_driver", *map(str, sources)]
    compiled = subprocess.run(compile_command, capture_output=True, text=True)
    if compiled.returncode != 0 or not image.is_file():
        sys.stdout.write(compiled.stdout + compiled.stderr)
        sys.exit("check_xprop: FAIL, compile failed")

    run_command = ["vvp", "-n", str(image), *("+" + plusarg for plusarg in args.plusarg)]
    try:
        run = subprocess.run(run_command, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        sys.exit(f"check_xprop: FAIL, simulation ran past {args.timeout} s")
    log.write_text(run.stdout + run.stderr)

    lines = run.stdout.splitlines()
    errors = [line for line in lines if line.startswith(ERROR_MARK)]
    ends = [line for line in lines if line.startswith(END_MARK)]
    for line in errors[:20]:
        print(line)
    if run.returncode != 0:
        sys.exit(f"check_xprop: FAIL, vvp returned {run.returncode} (log {log})")
    if errors:
        sys.exit(f"check_xprop: FAIL, {len(errors)} errors (log {log})")
    if len(ends) != 1:
        sys.exit(f"check_xprop: FAIL, the run did not reach its end (log {log})")
    print(ends[0])
    print("check_xprop: PASS")


if __name__ == "__main__":
    main()
