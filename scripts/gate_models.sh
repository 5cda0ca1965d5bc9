#!/usr/bin/env bash
# Icarus models for a netlist's cells and macros: gate_models.sh NETLIST OUTDIR
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)

netlist=$1
out_dir=$2
[ -f "$netlist" ] || { echo "FAIL: no such netlist $netlist"; exit 1; }
[ -n "${FLOW_HOME:-}" ] || { echo "FAIL: FLOW_HOME is not set"; exit 1; }
command -v yosys >/dev/null || { echo "FAIL: yosys not found"; exit 1; }
mkdir -p "$out_dir"

# Standard cells from the kit's Liberty functions at SS
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for vt in LVT RVT SLVT; do
  for group in AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
      OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib; do
    lib=$lib_dir/asap7sc7p5t_$group
    [ -f "$lib" ] || { echo "FAIL: no such Liberty file $lib"; exit 1; }
    libs+=("$lib")
  done
done
if [ ! -s "$out_dir/cells.v" ]; then
  read_commands=""
  for lib in "${libs[@]}"; do
    read_commands+="read_liberty -ignore_miss_func $lib; "
  done
  yosys -q -p "$read_commands write_verilog -noattr $out_dir/cells.tmp.v" >"$out_dir/cells.log" 2>&1 \
    || { cat "$out_dir/cells.log"; echo "FAIL: yosys could not read the Liberty files"; exit 1; }
  mv "$out_dir/cells.tmp.v" "$out_dir/cells.v"
fi

# Clock gates and physical cells
# Yosys leaves the clock gate out, and the tree builder may resize it, so every
# other ICG master of the netlist is mapped onto the model of ICGx1_ASAP7_75t_L.
# Tap, fill and decap cells get empty modules.
extra=$out_dir/extra_cells.v
: >"$extra"
for master in $(grep -oE '\bICG[A-Za-z0-9]*_ASAP7_75t_[A-Z]+\b' "$netlist" | sort -u); do
  [ "$master" = ICGx1_ASAP7_75t_L ] && continue
  cat >>"$extra" <<EOF
module $master (input CLK, input ENA, input SE, output GCLK);
  ICGx1_ASAP7_75t_L gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule
EOF
done
for master in $(grep -oE '\b(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]*_ASAP7_75t_[A-Z]+\b' "$netlist" | sort -u); do
  echo "module $master (); endmodule" >>"$extra"
done

# A master without a model stops the caller's compile, so none is left out silently
{
  echo "$out_dir/cells.v"
  echo "$extra"
  echo "$root"/tb/macros/icg_cell.v
  echo "$root"/tb/macros/fakeram_256x128.v
  echo "$root"/tb/macros/fakeram7_256x32.v
  echo "$root"/tb/macros/fakeregfile_64x64.v
} >"$out_dir/models.f"
