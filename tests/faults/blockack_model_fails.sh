#!/bin/bash
# The block-ack model must fail once the commit values no longer reach the fetch.
set -u
build=${BUILD:-build}/faults
threads=${THREADS:-3}
model=$build/blockack_no_forward.m
mkdir -p $build
sed 's/^    forward := d.state = WRITE & d.last;$/    forward := false;/' formal/blockack.m > $model
grep -qx '    forward := false;' $model || { echo "forwarding line not found in formal/blockack.m"; exit 1; }
rumur $model --threads $threads --output $build/blockack_no_forward.c > $build/blockack_no_forward_rumur.log 2>&1 || { echo "rumur failed on $model"; exit 1; }
cc -O2 -mcx16 -o $build/blockack_no_forward $build/blockack_no_forward.c -lpthread || { echo "could not compile $model"; exit 1; }
timeout 300 $build/blockack_no_forward > $build/blockack_no_forward.log 2>&1
status=$?
[[ $status -ne 124 ]] || { echo "model without forwarding timed out"; exit 1; }
grep -q "No error found" $build/blockack_no_forward.log && { echo "model passed without forwarding"; exit 1; }
grep -Eq "(invariant|assertion) .* failed" $build/blockack_no_forward.log || { echo "model without forwarding stopped without a failed property"; exit 1; }
echo "block-ack model fails without forwarding, as it must"
