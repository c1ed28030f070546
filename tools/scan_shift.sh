#!/usr/bin/env bash
# Scan shift simulation of the kpd netlist in Poppy
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=$root/build/scan
netlist=$root/build/flow/results/final/kpd.v
time_limit=${SCAN_TIME_LIMIT:-600}
seed=1
threads=4

fail() {
  echo "scan: FAIL ($1)"
  exit 1
}

# options
while [ $# -gt 0 ]; do
  case $1 in
    --netlist|--build|--time-limit|--seed)
      [ $# -ge 2 ] || fail "option $1 needs a value"
      case $1 in
        --netlist) netlist=$2 ;;
        --build) build=$2 ;;
        --time-limit) time_limit=$2 ;;
        --seed) seed=$2 ;;
      esac
      shift 2
      ;;
    *) fail "unknown option $1, expected --netlist FILE, --build DIR, --time-limit SECONDS or --seed N" ;;
  esac
done

case $time_limit in
  ''|*[!0-9]*|0) fail "time limit must be a whole number of seconds above 0, not '$time_limit'" ;;
esac
case $seed in
  ''|*[!0-9]*) fail "seed must be a whole number, not '$seed'" ;;
esac

# tools and kit
for tool in poppy python3 timeout /usr/bin/time; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
sram_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cell_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
bench=$root/tests/scan/kpd_scan_tb.sv
counter=$root/scripts/scan_flops.py
design=$root/design.json
for file in "$design" "$bench" "$counter" "$netlist" "$cell_models/sg13g2_stdcell.v" "$cell_models/sg13g2_udp.v"; do
  [ -f "$file" ] || fail "missing $file"
done
netlist=$(realpath -s "$netlist")

macros=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["macros"]))' "$design") \
  || fail "cannot read macros from design.json"

build=$(realpath -ms "$build")
mkdir -p "$build" || fail "cannot make $build"
file_list=$build/files.f
log=$build/scan.log
counts=$build/flops.txt
usage=$build/usage.txt
rm -f "$file_list" "$log" "$counts" "$usage"

# scan flops by clock
python3 "$counter" "$netlist" > "$counts" 2>&1 || fail "cannot count scan flops: $(tail -n 1 "$counts")"
flops=$(sed -n 's/^flops \([0-9]*\)$/\1/p' "$counts")
core_flops=$(sed -n 's/^clock clk \([0-9]*\)$/\1/p' "$counts")
apb_flops=$(sed -n 's/^clock pclk \([0-9]*\)$/\1/p' "$counts")
unparsed=$(grep -vcE '^(flops|clock (clk|pclk)) [0-9]+$' "$counts")
[ "$unparsed" -eq 0 ] || fail "unexpected lines in $counts"
[ -n "$flops" ] && [ -n "$core_flops" ] && [ -n "$apb_flops" ] || fail "no flop count for each clock in $counts"
[ $(( core_flops + apb_flops )) -eq "$flops" ] \
  || fail "$core_flops clk and $apb_flops pclk flops do not add up to $flops"

# The stitching cuts the clk flops into 15 chains whose lengths differ by
# at most one, the longer ones first, and puts the pclk flops on chain 15.
expected=()
for chain in $(seq 0 14); do
  expected+=($(( core_flops / 15 + (chain < core_flops % 15) )))
done
expected+=("$apb_flops")
longest=$(printf '%s\n' "${expected[@]}" | sort -n | tail -n 1)
bound=$(( longest + longest / 8 ))
plusargs=("+scan_bound=$bound" "+scan_seed=$seed")
for chain in "${!expected[@]}"; do
  plusargs+=("+scan_length_$chain=${expected[$chain]}")
done

# file list, kit models in place
{
  echo "-D FUNCTIONAL"
  echo "-nospecify"
  echo "--timescale 1ns/1ps"
  echo "$bench"
  echo "$netlist"
} > "$file_list"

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
  /usr/bin/time -f '%M' -o "$usage" \
  poppy sim -f "$file_list" --top kpd_scan_tb --threads $threads --build-threads $threads --seed 1 \
  --cache "$build/cache" "${plusargs[@]}" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
memory=$(tail -n 1 "$usage" 2>/dev/null)
case $memory in
  ''|*[!0-9]*) memory=unknown ;;
  *) memory="$(( memory / 1024 )) MB" ;;
esac
echo "run time ${seconds} s, peak memory $memory, exit status $status" >> "$log"

# simulation verdict
failed=$(sed -n 's/^SCAN FAIL: chain \([0-9]*\) .*/\1/p' "$log" | sort -nu | paste -sd, -)
if [ $status -eq 124 ] || { [ $status -eq 137 ] && [ $seconds -ge "$time_limit" ]; }; then
  fail "time-out after $time_limit s, see $log"
elif [ -n "$failed" ]; then
  case $failed in
    *,*) fail "chains $failed, see $log" ;;
    *) fail "chain $failed: $(sed -n "s/^SCAN FAIL: chain $failed //p" "$log" | head -n 1), see $log" ;;
  esac
elif [ $status -gt 128 ]; then
  fail "simulator crashed with signal $(( status - 128 )), see $log"
elif [ $status -ne 0 ]; then
  fail "simulator exit status $status, see $log"
fi
unparsed=$(grep -nvE -m1 '^(note: |CHAIN [0-9]+ (clk|pclk) length [0-9]+$|SCAN PASS$|run time )' "$log")
if [ -n "$unparsed" ]; then
  fail "unparsed line $unparsed in $log"
elif ! grep -qx 'SCAN PASS' "$log"; then
  fail "no SCAN PASS line in $log"
fi

# chain lengths
lengths=()
while read -r chain clock length; do
  [ -z "${lengths[$chain]:-}" ] || fail "chain $chain reported twice in $log"
  if [ "$chain" -lt 15 ]; then want=clk; else want=pclk; fi
  [ "$clock" = "$want" ] || fail "chain $chain: on $clock, $want expected"
  lengths[$chain]=$length
done < <(sed -n 's/^CHAIN \([0-9]*\) \([a-z]*\) length \([0-9]*\)$/\1 \2 \3/p' "$log")
[ ${#lengths[@]} -eq 16 ] || fail "${#lengths[@]} chains in $log, 16 expected"

total=0
for chain in $(seq 0 15); do
  [ -n "${lengths[$chain]:-}" ] || fail "chain $chain missing from $log"
  total=$(( total + lengths[chain] ))
done
[ $total -eq "$flops" ] || fail "chains hold $total flops, the netlist has $flops scan flops"
shortest=$(printf '%s\n' "${lengths[@]:0:15}" | sort -n | head -n 1)
longest=$(printf '%s\n' "${lengths[@]:0:15}" | sort -n | tail -n 1)
[ $(( longest - shortest )) -le 1 ] || fail "clk chains range from $shortest to $longest flops"
for chain in $(seq 0 15); do
  [ "${lengths[$chain]}" -eq "${expected[$chain]}" ] \
    || fail "chain $chain: length ${lengths[$chain]}, ${expected[$chain]} expected"
done

echo "scan: PASS (16 chains, $flops flops)"
