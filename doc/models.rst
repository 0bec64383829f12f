Protocol models
===============

The message protocol between the ports and the switch, and the pipeline of the cross-segment tracker, are checked in Murphi with rumur (Debian package ``rumur``, version 2025.02.02). The models are ``model/murphi/messages.m`` and ``model/murphi/tracker_pipe.m``. ``make model`` runs ``model/murphi/run.sh``, which compiles each model, builds the verifier with ``cc -O2 -mcx16 -lpthread``, runs it on four threads and fails when a model reports an error or runs longer than five minutes. Both models use rumur's default deadlock detection (stuttering). The rules and figures that they rely on are those of the interface specification, sections Streams and credits, Ordering, Cross-segment tracker, Partition contracts and Where requests meet.

Message model
-------------

``messages.m`` contains two sources, the switch state of one destination port, the destination's egress, its link partner and its tracker with two entries. Every message is one word, and each class (P, NP, CPL) has one header and one data credit on the destination link. Source 0 is a port that presents its requests to the switch under the split ordering rule (interface specification, Partition contracts). A request is presented when it enters the switch's queue and granted when the arbiter takes it from there.

.. list-table:: Parts of the message model
   :header-rows: 1

   * - part
     - content
   * - source 0
     - a port with up to three headers in arrival order: posted writes to the destination or to another destination, non-posted requests that do not cross (no data), and completions with or without ``ro``. A posted request is presented in class order once its queue has room, after a delay of any length. A non-posted request or completion is presented in class order once its queue has room and every older posted request to its destination has been presented, or at once for a completion with ``ro``.
   * - source 1
     - non-posted reads that cross into the destination's segment (two data units, split or whole), one at a time
   * - switch
     - a two-entry queue per class for source 0, with a hold count on each NP and CPL entry, and a one-entry queue for source 1. The hold count is set at the push to the number of posted requests of source 0 to the same destination that are queued, and loses one at each pop of such a request. Only the head of a queue is granted, an NP or CPL head only at a count of zero. The switch also holds the header and data credit of each class of the destination link, the registered ``link_active`` of the destination, and the tracker entry credits (two). A grant takes the class credit and, for NP, one entry credit. The other destination grants a posted request at its head at any time.
   * - egress
     - one granted word on its way from the switch (in flight, then arrived). A crossing NP allocates a tracker entry as it leaves and takes ``{generation, entry}`` as its tag. An NP that does not cross returns its entry credit as it leaves.
   * - link partner
     - returns each credit while the switch sees the link active, keeps up to two NPs, and answers each with one or more completions (successful with part or all of the remaining bytes, unsuccessful, or without data). It can enter and leave reset at any time, which drops its queued requests.
   * - tracker
     - two entries with generation, owner and remaining bytes, an epoch count modulo 3, and an age scan that frees an entry two epochs after its allocation. A completion is looked up as the partner sends it.

The model has two start states, which split the state space. In ``ordering`` source 0 holds up to three headers and the epoch never advances, so no entry ages. In ``ageing`` source 0 holds one header and the age scan runs.

The model checks these properties.

.. list-table:: Checks of the message model
   :header-rows: 1

   * - check
     - kind
   * - a non-posted request or completion of source 0 is never granted before an older posted request of source 0 to the same destination, unless it is a completion with ``ro`` (checked against the arrival order, not the hold count)
     - error in the grant
   * - a word is never sent on the link without a credit of the partner's current reset period
     - assertion
   * - a tracked completion matches its entry exactly when its own request still owns it, and a matched completion is restored with the identity of that request
     - assertion
   * - the tracker's last-completion decision equals the partner's (remaining byte count)
     - assertion
   * - an entry is allocated only when free, and a live request owns its entry
     - assertion, invariant
   * - entry credits plus valid entries plus NPs between grant and egress equal two
     - invariant
   * - while the link is active, the switch's credits plus words on the way equal the credits outstanding at the partner
     - invariant
   * - the switch queues at most two requests of each class of source 0
     - invariant
   * - the hold count of a queued NP or CPL never exceeds the posted requests to its destination that are still queued, so a held request always has a posted request to wait for
     - invariant
   * - whenever a message or entry is held, some rule can move it (nothing stuck)
     - invariant

Pipeline model
--------------

``tracker_pipe.m`` models the tracker of one port edge by edge, with three entries in bank 0 and one in bank 1, the free bitmap in flops, the SRAM contents of every entry (generation and remaining bytes) and each bank's staging and write-back registers. Bank 0 has three entries so that a staged word, a held word and the compare of a third entry can meet there. Every rule is one clock edge, and its parameters are the inputs of that cycle: a completion header at the link input register, an allocation request from the egress and an epoch advance. There are three rules, for an edge without a new header, with the header of a late completion and with the header of a completion for a live request. The stages follow the specification.

.. list-table:: Tracker pipeline per edge
   :header-rows: 1

   * - edge
     - action
   * - ``t``
     - completion header captured in the link input register
   * - ``t+1``
     - its bank is read (registered read data)
   * - cycle ``t+1``
     - compare with the bitmap and the generation, decide last or not
   * - ``t+2``
     - write-back of the new count, to the SRAM or the write-back register, for a completion that is not last, or bitmap free for the last one (no write)

A completion with data occupies the link for at least two cycles, so the next header arrives at ``t+2`` at the earliest. A completion without data is always last. An allocation takes the lowest bank that has a free entry and room in its staging register, and its lowest free entry, and stages the entry word. The staged word is written at the bank's next edge without a read, unless the completion in its compare cycle is of the staged entry or of an entry from the SRAM while the write-back register holds another one. At the other compare edges the completion's update goes to the write-back register. A completion of a staged or held entry reads it from its register, and a completion of the held entry leaves its update there. The held word is written at an edge with no read, no compare and no staged word, and leaves the register when its entry is freed. The age scan reads one entry at an edge when its bank has no read, write-back or allocation and both registers are empty, compares in the next cycle and frees the entry at the following edge when its age is two epochs. The link partner answers each allocated request, and one request whose entry has aged can still be answered late with its old generation.

The pipeline model checks that no bank has more than one access at an edge, that a completion matches exactly while its request owns the entry, that the count read is the one written back before, that the last-completion decision equals the partner's, that no entry is freed twice or allocated while valid, that the scan and a completion never free one entry at the same edge, that entry credits balance, that a staged entry stays in its register until its completion or its write, that a held word always belongs to a valid entry that is not staged, and that an allocation is made at every edge at which a bank has a free entry and room to stage it. A liveness property requires that from every state an edge with no waiting allocation can be reached. The SRAM contents of a free entry are undefined in the model, and rumur stops on any read of an undefined value, so no decision of the tracker depends on the contents of a free entry.

The model holds every generation as its age, which is the epoch count less the generation modulo 3 and grows by one at each epoch advance. The tracker only compares generations with each other and with the epoch, so the three rotations of the epoch count are one state and no behaviour is lost. A completion that can no longer match, either a late completion or one whose entry was freed by age while it was in the pipeline, keeps only the fields that the compare and the epoch advance read (bank, index, generation and the generation read). Its byte count, status and the partner's expected values are undefined, because they are read only after a match. The model leaves out nothing that it checked before these two changes.

.. list-table:: Pipeline model before and after the reduction
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
   * - generations with an epoch count, one rule for every edge
     - 4,357,813
     - 25,112,082
     - 237 s for the search without the liveness property (703 s of processor time, load average 16 to 20), 370 s in all when run alone
   * - ages
     - 1,452,605
     - 8,370,698
     - 69 s (load average 12)
   * - ages and undefined fields of completions that cannot match
     - 1,259,841
     - 6,717,648
     - 46 s, of which 15 s is the liveness proof (load average 14)

The count with ages is one third of the earlier count, as expected for an exact merge of the rotations. Splitting the edge into three rules also lowers the time per state, because the verifier no longer evaluates the guard for every combination of header fields.

Every check of the pipeline model was seen to fail on a copy with one change, compiled and run as ``run.sh`` does, on four threads. The table gives the first failure reported.

.. list-table:: Broken copies of the pipeline model
   :header-rows: 1

   * - change
     - result
   * - the egress takes no entry credit for a request without data
     - "entry credits balance" fails
   * - an entry freed by age does not hand its request to the late completer
     - "live request owns its entry" fails
   * - write-back stores the count read, without subtracting the payload
     - "remaining count matches the completer" fails, and with ``--max-errors 20`` also "stale remaining count read"
   * - the next header may follow a header with data in the next cycle
     - "bank read and written at one edge"
   * - write-back also for the last completion
     - "bank read and written at one edge"
   * - the staged word is written at a completion's read edge
     - "bank read and written at one edge"
   * - allocation only on bank 0
     - "allocation skipped a bank with a free entry and room to stage it"
   * - allocation always takes index 0
     - "allocation of an owned entry"
   * - match without the generation
     - "completion matched the wrong entry"
   * - last decision only when the payload exceeds the count
     - "remaining count differs from the completer"
   * - scan reads on a completion's read edge
     - "scan read meets another access of its bank"
   * - the staged word is written while the write-back register holds another entry and the compare is of an entry from the SRAM
     - "remaining count matches the completer" fails
   * - the write-back register keeps its word when its entry is freed
     - "held word belongs to a valid entry" fails
   * - the staged word waits for an edge with no compare in its bank
     - no error, with liveness proved
   * - four entry credits for four entries (no reserved entry)
     - no error in 8.5 million states within 300 s, search not finished
   * - the scan frees an entry at an age of one epoch
     - no error within 300 s, search not finished

The copy whose staged word waits for an edge with no compare takes no second allocation into a busy bank until its completions stop. The model passes it, because its liveness property asks only that an allocation can complete, which it does once the completions stop. The time that an allocation waits is checked by the testbench (``+test=tracker``) and the tracker unit test instead.

Decisions
---------

These rules were fixed while writing the models and are needed for the results to hold.

* A tracked completion is unexpected when its entry is free in the bitmap at its compare cycle or the generation read differs from its tag. It is dropped without changing the entry, the bitmap or the entry credits. A late completion for an entry freed by age, whether or not the entry was allocated again since, is unexpected in this way.
* The age scan reads a bank only on an edge without a completion read, a write-back or an allocation, and allocation goes first. The scan's compare uses the bitmap of its compare cycle, so an entry freed meanwhile by its last completion is not freed again. Because the scan never reads on a completion's read edge, a completion and the scan never free one entry at the same edge, and each free returns exactly one entry credit.
* A completion header that arrives in the input register at the edge at which the scan frees its entry is unexpected.
* The epoch must not advance to the generation of a request that can still be answered, and the scan must visit every entry within an epoch. The model blocks the epoch in both cases. In the station this is the requirement that ``EPOCH_SHIFT`` exceeds the hosts' completion timeout, and it assumes that the scan is not held off for a whole epoch.
* The ordering rule is split. The port holds back a non-posted request or completion until the older posted requests to its destination are presented, and the switch holds the queued entry until those posted requests are popped. Neither half is enough alone. Without the port's rule a read is granted before a write that is still in the port, and without the hold count a read is granted before a write queued ahead of it.
* The hold count is taken when the entry is pushed and counts every queued posted request to the destination, younger ones included, because the switch does not see the stamps. A younger write can therefore delay a completion, which is allowed. The count is lowered only by pops to the same destination.
* Only a completion carries ``ro`` in the model. A non-posted request with ``ro`` that is presented at once is granted before an older write (counterexample below), which the PCI Express ordering rules forbid.
* When the destination's ``ready`` falls, the egress discards every word already in it and every word that reaches it while ``ready`` is low, and returns their FIFO credits and, for an NP, its entry credit.
* The switch withholds the words of every TLP that it granted before it saw the fall of ``ready``, and the egress drops what it had already selected, so the station needs no minimum low time of ``ready``. The model's partner still stays in reset until the egress holds no word granted before the fall and the switch has seen the link inactive, and the model assumes this.

Counterexamples
---------------

Each trace below is a counterexample found while writing the models or from a copy with one rule broken on purpose. Each names the testbench case that it calls for.

.. list-table:: Counterexamples and testbench cases
   :header-rows: 1

   * - model and change
     - trace in short
     - testbench case
   * - messages, partner may leave reset as soon as the switch has seen the link inactive (first version of the model)
     - an NP is granted and reaches the egress, the partner resets, the switch registers the link down, the partner leaves reset and the egress sends the old word at once: "word sent without a link credit"
     - short partner reset: hold ``link{p}_tx_ready`` low for 1 to 44 cycles (the case uses 1 to 4, 5, 8, 14, 20, 30 and 44) while a TLP granted to port ``p`` is between the switch and the egress, then raise it; no word of that TLP may leave ``link{p}_tx``, and the first words after the reset must stay within the credits returned after it
   * - messages, grant without the ordering stamp
     - source 0 sends a posted write and then a completion without ``ro`` or ``ido``, the partner returns only a CPL credit, and the completion is granted first (4 steps)
     - write then completion with no posted credit: block P credits of the destination link, send a posted write and then a completion from one port to it, and check that the completion leaves only after the write; repeat with ``ro`` set, with ``ido`` and another requester (both may pass) and with ``ido`` and the same requester (may not)
   * - messages, tracker match without the generation
     - two remapped reads of source 1, the first takes entry 0, two epochs pass, the scan frees entry 0, the second read takes entry 0 again, and the partner's unsuccessful completion for the first read is restored to the second: "tracker match differs from the request's own entry"
     - late completion after re-allocation: let an entry age out with its completion withheld, allocate the same entry for a new read, then send the old completion; it must be counted unexpected and dropped, and the new read's completion must still be restored
   * - messages, egress discard without returning the entry credit (balance invariant removed)
     - a completion is granted, the partner resets, the egress discards it, an NP is granted and discarded, and after the partner leaves reset and returns its credits one entry credit is missing with nothing left to return it: "nothing stuck" fails
     - partner reset with NPs in the egress: reset the partner while remapped NPs wait in the egress FIFO, then check ``ENTRY_CREDITS`` returns to 512 once traffic stops
   * - messages, hold count not taken (set to zero at the push)
     - a write and a read of source 0 are received, the write is presented and the read with it at a count of zero, an NP credit returns, and the read is granted ahead of the write (5 rules)
     - read and completion behind a presented write: block P credits of a port's destination, send a write and then a read and a completion from that port to it, and check that both leave after the write while all three are queued in the switch
   * - messages, a pop to another destination also lowers the count
     - source 0 receives a write elsewhere, a write to the destination and an NP, both writes are presented and the NP with a count of one, the write elsewhere is granted and the NP's count falls to zero, an NP credit returns and the NP is granted ahead of the write (8 rules)
     - change of destination: block P credits of port 1, send from one port a write to port 2, a write to port 1 and a read to port 1, and check that the read leaves port 1 after the write
   * - messages, port presents without waiting for older writes to be presented
     - a write is received and not yet presented, an NP is received and presented at a count of zero, an NP credit returns, and the NP is granted first (4 rules)
     - write still in the port: fill both P request slots of a port with writes to a blocked destination, send a third write and then a read to that destination, and check that the read is not presented before the third write
   * - messages, ``ro`` on non-posted requests presented at once, as first specified
     - a write is received and not yet presented, a read with ``ro`` is received and presented at once at a count of zero, an NP credit returns, and the read is granted ahead of the write (4 rules): "non-posted or completion granted before an older posted request"
     - read with ``ro`` behind a write: as the case above with ``ro`` set on the read, which must still leave after the write, and a completion with ``ro`` in its place, which may pass the third write
   * - tracker pipeline, write-back also for the last completion
     - two entries of bank 0 are allocated, an unsuccessful completion for entry 0 and one for entry 1 arrive on consecutive cycles, and the write-back of the first meets the read of the second: "bank read and written at one edge"
     - back-to-back completions without data: send completions without data or unsuccessful to two entries of one bank on consecutive cycles and check both are restored and both entries freed
   * - tracker pipeline, allocation ignores the completion read
     - an entry of bank 0 is allocated, a completion for it arrives while a second allocation waits, and the allocation takes bank 0 at the read edge: "bank read and written at one edge"
     - allocation against completions: keep one bank nearly full and send completions to it while remapped NPs leave the port, and check every NP gets an entry and every completion is restored
   * - tracker pipeline, staged word written while the write-back register holds another entry
     - entries 0, 1 and 2 of bank 0 are allocated in turn, a completion of entry 0 leaves its update in the write-back register, and at the write-back edge of a completion of entry 1 from the SRAM the staged word of entry 2 is written and entry 1's update takes the register: "remaining count matches the completer"
     - reads into a busy bank: fill a tracker, keep one bank busy with completions of a few entries in turn, one every two cycles, and send several crossing reads; each must get its entry within a turn of the completions, and every completion must be restored with the right last decision (``+test=tracker``; tracker unit test, held entry out of turn)
   * - tracker pipeline, write-back register kept after its entry is freed
     - a completion's update waits in the write-back register and the entry's last completion frees it: "held word belongs to a valid entry"
     - last completion of a held entry: send the last completion of the entry in the write-back register while the bank stays busy, and check that the entry is freed once and the register empties (tracker unit test)
   * - tracker pipeline, first version, header captured at the edge at which the scan frees its entry
     - a request without data is allocated, two epochs pass, and its completion arrives in the input register as the scan frees the entry (model error fixed by taking the header before the free)
     - completion at the age limit: send the completion of an entry in the cycle in which the age scan frees it; it must be counted unexpected, the entry freed once and one entry credit returned

Results
-------

The figures below are from ``make model``, which runs ``model/murphi/run.sh`` with four threads, on a machine shared with layout runs (load average 15 to 19). Times vary with the load.

.. list-table:: Model runs
   :header-rows: 1

   * - model
     - result
     - states
     - rules fired
     - time
   * - ``messages.m``
     - no error
     - 6,009,000
     - 39,588,640
     - 102 s
   * - ``tracker_pipe.m``
     - no error, liveness proved
     - 2,478,778
     - 13,277,753
     - 132 s

The staging and write-back registers and the third entry of bank 0 bring the pipeline model to about twice the states of the reduction above. Both models together took 4 min 14 s of wall time and 13 min 41 s of processor time.

Limits of the models
--------------------

Both models were cut down to run within five minutes. The message model with a second credit loop on the sources' links, where a host can reset, ran past five minutes with more than 90 million states, so these parts are left out of it. With three port headers, the age scan and free presentation of every class it passed 33 million states in ten minutes, which led to the two start states and to presentation without delay for non-posted requests and completions. The liveness check of rumur was also tried for the hand-off and did not finish its proof on 11 million states.

* Every message is one word, so a loss of ``active`` inside a TLP, and header and data credits returned in different cycles, are not covered.
* The sources' own links, their credits and a host's reset are not modelled. The credit loop with re-issue is checked only on the destination link, with the partner's reset.
* Source 1 sends no posted request, so the ordering rule is checked on source 0 against its own writes. Source 1 has one request at a time and is not held.
* A non-posted request or completion is presented as soon as the rule allows, and only a posted request can wait any number of steps before it is presented. This is enough to leave a write in the port behind a later request.
* Entries age only in the ``ageing`` start state, which has one port header. In the ``ordering`` start state an entry whose request was dropped by a partner reset stays valid, so later reads can find no entry credit.
* Round robin, ``hold``, the request and grant timing in cycles, the fabric lanes and with them ``ido``, broadcast and a reset of the station are left out. The other destination of source 0 takes only posted requests and has no credits. Restored completions are checked at the tracker and are not carried back through the switch.
* The egress holds one word and the partner two requests, so the egress queues, in which posted requests and completions pass a non-posted request that waits for a tracker entry, are left to the testbench.
* The partner leaves reset only once the egress holds no word granted before the fall, so resets of the partner shorter than the way from the switch to the egress are left out. The testbench's ``partner_reset`` run holds ``ready`` low for 1 to 44 cycles on ``link1_tx`` and 1 to 14 cycles on ``fab2_out``.
* The pipeline model does not check the age limit itself, because an entry freed early only makes its late completion unexpected.
* In the pipeline model the switch holds three entry credits for four entries, three of them in bank 0 and one in bank 1, a completion carries at most one data word, one aged request can be answered late at a time, one scan pointer walks both banks, and the requester identity is not modelled (the message model checks it).
* The pipeline model checks the write-back register's accesses and contents, not how long an allocation waits, as its copy whose staged word waits for an edge with no compare shows.
* Generations and epochs are modulo 3 in both models, and the remaining count is 0 to 2 data units.
