Hamden-PSW design review table
==============================

The plan was reviewed twice before design work, by working concrete cases through it. Each row gives the failing case in short, its severity, the fix in the design or the reason for none, and the test or run that covers it. A cover entry names a testbench run (``+test=NAME``), a Murphi model or a flow run. Cover entries marked "planned" have no result yet.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - With one ``ready`` per link, two hosts that fill each other's trackers stop NP at the arbiter, fill the NP queue, drop ``ready`` and hold back the completions that would free entries. Deadlock.
     - serious
     - Header and data credits per class on every link and lane direction; ``ready`` never paces words.
     - ``+test=tracker`` (two hosts until both trackers fill), ``+test=credits``; message model
   * - 2
     - An 8-word egress FIFO split by class against a 7-cycle credit loop moves 0.5 to 0.86 word per cycle.
     - serious
     - One shared 12-word FIFO per destination against an 8-cycle loop; classes are separated by the link credits.
     - ``+test=workload`` (``words_per_cycle``)
   * - 3
     - A tracker write-back and the next completion's read meet in one single-port bank; a completion without data never freed its entry.
     - serious
     - Write-back at the edge after the read, only for a completion that is not the last; the last completion is defined and frees without write-back.
     - tracker pipeline model; ``+test=tracker`` (split completions at the header rate, unsuccessful and no-data completions); tracker unit test
   * - 4
     - A reserved-entry flag that reaches the arbiter 3 to 7 cycles late lets NP grants park without an entry at the FIFO head.
     - serious
     - Tracker entry credits counted in the switch, taken at NP grant, returned at free or when an NP leaves without remap.
     - message model; ``+test=tracker`` (tracker full)
   * - 5
     - Validity and routes in SRAM survive reset, so an unexpected completion reads random state after power-up or ``rst_n``.
     - serious
     - Tracker free bitmaps and the table's valid vector are flops that reset clears; return port codes above 4 are unexpected.
     - ``+test=reset_clk`` (access in the first cycle after reset); gate simulation of the port's synthesized netlist from three random starts and from all ones, the other levels' netlists planned
   * - 6
     - NP and CPL queued apart from P overtake an older posted write to the same destination.
     - serious
     - Arrival stamps at each ingress; NP and CPL are requested only once older P to the same destination is granted, unless RO or IDO allow passing.
     - ``+test=ordering``; message model
   * - 7
     - Eight lane buffers in one row need 326 um in a 230 um switch core.
     - serious
     - Two rows of two facing pairs, 163 x 94 um, with the crossbar band south of them.
     - switch floorplan run; floorplan check in CI
   * - 8
     - The completion latency count left out the switch input register, and untracked completions took a longer path.
     - moderate
     - Every completion's destination is chosen in the cycle after the tracker and table read and registered as the port's request; no top stage between ports and switch. The decided destination is registered once more before the header queues, so a completion takes eleven edges, within the limit of 12.
     - ``+test=latency`` (``cpl_latency_cycles``)
   * - 9
     - A read that loses its bank to the write delays mixed-class lane traffic, and a skipped read leaked a credit.
     - moderate
     - The write always wins a bank, and a read that loses its bank is skipped and reported with ``word_skip``. The switch adds one word enable per skip and returns the empty slot's FIFO word credit, and each word crossing to the switch carries a valid. A destination is released at the last word enable only while the source's registered ``skip_risk`` is low, and otherwise once every word enable is confirmed.
     - payload buffer unit test (one-bank phase with skips, warning asserted on every skip); switch unit test (skips reported by a port, skips at the first cycle the warning allows); ``+test=workload`` (mixed classes on lanes, planned)
   * - 10
     - Route-to-root and broadcast messages had no destination, device-to-host memory requests no route, overlapping windows no priority, and Type 1 requests were never converted.
     - moderate
     - Upstream flag and routing per segment; broadcast copies one at a time; lowest window wins; Type 1 to Type 0 conversion at ``SECONDARY_BUS``.
     - ``+test=messages``, ``+test=config``
   * - 11
     - One request per port blocks behind a head without credits, and the handshake did not allow a header every two cycles.
     - moderate
     - One request stream per class, at most one TLP in progress per source, handshake specified cycle by cycle.
     - ``+test=workload`` (``headers_per_cycle``)
   * - 12
     - Whole 256-bit headers in the queues take about 6,000 flops a port.
     - moderate
     - Header words stay in the payload buffer; queue entries hold decoded fields.
     - first synthesis cell count (runs/)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A host on the upstream port of its segment cannot reach a device of that segment on another station: ID misses return to the upstream port itself, unclaimed memory requests do the same, and broadcasts never leave the station.
     - serious
     - ID misses go to the fabric, the upstream port's table entry lists the host's buses, unclaimed memory requests from an upstream port go to the fabric, and broadcasts get a fabric copy.
     - ``+test=messages`` and ``+test=config`` (remote endpoint reached from a local host)
   * - 2
     - If one end of a link or lane leaves reset later than the other, the credits returned in the meantime are lost and the lane hangs; with ``rst_n`` alone the fabric still sends into a station in reset.
     - serious
     - ``active`` from every sender and ``ready`` from every receiver; credits are returned only to an active sender and re-issued after it returns; a sender stops and clears its credits while the receiver is not ready.
     - ``+test=credits`` (late partner activity), ``+test=reset_clk``; message model
   * - 3
     - Entries whose completions never arrive are never freed, so a port finally accepts no NP.
     - serious
     - Entries are freed after two tracker epochs by a scan on idle bank edges; a generation in the tag makes late completions unexpected.
     - ``+test=tracker`` (ageing with a short epoch); tracker unit test; tracker pipeline model
   * - 4
     - One reserved entry per bank does not guarantee an allocation place when a bank is read and written on every edge.
     - serious
     - A last completion does not write back, and an allocation stages its entry word in a register of its bank until an idle edge.
     - tracker pipeline model; tracker unit test
   * - 5
     - Mixed classes with an odd pointer make write and read banks collide repeatedly, and the buffer settles at half a word per cycle.
     - serious
     - A ring per class in each bank and an order FIFO of bank bits per class; each write takes the bank that the read leaves free, or the read's bank when the class's ring there is full (first review, case 9). Data credits are returned per word read, up to the class regions of 48, 16 and 64 words. A credit rule that kept the free bank from filling had to keep the buffer near 64 words and deadlocked when the sender held credits of unused classes or needed 33 credits. A buffer whose reader is the bottleneck writes in 96% and reads in 100% of the cycles, since freed credits are held back while a class is crowded.
     - payload buffer unit test (mixed classes, odd pointers, credits held in unused classes, 33-word P and CPL TLPs); switch unit test (33-word TLPs on the lanes); ``+test=workload``
   * - 6
     - Request, grant and word enable take three cycles, so one class sends a header only every three cycles.
     - serious
     - A two-entry request queue per source and class in the switch; a port requests its next header before the current grant.
     - ``+test=workload`` (``headers_per_cycle``); switch unit test

Review of the later changes
---------------------------

The payload buffer rings, skipped reads and their warning, gaps on the transmit streams, cut-through lanes, registered requests, the header queue depth of 6, the wider credit counts and the AXI outcome after ``rst_n`` were reviewed in the same way, from the requirements, this plan and the interface specification alone. A small cycle model of the buffer rules reproduced cases 3 and 4.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A skipped read leaves a gap on a port's ``fab_out``. A fabric that passes it on to another station's lane gets the TLP written with zero words from the gap on, with no ``ep`` and no count.
     - serious
     - The interface specification requires consecutive words on ``fab_in``, and the integration notes require the fabric to deliver each TLP so, buffering a whole 33-word TLP where a sender left gaps. Open: a lane does not flag a gap.
     - not covered; the bench's fabric partner sends consecutive words
   * - 2
     - The ``length`` of a read was zero by the header table and the requested length by the tracker rules, so either a split read lost its second completion or a one-word read took eight later words as payload.
     - serious
     - ``length`` of a read is its requested length; a TLP takes 1 + ceil(``length`` / 8) words only when ``fmt_type`` bit 6 is set, and every framing and credit rule uses that count.
     - ``+test=tracker`` (split completions); port unit test
   * - 3
     - Six blocked two-word NP requests keep the NP ring above its warning level although no NP word can arrive, so every TLP of the port is released late: 40 two-word posted writes take 195 cycles instead of 78.
     - moderate
     - A port counts a class in ``skip_risk`` only while a TLP of it is being written, its header queue has a free slot or one of its rings is full (design plan, Payload buffers). The 40 writes now pass with ``skip_risk`` low. An inbound lane keeps the buffer's rule.
     - port unit test (six NP requests held, 40 posted writes released at the last word enable: 126 cycles, 204 before; ``skip_risk`` high in every cycle after one in which a flagged class can still be written by the sender)
   * - 4
     - A header read skipped twice behind posted writes to a blocked destination makes an uncontended completion leave after 13 or 14 edges, against the limit of 12.
     - moderate
     - No change. A read is skipped only when words of another TLP from the same link are written into the same bank, so such a completion shares the ingress buffer and is not uncontended. The limit of 12 applies to an uncontended completion, which takes eleven edges.
     - ``+test=latency`` (without skips)
   * - 5
     - ``rst_n`` reaches the ``clk`` registers at the third edge after it falls, so outputs stay active for two cycles, and an AXI access already in the ``clk`` domain when it enters reset had no stated outcome.
     - moderate
     - The interface specification now states that the ``clk`` domain is in reset from the third edge after ``rst_n`` falls, that what crosses an interface in the cycles between is lost with the reset as at the partner, and that an access caught in the ``clk`` domain completes with SLVERR. The bench allows four edges.
     - ``+test=reset_clk`` (outputs after reset entry, and a read of ``PORT_CTRL`` 1 waiting for the ``clk`` domain when ``rst_n`` falls, which completes with SLVERR and zero); every run at power-up, where ``rst_n`` falls before the first edge, with the port's netlists from random starts
   * - 6
     - The boundary table still gave the registered requests the old one-cycle budget.
     - moderate
     - ``sw_req_*`` are registered crossings; only grant and word enable into the source's buffer read remain late paths.
     - constraints of both partitions
   * - 7
     - A port pushed an NP or CPL request only after the grant of the older posted write to the same destination. Behind a write of two or three words the request reached the arbiter two or one cycles after the write's last word enable, and the ring phase of the workload moved 0.992 word per cycle on ``link0_tx``.
     - moderate
     - The port presents the request once the older posted requests are presented, and the switch holds a port's NP and CPL queue entries until the posted requests queued before them to the same destination are granted. A port request with ``ro`` set no longer passes the two posted requests that the switch holds. The change was reviewed on its own (Review of the request hand-off).
     - ``+test=workload`` (``words_per_cycle``), ``+test=ordering``; port unit test (presented before the posted grant, ``ido`` without passing)

Review of the request hand-off
------------------------------

The split of the ordering rule between a port and the switch (row 7 above) was reviewed from the requirements, the plan and the interface specification alone, and the message model was extended to the presented and granted requests, the switch's hold count and the two-entry queues. The switch's hold count gave no failing case with a change of destination between queued requests, ``rst_n`` or a partner's ``ready`` falling in mid-traffic, skipped reads, tracker entry credits, full two-entry queues (no class waits for a slot or credit that a held request keeps) or the completion latency of eleven edges. The faults below are in the rules for passing and in the port's count of presented requests. Row 3 predates the change.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A host on port 0 writes a buffer of the device on port 1 and then reads it back with ``ro`` set, while port 1 has no posted credit. The port presented the read at once, and the switch held it only behind the posted requests that it already queued, so with the write still in the port the read was granted first and returned stale data. PCI Express lets ``ro`` pass a posted request only for a completion (PCI Express Base Specification, Transaction Ordering Rules). The message model with ``ro`` on non-posted requests fails in four steps: write received and not yet presented, read with ``ro`` received and presented, NP credit returned, read granted.
     - serious
     - Only a completion with ``ro`` set is presented at once, and a non-posted request with ``ro`` set keeps its order (interface specification, Ordering and Partition contracts), in the port and in the lanes. The order check of the top testbench still lets every TLP with ``ro`` pass and must allow it for completions only.
     - message model (``ro`` on completions only); not covered in the testbench
   * - 2
     - Port 0 is the upstream port of segment 1, and ports 1 and 2 are its downstream ports. A broadcast message is followed by a completion to the device on port 2, and port 1 has no posted credit. The copy to port 1 waits in the switch, so ``requested`` is 1 and the broadcast is the first entry of the P queue. By the plan's rule that the first ``requested[1:0]`` entries are presented, the broadcast counts as presented and the completion is presented. The switch counts no posted request to port 2 and grants the completion before the copy to port 2 has been presented. The interface specification gives the right rule (a broadcast counts as presented when its fabric copy starts), but the plan's rule does not follow it.
     - moderate
     - The plan (Request and grant) now states that a broadcast counts as presented only once its fabric copy starts, as the interface specification does, which is the rule that the port's scheduler was written to. No test checks it.
     - ``+test=ordering`` (a completion to port 2 behind a broadcast whose copy to port 1 has no posted credit waits for the copy to port 2; fails when a requested copy counts as presented)
   * - 3
     - A device reached over the fabric writes data to host memory on port 0 and then returns, on the same lane, the completion of the host's read of its status register with ``ido`` set, while port 0 has no posted credit. The completion's ``requester_id`` is the host's and differs from the write's, so the lane lets it pass, and the host sees the status before the data. For a completion, PCI Express compares the completer ID with the requester of the posted request (PCI Express Base Specification, Transaction Ordering Rules), and both are the device here.
     - serious
     - A lane compares a completion's completer ID (``target_id``) with the requester of the posted requests, and a non-posted request's own ``requester_id`` as before (interface specification, Ordering).
     - ``+test=ordering`` (on every lane an ``ido`` completion whose completer is the writer waits, which fails on the old lane, and one of another completer passes, which fails when ``ido`` never lets a completion pass); switch unit test (the waiting case)

Found by testbench probes
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - ``fab{l}_in_active`` held low for only two or three cycles inside a two-word NP request: the lane then returns one header and one data credit too many (7 NP header credits of 6, 17 NP data credits of 16 on every lane). The specification sets no minimum time for ``active`` to stay low.
     - serious
     - The cause was the credit loop and not the hold. A credit reaches the sender two cycles after the lane gives it (credit register, fabric pipeline), and the sender's ``active`` reaches the lane two cycles after the pins, so the lane cleared its count while up to three credits were still on their way to a sender that was active again when they arrived. The credit counters now keep the credits given in the last cycles of their loop (four on a lane, two on a link) when they see ``active`` low. A lane counts its own data credits and holds them back during the zero fill while it sees ``active`` as it is. A link had the same fault for a loss of one cycle. The port kept ``active`` low through the fill, so a sender that returned during the fill after one cycle got one credit too many of each kind. The port's header and data credit counters now also see ``active`` as it is and are held by a separate hold during the fill.
     - ``+test=short_active``; switch unit test (lane inactive for 1, 2, 3 and 5 cycles inside 2- and 33-word TLPs, credits on their way); port unit test (link inactive for 1, 2, 3 and 5 cycles inside 2- and 33-word TLPs and in two 3-word TLPs back to back); credit counter unit test (random losses of 1 to 6 cycles)

Review of the interface repairs
-------------------------------

The staged tracker allocation, the behaviour at a fall of a partner's ``ready``, the zero words after a framing fault and the entry into ``axi_rst_n`` were reviewed from the requirements, the plan and the interface specification alone. Each finding was then traced in the RTL. Three were faults of the text only, the RTL already did what the fix asks, and the rest were gaps that a verifier could not decide. The payload buffers' held credits, which keep a header every two cycles after a stall, came after the review and were reviewed later in the same way (rows 10 to 12).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - ``link_tx_ready`` is low for one cycle, so the port's registered ``link_active`` is low for one cycle. The arbiter decides in that cycle with the old credit count, and the grant registered at the next edge follows no cycle with ``link_active`` low, so its TLP leaves on credits that the partner never gave.
     - serious (text)
     - The switch registers ``link_active`` once more and withholds every TLP whose grant edge is followed by a cycle with that copy low, and it grants nothing while the copy is low (interface specification, Partition contracts, step 7).
     - ``+test=partner_reset`` (``link_tx_ready`` low for 1 to 4 cycles, credit check on every TLP)
   * - 2
     - The word in the egress output stage at the fall leaves in the next cycle, and a crossing non-posted header at the FIFO head takes its entry at that edge, so a dropped header would return its entry credit twice, once at the drop and once by age.
     - moderate
     - ``link_tx_valid`` is not raised in the cycle after a cycle with ``link_tx_ready`` low, and a remapped header held off the pins withdraws its entry, so its credit returns once through the tracker's free count (interface specification, Streams and credits).
     - ``+test=partner_reset``; ``+test=tracker`` (entry credits balance at the end)
   * - 3
     - Twelve words dropped from the egress FIFO at the end of the window have no stated credit return, and ``fifo_credit`` carries one pulse a cycle.
     - moderate (text)
     - The egress drops the FIFO's words one a cycle with one ``fifo_credit`` pulse each, as the RTL does; the text now says so.
     - ``+test=partner_reset`` (FIFO credits back at rest)
   * - 4
     - Whether a TLP counts as accepted at a fall of ``ready`` depends on its grant or queue time, which a testbench cannot see.
     - moderate (text)
     - A TLP whose header reached the station before the fall is either discarded or delivered whole, and one whose header reaches it after the fall is delivered.
     - ``+test=partner_reset`` (TLPs queued at the fall are judged either way)
   * - 5
     - The staging register after a completion that is not the last was unstated, and a second allocation waited "while the first one's word is not yet written", which never ends when a last completion frees a staged entry.
     - moderate (text)
     - A completion that is not the last writes the updated word and empties the register, and a last one frees the entry and empties it; a second allocation waits while the register is full.
     - xseg_tracker unit test (staged-entry lookups); tracker pipeline model
   * - 6
     - The fault position of an early ``eop`` and of a last word without ``eop`` decides whether the TLP leaves with ``ep``, and the text did not give it.
     - minor (text)
     - Both are faults at the position of their word, which keeps its data.
     - ``+test=credits`` (late faults on a link and a lane)
   * - 7
     - An ``axi_rst_n`` fall just after an access was taken could apply it or drop it, with no edge given.
     - moderate (text)
     - The slave sends an access at the first ``axi_clk`` edge after it holds the address and data, so a fall before that edge drops it and a fall after it lets it complete.
     - ``+test=reset_axi`` (480 pulses after each access kind); AXI unit test
   * - 8
     - The interface specification had the top's own ``clk`` registers enter reset one edge before the partitions', and the plan had them at the same depth.
     - minor (text)
     - Every block of the top registers the distributed reset once more, as each partition does, so every ``clk`` register enters reset at the same edge.
     - ``+test=reset_clk``
   * - 9
     - A broadcast counted at a fall of ``fab_out_ready`` has its fabric copy discarded, and the requests presented behind a broadcast wait until its fabric copy starts. Its copies could be lost, or the requests behind it hang or pass it.
     - moderate (no fault)
     - No fault. ``port_sched`` sees the fall two edges after the pins and counts every entry queued or pushed then (``fabric_stale``), which is every TLP whose header was on ``link_rx`` before the first cycle with ready low. The copies to local ports do not depend on ready. A counted fabric copy is read as a discard when it reaches the head, which pops the broadcast, frees its words and credits once and presents the requests behind it, also while ready is low. A fabric copy in progress is discarded to its end, and one queued after the fall waits for the new credits, with the requests behind it.
     - ``+test=partner_reset`` (broadcasts from upstream port 0, then port 2, to the other ports and the fabric, falls at 18 offsets from the header, three lengths, holds of 1, 3 and 40 cycles, a write, a read, a completion and two fabric TLPs behind each; fails when the push in the cycle of the fall is not counted, a copy grant presents the requests behind, or port 2's ``posted_unpresented`` compare is inverted)
   * - 10
     - Freed credits are held while a port drains a backlog or a class is crowded, and the sender drops ``active`` inside a TLP, leaves a word out or ends a TLP early, or ``rst_n`` falls. A held credit could be lost, or returned twice by the zero fill.
     - serious (no fault)
     - No fault. A held data credit is a count in its ring (``pending``), and its word stays occupied in the credit counter until the ring frees it, whatever the sender's activity. A drain holds header credits in their counters (``pause``), which count a freed slot at once and only give it later. ``active`` and the fill hold change only what the counter gives and takes, and ``rst_n`` clears ring and counter together.
     - port unit test (held credits in a drain and in a crowded posted class with ``active`` falling, a missing word, an early ``eop`` and ``rst_n``, credits at rest after each); switch unit test (lane 3 inactive at eight delays after its crowded class is released)
   * - 11
     - Every credit of a class is held while its reader waits for a word that the sender cannot send without a credit. Deadlock.
     - serious (no fault)
     - No fault. A crowded class holds only its own data credits, and a drain ends after three cycles without a read and leaves a class that keeps its words stuck, so that it starts no drain until it is released. A reader never waits for the sender, because every position of an accepted TLP is written one a cycle, with zero words if the sender stops. A completion class behind a stalled posted backlog is read below two words and gets its credits back.
     - port unit test (all completion credits back and the drain over while 18 posted words stay stalled; 40 posted writes pass six stalled five-word NP requests in 137 cycles)
   * - 12
     - The interface specification held every freed credit of a crowded class. ``payload_ring`` returns credits beyond a margin, once the other ring's words and the held credits exceed the ring size, and one ring alone at its skip threshold (21 P) also holds credits.
     - minor (text)
     - The interface specification now gives the rule of ``payload_ring`` (``tight``).
     - not covered: the switch unit test sees lane 3 return posted credits beyond the margin while the class is crowded, and reports such cycles only as a figure (``lane_crowded_free``, 112)

Repairs of throughput and ordering
----------------------------------

The faults below were found by running throughput and ordering cases on the station's testbench against the rates of the requirements and the ordering rules of the interface specification. Each case fails on the RTL of commit 29f3fa4 and passes on the RTL frozen at commit 1327265. Header counts are taken over the least 2,000-cycle window, in which a header every two cycles gives 999 or more.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - One-word TLPs from every link (reads of 1 DW, messages routed by ID, completions without data) brought 988 headers on ``link0_rx``, and mixed two-word TLPs after a stall of every ``link_tx`` partner brought 990 and 986 at draws 6 and 7. One-word traffic keeps 6 NP words at a port, which reached the skip warning of the NP rings of 8 words (5 words). The drain at 16 and 8 unread words fired without any stall, because one-word TLPs fill 18 words by their header credits alone, and it held freed data credits, of which a sender after a stall has many, so it took effect late.
     - moderate
     - Class regions of P 24, NP 8 and CPL 32 words in each bank (data credits 48, 16 and 64), which keep the completion partner loop of 23 cycles. A port does not count an NP class whose header queue is full, and the cases below keep a header every two cycles with the 8-word NP rings. A drain starts once the unread words beyond the queued headers exceed ``HDR_QUEUE_DEPTH``, holds every header credit until no class has two words or more unread, and ends after three cycles without a read. A class with two words or more left then is stuck and keeps any drain from starting until it is released (Review of the throughput and ordering repairs, row 1). The drain holds no data credits.
     - ``+test=workload`` (one-word TLPs from every link, mixed classes from every link at draws 5 to 7 after a 400-cycle stall, configuration writes after a stall); ``+test=credits`` (completions beside stuck posted writes)
   * - 2
     - One-word TLPs from every inbound lane brought 932 headers on ``fab0_in``, and mixed classes from every lane 996 at draws 6 and 7. Besides its count of unread words, a lane started a drain whenever its skip warning was high. One-word traffic keeps 8 NP words in a lane (header queue and both request slots), so the warning of the 8-word NP rings was high for 16 cycles at a time and the lane drained in steady traffic.
     - moderate
     - The warning no longer starts a drain. A lane drains on the count of a port, less the headers in its request slots in the switch as well.
     - ``+test=credits`` (one-word TLPs from every lane, mixed classes from every lane at draws 5 to 7 after a stall, five and six two-word NP writes of each lane held at ``link1_tx`` on either side of the drain's start, crowded lanes)
   * - 3
     - With the tracker of port 3 full, four entries of bank 0 completed in full and 400 one-DW completions for four other entries of that bank, one every two cycles, the second of two crossing reads from ``link0_rx`` waited 781 cycles for its entry. A staged word was written only at an edge with no read and no compare in its bank, and such completions leave none.
     - moderate
     - Each bank has a write-back register beside its staging register. At the write-back edge of a completion the staged word takes the SRAM and the update waits in the register, which serves the later completions of that entry. With completions every two cycles to n entries in turn, each allocation after the second waits at most 2n + 2 cycles after the one before it. The two reads now leave after 13 and 15 cycles.
     - ``+test=tracker`` (allocation in a busy bank; passing a waiting read, in which 48 entries complete in turn and the third read waits a turn); tracker pipeline model
   * - 4
     - In the same case, four posted writes from ``link1_rx`` behind the waiting read left ``link3_tx`` 763 cycles after they were sent, because the egress kept the read at the head of its one FIFO. With the FIFO split, a stamp that counted every TLP wrapped once more than fifteen posted writes had passed a waiting read, and the non-posted requests behind it then left 7 and 24 cycles late, behind younger writes.
     - serious
     - The 12 FIFO words are shared slots linked in two queues, one for non-posted requests and one for the other classes. The older head leaves first by a five-bit stamp that counts the non-posted requests that arrived before its word, and a crossing request that gets no entry lets the other queue go first until the tracker can take an allocation. The writes now leave after 13 cycles.
     - ``+test=tracker`` (passing a waiting read: writes and completions behind the read within 15 cycles, the three non-posted requests behind it in the three cycles after it, 40 posted writes from ``link2_rx`` meeting its release, all twelve FIFO words held by a waiting read and the requests behind it, partner resets of ``link0_tx`` with words left in the FIFO)
   * - 5
     - A link that sends two-word posted writes alternately to port q+1 and to its own lane, changing path every 1, 2, 8 and 32 TLPs, moved 0.250, 0.332, 0.441 and 0.484 header per cycle, and with 33-word writes every 1 and 2 TLPs 0.970 and 0.989 word per cycle. A fabric transfer started only after two quiet cycles of ``hold``, and the switch granted the port again only once it had registered the fall of ``hold``.
     - serious
     - The port times its requests around its own transfers. With none of its requests queued, its own transfer starts in the cycle after the last word before it. It presents nothing while such a transfer has more than three words to go, and it presents the entry behind a head of at most two words in the cycle of the last word before that head, so that the grant follows the head's last word. These decisions are made only while ``skip_risk`` is low. Every case now moves 0.500 header or 1.000 word per cycle.
     - ``+test=remote`` (path changes every 1, 2, 8 and 32 two-word TLPs and every 1 and 2 33-word TLPs, with lane partners that return credits every cycle and every third cycle)

Review of the throughput and ordering repairs
---------------------------------------------

The write-back register, the egress queues with their stamps, the drain and a port's request timing around its own transfers were reviewed by working concrete cases through the plan and the interface specification as they stand after the repairs, and each finding was traced in the RTL. Row 8 was measured with monitors on the ports' read ports in a copy of the testbench, which are not part of it. Row 1 was mended in the RTL of both buffers. For the other rows only the text of the plan and the interface specification was corrected.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Link 0 sends 8-word posted writes to port 1, whose partner takes one posted TLP at a time, and two-word completions to port 2, whose partner is free. Each read of the posted class puts it back into the backlog count, which its other words exceed, so every posted TLP starts a drain, and the drain holds the completions' header credits as well (``stuck`` and ``drain`` in ``ingress_buffer``, the same lines in ``fabric_rx``). With each posted TLP released 5, 10, 20, 40 and 80 cycles after it arrived, ``link2_tx`` received 63, 88, 95, 127 and 158 completions in 400 cycles, against 200 with the posted class stuck or absent. Each posted TLP started one drain of about 21 cycles, and ``skip_risk`` stayed low. The plan and the interface specification said that a blocked class slows the others for one drain.
     - moderate
     - A stuck class is released only when it has fewer than two words unread or when a TLP of it is granted within 15 cycles of its last read, and no drain starts while a class is stuck, in ``ingress_buffer`` and ``fabric_rx``. On ``link0_rx`` the words per cycle went from 0.650, 0.711, 0.675, 0.783 and 0.870 to 0.955, 1.000, 0.875, 0.915 and 0.962 for releases after 5 to 80 cycles, and on ``fab2_in`` to 1.000, 1.000, 0.948, 0.967 and 0.980. No drain starts in these cases. The rest is lost while the posted TLP holds the read port and the six completion header slots fill behind it. The run prints the least of these rates (``slow_class_words_per_cycle``), and the top's sign-off holds it to one word a cycle as a goal, which stays open. With the classes swapped and the credit returned at once, the completion class is released at each grant and each TLP starts a drain, so ``link0_rx`` moves 0.720 word a cycle, the least figure of the series.
     - ``+test=credits`` (posted writes released after 5, 10, 20, 40 and 80 cycles beside completions, on ``link0_rx`` and ``fab2_in``)
   * - 2
     - A class blocked at its destination from the start fills its region while nothing is read. By the interface specification a drain starts and at once ends by three cycles without a read, which leaves the class out of the count, so a later stream of another class starts no drain. The RTL starts a drain only while a word was read in the last three cycles (``quiet``), so the class stays in the count, and the first read of the other class starts a drain that holds its header credits.
     - minor (text)
     - The interface specification and the plan now state the read in the last three cycles.
     - ``+test=credits`` (completions beside stuck posted writes keep a header every two cycles after that one drain)
   * - 3
     - Every class fills its region (48, 16 and 64 words) behind blocked destinations, and one destination is released. Its class is read, a drain holds every header credit, and the crowded classes hold their freed data credits. The station could stop returning credits for good.
     - serious (no fault)
     - No fault. A drain ends three cycles after the last read, and without header credits the sender can add only the TLPs of the header credits that it already holds, so the released class is read out and the drain ends. Its data credits come back once a word of each of its rings has been read, since the held count then exceeds the margin of the other ring (``tight`` in ``payload_ring``). The classes still blocked keep any drain from starting until they are released (row 1).
     - port unit test (the drain ends and the completion credits return while 18 posted words stay stalled); ``+test=credits`` (crowded lanes)
   * - 4
     - A posted write reaches the egress input register of port 0 in the cycle in which the crossing read at the head of the non-posted queue gets its entry. The read leaves in that cycle and the write after it (``leave`` and ``choose_np`` in ``egress_fmt``), while the table of collisions said that posted requests and completions behind a waiting request leave before it. The end of the wait depends on the tracker bank and is not seen at the pins.
     - minor (text)
     - The interface specification (Ordering, Where requests meet) now says that they may pass it and that the order between the waiting request and them is free. PCI Express allows both orders.
     - ``+test=tracker`` (passing a waiting read; the order check lets a posted request or completion pass a non-posted request or not)
   * - 5
     - A crossing read waits at the egress of port 0, and it and eight one-word requests behind it take nine of the twelve FIFO words. The switch counts one pool of words for every class, and a word's credit is usable again 8 cycles after its word enable, so a 33-word posted write that passes the read gets at most three word enables in any 8 cycles and needs about 88 cycles, where the text gave one cycle more than on an idle egress.
     - moderate
     - The switch keeps one count of FIFO words and also counts the non-posted words granted to each port and not yet gone from its FIFO, which a pulse of the port (``np_fifo_credit``) returns. It grants a non-posted request only while they come to at most 9 words, so the other classes keep at least 3 word enables in any 8 cycles (interface specification, Cross-segment tracker). A limit of 8 held two-word non-posted requests under one word a cycle (design plan, Credit loops).
     - ``+test=tracker`` (posted writes past held requests, with two-word writes); switch unit test (nine non-posted words held, a posted write passes them); not covered for longer TLPs
   * - 6
     - While the waiting requests hold all 12 words, a posted write granted to port 0 from port 1 gets no further word enable. Port 1's source is then held by port 0 and gets no grant from any other destination, so its completions to port 2 wait as well (``source_holding`` in ``psw_switch``). The plan said that the egress never lets a waiting request hold up the other classes.
     - moderate
     - The limit on non-posted words of row 5 leaves at least 3 FIFO words to the other classes, so a granted posted write or completion always gets its word enables and its source is released.
     - ``+test=tracker`` (posted writes past held requests: a waiting read, a second one and ten reads behind them, with writes out within 25 cycles where they waited 384); the source's other destinations are not covered
   * - 7
     - Completions of a held entry come every 2n cycles, and untracked completions whose tag bit 8 selects the same bank come between them, every two cycles in all. Every completion reads the bank that its tag selects (``tracker_lookup`` in ``hdr_decode``), so the untracked ones also keep the staged word from the SRAM (``stage_slot`` in ``xseg_tracker``), and the next allocation waits longer than 2n + 2 cycles for the n tracked entries. The bound also said that a request leaves within it, although a long TLP passing at the egress delays the request after the bank can take it.
     - minor (text)
     - The interface specification counts every completion whose tag selects the bank, tracked or not, gives the bound for the bank taking the allocation, and says that the request then leaves once the TLP in progress at the egress has ended. The plan says the same.
     - ``+test=tracker`` (allocation in a busy bank and passing a waiting read, with tracked completions only)
   * - 8
     - A port's early start of its own transfer, and a request timed for the end of one, rely on ``skip_risk`` being high in the cycle of every skipped read and in the two before it. Worked through the interface specification, a decision in cycle x covers the reads up to cycle x + 2, the earliest grant it allows arrives in cycle x + 3, and a header credit freed by a pop in cycle x - 1 or x - 2 brings a word that can be skipped only if one of its rings was already full, which keeps the flag high in cycle x. Monitors in a copy of the testbench saw no skipped read at any port in the twelve runs at seeds 1 to 3 and in nine of them at seeds 4 to 10, and no word enable in a cycle of a port's own read.
     - moderate (no fault)
     - No fault found. Open: no run of the testbench makes a port skip a read, so the change of path is never checked beside a skip. The port unit test asserts the flag on every skip but has no change of path.
     - not covered
   * - 9
     - Two remapped requests can be lost at one fall of ``link_tx_ready``, in consecutive cycles. The tracker held one withdrawn entry, so when the first entry's bank was busy at the second withdraw, the first entry was never freed and port 3 kept an entry credit too few (``ENTRY_CREDITS`` 0x1ff after the credits run at seed 9). The tracker now keeps the second entry until the first is freed (``withdraw_next``). The change lies inside the RTL freeze of commit 1327265, and the plan's account of the freeze left it out.
     - serious
     - Repaired in the RTL before the freeze. The plan (RTL freeze) and the record of the repairs now name the change.
     - port unit test (two withdraws at one fall of ready); ``+test=credits`` at seed 9, which the testbench does not run by default
   * - 10
     - More than fifteen posted writes and completions pass a crossing read while it waits, so their arrival stamps run past the five-bit range of the read's stamp.
     - serious (no fault)
     - No fault. The stamp counts only non-posted requests, and every non-posted request that arrived between the two heads still waits in the FIFO, because none passes an older TLP. The two stamps therefore differ by at most twelve, and equal stamps put the other TLP first, as its arrival was before the non-posted request's first word (``older`` in ``egress_fmt``).
     - ``+test=tracker`` (40 posted writes from ``link2_rx`` meeting the release, and the three requests behind the read leaving in the three cycles after it)
