#!/bin/bash
# Check one Murphi model with rumur: run.sh MODEL.m NAME pass|fail [SWITCH=VALUE]
set -u

model=$1
name=$2
expect=$3
switch=${4:-}
build=build/model
limit=${MODEL_LIMIT:-300}

mkdir -p "$build"
if ! command -v rumur > /dev/null; then
    echo "$name: rumur is not installed (apt-get install -y rumur)"
    exit 1
fi

# Set the switch in a copy, and refuse a switch that changes nothing.
cp "$model" "$build/$name.m"
if [ -n "$switch" ]; then
    constant=${switch%%=*}
    value=${switch#*=}
    sed -i "s/^  $constant : [a-z0-9]*;/  $constant : $value;/" "$build/$name.m"
    if ! grep -q "^  $constant : $value;" "$build/$name.m" || cmp -s "$model" "$build/$name.m"; then
        echo "$name: switch $switch not found in $model"
        exit 1
    fi
fi

rumur --threads "${THREADS:-4}" --counterexample-trace full \
    --output "$build/$name.c" "$build/$name.m" || exit 1
cc -std=c11 -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread || exit 1

timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1
status=$?
grep -E "^\s+[0-9]+ states, " "$build/$name.log" | sed "s/^\s*/$name: /"

if [ $status -eq 124 ]; then
    echo "$name: FAIL, no result within $limit s"
    exit 1
fi

if [ "$expect" = pass ]; then
    if [ $status -eq 0 ] && grep -q "No error found" "$build/$name.log"; then
        echo "$name: PASS"
        exit 0
    fi
    echo "$name: FAIL, see $build/$name.log"
    python3 model/show_trace.py "$build/$name.log"
    exit 1
fi

if [ $status -ne 0 ] && grep -q "error trace for the error" "$build/$name.log"; then
    echo "$name: counterexample found, as expected"
    python3 model/show_trace.py "$build/$name.log"
    exit 0
fi
echo "$name: FAIL, the broken model found no error"
exit 1
