#!/bin/bash
# Shows make manifest-check passing on a copy of its files and failing on a changed file, a missing file and a
# manifest that lists nothing.
work=build/tests/manifest
status=0
rm -rf "$work"
mkdir -p "$work"
echo "module a; endmodule" >"$work/a.v"
echo "DESIGN a ;" >"$work/a.def"
{ echo "# test manifest"; sha256sum "$work/a.v" "$work/a.def"; } >"$work/good.sha256"

expect() {
    make --no-print-directory -s manifest-check MANIFEST="$2" >"$work/$1.log" 2>&1
    code=$?
    if { [ "$3" = pass ] && [ $code -eq 0 ]; } || { [ "$3" = fail ] && [ $code -ne 0 ]; }; then
        echo "ok   $1: exit $code"
    else
        echo "FAIL $1: exit $code, expected $3, see $work/$1.log"
        status=1
    fi
}

expect same "$work/good.sha256" pass
cp "$work/good.sha256" "$work/changed.sha256"
echo "module b; endmodule" >"$work/b.v"
sed -i "s|^[0-9a-f]*  $work/a.v|$(sha256sum "$work/b.v" | cut -d' ' -f1)  $work/a.v|" "$work/changed.sha256"
expect changed "$work/changed.sha256" fail
{ cat "$work/good.sha256"; sha256sum "$work/b.v" | sed "s|$work/b.v|$work/gone.v|"; } >"$work/missing.sha256"
expect missing "$work/missing.sha256" fail
echo "# nothing" >"$work/empty.sha256"
expect empty "$work/empty.sha256" fail
expect absent "$work/absent.sha256" fail
exit $status
