#!/bin/sh
# Cell count of each window length
set -e

# Take REPORTS_DIR LENGTH...
reports=$1
shift
planned=13000
best=""
best_distance=""
printf '%-12s %8s %12s\n' WINDOW_BINS cells area_um2

# Read each variant's total and keep the one nearest the planned count
for bins in "$@"; do
  stat="$reports/window$bins/synth_stat.txt"
  if [ ! -f "$stat" ]; then
    echo "window_cells: missing $stat" >&2
    exit 1
  fi
  line=$(awk '/=== design hierarchy ===/ {found = 1} found && $3 == "mpx_macropixel" {print $1, $2; exit}' "$stat")
  if [ -z "$line" ]; then
    echo "window_cells: no total in $stat" >&2
    exit 1
  fi
  cells=${line% *}
  area=${line#* }
  printf '%-12s %8s %12s\n' "$bins" "$cells" "$area"
  distance=$((cells > planned ? cells - planned : planned - cells))
  if [ -z "$best_distance" ] || [ "$distance" -lt "$best_distance" ]; then
    best=$bins
    best_distance=$distance
  fi
done
echo "nearest $planned cells: WINDOW_BINS $best"
