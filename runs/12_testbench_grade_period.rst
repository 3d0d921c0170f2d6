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

* The grade's bench item failed only on the row of tb/pending for short_runs, which no
  longer fails and must be removed.
* Coverage, mutants and gate-level runs of the grade were not run.
* ``RUNNING`` is not modelled from the data path's edges, only at c1, c4 and from c4 on.
* An access in flight when ``rst_n`` falls is not made by any run.
