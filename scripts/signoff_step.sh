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

rm -f "$stamp"
start=$(date -u +%Y-%m-%dT%H:%M:%SZ)
echo "signoff step $name: started $start at $commit"
"$@"
status=$?
end=$(date -u +%Y-%m-%dT%H:%M:%SZ)
if [ -n "$changed" ]; then
	echo "signoff step $name: status $status, $start to $end; not recorded (tracked files changed)"
elif [ "$status" -ge 128 ]; then
	echo "signoff step $name: ended by signal $((status - 128)) at $end; not recorded"
else
	mkdir -p "$dir"
	echo "$commit $status $start $end" > "$stamp.tmp" && mv "$stamp.tmp" "$stamp"
	echo "signoff step $name: status $status, $start to $end"
fi
exit "$status"
