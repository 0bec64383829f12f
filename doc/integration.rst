Hamden-PSW integration notes
============================

These notes state what the chip must provide around the station. The station's ports are specified in the Hamden-PSW interface specification.

Clocks
------

``clk`` (1.0 GHz) and ``axi_clk`` (500 MHz) come from the chip's clock controller, which divides ``clk`` by two. Both must arrive at the station's pins with their rising edges aligned, and either clock's rising edge may lead the other's there by up to 20 ps. The station times every path between the two clocks as synchronous with a 1 ns window and has no synchronizers between them, so the chip must never deliver them unrelated. In scan shift both run at 100 MHz.

Inside the station, the ``clk`` tree reaches the top's registers and the clock pins of the five partitions. The tree builder takes each partition's own insertion delay from its timing view and drives its clock pin that much earlier than the top's registers. The ``axi_clk`` tree is much smaller, so it is delayed at its root by buffers beside the pin until its mean latency at the top's registers is within half a buffer of the ``clk`` tree's. The flow reports both means at each corner after the tree is built. Skew between the two pins of the chip therefore adds directly to the station's own.

Resets
------

``rst_n`` and ``axi_rst_n`` may be asserted asynchronously and are released inside the station through its own synchronizers. The link layer of each port and the fabric's end of each lane should be reset together with ``rst_n``. The ``active`` and ``ready`` signals of each stream make the credit exchange correct whichever end leaves reset first, and a stream whose partner is in reset carries nothing.

The station may leave a cycle without a word inside a TLP on ``link{p}_tx`` and ``fab{l}_out``, where a payload buffer read was skipped. The link layer must accept such gaps. The fabric must deliver every TLP on ``fab{l}_in`` in consecutive cycles, because the lanes forward cut-through, so it must buffer up to a whole TLP of 33 words from a sender that left gaps. The link layer must likewise send the words of a TLP on ``link{p}_rx`` in consecutive cycles.

Scan
----

The station has 54 chains of rising-edge scan flops (SDFH), each on one clock.

.. list-table::
   :header-rows: 1

   * - chains
     - level
     - clock
   * - 0 to 39
     - ``u_port0`` to ``u_port3``, ten each in port order
     - ``clk``
   * - 40 to 49
     - ``u_switch``
     - ``clk``
   * - 50 to 52
     - top
     - ``clk``
   * - 53
     - top
     - ``axi_clk``

``scan_en`` must be held low in functional operation. The test controller may change it only while both clocks run at the 100 MHz shift rate, for shift and for capture alike, and must drive it and every ``scan_in`` within 5 ns of the clock edge. The station's flow times ``scan_en`` to its registers over ten ``clk`` cycles on that basis, which keeps its buffer tree out of the functional timing. A launch from the last shift at the functional rate is not supported.

The scan flops have an inverted output only, so every flop of a chain inverts the shifted bit. The flow lists each chain's length in ``scan_chains.txt`` beside each level's results. The four reset synchronizer flops have an asynchronous clear and stand in no chain, so ``rst_n`` and ``axi_rst_n`` must be held high during shift and capture.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - pins
   * - south
     - ``link0`` to ``link3``, each under its port partition
   * - north
     - ``fab0`` to ``fab3``, inbound and outbound
   * - west
     - ``s_axi_``, ``irq``, ``clk``, ``axi_clk``, ``rst_n``, ``axi_rst_n``, ``scan_en``, ``scan_in``, ``scan_out``

Every input expects a driver no weaker than ``BUFx4_ASAP7_75t_R`` and every output drives up to 5 fF. Budgets outside the station are 350 ps for the links, 550 ps for the fabric lanes, 900 ps for AXI and 500 ps for ``irq``.

Power
-----

The station's grid ends on M7. The chip feeds it from M8 straps crossing the station's M7 straps at a 40 um pitch, which is the assumption behind the top's 1.0% share of the IR-drop limit. The partitions' grids end on M6 and take the other 2.0%.

Routing
-------

The station uses M1 to M7. The chip may route over it on M8 and above. The 20 x 20 um keep-out in the switch partition is reserved for the sensor network's process and thermal monitor, with M1 to M4 left free for it.
