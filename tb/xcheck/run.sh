#!/usr/bin/env bash
# Four-state reset check of mca_top in Icarus

set -euo pipefail

rtl_dir=${1:?usage: run.sh RTL_DIR OUT_DIR}
out_dir=${2:?usage: run.sh RTL_DIR OUT_DIR}
bench_dir=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$bench_dir/../.." && pwd)
mkdir -p "$out_dir"

command -v iverilog >/dev/null || { echo "xcheck: FAIL, iverilog not found"; exit 1; }
command -v vvp >/dev/null || { echo "xcheck: FAIL, vvp not found"; exit 1; }

mapfile -t rtl_files < <("$root/flow/common/rtl_files.sh" mca_top "$rtl_dir")
echo "xcheck: ${#rtl_files[@]} RTL files from $rtl_dir"

# Refuse initial blocks, which would start state known and hide X
if sed -e 's://.*$::' "${rtl_files[@]}" | grep -qw initial; then
  grep -nw initial "${rtl_files[@]}" | grep -v '//.*initial'
  echo "xcheck: FAIL, the RTL has initial blocks"
  exit 1
fi

# Run once with the project's clock gate model and once with a model that stays shut on an
# unknown enable. The project's model passes an unknown pulse, which acts as a clock edge, so
# only the second run sees a gated register that depends on its enable to take the reset.
status=0
for model in project shut_on_unknown; do
  case $model in
    project) icg=$root/tb/models/ICGx1_ASAP7_75t_R.sv ;;
    shut_on_unknown) icg=$bench_dir/ICGx1_ASAP7_75t_R.sv ;;
  esac
  start=$(date +%s)
  echo "xcheck: run $model, clock gate model $icg"

  # Compile, stopping on every message that Icarus gives for a construct it does not support,
  # except the wider sensitivity of always_comb blocks, which does not change their result
  if ! iverilog -g2012 -o "$out_dir/$model.vvp" -s mca_xcheck_tb "${rtl_files[@]}" \
      "$root/tb/models/fakeram_256x64.sv" "$icg" "$bench_dir/mca_xcheck_tb.sv" > "$out_dir/$model.compile.log" 2>&1; then
    grep -v 'cannot be synthesized' "$out_dir/$model.compile.log" | sed -n 1,20p
    echo "xcheck: FAIL, Icarus cannot read the RTL (run $model)"
    status=1
    continue
  fi
  widened=$(grep -c 'sorry: constant selects in always_\* processes' "$out_dir/$model.compile.log" || true)
  echo "xcheck: $widened always_comb sensitivity notes (constant selects), no effect on results"
  if grep 'sorry:\|: error:' "$out_dir/$model.compile.log" | grep -v 'constant selects in always_\* processes' | grep -q .; then
    grep 'sorry:\|: error:' "$out_dir/$model.compile.log" | grep -v 'constant selects in always_\* processes' | sed -n 1,20p
    echo "xcheck: FAIL, Icarus reports unsupported constructs (run $model)"
    status=1
    continue
  fi

  # Simulate
  if ! timeout 600 vvp -n "$out_dir/$model.vvp" > "$out_dir/$model.log" 2>&1; then
    echo "xcheck: simulation stopped with an error (run $model)"
  fi
  grep -v '$finish called' "$out_dir/$model.log" || true
  seconds=$(( $(date +%s) - start ))
  if grep -qx 'XCHECK PASS' "$out_dir/$model.log" && ! grep -q '^ERROR' "$out_dir/$model.log"; then
    echo "xcheck: run $model passed in $seconds s"
  else
    echo "xcheck: run $model FAILED in $seconds s, log $out_dir/$model.log"
    status=1
  fi
done

if [ $status -eq 0 ]; then
  echo "xcheck: PASS"
else
  echo "xcheck: FAIL"
fi
exit $status
