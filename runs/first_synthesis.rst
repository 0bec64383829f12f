First synthesis of the partitions
=================================

Both partitions were synthesized at full size with ``HDR_QUEUE_DEPTH`` at 8 (``make -f flow/flow.mk synth
LEVEL=psw_port`` and ``LEVEL=psw_switch``), flat, with the Vt order LVT RVT SLVT, an empty adder map and
``SYNTH_ARGS = -noabc``. The counts below leave out the BUFx2 cells that ABC inserts, because placement
removes and rebuilds them. Timing is at the slow corner with ideal clocks and no wires.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - cell area
     - flops
     - SRAM area
     - SLVT
     - WNS
   * - ``psw_port``
     - 47,896
     - 6,150 um2
     - 8,371
     - 5,219 um2
     - 10.8%
     - -479 ps
   * - ``psw_switch``
     - 71,016
     - 9,408 um2
     - 12,526
     - 12,449 um2
     - 15.9%
     - +62 ps

The station comes to about 263,000 cells before the top's own logic, against the plan's 110,000, so no depth
in the accepted range of 6 to 12 brings it near the target. One step of depth costs about 100 flops in
each port (the P, NP and CPL queue entries of 19, 21 and 60 bits) and about 39 in each inbound lane, about
1,400 cells across the station. Most flops sit elsewhere:

.. list-table::
   :header-rows: 1

   * - unit
     - flops
     - largest part
   * - ``u_egress_fmt``
     - 3,685
     - the 12-word egress FIFO, 3,144
   * - ``u_ingress_buffer``
     - 2,071
     - order FIFOs and free lists of the payload buffer, 1,241; header queues 830
   * - ``u_xseg_tracker``
     - 816
     - free bitmaps and epoch state
   * - ``lane[l].receiver`` (each)
     - 2,317
     - buffer bookkeeping 1,225, header queues 342, two 256-bit word registers

The depth was then set to 6. Later syntheses at depth 6 gave these counts, on the same terms:

.. list-table::
   :header-rows: 1

   * - level and RTL
     - cells
     - cell area
     - flops
   * - ``psw_port``, depth 6
     - 46,853
     - 6,030 um2
     - 8,189
   * - ``psw_port``, registered requests
     - 47,625
     - 6,158 um2
     - 8,288
   * - ``psw_switch``, depth 6
     - 71,773
     - 9,476 um2
     - 12,406
   * - ``psw_switch``, cut-through lanes
     - 46,185
     - 6,428 um2
     - 8,870

Core size
---------

The cores were sized from the first synthesis. Scan replaces every DFFHQNx1 (0.2916 um2) by an SDFHx1
(0.3645 um2), which adds 610 um2 in the port and 913 um2 in the switch. The clock tree, timing repair and
hold buffers are taken as 20% more, the upper part of the growth seen on ASAP7 blocks that miss timing.

.. list-table::
   :header-rows: 1

   * - level
     - cells after scan, tree and repair
     - SRAMs
     - utilization
     - core area
     - core
   * - ``psw_port``
     - (6,150 + 610) x 1.2 = 8,112 um2
     - 5,219 um2
     - 52%
     - 25,637 um2
     - 113.184 x 226.53 um (2:1)
   * - ``psw_switch``
     - (9,408 + 913) x 1.2 = 12,385 um2
     - 12,449 um2
     - 46%, plus the 400 um2 keep-out
     - 54,387 um2
     - 285.606 x 190.35 um (3:2)

Widths are whole sites (0.054 um) and heights whole rows (0.27 um). The die adds 1.08 um on every side.
Both outlines are larger than the plan's estimates (95 x 189 um and 230 x 153 um), which changes the top's
row of ports from 410 um to about 490 um. The switch's later RTL needs only about 262 x 175 um, as the
switch placement record derives, while the port's latest synthesis still fits its core.

Not checked
-----------

The 20% growth is an estimate until the clock tree and repair run. The SRAM timing comes from the
typical-only fakeram models with a 10% derate, so every SRAM path figure is an estimate.
