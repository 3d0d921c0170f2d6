Testbench at the grade's period
===============================

Release 2.0 was not signed off because the testbench misjudged 38 STATUS reads of
short_runs at 908 ps. We corrected the testbench so that the grade's bench runs at its own
909 ps. The RTL, the ECO patch of the RTL and every layout are unchanged.

Cause
-----

* The expected ``DP_RESET`` followed ``rst_n`` alone, with a loose window of three cfg_clk
  edges after the fall and five after the rise. The register reset, which holds
  ``DP_RESET`` = 1 up to the third cfg_clk edge after ``cfg_rst_n`` rises, was not
  modelled. At 1.0 GHz the short_runs reads fell after that window, at 908 ps on its last
  edge.
* The testbench stepped in 1 ps, so a 909 ps clock was drawn at 910 ps and drifted from the
  testbench's own edge arithmetic.

Fix
---

* Every cfg_clk edge records the last sclk edge before it and the level of ``cfg_rst_n``,
  and every sclk edge the last cfg_clk edge before it. ``DP_RESET`` is expected exactly
  from these, with either value only at the one sclk edge by which the data path's reset
  synchronizer may release later (interface specification, Timing of a UI). The flag's
  edges are now stated in the interface specification, Register port.
* Table and ``DP_STATUS`` accesses take their refusal, acknowledge limit and ``REFUSED`` from
  the same model at the edge that accepts them. A request held over ``cfg_rst_n`` counts its
  limit from that edge.
* ``RUNNING`` must read 0 within the register reset's window and from the fourth cfg_clk edge
  after a run's last record left.
* The testbench and the probes step in 1 fs (``1ns/1fs``), in the simulator's default and in
  the sign-off's description. The grade's description takes 909 ps from the grade table.
  Each sclk and cfg_clk edge must sit within 10 fs of its numbered time.
* ``+cfg_period_ns`` sets the cfg_clk period.

Waits and bounds in the wrong clock
-----------------------------------

* ``stop_upper`` and ``start_upper`` after a ``CTRL`` write counted ``DRAIN_MARGIN`` from the
  sclk edge of the acknowledge, half a cfg_clk period after the edge that takes the write.
  They count from that edge now.
* ``stop_upper`` after ``cfg_rst_n`` counted from the fall, but ``RUN`` clears at the next
  cfg_clk edge. It counts from that edge now.
* The check that ``RUNNING`` is 0 "long after" a run counted 200 sclk edges. It counts cfg_clk
  edges from the fourth edge after the last record left.
* The table read held over ``cfg_rst_n`` was allowed a refusal within 60 and 100 sclk edges
  of the last record. It is now expected refused, since the port takes it where
  ``DP_RESET`` reads 1.
* ``check_running_fall`` found c1 from a time computed with reals. It takes it from the edge
  counts now.
* The one-record search of short_runs moved the ``cfg_rst_n`` fall one sclk cycle at a time,
  but ``RUN`` clears only at cfg_clk edges. It now steps one cfg_clk period and tries each
  divider phase.
* The release of ``cfg_rst_n`` was noted by a process that could run after a ``RUNNING``
  check begun in the same step. At 9.5 and 10.5 ns this check read the previous release and
  met the port in reset. The release is noted where the testbench raises ``cfg_rst_n``.

Probe at other cfg_clk periods
------------------------------

With ``+period_ns=0.909`` and ``+cfg_period_ns`` of 9.5 and 10.5, all twelve runs of the
probed testbench pass in the simulator. Before the last fix above, short_runs failed at
both periods::

    BENCH FAIL ...: STATUS read sampled cfg_clk edge 2607, wanted 2606
    BENCH FAIL ...: RUNNING check reached the register port after cfg_clk edge 2603

The same probe in Verilator was not run: our own Verilator build of the probed top did not
finish within 20 minutes.

Bad inputs
----------

================================================ ================== ============================
case                                             run                failure
================================================ ================== ============================
status_uncleared_by_register_reset.patch         resets             STATUS DP_RESET read 0,
                                                                    expected 1
dp_reset_rises_one_edge_late.patch               access_after_reset STATUS DP_RESET read 0,
                                                                    expected 1
dp_ready_two_edges_late.patch                    access_after_reset STATUS DP_RESET read 1,
                                                                    expected 0
================================================ ================== ============================

The previous testbench passed all three in every run. A release one sclk edge late, which
the window allows, passed. The edge check failed at sclk edge 0 with the testbench at
``1ns/1ps`` and 909 ps (``sclk edge 0 drawn 0.500 ps from its edge time``), which is no RTL
input and so has no case.

Cases for the corrected checks
------------------------------

Each corrected check that an RTL fault can separate now has a bad case in tests/cases/bench/.
The testbench of 0116e90 passes every one of them in all twelve runs, and ``make
check-bench-cases`` catches each.

========================================= ================== =====================================
case                                      run                failure
========================================= ================== =====================================
running_uncleared_by_register_reset.patch short_runs         STATUS RUNNING read 1 after cfg_clk
                                                             edge 3215, within three edges of
                                                             cfg_rst_n
running_echo_after_stop.patch             config_in_reset    STATUS RUNNING read 1 after cfg_clk
                                                             edge 3254, the fourth after the last
                                                             record left
run_clear_late_from_ctrl.patch            table_after_run    record 112 from cycle 16073
                                                             presented after the run was stopped
                                                             by edge 16071
run_set_late_from_ctrl.patch              table_after_run    run started at cycle 15641, allowed
                                                             15614 to 15640
remote_waits_for_status.patch             resets             access 0x1040 acknowledged after 6
                                                             cfg_clk cycles, refused with limit 3
cut_short_not_refused.patch               access_after_reset STATUS REFUSED read 0, expected 1
========================================= ================== =====================================

* The first case shows ``RUNNING`` through a synchronizer that the register reset does not
  clear. The second shows it again from 8 to 15 cfg_clk edges after it fell, which the old
  rule of 200 sclk edges after the last record did not reach.
* In our runs the last record of a stop by ``CTRL`` lies 18 to 22 sclk edges inside the new
  ``stop_upper``, and the first cycle of a start by ``CTRL`` 14 to 17 edges inside the new
  ``start_upper``. The old bounds lay 3 edges further out at a cfg_clk period of 5 ns and 5 at
  10 ns. The two patches delay only what a ``CTRL`` write does to ``RUN`` in the data path
  (the clear by 20 sclk cycles, the set by 16), because a plain delay of ``RUN`` also fails the
  start after ``rst_n`` in div_sync or the one-record search, in both testbenches.
* remote_waits_for_status.patch holds table and ``DP_STATUS`` requests until the status
  synchronizer has filled after ``cfg_rst_n``. The read held over ``cfg_rst_n`` is then served,
  6 cfg_clk cycles after the edge at which the port must take and refuse it.

These corrected checks have no case:

* ``stop_upper`` after ``cfg_rst_n`` now counts from the next cfg_clk edge instead of the fall.
  This only moves the bound later, so no RTL fault can pass the old check and fail the new.
* The one-record search of short_runs reaches every cfg_clk edge that the old search reached
  at divider phase 0, and tries three more phases. We found no fault that passes the old
  search and fails the new. A stop 3 sclk cycles later, which every bound allows, failed the
  old search (``no RUN pulse gave a run of one record``) and passes the new one, so the change
  removed a spurious failure.
* The limit of the held read, apart from its refusal. A patch that refuses the held read but
  acknowledges it 4 cycles after the edge that takes it failed both testbenches. The old one
  caught it through its window of 100 sclk edges after the last record, which the acknowledge
  missed by one edge.

Access in flight at rst_n
-------------------------

access_after_reset calls ``access_at_data_reset`` once. It raises a read of coefficient
word 0x1114 and then a write of word 0x1324, and drops ``rst_n`` 3 and 4 sclk edges after the
cfg_clk edge that takes each request (interface specification, Rules where requests meet).
At the 1.0 GHz grade the read was taken at cfg_clk edge 3370, ``rst_n`` was low from sclk
edge 16856, and the acknowledge came at cfg_clk edge 3373 with data 0.

For both accesses the testbench checks data 0, the acknowledge within 24 cfg_clk cycles of the
edge that takes the request, ``REFUSED`` in the next ``STATUS`` read, and that ``rst_n`` fell
before the acknowledge. After the release the written word must read back as the old or the
new word, and the model takes whichever it finds. In every run so far the write was
performed. The SRAM probes log both accesses as not served, so they allow at most one enable
for each. cut_short_not_refused.patch leaves ``REFUSED`` clear when the data-path reset ends a
remote access, and the testbench before this test passed it.

Verilator at the grade's period
-------------------------------

We ran the sign-off's own build of bobwhite_cdr_tb (Verilator with ``--timing`` and a 1 fs
step, from ``signoff run ... --only design,bench``) with ``+period_ns=0.909`` and
``+cfg_period_ns`` of 9.5 and 10.5. All 24 runs pass, each in under 0.7 s. The workload run
takes 49,229 sclk cycles at 9.5 ns and 53,543 at 10.5 ns. The hang of our earlier hand-made
build of the probed top was not looked into, and the probed top was not run in Verilator.

Figures
-------

==================================== ============== ==============
figure (release 2.0)                 before (908)   after (909)
==================================== ============== ==============
bench_ui_per_sclk                    3.9996         3.9996
bench_cycles                         53,925         53,879
==================================== ============== ==============

Releases 1.0 and 1.1 keep ``bench_cycles`` 47,465 and 49,965 and 3.9996 UIs per sclk cycle.

Not checked
-----------

* The grade's bench item first failed only on its row of tb/pending for short_runs, which no
  longer failed. The row went with those of the grade's gate-level, coverage and mutant
  checks, and run ``release_2_1`` passed all four at 909 ps (runs/runs.rst).
* ``RUNNING`` is not modelled from the data path's edges, only at c1, c4 and from c4 on.
* An access in flight when ``rst_n`` falls is made for coefficient tables only, 3 and 4
  sclk edges after the edge that takes it. No run makes one to the jitter table.
* No run has yet seen a write cut short by ``rst_n`` that was dropped.

Review findings
---------------

We went over the corrected testbench and probes again and changed six of their rules.
Each change has its own commit, and the bad cases are listed in tests/cases/bench/cases.txt.

* ``stop_upper`` after ``cfg_rst_n`` counted ``DRAIN_MARGIN`` from the next cfg_clk edge.
  The specification does not say at which edge of the register reset ``RUN`` clears, so the
  bound counts from the fall of ``cfg_rst_n`` again, as in 0116e90.
  run_clear_late_from_register_reset.patch clears ``RUN`` at the third cfg_clk edge of the
  register reset and passed the previous form. A clear at the second edge passes both forms,
  because its last record starts one sclk edge inside the bound.
* ``RUNNING`` was checked after a run only from c4 of a run that ended through its records.
  It must now read 0 wherever the model gives ``DP_RESET`` = 1 after the data path's reset,
  from the release of ``rst_n`` while ``RUN`` is clear, and more than 200 sclk edges after a
  ``RUN`` pulse that gave no record. running_held_in_data_reset.patch holds ``RUNNING``
  through the data-path reset and passed the previous form. The check after a pulse without
  records has no case.
* ``stop_lower`` and ``start_lower`` after a ``CTRL`` write count from the sclk edge before
  the cfg_clk edge that takes the write, and ``stop_lower`` after ``cfg_rst_n`` from the sclk
  edge before the first cfg_clk edge after the fall. run_clear_seen_before_accept.patch lets
  the data path see the clear of ``RUN`` from the raised request. A start seen from the
  raised request passes both forms, because the run's first cycle follows its arming.
* cfg_clk starts 0.2 sclk periods late, so that no cfg_clk edge coincides with an sclk edge
  at 1.0 and 0.909 ns with cfg_clk at 5, 9.5, 10 and 10.5 ns. The edge-step check includes
  the start. At 1.0 ns and 5 ns the start bound of a ``CTRL`` write now counts the sclk edge
  that used to share the accepting edge, one edge later. run_set_late_from_ctrl.patch
  therefore delays the set by 20 sclk cycles instead of 16, and it is now caught by the
  previous form too.
* The ECO 1 probe vetoes a jitter-table read in the data-path reset again, also at an
  arming edge. We made no bad case for it.
* The probes allow the delay line's write entry to follow a data-path release at the second
  or third sclk edge after ``rst_n`` rises. We made no bad case for it.

The start offset changed no figure of the sign-off. Only the cycle counts of three runs
moved:

======================= ======== ========
run                     before   after
======================= ======== ========
workload (bench_cycles) 47,465   47,465
low_rate                30,410   30,390
table_after_run         18,015   18,010
access_after_reset      17,490   17,485
======================= ======== ========

``ui_per_sclk`` (3.9996) and every latency figure are unchanged. The idle window that the
ECO 1 copy of the testbench prints moved on the grade alone, with its period: from 46,680
and 48,950 ns at 908 ps to 46,691 and 48,962 ns at 909 ps.

Before the offset, low_rate at 1.0 ns with 9.5 ns and restart_drain at 1.0 ns with 10.5 ns
failed (``STATUS read sampled cfg_clk edge 4403, wanted 4402``). With an offset of 0.1 or
0.3 sclk periods, short_runs at 0.909 ns and 10.5 ns failed (``no RUN pulse gave a run of one
record``), so the one-record search still depends on the phase of the two clocks.

Not checked:

* The probes allow either write entry at each qclk edge that the later release moves, and do
  not require the same choice for the whole of one release.
* The ECO 1 veto and the release freedom have no bad case.
