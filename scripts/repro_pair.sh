#!/bin/sh
# Two runs of the tool on one configuration at the same time, each with its own hash seed; fails unless
# their change lists are byte-identical.
set -u
config=$1
out=$2
rounds=${3:-2}
python=${PYTHON:-python3}

mkdir -p "$out"
seed=1
for name in r1 r2; do
    rm -rf "$out/$name"
    ( began=$(date +%s)
      PYTHONHASHSEED=$seed $python -m isonzo run "$config" --out "$out/$name" --rounds "$rounds" >"$out/$name.log" 2>&1
      echo "$? $(( $(date +%s) - began ))" >"$out/$name.status" ) &
    seed=$((seed + 1))
done
wait

failed=0
for name in r1 r2; do
    read -r code seconds <"$out/$name.status"
    guard=$($python -c "import json, sys; print(json.load(open(sys.argv[1])).get('guard'))" "$out/$name/report.json" 2>/dev/null)
    echo "$name: exit $code in $seconds s, runaway guard: ${guard:-no report}"
    [ "$code" -le 1 ] || failed=1
done
if cmp "$out/r1/changes.tcl" "$out/r2/changes.tcl"; then
    echo "changes.tcl: identical ($(wc -l <"$out/r1/changes.tcl") lines)"
else
    echo "changes.tcl: the two runs differ"
    failed=1
fi
exit $failed
