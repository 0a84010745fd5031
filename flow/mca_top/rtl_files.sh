#!/usr/bin/env bash
# RTL file list of the top without the hardened slice

set -euo pipefail

# The slice is read as a black box from its Liberty view, so none of its
# sources go to synthesis. Take the tree of every other module that the top
# instantiates.
rtl_dir=${1:-rtl}
common=$(dirname "$0")/../common
text=$(sed -e 's://.*$::' "$rtl_dir/mca_top.sv")
files=("$rtl_dir/mca_top.sv")
for path in "$rtl_dir"/*.sv; do
  module=$(basename "$path" .sv)
  case $module in
    mca_top | mca_slice | *_pkg) continue ;;
  esac
  if grep -qw -e "$module" <<< "$text"; then
    mapfile -t -O "${#files[@]}" files < <("$common/rtl_files.sh" "$module" "$rtl_dir" | grep -v '_pkg\.sv$')
  fi
done

ls "$rtl_dir"/*_pkg.sv
printf '%s\n' "${files[@]}" | sort -u
