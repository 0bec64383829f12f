#!/bin/sh
# extra sources (for example stand-ins of missing partitions) may be given as arguments
set -e
cd "$(dirname "$0")/../.."
build=${BUILD:-build/unit/hamden_psw}
mkdir -p "$build"

verilator --binary --timing --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    --top-module hamden_psw_axi_tb -Mdir "$build" -o hamden_psw_axi_tb \
    rtl/*.v tests/models/*.v \
    "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
    tests/unit/hamden_psw_axi_tb.sv "$@" > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }

"$build/hamden_psw_axi_tb" | tee "$build/run.log"
tail -1 "$build/run.log" | grep -q "^BENCH PASS"
