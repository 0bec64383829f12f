Port partition through global placement
=======================================

``psw_port`` was taken through synthesis, floorplan, power grid, pin placement and global placement with
``make -f flow/flow.mk place LEVEL=psw_port`` at ``HDR_QUEUE_DEPTH`` 6, and measured with
``make -f flow/flow.mk place_report place_picture`` on ``3_3_place_gp``. Timing uses placement parasitics
and ideal clocks, so hold figures only show the SRAM pins and the zero minimum port delays.

.. image:: psw_port_place.png
   :width: 200

The SRAMs stand in two columns, payload bank 0, tracker bank 0 and the bus-range table on the west
(mirrored), payload bank 1 and tracker bank 1 on the east, with their tops 40.5 um below the north edge.
Link pins are on the south edge and every other pin on the north edge.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - depth 8
     - depth 6
   * - WNS, slow corner
     - -543.8 ps
     - -533.0 ps
   * - TNS, slow corner
     - -305.8 ns
     - -259.7 ns
   * - failing endpoints
     - 2,013
     - 1,441
   * - hold WNS, fast corner
     - -11.7 ps
     - -12.4 ps
   * - global route overflow
     - 2 gcells
     - 0
   * - cells (without taps)
     -
     - 53,827
   * - cell area
     - 7,768 um2 (placer's figure)
     - 6,700 um2
   * - utilization of cells and SRAMs
     -
     - 46.5%
   * - SLVT share
     -
     - 9.9%

The depth 8 run used an earlier SDC that gave ``sw_skip_risk`` no output delay. Its two overflowing gcells
lay over tracker bank 1, where M2 and M4 are blocked.

Global routing at the placement (depth 6) used 21% of the resources::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M3              731093        265983           36.38%             0 /  0 /  0
   M5              590187        126064           21.36%             0 /  0 /  0
   Total          2871724        607078           21.14%             0 /  0 /  0

Paths that miss
---------------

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
   * - 72
     - -153 ps
     - ``u_id_route.range_table.memory/rd_out``
     - ``u_ingress_buffer.completion_queue.entries``
     - 24
   * - 68
     - -136 ps
     - ``xb_grant_class``, ``xb_grant_valid``
     - ``u_port_sched.active_remaining``, ``u_rx_stage`` header credits
     - 13 to 17
   * - 36
     - -110 ps
     - ``u_id_route.range_table.memory/rd_out``
     - ``u_port_sched.last_sequence``
     - 21
   * - 23
     - -73 ps
     - ``u_ingress_buffer.non_posted_queue.read_index``
     - ``u_port_sched.fabric_data_credits``
     - 27
   * - 1
     - -60 ps
     - ``u_hdr_decode.stage_valid``
     - ``evt_rx_tlp``, through 6 cells where the plan allows buffers only
     - 6
   * - 12
     - -14 ps
     - ``u_egress_fmt.egress_fifo.read_index``
     - ``u_xseg_tracker.bank1.memory/addr_in``
     - 22

The bus-range table's read data take 240 ps from the clock at the slow corner (the typical model plus
10%), so the request path has 210 ps left of its 450 ps source budget for a compare that now takes 20
cells and 713 ps. The grant inputs have 400 ps inside the port and reach the payload order FIFOs through 16
to 19 cells, although the plan has every input other than the request and word-enable paths register
within one logic stage. Both need RTL changes. Repair after the clock tree will not recover half a period.

Run time
--------

On 4 threads, with other jobs sharing the 15 cores, the run from an empty build folder took 22 min 16 s:
synthesis 2 min 35 s, floorplan 5 min 34 s (most of it the floorplan's timing repair), macros, taps and
power grid 2 min, pin placement and the first placement 1 min 20 s, global placement 10 min 38 s. The depth
8 run on a quieter machine took about 18 min, summed over its three make calls. Global placement spends most of its iterations in
routability mode (990 of 1,295).

Not checked
-----------

Scan is not inserted and the clock tree is not built, so the shift mode and all hold figures wait for
those stages. Detailed placement was not run.
