# Hamden-PSW

Hamden-PSW is one station of a 64-lane PCIe Gen6 flit-mode switch: four x4 ports with segment-aware ID and address routing, a cross-segment tracker in every port, a switch partition with four inbound fabric lanes and a 256-bit crossbar, and AXI4-Lite registers. It is built in ASAP7 at 1.0 GHz as three levels: the port partition `psw_port` (four instances), the switch partition `psw_switch` and the top `hamden_psw`, with 28 SRAMs in all.

![hamden_psw after global placement](runs/hamden_psw_place.png)

The specification is in doc/: the design plan (floorplan, clocking, pipeline, budgets), the interface specification (ports, registers, partition contracts, collisions, resets), the design review table, the integration notes and the protocol models. Run records are in runs/.

## Status

The design is not signed off. All three levels have RTL, constraints in both modes and a flow; the partitions have been taken through global placement, and no level has been routed. Scan insertion, clock trees, routing, GDS and the full `signoff run` are the next pass. Open items are listed in signoff/pending and tests/unit/pending.

| target | limit | measured | run |
|---|---|---|---|
| clk period, psw_port | 1.0 ns | -40.6 ps slow-corner setup at global placement, ideal clocks (tracker write-back enable) | runs/psw_port_placement.rst, commit bc5498c |
| clk period, psw_switch | 1.0 ns | -31.0 ps at detailed placement, ideal clocks (arbiter FIFO check to word enable) | runs/psw_switch_placement.rst |
| clk period, hamden_psw | 1.0 ns | +28.5 ps at global placement with scan_en held low, -134.5 ps with it free in the flow; partitions from abstracts | runs/hamden_psw_placement.rst |
| words per cycle (testbench) | at least 1.0 | 0.992, open | `+test=workload`, commit bc5498c |
| headers per cycle (testbench) | at least 0.5 | 0.5 | `+test=workload`, commit bc5498c |
| completion latency (testbench) | at most 12 cycles | 11 | `+test=latency`, commit bc5498c |
| mutants caught, all / control | 26 of 30 / 14 of 20 | 28 / 17 (hamden_psw), 24 / 16 (psw_port, open), 26 / 17 (psw_switch) | `signoff run --only mutants` after commit fb3d4a8 |
| coverage, lines / branches | 90% / 90% | 99.6% / 98.6% (hamden_psw) | `signoff run --only coverage` after commit e46c6aa |
| synthesized cells, psw_port / psw_switch / top | 60,000 / 60,000 / 30,000 | 46,549 / 50,093 / 11,339, buffers included | synthesis of commit 60a2e51 (partitions), runs/hamden_psw_placement.rst (top) |
| utilization port / switch | 52% / 46% | 43.7% / 36.8% at placement, below target because the cores were sized before the ring buffers | runs/psw_port_placement.rst, runs/psw_switch_placement.rst |
| SLVT share per level | at most 35% | 3.9% (psw_port), 4 to 10% (psw_switch) at placement | same records |
| clock trees, routing, DRC, LVS, IR drop, hold after ECO | | not run | |

The header queue depth `HDR_QUEUE_DEPTH` is 6, the lowest of the accepted range, because the station is far above 110,000 cells at any depth (runs/first_synthesis.rst).

## Test command

    make test

CI runs it through `.ci/run`. It validates the locked limits, runs the unit testbenches in tests/unit, runs `signoff run --only lock,design,bench,mutants` on every level and mutants (the top-level testbench tb/hamden_psw_tb.sv with its eleven runs, the partitions tested where they stand), takes `psw_port` through global placement and `psw_switch` through synthesis with the ORFS flow, runs `signoff run --early` on both, and runs the floorplan check (scripts/check_floorplan.tcl) together with its failing cases in tests/cases. It took about 25 minutes on this machine before mutants were added, and mutants add about 5 minutes a level.

Other targets: `make model` runs the Murphi models (rumur), and `make -f flow/flow.mk STAGE LEVEL=LEVEL` runs the flow of one level (`synth`, `floorplan`, `place`, `detail_place`).

## Not checked yet

- The top level has been placed only against stand-in views of the partitions; its `--early` run is not in CI yet, because the top's synthesis waits for the partitions' abstracts.
- Gate-level simulation, equivalence, crossings, timing with parasitics, layout, power and the decks have not been run to a verdict on any level. Coverage was run once on the top (99.6% of lines, 98.6% of branches) and is not in CI yet.
- Known faults, each with a failing run or check that stays in: a lane whose sender drops `fab{l}_in_active` for two or three cycles inside a TLP returns one data credit too many per class (`+test=short_active`); words per cycle is 0.992 against 1.0, because an NP or CPL request behind a short posted TLP to the same destination waits for the posted grant; a backlogged payload buffer writes in 78% of cycles against its unit test's 85%.
- The review of the later changes (doc/design_review.rst) left three findings open: a skip warning held by a class that cannot receive words, completion latency above 12 when a header read is skipped twice, and outputs that stay active for two cycles after `rst_n` falls.

## Tools

The project needs `signoff` (the project's sign-off command), OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Yosys, Verilator, Icarus Verilog and rumur.
