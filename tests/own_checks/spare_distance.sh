#!/bin/bash
# usage: tests/own_checks/spare_distance.sh
work=build/own/tests/spare_distance
status=0
rm -rf "$work"
mkdir -p "$work"

# expect CASE CLUSTERS VERDICT: a block with spare clusters at CLUSTERS (um) gives VERDICT (ok, FAIL or an
# error line) against 30 um
expect() {
    SPARE_BLOCK_DATABASE=$work/$1.odb SPARE_BLOCK_CLUSTERS="$2" openroad -no_init -exit tests/own_checks/spare_block.tcl \
        >"$work/$1.make.log" 2>&1 || { echo "FAIL $1: could not write the block, see $work/$1.make.log"; status=1; return; }
    SPARE_DISTANCE_DATABASE=$work/$1.odb SPARE_DISTANCE_MAX_UM=30 openroad -no_init -exit scripts/spare_distance.tcl \
        >"$work/$1.log" 2>&1
    code=$?
    if [ "$3" = ok ] && [ $code -eq 0 ] && grep -q "^ok   spare_distance" "$work/$1.log"; then
        echo "ok   $1: passes, exit 0"
    elif [ "$3" = FAIL ] && [ $code -ne 0 ] && grep -q "^FAIL spare_distance" "$work/$1.log"; then
        echo "ok   $1: fails, exit $code"
    elif [ "$3" = error ] && [ $code -ne 0 ] && grep -q "^spare_distance: " "$work/$1.log"; then
        echo "ok   $1: stops, exit $code"
    else
        echo "FAIL $1: expected $3, exit $code, see $work/$1.log"
        status=1
    fi
}

expect near "20 80" ok        # each flop within 20 um of a cluster
expect far "50" FAIL          # both flops 45 um or more from the only cluster
expect none "" error          # no spares at all

# A MISSING DATABASE
SPARE_DISTANCE_DATABASE=$work/absent.odb SPARE_DISTANCE_MAX_UM=30 openroad -no_init -exit scripts/spare_distance.tcl \
    >"$work/missing.log" 2>&1
code=$?
if [ $code -ne 0 ] && grep -q "^spare_distance: missing $work/absent.odb" "$work/missing.log"; then
    echo "ok   missing: exit $code"
else
    echo "FAIL missing: exit $code, see $work/missing.log"
    status=1
fi

exit $status
