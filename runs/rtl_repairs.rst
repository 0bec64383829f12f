Repairs of the header rate, the tracker allocation and the change of path
=========================================================================

Five faults of the RTL frozen at commit 29f3fa4 were repaired together, so that the station is laid out
once with all of them. A sixth, in the tracker's hold of withdrawn entries, was found on the way, and
a seventh, a lane's stale posted stamp, by a test added later. Each of the five has a case in the
top-level testbench that fails on the RTL of commit 29f3fa4 and passes on the repaired RTL. The figures below are from those runs (Verilator, seed 1 unless
named), in the commits that made each repair.

Header rate of one-word and mixed traffic
-----------------------------------------

One-word TLPs (read of 1 DW, message routed by ID, completion without data) from every link and every
inbound lane, and mixed two-word TLPs after a stall of every partner, lost headers in three ways, seen in
per-cycle traces of ports and lanes:

* The NP rings of 8 words a bank reached their skip warning (5 words) with one-word traffic, which keeps
  6 NP words queued at a port and 8 at a lane, and with NP words piled up behind other classes, so the
  arbiter released the destination three cycles late.
* The backlog drain at 16 and 8 unread words fired without any stall, because one-word TLPs fill 18 words
  by their header credits alone. It held freed data credits, which a sender after a stall has by the dozen,
  so it bit late.
* A two-word backlog left after a stall made a sender of mixed classes wait for header credits now and then.

The class regions of each bank are now P 24, NP 16 and CPL 24 words (data credits 48, 32 and 48), so
one-word backlogs and six two-word TLPs of a class stay under the NP warning level of 13 words. A drain
starts once the unread words beyond the queued headers exceed ``HDR_QUEUE_DEPTH``, pauses every header
credit until no class has two words or more unread, and ends after three cycles without a read. The lanes'
warning trigger and the drain's hold of data credits are gone.

.. list-table:: Headers in the least 2,000-cycle window (bar 999, a header every two cycles less one for the window's phase)
   :header-rows: 1

   * - case
     - RTL of 29f3fa4
     - repaired RTL
   * - mixed classes from every link, stall at the start
     - 990 (``link1_rx``)
     - 1000
   * - one-word TLPs from every link
     - 988 (``link0_rx``)
     - 1000
   * - mixed classes from every link, draws 5, 6 and 7
     - 1000, 990, 986
     - 1000, 1000, 1000
   * - one-word TLPs from every lane
     - 932 (``fab0_in``)
     - 999
   * - mixed classes from every lane, draws 5, 6 and 7
     - 1000, 996, 996
     - 1000, 1000, 1000
   * - configuration writes, link and lane
     - 1000, 1000
     - 1000, 1000

Seeds 1 to 10 of the workload and credits runs (30 link and 30 lane draws) pass on the repaired RTL.

Tracker allocation in a busy bank
---------------------------------

With port 3's tracker full, four entries of bank 0 completed in full and 400 one-DW completions for four
other entries of that bank, one every two cycles, the second of two crossing reads from link 0 waited 781
cycles for an entry, and four posted writes from link 1 behind it left ``link3_tx`` 763 cycles after they
were sent. An allocation's staged word was written only at an edge with no read and no compare in its bank,
which completions every two cycles never leave, and the egress kept the waiting read at the head of its
one FIFO.

Each bank now has a write-back register beside its staging register. At the write-back edge of a
completion, the staged word takes the SRAM and the update waits in the register, from which a later
completion of that entry is served through the registered bypass on the SRAM output. With completions
every two cycles to n entries in turn, each allocation after the second waits at most 2n + 2 cycles after
the one before it. The egress keeps its 12 words as shared slots in two queues (non-posted requests and
the other classes), ordered by a stamp that counts non-posted requests, so posted requests and completions
pass a crossing request that waits for its entry.

.. list-table:: Cycles from sending to leaving ``link3_tx`` (busy bank) and ``link0_tx`` (48 entries in turn)
   :header-rows: 1

   * - case
     - RTL of 29f3fa4
     - repaired RTL
   * - busy bank, first and second read
     - 13, 781
     - 13, 15
   * - busy bank, posted writes
     - 763
     - 13
   * - 48 entries in turn, three reads
     - 13, never (dropped at the partner reset that ends the case), never
     - 13, 15, 111
   * - 48 entries in turn, writes and completions behind the waiting read
     - over 15
     - 14

Change between the switch and the fabric lane
---------------------------------------------

A link sending posted writes alternately to port q+1 and to its own lane lost about two cycles at every
change of path. A fabric transfer started only after two quiet cycles of ``hold``, and the switch granted
the port again only after it had registered the fall of ``hold``. The port now times its requests around
its own transfers: a grant arrives three cycles after the decision that presents its request at the
earliest, so with no request of the port queued a transfer of its own starts in the cycle after the last
word before it, and the requests behind it are presented so that their grants arrive after its last word.

.. list-table:: Rate on every ``link_rx``, changing path every n TLPs
   :header-rows: 1

   * - case
     - RTL of 29f3fa4
     - repaired RTL
   * - two-word writes, n = 1, 2, 8, 32 (header per cycle)
     - 0.250, 0.332, 0.441, 0.484
     - 0.500, 0.500, 0.500, 0.500
   * - 33-word writes, n = 1, 2 (word per cycle)
     - 0.970, 0.989
     - 1.000, 1.000
   * - two-word writes, n = 1, lane partner returning credits every third cycle
     - 0.250
     - 0.391 (at least 0.333 expected)

Two withdrawn entries at one fall of ready
------------------------------------------

The egress withdraws two remapped requests at one fall of ``link_tx_ready``, in consecutive cycles, when
a two-word request has its data word on the pins as ready falls and the next remapped header was sent in
that cycle. The tracker held one withdrawn entry, so when the first entry's bank was busy at the edge of
the second withdraw, the first entry was never freed and the port kept one entry credit too few
(``ENTRY_CREDITS`` 0x1ff after the credits run at seed 9). The tracker now keeps the second entry in
``withdraw_next`` until the first is freed (commit 280089f). The port unit test "two withdraws at one
fall of ready" reads one entry credit back on the tracker before and two after, and seeds 1 to 60 of the
credits run pass. This repair came from a run of the new RTL and has no case in the top-level testbench's
default runs, which use seed 1.

A lane's stale posted stamp
---------------------------

An inbound lane holds a non-posted request or completion behind the youngest pending posted request to
its destination, found by comparing that destination's last posted stamp with the five-bit counts of
posted requests arrived and granted. The stamp stayed behind after its request's grant, and once the
counts had come round to it again it marked posted requests to another destination as pending. In the
credits run, lane 0 sent eight 8-word posted writes to port 1, whose partner held every posted credit,
and two-word completions to port 2 beside them. The lane's stamp for port 2 was an old one that the
counts had come round to, so the completions waited behind the stuck writes (a fresh posted write to port
2 ahead of the case cleared it)::

    BENCH FAIL cycle 38792: class 2 beside stuck class 0: 0 headers on fab0_in in 400 cycles, expected one every two cycles

The lane now marks each destination's last posted request live until its grant, as the port's scheduler
already did (``last_valid``), and the same run reads one header every two cycles on every lane. The
stamps stored with waiting requests in the lanes' and ports' header queues are unchanged: such a stamp
can come round again only if its request waits in its queue while 32 posted requests (64 at a port) of
its source are granted.

Placement and clock tree of the repaired port
---------------------------------------------

The repaired port was taken through its clock tree stage on the current flow (``make -f flow/flow.mk
cts LEVEL=psw_port`` on the RTL of commit 1327265, with the memory check's limit given on the command
line, see below). Its figures beside those of the same stage on the RTL of commit 29f3fa4:

.. list-table:: ``psw_port`` after the tree stage's repairs, placement parasitics
   :header-rows: 1

   * - figure
     - RTL of 29f3fa4
     - RTL of 1327265
   * - setup WNS after setup repair
     - +0.06 ps
     - -4.05 ps (one endpoint, ``u_ingress_buffer.payload.bank0.memory/addr_in[0]``)
   * - hold WNS after hold repair
     - -16.9 ps
     - +2.9 ps
   * - standard-cell area
     - 7,195 um2
     - 7,450 um2 (+3.5%)
   * - synthesized area with SRAMs
     - 11,072 um2
     - 11,215 um2

The standard cells and SRAMs fill (5,219 + 7,450) / 23,903 = 53.0% of the port's core at this stage,
against the plan's 52%. The switch, taken through the same stage on the same tree, reads setup -17.4 ps
after setup repair at its known output path (``evt_lane_tlp[2]``, -28.0 ps on the RTL of 29f3fa4), hold
met at the stage's 10 ps margin on both, and 9,327 um2 of standard cells against 9,211 (+1.3%). Neither
partition has been routed on the repaired RTL.

Synthesis of the repaired port stopped in the flow's memory check, which counts the egress FIFO's 12
slots of 261 bits as a memory of 16 rows (4,176 bits against the default limit of 4,096). The
synthesized netlist holds 3,132 flops for them, 12 rows. The port's configuration now sets the limit to
4,200 bits, which changes no netlist.
