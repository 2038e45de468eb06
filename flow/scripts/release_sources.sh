#!/usr/bin/env bash
# Sources of a release: rtl/ and tb/ of the checkout with the release's
# patches applied in order, in a folder of their own.
#   release_sources.sh OUT PATCH...
# A file in OUT is replaced only when its content changes, so that the stages
# that read it follow content, not dates.
set -euo pipefail
out="$1"
shift
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
cp -r rtl tb "$work"/
for patch in "$@"; do
  patch -d "$work" -p1 --quiet --no-backup-if-mismatch < "$patch"
done
mkdir -p "$out"
for folder in rtl tb; do
  mkdir -p "$out/$folder"
  for file in "$work/$folder"/*; do
    target="$out/$folder/$(basename "$file")"
    if ! cmp -s "$file" "$target"; then
      cp "$file" "$target"
    fi
  done
  for target in "$out/$folder"/*; do
    [ -e "$work/$folder/$(basename "$target")" ] || rm -f "$target"
  done
done
