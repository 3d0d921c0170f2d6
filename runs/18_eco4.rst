Releases 1.5, 2.5 and 3.2: ECO 4
================================

The register port registers the data path's response (``u_table_access.response_data``
and ``response_refused``) without a synchronizer, at the cfg_clk edge after its
acknowledge synchronizer shows the toggle. Releases 1.4, 2.4 and 3.1 cleared that
response at E, the first sclk edge of a data-path reset, even when the table end had
finished the access and the port was about to take it. Worked by timing on release 1.4's
RTL (a read of coefficient word 0x1014 = 0x0FFFFFFF, the port's capture edge 0.05 to
0.95 ns after E, each response bit on its own delay within the one-sclk-period bound):

==================== ============= ==========
E before the capture read data     ``REFUSED``
==================== ============= ==========
0.05 ns              0x0FFFFFFF    0
0.4 ns               0x0FFFF800    0
0.8 ns               0x0E000000    0
0.95 ns              0             1
==================== ============= ==========

A zero-delay simulation takes the cleared word and reads a refusal, so no earlier run saw
it. The ECO 3 design review had listed it as an open weakness (section ECO 3, row 2).

Cause and fix
-------------

ECO 4 (eco/eco4_rtl.patch, after the ECO 3 patch) loads the response only at the edge
that acknowledges an open request, clears it at no reset, and leaves the acknowledge
toggle as it stood through a data-path reset until the data path has seen the port take
``DP_RESET`` (``u_run.reset_taken``). An access cut before the table end finished it is
still refused at edge C; one that it finished before E now completes with its word or
with ``REFUSED``, whichever the port sees first (Bobwhite-CDR plan, section ECO 4;
interface specification, Rules where requests meet).

A reading of the repair by someone with no part in it ran the port, the table end and the
run control with a delay of 0 to 1 ns drawn on every crossing (2,700 trials, 4,778
accesses, 2,851 ``rst_n`` and 724 ``cfg_rst_n`` pulses). It found the response repair
sound and one older fault of the same kind in the register reset. The port cleared its
request toggle at the first cfg_clk edge of its reset, while the table end is held clear
only two sclk edges after its own synchronizer takes the reset. With ``cfg_rst_n`` falling
less than about 0.8 ns before a cfg_clk edge, the toggle at 1 and 1 ns on the reset's path,
the table end took the fall as a request and performed the last finished write again
(19 of 60 offsets), or finished a ``DP_STATUS`` read again. The port now clears the
toggle with ``DP_RESET`` from its cleared status synchronizer, one cfg_clk edge later,
and takes no request in its reset. The same reading found the specification's sentence on
the register reset's clear of the acknowledge wrong ("at once"), now corrected.

Testbench
---------

The ECO 4 testbench patch (eco/eco4_tb.patch, written from the specification by someone
other than the RTL's author) adds the run ``response_at_reset`` and three probes to the
probed testbench:

* every kind of remote access (coefficient and jitter reads and writes, ``DP_STATUS``
  reads) with E placed at each sclk edge from one after the completing edge back to the
  acceptance, 33 to 37 trials a kind, each with one trial with E within one sclk period
  of the capture edge, and the port-level rule that an access is served only before edge
  C and refused only at C;
* a sweep of ``cfg_rst_n`` falling 20 to 3,020 ps before a cfg_clk edge after a finished
  write and a finished ``DP_STATUS`` read, 13 trials each, with every SRAM enable in the
  window counted;
* probes: the response changes only where the acknowledge differs from the request
  before the edge, the port never takes a response that changed within one sclk period
  before its edge, and in the register reset the request toggle changes only while the
  table end is held.

On the ECO 3 copy the run fails (``BENCH FAIL 312 errors``), with both response probes
and the toggle probe (14 changes before the table end was held). On the ECO 4 copies all
fourteen runs pass at four taps, at three taps and at 909 ps, and ``response_at_reset``
at seeds 1 to 3. Two new failing cases, ``response_cleared_at_reset`` and
``toggle_cleared_at_once``, are caught at four and three taps, with the six ECO 3 cases
(three of them rebased, because ECO 4 changed the comments in their context). Both are
also planted faults of the three sign-off configurations. A bench holds twelve runs, so
the probed testbench of each configuration is two benches, the second with
``invalid_samples`` and ``response_at_reset``.

Layouts
-------

Each release was laid out afresh from its copy by the stages of the release that it
replaces. Figures are the flow's reports (router's timer) at SS and FF. The first four
rows are of the first form of the patch, without the toggle change.

======================= ======== =========== ========= ========= ===================
run                     release  sclk setup  hold FF   overflow  area (util.)
======================= ======== =========== ========= ========= ===================
``eco4_first``          1.5      +70.0 ps    +13.4 ps  0         n/r
``1g1b_eco4_first``     2.5      n/r         n/r       1 track   stopped at route
``1g1b_eco4_c``         2.5      +66.1 ps    +10.4 ps  0         n/r
``taps3_eco4_first``    3.2      +52.9 ps    +14.0 ps  0         n/r
``eco4_layout``         1.5      +70.1 ps    +14.1 ps  0         3,710.7 (56.9%)
``1g1b_eco4_layout``    2.5      +67.3 ps    +10.9 ps  0         3,729.5 (57.0%)
``taps3_eco4_layout``   3.2      +57.7 ps    +11.6 ps  0         3,333.2 (57.5%)
======================= ======== =========== ========= ========= ===================

* Release 2.5's first global route left one track on M3 at (49.0, 4.6) to (51.3, 6.8) um,
  the mouth of the pin channel of tables 6 and 7, 102% of what detailed routing can fill,
  at release 2.4's 0.2 held back on M2 to M7. Its revision c takes the derivative's 0.15,
  and routed with no overflow and no router violation.
* On the first form the clock-tree check failed the drop-in's 10 ps at SS: the record
  registers came 10.6 ps (1.5) and 11.4 ps (2.5) before release 1.2's. A buffer in front
  of four of their eleven or twelve leaf nets brought them to -4.7 and -5.8 ps. The final
  patch changes the port's logic, the tree came out differently, and the same four
  buffers gave +9.9 and +5.5 ps at SS and +12.4 ps at FF (1.5), over the limit, while the
  sample registers of release 2.5 came 15.4 ps late behind release 2.4's six sample
  buffers. Without any of these buffers the final layouts meet the rule (table below), so
  neither delay stays in the flow.
* Release 3.2's spare stage could not place ``spare_g33_buf`` of a control group in the
  delay-line half within 7 um. At 9 um, as for release 1.4, all 38 groups placed.

================================ ============ ============ ============
port registers against 1.2, SS   release 1.5  release 2.5  limit
================================ ============ ============ ============
sample                           -0.5 ps      +0.0 ps      10 ps
record                           +4.1 ps      -2.0 ps      10 ps
register                         -3.6 ps      +4.8 ps      10 ps
record at FF                     +9.2 ps      +0.8 ps      10 ps
================================ ============ ============ ============

The final DEFs of releases 1.0, 1.1 and 1.2 and release 2.4, rebuilt with the changed
settings, equal those of earlier runs byte for byte (``release_eco3_first`` and
``1g1b_eco3_record``).

Sign-off
--------

``make signoff SIGNOFF_ARGS="--release --record"`` in a clean clone of ad2cf6b rebuilt every
reference and release 1.5 with all its own checks and failing cases (30 min), then stopped:
the sign-off writes the record only in a run of its own. The final DEFs of releases 1.0 to
1.3, 2.1, 2.3 and 3.0, rebuilt there with the changed settings, equal the digests of run
``release_2_3``, those of releases 1.4, 2.4 and 3.1 equal the builds made before the
settings changed, and release 1.5's equals the working build's. The same
clone then ran release 1.5's whole sign-off with ``--record`` (``eco4_record_first``),
which failed coverage and mutants on the probed testbench:

::

    ERROR coverage     1 of 2 items passed, 1066 s
            error run: run test=response_at_reset of bobwhite_cdr_probed_tb does not pass:
            BENCH FAIL ...: cfg_rst_n planned 20000 fs before cfg_clk edge 5085 fell 9918900 fs before it
    ERROR mutants      0 of 1 items passed, 1223 s
            error run: with no mutant on, run test=workload of bobwhite_cdr_probed_tb does not pass
            on the RTL as Yosys reads it: ... 0 request toggle probes and 0 table end probes bound,
            one each expected

The sign-off's simulator places the register clock's edges off the times that the
testbench drew, by up to about 1 ns late in a run, so the ``cfg_rst_n`` sweep, which placed
each fall from the drawn time and required the planned lead within 2 ps, missed its edges.
Placing the fall from the edge before it left errors of 6 to 950 ps there (a run of
coverage and mutants alone), so the sweep now measures each lead and judges the trial by
it; its leads in that simulator spread from 8 ps to 2.95 ns, and the count of falls ahead of
the table end's clear still has to lie strictly between none and all. The cause in the
simulator was not found. The mutant runs read a flattened design, where the probes that
bind into RTL modules find nothing; the testbench now requires them only where they bound.
Every other check of the run passed.

The clone was then brought to 406428a, which changes only the testbench, and ran the three
whole sign-off runs with ``--record``, after the own checks and failing cases of each
release there (release 3.2's beside release 2.5's sign-off):

=========================== ======== ================================ ========
run                         release  verdict                          time
=========================== ======== ================================ ========
``eco4_record``             1.5      SIGNOFF PASS, 30 checks          23 min
``1g1b_eco4_record``        2.5      SIGNOFF PASS, 30 checks          46 min
``taps3_eco4_record``       3.2      SIGNOFF PASS, 30 checks          31 min
=========================== ======== ================================ ========

================================ ============ ============ ============
figure                           release 1.5  release 2.5  release 3.2
================================ ============ ============ ============
setup slack, func SS             +76.1 ps     +70.2 ps     +62.0 ps
hold slack, func FF              +13.8 ps     +7.5 ps      +10.3 ps
cells at synthesis               19,360       19,742       17,447
cell area with spares            3,766.3 um2  3,783.6 um2  3,391.9 um2
power, sign-off workload         66.85 mW     73.27 mW     66.35 mW
static IR drop, worst rail       1.76%        1.94%        1.43%
mutants, all / control           29 / 17      29 / 17      30 / 17
================================ ============ ============ ============

Not run or left open: the release bars and the faults that are planted only at a release
(the sign-off refuses ``--release`` with ``--record`` in one run, and the release run was
not started afterwards); the reading of the repair covered the RTL of the four-tap copy
only; the testbench's probes judge RTL runs only. Release 2.5's hold at FF (+7.5 ps) is
under the flow's 10 ps repair margin, and its cell count grew 0.8% over release 2.4's with
no register added. Mutant 19 and control mutants 98, 103 and 106 survive.
