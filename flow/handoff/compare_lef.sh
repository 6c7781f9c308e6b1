#!/bin/bash
# ------------------------------------------------------------------
# compare_lef.sh   LEF of both levels against an earlier release
# ------------------------------------------------------------------
# compare_lef.sh BASE_LEF_DIR LEF_DIR

base=$1
lef=$2
status=0

for level in fafnir_cpr fafnir_tile; do
    if [ ! -s "$base/$level.lef" ] || [ ! -s "$lef/$level.lef" ]; then
        echo "FAIL  $level.lef: missing in $base or $lef"
        status=1
    elif cmp -s "$base/$level.lef" "$lef/$level.lef"; then
        echo "pass  $level.lef: equal to $base/$level.lef, $(stat -c %s "$lef/$level.lef") bytes"
    else
        echo "FAIL  $level.lef: differs from $base/$level.lef"
        diff "$base/$level.lef" "$lef/$level.lef" | head -n 12 | sed 's/^/      /'
        status=1
    fi
done

exit $status
