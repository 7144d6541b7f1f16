#!/bin/bash
# Cases of scripts/signoff_step.sh, each in a git repository of its own under a temporary
# folder: which steps leave a record, and which a second start replays.
#   tests/cases/signoff_step_cases.sh SCRIPT
# Exits 1 at the first case that goes otherwise, naming it.
set -u
step=$(readlink -f "${1:?usage: $0 SCRIPT}")
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
cd "$work" && git init -q && git -c user.name=t -c user.email=t@t commit -q --allow-empty -m case || exit 1
: > klog
export SIGNOFF_KERNEL_LOG=$work/klog
failed=0
expect() {  # NAME, then 'record' or 'none'
	if [ "$2" = record ] && [ ! -f "st/$1" ]; then echo "case $1: no record, one expected"; failed=1; fi
	if [ "$2" = none ] && [ -f "st/$1" ]; then echo "case $1: a record, none expected"; failed=1; fi
}
"$step" st pass true > /dev/null; expect pass record
"$step" st fail false > /dev/null; expect fail record
"$step" st replay bash -c 'echo ran >> replay.log; exit 3' > /dev/null
"$step" st replay bash -c 'echo ran >> replay.log; exit 3' > /dev/null; status=$?
[ "$status" = 3 ] && [ "$(wc -l < replay.log)" = 1 ] || { echo "case replay: status $status, ran $(wc -l < replay.log) times"; failed=1; }
"$step" st signal bash -c 'kill -TERM $$' > /dev/null 2>&1; expect signal none
"$step" st oom bash -c 'echo "[9.9] Out of memory: Killed process 7 (openroad.bin)" >> klog; exit 2' > /dev/null; expect oom none
"$step" st oom_pass bash -c 'echo "[9.9] Out of memory: Killed process 8 (openroad.bin)" >> klog; exit 0' > /dev/null; expect oom_pass record
"$step" st old_kill false > /dev/null; expect old_kill record
SIGNOFF_KERNEL_LOG=$work/missing "$step" st no_log false > /dev/null; expect no_log record
echo change > tracked && git add tracked
"$step" st changed true > /dev/null; expect changed none
if [ "$failed" = 0 ]; then echo "signoff_step cases: PASS"; else echo "signoff_step cases: FAIL"; fi
exit "$failed"
