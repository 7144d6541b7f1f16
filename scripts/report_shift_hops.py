#!/usr/bin/env python3
"""Shift-mode slack of the scan chain that crosses between core_clk and apb_pclk.

Reads the per-endpoint slack lines that the sign-off command writes for each corner of
the shift mode (OUT/timing/shift/CORNER/sta.tsv, one line per endpoint and check:
"slack<TAB>max|min<TAB>kind<TAB>0<TAB>SLACK_NS<TAB>ENDPOINT<TAB>STARTPOINT") and prints
the four path ends of the chain's two lockup latches (flow/tmr_store/scan_stitch.tcl):

  into scan_lockup_top_chainN      last partition's scan_out to the latch (core_clk)
  out of scan_lockup_top_chainN    the latch to the first APB register (core_clk to apb_pclk)
  into scan_lockup_apb_chainN      the last APB register to its latch (apb_pclk)
  out of scan_lockup_apb_chainN    the latch to the next register (apb_pclk to core_clk)

with setup and hold at every corner. It reports; the sign-off command's own slack check
judges. The exit status is 1 when a file or a path end is missing, a slack line does not
parse, or a slack is negative (each such hop is printed as a miss), else 0.

    scripts/report_shift_hops.py OUT [--chain 2] [--corners SS TT FF]
"""
import argparse
import pathlib
import sys

ENDS = (
    ("into top latch", "end", "scan_lockup_top_chain{}/D"),
    ("top latch to APB", "start", "scan_lockup_top_chain{}/Q"),
    ("into APB latch", "end", "scan_lockup_apb_chain{}/D"),
    ("APB latch onward", "start", "scan_lockup_apb_chain{}/Q"),
)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("out", help="the sign-off run's folder (its --out)")
    parser.add_argument("--chain", type=int, default=2)
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    args = parser.parse_args()

    problems = []
    rows = []
    for corner in args.corners:
        tsv = pathlib.Path(args.out) / "timing" / "shift" / corner / "sta.tsv"
        if not tsv.is_file():
            problems.append(f"{tsv}: missing")
            continue
        found = {}
        for number, line in enumerate(tsv.read_text().splitlines(), 1):
            fields = line.split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) != 7 or fields[1] not in ("max", "min"):
                problems.append(f"{tsv}:{number}: slack line not understood: {line!r}")
                continue
            try:
                slack = float(fields[4])
            except ValueError:
                problems.append(f"{tsv}:{number}: slack not a number: {line!r}")
                continue
            endpoint, startpoint = fields[5], fields[6]
            for label, side, pattern in ENDS:
                pin = pattern.format(args.chain)
                if (endpoint if side == "end" else startpoint) == pin:
                    key = (label, fields[1])
                    if key not in found or slack < found[key][0]:
                        found[key] = (slack, endpoint, startpoint)
        for label, _side, _pattern in ENDS:
            for check in ("max", "min"):
                if (label, check) not in found:
                    problems.append(f"{tsv}: no {check} slack line for '{label}'")
                    continue
                slack, endpoint, startpoint = found[(label, check)]
                rows.append((corner, "setup" if check == "max" else "hold", label, slack,
                             startpoint, endpoint))

    for corner, check, label, slack, startpoint, endpoint in rows:
        verdict = "MISS" if slack < 0 else "met"
        print(f"{corner}\t{check}\t{label}\t{slack * 1000:+.1f} ps\t{verdict}\t{startpoint} -> {endpoint}")
        if slack < 0:
            problems.append(f"{corner} {check} {label}: {slack * 1000:+.1f} ps")
    for problem in problems:
        print(f"shift hops: {problem}", file=sys.stderr)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
