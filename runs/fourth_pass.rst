Fourth pass: both partitions rebuilt, the top's configuration stages, delay cells for hold and pin room for the router
=====================================================================================================================

Every level was rebuilt from an empty build folder with four threads a run. The partitions ran the
flow of commit 3d2650a: stacked SRAMs one row apart in both partitions, and the switch repaired on
global-routing parasitics again, with a wider legalization retry. Their detailed routes took turns, so
that no two ran at once.

Port partition
--------------

The port reached GDS in about two hours, 70 minutes of it in detailed routing (peak 18.5 GB). ``signoff run signoff/psw_port.toml -j 4 --record``
(runs/signoff.csv) gave SIGNOFF FAIL with 23 checks passed. The routing check failed only because the
pending row for the SRAM marker had nothing left to cover: the row between stacked SRAMs removed the
marker, and the detailed router ended clean.

.. list-table::
   :header-rows: 1

   * - figure
     - third pass (flow 2becebc)
     - fourth pass (flow 3d2650a)
   * - setup, inside
     - -5.2 ps
     - -15.9 ps (16 endpoints, ``xb_grant_class[1]`` to the payload bank 0 address)
   * - output setup
     - -20.8 ps (``fab_out_data[44]``)
     - -5.3 ps (6 endpoints, ``cfg_rdata[2]``)
   * - hold at FF
     - -5.2 ps
     - +0.9 ps
   * - pins over 160 ps of slew at SS
     - 9, worst 247 ps
     - 9, worst 252 ps (``link_tx_data[111]``), 55 in shift mode
   * - clock pins over 60 ps at TT
     - 1 (64.4 ps)
     - 5 (68.8 ps)
   * - routing markers
     - 1
     - 0
   * - utilization, cells
     - 51.9%
     - 52%, 42,134 cells without buffers and ties
   * - IR drop, VDD and VSS
     - pass
     - 0.27% and 0.24%
   * - mutants, all and control
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20

Switch partition
----------------

The switch's global routing now repairs on its own parasitics. It inserted 234 buffers for slew and
26 for setup there, the wider legalization window was not needed (no FLW-0905), and the detailed router,
after the port's, ended with no violations (28.5 GB peak). Utilization is 46%.
``signoff run signoff/psw_switch.toml -j 4 --record`` gave SIGNOFF FAIL with 23 checks passed (DRC, LVS,
equivalence, gate-level simulation, mutants 27 of 30 and 20 of 20, IR drop 0.52% and 0.51% among them).
Routing failed only because its pending row had nothing left to cover:

.. list-table::
   :header-rows: 1

   * - figure
     - third pass (flow 7f011ef)
     - fourth pass (flow 3d2650a)
   * - setup, inside
     - -72.6 ps
     - -113.6 ps (77 endpoints, ``fab1_in_data[105]`` to lane 1's ``rx_data[105]``)
   * - output setup
     - -41.2 ps
     - -21.3 ps (54 endpoints, ``p3_data[12]``)
   * - hold
     - -13.7 ps at FF
     - -1.7 ps at SS, -0.02 ps at FF, -3.2 ps in shift mode (``scan_in[3]``)
   * - pins over 160 ps of slew at SS
     - 152, worst 341 ps
     - 96, worst 309 ps (``place16764/A``)
   * - routing markers
     - 5
     - 0

The clock check, which passed in the third pass, failed: port-register skew reached 94.4 ps at SS
against 50 ps (226 of 3,545 port registers, worst lane 1's ``rx_data[182]`` at 475.8 ps against a mean
of 381.5 ps), and 30 clock pins had up to 65.0 ps of slew at TT against 60 ps. Its cause has not been
traced. The worst setup path now starts at a fabric input pin, which the third pass did not show. It is left
for the ECO stage and the next look at the lane buffers' input registers.

Own checks on the partitions
----------------------------

``make scan-shift four-state targets LEVELS="psw_port psw_switch"`` on both final databases passed:
every chain shifted (10 x 750 and 10 x 880 or 881 flops, every bit compared), no control output was
unknown after reset on RTL or netlist, SLVT was 3.9% (2,064 of 53,231 cells) and 8.3% (5,557 of
66,599), and hold buffers were 2.83% (2,778) and 4.62% (5,706) of cell area. The floorplan check
passed on both.

Top on development views
------------------------

The top was built three times on abstracts of the new partitions' clock tree databases
(``ABSTRACT_SOURCE=4_cts``), to find the causes of the misses that stopped it in the third pass.

Global routing
~~~~~~~~~~~~~~

The stock global router's resource table shows why it put the outbound lanes of ports 1 and 2 on M3:
it derates M3 by 25.6%, which is the layer adjustment alone, although the partitions' obstructions
cover M1 to M6 over two thirds of the die. Five congestion iterations left 149,880 overflows on M3 and
20,983 on M5, and M7 unused::

    M3         Vertical      3160090       2351533          25.59%
    M3             2351533        568222           24.16%             0 /  6 / 149880
    M7             1111269          2597            0.23%             0 /  0 /  0

Counting the guides that lie inside the switch's outline gave 477 on M3, 67 on M5 and none on M7 with
the stock router, and 318 on M7 and none below with CUGR (``global_route -use_cugr``). The top keeps
CUGR. Its overflow (19,117 units of wire on the third build) lies mostly on M4 in the 10 um channel
between the ports and the switch, where guide density reaches 0.80 of the M4 tracks west of the switch
(port 0's lanes turning to the switch's west edge) and about 0.7 along the channel (repair buffers'
nets and outbound lanes that shift sideways to free M7 tracks).

Detailed routing at the switch's pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The detailed router stopped again in its first pass, as in the third pass, on nets at the switch's east
edge for port 3::

    [ERROR DRT-0255] Maze Route cannot find path of net p3_data\[111\] in worker of routeBox ( 379050 303240 ) ( 383040 307230 ).

The switch's pin there is an M6 stub of 69 x 32 nm on the edge at x = 379.782 um, and its neighbours on
the edge stand 0.105 um apart, alternately on M4 and M6. Two causes were tried in turn, each with one
pass of the detailed router on the third build's global route:

.. list-table::
   :header-rows: 1

   * - change
     - result
   * - guides on each partition pin's layer and the layers beside it in the two routing cells outside
       the pin's own (27,969 guides at 9,323 pins), because the pin's cell has only 0.41 um outside
       the switch
     - DRT-0255 again on six nets at the same edge (``p3_data[102]``, ``p3_grant_class[1]`` and four
       more); not kept
   * - the top's M6 tracks moved 32 nm in y onto the switch's M6 pins (and the top's own M6 pins with
       them)
     - the first pass completed with 6,040 violations and no unroutable net; kept

The second cause is in the floorplan. Partition corners sit on a 2.16 um grid in y, which is a multiple
of the row height and of the M4 pitch but not of the M6 pitch (64 nm). All 534 of the switch's signal
pins on M6 lie 32 nm, half a pitch, off the top's M6 tracks, while its M3, M4 and M5 pins are on
track. ``p3_grant_class[1]`` has a guide straight east on M6, and the router still found no path to
its pin between neighbours on every other track. partitions.tcl now moves the top's M6 tracks in y
onto the switch's M6 pins after placing the partitions, before any pin of the top is placed.

Hold after the tree
~~~~~~~~~~~~~~~~~~~

The fabric, link and AXI pins have no minimum delay, and paths from a pin get no reconvergence
credit, so every such endpoint needs about 10% of the clock latency (some 46 ps at the fast corner)
plus the hold time, the uncertainty and the flow's margin. Before repair, 2,195 endpoints missed hold by
up to 100.5 ps (``u_fabric_pipe.word_stage[0].inbound_data[166]``). With BUFx2 the repair stopped at the
resizer's buffer limit. The platform bars the HB delay cells with its other weak cells, and the tree
stage now frees them for hold repair alone:

.. list-table::
   :header-rows: 1

   * - run
     - hold cells
     - hold after repair
     - setup after repair
   * - BUFx2 (first build)
     - 7,557 (limit)
     - -25.8 ps
     - -271.7 ps (``u_cfg_bridge.port_cfg_req[2]``)
   * - HB delay cells (second build)
     - 3,316 HB4xp67
     - -14.7 ps (one scan input)
     - -271.7 ps
   * - HB delay cells, configuration stages and reset copies (third build)
     - 1,238
     - +10.0 ps
     - +4.5 ps

Configuration bus and counters
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The configuration bus crossed the die in one cycle, and the counters' one reset register reached 1,344
flops and clock gates. The top now registers the bus once each way beside each partition (rtl/cfg_stage.v,
341 flops), and every counter slot has its own reset register (33 copies, kept apart in synthesis).
Accesses on the bus take two clk cycles more (the latency table of the interface specification). The
top's testbench, the AXI unit testbench with its new latency checks, mutants (26 of 30, 20 of 20
control) and coverage (lines 100%, branches 99.85%) pass on this RTL
(``signoff run signoff/hamden_psw.toml --only lock,design,bench,mutants,coverage``).

Not run or still open
---------------------

- The top has not been built on the partitions' final views with these changes. Its detailed route
  on development views ran one pass only, so whether it converges, and its overflow in the switch
  channel, are not known.
- The port's setup, slew and clock-slew misses and the switch's figures wait for the ECO stage.
