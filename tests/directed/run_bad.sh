#!/usr/bin/env bash
# The directed simulation must fail, first in the group of each deliberate bug
set -u -o pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/directed/bad
check=$root/tools/directed.sh

fail() {
  echo "bad_directed: FAIL ($1)"
  exit 1
}

[ -x "$check" ] || fail "missing $check"
command -v patch > /dev/null || fail "patch not found"

# patch, the group it must fail, and the check that must be among the failures
bad_inputs=(
  "bad_sync_reset.patch presetn_window power-up: first CTRL read, set up during presetn"
  "bad_done_busy.patch done_window shadow write at once: first transfer at edge 1"
  "bad_frame_check.patch frame_err SNAP_FLAGS after the frame without pix_tuser"
)

rm -rf "$work"
mkdir -p "$work/clean" || fail "cannot make $work"
cp -r "$root/rtl" "$work/clean/rtl" || fail "cannot copy rtl"

# The clean copy runs first, because a check that already fails there proves nothing.
"$check" --rtl-dir "$work/clean/rtl" --build "$work/clean/run" > "$work/clean.txt"
status=$?
[ $status -eq 0 ] || fail "the clean copy does not pass: $(tail -n 1 "$work/clean.txt")"

results=()
for entry in "${bad_inputs[@]}"; do
  read -r patch_name group expected_check <<< "$entry"
  name=${patch_name%.patch}
  bad_patch=$root/tests/directed/$patch_name
  [ -f "$bad_patch" ] || fail "missing $bad_patch"
  mkdir -p "$work/$name" || fail "cannot make $work/$name"
  cp -r "$root/rtl" "$work/$name/rtl" || fail "cannot copy rtl"
  patch -p1 -d "$work/$name" < "$bad_patch" > "$work/$name/patch.log" 2>&1 \
    || fail "$patch_name does not apply, see $work/$name/patch.log"

  "$check" --rtl-dir "$work/$name/rtl" --build "$work/$name/run" > "$work/$name.txt"
  status=$?
  log=$work/$name/run/directed.log
  [ $status -ne 0 ] || fail "the check passed with $patch_name"
  [ -f "$log" ] || fail "no log with $patch_name, $(cat "$work/$name.txt")"
  grep -qF "DIRECTED FAIL: $group: $expected_check:" "$log" \
    || fail "with $patch_name the check failed, but not at '$group: $expected_check': $(cat "$work/$name.txt")"
  # later groups can fail as a consequence, but the first failure must be in the bug's own group
  first=$(grep -m1 -o 'DIRECTED FAIL: [a-z_]*' "$log")
  [ "$first" = "DIRECTED FAIL: $group" ] || fail "with $patch_name the first failure is not in $group: $first"
  results+=("$name: $(grep -c "DIRECTED FAIL: $group: " "$log") failed in $group")
done

printf '%s\n' "${results[@]}"
echo "bad_directed: PASS (every deliberate bug failed in its own group first)"
