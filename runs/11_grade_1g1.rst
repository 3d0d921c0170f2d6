1.1 GHz grade
=============

Release 2.0 is the release 1.1 RTL (release 1.0 with ECO 1) synthesized and laid out
afresh at sclk 909 ps by the release 1.0 stage scripts, with the grade selected by
``GRADE=1g1`` (``make 1g1-route`` and so on). These runs decided its flow. Slack is in ps
at SS for setup and at FF for hold, from the flow's own reports (the router's timer and
SPEF) unless a run is a sign-off.

Screen of release 1.2 at 909 ps
-------------------------------

``grade_screen`` timed the release 1.2 layout (build/spares/pnr) with the grade's
constraints by ``make check-path-classes GRADE=1g1``. Its class table is in the plan
(section 1.1 GHz grade, Setup budget)::

    sample    1 sclk>sclk  -33.3  909 ... logic 829.9 wire 46.7 14 logic depth
              u_samples.u_interp_0.coefficients[14] -> u_samples.u_interp_0.product[2][13]
    phase     1 sclk>sclk  -38.0  909 ... logic 858.9 wire 6.0 22 logic depth
              u_samples.u_distribution.slot_offset[2][1] -> u_samples.u_distribution.edge_base[2]

148 sample and 223 phase endpoints fall under the keep of 45.5 ps, and no endpoint of the
other four classes. A screen of every endpoint of the block without the classes counted
372, all sclk to sclk setup.

Synthesis and first layout at 909 ps
------------------------------------

Synthesis at 909 ps gave 20,751 logic cells against 20,272 at 1.0 GHz (+2.4%), and
3,394.9 um2 after the scan swap, 54.3% at the floorplan. The scan stitcher stopped on the
new netlist ("Every flop of a hclk chain is a synchronizer's first stage"): every hclk
flop of the loop takes data from an sclk register within four gates, which the stitcher
took for a crossing. A chain now ends, where no flop is free of such inputs, on the last
flop that no cfg_clk crossing reaches, and the release 1.x chains are unchanged.

``grade_place_1`` placed with pins from the pin placer, and ``grade_route_1`` routed it
without SLVT:

========================= ============== ============== ============
figure                    release 1.0    grade_place_1  grade_route_1
========================= ============== ============== ============
sclk setup, placed        +55.2          +16.2
sclk setup, routed        +50.3 (1.2)                   +40.5
hclk, qclk setup, routed  +328.8, +260.0                +249.7, +195.5
sclk hold at FF           +14.2 (1.2)                   +14.7
cells, utilization        25,578 (1.2)                  25,611, 57.7%
========================= ============== ============== ============

Synthesis at the new period recovered most of the 88 ps, and the routed sclk slack
stood 5 ps under the keep.

SLVT after the tree
-------------------

``grade_slvt_tree`` swapped every cell on the paths under 65 ps after the tree, before
timing repair: 34 paths, 352 cells. Repair then resized most of them back to RVT and LVT,
96 SLVT cells were left, and the routed sclk slack fell to +26.3, on a path whose cells
were not among them. The choice was moved to the routed layout.

SLVT on the routed layout
-------------------------

``grade_slvt_routed`` swapped the cells of the paths under 65 ps on the extracted wires
after detailed routing, before the routed repair: 78 paths, 686 cells, sclk +72.0, hold
+14.5 at FF, 2.67% SLVT. A cell and its SLVT twin share pins and outline, so no wire
changed.

Pins of release 1.2
-------------------

The plan's review found that the grade's pins came from the pin placer on the grade's
netlist: 464 of the 495 pins stood elsewhere than in release 1.2, by up to 30.6 um. The
floorplan now copies every signal pin's layer, shape, place and status from release 1.2's
DEF. ``grade_pins`` then left one track of overflow in global routing::

    violation type: Vertical congestion
        comment: capacity:19 usage:20 congestion:1
        bbox = (120.8400, 48.4500) - (121.4100, 49.0200) on Layer -

The edge lies in the delay-line spine, among its read multiplexers (AO32 and flops).
The grade's global route now holds back 0.2 of M2 to M7 instead of the placement's
0.25, and ``grade_pins_route`` routed with no overflow and no violation. Its SLVT step took
38 paths (496 cells) and gave sclk +66.7, but the loop's hclk path from ``u_loop.delay[0]``
to ``u_loop.loop_step[5]`` (36 levels, 1,669 ps of logic and wire) held only +70.8 of its
1,818 ps budget, 3.9%. The SLVT step had looked at absolute slack, which passed over it.

``grade_budget_slvt`` takes every path under 5% of its own budget plus 20 ps, and judges a
cell's hold on all its outputs: 57 paths, 583 cells, 552 swapped, none kept for hold.

==================== ================= ================== =================
figure               grade_pins_route  grade_budget_slvt  release 1.2
==================== ================= ================== =================
sclk setup           +66.7             +66.7              +50.3
hclk setup           +70.8             +254.0             +328.8 (1.0 GHz)
qclk setup           +167.9            +167.9             +260.0 (1.0 GHz)
sclk hold at FF      +13.4             +13.4              +14.2
SLVT cells           496 (1.91%)       552 (2.12%)        0
==================== ================= ================== =================

Spare groups
------------

The release 1.2 rule planned no table from the grade's layout: 77 control cells of the
delay-line logic channel (x 104 to 113 um, y 40 to 58 um) had no place within 24.5 um
whose fillers held three groups' cells. Tried and dropped:

* groups that keep room for a neighbour and stand in the middle of their room: the
  planner still found no place for the channel;
* a lower room bar for every control group (2.5 and 2 widths), or only runs of fillers as
  wide as the flop: the stage put a flop or a buffer more than 5.5 um from its group;
* cells of the channel left without a group and a stage spread of 8 um: 44 control cells
  over 30 um, the worst 32.9 um.

The grade's table lets a control group that finds no such place take one with room for
two groups' cells, places each group's widest cells first, and plans with a spread of
7 um (23 um of reach): 33 groups, 495 cells, every control cell within 30 um of a whole
group (worst 26.8 um, ``_24759_`` of the clock and reset unit, group g01). The spare
layout is proved equal to the grade's routed layout.

.. image:: 11_grade_1g1.png
   :alt: Placed standard cells of the grade coloured by unit, SLVT cells as white dots and
         spare groups as red dots

The grade's spare layout drawn by ``make 1g1-picture`` from the final DEF of run
``release_2_0``: cells coloured by unit as in the README's picture of release 1.0, each of
the 552 SLVT cells as a white dot and each of the 33 spare groups as a red dot at the
centre of its cells. The SLVT cells lie in the interpolators' product and sum chains and in
the phase distribution, the two classes that the grade's budget named.

Own checks on the grade
-----------------------

``make 1g1-checks`` on the spare layout (commit 19251ce):

============================ ============== ==============
figure                       release 1.2    grade
============================ ============== ==============
sample, phase setup (class)  +55.0, +50.3   +66.4, +73.6
  share of budget            5.5%, 5.0%     7.3%, 8.1%
votes, record setup          (1.0 GHz)      +423.5, +490.5
delay, register setup                       +1,451.6, +387.2
insertion sclk/hclk/qclk SS  269.0/268.9/   273.3/271.3/
                             270.7          275.1
skew sclk, hclk, qclk SS     12.1, 8.9,     11.3, 9.1,
                             13.0           14.4
sample ports SS / FF         261.2 / 146.0  265.6 / 149.0
record ports SS / FF         260.2 / 139.2  265.3 / 148.7
register ports SS / FF       137.8 / 79.5   141.3 / 80.2
SLVT share                   0              2.11%
============================ ============== ==============

Clock relations, scan chains and shift, the control check, the spare check, the drop-in
check and the views' read-back passed, and every failing case was caught
(``make 1g1-check-cases``). The record ports at FF stand 9.5 ps after release 1.2's,
against 10 ps.

Testbench at the grade's period
-------------------------------

At 909 ps the testbench failed every run: its timescale steps 1 ps, so it drove sclk at
910 ps while its own edge arithmetic took 909 ps, and after 51,000 edges its RUNNING check
looked five cfg_clk edges too early ("RUNNING check reached the register port after
cfg_clk edge 4653"). The grade's description gives the testbench 908 ps, the nearest
period with a whole-picosecond half, and the grade's 909 ps as the target. Eleven of the
twelve runs pass. short_runs fails 38 STATUS reads: its register resets end a run, and
the testbench expects DP_RESET = 0 although the interface specification gives 1 until the
fourth cfg_clk edge after cfg_rst_n rises. Its waits count sclk edges, so at 908 ps the
read lands at the last edge of that window. It stays in and is listed, with the coverage,
mutant and gate-level runs that need it (tb/pending).

Release 2.1 corrected the testbench instead: it steps in 1 fs and runs the grade at 909 ps,
and it expects ``DP_RESET`` from both resets at exact cfg_clk edges
(runs/12_testbench_grade_period.rst). All twelve runs pass at 909 ps, and the grade signs
off (run ``release_2_1``).

Releases 1.0 to 1.2 unchanged
-----------------------------

The final DEFs of releases 1.0, 1.1 and 1.2, rebuilt after each change to shared scripts
(constraints, floorplan, scan stitcher, settings, spare stage and planner), kept their
sha256 of release 1.2::

    d75809729f00205e920626819810746e8548c0bd5e7ac766f926f72242b7fc85  build/pnr/6_final.def
    6b48019310f29317e3cb9f4b2508a56833a01de41cb458cd1cc36a0118187f13  build/eco1/pnr/6_final.def
    f801f903be09ec5a349ce4b42621425b733eec04e8dc8b5e3d5b35e276b16145  build/spares/pnr/6_final.def

The release run ``release_2_0`` (commit 3a21b80) rebuilt them from a clean clone with the
same three sums.

Release run
-----------

``release_2_0_first`` (commit 9f2b8fb) ran ``make signoff SIGNOFF_ARGS=--release`` from a
clean clone. Releases 1.0 to 1.2 signed off and every own check of the four layouts ran,
but the grade's sign-off found no description::

    ERROR bench        0 of 1 items passed, 0 s
            error run: design: there is no file build/1g1/design.json

The description had been written only by the quick checks of ``make test``, which the
earlier runs had left in the build folder. ``make signoff`` now writes it ahead of the
grade's stages. ``release_2_0`` (commit 3a21b80, 52 min 32 s) then gave::

    SIGNOFF FAIL bobwhite_cdr_1g1 (not signed off): 27 passed; failed: bench, coverage,
    mutants, gatesim; not applicable: antenna, rebuilt, levels

The four failed checks are the listed testbench items, which count as failures under the
release bars. The faults (3 of 3), the record (36 of 36, the figures of ``grade_record``),
frozen, slack, IR drop, DRC and LVS passed (runs/release_2_0.txt).
