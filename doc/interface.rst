Hamden-PSW interface specification
===================================

Hamden-PSW is one station of a PCIe Gen6 flit-mode switch. It moves TLPs between four x4 ports, routes them by ID and by address within each PCI segment, remaps non-posted requests that cross into another segment, and exchanges TLPs that it cannot deliver locally with the central fabric over four credit-based lanes. This document gives what is seen at the station's ports and registers, and the contracts between its partitions, fully enough to verify the station from them. Every signal is sampled on the rising edge of its clock. A "pulse" is a signal that is high for exactly one cycle per event.

TLP words
---------

A TLP is one header word of 256 bits followed by zero to 32 payload words. Words travel with ``sop`` on the header word and ``eop`` on the last word. The header word has the fields below. Bits not listed are carried unchanged and are zero when the station creates a value.

.. list-table:: Header word
   :header-rows: 1

   * - bits
     - field
     - use
   * - 7:0
     - ``fmt_type``
     - format (7:5) and type (4:0), with the PCIe encodings listed below
   * - 17:8
     - ``length``
     - length in doublewords, 1 to 256: the payload of a TLP with data (``fmt_type`` bit 6 set), the requested length of a read. A TLP takes 1 + ceil(``length`` / 8) words when bit 6 is set and one word otherwise, and every framing and credit rule uses that count.
   * - 20:18
     - ``tc``
     - traffic class, carried
   * - 21
     - ``ep``
     - poisoned
   * - 22
     - ``ro``
     - relaxed ordering attribute
   * - 23
     - ``ido``
     - ID-based ordering attribute
   * - 47:32
     - ``requester_id``
     - bus (47:40), device and function (39:32)
   * - 61:48
     - ``tag``
     - 14-bit tag
   * - 71:64
     - ``requester_segment``
     - segment of ``requester_id``
   * - 79:72
     - ``destination_segment``
     - segment that the TLP is routed in
   * - 95:80
     - ``target_id``
     - target of a configuration request or of an ID-routed message; completer ID of a completion
   * - 98:96
     - ``cpl_status``
     - 0 successful, other values unsuccessful
   * - 111:100
     - ``byte_count``
     - remaining bytes of the request, including this completion
   * - 139:128
     - ``register``
     - register number of a configuration request
   * - 191:128
     - ``address``
     - 64-bit address of a memory request
   * - 207:200
     - ``message_code``
     - message code

The station decodes these ``fmt_type`` values. Any other value is routed as a posted memory write if bit 6 is set and as a non-posted memory read otherwise.

.. list-table:: Decoded TLP types
   :header-rows: 1

   * - ``fmt_type``
     - TLP
     - class
     - routing
   * - 0x00, 0x20
     - memory read (32-bit, 64-bit address)
     - NP
     - address
   * - 0x40, 0x60
     - memory write
     - P
     - address
   * - 0x04, 0x44
     - configuration read and write, Type 0
     - NP
     - ID (``target_id``)
   * - 0x05, 0x45
     - configuration read and write, Type 1
     - NP
     - ID (``target_id``)
   * - 0x0A, 0x4A
     - completion without and with data
     - CPL
     - ID (``requester_id``)
   * - 0x30 to 0x37, 0x70 to 0x77
     - message without and with data, routing subfield in bits 2:0
     - P
     - by subfield

Message routing subfields: 0 and 5 to the root, 1 by address, 2 by ID (``target_id``), 3 broadcast from the root, 4 terminated at the receiver, 6 and 7 to the root.

A TLP received on a link whose port has ``SEG_PRESENT`` clear takes the port's segment in both ``requester_segment`` and ``destination_segment`` at the station's input. A completer copies ``requester_segment`` into ``destination_segment``, so a completion is routed in its requester's segment.

Streams and credits
-------------------

Every TLP interface is a stream from a sender to a receiver with these signals.

.. list-table:: Stream signals
   :header-rows: 1

   * - signal
     - from
     - meaning
   * - ``valid``
     - sender
     - a word is on ``data`` this cycle
   * - ``sop``, ``eop``
     - sender
     - first and last word of a TLP
   * - ``data[255:0]``
     - sender
     - the word
   * - ``class[1:0]``
     - sender
     - fabric lanes only: 0 P, 1 NP, 2 CPL, on every word
   * - ``dest[1:0]``
     - sender
     - inbound fabric lanes only: local destination port, on every word
   * - ``active``
     - sender
     - the sender is out of reset
   * - ``ready``
     - receiver
     - the receiver is out of reset
   * - ``hdr_credit[2:0]``
     - receiver
     - bit n pulses to return one header credit of class n
   * - ``data_credit[2:0]``
     - receiver
     - bit n pulses to return one data credit of class n

A header credit is one header queue slot and a data credit is one word, header word included. The sender keeps a header and a data credit count for each class, both zero after its reset. The counts hold up to 255 header credits and 4,095 data credits, and a receiver never has more of one class outstanding. It starts a TLP only with one header credit and one data credit for every word of the TLP, and takes them when it sends the header word. The station's transmit streams (``link_tx`` and ``fab_out``) may leave a cycle with ``valid`` low between the header word and the last word, where a payload buffer read was skipped, so the link layer and the fabric must accept such a gap. Its receivers (``link_rx`` and ``fab_in``) need the words of one TLP in consecutive cycles, because a port and an inbound lane both forward a TLP cut-through, before its last word has arrived. ``ready`` never paces words. It is low only while the receiver is in reset, and the sender treats it as the receiver's activity.

Start and loss of activity:

* A receiver returns credits only while the sender's ``active`` is high. After its own reset it owes the sender all of its credits, and returns them one of each kind and class per cycle once ``active`` is high.
* When ``active`` falls, the receiver takes back every credit that it has returned and that has not been used, and owes them again. A credit counts as returned in the cycle in which its pulse is on the receiver's pins. A pulse in a cycle in which ``active`` is low is lost and owed again. A pulse in a later cycle, after ``active`` has risen again, belongs to the sender even when the receiver issued it before it saw ``active`` fall, and the receiver counts it as outstanding. If ``active`` falls inside a TLP, the receiver completes that TLP itself with zero words, one a cycle, up to the length in its header, and issues no further credit until that TLP is complete, even if ``active`` rises again before. Pulses issued before the receiver saw the fall still count as above. The TLP is then handled as a TLP cut short (below).
* A sender that drops ``active`` inside a TLP starts no TLP on that interface before the cycle after the one in which it would have sent the last word of the cut TLP, because the receiver writes zero words until then. It may raise ``active`` again before that cycle, after a loss of any length.
* When ``ready`` falls, the sender clears its credit counts and sends nothing more. The station's own senders then discard the rest of the TLP in progress, even if ``ready`` rises again before its end, and every TLP already accepted for that interface, and return the credits of the station's internal resources that these held. For ``link_tx`` these are the egress FIFO words and, for a non-posted request, its tracker entry credit. A TLP that reaches the sender after the fall waits for the new credits and leaves. On ``fab_out`` a TLP counts as accepted when its header was on ``link_rx`` before the first cycle in which ``fab_out_ready`` is low. On ``link_tx`` it counts as accepted when the switch granted it before it saw the fall, which is up to two cycles after the first cycle in which ``link_tx_ready`` is low. The grant time is not visible at the pins, so a TLP whose header reached the station before the fall is either discarded or delivered whole, and one whose header reaches it after the fall is delivered. ``link_tx_valid`` can be high in the first cycle in which ``link_tx_ready`` is low and is never high in the cycle after a cycle in which it is low. ``fab_out_valid`` can be high in the first cycle in which ``fab_out_ready`` is low and is never high in the four cycles after a cycle in which it is low. A partner whose ``ready`` is low for a single cycle therefore sees no word of a TLP cut by it.

Both ends of a link or lane are normally reset together, but these rules make the result independent of which end leaves reset first.

A TLP on ``link_rx`` is cut short when ``active`` falls inside it, when a cycle inside it has no word, or when its ``eop`` is not on the last word that its ``length`` gives. It is malformed when a ``sop`` arrives inside it. The port keeps the length of the header. It writes a zero word at the position of a missing word or of a ``sop`` inside the TLP and at every later position up to that length. An early ``eop`` is a fault at the position of its word, which keeps its data, and every later position is a zero word. A last word without ``eop`` is a fault at the last position and keeps its data. Words after the last position are dropped. This holds whether or not the TLP leaves with ``ep`` set. A TLP whose ``sop`` arrives inside another TLP is lost: its words up to the other's length become zero words of that TLP, the rest are dropped as words outside a TLP, and it takes no header queue slot and is not counted as received. Count the header word as position 0 and the edge of its link input register as edge 0. A fault at position ``k`` is seen at edge ``k+1``, and the TLP leaves the station with ``ep`` set if that edge is not later than the edge at which the port reads the header word from its ingress buffer, which is edge 6 at the earliest (Latency). Otherwise the header has already left, and the TLP leaves with its header unchanged, its full length and the zero words above. The port marks one TLP of each class at a time, so when a second TLP of a class is cut short before the header of the first has been read, only the second leaves with ``ep`` set.

An inbound lane keeps the length of the header in the same way. A TLP on ``fab{l}_in`` that ``active`` cuts is completed with zero words as on a link. As on a link, the position of a missing word or of a ``sop`` inside the TLP, every later position, and every position after an early ``eop`` are written as zero words up to that length, and words outside a TLP are dropped. A TLP whose ``sop`` arrives inside another is lost as on a link, and whether it counts in ``LANE_TLPS`` is free. A missing word, a ``sop`` inside the TLP, an ``eop`` before the last word and a last word without ``eop`` are faults. With the lane input register as edge 0, a fault at position ``k`` is seen at edge ``k+1``, and the TLP leaves with ``ep`` set if that edge is not later than the edge at which the lane reads the header word from its buffer, which is edge 5 at the earliest. Otherwise the header leaves unchanged, followed by the words and zero words above. A lane also marks one TLP of each class at a time, and it counts no framing errors.

Every TLP cut short or malformed counts one framing error, except one cut short by the fall of ``active``, and a run of words outside any TLP counts one unless it directly follows a TLP that counted one. A framing error other than the fall of ``active`` can leave the credit counts of the sender and the port apart, and they agree again after the sender next drops ``active``.

Station ports
-------------

``p`` and ``l`` are 0 to 3. Inputs are driven by ``BUFx4_ASAP7_75t_R`` and outputs see 5 fF. Budgets are the part of the clock period that lies outside the station.

.. list-table:: Top-level ports of ``hamden_psw``
   :header-rows: 1

   * - port
     - direction
     - clock
     - budget
   * - ``clk``, ``axi_clk``
     - in
     -
     -
   * - ``rst_n``, ``axi_rst_n``
     - in
     - asynchronous assertion
     -
   * - ``link{p}_rx_valid``, ``_sop``, ``_eop``, ``_data[255:0]``, ``_active``
     - in
     - ``clk``
     - 350 ps
   * - ``link{p}_rx_ready``, ``_hdr_credit[2:0]``, ``_data_credit[2:0]``
     - out
     - ``clk``
     - 350 ps
   * - ``link{p}_tx_valid``, ``_sop``, ``_eop``, ``_data[255:0]``, ``_active``
     - out
     - ``clk``
     - 350 ps
   * - ``link{p}_tx_ready``, ``_hdr_credit[2:0]``, ``_data_credit[2:0]``
     - in
     - ``clk``
     - 350 ps
   * - ``fab{l}_in_valid``, ``_sop``, ``_eop``, ``_class[1:0]``, ``_dest[1:0]``, ``_data[255:0]``, ``_active``
     - in
     - ``clk``
     - 550 ps
   * - ``fab{l}_in_ready``, ``_hdr_credit[2:0]``, ``_data_credit[2:0]``
     - out
     - ``clk``
     - 550 ps
   * - ``fab{l}_out_valid``, ``_sop``, ``_eop``, ``_class[1:0]``, ``_data[255:0]``, ``_active``
     - out
     - ``clk``
     - 550 ps
   * - ``fab{l}_out_ready``, ``_hdr_credit[2:0]``, ``_data_credit[2:0]``
     - in
     - ``clk``
     - 550 ps
   * - ``s_axi_awvalid``, ``_awready``, ``_awaddr[15:0]``, ``_wvalid``, ``_wready``, ``_wdata[31:0]``, ``_wstrb[3:0]``, ``_bvalid``, ``_bready``, ``_bresp[1:0]``, ``_arvalid``, ``_arready``, ``_araddr[15:0]``, ``_rvalid``, ``_rready``, ``_rdata[31:0]``, ``_rresp[1:0]``
     - AXI4-Lite slave
     - ``axi_clk``
     - 900 ps
   * - ``irq``
     - out
     - ``axi_clk``
     - 500 ps
   * - ``scan_en``, ``scan_in[53:0]``, ``scan_out[53:0]`` (chains 0 to 39 in the ports, ten each in port order, 40 to 49 in the switch, 50 to 52 on ``clk`` and 53 on ``axi_clk`` in the top)
     - in, in, out
     - scan shift
     -

Outbound lane ``l`` carries the fabric traffic of port ``l``. The fabric puts the local destination port of each inbound TLP in ``dest``. The station does no route lookup on inbound fabric traffic.

Receive credits of the station
------------------------------

.. list-table:: Credits that the station returns after reset
   :header-rows: 1

   * - interface
     - class
     - header credits
     - data credits (words)
   * - ``link{p}_rx``
     - P, NP, CPL
     - ``HDR_QUEUE_DEPTH`` each
     - 48, 16, 64
   * - ``fab{l}_in``
     - P, NP, CPL
     - ``HDR_QUEUE_DEPTH`` each
     - 48, 16, 64

``HDR_QUEUE_DEPTH`` is 6. The payload buffer of each link and each inbound lane holds 128 words in two banks of 64. A data credit is returned when its word has left the buffer, one credit per word, up to the numbers in the table. The credit of a freed word is held back while one ring of its class is crowded and the words stored in the other ring and the credits already held come to at most the ring size (24 P, 8 NP, 32 CPL). A ring is crowded when it holds its size less three words (21, 5, 29) or more, or when its class holds the size of one ring less two (22, 6, 30) or more. Credits beyond that margin are returned even while the class is crowded.

Header credits are held back while the buffer drains a backlog. A drain starts when the unread words of the buffer, less the headers that wait in its header queues and, for an inbound lane, in its request slots in the switch, exceed ``HDR_QUEUE_DEPTH`` while a word of the buffer has been read in the last three cycles. It holds every header credit of the interface until no class has two words or more unread, or until three cycles have passed without a read from the buffer. Cycles in which the buffer's ``skip_risk`` is high are not counted in these three cycles. A class that still has two words or more unread when a drain ends that way is stuck, and no drain starts while a class of the buffer is stuck. A stuck class is released when it has fewer than two words unread, or when a TLP of it is granted within 15 cycles of the last read of a word of it. One-word TLPs never start a drain. A class whose destination takes its TLPs one at a time, with a partner that returns each credit 5 cycles or more after its TLP, therefore starts no drain, and the other classes keep their header credits. A sender always gets the 33 data credits of a TLP with a 1,024-byte payload in P and CPL once the buffer is empty. A non-posted TLP of more than 16 words can never be sent.

Routing
-------

Each TLP received on ``link{q}_rx`` goes to exactly one destination: a local port 0 to 3 or the fabric (``fab{q}_out``). A broadcast message is the only TLP with several destinations.

.. list-table:: Routing rules
   :header-rows: 1

   * - TLP
     - destination
   * - completion, tracked (below)
     - the return port stored in its tracker entry
   * - completion, untracked; configuration request; message routed by ID
     - the local port whose secondary to subordinate bus range in the bus-range table entry of ``destination_segment`` holds the bus of the routing ID (``requester_id`` for a completion, else ``target_id``), lowest port first; else the fabric
   * - memory request; message routed by address
     - the lowest-numbered window ``n`` with ``base_n <= address <= limit_n`` whose port ``n`` has segment ``destination_segment``; else the fabric if port ``q`` is an upstream port; else the upstream port of ``destination_segment``
   * - message to the root
     - the fabric if port ``q`` is an upstream port of ``destination_segment``, else the upstream port of ``destination_segment``
   * - broadcast message from an upstream port
     - every local port of ``destination_segment`` that is not upstream, one copy at a time in port order, then one copy to the fabric; every copy is read from the same header queue entry and the same buffered words, which are freed with their credits once, as the fabric copy reads them
   * - broadcast message from a port that is not upstream
     - dropped and counted as a framing error
   * - message terminated at the receiver
     - dropped and counted
   * - tracked completion that is unexpected
     - dropped and counted

The upstream port of a segment is the lowest-numbered local port with ``UPSTREAM`` set and that segment, or the fabric if there is none. An entry of the bus-range table that is not valid claims no bus. The entry of a segment lists the host's buses for the upstream port, so completions and ID-routed TLPs to a local host stay in the station, and every bus that no local port claims is reached over the fabric.

A configuration request of Type 1 that leaves on ``link{p}_tx`` with the bus of ``target_id`` equal to ``SECONDARY_BUS`` of port ``p`` leaves as Type 0.

Ordering
--------

At each ingress, a completion or non-posted request never leaves towards a destination before an older posted request from the same ingress to the same destination has been granted, unless it is a completion with ``ro`` set. A non-posted request with ``ro`` set keeps its order behind posted requests, as PCI Express requires. At an inbound fabric lane a TLP may also pass when it has ``ido`` set and the posted requests that it passes all have one ``requester_id``, which differs from its own ``requester_id`` (a non-posted request) or from its completer ID in ``target_id`` (a completion). A port ignores ``ido`` on ``link_rx``, because applying it there would need a requester register and a 16-bit compare for each of the five destinations in every port. At a port, ``ro`` lets a completion pass only the older posted requests to its destination that the port has not yet presented to the switch. It waits for those already presented, which are at most two (Partition contracts). Posted requests may pass non-posted requests and completions. TLPs of one class from one ingress to one destination keep their order. Nothing is promised between ingresses. A port's egress sends TLPs in the order in which the switch granted them, except that posted requests and completions may pass a crossing non-posted request that waits there for a tracker entry (Cross-segment tracker). The non-posted requests behind it wait with it. They hold at most 9 of the 12 words of the egress FIFO (Partition contracts), so the other classes are never stopped by them. The exception is a non-posted request of more than 9 words, which only a configuration write with more than 64 DW of data can be: it is granted alone, and while it waits for its tracker entry the other classes wait with it.

Cross-segment tracker
---------------------

A request from segment A leaving on ``link{p}_tx`` is crossing when port ``p``'s segment B differs from its ``requester_segment``. A crossing posted request leaves with ``requester_id`` set to ``PROXY_ID`` of port ``p`` and ``requester_segment`` set to B. A crossing non-posted request also allocates a tracker entry of port ``p`` and leaves with its ``tag`` set to ``{generation[4:0], bank, index[7:0]}``. The entry holds the original ``requester_id``, ``requester_segment`` and ``tag``, the return port (0 to 3 for a local port, 4 for the fabric) of the request, the remaining byte count (``length`` times 4, 0 for a request without data to return) and the generation. The generation is the low five bits of the tracker epoch count when the entry is allocated.

A completion received on ``link{p}_rx`` is tracked when its ``requester_id`` equals ``PROXY_ID`` and its ``requester_segment`` equals the segment of port ``p``. Its tag selects an entry. The completion is unexpected when that entry is free, its generation differs from the tag's, or its return port is above 4. Otherwise the completion leaves with the entry's original ``requester_id``, ``requester_segment`` (also as ``destination_segment``) and ``tag`` towards the return port. It is the last completion of its entry when its status is unsuccessful, it carries no data, or its payload bytes (``length`` times 4) are at least the stored remaining count. The last completion frees the entry; any other completion stores the remaining count less its payload bytes.

An entry that is still allocated after two tracker epochs is freed, its entry credit is returned to the switch, and a completion that arrives for it later is unexpected. An epoch lasts ``2^EPOCH_SHIFT`` cycles (register ``TRACKER_EPOCH``), and an entry is freed between one and two epochs after its allocation, plus the time that the scan of 256 entries per bank takes on idle cycles. ``EPOCH_SHIFT`` must be set above the hosts' completion timeout.

Each port has 512 entries in two banks by tag bit 8. A bank is read by every completion whose tag selects it, tracked or not, at the first edge after the link input register and is written back at the next edge when the completion is not the last. A completion that frees its entry does not write back, and a completion without data always frees its entry, so a bank is never read and written back at the same edge. Each bank has a staging register for a new entry and a write-back register for one updated entry, and a completion of an entry in either register is served from it. An allocation takes a free entry of a bank whose staging register is empty, and the request leaves at once. A freed entry is offered for allocation up to four cycles after it is freed. The staged word is written to the SRAM at the bank's next edge without a read. At the write-back edge of a completion of another entry the staged word goes first and the completion's update waits in the write-back register, unless that register holds a different entry. A completion of the staged entry writes the updated word to the SRAM or frees the entry, and empties the staging register. A completion of the held entry leaves its update in the write-back register. The held word is written at an edge with no read, no completion in its compare cycle and no staged word, and is dropped when its entry is freed.

While completions arrive every two cycles with tags of one bank and the other bank has no free entry, the bank therefore takes the first allocation at once. It can take each later one within two cycles of the one before it while the write-back register is empty, and otherwise within 2n + 2 cycles when the completions, tracked or not, go to n entries in turn, because the next completion of the held entry lets the staged word go. A request that waits for an entry waits at its egress and leaves once the bank can take it and the TLP in progress at the egress has ended. The header of a posted request or completion to the same port passes it one cycle later than it would leave an idle egress. The waiting request and the non-posted requests behind it hold w of the 12 FIFO words, at most 9, and the other classes get 12 - w word enables in any 8 cycles, because the switch counts one pool of words for every class.

Partition contracts
-------------------

The switch holds, for each local destination port, a count of the destination link's header and data credits by class (relayed by the port), a count of free words in the port's 12-word egress FIFO, a count of the non-posted words granted to the port and not yet gone from its FIFO, and a count of tracker entry credits (512 after reset). Each source is a port or an inbound fabric lane. Each source presents at most two requests per class, and the switch queues them in a two-entry queue for each source and class. The ordering rule is split between a port and the switch. A port presents a non-posted request or completion once every older posted request from its link to the same destination has been presented, or a completion with ``ro`` set at once. A broadcast counts as presented when its fabric copy starts. A port presents its posted requests in arrival order. A TLP that the port sends to the fabric itself, or one that it drops, is never presented, and the requests behind it in its header queue are presented no earlier than the cycle in which its transfer starts, or the cycle before that when it has at most two words and follows the last word of the port's transfer before it. While a transfer of the port's own has more than three words to go, the port presents no request. The switch does not grant a non-posted request or completion of a port while a posted request of that port to the same destination that was queued before it is still queued. An inbound lane presents a non-posted request or completion only after the older posted requests that it may not pass have been granted, and the switch does not hold its requests.

.. list-table:: Port to switch (``sw_`` on ``psw_port``, ``p{n}_`` on ``psw_switch``)
   :header-rows: 1

   * - signal
     - meaning
   * - ``req_valid[2:0]``
     - bit c pushes one request of class c
   * - ``req_dest[5:0]``
     - destination port of the request of class c, in bits 2c+1:2c
   * - ``req_words[17:0]``
     - words of the TLP of class c, 1 to 33, in bits 6c+5:6c
   * - ``hold``
     - the port reads a TLP for itself while requests of it are queued: the switch starts no grant to it while ``hold`` is high
   * - ``word_valid``, ``word_sop``, ``word_eop``, ``word_data[255:0]``
     - a word of the granted TLP, three cycles after its word enable; ``word_valid`` is low in the slot of a skipped read
   * - ``word_skip``
     - the read of the word enable of the previous cycle was skipped, and its word is owed
   * - ``skip_risk``
     - a read can be skipped: it is high in the cycle of every word enable whose read is skipped and in the two cycles before
   * - ``hdr_credit[2:0]``, ``data_credit[2:0]``
     - pulses relaying the credits of ``link_tx``
   * - ``link_active``
     - ``link_tx_ready`` of the port, registered
   * - ``fifo_credit``
     - one egress FIFO word has left the FIFO
   * - ``np_fifo_credit``
     - with ``fifo_credit``, for a word of a non-posted request
   * - ``entry_credit``
     - one tracker entry credit returned, for an entry freed by its last completion or by age, or for a non-posted request that leaves ``link_tx`` without an entry or is dropped at the egress (the switch returns the credit of a non-posted header that it withholds)

.. list-table:: Switch to port (``xb_`` on ``psw_port``, ``p{n}_`` on ``psw_switch``)
   :header-rows: 1

   * - signal
     - meaning
   * - ``grant_valid``, ``grant_class[1:0]``
     - the oldest queued request of that class is granted; one request slot returns to the port
   * - ``word_en``
     - send the next word of the granted TLP
   * - ``valid``, ``sop``, ``eop``, ``data[255:0]``, ``src[2:0]``
     - an egress word and its source (0 to 3 local port, 4 to 7 fabric lane)

Handshake, cycle by cycle (edge ``t`` is the rising edge that ends cycle ``t-1``):

1. A request is pushed at edge ``t`` and is at the head of its queue after it. A port drives ``req_valid``, ``req_dest`` and ``req_words`` from registers, so its request is pushed one edge after the port decided it.
2. The arbiter of the destination decides in cycle ``t`` and registers the grant at edge ``t+1``. It grants only if the destination has one header credit and ``req_words`` data credits of the class, and for NP one tracker entry credit, and takes them at that edge. It grants NP only while the non-posted words counted for the destination and ``req_words`` come to at most 9 words, or while the count is zero, and adds ``req_words`` to the count at that edge. The count loses one word for each ``np_fifo_credit`` pulse, which it already uses in the cycle in which the pulse reaches the switch's input register, and for each word of a non-posted request that the switch withholds (step 7). It grants a source that has no TLP in progress, or whose last word enable is in cycle ``t``, and that does not hold ``hold``. A port's non-posted request or completion that waits for a posted request granted at edge ``g`` can be decided from cycle ``g+1``, the cycle of the last word enable of a two-word posted TLP. One source is granted by at most one destination per cycle. Round robin over the eight sources in each class, and over the classes, picks the winner.
3. From cycle ``t+1`` the switch raises ``word_en`` in each cycle in which the destination's egress FIFO has a free word, until it has raised it ``req_words`` times plus once for every skip reported for this TLP. Each ``word_en`` takes one FIFO word credit.
4. The source reads its buffer at the edge that ends the cycle ``c`` of ``word_en`` and presents the word with ``word_valid`` at the switch input register three edges after that cycle. When the write of cycle ``c`` needs the bank of that read, the read is skipped: ``word_valid`` stays low in that slot, ``word_skip`` is high in cycle ``c+1``, and the next ``word_en`` reads the same word.
5. The switch registers ``word_skip`` at the edge that ends cycle ``c+1``, returns the FIFO word credit of the empty slot and adds one ``word_en`` to the TLP. The words of the TLP keep their order, and no word of another TLP comes between them at the destination.
6. The word passes the crossbar register and reaches the port's egress input register two edges later. The egress FIFO returns ``fifo_credit`` when the word leaves it, and ``np_fifo_credit`` with it for a word of a non-posted request.
7. The switch registers ``link_active`` once more. When that copy is low in the cycle that follows the grant's edge or in any later cycle of the TLP, the switch withholds the rest of that TLP's words from the crossbar two cycles after their word enables and returns their FIFO word credits itself, as for a skipped read, and for a non-posted header it also returns the tracker entry credit. The egress drops every word that reaches it in the four cycles from a cycle with ``link_active`` low, and then every word still in its FIFO, one a cycle. Every word that the egress drops returns one ``fifo_credit`` pulse, and for a word of a non-posted request one ``np_fifo_credit`` pulse, in the cycle in which it is dropped.

A destination may be granted again in the cycle of its last word enable when the source's ``skip_risk``, registered at the switch input, was low in the cycle before, so one source sends a header every two cycles with two-word TLPs, and a destination takes a word every cycle. Otherwise the destination and the source are held until the last word enable and the two cycles after it have passed without a skip report, and the next grant is registered three cycles later than in the fast case. Inside a TLP, the egress sees a cycle without a word for every skip. A port reads its fabric TLPs, the fabric copies of its broadcasts and the TLPs that it drops itself, one at a time between its grants. With none of its requests queued in the switch, such a transfer starts in the cycle after the last word of the transfer before it, but a TLP for the lane not before its header can be read at edge 6 (Latency). No grant arrives before its own last word, so a port that changes between the switch and its lane keeps one word a cycle, and a header every two cycles with two-word TLPs. With requests of it queued, the port raises ``hold``, starts two cycles later once no grant has arrived, and keeps ``hold`` to the transfer's last word.

Inbound fabric lanes are sources 4 to 7 of the switch with the same queues and grants inside the switch.

Latency
-------

An uncontended completion, tracked or not, is presented on ``link{p}_tx`` at most 12 cycles after its header word was accepted on ``link{q}_rx``. The edges are: link input register, tracker and table read, compare and route register, port request register, request into the switch's queue, grant, ingress buffer read, source output register, switch input register, crossbar register, egress input register, egress output register. The header leaves eleven edges after the edge that accepted it.

A TLP that port ``q`` sends to its own lane ``fab{q}_out``, a fabric copy of a broadcast included, has its header word read from the ingress buffer at edge 6 at the earliest, as a granted TLP has. Uncontended, its header leaves eight edges after the edge that accepted it: link input register, tracker and table read, route register, header queue entry, two edges in the header queue, ingress buffer read, port output register, lane pipeline register in the top.

Configuration bus
-----------------

The top moves each AXI access to the partitions on ``clk`` over the ``cfg_`` ports: ``cfg_req`` (a pulse), ``cfg_write``, ``cfg_addr[11:0]`` (byte address) and ``cfg_wdata[31:0]`` into each partition, and ``cfg_ack`` (a pulse) with ``cfg_rdata[31:0]`` back. Each partition acknowledges each request once it is done; a bus-range table access first waits for an edge with no lookup. A write that the station applies to every port is sent to all four ports in the same cycle, and the access completes when all have acknowledged. A ``PORT_CTRL`` write is sent in two such rounds, first to a copy in every port and then to the register of its own port.

The bus is registered once in each direction between the top's bridge and every partition, because it crosses the die. A partition therefore sees ``cfg_req`` one ``clk`` cycle after the bridge issues it, and the bridge sees ``cfg_ack`` one cycle after the partition drives it, so every round on the bus takes two ``clk`` cycles, one ``axi_clk`` cycle, more than the partition itself. On an idle station an access takes the ``axi_clk`` cycles below, counted from the edge that takes its address (``AR``, or the later of ``AW`` and ``W``) to the edge that raises ``rvalid`` or ``bvalid``. Traffic that looks up the bus-range table can delay a table access.

.. list-table:: Access latency on an idle station
   :header-rows: 1

   * - access
     - ``axi_clk`` cycles
   * - ``ID``, ``STATUS``, ``IRQ_ENABLE``, an ``IRQ_STATUS`` read, an ``IRQ_STATUS`` write while the ``clk`` domain is in reset (OKAY, nothing written), an access that is refused
     - 1
   * - an ``IRQ_STATUS`` write while the ``clk`` domain runs, counters
     - 3
   * - ``TRACKER_EPOCH``, per-port registers, windows, the switch's registers, ``TABLE_LO`` writes, every ``TABLE_INVALIDATE`` access
     - 5
   * - a table read, a ``TABLE_HI`` write
     - 6
   * - ``PORT_CTRL`` write
     - 7

AXI4-Lite registers
-------------------

Accesses are 32-bit and aligned. ``wstrb`` other than 0xF, an unmapped address, or an access that needs ``clk`` while ``rst_n`` holds the ``clk`` domain in reset completes with SLVERR, writes nothing and reads zero. A write to a read-only register other than a counter completes with OKAY and changes nothing, and a read of ``TABLE_INVALIDATE`` completes with OKAY and returns zero. Bits outside the listed fields read as zero and ignore writes. Reads and writes are served one at a time, writes first when both are waiting.

.. list-table:: Station registers
   :header-rows: 1

   * - address
     - name
     - access
     - fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x50535701
   * - 0x0004
     - ``STATUS``
     - RO
     - bit 0: ``clk`` domain in reset. Served without ``clk``.
   * - 0x0008
     - ``IRQ_STATUS``
     - RW1C
     - bits 3:0 unexpected completion on port n, 7:4 tracker entry freed by age, 11:8 message terminated, 15:12 framing error
   * - 0x000C
     - ``IRQ_ENABLE``
     - RW
     - same bits; ``irq`` is high while any enabled status bit is set
   * - 0x0010
     - ``TRACKER_EPOCH``
     - RW
     - bits 4:0 ``EPOCH_SHIFT``, 4 to 31, reset 24
   * - 0x0100 + 0x20 n
     - ``PORT_CTRL`` n
     - RW
     - bits 7:0 segment, 8 ``UPSTREAM``, 9 ``SEG_PRESENT``; reset 0x200
   * - 0x0104 + 0x20 n
     - ``PROXY_ID`` n
     - RW
     - bits 15:0, reset 0
   * - 0x0108 + 0x20 n
     - ``SECONDARY_BUS`` n
     - RW
     - bits 7:0, reset 0
   * - 0x0200 + 0x10 w
     - ``WINDOW_BASE_LO`` w, then ``_BASE_HI``, ``_LIMIT_LO``, ``_LIMIT_HI``
     - RW
     - window w of port w; reset base all ones and limit zero, which matches nothing
   * - 0x0400 + 0x20 n
     - counters of port n
     - RO, a write clears
     - +0 TLPs received, +4 TLPs sent on the link, +8 unexpected completions, +0xC messages terminated, +0x10 entries freed by age, +0x14 TLPs sent to the fabric, +0x18 framing errors
   * - 0x0480 + 4 l
     - ``LANE_TLPS`` l
     - RO, a write clears
     - TLPs received on inbound lane l
   * - 0x0500 + 4 n
     - ``ENTRY_CREDITS`` n
     - RO
     - bits 9:0: tracker entry credits that the switch holds for port n
   * - 0x0520 + 4 n
     - ``FIFO_CREDITS`` n
     - RO
     - bits 3:0: free words of port n's egress FIFO as counted by the switch
   * - 0x1000 + 8 s
     - ``TABLE_LO`` s
     - RW
     - bus-range table entry of segment s: secondary (7:0) and subordinate (15:8) bus of port 0, then of port 1 in 31:16
   * - 0x1004 + 8 s
     - ``TABLE_HI`` s
     - RW
     - ports 2 and 3. A write of ``TABLE_HI`` writes the whole entry, with the last value written to any ``TABLE_LO``, and makes it valid
   * - 0x1800
     - ``TABLE_INVALIDATE``
     - WO
     - bits 7:0: segment whose entry becomes not valid

Counters are 32 bits and wrap. The count of TLPs received (+0) takes every TLP whose header the port accepted, including those that it then drops. Whether a TLP cut by the fall of ``link{n}_tx_ready`` or ``fab{n}_out_ready`` counts as sent on the link or to the fabric is free. ``PORT_CTRL``, the windows and the table are written to every port; ``PROXY_ID`` and ``SECONDARY_BUS`` only to their own. Table reads return the entry as held by port 0 and read zero while it is not valid.

Where requests meet
-------------------

.. list-table:: Outcomes of collisions
   :header-rows: 1

   * - case
     - outcome
   * - table write while a lookup reads the table
     - the write waits for an edge with no lookup in that port; each lookup sees the entry entirely before or entirely after the write, and lookups in different ports may see it in different states for a few cycles
   * - window or ``PORT_CTRL`` write during traffic
     - a TLP is routed with the settings of the cycle after its input register; the order against the write is free
   * - ``PROXY_ID``, ``SECONDARY_BUS`` or ``PORT_CTRL`` write during traffic
     - each TLP leaving ``link_tx`` is rewritten with the old or the new values, all of one cycle, and each completion is matched against the old or the new ``PROXY_ID`` and segment. The order against the write is free.
   * - two completions for one entry
     - at least two cycles apart by the link's rule; the second reads the count written back by the first
   * - a completion and the age scan free one entry in the same cycle
     - the entry is freed once and one entry credit returns
   * - an allocation and a completion in one bank
     - the allocation takes its entry at once and the completion is served; a completion read at the edge that allocates its own entry is unexpected, and a further allocation into the bank waits while its staging register is full (Cross-segment tracker)
   * - posted requests or completions behind a crossing non-posted request that waits for a tracker entry
     - they may leave the egress before it, in their own order. The order between the waiting request and them is free, because its wait ends when its tracker bank can take the allocation. Later non-posted requests leave after it.
   * - a cfg write and a tracker scan
     - independent
   * - an AXI access while ``rst_n`` is asserted
     - SLVERR, except ``ID``, ``STATUS``, ``IRQ_STATUS`` and ``IRQ_ENABLE``, which are served. An access answered before the ``clk`` domain is in reset completes normally, and a write is then cleared by the reset.
   * - an AXI access after ``rst_n`` is released and before ``STATUS`` bit 0 reads 0
     - SLVERR as above, because the ``clk`` domain leaves reset through its synchronizer some cycles after the pin
   * - an AXI access in the first ``axi_clk`` cycle after ``STATUS`` bit 0 reads 0
     - served normally
   * - ``axi_rst_n`` during an access that has reached the ``clk`` domain
     - the access completes in the ``clk`` domain and its response is discarded
   * - ``axi_rst_n`` during an access that the slave has taken and not yet sent to the ``clk`` domain
     - the access is dropped, and a write is not applied. The slave sends an access at the first ``axi_clk`` edge after the edge at which it holds the address and, for a write, the data, with no earlier access still in the ``clk`` domain, so a fall of the pin before that edge drops the access and a fall after it lets it complete
   * - an AXI access after an ``axi_rst_n`` pulse while an earlier access is still in the ``clk`` domain
     - waits until that access has completed there, then is served normally
   * - ``rst_n`` falls during an access that has reached the ``clk`` domain
     - SLVERR, and a read returns zero, unless the ``clk`` domain answered the access before it was in reset (above). A write answered with SLVERR may or may not have reached its register, which the reset then clears.

Resets
------

``rst_n`` alone: every ``clk`` register of the station returns to its reset value, including the configuration registers. SRAM contents are kept but are unused until written, because the valid bits are in flops. The tracker epoch count restarts, so a completion for a request sent before the reset is unexpected unless an allocation after the reset holds the same entry with the same generation. The whole ``clk`` domain is in reset from the third rising edge of ``clk`` after ``rst_n`` falls. The synchronizer's output is asserted at once and then passes a distribution register in the top and one more register in each block of the top and at the input of each partition, so every ``clk`` register enters reset at the same edge. In the cycles between, the station still runs, and a word, request or credit that crosses an interface then is lost with the reset, as it is at the link partner, which is reset together with the station. From that edge until the ``clk`` domain has left reset, every ``ready`` and ``active`` output is low, no credit is returned, no word is sent, and AXI accesses that need ``clk`` complete with SLVERR.

``axi_rst_n`` alone: the AXI slave and the interrupt output return to reset and ``IRQ_ENABLE`` to zero. From the fall of the pin and while it is low, every ready, ``bvalid``, ``rvalid`` and ``irq`` are low. A pulse of any width leaves the slave idle with no response pending. ``IRQ_STATUS`` is held in the ``clk`` domain and is kept. The ``clk`` domain keeps its configuration and its traffic.

No interface accepts a word or a request while the logic behind it is in reset.
