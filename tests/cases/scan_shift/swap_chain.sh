#!/usr/bin/env bash
# Swap the scan inputs of two flops in a netlist copy

set -euo pipefail
in=$1
out=$2

# Read the SI nets of the 500th and 2500th scan flops on the first pass and
# exchange them on the second
awk '
  /^ *SDFH/ { flops++; target = flops == 500 ? 1 : flops == 2500 ? 2 : 0 }
  NR == FNR && target && match($0, /\.SI\([^)]*\)/) { net[target] = substr($0, RSTART, RLENGTH); target = 0 }
  NR == FNR { next }
  FNR == 1 { flops = 0; target = 0 }
  target && sub(/\.SI\([^)]*\)/, net[3 - target]) { target = 0; swapped++ }
  { print }
  END { if (swapped != 2 || net[1] == net[2]) exit 1 }
' "$in" "$in" > "$out"
echo "swap_chain: SI of scan flops 500 and 2500 exchanged in $out"
