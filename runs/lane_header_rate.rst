Header rate of mixed traffic from the inbound lanes
===================================================

Mixed two-word TLPs (P, NP and CPL in random order) sent on every inbound lane, each lane to its own
local port, with partners that return 64 header and 4,095 data credits per class within a cycle, read
0.461 header per cycle at seed 1 over a window of 2,000 cycles after a 400-cycle stall of the
destinations, and 0.471 without the stall. The case was a copy of the workload run's stall case with
``send_lane`` in place of ``send``, and it is not in the testbench.

Cause
-----

A per-cycle trace of lane 0 and its destination (port 1) over the window showed 155 idle cycles at the
destination, every one of them within three cycles of a last word enable at which ``fast`` was low. There
were 57 such slow releases among 923 TLPs, each costing one to three cycles. Every warning came from the NP
class, whose rings hold 8 words a bank: a ring at 5 words while the other ring and the held credits came
to less than 8, for example 2 and 5 words stored with 4 credits held. Only one read was skipped in the
window.

The NP words piled up behind a gap in the lane's ordering rule. A waiting NP or CPL request was released
one edge after the lane saw the grant of the posted request ahead of it, so after a two-word posted TLP
the destination had no request at its last word enable and stayed idle for a cycle. The sender kept one
word a cycle, so each gap added a word of backlog that never drained, until the NP rings sat at the
warning level. With the request released in the cycle of the grant, the case reads 0.500 without a stall
and no warning is raised in the window. After a stall the backlog stays, because nothing makes the sender
pause, and the case read 0.472.

Repair
------

A waiting request leaves the lane in the cycle in which the lane's grant input shows the grant of its
blocking posted request. The lane also drains a backlog as a port does, holding the freed words of every
class with two words or more unread from 16 unread words or a raised ``skip_risk`` until fewer than 8 are
unread. Both are in ``fabric_rx``, so the port partition is unchanged.

.. list-table:: Headers per cycle, least over the lanes and their destinations, seeds 1 to 8
   :header-rows: 1

   * - case
     - before
     - after
   * - mixed from every lane, after a stall
     - 0.461, 0.482, 0.484, 0.474, 0.475, 0.470, 0.476, 0.477
     - 0.499, 0.499, 0.500, 0.500, 0.498, 0.496, 0.500, 0.498
   * - mixed from every lane, no stall
     - 0.471 (seed 1)
     - 0.500 at every seed
   * - mixed from every link in a ring, after a stall
     - 0.500, 0.496, 0.500, 0.500, 0.500, 0.500, 0.493, 0.498
     - 0.500, 0.493, 0.500, 0.500, 0.500, 0.491, 0.492, 0.500
   * - configuration writes ``link0_rx`` and ``fab0_in`` to ``link1_tx``, after a stall
     - 0.500 at every seed
     - 0.500 at every seed

The link case carries no lane traffic. Its figures move because the earlier phases of the run draw a
different random sequence, and its losses are slow releases after the ports' own warnings.

The first version summed the three class levels in 8 bits. Its top bit is set only with all 128 words
unread, and the mutant that held it low survived, which left ``psw_switch`` at 25 of 30 mutants. A class
of 16 words or more starts a drain by itself, so commit 29f3fa4 adds only the low four bits of each class,
with the same drain in every cycle.

Sign-off on commit 29f3fa4::

    PASS  bench        14 of 14 items passed, 418 s      (psw_switch)
    PASS  coverage     3 of 3 items passed, 423 s        (psw_switch, 99.34% lines, 98.98% branches)
    PASS  mutants      2 of 2 items passed, 680 s        (psw_switch, 26 of 30 and 19 of 20 control)
    PASS  bench        14 of 14 items passed, 196 s      (psw_port)
    PASS  bench        16 of 16 items passed, 212 s      (hamden_psw)
    figures: bench_words_per_cycle=1 bench_headers_per_cycle=0.5 bench_cycles=38591 bench_cpl_latency_cycles=11

Open
----

The lane case still misses one header every two cycles at five of eight seeds after a stall, by one to
eight headers in 2,000 cycles, so it stays out of the testbench. It is kept as
tests/cases/lane_header_rate.patch. Applied to the testbench of commit 2728882, ``signoff run
signoff/hamden_psw.toml --only bench`` at seed 1 reads 0.499 for it (999 headers in 2,000 cycles),
which the case's own bar of 0.4995 lets pass but the goal of 0.5 header per cycle does not::

    mixed classes from every lane after a 400-cycle stall: 0.499 headers per cycle
    figures: bench_words_per_cycle=1 bench_headers_per_cycle=0.499 bench_cycles=41428 bench_cpl_latency_cycles=11
 The remaining losses are single NP
warnings when a run of NP TLPs arrives while fewer than 16 words are unread, and starting the drain at 5
unread NP words instead made the lane run dry at other seeds (0.494 to 0.500). The switch's layout has not
been run on this RTL.
