#!/usr/bin/env bash
# Directed simulation of kpd in Poppy, on the RTL or on one netlist
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=$root/build/directed/run
rtl_dir=${DIRECTED_RTL_DIR:-}
netlist=
time_limit=${DIRECTED_TIME_LIMIT:-300}
groups="presetn_window done_window frame_err"
group_list=

fail() {
  echo "directed: FAIL ($1)"
  exit 1
}

# options
while [ $# -gt 0 ]; do
  case $1 in
    --rtl-dir|--netlist|--build|--time-limit|--groups)
      [ $# -ge 2 ] || fail "option $1 needs a value"
      case $1 in
        --rtl-dir) rtl_dir=$2 ;;
        --netlist) netlist=$2 ;;
        --build) build=$2 ;;
        --time-limit) time_limit=$2 ;;
        --groups) group_list=$2 ;;
      esac
      shift 2
      ;;
    *) fail "unknown option $1, expected --rtl-dir DIR, --netlist FILE, --build DIR, --time-limit SECONDS or --groups LIST" ;;
  esac
done

case $time_limit in
  ''|*[!0-9]*|0) fail "time limit must be a whole number of seconds above 0, not '$time_limit'" ;;
esac
[ -z "$rtl_dir" ] || [ -z "$netlist" ] || fail "--rtl-dir and --netlist exclude each other"

# groups, named as in the bench and parted by commas; each must report checks
plusargs=()
if [ -n "$group_list" ]; then
  echo "$group_list" | grep -qxE '[a-z_]+(,[a-z_]+)*' \
    || fail "groups must be names parted by commas, not '$group_list'"
  groups=${group_list//,/ }
  plusargs+=("+groups=$group_list")
fi

# tools and kit
for tool in poppy python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
sram_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cell_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
bench=$root/tests/directed/kpd_directed_tb.sv
cases=$root/tests/cases
design=$root/design.json
for file in "$design" "$bench" "$cases/dark.stim.hex" "$cases/dark.expect.hex" \
            "$cell_models/sg13g2_stdcell.v" "$cell_models/sg13g2_udp.v"; do
  [ -f "$file" ] || fail "missing $file"
done

read_design() {
  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))[sys.argv[2]]))' "$design" "$1"
}
design_files=$(read_design files) || fail "cannot read files from design.json"
macros=$(read_design macros) || fail "cannot read macros from design.json"
[ -n "$design_files" ] || fail "design.json lists no files"

# file list
build=$(realpath -ms "$build")
case $build in
  "$root"/build/directed|"$root"/build/directed/*) ;;
  *) fail "build folder $build is not under $root/build/directed" ;;
esac
mkdir -p "$build" || fail "cannot make $build"
file_list=$build/files.f
log=$build/directed.log
rm -f "$file_list" "$log"

{
  echo "-D FUNCTIONAL"
  echo "-nospecify"
  echo "--timescale 1ns/1ps"
  echo "$bench"
} > "$file_list"

# the design: the RTL files, from rtl/ or a copy, or one netlist in their place
if [ -n "$netlist" ]; then
  [ -f "$netlist" ] || fail "missing netlist $netlist"
  realpath -s "$netlist" >> "$file_list"
else
  for file in $design_files; do
    if [ -n "$rtl_dir" ]; then
      source_file=$(realpath -ms "$rtl_dir")/$(basename "$file")
    else
      source_file=$root/$file
    fi
    [ -f "$source_file" ] || fail "missing $source_file"
    echo "$source_file" >> "$file_list"
  done
fi

# kit models, read in place
cores=()
for macro in $macros; do
  [ -f "$sram_models/$macro.v" ] || fail "missing model of $macro"
  echo "-v $sram_models/$macro.v" >> "$file_list"
  case $macro in
    RM_IHPSG13_1P_*) core=RM_IHPSG13_1P_core_behavioral_bm_bist.v ;;
    RM_IHPSG13_2P_*) core=RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v ;;
    *) fail "no core model known for $macro" ;;
  esac
  case " ${cores[*]} " in
    *" $core "*) ;;
    *) cores+=("$core") ;;
  esac
done
for core in "${cores[@]}"; do
  [ -f "$sram_models/$core" ] || fail "missing $sram_models/$core"
  echo "-v $sram_models/$core" >> "$file_list"
done
echo "-v $cell_models/sg13g2_udp.v" >> "$file_list"
echo "-v $cell_models/sg13g2_stdcell.v" >> "$file_list"

# build and run
cd "$build" || fail "cannot enter $build"
start=$(date +%s)
timeout --kill-after=10 "$time_limit" \
  poppy sim -f "$file_list" --top kpd_directed_tb --threads 2 --build-threads 2 --seed 1 \
  --cache "$build/cache" "+cases=$cases" "${plusargs[@]}" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
echo "run time ${seconds} s, exit status $status" >> "$log"

# verdict
failed=$(grep -c 'DIRECTED FAIL: ' "$log")
if [ $status -eq 124 ] || [ $status -eq 137 ]; then
  fail "time-out after $time_limit s, see $log"
elif [ "$failed" -gt 0 ]; then
  fail "$failed checks failed, first: $(grep -m1 -o 'DIRECTED FAIL: .*' "$log"), see $log"
elif [ $status -gt 128 ]; then
  fail "simulator crashed with signal $(( status - 128 )), see $log"
elif [ $status -ne 0 ]; then
  fail "simulator exit status $status, see $log"
fi
for name in $groups; do
  grep -qE "^directed: $name [1-9][0-9]* checks$" "$log" || fail "no checks of $name in $log"
done
passed=$(grep -xE 'directed: [0-9]+ checks passed' "$log") || fail "no pass line in $log"
echo "$passed, ${seconds} s"
echo "directed: PASS"
