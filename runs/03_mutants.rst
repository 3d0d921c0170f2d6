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
a clock gate's test enable stuck at 1         ``short_runs``: delay 256 after a long
                                               run shows no old entry
request synchronizer reset value (control)     ``access_after_reset``: table read in the
                                               first register cycle after ``rst_n``
============================================== =========================================

Each new check was seen to fail once, on its mutant or on a deliberately wrong
expectation, and passes on the design. The two runs added take about 0.4 s together.

================= ================== ================== ==================
figure            ``second_signoff`` ``third_signoff``  ``fourth_signoff``
================= ================== ================== ==================
commit            00a7055            56b1703            1da6140
all               23 of 30 (77%)     28 of 30 (93%)     28 of 30 (93%)
control           15 of 20 (75%)     16 of 20 (80%)     17 of 20 (85%)
testbench runs    10                 11                 12
================= ================== ================== ==================

Five mutants still survive, and none of them changes a port behaviour that the
specification defines:

* The jitter table's chip enable and interpolator 4's SRAM enable stuck at 1 only add
  reads of an idle SRAM, whose data no output uses.
* ``INT_START`` copied outside the arming state: the copy can differ only when
  ``cfg_rst_n`` clears the register during the start, and ``cfg_rst_n`` also clears
  ``RUN``, so the run ends before any step that uses the integrator reaches an active
  cycle.
* The loop delay setting copied at every loop edge instead of the first: the value
  copied is the same constant throughout a run.
* Interpolator 4's table owner updated on the opposite condition: it differs only
  between table accesses, and read data is sampled only at the end of one.

These were argued from the RTL and the specification, not proved.
