#!/bin/bash
# Runs the testbench workload with LANES = 3 and LANES = 6. The bench may not override parameters, so each
# build takes a copy of the top with the default changed.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
work=build/lanes
threads=${THREADS:-3}

kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
if compgen -G "tb/models/*.v" > /dev/null; then
    models=(tb/models/*.v)
else
    models=("$kit"/sg13g2_stdcell/verilog/sg13g2_stdcell.v
            "$kit"/sg13g2_stdcell/verilog/sg13g2_udp.v
            "$kit"/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v
            "$kit"/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
            "$kit"/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
            "$kit"/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v)
fi
units=$(ls rtl/*.sv | grep -v '^rtl/echo_eq.sv$')

status=0
for lanes in 3 6; do
    dir=$work/lanes_$lanes
    mkdir -p "$dir"
    sed -E "s/(parameter int LANES = )[0-9]+/\1$lanes/" rtl/echo_eq.sv > "$dir/echo_eq.sv"
    if ! grep -q "parameter int LANES = $lanes" "$dir/echo_eq.sv"; then
        echo "LANES $lanes: parameter not found in rtl/echo_eq.sv"
        exit 1
    fi

    verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style --top-module echo_eq_tb \
        -Mdir "$dir/obj" -o sim tb/echo_eq_tb.sv $units "$dir/echo_eq.sv" "${models[@]}" > "$dir/build.log" 2>&1 \
        || { tail -20 "$dir/build.log"; exit 1; }

    "$dir/obj/sim" +test=workload +period_ns=9.1145 > "$dir/workload.log" 2>&1 || true
    result=$(grep -h "^BENCH" "$dir/workload.log" | tail -n 1)
    echo "LANES $lanes: $(grep -h '^CONFIG\|^FIGURE' "$dir/workload.log" | tr '\n' ' ')$result"
    if [ "$result" != "BENCH PASS" ]; then
        grep -m 5 '^ERROR\|BENCH FAIL' "$dir/workload.log" || true
        status=1
    fi
done
exit $status
