include = "signoff/psw_port.limits.toml"
design = "designs/psw_port.json"

# the flow's build folder; -D build=FOLDER names another one
[vars]
build = "build"

[files]
synth = "$build/flow/psw_port/results/asap7/psw_port/base/1_2_yosys.v"
odb = "$build/flow/psw_port/results/asap7/psw_port/eco/6_final.odb"
gds = "$build/flow/psw_port/results/asap7/psw_port/eco/6_final.gds"

[frozen]
start = "$build/flow/psw_port/results/asap7/psw_port/base/6_final.odb"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
reason = "the ECO revision only adds and resizes buffers and resizes cells on the base's routed database, so its pins, outline, clock tree and flops are the base's; placement is left out because legalization moves resized cells, and the moved share is a goal"

[[goal]]
figure = "eco_changed_pct"
value = "100.0 * (cells_added + cells_resized + cells_moved) / placed_cells"
max = 3.0

[[timing.clock]]
name = ["clk"]
modes = ["func", "shift"]
uncertainty_ns = [0.010, 0.030]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["link_*"]
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]

[[timing.port]]
name = ["evt_*"]
modes = ["func"]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["link_*", "sw_*", "xb_*", "fab_out_*", "cfg_*", "evt_*", "rst_n", "scan_*"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.700]

[[mode]]
name = "func"
sdc = ["constraints/psw_port_eco.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/psw_port_shift_eco.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tests/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tests/models/fakeram7_64x256.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the flops for SDFH scan flops after the floorplan and stitches ten chains after global placement"
