Bobwhite-CDR releases
=====================

Bobwhite-CDR is one flat block, ``bobwhite_cdr``, on ASAP7. Each release is made from an
earlier one, most of them by a change to its routed database, and releases 1.x and 2.x
share one outline, one set of pins and one power grid, so that each drops into the chip
top in the place of the one before. Releases 1.5 and 2.5 are the current blocks at 1.0 and
1.1 GHz, and release 3.2 is the current three-tap derivative for a smaller chip top. They
are releases 1.4, 2.4 and 3.1 with the register port's response crossing repaired (ECO 4),
each laid out afresh, and take their places at the chip top. They signed off in whole
sign-off runs without the release bars, and releases 1.0 to 3.0 and 2.3 with the release
bars in run ``release_2_3``.

Every figure below names the run that gave it. The runs are listed in the run table
(Runs), and the verdict lines of each release run are kept beside it
(``runs/release_1_0.txt`` to ``runs/release_2_3.txt``). The last column names the release
run, or for releases 1.4 to 3.2 the whole sign-off run without the release bars.

======= =============================== ===================================== =================
release made from                       change                                release run
======= =============================== ===================================== =================
1.5     release 1.4's RTL with ECO 4    new layout at 1.0 GHz                 ``eco4_record``
2.5     release 2.4's RTL with ECO 4    new layout at 909 ps                  ``1g1b_eco4_record``
3.2     release 3.1's RTL with ECO 4    new layout on release 3.0's outline   ``taps3_eco4_record``
1.4     release 1.3's RTL with ECO 3    new layout at 1.0 GHz                 ``eco3_record``
2.4     release 2.3's RTL with ECO 3    new layout at 909 ps                  ``1g1b_eco3_record``
3.1     release 3.0's RTL with ECO 3    new layout on release 3.0's outline   ``taps3_eco3_record``
2.3     release 2.2's RTL at 909 ps     grade laid out again for area         ``release_2_3``
3.0     release 1.3 RTL with TAPS = 3   three taps, own outline and layout    ``release_3_0``
2.2     release 2.1 routed database     ECO 2, in metal                       ``release_2_2``
1.3     release 1.2 routed database     ECO 2, in metal                       ``release_2_2``
2.1     release 2.0                     testbench corrected                   ``release_2_1``
2.0     release 1.1 RTL at sclk 909 ps  new layout with its own spare groups  ``release_2_0``
1.2     release 1.1 routed database     27 spare groups in the base layers    ``release_1_2``
1.1     release 1.0 routed database     ECO 1                                 ``release_1_1``
1.0     the frozen RTL                  first layout                          ``release_1_0``
======= =============================== ===================================== =================

Releases 1.5, 2.5 and 3.2, ECO 4
--------------------------------

Releases 1.5, 2.5 and 3.2 are releases 1.4, 2.4 and 3.1 with the register port's response
crossing repaired (Bobwhite-CDR plan, section ECO 4; record "Releases 1.5, 2.5 and 3.2:
ECO 4"). The port registers the data path's response without a synchronizer, and the
table end cleared it at the first sclk edge of a data-path reset even when the port was
about to take it, so a read could return a mixed word without ``REFUSED``. ECO 4
(eco/eco4_rtl.patch, after the ECO 3 patch) keeps a finished response and its acknowledge
until the port has taken ``DP_RESET``, and has the port clear its request toggle in its
own reset only once the table end is held. Its testbench patch (eco/eco4_tb.patch) adds
the run ``response_at_reset`` and probes on the response and the toggle, which fail on the
ECO 3 copy.

Each release is laid out afresh from its copy and is frozen against the release that it
replaces (outline, pins and pin order), by the stages of that release. Release 2.5 is the
grade's revision c, with 0.15 held back in global route, and needs no delay on the sample
registers' leaf nets; the spares of release 3.2 may stand 9 um from their group. Every
stage runs as ``make eco4-TARGET``, ``make 1g1b-eco4-TARGET`` or ``make
taps3-eco4-TARGET``.

============================ ======================= =================== =================== ===================
figure                       limit                   release 1.5         release 2.5         release 3.2
============================ ======================= =================== =================== ===================
setup slack, func SS         0                       +76.1 ps            +70.2 ps            +62.0 ps
hold slack, func FF          0                       +13.8 ps            +7.5 ps             +10.3 ps
setup slack, shift SS        0                       +943.9 ps           +885.5 ps           +928.8 ps
starting utilization         at most 54%             53.64% (own check)  53.85% (own check)  54.00% (own check)
cells at synthesis           at most 41,000          19,360              19,742              17,447
power, sign-off workload     none                    66.85 mW            73.27 mW            66.35 mW
static IR drop, worst rail   at most 3%              1.76%               1.94%               1.43%
SLVT share                   at most 32% (plan 20%)  2.42% (own check)   4.44% (own check)   1.39% (own check)
============================ ======================= =================== =================== ===================

Runs ``eco4_record``, ``1g1b_eco4_record`` and ``taps3_eco4_record``, whole sign-off runs
with ``--record`` (23, 46 and 31 min), gave SIGNOFF PASS with 30 checks each without the
release bars and wrote runs/signoff.csv. They ran in a clone made clean at commit ad2cf6b,
where ``make signoff`` rebuilt every reference and the three layouts with their own
checks, brought to commit 406428a, which changes only the testbench. The final DEFs of the
references equal those of run ``release_2_3`` and of the ECO 3 builds. The release bars
and the release faults have not run on these configurations.

Releases 1.4, 2.4 and 3.1, ECO 3
--------------------------------

Releases 1.4, 2.4 and 3.1 are releases 1.3, 2.3 and 3.0 with two crossings of the
register port repaired (Bobwhite-CDR plan, section ECO 3; record "Releases 1.4, 2.4 and
3.1: ECO 3"). After a short ``rst_n`` pulse a table access could be refused and yet
performed, twice, because the table end and the port each acted on their own view of the
reset; and ``cfg_rst_n`` at the end of a run's arming could give the run a mix of reset
and programmed configuration. ECO 3 (eco/eco3_rtl.patch, after the ECO 1 and ECO 2
patches) makes the data-path reset flag a four-phase request that the port acknowledges,
holds the table end until then, and loads the run's configuration once. Its testbench
patch (eco/eco3_tb.patch) runs the register clock at a mean of about 10.05 ns with jitter
in every run and adds the sweeps that fail on the ECO 2 copy.

Each release is laid out afresh from its copy and is frozen against the release that it
replaces (outline, pins and pin order). Release 1.4 takes release 2.3's revision b at 1.0
GHz, release 2.4 release 2.3's stages with a delay on six leaf nets of the sample
registers, and release 3.1 the derivative's stages with 0.15 held back in global route.
Every stage runs as ``make eco3-TARGET``, ``make 1g1b-eco3-TARGET`` or ``make
taps3-eco3-TARGET``.

============================ ======================= =================== =================== ===================
figure                       limit                   release 1.4         release 2.4         release 3.1
============================ ======================= =================== =================== ===================
setup slack, func SS         0                       +77.0 ps            +72.4 ps            +64.2 ps
hold slack, func FF          0                       +11.4 ps            +13.7 ps            +13.5 ps
setup slack, shift SS        0                       +878.7 ps           +803.5 ps           +972.0 ps
starting utilization         at most 54%             53.61% (own check)  53.80% (own check)  53.95% (own check)
cells at synthesis           at most 41,000          19,274              19,583              17,425
power, sign-off workload     none                    66.90 mW            73.26 mW            66.23 mW
static IR drop, worst rail   at most 3%              1.76%               1.93%               1.43%
SLVT share                   at most 32% (plan 20%)  2.15% (own check)   3.84% (own check)   1.69% (own check)
============================ ======================= =================== =================== ===================

Runs ``eco3_record``, ``1g1b_eco3_record`` and ``taps3_eco3_record``, whole sign-off runs
with ``--record`` in a clean clone of 2f5ffd7 (releases 2.4 and 3.1 with their
configurations of commits 21fb154 and 25f0d91), gave SIGNOFF PASS without the release bars
and wrote runs/signoff.csv. The final DEFs of releases 1.0 to 1.3, 2.1, 2.3 and 3.0,
rebuilt as references in the same clone, equal those of run ``release_2_3``. The release
bars and the release faults of releases 2.4 and 3.1 have not run on these configurations.

Release 2.3, the grade's area recovered
---------------------------------------

Release 2.3 is the 1.1 GHz grade laid out again from the ECO 2 copy of the RTL, the
grade's second base-layer revision. Releases 2.0 to 2.2 fill release 1.2's fixed outline
to 54.3% at the floorplan, against the specification's 54%. Release 2.3 maps the same RTL
at the synthesis tool's higher effort, takes SLVT on the critical cones before the tree's
repair and keeps it through that repair, and runs the routed SLVT step until no path is
left under the keep. Its cells take 3,331.7 um2 at the floorplan, 53.81%, and the stages
after the floorplan add 384.2 um2, against release 2.1's 414.7 um2 (Bobwhite-CDR plan,
section Grade area recovery; record "Release 2.3, the grade's area recovered"). It drops in
for release 2.2 with the same pins, outline, macros, grid, budgets, periods, function and
latencies, and its limits are the grade's with release 1.2's frozen outline and pins
(``signoff/bobwhite_cdr_1g1b.limits.toml``). Every stage runs as ``make 1g1b-TARGET``.

The target check holds a drop-in to at most 54.0% within 0.05, since its outline cannot
grow. Releases 2.0 to 2.2 keep their 54.3% miss, listed in tb/pending.

================================== =================================== ===================
figure                             limit                               ``1g1b_record``
================================== =================================== ===================
setup slack, func SS               0                                   +60.0 ps
hold slack, func FF                0                                   +10.3 ps
setup slack, shift SS              0                                   +806.6 ps
starting utilization               54%                                 53.81% (own check)
cells at synthesis                 at most 41,000                      19,604
power, sign-off workload           none                                73.34 mW (estimate)
static IR drop, worst rail         at most 3%                          1.93% (estimate)
SLVT share                         at most 32% (plan 20%)              4.22% (own check)
================================== =================================== ===================

Run ``1g1b_record`` (commit 5d198ac) gave SIGNOFF PASS without the release bars, with 30
checks, its goals and the two faults outside the release set, and wrote its 34 figures
into runs/signoff.csv. Every own check passed on its layout and every failing case was
caught. Run ``release_2_3`` (commit 58e28d5) rebuilt it from a clean clone and gave SIGNOFF
PASS with the release bars, 31 checks and all five faults caught, with every figure of the
table again (the sign-off's ``record`` check, 36 of 36).

Release 3.0, the three-tap derivative
-------------------------------------

Release 3.0 is release 1.3 with TAPS = 3 at 1.0 GHz, for a chip top that takes a smaller
block. Each interpolator has three taps, the eight coefficient tables are 64x21 macros
(``fakeram7_64x21``), and the block is laid out afresh on an outline of its own, with
release 1.0's pin sides and order and spare groups of its own (Bobwhite-CDR interface
specification, section Three-tap derivative; Bobwhite-CDR plan, section Three-tap
derivative; record "Release 3.0, the three-tap derivative"). Its limits are those of
release 1.0 with the 64x21 tables at 2 mW each in the IR drop, at most 35,000 cells and a
die of at most 12,200 um2 (``signoff/bobwhite_cdr_taps3.limits.toml``). Every stage runs as
``make taps3-TARGET``.

Its first synthesis gave 17,455 cells, 2,946.6 um2 at the floorplan after the scan swap,
which with 3,092.0 um2 of macros fills a core of 129.438 by 86.400 um to 54.0%. The die is
133.758 by 90.720 um. The first routed layout fell under the 5% keep in the phase and
sample classes, and the final one keeps it, with the distribution's setup gate fixed
beside the root gates, SLVT on 135 cells after routing, and the global route holding back
0.2 as the grade's does. The testbench patch (``eco/taps3_tb.patch``) was written from the
specification and read against it by a second reader, and a sweep of held bases in
``test=invalid_samples`` was added for a mutant that survived the first sign-off.

================================== =================================== ===================
figure                             limit                               ``taps3_record2``
================================== =================================== ===================
setup slack, func SS               0                                   +72.6 ps
hold slack, func FF                0                                   +13.4 ps
setup slack, shift SS              0                                   +961.6 ps
die area                           at most 12,200 um2                  12,134.5 um2
starting utilization               54%                                 54.0%
cells at synthesis                 at most 35,000                      17,438
power, sign-off workload           none                                66.23 mW (estimate)
static IR drop, worst rail         at most 3%                          1.43% (estimate)
mutants, all / control             85% / 70%                           30 of 30 (29 by the
                                                                       port-level
                                                                       testbench) / 17 of
                                                                       20
coverage, lines / branches         90% / 90%                           97.97% / 97.12%
records per sclk cycle             at least 3.99 UIs                   3.9996
================================== =================================== ===================

Run ``taps3_record2`` is the whole sign-off of commit cc27c70 without the release bars,
with SIGNOFF PASS.

In run ``release_3_0`` (commit 63c34ba), ``make signoff SIGNOFF_ARGS=--release`` from a
clean clone rebuilt all seven releases in 222 min 23 s. The sign-off gave SIGNOFF PASS with
the release bars for release 3.0 (``signoff/bobwhite_cdr_taps3.toml``, 30 checks, its nine
planted faults and 80 recorded figures, which matched those of ``taps3_record2``) and for
releases 1.0, 1.1, 1.2, 2.1, 1.3 and 2.2 as before. Every own check passed on all seven
layouts and each of the 158 failing cases was caught (``runs/release_3_0.txt``). The final
DEFs of releases 1.0, 1.1 and 1.2 are those of run ``release_2_2`` byte for byte, and those
of releases 2.1, 1.3 and 2.2 match that run's digests in their first eight hex digits, the
part of them that was kept, with every recorded figure of the three unchanged. The run
record lists the full digests of all seven.

Releases 1.3 and 2.2, ECO 2
---------------------------

Release 1.3 replaces release 1.2, and release 2.2 replaces the grade's release 2.1. Both
are ECO 2, a change in metal only that takes the data-path reset off the jitter table's
enable and off the read enables of the eight delay-line banks. ECO 1 had gated them with
``u_clock.h_rst`` and ``u_clock.q_rst``, which the reset sets without a clock, so the
enables could fall inside the SRAMs' setup and hold window. Every SRAM input now comes
from clocked registers through logic, and the first edge of a reset may still read, as the
coefficient tables always did (Bobwhite-CDR interface specification, section SRAM enables;
Bobwhite-CDR plan, section ECO 2; record "Releases 1.3 and 2.2: ECO 2").

``make eco2`` and ``make 1g1-eco2`` find the cones by query on the routed databases of
releases 1.2 and 2.1 and tie the reset inputs of the enable logic to spare tie cells. That
is three pins in release 1.3 and two in release 2.2, with four nets rerouted in each and
no cell added, removed, moved or resized. The RTL change is ``eco/eco2_rtl.patch`` and the
testbench change ``eco/eco2_tb.patch``, both applied to copies after ECO 1's patches. The
record "Releases 1.3 and 2.2: ECO 2" draws the changed nets and tie cells.

Both releases sign off. In run ``release_2_2`` (commit 076ec4a, the figures below), ``make
signoff SIGNOFF_ARGS=--release`` from a clean clone rebuilt all six releases in 88 min 3
s. The sign-off gave SIGNOFF PASS with the release bars for releases 1.3
(``signoff/bobwhite_cdr_eco2.toml``) and 2.2 (``signoff/bobwhite_cdr_1g1_eco2.toml``),
each with 31 checks, its frozen table, its goals, its planted faults and 36 recorded
figures, and for releases 1.0, 1.1, 1.2 and 2.1 as before. Every own check passed on all
six layouts and each of the 123 failing cases was caught (``runs/release_2_2.txt``). The
final DEFs of releases 1.0, 1.1, 1.2 and 2.1 are those of run ``release_2_1`` byte for
byte, and those of releases 1.3 and 2.2 equal the ones that the stage wrote before the
run.

====================================== ============== ============== ============== ==============
figure (sign-off unless noted)         release 1.2    release 1.3    release 2.1    release 2.2
====================================== ============== ============== ============== ==============
cells added, removed, moved, resized   (start)        0, 0, 0, 0     (start)        0, 0, 0, 0
nets rerouted                          (start)        4              (start)        4
SRAM inputs that a reset reaches (own) 9              0              9              0
setup slack, func SS                   +60.5 ps       +60.5 ps       +70.4 ps       +70.4 ps
hold slack, func FF                    +11.0 ps       +11.0 ps       +12.6 ps       +12.6 ps
power, sign-off workload               66.87 mW       66.87 mW       73.35 mW       73.35 mW
static IR drop, worst rail             1.76%          1.76%          1.93%          1.93%
mutants, all / control                 29 / 17        29 / 17        29 / 17        29 / 17
coverage, lines / branches             97.97 / 97.12% 97.97 / 97.12% 97.97 / 97.12% 97.97 / 97.12%
control cell to a spare group (own)    28.5 um        28.5 um        26.8 um        26.8 um
====================================== ============== ============== ============== ==============

Power and IR drop are estimates, as for every release. Mutants and coverage count the
port-level testbench alone, as the release bars do. The spare distance of releases 1.3 and
2.2 is measured without the used tie cells.

Release 2.2 against the other targets, as the README gave it until release 2.3 took its
place. Figures of runs ``release_2_1`` (commit fb9a1f6) were measured on release 2.1's
layout, which ECO 2 changed by two pins and four nets.

================================= ====================== ===================== ==================
target                            limit                  release 2.2           run
================================= ====================== ===================== ==================
setup slack, shift SS             0                      +817.4 ps             ``release_2_1``
records per sclk cycle            at least 3.99 UIs      3.9996                ``1g1_eco2_record``
loop latency, zero loop delay     at most 9 hclk         14 to 15 sclk edges   ``1g1_eco2_record``
record latency constant           at most 8 qclk         5 qclk                ``1g1_eco2_record``
insertion sclk / hclk / qclk      350 / 420 / 420 ps     273.3 / 271.3 /       ``release_2_1``
                                                         275.1 ps
skew within sclk, hclk, qclk      at most 80 ps          11.3, 9.1, 14.4 ps    ``release_2_1``
SLVT share                        at most 32% (plan 20%) 2.1% (552 cells)      ``release_2_1``
die area                          at most 13,330 um2     13,323 um2            ``1g1_eco2_record``
starting utilization              54%                    54.3% (listed miss)   ``release_2_1``
cells at synthesis                at most 41,000         20,631                ``1g1_eco2_record``
cells placed                      at most 41,000         26,127                ``release_2_1``
SRAM inputs that a reset reaches  none                   none of 1,507         ``release_2_2``
spare groups                      every control cell     33 groups, 26.8 um    ``release_2_1``
                                  within 30 um
================================= ====================== ===================== ==================

Release 2.1, the 1.1 GHz grade signed off
-----------------------------------------

Release 2.1 is release 2.0 with its testbench corrected, and nothing else. The RTL, the
ECO patch of the RTL and every layout are unchanged. The testbench now draws exactly the
period of its description (909 ps for the grade, 1,000 ps for releases 1.0 to 1.2, in 1 fs
steps), expects ``DP_RESET`` from both resets at exact ``cfg_clk`` edges, counts its waits
in the clock that times them and makes an access in flight at ``rst_n``. Its SRAM probes
hold every table access and the data-path reset to the specification's exact edges
(records "Testbench at the grade's period", "SRAM probes" and "Mutants").

Release 2.1 signs off. In run ``release_2_1`` (commit fb9a1f6, the figures below), ``make
signoff SIGNOFF_ARGS=--release`` from a clean clone rebuilt all four releases in 61 min 34
s, and the sign-off gave SIGNOFF PASS with the release bars for the grade
(``signoff/bobwhite_cdr_1g1.toml``, 31 checks with its three faults and 36 recorded
figures) and for releases 1.0, 1.1 and 1.2. Every own check passed on all four layouts and
each of the 66 failing cases was caught (``runs/release_2_1.txt``). The final DEFs of all
four releases are those of run ``release_2_0`` byte for byte, as the testbench changed
nothing that builds them. The starting utilization is 54.3% against 54%, a listed miss.

=================================== =================== ============== ==================
target (release 2.0 layout)         limit               release 1.2    release 2.0
=================================== =================== ============== ==================
sclk period                         909 ps              1,000 ps       909 ps
setup slack, func SS                0                   +60.5 ps       +70.4 ps
hold slack, func FF                 0                   +11.0 ps       +12.6 ps
setup slack, shift SS               0                   +955.3 ps      +817.4 ps
sample / phase class setup, SS      5% of budget (45.5  +55.0 / +50.3  +66.4 / +73.6 ps
                                    ps at 909)          (1.0 GHz)      (7.3 / 8.1%)
insertion sclk / hclk / qclk, SS    350 / 420 / 420 ps  269.0 / 268.9  273.3 / 271.3 /
                                                        / 270.7 ps     275.1 ps
skew within sclk, hclk, qclk, SS    at most 80 ps       12.1, 8.9,     11.3, 9.1, 14.4 ps
                                                        13.0 ps
port registers against release 1.2  within 10 ps        0              +9.5 ps worst
                                                                       (record, FF)
SLVT share                          at most 32% (plan   0.0%           2.1% (552)
                                    20%)
static IR drop, worst rail          at most 3%          1.76%          1.93% (estimate)
power, sign-off workload            none                66.9 mW        73.4 mW (estimate)
records per sclk cycle              at least 3.99       3.9996         3.9996 (909 ps)
loop latency / record constant      14 to 15 sclk / 5   14 to 15 / 5   14 to 15 / 5
                                    qclk
starting utilization                54%                 54.0%          54.3% (miss)
control cell to a whole spare group at most 30 um       28.5 um (27    26.8 um (33
                                                        groups)        groups)
mutants, all / control              85% / 70%           97% / 85%      97% / 85%
coverage, lines / branches          90% / 90%           98.0 / 97.1%   98.0 / 97.1%
=================================== =================== ============== ==================

Insertion, skew, classes, port registers, SLVT and spares are the project's own checks
(``make 1g1-checks``), the rest the sign-off's. Mutants and coverage count the port-level
testbench alone, as the release bars do.

Release 2.0, the 1.1 GHz grade
------------------------------

Release 2.0 is the same block at sclk 909 ps (1.1 GHz, 17.6 GS/s, 4.4 Gbaud) that drops
into the chip top in place of release 1.2. The outline, pins and pin order, macros, power
grid and feed points, port budgets, function and latencies are release 1.2's. It is the
release 1.1 RTL synthesized and laid out afresh at the grade's periods by the same stage
scripts, with SLVT on its setup-critical cones after routing and spare groups of its own
(``make 1g1-spares``; Bobwhite-CDR plan, section 1.1 GHz grade; record "1.1 GHz grade",
with the grade's picture). Releases 1.0 to 1.2 build as before, and their final DEFs are
unchanged byte for byte.

Run ``release_2_0`` (commit 3a21b80, 52 min 32 s) gave SIGNOFF PASS for releases 1.0, 1.1
and 1.2, whose final DEFs are those of ``release_1_2`` byte for byte. The grade passed 27
checks with its three faults and its 36 recorded figures, but its listed testbench items
failed under the release bars (``runs/release_2_0.txt``), which release 2.1 answered.

Release 1.2
-----------

Release 1.2 is release 1.1 with 27 groups of spare cells in its base layers, so that a
later functional fix can be made in metal only (Bobwhite-CDR plan, section Spare cells).
The spares are a stage of their own on the release 1.1 routed database (``make spares``,
record "Release 1.2: spare cells", which also draws the groups). It added 405 cells on
fill sites, one group near the enable logic of each SRAM and ten in the control logic,
moved and removed none, and routed the 54 tie nets and the 27 leaf clock nets that took a
spare flop. Every other cell and wire stayed as release 1.1 placed and routed it, and the
function is unchanged. Nothing changed at the block's pins, and the Bobwhite-CDR
integration notes list the spares.

Run ``release_1_2`` (commit a8c8bfe, 33 min 13 s) first signed it off. The figures below
come from commit fb9a1f6, run ``release_2_1``, in which ``make signoff
SIGNOFF_ARGS=--release`` from a clean clone rebuilt releases 1.0, 1.1, 1.2 and 2.0 from
synthesis to GDS with their hand-off views. The sign-off gave SIGNOFF PASS with the
release bars for all four configurations, ``signoff/bobwhite_cdr.toml`` (release 1.0),
``signoff/bobwhite_cdr_eco1.toml`` (release 1.1), ``signoff/bobwhite_cdr_spares.toml``
(release 1.2) and ``signoff/bobwhite_cdr_1g1.toml`` (the grade). The project's own checks
passed on every layout and each of their failing cases failed (``runs/release_2_1.txt``).
The final DEFs of releases 1.0 to 1.2 are those of run ``release_1_2`` byte for byte.

Slack, IR drop, power, mutants and coverage are the sign-off's, insertion, skew, SLVT and
the spare distance the project's own checks, and latencies and throughput the testbench's,
all from ``release_2_1`` on the release 1.2 layout.

=================================== =================== ==================================
target                              limit               measured
=================================== =================== ==================================
sclk, hclk, qclk, ``cfg_clk``       1.0 GHz, /2, /4,    met in func and shift at SS, TT
                                    100 MHz             and FF
setup slack, func, SS               0                   +60.5 ps
hold slack, func, FF                0                   +11.0 ps
setup / hold slack, shift           0                   +955.3 ps (SS) / +11.0 ps (FF)
records per sclk cycle (4 Gbaud)    at least 3.99 UIs   3.9996 (testbench workload)
loop latency at zero loop delay     at most 9 hclk      14 to 15 sclk edges (7.5 hclk)
record latency constant             at most 8 qclk      5 qclk after every reset and
                                                        ``div_sync`` phase
insertion sclk / hclk / qclk, SS    350 / 420 / 420 ps  269.0 / 268.9 / 270.7 ps
skew within sclk, hclk, qclk, SS    at most 80 ps       12.1, 8.9, 13.0 ps
skew sclk-hclk, sclk-qclk, SS       at most 80 ps       10.3, 11.9 ps
edge relation of every path         both corners        SS and FF: no path cut, no
                                                        multicycle path
SLVT share                          at most 32%         0.0%
static IR drop, worst rail          at most 3%          1.76% (estimate)
die area                            at most 13,330 um2  13,323 um2 (140.184 x 95.040 um)
starting utilization                54%                 54.0% at floorplan
signal / power layers               M1-M7 / M8, M9      as stated, checked by sign-off
DRC and LVS                         clean               0 violations, LVS matched
mutants, all / control              85% / 70%           97% (29 of 30) / 85% (17 of 20)
coverage, lines / branches          90% / 90%           98.0% / 97.1%
cells                               at most 41,000      20,288 synthesized, 25,578 placed
spare cells added / moved / removed 405 / 0 / 0         405 / 0 / 0
spare nets rerouted                 81                  81
control cell to a whole spare group at most 30 um       28.5 um
power (func, TT workload)           none                66.9 mW (estimate)
=================================== =================== ==================================

The customer estimated 48,000 instances. The block has 20,288 cells at synthesis with four
taps, the most accepted, and the Bobwhite-CDR plan gives each unit's share (section Size).

Release 1.1, ECO 1
------------------

Release 1.1 is release 1.0 with ECO 1, which stops the delay-line and jitter-table reads
while the data path is idle or in reset and makes every SRAM enable known after reset
(Bobwhite-CDR interface specification, section SRAM enables; ``make eco1``; record "ECO 1:
no SRAM read while idle or in reset"). The record draws the 89 cells that ECO 1 adds. Run
``release_1_1`` (commit bea45ed) signed it off, and its figures stay in that record.

Release 1.0
-----------

Release 1.0 is the frozen RTL laid out by the stage scripts, and its layout is the one in
the layout picture of the Bobwhite-CDR README. Run ``release_1_0`` (commit 654b7a7) signed
it off, and its figures stay in the record "Release 1.0". Releases 1.0 and 1.1 stay
buildable as they were.

RTL freeze
----------

The RTL is frozen at commit 65cb562, the last commit that changed ``rtl/``. Later RTL
changes need a reason from a report, a review or a failing test, and are made as ECOs. ECO
1 changes the RTL and the testbench through ``eco/rtl.patch`` and ``eco/tb.patch``, which
make applies to copies in the build folder, and ECO 2 through ``eco/eco2_rtl.patch`` and
``eco/eco2_tb.patch``, applied after them.
