include = "signoff/psw_port.limits.toml"
design = "designs/psw_port.json"

[files]
synth = "build/flow/psw_port/results/asap7/psw_port/base/1_2_yosys.v"
odb = "build/flow/psw_port/results/asap7/psw_port/base/6_final.odb"
gds = "build/flow/psw_port/results/asap7/psw_port/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/psw_port.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/psw_port_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tests/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tests/models/fakeram7_64x256.v"]
