Bobwhite-CDR integration notes
==============================

Bobwhite-CDR is one flat hard block, ``bobwhite_cdr``, placed in the acquisition ASIC
between the trigger channel's digitizer on its west edge and acquisition memory on its
east edge. The top gives it sclk at 1.0 GHz and cfg_clk at 100 MHz, and the block makes
hclk and qclk from sclk itself. What the ports and registers do is specified in the
Bobwhite-CDR interface specification, and the floorplan, clocking and power grid are
derived in the Bobwhite-CDR plan. These notes add the figures and rules that the top
needs.

Figures come from run ``release_1_0``, ``make signoff SIGNOFF_ARGS=--release`` from a
clean clone of commit 654b7a7 (record Release 1.0). It rebuilt the layout and the
hand-off views, passed the whole sign-off with the release bars, and ran the project's
own checks. Each table names its run, so a later run's figures can replace them.

Release 3.0, the three-tap derivative
-------------------------------------

Release 3.0 is a smaller block for a chip top of its own: three taps per interpolator and
eight ``fakeram7_64x21`` coefficient tables, at 1.0 GHz, with the function, ports, port
budgets, clocks, resets and latencies of release 1.3. It is not a drop-in for release 1.x.
The pins keep their sides and order, and their positions follow the new outline. The
layout is its own, so every view comes from ``make taps3-views``
(``build/taps3/spares/views``). The figures below are from run ``taps3_record2`` (commit
cc27c70) for release 3.0 and from run ``release_2_2`` for release 1.3. Run ``release_3_0``
(commit 63c34ba) rebuilt the views of release 3.0 from a clean clone, read them back and
signed the layout off with the release bars, with the same figures.

What differs for the top:

* Outline. The die is 133.758 by 90.720 um (12,134.5 um2) with the core 2.16 um inside it,
  against release 1.x's 140.184 by 95.040 um. The pins are release 1.0's, moved with their
  edges (below).
* Coefficient tables. A table word is 21 bits. A write to a coefficient address stores
  ``cfg_wdata[20:0]``, and a read returns 0 in bits 31 to 21 (interface specification,
  Three-tap derivative). Software that loads four-tap sets must load three-tap ones.
* Constraints. The source SDCs derate the table of ``TAPS``; in the views' source folder
  they name the 64x21 as the default. The written SDCs hold every figure resolved.
* Power. The feed points are 24 VDD and 54 VSS crossings of the M9 mesh under 12 bumps
  of release 1.0's 30 um pitch and checkerboard, placed over the new die
  (build/taps3/pnr/reports/power_sources.toml and the derivative's sign-off
  configuration).

The pins keep release 1.0's sides, order and spacing. Each edge's pins moved with the
edge by whole tracks, 2.16 um down on the west and east edges and 3.216 um west on the
north and south edges, so each keeps its distance from the middle of its edge
(flow/release_1_0_pins.txt lists release 1.0's pins in order).

====== ========================================================= ======= =====================
side   pins                                                      layer   span along the edge
====== ========================================================= ======= =====================
west   ``smp_data``, ``smp_valid``, ``sclk`` (y 45.372),         M4      y 25.404 to 61.788 um
       ``rst_n`` (60.444), ``div_sync`` (61.788)
east   ``rec_data``, ``rec_valid``, ``rec_phase``                M4      y 30.012 to 68.892 um
north  ``cfg_*``                                                 M5      x 75.324 to 83.388 um
south  ``scan_*``                                                M5      x 118.908 to 120.540
                                                                         um
====== ========================================================= ======= =====================

=================================== ==================== =======================
item                                release 1.3          release 3.0
=================================== ==================== =======================
cells at synthesis                  20,289               17,438
setup slack, func SS                +60.5 ps             +72.6 ps
hold slack, func FF                 +11.0 ps             +13.4 ps
setup slack, shift SS               +955.3 ps            +961.6 ps
insertion sclk / hclk / qclk, SS    269.1 / 268.9 /      254.9 / 258.0 /
                                    270.7 ps             250.5 ps
port insertion sample / record /    261.2 / 260.2 /      244.1 / 244.3 /
register, SS                        137.8 ps             143.1 ps
power, sign-off workload            66.87 mW             66.23 mW
static IR drop, worst rail          1.76%                1.43%
SLVT cells                          0                    135 (0.61%)
spare groups                        27 of 15 cells       28 of 15 cells
=================================== ==================== =======================

Power and IR drop are estimates. Insertion is the project's clock-tree check, the rest
the sign-off's. The spare groups of release 3.0 are listed in eco/spare_groups_taps3.txt,
and no spare is used. The latency constant is 5 qclk after every reset and ``div_sync``
phase, the loop latency 14 to 15 sclk edges at zero loop delay, and the workload delivers
3.9996 UIs per sclk cycle, as in release 1.3.

Releases 1.3 and 2.2, ECO 2
---------------------------

Release 1.3 replaces release 1.2, and release 2.2 replaces the grade's release 2.1. Both
are ECO 2, a change in metal only that takes the data-path reset off the jitter table's
enable and the delay-line banks' read enables (Bobwhite-CDR plan, section ECO 2). The
jitter table is then read at the first sclk edge of a data-path reset when that edge is
an hclk edge at which it would be read without the reset, and the banks at the first
qclk edge of the reset while a record is in the line, as the coefficient tables already
are (interface specification, SRAM enables). Nothing that the top sees at the ports
changes, and the latencies stay as they were.

* Pins, pin order, outline, macros, power grid, cells, fill and clock tree are those of
  the start, which the sign-off's frozen check holds (base layers, clock tree, ports,
  pins, pin order and outline). No cell was added, removed, moved or resized.
* The LEF and both written SDCs of the views are equal byte for byte to those of the
  release that each replaces. The Liberty models have the same pins, arcs and tables,
  and their values moved by at most 0.02 ps (release 1.3) and 0.35 ps (release 2.2),
  from the four rerouted nets.
* The netlist, SPEF, DEF, GDS and database differ by three reconnected pins (two in
  release 2.2) and four rerouted nets, so the top takes all of them from
  ``make eco2-views`` (build/eco2/views) or ``make 1g1-eco2-views``
  (build/1g1/eco2/views).
* Two spare tie cells of each release now hold functional pins: ``spare_g22_tiehi`` (two)
  and ``spare_g03_tiehi`` (one) in release 1.3, ``spare_g21_tiehi`` and
  ``spare_g02_tielo`` (one each) in release 2.2. A later ECO must leave those nets at
  their value. Every other spare is as before.

The sign-off's figures of both releases equal those of the release that each replaces
(run ``release_2_2``, commit 076ec4a): +60.5 and +11.0 ps, 66.87 mW and 1.76% for release
1.3, +70.4 and +12.6 ps, 73.35 mW and 1.93% for release 2.2, with power and IR drop as
estimates. The view comparison above is from the views of that run's builds.

Release 2.0, the 1.1 GHz grade
------------------------------

Release 2.0 is the same block at sclk 909 ps (1.1 GHz), with hclk and qclk divided by 2
and 4 as before. It takes release 1.2's place at the top: the outline, every pin with its
layer, shape and place, the macros, the power grid and its feed points are release 1.2's
(sign-off check ``frozen`` and ``make 1g1-check-drop-in``), and so are the port budgets in
ns, the function and every latency in cycles. Its layout is new, so the netlist, SPEF,
DEF, GDS, database, LEF and Liberty models all come from ``make 1g1-views``
(``build/1g1/spares/views``). Release 2.1 is release 2.0 with its testbench corrected and
the same layout and views, and it signs off (run ``release_2_1`` on commit fb9a1f6). The
layout figures below are from run ``grade_record`` on commit 539abae. Run ``release_2_1``
gave the same, apart from the workload power, 73.35 mW with the testbench at exactly
909 ps.

The top changes these:

* Clocks. sclk has a period of 909 ps, and its setup uncertainty is 3% of each period
  (27.27 ps for sclk, 54.54 ps for hclk and 109.08 ps for qclk). hclk and qclk are sclk
  pulses 454.5 ps high. cfg_clk stays at 10 ns.
* Resets and crossings. Both resets must reach their synchronizers within 909 ps, and the
  block's cfg_clk crossings are bounded by 909 ps in both modes.
* Constraints and views. The written SDCs of the views hold the grade's figures. The
  source SDCs read the period from the grade table beside them, whose default in the
  views is the grade's own. The Liberty models are the grade's, one session a corner.
* Insertion. The top balances to release 1.2's insertion. The grade's mean insertion at
  each group of port registers stays within 10 ps of release 1.2's at SS and FF.
* Power. The workload takes more power, and the IR figure takes the macros at 2.2 mW for
  each coefficient table and 1.1 mW for each other macro.

================================= ===================== ==========================
item                              release 1.2           release 2.0
================================= ===================== ==========================
sclk period                       1,000 ps              909 ps
instances besides taps and fill   25,578                26,127
SLVT cells                        0                     552 (2.1%)
setup slack, func SS              +60.5 ps              +70.4 ps
hold slack, func FF               +11.0 ps              +12.6 ps
insertion sclk / hclk / qclk, SS  269.0 / 268.9 /       273.3 / 271.3 /
                                  270.7 ps              275.1 ps
sample port registers, SS / FF    261.2 / 146.0 ps      265.6 / 149.0 ps
record port registers, SS / FF    260.2 / 139.2 ps      265.3 / 148.7 ps
register port registers, SS / FF  137.8 / 79.5 ps       141.3 / 80.2 ps
power, sign-off workload          66.86 mW              73.40 mW (leakage 2.20)
static IR drop, worst rail        1.76%                 1.93%
================================= ===================== ==========================

Insertion and port-register figures are the project's clock-tree check (``make
1g1-checks``), the rest the sign-off's. Power and IR drop are estimates, as for the other
releases. The grade's 33 spare groups are listed in eco/spare_groups_1g1.txt (generated
by eco/spare_plan.py), with the same cells and names as release 1.2's.

Release 1.2
-----------

Release 1.2 is release 1.1 with 27 groups of spare cells in its base layers, so that a
later functional fix can be made in metal only (Bobwhite-CDR plan, section Spare cells).
The function is the same, and the spare layout is proved equal to the release 1.1 layout.
Nothing changed at the block's edge. In runs ``spares_record`` and ``release_1_2`` the LEF
and both written SDCs were equal byte for byte to those of release 1.1, and the pins, the outline, the
placement of every release 1.1 cell and the clock tree passed the sign-off's frozen check.
The netlist, SPEF, DEF, GDS, database and Liberty models differ by the 405 spare cells,
the 54 tie nets and the 27 leaf clock nets that were routed again, so a top takes all of
them from ``make views`` (``build/spares/views``).

================================= ===================== ==========================
item                              release 1.1           release 1.2
================================= ===================== ==========================
instances besides taps and fill   25,173                25,578
setup slack, func SS              +60.5 ps              +60.5 ps
hold slack, func FF               +11.0 ps              +11.0 ps
insertion sclk / hclk / qclk, SS  268.8 / 268.9 /       269.0 / 268.9 /
                                  270.1 ps              270.7 ps
power, sign-off workload          66.85 mW              66.86 mW
================================= ===================== ==========================

Spare cells
~~~~~~~~~~~

Every group holds the same 15 cells, named ``spare_<group>_<kind>``: ``inv_0`` and
``inv_1`` (INVx1), ``buf`` (BUFx2), ``nand2``, ``nor2``, ``and2``, ``or2``, ``aoi21``,
``oai21``, ``ao22``, ``ao32``, ``xor2`` (all x1 or x2, RVT), ``flop`` (DFFHQNx1), and the
tie cells ``tielo`` and ``tiehi``. Every data input is on the group's ``spare_<group>_low``
or ``spare_<group>_high`` net, every output is open, and the flop is clocked from a leaf
net of its group's clock. The cells of a group lie within 5.5 um of its place.

===== ============= ======= ======================= ========================
group place (um)    clock   serves                  spare flop clock net
===== ============= ======= ======================= ========================
g01    74.0,  55.0  hclk    jitter table            clknet_leaf_1__05316_
g02   106.0,  85.0  qclk    delay bank 0            clknet_leaf_5__05323_
g03   108.0,  84.0  qclk    delay bank 1            clknet_leaf_13__05321_
g04   119.0,  83.0  qclk    delay bank 2            clknet_leaf_5__05322_
g05   121.0,  83.0  qclk    delay bank 3            clknet_leaf_4__05324_
g06   103.0,  13.0  qclk    delay bank 4            clknet_leaf_4__05323_
g07   106.0,  14.0  qclk    delay bank 5            clknet_leaf_2__05323_
g08   116.0,  13.0  qclk    delay bank 6            clknet_leaf_4__05322_
g09   117.0,  13.0  qclk    delay bank 7            clknet_leaf_3__05324_
g10    18.0,  89.0  sclk    coefficient table 0     clknet_leaf_6__05319_
g11    26.0,  88.0  sclk    coefficient table 1     clknet_leaf_4__05319_
g12    53.0,  91.0  sclk    coefficient table 2     clknet_leaf_23__05315_
g13    57.0,  91.0  sclk    coefficient table 3     clknet_leaf_6__05320_
g14    19.0,   9.0  sclk    coefficient table 4     clknet_leaf_8__05319_
g15    24.0,   9.0  sclk    coefficient table 5     clknet_leaf_11__05319_
g16    52.0,  19.0  sclk    coefficient table 6     clknet_leaf_28__05319_
g17    58.0,  12.0  sclk    coefficient table 7     clknet_leaf_29__05319_
g18    85.0,  72.0  sclk    control logic           clknet_leaf_33__05319_
g19   111.0,  40.0  qclk    control logic           clknet_leaf_25__05321_
g20   136.0,  51.0  qclk    control logic           clknet_leaf_11__05321_
g21    83.0,  46.0  qclk    control logic           clknet_leaf_0__05322_
g22    77.0,  58.0  sclk    control logic           clknet_leaf_6__05315_
g23    64.0,  22.0  sclk    control logic           clknet_leaf_27__05319_
g24    62.0,  88.0  sclk    control logic           clknet_leaf_31__05319_
g25   125.0,  13.0  qclk    control logic           clknet_leaf_26__05321_
g26    34.0,  56.0  sclk    control logic           clknet_leaf_21__05319_
g27     0.0,  53.0  sclk    control logic           clknet_leaf_38__05315_
===== ============= ======= ======================= ========================

To use a spare in a metal-only change:

* Find it by its name prefix, lift its dont_touch, and move the inputs that the fix needs
  from the tie net to the new nets. The tie cells stay, so the other spares stay tied.
* Route only the nets whose pins changed, with every other net held, and keep the fill,
  so that the cells and fill of release 1.2 stay as they are ([frozen] base_layers).
* A spare flop already has its clock. Its D and QN are free to use, and its timing
  follows its leaf net.

The rest of these notes give the figures of release 1.0, which releases 1.1 and 1.2 keep
unless their tables say otherwise.

Release 1.1
-----------

Release 1.1 is release 1.0 with ECO 1, which stops the delay line's and the jitter
table's reads while the data path is idle or in reset. For a top that already holds
release 1.0 nothing changes at the block's edge. In run ``release_1_1`` the ECO's LEF
and both SDCs were equal byte for byte to those of release 1.0, the pins, the outline and
the clock tree passed the sign-off's frozen check, and the power grid is the same. The
netlist, SPEF, DEF, GDS and database differ by the ECO's 89 new cells, 9 removed cells and
162 rerouted nets, and the Liberty models were written again from the ECO layout, so a
top should take all of these from ``make views`` (``build/eco1/views``). The
function seen at the ports is the same, apart from the SRAM reads, which no port shows.

================================= ===================== ==========================
item                              release 1.0           release 1.1
================================= ===================== ==========================
instances besides taps and fill   25,093                25,173
setup slack, func SS              +60.5 ps              +60.5 ps
hold slack, func FF               +10.6 ps              +11.0 ps
insertion sclk / hclk / qclk, SS  268.5 / 268.4 /       268.8 / 268.9 /
                                  270.1 ps              270.1 ps
power, sign-off workload          66.9 mW               66.8 mW, with 2.5 us idle
================================= ===================== ==========================

Abstract
--------

============================ ============================================ ===============
item                         value                                        run
============================ ============================================ ===============
die                          140.184 x 95.040 um (13,323 um2)             release_1_0
core                         135.864 x 90.720 um, 2.16 um margin          release_1_0
instances                    25,093 cells besides taps and fill, 17 SRAMs release_1_0
signal pins                  493, each 0.024 um wide and 0.084 um deep    release_1_0
blockage in the LEF          M1 to M7 over the whole outline              release_1_0
supply pins in the LEF       VDD and VSS straps on M8 and M9              release_1_0
============================ ============================================ ===============

Signals are routed on M1 to M7 (clocks from M4 up), and M8 and M9 carry the power mesh.
The abstract blocks M1 to M7 over the whole outline, so the top routes no signal across
the block and reaches each pin from outside the edge on the pin's layer. On M8 and M9 the
block's mesh straps are its supply pins, which the top's grid joins.

===== ======================================================= ===== ===== =================
edge  ports                                                   count layer span (um)
===== ======================================================= ===== ===== =================
west  ``sclk``, ``rst_n``, ``div_sync``, ``smp_valid``,       132   M4    y 27.552 to 63.960
      ``smp_data``
north ``cfg_clk``, ``cfg_rst_n``, ``cfg_req``, ``cfg_we``,    85    M5    x 78.528 to 86.616
      ``cfg_addr``, ``cfg_wdata``, ``cfg_ack``, ``cfg_rdata``
east  ``rec_valid``, ``rec_data``, ``rec_phase``              258   M4    y 32.160 to 71.064
south ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``   18    M5    x 122.112 to 123.768
===== ======================================================= ===== ===== =================

Pin positions are from the release LEF (``release_1_0``). ``sclk`` sits at
y = 47.52 um, midway up the west edge, where the block's clock trunk starts.

Power and IR drop
-----------------

The M8 straps run east to west and the M9 straps north to south, both 2.0 um wide with
VDD and VSS alternating every 3 um (6 um pitch for each rail). The LEF gives the M8 and
M9 straps as supply pins, 15 of each rail on M8, and 22 of VDD (x = 6.36 to 132.36 um)
and 23 of VSS (x = 3.36 to 135.36 um) on M9, each M9 strap running from y = 2.151 to
92.889 um.

The IR analysis assumes the chip's bumps on a square 30 um grid of 16 um pads with VDD
and VSS in a checkerboard. In the block's coordinates the pad centres are at
x = 15 + 30i and y = 15 + 30j um, with VDD where i + j is even, so the block's origin lies
15 um west and 15 um south of a VDD bump. Each rail is fed only where one of its M9
straps crosses an M8 strap of the same net under one of its own pads. That gives 28 feed
points on VDD and 60 on VSS (``release_1_0``, the power-grid stage's list, which the
sign-off configuration copies). If the top places the block elsewhere on its bump grid,
the feed points move and IR drop must be run again. Feeding more M9 straps can only
lower the drop.

============================= ======================================== ==============
figure                        value                                    run
============================= ======================================== ==============
static IR drop, VDD           1.73% (12.1 mV), coefficient table 2     release_1_0
static IR drop, VSS           1.76% (12.4 mV), coefficient table 0     release_1_0
specification's limit         3% of the supply on each rail
power, function mode, SS      66.9 mW                                  release_1_0
============================= ======================================== ==============

Power and drop are estimates, because the SRAMs' power is their
Liberty's plus the specification's 2 mW for each coefficient table and 1 mW for each
other macro.

The drops of the two levels add. The block's 3% is counted from its own feed points, so
the top must keep its drop from the supply to those points within the chip's budget less
3%. The specification states the block's share only, and the chip's budget is for the top
to set. We suggest that the top counts the full 3% rather than the measured 1.76%,
because the measured figure rests on estimated macro power.

Clocks
------

Only ``sclk`` and ``cfg_clk`` enter the block. Three root clock gates of one cell type at
the centre pass every, every second and every fourth sclk pulse, so hclk and qclk are sclk
pulses whose rising edges are sclk edges (Bobwhite-CDR plan, section Clocks). The
constraints take sclk with a 50% duty cycle, which sets the 0.5 ns high time of hclk and
qclk. cfg_clk is asynchronous to the other three and is not balanced against them.

Insertion delay runs from the clock pin to the register clock pins, in ps. The latest
figure is the project's own clock-tree check and the earliest the flow's clock report,
both on the layout of ``release_1_0``.

======== ============ ============== ============ ============== ===============
clock    SS, latest   SS, earliest   FF, latest   limit, SS      run
======== ============ ============== ============ ============== ===============
sclk     268.5        215.5          148.1        350            release_1_0
hclk     268.4        223.2          145.1        420            release_1_0
qclk     270.1        218.5          147.2        420            release_1_0
cfg_clk  139.0        114.2          81.2         none           release_1_0
======== ============ ============== ============ ============== ===============

The limits are the specification's, and the earliest arrival at FF is not reported.
The sample and record budgets below are counted from the clock at the block's
registers, so the top balances the digitizer's launch registers and the neighbour's
capture registers to the block's sclk sinks, that is, to the sclk pin plus the insertion
above. The Liberty models also carry the tree as minimum and maximum clock-tree paths
against the transition at the pin, for a top-level tree that balances on them. The sclk
pin loads the top with 11.5 fF at SS and 12.0 fF at FF (Liberty models,
``release_1_0``).

div_sync
~~~~~~~~

``div_sync`` is an sclk input with the budget of the sample inputs. When the block
registers a pulse at sclk edge s, qclk rises at edge s + 12 and every fourth edge after
it, and hclk at s + 10, s + 12 and every second edge after (Bobwhite-CDR interface
specification, section Clocks and the divider). The chip sends a pulse after power-up and
after each change of its clock plan, at least 16 sclk cycles apart. Neither reset moves
the divider, so only ``div_sync`` aligns it.

The testbench's ``test=div_sync`` sends a pulse at each of the four divider phases and
one right after ``rst_n``. Each time it checks that the first qclk edge, seen as the
``rec_phase`` toggle, is at s + 12 with none between s + 9 and s + 11, and that the
record latency stays at 5 qclk cycles (figures in the Latency table).

The neighbour's divider takes the same pulse, so that its qclk also rises at the 12th
sclk edge after the edge at which the block registers the pulse. ``rec_phase`` toggles at
every qclk edge of the block and holds 0 during ``rst_n``, and it is timed like the rest
of the record. Captured with the record on the neighbour's qclk, it toggles at every
edge whatever the sclk offset, so it shows that the block's qclk runs but not that the
phases match. The phase is checked by comparing the sclk edge at which ``rec_phase``
changes with the neighbour's own qclk edges, in the chip's simulation or in a test mode
of the neighbour. A mismatch is corrected by a new ``div_sync`` pulse to both dividers,
never by the neighbour alone.

Port budgets
------------

Each budget is an external delay in the block's constraints against the clock as it
reaches the block's registers (the constraints take the register nearest the clock's
mean insertion as reference). At the clock pin the insertion above adds to it. Every
input is taken as driven by a ``BUFx4_ASAP7_75t_R`` and every output as loaded with
10 fF. Each switching input pin drives a single buffer beside the pin.

====================================== ========= ============= ======= ========
ports                                  clock     max           min     mode
====================================== ========= ============= ======= ========
``smp_valid``, ``smp_data``,           sclk      400 ps in     0       func
``div_sync``
``scan_in``                            sclk      400 ps in     0       func
``scan_out``                           sclk      400 ps out    0       func
``rec_valid``, ``rec_data``,           qclk      1.8 ns out    0       func
``rec_phase``
``cfg_req``, ``cfg_we``, ``cfg_addr``, cfg_clk   5 ns in       0       func
``cfg_wdata``
``cfg_ack``, ``cfg_rdata``             cfg_clk   5 ns out      0       func
every data input and output            sclk      4 ns in, out  0       shift
====================================== ========= ============= ======= ========

The clock uncertainty in the constraints is 30, 60, 120 and 300 ps for setup on sclk,
hclk, qclk and cfg_clk, and 10 ps for hold. In shift mode every clock is sclk at 10 ns
with 300 ps.

* The sample inputs must settle within 400 ps after sclk reaches the block's registers
  and must not change before it.
* The record outputs leave 1.8 ns for the top's wires and the neighbour's setup against
  its in-phase qclk. With a minimum of 0 the block only holds them to its own qclk edge,
  so the neighbour's hold is the top's to meet.
* The register port has half a cfg_clk period each way.
* ``rst_n`` and ``cfg_rst_n`` have no budget. Inside the block each reaches its
  synchronizers within 1 ns, and no hold is timed from them.

A weaker driver or a heavier load than the ones above is outside what the block was
timed for, and the block must then be timed again with the top's figures.

Latency
-------

A record is presented on ``rec_data`` with ``rec_valid`` = 1 at qclk edge Q(a + D + 5),
where D is ``RECORD_DELAY`` and Q(a) is the qclk edge at or before the edge that
registers the record's first input cycle (Bobwhite-CDR interface specification, section
Records). With no ``div_sync`` pulse in between, this is 4(D + 5) sclk edges from the
edge that registers the first cycle. The constant 5 does not move between resets,
restarts or ``div_sync`` phases. Every testbench run checks the first record of each run
against D + 5, and the runs below record the figure.

==================== ========================================== ============ ==============
testbench run        condition                                  latency      run
==================== ========================================== ============ ==============
``test=delays``      D = 0                                      5 qclk       release_1_0
``test=delays``      D = 256                                    261 qclk     release_1_0
``test=reset_phase`` D = 2, ``rst_n`` released at each of the   7 qclk each  release_1_0
                     four divider phases
``test=div_sync``    D = 0, a pulse at each of the four phases  20 sclk each release_1_0
                     and one right after ``rst_n``              (5 qclk)
==================== ========================================== ============ ==============

The loop latency runs from the input register of a cycle to the table address register
that first holds a step including that cycle's vote (Bobwhite-CDR interface
specification, section Loop).

==================== ========================================== ============ ==============
testbench run        condition                                  latency      run
==================== ========================================== ============ ==============
``test=delays``      ``LOOP_DELAY`` = 0                         14 to 15     release_1_0
                                                                sclk edges
                                                                (7 to 7.5
                                                                hclk)
``test=delays``      ``LOOP_DELAY`` = 16                        46 to 47     release_1_0
                                                                sclk edges
==================== ========================================== ============ ==============

The specification's limit is 9 hclk cycles at zero loop delay.

Resets
------

Both resets are active low, asserted without a clock and released through synchronizers
in their own domains. Each works alone, and no order between them is needed. What each
does is specified in the Bobwhite-CDR interface specification, section Resets. The top
must keep sclk and cfg_clk running through both, because the record outputs clear at the
first qclk edge after ``rst_n`` falls and each release needs clock edges.

======================= ======================================================
reset                   ends for the logic
======================= ======================================================
``rst_n``               at the second or third sclk edge after it rises, for
                        the sclk, hclk and qclk domains together
``cfg_rst_n``           two cfg_clk edges after it rises, for the register
                        port
======================= ======================================================

At power-up we expect this order. sclk and cfg_clk start with both resets low, both
resets are released, the chip sends ``div_sync``, software loads the tables and the
configuration with ``RUN`` = 0 and then sets ``RUN``. The tables can only be loaded once
``DP_RESET`` reads 0, since a table access is refused while the data path is in reset.

For the register port at a reset (Bobwhite-CDR interface specification, section Rules
where requests meet):

* During ``rst_n`` the port keeps answering. Table and ``DP_STATUS`` accesses are refused
  with read data 0 and ``REFUSED`` set.
* ``DP_RESET`` stays 1 for up to 4 cfg_clk cycles after ``rst_n`` rises, and an access
  in the first cycle is refused. Software must wait for ``DP_RESET`` = 0.
* An access in flight when ``rst_n`` falls completes as refused, and a write may or may
  not have been done, so software repeats it.
* ``cfg_rst_n`` during an access clears both ends of the handshake and acknowledges
  nothing. The top's requester must therefore be reset with ``cfg_rst_n`` or drop its
  request, or it waits for an acknowledge that never comes.
* A request raised in the first cycle after ``cfg_rst_n`` ends is held and served two
  cycles later.

Scan
----

The block has eight scan chains, each in one functional clock domain. Chain i runs from
``scan_in[i]`` to ``scan_out[i]``.

====== ========== ======= ===============
chain  domain     length  run
====== ========== ======= ===============
0      sclk       808     release_1_0
1      sclk       809     release_1_0
2      sclk       809     release_1_0
3      hclk       132     release_1_0
4      register   192     release_1_0
5      sclk       809     release_1_0
6      qclk       490     release_1_0
7      qclk       490     release_1_0
====== ========== ======= ===============

The 4,539 scan flops have a QN output only, so every stage inverts and a chain of odd
length delivers its data inverted. The SRAMs are outside the chains. The coefficient and
jitter tables can be written and read back through the register port.

* ``scan_mode`` is held at 1 for the whole test. It opens the hclk and qclk root gates,
  puts the register domain on sclk through the clock mux and holds the reset
  synchronizers' outputs inactive, so the resets reach no data register.
* ``scan_en`` is an sclk input and selects shift.
* Every chain shifts on the ``sclk`` pin. The shift mode times shift and capture at
  10 ns on sclk with ``scan_mode`` = 1. At-speed capture is not constrained.
* In function mode ``scan_mode`` and ``scan_en`` must be 0.

The project's own scan checks passed on the release layout (``release_1_0``). They
check the stitching and shift a pattern through every chain in simulation.

Hand-off views
--------------

``make views`` writes the views into ``build/views`` from the routed layout and reads
each one back. Sizes are those of ``release_1_0``.

================================ ==============================================================
file                             content
================================ ==============================================================
``bobwhite_cdr.gds``             merged layout (45 MB), with the SRAMs as empty cells because
                                 the kit has no layout for them
``bobwhite_cdr.lef``             abstract, as in the Abstract section
``bobwhite_cdr_ss.lib``,         timing model of function mode at SS and FF, each written in a
``bobwhite_cdr_ff.lib``          session of its own, with ``sclk`` and ``cfg_clk`` as its
                                 clocks and no power data
``bobwhite_cdr.v``               routed netlist
``bobwhite_cdr.spef``            parasitics for both corners, since the kit has one set of
                                 extraction rules
``bobwhite_cdr.def``             routed DEF
``bobwhite_cdr.odb``             the router's final database
``bobwhite_cdr_openroad.odb``    the same layout for OpenROAD, read from the DEF, because
                                 OpenROAD cannot read the router's newer database schema
``bobwhite_cdr_func.sdc``,       the constraints of both modes with every figure in plain
``bobwhite_cdr_shift.sdc``       numbers (ps and fF), written from the timed layout
``source/func.sdc``,             the project's constraints as written, which need the
``source/shift.sdc``             sign-off command's SDC procedures
================================ ==============================================================

Each written SDC is read back into a fresh session with the views' netlist and the
corner's Liberty at SS and FF. The read must give no message, leave no endpoint
unconstrained, keep every kind of command of its source, and give, with the SPEF, the
slack of the finish stage's report. The written SDCs name a leaf register pin as the
reference of each port delay, chosen with both corners loaded. ``rst_n`` and
``cfg_rst_n`` have no input delay in either mode and ``cfg_clk`` none in shift, because
the source constraints bound them by ``set_max_delay`` alone. The LEF check requires the
signal pins of the netlist, M8 and M9 supply shapes of both rails and a blockage over the
whole block on M1 to M7. The Liberty check requires setup and hold arcs on every input
and a clock-to-output arc on every output, except ``scan_en`` and ``scan_mode``, which
case analysis holds, and ``rec_data[255:244]``, which are tied low.

The layout behind these views has the following slack.

=============================== =============== ==============================
figure                          value           run
=============================== =============== ==============================
setup slack, function, SS       +60.5 ps        release_1_0
hold slack, function, FF        +10.6 ps        release_1_0
setup slack, shift, SS          +954.7 ps       release_1_0
hold slack, shift, FF           +10.6 ps        release_1_0
=============================== =============== ==============================

What the views leave out or estimate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The SRAMs have typical timing views only. They serve both corners with twice the
  derate (10% instead of 5%), and the Liberty models of the block inherit that.
* The SRAMs' power is abstract, so the power and IR figures are estimates.
* The model writer leaves out path exceptions with ``-through`` or ``-to``, and it warned
  of this at both corners in ``release_1_0``. In the function constraints these are
  the four that bound the crossings between cfg_clk and the data clocks. The models may
  therefore be tighter than the block where such a path reaches a port. This was not
  checked.
* In the Liberty models the record outputs are launched by ``sclk``, because qclk is
  made inside the block. The top must give them the qclk relation, for example a start
  multicycle path of 4 for setup and 3 for hold on ``rec_*`` (not tried in a timing
  run here), or time the block from its netlist, SPEF and constraints.
* Shift mode has no Liberty model. It is timed from the netlist, SPEF and shift
  constraints.
* The kit has no LVS deck. The sign-off traced the GDS metal to the cells' pins and took
  the SRAMs as black boxes.
* The kit has no antenna rules, so antennas were not checked.

What the top must check
~~~~~~~~~~~~~~~~~~~~~~~

* IR drop with its own bump map and feed points, keeping its share within the chip's
  budget less the block's 3%.
* sclk balance between the digitizer, the block and the neighbour, and the port timing
  with its real drivers, loads and wires, including hold at the block's edges.
* The qclk alignment of the neighbour after ``div_sync``, in the chip's simulation.
* Shift timing from the netlist and SPEF, and the chains' order and inversion in the
  test patterns.
* DRC, LVS and antennas of the merged chip once the SRAM layouts are in, and SRAM timing
  and power once their corner views exist.
