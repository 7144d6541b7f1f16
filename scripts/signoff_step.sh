#!/bin/bash
# One step of `make signoff`, recorded so that a `make signoff` cut short can be started
# again in the same checkout and go on from the steps that had not finished.
#
#   scripts/signoff_step.sh STAMP_DIR NAME COMMAND [ARG...]
#
# The step's record, STAMP_DIR/NAME, holds the commit, the exit status and the start and
# end times (UTC) of a step that ran to its end on a checkout with no change to a tracked
# file. When the record names the commit checked out now and the tree is still unchanged,
# the step is not run again and its recorded status is returned; otherwise the command
# runs. No record is written for a changed tree, or for a command ended by a signal (a
# stop), so such a step always runs again, nor under `make -n`, `-q` or `-t`, whose
# commands only print or touch. SIGNOFF_RESUME=0 runs every step.
#
# A tool that the kernel's out-of-memory killer ends makes the step fail with make's own
# status, not a signal (run s17: the warn top's detailed route, killed while other runs
# shared the machine, left a failed record that a resume would have replayed). A failed step
# during which the kernel's log gained an out-of-memory kill is therefore not recorded
# either; the kill may have been another step's, and the step then only runs again.
# SIGNOFF_KERNEL_LOG names a file read in place of the kernel's log (for the step's test).
set -u
if [ $# -lt 3 ]; then
	echo "usage: $0 STAMP_DIR NAME COMMAND [ARG...]" >&2
	exit 2
fi
dir=$1
name=$2
shift 2
stamp=$dir/$name

commit=$(git rev-parse HEAD) || { echo "signoff step $name: no git commit" >&2; exit 2; }
changed=$(git status --porcelain --untracked-files=no) || { echo "signoff step $name: git status failed" >&2; exit 2; }

if [ -z "$changed" ] && [ "${SIGNOFF_RESUME:-1}" = 1 ] && [ -f "$stamp" ]; then
	read -r rec_commit rec_status rec_start rec_end < "$stamp" || rec_commit=
	if [ "$rec_commit" = "$commit" ] && [[ "$rec_status" =~ ^[0-9]+$ ]]; then
		echo "signoff step $name: ran at $commit from $rec_start to $rec_end with status $rec_status; not run again"
		exit "$rec_status"
	fi
fi

# make's single-letter flags are the first word of MAKEFLAGS unless it starts with '-'
flags=${MAKEFLAGS:-}
flags=${flags%% *}
if [[ "$flags" != -* && "$flags" == *[nqt]* ]]; then
	echo "signoff step $name: make -$flags, runs without a record"
	exec "$@"
fi

# out-of-memory kills in the kernel's log so far; the log may not be readable, which
# leaves every failure recorded as before
oom_kills() {
	if [ -n "${SIGNOFF_KERNEL_LOG:-}" ]; then
		grep -c 'Out of memory: Killed process' "$SIGNOFF_KERNEL_LOG" 2>/dev/null
	else
		dmesg 2>/dev/null | grep -c 'Out of memory: Killed process'
	fi
}

rm -f "$stamp"
kills_before=$(oom_kills)
start=$(date -u +%Y-%m-%dT%H:%M:%SZ)
echo "signoff step $name: started $start at $commit"
"$@"
status=$?
end=$(date -u +%Y-%m-%dT%H:%M:%SZ)
if [ -n "$changed" ]; then
	echo "signoff step $name: status $status, $start to $end; not recorded (tracked files changed)"
elif [ "$status" -ge 128 ]; then
	echo "signoff step $name: ended by signal $((status - 128)) at $end; not recorded"
elif [ "$status" -ne 0 ] && [ -n "$kills_before" ] && [ "$(oom_kills)" -gt "$kills_before" ]; then
	echo "signoff step $name: status $status, $start to $end, with an out-of-memory kill in the kernel's log; not recorded"
else
	mkdir -p "$dir"
	echo "$commit $status $start $end" > "$stamp.tmp" && mv "$stamp.tmp" "$stamp"
	echo "signoff step $name: status $status, $start to $end"
fi
exit "$status"
