#!/usr/bin/env bash
# ==============================================================================
# reset_x_check.sh    Four-state Icarus run of the top after reset
# ==============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

seq_model="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
out=build/reset_x_check
mkdir -p "$out"

if ! command -v iverilog >/dev/null || [ ! -f "$seq_model" ]; then
    echo "RESET X CHECK FAIL: iverilog or the kit's sequential cell models are missing"
    exit 1
fi

# RTL as design.json lists it, the macro models and the kit's flop and clock-gate models
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
if ! iverilog -g2012 -o "$out/sim" -s opd_reset_x_tb "$seq_model" macros/*.sv $files \
        tb/opd_reset_x_tb.sv > "$out/compile.log" 2>&1; then
    grep -v warning "$out/compile.log" | head -20
    echo "RESET X CHECK FAIL: compile"
    exit 1
fi

timeout 300 vvp -n "$out/sim" > "$out/run.log" 2>&1
grep "RESET X CHECK" "$out/run.log"
grep -q "RESET X CHECK PASS" "$out/run.log"
