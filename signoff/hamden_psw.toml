include = "signoff/hamden_psw.limits.toml"
design = "designs/hamden_psw.json"
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/flow/hamden_psw/results/asap7/hamden_psw/base/1_2_yosys.v"
odb = "build/flow/hamden_psw/results/asap7/hamden_psw/base/6_final.odb"
gds = "build/flow/hamden_psw/results/asap7/hamden_psw/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hamden_psw.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hamden_psw_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tests/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tests/models/fakeram7_64x256.v"]
