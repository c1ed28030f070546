#!/usr/bin/env bash
# Runs the floorplan hook of release 2.0 on three small netlists: a gate whose
# test pin synthesis tied low must end on scan_en, and a gate whose test pin
# is tied high (FLW-915) or left open (FLW-914) must stop the hook.
# Usage: run.sh OUT_DIR HOOK TECH_LEF CELL_LEF OPENROAD
set -u
out=$1 hook=$2 tech=$3 cells=$4 openroad=$5
here=$(cd "$(dirname "$0")" && pwd)
mkdir -p "$out"
status=0

variant() {
  local name=$1 tie=$2 test=$3
  sed -e "s|@TIE@|$tie|" -e "s|@TEST@|$test|" "$here/gates.v.in" > "$out/$name.v"
  env NETLIST="$out/$name.v" HOOK="$hook" TECH_LEF="$tech" CELL_LEF="$cells" KPD_CLOCK_GATE=sg13g2_slgcp_1 \
    timeout 300 $openroad -no_init -no_splash -exit "$here/run.tcl" > "$out/$name.log" 2>&1
}

variant tied_low "sg13g2_tielo tie_0 (.L_LO(tie));" ".SCE(tie),"
code=$?
if [ $code -eq 0 ] && grep -q "FLW-0913.*Joined the test pins of 1 clock gates" "$out/tied_low.log" \
    && grep -q "gate_0 SCE on scan_en" "$out/tied_low.log"; then
  echo "PASS  tied low: the test pin joined scan_en"
else
  echo "FAIL  tied low: exit $code, see $out/tied_low.log"; status=1
fi

variant tied_high "sg13g2_tiehi tie_0 (.L_HI(tie));" ".SCE(tie),"
code=$?
if [ $code -ne 0 ] && grep -q "FLW-0915" "$out/tied_high.log"; then
  echo "PASS  tied high: the hook stopped with FLW-0915"
else
  echo "FAIL  tied high: exit $code, no FLW-0915 in $out/tied_high.log"; status=1
fi

variant open "" ""
code=$?
if [ $code -ne 0 ] && grep -q "FLW-0914" "$out/open.log"; then
  echo "PASS  open: the hook stopped with FLW-0914"
else
  echo "FAIL  open: exit $code, no FLW-0914 in $out/open.log"; status=1
fi
exit $status
