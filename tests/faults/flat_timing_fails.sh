#!/bin/bash
# Flat timing must fail on a missing SPEF, on a partition left as a black box
# and on top nets without parasitics. The inputs are the finished levels when
# they exist, else the development inputs of build/flat_timing/dev.
set -u
work=build/faults/flat_timing
levels="ulrx_lane ulrx_merge ulrx_top"
declare -A netlist spef
for level in $levels; do
  netlist[$level]=build/$level/6_final.v
  spef[$level]=build/$level/6_final.spef
done
if [[ ! -f build/ulrx_top/6_final.v ]]; then
  for level in $levels; do
    netlist[$level]=build/flat_timing/dev/$level.v
    spef[$level]=build/flat_timing/dev/$level.spef
  done
fi
for level in $levels; do
  [[ -f ${netlist[$level]} && -f ${spef[$level]} ]] || { echo "missing ${netlist[$level]} or ${spef[$level]}"; exit 1; }
done

# One folder of inputs for each fault, linked to the good files
make_case() {
  rm -rf $work/$1
  mkdir -p $work/$1
  for level in $levels; do
    ln -s $(realpath ${netlist[$level]}) $work/$1/$level.v
    ln -s $(realpath ${spef[$level]}) $work/$1/$level.spef
  done
}

make_case missing_spef
rm $work/missing_spef/ulrx_lane.spef

make_case black_box
rm $work/black_box/ulrx_merge.v
echo "// ulrx_merge left out" > $work/black_box/ulrx_merge.v

# The top's nets to and from the merge lose their parasitics. A SPEF with a
# name map names the merge's pins by its index (*123:clk).
make_case top_nets
rm $work/top_nets/ulrx_top.spef
awk 'FNR == NR { if (/^\*NAME_MAP/) names = 1; else if (/^\*[A-Z]/) names = 0
    if (names && $2 == "u_merge") merge = $1 ":"; next }
  /^\*D_NET/ { keep = 1; buffer = $0 "\n"; next }
  keep && /^\*END/ { if (!index(buffer, "u_merge:") && (merge == "" || !index(buffer, merge))) printf "%s%s\n", buffer, $0
    keep = 0; next }
  keep { buffer = buffer $0 "\n"; next }
  { print }' ${spef[ulrx_top]} ${spef[ulrx_top]} > $work/top_nets/ulrx_top.spef
if cmp -s ${spef[ulrx_top]} $work/top_nets/ulrx_top.spef; then
  echo "the top's SPEF kept every net to the merge"; exit 1
fi

status=0
check() {
  local name=$1 expected=$2
  FLAT_TIMING_DEV=$work/$name MODE=func CORNER=SS timeout 1200 \
    sta -no_init -no_splash -exit scripts/flat_timing.tcl > $work/$name.log 2>&1
  local result=$?
  if [[ $result -eq 0 ]]; then
    echo "flat timing passed with $name"; status=1
  elif ! grep -Eq "^FAIL $expected" $work/$name.log; then
    echo "flat timing failed with $name, but without: FAIL $expected"; status=1
  elif ! grep -q "not timed: FAIL$" $work/$name.log; then
    echo "flat timing gave no verdict with $name"; status=1
  fi
}
check missing_spef "missing file $work/missing_spef/ulrx_lane.spef"
check black_box "link: partition u_merge is a black box, not linked as module ulrx_merge"
check top_nets "parasitics: [0-9]+ (partially )?unannotated drivers"
[[ $status -eq 0 ]] && echo "flat timing fails on each faulty input, as it must"
exit $status
