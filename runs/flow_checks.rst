Flow checks on bad inputs
=========================

The flow stops on a constraint that matches nothing, an unconstrained endpoint, an illegal macro and an
unconnected supply. Each check was run once on a bad input made from the port partition's own files.

.. list-table::
   :header-rows: 1

   * - check
     - where
     - bad input
     - result
   * - constraint that matches nothing
     - ``flow/flow.mk``, after synthesis, on the SDC's first reading
     - ``get_ports sw_request_*`` in place of ``sw_req_*``
     - ``[WARNING STA-0366] port 'sw_request_*' not found.``, then ``constraints name objects that do not
       exist`` and make stops
   * - unconstrained endpoint
     - ``flow/common/check_constraints.tcl`` after the floorplan
     - the ``sw_req_*`` output delays left out
     - ``check_setup found: Warning: There are 27 unconstrained endpoints.``
   * - illegal macro
     - ``fix_macros`` in ``flow/common/macros.tcl``
     - tracker bank 1 moved onto payload bank 1 in the macro-placed database
     - ``macros u_xseg_tracker.bank1.memory and u_ingress_buffer.payload.bank1.memory overlap``
   * - unconnected supply
     - ``flow/common/check_supply.tcl`` after the power grid
     - a grid without the M5 to M6 connections
     - ``[ERROR PSM-0025] VDD does not contain any terminals``

The same constraint and supply checks pass on the real files. The supply check also stopped the first
switch floorplan, as the switch run record describes. A column that sits above the core (a north band of
-10 um) is refused by ``place_macro`` itself (MPL-0034) before the macro check runs.
