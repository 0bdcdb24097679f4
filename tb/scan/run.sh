#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

fail() {
  echo "SCAN SHIFT FAIL $*"
  exit 1
}

[ $# -ge 2 ] || fail "usage: tb/scan/run.sh LEVEL NETLIST..."
level=$1
shift
netlists=()
for netlist in "$@"; do
  [ -f "$netlist" ] || fail "missing netlist $netlist"
  netlists+=("$(realpath "$netlist")")
done

build=${BUILD_DIR:-build/scan_shift/$level}
threads=${THREADS:-3}
simulator=${SIM:-verilator}
sdc=${SDC:-constraints/$level.shift.sdc}
design=designs/$level.json
[ "$level" = ulrx_top ] && design=design.json
models=${MODELS_DIR:-build/scan_shift/models}

for tool in yosys python3; do
  command -v $tool >/dev/null || fail "$tool not found"
done
for file in "$sdc" "$design" tb/scan/chains.py tb/scan/scan_shift_tb.sv tb/models/ICGx1_ASAP7_75t_L.sv; do
  [ -f "$file" ] || fail "missing $file"
done
mkdir -p "$build" "$models"
rm -rf "$build/obj" "$build"/*.log "$build"/*.json "$build/shift_setup.svh" "$build/scan_shift_tb.vvp"

# KIT LIBERTY
# TT views of the LVT and SLVT cells. read_liberty leaves out the clock gates,
# whose state table it cannot model, so they come from tb/models.
lib_dir=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/lib/NLDM
liberty=()
for flavour in L SL; do
  for group in AO INVBUF OA SIMPLE; do
    liberty+=($lib_dir/asap7sc7p5t_${group}_${flavour}VT_TT_nldm_2*.lib.gz)
  done
  liberty+=("$lib_dir/asap7sc7p5t_SEQ_${flavour}VT_TT_nldm_220123.lib")
done
for file in "${liberty[@]}"; do
  [ -f "$file" ] || fail "missing $file"
done
macro_models=(rtl/models/*.sv)

# CELL MODELS
if [ ! -s "$models/cells.v" ]; then
  yosys -q -l "$models/cells.log" -p "$(printf 'read_liberty -ignore_miss_func %s; ' "${liberty[@]}") write_verilog -noattr $models/cells.v.$$" \
    > /dev/null 2>&1 || fail "cell models, log $models/cells.log"
  mv "$models/cells.v.$$" "$models/cells.v"
fi

# NETLIST GRAPH
modules=$(sed -n 's/^module \([A-Za-z_0-9]*\).*/\1/p' "${netlists[@]}" | sort -u)
grep -qx "$level" <<< "$modules" || fail "no module $level in ${netlists[*]}"
reports=${REPORTS:-$(for module in $modules; do echo "$module=build/$module/reports/scan_chains.rpt"; done)}
for entry in $reports; do
  [ -f "${entry#*=}" ] || fail "missing report ${entry#*=}"
done
yosys -q -l "$build/graph.log" -p "$(printf 'read_liberty -lib %s; ' "${liberty[@]}") \
  read_verilog -sv -lib ${macro_models[*]}; read_verilog ${netlists[*]}; \
  hierarchy -top $level; write_json $build/hierarchy.json; flatten -noscopeinfo; write_json $build/flat.json" \
  > /dev/null 2>&1 || fail "netlist graph, log $build/graph.log"

# TRACE
python3 tb/scan/chains.py setup --top "$level" --flat "$build/flat.json" --hierarchy "$build/hierarchy.json" \
  --liberty "${liberty[@]}" --report $reports --sdc "$sdc" --design "$design" \
  --bench-setup "$build/shift_setup.svh" --chains "$build/chains.json" > "$build/trace.log" 2>&1
status=$?
cat "$build/trace.log"
[ $status -eq 0 ] || fail "trace, log $build/trace.log"

# SIMULATION
# Verilator has no X, so it runs from all ones and from two random starts: a
# scan_out that depends on the start differs between them. Icarus shows X.
sources=(tb/scan/scan_shift_tb.sv tb/models/ICGx1_ASAP7_75t_L.sv "${macro_models[@]}" "$models/cells.v" "${netlists[@]}")
logs=()
started=$(date +%s)
case $simulator in
  verilator)
    command -v verilator >/dev/null || fail "verilator not found"
    verilator --binary --timing -j "$threads" --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
      --x-initial unique --x-assign unique --top-module scan_shift_tb -I"$build" \
      --Mdir "$build/obj" -o scan_shift_tb "${sources[@]}" > "$build/build.log" 2>&1 \
      || { tail -n 20 "$build/build.log"; fail "build, log $build/build.log"; }
    echo "build: $(( $(date +%s) - started )) s"
    for start in "ones:+verilator+rand+reset+1" "seed1:+verilator+rand+reset+2 +verilator+seed+1" \
                 "seed2:+verilator+rand+reset+2 +verilator+seed+2"; do
      name=${start%%:*}
      begun=$(date +%s)
      timeout 1800 "$build/obj/scan_shift_tb" ${start#*:} > "$build/run_$name.log" 2>&1 \
        || echo "run $name: exit status $?"
      echo "run $name: $(( $(date +%s) - begun )) s"
      logs+=("$build/run_$name.log")
    done
    ;;
  icarus)
    command -v iverilog >/dev/null || fail "iverilog not found"
    iverilog -g2012 -o "$build/scan_shift_tb.vvp" -s scan_shift_tb -I"$build" "${sources[@]}" > "$build/build.log" 2>&1 \
      || { grep -iE 'error|sorry' "$build/build.log" | head -20; fail "build, log $build/build.log"; }
    echo "build: $(( $(date +%s) - started )) s"
    begun=$(date +%s)
    timeout 3600 vvp -n "$build/scan_shift_tb.vvp" > "$build/run_x.log" 2>&1 || echo "run x: exit status $?"
    echo "run x: $(( $(date +%s) - begun )) s"
    logs+=("$build/run_x.log")
    ;;
  *)
    fail "unknown simulator $simulator"
    ;;
esac

# VERDICT
python3 tb/scan/chains.py judge --chains "$build/chains.json" --log "${logs[@]}"
