include = ["signoff/hamden_psw.limits.toml", "signoff/hamden_psw.sources.toml"]
design = "designs/hamden_psw.json"
related_clocks = [["clk", "axi_clk"]]

# signoff run ... -D build=FOLDER reads a build folder outside the tree
[vars]
build = "build"

[files]
synth = "$build/flow/hamden_psw/results/asap7/hamden_psw/base/1_2_yosys.v"
odb = "$build/flow/hamden_psw/results/asap7/hamden_psw/base/6_final.odb"
gds = "$build/flow/hamden_psw/results/asap7/hamden_psw/base/6_final.gds"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the top's flops to scan flops after synthesis and stitches chains 50 to 53, whose outputs the RTL ties low"

[[mode]]
name = "func"
sdc = ["constraints/hamden_psw.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hamden_psw_shift.sdc"]

# reset synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clk_reset.first_stage", "u_clk_reset.second_stage"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and released through the clk domain's two-stage reset synchronizer (design plan, Clocks, resets and modes)"

[[crossing]]
scheme = "reset"
from = ["axi_rst_n"]
to = ["u_axi_reset.first_stage", "u_axi_reset.second_stage"]
modes = ["func"]
reason = "axi_rst_n is asserted asynchronously and released through the axi_clk domain's two-stage reset synchronizer (design plan, Clocks, resets and modes)"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the AXI4-Lite slave answers OKAY or SLVERR only (interface specification, AXI4-Lite registers), so bit 0 of every response is zero"

[[macro]]
name = "fakeram_256x64"
model = ["tests/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tests/models/fakeram7_64x256.v"]

[[macro]]
name = "psw_port"
lef = "$build/flow/psw_port/results/asap7/psw_port/base/views/psw_port.lef"
lib = { SS = "$build/flow/psw_port/results/asap7/psw_port/base/views/psw_port_slow.lib", TT = "$build/flow/psw_port/results/asap7/psw_port/base/views/psw_port_typ.lib", FF = "$build/flow/psw_port/results/asap7/psw_port/base/views/psw_port_fast.lib" }
gds = "$build/flow/psw_port/results/asap7/psw_port/base/6_final.gds"

[[macro]]
name = "psw_switch"
lef = "$build/flow/psw_switch/results/asap7/psw_switch/base/views/psw_switch.lef"
lib = { SS = "$build/flow/psw_switch/results/asap7/psw_switch/base/views/psw_switch_slow.lib", TT = "$build/flow/psw_switch/results/asap7/psw_switch/base/views/psw_switch_typ.lib", FF = "$build/flow/psw_switch/results/asap7/psw_switch/base/views/psw_switch_fast.lib" }
gds = "$build/flow/psw_switch/results/asap7/psw_switch/base/6_final.gds"

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["link*"]
modes = ["shift"]
input_ns = [0.0, 0.350]
output_ns = [0.0, 0.350]

[[timing.port]]
name = ["fab*"]
modes = ["shift"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]

[[timing.port]]
name = ["s_axi_*"]
modes = ["shift"]
input_ns = [0.0, 0.900]
output_ns = [0.0, 0.900]

[[timing.port]]
name = ["irq*"]
modes = ["shift"]
output_ns = [0.0, 0.500]

# one word per cycle each way (requirements, Throughput), on a link whose posted writes wait for a destination that
# takes them one at a time beside completions to another port (credits run)
[[goal]]
figure = "bench_slow_class_words_per_cycle"
min = 1.0
