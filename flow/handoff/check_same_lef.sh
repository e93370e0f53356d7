#!/bin/sh
# The shipped top's abstract against the released top's: an ECO that keeps
# the outline, pins, pin order and power layers leaves it unchanged.
# Usage: check_same_lef.sh SHIPPED.lef RELEASED.lef
set -u

fail() {
  echo "LEF_UNCHANGED FAIL: $*"
  exit 1
}

[ $# -eq 2 ] || fail "usage: $0 SHIPPED.lef RELEASED.lef"
for lef in "$1" "$2"; do
  [ -s "$lef" ] || fail "no $lef, or empty"
  grep -q '^MACRO ' "$lef" || fail "no MACRO in $lef"
done
if ! cmp -s "$1" "$2"; then
  diff "$1" "$2" | head -20
  fail "$1 differs from $2 in $(diff "$1" "$2" | grep -c '^[<>]') lines"
fi
pins=$(grep -c '^ *PIN ' "$1")
echo "LEF_UNCHANGED PASS: $1 equals $2 byte for byte ($(wc -c <"$1") bytes, $pins pins)"
