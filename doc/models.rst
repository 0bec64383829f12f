Protocol models
===============

The message protocol between the ports and the switch, and the pipeline of the cross-segment tracker, are checked in Murphi with rumur (Debian package ``rumur``, version 2025.02.02). The models are ``model/murphi/messages.m`` and ``model/murphi/tracker_pipe.m``. ``make model`` runs ``model/murphi/run.sh``, which compiles each model, builds the verifier with ``cc -O2 -mcx16 -lpthread``, runs it on four threads and fails when a model reports an error or runs longer than five minutes. Both models use rumur's default deadlock detection (stuttering). The rules and figures that they rely on are those of the interface specification, sections Streams and credits, Ordering, Cross-segment tracker, Partition contracts and Where requests meet.

Message model
-------------

``messages.m`` contains two sources, the switch state of one destination port, the destination's egress, its link partner and its tracker with two entries. Every message is one word, and each class (P, NP, CPL) has one header and one data credit on the destination link.

.. list-table:: Parts of the message model
   :header-rows: 1

   * - part
     - content
   * - source 0
     - posted writes and completions. A completion carries ``ro``, ``ido`` or neither, and a requester that equals or differs from the posted write's. One header queue slot per class, each with the ordering stamp (the slot was filled while an older posted request waited).
   * - source 1
     - non-posted reads that cross into the destination's segment (two data units, split or whole) and requests that do not cross (no data)
   * - switch
     - header and data credit of each class of the destination link, the registered ``link_active`` of the destination, and the tracker entry credits (two). A grant takes the class credit and, for NP, one entry credit.
   * - egress
     - one granted word on its way from the switch (in flight, then arrived). A crossing NP allocates a tracker entry as it leaves and takes ``{generation, entry}`` as its tag. An NP that does not cross returns its entry credit as it leaves.
   * - link partner
     - returns each credit while the switch sees the link active, keeps up to two NPs, and answers each with one or more completions (successful with part or all of the remaining bytes, unsuccessful, or without data). It can enter and leave reset at any time, which drops its queued requests.
   * - tracker
     - two entries with generation, owner and remaining bytes, an epoch count modulo 3, and an age scan that frees an entry two epochs after its allocation. A completion is looked up as the partner sends it.

The model checks these properties.

.. list-table:: Checks of the message model
   :header-rows: 1

   * - check
     - kind
   * - a completion is never granted before an older posted request of its source unless ``ro`` is set, or ``ido`` is set and its requester differs (checked against the arrival history, not the stamp)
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
   * - whenever a message or entry is held, some rule can move it (nothing stuck)
     - invariant

Pipeline model
--------------

``tracker_pipe.m`` models the tracker of one port edge by edge, with two banks of two entries, the free bitmap in flops and the SRAM contents of every entry (generation and remaining bytes). One rule is one clock edge, and its parameters are the inputs of that cycle: a completion header at the link input register, an allocation request from the egress and an epoch advance. The stages follow the specification.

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
     - write-back of the new count for a completion that is not last, or bitmap free for the last one (no SRAM write)

A completion with data occupies the link for at least two cycles, so the next header arrives at ``t+2`` at the earliest. A completion without data is always last. An allocation waits until an edge at which a bank with a free entry is neither read nor written back, takes the lowest such bank and its lowest free entry, and writes the entry at that edge. The age scan reads one entry at an edge when its bank has no read, write-back or allocation, compares in the next cycle and frees the entry at the following edge when its age is two epochs. The link partner answers each allocated request, and one request whose entry has aged can still be answered late with its old generation.

The pipeline model checks that no bank has more than one access at an edge, that a completion matches exactly while its request owns the entry, that the count read is the one written back before, that the last-completion decision equals the partner's, that no entry is freed twice or allocated while valid, that entry credits balance, and that an allocation is made at every edge at which an idle bank has a free entry. A liveness property requires that from every state an edge with no waiting allocation can be reached. The SRAM contents of a free entry are undefined in the model, and rumur stops on any read of an undefined value, so no decision of the tracker depends on the contents of a free entry.

Decisions
---------

These rules were fixed while writing the models and are needed for the results to hold.

* A tracked completion is unexpected when its entry is free in the bitmap at its compare cycle or the generation read differs from its tag. It is dropped without changing the entry, the bitmap or the entry credits. A late completion for an entry freed by age, whether or not the entry was allocated again since, is unexpected in this way.
* The age scan reads a bank only on an edge without a completion read, a write-back or an allocation, and allocation goes first. The scan's compare uses the bitmap of its compare cycle, so an entry freed meanwhile by its last completion is not freed again. Because the scan never reads on a completion's read edge, a completion and the scan never free one entry at the same edge, and each free returns exactly one entry credit.
* A completion header that arrives in the input register at the edge at which the scan frees its entry is unexpected.
* The epoch must not advance to the generation of a request that can still be answered, and the scan must visit every entry within an epoch. The model blocks the epoch in both cases. In the station this is the requirement that ``EPOCH_SHIFT`` exceeds the hosts' completion timeout, and it assumes that the scan is not held off for a whole epoch.
* The ordering stamp is checked before a request enters the switch's queue, because the switch grants each class independently. A completion or non-posted request is presented only after every older posted request of its source to the same destination has been granted, unless ``ro``, or ``ido`` with a different requester, allows it.
* When the destination's ``ready`` falls, the egress discards every word already in it and every word that reaches it while ``ready`` is low, and returns their FIFO credits and, for an NP, its entry credit.
* The link partner must keep ``ready`` low until every word granted before the fall has reached the egress and been discarded, and until the switch has seen ``link_active`` low. From the handshake in Partition contracts, the last word of a 33-word TLP granted at edge ``t+1`` reaches the egress input register at about edge ``t+38``, so the specification should give a minimum low time of ``ready`` of at least 40 cycles, or have the egress discard until the switch reports that no grant to that port is in progress. The model assumes the first.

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
     - short partner reset: hold ``link{p}_tx_ready`` low for the minimum time while a TLP granted to port ``p`` is between the switch and the egress, then raise it; no word of that TLP may leave ``link{p}_tx``, and the first words after the reset must stay within the credits returned after it
   * - messages, grant without the ordering stamp
     - source 0 sends a posted write and then a completion without ``ro`` or ``ido``, the partner returns only a CPL credit, and the completion is granted first (4 steps)
     - write then completion with no posted credit: block P credits of the destination link, send a posted write and then a completion from one port to it, and check that the completion leaves only after the write; repeat with ``ro`` set, with ``ido`` and another requester (both may pass) and with ``ido`` and the same requester (may not)
   * - messages, tracker match without the generation
     - two remapped reads of source 1, the first takes entry 0, two epochs pass, the scan frees entry 0, the second read takes entry 0 again, and the partner's unsuccessful completion for the first read is restored to the second: "tracker match differs from the request's own entry"
     - late completion after re-allocation: let an entry age out with its completion withheld, allocate the same entry for a new read, then send the old completion; it must be counted unexpected and dropped, and the new read's completion must still be restored
   * - messages, egress discard without returning the entry credit (balance invariant removed)
     - a completion is granted, the partner resets, the egress discards it, an NP is granted and discarded, and after the partner leaves reset and returns its credits one entry credit is missing with nothing left to return it: "nothing stuck" fails
     - partner reset with NPs in the egress: reset the partner while remapped NPs wait in the egress FIFO, then check ``ENTRY_CREDITS`` returns to 512 once traffic stops
   * - tracker pipeline, write-back also for the last completion
     - two entries of bank 0 are allocated, an unsuccessful completion for entry 0 and one for entry 1 arrive on consecutive cycles, and the write-back of the first meets the read of the second: "bank read and written at one edge"
     - back-to-back completions without data: send completions without data or unsuccessful to two entries of one bank on consecutive cycles and check both are restored and both entries freed
   * - tracker pipeline, allocation ignores the completion read
     - an entry of bank 0 is allocated, a completion for it arrives while a second allocation waits, and the allocation takes bank 0 at the read edge: "bank read and written at one edge"
     - allocation against completions: keep one bank nearly full and send completions to it while remapped NPs leave the port, and check every NP gets an entry and every completion is restored
   * - tracker pipeline, first version, header captured at the edge at which the scan frees its entry
     - a request without data is allocated, two epochs pass, and its completion arrives in the input register as the scan frees the entry (model error fixed by taking the header before the free)
     - completion at the age limit: send the completion of an entry in the cycle in which the age scan frees it; it must be counted unexpected, the entry freed once and one entry credit returned

The liveness property of the pipeline model was not seen to fail on a broken copy.

Results
-------

The figures below are from ``model/murphi/run.sh /var/cache/hamden-work/models`` (four threads). ``make model`` runs the same script with ``build/model``.

.. list-table:: Model runs
   :header-rows: 1

   * - model
     - result
     - states
     - rules fired
     - time
   * - ``messages.m``
     - no error
     - 9,979,200
     - 76,982,052
     - 123 s
   * - ``tracker_pipe.m``
     - no error, liveness proved
     - 4,357,813
     - 25,112,082
     - 230 s

Limits of the models
--------------------

Both models were cut down to run within five minutes. The message model with a second credit loop on the sources' links, where a host can reset, ran past five minutes with more than 90 million states, so these parts are left out of it.

* Every message is one word, so a loss of ``active`` inside a TLP, and header and data credits returned in different cycles, are not covered.
* The sources' own links, their credits and a host's reset are not modelled. The credit loop with re-issue is checked only on the destination link, with the partner's reset.
* Source 0 sends no NP and source 1 sends no P, so the ordering rule is checked on completions against posted writes. The port uses the same stamp for NP, which the testbench case above covers.
* The switch's two-entry request queue is not a separate stage, and round robin, ``hold``, the fabric lanes, broadcast and a reset of the station are left out. Restored completions are checked at the tracker and are not carried back through the switch.
* The egress holds one word and the partner two requests.
* In the pipeline model the switch holds three entry credits for four entries, a completion carries at most one data word, one aged request can be answered late at a time, one scan pointer walks both banks, and the requester identity is not modelled (the message model checks it).
* Generations and epochs are modulo 3 in both models, and the remaining count is 0 to 2 data units.
