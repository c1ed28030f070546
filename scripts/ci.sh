#!/usr/bin/env bash
# Runs every CI check, logs each under build/ci/, and ends with 'N passed, N failed'.
#
# The checks run in six lanes side by side. Each lane runs its steps in
# order, and a step that reads another lane's results waits for that step
# (wait_for). A step whose input step failed is not run and counts as failed.
#
#   function  the testbench, coverage and mutants on the RTL (sign-off --only)
#   frozen    1.0 flow through routing and GDS; then the ECO and 1.1; their checks
#   checks    1.0's views and own checks, after 1.0's routing
#   layout    the sign-off's layout checks of the frozen block, after 1.0's GDS
#   gated     2.0 flow through routing and GDS, its checks, then its layout checks
#   irq_fix   2.1's metal-only stage on the 2.0 database, its checks, then its layout checks
#
# CI_CHECKS="a b c" runs only those steps, one after the other, in that order.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
rm -f build/ci/*.step

# Runs one step and writes its verdict to build/ci/NAME.step.
step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" >"build/ci/$name.log" 2>&1; then
    echo "PASS $name ($((SECONDS - start)) s)" > "build/ci/$name.step.part"
  else
    {
      echo "FAIL $name ($((SECONDS - start)) s), last lines of build/ci/$name.log:"
      tail -n 15 "build/ci/$name.log" | sed 's/^/    /'
    } > "build/ci/$name.step.part"
  fi
  mv "build/ci/$name.step.part" "build/ci/$name.step"
  cat "build/ci/$name.step"
}

# Waits until the named steps have ended; fails if one of them failed.
wait_for() {
  local name
  for name in "$@"; do
    while [ ! -f "build/ci/$name.step" ]; do sleep 5; done
    grep -q "^PASS $name " "build/ci/$name.step" || return 1
  done
}

# Runs a step once the named steps have passed; otherwise records it as failed.
after() {
  local needs=$1 name=$2
  shift 2
  if wait_for $needs; then
    step "$name" "$@"
  else
    echo "FAIL $name (0 s), not run: it needs $needs, which failed" > "build/ci/$name.step"
    cat "build/ci/$name.step"
  fi
}

# a sign-off run exits 0 on PASS, OPEN (every miss listed) and PARTIAL, 1 on FAIL, 2 on ERROR
signoff_step() {
  local out=$1
  shift
  signoff run signoff/kpd.toml --out "$out" "$@"
}

# The sign-off's layout checks. On the frozen block they include routing. On
# 2.0 its routing check rechecks six strips one after another, about 80
# minutes on this machine (runs/r15), so CI leaves it to make signoff and the
# whole run.
layout_checks=placement,macros,grid,routing,slack,sdc,constrained,exceptions,crossings,structure
gated_layout_checks=frozen,placement,macros,grid,slack,sdc,constrained,exceptions,crossings,structure

# Every step, in the order of a serial run
all_steps="disk disk_bad model cases platform function synth place route views views_bad route_trial route_trial_bad early
  floorplan floorplan_bad utilization utilization_bad hold_share hold_share_bad xstate xstate_bad directed
  test_directed scan scan_bad equiv layout eco eco_kit eco_kit_bad eco_cells eco_cells_bad eco_macros
  eco_macros_bad eco_hold_share eco_hold_share_bad eco_scan eco_scan_bad eco_views eco_views_bad eco_equiv
  release_1_0 release_1_0_bad spares spares_check spares_check_bad spares_views spares_views_bad spares_scan
  release_1_1 release_1_1_bad floorplan_picture floorplan_picture_bad gated gated_cells gated_hold_share
  gated_spares gated_spare_clocks gated_views gated_views_bad release_2_0 release_2_0_bad gated_route_trial gated_route_trial_bad
  gated_scan gated_gate_pins gated_equiv gated_equiv_bad gated_macros gated_macros_bad gated_spare_clocks_bad gated_layout
  directed_irq_fix test_directed_irq_fix irq_fix irq_fix_drivers_bad irq_fix_equiv irq_fix_equiv_bad irq_fix_scan
  irq_fix_views irq_fix_views_bad release_2_1 release_2_1_bad irq_fix_abstract irq_fix_abstract_bad irq_fix_masks irq_fix_masks_bad
  irq_fix_directed_netlist irq_fix_layout"

run_step() {
  case $1 in
    disk)            step disk make check_disk_space ;;
    disk_bad)        step disk_bad make test_check_disk_space ;;
    model)           step model python3 -m pytest -q model ;;
    cases)           step cases make check-cases ;;
    platform)        step platform make eco_platform ;;
    function)        step function signoff_step build/signoff/ci-function -j 4 --only lock,design,bench,coverage,mutants ;;
    synth)           step synth make synth ;;
    place)           step place make place ;;
    route)           step route make route gds ;;
    views)           step views make gds views check_views ;;
    views_bad)       step views_bad make test_check_views ;;
    route_trial)     step route_trial make route_trial ;;
    route_trial_bad) step route_trial_bad make test_route_trial ;;
    early)           step early signoff run signoff/kpd.toml --early build/flow/results/place/kpd.def --out build/signoff/ci-early ;;
    layout)          step layout signoff_step build/signoff/ci-layout -j 8 --only $layout_checks ;;
    floorplan)       step floorplan make check_floorplan ;;
    floorplan_bad)   step floorplan_bad make test_check_floorplan ;;
    utilization)     step utilization make check_utilization ;;
    utilization_bad) step utilization_bad make test_check_utilization ;;
    hold_share)      step hold_share make check_hold_share ;;
    hold_share_bad)  step hold_share_bad make test_check_hold_share ;;
    xstate)          step xstate make xstate ;;
    xstate_bad)      step xstate_bad make xstate-bad ;;
    directed)        step directed make directed ;;
    test_directed)   step test_directed make test_directed ;;
    scan)            step scan make scan ;;
    scan_bad)        step scan_bad make scan-bad ;;
    equiv)           step equiv make equiv ;;
    eco)             step eco make eco_platform eco eco_gds ;;
    eco_kit)         step eco_kit make check_eco_kit ;;
    eco_kit_bad)     step eco_kit_bad make test_check_eco_kit ;;
    eco_cells)       step eco_cells make check_eco_cells ;;
    eco_cells_bad)   step eco_cells_bad make test_check_eco_cells ;;
    eco_macros)      step eco_macros make check_eco_macros ;;
    eco_macros_bad)  step eco_macros_bad make test_check_eco_macros ;;
    eco_hold_share)  step eco_hold_share make check_eco_hold_share ;;
    eco_hold_share_bad) step eco_hold_share_bad make test_check_eco_hold_share ;;
    eco_scan)        step eco_scan make eco_scan ;;
    eco_scan_bad)    step eco_scan_bad make eco_scan_bad ;;
    eco_layout)      step eco_layout make eco_layout ECO_LAYOUT_OUT=build/signoff/ci-eco-layout ;;
    eco_equiv)       step eco_equiv make eco_equiv ;;
    eco_views)       step eco_views make views_eco check_views_eco ;;
    eco_views_bad)   step eco_views_bad make test_check_views_eco ;;
    release_1_0)     step release_1_0 make check_release_1_0 ;;
    release_1_0_bad) step release_1_0_bad make test_check_release_1_0 ;;
    spares)          step spares make spares spares_gds ;;
    spares_check)    step spares_check make check_spares ;;
    spares_check_bad) step spares_check_bad make test_check_spares ;;
    spares_views)    step spares_views make views_spares check_views_spares ;;
    spares_views_bad) step spares_views_bad make test_check_views_spares ;;
    spares_scan)     step spares_scan make spares_scan ;;
    floorplan_picture) step floorplan_picture make floorplan_picture ;;
    floorplan_picture_bad) step floorplan_picture_bad make floorplan_picture_bad ;;
    release_1_1)     step release_1_1 make check_release_1_1 ;;
    release_1_1_bad) step release_1_1_bad make test_check_release_1_1 ;;
    gated)           step gated make gated_route gated_gds ;;
    gated_macros)    step gated_macros make check_gated_macros ;;
    gated_macros_bad) step gated_macros_bad make test_check_gated_macros ;;
    gated_cells)     step gated_cells make check_gated_cells ;;
    gated_hold_share) step gated_hold_share make check_gated_hold_share ;;
    gated_spares)    step gated_spares make check_gated_spares ;;
    gated_spare_clocks) step gated_spare_clocks make check_gated_spare_clocks ;;
    gated_spare_clocks_bad) step gated_spare_clocks_bad make test_check_gated_spare_clocks ;;
    gated_views)     step gated_views make views_gated check_views_gated ;;
    gated_views_bad) step gated_views_bad make test_check_views_gated ;;
    release_2_0)     step release_2_0 make check_release_2_0 ;;
    release_2_0_bad) step release_2_0_bad make test_check_release_2_0 ;;
    gated_scan)      step gated_scan make gated_scan ;;
    gated_route_trial) step gated_route_trial make gated_route_trial ;;
    gated_route_trial_bad) step gated_route_trial_bad make test_gated_route_trial ;;
    gated_gate_pins) step gated_gate_pins make test_gated_gate_pins ;;
    gated_equiv)     step gated_equiv make gated_equiv ;;
    gated_equiv_bad) step gated_equiv_bad make test_gated_equiv ;;
    gated_layout)    step gated_layout make gated_layout GATED_LAYOUT_OUT=build/signoff/ci-gated-layout \
                       GATED_LAYOUT_CHECKS=$gated_layout_checks ;;
    directed_irq_fix) step directed_irq_fix make directed_irq_fix ;;
    test_directed_irq_fix) step test_directed_irq_fix make test_directed_irq_fix ;;
    irq_fix)         step irq_fix make irq_fix irq_fix_gds irq_fix_compare ;;
    irq_fix_drivers_bad) step irq_fix_drivers_bad make test_irq_fix_drivers ;;
    irq_fix_equiv)   step irq_fix_equiv make irq_fix_equiv ;;
    irq_fix_equiv_bad) step irq_fix_equiv_bad make test_irq_fix_equiv ;;
    irq_fix_scan)    step irq_fix_scan make irq_fix_scan ;;
    irq_fix_views)   step irq_fix_views make views_irq_fix check_views_irq_fix check_irq_fix_scan_order ;;
    irq_fix_views_bad) step irq_fix_views_bad make test_check_views_irq_fix test_check_irq_fix_scan_order ;;
    release_2_1)     step release_2_1 make check_release_2_1 ;;
    release_2_1_bad) step release_2_1_bad make test_check_release_2_1 ;;
    irq_fix_abstract) step irq_fix_abstract make check_irq_fix_abstract ;;
    irq_fix_abstract_bad) step irq_fix_abstract_bad make test_check_irq_fix_abstract ;;
    irq_fix_masks)   step irq_fix_masks make irq_fix_masks IRQ_FIX_THREADS=4 ;;
    irq_fix_masks_bad) step irq_fix_masks_bad make test_irq_fix_masks IRQ_FIX_THREADS=4 ;;
    irq_fix_directed_netlist) step irq_fix_directed_netlist make directed_irq_fix_netlist ;;
    irq_fix_layout)  step irq_fix_layout make irq_fix_layout IRQ_FIX_LAYOUT_OUT=build/signoff/ci-irq-fix-layout ;;
    *)               step "$1" false ;;
  esac
}

# Runs the named steps in order once the steps in $1 have passed.
lane() {
  local needs=$1 name
  shift
  for name in "$@"; do
    if [ -n "$needs" ] && ! wait_for $needs; then
      echo "FAIL $name (0 s), not run: it needs $needs, which failed" > "build/ci/$name.step"
      cat "build/ci/$name.step"
    else
      run_step "$name"
    fi
  done
}

if [ -n "${CI_CHECKS:-}" ]; then
  steps=$CI_CHECKS
  for name in $steps; do run_step "$name"; done
else
  steps=$all_steps
  # The free disk space comes first, then the ECO's platform, since both the ECO and 2.0 build on it.
  lane "" disk disk_bad model cases platform
  lane "" function &
  function_lane=$!
  (
    lane "" synth place route
    lane route eco
    lane eco spares
    lane "eco spares" eco_kit eco_kit_bad eco_cells eco_cells_bad eco_macros eco_macros_bad \
      eco_hold_share eco_hold_share_bad eco_scan eco_scan_bad eco_views eco_views_bad \
      spares_check spares_check_bad spares_views spares_views_bad spares_scan release_1_1 release_1_1_bad \
      floorplan_picture floorplan_picture_bad eco_equiv
    lane "views eco_views" release_1_0 release_1_0_bad
  ) &
  frozen_lane=$!
  (
    lane route views views_bad route_trial route_trial_bad early floorplan floorplan_bad utilization \
      utilization_bad hold_share hold_share_bad xstate xstate_bad directed test_directed directed_irq_fix \
      test_directed_irq_fix scan scan_bad equiv
  ) &
  checks_lane=$!
  lane route layout &
  layout_lane=$!
  (
    lane "" gated gated_cells gated_hold_share gated_spares gated_spare_clocks gated_views gated_views_bad \
      release_2_0 release_2_0_bad gated_route_trial gated_route_trial_bad gated_scan gated_gate_pins gated_equiv gated_equiv_bad
    lane "gated spares" gated_macros gated_macros_bad gated_spare_clocks_bad gated_layout
    # 2.1's layout checks read the synthesis netlist with the change, which
    # the equivalence step builds; waiting for it keeps two lanes from
    # building it at once.
    lane "gated irq_fix irq_fix_equiv" irq_fix_layout
  ) &
  gated_lane=$!
  (
    lane gated irq_fix
    lane irq_fix irq_fix_masks &
    lane irq_fix irq_fix_masks_bad &
    lane irq_fix irq_fix_drivers_bad irq_fix_equiv irq_fix_equiv_bad irq_fix_scan irq_fix_directed_netlist
    lane "irq_fix gated_views" irq_fix_views irq_fix_views_bad release_2_1 release_2_1_bad irq_fix_abstract irq_fix_abstract_bad
    wait
  ) &
  irq_fix_lane=$!
  wait $function_lane $frozen_lane $checks_lane $layout_lane $gated_lane $irq_fix_lane
fi

passed=0
failed=0
for name in $steps; do
  if [ -f "build/ci/$name.step" ] && grep -q "^PASS $name " "build/ci/$name.step"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    [ -f "build/ci/$name.step" ] || echo "FAIL $name (0 s), not run"
  fi
done
echo "CI took $SECONDS s"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
