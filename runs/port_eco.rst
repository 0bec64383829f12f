Port ECO revision: 10 ps hold uncertainty and 120 ps transition on the routed port
===================================================================================

The ECO stage (``make -f flow/flow.mk eco LEVEL=psw_port``, flow of commit fddda4b) ran on the port's
final database of flow commit 3d2650a, the one signed off in the fourth pass, with the parasitics that
sign-off extracted from it. It repairs against the ECO constraints of both modes
(``constraints/psw_port_eco.sdc`` and ``constraints/psw_port_shift_eco.sdc``). Every session used four
threads.

Cause
-----

Under the ECO constraints the base database misses in three ways. ``signoff run
signoff/psw_port_eco.toml --only sdc,exceptions`` on the base database passed both checks, and its
timing reports gave the figures below. Setup is unchanged, since only hold uncertainty and the
transition limit move.

.. list-table:: Base database under the ECO constraints (sign-off's timing reports)
   :header-rows: 1

   * - figure
     - value
   * - setup at SS
     - -15.9 ps (``xb_grant_class[1]`` to the payload bank 0 address)
   * - hold at FF
     - -4.1 ps (``xb_word_en`` to the payload bank 1 address), +0.9 ps at 5 ps uncertainty
   * - pins over 120 ps at SS
     - 449 in functional mode and 579 in shift mode, worst ``link_tx_data[111]`` at 252 ps

Repair
------

The first sessions showed that slew repair, not hold repair, decided the setup result. Aimed 20% under
the limit, as the flow does on estimates, ``repair_design`` found 976 nets and inserted 1,485 buffers
besides 160 buffers at output pins, more than the 3% of the level's instances that may change. Aimed 5%
under, with a BUFx4 at each slow output pin, it changed 2.2% of the instances but left setup at -32.3 ps
in the repair's own view. Two moves made that loss. A BUFx4 at the pin of ``fab_out_active`` added 86
ps to its output path::

         1   10.2   48.0   85.9  698.1 ^ eco_port_buffer22339/Y (BUFx4_ASAP7_75t_R)
                                 -47.0   slack (VIOLATED)

and ``repair_design`` put two repeaters on the input net of ``xb_grant_class[0]``, whose loads were at
123.8 ps, which took the worst path from -12.7 to -33.6 ps. The repair's view itself was a further
cause. Every net at a resized cell falls back to a placement estimate, and reading the SPEF again
showed the worst path at -12.7 ps after slew repair (-22.1 ps estimated) and at -6.0 ps after setup
repair (-28.8 ps estimated). A second setup pass on the restored view made it worse (-6.0 to -13.3 ps).

The stage now works as follows. Slew repair aims at the limit itself, because every net that it leaves
alone keeps its extracted parasitics. A slow output gets a BUFx6f halfway between its driver and its
pin. The driver of every other net over the limit is given the next stronger cell of its function and
Vt until the net meets the limit, unless that leaves a path through it both slower than before and
under 10 ps of slack, and ``repair_design`` buffers what is left. The SPEF is read again after each
step, and setup is repaired once. Hold is repaired to 10 ps over the 10 ps uncertainty, then again
against the shift constraints. The repair log (``logs/asap7/psw_port/eco/6_eco_repair.log``) gives::

    eco: 118 output ports buffered halfway to their pins
    eco: 63 drivers upsized for slew
    [INFO RSZ-0038] Inserted 29 buffers in 19 nets.
    [INFO RSZ-0051] Resized 76 instances: 17 up, 1 up match, 0 down, 58 VT
    worst slack max -6.04
    [INFO RSZ-0032] Inserted 779 hold buffers.
    eco: 9 hold buffers on short branches
    worst slack min 0.52
    eco: 943 added, 128 resized (0 registers), 0 moved of 55968 instances (1.91%)
    eco: wires of 2136 nets destroyed

Hold in the functional view ended at +0.52 ps, short of the 10 ps margin at 11 endpoints where no
branch with enough setup slack was found (the payload bank addresses). In the shift view it ended at
+10.0 ps after two more hold buffers. The 40 pins still over 120 ps in the functional view lie on the
driver side of nets that repair split, which keep their full extracted wire until they are routed again.

The project's targets script on the repaired database (``ODB=.../eco/6_eco_repair.odb``) gave 3.60% of
cell area in hold buffers (3,569 cells, 260 of 7,227 um2) against under 10%, and 3.9% SLVT.

Routing
-------

The detailed route of the changed nets (``eco_route``, wrapped in ``flock /var/cache/drt.lock``) did not
finish. It started with 23 to 34 GB available, beside other detailed routes of about 18 GB and the top's
sign-off, and was stopped three times by the kernel's out-of-memory killer, each time in its first pass
(the third time beside the switch's detailed route, which reached 21 GB in its first minutes)::

    Completing 30% with 1141 violations.
    elapsed time = 00:03:11, memory = 16618.40 (MB).
    Out of memory: Killed process 21661 (openroad.bin) ... anon-rss:17721548kB ... oom_score_adj:1000
    Out of memory: Killed process 25908 (openroad.bin) ... anon-rss:17290956kB ... oom_score_adj:1000
    Out of memory: Killed process 30753 (openroad.bin) ... anon-rss:16977784kB ... oom_score_adj:1000

The peak was 17.7 GB resident, close to the base's full route (19.1 GB), although only 2,136 nets were
open. The repaired database is saved,
and the stage starts again from it (``make -f flow/flow.mk eco``, which skips the repair while its inputs
are unchanged).

Sign-off
--------

The ECO revision has not been signed off, because it has no routed database. ``signoff validate
signoff/psw_port_eco.toml`` passed, and two partial runs judged what can be judged without the route.
On the base database the ``sdc`` and ``exceptions`` checks passed, which shows that the ECO constraints
are read in both modes, that the 10 ps hold uncertainty binds and that the sourced base constraints
keep their exceptions' reasons. On the repaired database given as the ECO revision (``signoff run
signoff/psw_port_eco.toml --only equiv,frozen,placement,goals``), every item passed::

    PASS  placement    4 of 4 items passed, 14 s
    PASS  equiv        6 of 6 items passed, 53 s
    PASS  frozen       6 of 6 items passed, 74 s
    PASS  goals        1 of 1 items passed, 0 s
    figures: die_area_um2=24616 core_area_um2=23903 cell_area_um2=7227.1 eco_changed_pct=2.0397

The frozen check counted 943 cells added, 128 resized, 34 moved and none removed, 2.04% of the 54,174
placed cells against the 3% goal. Routing adds only fill, so these figures should hold for the routed
database, which must still be judged.

.. list-table:: Figures before and after (the ECO column is the repair's own view, not sign-off)
   :header-rows: 1

   * - figure
     - base, base constraints (fourth pass)
     - base, ECO constraints
     - ECO repair, ECO constraints
   * - setup at SS
     - -15.9 ps
     - -15.9 ps
     - -6.0 ps (TNS -25.5 ps)
   * - hold at FF
     - +0.9 ps
     - -4.1 ps
     - +0.5 ps
   * - pins over the slew limit at SS
     - 9 over 160 ps
     - 449 over 120 ps (579 in shift mode)
     - 40 over 120 ps, all on split nets not yet rerouted
   * - instances changed
     -
     -
     - 2.04% (943 added, 128 resized, 34 moved)
   * - hold buffers, share of cell area
     - 2.83%
     - 2.83%
     - 3.60%

Not run or not met: the ECO route and GDS, and with them every sign-off check that reads the routed
ECO database or its GDS (timing, electrical, gate-level simulation, routing, antennas, DRC, LVS, power
and drop, and frozen and equivalence once more). The frozen clock tree keeps the base's five clock pins
over 60 ps at TT, so the clock check will fail on the ECO revision as on the base. Eleven hold endpoints at the payload bank addresses stay under
the 10 ps margin in the repair's view, because every gate input on their short paths has less than 45 ps
of setup slack. The ECO revision's hand-off views (``eco_views``) were not written.
