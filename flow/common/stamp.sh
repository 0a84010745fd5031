#!/usr/bin/env bash
# Content stamp for make

set -euo pipefail

# Rewrite the stamp only when the hash of the inputs changes, so that make
# redoes a step on a change of content and never on a change of date alone.
# STAMP_TEXT adds settings that live on a command line rather than in a file.
stamp=$1
shift

for input in "$@"; do
  [ -e "$input" ] || { echo "stamp: missing input $input" >&2; exit 1; }
done

# Hash the settings, then each file or folder in turn
hash_inputs() {
  printf '%s\n' "${STAMP_TEXT:-}"
  for input in "$@"; do
    if [ -d "$input" ]; then
      (cd "$input" && find . -type f -print0 | sort -z | xargs -0 sha256sum)
    else
      printf '%s  %s\n' "$(sha256sum < "$input" | cut -d' ' -f1)" "$input"
    fi
  done
}
hash=$(hash_inputs "$@" | sha256sum | cut -d' ' -f1)

# Touch the stamp only on a change
mkdir -p "$(dirname "$stamp")"
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$hash" ]; then
  echo "$hash" > "$stamp"
  echo "stamp: $(basename "$stamp") changed"
fi
