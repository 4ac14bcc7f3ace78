#!/usr/bin/env bash
# One density-fill trial on the routed layout in build/pnr: the GDS filled again with the fill's options given here
# (such as --space Metal2=1.2), into build/fill_trials/NAME, and the fill-timing report of that fill, as make reports
# writes it for the release fill. The layout, its timing without fill and the release fill stay as they are.
#   scripts/fill_trial.sh NAME [FILL_OPTIONS..]
set -euo pipefail
cd "$(dirname "$0")/.."

name=${1:?usage: scripts/fill_trial.sh NAME [FILL_OPTIONS..]}
shift
dir=build/fill_trials/$name
for input in build/pnr/final_cells.gds build/pnr/10_fill.odb build/pnr/final_timing.summary; do
  [ -f "$input" ] || { echo "fill trial $name: $input is missing; run make layout first" >&2; exit 1; }
done
rm -rf "$dir"
mkdir -p "$dir"
fill_layers="$(sed -n 's/^FILL_LAYERS := //p' Makefile)"
[ -n "$fill_layers" ] || { echo "fill trial $name: no fill layers from the Makefile" >&2; exit 1; }
"$PYTHON_EXE" scripts/metal_fill.py --threads 4 --layers "$fill_layers" "$@" build/pnr/final_cells.gds "$dir/final.gds" \
  > "$dir/metal_fill.log" 2>&1 || { echo "fill trial $name: FAIL, the fill stopped" >&2; tail -20 "$dir/metal_fill.log" >&2; exit 1; }
"$PYTHON_EXE" scripts/fill_shapes.py "$dir/final.gds" "$dir/shapes.txt"
pnr="$(make -s -f tools/tools.mk -f - <<<'print: ; @echo $(PNR)' print | sed "s/-threads [0-9]*/-threads 4/")"
FILL_SHAPES="$dir/shapes.txt" FILL_TIMING_DIR="$dir" $pnr flow/fill_timing.tcl > "$dir/fill_timing.log" 2>&1 \
  || { echo "fill trial $name: FAIL, the fill timing stopped" >&2; tail -20 "$dir/fill_timing.log" >&2; exit 1; }
python3 scripts/fill_timing.py build/pnr/final_timing.summary "$dir/filled_timing.summary" > "$dir/fill_timing.txt"
{
  echo "fill trial $name: options $*"
  grep -E '^(Activ|Metal[1-5]|TopMetal1):' "$dir/metal_fill.log"
  grep -E '^(slow|slow_shift) +setup +(dsp_clk|fabric_clk)' "$dir/fill_timing.txt"
} | tee "$dir/summary.txt"
