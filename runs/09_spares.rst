Release 1.2: spare cells
=======================

Release 1.1 held no spare cells, so every later functional fix would have needed new base
layers. Release 1.2 adds 28 spare groups of 15 cells to the routed release 1.1 database,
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
  release 1.1 cell in place. 1,568 fillers make room and 81 fill the rests.
* The 56 tie nets and the 28 leaf nets are routed, the leaf nets again in full. The other
  27,533 routed nets are held as special nets while the router runs.
* The spares are set dont_touch after the global supply connection.
* Fill, extraction, the reports, the picture and the GDS follow as in ECO 1.

The stage takes about 20 s at 8 threads. Its summary, build/spares/pnr/reports/7_spares.txt,
from run ``spares_first`` (commit 0687a43)::

    groups            28
    cells added       420
    fillers removed   1568
    fillers added     81
    nets touched      84
    nets held         27533
    router violations 0

.. image:: ../doc/images/spares.png
   :alt: The 28 spare groups over the placed standard cells

Each group holds one of each kind of eco/spare_cells.txt, two of INVx1: 28 each of BUFx2,
NAND2x1, NOR2x1, AND2x2, OR2x2, AOI21x1, OAI21x1, AO22x1, AO32x1, XOR2x1, DFFHQNx1,
TIELOx1 and TIEHIx1, and 56 INVx1. The cells of a group stand within 6.2 um of its place
(g28, by the north edge), and within 5.1 um for every other group.

The farthest control-unit cell from a whole group is 27.5 um away (``hold3964``, a BUFx2 at
(97.7, 59.9) um), against the plan's 30 um.

Sign-off
--------

Run ``spares_signoff_first`` was the whole sign-off of signoff/bobwhite_cdr_spares.toml at
commit 0687a43. 29 checks passed, among them equiv, rtl, frozen (``netlist: frozen.except
allows 420 changes``, ``clock_tree: ... 28 changes``) and goals (cells_added 420 of 420,
cells_moved 0, cells_removed 0, nets_rerouted 84 of 84). Two failed on the configuration,
not on the layout::

    error spare_group_left_out: fails = 'goals' is not a check that can catch a fault
    error spare_output_on_functional_net: ... must say in its first lines that it is a deliberate test bug
    error run: runs/signoff.csv has no row for bobwhite_cdr_spares

The group fault now leaves a group out of the stage itself and is caught by the spare
check, the other patch names itself, and the record is written in a run of its own.

``make spares-equivalence`` proves the release 1.2 layout netlist equal to the release 1.1
layout netlist (``Verdict: EQUIVALENT``), and ``make spares-equivalence-case`` finds the
release 1.0 layout different from it.

Figures before and after
------------------------

Release 1.1 from run ``release_1_1``, release 1.2 from run ``spares_signoff_first``. Slack
in ps, worst of each mode and corner:

============== ========= ========= ========= ========= ========= =========
release        func SS   func TT   func FF   shift SS  shift TT  shift FF
============== ========= ========= ========= ========= ========= =========
1.1 setup      +60.5     +286.0    +363.9    +955.3    +969.9    +976.1
1.2 setup      +60.5     +286.0    +363.7    +955.3    +969.9    +976.1
1.1 hold       +35.6     +21.4     +11.0     +35.6     +21.4     +11.0
1.2 hold       +35.6     +21.4     +11.0     +35.6     +21.4     +11.0
============== ========= ========= ========= ========= ========= =========

The clock tree by the project's check (``make spares-checks``, SS, ps):

==================== ======== ========
figure               1.1      1.2
==================== ======== ========
insertion sclk       268.8    269.6
insertion hclk       268.9    268.9
insertion qclk       270.1    270.7
insertion cfg_clk    139.0    139.0
skew sclk            12.1     12.1
skew hclk            9.4      8.9
skew qclk            12.6     12.8
skew cfg_clk         4.0      3.4
skew sclk to hclk    10.3     10.3
skew sclk to qclk    10.3     12.0
==================== ======== ========

The clock figures move by up to 1.7 ps. Each of the 28 leaf nets gains a clock pin and is
routed again in full, so the wire to its existing sinks changes too. The largest change is
the sclk to qclk crossing skew, from the qclk leaf nets by the delay banks. Every figure
stays far inside the specification's limits (350 and 420 ps, 80 ps).

Power at TT on the workload run rose from 66.85 to 66.86 mW (clock 1.233 to 1.238 mW,
leakage 2.1984 to 2.1985 mW), from the spare flops' clock pins and the longer leaf wires.
The static IR drop is unchanged at 1.73% (VDD) and 1.76% (VSS), at the tables on the north
edge. Power and IR figures are estimates, because the SRAM views are typical only.

The table-enable fix
--------------------

For the fix of doc/plan.rst (Table-enable fix), build/spares/pnr/reports/7_spares_table_enable.txt
gives for each table the NOR2 of its group, its distance from the enable register and from
``ce_in``, and today's slack (ps)::

    group register                     to reg  to pin  pin SS  pin FF  reg D SS  reg D FF
    g10   u_interp_0.sram_enable        22.0     5.0   650.3    24.8     441.0      68.1
    g14   u_interp_4.sram_enable        31.3     1.8   662.5    24.9     286.7      66.6
    g17   u_interp_7.sram_enable         7.3     4.3   696.0    19.2     308.6      57.3

The longest detour, at g14, is about 33 um of new wire, which the plan's estimate puts at
50 ps with the NOR2, against 662 ps of setup slack at ``ce_in``. The added delay only
helps hold there.

What failed on the way
----------------------

* The first plan gave a group 4 um to spread, with places at the mean of enable pins and
  drivers. By the delay banks the fill was too thin, the cells of g09 spread 16 um, and the
  farthest control cell stood 32.0 um from a whole group. The plan now moves each place
  to the nearest point with room for three groups' width of fill within 3 um.
* With that rule and 6 um for the spread, no point with room lay within reach of a control
  cell at (98.4, 34.8) um in the channel between banks 4 and 5, so the plan stopped. A
  spread of 5.5 um gives 28 groups and a worst distance of 27.5 um.
* Several spare flops first shared one leaf net (four on ``clknet_leaf_5__05323_``). One
  spare flop per leaf net now spreads their load.

Not checked
-----------

* The table-enable fix itself was not made or timed, only its distances and today's
  slack.
* Power and IR drop rest on the typical-only SRAM views.
