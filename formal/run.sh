#!/usr/bin/env bash
# Formal checks of the slice

set -euo pipefail

# Report a setup error as an error, never as a counterexample
trap 'echo "formal: ERROR while setting up the run"; exit 2' ERR
if [ $# -ne 4 ] || [ -z "$4" ]; then
  echo "formal: usage: formal/run.sh CHECK RUN_FOLDER RTL_FOLDER PORT"
  exit 2
fi
check=$1
run_dir=$2
copy_rtl=$3
port=$4

# Copy the RTL under check, and for a comparison also the design, with the
# cell and SRAM models
rm -rf "$run_dir"
case $check in
  credit_fifo) sides="design copy"; wrapper=credit_fifo_miter ;;
  pick_pending) sides="design"; wrapper=pick_pending_check ;;
  *) echo "formal: unknown check $check"; exit 2 ;;
esac
for side in $sides; do
  mkdir -p "$run_dir/$side/models"
  cp tb/models/fakeram_256x64.sv tb/models/ICGx1_ASAP7_75t_R.sv "$run_dir/$side/models/"
done
if [ "$check" = credit_fifo ]; then
  cp -r rtl "$run_dir/design/rtl"
  cp -r "$copy_rtl" "$run_dir/copy/rtl"
else
  cp -r "$copy_rtl" "$run_dir/design/rtl"
fi
cp "formal/$check.sby" "formal/$wrapper.sv" "$run_dir/"

# Read each side as one flat module with the compared wires as ports. The
# pick check cuts the credit counters loose, so that any credit at any cycle
# is covered and mac_clk drops out.
read_side() {
  local side=$1 module=$2 wires=$3
  echo "read_slang $(flow/common/rtl_files.sh mca_slice "$run_dir/$side/rtl" | sed "s:^$run_dir/::" | tr '\n' ' ')" \
    "$side/models/fakeram_256x64.sv $side/models/ICGx1_ASAP7_75t_R.sv --top mca_slice"
  echo "hierarchy -top mca_slice"
  echo "proc"
  if [ "$check" = pick_pending ]; then
    echo "cutpoint mca_slice/w:*.u_credit.credit_count mca_slice/w:*.u_credit.return_owed"
  fi
  echo "flatten"
  echo "chformal -remove"

  # Drive the FIFO restores of the comparison from the wrapper, the same on
  # both sides. Left to the read path, they would bring the whole slice and
  # its store into the cone of the compared FIFO outputs.
  if [ "$check" = credit_fifo ]; then
    echo "expose -input mca_slice/restore mca_slice/restore_class"
  fi
  echo "expose $(for wire in $wires; do printf 'mca_slice/%s ' "$wire"; done)"
  echo "rename mca_slice $module"
  echo "design -stash $module"
}

{
  if [ "$check" = credit_fifo ]; then
    read_side design credit_design "credit_reset return_valid return_class return_count"
    read_side copy credit_copy "credit_reset return_valid return_class return_count"
    echo "design -copy-from credit_design -as credit_design credit_design"
    echo "design -copy-from credit_copy -as credit_copy credit_copy"
  else
    read_side design pick_design "pick_valid pick_slot pending split_group split_upper order_after order_group u_slot_array.oldest_after u_slot_array.oldest_group"
    echo "design -copy-from pick_design -as pick_design pick_design"
  fi
  echo "read_verilog -formal -sv $wrapper.sv"
  echo "chparam -set PORT $port $wrapper"
} > "$run_dir/read.ys"

# Prove or refute, and keep the engine's verdict line
echo "formal: $check on port $port of $copy_rtl"
status=0
(cd "$run_dir" && sby -f "$check.sby" > sby.log 2>&1) || status=$?
grep -E "summary: (engine|Elapsed clock)|Property proved|Assert failed|DONE" "$run_dir/sby.log" || true
case $status in
  0) echo "formal: $check PASS (proved for every depth)" ;;
  2) echo "formal: $check FAIL (counterexample in $run_dir/$check/engine_0)"; exit 1 ;;
  *) echo "formal: $check ERROR (status $status, see $run_dir/sby.log)"; exit 2 ;;
esac
