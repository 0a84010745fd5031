#!/usr/bin/env bash
# Move every late output delay of a standalone SDC by 1 ps

set -euo pipefail
in=$1
out=$2

# A resolved delay that misses its reference arrival by 1 ps must show in the slack
awk '
  /^set_output_delay / && / -max / { $2 = sprintf("%.4f", $2 + 1.0); moved++ }
  { print }
  END { if (!moved) exit 1 }
' "$in" > "$out"
echo "shifted_output_delay: $(grep -c '^set_output_delay .* -max ' "$out") late output delays moved by 1 ps in $out"
