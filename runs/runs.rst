Runs
====

One row for each run that reached a stage worth comparing. Setup WNS is the worst setup
slack at SS in function mode, hold the worst hold slack at FF, both in ps; TNS is the
total negative setup slack. Overflow is that of the last global placement or global
route, DRC the router's markers (and the deck's, once sign-off ran). Area is standard
cells after the stage, in um2, at the stated utilization.

========================= ======= ========= ======= ===== ====== ======== ===== =====================
run                       commit  stage     WNS     TNS   hold   overflow DRC   area (util.)
========================= ======= ========= ======= ===== ====== ======== ===== =====================
floorplan_41pct           (none)  placed    +60.3   0     n/r    0.099    n/r   3,354 (41.6%)
floorplan_54pct           ae2fb2c placed    +56.3   0     n/r    0.0995   n/r   3,354 (54.0%)
first_route               5db5426 routed    +26.7   0     +13.7  0        0     3,745 (57.2%)
first_signoff             c35d829 sign-off  +39.3   0     +13.1  0        0     3,745 (58.0%)
second_signoff            00a7055 sign-off  +47.9   0     +13.3  0        0     3,751 (58.1%)
third_signoff             56b1703 sign-off  +46.9   0     +12.0  0        0     3,752 (58.1%)
fourth_signoff            1da6140 sign-off  +46.9   0     +12.0  0        0     3,752 (58.1%)
release_signoff           4883812 sign-off  +46.9   0     +12.0  0        0     3,752 (58.1%)
path_classes              4883812 routed    +31.1   0     +12.5  n/r      n/r   3,752 (58.1%)
stage_ownership           4625544 routed    +50.4   0     +11.0  0        0     3,760 (58.1%)
hold_margin_20            (none)  routed    +51.8   0     +20.4  0        0     3,949 (60%)
release_1_0               654b7a7 sign-off  +60.5   0     +10.6  0        0     3,760 (58.2%)
record_1_0                4f46f3d sign-off  +60.5   0     +10.6  0        0     3,760 (58.2%)
eco1_first                (none)  sign-off  +60.5   0     +10.9  0        0     3,764 (58.2%)
eco1_record_first         (none)  sign-off  +60.5   0     +10.9  0        0     3,768 (58.2%)
eco1_record               48b4872 sign-off  +60.5   0     +11.0  0        0     3,768 (58.2%)
release_1_1               bea45ed sign-off  +60.5   0     +11.0  0        0     3,768 (58.2%)
route_hook_before         3e4e8e9 routed    +50.4   0     +11.0  0        0     3,760 (58.2%)
route_hook_after          095eba6 routed    +50.4   0     +11.0  0        0     3,760 (58.2%)
spares_signoff_first      0687a43 sign-off  +60.5   0     +11.0  0        0     3,811 (58.5%)
spares_record             f3d8f0a sign-off  +60.5   0     +11.0  0        0     3,809 (58.5%)
release_1_2_first         db1f408 sign-off  +60.5   0     +11.0  0        0     3,809 (58.5%)
release_1_2               a8c8bfe sign-off  +60.5   0     +11.0  0        0     3,809 (58.5%)
grade_screen              fc361b8 routed    -38.0   n/r   n/r    0        0     3,809 (58.5%)
grade_place_1             fc361b8 placed    +16.2   0     n/r    n/r      n/r   3,395 (54.3%)
grade_route_1             fc361b8 routed    +40.5   0     +14.7  0        0     3,812 (57.7%)
grade_slvt_tree           (none)  routed    +26.3   0     +12.8  0        0     n/r
grade_slvt_routed         f47c118 routed    +72.0   0     +14.5  0        0     3,820 (57.8%)
grade_pins                (none)  global    n/r     n/r   n/r    1        n/r   n/r
grade_pins_route          (none)  routed    +66.7   0     +13.4  0        0     n/r
grade_budget_slvt         0965d99 routed    +66.7   0     +13.4  0        0     n/r
grade_record              539abae sign-off  +70.4   0     +12.6  0        0     3,861 (n/r)
release_2_0_first         9f2b8fb sign-off  +60.5   0     +11.0  0        0     3,809 (58.5%)
release_2_0               3a21b80 sign-off  +70.4   0     +12.6  0        0     3,861 (n/r)
grade_testbench_909       250d72b sign-off  n/r     n/r   n/r    n/r      n/r   n/r
grade_signoff_2_1         9617e78 sign-off  +70.4   0     +12.6  0        0     3,861 (n/r)
grade_bench_record        fb9a1f6 sign-off  n/r     n/r   n/r    n/r      n/r   n/r
release_2_1               fb9a1f6 sign-off  +70.4   0     +12.6  0        0     3,861 (n/r)
eco2_record               6bf513f sign-off  +60.5   0     +11.0  0        0     3,809 (58.5%)
1g1_eco2_record           33d40de sign-off  +70.4   0     +12.6  0        0     3,861 (n/r)
release_2_2               076ec4a sign-off  +70.4   0     +12.6  0        0     3,861 (n/r)
taps3_floorplan           ae468bc floorplan n/r     n/r   n/r    n/r      n/r   2,947 (54.0%)
taps3_place_1             (none)  placed    +65.1   0     n/r    n/r      n/r   2,947 (54.0%)
taps3_route_1             (none)  routed    +28.8   0     +10.3  0        0     3,315 (57.3%)
taps3_place_2             44e8aeb placed    +80.1   0     n/r    n/r      n/r   2,947 (54.0%)
taps3_route_trial         44e8aeb global    n/r     n/r   n/r    1        n/r   n/r
taps3_route_2             44e8aeb routed    +68.1   0     +12.4  0        0     3,313 (57.3%)
taps3_try1                9b1ed68 sign-off  +72.0   0     +11.5  0        0     3,365 (58.8%)
taps3_record              04c75bf sign-off  +72.0   0     +11.5  0        0     3,365 (58.8%)
taps3_pins_route          (none)  global    n/r     n/r   n/r    2        n/r   n/r
taps3_route_3             cc27c70 routed    +61.7   0     +14.6  0        0     3,315 (57.3%)
taps3_record2             cc27c70 sign-off  +72.6   0     +13.4  0        0     3,359 (58.8%)
release_3_0_first         40e364c sign-off  +60.5   0     +10.6  0        0     3,760 (58.2%)
release_3_0               63c34ba sign-off  +72.6   0     +13.4  0        0     3,359 (58.8%)
grade_area_map1000        (none)  placed    +6.4    0     n/r    n/r      n/r   3,362 (54.06%)
grade_area_high           439de92 placed    +25.9   0     n/r    n/r      n/r   3,332 (53.81%)
grade_area_high_late      (none)  routed    +47.3   0     +12.9  0        0     3,750 (57.2%)
grade_area_high_early     (none)  routed    +35.6   0     +13.4  0        0     3,732 (57.1%)
grade_area_rounds         439de92 routed    +65.6   0     +13.0  0        0     3,716 (56.9%)
1g1b_record               5d198ac sign-off  +60.0   0     +10.3  0        0     3,764 (58.2%)
release_2_3               58e28d5 sign-off  +60.0   0     +10.3  0        0     3,764 (58.2%)
eco3_first                (none)  routed    +27.9   0     +13.4  0        0     3,691 (56.7%)
eco3_layout               26d751b routed    +70.0   0     +14.2  0        0     3,704 (56.8%)
1g1b_eco3_layout          26d751b routed    +66.4   0     +14.3  0        0     3,717 (56.9%)
taps3_eco3_first          (none)  global    n/r     n/r   n/r    1        n/r   n/r
taps3_eco3_layout         26d751b routed    +72.6   0     +12.2  0        0     3,322 (57.4%)
eco3_fill                 f65a047 routed    +71.1   0     +13.5  0        0     3,704 (56.8%)
1g1b_eco3_fill            f65a047 routed    +66.3   0     +14.9  0        0     3,727 (56.9%)
taps3_eco3_fill           f65a047 routed    +57.2   0     +13.7  0        0     3,320 (57.3%)
1g1b_eco3_delay           6d61a92 routed    +65.8   0     +14.9  0        0     3,730 (57.0%)
release_eco3_first        2f5ffd7 sign-off  +77.0   0     +11.4  0        0     3,751 (58.1%)
eco3_record               2f5ffd7 sign-off  +77.0   0     +11.4  0        0     3,751 (58.1%)
1g1b_eco3_record_first    2f5ffd7 sign-off  +72.4   0     +13.7  0        0     3,783 (58.3%)
1g1b_eco3_record          21fb154 sign-off  +72.4   0     +13.7  0        0     3,783 (58.3%)
taps3_eco3_record_first   2f5ffd7 sign-off  +64.2   0     +13.5  0        0     3,360 (58.8%)
taps3_eco3_record         25f0d91 sign-off  +64.2   0     +13.5  0        0     3,360 (58.8%)
eco4_first                (none)  routed    +70.0   0     +13.4  0        0     n/r
1g1b_eco4_first           (none)  global    n/r     n/r   n/r    1        n/r   n/r
1g1b_eco4_c               (none)  routed    +66.1   0     +10.4  0        0     n/r
taps3_eco4_first          (none)  routed    +52.9   0     +14.0  0        0     n/r
eco4_layout               7dafd6d routed    +70.1   0     +14.1  0        0     3,711 (56.9%)
1g1b_eco4_layout          7dafd6d routed    +67.3   0     +10.9  0        0     3,730 (57.0%)
taps3_eco4_layout         7dafd6d routed    +57.7   0     +11.6  0        0     3,333 (57.5%)
eco4_record_first         ad2cf6b sign-off  n/r     n/r   n/r    0        0     n/r
eco4_record               406428a sign-off  +76.1   0     +13.8  0        0     3,766 (58.2%)
1g1b_eco4_record          406428a sign-off  +70.2   0     +7.5   0        0     3,784 (58.3%)
taps3_eco4_record         406428a sign-off  +62.0   0     +10.3  0        0     3,392 (59.0%)
========================= ======= ========= ======= ===== ====== ======== ===== =====================

n/r: not reported at that stage; (none): a script or setting that did not land. The sign-off figures are the sign-off command's, the
others the flow's own reports.

``third_signoff`` failed only ``record``, and ``fourth_signoff`` gave SIGNOFF PASS and wrote
runs/signoff.csv; runs/fourth_signoff.txt holds its summary. The two differ only in the
testbench (runs/03_mutants.rst). ``release_signoff`` is ``make signoff`` from a clean clone:
it rebuilt every stage, passed 29 checks with the record check, ran the own checks and
their failing cases, and wrote the hand-off views (runs/release_signoff.txt).

``path_classes`` timed the release layout again with the project's own check of the risk
classes, at SS for setup and at FF for hold, with the router's timer and SPEF
(record "Risk classes at SS setup and FF hold"). Its setup figure is 15.8 ps below the sign-off's, for the
reasons traced there.

``stage_ownership`` takes the macro pin access, the root gates and the port buffers out of
the clock-tree stage and fixes the outline in the settings. Only the timing and layout
groups of the sign-off were run on it, and both passed with setup +60.5 ps and hold
+10.6 ps. The record Stage ownership in the layout flow compares it with the release
layout.

``hold_margin_20`` doubled the hold repair margins on the layout of 4c1bf50. It gained
9.4 ps of hold at FF for 2,534 more cells, and the margins were kept (record Hold repair
margin).

``release_1_0`` is ``make signoff SIGNOFF_ARGS=--release`` from a clean clone: SIGNOFF PASS
with the release bars, 30 checks and all eight planted faults, and the own checks and
their failing cases passed (record Release 1.0, runs/release_1_0.txt).

``record_1_0`` is the whole sign-off with ``--record`` on the same build, after
``release_1_0``: SIGNOFF PASS (29 checks, the six quick faults), and the 31 figures it wrote
left runs/signoff.csv unchanged.

``ci_faults`` ran CI's test command from a clean clone of 0eca41e with the planted faults
added to the quick sign-off. It failed in 6 min 47 s on two faults only::

    ERROR faults       4 of 6 items passed, 140 s
            error reset_synchronizer_bypass: crossings does not run without the fault either

The crossings check needs a layout in the clean copy, and the quick run comes before any
layout stage, so the faults stay in ``make signoff`` and out of CI.

``eco1_first`` is ECO 1's first patch on the release 1.0 layout (41 cells added), judged
by the sign-off's logic, timing, layout and deck groups: 20 checks passed, power and IR
could not run for want of the patched testbench. The review and the new testbench then
found two faults of that patch, and the second patch replaced it (record ECO 1).
``eco1_record_first`` is the whole sign-off of the second patch with ``--record``: every
check passed but the goal that bounds the rerouted nets by the touched ones (168 against
165), since the router had moved three untouched nets. ``eco1_record`` is the same run
after the untouched nets were held during the route: SIGNOFF PASS, 30 checks, three
faults caught, 162 nets rerouted, and runs/signoff.csv gained the ECO's 34 figures.
``release_1_1`` is ``make signoff SIGNOFF_ARGS=--release`` from a clean clone, which
rebuilt release 1.0 and the ECO and signed both off with the release bars (record ECO 1,
runs/release_1_1.txt).

``route_hook_before`` and ``route_hook_after`` built release 1.0 before and after the
router's routed-timing repair moved into its hook in tools/. The routed and final DEFs
are equal byte for byte (runs/10_routed_repair_hook.rst). Their figures are the route
stage's own.

``spares_signoff_first`` is the whole sign-off of the first spare plan (28 groups, 420
cells): 29 checks passed, and the faults and record checks failed on the configuration.
``spares_record`` is the whole sign-off of the 27 groups with ``--record``: SIGNOFF PASS,
30 checks, both spare faults caught, and runs/signoff.csv gained the spare
configuration's 34 figures (record Release 1.2).

``release_1_2_first`` was ``make signoff SIGNOFF_ARGS=--release`` from a clean clone of
db1f408. Releases 1.0 and 1.1 signed off, and the spare configuration passed 30 checks but
failed the faults check: the build of ``spare_output_on_functional_net`` stopped in the
stage's new report of leaf-net wire, on a net that the fault leaves without loads, and a
fault whose build fails is no catch. The report now covers the leaf nets only.
``release_1_2`` is the same from a clean clone of a8c8bfe (33 min 13 s): SIGNOFF PASS with
the release bars for all three configurations, and the own checks and their failing cases
passed (record Release 1.2, runs/release_1_2.txt).


The ``grade_`` runs built the 1.1 GHz grade (runs/11_grade_1g1.rst). ``grade_screen`` is
the release 1.2 layout timed at 909 ps. ``grade_pins`` stopped in global routing with one
track of overflow after the pins were copied from release 1.2. ``grade_record`` is the
grade's whole sign-off with ``--record``: SIGNOFF OPEN, 26 checks passed with the three
grade faults, open on the testbench's short_runs and the checks that need it, and
runs/signoff.csv gained its 34 figures.

``release_2_0_first`` was ``make signoff SIGNOFF_ARGS=--release`` from a clean clone of
9f2b8fb. Releases 1.0 to 1.2 signed off with the release bars, and every own check and
failing case of the four layouts ran as it must, but the grade's sign-off stopped on every
check but the lock: its description, build/1g1/design.json, was written only by the quick
checks of ``make test``, and its row gives release 1.2's figures. ``make signoff``
now writes it. ``release_2_0`` is the same from a clean clone of 3a21b80 (52 min 32 s):
SIGNOFF PASS for releases 1.0, 1.1 and 1.2, whose final DEFs are those of ``release_1_2``
byte for byte, and for the grade 27 checks passed with its three faults and its 36
recorded figures, and the listed testbench items failed under the release bars
(runs/release_2_0.txt).

The release 2.1 runs judged the corrected testbench on the grade's layout of run
``release_2_0``, which none of them changed (runs/12_testbench_grade_period.rst,
runs/13_sram_probes.rst, runs/03_mutants.rst). ``grade_testbench_909`` ran the grade's
testbench, gate-level, coverage and mutant checks with the testbench at 909 ps: every run
passed, and each check failed only on its pending row, which no longer had anything to
hold. The rows went. ``grade_signoff_2_1`` is the grade's whole sign-off with the release
bars on the same layout: SIGNOFF PASS, 31 checks with its three faults and 36 recorded
figures, mutant 99 still surviving the port-level testbench at 909 ps (answered later by
a read after ``cfg_rst_n``, runs/03_mutants.rst). ``grade_bench_record`` wrote the
grade's testbench figures at 909 ps into runs/signoff.csv (workload 53,925 to 53,879 sclk
cycles, idle window 46,680 to 46,691 ns and 48,950 to 48,962 ns). ``release_2_1`` is
``make signoff SIGNOFF_ARGS=--release`` from a clean clone of fb9a1f6 (61 min 34 s): SIGNOFF
PASS with the release bars for releases 1.0, 1.1 and 1.2 and for the grade, whose final
DEFs are those of ``release_2_0`` byte for byte, and every own check and its 66 failing
cases (runs/release_2_1.txt). By the port-level testbench alone, which binds at a release,
the mutants rose from 28 to 29 of 30 on every configuration (17 of 20 in control logic as
before), and coverage from 96.86% to 97.96% of lines and 95.64% to 97.09% of branches on
release 1.0 (96.88% to 97.97% and 95.68% to 97.12% on releases 1.1, 1.2 and the grade).

``eco2_record`` and ``1g1_eco2_record`` are the whole sign-offs of releases 1.3 and 2.2
with ``--record`` (runs/14_eco2.rst), each on the ECO 2 stage's layout of the release 1.2
or grade database. Both gave SIGNOFF PASS with 30 checks, the frozen check of base layers,
clock tree, pins and outline, the goals of no cell added, removed, moved or resized and
four nets rerouted, and the planted fault ``eco2_reset_terms_back``. They wrote 34
figures each into runs/signoff.csv. ``eco2_record`` ran on the working tree of 6bf513f,
and the ECO 2 testbench's second version landed during it, which changes no figure that
it recorded.

``release_2_2`` is ``make signoff SIGNOFF_ARGS=--release`` from a clean clone of 076ec4a
(88 min 3 s): SIGNOFF PASS with the release bars for all six releases, 1.0 to 1.2, 2.1,
1.3 and 2.2, every own check on the six layouts, the reset-reach query on all of them and
each of the 123 failing cases caught (runs/release_2_2.txt). The final DEFs of releases
1.0, 1.1, 1.2 and 2.1 are those of ``release_2_1`` byte for byte. The row gives the
grade's figures, and release 1.3 signed off at +60.5 and +11.0 ps with 3,809 um2.

The ``taps3_`` runs built release 3.0, the three-tap derivative, in build/taps3 (record
"Release 3.0, the three-tap derivative", runs/15_taps3.rst). ``taps3_floorplan`` is its
first floorplan, whose 2,946.6 um2 of cells and 3,092.0 um2 of macros fill the derived
core to 54.0%. The first layout (``taps3_place_1``, ``taps3_route_1``, on the working tree
before 44e8aeb) lost the phase and sample classes after routing. The second
(``taps3_place_2``, ``taps3_route_2``) fixed the setup gate beside the root gates and put
SLVT on the setup-critical cones. Placed slack is the place stage's, with ideal clocks.
``taps3_route_trial`` is the trial global route of the second placement, with one track of
overflow at bank 4's pin edge. ``taps3_try1`` is the derivative's first whole sign-off,
which failed only ``record``. ``taps3_record`` wrote its 34 figures into runs/signoff.csv
and failed only ``bench``, on a FIGURE name that the sign-off's simulator padded, and the
fixed testbench passed ``lock``, ``design`` and ``bench`` in ``taps3_bench``. The first two
layouts had the pins placed afresh, on release 1.0's sides but not in its order.
``taps3_pins_route`` took release 1.0's order and stopped at two tracks of global-route
overflow by the delay line, and ``taps3_route_3``, with the global route holding back 0.2
as the grade's does, is the final layout. ``taps3_record2`` signed it off without the release
bars and wrote its figures into runs/signoff.csv. ``release_3_0_first`` was ``make signoff
SIGNOFF_ARGS=--release`` from a clean clone of 40e364c. It built release 3.0 with the other
views ahead of release 1.0's sign-off, which took the project over the size at which the
sign-off's fault copies leave out large built files, and release 1.0's multicycle fault
then found no layout in its copy (``the command fails without the fault``), so release 1.0
failed ``faults`` and the run stopped. Release 3.0 is now built after the other sign-offs,
and that fault names the layout that it reads. An early sign-off of the derivative's netlist with the
four-tap table in the derate list failed ``sdc`` on "cell 'fakeram7_64x28' not found" in
both files (``taps3_early_wrong_table``, a copy of the configuration that did not land).

``release_3_0`` is ``make signoff SIGNOFF_ARGS=--release THREADS=8`` from a clean clone of
63c34ba (222 min 23 s on a host of 15 cores, against 88 min for ``release_2_2``): SIGNOFF
PASS with the release bars for all seven releases, 1.0 to 1.2, 2.1, 1.3, 2.2 and 3.0, every
own check on the seven layouts, the reset-reach query on the six four-tap ones and each of
the 158 failing cases caught (runs/release_3_0.txt, which also gives the final DEFs'
digests). The final DEFs of releases 1.0, 1.1 and 1.2 are those of ``release_2_2`` byte for
byte by their full digests (record "1.1 GHz grade"). For releases 2.1, 1.3 and 2.2 the
full digests of ``release_2_2`` were not committed; the first eight hex digits noted from
that run match, and the sign-off's ``record`` check found every recorded figure of the
three unchanged. The derivative's layout gave the figures of ``taps3_record2`` again
(+72.6 and +13.4 ps, 66.23 mW, 17,438 cells), which the row gives, and its own checks gave
the same insertion and skew. In the copies of the derivative's faults the sign-off left out
274 built files of over 1 MB, and every fault still ran with the files that it needs.

The ``grade_area_`` runs built release 2.3, the grade laid out again from the ECO 2 copy
for area (record "Release 2.3, the grade's area recovered"). ``grade_area_map1000`` placed
the copy mapped at 1,000 ps: 54.06% at the floorplan, over the window, and 38 ps short of
release 2.1's placement on sclk. ``grade_area_high`` placed the copy mapped at high effort
(53.81%) with the distribution's setup gate beside the root gates. Its placement was
routed three times: with SLVT after routing only (``grade_area_high_late``, 417.8 um2 added
after the floorplan against release 2.1's 414.7), with SLVT also before the tree's repair
(``grade_area_high_early``, 400.2 um2 but +35.6 ps, under the keep), and with the routed
SLVT step run again until a round swaps nothing (``grade_area_rounds``, 384.2 um2,
+65.6 ps), which is release 2.3. Area there is standard cells without spares, and the
placed rows give the area at the floorplan. ``1g1b_record``
signed release 2.3 off without the release bars (SIGNOFF PASS, 30 checks, two faults) and
wrote its 34 figures into runs/signoff.csv, and its area there counts the spares.
``1g1b_faults`` planted the three release faults of release 2.3 through a copy of its
configuration without their release flag, and caught all three.

``release_2_3`` is ``make signoff SIGNOFF_ARGS=--release THREADS=8`` from a clean clone of
58e28d5 (170 min 52 s on a host of 15 cores): SIGNOFF PASS with the release bars for all
eight releases, 1.0 to 1.2, 2.1, 1.3, 2.2, 3.0 and 2.3, every own check on the eight
layouts, the reset-reach query on the seven four-tap ones and each of the 181 failing cases
caught (runs/release_2_3.txt, written by runs/release_record.sh, which stops on a log
without the run's exit line). The final DEFs of releases 1.0 to 3.0 equal those of
``release_3_0`` by their full digests, and release 2.3 gave every figure of
``1g1b_record`` again, which the sign-off's ``record`` check compared (36 of 36). Its
release faults were caught in the run itself: SLVT over 20%, 461 pins changed and the
unrecovered netlist at 54.27%. A CI emulation ran beside it: ``.ci/run`` from a clean clone
of 58e28d5 under ``env -i`` with an empty HOME passed in 26 min 57 s. It ran the lock,
design and testbench checks of the six configurations that ``make test`` names, release
2.3's included, and the
target check passed all 138 items on release 1.0's placed layout. The six quick checks
took 23 of those minutes one after another, each simulating on about one core, so make
test now runs them three at a time. The same emulation of the commit that makes this
change, dcc0df0, passed in 13 min 54 s on an idle host, against CI's 42 minutes on the
landing of f103356.

The ``eco3_`` runs built and signed off releases 1.4, 2.4 and 3.1, the releases of ECO 3
(record "Releases 1.4, 2.4 and 3.1: ECO 3"). ``eco3_first`` took release 2.3's revision b
without its SLVT cones and setup-gate move and fell to +27.9 ps on the phase cone;
``taps3_eco3_first`` stopped at global route with one track of overflow at bank 4's pin
edge. The ``_layout`` runs are the layouts of the first RTL patch, the ``_fill`` runs
those of the patch with the acknowledge fill, and ``1g1b_eco3_delay`` release 2.4 with the
sample registers' leaf buffers. ``release_eco3_first`` is ``make signoff
SIGNOFF_ARGS=--release THREADS=8`` from a clean clone of 2f5ffd7 (41 min 34 s): it rebuilt
every reference with the final DEFs of ``release_2_3`` and release 1.4 with all its own
checks, and stopped at release 1.4's sign-off, which failed only ``record`` (no row yet in
runs/signoff.csv) and the fault ``area_unrecovered``, whose unrecovered netlist now fills
54.01% and passes. The ``_record`` runs are whole sign-off runs with ``--record`` in that
clone, after the own checks of releases 2.4 and 3.1 there: ``eco3_record`` gave SIGNOFF PASS (30 checks), ``1g1b_eco3_record_first`` failed only the goal on cell area with spares, which release 2.4's configuration of 21fb154 drops, and ``1g1b_eco3_record`` with that configuration gave SIGNOFF PASS (30 checks); ``taps3_eco3_record_first`` failed only the fault ``run_gate_closed_in_reset``, whose control check read the copy made before the fault, and ``taps3_eco3_record`` with the configuration of 25f0d91 gave SIGNOFF PASS (30 checks). Each wrote its figures into runs/signoff.csv. A CI emulation,
``.ci/run`` from a clean clone of c6a9477 under ``env -i`` with an empty HOME, passed in 15
min 2 s beside the release run; the one before it stopped at the GDS merge of release 1.2
under the empty environment, which the Makefile's default for ``PYTHON_EXE`` mends.

The ``eco4_`` runs built and signed off releases 1.5, 2.5 and 3.2, the releases of ECO 4
(record "Releases 1.5, 2.5 and 3.2: ECO 4"). ``eco4_first``, ``1g1b_eco4_c`` and
``taps3_eco4_first`` are the layouts of the first form of the patch; ``1g1b_eco4_first``
stopped at global route with one track of overflow, which revision c removed. The
``_layout`` runs are the final patch. ``make signoff SIGNOFF_ARGS="--release --record"``
from a clean clone of ad2cf6b rebuilt every reference and release 1.5 with its own checks
(30 min) and was refused at the sign-off, which writes the record only in a run of its
own. ``eco4_record_first`` in that clone failed coverage and mutants on the testbench's
register-reset sweep and its probe count, and the ``_record`` runs at 406428a gave SIGNOFF
PASS (30 checks each). A CI emulation, ``.ci/run`` from a clean clone of ad2cf6b with an
empty HOME, passed in 14 min 33 s beside the first of these runs.
