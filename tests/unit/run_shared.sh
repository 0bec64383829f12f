#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${BUILD_DIR:-$root/build/unit}
cells=${FLOW_HOME:?}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
mkdir -p "$out"

run() {
    local name=$1
    shift
    # the kit cell file gives "sorry" notes on its specify blocks, so the log is shown only on failure
    if ! iverilog -g2012 -o "$out/$name.vvp" "$root/tests/unit/${name}_tb.sv" "$@" > "$out/$name.compile.log" 2>&1; then
        cat "$out/$name.compile.log"
        return 1
    fi
    vvp -n "$out/$name.vvp" | tee "$out/$name.log"
    verdict "$name" "$out/$name.log"
}

# a run passes, or is open when every check it misses is listed in tests/unit/pending
verdict() {
    local name=$1
    local log=$2
    grep -q "^${name}_tb PASS" "$log" && return 0
    grep -q "^${name}_tb OPEN" "$log" || return 1
    local miss
    for miss in $(sed -n "s/^${name}_tb MISS \([a-z_]*\):.*/\1/p" "$log"); do
        if ! grep -q "^${name}:${miss} " "$root/tests/unit/pending"; then
            echo "${name}: miss ${miss} is not listed in tests/unit/pending"
            return 1
        fi
        echo "${name}: listed miss ${miss}"
    done
}

run sync_fifo "$root/rtl/sync_fifo.v" "$root/rtl/clock_gate.v" "$cells"
run credit_return "$root/rtl/credit_return.v"
run payload_buffer "$root"/rtl/payload_*.v "$root/rtl/credit_return.v" "$root/rtl/sram_64x256.v" \
    "$root/rtl/clock_gate.v" "$root/tests/models/fakeram7_64x256.v" "$cells"

# the same payload test on Verilator, which also checks the SRAM model there
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --Mdir "$out/payload_buffer_verilator" \
    --top-module payload_buffer_tb "$root/tests/unit/payload_buffer_tb.sv" "$root"/rtl/payload_*.v \
    "$root/rtl/credit_return.v" "$root/rtl/sram_64x256.v" "$root/rtl/clock_gate.v" \
    "$root/tests/models/fakeram7_64x256.v" "$cells" > "$out/payload_buffer_verilator.log" 2>&1
"$out/payload_buffer_verilator/Vpayload_buffer_tb" | tee "$out/payload_buffer_verilator.run.log"
verdict payload_buffer "$out/payload_buffer_verilator.run.log"

echo "run_shared: every run passed or is open on listed misses"
