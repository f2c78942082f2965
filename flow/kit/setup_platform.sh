#!/usr/bin/env bash
# ==============================================================================
# setup_platform.sh
# Run-time ASAP7 platform without the withdrawn macro
# ==============================================================================

set -euo pipefail

source_dir=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7
target_dir=${1:-build/kit/asap7}
withdrawn=fakeram_256x64

if [ ! -d "$source_dir" ]; then
  echo "setup_platform: no platform at $source_dir" >&2
  exit 1
fi

# ------------------------------------------------------------------------------
# Fresh copy
# ------------------------------------------------------------------------------

rm -rf "$target_dir"
mkdir -p "$(dirname "$target_dir")"
cp -R "$source_dir" "$target_dir"
chmod -R u+w "$target_dir"

# ------------------------------------------------------------------------------
# Withdrawn shape
# ------------------------------------------------------------------------------

find "$target_dir" -name "${withdrawn}.*" -print -delete

# Drop every line that names the shape from the lists that remain.
for listed in $(grep -rlF "$withdrawn" "$target_dir" || true); do
  echo "removing $withdrawn from $listed"
  grep -vF "$withdrawn" "$listed" >"$listed.tmp" || true
  mv "$listed.tmp" "$listed"
done

# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------

# Compressed Liberty is read too, since grep alone skips it.
left=$(grep -rlF "$withdrawn" "$target_dir" || true)
for archive in $(find "$target_dir" -name '*.gz'); do
  if zcat "$archive" | grep -qF "$withdrawn"; then
    left="$left $archive"
  fi
done
if [ -n "$(find "$target_dir" -name "*${withdrawn}*")" ] || [ -n "${left// /}" ]; then
  echo "setup_platform: $withdrawn is still in $target_dir:$left" >&2
  exit 1
fi

# ------------------------------------------------------------------------------
# Stamp
# ------------------------------------------------------------------------------

{
  echo "source   $source_dir"
  echo "removed  $withdrawn"
  echo "contents $(cd "$target_dir" && find . -type f | LC_ALL=C sort | xargs sha256sum | sha256sum | cut -d' ' -f1)"
} >"$target_dir.stamp"
echo "setup_platform: $target_dir is ready"
