#!/usr/bin/env bash
# Scan shift through every chain in Icarus: scripts/scan_shift_sim.sh NETLIST|ODB [OUTDIR]
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)

design=${1:-}
[ -n "$design" ] || { echo "FAIL: no netlist or database given"; exit 1; }
[ -f "$design" ] || { echo "FAIL: no such file $design"; exit 1; }
for tool in iverilog vvp; do
  command -v $tool >/dev/null || { echo "FAIL: $tool not found"; exit 1; }
done
name=$(basename "$design")
name=${name%.*}
out_dir=${2:-$root/build/own/scan_shift/$name}
mkdir -p "$out_dir"

# Netlist from a database
netlist=$design
if [[ $design == *.odb ]]; then
  command -v openroad >/dev/null || { echo "FAIL: openroad not found"; exit 1; }
  netlist=$out_dir/$name.v
  cat >"$out_dir/write_netlist.tcl" <<TCL
read_db $design
write_verilog $netlist
TCL
  openroad -no_init -no_splash -exit "$out_dir/write_netlist.tcl" >"$out_dir/write_netlist.log" 2>&1 \
    || { tail -n 20 "$out_dir/write_netlist.log"; echo "FAIL: cannot write a netlist from $design"; exit 1; }
fi

"$root/scripts/gate_models.sh" "$netlist" "$root/build/own/models/$name" || exit 1

# Shift length bound
# No chain can be longer than the netlist's scan flip-flops, so that count
# plus the checked bits bounds the first phase.
scan_flops=$(grep -cE '^\s*SDF[HL]x[0-9]+_ASAP7_75t_[A-Z]+\s' "$netlist")
echo "$netlist: $scan_flops scan flip-flops"

iverilog -g2012 -o "$out_dir/sim.vvp" -s scan_shift_tb -c "$root/build/own/models/$name/models.f" \
    "$root/scripts/scan_shift_tb.sv" "$netlist" >"$out_dir/compile.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
  tail -n 20 "$out_dir/compile.log"
  echo "FAIL: iverilog could not compile $netlist"
  exit 1
fi

timeout 3600 vvp -n "$out_dir/sim.vvp" +max_cycles=$((scan_flops + 64)) +scan_flops=$scan_flops \
    >"$out_dir/sim.log" 2>&1
status=$?
grep -E '^(FAIL|PASS|chain|shifted)' "$out_dir/sim.log" | head -n 60
if [ $status -eq 124 ]; then
  echo "FAIL: simulation timed out, see $out_dir/sim.log"
  exit 1
fi
if [ $status -ne 0 ] || grep -q '^FAIL' "$out_dir/sim.log" || ! grep -q '^PASS' "$out_dir/sim.log"; then
  echo "FAIL: scan shift on $name, see $out_dir/sim.log"
  exit 1
fi
echo "scan_shift_sim: passed on $name"
