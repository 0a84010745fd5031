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

# Check the pick pipeline at six slots with every copy correctable, and the
# drop, the restore, returns of count 0 and deadlock at four. Uncorrectable
# copies take the six-slot run past the time limit, and rumur's liveness pass
# runs on one thread. A return of count 0 leads to the same state as no return,
# so it only adds rule firings there.
check mca_pick mca_pick.m pass -e 's/^  UNCORRECTABLE : true;/  UNCORRECTABLE : false;/' \
  -e 's/^  ZERO_COUNT : true;/  ZERO_COUNT : false;/' \
  -e '/cover "\(copy\|restore\|return of count 0\)/d' -e '/^liveness/,$d'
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

# Turn off each part of the drop and restore in turn
check mca_pick_send_uncorrectable mca_pick.m "uncorrectable copy reaches the output queue" \
  -e 's/^  DROP_UNCORRECTABLE : true;/  DROP_UNCORRECTABLE : false;/' -e '/^liveness/,$d'
check mca_pick_no_release mca_pick.m "output queue reservation matches its copies" \
  -e 's/^  RELEASE_ON_DROP : true;/  RELEASE_ON_DROP : false;/' -e '/^liveness/,$d'
check mca_pick_no_cancel mca_pick.m "credit conservation" \
  -e 's/^  CANCEL_RESTORE : true;/  CANCEL_RESTORE : false;/' -e '/^liveness/,$d'

# Without the restore a dropped copy's credit comes back only at a MAC reset,
# so that run has no MAC reset and none of the covers that need one
check mca_pick_no_restore mca_pick.m "deadlock" \
  -e 's/^  SLOTS : 6;/  SLOTS : 4;/' -e 's/^  RESTORE : true;/  RESTORE : false;/' \
  -e 's/credit_return : 0..MAC_RESET;/credit_return : 0..NO_RETURN;/' \
  -e '/^invariant "credit conservation"/,/;$/d' -e '/^ *cover "[^;]*$/,/;$/d' -e '/^ *cover "/d'
check mca_pick_no_block mca_pick.m "bypass passes an older slot of its class" \
  -e 's/^  RESTORE_BLOCKS_BYPASS : true;/  RESTORE_BLOCKS_BYPASS : false;/' \
  -e '/"bypass taken by a port that is not idle"/d' -e '/^liveness/,$d'

if [ "$failures" -ne 0 ]; then
  echo "model: $failures unexpected result(s)" >&2
  exit 1
fi
echo "model: all runs as expected"
