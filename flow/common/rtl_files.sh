#!/usr/bin/env bash
# RTL file list of one level

set -euo pipefail

# Print the package first, then the file of the top module and of every module
# below it. Each module lives in rtl/<module>.sv, so the tree is found by
# looking for the names of the other files in each file's text.
top=$1
rtl_dir=${2:-rtl}
[ -f "$rtl_dir/$top.sv" ] || { echo "rtl_files: no $rtl_dir/$top.sv" >&2; exit 1; }

mapfile -t modules < <(ls "$rtl_dir"/*.sv | xargs -n1 basename | sed 's/\.sv$//' | grep -v '_pkg$')
declare -A seen=([$top]=1)
queue=("$top")
while [ "${#queue[@]}" -gt 0 ]; do
  current=${queue[0]}
  queue=("${queue[@]:1}")
  text=$(sed -e 's://.*$::' "$rtl_dir/$current.sv")
  for module in "${modules[@]}"; do
    if [ -z "${seen[$module]:-}" ] && grep -qw -e "$module" <<< "$text"; then
      seen[$module]=1
      queue+=("$module")
    fi
  done
done

ls "$rtl_dir"/*_pkg.sv
for module in $(printf '%s\n' "${!seen[@]}" | sort); do
  echo "$rtl_dir/$module.sv"
done
