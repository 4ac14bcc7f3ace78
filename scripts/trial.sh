#!/usr/bin/env bash
# One layout trial in a folder of its own: a copy of the working tree under build/trials/NAME, with the trial's
# settings appended to the copy's flow/settings.tcl (flow/trials/NAME.tcl) and its options of the layout tool to the
# copy's hooks (tools/trials/NAME.tcl), built from synthesis to the final DEF with THREADS threads, then the cell
# report of the routed layout. A trial named base has neither file and builds the flow as it stands.
#   scripts/trial.sh NAME [THREADS]
set -euo pipefail
cd "$(dirname "$0")/.."

name=${1:?usage: scripts/trial.sh NAME [THREADS]}
threads=${2:-4}
settings=flow/trials/$name.tcl
hooks=tools/trials/$name.tcl
if [ "$name" != base ] && [ ! -f "$settings" ] && [ ! -f "$hooks" ]; then
  echo "trial $name: neither $settings nor $hooks exists" >&2
  exit 1
fi

dir=build/trials/$name
rm -rf "$dir"
mkdir -p "$dir/build"
git ls-files -z --cached --others --exclude-standard | grep -zv '^build' | tar --null -T - -cf - | tar -xf - -C "$dir"
if [ -f "$settings" ]; then
  { echo; echo "# trial $name"; cat "$settings"; } >> "$dir/flow/settings.tcl"
fi
if [ -f "$hooks" ]; then
  { echo; echo "# trial $name"; cat "$hooks"; } >> "$dir/tools/laypnr_hooks.tcl"
fi

start=$SECONDS
cd "$dir"
pnr="$(make -s -f tools/tools.mk -f - <<<'print: ; @echo $(PNR)' print | sed "s/-threads [0-9]*/-threads $threads/")"
if ! make final PNR="$pnr" > trial.log 2>&1; then
  echo "trial $name: FAIL, the layout stopped; see $dir/trial.log" >&2
  tail -20 trial.log >&2
  exit 1
fi
make build/reports/cell_report.txt > cell_report.log 2>&1 || { echo "trial $name: FAIL, no cell report" >&2; tail -20 cell_report.log >&2; exit 1; }
{
  echo "trial $name: $threads threads, $((SECONDS - start)) s"
  grep -E '^cells ' build/pnr/9_eco_timing.summary
  grep -E '^(slow|fast|slow_shift|fast_shift) +(setup|hold) +(dsp_clk|fabric_clk|path delay|asynchronous)' build/pnr/9_eco_timing.summary
} > trial.summary
cat trial.summary
