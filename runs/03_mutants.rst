Mutants
=======

The sign-off draws 30 mutants over all modules and 20 in control logic, and the
testbench must catch 26 and 14 of them. The second whole sign-off (``second_signoff``,
commit 00a7055) caught 23 of 30, so the check failed:

::

    fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)

The RTL was left alone. Each survivor was traced to the behaviour that it breaks, and
the testbench got a check of that behaviour at the ports.

============================================== =========================================
survivor                                       test that now shows it
============================================== =========================================
coefficient read-back, one data bit stuck      ``table_after_run`` reads back words of
                                               all eight tables after the run
slip limit moved by one phase unit             ``low_rate`` holds the base at exactly
                                               -8.0 samples (no slip), then one unit
                                               below (exactly one slipped record)
window bit of an edge tap in the older cycle   ``low_rate`` with the edge taps of slot 2
                                               reaching into the older cycle
record crossing valid out of reset inverted    output monitor fails on a record while
                                               no run has begun; ``short_runs``
a clock gate's test enable stuck at 1          ``short_runs``: delay 256 after a long
                                               run shows no old entry
request synchronizer reset value (control)     ``access_after_reset``: table read in the
                                               first register cycle after ``rst_n``
============================================== =========================================

Each new check was seen to fail once, on its mutant or on a deliberately wrong
expectation, and passes on the design. The two runs added take about 0.4 s together.

================= ================== ================== ================== ==================
figure            ``second_signoff`` ``third_signoff``  ``fourth_signoff`` ``bench_final``
================= ================== ================== ================== ==================
commit            00a7055            56b1703            1da6140            2076530
all               23 of 30 (77%)     28 of 30 (93%)     28 of 30 (93%)     30 of 30 (100%)
control           15 of 20 (75%)     16 of 20 (80%)     17 of 20 (85%)     17 of 20 (85%)
testbench runs    10                 11                 12                 12, and the same 12
                                                                           with SRAM probes
================= ================== ================== ================== ==================

``bench_final`` is ``--only bench,mutants,coverage`` with the probed testbench as an extra
bench, so its counts include that bench. By the testbench alone, which is what counts at a
release, the same run catches 28 of 30 (93.3%) and 17 of 20 (85%).

The run's lines:

::

    PASS  bench        16 of 16 items passed, 358 s
    PASS  coverage     3 of 3 items passed, 442 s
            note: lines: 96.9% by the design's own bench alone, which is what binds at a release
            note: branches: 95.6% by the design's own bench alone, which is what binds at a release
    PASS  mutants      2 of 2 items passed, 512 s
            pass all: 100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
            pass control: 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

Coverage is 96.9% of lines (617 of 637) and 95.6% of branches (263 of 275), against the
specification's bars of 90% each. A first run of the same checks on commit 39a0cde had
262 branches: the ``RUNNING`` reads moved the jitter-table writes of ``test=low_rate`` onto
one hclk phase, so no write waited for the table's clock (table_access.sv line 127). A
pause of one cfg_clk cycle after every 64 words brought the branch back. The 12 runs take
2.5 s in the sign-off's build. Mutants 22 and 28 are caught by the probed bench, first in
``test=config_in_reset``.

The run on commit 5f5e1bf gave the same counts but showed a fault of the checker itself:
in the sign-off's build the probed top, which then followed the runs by watching the
testbench's model handle at every sclk edge, saw two run spans per record (4112 in
``test=workload``, where the simulator saw one), so the last span stayed open and allowed
enables after the run. Commit 2076530 has the testbench keep the list of run spans as it
aligns and ends each run, the check reads that list, and a run left open at the end of a
test fails. Both builds now see the same runs.

After ``fourth_signoff`` five mutants survived (numbers as in the mutant list):

========== =========================================================================
mutant     change
========== =========================================================================
22 (all)   the jitter table's chip enable stuck at 1 at the macro pin
28 (all)   interpolator 4's registered SRAM enable stuck at 1
95         ``state == ARMING`` inverted for the run control's copy of ``INT_START``
97         ``loop_start`` inverted as the load condition of the loop's delay setting
102        ``table_mode && table_enable`` inverted as the load condition of
           interpolator 4's table owner
========== =========================================================================

SRAM enables
------------

Mutants 22 and 28 only add reads of an idle SRAM, whose data no output uses, but each read
costs the macro's power. The specification now states when each SRAM is enabled (SRAM
enables in the interface specification), and every run checks all 17 macros against it.

The enables cannot be seen at the ports, so they are probed inside the design. The probes
sit on the pins of each macro model: ``clk``, ``ce_in``, ``we_in`` and ``addr_in`` of the
coefficient and jitter tables, and ``wclk``, ``wen_in``, ``waddr_in``, ``ren_in`` and
``raddr_in`` of the eight delay-line banks. They are bound into the models by module name
in tb/sram_probes.sv, because the models stand as instances of the same modules in the RTL
and in the flattened netlist that the mutant check simulates, where the RTL's instance
names are gone. The testbench itself stays at the ports, as the sign-off's bench rules
require for the gate-level runs. So tb/sram_probes.sv adds a second top,
``bobwhite_cdr_probed_tb``, which holds the testbench and checks, at the end of each run,
the probes' record against the runs that the testbench aligned and against its log of
register accesses. The sign-off runs it as an extra bench with the same 12 runs, so the
mutant and coverage checks include it and the bench check does not. ``make bench`` runs
it in the simulator (about 8 s for all 12 runs on four threads).

A record is presented D+1 qclk edges after its write to the delay line. The checker uses
this figure, which the specification now states and which the RTL was seen to meet in
every run, to pair writes with presented records.

RUNNING
-------

The testbench bounded the fall of ``RUNNING`` only loosely before. It is now checked
through the register port in every run that stops the data path. The port accepts a
request at the cfg_clk edge after the one at which it is raised, and a ``STATUS`` read
returns ``RUNNING`` as it stood after the edge before that, so a read can be placed on
any single cfg_clk edge. After each stop, once the testbench sees the qclk edge at which
the last record leaves, it reads ``STATUS`` so that one read samples the first cfg_clk edge
after that qclk edge, which must show 1, and a second read samples the fourth, which must
show 0. Each read checks that it sampled the edge it was placed on. No internal point is
probed for ``RUNNING``.

A restart before the drain ends is checked at the first edge only, and a stop by
``cfg_rst_n`` is checked only where the register port has left reset by then (the
specification gives both cases). Over the 12 runs, 22 stops were checked at both edges.
The ``cfg_rst_n`` stop of ``test=resets`` falls within the register port's own reset and
is reported by the run as not checked.

Seen to fail
------------

Each new check was seen to fail on a patched RTL, and ``make check-bench-cases`` applies
each patch to a copy of the RTL and requires the named run to fail with the named message:

=========================== ================ =============================================
patch (tests/cases/bench)   run              failure
=========================== ================ =============================================
jitter_enable_stuck.patch   ``short_runs``   jitter table enabled outside its runs and
                                             accesses (mutant 22 on all runs)
table_enable_stuck.patch    ``short_runs``   coefficient table enabled outside every active
                                             cycle and access (mutant 28, all eight tables)
running_early.patch         ``short_runs``   ``RUNNING`` 0 at the first cfg_clk edge after
                                             the last record left (drain ignores the line)
running_late.patch          ``workload``     ``RUNNING`` still 1 at the fourth cfg_clk edge
                                             (two more register stages on ``RUNNING``)
=========================== ================ =============================================

The delay-line and jitter-gate parts were also seen to fail on temporarily wrong edge
figures in the checker (a coefficient read at m+2, a jitter gate closing at m_e+12 and a
write D+2 qclk edges before presentation), each in ``test=workload`` and
``test=short_runs``. Those edits were not kept. The probed bench then catches mutants 22
and 28 in the sign-off's own mutant runs.

The three other survivors
-------------------------

No port or register read can show mutants 95, 97 and 102. The reasons below are argued
from the RTL and the specification, not proved.

* Mutant 95. The run control's copy of ``INT_START`` is taken at every sclk edge outside
  arming instead of during arming. Configuration writes are refused while ``RUN`` or
  ``RUNNING`` is 1, so the two copies can differ only when ``cfg_rst_n`` clears the
  register after arming. The integrator loads the copy at loop edge 0, the first hclk
  edge at or after m_s+9, so the cleared value is loaded only if the register was cleared
  at least two sclk edges before that. The same reset clears ``RUN``, which reaches the
  run control two sclk edges later, and the run then stops at a record boundary no later
  than m_s+12, so its last active cycle is m_s+11 at the latest. The integrator first
  enters a step at loop edge 1, no earlier than m_s+11, and that step is applied to the
  cycle after it, no earlier than m_s+12. So no active cycle, record or ``DP_STATUS``
  count changes. A simulator experiment that was not kept swept the ``cfg_rst_n`` delay
  from 0 to 39 sclk cycles after the ``RUN`` write with ``INT_START`` = -30000, and the RTL
  with the mutant applied gave the same records as the RTL. The argument rests on a margin
  of about one sclk cycle in the depth of the ``RUN`` synchronizer.
* Mutant 97. The loop takes its copy of ``LOOP_DELAY`` at every loop edge except edge 0,
  instead of at edge 0 alone. The run control's value that it copies is loaded during
  arming and held until the next arming, and the loop clock runs from arming on, so the
  copy taken at the loop edge before edge 0 already holds the run's value and every later
  copy equals it. A proof needs the invariant that the run control's value is constant
  from arming to the next arming, which the sign-off's bounded proof did not reach.
* Mutant 102. Interpolator 4's owner bit, which gates its table word onto the read-back
  bus, is loaded at every sclk edge except the access strobe, instead of at the strobe
  alone. It follows the table select, which is loaded at each new request and held until
  the next. At the strobe edge the mutant keeps the previous owner, and it takes the new
  one at the next edge, two edges before the read word is sampled at the third edge after
  the strobe, so both give the same read data. Between accesses the bus is not sampled.

Not checked
-----------

* The three-tap build's coefficient macro (``fakeram7_64x21``) has no probe, since the
  testbench runs with four taps.
* Reads of the jitter table during a data-path reset are allowed by the checker but not
  required, because no run resets the data path after a run with jitter.
* The probed bench does not count at a release, where the testbench alone catches 28 of
  30 and 17 of 20, as before.

Behaviours found while writing the rule
---------------------------------------

These are in the RTL and in the specification's SRAM rule as the RTL has them. They were
left as they are, since the RTL is frozen, and they affect power only.

* The delay line writes the flag quarter of one entry at every qclk edge, also while the
  data path is idle or in reset, and once a run with a delay other than 0 has begun it
  reads four banks at every qclk edge until the next run, idle or not.
* The jitter table is read at every hclk edge of a data-path reset when the last run had
  jitter enabled.
* All eight coefficient tables are read in every active cycle, including the tables of
  slots that the cycle does not take (one or two slots at 8 samples per UI).

One behaviour of the register port was also seen in the experiment above. A ``STATUS``
read accepted at the third or fourth cfg_clk edge after ``cfg_rst_n`` rises returns
``DP_RESET`` = 1 and ``RUNNING`` = 0 while the data path runs, because the status
synchronizer leaves reset with the port and needs two more edges to pass the data path's
state. The specification says such
an access is served normally and that ``DP_RESET`` is 1 while the data path is in reset,
so the two disagree for those two edges. The specification's ``RUNNING`` rule now allows
for it, and the ``DP_RESET`` part is left open.

Release 2.1
-----------

At the release bars only the testbench counts, and five mutants survive it. We ran the
mutant check on commit 0116e90 with::

    signoff run signoff/bobwhite_cdr.toml --only mutants --out build/signoff/mutants_release

The sign-off takes ``--release`` only for a whole run, so the release figures are the
check's own counts by the testbench alone, which it prints beside the counts with the
probed testbench. Its mutant list has the same numbers as the table above:

::

    PASS  mutants      2 of 2 items passed, 240 s
            note: all: 93.3% by the design's own bench alone, which is what binds at a release
            note: control: 85.0% by the design's own bench alone, which is what binds at a release

======= =================================================== ============================
mutant  place and change (mutant list)                      answer
======= =================================================== ============================
22      rtl/jitter_table.sv:11, ``ce_in`` of the jitter     killed at the ports,
        table stuck at 1                                    ``table_after_run``
28      rtl/interpolator.sv:42, ``sram_enable`` of          probed testbench only
        interpolator 4 stuck at 1
95      rtl/run_control.sv:196, ``state == ARMING``         argument
        inverted for ``int_start``
97      rtl/loop_filter.sv:60, ``loop_start`` inverted for  argument, no proof closed
        ``delay``
102     rtl/interpolator.sv:51, ``table_mode &&             argument, no proof closed
        table_enable`` inverted for interpolator 4's
        ``table_owner``
======= =================================================== ============================

Each mutant is written as an RTL patch in tests/mutants (``22.patch`` and so on), which is
applied to a copy in the build folder and never to rtl/.

Mutant 22 writes the jitter table
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The record above took mutant 22 for extra reads alone, but it also writes. The two table
ports share the request's word, write flag and write data, and the loop's jitter table sees
``table_mode``, which is 1 during a coefficient access as well. With ``ce_in`` stuck at 1
the macro takes every hclk edge of a coefficient write as a write, so word f of coefficient
table j also lands in jitter word 64 * (j mod 4) + f, with all 32 bits of the write data.
The testbench loaded the coefficients before the jitter table and never read a jitter word
after a coefficient write, so the port check missed it.

The new task ``check_tables_apart``, called at the end of ``test=table_after_run``, writes
jitter word 73 (0x2124), reads word 9 of coefficient table 5 (0x1524), writes that word again
with its own taps and bits 31:28 set, and reads jitter word 73 back. Each access is checked
by the testbench's usual register checks. On the RTL with ``tests/mutants/22.patch`` the run
fails with::

    BENCH FAIL at sclk edge 17999 (18000000): jitter word 0x2124 read 0xffe14eff, expected 0xa5c30f96

``make check-bench-cases`` lists the existing ``jitter_enable_stuck.patch``, which is the same
change, against ``table_after_run`` with this message too. The four accesses add 120 sclk cycles
to the run, and the 12 runs still pass in the simulator, on the release 1.1 copies
(``make bench-eco1``) and in the sign-off's own mutant run below.

Mutant 28 shows at no port
~~~~~~~~~~~~~~~~~~~~~~~~~~

Mutant 28 reads coefficient table 4 at every sclk edge. The write pin keeps its own register,
so no word is written that was not written before. The extra reads reach only:

* the interpolator's coefficient register, whose products belong to cycles that are not
  active. The phase detector masks their slots with the active flag and the packer takes
  active cycles alone, so no vote and no record changes.
* the read-back bus, which holds table 4's word only while the owner bit is set. During an
  access ``table_mode`` holds the access's address on the macro, so a read at every edge
  gives the same word until the response is taken three edges after the strobe.

No port or register read can show it, and the SRAM models were not changed to make it
visible. What it breaks is the specification's SRAM rule (SRAM enables in the interface
specification) and so the block's power. The probed testbench catches it at the macro's
``ce_in``, first in ``test=reset_phase`` in this run's list (the record above named
``config_in_reset``, which comes later in the run order). An equivalence proof cannot
answer it, because the SRAMs are compared at their pins and ``ce_in`` differs by
construction.

Mutants 95, 97 and 102
~~~~~~~~~~~~~~~~~~~~~~

We tried to prove each of the three equal to the RTL with the equivalence checker. A patched
copy is synthesized as the design is and compared with the unchanged RTL at every port and
SRAM pin, from a reset of both domains. A comparison register by register cannot pass,
because each mutant leaves its own register with another value in reachable states (the
copy of ``INT_START`` after a register-domain reset, ``delay`` while the loop is idle, and
the owner bit between accesses). The registers are therefore left free and the comparison
is sequential, which is the checker's own mode for this. ``make check-mutant-proofs`` runs
the list in tests/mutants/proofs.txt and passes only on the verdict that each line states.

============================ =================== ==========================================
patch                        expected            outcome
============================ =================== ==========================================
97.patch                     equal               no answer (exit 2) after 627 s
102.patch                    equal               no answer (exit 2) after 677 s
95.patch                     equal               no answer (exit 2) after 633 s
owner_never_set.patch        different           different (exit 1) at ``cfg_rdata``, 33 s
============================ =================== ==========================================

The bad case clears the owner bit of the four edge tables, so a read of tables 4 to 7
returns 0 at ``cfg_rdata``. No proof closed, so the three stay arguments, as stated under
"The three other survivors" above, and ``make check-mutant-proofs`` fails on them until one
does.

For mutant 95 the argument rests on a margin of about one sclk cycle, so we repeated the
simulator sweep with a ``div_sync`` pulse added, which can move the record boundary at which
the run stops by up to three cycles. The sweep took every divider phase at the ``RUN``
write, ``cfg_rst_n`` from 0 to 23 sclk cycles after the write and the pulse from 4 to 27
cycles after it, with ``INT_START`` = 30000 and the register clock at 5.0 ns and at 5.3 ns
so that ``cfg_rst_n`` met every sclk phase. Of 2,304 runs at each period, the mutant loaded
another integrator start in 830 (788 at 5.3 ns). In most of those the run's active flag was
last set up to three sclk edges after loop edge 0, and in 21 runs four edges after it. No record differed between the RTL and
the mutant. The sweep was not kept, because it reads the design's internal state for these
counts and is far too long for the testbench.

Mutant 99 at the 1.1 GHz grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Mutant 99 (rtl/level_synchronizer.sv:15) resets the first stage of the table-access request
synchronizer, ``u_table_access.u_request_sync``, to 1. When the data-path end leaves its
clear, the second stage takes that 1 while ``request_seen`` is 0, so the end performs the last
request again with the request fields that the register end still holds. It then sees the
toggle back at 0 and performs it a second time. For a coefficient read the acknowledge
toggle is 1 from the fifth to the tenth sclk edge after the clear, with the other word's data
on the response. The register end ignores the toggle while idle, so the port only shows it
when a read is taken early enough for its acknowledge synchronizer to sample that window.

In ``test=access_after_reset`` the first served read after ``rst_n`` is taken at the first
cfg_clk edge with ``DP_RESET`` clear, and its acknowledge synchronizer samples the toggle at
the edge before, at which ``DP_RESET`` clears one cfg_clk period after the first edge that
sees the data path's release. At 909 ps the window closes 0.9 ns before it, so all 12 runs pass. At 1.0 ns every
cfg_clk edge of the run falls on an sclk edge, and the toggle falls at the very edge that
samples it, which takes the value from before the edge. The run catches the mutant there
with no margin.

A register reset clears the same end, and its clear follows the port's release at a cfg_clk
edge, so the window no longer depends on the phase of the two clocks. The task
``read_after_register_reset``, called from ``test=access_after_reset``, reads word 0x1608,
pulses ``cfg_rst_n`` and reads word 0x1234 at the fifth cfg_clk edge after ``cfg_rst_n``
rises, the first edge that serves it (Rules where requests meet in the interface
specification). The read must return its own word, and the task fails if the read was taken
at another edge or refused. It does this at both parities of the release edge, because at
909 ps the cfg_clk edges meet sclk at two phases in turn. The edge that samples the
acknowledge for that read lies inside the window, 2.0 ns after its start and 3.0 ns before
its end at 1.0 ns, and 2.9 ns and 1.7 ns at 909 ps. On the mutant the run fails with::

    BENCH FAIL at sclk edge 19025 (17295.000000 ns): coefficient word 0x1234 read 0x00004f80, expected 0x0fe1ce7e

and it fails the same way in the simulator at sclk periods from 0.85 to 1.1 ns. The margin
holds only while cfg_clk lies between four and six sclk periods, so the check is sensitive at
the 5 ns cfg_clk of this run and would not be at the 10 ns of ``test=resets``.
``make check-bench-cases`` lists the mutant as ``request_stage_resets_high.patch``.

=========================================== ======================== ========================
testbench alone, mutant 99                  before                   after
=========================================== ======================== ========================
12 runs, simulator, sclk 1.0 ns             caught, 0x1010 read      caught, 0x1010 and
                                            0x0000cf7f               0x1234
12 runs, simulator, sclk 909 ps             survives                 caught, 0x1234 read
                                                                     0x00004f80
mutant check of the grade, mutant list      not run here             caught by
                                                                     ``access_after_reset``
=========================================== ======================== ========================

The grade's mutant check ran with::

    signoff run signoff/bobwhite_cdr_1g1.toml --only mutants --out build/signoff/m99_1g1

::

    FAIL  mutants      2 of 3 items passed, 536 s
            fail pending/run: nothing fails under the pending row bobwhite_cdr_1g1:mutants:run: remove the row
            note: all: 96.7% by the design's own bench alone, which is what binds at a release
            note: control: 85.0% by the design's own bench alone, which is what binds at a release

Its survivors are 95, 97 and 102, and its run of mutant 99 is the testbench's own top. The one
failing item is the pending row of tb/pending, which expects the grade's mutant runs to fail
and which was left as it is.

Counts
~~~~~~

============================== ====================== ======================
testbench alone (release)      ``mutants_release``    ``mutants_after``
============================== ====================== ======================
commit                         0116e90                3fde35e
all                            28 of 30 (93.3%)       29 of 30 (96.7%)
control                        17 of 20 (85.0%)       17 of 20 (85.0%)
with the probed testbench      30 of 30, 17 of 20     30 of 30, 17 of 20
============================== ====================== ======================

``mutants_after`` is the same command with ``--out build/signoff/mutants_after``. Its mutant
list gives mutant 22 as caught by ``test=table_after_run`` of the testbench, and 28 as
caught by the probed testbench in ``test=reset_phase``.

Not checked
~~~~~~~~~~~

* No whole sign-off with ``--release`` was run, so the release counts are the mutant
  check's own figures by the testbench alone.
* The target was run on one-line lists, for mutant 95 and for the bad case. Mutants 97 and
  102 were run by hand with the same job on the same synthesized copies, because the full
  list takes about 45 minutes. The target as committed will fail on the three mutants.
* The specification does not say in so many words that a coefficient access leaves the
  jitter table alone. The testbench checks it as part of each table holding its own words.
