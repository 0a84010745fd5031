#!/usr/bin/env bash
# Scan shift simulation of a gate-level netlist

set -euo pipefail

usage="usage: run.sh TOP OUT_DIR NETLIST [NETLIST ...]"
top=${1:?$usage}
out_dir=${2:?$usage}
shift 2
[ $# -gt 0 ] || { echo "$usage"; exit 1; }
netlists=("$@")
bench_dir=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$bench_dir/../.." && pwd)
kit_dir=${KIT_DIR:-$root/build/kit/asap7}
cells_dir=$kit_dir/verilog/stdcell

fail() {
  echo "scan-shift: FAIL, $*"
  exit 1
}

for tool in openroad iverilog vvp; do
  command -v $tool >/dev/null || fail "$tool not found"
done
[ -d "$cells_dir" ] || fail "no cell models in $cells_dir"
for netlist in "${netlists[@]}"; do
  [ -f "$netlist" ] || fail "no netlist $netlist"
done
rm -rf "$out_dir"
mkdir -p "$out_dir"

# Trace the chains
start=$(date +%s)
echo "scan-shift: tracing the chains of $top in ${netlists[*]}"
if ! KIT_DIR=$kit_dir SCAN_NETLISTS="${netlists[*]}" SCAN_TOP=$top SCAN_OUT=$out_dir \
    openroad -no_init -no_splash -threads 1 -exit "$bench_dir/chains.tcl" > "$out_dir/chains.log" 2>&1; then
  grep '^scan:' "$out_dir/chains.log" || tail -n 20 "$out_dir/chains.log"
  fail "chain trace, log $out_dir/chains.log"
fi
grep '^scan:' "$out_dir/chains.log"
echo "scan-shift: trace took $(( $(date +%s) - start )) s"

# Map every cell flavour onto the RVT models, which are the only ones in the kit.
# The flavours share their logic and differ only in threshold voltage.
start=$(date +%s)
copies=()
for index in "${!netlists[@]}"; do
  copy=$out_dir/netlist_$index.v
  sed -E 's/(_ASAP7_75t_)(L|SL)\b/\1R/g' "${netlists[$index]}" > "$copy"
  copies+=("$copy")
done

# Compile with the kit's combinational models, own scan flop models and the
# project's clock gate and SRAM models
if ! iverilog -g2012 -o "$out_dir/scan.vvp" -s mca_scan_tb -I "$out_dir" \
    "$cells_dir"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v "$cells_dir/empty.v" \
    "$bench_dir/scan_cells.sv" "$root/tb/models/ICGx1_ASAP7_75t_R.sv" "$root/tb/models/fakeram_256x64.sv" \
    "${copies[@]}" "$bench_dir/mca_scan_tb.sv" > "$out_dir/compile.log" 2>&1; then
  grep -v 'warning' "$out_dir/compile.log" | sed -n 1,20p
  fail "Icarus cannot compile the netlist, log $out_dir/compile.log"
fi
echo "scan-shift: compile took $(( $(date +%s) - start )) s"

# Shift
start=$(date +%s)
timeout 900 vvp -n "$out_dir/scan.vvp" 2>&1 | grep -v '\$finish called' | tee "$out_dir/shift.log" \
  || echo "scan-shift: simulation stopped with an error"
echo "scan-shift: shift took $(( $(date +%s) - start )) s"
if grep -q '^SCAN SHIFT PASS$' "$out_dir/shift.log" && ! grep -q '^ERROR' "$out_dir/shift.log"; then
  echo "scan-shift: $top PASS"
else
  fail "$top, log $out_dir/shift.log"
fi
