#!/bin/bash
# Four-state run of the reset check in Poppy, from an all-X start or a seeded random one
set -uo pipefail

files=
top=
log=
seed=1
limit_s=1800
start_state=
while [ $# -gt 0 ]; do
  case $1 in
    --files) files=$2; shift 2 ;;
    --top) top=$2; shift 2 ;;
    --log) log=$2; shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    --timeout-s) limit_s=$2; shift 2 ;;
    --random-start) start_state="-initreg random:$2"; shift 2 ;;
    --) shift; break ;;
    *) echo "xcheck_sim.sh: unknown option $1" >&2; exit 2 ;;
  esac
done
if [ -z "$files" ] || [ -z "$top" ] || [ -z "$log" ]; then
  echo "xcheck_sim.sh: --files, --top and --log are needed" >&2
  exit 2
fi
if ! command -v poppy >/dev/null; then
  echo "xcheck_sim.sh: poppy is not installed" | tee "$log" >&2
  exit 3
fi

# Without --random-start there is no -initreg and no --two-state, so registers and the cells' tables
# start at X. With it, -initreg draws a 0 or 1 for each cell flop from the seed, as at power-up; it
# reaches only the netlist's cell tables, never the RTL's registers. The cell models run without their
# specify blocks, so the flops switch at the clock edge with no delay.
timeout --kill-after=30 "$limit_s" poppy sim -f "$files" --top "$top" -nospecify $start_state \
  --threads "${XCHECK_THREADS:-4}" --build-threads "${XCHECK_THREADS:-4}" --seed "$seed" "$@" > "$log" 2>&1
code=$?
if [ "$code" -eq 124 ] || [ "$code" -eq 137 ]; then
  echo "xcheck_sim.sh: the simulator was stopped after $limit_s s" >> "$log"
  exit 124
fi
exit "$code"
