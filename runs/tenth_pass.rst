Tenth pass: the top routed clear of the switch's side pins, its sign-off and ECO revision
=========================================================================================

The ninth pass's top was signed off, then routed again from its clock tree database with M7 kept off
the switch's west and east pins (commit d2ff4da). That route ended clean, and the rerouted top is the
tenth pass's top. Its sign-off, its own checks and the first routed ECO revision of the top follow.
The partitions are the ninth pass's.

Sign-off of the ninth pass's top
--------------------------------

``signoff run signoff/hamden_psw.toml -j 12 --record`` on the top of the ninth pass (flow of commit
0163df5) was stopped during its DRC after 2 h 10 min, to free memory for the detailed routes that
followed, so it recorded nothing. Every check before it ran to the end:

.. list-table::
   :header-rows: 1

   * - item
     - eighth pass's top (flow of commit 96de293)
     - ninth pass's top (flow of commit 0163df5)
   * - setup, SS
     - -51.2 ps
     - -46.9 ps, 20 endpoints, 0.152 ns in all (``port_cfg[2].u_stage.bridge_ack`` to
       ``u_cfg_bridge.port_cfg_req[2]``)
   * - hold, SS
     - -25.5 ps
     - -7.1 ps, 8 endpoints (``u_cfg_bridge.response_data[0]`` to ``u_axi_regs.s_axi_rdata[0]``)
   * - hold, FF
     - -29.5 ps (``link2_rx_data`` into port 2)
     - -7.7 ps, 191 endpoints (scan paths of the counters, ``counter[9].value[12]`` to
       ``counter[9].event_seen/SI``)
   * - slew over 160 ps, SS
     - 132 pins
     - 135 pins, worst ``u_port1/fab_out_data_credit[0]`` at 495 ps
   * - routing
     - 20 markers
     - 8 M6 shorts at the switch's west edge
   * - LVS
     - four shorts
     - three shorts (``net8241`` to ``switch_cfg_rdata[16]``, ``p0_data[75]`` to
       ``switch_cfg_rdata[20]``, ``net8221`` to ``p0_data[20]`` to ``switch_cfg_rdata[31]``)
   * - IR (the check's model)
     - VDD 4.60%, VSS 4.50%
     - VDD 4.60%, VSS 4.51%

With the 50 um channel hops of the clock trunk, the link inputs' hold miss of the eighth pass
(-29.5 ps at FF) fell below the counters' scan paths.

M7 over the switch's side pins
------------------------------

The ninth pass's eight markers came from one pattern. For ``p0_data[75]``, whose pin lies at
y = 304.7 um, the router entered the switch at y = 282.3 um on M6, on the track of
``switch_cfg_rdata[20]``'s pin, climbed to M7 at x = 110.8 um inside that pin, ran 22 um north on M7
over the switch's edge and came down on its own pin. The abstract blocks M1 to M6 only, so M7 over the
switch is open to the top. ``route_pre.tcl`` now blocks M7 over each side's pins, from 0.3 um outside
the edge to 0.6 um inside it and 1 um beyond the end pins, before global routing (commit d2ff4da). The
top's M7 lanes run over the switch's middle and beside it, so the two 0.9 um strips cost them nothing.

The route was run again from the ninth pass's clock tree database, since nothing before global
routing changed. CUGR left 3,942 units of wire overflow (3,675 before). The detailed route took
1 h 24 min on twelve threads with a peak of 20.5 GB and ended clean at its sixth pass::

    [INFO DRT-0199]   Number of violations = 3746.      (0th iteration)
    [INFO DRT-0199]   Number of violations = 2.         (5th)
    [INFO DRT-0199]   Number of violations = 0.         (6th)

The flow's own final report reads setup -60.0 ps and -0.365 ns of total negative slack (-46.9 ps and
-0.056 ns on the ninth pass's route), on the same configuration path.

Sign-off of the tenth pass's top
--------------------------------

``signoff run signoff/hamden_psw.toml -j 8 --record`` on the tenth pass's top ran beside its ECO
repair and route. Routing and LVS pass; slack, slew, IR and the levels check (the partitions' own
reports are open) stay open:

.. list-table::
   :header-rows: 1

   * - item
     - ninth pass's top
     - tenth pass's top
   * - setup, SS
     - -46.9 ps, 20 endpoints, 0.152 ns in all
     - -60.0 ps, 37 endpoints, 0.516 ns in all, on the same path
   * - hold, SS / TT / FF
     - -7.1 ps / -4.9 ps / -7.7 ps (191 endpoints)
     - met / -0.2 ps / -7.4 ps (81 endpoints, ``link2_rx_data[139]`` into port 2)
   * - slew over 160 ps, SS
     - 135 pins, worst 495 ps
     - 126 pins, worst ``u_port1/scan_in[7]`` at 1.31 ns (below)
   * - routing, LVS
     - 8 shorts, three LVS shorts
     - clean
   * - IR (the check's model)
     - VDD 4.60%, VSS 4.51%
     - VDD 4.60%, VSS 4.51%

DRC passes on the 440 windows that the deck draws of the die's 2,200 (133,545 markers lie in 17
rules that stock blocks break too and are not judged). The run took 2 h 58 min beside the other runs
and ended ``SIGNOFF FAIL`` on routing and LVS only because their pending rows had nothing left to
cover; the rows are removed. Its figures are in runs/signoff.csv (power 245.38 mW at SS, 570,200 um
of wire). The placement is the ninth pass's, so the layout picture (runs/hamden_psw_final.png) is
unchanged.

The setup path is the configuration stage of port 2 answering the bridge: it launches at 964 ps and
is captured at 854 ps (34.5 ps of that back as reconvergence credit), through 16 wire repeaters over
about 250 um of the channel. The bridge's registers in the west region take their clock 85 ps before
the mean of the top's registers (938.6 ps), so the tree's balance, struck on placement estimates, is
the larger part of the miss. The slew pins fall into three groups: the fabric credit and ready inputs
of the ports (24 pins, up to 505 ps), which INVx1 cells of the fabric pipeline drive over the held
lane nets; configuration nets in the channel behind wire repeaters (up to 473 ps at ``_12115_/A``);
and one scan net.

A scan net round the die
~~~~~~~~~~~~~~~~~~~~~~~~

The worst slew pin is new: ``u_port1/scan_in[7]`` at 1.31 ns. Its net, ``net10719``, runs from a
scan buffer in the channel at (127.7, 229.2) um to port 1's pin on the port's north edge at
(192.6, 229.5) um, 65 um apart. CUGR sent it down the channel between ports 0 and 1 on M3 to the
south strip, 115 um east along it on M4 and 228 um back up on M3, and the detailed router followed
(about 620 um, 55 fF and 18 kOhm in the sign-off's extraction; 12 fF and 0.9 kOhm in the ninth pass).
The step that straightens such guides after global routing skipped every net with a partition pin.
It now takes nets whose partition pins are on M5 or below (commit 11e901c); on this pass's global
route it straightens ``net10719`` (626 um of guides for 65.5 um of pin spread). The tenth pass's top
was routed before that change, so its net keeps the detour.

Own checks on the tenth pass's top
----------------------------------

``make flat-sta targets scan-shift four-state top-ir checks-cases`` on the tenth pass's top and the
ninth pass's partitions:

.. list-table::
   :header-rows: 1

   * - check
     - eighth pass's top
     - tenth pass's top
   * - flat timing, functional, SS
     - setup -51.2 ps, hold -25.5 ps
     - setup -60.0 ps, hold -11.0 ps
   * - flat timing, functional, FF
     - hold -29.1 ps
     - hold -11.9 ps
   * - flat timing, shift, SS / FF
     - hold -25.5 ps / -29.1 ps
     - hold -4.3 ps / -7.9 ps
   * - spread of the levels' mean clock arrival, SS / FF
     - 52.1 ps / 46.3 ps
     - 26.0 ps / 25.3 ps (``u_port0`` 934.8 ps to ``u_port1`` 960.8 ps at SS)
   * - axi_clk registers against clk registers
     - +29.5 ps
     - +32.7 ps (limit 30 ps)
   * - hold buffers, share of the top's cell area
     - 8.67%
     - 10.23% (3,931 buffers, 401 of 3,919 um2; limit under 10% after the ECO)
   * - top IR drop, VDD / VSS
     - 0.89% / 1.86% (south strip)
     - 0.81% / 1.02% (6.4 mV at ``hold11725`` in the north band, 295.9, 429.3 um)
   * - SLVT share, channels
     - 6.3%, 9.504 and 8.100 um
     - 6.0%, 9.504 and 8.100 um

The clock trunk's 50 um channel hops halved the spread of the levels' clocks, which the boundary
budgets hold to 50 ps, and took the link inputs' hold miss from -29.1 to -11.9 ps in the flat timing.
The south band's straps took the top's VSS rise out of the south strip; the north band, whose first
VSS feed row lies 34 um below the edge and whose M7 carries the outbound lanes of ports 1 and 2, is
now the worst place, 0.02% over. The axi_clk tree lands 2.7 ps outside its 30 ps, and the hold
buffers 0.23% over the share that the ECO revision must meet: most of them delay the link and fabric
inputs, which have no minimum input delay and get no common-path credit against about 570 ps of
latency at FF. Scan shift passes through all 54 chains of the three levels, the four-state runs pass
on the RTL and the final netlists of every level, and every case fails as it must. The ``targets``
target stopped at the top's failing items before the partitions' floorplan check; that check was run
by hand and passes (utilization 52.0% and 45.8%), and the target now runs every level before it
fails.

ECO revision of the top
-----------------------

The ECO stage was first tried again on the ninth pass's top and its sign-off parasitics. At the
flow's hold margin of 10 ps over the 10 ps uncertainty it changed 3.54% of the instances (1,444 added,
63 resized), 1,141 of them HB4xp67 delay cells, 284 of these on the fabric inputs and 202 on the scan
inputs of the fabric pipeline. The repair works on the sign-off's extraction, and the port's routed
ECO revision kept 4.8 ps of the 10 ps that its repair left, so the top's repair now aims 5 ps over the
tighter uncertainty (``ECO_HOLD_MARGIN``, commit 1ad34f5): 2.56% on the same top (1,025 added).

On the tenth pass's top and its sign-off parasitics (ECO flow of commit 1ad34f5)::

    worst slack max -60.01                      (start, 10 ps hold uncertainty)
    worst slack min -15.43
    eco: 24 drivers upsized for slew
    [INFO RSZ-0038] Inserted 261 buffers in 164 nets.
    [INFO RSZ-0051] Resized 49 instances: 3 up, 0 up match, 0 down, 46 VT
    worst slack max -28.00                      (after setup repair, SPEF read again)
    [INFO RSZ-0046] Found 565 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 541 hold buffers.
    eco: 22 hold buffers on short branches
    worst slack min 5.01
    eco: 824 added, 75 resized (0 registers), 0 moved of 42535 instances (2.11%)

Setup repair reached +5.2 ps in its own view, which estimates every net at a resized cell, and
-28.0 ps once the sign-off's parasitics were read again. The worst path is the configuration stage
of port 2 answering the bridge, about 250 um across the channel through 16 repeaters, whose capture
clock at the bridge arrives 110 ps before the launch clock at the stage; Vt swaps alone cannot take
that up.

The ECO route (``make -f flow/hamden_psw/top.mk eco``) stopped in its first session on DRT-1231 (no
access point at ``u_counters.counter[22].value[11]/SE``, a scan enable pin next to a new cell),
destroyed that net's wire as the script provides, and ended clean in its second session after its
fourth pass (1 h 44 min on twelve threads beside the base's sign-off and the own checks; 154 of the
33,348 untouched nets got a new wire)::

    [INFO DRT-0199]   Number of violations = 2171.      (0th iteration)
    [INFO DRT-0199]   Number of violations = 0.         (4th)

The flow's report of the ECO revision reads -27.83 ps of setup. A partial sign-off,
``signoff run signoff/hamden_psw_eco.toml --only lock,frozen,parasitics,slack,electrical,routing``
(the full run, about two hours, did not fit the session):

.. list-table::
   :header-rows: 1

   * - item
     - base (tenth pass's top)
     - ECO revision
   * - frozen (ports, logic, tree, pins, pin order, outline)
     - not judged
     - pass
   * - setup, SS
     - -60.0 ps, 37 endpoints
     - -27.8 ps, 1 endpoint (same path)
   * - hold at 10 ps uncertainty, SS / TT / FF
     - not timed at 10 ps
     - -9.7 ps (3 endpoints, ``u_cfg_bridge.response_data[25]`` to ``u_axi_regs.s_axi_rdata[25]``) /
       -6.5 ps / -8.1 ps (5, the counters' scan paths)
   * - slew over 120 ps, SS
     - not judged (126 pins over 160 ps)
     - 1,008 pins: 512 inputs of the fabric pipeline's outbound registers (up to 200 ps) and 410
       of the ports' ``fab_out_data`` pins (up to 156 ps), the rest the base's worst nets

Setup improved from -60.0 ps at 37 endpoints to -27.8 ps at one, and hold at 10 ps misses by up to
9.7 ps at 13 endpoints, where the repair's own view left 5 ps over. The transition limit is not met, and cannot be by this
repair: the outbound lanes run about 200 um on M7 from each port's output buffer to the fabric
pipeline and are held from repair, so that no buffer lands over the switch, and at 120 ps the ports'
own drivers are too weak for them. The ports size those drivers for the 10 fF output load of their
own constraints. The lanes need the ports' output load to be that of the lane, or a repeater per
lane in the channel, which the 3% goal leaves no room for (512 more cells). The partial
sign-off's routing check passes on the ECO revision, and its frozen check passes on all six items.

The port's ECO revision, again
------------------------------

The ECO script changed in the ninth pass (commit a986acf: level settings, parasitics rebuilt after
the drivers' upsizing), so the port's repair ran again on its sixth pass's sign-off parasitics. It
made the seventh pass's changes again::

    eco: 930 added, 121 resized (0 registers), 0 moved of 55532 instances (1.89%)
    worst slack max -42.36      worst slack min 10.01

Its first detailed route was killed by the kernel at 17.3 GB, beside the two top sign-offs and the
top's ECO repair (``Out of memory: Killed process ... openroad.bin``). The second route, alone with the
top's ECO sign-off checks, had not ended when this record was written, so the port's ECO revision has
not been routed or signed off again with the current script, and the seventh pass's sign-off stands
for the same changes.

Not run or not checked
----------------------

* The full sign-off of the top's ECO revision (design, equivalence, gate-level simulation, DRC, LVS,
  IR, power and the rest), and the own checks on its database (hold-buffer share, flat timing).
* The switch's ECO route: with the top's route, its ECO route and two sign-offs in the session, it
  found no slot with its 30 GB.
* A top routed with the straightening of commit 11e901c: its global route was run (3,942 units of
  overflow, 10 nets straightened, ``net10719`` among them) and its detailed route was not.
* The sign-off of the ninth pass's top ended before its DRC, so it recorded no figures.
