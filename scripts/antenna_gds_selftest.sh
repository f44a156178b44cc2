#!/usr/bin/env bash
# Self-test of the GDS antenna check: layouts drawn at run time with known ratios and limits, each of
# which the check must pass or fail on the layers that tests/cases/antenna_gds_cases.py names.
set -euo pipefail
folder=${1:-build/antenna_gds_selftest}
python_exe=${PYTHON_EXE:-python3}
tech_lef=${TECH_LEF:-$FLOW_HOME/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef}
rm -rf "$folder"
mkdir -p "$folder"
"$python_exe" tests/cases/antenna_gds_cases.py "$folder" > "$folder/cases.txt"
cases=0
failures=0
while read -r word name expect; do
  [ "$word" = case ] || { echo "antenna_gds_selftest: unparsed line in cases.txt: $word $name $expect"; exit 1; }
  cases=$((cases + 1))
  set +e
  "$python_exe" scripts/antenna_gds.py "$folder/$name.gds" antenna_case "$tech_lef" "$folder/$name.txt" 1 \
    > "$folder/$name.log" 2>&1
  status=$?
  set -e
  if [ "$expect" = clean ]; then
    if [ $status -ne 0 ]; then
      echo "antenna_gds_selftest: $name: expected no violation, exit $status"; failures=$((failures + 1))
    fi
    continue
  fi
  if [ $status -ne 1 ]; then
    echo "antenna_gds_selftest: $name: expected violations on $expect, exit $status"; failures=$((failures + 1))
    continue
  fi
  layers=$(awk '$1 == "violation" {print $2}' "$folder/$name.txt" | sort -u | paste -sd, -)
  if [ "$layers" != "$expect" ]; then
    echo "antenna_gds_selftest: $name: violations on '$layers', expected '$expect'"; failures=$((failures + 1))
  fi
done < "$folder/cases.txt"
if [ $cases -eq 0 ] || [ $failures -ne 0 ]; then
  echo "antenna_gds_selftest: $failures of $cases cases wrong"
  exit 1
fi
echo "antenna_gds_selftest: $cases cases as expected"
