#!/usr/bin/env bash
# Add a load on a port that the design lacks to a standalone SDC

set -euo pipefail
in=$1
out=$2

cp "$in" "$out"
echo 'set_load -pin_load 10.0000 [get_ports {no_such_port}]' >> "$out"
echo "unknown_port: load on no_such_port added to $out"
