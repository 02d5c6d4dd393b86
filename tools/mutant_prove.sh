#!/bin/bash
# Equivalence of a mutated RTL copy with the original RTL, from the reset state, at the top ports
# gatesyn writes the original as the reference and synthesizes the mutated copy, and eqcheck compares
# the two after both resets. Exit 0 means proved equal; any other code is no proof.
set -uo pipefail

original=
mutated=
work=
files=
libs=
limit_s=1800
while [ $# -gt 0 ]; do
  case $1 in
    --original) original=$2; shift 2 ;;
    --mutated) mutated=$2; shift 2 ;;
    --work) work=$2; shift 2 ;;
    --files) files=$2; shift 2 ;;
    --libs) libs=$2; shift 2 ;;
    --timeout-s) limit_s=$2; shift 2 ;;
    *) echo "mutant_prove.sh: unknown option $1" >&2; exit 5 ;;
  esac
done
if [ -z "$original" ] || [ -z "$mutated" ] || [ -z "$work" ] || [ -z "$files" ] || [ -z "$libs" ]; then
  echo "mutant_prove.sh: --original, --mutated, --work, --files and --libs are needed" >&2
  exit 5
fi
for tool in gatesyn eqcheck; do
  command -v $tool >/dev/null || { echo "mutant_prove.sh: $tool is not installed" >&2; exit 5; }
done

threads=${MUTANT_THREADS:-4}
top=biwa_ncm
here=$(dirname "$(realpath "$0")")
rm -rf "$work" && mkdir -p "$work/in"
work=$(realpath "$work")
lib_options=()
for lib in $libs; do
  lib_options+=(--lib "$lib")
done

# The original as reference
(cd "$original" && gatesyn ref --threads "$threads" --top $top "${lib_options[@]}" \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" $files) > "$work/reference.log" 2>&1 || {
  echo "mutant_prove.sh: the reference of the original was not written ($work/reference.log)" >&2; exit 5; }

# The mutated copy as a netlist, registers kept by name, with the hints for the checker
(cd "$mutated" && MUTANT_THREADS=$threads MUTANT_LIBS="$libs" MUTANT_TOP=$top MUTANT_FILES="$files" \
  MUTANT_WORK="$work" gatesyn "$here/mutant_synth.tcl") > "$work/synthesis.log" 2>&1 || {
  echo "mutant_prove.sh: the mutated copy did not synthesize ($work/synthesis.log)" >&2; exit 5; }

lib_list=$(for lib in $libs; do printf "'%s', " "$lib"; done | sed 's/, $//')
sed -e "s|@TOP@|$top|" -e "s|@THREADS@|$threads|" -e "s|@LIBS@|$lib_list|" -e "s|@BUDGET@|$limit_s|" \
  "$here/eqcheck/mutant.yaml.in" > "$work/job.yaml"

# The checker refuses paths through links and inputs in its own folder, hence the real path and in/.
cd "$work" && timeout --kill-after=60 $((limit_s + 300)) eqcheck --config job.yaml > run.log 2>&1
code=$?
grep -h "Verdict:" "$work/run.log" | tail -1
exit $code
