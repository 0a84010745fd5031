#!/usr/bin/env bash
# ASAP7 run-time kit without the withdrawn SRAM shape

set -euo pipefail

source_dir=${1:-${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7}
target_dir=${2:-build/kit/asap7}
shape=${WITHDRAWN_SHAPE:-fakeram_256x128}

fail() {
  echo "kit: FAIL: $*" >&2
  exit 1
}

# Print the files under a folder whose name or content names the shape
naming_files() {
  local root=$1
  find "$root" -type f -name "*${shape}*" -printf '%P\n'
  find "$root" -type f ! -name "*${shape}*" ! -name '*.gz' -print0 |
    xargs -0 grep -lw --binary-files=text -e "$shape" |
    sed "s|^$root/||" || true
  find "$root" -type f -name '*.gz' ! -name "*${shape}*" -print0 |
    while IFS= read -r -d '' file; do
      if gzip -dc "$file" | grep -qw -e "$shape"; then
        echo "${file#"$root"/}"
      fi
    done
}

[ -d "$source_dir" ] || fail "no platform at $source_dir"
echo "kit: platform $source_dir"
echo "kit: withdrawn shape $shape"

# Copy the installed platform
staging="${target_dir}.staging"
rm -rf "$staging"
trap 'rm -rf "$staging"' EXIT
mkdir -p "$(dirname "$target_dir")"
cp -a "$source_dir" "$staging"

# Remove every view that names the shape
mapfile -t withdrawn < <(naming_files "$staging" | sort -u)
[ "${#withdrawn[@]}" -gt 0 ] || fail "no view of $shape found in $source_dir"
for file in "${withdrawn[@]}"; do
  echo "kit: remove $file"
  rm -f "$staging/$file"
done

# Require the LEF, Liberty and Verilog views among them
for kind in lef lib v; do
  printf '%s\n' "${withdrawn[@]}" | grep -q "\.${kind}\(\.gz\)\?$" ||
    fail "no .$kind view of $shape was removed"
done

# Compare the copy with the installed platform
expected=$(for file in "${withdrawn[@]}"; do
  echo "Only in $source_dir/$(dirname "$file" | sed 's|^\.$||'): $(basename "$file")"
done | sed 's|/: |: |' | sort)
actual=$(diff -rq --no-dereference "$source_dir" "$staging" | sort || true)
if [ "$expected" != "$actual" ]; then
  echo "kit: expected differences:" >&2
  echo "$expected" >&2
  echo "kit: actual differences:" >&2
  echo "$actual" >&2
  fail "the copy differs from the installed platform by more than the withdrawn views"
fi
echo "kit: the copy differs from the installed platform by exactly ${#withdrawn[@]} files"

# Confirm that nothing in the copy still names the shape
left=$(naming_files "$staging")
[ -z "$left" ] || fail "still naming $shape: $left"

# Publish the copy
rm -rf "$target_dir"
mv "$staging" "$target_dir"
printf '%s\n' "${withdrawn[@]}" > "${target_dir}.removed"
echo "kit: PASS $target_dir"
