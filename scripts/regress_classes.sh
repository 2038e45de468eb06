#!/usr/bin/env bash
# Seed regression of release 1.1's bench with the fault classes of release 1.2's bench fix applied alone and together
#   regress_classes.sh [--check-only] [--drop CLASS]
set -euo pipefail
cd "$(dirname "$0")/.."

check_only=0
drop=""
while [ $# -gt 0 ]; do
  case "$1" in
    --check-only) check_only=1 ;;
    --drop) drop="$2"; shift ;;
    *) echo "regress_classes: unknown argument $1" >&2; exit 2 ;;
  esac
  shift
done

out=build/classes
base=build/1.1
release=build/1.2
jobs=4
tests=expiry:400,axi:400,random:200
classes=(scanner_load write_history log_read table_codes release_bound)
letters=(A B C D E)
commit=$(git rev-parse --short HEAD)
mkdir -p "$out"

for dir in "$base/tb" "$base/rtl" "$release/tb"; do
  if [ ! -d "$dir" ]; then
    echo "regress_classes: $dir is missing (make release-1.1-sources release-1.2-sources)" >&2
    exit 1
  fi
done

# Sources of a variant: release 1.1 with the named class patches in class order
make_tree() {
  local target="$1" letter index
  shift
  rm -rf "$target"
  mkdir -p "$target"
  cp -r "$base/rtl" "$base/tb" "$target"/
  for letter in "$@"; do
    for index in "${!letters[@]}"; do
      [ "${letters[$index]}" = "$letter" ] || continue
      if ! patch -d "$target" -p1 --fuzz=0 --quiet --no-backup-if-mismatch \
          < "tests/regress/classes/${classes[$index]}.patch"; then
        echo "regress_classes: ${classes[$index]}.patch does not apply after ${*}" >&2
        exit 1
      fi
    done
  done
}

# All five together must give release 1.2's bench
check_letters=""
for index in "${!classes[@]}"; do
  [ "${classes[$index]}" = "$drop" ] && continue
  check_letters="$check_letters ${letters[$index]}"
done
check_tree=$(mktemp -d)
trap 'rm -rf "$check_tree"' EXIT
make_tree "$check_tree/tree" $check_letters
if ! diff -r "$check_tree/tree/tb" "$release/tb" > "$check_tree/diff"; then
  head -20 "$check_tree/diff" >&2
  echo "CLASSES FAIL: release 1.1 with the class patches${drop:+ but $drop} is not $release/tb" >&2
  exit 1
fi
echo "release 1.1 with the class patches${drop:+ but $drop} gives $release/tb"
[ "$check_only" = 1 ] && exit 0

# Variants: release 1.1, cumulative, and every fix but one (all but E is ABCD)
variants=(none A AB ABC ABCD ABCDE BCDE ACDE ABDE ABCE)
for variant in "${variants[@]}"; do
  tree="$out/$variant"
  if [ "$variant" = none ]; then
    make_tree "$tree"
  else
    make_tree "$tree" $(echo "$variant" | fold -w1)
  fi

  python3 - "$tree" <<'EOF'
import json, sys
tree = sys.argv[1]
def move(item):
    if isinstance(item, str):
        return item.replace("build/1.2/", tree + "/")
    if isinstance(item, list):
        return [move(x) for x in item]
    if isinstance(item, dict):
        return {k: move(v) for k, v in item.items()}
    return item
design = move(json.load(open("designs/ctt_top_1_2.json")))
json.dump(design, open(tree + "/design.json", "w"), indent=2)
EOF

  # A run counts only if every seed left a row, since regress.py also exits 1 when the bench does not build
  rm -f "$tree/regress/runs.csv"
  python3 scripts/regress.py --design "$tree/design.json" --out "$tree/regress" --jobs "$jobs" \
    --tests "$tests" --label "classes $variant, commit $commit" > "$tree/regress.log" 2>&1 || true
  rows=$(($(wc -l < "$tree/regress/runs.csv" 2>/dev/null || echo 1) - 1))
  if [ "$rows" -ne 1000 ]; then
    tail -5 "$tree/regress.log" >&2
    echo "CLASSES FAIL: variant $variant left $rows of 1000 runs" >&2
    exit 1
  fi
  grep "^REGRESS" "$tree/regress.log" | sed "s/^/$variant: /"
done

# Table of the variants and of each class
python3 - "$out" "$commit" "${variants[@]}" <<'EOF'
import csv, sys
out, commit, variants = sys.argv[1], sys.argv[2], sys.argv[3:]
tests = ["expiry", "axi", "random"]
names = dict(zip("ABCDE", ["scanner_load", "write_history", "log_read", "table_codes", "release_bound"]))
failed = {}
for v in variants:
    rows = csv.DictReader(open(f"{out}/{v}/regress/runs.csv"))
    failed[v] = {(r["test"], int(r["seed"])) for r in rows if r["passed"] != "True"}

def seeds(items):
    if not items:
        return "none"
    parts = []
    for t in tests:
        s = sorted(seed for test, seed in items if test == t)
        if s:
            parts.append(f"{t} ({len(s)}): " + " ".join(map(str, s)))
    return "; ".join(parts)

def fixes(v):
    return "none (release 1.1)" if v == "none" else "+".join(v)

lines = ["Fault classes of release 1.2's bench fix", "=" * 40, "",
         f"Written by scripts/regress_classes.sh (make regress-classes) at commit {commit}. "
         "Each variant is release 1.1's bench with the named class patches of "
         "tests/regress/classes applied, run by scripts/regress.py over expiry 1 to 400, "
         "axi 1 to 400 and random 1 to 200. ABCDE is release 1.2's bench.", "",
         ".. list-table:: Failed runs", "   :header-rows: 1", "",
         "   * - variant", "     - expiry", "     - axi", "     - random", "     - all"]
for v in variants:
    counts = [sum(1 for test, _ in failed[v] if test == t) for t in tests]
    lines += [f"   * - {fixes(v)}"] + [f"     - {c}" for c in counts] + [f"     - {sum(counts)}"]

# first fix: failed on 1.1 and at every earlier cumulative step, passes at this one
cumulative = ["none", "A", "AB", "ABC", "ABCD", "ABCDE"]
lines += ["", ".. list-table:: Seeds by class", "   :header-rows: 1", "",
          "   * - class", "     - release 1.1's failures that the cumulative step first fixes",
          "     - failures with only this fix left out"]
for step, letter in enumerate("ABCDE", 1):
    still = set(failed["none"])
    for v in cumulative[1:step]:
        still &= failed[v]
    first = still - failed[cumulative[step]]
    left_out = "ABCDE".replace(letter, "")
    lines += [f"   * - {letter} ({names[letter]})", f"     - {seeds(first)}",
              f"     - {seeds(failed[left_out])}"]

new = {v: failed[v] - failed["none"] for v in variants if failed[v] - failed["none"]}
if new:
    lines += ["", "Failures of a variant on seeds that pass on release 1.1:", ""]
    for v, items in new.items():
        lines.append(f"- {fixes(v)}: {seeds(items)}")
open(f"{out}/classes.rst", "w").write("\n".join(lines) + "\n")
print("\n".join(lines))
EOF
