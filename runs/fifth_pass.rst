Fifth pass: the top on the partitions' final views, and partition clock trees without obstruction-aware moves
==============================================================================================================

The top was built for the first time on the hand-off views of both partitions (flow of commit
fba8bc9, partitions of flow 3d2650a from the fourth pass) and reached GDS. In parallel the cause of the
switch's clock-check miss was traced to the tree builder, and both partitions were rebuilt from their
placed databases with the fix in a separate build folder. Every run used four threads.

Top on the partitions' final views
----------------------------------

Synthesis to the clock tree took about 15 minutes. The tree stage ended with hold at +9.86 ps at the
fast corner after seven delay cells on short branches. CUGR left 18,437 units of wire overflow, as on
the development views. The detailed router then converged, which the fourth pass could not show::

    [INFO DRT-0199]   Number of violations = 5275.      (0th iteration, 29 minutes)
    [INFO DRT-0199]   Number of violations = 670.       (1st)
    [INFO DRT-0199]   Number of violations = 66.        (3rd)
    [INFO DRT-0199]   Number of violations = 4.         (10th to 20th)
    Elapsed time: 1:26:18[h:]min:sec. ... Peak memory: 19666800KB.

The four markers are one short: ``net5809``, the configuration stage's read-data wire from
``wire5814`` down the switch's west edge, touches the switch's unused ``cfg_rdata[22]`` pin at
(110.6, 277.2) um on M4, M5 and M6.

The GDS merge then stopped, because the top's flow passed no partition GDS::

    [ERROR] LEF Cell 'psw_port' has no matching GDS/OAS cell. Cell will be empty.

top.mk now copies each partition's final GDS beside its abstracts and passes them as
``ADDITIONAL_GDS``. The merge was rerun on the routed database with that setting and took 33 s.

Sign-off of the top
~~~~~~~~~~~~~~~~~~~

``signoff run signoff/hamden_psw.toml -j 4 --record`` on this database (runs/signoff.csv) ended with SIGNOFF FAIL and 15 checks passed::

    SIGNOFF FAIL hamden_psw (not signed off): 15 passed; failed: gatesim, equiv, rtl, structure, crossings,
    power, lvs, parasitics, clocks, electrical, levels; open: routing, ir, slack

.. list-table::
   :header-rows: 1

   * - check
     - result
     - cause
   * - equiv, rtl, structure, crossings, gatesim (final), power, ir
     - ERROR: yosys stops at ``clk_root``
     - the top's clock tree script named each buffer's output net after the buffer, so 302 nets and
       instances share a name, which a Verilog netlist cannot hold
   * - parasitics
     - FAIL: 302 of 33,649 loaded nets without parasitics
     - the same 302 clock nets, whose names the extracted SPEF cannot tell from their buffers, so the
       tree's wires time as ideal
   * - slack, setup
     - -3,511.9 ps (``u_port2/fab_out_data[20]`` to the fabric pipeline), 153 endpoints
     - detoured lanes, below
   * - slack, hold
     - -134.5 ps at SS (``u_cfg_bridge.response_data[18]`` to ``s_axi_rdata[18]``), 80 endpoints
     - read on a clock tree without wires, so not a measurement of the tree
   * - electrical
     - 1,085 pins over 160 ps at SS (9.76 ns at the lane 2 pipeline), 24 pins over capacitance
       (174.7 fF at the configuration stages' read data)
     - detoured lanes and stage wires, below
   * - clocks
     - port skew 59.8 ps against 50 (548 of 2,161 port registers)
     - clock wires without parasitics
   * - routing, lvs
     - one short, ``net5809`` to ``switch_cfg_rdata[22]``
     - the router's four markers
   * - levels
     - FAIL
     - the partitions' own sign-off reports predate the last RTL commits
   * - drc (6,598 s in 440 windows), lock, design, bench, coverage, mutants, size, placement, grid,
       macros, corners, constrained, exceptions, sdc, goals
     - pass
     -

The worst setup path shows the lane detours. Port 2's ``fab_out_data[20]`` drives 212 fF, and the wire
takes 3.26 ns::

     1  211.8984    0.2794    0.7051    0.9761 ^ u_port2/fab_out_data[20] (psw_port)
                    9.7558    3.2570    4.2331 ^ u_fabric_pipe.word_stage[2].outbound_data[20]$_DFF_P_/D

In the DEF the net runs on M3 from the port's south-west corner down to y = 6 um, east on M4 to
x = 482 um, north on M3 up the whole die to y = 433 um and back west on M4: some 900 um on M3 and
M4 instead of about 200 um on M7 over the switch. The outbound lanes of ports 1 and 2 give 88 of the
153 setup endpoints. The global route already holds the detour: in CUGR's guides (route.guide) 385 of the 1,036
``port_out_data`` nets use M7, and 64 run out to the die's edges, with up to 1,186 um of guide. Why the global routes of these nets leave the switch's M7 has not been traced;
the channel between the ports and the switch, where CUGR's overflow lies, is the first place to look.

Probe on renamed nets
~~~~~~~~~~~~~~~~~~~~~

To learn what the name clash hid, a copy of the final database had its 302 clashing nets renamed by
the rule that clock_tree.tcl now uses (``NAME_net``), by a one-off script outside the flow, and
``signoff run ... --only equiv,rtl,structure,gatesim,power,ir`` was run on the copy. Equivalence (6 of
6), the RTL match, gate-level simulation (22 of 22) and power (245.93 mW) passed. Structure found
``s_axi_bresp[0]`` and ``s_axi_rresp[0]`` constant, which is the design's intent (the slave answers
OKAY or SLVERR only) and is now listed under ``[[allow]]``. The IR check stopped at a feed point at
(486.224, 260) um that lies on no VDD wire, because the east VDD strap ends below it. The generator
now gives only points on straps that cover their row. The same probe found the top's VSS drop at
7.83% against 1% (49.3 mV at ``u_fabric_pipe.word_stage[1].outbound_data[64]``, at 207.1, 419.0 um in
the north band); its cause has not been traced. These probe figures come from a database that the
flow did not write and are not sign-off figures.

Own checks on the top
~~~~~~~~~~~~~~~~~~~~~

``make scan-shift four-state targets flat-sta LEVELS=hamden_psw``:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift, four-state on the netlist
     - FAIL: iverilog stops at the same name clash (``'clk_root' has already been declared``)
   * - four-state on the RTL
     - pass
   * - SLVT
     - 6.5% (1,756 of 27,016 cells)
   * - hold buffers
     - 8.35% of cell area (3,137 cells, 320 of 3,833 um2)
   * - channels
     - 9.504 um between ports, 8.100 um to the switch
   * - insertion delay
     - clk 981.9 ps at the top's registers, 553.5 to 664.1 ps at the partition pins; ``axi_clk``
       registers -45.9 ps from ``clk`` registers against 30 ps (FAIL)
   * - flat timing, slow corner
     - 3,333 drivers without parasitics, setup -3,543.0 ps, hold -145.5 ps, mean clock arrival spread
       153.0 ps over the levels
   * - flat timing, fast corner
     - setup -2,904.3 ps, hold -88.9 ps, spread 89.6 ps

The insertion and flat-timing figures rest on the same clock nets without parasitics.

Partition clock trees
---------------------

The switch's port-register skew (94.4 ps in the fourth pass) came from the tree itself. Lane 1's
input registers sit in the pin channel of the north SRAM pair at about (90, 160) um, but the two
branch buffers that serve them, ``clkbuf_6_30__f_clk_regs`` and ``clkbuf_6_31__f_clk_regs``, stood
at (48, 83) and (54, 77) um, so each drove about 115 um of trunk to its leaves, and the leaf stage
read 103 ps where others read 30 to 70 ps. The tree stage's own database put them there, so no later
legalization had moved them. The tree builder's obstruction-aware mode moves a branch point that falls
on an SRAM to the SRAM's edge and builds its subtree from there. The gated queue trees, whose
branch points were moved the same way, gave the 65 ps clock slews (a leaf buffer at x = 223 um drove
sinks spread over 51 um).

The tree stage was rerun on the switch's placed database with three sets of arguments, and the port
registers' clock arrival (late, rising, placement parasitics) and clock-pin slews were measured:

.. list-table::
   :header-rows: 1

   * - tree builder arguments
     - port registers off their mean by more than 50 ps
     - worst deviation
     - lane 1 ``rx_data`` mean
     - worst clock-pin slew, SS
   * - flow's (obstruction-aware)
     - 222 of 3,538
     - 86.3 ps
     - 479.5 ps
     - 68.6 ps
   * - ``-clustering_unbalance_ratio 0.9``
     - 2
     - 51.0 ps
     - 450.0 ps
     -
   * - ``-no_obstruction_aware``
     - 1
     - 51.5 ps
     - 411.3 ps
     - 50.0 ps

Without the obstruction-aware mode the legalizer moves the buffers that land on SRAMs by at most
24 um (33.7 um before), and the average sink wire falls from 168.6 to 161.4 um. The port's tree
measured the same way kept its port registers within 23 ps and its worst clock-pin slew fell from
71.3 to 52.1 ps. backend.mk now gives the partitions ``-no_obstruction_aware``; the top keeps the
stock arguments, because its partitions are obstructions a hundred um across.

Both partitions were then rebuilt from their placed databases with the change (flow of commit
12672f0), in a build folder of their own.

.. list-table::
   :header-rows: 1

   * - figure
     - port, fourth pass
     - port, this pass
   * - hold buffers at the tree stage
     - 1,543
     - 2,656
   * - setup at sign-off, inside
     - -15.9 ps
     - -40.5 ps (24 endpoints, ``xb_grant_valid`` to the payload bank 0 address)
   * - output setup
     - -5.3 ps
     - -12.6 ps (8 endpoints, ``sw_word_data[246]``)
   * - hold at FF
     - +0.9 ps
     - -1.9 ps (``xb_sop``)
   * - pins over 160 ps of slew at SS
     - 9, worst 252 ps
     - 10, worst 231 ps (``link_tx_data[116]``)
   * - clock check
     - 5 pins over 60 ps at TT
     - pass
   * - standard cells
     - 53,237
     - 53,221

``signoff run signoff/psw_port.toml -D build=BUILD -j 4 --record`` on the rebuilt port
(runs/signoff.csv) gave SIGNOFF FAIL with 24 checks passed; clocks failed only because its pending
row had nothing left to cover (the row is now removed). IR drop is 0.28% on VDD and 0.25% on VSS,
mutants 28 of 30 and 17 of 20, and ``make scan-shift four-state targets LEVELS=psw_port`` passed
(SLVT 3.9%, hold buffers 2.82% of cell area). The tree is frozen in the ECO, so its slew
cannot be mended later; the lost setup can be, by the ECO stage.

The switch's global route, which repairs on its own parasitics, already showed the change::

    worst slack max -117.38     (fourth pass, 5_1_grt.log)
    worst slack max -20.76      (this pass)

The tree stage inserted 3,736 hold buffers where the fourth pass needed 5,321, because lane 1's input
registers no longer arrive 70 ps late. The detailed router ended with no violations after 1 h 27 min
(29.7 GB peak). ``signoff run signoff/psw_switch.toml -D build=BUILD -j 4 --record``:

.. list-table::
   :header-rows: 1

   * - figure
     - switch, fourth pass
     - switch, this pass
   * - setup, inside
     - -113.6 ps (77 endpoints, ``fab1_in_data[105]`` to lane 1's ``rx_data[105]``)
     - -2.3 ps (1 endpoint, a lane 2 queue entry to ``request_queue[19]``)
   * - output setup
     - -21.3 ps (54 endpoints)
     - -27.3 ps (88 endpoints, ``crossbar.out_eop[3]`` to ``p3_eop``)
   * - hold
     - -1.7 ps at SS, -3.2 ps in shift mode
     - -2.9 ps at SS (``p2_word_data[38]``), -5.5 ps in shift mode at FF (``scan_in[5]``)
   * - pins over 160 ps of slew at SS
     - 96, worst 309 ps
     - 35, worst 284 ps (``place16757/A``)
   * - clock check
     - port skew 94.4 ps, 30 pins over 60 ps at TT
     - pass (the pending row for the old miss was left with nothing to cover and is removed)
   * - standard cells
     - 66,605
     - 64,952
   * - hold buffers (make targets)
     - 4.62% of cell area
     - 3.30% (4,072 cells)

IR drop is 0.74% on VDD and 0.73% on VSS, mutants 27 of 30 and 20 of 20, DRC and LVS pass. SLVT is 8.5%, and ``make scan-shift four-state targets LEVELS=psw_switch`` passed on the rebuilt
switch, as did the floorplan check.

Not run or still open
---------------------

- The top has not been rebuilt with the clock net names, the lane detours are not traced, and its
  short, VSS drop and ``axi_clk`` alignment are open.
- ``make signoff`` has not been run from a clean checkout.
- The partitions' slack and slew misses wait for the ECO stage (runs/port_eco.rst).
