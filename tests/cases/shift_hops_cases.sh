#!/bin/bash
# Cases of scripts/report_shift_hops.py on small sign-off folders written here: a complete
# one passes; a missing corner, a missing path end, a line that does not parse and a
# negative slack each fail.
#   tests/cases/shift_hops_cases.sh SCRIPT
set -u
script=$(readlink -f "${1:?usage: $0 SCRIPT}")
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failed=0
T=$'\t'
write() {  # FOLDER, then the lines of every corner's sta.tsv on stdin
	local lines; lines=$(cat)
	for corner in SS TT FF; do
		mkdir -p "$1/timing/shift/$corner"
		printf '%s\n' "$lines" > "$1/timing/shift/$corner/sta.tsv"
	done
}
good() {
	cat <<LINES
sdc${T}create_clock${T}-name${T}core_clk
slack${T}max${T}latch setup${T}0${T}4.5${T}scan_lockup_top_chain2/D${T}u_part7/scan_out[2]
slack${T}min${T}hold${T}0${T}0.27${T}scan_lockup_top_chain2/D${T}u_part7/scan_out[2]
slack${T}max${T}setup${T}0${T}4.0${T}u_apb_bridge.r/SI${T}scan_lockup_top_chain2/Q
slack${T}min${T}hold${T}0${T}5.4${T}u_apb_bridge.r/SI${T}scan_lockup_top_chain2/Q
slack${T}max${T}latch setup${T}0${T}4.5${T}scan_lockup_apb_chain2/D${T}u_apb_bridge.s/QN
slack${T}min${T}hold${T}0${T}0.10${T}scan_lockup_apb_chain2/D${T}u_apb_bridge.s/QN
slack${T}max${T}setup${T}0${T}5.3${T}u_apb_bridge.t/SI${T}scan_lockup_apb_chain2/Q
slack${T}min${T}hold${T}0${T}4.5${T}u_apb_bridge.t/SI${T}scan_lockup_apb_chain2/Q
LINES
}
expect() {  # NAME, expected status ('0' or 'fail')
	"$script" "$work/$1" > "$work/$1.log" 2>&1; local status=$?
	if [ "$2" = 0 ] && [ "$status" != 0 ]; then echo "case $1: status $status, 0 expected"; failed=1; fi
	if [ "$2" = fail ] && [ "$status" = 0 ]; then echo "case $1: passed, a failure expected"; failed=1; fi
}
good | write "$work/good"; expect good 0
good | write "$work/no_corner"; rm "$work/no_corner/timing/shift/TT/sta.tsv"; expect no_corner fail
good | grep -v 'scan_lockup_apb_chain2/Q' | write "$work/no_end"; expect no_end fail
{ good; echo "slack${T}max${T}setup${T}0${T}x${T}a/D${T}scan_lockup_top_chain2/Q"; } | write "$work/bad_number"; expect bad_number fail
{ good; echo "slack${T}max${T}setup"; } | write "$work/short_line"; expect short_line fail
good | sed "s/${T}0.10${T}/${T}-0.003${T}/" | write "$work/negative"; expect negative fail
grep -q 'MISS' "$work/negative.log" || { echo "case negative: the miss is not printed"; failed=1; }
if [ "$failed" = 0 ]; then echo "shift_hops cases: PASS"; else echo "shift_hops cases: FAIL"; fi
exit "$failed"
