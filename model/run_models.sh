#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=$root/build/model
mkdir -p "$build"

threads=4
limit=300
status=0

# Build checker $1 from model $2
build_checker() {
    rumur --threads "$threads" --output "$build/$1.c" "$2" > "$build/$1.gen.log" 2>&1
    gcc -std=c11 -O2 -mcx16 -o "$build/$1" "$build/$1.c" -lpthread
}

# Run checker $1. A time-out returns code 124.
run_checker() {
    local start end rc=0
    start=$(date +%s.%N)
    timeout "$limit" "$build/$1" > "$build/$1.log" 2>&1 || rc=$?
    end=$(date +%s.%N)
    printf '%-32s rc=%-3s %6.1f s  %s\n' "$1" "$rc" "$(echo "$end - $start" | bc)" \
        "$(grep -E 'states, .* rules fired' "$build/$1.log" | sed 's/^\s*//' || true)"
    return "$rc"
}

# Variant $2.m of $1.m, one constant changed by sed $3
make_variant() {
    sed "$3" "$root/model/$1.m" > "$build/$2.m"
    if cmp -s "$root/model/$1.m" "$build/$2.m"; then
        echo "$2: edit '$3' changed nothing" >&2
        exit 1
    fi
}

# MODELS THAT MUST PASS
for model in command_flow lane_pipeline; do
    build_checker "$model" "$root/model/$model.m"
    if run_checker "$model" && grep -q 'No error found' "$build/$model.log"; then
        grep 'cover' "$build/$model.log" | sed 's/^\s*/    /' || true
    else
        echo "FAIL $model, see $build/$model.log"
        status=1
    fi
done

# DELIBERATE BREAKS THAT MUST BE FOUND
make_variant lane_pipeline lane_pipeline_no_forward_3 's/FORWARD_THREE: true;/FORWARD_THREE: false;/'
make_variant lane_pipeline lane_pipeline_no_walk_wait 's/WALK_WAITS: true;/WALK_WAITS: false;/'
make_variant command_flow command_flow_short_reset 's/RESET_WIDTH: 3;/RESET_WIDTH: 2;/'

for variant in lane_pipeline_no_forward_3:"written word differs" \
               lane_pipeline_no_walk_wait:"resolve output differs" \
               command_flow_short_reset:"credit from before the reset"; do
    name=${variant%%:*}
    message=${variant#*:}
    build_checker "$name" "$build/$name.m"
    run_checker "$name" || true
    if grep -q "$message" "$build/$name.log"; then
        echo "    found: $message"
    else
        echo "FAIL $name, expected '$message', see $build/$name.log"
        status=1
    fi
done

exit "$status"
