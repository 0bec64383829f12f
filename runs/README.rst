Runs
====

Every run that decided something has a row here and a record beside this file. The flow is run with
``make -f flow/flow.mk STAGE LEVEL=LEVEL`` and measured with ``make -f flow/flow.mk place_report
REPORT_STAGE=STAGE``. Setup figures are at the slow corner and hold figures at the fast corner, with ideal
clocks, against the functional constraints. Area is standard-cell area without the SRAMs, and cell counts
leave out tap cells (and, after synthesis, ABC's buffers). No run has been routed, so there is no DRC
count yet.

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
     - first_synthesis
     - synthesis
     - -479
     - -167.2
     - -13.7
     - not routed
     - 6,150
     - 47,896
   * - ``psw_switch``, depth 8
     - first_synthesis
     - synthesis
     - +62
     - 0
     - -12.6
     - not routed
     - 9,408
     - 71,016
   * - ``psw_port``, depth 8
     - psw_port_placement
     - global placement
     - -543.8
     - -305.8
     - -11.7
     - 2 gcells
     - 7,768 (placer)
     -
   * - ``psw_port``, depth 6
     - psw_port_placement
     - global placement
     - -533.0
     - -259.7
     - -12.4
     - 0
     - 6,700
     - 53,827
   * - ``psw_switch``, depth 6
     - psw_switch_placement
     - power grid, failed (PSM-0069)
     -
     -
     -
     -
     -
     -
