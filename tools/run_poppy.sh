#!/usr/bin/env bash
# Four-state runs of a level's testbench in Poppy, with the file list and runs of designs/LEVEL.json
#
#   tools/run_poppy.sh LEVEL OUT [SEED]
#
# Every run of the bench, then for the top the random-start run again from a random two-state start of the engine
# (--two-state=random), which is where a register that reset misses shows up.
set -u
level=$1
out=$2
seed=${3:-1}
python=${PYTHON:-python3}
mkdir -p "$out"

"$python" tb/bench.py files "$level" > "$out/files.f" || exit 1
top=$("$python" tb/bench.py top "$level")
period=$("$python" tb/bench.py period "$level")
failed=0

run() {
    local name=$1
    shift
    local start end
    start=$(date +%s.%N)
    poppy sim -f "$out/files.f" --top "$top" --timescale 1ns/1ps --seed "$seed" "$@" +period_ns="$period" \
        > "$out/$name.log" 2>&1
    local status=$?
    end=$(date +%s.%N)
    verdict=$("$python" tb/bench.py judge "$out/$name.log")
    [ $status -eq 0 ] || verdict="FAIL exit $status; $verdict"
    case $verdict in
        PASS*) ;;
        *) failed=$((failed + 1)) ;;
    esac
    printf '%s %s: %s in %.1f s\n' "$level" "$name" "$verdict" "$(echo "$end - $start" | bc)"
}

while read -r plusargs; do
    name=$(echo "$plusargs" | tr -d '+' | tr ' ' ',')
    # shellcheck disable=SC2086
    run "$name" $plusargs
done < <("$python" tb/bench.py runs "$level")

if [ "$level" = uakari_pre ]; then
    run "test=random_start,two_state_random" --two-state=random:"$seed" --two-state-module uakari_pre \
        +test=random_start
fi

echo "$level: $failed failed"
[ $failed -eq 0 ]
