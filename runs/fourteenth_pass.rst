Fourteenth pass: the clock trim's latency report and the order of make signoff
==============================================================================

The RTL stays frozen at commit 29f3fa4. ``make signoff`` from a clean checkout of commit dd35f6d
stopped in the top's route stage, after the clock trim's routing session had written its database::

    Error: trim_route.tcl, 61 key "clk" not known in dictionary
    make[1]: *** [flow/hamden_psw/../flow.mk:185: build/flow/hamden_psw/stamps/route.done] Error 1
    make: *** [Makefile:59: signoff] Error 2

Because the three levels were built ahead of any sign-off, that stop left no sign-off of any level.

The trim's latency report
-------------------------

The routing session of the trim (flow/hamden_psw/trim/trim_route.tcl) ends with a report of every
tap's latency on the extraction of the trimmed top. The report reads the arrivals at each pin
through ``clock_arrival::at_vertex``, which walks the paths that the arrival search stores at the
pin. That session had read its extraction and never run the search, so every pin gave an empty
dictionary, and the first lookup of ``clk`` failed. The trim itself (clock_trim.tcl) runs a slack
query after its ``read_spef``, which is why the same report worked there. A probe on the port's
placed database (one register clock pin, the sign-off's SDC procedures) shows the same::

    probe pin reset_hold$_DFF_P_/CLK
    probe before slack query: {}
    probe after slack query: {clk {slow 2.371330465322785e-9 fast 1.1731898230671334e-9}}

The routing session now runs ``sta::worst_slack_cmd max`` after reading its extraction. The fix lies
in the trim's own script, which is hashed apart from the top's layout inputs (``route.sha``), so a
build that stopped there redoes only the trim.

The order of make signoff
-------------------------

``make signoff`` now signs off each partition as soon as it is built and makes and signs off its
ECO revision next, then builds and signs off the top and its ECO revision, and runs the project's
checks last. A level that fails to build marks the run failed and the others go on; the top needs
both partitions' views.

The partitions rebuilt
----------------------

The machine was new, so both partitions were built again from committed files
(``make -f flow/flow.mk final views final_picture``). Both repeat their layouts exactly: the port's
final picture is byte for byte runs/psw_port_eleventh.png and the switch's
runs/psw_switch_thirteenth.png. The port's detailed route took 57 min 36 s on twelve threads at a
peak of 22.9 GB, and the switch's 1 h 9 min at 33.2 GB, both clean.

``signoff run signoff/psw_port.toml -j 4``, the port's step of ``make signoff``, on commit 5bf2ba6,
took 44 minutes and gives the eleventh pass's figures again, within 2% of runs/signoff.csv::

    fail output_setup/func/SS: -0.01062 ns (at least 0), u_port_cfg.cfg_rdata[28]$_DFFE_PP_/QN to cfg_rdata[28]; 10 of 877 endpoints miss, by 0.05436 ns in all
    fail setup/func/SS: -0.00481 ns (at least 0), u_rx_stage.zeroing$_SDFFE_PN0P_/QN to u_xseg_tracker.compare_allocated$_SDFF_PN0_/D; 2 of 16057 endpoints miss, by 0.005727 ns in all
    fail slew/func/SS: 67 pins over; worst cfg_rdata[3] 0.3725 ns (at most 0.16), scan_out[3] 0.2862 ns (at most 0.16)
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF OPEN psw_port (not signed off): 26 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The switch's step, ``signoff run signoff/psw_switch.toml -j 4`` on commit ca35197, took 1 h 11 min
beside the top's detailed route and also repeats its record::

    fail output_setup/func/SS: -0.027583 ns (at least 0), lane[2].receiver.tlp_received$_SDFF_PN0_/QN to evt_lane_tlp[2]; 16 of 1117 endpoints miss, by 0.104 ns in all
    fail hold/func/FF: -0.002645 ns (at least 0), lane[1].receiver.buffer.posted_ring.ring[1].read_before[3]$_SDFF_PN0_/QN to lane[1].receiver.buffer.bank1.memory/addr_in[3]; 1 of 20180 endpoints miss, by 0.002645 ns in all
    fail slew/func/SS: 27 pins over; worst input1442/A 0.1862 ns (at most 0.16), p2_data[213] 0.1806 ns (at most 0.16)
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF OPEN psw_switch (not signed off): 26 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The test command passed on a clean clone of commit ca35197 in 31 minutes.

The top
-------

The top was built from synthesis on the rebuilt partitions' views
(``make -f flow/hamden_psw/top.mk final final_picture``). Global routing left 3,991 units of wire
overflow to the detailed router, whose run took 1 h 12 min at a peak of 20.0 GB and ended clean. On
the extraction of the routed top the trim read clk at a mean of 894.7 ps at the top's registers and
axi_clk at 928.6 ps (slow corner), against a target of 906.1 ps, the partitions' mean::

    clk registers' predicted mean: slow 909.4 fast 549.5 ps
    axi_clk: 38 to 37 pads, predicted slow 904.7 fast 546.4 ps
    19 taps moved, wires of 53 nets destroyed

The trim's routing session of the changed nets ended its first three iterations with 1,800, 594
and 58 violations (849, 533 and 38 on the twelfth pass's top, whose trim moved 18 taps and destroyed
the wires of 49 nets) and was still running when this record was written. The session's end stops it,
so the corrected report has not yet run on the top, and the trimmed top has no fill, final report,
picture or sign-off.

Not run
-------

* The top's route stage past the trim's routing session, its final report, sign-off and checks.
  Until the top is signed off on the current flow, runs/signoff.csv keeps the tenth pass's top,
  and the top's record check is listed in signoff/pending.
* The partitions' ECO revisions. The first rounds' repairs of both partitions were started on
  this pass's sign-off parasitics and were stopped with the session; the port's third round and the
  switch's second round, their sign-offs, and the top's ECO revision on their views have not run.
* ``make signoff`` as one command from a clean checkout. Its steps for the two partitions' bases
  were run one by one, as above.
