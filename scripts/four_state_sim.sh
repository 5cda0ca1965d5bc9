#!/usr/bin/env bash
# Four-state reset check in Icarus: scripts/four_state_sim.sh NETLIST | --rtl  [OUTDIR]
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)

design=${1:-}
[ -n "$design" ] || { echo "FAIL: no netlist given (or --rtl)"; exit 1; }
for tool in iverilog vvp; do
  command -v $tool >/dev/null || { echo "FAIL: $tool not found"; exit 1; }
done

if [ "$design" = --rtl ]; then
  name=rtl
else
  [ -f "$design" ] || { echo "FAIL: no such netlist $design"; exit 1; }
  name=$(basename "$design" .v)
fi
out_dir=${2:-$root/build/own/four_state/$name}
mkdir -p "$out_dir"

# Sources
sources=()
if [ "$design" = --rtl ]; then
  mapfile -t sources < <(cd "$root" && python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
  [ ${#sources[@]} -gt 0 ] || { echo "FAIL: design.json lists no RTL files"; exit 1; }
  sources=("${sources[@]/#/$root/}")
  sources+=("$root"/tb/macros/*.v)
  model_args=()
else
  "$root/scripts/gate_models.sh" "$design" "$root/build/own/models/$name" || exit 1
  sources=("$design")
  model_args=(-c "$root/build/own/models/$name/models.f")
fi

# Compile and run
iverilog -g2012 -o "$out_dir/sim.vvp" -s four_state_tb "${model_args[@]}" \
    "$root/scripts/four_state_tb.sv" "${sources[@]}" >"$out_dir/compile.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
  tail -n 20 "$out_dir/compile.log"
  echo "FAIL: iverilog could not compile $design"
  exit 1
fi

timeout 3600 vvp -n "$out_dir/sim.vvp" >"$out_dir/sim.log" 2>&1
status=$?
grep -E '^(FAIL|PASS|read|write|resets|ran|at the end)' "$out_dir/sim.log" | head -n 60
if [ $status -eq 124 ]; then
  echo "FAIL: simulation timed out, see $out_dir/sim.log"
  exit 1
fi
if [ $status -ne 0 ] || grep -q '^FAIL' "$out_dir/sim.log" || ! grep -q '^PASS' "$out_dir/sim.log"; then
  echo "FAIL: four-state check of $name, see $out_dir/sim.log"
  exit 1
fi
echo "four_state_sim: passed on $name"
