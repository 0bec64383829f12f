Runs
====

Every run that decided something has a row here and a record beside this file. The flow is run with
``make -f flow/flow.mk STAGE LEVEL=LEVEL`` and measured with ``make -f flow/flow.mk place_report
REPORT_STAGE=STAGE``. Setup figures are at the slow corner and hold figures at the fast corner, against
the functional constraints, with ideal clocks before the clock tree and propagated clocks after it. Area
is standard-cell area without the SRAMs, and cell counts leave out tap cells (and, after synthesis, ABC's
buffers). Routed runs give their DRC count, utilization and SLVT share in their records.

.. list-table::
   :header-rows: 1

   * - run
     - record
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold WNS (ps)
     - overflow
     - area (um2)
     - cells
   * - ``psw_port``, depth 8
     - First synthesis of the partitions
     - synthesis
     - -479
     - -167.2
     - -13.7
     - not routed
     - 6,150
     - 47,896
   * - ``psw_switch``, depth 8
     - First synthesis of the partitions
     - synthesis
     - +62
     - 0
     - -12.6
     - not routed
     - 9,408
     - 71,016
   * - ``psw_port``, depth 8
     - Port partition through global placement
     - global placement
     - -543.8
     - -305.8
     - -11.7
     - 2 gcells
     - 7,768 (placer)
     -
   * - ``psw_port``, depth 6
     - Port partition through global placement
     - global placement
     - -533.0
     - -259.7
     - -12.4
     - 0
     - 6,700
     - 53,827
   * - ``psw_port``, registered requests
     - Port partition through global placement
     - global placement
     - -82.8
     - -7.26
     - -11.7
     - 0
     - 6,747
     - 53,905
   * - ``psw_port``, registered requests
     - Port partition through global placement
     - detailed placement
     - -78.4
     - -6.49
     - -12.4
     - 0
     - 6,748
     - 53,916
   * - ``psw_port``, ring payload buffer (869a78a)
     - psw_port_placement
     - global placement
     - -115.0
     - -11.8
     - -12.3
     - 0
     - 5,996
     - 47,731
   * - ``psw_port``, route register (bc5498c)
     - psw_port_placement
     - global placement
     - -40.6
     - -0.17
     - -13.1
     - 0
     - 5,994
     - 47,623
   * - ``psw_switch``, depth 6, five runs
     - Switch partition through global placement
     - macro placement, power grid or pin placement, failed
     -
     -
     -
     -
     -
     -
   * - ``psw_switch``, depth 6
     - Switch partition through global placement
     - global placement
     - -24.0
     - -0.27
     - -11.4
     - 0
     - 10,764
     - 85,235
   * - ``psw_switch``, cut-through lanes
     - Switch partition through global placement
     - global placement
     - -33.7
     - -0.07
     - -10.5
     - 0
     - 7,543
     - 57,859
   * - ``psw_switch``, cut-through lanes
     - Switch partition through global placement
     - detailed placement
     - -31.0
     - -0.06
     - -10.8
     - 0
     - 7,547
     - 57,887
   * - ``psw_port``, scan and clock tree (354f8a7)
     - Port partition from scan to detailed routing
     - global routing, detailed routing unfinished
     - -22.6
     - -0.23
     - +9.4
     - 0
     - 7,179
     - 53,320
   * - ``psw_switch``, scan and clock tree (354f8a7)
     - Switch partition through the clock tree and global routing
     - global routing, stopped in the repair's legalization
     - -103.0
     - -0.66
     - +7.5
     - 0
     - 9,078
     - 67,011
   * - ``psw_port``, bitmap gate enable (326ffc4)
     - First full pass of the partitions
     - global routing, detailed routing unfinished
     - -7.9
     - -0.008
     - -16.0
     - 0
     - 7,086
     - 52,741
   * - ``psw_switch``, 261.522 x 174.42 um core (5d0e510)
     - First full pass of the partitions
     - global routing failed (GRT-0116)
     -
     -
     -
     - 86
     -
     -
   * - ``hamden_psw``, ``scan_en`` held low
     - Top level through global placement
     - global placement
     - +28.5
     - 0
     - -1.9
     - not finished
     - 2,627
     - 22,355
   * - ``hamden_psw``, ``scan_en`` free in the flow
     - Top level through global placement
     - global placement
     - -134.5
     - -0.31
     - -2.0
     - not finished
     - 2,660
     - 22,710
   * - ``hamden_psw``, abstracts after the partitions' trees, stock lane pins
     - Top level: scan, lane pins and detailed placement
     - global placement, trial global route
     - -500.0
     -
     -
     - 547,710
     -
     -
   * - ``hamden_psw``, scan ports on the shift period
     - Top level: scan, lane pins and detailed placement
     - placement repair, detailed placement failed
     - -126.7
     - -2.38
     - -7.8
     - not routed
     - 4,104
     -
   * - ``hamden_psw``, lane pins over their pins in the partitions
     - Top level: scan, lane pins and detailed placement
     - placement repair, detailed placement stopped
     - -186.0
     - -9.69
     - -7.8
     - not routed
     - 4,265
     -
   * - ``hamden_psw``, lane port buffers under their pins
     - Top level: scan, lane pins and detailed placement
     - placement repair, detailed placement stopped
     - -174.4
     - -9.76
     - -7.8
     - not routed
     - 4,277
     -
   * - ``hamden_psw``, lane buffers and inverters under their pins
     - Top level: scan, lane pins and detailed placement
     - placement repair, detailed placement stopped
     - +107.3
     - 0
     - -7.8
     - not routed
     - 3,863
     -
   * - ``psw_port``, pins from the top, short-branch hold repair
     - Second pass
     - GDS and sign-off
     - -2.8
     - -0.009
     - -2.85
     - 0
     -
     -
   * - ``psw_port``, slew margin 20%
     - Second pass
     - GDS and sign-off (recorded)
     - -5.2
     - -0.019
     - -5.2
     - 0
     - 7,114
     - 55,611 (with taps and fill)
   * - ``psw_switch``, 15 um pin channels
     - Second pass
     - global routing failed
     -
     -
     -
     - 209
     -
     -
   * - ``psw_switch``, 20 um pin channels
     - Second pass
     - detailed routing stopped (memory)
     - -207.4
     - -7.0
     - -15.7
     - 0
     -
     -
   * - ``hamden_psw``, development abstracts, band groups
     - Second pass
     - global routing stopped (not converging)
     - -761.4
     -
     - -306.5
     - not converged
     -
     -
   * - ``psw_switch``, 20 um pin channels, 20 ps minimum input delay
     - Third pass
     - GDS and sign-off (recorded)
     - -72.6
     - -2.904
     - -13.7
     - 0
     - 9,009
     - 65,331 (with taps and fill)
   * - ``psw_port``, repair on the routed design
     - Third pass
     - detailed routing (separate build, not used)
     - -27.7
     -
     - -4.1
     - 0
     -
     -
   * - ``hamden_psw``, final views, stock tree
     - Third pass
     - clock tree
     - -171.1
     -
     - -120.4
     -
     -
     -
   * - ``hamden_psw``, final views, trunk tree, CUGR
     - Third pass
     - detailed routing failed (DRT-0255)
     - -257.3
     -
     - -37.6
     - 16,903 (CUGR)
     -
     -
   * - ``psw_port``, flow 3d2650a
     - Fourth pass
     - sign-off
     - -15.9
     - -0.103
     - +0.9
     - 0
     - 7,146
     - 53,231
   * - ``psw_switch``, flow 3d2650a
     - Fourth pass
     - sign-off
     - -113.6
     - -2.554
     - -1.7 (SS)
     - 0
     - 9,126
     - 66,599
   * - ``hamden_psw``, development views, configuration stages, delay cells
     - Fourth pass
     - first pass of detailed routing
     - +4.5
     - 0
     - +10.0
     - 19,117 (CUGR)
     -
     -
   * - ``psw_port``, ECO revision (flow fddda4b)
     - Port ECO revision
     - ECO repair (detailed route stopped by memory)
     - -6.0 (repair)
     - -0.025
     - +0.5 (repair)
     - not reported
     - 7,227
     - 54,174
   * - ``hamden_psw``, final views of the fourth pass (flow fba8bc9)
     - Fifth pass
     - sign-off (one short)
     - -3,511.9
     - -143
     - -134.5 (SS)
     - 18,437 (CUGR)
     - 3,833
     - 27,016
   * - ``psw_port``, clock tree without obstruction-aware moves (flow 12672f0)
     - Fifth pass
     - sign-off
     - -40.5
     - -0.565
     - -1.9
     - 0
     - 7,144
     - 53,221
   * - ``psw_switch``, clock tree without obstruction-aware moves (flow 12672f0)
     - Fifth pass
     - sign-off
     - -2.3
     - -0.002
     - -2.9 (SS)
     - 0
     - 9,003
     - 64,952
   * - ``psw_port``, the fifth pass's flow rebuilt on a fresh machine (flow 1d1b128)
     - Sixth pass
     - sign-off
     - -40.5
     - -0.565
     - -1.9
     - 0
     - 7,144
     - 53,221
   * - ``psw_switch``, the fifth pass's flow rebuilt on a fresh machine (flow 1d1b128)
     - Sixth pass
     - sign-off
     - -2.3
     - -0.002
     - -2.9 (SS)
     - 0
     - 9,003
     - 64,952
   * - ``hamden_psw``, global-route probe with the lane fixes (flow 05b1af1)
     - Sixth pass
     - global route (probe on pin placement abstracts)
     - not timed
     - not timed
     - not timed
     - 2,126 (CUGR)
     - not reported
     - not reported
   * - ``psw_port``, lane pins on M5 clear of the top's straps (flow 807a159)
     - Sixth pass
     - sign-off
     - -39.8
     - -0.556
     - +3.8
     - 0
     - 7,121
     - not reported
   * - ``hamden_psw`` on the port with lane pins on M5 and the sixth pass's switch (flow b408915)
     - Seventh pass
     - sign-off
     - -77.2
     - -0.484
     - -36.0
     - 2,022 (CUGR)
     - 3,837
     - 27,139
   * - ``psw_port`` ECO revision (flow b408915)
     - Seventh pass
     - sign-off
     - -36.6
     - -0.476
     - +4.8 (10 ps uncertainty)
     - 0
     - 7,200
     - 53,725
   * - ``hamden_psw``, chains round the switch and scan port buffers at their pins (flow fafeae0)
     - Seventh pass
     - global route
     - -163.0
     - -3.921
     - not timed
     - 3,075 (CUGR)
     - not reported
     - not reported
   * - ``hamden_psw``, chains round the switch, rows off the partitions (flow 86422fa)
     - Eighth pass
     - global route (detailed route stopped)
     - -2,248.4
     - -1,012.6
     - not timed
     - 2,965 (CUGR)
     - not reported
     - not reported
   * - ``hamden_psw``, the same with straight guides for detoured nets (flow 96de293)
     - Eighth pass
     - sign-off
     - -51.2
     - -0.610
     - -29.5
     - 2,965 (CUGR)
     - 3,853
     - 27,147
   * - ``psw_switch``, west and east pins 0.4 um deep (flow 2f8a947)
     - Ninth pass
     - sign-off
     - -48.1
     - -1.051
     - -3.6
     - 0
     - 9,022
     - not reported
   * - ``psw_switch`` ECO repair on that sign-off's parasitics (flow a986acf)
     - Ninth pass
     - ECO repair (not routed)
     - -13.9
     - -0.126
     - +10.0 (10 ps uncertainty)
     - not routed
     - not reported
     - not reported
   * - ``hamden_psw`` ECO repair tried on the eighth pass's top (flow a986acf)
     - Ninth pass
     - ECO repair (not routed)
     - +5.3
     - 0
     - +10.0 (10 ps uncertainty)
     - not routed
     - not reported
     - not reported
   * - ``hamden_psw``, 50 um channel hops, spread spines, south VSS straps, on the eighth pass's switch (flow 3eeebc0)
     - Ninth pass
     - global route (trial)
     - not timed
     - not timed
     - not timed
     - 3,254 (CUGR)
     - not reported
     - not reported
   * - ``hamden_psw`` on the switch with 0.4 um pins (flow 0163df5)
     - Ninth pass
     - GDS, 8 router markers (flow's own report)
     - -46.9
     - -0.056
     - -7.1
     - 3,675 (CUGR)
     - not reported
     - not reported
   * - ``hamden_psw`` of the ninth pass, sign-off (stopped during its DRC)
     - Tenth pass
     - sign-off, 8 shorts, three LVS shorts
     - -46.9
     - -0.152
     - -7.7
     - 3,675 (CUGR)
     - not reported
     - not reported
   * - ``hamden_psw`` routed with M7 off the switch's side pins (flow d2ff4da), sign-off
     - Tenth pass
     - GDS, routing and LVS clean
     - -60.0
     - -0.516
     - -7.4
     - 3,942 (CUGR)
     - not reported
     - not reported
   * - ``hamden_psw`` ECO revision (flow 1ad34f5), partial sign-off
     - Tenth pass
     - routed ECO, 2.11% of instances changed
     - -27.8
     - -0.028
     - -9.7 (at 10 ps)
     - not run
     - not reported
     - not reported
   * - ``psw_port`` on the repaired RTL of commit 51f80b1, global route
     - Eleventh pass
     - global route, stopped for the copy of ``sw_link_active``
     - -19.1
     - -0.019
     - -8.5
     - 0
     - 7,345
     - 54,642
   * - ``psw_switch`` on the repaired RTL of commit af4693c, global route
     - Eleventh pass
     - global route, detailed route waiting for the port's at the record's commit
     - -19.1
     - -0.175
     - 9.3
     - 0
     - 9,407
     - 68,386
   * - ``psw_port`` on the repaired RTL of commit af4693c, global route
     - Eleventh pass
     - global route, detailed route running at the record's commit
     - -3.6
     - -0.004
     - -1.5
     - 0
     - 7,362
     - 54,729
   * - ``psw_port`` on the RTL of commit af4693c, sign-off (flow b741522)
     - Eleventh pass
     - routed, GDS, sign-off open on slack and slew
     - -10.6
     - -0.060
     - +1.8
     - 0
     - 7,362
     - 48,039 (synthesis)
   * - ``psw_switch`` on the RTL of commit 29f3fa4, sign-off (flow b7a1cc3)
     - Eleventh pass
     - routed clean, GDS, sign-off open on slack and slew
     - -47.8
     - -0.904
     - -1.8
     - 0
     - 9,431
     - 52,356 (synthesis)
   * - ``psw_port`` ECO revision, first round, sign-off (ECO flow b741522)
     - Eleventh pass
     - routed clean, sign-off open on hold and slew
     - +0.7
     - 0
     - -16.1
     - 0
     - 7,440
     - 48,039 (synthesis)
   * - ``psw_port`` ECO revision, second round, sign-off (ECO flow f97bd64)
     - Eleventh pass
     - routed clean, sign-off open on 0.2 ps of output setup and 5 slew pins
     - -0.2
     - -0.000
     - +2.3
     - 0
     - 7,444
     - 48,039 (synthesis)
   * - ``hamden_psw`` on the RTL of commit 29f3fa4, sign-off (flow 1087e9a)
     - Eleventh pass
     - routed clean, GDS, sign-off open on slack, slew, clock skew and IR
     - -68.3
     - -2.551
     - -12.8
     - 3,644 (CUGR)
     - 3,906
     - 26,217
   * - ``psw_port`` ECO revision, second round at 5% and 10 ps margins, sign-off (ECO flow 2b109cf), withdrawn
     - Twelfth pass
     - routed clean, sign-off open on slack and slew
     - -2.0
     - -0.002
     - -0.6
     - 0
     - 7,454
     - 48,039 (synthesis)
   * - ``psw_switch`` on the RTL of commit 29f3fa4 with a 50 ps setup margin after global routing, sign-off (flow 339f5e7)
     - Thirteenth pass
     - routed clean, GDS, sign-off open on output setup, hold and slew
     - -27.6
     - -0.104
     - -2.6
     - 0
     - 9,475
     - 52,356 (synthesis)
   * - ``hamden_psw`` on the RTL of commit 29f3fa4 with the clock trim and its corrected report (flow 5bf2ba6)
     - Fourteenth pass
     - detailed route clean; the trim's routing session was stopped after its third iteration (1,800, 594 and 58 violations)
     - not timed
     - not timed
     - not timed
     - 3,991 (CUGR)
     - not read
     - not read
   * - ``psw_port`` on the RTL of commit 1327265 (repairs of throughput and ordering), through the clock tree
     - Repairs of the header rate, the tracker allocation and the change of path
     - clock tree, setup and hold repaired
     - -4.05
     - -0.004
     - +2.9
     - not routed
     - 7,450
     - 54,000
   * - ``psw_port`` on the RTL of commit 1327265 with the counter event budget, sign-off (flow c14baf7)
     - Fifteenth pass
     - routed clean, GDS, sign-off open on output setup, setup and slew
     - -16.3
     - -0.161
     - +1.9
     - 0
     - 7,610
     - 47,353 (synthesis)
   * - ``psw_switch`` on the RTL of commit 1327265 with the counter event budget (flow c14baf7)
     - Fifteenth pass
     - global route; the detailed route was stopped after four iterations
     - -4.55
     - -0.005
     - no violation
     - 0
     - not read
     - not read
   * - ``hamden_psw`` on the partitions' clock-tree abstracts (flow 728e460)
     - Fifteenth pass
     - detailed route with two M6 shorts; the trim's second routing session was stopped in its second iteration
     - -44.3 (global route)
     - -0.044
     - not timed
     - 4,587 (CUGR)
     - not read
     - not read
   * - ``psw_port`` on the RTL of commit 59b242f (flow fe41479)
     - Sixteenth pass
     - global route; detailed route started (13,712 violations at 30% of its first iteration) and stopped by the pass's end
     - -29.98
     - -0.257
     - repaired at 10 ps (153 buffers)
     - 0
     - not read
     - 54,809
   * - ``psw_switch`` on the RTL of commit 59b242f (flow fe41479)
     - Sixteenth pass
     - global route; detailed route waiting for the route lock at the pass's end
     - -20.11
     - -0.111
     - repaired at 10 ps (342 buffers)
     - 0
     - not read
     - 69,835
   * - ``hamden_psw`` on clock-tree abstracts of the RTL of commit 7b2a6d7 (flow fe41479)
     - Sixteenth pass
     - detailed route clean in 78 minutes; the clock trim's first routing session stopped on DRT-1231 in its third iteration (543 violations after the second), the second session had not started at the pass's end
     - not timed
     - not timed
     - not timed
     - not read
     - not read
     - not read
