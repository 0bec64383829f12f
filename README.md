# Hamden-PSW

Hamden-PSW is one station of a 64-lane PCIe Gen6 flit-mode switch: four x4 ports with segment-aware ID and address routing, a cross-segment tracker in every port, a switch partition with four inbound fabric lanes and a 256-bit crossbar, and AXI4-Lite registers. It is built in ASAP7 at 1.0 GHz as three levels: the port partition `psw_port` (four instances), the switch partition `psw_switch` and the top `hamden_psw`, with 28 SRAMs in all.

![hamden_psw final layout, eleventh pass](runs/hamden_psw_eleventh.png)

![psw_port final layout, fifteenth pass](runs/psw_port_fifteenth.png)

The specification is in doc/: the design plan (floorplan, clocking, pipeline, budgets), the interface specification (ports, registers, partition contracts, collisions, resets), the design review tables, the integration notes, the protocol models and the project's own checks. Run records are in runs/.

## Status

The design is not signed off, and `make signoff` has not yet run to its end from a clean checkout. The RTL changed at commit 1327265 for five repairs of throughput and ordering, at commit 67b1489 for a lane's stale posted stamp, and at commit 59b242f for four more: a port's own transfer to its lane reads its header at edge 6 at the earliest, so a framing fault up to position 5 sets `ep`; the switch holds a port's non-posted words to 9 of its 12 egress FIFO words, so posted requests and completions pass requests that wait for a tracker entry; the receive regions give 48, 16 and 64 data credits again; and a class stuck at a slow destination no longer starts a drain at each of its TLPs. Each has a testbench case that fails on the RTL before it (runs/rtl_repairs.rst, runs/sixteenth_pass.rst). The RTL is frozen at commit 59b242f (doc/plan.rst, RTL freeze), and no level of it has been laid out to its end: the last layouts that finished are the fifteenth pass's port (RTL of commit 1327265) and the thirteenth and eleventh passes' switch and top (RTL of commit 29f3fa4), whose figures stand in the tables below. signoff/pending lists every open item with its figure and run.

| level | layout on the current flow | last sign-off | runs/signoff.csv |
|---|---|---|---|
| psw_port | fifteenth pass, routed clean (RTL of commit 1327265, the same port RTL as the frozen one) | OPEN on slack (output setup -16.3 ps at `cfg_rdata`, setup -7.0 ps) and slew (65 pins), every other check passes (fifteenth pass) | that sign-off |
| psw_port ECO revision | not made on the fifteenth pass's port | the two-round revision of the eleventh pass (RTL of commit 29f3fa4), OPEN on 0.2 ps of output setup and five pins over 120 ps | the two-round revision, which the current flow no longer makes |
| psw_switch | the frozen RTL has not been laid out; the switch of commit 1327265 reached global routing in the fifteenth pass with -4.55 ps at one endpoint and `evt_lane_tlp` met | the thirteenth pass (RTL of commit 29f3fa4): OPEN on output setup (-27.6 ps at `evt_lane_tlp`, whose budget has changed since), hold (-2.6 ps at FF) and slew (27 pins), every other check passes | that sign-off |
| psw_switch ECO revision | not made | none | none |
| hamden_psw | not built on the partitions' hand-off views of the frozen RTL; the fifteenth pass's top on the partitions' clock-tree abstracts ended detailed routing with two M6 shorts and reached the routing session of its clock trim (runs/fifteenth_pass.rst) | the eleventh pass's top (RTL of commit 29f3fa4), built before the trim: OPEN on slack (setup -68.3 ps, hold -12.8 ps at FF), slew (69 pins), port-register skew (59.0 ps) and the sign-off's IR model | the tenth pass's top, on RTL from before the freeze |
| hamden_psw ECO revision | not made | partial sign-off of the tenth pass's revision only | none |

The ECO revision of a level is made in rounds, each repairing the routed round before it on that round's own extraction (doc/plan.rst, ECO revision). The top's ECO revision is built on the partitions' ECO views.

| target | limit | measured | run |
|---|---|---|---|
| clk period, psw_port | 1.0 ns | setup -7.0 ps (5 endpoints), output setup -16.3 ps (22 endpoints, `cfg_rdata`), hold met, after extraction, on the RTL of commit 1327265; on the eleventh pass's port (RTL of commit 29f3fa4) -4.8 ps and -10.6 ps, and its ECO revision (two rounds) output setup -0.2 ps at `cfg_rdata[28]`, setup and hold otherwise met | sign-off of the fifteenth pass's port, runs/fifteenth_pass.rst; sign-off of the eleventh pass's port and ECO revision, runs/eleventh_pass.rst |
| clk period, psw_switch | 1.0 ns | on the thirteenth pass's switch (RTL of commit 29f3fa4) setup met inside the switch, output setup -27.6 ps (16 endpoints, `lane[2].receiver.tlp_received` to `evt_lane_tlp[2]`) and hold -2.6 ps at FF after extraction; the counter events have a budget of their own since, and the switch of commit 1327265 read -4.55 ps at one endpoint at global routing, with `evt_lane_tlp` met by 108.7 ps or more on placement estimates | sign-off of the thirteenth pass's switch, runs/thirteenth_pass.rst; global routing of the fifteenth pass's switch, runs/fifteenth_pass.rst |
| clk period, hamden_psw | 1.0 ns | setup -68.3 ps (fabric lane inputs into the fabric pipeline), hold -12.8 ps at FF (link inputs into the ports) and -10.5 ps at TT, after extraction; flat timing -78.5 ps and -16.3 ps; the tenth pass's ECO revision read setup -27.8 ps and hold -9.7 ps at SS with 10 ps uncertainty | sign-off and `make flat-sta` of the eleventh pass's top, runs/eleventh_pass.rst; partial sign-off of the tenth pass's ECO revision, runs/tenth_pass.rst |
| words per cycle (testbench) | at least 1.0 | 1.000 in the workload's sustained phase; 0.720 on a link whose completions go to a destination that takes one at a time beside posted writes to another port, and 0.875 with the classes swapped (`slow_class_words_per_cycle`, the least of that series, open) | `signoff run --only lock,design,bench,goals` on commit 594541f (RTL of commit 59b242f), runs/sixteenth_pass.rst |
| headers per cycle (testbench) | at least 0.5 | 0.5 on every link and inbound lane in the least 2,000-cycle window, for one-word TLPs without a stall and for two-word TLPs after a 400-cycle stall (configuration writes, and mixed classes at three draws); the same at seeds 1 to 10 on the RTL of commit 1327265 | the workload and credits runs on commit 594541f (RTL of commit 59b242f); copies of them at seeds 1 to 10 on the RTL of commit 1327265, runs/rtl_repairs.rst |
| completion latency (testbench) | at most 12 cycles | 11 | `signoff run --only lock,design,bench,goals` on commit 594541f |
| mutants caught, all / control | 85% / 70% | 96.7% / 85.0% (psw_port), 93.3% / 100% (psw_switch), 100% / 100% (hamden_psw) | clean-clone run of the test command on commit c785c97 (RTL of commit 59b242f) |
| coverage, lines / branches | 90% / 90% | 99.67% / 99.50% (hamden_psw), 99.45% / 99.28% (psw_port), 99.39% / 99.05% (psw_switch) | clean-clone run of the test command on commit c785c97 |
| utilization port / switch | 52% / 46% | 52% (psw_port), 46% (psw_switch) | the floorplan check on the partitions' final databases, runs/fifth_pass.rst |
| top channels | at most 10 um | 9.504 um between ports, 8.100 um to the switch | `make targets`, runs/tenth_pass.rst |
| axi_clk alignment at the top | at most 30 ps | +64.7 ps on extracted parasitics | `make targets`, runs/eleventh_pass.rst |
| SLVT share | at most 35% | 3.8% (psw_port), 10.4% (psw_switch), 8.4% (hamden_psw) | `make targets`, runs/eleventh_pass.rst; the switch's on the thirteenth pass, runs/thirteenth_pass.rst |
| hold buffers | under 10% of cell area | 3.08% (psw_port), 3.59% (psw_switch, thirteenth pass), 8.91% (hamden_psw), before the ECO; 3.86% in the port's ECO revision of the eleventh pass (the switch's and the top's ECO revisions do not exist yet) | `make targets`, runs/eleventh_pass.rst, runs/thirteenth_pass.rst |
| max slew | 160 ps, 120 ps after the ECO | 252.1 ps at `output641/A` (psw_port, 65 pins in both modes, fifteenth pass), 186.2 ps at `input1442/A` (psw_switch, 27 pins, thirteenth pass), 530.2 ps at `u_port0/fab_out_data_credit[0]` (hamden_psw, 69 pins); 123.9 ps at `u_egress_fmt.link_tx_data[65]/D` (psw_port ECO revision, 5 pins over 120 ps); 1,008 pins over 120 ps in the tenth pass's top ECO revision, SS | sign-off, runs/fifteenth_pass.rst, runs/eleventh_pass.rst, runs/thirteenth_pass.rst, runs/tenth_pass.rst |
| clock-pin slew, port-register skew | 60 ps at TT, 50 ps | pass on the partitions; the top's port-register skew is 59.0 ps (fabric pipeline registers early at SS) | sign-off, runs/eleventh_pass.rst |
| IR drop | 2.0% per partition, 1.0% top | 0.31% VDD and 0.37% VSS (psw_port), 0.62% and 0.54% (psw_switch); at the top 0.91% VDD and 1.05% VSS (north band, at the north trunk's delay buffers) with each partition's power spread over its area (`make top-ir`), 4.65% and 4.56% in the sign-off's model of a partition as one node | sign-off and `make top-ir`, runs/eleventh_pass.rst |
| DRC, LVS | clean | DRC and LVS pass on the eleventh pass's port, switch and port ECO revision; the eleventh pass's top routes clean and passes LVS, and its DRC had not finished; the tenth pass's top passed DRC | sign-off, runs/eleventh_pass.rst, runs/tenth_pass.rst |
| global route overflow | none | 0 (psw_port), 0 (psw_switch), 3,644 wire overflow with CUGR at the top, left to the detailed router, which ends clean | runs/eleventh_pass.rst |
| scan chains | about 1,000 flops | 10 x 765 or 766 (psw_port), 10 x 902 or 903 (psw_switch), 3 x 1,240 on clk and 1 x 177 on axi_clk (top's own), all 54 shifting through the top's final netlist | `make scan-shift`, runs/eleventh_pass.rst |

The header queue depth `HDR_QUEUE_DEPTH` is 6, the lowest of the accepted range, because the station is far above 110,000 cells at any depth (runs/first_synthesis.rst).

## Test command

    make test

CI runs it through `.ci/run`. It validates the locked limits, runs the unit testbenches in tests/unit, runs `signoff run --only lock,design,bench,mutants,coverage` on every level (the top-level testbench tb/hamden_psw_tb.sv with its twelve runs, the partitions tested where they stand), takes `psw_port` through global placement with scan chains and `psw_switch` through synthesis, runs `signoff run --early` on all three levels (the top on a synthesis with the partitions as black boxes), runs the floorplan check (scripts/check_floorplan.tcl) and the four-state and target checks on what CI builds, each with its failing cases in tests/cases. A clean clone of commit c785c97 passed it in 35 minutes beside the partitions' global routing and the top's clock trim routing.

Other targets: `make signoff` builds each partition to GDS and signs it off, makes and signs off its ECO revision, then does the same for the top on the partitions' views, and last runs the project's own checks (`make checks`, doc/checks.rst). A level that fails to build or to sign off does not stop the others, but the top needs both partitions' views and its ECO revision their ECO views. `make -f flow/flow.mk eco LEVEL=LEVEL` makes a partition's ECO revision from its routed database, in rounds of repair and routing (three for the port, two for the switch), and `make -f flow/hamden_psw/top.mk eco` the top's (doc/plan.rst, ECO revision). `make model` runs the Murphi models (rumur). `make -f flow/hamden_psw/top.mk grt_probe` routes a copy of the top's placed database globally and counts the outbound lanes that leave the straight way (runs/sixth_pass.rst). `make top-ir` measures the top's static IR drop with each partition's power drawn at its pins (doc/checks.rst, Top IR drop). `make power-sources` writes the top's feed points (signoff/hamden_psw.sources.toml) from its floorplan. `make -f flow/flow.mk STAGE LEVEL=LEVEL` runs one stage of a level (`synth`, `floorplan`, `place`, `detail_place`, `cts`, `route`, `final`, `views`).

## Not checked yet

- The RTL frozen at commit 59b242f has no finished layout at any level, and no level has an ECO revision of it (runs/sixteenth_pass.rst says how far its runs came). On the layouts of the RTL of commit 29f3fa4 the ECO revisions were not finished: the port's three-round revision has not been run through its third round or signed off, the switch's has not been made, and so the top's cannot be made on the partitions' ECO views. The project's checks of the ECO revisions (`VARIANT=eco`) have not run on any of them.
- `TRACKER_EPOCH` accepts the values 0 to 3, which the specification does not cover.
- In sign-off the partitions' scan multicycles apply only once the netlist has scan flops, so the early check of the switch's synthesized netlist reads the scan ports without them.
- The top's repair after global routing is skipped because CUGR leaves some routes incomplete, so the configuration stages' read data and the lane controls keep the wires of their placement. The channel above the ports is the top's most crowded routing; nets that CUGR sends round the die get straight guides (flow/hamden_psw/grt_post.tcl), clock hops as soon as they run 20 um long, and since commit 11e901c also nets to partition pins on M5 or below, after a scan net of the tenth pass's top took 620 um for 65 um (1.31 ns of slew). The eleventh pass's top straightened five nets and has no such detour.
- The sign-off's IR check models each partition as one node tied to the middle of each of its pin shapes, which puts the switch's whole current on one line at its centre (4.65% on VDD on the eleventh pass's top, tried again there). That item stays open as a fault of the check, and the project's own check, `make top-ir`, stands in with each partition's power spread over its area. On the eleventh pass's top it reads VDD 0.91% and VSS 1.05%, at the end of the north trunk's spine of delay buffers in the north band, whose first VSS feed row of the assumed M8 grid lies 34 um below the edge and whose M7 carries the outbound lanes of ports 1 and 2.
- The top's detailed route ends clean since M7 is kept off the switch's side pins (commit d2ff4da); the eleventh pass's top routed clean in 1 h 12 min and passes the sign-off's routing and LVS checks.
- The top's tree is balanced on placement estimates, averaged over both corners, against about 930 ps of extracted latency at the slow corner. On the eleventh pass's top the fabric pipeline's registers behind the north trunk's spine arrived early enough to break the port-register skew limit (59.0 ps), and axi_clk landed 64.7 ps after clk at the top's registers against 30 ps. The route stage trims the tree on the extraction of the routed top (runs/twelfth_pass.rst). On the twelfth pass's top, before the trim, the taps of the top's registers spread from 823.8 to 913.8 ps at the slow corner and axi_clk stood 48.3 ps after clk; the trim predicts them at 890.4 to 917.3 ps, clk's registers at a mean of 906.8 ps and axi_clk at 904.4 ps. No trimmed top has been routed to its end, so these figures are the trim's predictions. The link and fabric inputs are timed from the registers' mean arrival with no reconvergence credit, so the 5% derate on that latency narrows their window from both sides: setup misses on the fabric inputs (-68.3 ps on the eleventh pass) and hold on the link inputs (-12.8 ps at FF).
- The top's ECO revision of the tenth pass has had a partial sign-off only (frozen items, parasitics, slack, electrical, routing), since the full run takes about two hours. It changed 2.11% of the instances with its hold repair aimed 5 ps over the 10 ps uncertainty (at the flow's 10 ps margin the repair of the ninth pass's top changed 3.54%), and it leaves hold 9.7 ps short at SS and 1,008 pins over 120 ps. The outbound lanes, about 200 um of M7 from each port's output buffer to the fabric pipeline, are held from repair so that no buffer lands over the switch, and the ports size those drivers for the 10 fF load of their own constraints, so the lanes exceed 120 ps at both ends. It has no shift-mode pass, because the top's scan ports take their delays from a reference pin that OpenSTA cannot set a second time in a session; the sign-off of the ECO revision judges shift mode. The repair session's own setup report reads +5.2 ps after setup repair and -28.0 ps once the sign-off's parasitics are read again, since repair estimates every net at a resized cell.
- The top's hold repair uses the platform's HB delay cells, which it otherwise bars. Its hold buffers take 8.91% of the top's cell area on the eleventh pass (10.23% on the tenth). An HB4xp67 gives about 34 ps at the fast corner and 108 ps at the slow one, so where the tree stage's repair put three of them on a fabric input, that path misses setup at the slow corner.
- The switch's first ECO round on the thirteenth pass's layout was repaired but not routed. The repair changed 2.15% of the instances, and in its own view the output path to `evt_lane_tlp[2]` stayed at -27.1 ps, because buffering halfway to the pin does not shorten it (runs/thirteenth_pass.rst). An ECO round's routing falls back to a full reroute on the kept guides from its third session, since the first round on an earlier layout of the switch stopped on DRT-1231 in three sessions in a row, each at a pin of a net that the repair had not touched (runs/twelfth_pass.rst).
- Each ECO round's reroute moves nets beside the ones that it repairs, so its extracted result misses by a few ps where its own view met. The port's two-round revision left 0.2 ps of output setup at `cfg_rdata[28]` and five pins over 120 ps (worst 123.9 ps), so the port has a third round, which has not been run to its end. Margins on the second round (5% under the slew limit and 10 ps over setup) made it larger (0.39% of the instances against 0.10%) and left more misses, so the rounds take none (runs/twelfth_pass.rst).
- `make signoff` has not run to its end from a clean checkout. Serially it needs about 13 hours of routing and sign-off on this machine, longer than one session, so the levels are built and signed off in stages from committed files. Its top has not yet passed the route stage's clock trim: on the fifteenth pass's top (on the partitions' clock-tree abstracts) the trim's routing session restarted once after a pin without an access point, as it is written to, and had not ended its second iteration when the pass ended, so the corrected latency report after it has not run.
- The switch's detailed router needs 31 to 34 GB, the port's 22 GB and the top's 21 GB (on twelve threads), and the top's sign-off about 13 GB, so the switch must route alone on this machine. `ROUTE_LOCK=FILE` holds every level's detailed route behind a lock file, but not apart from sign-off runs: the switch's ECO route of the eleventh pass was killed for memory beside two of them, and a port sign-off beside the switch's route of the twelfth pass brought free memory under 3 GB and was stopped, as were two of the fifteenth pass beside the switch's route and testbench runs.
- The flow times `scan_en` at the shift period with multicycles; the integration notes state the scan protocol that this rests on, and no testbench asserts it.
- A bench that holds `rst_n` low from time zero sees the clk domain enter reset one edge late from a random start, because the synchronizer clears on the falling edge; the testbench lets both resets fall just after time zero.
- The stuck-class cases of the credits run (a class held at link1_tx beside a stream of another class, from every link and lane), a 16-word configuration write from every lane and link 0 (32 words before the NP regions went back to 8 words a bank), and the tracker's busy-bank case on port 2 kill the mutants that survived the draw of commit cf3ed96 (`held_freed[0]` in port 2's tracker, `~release_class` in lane 2's drain, `rd_class == 2'd2` in port 2's `read_seen`; bit 5 of a lane's NP request words can no longer be set, below). Each failed once on a copy of the RTL with that mutant in port 2 or lane 2 only. A copy with the first of them in every port already failed the earlier testbench.
- A port's early start of its own fabric transfer relies on its `skip_risk` being high in the cycle of every skipped read and the two cycles before it. That was checked against the ingress buffer before the header-rate repair changed the class regions, which are the same again since commit 59b242f. On the RTL of commit 67b1489 no run of the testbench makes a port skip a read (monitors in a copy of the testbench saw none in the twelve runs at seeds 1 to 3, nor in nine of them at seeds 4 to 10), so the change of path beside a skip is not checked, and the port unit test asserts the flag on every skip without a change of path. The seeds 1 to 10 of the header-rate cases were run on the header-rate repair alone, and neither they nor the skip monitors have been run on the RTL of commit 59b242f. The port's request register input is five gate levels deeper than before (31 in a unit-delay mapping of the port), which the next layout must show in timing. The top-level testbench cannot watch the warning, because it is a signal between the port and the switch, and a copy of the RTL with the ports' warning tied low passed all twelve runs of the testbench of commit ee75e07. The port unit test fails on that copy.
- designs/psw_port.json and designs/psw_switch.json name eleven of the bench's twelve runs (not `partner_reset`), so the partitions' own coverage leaves out the fabric-cut branch of `port_sched`.
- A class stuck at its destination rejoins the backlog count only when it has fewer than two words unread or when a TLP of it is granted within 15 cycles of its last read, and no drain starts while a class is stuck. With 8-word posted writes to port 1 released 5, 10, 20, 40 and 80 cycles after each TLP and two-word completions from the same link to port 2, `link0_rx` moves 0.955, 1.000, 0.875, 0.915 and 0.962 word per cycle (0.650 to 0.870 before), and `fab2_in` 1.000, 1.000, 0.948, 0.967 and 0.980. No drain starts there any more. The rest is lost while each posted TLP holds the read port for 8 cycles: the completions that arrive meanwhile stay as a backlog that a sender at full rate never works off, and with it and the header credit loop the six completion header slots run out. The sign-off goal `slow_class_words_per_cycle` (one word per cycle) is open, at 0.875 for this series and lower with the classes swapped (below). The 15-cycle window assumes that the slow partner keeps its credit for 5 cycles or more, and a partner that returns it within a cycle with a single header credit has not been run. One class stuck for good keeps drains from starting for the other classes.
- The switch grants a port's non-posted requests only while the non-posted words in its egress FIFO, with the new ones, come to at most 9 of the 12, so requests waiting for a tracker entry leave 3 words to the other classes, which then get 3 word enables in every 8-cycle loop. A limit of 8, which would leave 4, held two-word non-posted requests to 0.8 word per cycle. A non-posted request of more than 9 words (only a malformed one, since a configuration or I/O write carries 1 DW and an AtomicOp at most 32 bytes) is granted alone and can still hold the other classes while it waits for its entry. No run covers the held source's other destinations.
- A non-posted request or completion keeps in its header queue the stamp of the posted request that it waits for, five bits in a lane and six in a port. If it waits in its queue while 32 (a lane) or 64 (a port) posted requests of its source are granted, the stamp comes round and can hold it behind posted requests to another destination until they are granted. No run makes a request wait that long, and the stamps of the destinations' last posted requests are marked live until their grant in both partitions since commit 67b1489.
- With 8-word NP rings the NP warning level is 5 words a ring again. A port leaves out an NP class whose header queue is full, and every header-rate case passes, but no argument shows that a backlog of short non-posted TLPs never reaches the warning level, as the 16-word rings did.
- A port's own transfer to its lane that a decision made a cycle ahead starts (a head of at most three words after the transfer before it) is not run with a fault at position 5. When a request of another class is decided in the first cycle in which a new fabric head is ready, that head waits for `hold` and starts up to two cycles later, which no rate case measures. After a missing word or an early `eop` the testbench lets its credit counts differ from the station's and lowers `active` once to align them, as the specification allows.
- The mutant draw of commit 5fd2c44 left three survivors on the repaired RTL, and the testbench now has a case for each, which failed with that mutant applied by hand to one port in a copy of the RTL and passes on the RTL. None of the three survived the clean-clone run of commit c785c97, whose port draw left a new one without a test: bit 3 of the non-posted class's `read_age` stuck at 0, which lets a stuck non-posted class rejoin the count at any grant, however long after its last read. A case like the first below with two-word non-posted requests released more than 15 cycles late should catch it, and has not been written. Completions from link 2 to port 3, whose partner takes one at a time and returns it 5 cycles late, beside two-word posted writes: no posted header credit is ever held (against `rd_class == 2'd2` stuck at 1 in port 2's `read_seen`). The same from link 0 to port 1 with the credit returned at once: the class is released at each grant, and a drain must hold the posted credits (against bit 3 of the completion class's `read_age` stuck at 1). That second case pins the specified release rule, which costs the link its rate: `link0_rx` moves 0.720 word per cycle there, with the posted credits held in 809 of 1,000 cycles, and that figure is the least of the slow-class series and the open goal's figure. A crossing 120 DW configuration write that waits for its tracker entry fills all twelve egress FIFO slots of port 0 (against the FIFO's storage clock gate enabled in every cycle). PCI Express allows a configuration write of 1 DW only, and with legal traffic no run filled the twelve slots, which is not proved.
- Some surviving mutants have no test because the specification leaves their behaviour open or the design cannot reach it:
  - The round-robin start after reset (a reset value of `source_after` in an arbiter). The specification asks for round robin and leaves its first pick open.
  - The tracker's bank choice when both banks are free (`alloc_bank1` taking bank 1 whenever it is ready). An allocation may take any bank with a free entry and an empty staging register, and the tag names the bank it took.
  - The reset of the non-posted ring's input registers (`stored`, `was_read`, `was_rewound`, `was_retired`). They load the ring's write, read, rewind and retire inputs at every edge, which come from registers that are in reset, and every reset holds a partition for two edges or more, so they match from the second edge of a reset.
  - Bit 6 of the read count in the posted ring's `rewind_stored`. A rewind comes only with the read of a broadcast copy's last word, which is still counted unread in the next cycle, so `rewind_stored` is always true there, and a copy of at most 33 words never brings the count to 64.
  - A port read ahead of its own write.
  - Bit 5 of a lane's NP request words and of the entries of its NP request queue in the switch (such as `request_queue[16].queue.second[5]`, lane 1). Only a request of 32 words or more sets it, and a lane's 16 NP data credits allow no non-posted TLP longer than 16 words.
  Another was tried and not reached: the skip warning's arrival term in `ingress_buffer`.
- One branch cannot be reached from the ports (the `rewind_stored` false arm in `payload_ring`), so coverage of branches stays under 100%.
- The flow's scan stitch exists twice, for the partitions and for the top, and the routing session's handling of pins without access points and the legalization of new cells with the rest locked exist both in the ECO scripts and in the top's clock trim. The backlog drain is written out twice in the RTL, in `ingress_buffer` for the ports and in `fabric_rx` for the lanes, with the same lines, and the testbench's three cases of requests waiting in a busy tracker bank (`passing_a_waiting_read`, `posted_past_held_requests`, `long_write_fills_fifo`) repeat their set-up.

## Tools

The project needs `signoff` (the project's sign-off command), OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Yosys, Verilator, Icarus Verilog and rumur.
