#!/usr/bin/env bash
# Content hash of a stage's inputs: signature.sh OUT FILE... [-- SETTINGS]
# OUT is touched only when the hash changes, so make follows content, not dates.
# Files under the checkout are named relative to it, so that a checkout in
# another folder finds its stages up to date. The temporary file is the
# process's own, since makes that run side by side may hash the same stage.
set -euo pipefail
out="$1"
shift
files=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  files+=("$1")
  shift
done
[ $# -gt 0 ] && shift
mkdir -p "$(dirname "$out")"
{
  for file in "${files[@]}"; do
    if [ -e "$file" ]; then
      printf '%s  %s\n' "$(sha256sum < "$file" | cut -d' ' -f1)" "${file#"$PWD"/}"
    else
      printf 'missing  %s\n' "${file#"$PWD"/}"
    fi
  done
  printf 'settings  %s\n' "$*"
} > "$out.new.$$"
if cmp -s "$out.new.$$" "$out"; then
  rm "$out.new.$$"
else
  mv "$out.new.$$" "$out"
fi
