#!/bin/bash
# The bus-plan check must fail on a top database with known faults, on the
# route guides of the real top, and on a top without wires.
set -u
odb=${1:-build/ulrx_top/5_1_grt.odb}
bad=build/faults/bus_plan_bad.odb
run="openroad -no_init -no_splash -exit"
mkdir -p build/faults
[[ -f $odb ]] || { echo "missing $odb"; exit 1; }
ODB=$odb BAD_ODB=$bad $run tests/faults/bus_plan_bad.tcl > build/faults/bus_plan_bad.log 2>&1 || { echo "could not write $bad"; exit 1; }

expect() {
  local log=$1 status=$2
  shift 2
  for expected in "$@"; do
    grep -q "^FAIL.*$expected" $log || { echo "check missed: $expected ($log)"; exit 1; }
  done
  [[ $status -eq 1 ]] || { echo "check exited $status on a faulty database ($log)"; exit 1; }
}

ODB=$bad $run scripts/check_bus_plan.tcl > build/faults/bus_plan_check.log 2>&1
expect build/faults/bus_plan_check.log $? \
  "txrd_in\[7\] on M6" \
  "txrd_out\[101\] at x .* is not east of bit 100" \
  "txrd bit 100 at x .* north and .* south" \
  "north station flop txrd_middle.*20.*_reg at (60.00, 150.00)" \
  "lane2_out: net .* also touches u_lane3/in_data\[0\]" \
  "lane3_in: u_lane3/in_data\[0\] reaches partition pin u_lane2/out_data\[3\]" \
  "txrd: 1 of [0-9]* held nets leave M7 away from their pins (routed wires), e.g. txrd_middle.*6.* on M5" \
  "lane0_out: no routed wires"

# The hand-drawn M7 wire must not be among the failures
grep "^FAIL" build/faults/bus_plan_check.log | grep -qF 'txrd_middle\[5\]' && { echo "check failed the M7 wire"; exit 1; }

ODB=$odb BUS_PLAN_GUIDES=1 $run scripts/check_bus_plan.tcl > build/faults/bus_plan_guides.log 2>&1
expect build/faults/bus_plan_guides.log $? \
  "txrd: .* held nets leave M7 away from their pins (route guides)"
grep -q "check_bus_plan: pass" build/faults/bus_plan_guides.log && { echo "a guide run passed"; exit 1; }

echo "bus-plan check fails on the faulty databases, as it must"
