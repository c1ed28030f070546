#!/usr/bin/env bash
# The reset check must fail when a control register of the pixel ingress loses its reset
set -u -o pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/xstate/bad
check=$root/tools/xstate.sh
bad_patch=$root/tests/xstate/bad_reset.patch
signal=pix_tready

fail() {
  echo "bad_reset: FAIL ($1)"
  exit 1
}

[ -x "$check" ] || fail "missing $check"
[ -f "$bad_patch" ] || fail "missing $bad_patch"
command -v patch > /dev/null || fail "patch not found"

# clean and broken copies
rm -rf "$work"
mkdir -p "$work/clean" "$work/broken" || fail "cannot make $work"
cp -r "$root/rtl" "$work/clean/rtl" || fail "cannot copy rtl"
cp -r "$root/rtl" "$work/broken/rtl" || fail "cannot copy rtl"
patch -p1 -d "$work/broken" < "$bad_patch" > "$work/patch.log" 2>&1 \
  || fail "patch does not apply, see $work/patch.log"

# The clean copy runs first, because a signal that is already unknown there proves nothing.
"$check" --rtl-dir "$work/clean/rtl" --build "$work/clean/run" > "$work/clean.txt"
clean_log=$work/clean/run/xstate.log
[ -f "$clean_log" ] || fail "no log from the clean copy, $(cat "$work/clean.txt")"
if grep -q "^XSTATE FAIL: $signal at .* (value" "$clean_log"; then
  fail "$signal is already unknown without the patch, see $clean_log"
fi

# broken copy
"$check" --rtl-dir "$work/broken/rtl" --build "$work/broken/run" > "$work/broken.txt"
status=$?
broken_log=$work/broken/run/xstate.log
[ $status -ne 0 ] || fail "the check passed on the broken copy"
[ -f "$broken_log" ] || fail "no log from the broken copy, $(cat "$work/broken.txt")"
grep -q "^XSTATE FAIL: $signal at .* (value [xz]" "$broken_log" \
  || fail "the check failed, but not with $signal unknown: $(cat "$work/broken.txt")"

echo "bad_reset: PASS (the check failed with $signal unknown: $(grep -m1 "^XSTATE FAIL: $signal" "$broken_log"))"
