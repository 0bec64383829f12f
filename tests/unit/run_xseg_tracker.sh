#!/bin/sh
set -e
cd "$(dirname "$0")/../.."
build=${BUILD:-${1:-build/unit}/xseg_tracker}
mkdir -p "$build"

verilator --binary --timing --build-jobs 4 +1364-2005ext+v -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    --top-module xseg_tracker_tb -Mdir "$build" -o xseg_tracker_tb \
    rtl/xseg_tracker.v rtl/xseg_bank_state.v rtl/sram_256x64.v rtl/clock_gate.v \
    tests/models/fakeram_256x64.v \
    "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
    tests/unit/xseg_tracker_tb.sv > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; echo FAIL; exit 1; }

"$build/xseg_tracker_tb" +verilator+quiet | tee "$build/run.log"
grep -q "^PASS$" "$build/run.log"
