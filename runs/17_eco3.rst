Releases 1.4, 2.4 and 3.1: ECO 3
================================

Two faults of the register port's crossings were found by simulation against the
interface specification, with the register clock at 100 MHz and jitter, in the RTL that
releases 1.3, 2.3 and 3.0 share.

* After a short ``rst_n`` pulse (about 11 sclk cycles) a table write taken in the first
  cfg_clk cycle after ``rst_n`` rose was acknowledged with ``REFUSED`` and yet performed
  twice. The table end cleared with ``s_rst`` at once, the port only once ``DP_RESET`` had
  crossed its two-stage synchronizer, two or three cfg_clk edges late. The port then
  completed the write as refused and cleared its request toggle while the data path was
  already out of reset, and the data path took the cleared toggle as a new request. Pulses
  under about 7 ns could leave ``DP_RESET`` at 0 at every cfg_clk edge.
* ``cfg_rst_n`` at the end of a run's arming split the run's configuration. The run
  control loaded its copy at every edge of the arming, the start included, and the phase
  distribution took it one and two edges later, so a register reset between those edges
  gave a run the reset record delay with the programmed period and start phase.

Cause and fix
-------------

Both ends of the table handshake must see one reset, and each run must take its
configuration from one load. ECO 3 (eco/eco3_rtl.patch) makes the data path's reset
flag a four-phase request that the port acknowledges, holds the table end clear until the
data path has seen the port take the flag, and loads the run control's copy once, at the
edge at which the data path first sees ``RUN`` while idle (Bobwhite-CDR plan, section
ECO 3). The thirteen runs of the ECO 2 testbench passed on the patched copy unchanged, and
the four-state control check found no unknown control output or SRAM enable.

Layouts
-------

Each repaired release was laid out afresh. Figures are the flow's own reports at SS and
FF (router's timer) unless a sign-off is named. The first three rows are of the RTL patch
before the acknowledge fill (below), the last three of the final patch.

======================= ============ =========== ========== ============ ===================
run                     release      sclk setup  hold FF    overflow     area (util.)
======================= ============ =========== ========== ============ ===================
``eco3_first``          1.4          +27.9 ps    +13.4 ps   0            3,691.3 (53.6%)
``eco3_layout``         1.4          +70.0 ps    +14.2 ps   0            3,704.4 (53.6%)
``1g1b_eco3_layout``    2.4          +66.4 ps    +14.3 ps   0            3,716.9 (53.8%)
``taps3_eco3_first``    3.1          n/r         n/r        1 track      stopped at route
``taps3_eco3_layout``   3.1          +72.6 ps    +12.2 ps   0            3,322.0 (54.0%)
``eco3_fill``           1.4          +71.1 ps    +13.5 ps   0            3,704.3 (53.6%)
``1g1b_eco3_fill``      2.4          +66.3 ps    +14.9 ps   0            3,726.9 (53.8%)
``taps3_eco3_fill``     3.1          +57.2 ps    +13.7 ps   0            3,320.1 (53.95%)
======================= ============ =========== ========== ============ ===================

* Release 1.4 takes the area mapping of release 2.3. The unrecovered ECO 3 copy placed at
  54.06% of release 1.2's fixed core before the acknowledge fill and at 54.01% with it,
  against at most 54.0% within 0.05, so it plants no fault in release 1.4's sign-off;
  release 2.4's unrecovered copy places at 54.37%. With the mapping alone
  (``eco3_first``, release 2.3's revision b without its SLVT cones and setup-gate move,
  which the settings tied to the grade) the phase class fell to +27.9 ps
  (``slot_offset[1][1]`` to ``edge_base[16]``) and the loop to +95.9 ps
  (``integrator[1]`` to ``loop_step[4]``), both under 5% of their periods. Revision b now
  brings those means at either grade, and ``eco3_layout`` routed at +70.0 and +334.6 ps
  with 761 SLVT cells.
* Release 3.1's first route stopped at global route with one track of overflow at the
  east pin edge of delay-line bank 4 (x 88.4 um, y 32.5 um, capacity 7, usage 8, the
  write-data nets of the bank), the edge that release 3.0's record names as marginal. Its
  revision b holds back 0.15 of M2 to M7 instead of 0.2, and ``taps3_eco3_layout`` routed
  with no overflow and no router violation.
* Release 1.4's spare groups: with spreads of 7 and 8 um the stage could not place the
  flop of the group that the plan put in the delay-line channel (``spare_g37_flop``,
  ``spare_g35_flop``) within the spread. At 9 um all 38 groups placed, leaving 21 um of
  reach for the 30 um rule, which the spare check holds.

The final DEFs of releases 1.0 to 2.3 and 3.0, rebuilt with the changed settings, equal
the digests of run ``release_2_3``.

Acknowledge fill
----------------

A reading of the repair by someone with no part in it found that after ``cfg_rst_n`` the
port's status synchronizer restarts at its reset value, which reads as ``DP_RESET`` = 1,
and the acknowledge rose there with no data-path reset. An ``rst_n`` pulse falling just
after the third cfg_clk edge after ``cfg_rst_n`` rose took that acknowledge and released
the table end unseen, and a write taken at the fifth edge was refused and performed twice
(47 of 19,200 trials in the reader's sweep at 100 MHz, 18 at 25 MHz, none with the fix).
The acknowledge now waits until the synchronizer has refilled (``status_fill``), and the
three layouts were made again (rows ``_fill``). Design review, section ECO 3, keeps the
reader's table, with a torn read at a reset that meets a completion edge, present since
release 1.0 and left open.

The new layouts moved three own checks:

* Release 1.4's scan-chain check stopped at ``u_table_access.table_mode``, whose chain ran
  through a clock inverter (CKINVDCx20) that timing repair had placed as a rebuffer. The
  check now counts clock inverters as inverters, and the scan shift passes.
* Release 2.4's tree reached the sample registers 10.1 ps before release 1.2's at SS, over
  the 10 ps that the drop-in allows. One buffer in front of the sample registers of each
  leaf overshot:

  ============================== ============ ============
  sample registers against 1.2   SS           FF
  ============================== ============ ============
  no buffer                      -10.1 ps     -6.5 ps
  BUFx2 on all eight leaves      +47.7 ps     +20.9 ps
  BUFx6f on all eight leaves     +17.4 ps     +7.1 ps
  BUFx12f on all eight leaves    +13.2 ps     +5.8 ps
  BUFx12f on six leaves          +5.5 ps      +1.8 ps
  ============================== ============ ============

  A BUFx12f adds about 23 ps at SS, so six of the eight leaves, in name order, take one.
* Release 3.1's netlist fills release 3.0's frozen core to 53.95%, under the 54.0% within
  0.05 of the derivative's own rule. On a frozen outline utilization is held from above
  only, as for a drop-in, because nothing may be added to reach a size.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--release THREADS=8`` from a clean clone of 2f5ffd7
(``release_eco3_first``, 41 min 34 s) rebuilt every reference and release 1.4 with its own
checks, and stopped at release 1.4's sign-off:

::

    FAIL  faults       3 of 4 items passed, 335 s
            fail area_unrecovered: the command exited with 0 and did not print
            'utilization 54.06% of the fixed core against at most 54.0%'
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for bobwhite_cdr_eco3

The unrecovered netlist of the final patch fills 54.01%, inside the drop-in rule, so the
fault was removed from release 1.4's configuration. The same clone then ran each
configuration's whole sign-off with ``--record``, after the own checks of releases 2.4 and
3.1 there, which all passed:

=========================== ======== ====================================== ========
run                         release  verdict                                time
=========================== ======== ====================================== ========
``eco3_record``             1.4      SIGNOFF PASS, 30 checks                21 min
``1g1b_eco3_record_first``  2.4      FAIL on the goal ``cell_area_um2``     44 min
                                     (3,782.7 um2 with 34 spare groups
                                     against 3,764)
``1g1b_eco3_record``        2.4      SIGNOFF PASS, 30 checks, with the      44 min
                                     configuration of 21fb154
``taps3_eco3_record_first`` 3.1      FAIL on the fault                      32 min
                                     ``run_gate_closed_in_reset``
``taps3_eco3_record``       3.1      SIGNOFF PASS, 30 checks                36 min
                                     with the configuration of 25f0d91
=========================== ======== ====================================== ========

Release 2.4's goal on cell area counted the spare cells, whose number moves with each
layout, so its configuration drops it and keeps the own check of the area added after the
floorplan without spares. Release 3.1's fault with the run gates closed in reset ran its
control check on the copy made before the fault and passed; its configuration now makes
the copy again first. The release faults of releases 2.4 and 3.1 and the release bars were
not run on the corrected configurations in this session.

================================== =============== =============== ===============
figure                             release 1.4     release 2.4     release 3.1
================================== =============== =============== ===============
setup slack, func SS               +77.0 ps        +72.4 ps        +64.2 ps
hold slack, func FF                +11.4 ps        +13.7 ps        +13.5 ps
cells at synthesis                 19,274          19,583          17,425
power, sign-off workload           66.90 mW        73.26 mW        66.23 mW
mutants, all / control             29 / 17         29 / 17         30 / 17
coverage, lines / branches         98.02 / 97.22%  98.02 / 97.22%  98.02 / 97.22%
================================== =============== =============== ===============

The final DEFs of releases 1.0 to 1.3, 2.1, 2.3 and 3.0 rebuilt in the clone equal those of
run ``release_2_3``, and those of releases 1.4, 2.4 and 3.1 equal the ones built in the
working tree for the runs of the table above.

Testbench
---------

The ECO 3 testbench patch (eco/eco3_tb.patch) was written from the specification by
someone other than the RTL's author. Every run takes the register clock at a mean of about
10.05 ns, each period 10.002 to 10.096 ns from a generator that the seed starts, so its
edges meet sclk at every phase. ``access_after_reset`` sweeps 60 short ``rst_n`` pulses (1
to 31 sclk edges) with table accesses before, during, in the first cycle after and later
than each pulse, and 18 pulses around the end of a register reset. ``config_in_reset``
sweeps ``cfg_rst_n`` against a run's arming, a restart after a drain and a restart after
``rst_n``. The ECO 2 copy fails both runs (seed 1):

::

    config_in_reset:    BENCH FAIL at sclk edge 36659 (36660.000000 ns): first record of
                        the run from cycle 36639 presented 5 qclk edges after it, expected 25
    access_after_reset: BENCH FAIL at sclk edge 31108 (31109.000000 ns): STATUS DP_RESET
                        read 0, expected 1 after cfg_clk edge 3094

All thirteen runs pass on the ECO 3 copies at four and three taps and at 909 ps, at seeds
1 to 3 after the last change (1 to 8 before it), and the six failing cases of
tests/cases/bench_eco3 are caught. The sign-off's Verilator bench of the twelve
port-level runs passed for all three releases (quick checks, about 5 minutes each).

What the testbench leaves open:

* The first form of the configuration fault alone (``cfg_rst_n`` 0.2 ns after the
  ``RUN`` write, clearing the registers just before the start) did not fail on the ECO 2
  copy with the register clock at 10 ns or more: the clear came 1 to 4 sclk edges after
  the run's first cycle at every divider phase. The restart sweeps and the second form
  fail on it.
* The pulses around the end of a register reset all end refused, so that sweep never
  sees a served access.
* The list below of the old testbench's checks that the patch removes, narrows or widens
  is the patch author's; no second reader went through the patch.

=============================================== ============================== ==========================
old check                                       change                         specification
=============================================== ============================== ==========================
cfg_clk at 5 ns in ten runs                     about 10 ns in every run       Ports (100 MHz or slower)
refusal at once within 3 cycles                 at the accepting edge          Rules where requests meet
access taken after rst_n fell, refused          refused by edge C, no enable   Rules where requests meet
access in flight, at most one enable            served: exactly one; taken     Rules, SRAM enables
                                                after the fall: none
DP_RESET set at E, cleared 3 or 4 edges after   the flag, DP_RESET and the     Register port
rst_n rises                                     acknowledge modelled
record outputs checked while rst_n is low       at every qclk edge of the      Resets, Clocks
                                                data-path reset
delay-line write with a record                  a record written at a qclk     SRAM enables, Resets
                                                edge in reset is excused
no record without a run begun                   also a run that a pending      Run control
                                                restart began
DP_STATUS read checked once                     retried up to 8 times while    Register port
                                                DP_RESET may stand
short_runs' one-record search                   four tries by cfg_rst_n, then  Run control
                                                RUN written in rst_n
=============================================== ============================== ==========================
