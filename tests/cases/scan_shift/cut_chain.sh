#!/usr/bin/env bash
# Tie one scan input of a netlist copy low

set -euo pipefail
in=$1
out=$2

# Cut the chain at the 500th scan flop
awk '
  /^ *SDFH/ { flops++; target = flops == 500 }
  target && sub(/\.SI\([^)]*\)/, ".SI(1'"'"'b0)") { target = 0; done = 1 }
  { print }
  END { if (!done) exit 1 }
' "$in" > "$out"
echo "cut_chain: SI of scan flop 500 tied low in $out"
