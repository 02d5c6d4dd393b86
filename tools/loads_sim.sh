#!/bin/bash
# Four-state run of the main testbench in Poppy with the segment-load checks bound in
set -uo pipefail

files=
top=
log=
seed=1
limit_s=600
while [ $# -gt 0 ]; do
  case $1 in
    --files) files=$2; shift 2 ;;
    --top) top=$2; shift 2 ;;
    --log) log=$2; shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    --timeout-s) limit_s=$2; shift 2 ;;
    --) shift; break ;;
    *) echo "loads_sim.sh: unknown option $1" >&2; exit 2 ;;
  esac
done
if [ -z "$files" ] || [ -z "$top" ] || [ -z "$log" ]; then
  echo "loads_sim.sh: --files, --top and --log are needed" >&2
  exit 2
fi
if ! command -v poppy >/dev/null; then
  echo "loads_sim.sh: poppy is not installed" | tee "$log" >&2
  exit 3
fi

# The clock gate's cell model runs without its specify block, so the gated clock follows clk with no delay.
timeout --kill-after=30 "$limit_s" poppy sim -f "$files" --top "$top" -nospecify \
  --threads "${LOADS_THREADS:-4}" --build-threads "${LOADS_THREADS:-4}" --seed "$seed" "$@" > "$log" 2>&1
code=$?
if [ "$code" -eq 124 ] || [ "$code" -eq 137 ]; then
  echo "loads_sim.sh: the simulator was stopped after $limit_s s" >> "$log"
  exit 124
fi
exit "$code"
