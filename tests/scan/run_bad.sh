#!/usr/bin/env bash
# The scan shift check must fail on the chain that a deliberate fault breaks
set -u -o pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
check=$root/tools/scan_shift.sh
maker=$root/tests/scan/make_bad_chain.py
netlist=$root/build/flow/results/final/kpd.v
kind=skip
chain=0

fail() {
  echo "scan_bad: FAIL ($1)"
  exit 1
}

# options
while [ $# -gt 0 ]; do
  case $1 in
    --netlist|--kind|--chain)
      [ $# -ge 2 ] || fail "option $1 needs a value"
      case $1 in
        --netlist) netlist=$2 ;;
        --kind) kind=$2 ;;
        --chain) chain=$2 ;;
      esac
      shift 2
      ;;
    *) fail "unknown option $1, expected --netlist FILE, --kind skip|tie or --chain N" ;;
  esac
done

case $kind in
  skip|tie) ;;
  *) fail "kind must be skip or tie, not '$kind'" ;;
esac
case $chain in
  ''|*[!0-9]*) fail "chain must be a number from 0 to 15, not '$chain'" ;;
esac
[ "$chain" -le 15 ] || fail "chain must be a number from 0 to 15, not '$chain'"
[ -x "$check" ] || fail "missing $check"
[ -f "$maker" ] || fail "missing $maker"
[ -f "$netlist" ] || fail "missing $netlist"
command -v python3 > /dev/null || fail "python3 not found"

# The clean netlist runs first, because a chain that fails there proves nothing.
work=$root/build/scan/bad/$kind
rm -rf "$work"
mkdir -p "$work" || fail "cannot make $work"
"$check" --netlist "$netlist" --build "$work/clean" > "$work/clean.txt" 2>&1 \
  || fail "the check fails on the clean netlist: $(tail -n 1 "$work/clean.txt")"

# broken copy
python3 "$maker" "$netlist" "$work/kpd.v" --chain "$chain" --kind "$kind" > "$work/fault.txt" 2>&1 \
  || fail "no broken copy: $(tail -n 1 "$work/fault.txt")"

# The check must fail on the broken chain alone.
"$check" --netlist "$work/kpd.v" --build "$work/broken" > "$work/check.txt" 2>&1
status=$?
verdict=$(tail -n 1 "$work/check.txt")
[ $status -ne 0 ] || fail "the check passed the broken copy: $verdict"
case $verdict in
  "scan: FAIL (chain $chain: "*) ;;
  *) fail "the check failed, but not on chain $chain alone: $verdict" ;;
esac

# The compiled models of the two copies are not needed again.
rm -rf "$work/clean/cache" "$work/broken/cache"

reason=${verdict#"scan: FAIL (chain $chain: "}
reason=${reason%, see *}
echo "scan_bad: PASS (the check failed on chain $chain with the $kind fault: $reason)"
