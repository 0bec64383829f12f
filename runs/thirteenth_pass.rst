Thirteenth pass: the partitions rebuilt, and the switch's repair after global routing
=====================================================================================

The RTL stays frozen at commit 29f3fa4. This pass began on a new machine with an empty build
folder, so every level is built again from committed files. The port repeats the eleventh pass. The
switch is laid out again with a setup margin in its repair after global routing, and the port's ECO
revision gets a third round.

The port rebuilt
----------------

``make -f flow/flow.mk final views final_picture LEVEL=psw_port`` ran the port's flow, unchanged
since its eleventh-pass sign-off, on four threads (twelve for the detailed route, 1 h 12 min). Its
final picture is byte for byte the eleventh pass's (runs/psw_port_eleventh.png), and
``signoff run signoff/psw_port.toml --only lock,parasitics,slack,electrical,corners,clocks,sdc,constrained,exceptions -j 2``
repeated the eleventh pass's figures::

    fail output_setup/func/SS: -0.01062 ns (at least 0), u_port_cfg.cfg_rdata[28]$_DFFE_PP_/QN to cfg_rdata[28]; 10 of 877 endpoints miss, by 0.05436 ns in all
    fail setup/func/SS: -0.00481 ns (at least 0), u_rx_stage.zeroing$_SDFFE_PN0P_/QN to u_xseg_tracker.compare_allocated$_SDFF_PN0_/D; 2 of 16057 endpoints miss, by 0.005727 ns in all
    fail slew/func/SS: 67 pins over; worst cfg_rdata[3] 0.3725 ns (at most 0.16), scan_out[3] 0.2862 ns (at most 0.16)

The port's full sign-off was not run again. Its record in runs/signoff.csv is the eleventh pass's
run on the same flow and RTL. That partial run ran beside the switch's detailed route, whose 33 GB
leave no room for the port's DRC and LVS.

The switch's repair after global routing
----------------------------------------

The switch's worst setup path of the eleventh pass, an arbiter's ``rotation[0]`` to
``source_grant_class[14]``, read +0.9 ps after global routing and -47.8 ps after extraction of the
detailed route. Its data path was 52.8 ps slower after extraction (912.8 against 965.6 ps), and the
skew between its two leaves was much the same (58.6 ps on global-routing estimates, 51.7 ps
extracted). The estimate of a long path was the fault, not the tree. The switch's repair after
global routing now aims 50 ps over setup (``GRT_SETUP_MARGIN`` in flow/flow.mk, passed to the stock
repair as ``SETUP_SLACK_MARGIN``). The other levels keep no margin.

The switch was rebuilt from synthesis and, before its detailed route, redone from global routing
with the margin. On global-routing estimates:

.. list-table::
   :header-rows: 1

   * - repair after global routing
     - repair time
     - worst slack
     - arbiter path
     - worst register to register
   * - no margin (eleventh pass, repeated here)
     - 685 s
     - -14.4 ps (``p1_data[89]``)
     - +0.9 ps
     - not read
   * - 50 ps margin
     - 1,026 s
     - -26.7 ps (``evt_lane_tlp[2]``)
     - +49.1 ps
     - +5.5 ps (``order[6].head_ahead[0]``)

The repair with the margin stayed at -26.4 ps on ``evt_lane_tlp[2]`` from its 24th iteration and
spent the rest on the 828 endpoints under the margin. Three output paths were left under zero
(``evt_lane_tlp[2]``, ``p1_data[138]`` at -12.0 ps and ``p3_word_en`` at -1.0 ps); output paths are
the ones that the ECO buffers halfway to their pins. Global routing left no overflow.

The detailed route took 1 h 21 min on twelve threads at a peak of 33.5 GB and ended clean at its
sixth pass (25,953 violations after the first). Its picture is runs/psw_switch_thirteenth.png.

.. image:: psw_switch_thirteenth.png

``signoff run signoff/psw_switch.toml --record -j 4`` on it::

    fail output_setup/func/SS: -0.027583 ns (at least 0), lane[2].receiver.tlp_received$_SDFF_PN0_/QN to evt_lane_tlp[2]; 16 of 1117 endpoints miss, by 0.104 ns in all
    fail hold/func/FF: -0.002645 ns (at least 0), lane[1].receiver.buffer.posted_ring.ring[1].read_before[3]$_SDFF_PN0_/QN to lane[1].receiver.buffer.bank1.memory/addr_in[3]; 1 of 20180 endpoints miss
    fail slew/func/SS: 27 pins over; worst input1442/A 0.1862 ns (at most 0.16), p2_data[213] 0.1806 ns (at most 0.16)
    SIGNOFF OPEN psw_switch (not signed off): 25 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    figures: ... cell_area_um2=9474.7 wire_length_um=8.3906e+05 power_mw=79.085 period_ns=1 setup_slack_ns=-0.027583 hold_slack_ns=-0.002645

The run took 1 h 33 min beside the port's ECO rounds and the top's flow. DRC (103 of 513 windows),
LVS, equivalence, gate-level simulation, crossings, routing, power and IR (VDD 0.61%, VSS 0.54%)
passed, as did coverage and mutants (two survivors, the ones listed in the README). ``make
targets`` reads 10.4% SLVT (9.1% on the eleventh pass) and 3.59% of the cell area in hold buffers,
and the floorplan check passes at 46.8% utilization. The figures are in runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - switch sign-off
     - setup
     - output setup
     - hold at FF
     - slew pins over 160 ps (worst)
   * - eleventh pass
     - -47.8 ps (13 endpoints)
     - -31.2 ps (91 endpoints)
     - -1.8 ps (1 endpoint)
     - 64 (289.9 ps)
   * - this pass
     - met
     - -27.6 ps (16 endpoints)
     - -2.6 ps (1 endpoint)
     - 27 (186.2 ps)

The arbiter path now meets setup after extraction. The hold miss is the same path as before, lane
1's posted ring into its bank 1 SRAM address, which the ECO repairs at 10 ps.

The port's third ECO round
--------------------------

The port's ECO now runs in three rounds (flow/flow.mk, ``ECO_ROUNDS``): the second round is the
variant ``eco_second`` and the third, the variant ``eco``, repairs it on its own extraction. The
first round on the rebuilt port repeated the eleventh pass's::

    eco: 59 output ports buffered halfway to their pins
    eco: 117 drivers upsized for slew
    eco: 905 added, 135 resized (0 registers), 0 moved of 57466 instances (1.81%)

Its first routing session stopped on DRT-1231 at
``u_ingress_buffer.non_posted_queue.entries[5][19]$_DFFE_PP_/SE``, as in the eleventh pass, and the
second session started without that pin's wire.

The second round, now the variant ``eco_second``, also repeated the eleventh pass's second round
(39 cells added and 22 resized, 0.10% of the instances; +0.37 ps of setup and +10.04 ps of hold in
its own view). It routed clean in its first session, and its final report was running when this record was
written, so the third round has not run and the port's ECO revision of record is still the eleventh pass's two-round
one.

The top
-------

The top was started from synthesis on the rebuilt partitions' views
(``make -f flow/hamden_psw/top.mk final final_picture``). Its synthesis, floorplan, placement and clock tree were saved (``cts.done``).
Its detailed route had started when it was stopped, so that the port's ECO rounds could take the
routing lock; it would not have ended before this record.

Not run
-------

* The port's full base sign-off: its figures stand from the eleventh pass, on the same flow and RTL.
* The port's third ECO round, its sign-off and views. The second round routed clean in its first
  session, and its final report was running when this record was written.
* The switch's ECO revision beyond its first repair. That repair, on the parasitics of this
  sign-off, changed 2.15% of the instances (86 outputs buffered halfway to their pins, 274 drivers
  upsized, 1,293 cells added and 298 resized) and ended at +10.00 ps of hold but still -27.1 ps of
  setup in its own view, on the output path to ``evt_lane_tlp[2]``, which its buffering did not
  shorten. Its rounds route in full, alone on the machine, and had not started.
* The top's detailed route, clock trim, final report, sign-off and project checks on the new switch,
  and the top's ECO revision.
