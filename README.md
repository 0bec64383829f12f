# Hamden-PSW

Hamden-PSW is one station of a 64-lane PCIe Gen6 flit-mode switch: four x4 ports with segment-aware ID and address routing, a cross-segment tracker in every port, a switch partition with four inbound fabric lanes and a 256-bit crossbar, and AXI4-Lite registers. It is built in ASAP7 at 1.0 GHz as three levels: the port partition `psw_port` (four instances), the switch partition `psw_switch` and the top `hamden_psw`, with 28 SRAMs in all.

![hamden_psw final layout](runs/hamden_psw_final.png)

The specification is in doc/: the design plan (floorplan, clocking, pipeline, budgets), the interface specification (ports, registers, partition contracts, collisions, resets), the design review tables, the integration notes, the protocol models and the project's own checks. Run records are in runs/.

## Status

The design is not signed off. The interface repairs of the eleventh pass (runs/eleventh_pass.rst) changed the RTL of every level after the last complete layout: the AXI slave's entry into `axi_rst_n`, the discard of TLPs at a fall of a partner's `ready`, zero words after a late framing fault and `ep` on a lane's header faults, the header rate after a stall and the tracker's allocation wait. The RTL is frozen again at commit 29f3fa4 (doc/plan.rst, RTL freeze), whose last changes touch only the switch's inbound lanes for the header rate of mixed lane traffic (runs/lane_header_rate.rst). The layout on it is not finished. The port is routed clean and signed off, open on slack (output setup -10.6 ps, setup -4.8 ps) and slew (67 pins), with every other check passed, and its ECO revision is repaired and waits for routing. The switch is routed clean, and a partial sign-off (slack, slew, routing) is open on setup -47.8 ps, output setup -31.2 ps, hold -1.8 ps and 64 slew pins, and no top has been built on the repaired RTL. The switch's and the top's layout figures below are therefore of the ninth and tenth passes, on the RTL before the repairs, and name their runs. On that RTL every level had a GDS and a complete `signoff run` in both modes: the tenth pass's top passed DRC, routing, LVS and every functional check and was open on slack (setup -60.0 ps on the configuration stages' answers to the bridge, hold -7.4 ps at FF), slew (126 pins) and the sign-off's IR model, and its first routed ECO revision changed 2.11% of its instances and was open on hold (-9.7 ps at 10 ps of uncertainty) and slew (1,008 pins over 120 ps). The constraints and the ECO flow changed with the repairs: the partitions' scan ports are timed in functional mode as the top times them, the top allows 20 ps of skew between the `clk` and `axi_clk` pins, and the top's ECO revision is now built and timed on the partitions' ECO revisions. signoff/pending lists every open item.

| target | limit | measured | run |
|---|---|---|---|
| clk period, psw_port | 1.0 ns | setup -4.8 ps, output setup -10.6 ps (`cfg_rdata`), hold +1.8 ps, after extraction; the ECO revision is not routed yet (-3.0 ps of setup in its repair's own view) | sign-off of the eleventh pass's port, runs/eleventh_pass.rst |
| clk period, psw_switch | 1.0 ns | setup -47.8 ps (an arbiter's rotation to its grant class), output setup -31.2 ps (crossbar to `p3_data`), hold -1.8 ps at FF, after extraction | partial sign-off of the eleventh pass's switch, runs/eleventh_pass.rst |
| clk period, hamden_psw | 1.0 ns | setup -60.0 ps (configuration stage of port 2 to the bridge), hold -7.4 ps at FF (link inputs of port 2), after extraction; ECO revision setup -27.8 ps, hold -9.7 ps at SS with 10 ps uncertainty | sign-off of the top of the tenth pass and partial sign-off of its ECO revision, runs/tenth_pass.rst |
| words per cycle (testbench) | at least 1.0 | 1.000 | clean-clone run of the test command on commit d2df9fc |
| headers per cycle (testbench) | at least 0.5 | 0.5, also after a 400-cycle stall of the destination on links and on lane 0; 0.496 to 0.500 over seeds 1 to 8 for mixed two-word traffic from every inbound lane after a stall, 0.500 without one (not in the testbench) | `signoff run --only bench` on the RTL of commit 29f3fa4; runs/lane_header_rate.rst |
| completion latency (testbench) | at most 12 cycles | 11 | clean-clone run of the test command on commit d2df9fc |
| mutants caught, all / control | 85% / 70% | 96.7% / 95% (psw_port), 93.3% / 100% (psw_switch), 93.3% / 100% (hamden_psw) | clean-clone run of the test command on commit d2df9fc (RTL of commit 29f3fa4) |
| coverage, lines / branches | 90% / 90% | 99.48% / 99.27% (hamden_psw), 99.08% / 98.92% (psw_port), 99.34% / 98.98% (psw_switch) | clean-clone run of the test command on commit d2df9fc |
| utilization port / switch | 52% / 46% | 52% (psw_port), 46% (psw_switch) | the floorplan check on the partitions' final databases, runs/fifth_pass.rst |
| top channels | at most 10 um | 9.504 um between ports, 8.100 um to the switch | `make targets`, runs/tenth_pass.rst |
| axi_clk alignment at the top | at most 30 ps | +32.7 ps on extracted parasitics | `make targets`, runs/tenth_pass.rst |
| SLVT share | at most 35% | 4.1% (psw_port), 8.5% (psw_switch), 6.0% (hamden_psw) | `make targets`, runs/tenth_pass.rst |
| hold buffers | under 10% of cell area | 2.48% (psw_port), 3.59% (psw_switch), 10.23% (hamden_psw), before the ECO; 3.25% in the port's ECO revision of the seventh pass | `make targets`, runs/seventh_pass.rst, runs/tenth_pass.rst |
| max slew | 160 ps, 120 ps after the ECO | 372.5 ps at `cfg_rdata[3]` (psw_port, 67 pins in both modes, eleventh pass), 289.9 ps at `place18174/A` (psw_switch, 64 pins, eleventh pass), 1.31 ns at `u_port1/scan_in[7]` (hamden_psw, 126 pins, one scan net routed round the die); 125.9 ps at `place15513/A` (psw_port ECO revision, 24 pins), 1,008 pins over 120 ps in the top's ECO revision, SS | sign-off, runs/seventh_pass.rst, runs/ninth_pass.rst, runs/tenth_pass.rst, runs/eleventh_pass.rst |
| clock-pin slew, port-register skew | 60 ps at TT, 50 ps | pass at every level | sign-off, runs/fifth_pass.rst, runs/eighth_pass.rst |
| IR drop | 2.0% per partition, 1.0% top | 0.31% VDD and 0.37% VSS (psw_port, eleventh pass), 0.74% and 0.73% (psw_switch); at the top 0.81% VDD and 1.02% VSS (north band) with each partition's power spread over its area (`make top-ir`), 4.60% and 4.51% in the sign-off's model of a partition as one node | sign-off, runs/eleventh_pass.rst, runs/fifth_pass.rst; `make top-ir` and sign-off, runs/tenth_pass.rst |
| DRC, LVS | clean | DRC and LVS pass on the eleventh pass's port, the ninth pass's switch and the seventh pass's port ECO revision; the tenth pass's top routes clean and passes DRC and LVS | sign-off, runs/seventh_pass.rst, runs/ninth_pass.rst, runs/tenth_pass.rst, runs/eleventh_pass.rst |
| global route overflow | none | 0 (psw_port), 0 (psw_switch), 3,942 wire overflow with CUGR at the top, left to the detailed router, which ends clean | runs/fifth_pass.rst, runs/tenth_pass.rst |
| scan chains | about 1,000 flops | 10 x 750 (psw_port), 10 x 880 or 881 (psw_switch), 3 x 1,236 on clk and 1 x 179 on axi_clk (top's own), all 54 shifting through the top's final netlist | runs/fourth_pass.rst, `make scan-shift`, runs/tenth_pass.rst |

The header queue depth `HDR_QUEUE_DEPTH` is 6, the lowest of the accepted range, because the station is far above 110,000 cells at any depth (runs/first_synthesis.rst).

## Test command

    make test

CI runs it through `.ci/run`. It validates the locked limits, runs the unit testbenches in tests/unit, runs `signoff run --only lock,design,bench,mutants,coverage` on every level (the top-level testbench tb/hamden_psw_tb.sv with its twelve runs, the partitions tested where they stand), takes `psw_port` through global placement with scan chains and `psw_switch` through synthesis, runs `signoff run --early` on all three levels (the top on a synthesis with the partitions as black boxes), runs the floorplan check (scripts/check_floorplan.tcl) and the four-state and target checks on what CI builds, each with its failing cases in tests/cases. A clean clone of commit d2df9fc passed it in about 34 minutes beside the port's ECO route and the switch's detailed route.

Other targets: `make signoff` rebuilds every level to GDS and runs `signoff run` on each level and the project's own checks (`make checks`, doc/checks.rst); it has not completed yet. `make -f flow/flow.mk eco LEVEL=LEVEL` makes a partition's ECO revision from its routed database and `make -f flow/hamden_psw/top.mk eco` the top's (doc/plan.rst, ECO revision). `make model` runs the Murphi models (rumur). `make -f flow/hamden_psw/top.mk grt_probe` routes a copy of the top's placed database globally and counts the outbound lanes that leave the straight way (runs/sixth_pass.rst). `make top-ir` measures the top's static IR drop with each partition's power drawn at its pins (doc/checks.rst, Top IR drop). `make power-sources` writes the top's feed points (signoff/hamden_psw.sources.toml) from its floorplan. `make -f flow/flow.mk STAGE LEVEL=LEVEL` runs one stage of a level (`synth`, `floorplan`, `place`, `detail_place`, `cts`, `route`, `final`, `views`).

## Not checked yet

- The layout on the repaired RTL is not finished. Only the port has a GDS and a sign-off; its ECO revision is repaired and was in detailed routing at this commit, the switch is routed with no complete sign-off, and no top has been built, and `make checks` has not run on it. The top's ECO revision on the partitions' ECO views and the project's checks of every ECO revision (`VARIANT=eco`) have not run at all.
- The header rate after a stall rests on the payload buffers holding freed credits back and on a backlog drain that starts at 16 unread words, in a lane also at its skip warning, and ends below 8, levels set by measurement on the workload run. At seed 1, which the sign-off runs, every stall phase keeps a header every two cycles. Copies of the workload run at seeds 1 to 8 read 0.491 to 0.500 for mixed two-word traffic from every link and 0.496 to 0.500 for mixed two-word traffic from every inbound lane after a stall (0.500 without one), so the lane case stays out of the testbench as tests/cases/lane_header_rate.patch, which reads 0.499 at seed 1. The losses left are slow releases after single warnings, from the NP rings in the lanes and from the ports' own buffers on the links (runs/lane_header_rate.rst). Three attempts have now missed this part of the requirement (the held credits of a crowded class, the ports' backlog drain, and the lanes' request timing and backlog drain), and 0.496 is its best figure. Because the sign-off's bench at seed 1 meets 0.5, the sign-off has no item for it, so it is listed here and not in signoff/pending.
- A second crossing request into a tracker bank that never idles (completions every two cycles, the other bank full) waits for the first one's completion, with every TLP behind it in the egress FIFO (`+test=tracker` holds it for 384 cycles).
- `TRACKER_EPOCH` accepts the values 0 to 3, which the specification does not cover.
- One surviving mutant has no test at the top's ports: the posted term of port 2's skip warning (bit 0 of `ring_risk & (arriving | ring_full)` in `ingress_buffer`). The port's unit testbench catches it with its check of a ring's own warning, which looks inside the block, and the sign-off does not count that testbench.
- In sign-off the partitions' scan multicycles apply only once the netlist has scan flops, so the early check of the switch's synthesized netlist reads the scan ports without them.
- The top's repair after global routing is skipped because CUGR leaves some routes incomplete, so the configuration stages' read data and the lane controls keep the wires of their placement. The channel above the ports is the top's most crowded routing; nets that CUGR sends round the die get straight guides (flow/hamden_psw/grt_post.tcl), clock hops as soon as they run 20 um long, and since commit 11e901c also nets to partition pins on M5 or below, after a scan net of the tenth pass's top took 620 um for 65 um (1.31 ns of slew); no top has been routed with that change yet.
- The sign-off's IR check models each partition as one node tied to the middle of each of its pin shapes, which puts the switch's whole current on one line at its centre (4.60% on VDD). That item stays open as a fault of the check, and the project's own check, `make top-ir`, stands in with each partition's power spread over its area. On the tenth pass's top it reads VDD 0.81% and VSS 1.02%, at the north band, whose first VSS feed row of the assumed M8 grid lies 34 um below the edge and whose M7 carries the outbound lanes of ports 1 and 2; the south band's extra straps took the south strip from 1.86% (eighth pass) out of the worst place.
- The top's detailed route ends clean since M7 is kept off the switch's side pins (commit d2ff4da); the tenth pass's top passes the sign-off's routing and LVS checks. It passes DRC as well.
- In the flat timing of the tenth pass's top the levels' mean clock arrivals spread 26.0 ps at the slow corner (52.1 ps on the eighth pass's top), within the 50 ps that the boundary budgets leave. The bridge's registers in the west region take their clock 85 ps before the mean of the top's registers, which is most of the top's setup miss on the configuration path, and axi_clk lands 32.7 ps after clk at the top's registers against 30 ps.
- The top's ECO revision of the tenth pass has had a partial sign-off only (frozen items, parasitics, slack, electrical, routing), since the full run takes about two hours. It changed 2.11% of the instances with its hold repair aimed 5 ps over the 10 ps uncertainty (at the flow's 10 ps margin the repair of the ninth pass's top changed 3.54%), and it leaves hold 9.7 ps short at SS and 1,008 pins over 120 ps. The outbound lanes, about 200 um of M7 from each port's output buffer to the fabric pipeline, are held from repair so that no buffer lands over the switch, and the ports size those drivers for the 10 fF load of their own constraints, so the lanes exceed 120 ps at both ends. It has no shift-mode pass, because the top's scan ports take their delays from a reference pin that OpenSTA cannot set a second time in a session; the sign-off of the ECO revision judges shift mode. The repair session's own setup report reads +5.2 ps after setup repair and -28.0 ps once the sign-off's parasitics are read again, since repair estimates every net at a resized cell.
- The top's hold repair uses the platform's HB delay cells, which it otherwise bars. Its hold buffers take 10.23% of the top's cell area before the ECO, against under 10% after it: the link and fabric inputs have no minimum input delay and get no common-path credit against about 570 ps of clock latency at FF.
- The partition clock-tree change cost the port 25 ps of setup at sign-off. The tree is frozen in the ECO, whose repair won back 3.2 ps (setup -36.6 ps against -39.8 ps).
- The switch's ECO revision is not routed: the repair of the rebuilt switch changed 2.37% of its instances and ended at -13.94 ps of setup and +10.0 ps of hold at 10 ps uncertainty in its own view. Its detailed route needs about 30 GB and has not found a slot beside the top's routes and sign-offs.
- The port's ECO revision leaves 24 pins over the 120 ps slew limit (worst 125.9 ps) in its sign-off of the seventh pass; its repair left the reset distribution below `reset_hold` over the limit in its own view, because that flop may not be resized. The ECO script has changed since (commit a986acf); the port's repair was run again (1.89% of its instances), its first route was stopped when the machine ran out of memory, and the revision has not been signed off again.
- `make signoff` has not been run from a clean checkout. Serially it needs about 13 hours of routing and sign-off on this machine, longer than one session, so each level has been rebuilt and signed off in stages from committed files instead.
- The switch's detailed router needs about 30 GB, the port's 19 GB and the top's 21 GB (on twelve threads), and the top's sign-off about 13 GB, so the switch must route alone on this machine. `ROUTE_LOCK=FILE` holds every level's detailed route behind a lock file.
- The flow times `scan_en` at the shift period with multicycles; the integration notes state the scan protocol that this rests on, and no testbench asserts it.
- A bench that holds `rst_n` low from time zero sees the clk domain enter reset one edge late from a random start, because the synchronizer clears on the falling edge; the testbench lets both resets fall just after time zero.
- Some surviving mutants have no test because the specification leaves their behaviour open or the design cannot reach it:
  - The round-robin start after reset (a reset value of `source_after` in an arbiter). The specification asks for round robin and leaves its first pick open.
  - The tracker's bank choice when both banks are free (`alloc_bank1` taking bank 1 whenever it is ready). An allocation may take any bank with a free entry and an empty staging register, and the tag names the bank it took.
  - Bit 5 of a lane's NP request words in a request queue. A non-posted TLP is never longer than 16 words, because a receiver returns 16 NP data credits, so the bit is always zero.
  - The reset of the non-posted ring's input registers (`stored`, `was_read`, `was_rewound`, `was_retired`). They load the ring's write, read, rewind and retire inputs at every edge, which come from registers that are in reset, and every reset holds a partition for two edges or more, so they match from the second edge of a reset.
  - Bit 6 of the read count in the posted ring's `rewind_stored`. A rewind comes only with the read of a broadcast copy's last word, which is still counted unread in the next cycle, so `rewind_stored` is always true there, and a copy of at most 33 words never brings the count to 64.
  - A port read ahead of its own write.
  Others were tried and not reached: the skip warning's arrival term and a port's request bypass.
- One branch cannot be reached from the ports (the `rewind_stored` false arm in `payload_ring`), so coverage of branches stays under 100%.
- The flow's scan stitch exists twice, for the partitions and for the top.

## Tools

The project needs `signoff` (the project's sign-off command), OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Yosys, Verilator, Icarus Verilog and rumur.
