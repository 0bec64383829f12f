Top level through global placement
==================================

``hamden_psw`` was synthesized with the four ``psw_port`` and the ``psw_switch`` instances as black boxes,
then floorplanned and globally placed with the partitions as hardened blocks from their abstracts. The
abstracts were written by ``flow/hamden_psw/abstract.tcl`` from the partitions' global placements
(``ABSTRACT_SOURCE=3_3_place_gp``), one corner per session, because the partitions had no detailed
placement yet. The top was run with ``make -f flow/flow.mk synth floorplan place LEVEL=hamden_psw`` on those
abstracts and measured with ``make -f flow/flow.mk place_report place_picture REPORT_STAGE=3_3_place_gp``.
Timing uses placement parasitics and ideal clocks. Every figure inside a partition rests on its abstract
from global placement and is an estimate.

.. image:: hamden_psw_place.png
   :width: 250

The ports stand in a row above the south strip and the switch is centred over ports 1 and 2. The top's own
cells gather west of the switch (``axi_regs``, ``cfg_bridge``, ``psw_counters``), along the north strip
(``fabric_pipe``) and in the regions east and west of the switch, where the outbound lanes of ports 0 and 3
run north.

Floorplan
---------

The partitions came out larger than the plan's estimates, so the die was recomputed from their outlines.
Partition corners are placed on a 1.728 x 2.16 um grid, so the strips and channels are rounded to it.

.. list-table::
   :header-rows: 1

   * - item
     - plan
     - this run
   * - ``psw_port`` outline
     - 95 x 189 um
     - 115.344 x 228.69 um
   * - ``psw_switch`` outline
     - 230 x 153 um
     - 287.766 x 192.51 um
   * - width: west strip, four ports, three channels, east strip
     - 8 + 410 + 8 = 426 um
     - 8.64 + 461.376 + 27.216 + 8.046 = 505.278 um
   * - height: south strip, port, channel, switch, north strip
     - about 372 um
     - 8.64 + 228.69 + 8.91 + 192.51 + 8.1 = 446.85 um
   * - channels between ports, port to switch
     - 10 um
     - 9.072 um, 8.91 um

The core is inset 1.08 um from the die. The M7 straps are 0.544 um wide at a 10.8 um pitch over the whole
die and land on the partitions' M6 pins. M6 straps at 5.4 um serve the top's rows, with short M5 straps
from the rails, and ``check_power_grid`` found both supplies connected.

Results
-------

Run 3 used the functional SDC with ``scan_en`` held low by case analysis. Run 4 gives the flow a free
``scan_en`` with a 300 ps input delay, which sign-off does not see.

.. list-table::
   :header-rows: 1

   * - figure
     - run 3
     - run 4
   * - top cells after synthesis (without the five partitions)
     - 11,339
     - 11,339
   * - top cells after global placement (without taps)
     - 22,355
     - 22,710
   * - cell area
     - 2,627 um2
     - 2,660 um2
   * - WNS, slow corner
     - +28.5 ps
     - -134.5 ps
   * - TNS, slow corner
     - 0
     - -0.306 ns
   * - hold WNS, fast corner
     - -1.9 ps
     - -2.0 ps
   * - slew violations at 160 ps
     - not counted
     - 722
   * - placer's weighted congestion
     - 1.149
     - 1.164
   * - SLVT share
     - 3.2%
     - 3.1%

About half of the placed cells are buffers: 4,511 port buffers and the placer's own repair of long wires
between the partitions. The worst slew violations of run 3 were on ``scan_en``, whose fanout reaches every
scan flop and clock gate and which repair leaves alone while it is constant::

    u_port3/scan_en                       160.00 5015.46 -4855.46 (VIOLATED)
    u_fabric_pipe.word_stage[3].u_outbound_gate.gate/SE  160.00 5003.75 -4843.75 (VIOLATED)

With the enable free in run 4 that net is buffered. Its tree now misses the 300 ps that the flow gives it
to reach the far ports, and two outbound data bits of lane 1 miss their 550 ps output budget::

    -134.5   10 cells  scan_en -> u_port3/scan_en
     -51.6    6 cells  u_fabric_pipe.word_stage[1].outbound_data[53]$_DFF_P_/QN -> fab1_out_data[53]

Lanes 1 and 2 cross the switch, where the top has no rows for repeaters. The remaining slew violations
of run 4 are on the long nets between the ports and the switch and along those lanes, before the resizing
step that follows global placement.

Constraint check
----------------

``signoff run signoff/hamden_psw.toml --early`` on the synthesized netlist stops with ``[ERROR ORD-2013]
instance u_port0 LEF master psw_port not found``, because the configuration has no ``[[macro]]`` entry for
the partitions. With a copy of the configuration that adds those entries, the early run first failed on
the scan inputs (no input delay in the functional mode) and on every port delay of the shift mode (no
``[[timing.port]]`` budget in that mode). With scan-port budgets of 0.5 ns (functional) and 5 ns (shift)
and the functional budgets repeated for the shift mode, it gives SIGNOFF PARTIAL, with sdc, constrained and
exceptions passed, on the netlist and on the placed database with the partitions' Liberty views.

Not checked
-----------

* The two scan false paths match no path yet, because no chain is stitched in the top or the partitions.
* No global routing finished. ``place_report`` ran more than 30 extra rounds of overflow repair on runs 3
  and 4 and was stopped, so the overflow is unknown.
* The partitions' abstracts come from global placement with ideal clocks, so their clock-to-output and
  setup figures will move once the partitions are detailed-placed and their trees are built.
* The flow's own ``scan_en`` delay of 300 ps is not met in run 4.
* The slew count of run 3 was not kept, because run 4 overwrote its report.
