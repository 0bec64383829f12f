#!/bin/sh
set -e
cd "$(dirname "$0")/../.."
build=${BUILD:-build/unit/hamden_psw}
sources=${RTL_FILES:-rtl/*.v}
mkdir -p "$build"

# the kit's clock gate model draws "sorry" notes on its specify block from Icarus
iverilog -g2012 -s hamden_psw_axi_tb -o "$build/hamden_psw_axi_tb.vvp" \
    $sources tests/models/*.v \
    "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
    tests/unit/hamden_psw_axi_tb.sv > "$build/build.log" 2>&1 || { grep -v "sorry" "$build/build.log" | tail -30; exit 1; }

vvp -n "$build/hamden_psw_axi_tb.vvp" | tee "$build/run.log"
grep -v "\$finish" "$build/run.log" | tail -1 | grep -q "^BENCH PASS"
