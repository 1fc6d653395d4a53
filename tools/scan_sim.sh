#!/usr/bin/env bash
# Simulator runs of the scan flush and reset benches (tests/scan), four-state in Poppy or two-state in Verilator
#
#   tools/scan_sim.sh four-state|verilator OUT TOP FILES.f [PLUSARGS...]
#
# Poppy runs the kit's cell models without their specify blocks; Verilator builds in OUT/obj and starts every
# register from a random value. The bench's own lines go to OUT/run.log, the simulator's messages to OUT/run.err.
set -u
mode=$1
out=$2
top=$3
files=$4
shift 4
threads=${SCAN_THREADS:-2}
seed=${SCAN_SEED:-1}
mkdir -p "$out"

case $mode in
    four-state)
        poppy sim -nospecify --timescale 1ns/1ps --top "$top" --threads "$threads" --seed "$seed" -f "$files" "$@" \
            > "$out/run.log" 2> "$out/run.err"
        ;;
    verilator)
        verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module "$top" \
            -j "$threads" --x-initial unique --x-assign unique -Mdir "$out/obj" -o sim -f "$files" \
            > "$out/build.log" 2>&1 || { tail -n 20 "$out/build.log"; exit 2; }
        "$out/obj/sim" +verilator+rand+reset+2 +verilator+seed+"$seed" "$@" > "$out/run.log" 2> "$out/run.err"
        ;;
    *)
        echo "unknown mode $mode" >&2
        exit 2
        ;;
esac
