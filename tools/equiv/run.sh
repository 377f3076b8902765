#!/usr/bin/env bash
# ============================================================================
# run.sh
# Runs one eqcheck job and judges its verdict
# ============================================================================
#
# Usage: run.sh FOLDER JOB_TEMPLATE "LIBS" THREADS WALL_S

set -euo pipefail

folder=$1
template=$2
libs=$3
threads=$4
wall_s=$5
name=$(basename "$folder")

# ----------------------------------------------------------------------------
# Job file
# ----------------------------------------------------------------------------

lib_list=$(printf "'%s', " $libs)
sed -e "s|@LIBS@|${lib_list%, }|" -e "s|@THREADS@|$threads|" -e "s|@WALL_S@|$wall_s|" \
  "$template" > "$folder/job.yaml"

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------

cd "$folder"
rm -f report.json eqcheck.log eqcheck.out

# The outer limit only catches a run that overstays its own budget.
start=$(date +%s)
status=0
timeout $((wall_s + 300)) eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
elapsed=$(( $(date +%s) - start ))

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

# Exit 0 alone passes, and only with a report that says the same. Exit 2
# (no answer) fails like a difference, because a real fault can end so.
verdict=$(python3 -c 'import json; print(json.load(open("report.json"))["verdict"])' 2>/dev/null \
          || echo "no report")
grep -E 'Verdict:|diagnosis:' eqcheck.out | sed 's/^\[[^]]*\] \[[^]]*\] \[eqcheck\] //' | cut -c1-400 \
  > summary.txt || true
cat summary.txt

if [[ $status -eq 0 && $verdict == EQUIVALENT ]]; then
  echo "equiv-$name: PASS (exit 0, $verdict) in ${elapsed} s"
  exit 0
fi
if [[ $status -eq 124 ]]; then
  echo "equiv-$name: FAIL (eqcheck stopped after ${elapsed} s by the outer limit)"
else
  echo "equiv-$name: FAIL (exit $status, $verdict) after ${elapsed} s; see $folder/eqcheck.out"
fi
exit 1
