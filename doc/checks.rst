Hamden-PSW checks beyond sign-off
=================================

The sign-off command judges every level of the station, but it does not trace the scan chains, run a four-state simulation, time the hierarchy flat or count some of the targets of the Hamden-PSW requirements, and its IR-drop check cannot share the top's drop out from the partitions' own. Five scripts in scripts/ measure these on the views that the flow leaves in each level's results folder (``build/flow/LEVEL/results/asap7/LEVEL/base``). They read what they need from there, or from the paths given in the environment, and they change nothing. With ``VARIANT=eco`` they read the ECO revision of every level from ``build/flow/LEVEL/results/asap7/LEVEL/eco`` instead, with the ECO constraints, the partitions' ECO views and the ECO revisions' sign-off folders (``build/signoff/LEVEL_eco``), and their keys start with the group followed by ``_eco`` (``flat_sta_eco``, ``targets_eco``). ``make checks`` runs them on the base and then on the ECO revision (results in ``build/checks`` and ``build/checks_eco``). The scan shift of the ECO revision takes the base's chain lists, since the ECO keeps the chains.

.. list-table:: Scripts
   :header-rows: 1

   * - script
     - tool
     - levels
     - judges
   * - ``scripts/scan_shift.tcl``
     - ``tclsh``, Icarus Verilog
     - every level
     - every chain of the final netlist shifts a pattern from ``scan_in`` to ``scan_out``
   * - ``scripts/four_state.tcl``
     - ``tclsh``, Icarus Verilog
     - every level, netlist or RTL
     - no control output is unknown after reset
   * - ``scripts/flat_sta.tcl``
     - ``sta``
     - the station, flat
     - setup and hold across the partition boundaries in both modes, and the skew between the levels' clock trees
   * - ``scripts/targets.tcl``
     - ``openroad``
     - every level
     - SLVT share, hold-buffer area, top channels and the top's clock insertion
   * - ``scripts/top_ir.tcl``
     - ``openroad``
     - top
     - static IR drop in the top's grid, with each partition's current drawn at its pins

``scripts/common.tcl`` holds the result and verdict procedures that all five share, and ``scripts/gatesim.tcl`` the cell models and testbench helpers of the two simulations.

Results and pending items
-------------------------

Each script prints one line per item and writes the same lines to the file named by ``RESULTS``. A line is ``PASS`` or ``FAIL``, the item's key and its figure. Keys have no colon, so they never clash with the sign-off command's rows, and they start with the script's group (``scan``, ``four_state``, ``flat_sta``, ``targets``, ``top_ir``) and the level.

A failing item is open when a row of signoff/pending (the file named by ``PENDING``) matches its key, where ``*`` matches any text. The last line is then ``OPEN`` and the exit status 0. A failing item that no row matches prints ``UNLISTED`` and the script exits with 1. A script that cannot run records a failing item ending in ``/input`` (a missing or malformed file, an unknown module) or ``/run`` (a compile error, a crash, a time-out, a report or log line that cannot be parsed) and stops there, so nothing that was not measured can pass.

Scan shift
----------

``scan_shift.tcl`` simulates the final netlist of a level in shift mode with Icarus. ``scan_en`` is held at 1, ``rst_n`` and ``axi_rst_n`` are held released, every other input is 0, and both clocks run at the 10 ns shift period with aligned edges. Each chain receives a pseudo-random stream of its own on ``scan_in``, changed on the falling edge. The bit loaded in cycle ``c`` must appear on ``scan_out`` in cycle ``c + N``, where ``N`` is the chain's flop count, inverted when the chain has an odd number of inverting stages. ``scan_out`` is sampled on the falling edge for ``N`` cycles after the chain is full, and for at least 64, so that a stuck output of a short chain cannot pass by chance. A chain of any other length or inversion count fails, and a chain passes when every compared bit matches and none is unknown.

The chain list is read from ``scan_chains.txt`` in the level's results folder, which the flow writes when it stitches the chains. A chain is given either as ``N FLOPS INVERSIONS`` or as ``chain N scan_in[N] scan_out[N] FLOPS INVERSIONS`` followed by its flops, one indented instance name a line, whose number must equal ``FLOPS``. Text after ``#`` is ignored, and any other line stops the check. Every ``SDFH`` stage inverts, because the cell has only ``QN``, so a chain of SDFH flops alone has as many inversions as flops.

At the top the netlists of both partitions are read with the top's own, and the chains through the partitions take their figures from the partitions' chain lists. The chain numbers at the top are those of the Hamden-PSW interface specification (Station ports), so chain ``i`` of ``u_portN`` is chain ``10N + i`` and chain ``i`` of ``u_switch`` is chain ``40 + i``. An entry of the top's own list for the same number takes precedence.

The cells are the platform's RVT Verilog models, copied under the LVT and SLVT names in the work folder. Every flop and latch output is given 10 ps of delay there. Without it, a flop whose clock passes more zero-delay buffers than its neighbour's would sample the neighbour's new value in the same time step and shift two stages in one cycle. The SRAMs are the models in tests/models.

The check does not prove capture. A flop whose functional input is broken, or a clock gate that the test pin does not open in capture, goes unnoticed. The shift is simulated without timing, so hold in the chains is left to the sign-off command's shift mode.

Four-state simulation
---------------------

``four_state.tcl`` runs a level for 20 clk cycles in reset and 300 cycles after it, in Icarus with four-state logic. With ``SOURCE=netlist`` (the default) it reads the final netlist, and the partitions' final netlists at the top. With ``SOURCE=rtl`` it reads rtl/ instead. Registers and SRAM contents start unknown. Every input starts at 0, and at the release of ``rst_n`` and ``axi_rst_n`` every input ending in ``ready`` or ``active`` rises with them, as a link partner that leaves reset with the station. ``clk`` runs at 1 ns and ``axi_clk`` at 2 ns with aligned rising edges.

An output is a control output when its name matches ``valid``, ``ready``, ``sop``, ``eop``, ``credit``, ``grant``, ``word_en``, ``skip``, ``hold``, ``active``, ``ack``, ``irq`` or starts with ``evt_``. These are sampled on every falling edge after the release, and one unknown bit fails the output. Data buses and the fields that travel with them (``class``, ``dest``, ``src``, ``words``, ``resp``) are only read under a valid and are not judged. The inputs are idle, so the run shows that reset brings every control path to a known state and that no unknown SRAM word reaches one while the station is idle. It does not show that an unknown value is kept out of a control path under traffic, which is left to the testbench's runs on the netlists.

Flat timing
-----------

``flat_sta.tcl`` reads the top's final netlist and both partitions' final netlists into ``sta``, links ``hamden_psw`` and reads the top's SPEF and, with ``read_spef -path``, the partition's SPEF once for every instance. One session serves one mode (``MODE``, ``func`` or ``shift``) and one corner (``CORNER``, ``slow`` or ``fast``), because with several corners loaded a generated latency mixes them. The libraries are the platform's SS or FF libraries of the three Vt flavors with the two SRAM views. The top's SDC of the mode is read with ``SIGNOFF_MODE`` set, so ``scan_en`` is held as in sign-off, and every clock is propagated. The SRAMs have a typical view only, so they take the partitions' derate of 10% here too.

.. list-table:: Items of flat_sta.tcl
   :header-rows: 1

   * - item
     - passes when
   * - ``flat_sta/MODE/CORNER/parasitics``
     - every driver whose net reaches a load is annotated from a SPEF (the tree builder's dummy loads, ``clkload*``, drive no net and are counted apart)
   * - ``flat_sta/MODE/CORNER/setup``
     - the worst setup slack is 0 or more (the line also gives TNS)
   * - ``flat_sta/MODE/CORNER/hold``
     - the worst hold slack is 0 or more (the line also gives TNS)
   * - ``flat_sta/func/CORNER/tree_skew``
     - the mean clk arrivals at the registers of the five partitions and of the top lie within 50 ps of each other

The 50 ps is the skew between the partitions' trees that the boundary budgets of the Hamden-PSW design plan (Timing across boundaries) leave. The five worst setup and hold paths of each group are printed in full with their clock paths.

Targets
-------

``targets.tcl`` reads the level's final database, or the one named by ``ODB``. The standard cell counts leave out taps, fillers and decaps.

.. list-table:: Items of targets.tcl
   :header-rows: 1

   * - item
     - levels
     - passes when
   * - ``targets/LEVEL/slvt``
     - every level
     - at most 35% of the level's cells are SLVT (``*_ASAP7_75t_SL``)
   * - ``targets/LEVEL/hold_buffers``
     - every level
     - instances named ``hold*`` (the prefix of OpenROAD's hold repair, or ``HOLD_PATTERN``) hold under 10% of the standard cell area
   * - ``targets/hamden_psw/channel/A/B``
     - top
     - the gap between partition ``A`` and its nearest facing neighbour ``B`` to the east or north is at most 10 um
   * - ``targets/hamden_psw/insertion/CLOCK``
     - top
     - figure only: the mean clock arrival at the top's own registers of each clock
   * - ``targets/hamden_psw/insertion/axi_clk_alignment``
     - top
     - the mean ``axi_clk`` arrival is within 30 ps of the mean ``clk`` arrival, the bar of the port registers of one clock
   * - ``targets/hamden_psw/insertion/INSTANCE``
     - top
     - figure only: the clk arrival at each partition's clock pin

The top is timed at the slow corner with the partitions' slow abstracts (``ABSTRACT_DIR``, by default ``build/flow/hamden_psw/abstract``), the functional SDC (``SDC``), propagated clocks and placement parasitics. The hold-buffer bar applies to the ECO revision, and the base revision is measured for comparison.

Utilization is measured by scripts/check_floorplan.tcl, which is run on the final database as well as on the placed one.

Top IR drop
-----------

The static IR drop of a partition against its 2.0% share is the sign-off command's ``ir`` check on that partition, with the SRAM powers of the plan as ``macro_mw``. At the top the same check draws each partition's power at one node per pin shape, in the middle of the shape, and ties those nodes together. The partitions' M6 pins run the whole width of the partition, so the switch's 78 mW enters the top's grid along one vertical line at its centre, and the top's M7 straps next to that line carry it from feed points up to 200 um away. The drop that the check reports there (29 mV on VDD in the seventh pass) belongs to that model, not to the top's grid.

``top_ir.tcl`` analyses the top's grid with OpenROAD's static solver as follows:

* Each partition's supply pins leave the net. Their metal stays in it as plain M6 straps, so the partition is no longer one node.
* A sink cell with a single M6 pin is placed on every M6-M7 via of the net over the partition. The partition's power (``power_mw`` of its own sign-off report) is spread evenly over its area: the vias on one of its M6 pins form a row, each row takes the power of the band of the partition that it serves (to the midpoints with the rows beside it), and its vias share that equally (``WORK/NET_sinks.tsv`` lists each sink's share). That is a uniform current density over the partition, drawn at its pins, where the partition's own 2.0% share begins. Up to the eighth pass the power was split equally among all the vias, which is the same while every row has as many vias; the top's extra VSS straps in the south band (flow/hamden_psw/south_straps.tcl) give those rows four times as many. On the eighth pass's top the two splits read 1.86% and 1.76% on VSS.
* Every cell of the top draws the power of the top's sign-off run (``power/instances.tsv``).
* The net is fed at the points where the chip's M8 straps cross the top's M7 straps (the sources of signoff/hamden_psw.sources.toml), as 0.544 um squares on M7.
* Wires and vias take the platform's correlated resistances (setRC.tcl) per square at each layer's default width.

No Liberty file is read, because with the cells' libraries loaded the solver draws the currents from its own power figures in place of the ones set.

.. list-table:: Items of top_ir.tcl
   :header-rows: 1

   * - item
     - passes when
   * - ``top_ir/VDD``, ``top_ir/VSS``
     - the worst drop (or rise on VSS) at any cell pin or sink is at most 1.0% of 0.63 V

The sinks are written to a database of their own (``top_ir.odb`` in ``WORK``) and the grid is analysed in a second session, because the timer of the session that made the sink cells does not know them.

Failing cases
-------------

Every script must fail on a bad input. The cases in tests/cases are sourced by the Tcl scripts after their inputs are read, or included in the four-state testbench (``CASE``), and each breaks one thing that the script must catch.

.. list-table:: Cases
   :header-rows: 1

   * - case
     - script
     - bad input
     - item that must fail
   * - ``scan_shift_inversion.tcl``
     - scan_shift.tcl
     - chain 0 listed with one inversion more
     - ``scan/LEVEL/chain0``, every bit wrong
   * - ``scan_shift_length.tcl``
     - scan_shift.tcl
     - chain 0 listed one flop longer
     - ``scan/LEVEL/chain0``, about half the bits wrong
   * - ``four_state_no_reset.v``
     - four_state.tcl
     - ``rst_n`` never asserted
     - ``four_state/LEVEL/SOURCE/*`` on the clk domain's outputs
   * - ``targets_slvt.tcl``
     - targets.tcl
     - every other logic cell swapped to its SLVT twin
     - ``targets/LEVEL/slvt``
   * - ``targets_hold_buffers.tcl``
     - targets.tcl
     - unplaced ``hold_case*`` buffers added until they hold 11% of the cell area
     - ``targets/LEVEL/hold_buffers``
   * - ``targets_channel.tcl``
     - targets.tcl at the top
     - ``u_port1`` moved 5 um east
     - ``targets/hamden_psw/channel/u_port0/u_port1`` (about 14 um)
   * - ``flat_sta_hold_uncertainty.tcl``
     - flat_sta.tcl
     - 300 ps of hold uncertainty on every clock
     - ``flat_sta/MODE/CORNER/hold``
   * - ``top_ir_switch_power.tcl``
     - top_ir.tcl
     - the switch's power taken twenty times
     - ``top_ir/VDD`` and ``top_ir/VSS``

A missing view also stops every script, and a netlist read without its SPEF fails the parasitics item of the flat timing.

Environment
-----------

.. list-table:: Inputs of the scripts
   :header-rows: 1

   * - variable
     - scripts
     - meaning
   * - ``LEVEL``
     - all but flat_sta.tcl
     - ``psw_port``, ``psw_switch`` or ``hamden_psw``
   * - ``BUILD``
     - all
     - build folder (default ``build``)
   * - ``VARIANT``
     - all
     - ``base`` (default) or ``eco``
   * - ``RESULTS``, ``PENDING``
     - all
     - results file, and the pending list (signoff/pending)
   * - ``CASE``
     - all
     - a failing case from tests/cases
   * - ``WORK``
     - scan_shift.tcl, four_state.tcl, flat_sta.tcl, top_ir.tcl
     - work folder for testbenches, logs and reports (default ``build/checks/LEVEL/...``)
   * - ``NETLISTS``
     - scan_shift.tcl, four_state.tcl
     - netlists in place of the final ones, the level's first
   * - ``CHAINS``, ``PORT_CHAINS``, ``SWITCH_CHAINS``, ``TOP``
     - scan_shift.tcl
     - chain lists of the level and, at the top, of the partitions, and the module simulated
   * - ``SOURCE``
     - four_state.tcl
     - ``netlist`` or ``rtl``
   * - ``TIMEOUT``
     - scan_shift.tcl, four_state.tcl
     - simulation time limit in seconds (3,600 and 1,800)
   * - ``MODE``, ``CORNER``
     - flat_sta.tcl
     - ``func`` or ``shift``, ``slow`` or ``fast``
   * - ``TOP_NETLIST``, ``TOP_SPEF``, ``PORT_NETLIST``, ``PORT_SPEF``, ``SWITCH_NETLIST``, ``SWITCH_SPEF``
     - flat_sta.tcl
     - views in place of ``6_final.v`` and ``6_final.spef`` of each level
   * - ``ODB``, ``SDC``, ``ABSTRACT_DIR``, ``HOLD_PATTERN``
     - targets.tcl
     - database (default ``6_final.odb``), the top's SDC, the partitions' abstracts and the hold-buffer name pattern
   * - ``ODB``, ``POWER``
     - top_ir.tcl
     - the top's database (default ``6_final.odb``) and the per-instance power of its sign-off run (default ``build/signoff/hamden_psw/power/instances.tsv``)

State
-----

Every script has run on final views. On the top of the tenth pass with the ninth pass's partitions (runs/tenth_pass.rst) the scan shift passed through all 54 chains and the four-state run passed on the RTL and on the final netlists of every level. The targets pass on SLVT (6.0% at the top) and channels (9.504 and 8.100 um) and fail on the top's hold buffers (10.23% of its cell area) and on the ``axi_clk`` alignment (+32.7 ps). The flat timing fails on setup (-60.0 ps) and on hold (-11.0 ps at the slow corner, -11.9 ps at the fast one, -7.9 ps in shift mode) and passes the levels' clock spread (26.0 ps at the slow corner). ``top_ir.tcl`` passes VDD (0.81%) and fails VSS (1.02%, in the north band). Each miss is listed in signoff/pending. ``make checks-cases`` ran every case on those views and each failed as it must; the four-state, floorplan and targets cases fail as they must in CI. The flat timing case has run only on views whose hold already fails without it, so it is not yet shown to fail a passing design. The floorplan check passed on the partitions' final databases; the ``targets`` target now runs every level's checks before it fails.
