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
