Release 2.3, the grade's area recovered
=======================================

Release 2.3 is the 1.1 GHz grade laid out again from the ECO 2 copy of the RTL, so that
its cells fill release 1.2's fixed outline to at most the specification's 54% at the
floorplan (Bobwhite-CDR plan, section Grade area recovery). Releases 2.0 to 2.2 fill it to
54.3%. These runs measured the start, tried the plan's means and built the release in
build/1g1b (``make 1g1b-TARGET``). Slack is in ps at SS for setup and at FF for hold, from
the flow's own reports unless a run is a sign-off. Area is standard cells from LEF sizes
after the scan swap, without taps, fill and spares.

.. image:: 16_grade_area.png
   :alt: Release 2.3 placed cells by unit, with SLVT cells and spare groups marked

Placed cells of the final layout by unit, with the SLVT cells as white dots and the 31
spare groups as red dots (``make 1g1b-picture``, the layout of run ``1g1b_record``). The
macros, pins and power grid are release 1.2's.

Start
-----

The target check measures the cells at the floorplan from LEF sizes after the scan swap.
The window for 54.0% within 0.05 of the fixed core (12,325.6 um2, macros 3,300.5 um2) is
3,349.2 to 3,361.5 um2 of cells.

========================================== ======== ========== ===========
ECO 2 copy, synthesis                      cells    area um2   utilization
========================================== ======== ========== ===========
909 ps, medium effort (release 2.2)        20,631   3,388.9    54.27%
1,000 ps, medium effort                    20,289   3,362.3    54.06%
909 ps, high effort (release 2.3)          19,604   3,331.7    53.81%
909 ps, high effort, goal area             19,579   3,331.2    53.80%
909 ps, maximum effort                     19,604   3,331.7    53.81%
========================================== ======== ========== ===========

So at least 27.4 um2 had to be recovered from release 2.2's netlist, and the 1.0 GHz
mapping alone leaves 0.8 um2 too many. Synthesis by units, every module kept as a level
(``make unit-counts`` with ``RTL_LIST=build/eco2/src/files.f`` at both grades), puts the
growth from 1,000 to 909 ps in three cones, the same as on the frozen RTL:

=================================== ========== ========== =======
unit                                1,000 ps   909 ps     growth
=================================== ========== ========== =======
interpolators (8), product and sum  2,194.8    2,219.4    +24.6
phase distribution, base recursion  382.1      387.4      +5.3
loop and jitter table               462.6      465.6      +3.0
every other unit                    3,167.3    3,168.0    +0.7
total                               6,206.8    6,240.4    +33.6
=================================== ========== ========== =======

These are Liberty areas of the synthesis, macros included and before the scan swap. The
flat netlist at 909 ps is 35.0 um2 smaller than the one with levels. At high effort the
netlist with levels gives up 15.2 um2 in the distribution, 5.7 um2 in the loop and 3.2
um2 in the delay line and takes 10.5 um2 more in the interpolators, 16.7 um2 in all. The
flat netlist gains 57.2 um2 at the floorplan. Its gates are numbered, not named by unit,
so that gain cannot be split by unit, and the netlist with levels does not show where it
lies.

Means at the floorplan and first placement
------------------------------------------

Each means was placed with release 2.1's floorplan, pins and scripts and screened on every
endpoint at SS with ideal clocks against release 2.1's placement (``make
1g1b-screen-place``, checks/endpoint_screen.py). Scan inputs follow the chain order, which
each placement draws anew, so they are paired but not ranked.

======================= ========== ======= ======= ======= ========= ==========
placement               floorplan  sclk    hclk    qclk    under 5%  10 ps worse
======================= ========== ======= ======= ======= ========= ==========
release 2.1             54.32%     +44.1   +271.4  +309.1  2         -
1,000 ps mapping        54.06%     +6.4    +325.0  +298.0  24        2,066
high effort             53.81%     +25.9   +176.3  +307.0  7         1,998
======================= ========== ======= ======= ======= ========= ==========

* The 1,000 ps mapping (``grade_area_map1000``), the netlist that the plan's second means
  would have sped up with SLVT, fails the utilization window at the floorplan by 0.01 and
  places 38 ps worse than release 2.1. Its 24 endpoints under the keep are the
  interpolators' sums and the base recursion, down to +6.4. It was not routed.
* The high-effort netlist (``grade_area_high``) passes the floorplan at 53.81%. Its seven
  endpoints under the keep are the products of interpolators 6 and 7 (34 to 70 ps worse
  than release 2.1) and the base recursion. The setup gate of the distribution stands
  beside the root gates in every run of release 2.3, as in release 3.0.

Routed attempts
---------------

The high-effort netlist was routed three times. Each run kept the placement above.

============================= ========= ========= ======= ======= ======== ========
run                           SLVT      SLVT at   sclk    hold    added    SLVT
                              at tree   route     routed  FF      area     cells
============================= ========= ========= ======= ======= ======== ========
release 2.1                   none      583       +66.7   +13.4   414.7    552
``grade_area_high_late``      none      731       +47.3   +12.9   417.8    692
``grade_area_high_early``     722       479       +35.6   +13.4   400.2    1,012
``grade_area_rounds``         776       526       +65.6   +13.0   384.2    1,037
============================= ========= ========= ======= ======= ======== ========

SLVT columns count the cells that the step chose, added area the standard-cell area from
the floorplan to the final layout.

* ``grade_area_high_late`` used release 2.1's flow, SLVT after detailed routing only. The
  tree stage's repair inserted 99 buffers and upsized 434 cells (release 2.1: none and 259),
  so the stages after the floorplan added 417.8 um2, 3.1 um2 more than release 2.1's, and
  the recovery did not hold to the end.
* ``grade_area_high_early`` took SLVT before the tree's repair and held those cells
  through it (``SLVT_BEFORE_REPAIR``): the stages up to the tree added 357.2 um2 instead
  of 375.1.
  But the worst sclk path ended at +35.6, under the keep of 45.5 ps::

      u_samples.u_distribution.base[1]$_DFF_P_ -> u_samples.u_distribution.base[21]$_DFF_P_
      22 levels, FAx1 and XOR2x1 cells of RVT and LVT, slack 35.6

  The routed step takes the worst path of each endpoint only. Most of those paths were in
  SLVT already after the tree, so it swapped 329 cells and passed over the next path to
  the same endpoints, which ran through other cells of the recursion.
* ``grade_area_rounds`` runs the routed step again on the new timing until a round swaps
  nothing, up to four rounds (``SLVT_ROUNDS``). The base recursion then took its second
  paths, the routed sclk slack came to +65.6 and the stages added 384.2 um2. This is
  release 2.3.

Release 2.3
-----------

``make 1g1b-checks`` and ``make 1g1b-check-cases`` on the spare layout of run
``1g1b_record``. Release 2.1's and 2.2's figures are those of their records.

============================== =============== ===============
figure                         release 2.1     release 2.3
============================== =============== ===============
cells at the floorplan         3,394.9 um2     3,331.7 um2
utilization at the floorplan   54.32%          53.81%
added after the floorplan      414.7 um2       384.2 um2
sample, phase setup (class)    +66.4, +73.6    +65.6, +78.4
  share of budget              7.3%, 8.1%      7.2%, 8.6%
votes, record setup            +423.5, +490.5  +424.9, +471.1
delay, register setup          +1,451.6,       +1,452.7,
                               +387.2          +479.3
every endpoint, worst share    n/r             7.2% (sclk),
                                               6.5% (cfg_clk)
insertion sclk/hclk/qclk SS    273.3/271.3/    267.0/269.5/
                               275.1           271.8
skew sclk, hclk, qclk SS       11.3, 9.1, 14.4 11.9, 14.3, 17.8
sample ports SS / FF           265.6 / 149.0   255.1 / 143.9
record ports SS / FF           265.3 / 148.7   255.7 / 137.5
register ports SS / FF         141.3 / 80.2    138.7 / 78.5
SLVT share                     2.11%           4.22%
spare groups, cells            33, 495         31, 465
============================== =============== ===============

Release 1.2's port insertion is 261.2, 260.2 and 137.8 ps at SS and 146.0, 139.2 and
79.5 ps at FF. Release 2.3 stands within 6.1 ps of each, and its record ports at FF stand
1.7 ps before release 1.2's, where release 2.1 stood 9.5 ps after them.

Every own check passed and every failing case was caught: clock tree against release
1.2's port figures, clock relations, path classes, scan chains and shift, spares (31
groups), the target check with the drop-in rule (53.81%), the endpoint screen (every one
of 10,304 endpoints keeps 5% of its budget), the added area (384.2 against 414.7 um2),
SLVT share under 20%, drop-in against release 1.2, reset reach (none of 1,507 macro
inputs), the four-state control check of the ECO 2 copy and the views' read-back. The
placed netlist is equal to the ECO 2 RTL and the spare layout to the routed layout (the
equivalence checker), and the routed layout with one gate changed was found different.

Sign-off
--------

Run ``1g1b_record`` is the whole sign-off of signoff/bobwhite_cdr_1g1b.toml with
``--record`` on the layout above, with the configuration of commit 5d198ac::

    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       2 of 2 items passed, 1510 s
    N/A   record       34 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bobwhite_cdr_1g1b: 30 passed; not applicable: antenna, rebuilt, levels, record

================================== ============== ==============
figure (sign-off)                  release 2.2    release 2.3
================================== ============== ==============
setup slack, func SS               +70.4 ps       +60.0 ps
hold slack, func FF                +12.6 ps       +10.3 ps
setup slack, shift SS              +817.4 ps      +806.6 ps
cells at synthesis                 20,631         19,604
cells placed, with spares          26,127         24,558
cell area, with spares             3,860.6 um2    3,763.9 um2
power, sign-off workload           73.35 mW       73.34 mW
leakage                            2.20 mW        2.21 mW
static IR drop, worst rail         1.93%          1.93%
mutants, all / control             29 / 17        29 / 17
coverage, lines / branches         97.97 / 97.12% 97.97 / 97.12%
UIs per sclk cycle                 3.9996         3.9996
record latency constant            5 qclk         5 qclk
loop latency, zero loop delay      14 to 15 sclk  14 to 15 sclk
================================== ============== ==============

Power and IR drop are estimates, as for every release. The workload takes 0.01 mW less
than on release 2.2, with 1,569 fewer cells placed, and leakage 0.01 mW more, with 485
more SLVT cells (4.22% of the cells against 2.11%). Mutants count the port-level
testbench, as the release bars do. The sign-off's setup slack is 5.6 ps under the flow's
report and its hold slack 2.7 ps under it. On release 2.1 they were 3.7 ps over and 0.8 ps
under. The goals hold the recovered figures, 19,604 cells at synthesis and 3,764 um2 of
cells with the spares. The two faults outside
the release set were caught. The three release faults were planted through a copy of the
configuration without their release flag, in run ``1g1b_faults`` (412 s), and all three were caught: SLVT at 47.74% against 20%,
461 pins changed against release 1.2's (``frozen``), and the unrecovered netlist at
54.27% against at most 54.0% by the target check.

Release run
-----------

Run ``release_2_3``, ``make signoff SIGNOFF_ARGS=--release`` from a clean clone of commit
58e28d5, rebuilt release 2.3 with the seven releases before it and gave SIGNOFF PASS with
the release bars and 31 checks::

    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       5 of 5 items passed, 989 s
    PASS  record       36 of 36 items passed, 0 s
    SIGNOFF PASS bobwhite_cdr_1g1b: 31 passed; not applicable: antenna, rebuilt, levels

The three release faults were caught in the run itself, with the messages of
``1g1b_faults``. Every figure of ``1g1b_record`` came out again (``record``), and so did the
project's own figures: 53.81% at the floorplan, 384.2 um2 added after it, SLVT 4.22%, and
every one of 10,304 endpoints at its keep (runs/release_2_3.txt).
