# Hamden-PSW

Hamden-PSW is one station of a 64-lane PCIe Gen6 flit-mode switch: four x4 ports with segment-aware ID and address routing, a cross-segment tracker in every port, a switch partition with four inbound fabric lanes and a 256-bit crossbar, and AXI4-Lite registers. It is built in ASAP7 at 1.0 GHz as three levels: the port partition `psw_port` (four instances), the switch partition `psw_switch` and the top `hamden_psw`, with 28 SRAMs in all.

![psw_port final layout](runs/psw_port_final.png) ![psw_switch final layout](runs/psw_switch_final.png)

The specification is in doc/: the design plan (floorplan, clocking, pipeline, budgets), the interface specification (ports, registers, partition contracts, collisions, resets), the design review tables, the integration notes, the protocol models and the project's own checks. Run records are in runs/.

## Status

The design is not signed off. Both partitions were rebuilt to GDS with stacked SRAMs one row apart (flow of commit 3d2650a) and have a complete `signoff run` in both modes: `psw_port` passes 23 checks (slack, slew and five clock pins open) and `psw_switch` 23 (slack, slew, and the clock check with 94 ps of port-register skew and 65 ps of clock slew open); neither has a routing marker left. The partitions' chains shift, their netlists are known after reset, and they meet the SLVT and hold-buffer targets. The top has no GDS or sign-off yet. On development views it now meets setup and hold after its clock tree, with the configuration bus registered beside each partition, a reset register for each counter slot and delay cells for hold, and its detailed router passes the switch's pins since the top's M6 tracks were moved onto them; it has not been built on the partitions' final views. runs/fourth_pass.rst has the figures and causes, and signoff/pending lists every open item. The testbench passes with every locked goal met, on the RTL and on the partitions' gate-level netlists. The figures below name their run.

| target | limit | measured | run |
|---|---|---|---|
| clk period, psw_port | 1.0 ns | setup -15.9 ps, output setup -5.3 ps, hold +0.9 ps at FF, after extraction | sign-off of the port's final database, runs/fourth_pass.rst |
| clk period, psw_switch | 1.0 ns | setup -113.6 ps, output setup -21.3 ps, hold -1.7 ps at SS and -3.2 ps in shift mode, after extraction | sign-off of the switch's final database, runs/fourth_pass.rst |
| clk period, hamden_psw | 1.0 ns | setup +4.5 ps and hold +10.0 ps after the clock tree and 1,238 hold cells, on development views (the partitions' clock tree databases) with placement parasitics; not built on the final views | runs/fourth_pass.rst |
| words per cycle (testbench) | at least 1.0 | 1.000 | `signoff run --only bench` |
| headers per cycle (testbench) | at least 0.5 | 0.5 | `signoff run --only bench` |
| completion latency (testbench) | at most 12 cycles | 11 | `signoff run --only bench` |
| mutants caught, all / control | 85% / 70% | 28 / 17 of 30 / 20 (psw_port), 27 / 20 of 30 / 20 (psw_switch), 26 / 20 of 30 / 20 (hamden_psw) | `signoff run --only mutants` on the RTL of this landing |
| coverage, lines / branches | 90% / 90% | 100% / 99.85% (hamden_psw), 100% / 99.77% (psw_port), 100% / 99.46% (psw_switch) | `signoff run --only coverage` on the RTL of this landing |
| utilization port / switch | 52% / 46% | 52% (psw_port), 46% (psw_switch) | the partitions' final reports, runs/fourth_pass.rst |
| SLVT share | at most 35% | 3.9% (psw_port), 8.3% (psw_switch) | `make targets`, runs/fourth_pass.rst |
| hold buffers | under 10% of cell area | 2.83% (psw_port), 4.62% (psw_switch), before the ECO | `make targets`, runs/fourth_pass.rst |
| max slew | 160 ps | 252 ps at `link_tx_data[111]` (psw_port), 309 ps at `place16764/A` (psw_switch), SS | the partitions' sign-off, runs/fourth_pass.rst |
| IR drop | 2.0% per partition, 1.0% top | 0.27% VDD and 0.24% VSS (psw_port), 0.52% and 0.51% (psw_switch); the top's check not run | the partitions' sign-off |
| DRC, LVS | clean | DRC and LVS pass on both partitions, with no routing marker | the partitions' sign-off, runs/fourth_pass.rst |
| global route overflow | none | 0 (psw_port), 0 (psw_switch), 19,117 wire overflow with CUGR at the top on development views | runs/fourth_pass.rst |
| scan chains | about 1,000 flops | 10 x 750 (psw_port), 10 x 880 or 881 (psw_switch), 3 x 1,111 on clk and 1 x 179 on axi_clk (top's own) | runs/fourth_pass.rst, runs/hamden_psw_backend.rst |

The header queue depth `HDR_QUEUE_DEPTH` is 6, the lowest of the accepted range, because the station is far above 110,000 cells at any depth (runs/first_synthesis.rst).

## Test command

    make test

CI runs it through `.ci/run`. It validates the locked limits, runs the unit testbenches in tests/unit, runs `signoff run --only lock,design,bench,mutants,coverage` on every level (the top-level testbench tb/hamden_psw_tb.sv with its eleven runs, the partitions tested where they stand), takes `psw_port` through global placement with scan chains and `psw_switch` through synthesis, runs `signoff run --early` on all three levels (the top on a synthesis with the partitions as black boxes), runs the floorplan check (scripts/check_floorplan.tcl) and the four-state and target checks on what CI builds, each with its failing cases in tests/cases. A clean clone of commit c47db01 took 37 minutes on a heavily loaded machine.

Other targets: `make signoff` rebuilds every level to GDS and runs `signoff run` on each level and the project's own checks (`make checks`, doc/checks.rst); it has not completed yet. `make model` runs the Murphi models (rumur). `make power-sources` writes the top's feed points (signoff/hamden_psw.sources.toml) from its floorplan. `make -f flow/flow.mk STAGE LEVEL=LEVEL` runs one stage of a level (`synth`, `floorplan`, `place`, `detail_place`, `cts`, `route`, `final`, `views`).

## Not checked yet

- The top has no final database, so its sign-off, flat timing across the hierarchy, and the top's own checks (scan shift, four-state on its netlist, channels and insertion targets, IR share) have not run.
- The top's detailed router has run only its first pass (on development views, 6,040 violations); whether it converges is not known.
- The top's stock global router assigns the outbound lanes of ports 1 and 2 to M3 over the switch, which the switch's abstract blocks, and leaves M7 almost unused; CUGR routes them on M7 but leaves 19,117 units of overflow, mostly on M4 in the switch channel, and the repair after global routing is skipped at the top because CUGR leaves some routes incomplete.
- The top's hold repair uses the platform's HB delay cells, which it otherwise bars; the top's figures rest on development views, whose clock latency differs from the routed partitions'.
- A repair stage on the routed design was tried and made the port worse (runs/third_pass.rst); an ECO stage on sign-off's parasitics is not in the flow yet, so the partitions' slew and last setup and hold misses stay open. The switch's worst setup path starts at a fabric input pin.
- The switch's detailed router needs about 30 GB and the port's 19 GB, so the two must not route at once on this machine.
- The flow times `scan_en` at the shift period with multicycles; the integration notes state the scan protocol that this rests on, and no testbench asserts it.
- A bench that holds `rst_n` low from time zero sees the clk domain enter reset one edge late from a random start, because the synchronizer clears on the falling edge; the testbench lets both resets fall just after time zero.
- A backlogged payload buffer writes in 78% of cycles against its unit test's 85% (tests/unit/pending).
- Some surviving mutants have no test because the specification leaves their behaviour open or the design cannot reach it: the round-robin start after reset, the tracker's bank choice when both banks are free, a non-posted TLP above 16 words (16 NP data credits rule it out), and a port read ahead of its own write. Others were tried and not reached: the skip warning's arrival term, the lane's count of credits on their way, lane 0's NP ring count and a port's request bypass.
- One branch cannot be reached from the ports (the `rewind_stored` false arm in `payload_ring`), so coverage of branches stays under 100%.
- The flow's scan stitch exists twice, for the partitions and for the top.

## Tools

The project needs `signoff` (the project's sign-off command), OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Yosys, Verilator, Icarus Verilog and rumur.
