Release 1.2: spare cells
========================

Release 1.1 held no spare cells, so every later functional fix would have needed new base
layers. Release 1.2 adds 27 spare groups of 15 cells to the routed release 1.1 database,
planned in doc/plan.rst (Spare cells). The RTL and the scripts of releases 1.0 and 1.1
stay as they are, and the function does not change.

How the stage is made
---------------------

``make spares`` runs eco/spares.tcl on build/eco1/pnr/6_final.odb and writes
build/spares/pnr.

* The groups come from eco/spare_groups.txt (``make spare-plan``) and the cells of a group
  from eco/spare_cells.txt. Every cell is created as ``spare_<group>_<kind>``, its data
  inputs on the group's ``spare_<group>_low`` or ``spare_<group>_high`` net, its output
  open.
* The flop's clock pin goes to the leaf net of the group's clock whose nearest sink is
  closest to the group, one spare flop per leaf net. A leaf net drives flop clock pins
  only, and its clock is found by walking up the tree to a root gate.
* Each cell takes a run of abutting fill cells near its group, as in ECO 1, with every
  release 1.1 cell in place. 1,512 fillers make room and 77 fill the rests. The stage
  stops if a spare lands more than 5.5 um from its group's place.
* The 54 tie nets and the 27 leaf nets are routed, the leaf nets again in full. The other
  27,534 routed nets are held as special nets while the router runs.
* The spares are set dont_touch after the global supply connection.
* Fill, extraction, the reports, the picture and the GDS follow as in ECO 1.

The stage takes about 20 s at 8 threads. Its summary, build/spares/pnr/reports/7_spares.txt,
from run ``spares_second`` (commit f3d8f0a)::

    groups            27
    cells added       405
    fillers removed   1512
    fillers added     77
    nets touched      81
    nets held         27534
    router violations 0

.. image:: ../doc/images/spares.png
   :alt: The 27 spare groups over the placed standard cells

Each group holds one of each kind of eco/spare_cells.txt, two of INVx1: 27 each of BUFx2,
NAND2x1, NOR2x1, AND2x2, OR2x2, AOI21x1, OAI21x1, AO22x1, AO32x1, XOR2x1, DFFHQNx1,
TIELOx1 and TIEHIx1, and 54 INVx1, 405 cells in all. The cells of a group stand within
5.3 um of its place (g08). The spare check (``make check-spares``) gives::

    FIGURE spare_groups 27
    FIGURE spare_cells 405
    FIGURE spare_tie_nets 54
    FIGURE spare_leaf_nets 27
    FIGURE spare_control_cells 6466
    FIGURE spare_worst_distance_um 28.458 _26946_ (delay line) group g25
    PASS spares: 27 groups of 15 cells, tied, open and clocked as listed, every control cell within 30 um of a whole group

The spare flops sit on these leaf nets, each with the distance from the group's place to
the net's nearest existing sink (um), from the stage's summary:

===== ======= ======================== ====== ===== ======= ======================== ======
group clock   leaf net                 um     group clock   leaf net                 um
===== ======= ======================== ====== ===== ======= ======================== ======
g01   hclk    clknet_leaf_1__05316_    9.3    g15   sclk    clknet_leaf_11__05319_   2.9
g02   qclk    clknet_leaf_5__05323_    2.9    g16   sclk    clknet_leaf_28__05319_   0.7
g03   qclk    clknet_leaf_13__05321_   3.4    g17   sclk    clknet_leaf_29__05319_   7.0
g04   qclk    clknet_leaf_5__05322_    9.6    g18   sclk    clknet_leaf_33__05319_   0.7
g05   qclk    clknet_leaf_4__05324_    9.0    g19   qclk    clknet_leaf_25__05321_   1.2
g06   qclk    clknet_leaf_4__05323_    2.1    g20   qclk    clknet_leaf_11__05321_   0.5
g07   qclk    clknet_leaf_2__05323_    7.5    g21   qclk    clknet_leaf_0__05322_    0.8
g08   qclk    clknet_leaf_4__05322_    9.6    g22   sclk    clknet_leaf_6__05315_    0.7
g09   qclk    clknet_leaf_3__05324_    12.1   g23   sclk    clknet_leaf_27__05319_   2.6
g10   sclk    clknet_leaf_6__05319_    10.5   g24   sclk    clknet_leaf_31__05319_   6.6
g11   sclk    clknet_leaf_4__05319_    4.6    g25   qclk    clknet_leaf_26__05321_   18.5
g12   sclk    clknet_leaf_23__05315_   6.8    g26   sclk    clknet_leaf_21__05319_   1.3
g13   sclk    clknet_leaf_6__05320_    7.6    g27   sclk    clknet_leaf_38__05315_   4.5
g14   sclk    clknet_leaf_8__05319_    0.6
===== ======= ======================== ====== ===== ======= ======================== ======

Sign-off
--------

Run ``spares_record`` is the whole sign-off of signoff/bobwhite_cdr_spares.toml with
``--record`` at commit f3d8f0a (12 min at 8 threads): SIGNOFF PASS, 30 checks, both
planted faults caught, 34 figures written to runs/signoff.csv. Lines from it::

    PASS  frozen       9 of 9 items passed
            note: clock_tree: frozen.except allows 27 changes
            note: netlist: frozen.except allows 405 changes
    PASS  equiv        6 of 6 items passed
    PASS  goals        10 of 10 items passed
    PASS  faults       2 of 2 items passed
    SIGNOFF PASS bobwhite_cdr_spares: 30 passed; not applicable: antenna, rebuilt, levels, record

The goals came out at their bounds: cells_added 405, cells_moved 0, cells_removed 0 and
nets_rerouted 81.

Run ``release_1_2``, ``make signoff SIGNOFF_ARGS=--release`` from a clean clone of a8c8bfe,
rebuilt releases 1.0, 1.1 and 1.2 and gave SIGNOFF PASS with the release bars for all
three (release 1.2: 31 checks, faults 2 of 2, record 36 of 36), with the same figures as
``spares_record`` (runs/release_1_2.txt).

``make spares-equivalence`` proves the release 1.2 layout netlist equal to the release 1.1
layout netlist (``Verdict: EQUIVALENT``, the spare flops free registers), and ``make
spares-equivalence-case`` finds the release 1.0 layout different from it. The project's
clock-tree, clock-relation, path-class, scan-chain, scan-shift and SLVT checks and the
views' read-back checks passed on the release 1.2 layout (``make spares-checks``, ``make
spares-views``), and every failing case of the spare check failed for its named reason.

Figures before and after
------------------------

Release 1.1 from run ``release_1_1``, release 1.2 from run ``spares_record``. Slack in
ps, worst of each mode and corner:

============== ========= ========= ========= ========= ========= =========
release        func SS   func TT   func FF   shift SS  shift TT  shift FF
============== ========= ========= ========= ========= ========= =========
1.1 setup      +60.5     +286.0    +363.9    +955.3    +969.9    +976.1
1.2 setup      +60.5     +286.2    +363.4    +955.3    +969.9    +976.1
1.1 hold       +35.6     +21.4     +11.0     +35.6     +21.4     +11.0
1.2 hold       +35.6     +21.4     +11.0     +35.6     +21.4     +11.0
============== ========= ========= ========= ========= ========= =========

The clock tree by the project's check (``make spares-checks``, SS, ps):

==================== ======== ========
figure               1.1      1.2
==================== ======== ========
insertion sclk       268.8    269.0
insertion hclk       268.9    268.9
insertion qclk       270.1    270.7
insertion cfg_clk    139.0    139.0
skew sclk            12.1     12.1
skew hclk            9.4      8.9
skew qclk            12.6     13.0
skew cfg_clk         4.0      3.8
skew sclk to hclk    10.3     10.3
skew sclk to qclk    10.3     11.9
==================== ======== ========

The clock figures move by up to 1.6 ps. Each of the 27 leaf nets gains a clock pin and is
routed again in full, so the wire to its existing sinks changes too. Their wire grew from
1,408.9 to 1,574.4 um in all (the stage's summary, ``leaf wire`` lines), by up to 21.5 um
on ``clknet_leaf_26__05321_`` (g25), and two nets came out shorter than before. The largest change is
the sclk to qclk crossing skew, from the qclk leaf nets by the delay banks, where the
spare flops stand farthest from a sink (up to 18.5 um at g25). cfg_clk takes no spare
flop, and its skew moved by 0.2 ps, which we did not trace.
Every figure stays far inside the specification's limits (350 and 420 ps, 80 ps).

================================= =============== ===============
figure                            1.1             1.2
================================= =============== ===============
cell area                         3,767.5 um2     3,809.2 um2
wire length                       173,365 um      173,886 um
power, TT workload                66.85 mW        66.86 mW
clock power                       1.233 mW        1.239 mW
leakage                           2.1984 mW       2.1985 mW
static IR drop, VDD / VSS         1.73 / 1.76%    1.73 / 1.76%
================================= =============== ===============

The power rises by 15 uW, from the spare flops' clock pins and the longer leaf wires. The
spares' own leakage is 0.04 uW at TT, since RVT leaks little there and every input is at a
constant. The IR drop is unchanged at the tables on the north edge. Power and IR figures
are estimates, because the SRAM views are typical only.

The table-enable fix
--------------------

For the fix of doc/plan.rst (Table-enable fix), build/spares/pnr/reports/7_spares_table_enable.txt
gives for each table the last inverter before ``ce_in``, the nearest active-high reset net,
their distances from the group's NOR2 (um), and today's slack (ps)::

    group inverter    to inv reset net     to net   pin SS   pin FF  reg D SS  reg D FF
    g10   _22754_        7.7 net1479         39.0    650.2     24.8     441.0      68.1
    g11   _22762_        8.4 net1479         27.2    646.7     24.8     449.8      65.0
    g12   _22746_        2.4 net1479          8.3    688.9     21.1     466.8      57.3
    g13   _22738_        1.1 net1479          9.8    679.5     25.5     473.8      54.8
    g14   _22730_        7.4 net1867         43.9    662.5     24.9     286.1      66.6
    g15   _22722_        2.8 net1867         37.0    648.4     27.4     287.0      70.7
    g16   _22714_        7.5 net1867          4.2    688.1     22.1     449.8      69.0
    g17   _22678_        3.3 net1867          7.7    696.0     19.2     308.1      57.3

The inverter's place is at most 8.4 um from the NOR2, which costs a few ps against 646 ps
of setup slack. The reset branch is the long part, up to 43.9 um at g14, about 55 ps with
the NOR2 by the plan's estimate. Whether the reset then reaches ``ce_in`` no later than the
enable register's D, which the fix needs, is for the fix's own ECO to time (doc/plan.rst).

What failed on the way
----------------------

* The first plan gave a group 4 um to spread, with places at the mean of enable pins and
  drivers. By the delay banks the fill was too thin, the cells of g09 spread 16 um, and the
  farthest control cell stood 32.0 um from a whole group. The plan then moved each place
  to the nearest point with room for three groups' width of fill within 3 um.
* With that rule and 6 um for the spread, no point with room lay within reach of a control
  cell at (98.4, 34.8) um in the channel between banks 4 and 5, so the plan stopped. A
  spread of 5.5 um gave 28 groups, 420 cells and a worst distance of 27.5 um
  (run ``spares_first``, commit 0687a43).
* Several spare flops first shared one leaf net (four on ``clknet_leaf_5__05323_``). One
  spare flop per leaf net now spreads their load.
* Run ``spares_signoff_first``, the whole sign-off of the 28 groups, passed 29 checks, among
  them equiv, frozen and goals (420 cells, 84 nets). It failed on the configuration::

      error spare_group_left_out: fails = 'goals' is not a check that can catch a fault
      error spare_output_on_functional_net: ... must say in its first lines that it is a deliberate test bug
      error run: runs/signoff.csv has no row for bobwhite_cdr_spares

  The group fault now leaves a group out of the stage and is caught by the spare check,
  the other patch names itself, and the record was written in ``spares_record``.
* The review (doc/design_review.rst, Spare cells) showed that the plan counted fill under
  M1 and M2 wires as room, so one spare of g28 stood 6.2 um from its place against the
  5.5 um allowed, and that the stage did not stop on it. The plan now counts only clear
  fill within 5 um, which gives 27 groups, and the stage stops on a spare beyond 5.5 um.
  The review also moved the table-enable fix from the register's QN to the last
  inverter, which keeps the hold buffers.
* Run ``release_1_2_first`` (db1f408) failed the spare faults check only. The faulted stage
  of ``spare_output_on_functional_net`` stopped in the new report of leaf-net wire, on
  the net that the fault leaves without loads, and a build that fails is no catch. The
  report now covers the leaf nets only (a8c8bfe), and the layout is unchanged.

DRC of the spares
-----------------

The sign-off's DRC deck runs on 36 of the die's 150 windows of 10 um a run, and in
``spares_record`` those held 84 of the 405 spares. The deck was run again alone with
``--seed`` 1 to 4 and 9 to 11 (about 8 minutes each at three cores, 19 at one), and every
run passed. Together the eight draws held 283 spares and cells of 25 of the 27 groups,
as read from the windows that each run wrote. Seeds 5 to 8 and 12 to 20 held no group
that these missed, and were stopped once their windows were known. Groups g07 (beside delay bank 5) and g17
(beside coefficient table 7) lay in no window of the 20 draws.

Not checked
-----------

* The DRC deck never ran on groups g07 and g17.
* The table-enable fix itself was not made or timed, only its distances and today's
  slack.
* Power and IR drop rest on the typical-only SRAM views.
