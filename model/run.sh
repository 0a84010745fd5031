#!/usr/bin/env bash
# Protocol model runs

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=${MODEL_BUILD:-$root/build/model}
limit=${MODEL_TIME_LIMIT:-300}
threads=2
failures=0

for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "model: $tool not found" >&2
    exit 1
  fi
done
mkdir -p "$work"

# Run one model variant: name, source, expected message or "pass", sed edits
check() {
  local name=$1 source=$2 expect=$3
  shift 3
  local model=$work/$name.m log=$work/$name.log status=0 verdict

  echo "model: $name"
  sed "$@" "$root/model/$source" > "$model"
  rumur --quiet --threads "$threads" --pack-state off --set-capacity 134217728 \
    --output "$work/$name.c" "$model"
  cc -std=c11 -O2 -mcx16 -pthread -o "$work/$name" "$work/$name.c"
  timeout "$limit" "$work/$name" > "$log" 2>&1 || status=$?

  # Classify the run from the verifier's summary
  if [ "$status" -eq 124 ]; then
    verdict="timed out after $limit s"
  elif grep -q "No error found" "$log"; then
    verdict=pass
  elif grep -q "error(s) found" "$log"; then
    verdict="fail: $(sed -n '/error trace for the error/{n;n;p;q}' "$log" | sed 's/^[[:space:]]*//')"
    grep -q "error trace" "$log" || verdict="fail: $(grep -m1 'not hit\|failed' "$log" | sed 's/^[[:space:]]*//')"
  else
    verdict="no verdict (exit $status)"
  fi
  echo "model: $name: $verdict"
  grep -m1 "states, .* rules fired" "$log" | sed 's/^[[:space:]]*/model: /' || true

  if [ "$expect" = pass ]; then
    if [ "$verdict" != pass ]; then
      echo "model: $name: UNEXPECTED, expected a pass" >&2
      failures=$((failures + 1))
    fi
  elif [[ "$verdict" != fail:* ]] || ! grep -qF "$expect" "$log"; then
    echo "model: $name: UNEXPECTED, expected a failure on \"$expect\"" >&2
    failures=$((failures + 1))
  else
    echo "model: $name: failed as expected"
  fi
}

# Check the slot protocol, then show that an armed bit one cycle early releases an owed slot
check mca_slots mca_slots.m pass -e ''
check mca_slots_y8 mca_slots.m "slot released while a slice holds a pending bit for it" \
  -e 's/^  ARM_DELAY : 9;/  ARM_DELAY : 8;/'

# Check the pick pipeline at six slots, and deadlock at four because rumur's
# liveness pass runs on one thread and would take longer than the safety run
check mca_pick mca_pick.m pass -e '/^liveness/,$d'
check mca_pick_4 mca_pick.m pass -e 's/^  SLOTS : 6;/  SLOTS : 4;/'

# Turn off each review fix and each margin in turn
check mca_pick_no_discard mca_pick.m "a held pick has its pending bit" \
  -e 's/^  DISCARD_HELD : true;/  DISCARD_HELD : false;/' -e '/^liveness/,$d'
check mca_pick_no_split mca_pick.m "grant passes an older slot of its class" \
  -e 's/^  SPLIT_OLDEST : true;/  SPLIT_OLDEST : false;/' \
  -e '/^invariant "a held pick lacks credit/,/;$/d' -e '/^liveness/,$d'
check mca_pick_no_drop mca_pick.m "a held pick lacks credit only just after a MAC reset" \
  -e 's/^  DROP_NO_CREDIT : true;/  DROP_NO_CREDIT : false;/' -e '/^liveness/,$d'
check mca_pick_window_0 mca_pick.m "grant passes an older slot of its class" \
  -e 's/^  RESET_WINDOW : 2;/  RESET_WINDOW : 0;/' \
  -e '/^invariant "a held pick lacks credit/,/;$/d' -e '/^liveness/,$d'

if [ "$failures" -ne 0 ]; then
  echo "model: $failures unexpected result(s)" >&2
  exit 1
fi
echo "model: all runs as expected"
