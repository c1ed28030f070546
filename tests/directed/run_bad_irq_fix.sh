#!/usr/bin/env bash
# The done-interrupt groups must fail on the frozen RTL in every group, and on each broken copy of
# the fix first in the group of its bug
set -u -o pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/directed/bad_irq_fix
check=$root/tools/directed.sh
groups=commit_ready,snapshot_ready,ready_resets
fixed_rtl=

fail() {
  echo "bad_directed_irq_fix: FAIL ($1)"
  exit 1
}

# options
while [ $# -gt 0 ]; do
  case $1 in
    --fixed-rtl)
      [ $# -ge 2 ] || fail "option $1 needs a value"
      fixed_rtl=$2
      shift 2
      ;;
    *) fail "unknown option $1, expected --fixed-rtl DIR" ;;
  esac
done

[ -n "$fixed_rtl" ] || fail "no --fixed-rtl DIR with the patched RTL"
[ -f "$fixed_rtl/kpd_apb_regs.sv" ] || fail "missing $fixed_rtl/kpd_apb_regs.sv"
[ -x "$check" ] || fail "missing $check"
command -v patch > /dev/null || fail "patch not found"

# group, and a check that must be among its failures on the frozen RTL
frozen_checks=(
  "commit_ready commit in the first setup cycle after irq accepted"
  "snapshot_ready snapshot request in the first setup cycle after irq accepted"
  "ready_resets CTRL in the first setup cycle after COMMIT_DONE"
)

# patch on the fixed copy, the group it must fail first, and the check that must be among the failures
bad_inputs=(
  "bad_irq_fix_late.patch commit_ready CTRL one edge before irq reads COMMIT_BUSY 1"
  "bad_irq_fix_snapshot_copy.patch snapshot_ready snapshot registers hold the new snapshot from SNAP_DONE on"
  "bad_irq_fix_wait_reset.patch ready_resets no done bit after presetn in the first cycle of the snapshot wait"
  "bad_sync_reset.patch ready_resets first CTRL read after presetn in the first cycle of the snapshot wait"
)

rm -rf "$work"
mkdir -p "$work/fixed" || fail "cannot make $work"
cp -r "$fixed_rtl" "$work/fixed/rtl" || fail "cannot copy $fixed_rtl"

# The fixed copy runs first, because a check that already fails there proves nothing.
"$check" --rtl-dir "$work/fixed/rtl" --build "$work/fixed/run" --groups "$groups" > "$work/fixed.txt"
status=$?
[ $status -eq 0 ] || fail "the fixed copy does not pass: $(tail -n 1 "$work/fixed.txt")"

results=()

# frozen RTL
"$check" --build "$work/frozen/run" --groups "$groups" > "$work/frozen.txt"
status=$?
log=$work/frozen/run/directed.log
[ $status -ne 0 ] || fail "the check passed on the frozen RTL"
[ -f "$log" ] || fail "no log on the frozen RTL, $(cat "$work/frozen.txt")"
for entry in "${frozen_checks[@]}"; do
  read -r group expected_check <<< "$entry"
  grep -qF "DIRECTED FAIL: $group: $expected_check:" "$log" \
    || fail "on the frozen RTL $group did not fail at '$expected_check': $(cat "$work/frozen.txt")"
  results+=("frozen RTL: $(grep -c "DIRECTED FAIL: $group: " "$log") failed in $group")
done

# broken copies of the fix
for entry in "${bad_inputs[@]}"; do
  read -r patch_name group expected_check <<< "$entry"
  name=${patch_name%.patch}
  bad_patch=$root/tests/directed/$patch_name
  [ -f "$bad_patch" ] || fail "missing $bad_patch"
  mkdir -p "$work/$name" || fail "cannot make $work/$name"
  cp -r "$fixed_rtl" "$work/$name/rtl" || fail "cannot copy $fixed_rtl"
  patch -p1 -d "$work/$name" < "$bad_patch" > "$work/$name/patch.log" 2>&1 \
    || fail "$patch_name does not apply, see $work/$name/patch.log"

  "$check" --rtl-dir "$work/$name/rtl" --build "$work/$name/run" --groups "$groups" > "$work/$name.txt"
  status=$?
  log=$work/$name/run/directed.log
  [ $status -ne 0 ] || fail "the check passed with $patch_name"
  [ -f "$log" ] || fail "no log with $patch_name, $(cat "$work/$name.txt")"
  grep -qF "DIRECTED FAIL: $group: $expected_check:" "$log" \
    || fail "with $patch_name the check failed, but not at '$group: $expected_check': $(cat "$work/$name.txt")"
  first=$(grep -m1 -o 'DIRECTED FAIL: [a-z_]*' "$log")
  [ "$first" = "DIRECTED FAIL: $group" ] || fail "with $patch_name the first failure is not in $group: $first"
  results+=("$name: $(grep -c "DIRECTED FAIL: $group: " "$log") failed in $group")
done

printf '%s\n' "${results[@]}"
echo "bad_directed_irq_fix: PASS (the frozen RTL failed in every group, each deliberate bug in its own group first)"
