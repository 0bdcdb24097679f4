#!/bin/bash
# The scan shift simulation must fail on a lane with one flop dropped from a
# chain and one flop that does not shift, each on its own chain.
set -u
odb=${1:-build/ulrx_lane/4_cts.odb}
report=${2:-build/ulrx_lane/reports/scan_chains.rpt}
bad=build/faults/scan_shift_bad.odb
netlist=build/faults/scan_shift_bad.v
mkdir -p build/faults
[[ -f $odb ]] || { echo "missing $odb"; exit 1; }
[[ -f $report ]] || { echo "missing $report"; exit 1; }
ODB=$odb BAD_ODB=$bad openroad -no_init -no_splash -exit tests/faults/scan_shift_bad.tcl > build/faults/scan_shift_bad.log 2>&1 || { echo "could not write $bad"; exit 1; }
ODB=$bad NETLIST=$netlist openroad -no_init -no_splash -exit tb/scan/netlist.tcl > build/faults/scan_shift_netlist.log 2>&1 || { echo "could not write $netlist"; exit 1; }
BUILD_DIR=build/faults/scan_shift REPORTS="ulrx_lane=$report" THREADS=${THREADS:-3} tb/scan/run.sh ulrx_lane $netlist > build/faults/scan_shift.log 2>&1
status=$?

# The dropped flop shows in the trace and in simulation, the held flop only in simulation.
grep -q "^FAIL chain 0: .*flops traced, .* in the report.*[1-9][0-9]* wrong" build/faults/scan_shift.log || { echo "check missed: dropped flop on chain 0"; exit 1; }
grep -q "^chain 1: .*; traced$" build/faults/scan_shift.log || { echo "chain 1 fails in the trace too; the database and report do not match"; exit 1; }
grep -q "^FAIL chain 1: .* [1-9][0-9]* wrong" build/faults/scan_shift.log || { echo "check missed: flop out of shift on chain 1"; exit 1; }
grep -q "^SCAN SHIFT FAIL" build/faults/scan_shift.log || { echo "no SCAN SHIFT FAIL line"; exit 1; }
[[ $status -ne 0 ]] || { echo "scan shift passed a faulty netlist"; exit 1; }
echo "scan shift simulation fails on the faulty netlist, as it must"
