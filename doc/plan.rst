Bobwhite-CDR plan
=================

Bobwhite-CDR recovers the clock of a serial stream on the trigger channel of the scope's
acquisition ASIC. The digitizer delivers 16 eight-bit samples per sclk cycle (16 GS/s)
on the west edge. Eight four-tap polyphase interpolators rebuild a data and an edge sample
for up to four UIs per cycle (4 Gbaud), an Alexander phase detector votes on each
transition, and a proportional-integral loop on hclk moves the sampling phase. A packer
builds one 256-bit record per qclk cycle, and a delay line of 256 records hands it to
acquisition memory on the east edge. The block is one flat level, ``bobwhite_cdr``, on
ASAP7, with 17 SRAMs. What is seen at the ports and registers is specified in
doc/interface.rst; this note covers how the block is built and the sizes and margins
behind it.

Data flow
---------

=================== ===== ============================================================
unit                clock job
=================== ===== ============================================================
input stage         sclk  registers ``smp_*`` at the west edge
sample window       sclk  three input cycles (48 samples), indices -16 to 31
phase distribution  sclk  base recursion, slot positions, table addresses and tap
                          selects, one copy of the base at each interpolator row
interpolator (x8)   sclk  tap select, coefficient table read, four 8x7 products, sum,
                          round and saturate, decision
phase detector      sclk  Alexander votes, across the cycle boundary too
vote collector      sclk  early and late counts since the last hclk edge
loop                hclk  majority, loop delay 0 to 16, PI filter, jitter table, step
packer              sclk  four record quarters loaded one sclk cycle in four
record crossing     qclk  captures the record one sclk period after its last quarter
delay line          qclk  256 records in eight two-port SRAMs, delay 0 to 256
output stage        qclk  ``rec_*`` registers at the east edge, ``rec_phase``
register block      cfg   registers, table access, status, handshakes
clock and reset     sclk  divider schedule, three root gates, reset synchronizers
=================== ===== ============================================================

The hclk loop sends only steps. The time base (16 samples per sclk cycle) lives in the
sclk base recursion, so a stretched hclk period after ``div_sync`` cannot move the UIs,
and a record that ``div_sync`` cuts short is dropped whole.

Size
----

The customer estimated 21,000 instances in the interpolators and 48,000 in all. The
table below counts each unit with every module kept as a level of its own
(``make unit-counts``, commit 38d4059, RTL of the freeze). Keeping the levels stops a
little optimization across them, so the count is 1% above the flat synthesis, which
gives 20,287 cells and 17 macros.

=================================== ========= ========================================
unit                                instances note
=================================== ========= ========================================
interpolators (8) and their tables  10,708    1,306 to 1,364 cells each, 8 tables
input stage                         260
sample window                       726
phase distribution                  2,540     base recursion, 8 address and tap copies
phase detector and vote collector   104
loop and jitter table               947
packer                              727
record crossing                     500
delay line                          1,612     8 banks, bypass and early-read registers
output stage                        709
register block and table access     1,038
run control                         391
clock and reset                     56
run gates and synchronizers         47
top and path wrappers               150
total                               20,515    flat synthesis: 20,287 cells + 17 macros
=================================== ========= ========================================

The interpolators come to half of the customer's estimate. Each interpolator forms one
sample a cycle from four 8 by 7 bit products, their sum, rounding and a decision, which
synthesis maps to about 1,340 cells, 210 of them registers. The planned size
is therefore about 20,300 cells at synthesis and 25,000 cells placed, with the port
buffers and the repair and clock-tree buffers but without taps and fill (25,093 in run
``release_1_0``). Nothing was added or cut to move the count. The
locked ceiling of 41,000 cells is twice the first synthesis.

Pipeline and latencies
----------------------

For input cycle m, registered at edge m, the sclk pipeline is:

===== =================================================================
edge  register
===== =================================================================
m     input register
m+1   base(m), run control tags of cycle m
m+2   window holds cycles m-1 to m+1, table address and tap select
m+3   selected taps, SRAM read
m+4   coefficients
m+5   products
m+6   sum
m+7   rounded samples and decisions
m+8   votes into the packer quarter and the vote collector
===== =================================================================

Loop latency. The votes of cycle m are counted at edge m+8 and taken by the first hclk
edge H at or after m+9 (m+9 or m+10). The step made at the next hclk edge H+2 is taken
by sclk at H+3, enters base(H+3) at H+4, and the table address of that cycle is loaded
at H+5. So a vote reaches the table address 14 or 15 sclk edges after its input
register, which is 7 to 7.5 hclk cycles against the limit of 9 at zero loop delay. The
margin of three sclk edges is kept for stages that placement may ask for.

Record latency. A record's last quarter is loaded at edge m3+8, and m3+9 is a qclk edge by
construction, because the clocks follow the divider schedule eight sclk edges late and
the quarter tag of each input cycle is taken from that schedule. With the record's
first cycle registered in qclk period a, the record crossing captures it at Q(a+3), the
delay line writes it at Q(a+4), reads it D records later, and the output register
presents it at Q(a+D+5). The constant is 5 qclk cycles against the limit of 8. It holds
for the realigned record too, since the schedule delay stretches the same qclk periods
that the cut-short record spans.

Clocks
------

sclk enters at the middle of the west edge and runs as one trunk to the clock and reset
unit at the centre. There the 2-bit schedule counter, delayed by eight edges, drives the
registered enables of three root clock gates of one cell type. The gates are fixed side
by side in the row through the core centre before global placement, so that the enable
registers and the counter are placed around them and every branch of the tree starts at
one point. The sclk gate passes every pulse, the hclk gate every second and the qclk
gate every fourth, so hclk and qclk are sclk pulses, high for 0.5 ns, whose rising edges
are sclk edges. The constraints define hclk and qclk as generated clocks of sclk on the
gate outputs by edges, so every path among the three is timed at its real edge relation
at both corners. No path among them is cut and no multicycle path is needed. The
crossings sclk to hclk, hclk to sclk, sclk to qclk and qclk to sclk have one sclk
period, so each launch register is placed beside its capture register.

=============== ========= ========== ========== ==========
clock           period    insertion  trunk      gate
=============== ========= ========== ========== ==========
sclk            1.0 ns    350 ps     60 ps      40 ps
hclk            2.0 ns    420 ps     60 ps      40 ps
qclk            4.0 ns    420 ps     60 ps      40 ps
cfg_clk         10 ns     not bound
=============== ========= ========== ========== ==========

The trunk and gate figures are the plan's budget; the rest of each insertion limit is
for the tree. Skew is at most 80 ps within each domain and between crossing registers.
The register domain is asynchronous to the other three, so its skew against them has no
meaning and is not balanced (Zero-Skew Clock Trees, chapter "Applications and
Interdisciplinary Connections", on asynchronous clock domains). ``RUN`` crosses as a level, status and table data by toggle handshakes with
two-stage synchronizers.

Run gates (clock gates behind a wrapper) stop the sample path and the loop while the data
path is stopped, and load the packer's quarters. Each is open while its domain is in
reset, so synchronous resets take effect. In ``scan_mode`` the hclk and qclk root gates
are open and a clock mux puts the register domain on sclk, so every chain shifts on the
sclk pin.

Timing
------

Function mode is timed at SS for setup and at FF for hold, on extracted parasitics with
5% OCV and twice that on the SRAMs. We follow the specification's known risks as six
classes of paths, each named by its start and end registers or ports and its clocks:

============ ================================================= ======== ======== ======== ==============
class        paths                                             period   setup SS hold FF  limit (setup)
============ ================================================= ======== ======== ======== ==============
sample       sclk in the input stage, window, interpolators    1.0 ns   +55.0    +14.9    logic depth
             and phase detector
phase        ``loop_step`` from hclk to sclk, the base         1.0 ns   +50.4    +21.8    logic depth
             recursion, table addresses and tap selects
votes        vote counts from sclk to hclk                     1.0 ns   +526.6   +41.8    logic depth
record       packer to record crossing, sclk to qclk           1.0 ns   +544.7   +11.0    logic depth
delay        qclk in the delay line and to ``rec_*``           4.0 ns   +1,787.3 +12.6    port budget
register     ``cfg_*`` ports, cfg_clk and its crossings        10 ns    +443.1   +19.4    logic depth
============ ================================================= ======== ======== ======== ==============

Slack is in ps, from ``make check-path-classes`` on the layout of commit 4c1bf50 with the
router's timer and SPEF (record "Risk classes at SS setup and FF hold"). The check lists
the five worst paths of each class with the stage that limits them, and fails on a class
that finds no path. The register class's setup figure is a cfg_clk to sclk crossing
against its 1,000 ps bound. Scan stitches are timed in function mode too but are counted
apart (worst +12.4 ps hold at FF).

We take 5% of the period (50 ps at sclk) as the setup slack a class should keep. Sample
and phase are set by logic depth in one sclk cycle, the interpolator's products and sum
and the base recursion, and both now keep at least 5%. On the release layout they kept
+43.7 and +31.1 ps. With the root gates fixed at the centre before placement, timing
repair works on the positions that the tree is built from, and the phase class's skew
fell from 27.4 to 23.7 ps. The crossings
themselves have more than half their cycle left. The sign-off's own timer reads sclk
setup about 10 ps higher than ours on these paths, because our timer switches a gate's
joined inputs together. Hold slack stays near the repair margin (10 ps after routing) in
every class and does not scale with the period. Doubling the margin cost 10% more cells
for 9 ps, so it was not kept.

Memories
--------

============== ====================== ===== ===== ================================
use            macro                  count clock size (um)
============== ====================== ===== ===== ================================
coefficients   ``fakeram7_64x28``     8     sclk  14.63 x 6.00
delay line     ``fakeregfile_128x64`` 8     qclk  8.36 x 33.60
jitter table   ``fakeram7_256x32``    1     hclk  8.36 x 42.00
============== ====================== ===== ===== ================================

Every SRAM stands behind a wrapper with our own behavioural model, because the kit ships
an empty stub or a model with the wrong ports for these macros. Two delay-line address
collisions are designed out: a delay of 0 uses a register bypass of the same latency as
the SRAM path, and a delay of 256 reads the entry one cycle early and adds one register.

Floorplan
---------

The macros take 3,300.5 um2 (eight tables of 87.8, eight banks of 280.9 and the jitter
table of 351.1 um2). The plan's first estimate was 7,000 um2 of standard cells, but the
first synthesis (TAPS = 4, 20,380 instances) gave 3,354 um2 after the scan swap. At 54%
starting utilization the core is (3,354 + 3,300.5) / 0.54 = 12,323 um2. At an aspect of
1.5 its height is 90.6 um, which we rounded to 42 steps of 2.16 um, or 90.720 um. A step
is eight rows of 0.27 um and also 45 M4 tracks of 48 nm, so a macro flush with the north
edge stays on its track. The width is then 12,323 / 90.72 = 135.84 um, which rounds to
2,516 sites of 0.054 um, or 135.864 um. A margin of 2.16 um on every side gives a die of
140.184 by 95.040 um, which is 13,323 um2 against the specification's limit of
13,330 um2.

The outline is now frozen. The flow settings give the die and core as fixed figures
(``DIE_AREA``, ``CORE_AREA``), so a later netlist changes only the utilization, which the
floorplan report states as it comes. The current netlist gives 54.0% at the floorplan.

The longest line of macros runs along the south edge: the table row (70.5 um), a gap of
1.5 um, the jitter table (8.4 um), the delay line with its pin and logic channels
(46.4 um) and the output strip (4.3 um), 131.1 um in all against 135.9 um of core. The
delay line's two rows and spine are 70.4 um high against 90.7 um. The floorplan stops
with an error that names the dimension if either no longer fits the fixed core.

* The input stage sits at the west edge, with ``smp_*``, ``sclk``, ``rst_n`` and
  ``div_sync`` in the middle of that edge. The clock and reset unit sits at the centre.
* The coefficient tables stand in rows flush with the north and south edges of the west
  half. Every pin is on the short west edge on M4, so they stand in facing pairs (MY
  beside R0) around a shared pin channel of about 6 um, and each interpolator's product
  stage sits at the mouth of its channel. A row of four is about 71 um long.
* The phase detector, the loop and the jitter table (flush south) sit at the centre.
* The delay line stands in four columns of two in the east half, as two facing pairs
  with a logic channel between each pair. The packer and record crossing are west of
  them, and the output registers in a strip along the east edge.
* ``cfg_*`` pins are on the north edge over the register block and ``scan_*`` on the
  south edge.

Every macro is placed in the floorplan with its M4 signal pins on M4 tracks and with an
M5 track through the gap between those pins and the ends of its M4 supply bars. Without
that track the router dropped its vias onto the pins next to the bars and did not
converge (1,369 markers along two columns of delay banks). The rule moves four banks
(columns 1 and 2) 16 or 24 nm west of their nominal places.

Placement fixes the three root gates side by side at the core centre before global
placement (see Clocks), and gives every input port that reaches logic or a register
without a buffer a BUFx2 beside its pin before timing repair. The port buffers are
dont_touch, because repair removes a buffer that it finds idle. From then on the
macros and root gates stay where they are, and the clock-tree stage builds the tree and
repairs timing only.

Power
-----

M1 and M2 carry the rails, M3 to M7 signals with straps where the cells need them, and
M8 and M9 the power mesh. The block is fed at the mesh points that the chip's grid
gives it, not over every strap. Static IR drop is at most 3% of the supply on each rail
at the block level, taking 2 mW for each coefficient table and 1 mW for each other
macro, so the macros add 25 mW to the logic's own power. The share of the chip-level
drop that the top keeps is on top of this.

The grid as built:

======================= ========================================================
layer                   straps (width / pitch of one rail, um)
======================= ========================================================
M1, M2                  rails on every row, 0.018
M5, M6                  0.12 / 5.4 and 0.288 / 5.4
M7                      0.544 / 10.8
M8, M9                  2.0 / 6.0, the layers' widest strap
coefficient tables      own M5 (0.12 / 1.08), M6 (0.288 / 1.536) and M7
                        (0.544 / 2.16) straps, joined up to M8
other macros            core M5 straps over their M4 supply bars
======================= ========================================================

We take the chip's bumps as a 30 um grid of 16 um pads, VDD and VSS in a checkerboard,
and feed each rail at the M9 crossings under its pads. A coefficient table packs its
2 mW into 14.6 by 6 um, so without its own straps its current rose through a single M7
strap and the drop at the tables was 4.6%. With the straps above, the worst drop is
1.73% on VDD and 1.76% on VSS, both at tables on the north edge (sign-off run
``second_signoff``). Both figures are estimates, because the macros' power is only what
their Liberty and these figures state.

Test
----

Eight scan chains are stitched by location after the first global placement. Each chain
stays in one functional clock domain, so no lockup latch is needed, and no chain ends on a
synchronizer's first stage. In ``shift`` every clock is sclk at 10 ns with the dividers
bypassed.

Spare cells
-----------

Release 1.2 carries spare cells in its base layers, so that a later functional fix can be
made in metal only. They are added by a stage of their own on the routed release 1.1
database. It moves no cell of release 1.1, and no wire apart from those of the leaf clock
nets that take a spare flop.

We took the contents of a group from the cells that fixes of this block have needed. ECO 1
added 89 cells, and the five control units (clock and reset, loop, record crossing, delay
line and register block) hold 6,466 standard cells of release 1.1. Both are mostly
inverters, buffers and the AO32 that synthesis uses as a mux with enable, with AND2, NOR2,
OR2, AO21 and some wide AND gates and adders. The counts come from
``make spare-plan``, which reads the release 1.1 DEF.

========================= ===== ===========================================================
cells                     ECO 1 control units
========================= ===== ===========================================================
INVx1                     32    1,489
SDFHx1 (flops)            0     1,304
BUFx2 to BUFx8            0     1,581
AO32x1                    3     610
AND2x2, AND3x1, AND4x1    18    183
NOR2x1, NAND2x1           6     120
AO21x1, AO221x1, AO332x1  6     181
FAx1                      7     78
OR2x2                     4     51
========================= ===== ===========================================================

A group holds 15 cells, 5.72 um of row in all:

========= ===================== ====================
name      cell                  inputs tied to
========= ===================== ====================
inv_0     INVx1                 low
inv_1     INVx1                 low
buf       BUFx2                 low
nand2     NAND2x1               high
nor2      NOR2x1                low
and2      AND2x2                high
or2       OR2x2                 low
aoi21     AOI21x1               high
oai21     OAI21x1               low
ao22      AO22x1                high
ao32      AO32x1                high
xor2      XOR2x1                low
flop      DFFHQNx1              low
tielo     TIELOx1               drives the low net
tiehi     TIEHIx1               drives the high net
========= ===================== ====================

* The kit has no two-input mux. AO22 with one of the inverters on the select serves as
  one, and AO32 is the mux with enable that the control units use most.
* The XOR and the AO and OA cells rebuild a comparator or an adder bit, which ECO 1 needed
  in the read-pointer subtractor.
* Every cell is RVT at x1 or x2. The layout holds RVT (87%) and LVT (13%) cells and no
  SLVT. RVT leaks least, and a change of flavor later would be a base-layer change, so the
  delay budget below is taken for RVT x1.
* The flop is the plain DFFHQNx1 that synthesis maps to, not the scan flop SDFHx1. The
  scan checks take every scan flop for a chain member, and a spare flop is on no chain.

The list is eco/spare_cells.txt. A fix of an enable or a control path usually takes two to
six gates and perhaps a register, which one group covers. The table-enable fix below would
have taken one NOR2 at each of the eight tables, and it is not made.

Count and places
~~~~~~~~~~~~~~~~

There are 27 groups, 405 cells, which is 1.61% of the 25,173 placed cells of release 1.1.
Seventeen groups stand at the enable logic of the 17 SRAMs, at the mean of each SRAM's
enable pins and their drivers, since enables are what ECO 1 changed. Ten more cover
the control units, which gives the control area the densest spares. The interpolators get
only their tables' groups, because their logic is a data path that a metal fix rarely
touches.

Every standard cell of the control units must have a whole group, its farthest cell
included, within 30 um (Manhattan). We derived that distance from the wire that a fix on a
1 GHz path can afford. A fix through a spare goes out to the group and back, 2D of wire.
An x1 RVT gate at SS drives about 3.2 kOhm (INVx1 and NAND2x1 add 3.2 ps per fF), and the
kit's signal wire is 32.3 Ohm and 0.173 fF per um. The detour then adds

    t = 3.2 kOhm x 0.173 fF/um x 2D + 32.3 Ohm x 0.173 fF/um x (2D)^2 / 2
      = 1.11 D + 0.011 D^2 ps

We give the detour 5% of the sclk period at SS (50 ps), which allows D = 33 um, and take
30 um (43 ps), measured between cell origins. The hclk, qclk and cfg_clk paths have at
least 250 ps of setup slack at SS and the coefficient-table enables over 600 ps, so a fix
there keeps a wide margin. The worst sclk paths (+60.5 ps in release 1.1) could not take
a detour of that length.

eco/spare_plan.py places the groups and writes eco/spare_groups.txt:

* A group needs free sites near its place. A place is moved to the nearest point of a 1 um
  grid whose fillers within 5 um hold three times the group's width. Fillers under signal
  wires on M1 or M2 do not count, because the stage avoids them.
* The control groups are chosen one at a time, each at the point with room that covers
  the most control cells still without a group within reach. The reach is 24.5 um, which
  leaves 5.5 um for the spread of a group's cells around its place. The stage stops if a
  spare lands farther than that from its group's place.

On the built layout the farthest control cell stands 28.5 um from a whole group (a delay
line cell, group g25, runs/09_spares.rst).

* Each group takes the clock of its SRAM (tables sclk, delay banks qclk, jitter table
  hclk), or for a control group the clock of most registers within 10 um.

Spare flops
~~~~~~~~~~~

A spare flop with its clock pin tied would be a register that no clock reaches, which the
clock checks fail and which a later fix could not use without a clock-tree change. Each
spare flop therefore takes its clock from the leaf net of its group's clock whose nearest
sink is closest to the group, and a leaf net takes one spare flop at most. The 27 leaf
nets are routed again in full, so the wire to their existing sinks changes too. Each
gains one clock pin (about 0.5 fF) and up to 21.5 um of wire, which moves insertion and
skew by up to 2 ps (runs/09_spares.rst).

Tie-off and names
~~~~~~~~~~~~~~~~~

Each group has one TIELO and one TIEHI cell, and every data input of its spares is tied
to one of the two nets as the list says (13 and 16 inputs). Every output other than the
tie cells' is left open. The names carry the group, for example ``spare_g07_nand2`` and
the nets ``spare_g07_low`` and ``spare_g07_high``, so that a later ECO finds them by
query. The spares are set dont_touch after the supplies are connected, because the global
connection skips dont_touch cells. An ECO lifts dont_touch from the spares that it uses,
and the name prefix, not dont_touch, is the handle.

Table-enable fix
~~~~~~~~~~~~~~~~

The coefficient tables are read at the first sclk edge of a data-path reset. Each table's
enable register (``sram_enable``) takes the reset at that edge, so the SRAM still sees
the enable registered before the reset. A metal fix was considered that gates ``ce_in``
with the active-high sclk data-path reset through the NOR2 of the table's group, in place
of the last inverter before ``ce_in``. We do not make it:

* The reset asserts without a clock, so the NOR2 would let ``ce_in`` fall at any point
  of the sclk period, also inside the macro's setup and hold window on ``ce_in``, where
  the macro's behaviour, and so the stored coefficients, are not defined. No timing of
  the reset's path can keep that fall out of the window, because the reset arrives at no
  fixed phase of sclk.
* From the enable register ``ce_in`` meets that window at every edge. The read at the
  first edge of the reset was issued before the reset, and its word is discarded.

The read therefore stays as the interface specification states it (section SRAM
enables).

The spare stage still reports, for each table, the last inverter before ``ce_in``, the
nearest active-high reset net, their distances from the group's NOR2 and today's slack at
``ce_in`` and at the enable register's D (build/spares/pnr/reports/7_spares_table_enable.txt).
The NOR2 stands 1.1 to 8.4 um from that inverter and 4.2 to 43.9 um from the reset net,
and ``ce_in`` has at least 646 ps of setup slack at SS and 19 ps of hold slack at
FF.

1.1 GHz grade (release 2.0)
---------------------------

The grade is the same block at sclk 909 ps (1.1 GHz, 17.6 GS/s in, 4.4 Gbaud), with hclk
and qclk divided by 2 and 4 from the same root gates. It drops into the chip top in place
of release 1.2, so the outline, the pins and their order, the macro places and
orientations, the power grid and its feed points, the port budgets in ns, the function
(the release 1.0 RTL with ECO 1) and every latency in cycles stay as they are. It is built
from the ECO 1 copy of the RTL by the same stage scripts, in build/1g1 (``make
1g1-TARGET``, for example ``make 1g1-route``), and signed off as release 2.0 by
signoff/bobwhite_cdr_1g1.toml. Releases 1.0 to 1.2 build as before.

Periods
~~~~~~~

The sclk period of each grade is given once, in constraints/grades.tcl (1g0 1,000 ps,
1g1 909 ps), and ``GRADE`` selects it for synthesis, layout, the checks and sign-off. Both
SDCs derive from it:

================================= ============= =============
figure                            1g0 (1.x)     1g1 (2.0)
================================= ============= =============
sclk, hclk, qclk period           1,000 / 2,000 909 / 1,818
                                  / 4,000 ps    / 3,636 ps
setup uncertainty (3%)            30, 60, 120   27.27, 54.54,
                                                109.08
cfg_clk crossings and resets      1,000 ps      909 ps
(``set_max_delay``, both modes)
hclk and qclk high time           500 ps        454.5 ps
================================= ============= =============

cfg_clk (10 ns, 300 ps uncertainty), the port budgets in ns and the shift mode's 10 ns
clocks are the same in both grades. Under 1g0 the constraints resolve to exactly the
numbers that release 1.2 has, and the three release DEFs rebuilt after the change are
equal byte for byte to those of release 1.2 (runs/11_grade_1g1.rst).

Setup budget
~~~~~~~~~~~~

We screened every endpoint of the release 1.2 layout at SS against the keep at the
grade's periods, by timing that layout with the grade's constraints (``make
check-path-classes GRADE=1g1`` on build/spares/pnr, run ``grade_screen``). That is the
same as screening at 1.0 GHz for sclk endpoints under 134 ps, hclk under 267 ps and qclk
under 535 ps, since the delays stay and the period and uncertainty shrink. The keep is 5%
of the path's own budget (45.5 ps for a path of one sclk period).

============ ============= ========= ========== ========== ========== ======= =======
class        release 1.2   at 909 ps to meet 0  to keep 5% endpoints  levels  wire
             at 1.0 GHz                                    under keep (mean)  share
============ ============= ========= ========== ========== ========== ======= =======
sample       +55.0         -33.3     33.3       78.8       148 (35    16.8    4.2%
                                                           negative)
phase        +50.3         -38.0     38.0       83.5       223 (84    17.6    1.1%
                                                           negative)
votes        \+            +441.0                          0
record       \+            +464.6                          0
delay        \+            +1,430.4                        0
register     \+            +351.5                          0
============ ============= ========= ========== ========== ========== ======= =======

Slack is in ps, from the router's timer with the release 1.2 SPEF. The same screen over
every endpoint of the block, classes aside, finds 372 endpoints under the keep, all
sclk to sclk. No endpoint captured by hclk, qclk or cfg_clk falls under it. The sample class's worst path is an interpolator's product (14 levels, 830 ps of
cell delay, 47 ps of wire), the phase class's the distribution's edge-base recursion (22
levels, 859 ps of cell delay, 6 ps of wire). The phase class's list holds the base
recursion and the fan-out to the tap selects and table addresses, as expected. Both are
logic depth, and they need 9 to 10% of their cell delay back to keep the margin.

Means
~~~~~

We close the grade by these means, in this order, and go to the next only where the
previous one is short:

1. Synthesis at 909 ps from the same RTL. Synthesis maps the critical cones for the
   shorter period, which costs cells elsewhere.
2. SLVT on the setup-critical cones only. For INVx1 at SS, SLVT is about 32% faster than
   RVT and 17% faster than LVT, so a path that needs 10% of its cell delay needs a third
   to a half of its cells in SLVT. The 371 endpoints under the keep have about 17 levels
   each, and their cones share most of their cells (one product tree feeds many sum bits),
   so at most about 4,000 cells, 16% of the 25,600 placed cells, would take SLVT. We plan
   for at most 20% against the specification's 32%.
3. Sizing and timing-driven placement on the same floorplan, with the repair margins of
   release 1.2.
4. An RTL change only for a class that these can't close. It would be a patch applied to
   a copy, as ECO 1 is, keep every register and its cycle behaviour, be proved equal to
   the release 1.1 RTL register by register, and change no pipeline depth.

The SLVT cells are chosen by flow/slvt_cones.tcl after detailed routing, on the extracted
wires, where the critical paths are known: every logic cell on the worst path to an
endpoint whose setup slack at SS is under 5% of the path's own budget plus 20 ps (for the
routed repair) takes its SLVT twin. A twin has the same pins and outline, so no wire
changes. Repair may not choose SLVT itself. An earlier choice after the tree was undone
by repair, and a bar of 65 ps for every path passed over a loop path that kept 3.9% of
its 1,818 ps (runs/11_grade_1g1.rst).

As built, synthesis at 909 ps took the routed sclk slack to +40.5 ps without SLVT, and
the SLVT step then took 57 paths and swapped 552 cells (2.1% of the cells). No RTL change
was needed. The grade's global route holds back 0.2 of M2 to M7 instead of 0.25, because
its netlist left one track of overflow in the delay-line spine.

Hold
~~~~

* A cell takes SLVT only where every path through it at FF holds by at least 25 ps
  (``SLVT_HOLD_SLACK``), because SLVT takes hold margin away.
* Registers, clock cells, tie cells and the dont_touch port buffers never take SLVT, so
  the sample inputs (+14.8 ps at FF in release 1.0) and the scan stitches keep their
  cells.
* The hold repair margins stay at 15 ps after the tree and 10 ps after routing.

Clock tree
~~~~~~~~~~

The tree has release 1.2's structure and flavours: the same root gates at the core centre,
the same buffers (LVT, BUFx4f to BUFx12f) and the same skew target, so insertion stays
near 270 ps and skew near 13 ps. hclk and qclk are sclk pulses 454.5 ps high. The chip top
balances to release 1.2's insertion, so the mean insertion at the registers of each port
group (sample inputs, record outputs, register port) must stay within 10 ps of release
1.2's at SS and FF. The clock-tree check compares them against release 1.2's figures
(``PORT_REFERENCE``).

Power and IR drop
~~~~~~~~~~~~~~~~~

Switching power rises with the clock, from 66.9 mW in release 1.2 to about 74 mW, and
SLVT adds leakage on the few percent of cells that take it. The macros are taken at
2.2 mW a coefficient table and 1.1 mW for each other macro. Static IR drop rises from
1.76% to about 2%, inside 3%, on the unchanged grid.

Utilization and spares
~~~~~~~~~~~~~~~~~~~~~~

The outline is fixed, so the grade's netlist changes only the utilization, which is
reported against the specification's 54%. Synthesis at 909 ps gives 3,394.9 um2 of cells
after the scan swap (release 1.0: 3,354), 54.3% at the floorplan. That is over 54%, and
it stands as a listed miss with its figure, not as a larger die.

The grade carries spare groups of its own, planned from its routed layout by the release
1.2 rule (every control cell within 30 um of a whole group) and added by the release 1.2
stage. Three things differ, because the grade's layout has less free room:

* Four delay banks share their enable drivers and would stack their groups on one spot,
  so the planner keeps room for groups already placed nearby and moves each SRAM group
  to the middle of its room.
* The delay line's logic channel is full. No place within reach of its 77 control cells
  has fillers for three groups' cells, so a control group that finds no such place may
  take one with room for two.
* Each group places its widest cells first, and a spare may stand 7 um from its group's
  place, which leaves 23 um of reach.

That gives 33 groups and 495 cells, with every control cell within 26.8 um of a whole
group (runs/11_grade_1g1.rst).

Pins and drop-in
~~~~~~~~~~~~~~~~

The pin placer would place the grade's pins from its own netlist, so the grade's
floorplan copies every signal pin's layer, shape, place and status from release 1.2's
final DEF instead. A drop-in check compares the grade's final DEF with release 1.2's: the
die, every pin, the place and orientation of every macro, the power grid (the whole
SPECIALNETS section) and the feed points of the grid stage (``make 1g1-check-drop-in``).

Testbench period
~~~~~~~~~~~~~~~~

The testbench computes its edge times from the period it is given, so it must draw that
period exactly. In whole picoseconds a 909 ps clock would be drawn at 910 ps and drift by a
cycle's worth every thousand cycles. The testbench steps in 1 fs, which holds the 454.5 ps
half period, and checks every edge at its numbered time, so the grade's testbench,
gate-level runs and throughput are at 909 ps (release 2.1).

ECO 2 (releases 1.3 and 2.2)
----------------------------

ECO 1 gates two SRAM enables with a data-path reset that asserts without a clock: the
jitter table's ``ce_in`` (``run_enable && jitter_enable && !rst`` in the loop filter, with
``u_clock.h_rst``) and the read enable ``ren_in`` of all eight delay-line banks
(``read_needed = !rst && busy_count != 0`` in the delay line, with ``u_clock.q_rst``).
Both reset registers are set asynchronously from the sclk reset synchronizer, so when
``rst_n`` falls the enables fall at any point of the hclk or qclk period, also inside the
macro's setup and hold window. A jitter-table word that the register port loaded could
then change, and a later run with jitter would use a wrong offset with no flag. That is
the hazard for which the coefficient tables keep their read at E (Table-enable fix above).

ECO 2 takes the reset term off both enables (eco/eco2_rtl.patch, applied after
eco/rtl.patch to a copy). Every input of every SRAM then comes only from clocked
registers through logic, and each enable falls at the first edge at which its registers
take the reset. The jitter table's enable comes from sclk registers that the reset sets
(``run_enable``) and clears (``jitter_enable``) at E, so the table is read at E only
when E is an hclk edge at which it would be read without the reset. The banks are read
at the first qclk edge of the reset when a record is in the line. Each word read there
is discarded, and every port, record and latency stays as it is. The interface
specification gives the rule (section SRAM enables).

Metal fix
~~~~~~~~~

Release 1.3 is ECO 2 on the routed database of release 1.2 and release 2.2 is ECO 2 on
the grade's routed database of release 2.1. No cell is added, removed, moved or resized,
fill included, and the clock tree is not touched. eco/eco2.tcl finds the change by query
on the database that it is given:

* From every macro input it walks back through logic to registers, macros, tie cells and
  ports, and marks each cell input whose net a reset register drives, directly or through
  buffers and inverters. A reset register is a flop with an asynchronous set or clear on
  a net that no tie cell drives.
* Each such entry pin is tied to the value that its net holds out of reset, which gives
  the cone's function without the reset term. The stage stops if an entry cell's output
  reaches any pin other than the SRAM enables, because a tie would change that pin too
  and a spare gate would be needed. Neither layout has such a cell, so no spare gate is
  used. Every other load of the reset nets keeps the reset.
* Each entry pin joins the tie net of the nearest spare tie cell of its value. Only the
  reset nets that lose a pin and the tie nets that gain one are routed again, with every
  other net held as it was drawn.

``make eco2-plan`` and ``make 1g1-eco2-plan`` derive the change from the start's netlist
before any routing:

======= ================== ========= ======================= =================== ===========
release entry pin          cone      reset net               tie cell            distance um
======= ================== ========= ======================= =================== ===========
1.3     ``eco1__22563_`` D jitter    ``h_rst`` (QN, 1)       ``spare_g22_tiehi`` 15.1
1.3     ``eco1__23067_`` D banks 0-3 ``q_rst`` (QN, 1)       ``spare_g03_tiehi`` 16.0
1.3     ``eco1__22767_`` D banks 4-7 ``q_rst`` (QN, 1)       ``spare_g22_tiehi`` 22.2
2.2     ``_22922_`` D      jitter    ``h_rst`` (QN, 1)       ``spare_g21_tiehi`` 12.4
2.2     ``_23119_`` B      banks 0-7 ``q_rst`` (inverted, 0) ``spare_g02_tielo`` 7.6
======= ================== ========= ======================= =================== ===========

In release 1.3 the AND4 cells that ECO 1 added each take the reset on one input. In the
grade's synthesis one OR3 serves both read enables. Both releases therefore reroute two
reset nets and two tie nets, four nets in all, and these counts are the goals of their
sign-off configurations. Every distance is within the 30 um that the spare groups are
planned for. The tie nets of groups g22 and g03 then carry 18 and 17 inputs against the 16
of the group's own spares, which a tie cell holds without a timing arc.

Checks
~~~~~~

* A query over each final layout walks back from every macro input through logic and
  through the asynchronous set and clear pins of registers, and stops only at clocked
  data inputs and ports (``make check-reset-reach-releases``). It names the nine enable
  pins on releases 1.1, 1.2 and 2.1 and none on releases 1.0, 1.3 and 2.2. A walk that
  stopped at every register would find nothing, since ``h_rst`` and ``q_rst`` are
  registers.
* The ECO 2 testbench (eco/eco2_tb.patch) holds both enables to the new rule in its SRAM
  probes, and its run ``reset_cut`` cuts a run with jitter with E on an hclk edge and off
  one, and cuts runs so that the banks' first qclk edge of the reset reads. The sign-off
  runs the probed testbench on the RTL copy only, so the failing case of the rule is a
  planted fault that puts ECO 1's reset terms back into the ECO 2 copy.
* The layouts are tied to the ECO 2 RTL by the sign-off's equivalence check against the
  ECO 2 synthesis. The equivalence checker finds the start layouts different from that
  synthesis (``make eco2-equivalence-case``).
* The stage writes the tie pins that it uses (reports/7_eco2_used.txt). The spare check
  of releases 1.3 and 2.2 accepts exactly those, holds every other spare to its rule, and
  measures the distance to a whole group without the used cells.

Three-tap derivative (release 3.0)
----------------------------------

Release 3.0 is the smallest variant that the specification accepts, for a chip top that
takes a smaller block. It has three taps per interpolator and eight ``fakeram7_64x21``
coefficient tables, runs at 1.0 GHz, and is laid out from synthesis to GDS on an outline of
its own. Its function is that of release 1.3 with ``TAPS`` = 3, and every target of the
specification holds as for release 1.0. It is not a drop-in for release 1.x: the pins keep
their sides and order, and their positions follow the new outline. The interface
specification states what differs at three taps (section Three-tap derivative).

The testbench cannot set a parameter, so the derivative's RTL copy carries ``TAPS`` = 3 as
the top's default, through eco/taps3_rtl.patch applied after eco/rtl.patch and
eco/eco2_rtl.patch. Its testbench is the ECO 2 copy with eco/taps3_tb.patch. rtl/, tb/ and
the earlier patches stay as they are. The derivative is built in build/taps3 by the same
stage scripts (``make taps3-TARGET``) and signed off by signoff/bobwhite_cdr_taps3.toml.

Scripts by TAPS
~~~~~~~~~~~~~~~

Every script and constraint that named the 64x28 table or release 1.0's outline selects it
by ``TAPS``, with release 1.0's values as the default:

* flow/settings.tcl holds ``TABLE_MASTER``, the die and core of each outline, and the
  placement of the jitter table (``JITTER_AT_CENTRE``).
* flow/floorplan.tcl finds the tables by ``TABLE_MASTER``, and the pdn stage already gave
  the table straps by it.
* flow/check_targets.py takes the table master from the settings, so its macro and pair
  checks hold for both tables.
* constraints/func.sdc and constraints/shift.sdc derate the table of ``TAPS`` with the
  other SRAMs. A list that names only the 64x28 matches nothing at three taps and leaves
  the typical-only 64x21 at half its derate.

The final DEFs of releases 1.0 to 2.2 do not change with these scripts.

Size and outline
~~~~~~~~~~~~~~~~

The first synthesis of the three-tap copy gives 17,455 cells (17,423 logic cells), against
20,304 at four taps. The outline is taken from it as release 1.0's was: the cells at the
floorplan are summed from their LEF sizes after the scan swap, without tap cells. The
synthesis report counts the macros at their Liberty area, so its total is not the cell
area.

================================== ============== ================
figure                             release 1.0    release 3.0
================================== ============== ================
cells at synthesis                 20,304         17,455
scan flops swapped                 4,539          4,228
standard cells at the floorplan    3,355.9 um2    2,946.6 um2
macros                             3,300.5 um2    3,092.0 um2
core at 54%                        12,326 um2     11,183 um2
core (width x height)              135.864 x      129.438 x
                                   90.720 um      86.400 um
die, with a 2.16 um margin         140.184 x      133.758 x
                                   95.040 um      90.720 um
die area                           13,323 um2     12,134 um2
utilization at the floorplan       54.0%          54.0%
================================== ============== ================

At 3:2 the core's height rounds to 40 steps of 2.16 um (86.400 um) and its width to 2,397
sites (129.438 um). The macros are eight tables of 61.7 um2, eight banks of 280.9 um2 and
the jitter table of 351.1 um2. The die of 12,134 um2 is within the specification's
12,200 um2, which leaves room for a netlist about 1% larger. The outline is now fixed.

Floorplan
~~~~~~~~~

The 64x21 table is 5.51 um wide and 11.2 um high, with all 53 pins on its long west edge on
M4. A facing pair (MY beside R0) with its 6 um pin channel is 17 um wide, so a row of four
is 34 um instead of release 1.0's 71 um. The core narrows by only 6.4 um, so the jitter
table cannot stay after the table row: it would land 25 um west of the centre, and the gap
to the delay line would grow from 4.8 to 35 um against the data flow from the loop to the
packer.

* The jitter table stands flush south at the core centre (+0.01 um), with its pins west
  towards the loop. The loop and the root gates sit beside it by the centre.
* The west part, from the core edge to the jitter table, is shared out between the two
  pairs of each row. Each pair stands in the middle of its half (tables 0 and 1 from 8.41
  um, tables 2 and 3 from 37.93 um), flush with the north or south edge, so that each
  interpolator's product stage has room at the mouth of its channel and the eight
  interpolators spread over the west half.
* The input stage at the west edge, the delay line in four columns of two in the east half
  (its 46.4 by 70.4 um block in a core 4.3 um lower) and the output strip at the east edge
  are release 1.0's. The gap from the jitter table to the delay line is 9.8 um.
* The pins keep release 1.0's sides and order. flow/release_1_0_pins.txt lists release
  1.0's signal pins by edge and in order (written from its final DEF by ``make
  pin-table``), and each pin moves with its edge and keeps its distance from the middle of
  that edge, in whole tracks of its layer: 2.16 um down on the west and east edges and
  3.216 um west on the north and south edges. The spacing of every edge is release 1.0's.
  A placement of the pins afresh would keep the sides but not the order, which the pin
  placer takes from the cells.

The trial global route of the placed layout (``make taps3-route-trial``) leaves two
tracks of overflow, horizontal, at the east pin edge of bank 0 (x 88.4 um, y 54.7 and
58.7 um, capacity 6, usage 7), where release 1.0's trial had none. The delay line's block
is release 1.0's in a core 4.3 um lower, so less room is left above and below it for the
wires that go round its pin channels. With release 1.0's pin order the route stage's
global route after the tree also left two tracks at the pin edges of banks 0 and 1, so the
derivative's global route holds back 0.2 of M2 to M7 instead of 0.25, as the grade's does,
and then has no overflow, and detailed routing ends with no violation. The channels of
4.32 um were kept.

Power grid
~~~~~~~~~~

The grid is release 1.0's: rails and straps on M1 to M7, the M8 and M9 mesh, and the
chip's bumps on a 30 um pitch in a VDD and VSS checkerboard, placed over the new die. The
power-grid stage writes the feed points again (24 VDD and 54 VSS points under 12 bumps),
and the sign-off configuration takes them. IR drop takes 2 mW per table and 1 mW per other
macro.

Timing
~~~~~~

Three taps change neither of release 1.0's worst classes: the phase class is the base
recursion of the distribution, and the sample class is the interpolator's 8 by 7 bit
product, whose depth does not depend on the number of taps. Every class was measured at
the derivative's first placement (``make taps3-classes-place``, ideal clocks and the
placement's wire estimates) and again after routing:

============ ========= ========= ========= ========= ========= =========
class        first layout        second layout       final layout
------------ ------------------- ------------------- -------------------
\            placed    routed    placed    routed    placed    routed
============ ========= ========= ========= ========= ========= =========
sample       +92.7     +37.3     +92.2     +70.8     +72.2     +71.7
phase        +65.1     +28.8     +80.1     +68.1     +65.7     +64.5
votes        +546.2    \+        +519.7    +498.8    +517.6    +481.3
record       +613.9    \+        +567.0    +591.4    +568.1    +542.7
delay        +1,813.9  \+        +1,775.4  +1,755.7  +1,826.2  +1,794.1
register     +537.3    \+        +554.2    +555.5    +492.4    +494.1
============ ========= ========= ========= ========= ========= =========

Slack is in ps at SS from the router's timer, placed with ideal clocks. The final layout
is the second with release 1.0's pin order. Every class was above the 5% keep at the
first placement, but the first routed layout fell under it in two classes:

* Phase, +28.8 ps. The offset registers that start the base recursion are clocked through
  the distribution's setup gate, which the placer put by its sinks, so they arrived 28.0
  ps after the base registers. This is the move that the phase-class record proposed for
  release 1.0: the setup gate is now fixed beside the root gates before placement
  (``ROOT_SIDE_GATES``), so its branch starts at the root. The tree stage's setup slack on
  sclk rose from +30.3 to +60.8 ps.
* Sample, +37.3 ps. The worst paths are the product stage (16 to 17 levels, 840 ps of
  cells, 47 ps of wire), logic depth that placement cannot shorten. The derivative takes
  the grade's means: SLVT on the setup-critical cones after routing, on every path under
  5% of its budget plus 20 ps, with hold judged at FF on every output. It swapped 105
  cells on the second layout and 135 on the final one (0.61% of the cells, against the
  specification's 32%).

Hold is repaired at FF with release 1.0's margins (15 ps at the tree, 10 ps after
routing), and the worst hold slack of the final layout is +13.9 ps.

Clock tree
~~~~~~~~~~

The tree has release 1.0's structure: three root gates at the core centre on one trunk
from the west pin, tree cells of release 1.0's flavors, and the setup gate beside the
roots. The project's clock-tree check on the final layout gives, at SS:

============================= ============= ===========
figure                        limit         release 3.0
============================= ============= ===========
insertion sclk / hclk / qclk  350 / 420 /   254.9 /
                              420 ps        258.0 /
                                            250.5 ps
skew within sclk, hclk, qclk  80 ps         17.0, 13.0,
                                            11.1 ps
skew sclk-hclk, sclk-qclk     80 ps         18.8, 6.3 ps
============================= ============= ===========

Spares
~~~~~~

The derivative carries 28 spare groups of 15 cells (420 cells), planned from its own
routed layout by the release 1.2 rule (eco/spare_groups_taps3.txt, written by
``make taps3-spare-plan``) and added by the release 1.2 stage. Its delay-line logic
channel is as full as the grade's, so the plan takes the grade's options: a group that
finds no place with room for three groups' cells within reach may take one with room for
two, each group places its widest cells first, and a spare may stand 7 um from its group's
place. The spare check and the reset-reach query run on the final layout, which no reset
reaches at any SRAM input.

Grade area recovery (release 2.3)
---------------------------------

Release 2.3 is the 1.1 GHz grade laid out again with its area recovered, so that its cells
fill release 1.2's fixed outline to at most the specification's 54% at the floorplan.
Releases 2.0 to 2.2 fill it to 54.3%. It drops in for release 2.2 in every other respect:
outline, pins and their order, macro places and orientations, power grid and feed points,
port budgets, periods, latencies in cycles and function (the frozen RTL with ECO 1 and
ECO 2). It is the grade's second base-layer revision, built from the ECO 2 copy of the RTL
in build/1g1b (``make 1g1b-TARGET`` with ``LAYOUT_REVISION=b``) and signed off by
signoff/bobwhite_cdr_1g1b.toml. Releases 1.0 to 3.0 build as before, and their final DEFs
do not change.

Budget
~~~~~~

The core is 135.864 by 90.720 um (12,325.6 um2) and the 17 macros take 3,300.5 um2. The
cells at the floorplan are summed from their LEF sizes after the scan swap, without tap
cells, as for every release. For 54.0% within the target check's 0.05 they must take
3,349.2 to 3,361.5 um2.

=================================== ======== ========== ===========
ECO 2 copy                          cells    area um2   utilization
=================================== ======== ========== ===========
909 ps, release 2.2's synthesis     20,631   3,388.9    54.27%
1,000 ps, the same synthesis        20,289   3,362.3    54.06%
=================================== ======== ========== ===========

So at least 27.4 um2 (0.8%) must come out of release 2.2's netlist, and mapping at the
1.0 GHz period alone leaves 0.8 um2 too many. Synthesis with every module kept as a level
puts the growth from 1,000 to 909 ps in the interpolators' product and sum (+24.6 um2), the
phase distribution's base recursion (+5.3 um2) and the loop filter's own hclk paths
(+3.0 um2), such as ``u_loop.delay[0]`` to ``loop_step``. Every other unit is within
0.7 um2 in all.

The outline is release 1.2's and cannot grow, so a drop-in netlist that fills it to less
than 54% leaves the difference as free room and no target is missed. The target check
therefore holds a drop-in (``--drop-in``) to at most 54.0% within 0.05 instead of both
sides. Nothing is added to reach a figure.

Means
~~~~~

Each means was judged at its floorplan and at its first placement against release 2.1's
placement, on every endpoint (runs/16_grade_area.rst):

1. The synthesis tool's own effort. At high effort it also builds at medium and keeps the
   better of the two. On the ECO 2 copy at 909 ps it gives 19,604 cells and 3,331.7 um2,
   53.81%. Its placement is 18 ps short of release 2.1's on sclk, in the products of two
   interpolators and in the base recursion, with seven endpoints under the keep.
2. Speed from SLVT twins instead of size. Mapped at 1,000 ps for less speed, the netlist
   takes 54.06% and fails the window at the floorplan, and it places 38 ps short of release
   2.1. On top of the first means, the cones under the keep after the tree take SLVT
   before the tree's timing repair and keep it through that repair.
3. The distribution's setup gate is fixed beside the root gates before placement, as in
   release 3.0, with either means.

Release 2.3 takes all three. The tree's repair upsizes cells that synthesis mapped for
area: with SLVT after routing only, as in release 2.1, it inserted 99 buffers and upsized
434 cells, and the stages after the floorplan added 3.1 um2 more than release 2.1's.
With SLVT held through the repair they added 30.5 um2 less. No RTL change was needed.

Flow
~~~~

* Synthesis maps the ECO 2 copy at 909 ps at high effort (``SYNTH_AREA_OPTIONS``).
* The floorplan, power grid and placement are the grade's, with the setup gate beside the
  root gates (``ROOT_SIDE_GATES``).
* After the tree, every logic cell on the worst path to an endpoint under 5% of its own
  budget plus 20 ps takes its SLVT twin (``SLVT_BEFORE_REPAIR``), unless a path at FF holds
  by less than 25 ps through it. Those cells are dont_touch during the setup and hold
  repair, so repair can't resize them back, and are released after it.
* After detailed routing the same selection runs on the extracted wires. It looks at the
  worst path of each endpoint only, and after the tree most of those are in SLVT already,
  so it runs again on the new timing until a round swaps nothing, up to four rounds
  (``SLVT_ROUNDS``). A single round left the base recursion at +35.6 ps on its second
  paths.
* Hold is repaired at FF with release 2.1's margins, 15 ps at the tree and 10 ps after
  routing. Spare groups are planned from the routed layout by the grade's rule.

Holding the recovery
~~~~~~~~~~~~~~~~~~~~

Area that synthesis gives up can come back as repair buffers and upsized cells. The
stages after the floorplan (placement repair, tree, timing and hold repair, the SLVT
steps) may therefore add no more standard-cell area than release 2.1's, 414.7 um2.
checks/added_area.py sums the floorplan and final DEFs from LEF sizes, with taps, fill and
the cells of the spare table left out, and compares the growth with release 2.1's (``make
1g1b-check-added-area``). The spare cells are left out because their count follows the
layout (495 in release 2.1, 465 in release 2.3).

The keep of 5% is judged on every endpoint of the routed layout after the SLVT steps, on
the extracted wires at SS (``make 1g1b-check-endpoints``), besides the risk classes.

Results
~~~~~~~

================================== ============= =============
figure                             release 2.1   release 2.3
================================== ============= =============
cells at synthesis                 20,766        19,604
cells at the floorplan             3,394.9 um2   3,331.7 um2
utilization at the floorplan       54.32%        53.81%
added after the floorplan          414.7 um2     384.2 um2
worst sclk setup, routed           +66.7 ps      +65.6 ps
worst hold at FF, routed           +13.4 ps      +13.0 ps
SLVT cells (share)                 552 (2.11%)   1,037 (4.22%)
power, sign-off workload           73.35 mW      73.34 mW
================================== ============= =============

Release 2.1's synthesis is of the ECO 1 copy. Power is the sign-off's estimate (runs
``release_2_1`` and ``1g1b_record``), the rest the flow's own reports and checks on the
runs of runs/16_grade_area.rst.

Clock tree
~~~~~~~~~~

The tree has release 2.1's structure and flavors. The chip top balances to release 1.2's
insertion, and release 2.1's record-output registers stood 9.5 ps after it at FF against
the 10 ps bound, so release 2.3 is held to release 1.2's figures at the port registers by
the clock-tree check. Its port registers stand within 6.1 ps of release 1.2's at SS and
FF, and the record outputs 1.7 ps before them at FF.

ECO 3 (releases 1.4, 2.4 and 3.1)
---------------------------------

Two crossings of the register port are closed here. The port and the data path each took
a data-path reset from a view of their own: the table end cleared at once with ``s_rst``,
the port only when ``DP_RESET`` had come through its two-stage synchronizer. After a short
``rst_n`` pulse either end could act on a state that the other had left. The run control
also took its copy of the configuration at every edge of the arming, while ``cfg_rst_n``
can clear the registers between those edges. ECO 3 (eco/eco3_rtl.patch, applied after the
ECO 1 and ECO 2 patches, and after eco/taps3_rtl.patch at three taps) makes the reset a
handshake between the two ends and gives each run one load of its configuration. The
interface specification states the rules (sections Run control, Register port and Rules
where requests meet).

Reset handshake
~~~~~~~~~~~~~~~

* The data path's reset flag (``u_run.dp_ready``, 0 while the flag is set) is a
  four-phase request to the port. At every cfg_clk edge the port registers ``DP_RESET``
  as it stood before the edge (``u_registers.reset_seen``), and this acknowledge returns
  through a two-stage synchronizer on sclk that no reset clears, so a reset cannot hide an
  acknowledge that still stands.
* The acknowledge is 0 in the register-domain reset and until the status synchronizer has
  refilled after it (``u_registers.status_fill``), because its reset value reads as
  ``DP_RESET`` = 1 and acknowledges no data-path reset.
* The flag is set at E, the first sclk edge of the reset, unless the acknowledge of the
  last reset is still seen. It is cleared once the reset has ended and the acknowledge is
  seen. The table end is held clear from E until then (``u_run.port_hold``).
* The port drops its request toggle at every edge at which ``DP_RESET`` stood at 1, which
  is also the edge that sets the acknowledge, so the table end is released with no request
  open and takes no request of before the reset again.
* A long reset keeps release 1.3's edges. After a short pulse the flag clears at the third
  or fourth sclk edge after the first cfg_clk edge at which the port takes
  ``DP_RESET`` = 1, with or without an access at that edge, so at 100 MHz
  ``DP_RESET`` reads 1 for about four to five cfg_clk cycles from the fall of ``rst_n``. A
  pulse that comes while the acknowledge of the last one still stands sets the flag only
  once that acknowledge has fallen, and then reads 1 for up to about eight cycles from its
  fall.
* The flag and the acknowledge are levels that each hold until the other end has taken
  them, so both are synchronizer crossings, and no level of the handshake drives a reset.
  The repair adds seven flops and a few gates.

One load of the configuration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The run control loads its copy once, at the edge at which it first sees ``RUN`` = 1 while
  idle, and every unit takes the run's configuration from that copy. The phase
  distribution copies it while no cycle is active, so its period, start and offsets have
  settled three edges before the start, which comes at least four edges after the load.
* A register reset clears ``RUN`` at the cfg_clk edge that clears the registers. A load
  that such a reset can reach, through the crossing's bound of one sclk period, comes at
  the first to third sclk edge after that edge, and the data path sees ``RUN`` fall at the
  second or third edge, so ``RUN`` is low before the fourth edge after the load, which is
  the earliest start. Such a run does not start, and a run that starts keeps the
  configuration programmed before the reset.
* The jitter enable of the copy passes to the table's enable at the first edge of the
  arming, as before, so every SRAM enable edge of ECO 2 stays.

Layouts
~~~~~~~

Each repaired release is laid out afresh from its copy by the stages of the release that
it replaces, with spare groups planned from its own routed layout, and is frozen against
that release's outline, pins and pin order.

======= ======== =================================================================
release replaces copy and stages
======= ======== =================================================================
1.4     1.3      ECO 3 copy at 1.0 GHz, release 2.3's stages at the 1.0 GHz grade
2.4     2.3      ECO 3 copy at 909 ps, release 2.3's stages
3.1     3.0      three-tap ECO 3 copy, release 3.0's stages
======= ======== =================================================================

* Release 1.4 takes release 2.3's revision b rather than release 1.0's stages. At the
  default mapping the ECO 2 copy fills release 1.2's core to 54.06%, over the drop-in's
  54.0% within 0.05, and the ECO 3 copy to between 54.01% and 54.06% by run, at the edge of
  it. Revision b brings the mapping for less area (53.6%), SLVT on the setup-critical cones
  before the tree's repair and after routing, and the distribution's setup gate beside the
  root gates, which the mapping needs to keep 5% on the phase and loop cones. Its pins are copied from release 1.2's final DEF, as release 2.3's are.
  Its delay-line channel is fuller than release 2.3's, so a spare may stand 9 um from its
  group's place, which leaves 21 um of reach for the 30 um rule.
* Release 3.1 is the derivative's revision b. Its global route left one track of overflow
  at the pin edge of bank 4 at release 3.0's 0.2 and holds back 0.15 of M2 to M7.
* Release 1.3's frozen start is the ECO 2 stage's result on release 1.2, and release 2.4
  holds the area added after the floorplan to release 2.1's, so the ECO 1, spare and ECO 2
  stages and the grade's release 2.1 are still built by ``make signoff``. Release 2.2 (ECO 2
  on release 2.1) is left out of it.

ECO 4 (releases 1.5, 2.5 and 3.2)
---------------------------------

The port registers the data path's response (``u_table_access.response_data`` and
``response_refused``) without a synchronizer, at the cfg_clk edge after its acknowledge
synchronizer shows the data path's acknowledge. Up to ECO 3 the table end cleared the
response at E, the first sclk edge of a data-path reset, even when it had finished the
access and the port was about to take the response. A capture edge within the crossing's
bound of one sclk period after E could then take some bits of the word and some of the
cleared value, and a read could return a mixed word without ``REFUSED``. ECO 4
(eco/eco4_rtl.patch, applied after the ECO 3 patch) keeps a finished response until the
port can no longer take it. The interface specification states the rules (Rules where
requests meet).

* The table end loads the response only at the edge at which it toggles its
  acknowledge for an open request, and no reset clears the response.
* A data-path reset leaves the acknowledge toggle as it stood. The toggle returns to 0
  only once the data path has seen the port take ``DP_RESET`` (``u_run.reset_taken``,
  the flag set and the port's acknowledge of it seen), because from then on the port
  refuses on ``DP_RESET`` and takes no response before its next request. A register
  reset returns the toggle to 0 through the table end's synchronizer of ``c_rst``, as
  before, while the port is held in its own reset.
* An access that the reset cut before the table end finished it keeps an acknowledge
  that differs from the port's request, so the port completes it on ``DP_RESET`` with
  ``REFUSED``, as before. An access finished before E completes either way: with its word
  when the port sees the acknowledge first, with ``REFUSED`` when it sees ``DP_RESET``
  first or at the same edge.
* In its own reset the port cleared its request toggle at the first cfg_clk edge, while
  the table end takes the register reset through a synchronizer of its own and is held
  clear only two sclk edges later. A toggle at 1 that fell within about one sclk period of
  that edge could reach the table end first, which then took the last finished access
  again (a write performed twice, a ``DP_STATUS`` read finished again). The port now
  clears the toggle with ``DP_RESET`` from its cleared status synchronizer, one cfg_clk
  edge later, when the table end is held, and takes no request in its reset.
* The repair adds no flop and takes the reset term off 33 response flops.

Of the values that one domain takes from the other without a synchronizer, the response
was the only one that a reset changed where it could be taken. The configuration
registers are cleared by a register reset at the edge that clears ``RUN``, and a run whose
load that reset can reach does not start (ECO 3). The request fields have no reset and are
held while the request is open. The request toggle passes a synchronizer, and only its
order against the table end's view of the register reset needed the change above.

======= ======== =================================================================
release replaces copy and stages
======= ======== =================================================================
1.5     1.4      ECO 4 copy at 1.0 GHz, release 1.4's stages
2.5     2.4      ECO 4 copy at 909 ps, release 2.4's stages with the global route of
                 revision c
3.2     3.1      three-tap ECO 4 copy, release 3.1's stages
======= ======== =================================================================

* Release 2.5's global route left one track of overflow on M3 at the mouth of the pin
  channel of tables 6 and 7 at release 2.4's 0.2. Its revision c is revision b with the
  derivative's 0.15 of M2 to M7 held back.
* Releases 1.5 and 2.5 reach every group of port registers within 10 ps of release 1.2's
  insertion without help, so release 2.5 drops release 2.4's buffers in front of the
  sample registers.
* Release 3.2's spares may stand 9 um from their group's place, as release 1.4's, because
  a control group in its delay-line half could not place its buffer within 7 um.
* The ECO 3 layouts are the frozen starts of the three configurations, so ``make
  signoff`` still builds them. The ECO 3 configurations and their faults run at the
  commit that released them.
