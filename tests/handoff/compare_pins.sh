#!/bin/bash
# usage: tests/handoff/compare_pins.sh REFERENCE.lef
reference=${1:?usage: tests/handoff/compare_pins.sh REFERENCE.lef}
work=build/handoff/tests/compare_pins
status=0
rm -rf "$work"
mkdir -p "$work"

# expect CASE LEF CODE
expect() {
    python3 scripts/handoff/compare_pins.py "$reference" "$2" >"$work/$1.log" 2>&1
    code=$?
    if [ $code -eq "$3" ]; then
        echo "ok   $1: exit $code"
    else
        echo "FAIL $1: exit $code, expected $3, see $work/$1.log"
        status=1
    fi
}

cp "$reference" "$work/same.lef"
expect same "$work/same.lef" 0

# One pin's shape moved by one track
awk '/PIN axi_awready$/ {found = 1} found && /^ *RECT / && !done {$2 = $2 + 0.1; $4 = $4 + 0.1; done = 1} {print}' \
    "$reference" >"$work/moved.lef"
expect moved "$work/moved.lef" 1

# One pin on another layer
awk '/PIN desc_ready$/ {found = 1} found && /LAYER/ && !done {sub(/M[0-9]/, "M2"); done = 1} {print}' \
    "$reference" >"$work/layer.lef"
expect layer "$work/layer.lef" 1

# One pin left out
awk '/PIN vtx_valid$/ {skip = 1} !skip {print} /END vtx_valid$/ {skip = 0}' "$reference" >"$work/missing.lef"
expect missing "$work/missing.lef" 1

# A wider macro
sed 's/SIZE 174.636 BY/SIZE 174.69 BY/' "$reference" >"$work/size.lef"
expect size "$work/size.lef" 1

exit $status
