Fifteenth pass: the repaired port, the counter event budget and the lane's posted stamp
=======================================================================================

This pass began on a new machine with an empty build folder. It lays out the RTL of the throughput and
ordering repairs (commit 1327265) with a budget of its own for the counter events, repairs a lane
ordering fault that a new testbench case found, and runs the top on the partitions' clock-tree
abstracts into its route stage, where ``make signoff`` had stopped. The RTL is frozen again at
commit 67b1489, whose only change to rtl/ is in ``fabric_rx``, a unit of the switch, so the port's
netlist is the same at both commits.

Counter events
--------------

The switch missed output setup at ``evt_lane_tlp`` on every pass: -27.6 ps at ``evt_lane_tlp[2]`` in
the thirteenth pass's sign-off, and -23.2 ps at ``evt_lane_tlp[3]`` at global routing of the repaired
RTL on the flow before this pass. The lane receivers' ``tlp_received`` registers stand on the north
and east side of the switch, the pins leave through its west edge toward the counters, and about
200 ps of buffers cross the die between them. The registered-crossing budget gave the top 650 ps
(250 ps of wire, 400 ps into the destination), but an event pin feeds a counter slot's ``event_seen``
flop through one AND gate. Events now have a budget of their own in both partitions (doc/plan.rst,
Timing across boundaries): 550 ps in the partition (output delay 450 ps), 250 ps of top wire and
150 ps into the counter. The top's sign-off and flat timing still time the whole path.

On the switch's global-routing database of this pass, timed on placement estimates at the slow
corner (a session of its own on ``5_1_grt.odb``, not a flow report)::

    evt_lane_tlp[2] (output)              942.36  833.66  108.70 (MET)
    evt_lane_tlp[3] (output)              942.36  766.05  176.31 (MET)
    evt_lane_tlp[1] (output)              942.36  718.92  223.44 (MET)
    evt_lane_tlp[0] (output)              942.36  625.78  316.58 (MET)

The pin of ``evt_lane_tlp[2]`` reads 201.6 ps of slew there, over the 160 ps limit, which is left to
the ECO revision as the other long output nets are.

The lane's posted stamp
-----------------------

New stuck-class cases of the credits run, written for mutants that had survived, found that an
inbound lane could hold completions to one port behind posted writes stuck at another. The lane
compared a destination's last posted stamp with five-bit counts of posted requests arrived and granted,
and the stamp of a granted request stayed behind until the counts came round to it
(runs/rtl_repairs.rst, A lane's stale posted stamp)::

    BENCH FAIL cycle 38792: class 2 beside stuck class 0: 0 headers on fab0_in in 400 cycles, expected one every two cycles

The lane now marks each destination's last posted request live until its grant, as the port already
did. The case passes with 200 headers in 400 cycles on every lane, and a later case brings the counts
round on purpose (one posted write to port 2 and 29 to port 3 ahead of the stuck writes), which
kills the mutant that never clears the mark.

The port
--------

``make -f flow/flow.mk final views final_picture LEVEL=psw_port`` built the port of commit 1327265
from synthesis to GDS on the flow of commit c14baf7. Its detailed route took 1 h 7 min on twelve
threads at a peak of 23.5 GB and ended clean.

.. list-table:: Port, flow reports
   :header-rows: 1

   * - stage
     - worst setup
     - setup tns
     - slew violations
     - hold violations
   * - global route
     - -8.0 ps (``xb_grant_class[0]`` to ``u_port_sched.active_restore[2]``)
     - -178.2 ps
     - 69
     - 2
   * - final
     - -19.9 ps (``xb_word_en`` to ``u_ingress_buffer.payload.bank1.memory``)
     - -241.7 ps
     - 65
     - 5

``signoff run signoff/psw_port.toml --record -j 4`` on commit 728e460 took 63 minutes and is open on
slack and slew only, as the eleventh pass's port was::

    fail output_setup/func/SS: -0.016256 ns (at least 0), u_port_cfg.cfg_rdata[22]$_DFFE_PP_/QN to cfg_rdata[22]; 22 of 877 endpoints miss, by 0.1455 ns in all
    fail setup/func/SS: -0.007042 ns (at least 0), u_rx_stage.zeroing$_SDFFE_PN0P_/QN to u_xseg_tracker.compare_allocated$_SDFF_PN0_/D; 5 of 16759 endpoints miss, by 0.01564 ns in all
    fail slew/func/SS: 65 pins over; worst output641/A 0.2521 ns (at most 0.16), output646/A 0.2479 ns (at most 0.16)
    SIGNOFF OPEN psw_port (not signed off): 25 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table:: Port sign-off, eleventh and fifteenth passes
   :header-rows: 1

   * - figure
     - eleventh pass (RTL of commit 29f3fa4)
     - fifteenth pass (RTL of commit 1327265)
   * - output setup
     - -10.6 ps, 10 endpoints
     - -16.3 ps, 22 endpoints
   * - setup
     - -4.8 ps, 2 endpoints
     - -7.0 ps, 5 endpoints
   * - hold
     - +1.8 ps
     - +1.9 ps
   * - pins over 160 ps at SS
     - 67 (worst 372.5 ps)
     - 65 (worst 252.1 ps)
   * - cell area
     - 7,362 um2
     - 7,610 um2
   * - synthesized cells
     - 48,039
     - 47,353
   * - power
     - 41.2 mW
     - 43.0 mW

The bench, coverage, mutants, gate-level simulation, equivalence, DRC, LVS and every timing check
other than these pass. The slack and slew misses are left to the ECO revision, whose first round was
started after this sign-off.

The first ECO round (``make -f flow/flow.mk eco_repair LEVEL=psw_port``) repaired the port on that
sign-off's parasitics in 8 minutes. It buffered 90 output ports halfway to their pins, upsized 139
drivers for slew and added 16 hold buffers, 1,299 cells added and 175 resized in all (2.57% of the
57,326 instances), and destroyed the wires of 2,920 nets. In its own view, which estimates every net
that it touched, setup stayed at -12.9 ps (tns -16.4 ps) after setup repair and hold read +10.0 ps.
Its routing, the later rounds and the revision's sign-off have not run.

The switch
----------

The switch of commit 1327265 reached global routing with a worst setup slack of -4.55 ps at a single
endpoint (``lane[0].receiver.rx_data[210]`` into lane 0's buffer SRAM), 17 slew violations and no hold
violation, against -23.2 ps at ``evt_lane_tlp[3]`` before the event budget. Its detailed route ran
beside the port's sign-off, testbench runs and the top, on a machine loaded to 30 threads, and
had 3,428 violations left after four iterations and 100 minutes, against 38 to 69 minutes for the
whole route on earlier passes. It was stopped there to free memory for the port's sign-off and the
top, because the lane repair had made that RTL old. The switch of commit 67b1489 has not been laid
out.

The top into its route stage
----------------------------

``make signoff`` had stopped in the top's route stage, in the routing session of the clock trim
(runs/fourteenth_pass.rst). To reach that stage before the switch of the frozen RTL exists, the top
was built in a build folder of its own on abstracts of the partitions' clock-tree databases
(``make -f flow/hamden_psw/top.mk route ABSTRACT_SOURCE=4_cts``, the port of this pass and the
switch of commit 1327265). Its layout is not a hand-off: those abstracts carry about 40 ps less
latency than the routed partitions' views.

Global routing of that top read -44.3 ps at one endpoint (``s_axi_wdata[11]`` into
``u_axi_regs.w_data[11]``), 119 slew violations and one hold violation, and left 4,587 units of wire
overflow to the detailed router (3,991 on the fourteenth pass's top). Its detailed route took 1 h 15 min
on twelve threads at a peak of 20.5 GB and ended with two shorts on M6, where the eleventh pass's top
on the partitions' views ended clean.

The trim read the extraction of the routed top at 723.1 ps mean latency of clk at the top's registers
and 753.4 ps of axi_clk (slow corner), against a target of 742.9 ps, the partitions' mean on these
abstracts::

    clk registers' predicted mean: slow 740.5 fast 448.3 ps
    axi_clk: 30 to 29 pads, predicted slow 729.8 fast 441.3 ps
    20 taps moved, wires of 50 nets destroyed

The routing session of the changed nets stopped after about ten minutes on a pin without an access
point beside them, listed it and started again without that net's wire, as the session is written to
do::

    [ERROR DRT-1231] Pin port_cfg\[2\].u_stage.cfg_wdata\[7\]$_DFF_P_/SE does not have access point
    trim route: port_cfg\[2\].u_stage.cfg_wdata\[7\]$_DFF_P_/SE had no access point, wire of net9710 destroyed

The second session ended its first iteration with 900 violations (1,800 on the fourteenth pass's top)
and was in its second, at 677 violations halfway through, when the pass ended. The latency report
after the trim, where ``make signoff`` had stopped, has therefore not run on this top either.

Memory
------

Two sign-off runs of the port were stopped by a watch on free memory, outside the repository, at 1.8
and 2.1 GB free, beside the switch's detailed route (33 GB) and testbench runs. The first stop ended
the whole process group of the run, which held the port's ECO chain and the top as well. The port's
sign-off ran again after the switch's route was stopped.

Not run
-------

* The switch of the frozen RTL (commit 67b1489): no layout.
* Every ECO revision. The port's first round was started once on the parasitics of a stopped
  sign-off and stopped at once, and ran again through its repair only (above).
* The top on the partitions' hand-off views, its sign-off and its ECO revision.
* The end of the top's clock trim and the latency report after it, on any top.
* ``make signoff`` as one command from a clean checkout.
