#!/usr/bin/env bash
# Equivalence of a netlist with the RTL, by eqcheck against the reference of gatesyn ref
#   tools/eqcheck.sh LEVEL NETLIST STAGES WORK_DIR [--box MODULE]... FILES...
set -euo pipefail

level=$1
netlist=$(realpath "$2")
stages=$(realpath "$3")
work=$(realpath -m "$4")
shift 4
root=$(pwd)
sources=()
boxes=()
while [ $# -gt 0 ]; do
    if [ "$1" = --box ]; then
        boxes+=(--blackbox "$2")
        shift 2
    else
        sources+=("$(realpath "$1")")
        shift
    fi
done

# eqcheck refuses paths through links and inputs in its own folder, so the inputs go one folder below a real one.
rm -rf "$work"
mkdir -p "$work/in"

platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
libs=()
for vt in RVT LVT SLVT; do
    for kind in SEQ INVBUF SIMPLE AO OA; do
        libs+=("$(ls "$platform"/lib/NLDM/asap7sc7p5t_${kind}_${vt}_SS_nldm_*.lib* | sort | head -n 1)")
    done
done
case $level in
    fft_lane) macros=(fakeregfile_64x64); clocks="['clk']" ;;
    paganin_filter) macros=(fakeram_256x64); clocks="['clk']" ;;
    uakari_pre) macros=(fakeram_256x128); clocks="['clk', 'pclk']" ;;
    *) echo "eqcheck.sh: unknown level $level" >&2; exit 2 ;;
esac
for macro in "${macros[@]}"; do
    libs+=("$platform/lib/NLDM/$macro.lib")
done
lib_flags=()
for lib in "${libs[@]}"; do
    lib_flags+=(--lib "$lib")
done

# Reference and netlist, both without the scan outputs
gatesyn ref --top "$level" "${lib_flags[@]}" "${boxes[@]}" --remove-port scan_out --threads 4 \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" "${sources[@]}"
python3 "$root/tools/remove_port.py" --top "$level" --port scan_out "$netlist" "$work/in/net.v"
cp -r "$stages" "$work/in/stages"

# Job
# Functional mode only: scan_en is held low, as the sign-off's [[inserted]] entry does. With two clocks the
# glitch rule is off, and the crossings are left to the sign-off's crossing check.
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$level'"
    echo "verilog_design2_top: '$level'"
    printf "liberty_files: ["
    sep=""
    for lib in "${libs[@]}"; do
        printf "%s'%s'" "$sep" "$lib"
        sep=", "
    done
    echo "]"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: $clocks"
    echo "constants: {scan_en: 0}"
    echo "hints: ['in/stages']"
    echo "threads: 4"
    echo "budget_wall_s: 900"
    echo "report_json: 'report.json'"
    echo "log_file: 'eqcheck.log'"
    if [ "$level" = uakari_pre ]; then
        echo "control_rule: off"
    fi
} > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml
