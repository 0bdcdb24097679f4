#!/bin/bash
# The blockack run must fail on an engine whose fetch does not take the commit values.
set -u
build=${BUILD:-build}/faults
threads=${THREADS:-3}
mkdir -p $build/rtl
sed 's/^  assign forward = (state == WRITE) & last & (session == lookup_session);$/  assign forward = 1'"'"'b0;/' rtl/merge/merge_blockack.sv > $build/rtl/merge_blockack.sv
grep -qx "  assign forward = 1'b0;" $build/rtl/merge_blockack.sv || { echo "forwarding line not found in rtl/merge/merge_blockack.sv"; exit 1; }
files=$(python3 -c "import json; print(' '.join('$build/rtl/merge_blockack.sv' if f == 'rtl/merge/merge_blockack.sv' else f for f in json.load(open('design.json'))['files']))")
verilator --binary --timing -j $threads --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module ulrx_tb -Itb --Mdir $build/bench_obj -o ulrx_tb \
  rtl/models/*.sv tb/models/ICGx1_ASAP7_75t_L.sv $files tb/ulrx_tb_pkg.sv tb/ulrx_tb.sv > $build/bench_build.log 2>&1 || { echo "could not build the bench on the faulty engine"; exit 1; }
timeout 120 $build/bench_obj/ulrx_tb +test=blockack +period_ns=1.0 > $build/no_forward_blockack.log 2>&1
[[ $? -ne 124 ]] || { echo "blockack run on the faulty engine timed out"; exit 1; }
grep -q "BENCH FAIL" $build/no_forward_blockack.log || { echo "blockack run passed an engine without forwarding"; exit 1; }
grep -q "ERROR.*block-ack session" $build/no_forward_blockack.log || { echo "blockack run failed, but not on a block-ack check"; exit 1; }
echo "blockack run fails without forwarding, as it must"
