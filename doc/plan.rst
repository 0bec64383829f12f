Hamden-PSW design plan
======================

Hamden-PSW is one station of a 64-lane PCIe Gen6 switch in flit mode. It serves four x4 ports, routes TLPs between them by ID and by address within each PCI segment, remaps non-posted requests that cross into another segment and restores their completions, and exchanges every TLP that no local port claims with the central fabric over four credit-based lanes. It is built in ASAP7 at 1.0 GHz as three levels: the port partition ``psw_port`` (four instances), the switch partition ``psw_switch`` and the top ``hamden_psw``. The ports and registers are specified in the Hamden-PSW interface specification. This plan gives the structure, the clocking and resets, the pipeline and the physical plan, with the derivation of the main sizes and margins.

Levels and units
----------------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - units
     - SRAMs
   * - port partition
     - ``psw_port`` (``u_port0`` to ``u_port3``)
     - ``rx_stage``, ``hdr_decode``, ``id_route``, ``addr_route``, ``xseg_tracker``, ``ingress_buffer``, ``port_sched``, ``egress_fmt``, ``port_cfg``
     - bus-range table and two tracker banks (``fakeram_256x64``), two payload banks (``fakeram7_64x256``)
   * - switch partition
     - ``psw_switch`` (``u_switch``)
     - ``fabric_rx`` (four lanes), ``egress_arb`` (four destinations), ``xbar``
     - two payload banks per lane (``fakeram7_64x256``)
   * - top
     - ``hamden_psw``
     - ``axi_regs``, ``cfg_bridge``, five ``cfg_stage``, ``psw_counters``, ``fabric_pipe``, two ``reset_sync``
     - none

Shared blocks sit behind wrappers: ``sram_256x64`` and ``sram_64x256`` for the macros, ``clock_gate`` for ``ICGx1_ASAP7_75t_R``, ``reset_sync`` for the reset synchronizers, and ``sync_fifo``, ``credit_return`` and ``payload_buffer`` for the queues, credit counters and banked word buffers that ports and lanes have in common.

``HDR_QUEUE_DEPTH`` sets the header queues of every port and lane. It is 6, the lowest of the accepted range of 6 to 12, because the first synthesis put the station far above 110,000 cells at every depth (see Size).

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - functional
     - scan shift
     - registers
   * - ``clk``
     - 1.0 ns
     - 10 ns
     - every data path register, in every partition and in the top
   * - ``axi_clk``
     - 2.0 ns
     - 10 ns
     - the AXI slave, ``IRQ_ENABLE`` and the ``irq`` register in the top

``axi_clk`` is ``clk`` divided by two outside the station, with rising edges aligned at the station's pins. Both are top ports. Paths between the domains are synchronous with a 1 ns window, so the bridge needs no synchronizers. A ``clk`` register that the ``axi_clk`` domain reads is loaded only at ``clk`` edges that coincide with ``axi_clk`` edges or is held for two ``clk`` cycles. The ``axi_clk`` tree is built to the insertion delay of the ``clk`` tree at the top's registers.

The top's ``clk`` is carried by two trunks of BUFx12 buffers about 100 um apart, one along the north band and one down the west region and along the channel above the ports. Each partition clock pin, each fabric pipeline clock gate and each group of counter gates or register clusters (at most eight within 40 um) has its own tap, hung on the nearest trunk buffer through a chain of delay buffers. The chain's length brings every tap to the latency of the latest one, averaged over the slow and fast corners, with each partition's own insertion delay from its timing view counted in. That balance rests on placement estimates, against which the extracted taps of the eleventh pass's routed top came out 7 to 95 ps early, so the route stage trims the tree after detailed routing: on the extraction of the routed top, each tap moves along its chain to the place whose predicted latency lies closest to the partitions' mean latency at both corners, the ``axi_clk`` pads at its pin are added or removed to follow the predicted mean of the ``clk`` registers, and the changed nets are routed again (Twelfth pass, Clock trim at the top). The tree builder's lower levels under each tap are kept. Inside the partitions, the SRAM clock pins hang on the register tree. The partitions' trees are built without the tree builder's obstruction-aware mode, which moved branch points that fell on an SRAM to the SRAM's edge and left lane 1's input registers in the switch 80 um from their branch buffers (Fifth pass, Partition clock trees).

``rst_n`` and ``axi_rst_n`` are asserted asynchronously and released through a two-stage ``reset_sync`` in the top. The ``clk`` synchronizer's output is registered once in the top and sent to the partitions, which register it once more. The ``axi_clk`` logic takes its synchronizer's output directly: it clears the AXI slave and the interrupt output at the next edge and holds every AXI ready, both response valids and ``irq`` low from the fall of the pin. The top's own ``clk`` logic uses second registers of the same depth, so every ``clk`` register of the station leaves reset at the same edge. Synthesis merged these equal registers into one, which reached 1,344 flops and clock gates (1,056 of them in the counters) and missed setup by 341.6 ps on development views (Third pass, Top level). Each counter slot and the interrupt status therefore have their own copy, and these copies and the registers of ``cfg_bridge`` and ``fabric_pipe`` carry the keep attribute, so that each drives only the loads below in the early netlist (``make -f flow/hamden_psw/top.mk early_netlist``).

.. list-table:: Reset registers of the top's ``clk`` logic
   :header-rows: 1

   * - register
     - copies
     - flops and clock gates reached
   * - counter slot (clock gate, counter, event flop)
     - 32
     - 34 each
   * - interrupt status
     - 1
     - 16
   * - ``cfg_bridge``, with the AXI access registers that ``clk_ready`` enables
     - 1
     - 120
   * - ``fabric_pipe``
     - 1
     - 120

The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` is held at 1, both clocks run at 10 ns and every clock gate is enabled through its test pin. Chains never mix the two clocks, so no lockup latches are needed. Each level has its own chains and ports (``scan_in``, ``scan_out``, tied low until the flow stitches them): ten in each port partition, ten in the switch, and four in the top (three on ``clk``, one on ``axi_clk``), 54 at the top's pins.

Pipeline
--------

Ingress of port ``q`` takes a word per cycle. The header word is registered at the link input register (edge 0). At edge 1 the tag reads the tracker bank that tag bit 8 selects and the destination segment reads the bus-range table, and the word is written to the payload buffer. In cycle 1 to 2 the tracker compare, the table compare, the address windows and the decoded type choose one destination, which is registered with the rest of the entry in the route register at edge 2. At edge 3 the header queue entry is written and the request is registered in the port. A completion's request is registered at edge 3 when no older request of its class waits in the port, and it enters the switch's request queue at edge 4. The arbiter registers the grant at edge 5. The first word enable is raised in the next cycle, the buffer is read at edge 6, the word is registered at the port's output at edge 7 and at the switch input at edge 8, passes the crossbar register at edge 9, the egress input register of port ``p`` at edge 10 and the link output register at edge 11.

.. list-table:: Completion latency, uncontended
   :header-rows: 1

   * - edge
     - stage
   * - 0
     - link input register
   * - 1
     - tracker and table read, buffer write
   * - 2
     - compare, destination, route register
   * - 3
     - header queue entry, port request register
   * - 4
     - request into the switch's queue
   * - 5
     - grant
   * - 6
     - ingress buffer read
   * - 7
     - port output register
   * - 8
     - switch input register
   * - 9
     - crossbar register
   * - 10
     - egress input register
   * - 11
     - link output register (egress FIFO bypassed)

The header leaves eleven cycles after it was accepted, within the requirement of 12. No top pipeline stage is allowed between a port and the switch, because it would add two cycles.

The route register costs the cycle between edges 2 and 3, and the request register the cycle between edges 3 and 4. The tracker and table read data arrive about 240 ps after edge 1 at the slow corner. The compare and the choice of destination fit in the rest of that cycle, but the fan-out of the destination into the header queue entries, the posted ordering state and the request slots does not once placement adds its wires, because the table stands in the west column and the queues in the north band. The drop and ordering checks and the choice among the queued requests then fill cycle 2 to 3 and do not leave time to reach the switch's queue at edge 3. With the request register, every ``sw_`` output of the port is driven by a flop. A grant in the cycle of a request decision frees its slot at once, so the request loop stays at three cycles (see Request and grant).

The grant and the word enable reach the port 400 ps before the edge at which the buffer is read. In the port they only select among values prepared from registers: the bank enables and addresses of the payload buffer, and the skip of the read. Everything else that they change (ring and order FIFO pointers, header queue pointers, credit counts, the transfer state, the request slots and the requests) is registered as it arrives and applied in the next cycle to the state of the cycle before. The rest of the port sees the same state in every cycle as without these registers.

Payload buffers
~~~~~~~~~~~~~~~

Each port and each inbound lane has a payload buffer of two ``fakeram7_64x256`` banks, 128 words. Each class owns a fixed region of every bank and uses it as a ring with its own write, read and release pointers.

.. list-table:: Class regions of each bank
   :header-rows: 1

   * - class
     - words
     - ring size
     - region in both banks (data credits)
   * - P
     - 0 to 23
     - 24
     - 48
   * - NP
     - 24 to 31
     - 8
     - 16
   * - CPL
     - 32 to 63
     - 32
     - 64

The regions are sized by the credit loops (Credit loops). A completion partner loop of 23 cycles needs 64 CPL credits for 33-word completions at one word per cycle, and the posted figure needs 48, which leaves 16 for NP. A non-posted TLP therefore takes at most 16 words, which covers the largest request of PCI Express with data. Every ring address is its base with the slot index in its own bits. Words of one class are read in the order in which they were written. An order FIFO of one bank bit per word (48, 16 and 64 entries) keeps that order, and the read address of a class is the read pointer of its ring in the bank of its next word. The fixed regions need no free bitmaps, so a buffer holds about 410 flops instead of about 1,300, which matters most in the switch partition with its eight buffers.

The write always wins a bank, because neither a link nor a lane can be paused. It goes to the bank that the read of the same cycle leaves free when the ring of its class in that bank has room, and otherwise to the bank of the read, whose read is then skipped and repeated later. With no read, it goes to the bank whose ring of its class holds fewer words, bank 0 on a tie. A read is skipped only while a ring of the written class is full.

The reader releases every word as it reads it. A broadcast copy that will be read again releases nothing and rewinds at its last word, which moves the read pointers of the class back to its release pointers. The last copy then releases the words as it reads them, so the words of a broadcast are freed once. A release frees every word of the class read since the last release, and a skipped read moves no pointer and frees nothing. Ports and lanes assert ``rd_release`` and ``rd_rewind`` only for the class that they read in the same cycle, and a lane never rewinds.

Data credits are returned one per freed word up to the class regions. A region is exactly the two rings of its class, so a class that holds a credit has room in at least one of them, and no class waits for credits that another class holds. A release frees its ring slots at the edge that registers it, and the credit of a freed word is registered two edges after the edge that read it, so the data credit loop of a link does not depend on the TLP length (see Credit loops). The credit waits while its class is crowded (below), and the loop figures hold only while it is not.

The read enable, class, release and rewind follow the grant and the word enable of the switch and reach the port about 400 ps before the edge. They only select among bank enables, addresses and skip flags that are prepared for each class from registers. The read, rewind, release and the bank of the write are registered as they arrive, and each ring forms its pointers and counts in the next cycle from them and from its state of the cycle before, so every cycle sees the same state as with an update at the edge. The order FIFO is written one edge after the word. When nothing later is stored, the bank of the next word is taken from the write of the cycle before, so a word can be read in the cycle after its write.

A skip needs a full ring, and a ring gains at most one word a cycle, so a skip in cycle ``y`` needs that ring at its size less three words or more in cycle ``y-3``. These thresholds are 21 (P), 5 (NP) and 29 (CPL) words. A skip also needs a word of the class to arrive. A sender that keeps to its credits can only bring words of the region that are neither stored nor freed with their credits held back. Each buffer therefore flags a class while one of its rings holds its threshold or more and the other ring with the held words comes to less than the ring size, and an inbound lane registers ``skip_risk`` while any class is flagged. A port counts a flagged class only while a word of it can still arrive within three cycles, which is the case while a TLP of the class is being written or its header queue has a free slot. With all six slots taken the sender holds no header credit of the class. A pop in cycle ``x`` then gives a credit that is on the link in cycle ``x+2``, and the next word of the class is written in cycle ``x+3`` at the earliest. Since no word of the class is written in between, that word can only be skipped if one of its rings is already full in cycle ``x``, so the port still counts a class with a full header queue while one of its rings is full. Like the rule for two full rings, this relies on a sender that keeps to its credits. The port's flag is formed from registers only (header queue counts, the receive state and the ring pointers), and the grant path keeps its length. The flag is high in the cycle of every skip and in the two cycles before it, which the payload buffer unit test asserts on every skip. The test also fills one ring of a class in bank 1, one word a cycle up to a skip, while another class is read from bank 0, so a threshold one word higher fails it.

A stalled destination leaves its source's buffer with a backlog that a sender at full rate never drains, and a flagged class makes the arbiter release the destination three cycles late (Partition contracts). The credit of a freed word is therefore held back while its class is crowded, with its stored words at a ring's size less two or more and the held words short of the margin above, so a backlog drains below the thresholds. The P and CPL rings keep a backlog of short TLPs below their thresholds, because one-word TLPs fill no more words of a class than it has header slots (6 at a port and 8 in a lane with its two request slots in the switch) and six two-word TLPs fill 12 words. An NP ring can reach its threshold of 5 words with such a backlog when the reads of the other classes send the NP writes to one bank. A port does not count the NP class while its header queue is full, which is the case for a one-word backlog of six TLPs, and a flag costs a header only at a release that coincides with it. The header-rate cases of the testbench, with one-word and mixed two-word TLPs on every link and lane, keep a header every two cycles with these rings.

A backlog of TLPs of two words or more costs headers in another way. A sender whose TLPs already take a word every cycle cannot catch up on it, and once the backlog keeps about a third of the header slots, a sender of mixed classes waits for header credits now and then. Each wait loses a header at the receive pins and wears the backlog down a little, so a backlog left by a stall goes on costing headers long after it. Each buffer therefore drains such a backlog at once: when its unread words beyond the headers in its header queues (and, in a lane, in its request slots) exceed ``HDR_QUEUE_DEPTH`` and a word was read in the last three cycles, it holds every header credit until no class has two words or more unread. The count is registered, so a drain starts one cycle late. Header credits are held because a sender of short TLPs after a stall has used its header credits and kept most of its data credits, so it stops at once. One-word TLPs bring no word beyond their headers and never start a drain, and continuous two-word traffic keeps 3 to 4 such words at a port and 2 to 3 in a lane. A drain also ends after three cycles without a read. Cycles with the skip warning high are not counted, because such a source is granted again only three cycles after its last word enable, and that gap must not end a drain. A class that still has two words or more unread then is stuck at its destination, and no drain starts while a class is stuck. A stuck class is released when its unread words fall below two, or when a TLP of it is granted within 15 cycles of its last read, which shows that its destination takes its TLPs back to back again. A destination that takes TLPs one at a time grants the next one only after its partner has returned the credit of the last. With a partner that keeps that credit 5 cycles or more, the grant comes more than 15 cycles after the last read, so such a class stays stuck. Each of its TLPs holds the source's read port while words of the other classes wait, and a drain at that point would stop the sender of the flowing classes for nothing. After a stall of every destination, each class is released by its second TLP, and the drain follows. After a 400-cycle stall of every destination, a drain ends 30 to 40 cycles after the stall, and the buffers then hold the 5 (port) and 4 (lane) unread words of continuous two-word traffic. In the unit test's mixed phase a word is written in 96% and read in 100% of the cycles of the measured window, against the 85% that the test requires, and no read is skipped.

A skipped word leaves a cycle without a word inside its TLP on the way to the egress, and on ``fab_out`` for the port's own fabric transfers. The egress passes such a gap on to ``link_tx`` when its FIFO is empty. The interface specification therefore allows gaps on the station's transmit streams and requires consecutive words on ``link_rx`` and ``fab_in``, where ports and lanes forward cut-through. The link layer must accept a gap inside a TLP that it receives from the station.

An inbound lane requests its destination once the header word is written, as a port does, so it reads a TLP while the later words still arrive. A read never overtakes the write of its word. The lane writes one position of the TLP in every cycle from the header on, with a zero word where the fabric left none and at every later position of a TLP after a missing word, a ``sop`` inside it or an early ``eop``, so word ``k`` is written ``k`` edges after the header. Counting the lane input register as edge 0, the header is written at edge 1 and read at edge 5 at the earliest (request into the switch's queue at edge 2, grant at edge 3, read enable at edge 4), and the later words are read in order and at most one per cycle, so every read comes at least four edges after the write of its word. A skipped read only repeats its word later, and a grant at the last word enable, which ``fast`` allows, starts a TLP whose header was written before its request. The data credit of a word is on ``fab{l}_in_data_credit`` ten cycles after the word was on ``fab{l}_in_data``. A sender with 48 P credits keeps 33-word TLPs back to back while the loop less one is at most 48 - 33 = 15 cycles (Credit loops), which leaves the fabric 6 cycles from a credit pulse to the word that uses it. The 64 CPL credits leave it 22 cycles for 33-word completions.

Request and grant
~~~~~~~~~~~~~~~~~

Each source keeps up to two requests per class in a two-entry queue in the switch. A port pushes the request of its next header before the current one is granted, so the request-to-grant loop of three cycles does not limit one class to a header every three cycles (second review, case 6). The arbiter of a destination grants a source that is free or whose last word enable is in the same cycle, so a source sends a two-word TLP every two cycles.

A skipped read is reported by the source, and the destination that raised the word enable adds one word enable for it and returns the egress FIFO word credit that the empty slot took. The report reaches the arbiter's registers in the same cycle for ports and lanes.

.. list-table:: Skip report of a word enable raised in cycle ``t``
   :header-rows: 1

   * - edge
     - port
     - lane
   * - ``t+1``
     - buffer read or skip, ``sw_word_skip`` registered
     - word enable registered
   * - ``t+2``
     - skip registered at the switch input, seen by the arbiter in cycle ``t+2``
     - buffer read or skip, skip registered, seen by the arbiter in cycle ``t+2``

Each arbiter keeps the word enables of its last two cycles and matches a report to the word enable of cycle ``t``, so no report is charged to another destination. Because the outcome of a word enable is in the arbiter's registers only two cycles later, the word enables of cycles ``x-2``, ``x-1`` and ``x`` are unconfirmed in cycle ``x``. A destination is released at its last word enable only when its registered flag ``fast`` is high. ``fast`` is the inverse of the source's ``skip_risk``, registered in the switch and then in the arbiter, so in cycle ``x`` it reflects the bank state of cycle ``x-3`` for a port and of cycle ``x-2`` for a lane, whose flag is not registered again. A port reads the unconfirmed word enables in cycles ``x-2`` to ``x`` and a lane in cycles ``x-1`` to ``x+1``, so in both cases all three reads fall in the cycle of the flag's bank state plus one to three, and none of them can be skipped while ``fast`` is high. When ``fast`` is low, the destination and its source are held until no word enable is left and none was raised in the two cycles before, which is three cycles after the last word enable when nothing is skipped. A source whose warning stays high therefore sends 40 two-word TLPs to one destination in 197 cycles instead of 80. The switch unit test has ports skip in the first cycle that the rule allows, with a warning that changes every one to six cycles, and fails when ``fast`` ignores the warning or uses it one cycle late.

All of the skip bookkeeping uses registered signals, so the grant path keeps its length. ``free`` and the source hold are formed from the registered flags ``idle`` and ``fast`` with the same depth as before.

Grants of one source leave in grant order, so the ordering rule holds at the destination if no non-posted request or completion is granted before an older posted request of its source and destination. An inbound lane applies the rule where requests are pushed and pushes such a request only once those posted requests have been granted. It pushes it in the cycle in which its grant input shows the last of them, so after a two-word posted TLP the waiting request is queued by the last word enable and the destination has no idle cycle. The lane keeps the five-bit stamp of the last posted request to each destination and marks it live until that request's grant, because the count of posted requests comes round to a granted stamp again after 32 of them. A port cannot do so without idle cycles on ``link_tx``. It sees a posted grant registered at edge ``g`` in cycle ``g``, so the waiting request is decided in cycle ``g+1``, registered at edge ``g+2``, queued at edge ``g+3`` and granted at edge ``g+4`` at the earliest. A posted TLP of ``w`` words has its word enables in cycles ``g`` to ``g+w-1``, so one of fewer than four words leaves 4 - ``w`` cycles without a word enable. In the workload's ring phase this held ``link0_tx`` to 0.992 word per cycle.

A port therefore presents a non-posted request or completion as soon as the older posted requests to its destination have been presented, and the switch holds it until they are granted. The presented posted requests are the first ``requested[1:0]`` entries of the port's P queue, except that a broadcast counts as presented only once its fabric copy starts, so the port compares the stamp of the blocking write with that count instead of waiting for its grant. In the switch, each NP and CPL queue entry of a port counts the P requests of the same source and destination that stay queued after the edge that pushes it (at most two) and loses one each time such a P request is popped. The entry is offered to the arbiters only at zero, from a registered flag, so the request path keeps its depth. A P request granted at edge ``g`` is popped at edge ``g+1``, and the waiting request can be granted at edge ``g+2``, right after the last word enable of a two-word posted TLP. The counts and flags take 40 flops in the switch. Lane queues are not held, because a lane may pass with ``ido``, which the switch cannot see. For the same reason a port completion with ``ro`` set passes only posted requests that are still in the port, and waits for the two at most that the switch holds.

A port reads its own transfers (fabric TLPs, the fabric copies of its broadcasts and the TLPs that it drops) on the same read port, between its grants. A grant comes three cycles after the decision that presents its request at the earliest, so the port times its requests instead of holding the switch off. With none of its requests queued, a transfer of its own starts in the cycle after the last word before it, and a TLP that leaves on ``fab_out`` no earlier than two cycles after its header queue entry is written. Its header is then read at edge 6 at the earliest, as a granted header is, so a framing fault seen by that edge still sets ``ep``. A start decided a cycle ahead (below) may take a head one cycle after its entry is written. The scheduler keeps the pushes of each class from the last two edges, and a head is that recent while the count of its queue is at most those pushes. The wait costs a link that changes path nothing, because the TLP before the head comes from the same link and is read from edge 6 on as well, so the cycle after its last word is never earlier than the first cycle in which the head may start. No grant can arrive during a transfer of its own, because the port presents nothing while it has more than three words to go, and nothing but the entries behind its head in the cycle after that head was ready. The entry behind a head of at most two words is presented in the cycle of the last word before that head, so that its grant follows the head's last word directly. At the end of a granted TLP that decision waits for the word enable, which completes it at the request registers. The port makes these decisions only while its ``skip_risk`` is low, which leaves that cycle and the next two without a skip. A link that changes between a local port and its lane every two-word TLP therefore keeps a header every two cycles, and one that does so with 33-word TLPs a word every cycle.

When requests of the port are queued, a head of its own raises ``hold``. The port reads for itself two cycles later, once the grants decided before the switch saw ``hold`` have arrived, and keeps ``hold`` to the transfer's last word. A long transfer that starts in the first cycle in which its head is ready, beside a request decided in the same cycle, keeps ``hold`` in the same way.

Credit loops
~~~~~~~~~~~~

A loop is counted in cycles from the word that takes a credit to the first word that the returned credit can pay for. On a link it is the station's part, from the word on ``link{p}_rx_data`` to its credit pulse on the station's pins, plus the partner loop, from that pulse to the word on ``link{p}_rx_data`` that uses the credit. The station's parts below are those of a TLP whose destination is free. A sender that sends one word per cycle on a loop of ``L`` cycles holds the credits of the words of the last ``L - 1`` cycles when it starts a TLP, so TLPs of ``W`` words go back to back while ``L - 1`` is at most the class's data credits less ``W``. With ``H`` header credits, a header every two cycles needs ``L`` of at most ``2H``.

.. list-table::
   :header-rows: 1

   * - loop
     - cycles
     - credits
     - rate held
   * - egress FIFO word: word enable, read, port output, switch input, crossbar, egress input, FIFO, credit register, switch count
     - 8 (2 for a skipped or withheld word)
     - 12 words
     - one word per cycle with 4 words to spare
   * - header credit of a link, station part: header accepted, queued, granted, popped, credit register
     - 8 plus the partner loop
     - ``HDR_QUEUE_DEPTH`` (6) per class
     - one header every two cycles, so one word per cycle with two-word TLPs of any class, with a partner loop of up to 4 cycles (``L`` of 12)
   * - data credit of a link, station part: word written, read and released, credit register
     - 9 plus the partner loop
     - 48 (P), 16 (NP), 64 (CPL)
     - one word per cycle with a partner loop of up to 7 cycles for 33-word posted writes (``L - 1`` of 15), 6 for two-word non-posted requests (14) and 23 for 33-word completions (31). Two-word TLPs are held to 4 by the header credits.
   * - non-posted FIFO words: decision, grant, word enables, egress, ``np_fifo_credit``, switch input register
     - 10 for the second word of a two-word request, 9 with the pulse used in the cycle of its input register
     - 9 words
     - one word per cycle with two-word non-posted requests, 3 FIFO words left to the other classes. A limit of 8 would leave 4 and hold those requests to 0.8 word per cycle.
   * - request slots, port and switch
     - 3
     - 2 per class
     - one header every two cycles per class
   * - tracker entry credits
     - until the last completion
     - 512 per port
     - limited by the completer's latency

Cross-segment tracker
~~~~~~~~~~~~~~~~~~~~~

The tracker of each port has two banks of 256 entries, selected by tag bit 8. Validity is held in free bitmaps in flops, so reset clears it. A completion reads its entry at edge 1. The compare in the next cycle uses the registered read data, the proxy identity and the entry's generation, and gives the return port for the request in the same cycle. A completion that is not the last writes the remaining byte count back at edge 2. A last completion frees the entry and does not write back, and a completion without data is always last, so two completions one cycle apart never meet in a bank.

Completions of one bank every two cycles use every cycle of its SRAM, so each bank keeps two entry words outside it: a staging register for a new entry and a write-back register for one updated entry. A completion whose index is in either register takes the word from it through the 2:1 mux on the SRAM output, whose select is registered at the read edge, so the compare path is that of a word from the SRAM. An allocation at egress takes the entry that its bank's free bitmap offers, leaves its word in the staging register, and the request leaves at once with that index (second review, case 4). The staged word is written at the next edge without a read in the bank. At a write-back edge the staged word takes the SRAM and the completion's update goes to the write-back register instead, unless the completion is of the staged entry, whose write-back writes the word, or of an entry from the SRAM while the write-back register holds another one. A completion of the held entry leaves its update in the register and lets the staged word go. The held word is written at the next edge with no read, compare or staged word, and is dropped when its entry is freed, so it can never overwrite a later allocation of that entry. A bank whose staging register is full takes no allocation. With completions every two cycles in one bank and the other bank full, the first allocation is therefore staged at once and written at the next write-back edge, and the bank can take each later one when the next completion of the held entry lets the word before it go, at most 2n + 2 cycles after the one before it when the completions go to n entries in turn. Every completion reads the bank that its tag selects, tracked or not, so n counts the untracked completions of the bank as well.

No such bound holds for every completer, because a completer can keep the bank busy with completions of entries other than the held one, so the egress lets posted requests and completions pass a waiting request. Its 12 words are shared slots, and the slot numbers are linked in two queues, one for non-posted requests and one for posted requests and completions. The older head leaves first, by a stamp kept with each slot number that counts the non-posted requests that arrived before its word. Every non-posted request that arrived between the two heads still waits in the FIFO, so their stamps differ by at most twelve, however many TLPs of the other classes pass. When a crossing request at the head of its queue gets no entry, the other queue goes first until the tracker can take an allocation, so posted requests and completions pass the waiting request one cycle later than on an idle egress, and the non-posted requests behind it keep their order. Those requests keep their FIFO words, so the switch also counts the non-posted words granted to the port and not yet gone from its FIFO. The count takes a request's words at its grant and loses one for every ``np_fifo_credit`` pulse, which the egress sends with ``fifo_credit`` for each non-posted word that leaves or is dropped, and for every non-posted word that the switch withholds at a fall of the link. A skipped read leaves it unchanged, because it counts granted words and not word enables. A non-posted request is granted only while the count with its words comes to at most 9, so the waiting requests hold at most 9 words, and the other classes keep 3 word enables in every 8-cycle loop. A request of more than 9 words is granted when the count is zero. The queue choice, the bypass of an empty FIFO and each queue's head slot are registered from the state of the next cycle, so the word select starts at a register. The switch counts one pool of 12 FIFO words for both queues, so the egress credit loop keeps its 8 cycles (first review, case 2).

Entries that stay allocated for two tracker epochs are freed by a scan that reads one entry per idle bank edge and never while a word of the bank waits in either register, and their entry credits return (second review, case 3). The entry's generation, the low five bits of the epoch count at allocation, travels in the upper tag bits, so a completion that arrives after its entry was freed or reused is unexpected and dropped.

Link activity
~~~~~~~~~~~~~

Every stream carries ``active`` from the sender and ``ready`` from the receiver, each high while its end is out of reset. A receiver returns credits only while the sender is active and takes back the returned, unused credits when it is not. A sender clears its credits when the receiver is not ready. This keeps the initial credits of a link or lane whose ends leave reset in different cycles (second review, case 2). At the fall of ``fab_out_ready`` a port counts the entries of each header queue and discards the fabric TLPs among them when they reach the head, and a fabric transfer cut by the fall stays discarded to its end. At the fall of ``link_tx_ready`` the switch withholds the remaining words of every TLP granted before it saw the fall, and the egress drops what the switch had already selected.

Routing
~~~~~~~

Misses go to the fabric. The bus-range table entry of a segment lists the host's buses for its upstream port, so ID-routed TLPs to a local host stay in the station and every other bus is reached over the fabric. Memory requests that no window claims go to the fabric when they come from an upstream port and to the segment's upstream port otherwise, and a broadcast from an upstream port gets a copy for each local downstream port of its segment and one for the fabric (second review, case 1).

Timing across boundaries
------------------------

Every partition output is driven by a flop through buffers only, and every partition input reaches a flop within its first logic stage, except for the grant and word enable into the source's buffer read, named below. For a registered crossing, the source has 300 ps from its clock to the pin, the top wire 250 ps and the destination 400 ps to setup, all at the slow corner with OCV and uncertainty, which leaves 50 ps for skew between the partitions' trees. For hold, the switch takes credit for 20 ps at its inputs, because each of them is driven by a register of a port or of the fabric pipeline through at most an inverter and buffers; the port's inputs keep a minimum of zero.

.. list-table:: Boundary budgets (SDC delays in ps)
   :header-rows: 1

   * - path
     - source
     - top wire
     - destination
   * - registered crossing (``sw_``, including the requests, ``xb_`` other than grant and word enable, ``cfg_``)
     - 300 (output delay 700)
     - 250
     - 400 (input delay 600)
   * - counter event (``evt_``) into the event register of its counter slot
     - 550 (output delay 450)
     - 250
     - 150 at the top
   * - grant and word enable from the switch's credit count to the source's buffer read (``xb_grant_*``, ``xb_word_en``)
     - 350 in the switch (output delay 650)
     - 200
     - 400 in the port (input delay 600)

An event pin feeds its counter slot's event register at the top through one gate, so its destination needs far less than a partition input, and the source keeps the difference. The switch's lane events come from the lane receivers on the north and east side of the switch and leave through its west edge toward the counters, which takes the whole die width inside the switch.

The wires between ports 1 and 2 and the switch are about 10 um, and those of ports 0 and 3 under 100 um. At about 25 ps per 100 um on M5 and M6 with a repeater every 60 um, the 200 and 250 ps allowances hold with room for the top's buffers.

The ``cfg_`` bus is different, because the bridge stands in the west region beside the AXI pins and the ports 100 to 400 um away. Driven by the bridge and sampled back in the same cycle, the acknowledge of port 2 reached the bridge's request register through the pending logic 257 ps late at the slow corner, on the partitions' final views after the top's clock tree (Third pass, Top on the partitions' final views). A ``cfg_stage`` for each partition therefore registers the request fields on their way out and the acknowledge with its read data on their way back, so that the placer puts it between the bridge and its partition and each half of the path is a registered crossing of half the distance. The bridge waits for the acknowledges of its pending set, whatever their latency, so its sequencing is unchanged. Each round on the bus takes two ``clk`` cycles more, which the interface specification gives as access latencies. The switch's stage carries no write data and only the ten low read bits, because its registers are read-only counts, so the stages add 4 x 79 + 25 = 341 flops.

Floorplan
---------

The outline of the station is set by the row of four ports on its south edge, so each port partition is tall (height to width 2:1) and the switch partition is wide (width to height 3:2), over ports 1 and 2.

Areas
~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - SRAM area
     - cell area after scan, clock tree and repair
     - utilization
     - core
   * - ``psw_port``
     - 3 x 702 + 2 x 1,556 = 5,219 um2
     - 7,259 um2
     - 52%
     - 109.3 x 218.7 um
   * - ``psw_switch``
     - 8 x 1,556 = 12,449 um2
     - 9,234 um2
     - 46% over the core less the 400 um2 keep-out
     - 267.0 x 178.2 um
   * - ``hamden_psw``
     - none of its own
     - four ports, switch, 10 um channels, 8 um pin strips, 16 um north band
     -
     - 488.9 x 432.0 um

A ``fakeram_256x64`` is 16.72 x 42.0 um and a ``fakeram7_64x256`` 33.25 x 46.8 um. The cell areas are measured on the layouts, taps included: in the port after global routing, and in the switch after the clock tree and its hold repair. The first cores were sized from the synthesized netlists after the scan flop swap (6,350 um2 and 7,357 um2), with 3% for the buffering of placement and 10% for the clock tree, hold buffers and timing repair. The port core of 109.296 x 218.7 um (2:1) holds the measured cells at (5,219 + 7,259) / 23,903 = 52.2%. The switch core follows from (12,449 + 9,234) / 0.46 + 400 = 47,537 um2 at 3:2. Both are rounded up to whole sites (0.054 um) and rows (0.27 um). The top's die follows from the partitions' outlines: three port pitches of 120.96 um (the port's width and a channel, on the 1.728 um grid) plus a port and the 8.64 um and 8 um strips give 491.022 um, and the switch's corner at 237.6 um (on the 2.16 um grid) plus its height and the 16 um north band give 434.16 um, each rounded up to whole sites and rows. The outlines are fixed at RTL freeze.

Port partition
~~~~~~~~~~~~~~

Link pins are on the south edge, with ``rx_stage``, ``hdr_decode`` and ``egress_fmt`` in a south band. The SRAMs stand in two columns against the west and east core edges with their pins facing the centre (the west column mirrored): payload bank 0 over tracker bank 0 over the bus-range table on the west, payload bank 1 over tracker bank 1 on the east. The west column is 46.8 + 42 + 42 = 130.8 um tall and the east 88.8 um, which leaves a 109.3 - 2 x 33.25 = 42.8 um logic channel between the payload banks and more between the narrower SRAMs. The header queues, ``port_sched`` and the switch and fabric pins are in the north band.

Pin density: the north edge carries about 830 signal pins (``sw_``, ``xb_``, ``fab_out_``) on 109 um, one every 132 nm, which M5 at 48 nm pitch and M3 together hold with every other track free. The south edge carries about 540 link pins.

The 565 pins between a port and the switch are assigned from the top, so that each wire of ports 1 and 2 crosses the 10 um channel straight. In the port, the ``sw_`` pins stand on M3 and the ``xb_`` pins on M5, each group in bit order at a 0.288 um step (8 M3 and 6 M5 tracks) and centred on the north edge, 85.8 um and 76.3 um wide. The switch takes its ``p1_`` and ``p2_`` pins at the same offsets from the centres of ports 1 and 2, which lie at 74.736 um and 195.696 um in the switch's coordinates, and the top's floorplan stops if the partitions' outlines place the ports elsewhere. The other north pins of the port are placed by the pin placer between them. At half that step the switch's global routing overflowed on M3 and M5 beside the pins.

Switch partition
~~~~~~~~~~~~~~~~

The eight lane buffers stand in two rows of two facing pairs against the north edge, lanes 1 and 2 in the north row and lanes 0 and 3 below: 4 x 33.25 + 2 x 20 um of pin channels = 173 um wide and 2 x 46.8 = 94 um tall. Each pin channel holds the SRAM pins of its own pair and carries the read words of the pair above it to the crossbar, and at 15 um its south mouth overflowed in global routing. The arbiters and the crossbar fill the band of about 59 um south of them. The 20 x 20 um keep-out for the sensor network's process and thermal monitor is placed off centre in that band, with a placement blockage and routing blockages on M1 to M4, and the crossbar's 2,048 input bits route around it. Ports 1 and 2 reach the switch through its south edge, ports 0 and 3 through its west and east edges below the macros (about 560 pins each on 59 um, one every 105 nm on M4 and M6), and the inbound lanes through the north edge.

Top
~~~

From south to north: an 8 um strip of link port buffers, the four ports in a row with 10 um channels (4 x 95 + 3 x 10 = 410 um, plus 8 um at each side), a 10 um channel, the switch centred over ports 1 and 2, and a 16 um band with ``fabric_pipe`` and the fabric pins. ``axi_regs``, ``cfg_bridge`` and ``psw_counters`` are placed west of the switch beside the AXI pins, and each ``cfg_stage`` between the bridge and its partition. The outbound lanes of ports 0 and 3 run straight north beside the switch, and those of ports 1 and 2 run over the switch on M7.

Each fabric pin stands over the partition pin that its pipeline register serves: inbound bits on M5 over the switch's pins, outbound bits on M7 over the ports' pins, on every other track and clear of the supply straps. The registers are placed between the two, so no lane turns sideways in the band. Over the lane buffers of lanes 1 and 2 the band holds three lanes' registers, inverters and port buffers, about 6.4 bits and 5.8 um2 of cells for each micron of edge. An 8 um strip leaves 5.94 um of rows above the switch's row halo, which this filled to 98%, so the band is 16 um deep (about 42%). Every cell that the flow adds in the band (port, repair, hold and clock buffers) joins the pipeline's placement group before legalization, since the legalizer keeps the group's region for its members.

Routing layers are M2 to M6 in the partitions and M2 to M7 at the top, with supply straps on M5 and M6 in the partitions and on M6 and M7 at the top. SRAM pins are on M4 on one edge, so every macro faces a logic channel, and macros are placed flush with the core edges so that no short row is left without taps. Local whitespace is kept near the SRAM pins and the wide buses for the buffers that the late hold and transition ECO adds.

Power and IR drop
-----------------

The static IR-drop limit of 3% per rail is shared: 2.0% inside each partition, fed over its M6 pins, and 1.0% in the top's grid, fed where the chip's M8 straps cross the top's M7 straps at an assumed 40 um pitch (see the integration notes). SRAMs are counted at 2.5 mW per ``fakeram_256x64`` and 4 mW per ``fakeram7_64x256`` at the slow corner: 15.5 mW per port and 32 mW in the switch.

ECO revision
------------

Each level's ECO revision is made from its signed-off base by a stage of the flow (``make -f flow/flow.mk eco LEVEL=LEVEL``, and ``make -f flow/hamden_psw/top.mk eco`` for the top) that changes the routed database in place of building it again. The stage reads the base revision's final database and the parasitics that a sign-off run extracted from it (``SIGNOFF_SPEF``, by default ``build/signoff/LEVEL/parasitics``, with ``SS.spef`` and ``FF.spef``). The ECO is made in two rounds of the same repair script. The first round writes the flow variant ``eco_first``: repair (``eco_repair``, which writes ``6_eco_repair.odb``), detailed routing (``eco_route``, ``6_1_fill.odb``) and the final report (``eco_first``, ``6_final.odb`` and its extraction ``6_final.spef``). The first round estimates every net that it makes or changes, and extraction of its routed result reads some of those nets worse: on the eleventh pass's port a scan hold path went from +10.0 ps in the repair's view to -16.1 ps, and 54 nets ended over the slew limit by up to 27 ps. The second round therefore repairs the routed first round again on that round's own extraction, which is the extraction that sign-off makes of the same database (one set of RC rules serves both corners), and writes the flow variant ``eco``: repair (``eco_fix``), detailed routing (``eco_fix_route``) and the final report with the GDS (``eco``). The port repairs a third time, because its second round of the twelfth pass still left five nets over the slew limit (up to 123.9 ps) and an output path 0.2 ps short after its own reroute. Its second round is then the flow variant ``eco_second`` (``eco_second_repair``, ``eco_second_route`` and ``eco_second``), and the variant ``eco`` repairs that round on its own extraction. The ECO revision is the last round's result, with the stock file names in ``results/asap7/LEVEL/eco`` beside the base in ``results/asap7/LEVEL/base``, and ``make -f flow/flow.mk eco_views`` writes its hand-off views in the ``views`` folder of the same variant. Each stage saves its database, so a stage that fails is run again from the database of the one before. ``ROUTE_LOCK`` names a lock file that holds the detailed route apart from other routing runs on the machine. A routing session that stops on a pin without an access point (DRT-1231) lists the pin, and the next session starts again without that pin's net's wire; from the third session on (``ECO_REROUTE_FROM``), every wire is destroyed and the level is routed again on the guides of the incremental global route, because the switch's first round stopped in three sessions in a row, each at a new pin of a net that the repair had left alone.

The ECO revision has constraints of its own for both modes, ``constraints/LEVEL_eco.sdc`` and ``constraints/LEVEL_shift_eco.sdc``. Each reads the base constraints of its mode and changes only the two figures that the reliability review set.

.. list-table:: ECO constraints against the base
   :header-rows: 1

   * - figure
     - base
     - ECO revision
   * - hold uncertainty of ``clk``, both modes
     - 5 ps
     - 10 ps
   * - maximum transition on every net
     - 160 ps
     - 120 ps
   * - setup uncertainty, periods, port budgets, derates, drivers and loads
     - as specified
     - unchanged

Only buffers are added and cells resized or given another Vt, so the repair skips buffer removal, pin swaps and gate cloning. The registers, macros, pins and clock tree keep their cells and places. Repair is timed at the slow and fast corners on the extraction of the database that it repairs, and each net that it makes or changes gets a placement estimate of its own. It runs against the functional ECO constraints first, whose output loads are those of the shift mode as well. Because the flow leaves ``scan_en`` free in that pass, the scan inputs get their hold repair there too. The shift ECO constraints are then read in the same session and hold is repaired again at the shift period.

Slew repair aims at the 120 ps limit itself, since every net that it leaves alone keeps its extracted parasitics. An output whose own slew is over the limit gets a repeater halfway between its driver and its pin. The driver of any other net over the limit is first given a stronger cell of its function and Vt, unless that makes a path through it slower and leaves it under 10 ps of setup slack, and ``repair_design`` buffers what is left. A net at a cell that repair resizes falls back to a placement estimate, which reads worse than the extraction, so the SPEF is read again after each repair step and every net whose pins are unchanged gets its extracted parasitics back. Hold repair aims ``HOLD_SLACK_MARGIN`` (10 ps) over the ECO's hold uncertainty, as in the base flow.

Every cell that repair left alone is locked during legalization. The wires of every net whose pins changed or moved are removed and routed again, on new global routes, and every other wire is kept. The stage prints the cells added, resized and moved, as a share of the level's instances, and how many of the kept wires the detailed router changed. The ECO database carries the functional ECO constraints as the repair read them (``6_final.sdc``).

The ECO revision is signed off with its own configuration (``signoff/LEVEL_eco.toml``). It includes the level's locked limits, binds the 10 ps hold uncertainty of ``clk`` in both modes with a ``[[timing.clock]]`` entry, and times both modes with the ECO constraints, whose 120 ps transition limit the electrical check holds every net to. Its ``[frozen]`` table compares the ECO database with the base's final database and keeps the ports and pins with their order, the outline, the logic (sizes, buffers and Vt may differ, and every register keeps its name) and the clock tree with its sinks. Placement is left out of that table, because legalization moves resized cells, and the changed share is bounded instead by a goal: cells added, resized and moved together must stay within 3% of the placed cells. The hold-buffer share (under 10% of cell area) is measured on the ECO database by the project's targets script (``ODB=.../eco/6_final.odb``).

The same script serves the top with four settings of its own (flow/hamden_psw/top.mk): before repair its nets across the partitions are held and its legalizer is wrapped to move cells off the partitions first, as in its placement; its hold repair may use the HB delay cells, as its tree stage does; that repair aims 5 ps over the hold uncertainty instead of 10 ps (``ECO_HOLD_MARGIN``), because it works on the sign-off's extraction and 10 ps took the top over the 3% goal (3.54% against 2.56% on the ninth pass's top); and it has no shift-mode pass, because its scan ports take their delays from the registers' mean clock arrival as a reference pin, which OpenSTA can neither replace nor unset within a session. Its functional pass times the scan paths with ``scan_en`` free, and the sign-off of its ECO revision (``signoff/hamden_psw_eco.toml``, with 10 ps of hold uncertainty on both clocks) judges shift mode.

Size
----

The cell counts of the first synthesis and the choice of ``HDR_QUEUE_DEPTH`` are recorded in the run records (runs/).

RTL freeze
~~~~~~~~~~

The RTL was first frozen as of commit a55ec98, and the outlines below are fixed with it. The interface repairs of the eleventh pass changed it, each for a failing testbench case cited in its commit, and it was frozen again as of commit 29f3fa4. Five repairs of throughput and ordering changed it once more, each for a testbench case that fails without it: the header rate of one-word and mixed traffic (Payload buffers), the tracker's allocation in a busy bank with the egress queues that let posted requests and completions pass a waiting request, and a port's change between the switch and its fabric lane. The tracker also keeps a second withdrawn entry, so that two remapped requests lost at one fall of ``link_tx_ready`` both return their entry credit, which the credits run found at seed 9 and the port unit test covers. A lane now keeps its last posted stamp of each destination live only until that request's grant (Request and grant), for a credits-run case in which a stale stamp held completions to one port behind posted writes stuck at another. Four more repairs followed, each for a testbench case that fails without it: a port's own transfer to its lane reads its header at edge 6 at the earliest, so that a framing fault up to position 5 sets ``ep`` (Request and grant), the switch holds a port's non-posted words to 9 of the 12 egress FIFO words, so that posted requests and completions pass requests that wait for a tracker entry, the receive regions are 24, 8 and 32 words per bank again, for 64 completion data credits, and a class stuck at its destination rejoins the backlog count only once it empties or a TLP of it is granted soon after its last read (Payload buffers). It is frozen as of commit 59b242f, the last change to rtl/, with the same outlines. A later RTL change needs a reason from a report, a review or a failing test, cited in its commit.

.. list-table::
   :header-rows: 1

   * - level
     - die
     - aspect
     - die area
     - cells after synthesis
     - placed standard cells
   * - ``psw_port``
     - 111.456 x 220.86 um
     - 2.0:1 tall
     - 24,616 um2
     - 46,986
     - 53,221
   * - ``psw_switch``
     - 269.19 x 180.36 um
     - 1.49:1 wide
     - 48,551 um2
     - 49,389
     - 64,952
   * - ``hamden_psw``
     - 491.022 x 434.16 um
     - 1.13:1 wide
     - 213,182 um2
     - 11,794 and the five partitions
     - 27,016 of its own

The partitions' dies come from their utilization targets (Areas above) and the top's from the partitions' outlines. With four ports, the switch and the top's own cells the station places about 300,000 standard cells, well above the 110,000 that the requirements estimate, at the lowest accepted header queue depth (runs/first_synthesis.rst).

Verification
------------

The testbench ``tb/hamden_psw_tb.sv`` is self-checking against the reference model in model/ and is written from the interface specification. Two Murphi models check the message protocol and the tracker pipeline (Hamden-PSW protocol models). The findings of the design review and their tests are listed in the Hamden-PSW design review table.
