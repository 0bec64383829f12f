# Hamden-PSW

Hamden-PSW is one station of a 64-lane PCIe Gen6 flit-mode switch: four x4 ports with segment-aware ID and address routing, a cross-segment tracker in every port, a switch partition with four inbound fabric lanes and a 256-bit crossbar, and AXI4-Lite registers. It is built in ASAP7 at 1.0 GHz as three levels: the port partition `psw_port` (four instances), the switch partition `psw_switch` and the top `hamden_psw`, with 28 SRAMs in all.

![hamden_psw final layout](runs/hamden_psw_final.png)

The specification is in doc/: the design plan (floorplan, clocking, pipeline, budgets), the interface specification (ports, registers, partition contracts, collisions, resets), the design review tables, the integration notes, the protocol models and the project's own checks. Run records are in runs/.

## Status

The design is not signed off. Every level has a GDS and a complete `signoff run` in both modes, and the RTL is frozen (doc/plan.rst, RTL freeze). In the ninth pass (runs/ninth_pass.rst) the switch was rebuilt with 0.4 um deep west and east pins, for the shorts that the eighth pass's top left at its shallow pins (20 router markers, four LVS shorts); it routed clean and its sign-off is open on slack (output setup -48.1 ps) and slew (63 pins) alone, for its ECO stage, whose repair changed 2.37% of its instances and whose route has not run. The top's clock trunk now has 50 um hops along the channel above the ports, where the eighth pass's extracted hops were twice as slow as in the north band, its clock spines are spread along the band, and its grid has three more VSS straps per pair in the south band: on the eighth pass's top the own IR check's VSS figure fell from 1.76% to 1.20% with them. The top got an ECO stage; its trial on the eighth pass's top closed setup and hold in its own view but changed 6.48% of the instances against the 3% goal. The top was rebuilt on the new switch to GDS: its detailed route ends with 8 markers (20 before), all shorts where top wires enter the switch's west edge beside their own pins, and the flow's own report reads setup -46.9 ps and hold -7.1 ps; it has not been signed off since the eighth pass (setup -51.2 ps, hold -29.5 ps, 132 slew pins, four LVS shorts). The port's ECO revision is signed off with hold met at 10 ps. signoff/pending lists every open item, and the figures below name their run.

| target | limit | measured | run |
|---|---|---|---|
| clk period, psw_port | 1.0 ns | setup -39.8 ps, output setup -1.8 ps, hold met (base); setup -36.6 ps, hold met at 10 ps uncertainty (ECO revision), after extraction | sign-off of the port with the new lane pins, runs/sixth_pass.rst; sign-off of its ECO revision, runs/seventh_pass.rst |
| clk period, psw_switch | 1.0 ns | setup -14.6 ps, output setup -48.1 ps (end of scan chain 8), hold -3.6 ps at SS, after extraction | sign-off of the switch with the deeper pins, runs/ninth_pass.rst |
| clk period, hamden_psw | 1.0 ns | setup -51.2 ps (configuration stage of port 3 to the bridge), hold -25.5 ps at SS and -29.5 ps at FF (link inputs of port 2), after extraction | sign-off of the top of the eighth pass, runs/eighth_pass.rst |
| words per cycle (testbench) | at least 1.0 | 1.000 | `signoff run --only bench` |
| headers per cycle (testbench) | at least 0.5 | 0.5 | `signoff run --only bench` |
| completion latency (testbench) | at most 12 cycles | 11 | `signoff run --only bench` |
| mutants caught, all / control | 85% / 70% | 28 / 17 of 30 / 20 (psw_port), 27 / 20 of 30 / 20 (psw_switch), 26 / 20 of 30 / 20 (hamden_psw) | the levels' sign-off on the frozen RTL, runs/fifth_pass.rst |
| coverage, lines / branches | 90% / 90% | 100% / 99.85% (hamden_psw), 100% / 99.77% (psw_port), 100% / 99.46% (psw_switch) | `signoff run --only coverage` on the frozen RTL |
| utilization port / switch | 52% / 46% | 52% (psw_port), 46% (psw_switch) | the floorplan check on the partitions' final databases, runs/fifth_pass.rst |
| top channels | at most 10 um | 9.504 um between ports, 8.100 um to the switch | `make targets`, runs/eighth_pass.rst |
| axi_clk alignment at the top | at most 30 ps | +29.5 ps on extracted parasitics | `make targets`, runs/eighth_pass.rst |
| SLVT share | at most 35% | 3.9% (psw_port), 8.5% (psw_switch), 6.3% (hamden_psw) | `make targets`, runs/fifth_pass.rst, runs/eighth_pass.rst |
| hold buffers | under 10% of cell area | 2.82% (psw_port), 3.30% (psw_switch), 8.67% (hamden_psw), before the ECO; 3.25% in the port's ECO revision | `make targets`, runs/fifth_pass.rst, runs/seventh_pass.rst, runs/eighth_pass.rst |
| max slew | 160 ps, 120 ps after the ECO | 228 ps at `_52771_/A2` (psw_port, 49 pins; 255 ps at `link_tx_data[87]` in shift mode), 290 ps at `place16775/A` (psw_switch, 63 pins), 499 ps at `u_port1/fab_out_data_credit[0]` (hamden_psw, 132 pins); 125.9 ps at `place15513/A` (psw_port ECO revision, 24 pins), SS | sign-off, runs/sixth_pass.rst, runs/seventh_pass.rst, runs/eighth_pass.rst, runs/ninth_pass.rst |
| clock-pin slew, port-register skew | 60 ps at TT, 50 ps | pass at every level | sign-off, runs/fifth_pass.rst, runs/eighth_pass.rst |
| IR drop | 2.0% per partition, 1.0% top | 0.28% VDD and 0.25% VSS (psw_port), 0.74% and 0.73% (psw_switch); at the top 0.89% VDD and 1.86% VSS with each partition's power at its pins (`make top-ir` on the eighth pass's top), 1.20% VSS on that top with the south band's straps added and the partitions' power spread by area, 4.60% and 4.50% in the sign-off's model of a partition as one node | sign-off, runs/fifth_pass.rst; `make top-ir` and sign-off, runs/eighth_pass.rst; trial, runs/ninth_pass.rst |
| DRC, LVS | clean | DRC and LVS pass on both partitions (the switch with its deeper pins) and on the port's ECO revision; the eighth pass's top passes DRC, and its LVS finds four shorts at the switch's west and east edges | sign-off, runs/seventh_pass.rst, runs/eighth_pass.rst, runs/ninth_pass.rst |
| global route overflow | none | 0 (psw_port), 0 (psw_switch), 3,675 wire overflow with CUGR at the top rebuilt on the new switch (2,965 in the eighth pass), left to the detailed router | runs/fifth_pass.rst, runs/ninth_pass.rst |
| scan chains | about 1,000 flops | 10 x 750 (psw_port), 10 x 880 or 881 (psw_switch), 3 x 1,236 on clk and 1 x 179 on axi_clk (top's own), all 54 shifting through the top's final netlist | runs/fourth_pass.rst, `make scan-shift`, runs/eighth_pass.rst |

The header queue depth `HDR_QUEUE_DEPTH` is 6, the lowest of the accepted range, because the station is far above 110,000 cells at any depth (runs/first_synthesis.rst).

## Test command

    make test

CI runs it through `.ci/run`. It validates the locked limits, runs the unit testbenches in tests/unit, runs `signoff run --only lock,design,bench,mutants,coverage` on every level (the top-level testbench tb/hamden_psw_tb.sv with its eleven runs, the partitions tested where they stand), takes `psw_port` through global placement with scan chains and `psw_switch` through synthesis, runs `signoff run --early` on all three levels (the top on a synthesis with the partitions as black boxes), runs the floorplan check (scripts/check_floorplan.tcl) and the four-state and target checks on what CI builds, each with its failing cases in tests/cases. A clean clone of commit 4d65b06 passed it in about 32 minutes beside the top's detailed route.

Other targets: `make signoff` rebuilds every level to GDS and runs `signoff run` on each level and the project's own checks (`make checks`, doc/checks.rst); it has not completed yet. `make -f flow/flow.mk eco LEVEL=LEVEL` makes a partition's ECO revision from its routed database and `make -f flow/hamden_psw/top.mk eco` the top's (doc/plan.rst, ECO revision). `make model` runs the Murphi models (rumur). `make -f flow/hamden_psw/top.mk grt_probe` routes a copy of the top's placed database globally and counts the outbound lanes that leave the straight way (runs/sixth_pass.rst). `make top-ir` measures the top's static IR drop with each partition's power drawn at its pins (doc/checks.rst, Top IR drop). `make power-sources` writes the top's feed points (signoff/hamden_psw.sources.toml) from its floorplan. `make -f flow/flow.mk STAGE LEVEL=LEVEL` runs one stage of a level (`synth`, `floorplan`, `place`, `detail_place`, `cts`, `route`, `final`, `views`).

## Not checked yet

- The top's repair after global routing is skipped because CUGR leaves some routes incomplete, so the configuration stages' read data and the lane controls keep the wires of their placement. The channel above the ports is the top's most crowded routing; ten nets that CUGR sent round the die get straight guides (flow/hamden_psw/grt_post.tcl), clock hops as soon as they run 20 um long. In the eighth pass's extracted tree the channel trunk's 100 um hops took 46 to 70 ps at FF against about 30 ps in the north band; the ninth pass's tree has 50 um hops there, not yet measured after extraction.
- The sign-off's IR check models each partition as one node tied to the middle of each of its pin shapes, which puts the switch's whole current on one line at its centre (4.60% on VDD). That item stays open as a fault of the check, and the project's own check, `make top-ir`, stands in with each partition's power spread over the vias on its pins. On the eighth pass's top it read VSS 1.86% in the south strip, 33 um from the nearest VSS feed row of the assumed M8 grid; with three more VSS straps per pair in the south band (flow/hamden_psw/south_straps.tcl) and each partition's power spread over its area, the same top reads 1.20%, now at a clock spine in the north band, whose first VSS row is 34 um from the edge as well but which carries the outbound lanes on M7 and gets no extra straps. The rebuilt top has not been measured.
- The eighth pass's top has 20 router markers and four LVS shorts at the switch's west and east edges, next to its 0.084 um deep pins. The switch now has 0.4 um pins, and the top rebuilt on it ends its detailed route with 8 markers, all M6 shorts where a top net's wire runs up to 0.235 um into the switch on a neighbouring pin's track (runs/ninth_pass.rst); that top has not been signed off.
- In the flat timing of the eighth pass's top the levels' mean clock arrivals spread 52.1 ps at the slow corner against the 50 ps that the boundary budgets leave (46.3 ps at the fast corner). The ninth pass's trunk change is meant for it and has not been measured.
- The top's ECO stage has only been tried, on the eighth pass's top: its repair changed 6.48% of the instances (2,262 hold cells at the ports' link inputs) against the 3% goal. It has no shift-mode pass, because the top's scan ports take their delays from a reference pin that OpenSTA cannot set a second time in a session; the sign-off of the ECO revision judges shift mode. The repair session's own setup report after the short-branch hold step reads far below the written database's (-1,350 ps against +5.3 ps on the top, -1,115 ps against -13.94 ps on the switch in a fresh session), from its unplaced buffers.
- The top's hold repair uses the platform's HB delay cells, which it otherwise bars.
- The partition clock-tree change cost the port 25 ps of setup at sign-off. The tree is frozen in the ECO, whose repair won back 3.2 ps (setup -36.6 ps against -39.8 ps).
- The switch's ECO revision is not routed: the repair of the rebuilt switch changed 2.37% of its instances and ended at -13.94 ps of setup and +10.0 ps of hold at 10 ps uncertainty in its own view. Its detailed route needs about 30 GB and cannot run beside the top's. The top has no ECO revision.
- The port's ECO revision leaves 24 pins over the 120 ps slew limit (worst 125.9 ps); its repair left the reset distribution below `reset_hold` over the limit in its own view, because that flop may not be resized.
- `make signoff` has not been run from a clean checkout. Serially it needs about 13 hours of routing and sign-off on this machine, longer than one session, so each level has been rebuilt and signed off in stages from committed files instead.
- The switch's detailed router needs about 30 GB, the port's 19 GB and the top's 21 GB (on twelve threads), and the top's sign-off about 13 GB, so the switch must route alone on this machine. `ROUTE_LOCK=FILE` holds every level's detailed route behind a lock file.
- The flow times `scan_en` at the shift period with multicycles; the integration notes state the scan protocol that this rests on, and no testbench asserts it.
- A bench that holds `rst_n` low from time zero sees the clk domain enter reset one edge late from a random start, because the synchronizer clears on the falling edge; the testbench lets both resets fall just after time zero.
- A backlogged payload buffer writes in 78% of cycles against its unit test's 85% (tests/unit/pending).
- Some surviving mutants have no test because the specification leaves their behaviour open or the design cannot reach it: the round-robin start after reset, the tracker's bank choice when both banks are free, a non-posted TLP above 16 words (16 NP data credits rule it out), and a port read ahead of its own write. Others were tried and not reached: the skip warning's arrival term, the lane's count of credits on their way, lane 0's NP ring count and a port's request bypass.
- One branch cannot be reached from the ports (the `rewind_stored` false arm in `payload_ring`), so coverage of branches stays under 100%.
- The flow's scan stitch exists twice, for the partitions and for the top.

## Tools

The project needs `signoff` (the project's sign-off command), OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Yosys, Verilator, Icarus Verilog and rumur.
