Switch partition through global placement
=========================================

``psw_switch`` was taken through global placement with ``make -f flow/flow.mk place LEVEL=psw_switch`` at
``HDR_QUEUE_DEPTH`` 6, and a second time, on the RTL with registered port requests and cut-through inbound
lanes, through detailed placement. Five runs stopped before placement, each on a fault in the flow's own scripts.

.. image:: psw_switch_place.png
   :width: 360

The eight lane buffers stand in two rows of two facing pairs against the north edge, with 15 um pin
channels, lanes 1 and 2 on top. The keep-out (yellow) is 20 x 20 um at 182 um and 30 um from the core's
lower left corner, with a placement blockage and obstructions on M1 to M4.

Failed runs
-----------

The first two stopped in the macro script. Instance names keep the escapes of their bus indices
(``lane\[0\].receiver.buffer.bank0.memory``), so the patterns now match the name without them. Then
``place_macro`` snapped the north row 0.042 um above the core, which the macro check refused. The rows now
start one row height below the north edge.

The next floorplan stopped in the supply check after the power grid::

   [WARNING PSM-0039] Unconnected instance TAP_TAPCELL_ROW_113_4170/VDD at location (200.718um, 31.590um).
   [ERROR PSM-0069] Check connectivity failed on VDD.

The tap cell inserter ignores placement blockages, so it put taps inside the keep-out, where the M1 to M4
obstructions kept their rails unconnected. The macro script now splits every row that crosses the
keep-out into a west and an east row before taps are inserted.

The fourth run stopped at pin placement::

   [INFO PPL-0067] Restrict pins [ fab0_in_active ... ] to region 192.51u-192.51u at the LEFT edge.
   [ERROR PPL-0076] Constraint with 271 pins on region 192.51um-192.51um on the LEFT edge does not have available slots.

The pin regions were set right after macro placement, so that they could follow the lane buffers, and
were read back from the database in the pin placement step. Regions that read back were moved to other
intervals and edges, while the same commands given in one session were right. The regions are now set in
the pin placement step itself (``PRE_IO_PLACEMENT_TCL``).

The fifth run stopped with PPL-0111 because the lane regions were measured over every instance named
``lane[l].receiver.buffer.*``, standard cells included. They are now measured over the macros only.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - depth 6
     - cut-through lanes
     - same, detailed placement
   * - WNS, slow corner
     - -24.0 ps
     - -33.7 ps
     - -31.0 ps
   * - TNS, slow corner
     - -0.27 ns
     - -0.07 ns
     - -0.06 ns
   * - failing endpoints
     - 23
     - 4
     - 3
   * - hold WNS, fast corner
     - -11.4 ps
     - -10.5 ps
     - -10.8 ps
   * - global route overflow
     - 0 (24% used)
     - 0 (20% used)
     - 0 (20% used)
   * - cells (without taps)
     - 85,235
     - 57,859
     - 57,887
   * - cell area
     - 10,764 um2
     - 7,543 um2
     - 7,547 um2
   * - utilization of cells and SRAMs
     - 42.7%
     - 36.8%
     - 36.8%
   * - SLVT share
     - 7.4%
     - 7.4%
     - 7.4%

The second RTL synthesized to 46,185 cells and 6,428 um2 without ABC's buffers, with 8,870 flops, against
71,773 cells before. The core, sized from the first synthesis, is now too large for the 46% target. The
same derivation as in the first synthesis record gives (6,428 + 647) x 1.2 = 8,490 um2 of cells, and
(8,490 + 12,449) / 0.46 + 400 = 45,920 um2, about 262.4 x 175.0 um at 3:2. The outline has not been
changed yet.

After detailed placement of the second run no cell lies in the keep-out, and only M5 and M6 straps cross
it. Global placement alone had left 13 cells overlapping it. Detailed placement moved cells by 0.2 um on
average and 35.5 um at most.

The placer's own estimate did not reach its congestion target in either run::

   [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.
   [INFO GPL-1005] Routability final weighted congestion: 1.1713
   [INFO GPL-1012] Total routability artificial inflation: 1290.76 (+11.67%)

Global routing of the same placement found no overflow::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1152338        360496           31.28%             0 /  0 /  0
   M4             1131338        278348           24.60%             0 /  0 /  0
   Total          5860118       1397909           23.85%             0 /  0 /  0

The sign-off command's early run on the detailed placement (``signoff run signoff/psw_switch.toml --early``)
passed every group that it judges: lock, placement (taps), exceptions, constrained and sdc. Its verdict is
SIGNOFF PARTIAL, as for any early run.

Paths that miss
---------------

.. list-table::
   :header-rows: 1

   * - run
     - endpoints
     - worst slack
     - start
     - end
     - cells
   * - depth 6
     - 19
     - -24 ps
     - ``p3_req_valid`` (input delay 700 ps)
     - ``request_queue[10]`` and ``[11]``, head and count
     - 6
   * - depth 6
     - 4
     - -19 ps
     - ``destination[d].arbiter.fifo_ok``, ``busy``
     - ``p0_word_en`` to ``p3_word_en`` (output delay 650 ps)
     - 6 or 7
   * - cut-through lanes, detailed placement
     - 3
     - -31 ps
     - ``destination[1].arbiter.fifo_ok``, ``destination[3].arbiter.fifo_ok``
     - ``p3_word_en``, ``p2_word_en``, ``p0_word_en``
     - 6 or 7

The word enable is the plan's one-cycle path with 350 ps in the switch. It leaves the arbiters near the
centre for pins on the west, south and east edges.

Run time
--------

The first run took 42 min on 4 threads: global placement 30 min 35 s (1,536 of its 1,868 iterations in
routability mode), floorplan, macros, taps and power grid 5 min 44 s, and synthesis about 4 min. The second
took 31 min through global placement (19 min 37 s of it global placement) and 10 min 16 s more for
detailed placement.

Not checked
-----------

Scan and the clock tree were not run. In the first run the inputs ``cfg_write``, ``cfg_wdata`` and
``cfg_addr[1:0]`` drove nothing in the switch, as do the scan inputs. The second run was not checked for
this.
