Sixteenth pass: four RTL repairs and the layout of the repaired RTL
====================================================================

The RTL changed at commit 59b242f for four faults, each with a testbench case that fails on the RTL of
commit 7b2a6d7 and passes after the repair. The full testbench (twelve runs) passes on the merged RTL
(``signoff run signoff/hamden_psw.toml --only lock,design,bench``, 16 of 16 items), and ``make unit``
passes. The RTL is frozen again at commit 59b242f.

A port's own fabric transfer and a fault at position 4 or 5
------------------------------------------------------------

With none of its requests queued in the switch, a port started a transfer of its own in the cycle after
its header queue entry was written (edge 3), so the header was read at edge 4. The poison flag of a
framing fault seen at edge 5 or 6 then came after the header word had passed ``outgoing[21]``, and a
TLP with a fault at position 4 or 5 left ``fab{q}_out`` with ``ep`` clear. ``port_sched`` now keeps the
header queue pushes of each class from the last two edges, and a head that leaves on ``fab_out`` starts
no earlier than two cycles after its entry is written (one cycle for a start decided a cycle ahead), so
its header is read at edge 6 at the earliest. The uncontended header leaves ``fab{q}_out`` 9 cycles after
it was on ``link{q}_rx``, against 7 before.

.. list-table:: ``+test=remote``, faults at positions 1 to 5 after 100 idle cycles
   :header-rows: 1

   * - case
     - RTL of 7b2a6d7
     - RTL of 59b242f
   * - ``link1_rx`` to ``fab1_out``, 33 words, five faults
     - ``ep`` clear at positions 4 and 5
     - ``ep`` set at 1 to 5
   * - ``link0_rx`` to ``fab0_out``, 17 words, ``active`` low
     - ``ep`` clear at 4 and 5
     - ``ep`` set at 1 to 5
   * - fabric-only copy of a broadcast from port 0
     - ``ep`` clear at 4 and 5
     - ``ep`` set at 1 to 5
   * - ``fab1_in`` to ``link1_tx``, positions 1 to 4
     - ``ep`` set
     - ``ep`` set
   * - change of path, fast and slow lane partner
     - 0.500 header or 1.000 word per cycle, 0.333 or 0.667
     - the same

Posted requests behind waiting crossing reads
---------------------------------------------

The switch counted the 12 egress FIFO words as one pool for every class, so crossing reads waiting for a
tracker entry, with the non-posted requests behind them, could take all 12 words, and no TLP of another
class reached the link until the bank took the allocation. The switch now also counts each port's
non-posted words granted and not yet gone from its FIFO, which a new pulse of the port
(``sw_np_fifo_credit``) returns, and grants a non-posted request only while that count stays within 9
words. A limit of 8 held configuration writes to 0.400 header per cycle from ``link0_rx`` and 0.350 from
``fab0_in`` in the header-rate case; 9 keeps 0.5 and leaves 3 words to the other classes.

.. list-table:: ``+test=tracker``, four 8-DW posted writes to port 3 behind waiting reads
   :header-rows: 1

   * - figure
     - RTL of 7b2a6d7
     - RTL of 59b242f
   * - cycles from sending to ``link3_tx``, writes 1 to 4
     - 384, 399, 414, 429
     - 14, 14, 20, 25
   * - crossing reads, cycles to ``link3_tx``
     - 13, 15, 413, 812
     - 13, 15, 413, 812

An earlier draft of this case stopped with 93 TLPs still queued on ``link3_rx``. Traced cycle by cycle,
the station had dropped each repeated completion as unexpected and returned its credits, and the link
was still moving a word per cycle when the testbench's 6,000-cycle wait ran out: the draft closed
entries from a model that had not yet seen the first completions accepted, so it sent 192 completions of
33 words instead of none. The committed case waits for the first completions to be delivered.

Completion data credits
-----------------------

The header-rate repair had moved 8 words a bank from the completion region to the non-posted one, which
cut the completion data credits from 64 to 48 and the completion partner loop at one word per cycle from
23 cycles to 7. The regions are 24, 8 and 32 words a bank again (48, 16 and 64 credits on links and
lanes). The NP rings' warning level is 5 words again, and a port leaves out a non-posted class whose
header queue is full.

.. list-table:: ``+test=credits``, 33-word completions, sender using each credit after the partner loop
   :header-rows: 1

   * - case
     - RTL of 7b2a6d7
     - RTL of 59b242f
   * - every link, partner loop 23
     - 0.672 word per cycle
     - 1.000
   * - every lane, fabric loop 22
     - 0.672
     - 1.000

A non-posted TLP now takes at most 16 words, so the lane cases that sent 32-word configuration writes
send 16-word ones, and bit 5 of a lane's NP request words can no longer be set.

A slow class and the drain
--------------------------

A class stuck at its destination left the backlog count until its next read, so a class whose
destination takes one TLP at a time started a drain at each TLP, which held the header credits of every
class. In ``ingress_buffer`` and ``fabric_rx`` a stuck class now rejoins the count only when it has
fewer than two words unread or when a TLP of it is granted within 15 cycles of its last read, no drain
starts while a class is stuck, and cycles with ``skip_risk`` high do not count towards the three quiet
cycles that end a drain (without that, the 8-word NP rings let a lane return 4 NP header credits during
a drain in ``lane_drain_edge``).

.. list-table:: ``+test=credits``, 8-word posted writes released R cycles after each, two-word completions beside them, words per cycle over 2,000 cycles
   :header-rows: 1

   * - R
     - ``link0_rx`` before
     - ``link0_rx`` after
     - ``fab2_in`` before
     - ``fab2_in`` after
   * - 5
     - 0.650
     - 0.955
     - 0.654
     - 1.000
   * - 10
     - 0.711
     - 1.000
     - 0.715
     - 1.000
   * - 20
     - 0.675
     - 0.875
     - 0.675
     - 0.948
   * - 40
     - 0.783
     - 0.915
     - 0.786
     - 0.967
   * - 80
     - 0.870
     - 0.962
     - 0.866
     - 0.980

No drain starts in these cases any more. The rest is lost while each posted TLP holds the read port for
8 cycles: the completions that arrive meanwhile stay as a backlog, and with the header credit loop the
six completion header slots run out, so the sender waits for header credits. The run prints the least
rate as ``FIGURE slow_class_words_per_cycle``, and the top's sign-off holds it to one word per cycle as
a goal, which stays open in signoff/pending. The figures above are of commit 594541f (``signoff run
--only lock,design,bench,goals``); the first merged run read 0.977 at R = 5 on ``link0_rx``. Four quiet cycles instead of the skip condition broke the
workload's mixed ring after a stall and the remote run's path changes, and counting grants as activity
dropped ``fab2_in`` to 0.612 at R = 5; neither was kept.

Mutants of the repaired RTL
---------------------------

The clean-clone run of commit 5fd2c44 left three new survivors, and each got a testbench case that
fails with the mutant applied by hand to one port in a copy of the RTL and passes on the RTL. None of
them survived the clean-clone run of commit c785c97 (port 96.7% and 85.0% control, switch 93.3% and
100%, top 100% and 100%), whose port draw left one new survivor without a test: bit 3 of the
non-posted class's ``read_age`` stuck at 0.

.. list-table::
   :header-rows: 1

   * - survivor
     - case
     - RTL
     - mutant
   * - ``rd_class == 2'd2`` stuck at 1 in port 2's ``read_seen``
     - completions from link 2 to port 3, credit returned 5 cycles late, posted writes beside them
     - no posted credit held, 0.969 word per cycle
     - credits held in 681 cycles in 22 drains, 0.649
   * - bit 3 of the completion class's ``read_age`` stuck at 1 (port 0)
     - completions from link 0 to port 1, credit returned at once
     - credits held in 809 cycles in 14 drains, 0.720
     - no drain, 1.001
   * - the egress FIFO's storage clock gate enabled in every cycle (port 0)
     - a crossing 120 DW configuration write waits for its entry and fills all twelve slots
     - leaves 95 cycles after the reads before it
     - ``BENCH FAIL cycle 29680: link0_tx: word outside a TLP``

The second case holds the specified release rule, and its rate (0.720 word per cycle) is now the least
figure of the slow-class series and the open goal's figure.

Layout of the repaired RTL
--------------------------

Both partitions of commit 59b242f were started with ``make -f flow/flow.mk final views final_picture``
(flow of commit fe41479) beside the probe below and the testbench work, and reached global routing with
no overflow. The port's detailed route started late in the pass and the switch's waited behind the route lock, and neither ended before the pass landed. The figures are the flow's own after its
repair at global routing (``5_global_route.rpt``).

.. list-table:: Global routing of the repaired RTL
   :header-rows: 1

   * - figure
     - ``psw_port``
     - ``psw_switch``
   * - setup WNS, TNS
     - -29.98 ps, -0.257 ns (``u_ingress_buffer.payload.bank0.memory/addr_in[0]``, from ``xb_grant_valid``)
     - -20.11 ps, -0.111 ns (``order[6].second_ahead[1]``)
   * - hold buffers inserted
     - 153
     - 342
   * - overflow
     - 0
     - 0
   * - cells, utilization
     - 54,809, 54.2%
     - 69,835
   * - fifteenth pass (RTL of 1327265), same stage
     - -8.04 ps, 69 slew pins, 2 hold
     - -4.55 ps at one endpoint

The port's worst path runs from the switch's grant input through nine cells to the payload bank's
address, the path of the grant budget (design plan, Partition contracts). On placement parasitics the
same database reads -2.5 ps at the slow corner (two credit outputs) and +3.1 ps on that path, so the
global-routing estimate is the binding one. The switch's figure is on a request-order flag of the
ordering rule. Whether either stays after detailed routing and extraction was not seen in this pass.

Clock trim of the top, on the old RTL
-------------------------------------

To see the route stage's clock trim run to its end, the partitions of commit 7b2a6d7 were built to
their clock trees in a separate build folder and the top was run on their clock-tree abstracts
(``ABSTRACT_SOURCE=4_cts``, target ``route``). The top's detailed route ended with no violations after
78 minutes (6,313, 465, 303, 3 and 0 violations after its first iterations). The trim read the extracted
routed top and moved taps by one to three delay buffers:

::

    clk          mean at the top's registers  slow  733.5  fast  443.5 ps
    axi_clk      mean at the top's registers  slow  775.0  fast  468.0 ps
    target: the partitions' mean, slow 757.9 fast 462.9 ps
    clk_tap_22: 18 to 21 delay buffers, predicted slow 764.5 fast 474.8 ps

The
trim's routing session (``trim_route.tcl``) reported 926 violations after its first iteration and 543
after its second, at about 30 minutes an iteration on twelve threads beside the other runs, and stopped
in its third as it is written to on a pin without an access point:

::

    [ERROR DRT-1231] Pin u_counters.counter\[3\].value\[23\]$_SDFF_PP0_/SI does not have access point
    Error: trim_route.tcl, 44 DRT-1231 on 1 pins, listed in .../5_2_trim_access.txt for the next session

The session that destroys that net's wire and routes again then waited for the route lock behind the
port's detailed route, and neither had ended when the pass landed, so the latency report after the
trim has still not been seen.

Not checked
-----------

Coverage and mutants on the repaired RTL come from the clean-clone run of the test command (README).
No level of the repaired RTL was routed in detail, extracted or signed off in this pass, and no ECO
revision of it exists.
