Eleventh pass: interface repairs and a new layout
=================================================

Simulating the top against the interface specification, and reading the constraints and the ECO
flow against the requirements, showed six faults of the RTL and four of the constraints and the
flow. Each was mended at its cause, each RTL fault got a testbench case that fails on the RTL
before the repair, and the RTL is frozen again with the repairs (design plan, RTL freeze). Every
level is laid out again from synthesis.

RTL repairs
-----------

.. list-table::
   :header-rows: 1

   * - fault
     - cause
     - repair
     - test that failed before it
   * - The AXI slave's readies, response valids and ``irq`` followed ``axi_rst_n`` two to three
       ``axi_clk`` edges late. A pulse that covered one edge hung the slave, and a pulse of 3 to 5
       ``clk`` cycles raised a response for nothing outstanding.
     - The slave and the interrupt register saw the synchronizer's output through the distribution
       register and a further ``reset_hold`` register.
     - Both take the synchronizer's output directly, clear on it, and gate the three readies, both
       response valids and ``irq`` with it.
     - ``+test=reset_axi`` (492 pulses; "slave output high while axi_rst_n is low in 14 of 14
       pulses", a read not answered in 400 cycles); AXI unit test (27 errors before)
   * - Lane TLPs that arrived while the lane's partner held ``fab_out_ready`` low were discarded.
     - The port took a low ``fabric_ready`` as credits and as a discard of every fabric TLP at a queue
       head.
     - At the fall the port counts each header queue's entries and discards only the fabric TLPs among
       them; later TLPs wait for the new credits.
     - ``+test=partner_reset`` ("0 of 4 posted writes that arrived while the partner was in reset
       sent")
   * - After a partner reset of 1 to 4 cycles a TLP granted before the fall left on ``link_tx`` on
       old credits, and the rest of a cut lane TLP followed a rise of ``fab_out_ready``.
     - The egress dropped only the words that reached it while its registered ``ready`` was low, and
       the port discarded a lane transfer only in cycles with ``ready`` low.
     - The switch withholds the words of every TLP granted before it saw the fall and returns their
       credits, the egress drops what was already selected, the port keeps a lane transfer's discard
       to its end, and neither ``link_tx_valid`` nor ``fab_out_valid`` rises in the cycles after a
       low ``ready`` in which the station's decisions still lag it.
     - ``+test=partner_reset`` ("TLP of class 0 and 33 words sent with 2 header and 2 data credits",
       "word outside a TLP")
   * - After a late framing fault the later positions of a TLP carried the words sent after the gap,
       shifted, or the next TLP.
     - The input stage zeroed only the cycle without a word.
     - Link and lane inputs write zero words from the fault to the end of the TLP.
     - ``+test=credits`` ("payload word 9 differs, expected zero words from word 8 on")
   * - An inbound lane left a TLP without ``ep`` when the fault was on its header word (``eop`` on the
       header of a longer TLP, or a one-word TLP without ``eop``).
     - The lane's poison term counted only faults inside a TLP, after its header cycle.
     - The header cycle's faults set the poison flag at edge 1, before the header is read at edge 5.
     - ``+test=credits`` ("serial 3139 header differs", ``ep`` clear on all eight TLPs)
   * - After a 400-cycle stall of the destination, two-word non-posted requests ran at 0.200 header
       per cycle.
     - The stalled sender kept six two-word TLPs in the rings above the skip warning level, so the
       arbiter stayed in its slow mode.
     - The payload buffers hold back the credits of a crowded class, and warn of a skip only while
       the sender can still overflow a ring.
     - ``+test=workload`` ("0.200 headers per cycle, expected one every two cycles")
   * - A crossing read waiting for a tracker bank held every TLP behind it for 782 cycles while
       completions of that bank came every two cycles.
     - An allocation needed an edge at which the bank had no read and no compare.
     - The allocation takes its entry from the bank's free bitmap at once and stages the entry word
       in a register of the bank until an idle edge.
     - ``+test=tracker`` ("posted write not sent within 40 cycles while a crossing read waits");
       tracker unit test ("allocation into a busy bank waited 781 cycles")

Constraints and flow
--------------------

* The partitions' scan ports get the top's shift budget and multicycles in functional mode. They had
  the 700 ps crossing budget there, on which the switch's output setup miss at ``scan_out[8]``
  (-48.1 ps) lay.
* The port's shift-mode constraints load its outputs as the functional ones do, and the ECO's load
  workaround is gone. The port's ``fab_out`` outputs now carry the 30 fF of their unrepeated lane.
* The top's constraints add the 20 ps of pin skew between ``clk`` and ``axi_clk`` that the
  integration notes allow to the uncertainty of paths between the two clocks, in both modes and both
  revisions.
* The top's ECO revision is repaired, timed and merged on the partitions' ECO views and GDS, and the
  project's checks read the ECO revision of every level with ``VARIANT=eco``.
* Macro placement moves every tie cell onto a row. The tracker's constant SRAM write-data bits got
  tie cells off the row grid, and the port's power-grid check stopped there (PSM-0069).

Review
------

The changed parts of the plan were reviewed from the requirements and the documents alone (design
review table, Review of the interface repairs). Of nine findings, the serious one (a grant just after
a one-cycle fall of ``link_tx_ready``) proved to be a fault of the text: the switch registers
``link_active`` once more and withholds that TLP, and ``+test=partner_reset`` covers it. A broadcast
across a fall of ``fab_out_ready`` was then traced with no fault, and the payload buffers' held
credits were reviewed the same way (rows 9 to 12); ``+test=partner_reset`` drives broadcasts across
such falls at 18 offsets.

Layout
------

The port and the switch were started from synthesis on the repaired RTL. Two starts were stopped
when the RTL changed again (the payload buffers' backlog drain, then the lane's header faults), and
the first one stopped in the port's power grid on tie cells off the row grid (PSM-0069), which the
macro placement now moves. The port's global route on the RTL of commit 51f80b1, from the flow's own report
at placement estimates (``make -f flow/flow.mk place_report REPORT_STAGE=5_1_grt``)::

    cells 54642 (SLVT 3.9%) cell area 7345 um2 tap area 80 um2 macro area 5219 um2 core 23903 um2 keep-out 0 um2 utilization 52.9%
    corner slow setup wns -19.1 tns -19 hold wns 15.3 tns 0
    corner fast setup wns 58.5 tns 0 hold wns -8.5 tns -33
         1     -19.1  u_egress_fmt -> port sw_link_active        4 cells  u_egress_fmt.sw_link_active$_SDFF_PN0_/QN -> sw_link_active

The switch on the frozen RTL, from the same report of its global route::

    cells 68386 (SLVT 8.1%) cell area 9407 um2 tap area 159 um2 macro area 12449 um2 core 47585 um2 keep-out 400 um2 utilization 46.7%
    corner slow setup wns -19.1 tns -175 hold wns 13.8 tns 0
    corner fast setup wns 57.6 tns 0 hold wns 9.3 tns 0
         6     -19.1  crossbar -> port p0_data                   5 cells  crossbar.out_data[107]$_DFF_P_/QN -> p0_data[107]
         8     -17.1  crossbar -> port p3_data                   5 cells  crossbar.out_data[801]$_DFF_P_/QN -> p3_data[33]
         3     -12.5  port p3_req_dest -> order                 10 cells  p3_req_dest[3] -> order[6].head_ahead[0]$_SDFF_PN0_/D

Both global routes ended with no overflow. The one setup miss of the port is the port's ``sw_link_active`` output,
whose register also fed the egress's drop window and the withdraw of a remapped header. Commit
af4693c gives those a copy of the register, so the output register drives the pin alone, and the
port was started again from synthesis. Its global route on the frozen RTL::

    cells 54729 (SLVT 3.8%) cell area 7362 um2 tap area 80 um2 macro area 5219 um2 core 23903 um2 keep-out 0 um2 utilization 53.0%
    corner slow setup wns -3.6 tns -4 hold wns 16.0 tns 0
    corner fast setup wns 102.0 tns 0 hold wns -1.5 tns -2
         1      -3.6  u_port_cfg -> port cfg_rdata               6 cells  u_port_cfg.cfg_rdata[5]$_DFFE_PP_/QN -> cfg_rdata[5]

.. list-table:: The port's global route before and after the copy of ``sw_link_active``
   :header-rows: 1

   * - RTL
     - setup WNS, SS
     - failing endpoints
     - hold WNS, FF
   * - commit 51f80b1
     - -19.1 ps (``sw_link_active``)
     - 1
     - -8.5 ps
   * - commit af4693c
     - -3.6 ps (``cfg_rdata[5]``)
     - 1
     - -1.5 ps

The switch was started again from synthesis on the RTL of commit 29f3fa4, whose lanes keep a header
every two cycles with mixed traffic (runs/lane_header_rate.rst). Its flow reported -14.4 ps of setup
and +10.0 ps of hold at the end of global routing, with no overflow.

The port's detailed route (flow of commit b741522, twelve threads beside the switch's flow and the
clean-clone test command) took 1 h 30 min at a peak of 23.0 GB and ended clean at its fifth pass.
``signoff run signoff/psw_port.toml -j 6`` on it ended open on slack and electrical, with every other
check passed (DRC, LVS, routing, equivalence, gate-level simulation, IR drop, bench, coverage and
mutants among them)::

    OPEN  slack        34 of 36 items passed
        fail output_setup/func/SS: -0.01062 ns (at least 0), u_port_cfg.cfg_rdata[28]$_DFFE_PP_/QN to cfg_rdata[28]; 10 of 877 endpoints miss, by 0.05436 ns in all
        fail setup/func/SS: -0.00481 ns (at least 0), u_rx_stage.zeroing$_SDFFE_PN0P_/QN to u_xseg_tracker.compare_allocated$_SDFF_PN0_/D; 2 of 16057 endpoints miss, by 0.005727 ns in all
    OPEN  electrical   7 of 13 items passed
        fail slew/func/SS: 67 pins over; worst cfg_rdata[3] 0.3725 ns (at most 0.16), scan_out[3] 0.2862 ns (at most 0.16)
    figures: synth_cells=48039 cell_area_um2=7362.2 wire_length_um=4.364e+05 power_mw=41.174 setup_slack_ns=-0.01062 hold_slack_ns=0.001831

Against the sixth pass's port (-39.8 ps on the payload address, 49 pins over the slew limit), setup
is 29 ps better and lies on the configuration read data to its pins and one tracker compare. The slew
pins are the outputs' long nets (12 of ``link_tx_data``, 3 of ``scan_out``, 3 of ``cfg_rdata``) and
nets in the core, which the ECO revision repairs to 120 ps. The run also failed its record check,
because it was started without ``--record``; a second run of the checks that carry the figures
recorded them in runs/signoff.csv. The layout picture is runs/psw_port_eleventh.png.

.. image:: psw_port_eleventh.png

The flow's synthesis stamp hashed every RTL file, so the merge of the lanes' change sent the routed
port back to synthesis at its next ``make``, which deleted its synthesis results before it was
stopped. The stamp now hashes only the files of the level's own design (commit 3c32b2d). The port's
synthesis results were made again from the same RTL and are byte for byte the synthesis of commit
af4693c.

The port's ECO repair on the parasitics of that sign-off changed 1.81% of its instances (905 added,
135 resized, no register) and ended at -2.99 ps of setup and +10.02 ps of hold in its own view. Its
detailed route started when the switch's ended and was still running at the record's commit::

    eco: 59 output ports buffered halfway to their pins
    eco: 117 drivers upsized for slew
    eco: 3 hold buffers on short branches
    eco: 905 added, 135 resized (0 registers), 0 moved of 57466 instances (1.81%)

Its detailed route (twelve threads, beside the switch's sign-off and the top's flow) stopped in its
first session on DRT-1231 at a scan enable pin next to a new cell, whose net the next session left
unwired, and the second session ended clean after 45 min at a peak of 22.1 GB; 294 of the 54,216
nets that repair had not touched got a new wire. ``signoff run signoff/psw_port_eco.toml --record
-j 4`` on it (56 of 276 DRC windows)::

    SIGNOFF FAIL psw_port_eco (not signed off): 26 passed; failed: routing, record; open: slack, electrical; not applicable: antenna, rebuilt, levels, faults
        fail hold/func/FF: -0.016111 ns (at least 0), u_egress_fmt.egress_fifo.entries[1][21]$_DFFE_PP_/QN to u_egress_fmt.in_data[18]$_DFF_P_/SI; 1 of 16057 endpoints miss, by 0.01611 ns in all
        fail slew/func/SS: 54 pins over; worst place14582/A 0.1468 ns (at most 0.12), link_tx_data[108] 0.1394 ns (at most 0.12)
    figures: ... cell_area_um2=7439.7 wire_length_um=4.3703e+05 power_mw=41.216 period_ns=1 setup_slack_ns=0.00072 hold_slack_ns=-0.016111 ... eco_changed_pct=1.9628

Setup is met (+0.7 ps; the base read -10.6 ps), and the frozen comparison with the base, DRC, LVS,
equivalence, gate-level simulation, IR (0.31% and 0.37%), mutants and coverage pass. Routing and
record failed only because their pending rows, written while the route ran, had nothing left to
cover; the rows are removed. One scan hold path misses at TT and FF (-16.1 ps at FF): its two hold
buffers, which the repair read at +10.0 ps, give 26 ps against a capture clock 59 ps after the
launch clock. 54 pins are over the ECO's 120 ps slew limit at SS, all but one of them by less than
20 ps, on nets that repair made or changed and timed on placement estimates.

The ECO therefore now runs a second round (commit f97bd64, doc/plan.rst, ECO revision): the first
round's routed database, extracted by its own final report, is repaired again by the same script,
and the second round's result is the ECO revision. The flow's extraction and the sign-off's are the
same: the first round's ``6_final.spef`` and the sign-off's ``parasitics/SS.spef`` differ only in
their date line. The first round's results were kept as the variant ``eco_first`` (copied from the
variant ``eco`` that the flow of commit b741522 wrote; its stamps stand), so the port's second round
started from them.

The port's second round read the first round's extraction and started where that sign-off ended
(hold -16.11 ps in both), then changed 0.10% of the instances::

    eco: 9 output ports buffered halfway to their pins
    eco: 16 drivers upsized for slew
    hold: round 1, 13 endpoints under 10 ps, 2 buffers, 11 without a branch
    worst slack max 0.37
    worst slack min 10.04
    eco: 39 added, 22 resized (0 registers), 0 moved of 58371 instances (0.10%)
    eco: wires of 122 nets destroyed

Its detailed route took 34 min at a peak of 22.8 GB (65 of 56,247 untouched nets got a new wire). The
routed round-2 ECO revision, signed off with ``signoff run signoff/psw_port_eco.toml --record -j 4``::

    fail output_setup/func/SS: -0.000245 ns (at least 0), u_port_cfg.cfg_rdata[28]$_DFFE_PP_/QN to cfg_rdata[28]; 1 of 877 endpoints miss, by 0.000245 ns in all
    fail slew/func/SS: 5 pins over; worst u_egress_fmt.link_tx_data[65]$_DFF_P_/D 0.1239 ns (at most 0.12), _54130_/Y 0.1235 ns (at most 0.12)

    SIGNOFF OPEN psw_port_eco (not signed off): 27 passed; open: slack, electrical; not applicable: antenna, rebuilt, levels, faults, record
    figures: ... cell_area_um2=7444.4 wire_length_um=4.3701e+05 power_mw=41.221 period_ns=1 setup_slack_ns=-0.000245 hold_slack_ns=0.002285 ... eco_changed_pct=2.0531

Hold is met, setup misses by 0.2 ps at one output, and five pins are over the 120 ps limit by 3.9 ps at
most, against one hold path at -16.1 ps and 54 slew pins after the first round. Every other check
passed, the frozen comparison with the base, DRC, LVS, IR and mutants among them, and the two rounds
together changed 2.05% of the instances against the 3% goal. The figures are in runs/signoff.csv.
The project's checks of the port's ECO revision (``make scan-shift four-state targets VARIANT=eco
LEVELS=psw_port``) pass: its ten chains shift through the final netlist, the four-state checks pass,
and its hold buffers take 3.86% of its cell area (SLVT 3.8%). The run's floorplan check then stopped
on the switch's missing ECO database, since that check reads every level. The repair aims at the
limits themselves (5 ps of setup margin, no slew margin), and the nets that it changes are again
estimated until they are routed, so the last picoseconds are left to a further round or to a margin
in the second round, which has not been run.

The switch's detailed route (twelve threads, beside the port's sign-off and the test command) took
1 h 54 min at a peak of 33.4 GB and ended clean at its sixth pass. The flow's own final report, with
both corners loaded, reads -47.8 ps of setup, against -14.4 ps at the end of global routing. Its layout
picture is runs/psw_switch_eleventh.png.

.. image:: psw_switch_eleventh.png

``signoff run signoff/psw_switch.toml --only lock,parasitics,slack,electrical,corners,routing -j 4``
on it passed routing and ended open on slack and slew::

    fail setup/func/SS: -0.047842 ns (at least 0), rotation[0]$_SDFF_PN0_/QN to source_grant_class[14]$_DFF_P_/D; 13 of 20180 endpoints miss, by 0.2069 ns in all
    fail output_setup/func/SS: -0.031216 ns (at least 0), crossbar.out_data[982]$_DFF_P_/QN to p3_data[214]; 91 of 1117 endpoints miss, by 0.6974 ns in all
    fail hold/func/FF: -0.001807 ns (at least 0), lane[1].receiver.buffer.posted_ring.ring[1].read_before[3]$_SDFF_PN0_/QN to lane[1].receiver.buffer.bank1.memory/addr_in[3]; 1 of 20180 endpoints miss
    fail slew/func/SS: 64 pins over; worst place18174/A 0.2899 ns (at most 0.16), place18170/A 0.2547 ns (at most 0.16)
    figures: wire_length_um=8.3884e+05 period_ns=1 setup_slack_ns=-0.047842 hold_slack_ns=-0.001807

The ninth pass's miss at ``scan_out[8]`` (-48.1 ps) is gone, since the partitions' scan ports are now
timed in functional mode as the top times them. The worst path is new: an arbiter's rotation register
to its registered grant class.

The complete ``signoff run signoff/psw_switch.toml --record -j 4`` on the same layout (1 h 21 min,
beside the port's ECO route and the top's flow) repeated those figures to the picosecond and passed
every other check::

    SIGNOFF OPEN psw_switch (not signed off): 25 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    figures: bench_words_per_cycle=1 bench_headers_per_cycle=0.5 bench_cycles=38591 bench_cpl_latency_cycles=11 synth_cells=52356 die_area_um2=48551 core_area_um2=47585 cell_area_um2=9431 wire_length_um=8.3884e+05 power_mw=78.664 period_ns=1 setup_slack_ns=-0.047842 hold_slack_ns=-0.001807 timed_endpoints=42594 exceptions=6 excepted_endpoints=40 multicycles=19

DRC (103 of 513 windows), LVS, equivalence, gate-level simulation, crossings, routing, power and IR
(VDD 0.62%, 3.88 mV at ``clkbuf_6_54__f_clk_regs``; VSS 0.54%) passed, as did coverage (lines
99.34%, branches 98.98%) and mutants (28 of 30, 93.3%; control 20 of 20), whose two survivors are
the ones listed in the README. Its figures are in runs/signoff.csv.

The worst setup path, read from the sign-off's report at SS, runs through 16 cells from
``rotation[0]`` to ``source_grant_class[14]`` in 965.6 ps, and its capture clock arrives 51.7 ps
before the launch clock (324.6 against 376.3 ps, 23.3 ps of it back as reconvergence credit), on
two leaves of the tree builder's register tree that part at its third level. Skew is therefore most of
the miss. The output setup misses are the crossbar's output registers to ``p3_data``, whose long nets
to the east edge are the ones that the ECO revision buffers halfway to the pins.

The switch's first ECO round (flow of commit 1087e9a, on the parasitics of that sign-off) changed 2.45%
of its instances::

    eco: 87 output ports buffered halfway to their pins
    eco: 258 drivers upsized for slew
    [INFO RSZ-0032] Inserted 1101 hold buffers.
    eco: 37 hold buffers on short branches
    worst slack min 10.01
    eco: 1438 added, 376 resized (0 registers), 0 moved of 74025 instances (2.45%)

Setup repair ended at -33.4 ps on the arbiter path (rotation to ``source_grant_class[14]``), which
buffering and sizing cannot take up against a capture clock 51.7 ps early. The session's
``report_worst_slack`` read -1129.9 ps after hold repair on one endpoint that its ``report_checks``
did not show; a separate timing of the saved repair database on placement estimates read -22.3 ps
(``evt_lane_tlp[2]``), so that figure belongs to the unlegalized session. The round's detailed
route stopped once on DRT-1231 and was then killed by the kernel's out-of-memory handler at 24.4 GB,
while the top's sign-off (9.7 GB) and the port's ECO sign-off ran beside it. The saved repair was
moved to the variant ``eco_first`` of the two-round flow, whose stamp it keeps, and the route has not
been run again: it needs the machine to itself.

The top
~~~~~~~

The top was built from synthesis on the RTL of commit 29f3fa4 with the partitions' base views of
this pass (``make -f flow/hamden_psw/top.mk final final_picture``, flow of commit 1087e9a). The tree
stage replaced 209 upper tree buffers by 15 trunk buffers and 35 taps and balanced them with 286
delay buffers (targets 918.4 ps at the slow corner and 566.0 ps at the fast corner on placement
estimates); its hold repair left 3,409 HB4xp67 delay cells in the final netlist. CUGR left 3,644
units of wire overflow (3,942 on the tenth pass) and straightened five nets, ``net7327`` among them
(608.8 um of guides for 108.3 um of pin spread). The detailed route took 1 h 12 min on twelve
threads at a peak of 20.7 GB and ended clean at its third pass. The flow's report on the final
database, with both corners loaded and the extraction read for each::

    cells 26217 (SLVT 8.4%) cell area 3906 um2 tap area 433 um2 macro area 147016 um2 core 211188 um2 keep-out 0 um2 utilization 71.7%
    corner slow setup wns -89.3 tns -3983 hold wns 5.9 tns 0
    corner fast setup wns 170.6 tns 0 hold wns -4.9 tns -26
        26     -89.3  port fab2_in_data -> u_fabric_pipe         4 cells  fab2_in_data[51] -> u_fabric_pipe.word_stage[2].inbound_data[51]$_DFF_P_/D
         9     -78.3  port fab1_in_data -> u_fabric_pipe         4 cells  fab1_in_data[103] -> u_fabric_pipe.word_stage[1].inbound_data[103]$_DFF_P_/D
         3     -37.1  u_axi_regs -> u_cfg_bridge                14 cells  u_axi_regs.access_address[11]$_DFFE_PP_/QN -> u_cfg_bridge.port_cfg_req[2]$_SDFF_PN0_/D

The layout picture is runs/hamden_psw_eleventh.png.

.. image:: hamden_psw_eleventh.png

``signoff run signoff/hamden_psw.toml --record -j 4`` on it (beside the partitions' ECO routes and
sign-offs) is open on slack and slew::

    fail setup/func/SS: -0.068287 ns (at least 0), fab2_in_data[51] to u_fabric_pipe.word_stage[2].inbound_data[51]$_DFF_P_/D; 59 of 12494 endpoints miss, by 2.551 ns in all
    fail hold/func/TT: -0.010547 ns (at least 0), scan_in[53] to u_axi_regs.access_wdata[19]$_DFFE_PP_/SI; 10 of 12494 endpoints miss, by 0.028 ns in all
    fail hold/func/FF: -0.012757 ns (at least 0), link2_rx_data[56] to u_port2/link_rx_data[56]; 357 of 12494 endpoints miss, by 2.243 ns in all
    fail slew/func/SS: 69 pins over; worst u_port0/fab_out_data_credit[0] 0.5302 ns (at most 0.16), _09558_/Y 0.4274 ns (at most 0.16)

The worst setup path is new. The fabric lane inputs are timed from the registers' mean clock
arrival, which sign-off takes at the slow corner from ``inbound_data[195]`` of the same pipeline
stage (932.7 ps), and are captured by registers of that stage at 822.1 ps: both are behind the same
tap (``clk_tap_34``, at the end of the north trunk's spine of 24 delay buffers), and the 110.6 ps
between them is mostly the 5% late and early derate on some 800 ps of common clock path, which an
input delay takes back by no reconvergence credit. Within the 1 ns cycle, 550 ps of input delay, 30 ps
of uncertainty and 19 ps of setup, that leaves about 290 ps, and the tree stage's hold repair put
three HB4xp67 cells of about 108 ps each at the slow corner (about 34 ps at the fast corner) in the
path. The hold misses at the fast corner are the mirror image on the link inputs into the ports
(357 endpoints, up to -12.8 ps). So the link and fabric inputs of the top have a window that derate on
the top's clock latency narrows from both sides, and delay cells whose slow-to-fast ratio is about
three cannot fill it: a lower insertion delay at the top's registers, or hold cells with a smaller
ratio on these inputs, is needed. The configuration bridge path of the tenth pass (-60.0 ps) reads
-37.1 ps in the flow's report.

The same sign-off fails its clock check on port-register skew (59.0 ps at SS against 50 ps: 262 of
2,168 port registers, the earliest ``u_fabric_pipe.port_out_hdr_credit[11]`` at 818.8 ps against a mean
of 877.8 ps), the fabric pipeline's registers behind the north trunk's spine arriving early at the
slow corner on the extracted tree, and its IR check is open as on the earlier tops (VDD 4.65% and VSS
4.56% at the switch's centre node, the check's model of a partition; tried again on this top). Its
equivalence, LVS, routing, gate-level simulation, bench, coverage and mutants checks passed. Its DRC
(the deck on 440 windows) had covered 200 windows after about an hour and was still running at the
record's commit, so the run has no verdict and wrote no figures to runs/signoff.csv.

The project's own checks on the base of every level (``make scan-shift four-state flat-sta targets
top-ir checks-cases``): every scan chain of the three levels shifts through its final netlist, the
four-state checks pass on RTL and netlist, and the failing cases fail as they must. On the top::

    FAIL  flat_sta/func/slow/setup  WNS -78.5 ps, TNS -3414.7 ps
    FAIL  flat_sta/func/slow/hold  WNS -6.4 ps, TNS -19.8 ps
    PASS  flat_sta/func/slow/tree_skew  mean clk arrival spread 23.7 ps over the levels (u_port0 939.8, u_port1 948.4, u_port2 955.3, u_port3 951.7, u_switch 934.2, top 931.6 ps)
    FAIL  flat_sta/func/fast/hold  WNS -16.3 ps, TNS -3123.8 ps
    PASS  flat_sta/func/fast/tree_skew  mean clk arrival spread 29.2 ps over the levels (u_port0 567.2, u_port1 579.3, u_port2 586.9, u_port3 589.5, u_switch 571.7, top 560.3 ps)
    FAIL  flat_sta/shift/fast/hold  WNS -9.5 ps, TNS -342.8 ps
    PASS  targets/hamden_psw/hold_buffers  8.91% of cell area in 3411 hold buffers (348 of 3906 um2) against under 10%
    FAIL  targets/hamden_psw/insertion/axi_clk_alignment  axi_clk registers +64.7 ps from clk registers against at most 30 ps
    PASS  top_ir/VDD  0.91% (5.7 mV at clk_trunk_channel_5_net_delay_15 at 231.0, 233.6) against 1.0%, 248658 nodes
    FAIL  top_ir/VSS  1.05% (6.6 mV at clk_trunk_north_2_net_delay_23 at 269.0, 429.3) against 1.0%, 249498 nodes

The hold-buffer share now meets its target before any ECO (10.23% on the tenth pass). The axi_clk
alignment is worse: the tree stage pads axi_clk to clk's mean latency on placement estimates, and
the extracted clk registers came out earlier than that. The highest VSS rise is now at the end of
the north trunk's spine of delay buffers. Slack, clock skew and alignment at the top all come back to
one cause, the balance of the top's tree on placement estimates against about 930 ps of extracted
latency at the slow corner, and are left to the next layout of the top and to its ECO revision.

Not run
-------

* The switch's ECO revision (its first round's detailed route was killed for memory, and its second
  round has not run), and so the top's ECO revision, the project's checks of the ECO revisions
  (``VARIANT=eco``) and ``make signoff`` from a clean checkout.
* A third ECO round, or a margin in the second, for the port's last 0.2 ps and five slew pins.
* The mixed lane traffic case of the header rate stays out of the testbench (tests/cases/lane_header_rate.patch,
  0.499 at seed 1).
