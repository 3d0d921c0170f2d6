Releases 1.3 and 2.2: ECO 2
===========================

ECO 1 gated the jitter table's enable and the read enables of the eight delay-line banks
with ``u_clock.h_rst`` and ``u_clock.q_rst``, registers that the sclk reset synchronizer
sets without a clock. ECO 2 takes that term off both enables (eco/eco2_rtl.patch) and
makes the change in metal on the routed databases of release 1.2 (release 1.3) and of the
grade's release 2.1 (release 2.2), as planned in doc/plan.rst (ECO 2).

The stage
---------

``make eco2`` and ``make 1g1-eco2`` run eco/eco2.tcl on build/spares/pnr and
build/1g1/spares/pnr. It walks back from every macro input, finds the cell inputs that a
reset register drives, checks that each of those cells reaches only SRAM enables, ties
each such input to the nearest spare tie cell of its value out of reset, and routes only
the changed nets with every other net held. It takes about 18 s at 8 threads on either
database. ``make eco2-plan`` and ``make 1g1-eco2-plan`` stop after the query and gave the
counts of the goals before the first routed run. The summaries
(reports/7_eco2.txt) of both stages::

    release 1.3                      release 2.2
    macro pins        9              macro pins        9
    pins reconnected  3              pins reconnected  2
    nets touched      4              nets touched      4
    nets held         27611          nets held         27941
    router violations 0              router violations 0

The used tie pins (reports/7_eco2_used.txt), with the distance from the tie cell to the
cell that it now serves:

======= ===================== ================== ===========
release tie cell              pin                distance um
======= ===================== ================== ===========
1.3     ``spare_g22_tiehi``   ``eco1__22563_/D`` 15.120
1.3     ``spare_g03_tiehi``   ``eco1__23067_/D`` 15.984
1.3     ``spare_g22_tiehi``   ``eco1__22767_/D`` 22.248
2.2     ``spare_g21_tiehi``   ``_22922_/D``      12.420
2.2     ``spare_g02_tielo``   ``_23119_/B``      7.560
======= ===================== ================== ===========

No spare gate was needed, because every entry cell drives only the enables. The other
loads of the two reset nets keep the reset.

.. image:: 14_eco2.png
   :alt: Release 1.3 with the four changed nets, the used tie cells and the reconnected pins

Release 1.3 (``make eco2-picture``): the four changed nets highlighted, the used tie
cells in yellow and the reconnected cells in red. Release 2.2 is drawn in
runs/14_eco2_1g1.png.

Timing at the changed endpoints
-------------------------------

Slack at the nine SRAM pins before / after, at SS setup and FF hold, in ps, from the
stage's report (reports/7_eco2_slack.txt). The path from the reset register is gone, so
each pin is now timed from the enable registers alone.

====================== =============== ============= =============== =============
pin                    1.3 setup       1.3 hold      2.2 setup       2.2 hold
====================== =============== ============= =============== =============
jitter table ``ce_in`` 554.8 / 555.4   14.9 / 14.9   270.9 / 271.7   48.8 / 48.8
bank 0 ``ren_in``      2548.4 / 2548.8 90.1 / 116.3  2566.9 / 2566.9 89.5 / 89.4
bank 3 ``ren_in``      2547.4 / 2547.7 84.9 / 117.1  2562.4 / 2562.3 89.8 / 89.8
bank 4 ``ren_in``      2546.2 / 2546.5 109.7 / 118.5 2561.7 / 2561.6 104.3 / 104.3
bank 7 ``ren_in``      2541.5 / 2541.9 113.7 / 122.5 2561.2 / 2561.1 103.4 / 103.4
====================== =============== ============= =============== =============

Banks 1, 2, 5 and 6 lie between their neighbours. The worst slack of every clock in both
modes is unchanged within 0.2 ps (reports/6_final_slack.txt against the start's).

Sign-off
--------

Run ``eco2_record`` (``signoff run signoff/bobwhite_cdr_eco2.toml --record``, working tree
of commit 6bf513f) gave SIGNOFF PASS in 592 s with 30 checks and wrote 34 figures into
runs/signoff.csv. The lines that the ECO decides::

    PASS  frozen       6 of 6 items passed, 93 s
    PASS  equiv        6 of 6 items passed, 223 s
    PASS  routing      6 of 6 items passed, 225 s
    PASS  goals        12 of 12 items passed, 0 s
    PASS  faults       1 of 1 items passed, 14 s
    SIGNOFF PASS bobwhite_cdr_eco2: 30 passed; not applicable: antenna, rebuilt, levels, record

======================================= =============== ==============
figure (sign-off)                       release 1.2     release 1.3
======================================= =============== ==============
cells added / removed / moved / resized 405 / 0 / 0 / - 0 / 0 / 0 / 0
nets rerouted                           81              4
setup slack, func SS                    +60.5 ps        +60.5 ps
hold slack, func FF                     +11.0 ps        +11.0 ps
wire length                             173,886 um      173,885 um
power, sign-off workload                66.86 mW        66.87 mW
static IR drop, worst rail              1.76%           1.76%
mutants, all / control                  29 / 17         29 / 17
coverage, lines / branches              97.97 / 97.12%  97.97 / 97.12%
======================================= =============== ==============

Mutants and coverage count the port-level testbench alone, as the release bars do. Release
1.2's sign-off had no goal on resized cells and recorded no figure for it.

Run ``release_2_2`` (``make signoff SIGNOFF_ARGS=--release`` from a clean clone of
076ec4a, 88 min 3 s) gave SIGNOFF PASS with the release bars for both releases, 31
checks each with 36 recorded figures, and for releases 1.0 to 1.2 and 2.1, whose final
DEFs are those of run ``release_2_1`` byte for byte (runs/release_2_2.txt). Its layouts of
releases 1.3 and 2.2 equal the stage's earlier ones byte for byte.

The project's checks
--------------------

* ``make check-reset-reach-releases``: releases 1.1, 1.2 and 2.1 each name exactly the
  jitter table's ``ce_in`` and the eight ``ren_in`` pins, through the SETN of ``h_rst`` and
  ``q_rst``, and releases 1.0, 1.3 and 2.2 name none, out of 1,507 macro inputs walked.
  The bad input (a bank's write enable moved onto the net that sets ``h_rst``) is named
  alone.
* ``make eco2-checks`` and ``make 1g1-eco2-checks``: clock tree, clock relations, path
  classes, scan chains and shift, the four-state watch of the SRAM enables on the ECO 2
  copy, and the spare check with the used tie pins. The clock-tree figures equal release
  1.2's (insertion 269.1, 268.9 and 270.7 ps at SS, skew 12.1, 8.9 and 13.0 ps). The
  farthest control cell stands 28.5 um from a whole group in release 1.3 and 26.8 um in
  release 2.2, measured without the used tie cells.
* ``make eco2-check-cases`` and ``make 1g1-eco2-check-cases``: every case of the earlier
  releases, and the two new spare cases (an unlisted used pin, a listed pin that its net
  does not carry), are caught. The equivalence checker finds each start layout different
  from the ECO 2 synthesis.
* ``make bench-eco2``: all thirteen runs pass with the probes, and
  ``make check-bench-cases-eco2`` catches its eleven cases.

The testbench
-------------

The ECO 2 testbench (eco/eco2_tb.patch) holds both enables to the new rule in the SRAM
probes, and its run ``reset_cut`` cuts runs with jitter at each sclk phase of a qclk
period at D = 6 and 256, in the arming, before the first record and in the drain, and
checks where each first edge of the reset lands. It fails unless each kind of cut was met.
At 1.0 GHz it prints::

    FIGURE jitter_reads_at_reset_start 5
    FIGURE jitter_cuts_between_hclk_edges 5
    FIGURE delay_reads_at_reset_start 9
    FIGURE delay_reads_at_reset_start_delay_256 4
    FIGURE arming_cuts 4
    FIGURE drain_cuts 6

All thirteen runs also pass at 909 ps and with cfg_clk at 9.5 and 10.5 ns. An independent
reading of the first version of the patch listed every check that it removed, narrowed or
widened (doc/design_review.rst, ECO 2). It found that the probes failed correct RTL when
a reset cut a run in its arming or its drain, which no run did, and the second version
models both and cuts runs there.

Not checked
-----------

* The sign-off's probed extra testbench takes twelve runs at most, so there it runs
  ``reset_cut`` in place of ``invalid_samples``. ``make bench-eco2`` runs all thirteen.
* A run restarted during a drain and then reset before its first record, and an arming
  cut of a run without jitter, are not exercised. For a cut run the probes take m_s and
  m_e from the coefficient reads within the specification's bounds, so a fault that moves
  both together inside those bounds is not seen, since the run's records are lost.
* ``rst_n`` changes at the falling sclk edge in every run, so only one phase of the reset
  within an sclk period is simulated.
