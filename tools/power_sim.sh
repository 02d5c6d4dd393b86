#!/bin/bash
# Gate-level testbench run in Poppy for power, optionally writing one window's activity as SAIF
set -euo pipefail

files=
top=
log=
activity=
scope=
from_ps=
to_ps=
while [ $# -gt 0 ]; do
  case $1 in
    --files) files=$2; shift 2 ;;
    --top) top=$2; shift 2 ;;
    --log) log=$2; shift 2 ;;
    --activity) activity=$2; shift 2 ;;
    --scope) scope=$2; shift 2 ;;
    --from-ps) from_ps=$2; shift 2 ;;
    --to-ps) to_ps=$2; shift 2 ;;
    --) shift; break ;;
    *) echo "power_sim.sh: unknown option $1" >&2; exit 2 ;;
  esac
done

# Flops start from a random state with a fixed seed, as in the sign-off's gate-level runs. From X the
# workload run passes too, now that the bench releases the core after the ring domain's reset.
options=(-f "$files" --top "$top" -nospecify --threads "${POWER_THREADS:-4}" --seed 1 -initreg random:1)

if [ -z "$activity" ]; then
  exec poppy sim "${options[@]}" "$@" > "$log" 2>&1
fi

# Activity window
# Times are in ps, the testbench's precision. The run is cut at the window's end, so the time limit
# is its normal end and Poppy's exit code is not used. A bench that prints the window's end just
# before it finishes may also end by $finish, a little before the limit. The status file says how
# and when the run ended, and the caller checks the window's length.
status=${log%.log}.status
rm -f "$activity" "$status"
poppy sim "${options[@]}" --activity "$activity" --activity-scope "$scope" --activity-from "$from_ps" \
  -timeout "$to_ps" --status "$status" --status-ended "$@" > "$log" 2>&1 || true
if ! grep -qE "^(timeout|finish) " "$status"; then
  echo "power_sim.sh: the run ended before its window did (status: $(tr '\n' ' ' < "$status"))" >&2
  exit 1
fi
