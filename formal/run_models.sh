#!/usr/bin/env bash
set -u -o pipefail

usage() {
  echo "usage: $0 [--broken] BUILD_DIR" >&2
  exit 2
}

broken=0
if [ "${1-}" = "--broken" ]; then
  broken=1
  shift
fi
[ $# -eq 1 ] || usage

root=$(cd "$(dirname "$0")/.." && pwd)
out=$1
threads=4
limit=${MODEL_LIMIT:-300}

for tool in rumur cc patch timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "model: $tool not found (apt-get install -y rumur gcc patch)" >&2
    exit 2
  fi
done
mkdir -p "$out" || exit 2

# patch will not write through the build link
out=$(cd "$out" && pwd -P)

# first complaint in a checker log
first_error() {
  awk '/error trace for the error/ { grab = 1; next }
       grab && NF { sub(/^[ \t]+/, ""); sub(/^Assertion failed: [^ ]*: /, ""); print; exit }
       /cover .* not hit/ { sub(/^[ \t]+/, ""); print; exit }' "$1"
}

# build and run one model
check() {
  local name=$1 source=$2 log=$out/$1.log
  states=0
  seconds=0
  if ! rumur --threads $threads --output "$out/$name.c" "$source" > "$out/$name.rumur.log" 2>&1; then
    status=3
    cat "$out/$name.rumur.log" > "$log"
    return
  fi
  if ! cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread > "$out/$name.cc.log" 2>&1; then
    status=3
    cat "$out/$name.cc.log" > "$log"
    return
  fi

  local start=$EPOCHREALTIME
  timeout $limit "$out/$name" > "$log" 2>&1
  status=$?
  seconds=$(awk -v a="$start" -v b="$EPOCHREALTIME" 'BEGIN { printf "%.1f", b - a }')
  states=$(sed -n 's/^[ \t]*\([0-9][0-9]*\) states, .*/\1/p' "$log" | tail -n 1)
  states=${states:-0}
  if [ $status -eq 0 ] && ! grep -q "No error found" "$log"; then
    status=4
  fi
}

passed=0
failed=0

if [ $broken -eq 0 ]; then
  for name in walker link status; do
    check "$name" "$root/formal/$name.m"
    case $status in
      0)   echo "$name: no error, $states states, $seconds s"
           passed=$((passed + 1)) ;;
      3)   echo "$name: could not be built, see $out/$name.log"
           failed=$((failed + 1)) ;;
      124) echo "$name: stopped after $limit s with $states states"
           failed=$((failed + 1)) ;;
      *)   echo "$name: $(first_error "$out/$name.log"), $states states, $seconds s, see $out/$name.log"
           failed=$((failed + 1)) ;;
    esac
  done
else
  shopt -s nullglob
  cases=("$root"/tests/cases/model_*.patch)
  if [ ${#cases[@]} -eq 0 ]; then
    echo "model: no broken copies in tests/cases" >&2
    exit 2
  fi
  for case in "${cases[@]}"; do
    name=$(basename "$case" .patch)
    model=$(sed -n 's|^--- a/formal/\(.*\)\.m.*|\1|p' "$case" | head -n 1)
    expect=$(sed -n 's/^expect: //p' "$case" | head -n 1)
    if [ -z "$model" ] || [ -z "$expect" ]; then
      echo "$name: patch names no model or no expected error"
      failed=$((failed + 1))
      continue
    fi
    if ! patch -s -o "$out/$name.m" "$root/formal/$model.m" < "$case" > "$out/$name.patch.log" 2>&1; then
      echo "$name: patch does not apply to formal/$model.m"
      failed=$((failed + 1))
      continue
    fi

    check "$name" "$out/$name.m"
    found=$(first_error "$out/$name.log")
    if [ $status -eq 1 ] && [[ $found == *"$expect"* ]]; then
      echo "$name: fails as expected ($found), $states states, $seconds s"
      passed=$((passed + 1))
    else
      echo "$name: expected \"$expect\", got status $status (${found:-no error}), see $out/$name.log"
      failed=$((failed + 1))
    fi
  done
fi

echo "model: $passed passed, $failed failed"
[ $failed -eq 0 ]
