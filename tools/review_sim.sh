#!/bin/bash
# One four-state run of a review case in Poppy
set -uo pipefail

files=
top=
log=
seed=1
limit_s=300
while [ $# -gt 0 ]; do
  case $1 in
    --files) files=$2; shift 2 ;;
    --top) top=$2; shift 2 ;;
    --log) log=$2; shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    --timeout-s) limit_s=$2; shift 2 ;;
    --) shift; break ;;
    *) echo "review_sim.sh: unknown option $1" >&2; exit 2 ;;
  esac
done
if [ -z "$files" ] || [ -z "$top" ] || [ -z "$log" ]; then
  echo "review_sim.sh: --files, --top and --log are needed" >&2
  exit 2
fi
if ! command -v poppy >/dev/null; then
  echo "review_sim.sh: poppy is not installed" | tee "$log" >&2
  exit 3
fi

# The clock gate's cell model runs without its specify block, so the gated clock follows clk with no delay.
timeout --kill-after=30 "$limit_s" poppy sim -f "$files" --top "$top" -nospecify \
  --threads "${REVIEW_THREADS:-4}" --build-threads "${REVIEW_THREADS:-4}" --seed "$seed" "$@" > "$log" 2>&1
code=$?
if [ "$code" -eq 124 ] || [ "$code" -eq 137 ]; then
  echo "review_sim.sh: the simulator was stopped after $limit_s s" >> "$log"
  exit 124
fi
exit "$code"
