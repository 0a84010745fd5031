#!/usr/bin/env bash
# Tie one scan enable of a netlist copy low

set -euo pipefail
in=$1
out=$2

# Hold the 500th scan flop in capture, which the chain trace does not see
awk '
  /^ *SDFH/ { flops++; target = flops == 500 }
  target && sub(/\.SE\([^)]*\)/, ".SE(1'"'"'b0)") { target = 0; done = 1 }
  { print }
  END { if (!done) exit 1 }
' "$in" > "$out"
echo "enable_low: SE of scan flop 500 tied low in $out"
