include = "signoff/psw_switch.limits.toml"
design = "designs/psw_switch.json"

# the flow's build folder; -D build=FOLDER names another
[vars]
build = "build"

[files]
synth = "$build/flow/psw_switch/results/asap7/psw_switch/base/1_2_yosys.v"
odb = "$build/flow/psw_switch/results/asap7/psw_switch/eco/6_final.odb"
gds = "$build/flow/psw_switch/results/asap7/psw_switch/eco/6_final.gds"

[frozen]
start = "$build/flow/psw_switch/results/asap7/psw_switch/base/6_final.odb"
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
name = ["p*_word_en"]
modes = ["func"]
output_ns = [0.0, 0.650]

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
name = ["p*", "fab*", "cfg_*", "evt_*", "rst_n", "scan_*"]
input_ns = [0.020, 0.600]
output_ns = [0.0, 0.700]

[[allow]]
what = "constant_output"
names = ["cfg_rdata[10]", "cfg_rdata[11]", "cfg_rdata[12]", "cfg_rdata[13]", "cfg_rdata[14]", "cfg_rdata[15]", "cfg_rdata[16]", "cfg_rdata[17]", "cfg_rdata[18]", "cfg_rdata[19]", "cfg_rdata[20]", "cfg_rdata[21]", "cfg_rdata[22]", "cfg_rdata[23]", "cfg_rdata[24]", "cfg_rdata[25]", "cfg_rdata[26]", "cfg_rdata[27]", "cfg_rdata[28]", "cfg_rdata[29]", "cfg_rdata[30]", "cfg_rdata[31]"]
reason = "the switch's registers (ENTRY_CREDITS, FIFO_CREDITS in the interface specification, AXI4-Lite registers) are read-only counts of at most 10 bits, so read data bits 31 to 10 are zero"

[[allow]]
what = "unread_input"
names = ["cfg_write", "cfg_addr[0]", "cfg_addr[1]", "cfg_wdata[0]", "cfg_wdata[1]", "cfg_wdata[2]", "cfg_wdata[3]", "cfg_wdata[4]", "cfg_wdata[5]", "cfg_wdata[6]", "cfg_wdata[7]", "cfg_wdata[8]", "cfg_wdata[9]", "cfg_wdata[10]", "cfg_wdata[11]", "cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "the switch's registers are read-only and word-aligned (interface specification, AXI4-Lite registers), so it ignores writes and the byte offset"

[[mode]]
name = "func"
sdc = ["constraints/psw_switch_eco.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/psw_switch_shift_eco.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tests/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tests/models/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the flops for SDFH scan flops after the floorplan and stitches ten chains after global placement"
