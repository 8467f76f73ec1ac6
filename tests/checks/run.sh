#!/bin/bash
set -uo pipefail
flow=${1:-build/flow}
tests=${2:-build/checks-tests}
mkdir -p "$tests/logs"
export openroad="openroad -threads 2 -no_init -no_splash -exit"
export tests
failed=0

# expect NAME RESULT PATTERN: the check missed, and its verdict names the bad input's figure
expect() {
  local name=$1 result=$2 pattern=$3 status=$4
  local last
  last=$(tail -n 1 "$result" 2>/dev/null)
  if [ "$status" -eq 0 ]; then
    echo "$name: passed a bad input"
    failed=$((failed + 1))
  elif [[ ! $last =~ ^$name:\ miss\ .*$pattern ]]; then
    echo "$name: failed for another reason: $last"
    failed=$((failed + 1))
  else
    echo "$name: missed as expected: $last"
  fi
}

# pick the database that the check reads by default
final=$flow/6_1_final.odb
routed=$([ -f "$final" ] && echo "$final" || echo "$flow/5_1_groute.odb")
placed=$([ -f "$final" ] && echo "$final" || echo "$flow/3_2_detail.odb")

# xprop: the reset of the output valid register removed
rm -rf "$tests/rtl"
cp -r rtl "$tests/rtl"
sed -i "/out_valid <= '0;/d" "$tests/rtl/slc_fir.sv"
if [ "$(diff rtl/slc_fir.sv "$tests/rtl/slc_fir.sv" | grep -c '^<')" -ne 1 ]; then
  echo "xprop: the reset of out_valid was not found exactly once"
  failed=$((failed + 1))
else
  checks/verdict.sh xprop "$tests/xprop.txt" checks/xprop.sh "$tests/rtl" "$tests/xprop.txt" "$tests/xprop" > /dev/null
  expect xprop "$tests/xprop.txt" "control outputs unknown" $?
  grep -q "^out0_tvalid *[1-9]" "$tests/xprop.txt" || { echo "xprop: out0_tvalid not reported unknown"; failed=$((failed + 1)); }
fi

# gating: the clock gates of the RLS engine bypassed
FLOW_INPUT=$flow/3_2_detail.odb FLOW_OUTPUT=$tests/bypassed_gates.odb \
  $openroad -log "$tests/logs/bypass_gates.log" tests/checks/bypass_gates.tcl > /dev/null
checks/verdict.sh gating "$tests/gating.txt" checks/gating.sh "$tests/gating.txt" "$tests/bypassed_gates.odb" > /dev/null
expect gating "$tests/gating.txt" "on bypassed_gates.odb" $?

# clocktree: limits just above the measured tree pass it, and a lengthened leaf misses them
# both runs take placement parasitics, because the edited copy has no global route
clocktree() {
  env CLOCKTREE_ODB="$1" CLOCKTREE_PARASITICS=placement CLOCKTREE_LIMITS="$2" CLOCKTREE_OUTPUT="$3" \
    $openroad -log "$tests/logs/$(basename "$3" .txt).log" checks/clocktree.tcl
}
export -f clocktree
printf 'insertion_delay_ns 100\nskew_ns 100\n' > "$tests/loose_limits.txt"
checks/verdict.sh clocktree "$tests/clocktree_measured.txt" \
  clocktree "$routed" "$tests/loose_limits.txt" "$tests/clocktree_measured.txt" > /dev/null
insertion=$(sed -n 's/^core_clk insertion delay \([0-9.]*\) ns.*/\1/p' "$tests/clocktree_measured.txt")
skew=$(sed -n 's/^core_clk skew \([0-9.]*\) ns.*/\1/p' "$tests/clocktree_measured.txt")
if [ -z "$insertion" ] || [ -z "$skew" ]; then
  echo "clocktree: no figures on $routed"
  failed=$((failed + 1))
else
  awk -v i="$insertion" -v s="$skew" 'BEGIN { printf "insertion_delay_ns %.3f\nskew_ns %.3f\n", i + 0.1, s + 0.1 }' \
    > "$tests/tight_limits.txt"
  checks/verdict.sh clocktree "$tests/clocktree_good.txt" \
    clocktree "$routed" "$tests/tight_limits.txt" "$tests/clocktree_good.txt" > /dev/null \
    || { echo "clocktree: missed on $routed within its own limits"; failed=$((failed + 1)); }
  FLOW_INPUT=$routed FLOW_OUTPUT=$tests/lengthened_tree.odb \
    $openroad -log "$tests/logs/lengthen_tree.log" tests/checks/lengthen_tree.tcl > /dev/null
  checks/verdict.sh clocktree "$tests/clocktree.txt" \
    clocktree "$tests/lengthened_tree.odb" "$tests/tight_limits.txt" "$tests/clocktree.txt" > /dev/null
  expect clocktree "$tests/clocktree.txt" "insertion delay .*skew" $?
fi

# utilization: the die drawn 5% wide, and fill that must not count
FLOW_INPUT=$placed FLOW_OUTPUT=$tests/stretched_die.odb \
  $openroad -log "$tests/logs/stretch_die.log" tests/checks/stretch_die.tcl > /dev/null
utilization() {
  env UTILIZATION_ODB="$1" UTILIZATION_OUTPUT="$2" \
    $openroad -log "$tests/logs/$(basename "$2" .txt).log" checks/utilization.tcl
}
export -f utilization
checks/verdict.sh utilization "$tests/utilization.txt" utilization "$tests/stretched_die.odb" "$tests/utilization.txt" > /dev/null
expect utilization "$tests/utilization.txt" "die ratio 1.5750" $?
FLOW_INPUT=$placed FLOW_OUTPUT=$tests/filled.odb \
  $openroad -log "$tests/logs/add_fill.log" tests/checks/add_fill.tcl > /dev/null
checks/verdict.sh utilization "$tests/utilization_placed.txt" utilization "$placed" "$tests/utilization_placed.txt" > /dev/null
checks/verdict.sh utilization "$tests/utilization_filled.txt" utilization "$tests/filled.odb" "$tests/utilization_filled.txt" > /dev/null
placed_figure=$(grep '^utilization [0-9]' "$tests/utilization_placed.txt")
filled_figure=$(grep '^utilization [0-9]' "$tests/utilization_filled.txt")
if [ -z "$placed_figure" ] || [ "$placed_figure" != "$filled_figure" ]; then
  echo "utilization: fill changed the figure ($placed_figure, $filled_figure)"
  failed=$((failed + 1))
elif ! grep -q "^fill and decap, not counted *[1-9]" "$tests/utilization_filled.txt"; then
  echo "utilization: no fill seen in the filled copy"
  failed=$((failed + 1))
else
  echo "utilization: fill left out as expected: $filled_figure"
fi

# macro_pins: the synthesized netlist passes, and misses once the tap port's write strobe takes the core reset
macro_pins() {
  env MACRO_PINS_INPUT="$1" MACRO_PINS_OUTPUT="$2" \
    $openroad -log "$tests/logs/$(basename "$2" .txt).log" checks/macro_pins.tcl
}
export -f macro_pins
checks/verdict.sh macro_pins "$tests/macro_pins_synth.txt" macro_pins "$flow/1_synth.v" "$tests/macro_pins_synth.txt" > /dev/null \
  || { echo "macro_pins: missed on $flow/1_synth.v"; failed=$((failed + 1)); }
FLOW_INPUT=$flow/1_synth.v FLOW_OUTPUT=$tests/reset_pin_register.odb \
  $openroad -log "$tests/logs/reset_pin_register.log" tests/checks/reset_pin_register.tcl > /dev/null
checks/verdict.sh macro_pins "$tests/macro_pins.txt" macro_pins "$tests/reset_pin_register.odb" "$tests/macro_pins.txt" > /dev/null
expect macro_pins "$tests/macro_pins.txt" "1 asynchronous" $?
grep -q '^register u_rls/tap_write' "$tests/macro_pins.txt" || { echo "macro_pins: u_rls/tap_write not reported"; failed=$((failed + 1)); }

# reset_release: hresetn bound by a path delay with no hold check, as a synchronized reset would be
release_root=$tests/release_root
rm -rf "$release_root"
mkdir -p "$release_root/constraints"
ln -s "$PWD/flow" "$release_root/flow"
ln -s "$PWD/checks" "$release_root/checks"
cp constraints/slc_shift.sdc "$release_root/constraints/"
sed -e '/^set_input_delay .* \[get_ports hresetn\]$/d' \
  -e '$a set_max_delay 7.52 -ignore_clock_latency -from [get_ports hresetn]' \
  -e '$a set_false_path -hold -from [get_ports hresetn]' \
  constraints/slc_func.sdc > "$release_root/constraints/slc_func.sdc"
if [ "$(diff constraints/slc_func.sdc "$release_root/constraints/slc_func.sdc" | grep -c '^[<>]')" -ne 4 ]; then
  echo "reset_release: the input delays of hresetn were not found twice"
  failed=$((failed + 1))
else
  netlist=$(realpath "$flow/1_synth.v")
  log=$(realpath "$tests/logs")/reset_release.log
  (cd "$release_root" && env RELEASE_INPUT="$netlist" RELEASE_OUTPUT=reset_release.txt \
    checks/verdict.sh reset_release reset_release.txt $openroad -log "$log" checks/reset_release.tcl > /dev/null)
  expect reset_release "$release_root/reset_release.txt" "untimed or late" $?
fi

[ $failed -eq 0 ]
