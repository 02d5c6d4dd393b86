#!/bin/bash
# Scan shift testbench on the gate-level netlist in Poppy, four-state from X
set -euo pipefail

files=
top=
log=
seed=1
threads=4
while [ $# -gt 0 ]; do
  case $1 in
    --files) files=$2; shift 2 ;;
    --top) top=$2; shift 2 ;;
    --log) log=$2; shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    --threads) threads=$2; shift 2 ;;
    *) echo "scan_sim.sh: unknown option $1" >&2; exit 2 ;;
  esac
done

# The kit's path delays and timing checks are left out (-nospecify), so the run checks the chains'
# wiring, order and clocks, not their hold timing. Flops start unknown.
exec poppy sim -f "$files" --top "$top" -nospecify --threads "$threads" --seed "$seed" > "$log" 2>&1
