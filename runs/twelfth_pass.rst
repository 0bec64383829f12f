Twelfth pass: clock trim at the top, ECO margins and the switch's ECO revision
==============================================================================

The RTL stays frozen at commit 29f3fa4. This pass changes the flow in three places, each from a
miss of the eleventh pass (runs/eleventh_pass.rst), and builds what those changes touch: the top
from its floorplan, the port's second ECO round, and the switch's ECO revision.

Clock trim at the top
---------------------

The top's tree stage balances its 35 taps on placement estimates (flow/hamden_psw/clock_tree.tcl).
On the extraction of the eleventh pass's routed top every tap came out early against the stage's
target of 918.4 ps at the slow corner, by 7 to 95 ps, and the north band's taps the most. That broke
sign-off's port-register skew (59.0 ps against 50 ps), put axi_clk 62.8 ps after clk at the top's
registers, and moved the capture clock of the fabric lane inputs 54 ps before the reference
register's.

The route stage now has a trim step for the top (flow/hamden_psw/trim, ``CLOCK_TRIM_TCL`` in
flow/flow.mk). It extracts the routed database in a session of its own, reads the arrival at every
place of every spine, and moves each tap to the place whose predicted latency lies closest to the
partitions' mean latency at both corners. The axi_clk pads at the pin are added or removed so that
axi_clk's registers follow the predicted mean of clk's. New spine buffers are legalized with every
other cell locked, the changed nets lose their wires, and a routing session of its own routes them.
The axi_clk pads are now the spines' BUFx12, set on both corners in the tree stage (cts_post.tcl):
the 35 BUFx4 pads of the eleventh pass were 14.4 ps late at the slow corner and 15.9 ps early at
the fast corner on placement estimates.

Tried on the eleventh pass's routed database (before its fill), the trim moved 18 taps and
destroyed the wires of 47 nets::

    target: the partitions' mean, slow 896.4 fast 552.0 ps
    clk_tap_22: 21 to 24 delay buffers, predicted slow 898.5 fast 546.0 ps
    clk_tap_21: 24 to 27 delay buffers, predicted slow 890.1 fast 546.3 ps
    clk registers' predicted mean: slow 902.4 fast 542.8 ps

Before the trim the taps of the top's registers spread from 823.5 to 911.6 ps at the slow corner;
the prediction is 884.7 to 916.3 ps. That trial ran the trim's first session alone.

ECO margins, tried and withdrawn
--------------------------------

The port's second ECO round of the eleventh pass repaired its routed first round on that round's
own extraction and left five nets 0.3 to 3.9 ps over the 120 ps slew limit and ``cfg_rdata[28]`` at
-0.25 ps (+0.37 ps in its view), because its reroute moved nets beside the ones it kept. The
second round was made again with its aims tightened to 5% under the slew limit and 10 ps over
setup (``ECO_SLEW_MARGIN`` and ``ECO_SETUP_MARGIN`` in eco.tcl), on the same first round. The
repair's own view ended at +6.06 ps of setup and 10.00 ps of hold, and it changed more::

    eco: 22 output ports buffered halfway to their pins
    eco: 95 drivers upsized for slew
    eco: 110 added, 117 resized (0 registers), 0 moved of 58371 instances (0.39%)

The round routed in 32 minutes on twelve threads (22.1 GB), and 111 of the 55,968 nets that it had
not touched got a new wire. ``signoff run signoff/psw_port_eco.toml --record -j 3`` on it::

    fail slew/func/SS: 7 pins over; worst place14981/A 0.1322 ns (at most 0.12), place15064/A 0.127 ns (at most 0.12)
    fail output_setup/func/SS: -0.002045 ns (at least 0), u_port_cfg.cfg_rdata[2]$_DFFE_PP_/QN to cfg_rdata[2]; 1 of 877 endpoints miss
    fail hold/func/FF: -0.000583 ns (at least 0), xb_grant_class[0] to u_ingress_buffer.payload.bank0.memory/addr_in[4]; 2 of 16057 endpoints miss

.. list-table::
   :header-rows: 1

   * - second round
     - instances changed in the round
     - slew pins over 120 ps (worst)
     - output setup
     - hold at FF
   * - without margins (eleventh pass)
     - 0.10%
     - 5 (123.9 ps)
     - -0.25 ps
     - +2.3 ps
   * - 5% and 10 ps (this pass)
     - 0.39%
     - 7 (132.2 ps)
     - -2.0 ps
     - -0.6 ps

The worst pin's driver, ``place14982``, went from BUFx6f to BUFx8 in the repair, so its net was
routed again, and it reads 132.2 ps where the repair's view had it under 120 ps. The repair's own
view also ended with six pins 0.03 to 0.41 ps over 120 ps, which its last slew repair in shift mode
left. A larger repair moves more nets in the reroute, so the margins gave more misses, not fewer. They are withdrawn (flow/flow.mk,
``ECO_SECOND_MARGINS`` empty), and the port's ECO revision is the round without them again, whose
saved database, views and figures are those of the eleventh pass.

The top with the clock trim
---------------------------

The top was laid out again from its floorplan on the synthesis and partition views of the eleventh
pass (``make -f flow/hamden_psw/top.mk final final_picture``). Up to the detailed route it repeats
the eleventh pass, with the axi_clk pads now BUFx12: the tree stage set 38 of them, and read clk at
923.6 ps and axi_clk at 927.8 ps at the slow corner on placement estimates (561.3 and 559.1 ps at the
fast corner). CUGR left 4,056 units of wire overflow and straightened 16 nets; the detailed route
took 1 h 14 min at a peak of 20.9 GB and ended clean.

The trim's first try ran its routing session on a database that it had saved after an incremental
global route and after ``extract_parasitics``. The session stood at 351,373 violations 30% into its
first iteration and was stopped. Without the incremental global route (the changed nets get straight
guides, guides.tcl) it stood at 206,988 at 10%, and was stopped again. With the extraction moved to a
session that writes no database (trim/extract.tcl) it stood at 305 at 10% and 849 at the end of its
first iteration. A database saved after extraction routes as if it had no wires; the final report
of the stock flow also writes its database ahead of extraction.

On the extraction of the routed top, before the trim::

    clk          mean at the top's registers  slow  880.0  fast  530.3 ps
    axi_clk      mean at the top's registers  slow  928.3  fast  559.9 ps
    target: the partitions' mean, slow 900.2 fast 555.2 ps
    clk registers' predicted mean: slow 906.8 fast 545.6 ps
    axi_clk: 38 to 37 pads, predicted slow 904.4 fast 546.2 ps
    18 taps moved, wires of 49 nets destroyed

The taps of the top's registers spread from 823.8 to 913.8 ps at the slow corner before the trim.
The trim predicts them at 890.4 to 917.3 ps (535.1 to 557.6 ps at the fast corner). Its routing session ended its first iteration with
849 violations, its second with 533 and its third with 38, and was still in its fourth iteration
(20.9 GB, half of it done after 7 minutes and then no progress reported for 12 minutes) when this
record was written, so the trimmed top has no fill, final report, picture or sign-off yet. The
picture in the README is still the eleventh pass's top.

The switch's ECO route
----------------------

The switch's first ECO round (2.45% of its instances changed, saved on the eleventh pass) was routed
alone on the machine, on twelve threads at about 31 GB. Each session stopped with DRT-1231, each
time at a pin of a net that the repair had left alone, and each new session began without the wires
of the pins listed so far::

    [ERROR DRT-1231] Pin lane\[2\].receiver.rx_data\[211\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin lane\[1\].receiver.rx_data\[75\]$_DFF_P_/D does not have access point
    [ERROR DRT-1231] Pin lane\[2\].receiver.buffer.posted_ring.read_index_before\[0\]$_SDFFE_PN0P_/SE does not have access point

The three sessions took 30 to 45 minutes each and stopped in their first to third iteration. An ECO
round now allows four sessions, and from the third on (``ECO_REROUTE_FROM``) a session destroys
every wire and routes the level again on the incremental global route's guides (eco_route.tcl). The
switch's round was started again in that mode (``ECO_REROUTE_FROM=1``, since the first two
incremental sessions were known to stop), behind the top's routing on the lock.

Not run
-------

* The trimmed top's fill, final report, picture, sign-off and project checks: its routing session
  was still running when this record was written, and the session's end stops it, so the next
  session starts again from the saved detailed route (``detail_route.done``).
* The switch's ECO revision: its full reroute waited behind the top's routing on the lock and had not
  started; its second round, sign-off and views, and so the top's ECO revision.
* A sign-off of the port's restored ECO revision in its restored folder: its figures in
  runs/signoff.csv are those of the eleventh pass's run on the same database.
* A third ECO round.
