#!/bin/bash
# Power split on bad inputs
#
# Makes each bad run folder from the partition's whole sign-off run, linking every power input but the one spoiled.
# Each split must fail, and for its stated reason:
#   raised_total   the sign-off's instance table with every power 1% higher
#   no_power       a run folder without its power step
# MPX_BUILD names another build folder of the same layout (default build), and POWER_BAD_OUT the output folder.
set -u
cd "$(dirname "$0")/../../.." || exit 1
build=${MPX_BUILD:-build}
out=$(realpath -m "${POWER_BAD_OUT:-build/power/bad}")
run=$(realpath -m "$build/signoff/mpx_macropixel")
[ -s "$run/power/instances.tsv" ] || { echo "power_split_bad: FAIL missing real input $run/power/instances.tsv"; exit 1; }

# Make the bad run folders
rm -rf "$out/raised_total" "$out/no_power"
mkdir -p "$out/raised_total/power" "$out/no_power" || exit 1
for file in "$run"/power/*; do
  ln -s "$file" "$out/raised_total/power/$(basename "$file")"
done
rm "$out/raised_total/power/instances.tsv"
awk -F'\t' -v OFS='\t' 'NR == 1 { print; next } { for (i = 3; i <= 6; i++) $i = $i * 1.01; print }' \
  "$run/power/instances.tsv" > "$out/raised_total/power/instances.tsv" || exit 1

caught=0
missed=0
run_case() {
  local name=$1 expected=$2 status
  echo "power_split_bad: case $name, expecting a failure with \"$expected\""
  scripts/power_split.sh "$out/$name" "$out/$name.tsv" > "$out/$name.out" 2>&1
  status=$?
  if [ $status -ne 0 ] && grep -q -F "$expected" "$out/$name.out"; then
    echo "power_split_bad: case $name failed as expected (exit $status): $(grep -m1 -F "$expected" "$out/$name.out")"
    caught=$((caught + 1))
  else
    echo "power_split_bad: case $name MISSED (exit $status), see $out/$name.out"
    missed=$((missed + 1))
  fi
}

run_case raised_total "differs from the sign-off's"
run_case no_power "no power step in"
echo "power_split_bad: $caught cases failed as expected, $missed missed"
[ $missed -eq 0 ]
