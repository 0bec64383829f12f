Port partition through global placement
=======================================

``psw_port`` was taken through synthesis, floorplan, power grid, pin placement and global placement with
``make -f flow/flow.mk place LEVEL=psw_port``, and once further through detailed placement with ``make -f
flow/flow.mk detail_place``. Each stage was measured with ``make -f flow/flow.mk place_report
place_picture``. Timing uses placement parasitics and ideal clocks, so hold figures only show the SRAM
pins and the zero minimum port delays. Three RTL states were run: the first synthesis at depth 8, depth 6,
and depth 6 with the switch requests registered in the port and the late grant and word-enable paths
retimed.

.. image:: psw_port_place.png
   :width: 200

The SRAMs stand in two columns, payload bank 0, tracker bank 0 and the bus-range table on the west
(mirrored), payload bank 1 and tracker bank 1 on the east, with their tops 40.5 um below the north edge.
Link pins are on the south edge and every other pin on the north edge. The picture is the detailed
placement of the third run.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - depth 8
     - depth 6
     - registered requests
     - same, detailed placement
   * - WNS, slow corner
     - -543.8 ps
     - -533.0 ps
     - -82.8 ps
     - -78.4 ps
   * - TNS, slow corner
     - -305.8 ns
     - -259.7 ns
     - -7.26 ns
     - -6.49 ns
   * - failing endpoints
     - 2,013
     - 1,441
     - 209
     - 203
   * - hold WNS, fast corner
     - -11.7 ps
     - -12.4 ps
     - -11.7 ps
     - -12.4 ps
   * - global route overflow
     - 2 gcells
     - 0
     - 0
     - 0
   * - cells (without taps)
     -
     - 53,827
     - 53,905
     - 53,916
   * - cell area
     - 7,768 um2 (placer's figure)
     - 6,700 um2
     - 6,747 um2
     - 6,748 um2
   * - utilization of cells and SRAMs
     -
     - 46.5%
     - 46.7%
     - 46.7%
   * - SLVT share
     -
     - 9.9%
     - 4.0%
     - 4.0%

The depth 8 run used an earlier SDC that gave ``sw_skip_risk`` no output delay. Its two overflowing gcells
lay over tracker bank 1, where M2 and M4 are blocked. Detailed placement moved cells by 0.2 um on average
and 10.3 um at most, and found no overlap, row or site fault. Global routing of the detailed placement used
21% of the resources::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M3              731093        263304           36.02%             0 /  0 /  0
   M5              590187        138308           23.43%             0 /  0 /  0
   Total          2869023        614559           21.42%             0 /  0 /  0

The sign-off command's early run on the detailed placement (``signoff run signoff/psw_port.toml --early``)
passed every group that it judges: lock, placement (taps), exceptions, constrained and sdc. Its verdict is
SIGNOFF PARTIAL, as for any early run.

Paths that miss
---------------

At depth 6, before the RTL change, the worst paths were these:

.. list-table::
   :header-rows: 1

   * - endpoints
     - worst slack
     - start
     - end
     - cells
   * - 9
     - -533 ps
     - ``u_id_route.range_table.memory/rd_out``
     - ``sw_req_valid``, ``sw_req_dest`` (output delay 550 ps)
     - 20
   * - 640
     - -274 ps
     - ``xb_grant_class`` (input delay 600 ps)
     - ``u_ingress_buffer.payload.*_order.read_entry``, ``pending``
     - 19
   * - 561
     - -234 ps
     - ``xb_grant_valid``
     - ``u_ingress_buffer.payload.posted_order.entries``
     - 16
   * - 18
     - -225 ps
     - ``u_ingress_buffer.non_posted_queue.read_index``
     - ``sw_req_words``
     - 19
   * - 1
     - -60 ps
     - ``u_hdr_decode.stage_valid``
     - ``evt_rx_tlp``, through 6 cells where the plan allows buffers only
     - 6

The bus-range table's read data take 240 ps from the clock at the slow corner (the typical model plus
10%), so the request path had 210 ps left of its 450 ps source budget for a compare that took 20 cells and
713 ps. The grant inputs reached the payload order FIFOs through 16 to 19 cells in the 400 ps that the
port has. After the requests were registered, what misses after detailed placement is inside the port:

.. list-table::
   :header-rows: 1

   * - endpoints
     - worst slack
     - start
     - end
     - cells
   * - 84
     - -78 ps
     - ``u_id_route.range_table.memory/rd_out``
     - ``u_ingress_buffer.non_posted_queue.entries``, ``completion_queue.entries``
     - 21
   * - 38
     - -55 ps
     - ``u_id_route.range_table.memory/rd_out``
     - ``u_port_sched.requested``
     - 22
   * - 46
     - -47 ps
     - ``xb_grant_class``
     - ``u_port_sched.active_restore``
     - 8
   * - 23
     - -41 ps
     - ``xb_grant_valid``
     - ``u_ingress_buffer.payload.bank0.memory/addr_in``, ``bank1``
     - 10
   * - 10
     - -12 ps
     - ``u_egress_fmt.egress_fifo.read_index_before``
     - ``u_xseg_tracker.bank0.memory/addr_in``
     - 20
   * - 1
     - -7 ps
     - ``u_xseg_tracker.bank0.memory/rd_out``
     - ``u_xseg_tracker.bank0.memory/wd_in`` (byte count write-back)
     - 21
   * - 1
     - -1 ps
     - ``xb_grant_class``
     - ``u_ingress_buffer.payload.posted_order.was_retired``
     - 8

The table read still feeds 21 cells of compare and routing before the header queues, after 240 ps in the
SRAM. The grant paths are short but start 600 ps into the cycle. No timing repair beyond the placer's own
buffering has run on any of these paths.

Ring payload buffer
-------------------

The CI flow of commit 869a78a (ring payload buffers, per-word credits, cut-through lanes) took ``psw_port``
through global placement, and ``make -f flow/flow.mk place_report REPORT_STAGE=3_3_place_gp`` measured it:

::

    cells 47731 (SLVT 3.9%) cell area 5996 um2 macro area 5219 um2 core 25640 um2 utilization 43.7%
    corner slow setup wns -115.0 tns -11757 hold wns 3.0 tns 0
    corner fast setup wns 123.7 tns 0 hold wns -12.3 tns -1261
        84    -115.0  u_id_route -> u_ingress_buffer            23 cells
        43     -93.0  u_id_route -> u_port_sched                23 cells
       229     -31.7  u_xseg_tracker -> u_xseg_tracker          21 cells
         9     -14.0  port xb_grant_valid -> u_ingress_buffer   11 cells

The grant and word-enable paths that led the earlier runs are down to -14 ps. The bus-range table read now
leads: 240 ps in the SRAM, magnitude compares as carry chains of MAJ cells, the route decision and three buffer
levels into the destination fields of the header queues. The utilization of 43.7% is below the 52% target
because the core was sized before the ring buffers removed about 12% of the port's cells.

Route register
--------------

Commit bc5498c registers the routed queue entry before the header queues. The same flow and report on that RTL:

::

    cells 47623 (SLVT 3.5%) cell area 5994 um2 macro area 5219 um2 core 25640 um2 utilization 43.7%
    corner slow setup wns -40.6 tns -168 hold wns 3.3 tns 0
    corner fast setup wns 137.5 tns 0 hold wns -13.1 tns -1367
         2     -40.6  u_xseg_tracker -> u_xseg_tracker          19 cells
        11     -15.4  port xb_grant_valid -> u_ingress_buffer   11 cells
         1     -10.6  port xb_grant_valid -> u_port_sched       10 cells

The table paths are gone from the failing list. The worst path now runs from one tracker bank's read data to
the other bank's chip enable through the write-back decision, and the grant paths into the payload bank pins
miss by up to 15.4 ps. The completion takes one more edge (eleven).

Run time
--------

On 4 threads, with other jobs sharing the 15 cores, the depth 6 run from an empty build folder took
22 min 16 s through global placement: synthesis 2 min 35 s, floorplan 5 min 34 s (most of it the
floorplan's timing repair), macros, taps and power grid 2 min, pin placement and the first placement 1 min
20 s, global placement 10 min 38 s. The third run took 19 min 41 s to the same point and 6 min 45 s more
for detailed placement. The depth 8 run on a quieter machine took about 18 min, summed over its three make
calls. Global placement spends most of its iterations in routability mode (990 of 1,295).

Not checked
-----------

Scan is not inserted and the clock tree is not built, so the shift mode and all hold figures wait for
those stages.
