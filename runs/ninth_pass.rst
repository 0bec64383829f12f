Ninth pass: deeper switch pins, the top's trunk, grid and ECO stage
==================================================================

The switch was rebuilt from its floorplan with 0.4 um deep west and east pins (commit 2f8a947), for
the shorts that the eighth pass's top left at its edges. The top's clock trunk, clock spines and
south grid were changed on evidence from the eighth pass's extracted top, each change tried on that
top's placement before the rebuild, and the top got an ECO stage, tried on the eighth pass's routed
top. The top was then rebuilt on the new switch's views.

Switch with deeper edge pins
----------------------------

At the default depth the io placer gave the switch's M4 pins 0.084 um and its M6 pins 0.069 um, and the
abstract's obstruction covers the whole block on M1 to M6. The top's router could not put a via on such
a pin without reaching into the obstruction: the eighth pass's top ended with 14 shorts and 6
end-of-line keep-outs on M4 to M6, all at the switch's west and east pins (``p0_data[43]``,
``p0_data[75]``, ``p3_data[192]``, ``net8284``), and its LVS found four of them. The west and east
pins are now 0.4 um deep (``set_pin_length -hor_length 0.4`` in flow/psw_switch/pins.tcl); they end
0.68 um short of the core. The south pins, which the ports' wires reach straight on their own layer,
keep their depth.

The switch ran from its floorplan with the flow of commit 2f8a947. Global routing left no overflow
(28.86% of the resources used). The detailed route took 1 h 29 min on twelve threads with a peak of
33.3 GB (1 h 55 min on eight threads and 31.6 GB before) and ended clean::

    [INFO DRT-0199]   Number of violations = 0.
    Elapsed time: 1:29:12[h:]min:sec. CPU time: user 54560.88 sys 1570.10 (1048%). Peak memory: 33285400KB.

Its views carry the deeper pins (``PIN p0_data[75]``: ``RECT 0 67.072 0.4 67.104`` on M6). The flow's
own final report gives a worst setup of -42.08 ps and -0.526 ns of total negative slack, against
-22.33 ps and -0.384 ns for the fifth pass's switch.

``signoff run signoff/psw_switch.toml -j 6 --record`` (47 min, beside the top's flow) ended OPEN on
slack and electrical alone; DRC, LVS, routing, equivalence, gate-level simulation, mutants, coverage
and power pass:

.. list-table::
   :header-rows: 1

   * - item
     - fifth pass (flow of commit 12672f0)
     - ninth pass (flow of commit 2f8a947)
   * - output setup, SS
     - -27.3 ps, 88 endpoints (``crossbar.out_eop[3]`` to ``p3_eop``)
     - -48.1 ps, 108 endpoints (``lane[3].receiver.in_tlp`` to ``scan_out[8]``, the end of scan
       chain 8, timed against the functional 0.5 ns budget)
   * - setup, SS
     - -2.3 ps, 1 endpoint
     - -14.6 ps, 6 endpoints (``request_queue[22].queue.count[1]`` to
       ``destination[1].arbiter.remaining[1]``)
   * - hold
     - -2.9 ps at SS, -5.5 ps in shift mode at FF
     - -3.6 ps at SS in both modes (``p2_word_data[38]`` to the crossbar)
   * - slew over 160 ps, SS
     - 35 pins, worst 284 ps
     - 63 pins, worst 290 ps at ``place16775/A``
   * - power
     - 77.79 mW
     - 77.82 mW

The new figures are the rebuild's own, with the same constraints and clock tree settings; the pins
moved no cell, but the whole flow ran again from the floorplan. The ECO stage is to take them up.

ECO repair of the switch
~~~~~~~~~~~~~~~~~~~~~~~~

``make -f flow/flow.mk eco_repair LEVEL=psw_switch`` (ECO flow of commit a986acf, on the parasitics of
the sign-off above) ran beside the top's detailed route::

    worst slack max -47.71                      (start, 10 ps hold uncertainty)
    worst slack min -8.92
    eco: 95 output ports buffered halfway to their pins
    eco: 271 drivers upsized for slew
    worst slack max -21.69                      (after slew repair)
    worst slack max -13.94                      (after setup repair)
    [INFO RSZ-0032] Inserted 787 hold buffers.
    worst slack min 10.00                       (after the shift-mode pass)
    eco: 1273 added, 399 resized (0 registers), 0 moved of 70664 instances (2.37%)

The session's report read -1,115 ps of setup after the short-branch step, before legalization; a
fresh session on the written database with the same parasitics and constraints reads -13.94 ps and
-0.126 ns of total negative slack, on the output paths of the crossbar (``crossbar.out_data[297]`` to
``p1_data[41]``), so the figure belongs to the repair session's unplaced buffers. Setup does not get
worse than the base's -48.1 ps in the repair's own view.
Its detailed route, which needs about 30 GB, cannot run beside the top's (21 GB) and was left for
the next session.

Top clock trunk
---------------

The eighth pass's sign-off put the top's worst hold on port 2's link inputs (-29.5 ps at FF) and its
flat timing spread the levels' mean clock arrivals 52.1 ps at SS. Both come from the trunk to the
ports' clock pins, which the tree balances on placement estimates. In the extracted tree (sign-off's
FF report of that pass) the hops along the channel above the ports were the slow ones::

    clk_trunk_west_2/Y   26.1 fF   70.4 ps   (wire of clk_trunk_west_1_net, 183 um for a 100 um hop)
    clk_trunk_west_3/Y   20.2 fF   61.0 ps
    clk_trunk_west_4/Y   15.2 fF   46.1 ps
    clk_trunk_north_1/Y  12.5 fF   35.4 ps   (north band, same length, same layer)

The channel's hops carry twice the capacitance of the north band's on the same 100 um of M4, from the
buses that cross the channel on M3 and M5, and CUGR had sent ``clk_trunk_west_1_net`` 80 um out of the
channel and back (M4 79.8 um, M5 72.1 um, M6 20.4 um, M7 11.1 um in the final DEF). Two changes
(commit f9ae01d):

* Trunk buffers stand 50 um apart along the channel and 100 um elsewhere. A hop's wire delay grows
  with the square of its length, so the part that the estimate misses drops to about a quarter per
  hop. Halving the step everywhere raised the latest tap from 843.8 to 938.6 ps at SS with 411 delay
  buffers; along the channel alone it reaches 913.7 ps with 278.
* Global routing holds a clock net of two or three pins to 20 um beyond its pins' half perimeter
  (such a net's shortest tree is that long) before it gets straight guides. On the eighth pass's
  guides only the two west hops exceeded it; on a trial route of the new tree no clock net did.

Clock spines and the top's VSS
------------------------------

The top's own IR check read VSS 1.86% on the eighth pass's top, at the link port buffers of the south
strip: the first VSS feed row of the assumed M8 grid lies 40 um from the die's south edge (VDD's 20
um), and the VSS current of the strip and of the ports' lowest 30 um climbs the M7 straps to it
(8.6 mV of the 11.7 mV between 15 and 35 um at x = 306 um). ``south_straps.tcl`` (commit 1d50202)
adds three VSS straps between each VSS strap and the next VDD strap in that band, from the core's
edge to 44 um, with the neighbour's M6-M7 vias wherever they land on VSS M6 (120 straps and 960 vias).
The band holds no outbound lane, so the ports' lane pins keep their strap places. The feed points were
regenerated from the new floorplan (605 VSS points on 169 straps, commit 0163df5).

With four times the straps in the south band, the check's split of a partition's power in equal parts
over all its vias would have put four times the current into that band, so the check now spreads each
partition's power over its area, row by row of vias (doc/checks.rst, Top IR drop). On the eighth
pass's routed top, with the straps added to a copy of its database:

.. list-table::
   :header-rows: 1

   * - grid and split
     - VDD
     - VSS
   * - eighth pass, equal parts per via
     - 0.89%
     - 1.86% (11.7 mV, south strip)
   * - eighth pass, by area
     - 0.87%
     - 1.76% (11.1 mV, south strip)
   * - south straps added, by area
     - 0.87%
     - 1.20% (7.6 mV at ``clk_trunk_north_1_net_delay_23``, north band); south strip 3.5 mV

Twenty times the switch's power still fails the check (13.30% on both nets). The north band's worst
point is a clock spine: up to 28 BUFx12 delay buffers stood together at their trunk buffer. The
spines now run from the trunk buffer towards the die's middle with their buffers 1.5 um apart
(commit 3eeebc0); a trial tree on the eighth pass's placement balanced with 274 delay buffers. The
north band's first VSS row (y = 400 um) is 34 um below the die's edge as well, but the outbound lanes
of ports 1 and 2 run on M7 over the switch into that band, so it gets no extra straps.

A floorplan-to-global-route trial of the top with all three changes (the eighth pass's switch views)
gave 3,254 units of CUGR wire overflow (2,965 in the eighth pass), its bottleneck in the channel
above the ports at about (152, 232) um.

ECO stage of the top
--------------------

The top's ECO revision uses the partitions' ECO script with level settings (commit a986acf):
constraints with 10 ps of hold uncertainty and the 120 ps transition limit, the nets across the
partitions held and legalization kept off them, no shift-mode pass, since the top's scan ports take
their delays from a reference pin that OpenSTA cannot set a second time in a session, and the HB delay
cells for hold, as in its tree stage. Its repair was tried on the eighth pass's routed top with that
pass's sign-off parasitics (not routed, not signed off)::

    worst slack max -51.23                      (start, 10 ps hold uncertainty)
    worst slack min -34.15
    [INFO RSZ-0038] Inserted 236 buffers in 146 nets.
    worst slack max 5.28                        (setup repair: 26 Vt swaps)
    [INFO RSZ-0046] Found 2441 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 635 hold buffers.
    eco: 167 hold buffers on short branches
    worst slack min 10.00
    eco: 2665 added, 58 resized (0 registers), 0 moved of 41994 instances (6.48%)

Setup and hold close in the repair's own view, but at 6.48% of the instances against the 3% goal:
2,262 HB4xp67 cells go to the link inputs of the ports, whose clock pins the eighth pass's trunk left
late. With BUFx2 alone it added 4,221 hold buffers (10.93%). The first session of that trial stopped
on EST-0104 (repair refused the parasitics left by the drivers' upsizing), now rebuilt after the
upsizing, and its report read -1,350 ps of setup after the short-branch step, before legalization,
where a fresh session on the written database reads +5.3 ps. The ECO stage waits for the rebuilt top
and its sign-off.

The sign-off's IR check, run again
----------------------------------

``signoff run signoff/hamden_psw.toml --only ir`` with signoff 1.6d on the eighth pass's top gave the
same figures as before (VDD 4.599%, VSS 4.503%, both at the switch's centre node), so the item stays
listed as the check's model of a partition (signoff/pending, hamden_psw:ir).

Top on the new switch
---------------------

The top was rebuilt from synthesis on the new switch's views with the flow of commit 0163df5
(``make -f flow/hamden_psw/top.mk final``). Global routing with CUGR left 3,675 units of wire overflow
(2,965 in the eighth pass, 3,254 in the trial on the old switch's views) and straightened ten nets.
The detailed route took 1 h 17 min on twelve threads with a peak of 20.7 GB (1 h 24 min and 21.1 GB in
the eighth pass) and stopped at its twentieth pass with 8 markers (20 in the eighth pass)::

    [INFO DRT-0199]   Number of violations = 3904.      (0th iteration)
    [INFO DRT-0199]   Number of violations = 240.       (2nd)
    [INFO DRT-0199]   Number of violations = 8.         (20th)

All eight are shorts on M6 at the switch's west edge (x = 110.592 to 110.827 um, y = 280 to 292 um):
a top net's wire runs up to 0.235 um into the switch on the track of a neighbouring pin
(``p0_data[75]`` over the pin of ``switch_cfg_rdata[20]``, ``p0_data[20]`` over that of
``switch_cfg_rdata[31]``, ``net8241`` over that of ``switch_cfg_rdata[16]``) and so into the
abstract's obstruction. The deeper pins removed the end-of-line keep-outs and the M4 and M5 shorts of
the eighth pass, but the router still enters the switch beside its own pin on these nets; they are
open for the next pass.

The flow's own final report (its extraction) gives a worst setup of -46.87 ps and -0.056 ns of total
negative slack (-51.2 ps and -0.748 ns in the eighth pass), a worst hold of -7.11 ps on the
configuration bridge's read data into the ``axi_clk`` registers, and 135 pins over the 160 ps slew
limit. The top's sign-off, its own checks and its ECO revision come next.

.. image:: hamden_psw_final.png
