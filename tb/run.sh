#!/usr/bin/env bash
# builds the testbench in Verilator and runs the cases under tests/cases, as design.json groups them
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-$root/build/tb}
period=${PERIOD_NS:-8.3167}
jobs=${JOBS:-3}
pdk=${PDK_ROOT:-/opt/pdk}
sram=$pdk/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
plusargs=${PLUSARGS:-}

# BANK_MODEL=kit builds with the kit's own bank model, which plants no fault and checks no pin
bank_model=${BANK_MODEL:-own}
case $bank_model in
    own) banks=(tb/models/pzr_bank_model.v) ;;
    kit) banks=(-DKIT_BANK_MODEL tb/models/pzr_bank_model.v "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
                "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v") ;;
    *) echo "BANK_MODEL is own or kit, not $bank_model"; exit 1 ;;
esac

cases=${CASES:-tests/cases/}

# the runs of design.json unless runs are named, each a list of case folders joined by +
cd "$root"
if [ $# -gt 0 ]; then
    runs=("$@")
else
    mapfile -t runs < <(python3 -c '
import json
for entry in json.load(open("design.json"))["bench"]["plusargs"]:
    print(" ".join(arg[len("+test="):] for arg in entry.split() if arg.startswith("+test=")))
')
    for dir in "$cases"/*/; do
        name=$(basename "$dir")
        if ! printf '%s\n' "${runs[@]}" | tr '+' '\n' | grep -qxF "$name"; then
            echo "case folder $name is in no run of design.json"
            exit 1
        fi
    done
fi

mkdir -p "$build"
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        --top-module pzr_tb -DFUNCTIONAL -j "$jobs" -Mdir "$build/obj" -o pzr_tb \
        "${banks[@]}" rtl/*.v tb/models/sg13g2_slgcp_1.v -v "$cells/sg13g2_stdcell.v" -v "$cells/sg13g2_udp.v" tb/pzr_tb.sv \
        > "$build/build.log" 2>&1; then
    tail -n 20 "$build/build.log"
    echo "build failed"
    echo "0 passed, ${#runs[@]} failed"
    exit 1
fi

passed=0
failed=0
for run in "${runs[@]}"; do
    start=$(date +%s.%N)
    "$build/obj/pzr_tb" +test="$run" +cases="$cases" +verilator+error+limit+1000 $plusargs +period_ns="$period" \
        > "$build/$run.log" 2>&1
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    # the simulator's own closing statistics start with a dash
    last=$(grep -v '^- ' "$build/$run.log" | tail -n 1)
    if [ "$last" = "BENCH PASS" ] && ! grep -q -e "BENCH FAIL" -e "%Error" "$build/$run.log"; then
        passed=$((passed + 1))
        verdict=PASS
    else
        failed=$((failed + 1))
        verdict=FAIL
    fi
    latency=$(grep -h "FIGURE latency_cycles_max" "$build/$run.log" | awk '{print $3}')
    printf "%-24s %s  %6.2f s  latency %s  log %s\n" "$run" "$verdict" "$seconds" "${latency:--}" "$build/$run.log"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
