# Hamden-PSW

Hamden-PSW is one station of a 64-lane PCIe Gen6 flit-mode switch: four x4 ports with segment-aware ID and address routing, a cross-segment tracker per port, a switch partition with four inbound fabric lanes, and AXI4-Lite registers, in ASAP7 at 1.0 GHz as three levels (`psw_port` four times, `psw_switch`, top `hamden_psw`).

The specification is in doc/ (design plan, interface specification, design review table, integration notes).

## Status

No layout exists yet, so there is no layout picture and no measured figure.

| target | limit | measured |
|---|---|---|
| clk period, all levels | 1.0 ns | not run |
| words per cycle (testbench) | at least 1.0 | not run |
| headers per cycle (testbench) | at least 0.5 | not run |
| completion latency (testbench) | at most 12 cycles | 9 by the plan's count, not simulated |
| utilization port / switch | 52% / 46% | not run |
| SLVT share per level | at most 35% | not run |

What exists: the specification documents, the locked limits, and RTL of the shared blocks (SRAM wrappers, clock gate, reset synchronizer, FIFO, credit return, payload buffer), of the cross-segment tracker and of the top's own units, with some unit testbenches and a first Murphi model of the message protocol. This RTL has not been integrated or simulated together. The port and switch partitions, the top-level testbench and reference model, the constraints, the flow and the signoff configurations do not exist yet. Nothing is signed off.

## Test command

    make test

It runs `signoff validate` on the three locked limits files, which is all that CI can check so far. `make model` runs the Murphi models (rumur from Debian's packages).

## Tools

The project needs `signoff` (the project's sign-off command), OpenROAD-flow-scripts with the ASAP7 platform, Yosys, Verilator, Icarus Verilog and rumur.
