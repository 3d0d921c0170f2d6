Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and
the plan. Each row below is a fault that was shown with a concrete failing case, the fix
that the plan and the specification (doc/interface.rst) took, and the test or run that
must show the fix holds. A second round of cases, found by reading the plan and the
requirements, follows in the second table. Runs named ``test=...`` are runs of the
top-level testbench.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - At T = 4.0 the four UIs of a cycle sit at 0.05, 4.05, 8.05 and 12.05. A backward
       step of 0.1 sample puts the next UI at -0.05 of the following cycle, where no slot
       takes it, so one UI is lost. A forward step with a wrapped base counts one UI twice.
     - high
     - UIs are handed to cycles by count. The base recursion carries a fifth UI into the
       next cycle with a negative position, down to -8 samples, and beyond that skips one
       UI and flags a slip in the record.
     - ``test=workload`` at 4 Gbaud with sinusoidal jitter, every UI compared with the
       model, ``FIGURE ui_per_sclk`` at least 3.99
   * - 2
     - At power-up the run gates are closed while ``RUN`` = 0, so the synchronous resets
       of the integrator, accumulator and loop delay never see a clock, and once ``RUN``
       rises every phase, address and record is unknown.
     - high
     - Each run gate is open while its domain is in reset. The integrator starts from
       ``INT_START``. SRAM clocks are not behind the run gates.
     - four-state reset simulation, ``test=resets`` (``RUN`` set right after reset), and in
       every run the SRAM probes check each macro's enables against the specification's
       rule (runs/03_mutants.rst)
   * - 3
     - ``cfg_rst_n`` alone mid-traffic flips the configuration-load toggle, so the data
       path reloads cleared registers, or the table guard sees ``RUN`` = 0 and lets a
       coefficient write hit a running table. A status read during ``rst_n`` hangs the
       port or returns stale data.
     - high
     - ``RUN`` crosses as a level, and the configuration is loaded only at a start, while
       configuration writes are refused. The table guard uses ``RUN`` and the running
       and reset status synchronized back from the data path, and the data path checks
       again. Either reset clears both ends of each handshake. Refused accesses
       complete at once with read data 0 and a sticky bit.
     - ``test=resets``, ``test=table_after_run``
   * - 4
     - ``rst_n`` clears the divider counter at an arbitrary sclk phase. Arriving in the
       third state it gives a 3 ns qclk period on paths timed for 4 ns, and moves qclk
       away from the neighbour's in-phase qclk.
     - high
     - No reset touches the counter. Its next-state decode defaults to the start state,
       and only ``div_sync`` realigns it, by delaying pulses only.
     - assertions on the hclk and qclk periods in the clock and reset unit, run in every
       testbench run; ``test=div_sync`` checks every qclk period on ``rec_phase``
   * - 5
     - A ``div_sync`` pulse that moves the phase stretches an hclk period by k sclk
       cycles, but the accumulator advances a fixed 32 samples, so at T = 4.5 and k = 3
       the phase is 3 samples off and about 48 records of bad decisions follow, unflagged.
     - medium
     - The time base lives in the sclk domain. The base recursion advances 16 samples for
       every sclk cycle, and the hclk loop sends only steps, so a stretched hclk period
       cannot shift the UIs. The record cut short by the pulse is dropped and the next
       one is flagged.
     - ``test=div_sync`` at T = 4.5, each sclk phase and after reset, every record
       compared with the model and the same latency every time
   * - 6
     - hclk and qclk roots pass a divider flop and a buffer that sclk does not, about 110
       to 130 ps, which exceeds the 80 ps skew limit before any tree. qclk from a west
       root to east registers takes 300 to 430 ps against 420 ps, and the crossings lose
       common-path credit.
     - high
     - The clock root sits at the centre at the end of one sclk trunk. Three root gates
       of one cell pass every, every second and every fourth pulse, so no divider
       register is in a clock path and the trunk is common.
     - clock-tree run with the project's insertion and skew scripts, skew reported per
       clock pair of crossing registers
   * - 7
     - Every pin of the coefficient table macro is on its short west edge on M4. Tables
       flush with the north edge cannot face south to their interpolators, and in a row
       of four each faces its neighbour's side, so the 250 ps read detours on a 1 ns path.
     - medium
     - The tables stand in facing pairs (MY beside R0) around a shared pin channel of
       about 6 um, with the product stage at the channel's mouth. Orientation and pin
       side are floorplan targets.
     - floorplan target check in CI, placed timing of the product stage

Also noted in the first round: the loop latency is about 15 sclk edges to the table
address and tap select registers, and more if counted to the interpolator sum. The
specification fixes the end of the count at the table address register.

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - With ``RUN`` set, ``rst_n`` is released near an edge common to the three clocks.
       Each domain has its own reset release, ``RUN`` synchronizer and configuration
       load, so qclk can start one record later than sclk depending on the release
       phase and on metastability, and the number of records lost at start varies.
     - high
     - One synchronizer on sclk releases all three data-path resets, and the hclk and
       qclk resets follow over timed synchronous crossings. ``RUN`` is synchronized once,
       in sclk, and the run starts at a cycle of quarter 0. The other domains take the
       start from the records and the loop edge numbering, never from a synchronizer of
       their own.
     - ``test=reset_phase``: ``rst_n`` released at each sclk phase with ``RUN`` set, same
       latency constant every time
   * - 2
     - ``RUN`` stays 1 during ``rst_n`` and software writes a new ``UI_PERIOD``. When
       ``rst_n`` ends, the data domains load the configuration at an edge that nothing
       keeps stable, so sclk can take a mixture of old and new bits.
     - high
     - A configuration write while ``RUN`` or ``RUNNING`` is 1 is refused with a sticky
       bit, so the configuration is stable whenever a start can load it.
     - ``test=config_in_reset``: writes during ``rst_n`` with ``RUN`` set are refused and
       the run after the reset keeps the old period, delay and start phase
   * - 3
     - Software sets ``RUN`` and writes a coefficient in the next request. The running
       status has not yet crossed back, so a guard that looks at it alone lets the
       write hit a table that is being read.
     - high
     - Table access is refused when ``RUN`` = 1, and when the synchronized status shows
       running or reset. The data path checks again before the SRAM access.
     - ``test=table_after_run``: table write in the request after ``RUN`` is set is
       refused and the table is unchanged
   * - 4
     - With a delay of 256 and a full line, ``RUN`` falls and is set again with a delay of
       10 before the line drains. The new delay is loaded at once, about 200 packed
       records are skipped, and with the opposite change stale entries are presented
       again.
     - high
     - ``RUNNING`` stays 1 until the last record of the run has been presented, the next
       start waits for it, and configuration writes are refused meanwhile. The delay line
       tracks which entries hold records of the current run.
     - ``test=restart_drain``: restart before the drain, every record once, none stale;
       ``test=short_runs``: a run at delay 256 after a long run presents no old entry; after
       every stop, ``STATUS`` reads show ``RUNNING`` at 1 on the first and 0 on the fourth
       cfg_clk edge after the last record leaves
   * - 5
     - The east edge has no qclk or qclk phase, and the plan does not say at which sclk
       edge after ``div_sync`` qclk rises, so a neighbour whose divider takes the pulse
       one edge earlier is 1 ns early and the 4 ns record path keeps 3 ns, of which
       1.8 ns is output delay.
     - medium
     - ``rec_phase`` toggles at every qclk edge and is timed like the other record
       outputs. The specification states that qclk rises at the 12th sclk edge after
       the edge that registers ``div_sync``.
     - ``test=div_sync``: edge count from the pulse to the ``rec_phase`` toggle
   * - 6
     - ``smp_valid`` is low for one cycle during a run. A window that shifts only on
       valid data moves the phase 16 samples against the data, and one that shifts
       always sends false votes. Whether a record covers four sclk cycles or 64 valid
       samples is open.
     - medium
     - Time and the window advance every sclk cycle. A slot whose taps use an invalid
       cycle is not valid and casts no vote, the record flags it, and records stay four
       sclk cycles long.
     - ``test=invalid_samples``: single invalid cycles during a run, compared with the
       model

Closure
-------

A reading of the signed-off design at the frozen outline found the cases below. The
first reads as a fault of the flow's plan, the others as gaps in the specification.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - The clock-tree stage moved the three root gates towards the centre and four delay
       banks onto M5 tracks after global placement and repair. The gates still ended 16
       to 37 um from the centre, with the qclk gate among the delay banks, and sclk lost
       28 ps of setup between placement and the tree.
     - medium
     - The floorplan puts each macro on its M4 and M5 tracks, placement fixes the root
       gates at the centre before global placement and buffers the ports, and the tree
       stage stops if a macro or root gate has moved.
     - floorplan target check (root gates fixed, in one row, at the centre), run
       ``stage_ownership`` (runs/04_stage_ownership.rst)
   * - 2
     - The specification did not say when each SRAM is enabled, so a mutant that reads an
       idle table every cycle passed every test, and the power figure rested on an
       unstated activity.
     - medium
     - The specification states the enable rule of each SRAM kind, including the delay
       line's reads while idle.
     - SRAM probes of the probed testbench in every run, ``make check-bench-cases``
       (runs/03_mutants.rst)
   * - 3
     - ``RUNNING`` falling within four cfg_clk cycles of the last record was bounded only
       loosely, so a status that fell early or two stages late passed.
     - low
     - The specification counts the cfg_clk edges from the qclk edge where ``rec_valid``
       falls, and after ``cfg_rst_n`` the status reads its reset values until the fourth
       cfg_clk edge.
     - ``STATUS`` reads at the first and fourth edge after every stop,
       ``make check-bench-cases`` (early and late patches)

ECO 1
-----

ECO 1 changes the SRAM enable rule of release 1.0, so the specification's new section and
the RTL patch were read by a reviewer who had no part in them, working cases edge by edge
in simulation: a reset in the qclk cycle where a record enters the line and one cycle
either side at D = 1, 5 and 256, runs with D = 256, 0 and 1 in either order, jitter
enable changing between runs with and without a reset between, a ``cfg_rst_n``-alone
stop at D = 5 and 256, and power-up with unknown registers. The faults below were shown
on the first version of the patch and fixed before the ECO layout was signed off.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - D = 5, one run of 204 records, then idle. Reads stop two edges after the last
       record's presentation, but the half select still follows the read pointer. When it
       wraps into banks 0 to 3, which still hold record 195, that record is presented for
       128 qclk cycles at a time while the data path is idle. After a reset in mid-run a
       record of the cut run appears after the next run, and banks never read since
       power-up put unknown values on ``rec_valid``.
     - high
     - A word from the banks is presented only if the banks were read at the qclk edge
       before, so the held word of either half never reaches the output.
     - the port-level testbench (``test=low_rate``, ``test=resets``, ``test=short_runs``,
       ``test=table_after_run`` fail on the first patch), ``make check-bench-cases-eco1``
   * - 2
     - Power-up, first run, with the register clock started 1 or 3 ns late. The jitter
       table's enable is unknown at the first hclk edge of the arming, because the run
       gate is open while the run's copy of the jitter enable has no value yet. The
       four-state check passed only at the clock phase that it happened to use.
     - medium
     - The run's jitter enable is cleared in reset. The four-state check starts the
       register clock at 0, 1, 2 and 3 ns, which places the ``RUN`` crossing at every
       sclk phase.
     - ``make check-control-known-eco1`` (fails at 1 and 3 ns on the first patch)
   * - 3
     - Power-up with ``rst_n`` falling one to three sclk edges before a qclk edge. At the
       first qclk edge of the reset every bank's write enable is unknown, because the
       write entry resets on that edge. The specification promised known enables after
       the first sclk edge of the reset.
     - medium
     - The specification makes each enable known after its own clock's first edge in the
       reset.
     - ``make check-control-known-eco1``, SRAM probes of the probed testbench
   * - 4
     - D = 5, ``rst_n`` falls in the cycle after a record enters. Read literally, the read
       rule gave reads up to D+2 edges after the last entry, across the reset, where the
       RTL reads none.
     - medium
     - The rule counts only entries with no qclk edge in reset since, and a run cut by a
       reset has its last read at the last qclk edge before the reset.
     - SRAM probes of the probed testbench (``make bench-eco1``)
   * - 5
     - The read edges were given as plain edge numbers, which the notation defines as sclk
       edges. The sentence on release 1.0 claimed reads from any run with D > 0, where
       1.0 stopped reading at the first record of a later run with D = 0. The write entry
       was said to be 0 during the whole reset, where the first qclk edge of the reset
       still writes the old entry.
     - low
     - Reworded with qclk edges Q_t and the exact release 1.0 behaviour.
     - the specification's SRAM enables section

The review's 30 simulated cases were run again on the fixed patch: every record was
delivered once, no stale or unknown output appeared after the reset had acted, the bank
reads matched the rule at every qclk edge, and no enable was unknown after its clock's
first edge in the reset. These cases covered the reads around a reset at the record
entry, runs with D = 256, 0, 1 and 5 in either order, the jitter enable changing between
runs with and without a reset between, a ``cfg_rst_n``-alone stop, and power-up with
``rst_n`` asserted 0 and 40 to 43 sclk edges after the clocks start. The review testbench
reaches inside the design and is not kept in the project. Not reviewed: the ECO layout and its
scripts, the coefficient-table enables beyond the four-state check, an arming cut short by
``cfg_rst_n``, scan mode and two-state random starts.

Spare cells
-----------

The spare cells of release 1.2 change the layout that goes to the top, so their plan was
read before the stage was written by a reviewer who had no part in it, against the block
as it stood (its checks, scan scripts, CI targets and ECO stage). The five faults below
were shown then and fixed in the plan.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A spare flop with its clock pin tied is a register clock pin that no clock
       reaches. The project's clock-tree check fails on it, so do the view SDC checks,
       and using the flop later needs a change of the clock tree.
     - high
     - Each spare flop takes its clock from the nearest leaf net of its group's clock,
       one per leaf net, and the clock figures before and after are stated.
     - clock-tree and view checks on the release 1.2 layout (``make spares-checks``,
       ``make spares-views``), clock figures in runs/09_spares.rst
   * - 2
     - A spare flop of the scan type, as every functional flop is, sits on no chain, so
       the scan-chain check counts a flop outside every chain and fails.
     - medium
     - The spare flop is the plain DFFHQNx1 that synthesis maps to.
     - scan-chain and scan-shift checks on the release 1.2 layout
   * - 3
     - CI's target check reads release 1.0's placed DEF, which holds no spare, so a
       spare rule there either fails on every run or never sees a spare.
     - medium
     - A separate spare check reads the release 1.2 DEF in ``make signoff``, with
       hand-edited failing cases. CI's target check stays as it is.
     - ``make check-spares`` and ``make check-spares-cases``
   * - 4
     - A stage that adds no spares, or drops a group, passes goals that bound the figures
       from above only, and [frozen] with the spares under except sees nothing.
     - medium
     - cells_added and nets_rerouted are bounded from both sides by the plan's counts,
       and two faults of the stage are planted.
     - goals and the faults ``spare_group_left_out`` and
       ``spare_output_on_functional_net`` of signoff/bobwhite_cdr_spares.toml
   * - 5
     - Spares set dont_touch before the supplies are connected keep their supply pins
       open, because the global connection skips dont_touch cells, and the grid and LVS
       checks fail. A later ECO cannot connect a dont_touch pin.
     - low
     - dont_touch is set after the supply connection. An ECO lifts it from the spares
       that it uses, and the name prefix is the handle.
     - the sign-off's grid and LVS checks on the release 1.2 layout

A second reader with no part in the work then worked concrete cases through the plan and
the built stage: the table-enable fix made with the nearest spares only, a group where
fill is scarce, the tie nets' limits, a spare flop on a leaf clock net, what the
crossings, equivalence and four-state checks see, and a later metal-only change against
[frozen] base_layers. The faults below were shown.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 6
     - The tree that was read held no spare check yet, so ``make signoff`` stopped at
       ``check-spares`` and the fault ``spare_group_left_out`` also failed on a clean
       copy, which is no catch.
     - high
     - The spare check and its cases were committed with the stage's targets.
     - ``make check-spares``, ``make check-spares-cases``, the faults check
   * - 7
     - The planned fix gates ``ce_in`` with a reset that asserts without a clock. With the
       timer's preset and clear arcs on, ``rst_n`` reaches table 6's ``ce_in`` through
       the nearest tap in 830 ps at SS, but its enable register's D in 440 ps. For about
       40% of the sclk phases the register takes the reset at edge k while ``ce_in`` is
       still 1 at k, so the read that the fix should remove remains.
     - high
     - The fix is not made. Gated with that reset, ``ce_in`` can fall inside the SRAM's
       setup and hold window at any edge, which no timing of the path prevents, and the
       stored coefficients are then undefined. The read at the first sclk edge of the
       reset is specified behaviour instead.
     - Bobwhite-CDR interface specification (SRAM enables), Bobwhite-CDR plan
       (Table-enable fix)
   * - 8
     - The plan joined the NOR2 to the enable register's QN net, which bypasses the hold
       buffers after the register. Routed that way, hold at FF on ``ce_in`` fell to
       between -2.0 and 17.5 ps (table 7 failing), against 19 to 27 ps today.
     - medium
     - The NOR2 takes the place of the last inverter before ``ce_in``, which keeps the
       hold buffers (hold 23.7 to 32.6 ps in the reviewer's routed trial). The stage
       report names that inverter and the nearest active-high reset net with their
       distances. The fix itself is not made (row 7).
     - build/spares/pnr/reports/7_spares_table_enable.txt (runs/09_spares.rst)
   * - 9
     - ``runs/signoff.csv`` had no row for the spare configuration, so its record check
       failed and ``make signoff`` stopped before the spare equivalence.
     - medium
     - The figures were recorded in a run of their own and committed.
     - the record check in the release run
   * - 10
     - The stage put no bound on how far a spare lands from its group, and the plan
       counted fill under M1 and M2 wires as free. At g28 of the first plan only 3 um of
       usable fill lay within 3 um, and a spare landed 6.2 um away against the plan's
       5.5 um. An extra group there had 8 of its 15 cells beyond 5.5 um, and the stage
       still passed.
     - low
     - The plan counts only fill clear of those wires, within 5 um, which gives 27
       groups. The stage stops on a spare farther than 5.5 um from its group, and the
       spare check holds every control cell to 30 um of a whole group.
     - the spare stage (error FLW-108), ``make check-spares``
   * - 11
     - The plan said that the stage moves no wire of release 1.1, but the leaf clock nets
       that take a spare flop are routed again in full (996 of their 1,485 um of wire
       changed), and the added wire reached 17.9 um, not the 13 um stated.
     - low
     - The plan and the run record state which wires move, with the figures of the run.
     - doc/plan.rst (Spare flops), runs/09_spares.rst
   * - 12
     - The sign-off's DRC deck runs on 36 of the die's 150 windows, and 106 of the 420
       spares of the first plan fell inside them. Most groups were not checked at all.
     - low
     - The deck was run again on seven more draws of windows, each clean. Together they
       held 283 of the 405 spares and cells of 25 of the 27 groups. Groups g07 and g17,
       which stand beside SRAMs, lay in no window of 20 draws and stay unchecked by the
       deck.
     - sign-off DRC runs with ``--seed`` (runs/09_spares.rst), README Open

The cases that showed no fault: every release 1.1 cell is where it was, and every net
other than the leaf and tie nets is wired as before. The tie nets carry 13 and 16 loads
and up to 2.5 fF of wire, and neither the Liberty nor the constraints set a fanout or
capacitance limit on them. The spare flops add no timing endpoint. Crossings (285) and
the structure check's constant outputs are as in release 1.1, equivalence sees the spare
flops as free registers, and a fix of eight NOR2s routed on release 1.2 passed [frozen]
base_layers, placement, pins and outline with no change, once dont_touch was lifted from
them.

The 1.1 GHz grade
-----------------

The grade's section of the plan and its draft limits were first read against the block
as released (its constraints, path records, sign-off configurations and integration
notes). Four faults were shown, and the plan and the limits were fixed before the work
started.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - The budget took its worst paths from an earlier release 1.0 layout (+31.1 and
       +43.7 ps) and overstated the gap to 60 to 75 ps. On release 1.2 (+50.4 and
       +55.0 ps) the paths need 33 to 38 ps to meet zero and 79 to 83 ps to keep 5%.
     - low
     - The budget rests on the release 1.2 layout.
     - budget table of the plan, run ``grade_screen`` (release 1.2 timed at 909 ps)
   * - 2
     - Only the base recursion and the product and sum were budgeted. The phase fan-out
       to the tap selects and table addresses falls to about -13 ps at 909 ps, and hclk
       paths lose 176.5 ps at 1,818 ps.
     - medium
     - Every endpoint of release 1.2 is screened against the keep at the grade's periods
       and listed by class with its wire share, and the SLVT share is sized from the
       count.
     - ``grade_screen`` (371 endpoints in the classes, 372 in the block), the path-class
       check with the 5% rule at the grade's periods (``make 1g1-checks``)
   * - 3
     - A limit on the die area alone passes a die of another shape and any pin order,
       and the top balances to release 1.2's insertion while the sample inputs hold by
       +14.8 ps at FF.
     - medium
     - The locked limits freeze release 1.2's ports, pins, pin order and outline. The
       mean insertion at each group of port registers stays within 10 ps of release
       1.2's at SS and FF.
     - sign-off check ``frozen``, the clock-tree check against release 1.2's logs and
       its moved case
   * - 4
     - One period of the receiving clock would grow the cfg_clk crossing bounds to 10,
       1.8 and 3.6 ns and break the integration notes' reset timing.
     - low
     - Every crossing and both resets keep one bound of one sclk period, 909 ps.
     - sign-off check ``sdc`` against the locked bound, register class at SS (+387.2 ps)

A reader with no part in the work then worked concrete cases through the written plan
and the first build of the grade. Nine faults were shown.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 5
     - The floorplan placed the pins afresh from the grade's netlist: 464 of the 495
       pins stood elsewhere than in release 1.2, by up to 30.6 um, and the order changed
       on three edges.
     - high
     - The grade's floorplan copies every signal pin's layer, shape, place and status
       from release 1.2's DEF.
     - sign-off ``frozen``, ``make 1g1-check-drop-in`` and its moved case, fault
       ``grade_pins_afresh``
   * - 6
     - The spare stage stopped in its table-enable report, because the grade's reset
       decode (an inverter and an OR2) gave no active-high reset net, so no GDS was
       written.
     - high
     - The report names no net where none is found. The fix it prepared is not made.
     - ``make 1g1-spares`` in every run of the grade
   * - 7
     - Any target of the release flow could run as ``1g1-TARGET``, and ``make 1g1-views``
       would rebuild release 1.0's views, release 1.1 and release 1.2 from the grade's
       database.
     - high
     - Only the stages and their checks run as ``1g1-TARGET``. The grade has its own
       targets for spares, views, checks and cases, and its thread count is pinned.
     - release DEFs equal byte for byte after every change (runs/11_grade_1g1.rst)
   * - 8
     - The port-insertion comparison was wired to no target, and release 1.2's clock-tree
       logs held no port figures.
     - medium
     - ``make 1g1-checks`` writes release 1.2's logs first and compares each port group
       at SS and FF.
     - ``make 1g1-checks``, case ``sample_moved_SS.log``
   * - 9
     - A ``GRADE`` left in the shell rebuilt a release at 909 ps, and the ECO 1 stamps and
       the release configurations did not name the grade.
     - medium
     - Make takes ``GRADE`` from its command line only, the ECO 1 stamps carry it, and
       every configuration sets it for its modes.
     - the release run, which rebuilds releases 1.0 to 1.2 and the grade side by side
   * - 10
     - The frozen table keeps pins and outline only, so a moved macro or a changed grid
       would pass.
     - medium
     - A drop-in check compares die, pins, macros, the power grid and the feed points with
       release 1.2.
     - ``make 1g1-check-drop-in`` and its case (one macro and one pin moved)
   * - 11
     - The SLVT step judged hold on one output of each cell (a full adder has two) and
       nothing held the share to the plan's 20%.
     - low
     - Hold is judged on every output, and the grade's SLVT check fails over 20%.
     - ``make 1g1-check-slvt``, fault ``slvt_beyond_plan``
   * - 12
     - The views' copy of the constraints reads the 1.0 GHz grade unless ``GRADE`` is set,
       and the integration notes give 1.0 GHz only.
     - low
     - Each release's views carry the grade table with their own grade as the default,
       and the integration notes have a release 2.0 section.
     - ``make 1g1-views``
   * - 13
     - The plan cited a run record that did not exist, and counted 372 endpoints where
       the classes hold 371. No check compares endpoints outside the classes with the
       keep.
     - low
     - The record is written, and the plan gives both counts. Endpoints outside the
       classes stay unchecked against the keep, which the README lists.
     - runs/11_grade_1g1.rst

The cases that showed no fault: the grade's uncertainties (27.27, 54.54 and 109.08 ps),
high times (454.5 ps) and crossing bound in both modes equal the limits, the budget
table and the screen's counts recompute, SLVT at SS on INVx1 is 32.7% faster than RVT,
the outline, macros, grid and feed points equal release 1.2's, power and IR drop scale as
the plan says, and the releases' DEFs were unchanged.

The testbench at the grade's period (release 2.1)
-------------------------------------------------

Release 2.0 failed its sign-off on the testbench alone. Two faults of the testbench
showed at 909 ps, and the testbench's listed gaps were closed with them. The RTL, the ECO
patch of the RTL and every layout are unchanged. Each row names the bad input that the
earlier testbench passed and the corrected one fails (tests/cases/bench and
tests/cases/bench_eco1, ``make check-bench-cases``).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - short_runs at 908 ps: 38 ``STATUS`` reads accepted at the third or fourth cfg_clk
       edge after ``cfg_rst_n`` rises read ``DP_RESET`` = 1, as the interface specification
       (Register port) gives, where the testbench expected 0. Its expectation followed
       ``rst_n`` alone, with loose windows of three and five cfg_clk edges.
     - high
     - ``DP_RESET``, and the refusal, acknowledge limit and ``REFUSED`` of every table and
       ``DP_STATUS`` access, are expected from both resets at exact cfg_clk edges. Either
       value is allowed only at the one sclk edge by which the data path's reset
       synchronizer may release later. The flag's edges are stated in the specification.
     - resets, access_after_reset and short_runs; cases
       ``status_uncleared_by_register_reset``, ``dp_reset_rises_one_edge_late``,
       ``dp_ready_two_edges_late``, ``remote_waits_for_status``
   * - 2
     - Every run at ``+period_ns=0.909``: the 1 ps time step drew a 910 ps clock while the
       testbench's edge arithmetic used 909 ps, so the grade's bench had to run at 908 ps.
     - medium
     - The testbench, the probes, the simulator default and the sign-off's description
       step in 1 fs. The grade's description takes 909 ps from the grade table. Every sclk
       and cfg_clk edge must sit within 10 fs of its numbered time.
     - every run; seen failing at sclk edge 0 with a 1 ps step
   * - 3
     - Waits and bounds counted in the wrong clock: the stop and start bounds after a
       ``CTRL`` write counted from the acknowledge, after ``cfg_rst_n`` from its fall, the
       "``RUNNING`` long after a run" check in sclk edges, the read held over ``cfg_rst_n``
       in sclk edges, and the one-record search of short_runs in sclk steps. At cfg_clk
       periods of 9.5 and 10.5 ns a ``RUNNING`` check met the register port in reset.
     - medium
     - Each bound counts from the edge of the clock that times it (runs/12_testbench_grade_period.rst
       names each one).
     - cases ``running_uncleared_by_register_reset``, ``running_echo_after_stop``,
       ``run_clear_late_from_ctrl``, ``run_set_late_from_ctrl``; the probe at 9.5 and
       10.5 ns
   * - 4
     - An access in flight to the data path when ``rst_n`` asserts is specified (Rules where
       requests meet) but no run made one.
     - medium
     - access_after_reset makes a table read and a table write in flight at the reset and
       checks read data 0, ``REFUSED``, the acknowledge limit, and the old or the new word.
     - case ``cut_short_not_refused``
   * - 5
     - The SRAM probes counted the enables per access for coefficient table 0 and the
       jitter table only, so a missing enable of an access to tables 1 to 7, or a second
       one at its word, passed. An enable was credited to the first access whose window
       matched, and a refused access could enable its table once.
     - medium
     - All nine tables are counted. An enable is credited only to an access of the same
       macro, word and direction, a performed access enables its table exactly once and a
       refused one never.
     - case ``table_four_twice``
   * - 6
     - Around a data-path reset the probes accepted coefficient reads in a drain cut short
       by the reset and enables at a refused access's word, and required no read from four
       sclk edges before the reset on, so the specified read at its first edge was never
       checked. The jitter table and the delay line had the same four-edge slack.
     - medium
     - The specification (SRAM enables) gives the run's end at E-3 and the edges of the
       divided clocks in reset. Every coefficient read up to E is required and no other
       enable allowed, the jitter table is read up to the hclk edge before E, and the
       delay-line write entry is checked at every qclk edge.
     - cases ``reset_read_gated``, ``write_entry_late``
   * - 7
     - The ECO 1 probes accepted one jitter-table read with the previous run's enable
       anywhere in the arming of a run without jitter.
     - low
     - The arming's first edge is bounded by the ``RUN`` write's crossing (the fourth or
       fifth sclk edge after the cfg_clk edge that takes it) and by m_s (2 to 5 edges),
       and the read is allowed at that edge alone. A load one sclk edge late cannot be told
       from a synchronizer that takes ``RUN`` one edge later, which the specification
       states.
     - case ``run_gate_early`` (releases 1.0 and 1.1)
   * - 8
     - Mutant 22 (the jitter table's ``ce_in`` stuck at 1) survived the port-level
       testbench. It also writes the jitter word at the address of a coefficient write.
     - medium
     - table_after_run checks that a coefficient write leaves the jitter word of the same
       address bits alone, and the reverse.
     - the sign-off's mutant runs; case ``jitter_enable_stuck`` in table_after_run
   * - 9
     - Mutant 99 (the data-path end's request synchronizer resets its first stage to 1)
       performs the last request again after each clear. At 1.0 GHz a read after ``rst_n``
       caught it, but only because that cfg_clk edge coincided with an sclk edge. At 909 ps
       the port-level testbench passed it.
     - medium
     - access_after_reset reads another word, pulses ``cfg_rst_n`` and reads at the first
       edge that can serve the read, at both cfg_clk edge parities.
     - case ``request_stage_resets_high``; the grade's mutant runs
   * - 10
     - The corrected testbench first bounded the stop after ``cfg_rst_n`` from the next
       cfg_clk edge, which the specification does not give, so a ``RUN`` cleared at the
       third edge of the register reset passed. ``RUNNING`` was checked after a run only from
       c4 of a run that ended through its records. The lower stop and start bounds counted
       from the raised request.
     - medium
     - The stop bound counts from the fall again. ``RUNNING`` must read 0 wherever
       ``DP_RESET`` reads 1 and after a ``RUN`` pulse without records. The lower bounds count
       from the edge that takes the write.
     - cases ``run_clear_late_from_register_reset``, ``running_held_in_data_reset``,
       ``run_clear_seen_before_accept``
   * - 11
     - At 1.0 GHz with a 5 ns cfg_clk every cfg_clk edge coincided with an sclk edge, so the
       exact ``DP_RESET`` model rested on the simulator's order of simultaneous edges.
     - low
     - cfg_clk starts 0.2 sclk periods late in every run, and the edge check includes it.
       With 0.1 or 0.3 the one-record search of short_runs fails at 909 ps and 10.5 ns,
       which is listed.
     - every run; the probe at 9.5 and 10.5 ns
   * - 12
     - ECO 1 gates the jitter table's ``ce_in`` with the hclk reset, which asserts without a
       clock, so the enable can fall inside the macro's setup and hold window at an hclk edge
       of a run with jitter. The coefficient tables keep their read at the first edge of the
       reset for this reason.
     - medium
     - Open. The RTL and the ECO patch are frozen, and the specification states the
       behaviour. A fix drops the reset from the gate, so that the table keeps its
       registered enable at the first hclk edge of the reset as the coefficient tables do,
       with that read stated in the specification. It is a metal change on release 1.2's
       database. Made as ECO 2 in releases 1.3 and 2.2, which also takes the reset off the
       read enables of the delay-line banks (section ECO 2 below).
     - none in release 2.1; found by reading the ECO patch, and no probe can see it

The reader who had no part in the change listed every check that it removed, narrowed or
widened against the interface specification. Three widenings stand, each on a section of
the specification: ``DP_RESET`` either value at the one sclk edge by which the data path's
release may come later (Timing of a UI, Register port), a request held over ``cfg_rst_n``
counting its limit from the port's release (Resets, Rules where requests meet), and the
delay-line write entry at either release edge (SRAM enables). One further widening, the
stop bound after ``cfg_rst_n``, had no such section and was undone (row 10).


ECO 2 (releases 1.3 and 2.2)
----------------------------

ECO 2 takes the data-path reset off the jitter table's enable and the delay-line banks'
read enables. Its plan was read before the work by a reader who had no part in it, with
the ECO 1 patch, the frozen RTL, the spare groups of both layouts, the sign-off
configurations and the project's checks. Four faults were shown, each with a failing
case, and the plan was fixed before the work began. The reader found the delay-line rule,
the ``fresh`` register, ``cfg_rst_n`` alone, scan mode, the first run after a reset, the
metal-only route and the timing sound.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - The jitter table's enable comes from sclk registers (``run_enable``, set by the
       reset, and ``jitter_enable``, cleared by it), not from hclk ones. With E off an
       hclk edge the enable falls after E, so the ECO 2 RTL does not read at the first
       hclk edge of the reset, where a rule written per hclk edge would ask for a read. A
       probe written from that rule fails on a correct fix.
     - high
     - The jitter table takes the coefficient tables' rule: it is read at E exactly when
       E is an hclk edge at which it would be read without the reset, and otherwise its
       last read is at the hclk edge before E (specification, SRAM enables).
     - ``test=reset_cut`` of the ECO 2 probed testbench, which cuts runs with jitter with
       E on an hclk edge and off one and fails if either is not met; cases
       ``jitter_reset_term``, ``jitter_enable_kept_in_reset``, ``jitter_clear_late``
   * - 2
     - The probed testbench is an extra testbench that the sign-off runs on the RTL copy
       only, for coverage and mutants, and the port-level testbench passes releases 1.2
       and 1.3 alike. No run then shows that a layout without the fix fails, and the
       probed rule gates neither release.
     - medium
     - The failing case is a planted fault of both ECO 2 configurations that puts ECO 1's
       reset terms back into the ECO 2 copy, which the probed testbench must catch. The
       layouts are tied to the ECO 2 RTL by the sign-off's equivalence check, and the
       start layouts are found different from the ECO 2 synthesis once, as a bad input.
     - fault ``eco2_reset_terms_back``; the sign-off's ``equiv``;
       ``make eco2-equivalence-case`` and ``make 1g1-eco2-equivalence-case``
   * - 3
     - ECO 1's terms come from ``u_clock.h_rst`` and ``u_clock.q_rst``, which are
       registers with an asynchronous set, not a synchronizer's output. A query that
       stops at every register reaches neither reset port, names none of the nine pins
       on release 1.2, and so passes release 1.3 with or without the fix.
     - medium
     - The query walks through the asynchronous set and clear pins of registers and stops
       only at clocked data inputs and ports.
     - ``make check-reset-reach-releases``: nine pins on releases 1.1, 1.2 and 2.1, none
       on 1.0, 1.3 and 2.2; ``make check-reset-reach-case``
   * - 4
     - The spare check fails a tie net that carries a functional pin, and a spare output
       on a functional net, which are the two means of the fix. It fails releases 1.3 and
       2.2 whatever the fix does.
     - low
     - The stage writes the tie pins that it uses. The spare check of releases 1.3 and 2.2
       accepts exactly those, holds every other spare to its rule, and measures the
       distance to a whole group without the used cells.
     - ``make eco2-checks`` and ``make 1g1-eco2-checks``; cases ``used_not_listed`` and
       ``used_pin_off_net`` (``make eco2-check-cases``)
   * - 5
     - The first ECO 2 probes failed correct RTL when a reset cut a run in its arming or
       before its first record (a run was known only from its first record, so the reads
       of its arming and at E were taken as reads outside any run), or in its drain (the
       run was taken as cut at E-3, so coefficient reads up to E-3 and jitter reads up to
       E were required). No run cut a run there, so every run passed.
     - medium
     - The testbench records a run cut in its arming or drain with the bounds of its
       ``RUN`` write or clear. The probes take its arming from the write and its m_s or
       m_e from the coefficient reads within the specification's bounds, and a drain cut
       keeps its reads up to m_e+13. ``reset_cut`` cuts runs in the arming, before the
       first record and in the drain.
     - ``test=reset_cut``, which failed on correct RTL with the first probes and the new
       cuts
   * - 6
     - The first ``reset_cut`` counted the branches that it met in coarse groups, so a run
       whose cuts missed a phase, or met no bank read at D = 256, still passed, and no cut
       checked where its first edge landed.
     - low
     - Every cut checks the phase and offset of its first edge, and the run fails unless
       each kind of cut was met, with bank reads at D = 256 and below counted apart.
     - ``test=reset_cut``, its FIGURE lines (runs/14_eco2.rst)

A reader who had no part in the testbench patch listed every check of the ECO 1 testbench
that it removed, narrowed or widened, and the second version's changes were listed the
same way. Each stands on a sentence of the specification:

* Widened: a run with jitter that a reset cuts while active must be read at E when E is
  an hclk edge (SRAM enables). Narrowed: a read at E is accepted where the rules without
  the reset give one, and every later hclk edge of the reset still refuses it (SRAM
  enables).
* The banks are checked with the reset counted up to Q_(t-1): at the reset's first qclk
  edge a read of entry w-D with the held D and w is required while a record is in the
  line and refused otherwise, and every later qclk edge of the reset still refuses one.
  ECO 1's condition that Q_t is out of reset is removed (SRAM enables). The reset stretch
  of ``test=delays`` that must show no reads starts after the reset's first qclk edge.
* For a run cut in its drain, the required jitter reads end at the earlier of E and
  m_e+13 and the coefficient reads at m_e (SRAM enables, Run control). For a run cut
  before its first record, reads at its arming's hclk edges and at E are accepted, and a
  run cut after m_s must show its reads (SRAM enables). The previous run's jitter enable
  is looked up to the arming's first edge instead of m_s, which is the same for runs that
  are not cut (SRAM enables).
* ``test=reset_cut`` fails unless each kind of cut was met. No sentence asks for this. It
  is a demand on the testbench's own reach.
* Two bad cases of ECO 1 are not carried over: ``jitter_read_in_reset``, whose read at E
  is now the rule, and ``eco_undone``, since the release 1.0 RTL fails the ECO 2 testbench
  in ``test=delays`` and ``test=reset_cut`` anyway.

Three-tap derivative (release 3.0)
----------------------------------

The derivative's plan, its draft limits and the testbench lock were read before the work
by a reader who had no part in them, against the block as released (the RTL's three-tap
branch, the floorplan and target scripts, the constraints, the sign-off configurations and
the run records) and a synthesis of the three-tap ECO 2 copy. Four faults were shown, each
with a failing case, and the plan and the limits were fixed before the work began. The
reader found the RTL's three-tap branch (taps at window indices i-1 to i+1, a 21-bit
word), the macro and scan-swap areas, the south-edge line of macros, the pin sides and the
testbench lock sound.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - The draft took the cell area as the synthesis total less the macros' LEF area, but
       synthesis counts the macros at their Liberty area (2,997.0 um2), so the cells came
       out 95 um2 short, and it added tap cells, which release 1.0's core and the
       utilization reports leave out. Sized that way the die is about 12,424 um2 against a
       drafted ceiling of 12,300 um2 once the cells are counted right, and the plan's own
       core reports 52.7%, not 54%.
     - high
     - The cells at the floorplan are summed from LEF sizes after the scan swap, without
       tap cells (2,946.6 um2), as for release 1.0 (3,355.7 um2). Core 11,183 um2, 129.438
       by 86.400 um, die 133.758 by 90.720 um (12,134 um2) against a ceiling of 12,200 um2.
     - the floorplan report (54.0%) and the target check's utilization item, which a
       failing case fails; the sign-off's die-area goal (12,134.5 um2)
   * - 2
     - The floorplan's macro query matched only ``fakeram7_64x28`` and stopped with "found
       0, 8 and 1". The settings held one die and core, the target check's table master was
       the 64x28, so a correct layout failed its macro check and the mirrored-pair fault
       could never print its message, and both SDC files derated ``*/fakeram7_64x28``,
       which matches nothing on the derivative and leaves the typical-only 64x21 at half
       its derate.
     - high
     - Every script and constraint that named the four-tap macro or release 1.0's outline
       selects it by ``TAPS``, with release 1.0's values as the default, and the rebuilds of
       releases 1.0 to 2.2 keep their final DEFs.
     - the early sign-off of the derivative's netlist in CI (``make taps3-early-synth``);
       the target check and its mirrored-pair fault ``table_unmirrored`` on the derivative;
       the final DEFs of releases 1.0 to 2.2 against run ``release_2_2``
   * - 3
     - The floorplan script placed the jitter table after the table row. With a 34 um row it
       lands 25.0 um west of the core centre, outside the target check's 10% of the core
       width, and the gap to the delay line grows from 4.8 to 34.8 um, against the data
       flow from the loop to the packer.
     - medium
     - The jitter table stands at the core centre, with the loop and the root gates beside
       it, and the table pairs share out the west half (plan, section Three-tap
       derivative).
     - the target check on the placed layout (+0.01 um from the centre line); the picture
       of run record "Release 3.0, the three-tap derivative"
   * - 4
     - The plan kept 5% on every class because three taps shorten the sum, but release
       1.0's worst sample path is the product stage and its phase class the base recursion
       at +50.3 ps, 0.3 ps above 5%, seen to move 19 ps between two placements of one
       netlist. Neither changes with three taps, and a new outline gives no reason for
       either to hold.
     - low
     - Every class is measured at the first placement and after routing. One under 5% is
       fixed at its cause, by the setup-gate move that the phase-class record proposes and
       then SLVT on that cone within 32%.
     - ``make taps3-classes-place`` and the path-class check on the routed layout: the
       first layout routed at +28.8 ps (phase) and +37.3 ps (sample), the second at +68.1
       and +70.8 ps with the setup gate beside the roots and 105 SLVT cells
   * - 5
     - The first three-tap testbench passed the valid terms computed with the four-tap reach
       (cycle m+1 needed from i = 14), because in ``test=invalid_samples`` the base never
       lay in 2 to 3 samples while invalid cycles were injected.
     - medium
     - ``test=invalid_samples`` holds the base with the loop off at 2.5 and -1.5 samples
       beside single invalid cycles.
     - cases ``next_cycle_four_tap_reach`` and ``current_cycle_four_tap_reach``
   * - 6
     - A reading of the testbench patch found three weak points: a slot at i = -1 next to an
       invalid cycle m was met in one record only (a fault that needs cycle m from i = 0
       was caught once), the held-base runs did not check that they met their reach, and
       the last write of the tables-apart check was never read back.
     - low
     - A third held base at -0.5 samples, counts per held base of the slots made invalid
       through cycles m-1, m and m+1 with a failure when a run misses its reach or the
       model's decision disagrees with the valid-slot rule, and the tables-apart writes
       read back.
     - case ``current_cycle_from_index_0`` (caught in 21 records); the FIGURE lines of
       ``test=invalid_samples``
   * - 7
     - Mutant 25 of the sign-off's draw (window index -1, bit 5, inverted in one tap-select
       term of interpolator 6) survived both testbenches in run ``taps3_try1``.
       Interpolator 6 makes the edge sample of slot 2, which uses index -1 only at a base
       near -6.5 samples with T = 4.0, and no run held the base there.
     - medium
     - ``test=invalid_samples`` sweeps the held base from -7.5 to 3.5 samples at T = 4.0,
       with the source's UI boundaries 0.1 samples before the edge samples so that edge
       decisions near 0 turn into votes. Every interpolator decides at each of the 12
       positions that it can reach, and the run fails on a missed one. A fourth
       invalid-cycle target at 3.5 samples clears slot 3 through cycle m+1.
     - cases ``edge_slot2_index_minus1_tap0`` to ``tap2``, ``edge_slot0_index_minus11``
       and ``data_slot3_index_16``, the first four passed by the earlier patch; the
       mutants check of run ``taps3_record``
   * - 8
     - The first layouts placed the pins afresh by release 1.0's side constraints. The pin
       placer orders each edge by the cells, so 129 of 132 west pins, 255 of 258 east pins
       and 61 of 85 north pins stood elsewhere in the order than in release 1.0, which the
       derivative must keep. The target check holds only the sides.
     - medium
     - The floorplan takes release 1.0's pins from a table written from its final DEF and
       moves each with its edge by whole tracks. A check holds the final layout and release
       1.0's DEF to the table.
     - ``make check-pin-order`` and its case ``swapped`` (``make check-pin-order-case``)

A reader who had no part in the three-tap testbench patch read it against the
specification and worked its cases (the taps and indices of data and edge samples near
i = -2, -1, 14 and 15, the valid bits next to an invalid cycle, a write with bits 31 to 21
set and its read-back, the coefficient sets at f = 0, 8, 32, 42, 43 and 63 for tables 0
and 3, and the 64x21 probe at the first edge of a reset). No fault was found, and no check
of the ECO 2 testbench was removed or narrowed. Each change stands on a sentence of the
specification:

* Widened: a coefficient read returns 0 in bits 31 to 21 and the stored word in bits 20 to
  0 (Three-tap derivative, Table word).
* Widened: every coefficient write carries a pattern in bits 31 to 21, each bit set in
  half the writes, and the tables-apart write sets them all (Table word, Coefficients of
  the testbench, Register port).
* Changed to the rule: the interpolator sum uses window indices i-1 to i+1, the model
  fails outside -13 to 16 instead of the whole window, cycle m+1 is needed from data
  i = 15 and cycle m from i = -1 (Window indices), and the coefficient sets are the
  three-point Lagrange weights (Coefficients of the testbench).
* Same strength: the write cut short by ``rst_n`` compares the stored bits 20 to 0 (Rules
  where requests meet, Table word).
* New: held-base runs in ``test=invalid_samples`` with their own reach counts (Window
  indices, Interpolation), eight probes bound to 64x21 tables, and at least one table
  read in an active cycle (SRAM enables).

The later changes of rows 6 and 7 were listed the same way. Widened: the held bases at
-0.5 and 3.5 samples with their reach through cycles m and m+1, and the failure when a
held base misses its reach or the model's decision disagrees with the valid-slot rule
(Interpolation, Three-tap derivative); the sweep of held bases with a failure on a missed
position (Interpolation, Phase detector, Timing of a UI); the tables-apart writes read
back (Register port, Table word). Narrowed: the held-base FIGURE lines are printed for
the four invalid-cycle targets only. Nothing was removed. Edge slot 0 reaches index -13
only at T = 8.0 with a base below -7 samples, where the base cannot be held, so an
inversion there passes every run.

Grade area recovery (release 2.3)
---------------------------------

The section of the plan on the grade's area recovery was read before the work by a reader
who had no part in it, against the block as released (the grade's run record, the target
check, the stage settings, the sign-off figures) and a synthesis by units of the frozen RTL
at 1,000 and 909 ps. Five faults were shown, each with a failing case, and the plan was
fixed before the work began. The reader found the core and macro areas, the utilization
window, the growth by unit, the SLVT footprints, the hold rule and the locked limits with
their frozen table sound.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Each means was to be judged with every risk class at 5% of its period at the first
       placement, with ideal clocks. Release 2.1's own netlist placed at +16.2 ps and kept
       the margin only after routing and SLVT, and a netlist mapped for area places at
       about -33 ps, so every means fails that gate and nothing is routed.
     - high
     - A means is judged at its first placement against release 2.1's placement on every
       endpoint, and the 5% keep on the routed layout after the SLVT steps.
     - ``make 1g1b-screen-place`` (the high-effort netlist at +25.9 ps against +44.1 ps,
       seven endpoints under the keep against two); ``make 1g1b-check-endpoints`` on the
       final layout (every endpoint keeps 5%) and its failing case
   * - 2
     - Cones mapped for area start 33 to 38 ps short, and the tree stage's repair, with
       SLVT not allowed, closes that by upsizing before the SLVT step. SLVT before repair
       was tried in release 2.0 (``grade_slvt_tree``) and repair resized 256 of 352 cells
       back. Either way the saving moves into repair.
     - high
     - The SLVT choice is made before the tree's timing repair and held through it
       (dont_touch during the repair).
     - the added-area check, 384.2 um2 against release 2.1's 414.7 um2, and its failing
       case; run ``grade_area_high_late`` (SLVT after routing only) added 417.8 um2 and
       failed it; the SLVT share check (4.22% against 20%)
   * - 3
     - The setup-gate move alone can recover at most the phase distribution's 8.7 um2
       (54.25%), and the cited release 3.0 gain included 105 SLVT cells.
     - medium
     - The move is an addition to the other means, not a means of its own.
     - the utilization of each means at its floorplan (runs/16_grade_area.rst); the move
       stands in every run of release 2.3
   * - 4
     - The loop filter's growth was put on the phase word's crossing, which passes through
       no loop-filter cell. It lies on the filter's own hclk paths (``u_loop.delay[0]`` to
       ``loop_step``, 36 levels, 3.9% of 1,818 ps in release 2.1 before SLVT), which no
       risk class holds.
     - medium
     - The cone is named for what it is, and each means is judged on every endpoint
       against 5% of its own period.
     - the endpoint screen at the first placement and on the routed layout (hclk +176.3 ps
       placed, +251.0 ps routed, 13.8% of its budget)
   * - 5
     - The start was the ECO 1 netlist (3,394.9 um2), while release 2.3 synthesizes the
       ECO 2 copy (3,389.3 um2 at 909 ps, 3,362.7 um2 at 1,000 ps), which would count 6 um2
       that no means recovered. A goal on the sign-off's cell area counts spare cells,
       whose number moves with the layout (405 in release 1.2, 495 in release 2.1), so it
       can pass with a quarter of the recovery given back.
     - medium
     - The budget starts from the ECO 2 copy, and the area added after the floorplan,
       without the spares, is held to release 2.1's by the project's own measure.
     - the target check at the floorplan (3,388.9 um2 of the ECO 2 copy at 909 ps, 54.27%,
       caught by fault ``area_unrecovered``; 3,331.7 um2, 53.81%, for release 2.3); the
       added-area check

The target check's figures for the ECO 2 copy are 0.4 um2 under the reader's, 3,388.9 and
3,362.3 um2 against 3,389.3 and 3,362.7 um2. The difference does not change any verdict.

Planted faults
--------------

The sign-off's faults check plants each fault below in a copy of the project and its
build. A fault counts as caught only when the named check passes on the clean copy and
fails on the planted one. Each fault undoes one of the fixes above in the way that a later
change is most likely to. The last two need the layout and are planted only in a release
run.

.. list-table::
   :header-rows: 1
   :widths: 22 12 36 30

   * - fault
     - guards
     - planted change
     - caught by
   * - ``eco2_reset_terms_back``
     - ECO 2 rows 1 and 2
     - eco/eco2_rtl.patch reduced to its comments, so both enables keep ECO 1's reset term
     - the ECO 2 probed testbench, ``jitter table not read at hclk edge`` in
       ``test=delays`` and ``test=reset_cut`` (releases 1.3 and 2.2)
   * - ``divider_reset``
     - first round 4
     - ``rst_n`` clears the divider counter
     - testbench, the hclk period assertion in every run
   * - ``record_capture_early``
     - second round 5
     - qclk is taken one stage early from the schedule, so the record crossing captures
       before the last quarter is loaded
     - testbench, ``rec_phase`` off the qclk edge in every run
   * - ``table_write_while_run``
     - first round 3, second round 3
     - neither the register port nor the data path refuses a table access once ``RUN``
       is set
     - testbench, ``test=table_after_run`` and ``test=config_in_reset``
   * - ``run_gate_closed_in_reset``
     - first round 2
     - the run gates are closed while the data path is in reset
     - four-state reset check (``make check-control-known``)
   * - ``reset_synchronizer_bypass``
     - second round 1
     - ``rst_n`` drives the sclk reset without its synchronizer
     - crossings check, item ``reset/rst_n``
   * - ``run_synchronizer_one_stage``
     - second round 1
     - ``RUN`` enters sclk through a single flip-flop
     - crossings check, item ``synchroniser/u_registers.run``
   * - ``step_word_multicycle``
     - first round 6
     - a multicycle path gives the loop step two sclk cycles from hclk to sclk
     - clock relations check (``make check-clock-relations``), release only
   * - ``table_unmirrored``
     - first round 7
     - the first table of each pair is placed unmirrored, so no pair faces its channel
     - floorplan target check (``make check-targets``), release only

The ECO's configuration plants three faults of its own in a copy of the project, each
undoing part of ECO 1.

.. list-table::
   :header-rows: 1
   :widths: 22 12 36 30

   * - fault
     - guards
     - planted change
     - caught by
   * - ``eco1_bank_read_ungated``
     - ECO 1
     - the read enable of delay bank 5 is left as in release 1.0
     - the probed testbench on the patched copy (``make bench-eco1``), the read enable
       of bank 5 unknown before the first run
   * - ``eco1_jitter_read_in_reset``
     - ECO 1
     - the jitter table's enable does not hold off in reset
     - the probed testbench, a jitter-table read at the first hclk edge of a reset
       in ``test=delays``
   * - ``eco1_jitter_enable_kept``
     - ECO 1
     - the ECO stage leaves the jitter table's enable on its release 1.0 driver
     - the sign-off's equivalence with the synthesis of the patched RTL

The spare configuration plants two faults of the spare stage.

.. list-table::
   :header-rows: 1
   :widths: 22 12 36 30

   * - fault
     - guards
     - planted change
     - caught by
   * - ``spare_output_on_functional_net``
     - spare cells 4
     - the stage drives the D input of ``u_run.ctl_active`` from the spare buffer of g18
     - the sign-off's equivalence with the synthesis of release 1.1's patched RTL
   * - ``spare_group_left_out``
     - spare cells 4
     - the stage leaves group g27 out
     - the spare check (``make check-spares``), ``FAIL group g27``

Both were caught in run ``spares_record``.

The fault on the table guard removes both ends. With only the data path's check removed,
every testbench run still passes in the simulator, because the register port refuses the
access first.

The six quick faults were caught in sign-off run ``faults_1`` (5.6 minutes at four
threads, of which 2.7 minutes are the clean testbench). A release run cannot be limited to
one check, so the two release faults were planted through a copy of the configuration
without their release flag, in run ``faults_3`` (33 seconds). Both runs used the routed
release layout.

The derivative's configuration carries release 1.0's eight faults, with the RTL faults'
builds making the three-tap copy again and the layout faults built and checked on its own
layout (``make taps3-floorplan``, ``make taps3-place``, ``make taps3-check-targets``,
``make taps3-check-clock-relations``, ``make check-control-known-taps3``), and
``eco2_reset_terms_back``, which its probed testbench catches with ``jitter table not read
at hclk edge``. The seven faults outside the release set were caught in run
``taps3_try1``.

The grade's configuration plants three faults of its own: its constraints fall back to
the 1.0 GHz period (caught by ``sdc``), every endpoint's worst path takes SLVT (caught by
``make 1g1-check-slvt``, 28.3% against 20%), and the pins are placed afresh (caught by
``frozen``). All three were caught in run ``grade_record``.

Release 2.3's configuration plants five faults: ``eco2_reset_terms_back`` and the grade's
constraints at the 1.0 GHz period, as for release 2.2, and three that need its layout and
are planted only in a release run. Every endpoint's worst path takes SLVT (caught by
``make 1g1b-check-slvt``), the pins are placed afresh (caught by ``frozen``), and the
netlist is mapped at the grade's period without the recovery (caught by ``make
1g1b-check-targets``, utilization 54.27% against at most 54.0%). The two quick faults were
caught in run ``1g1b_record``, and the three release faults through a copy of the
configuration without their release flag in run ``1g1b_faults``.

ECO 3 (releases 1.4, 2.4 and 3.1)
---------------------------------

The plan's ECO 3 section, the interface specification's rules on the reset handshake and
the configuration load, and the repaired RTL were read by a reader who had no part in
them. The reader worked cases by hand and in a handshake testbench of its own: ``rst_n``
pulses of 0.6 to 40 ns at every phase of cfg_clk at 100, 99.65 and 25 MHz, accesses taken
at each of the six cfg_clk edges after the pulse, a request toggle at 0 and at 1, second
pulses 5 to 90 ns after the first, ``cfg_rst_n`` alone, with and around ``rst_n``, a
stopped or slow cfg_clk, a start from X, and the configuration load against a ``RUN``
write, a drain and a reset. Three faults were shown, and the RTL patch and the plan were
fixed before the layouts were signed off.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - After ``cfg_rst_n`` the status synchronizer restarts at its reset value, so
       ``DP_RESET`` stands at 1 at the third and fourth cfg_clk edges after ``cfg_rst_n``
       rises and the acknowledge rose there with no data-path reset. An ``rst_n`` pulse
       falling just after the third edge took that acknowledge, cleared its flag at
       320.5 ns and released the table end before the port had seen it. A write taken at
       the fifth edge was then acknowledged with ``REFUSED`` and performed twice (47 of
       19,200 trials at 100 MHz, 18 at 25 MHz).
     - medium
     - The acknowledge is 0 until the status synchronizer has refilled after the port's
       reset (``status_fill``, two flops).
     - the reader's sweep on the fixed copy (0 of 19,200); the ECO 3 testbench's reset
       runs
   * - 2
     - A read that completes at the cfg_clk edge k+2 while the data-path reset's first
       edge E comes within about 1 ns before k+2: the table end clears its response at E,
       and the port takes each response bit at k+2 under the crossing's bound of one sclk
       period, so the read can return a mixed word without ``REFUSED``. Shown by timing,
       not in simulation, and present since release 1.0.
     - medium
     - ECO 4 (releases 1.5, 2.5 and 3.2): the table end keeps a finished response and its
       acknowledge through a data-path reset until the port has taken ``DP_RESET``
     - ``test=response_at_reset`` with the response probes of the probed testbench, the
       testbench case ``response_cleared_at_reset`` and the planted fault of the same name
   * - 3
     - The plan said that the flag clears at the third sclk edge after the first refusing
       edge (third or fourth), that ``DP_RESET`` reads 1 for at most about five cfg_clk
       cycles (a second pulse within the acknowledge's round trip reads 1 for up to about
       eight), that a load which a register reset can reach comes about one sclk edge
       after it (first to third), and that the repair adds five flops.
     - low
     - The plan's sentences were corrected, and the repair now adds seven flops.
     - this plan

The cases that showed no fault: the handshake without ``cfg_rst_n`` over every sweep
above (the same testbench found 942 of 2,880 trials bad on the ECO 2 copy), the longest
acknowledge of an access at 5 cfg_clk cycles against 24, ``STATUS`` reads of ``DP_RESET``
= 1 at C and the edge after, release 1.3's ``DP_RESET`` edges after a long reset, a
stopped cfg_clk holding only the table end, the one configuration load against a
``RUN`` write, a drain and a reset, the jitter enable at the first edge of the arming, the
four-state control check, all thirteen testbench runs on the copy, and the crossings of
both new levels through two-flop synchronizers under the bound of one sclk period.

The configurations of releases 1.4, 2.4 and 3.1 plant release 2.3's and release 3.0's
faults on the ECO 3 copies and layouts. Release 1.4 carries ``eco2_reset_terms_back``,
SLVT beyond the plan and pins placed afresh, all three caught in run
``release_eco3_first``; its unrecovered netlist fills 54.01%, inside the drop-in rule,
so it plants no area fault. Release 2.4 adds the 1.0 GHz period in its constraints and
its unrecovered netlist at 54.37%. Release 3.1 carries release 3.0's nine faults. The
faults outside the release set were caught in the ``_record`` runs; the release faults of
releases 2.4 and 3.1 are planted only in a release run, which has not run on them.

ECO 4 (releases 1.5, 2.5 and 3.2)
---------------------------------

The plan's ECO 4 section, the new rules of the interface specification, the repaired RTL
and the crossing waivers of the sign-off configurations were read by a reader who had no
part in them. The reader ran the port, the table end and the run control of the ECO 4
copy in a testbench of its own, with a delay of 0 to 1 ns drawn for every crossing in
each trial (each response bit, the toggles, the status levels, the request fields,
``RUN`` and both resets): 2,700 trials at cfg_clk periods of 10.28 to 13.08 ns, with
4,778 accesses, 2,252 response captures, 2,851 ``rst_n`` pulses (short, long, and three
back to back while the last acknowledge still stood) and 724 ``cfg_rst_n`` pulses. Two
faults were shown, and the RTL patch and the specification were fixed before the
layouts were signed off.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - With the request toggle at 1 and no access open, ``cfg_rst_n`` falling 0.01 to
       1.19 ns before a cfg_clk edge, and 1 ns on the register reset's path to the data
       path: the port cleared its toggle at that edge (1081.422 ns), the table end saw
       the fall before its own synchronizer held it clear (1083.501 ns), and the last
       finished write was performed again (19 of 60 offsets); a finished ``DP_STATUS``
       read finished again and changed the response while the port was in reset. Present
       before ECO 4.
     - low
     - The port clears the toggle with ``DP_RESET`` from its cleared status synchronizer,
       at the second cfg_clk edge of its reset, and takes no request in it.
     - the toggle probe and the ``cfg_rst_n`` sweep of ``test=response_at_reset``, the
       testbench case and planted fault ``toggle_cleared_at_once``
   * - 2
     - The specification said that a register reset returns the acknowledge to 0 at once;
       it does so at the third or fourth sclk edge after ``cfg_rst_n`` falls, through the
       table end's synchronizer of that reset.
     - low
     - The sentence was corrected.
     - this specification

The cases that showed no fault: no response bit changed within one sclk period of a
capture edge, every captured completion carried the data path's last finish, every read
returned its word or 0 with ``REFUSED``, every write counted at the SRAM was performed
once when acknowledged without ``REFUSED`` and at most once otherwise, and no handshake
control or SRAM enable was unknown after power-up from X with both resets. The same
testbench failed 15 of 300 trials on the copy with ECO 3's clearing put back. The stale
acknowledge after a short pulse was worked by hand: the acknowledge returns to 0 at the
sclk edge at which the flag is cleared, and the port can raise a new request only a whole
cfg_clk period after it has taken that 0. The reader did not simulate the configuration
load, the three-tap copy or a netlist.
