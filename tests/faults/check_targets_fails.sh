#!/bin/bash
# The target checks must fail on a lane database with known faults, on missing
# final files, on clock figures off the common insertion and on IR drops that
# add up to more than the rail's share.
set -u
odb=${1:-build/ulrx_lane/5_1_grt.odb}
work=build/faults/targets
bad=$work/targets_bad.odb
run="openroad -no_init -no_splash -exit"
rm -rf $work
mkdir -p $work
[[ -f $odb ]] || { echo "missing $odb"; exit 1; }
ODB=$odb BAD_ODB=$bad $run tests/faults/targets_bad.tcl > $work/bad.log 2>&1 || { echo "could not write $bad"; exit 1; }

expect() {
  local log=$1 status=$2 wanted=$3
  shift 3
  for expected in "$@"; do
    grep -q "^FAIL.*$expected" $log || { echo "check missed: $expected ($log)"; exit 1; }
  done
  [[ $status -eq $wanted ]] || { echo "check exited $status, not $wanted ($log)"; exit 1; }
}

# DATABASE
DESIGN=ulrx_lane CORNER=SS ODB=$bad SPEF=estimate BUILD_ROOT=$work $run scripts/check_targets.tcl > $work/check.log 2>&1
expect $work/check.log $? 1 \
  "ulrx_lane: utilization 4[0-9]\.[0-9]%, target 54%" \
  "ulrx_lane: SLVT 3[0-9]\.[0-9]% of"

# MISSING FILES
DESIGN=ulrx_lane CORNER=SS ODB=$bad SPEF=$work/none.spef BUILD_ROOT=$work $run scripts/check_targets.tcl > $work/spef.log 2>&1
expect $work/spef.log $? 1 "no $work/none.spef"
DESIGN=ulrx_merge CORNER=FF ODB=$work/none.odb BUILD_ROOT=$work $run scripts/check_targets.tcl > $work/odb.log 2>&1
expect $work/odb.log $? 1 "no $work/none.odb"

# COMMON INSERTION
figures() {
  mkdir -p $1/$2/reports
  printf 'parasitics %s\nclk SS 250.0 %s 320.0 70.0 250.0 %s 310.0 5000\n' $3 $4 $4 > $1/$2/reports/targets_ss.rpt
}
# The figures follow the common target of the partitions' setup.
target=$(sed -n 's/^set clock_insertion \([0-9.]*\).*/\1/p' flow/ulrx_lane/setup.tcl)
[[ -n $target ]] || { echo "no clock_insertion in flow/ulrx_lane/setup.tcl"; exit 1; }
near() {
  awk -v target=$target -v offset=$1 'BEGIN { printf "%.1f", target + offset }'
}
figures $work/good ulrx_lane spef $(near 3.0)
figures $work/good ulrx_merge spef $(near -3.5)
MODE=compare BUILD_ROOT=$work/good $run scripts/check_targets.tcl > $work/good.log 2>&1
status=$?
[[ $status -eq 0 ]] && grep -q "check_targets insertion: pass" $work/good.log || { echo "compare failed good figures"; exit 1; }
figures $work/off ulrx_lane spef $(near 3.0)
figures $work/off ulrx_merge spef $(near 25.0)
MODE=compare BUILD_ROOT=$work/off $run scripts/check_targets.tcl > $work/off.log 2>&1
expect $work/off.log $? 1 "ulrx_merge: mean insertion $(near 25.0) ps at SS, common target $target"
MODE=compare BUILD_ROOT=$work/none $run scripts/check_targets.tcl > $work/none.log 2>&1
expect $work/none.log $? 1 "ulrx_lane: no clock report"

# IR SHARE
# Each level's folder is written as the sign-off tool leaves it: a report with
# the ir check, and for each net its voltages and its IR report.
drops() {
  mkdir -p $1/$2/ir
  echo '{"not_run": [], "checks": {"ir": {"status": "pass", "items": []}}}' > $1/$2/report.json
  for rail in VDD VSS; do
    echo "Instance,Terminal,Layer,X location,Y location,Voltage" > $1/$2/ir/$rail.voltage.csv
    [[ $rail == VDD ]] && drop=$3 supply=7.00e-01 || drop=$4 supply=0.00e+00
    printf 'Net              : %s\nSupply voltage   : %s V\nWorstcase IR drop: %s V\n' $rail $supply $drop > $1/$2/ir/$rail.log
  done
}
drops $work/ir_good ulrx_lane 6.0e-03 5.0e-03
drops $work/ir_good ulrx_merge 6.2e-03 5.5e-03
drops $work/ir_good ulrx_top 1.35e-02 1.2e-02
python3 scripts/check_ir_share.py --root $work/ir_good > $work/ir_good.log 2>&1 || { echo "IR share failed good figures"; exit 1; }
drops $work/ir_over ulrx_lane 6.0e-03 5.0e-03
drops $work/ir_over ulrx_merge 7.5e-03 5.5e-03
drops $work/ir_over ulrx_top 1.4e-02 1.2e-02
python3 scripts/check_ir_share.py --root $work/ir_over > $work/ir_over.log 2>&1
expect $work/ir_over.log $? 1 "VDD: top 14.00 mV + ulrx_merge 7.50 mV = 21.50 mV, 3.07% of 0.70 V"
grep -q "^PASS VSS" $work/ir_over.log || { echo "IR share failed VSS"; exit 1; }
rm $work/ir_over/ulrx_top/ir/VSS.log
python3 scripts/check_ir_share.py --root $work/ir_over > $work/ir_log.log 2>&1
expect $work/ir_log.log $? 1 "ulrx_top: no IR report: .*VSS.log is missing"
python3 scripts/check_ir_share.py --root $work/none > $work/ir_none.log 2>&1
expect $work/ir_none.log $? 1 "ulrx_top: no IR report"

echo "target checks fail on the faulty inputs, as they must"
