Hamden-PSW integration notes
============================

These notes state what the chip must provide around the station. The station's ports are specified in the Hamden-PSW interface specification.

Clocks
------

``clk`` (1.0 GHz) and ``axi_clk`` (500 MHz) come from the chip's clock controller, which divides ``clk`` by two. Both must arrive at the station's pins with their rising edges aligned within the skew that the station's own trees leave (the station balances its ``axi_clk`` tree to the insertion delay of its ``clk`` tree). The station times every path between the two clocks as synchronous with a 1 ns window and has no synchronizers between them, so the chip must never deliver them unrelated. In scan shift both run at 100 MHz.

Resets
------

``rst_n`` and ``axi_rst_n`` may be asserted asynchronously and are released inside the station through its own synchronizers. The link layer of each port and the fabric's end of each lane should be reset together with ``rst_n``. The ``active`` and ``ready`` signals of each stream make the credit exchange correct whichever end leaves reset first, and a stream whose partner is in reset carries nothing.

The station may leave a cycle without a word inside a TLP on ``link{p}_tx`` and ``fab{l}_out``, where a payload buffer read was skipped. The link layer must accept such gaps. The fabric must deliver every TLP on ``fab{l}_in`` in consecutive cycles, because the lanes forward cut-through, so it must buffer up to a whole TLP of 33 words from a sender that left gaps. The link layer must likewise send the words of a TLP on ``link{p}_rx`` in consecutive cycles.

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
