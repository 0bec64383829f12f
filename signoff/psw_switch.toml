include = "signoff/psw_switch.limits.toml"
design = "designs/psw_switch.json"

[files]
synth = "build/flow/psw_switch/results/asap7/psw_switch/base/1_2_yosys.v"
odb = "build/flow/psw_switch/results/asap7/psw_switch/base/6_final.odb"
gds = "build/flow/psw_switch/results/asap7/psw_switch/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/psw_switch.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/psw_switch_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tests/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tests/models/fakeram_256x64.v"]
