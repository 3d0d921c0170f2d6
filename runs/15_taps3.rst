Release 3.0, the three-tap derivative
=====================================

Release 3.0 is release 1.3's function at three taps (eight 64x21 coefficient tables),
laid out from synthesis to GDS on its own outline by the release 1.0 stage scripts, which
now select the table and the outline by ``TAPS`` (Bobwhite-CDR plan, section Three-tap
derivative). These runs built it in build/taps3, measured its risk classes and closed
them.

.. image:: 15_taps3.png
   :alt: Release 3.0 placed cells by unit, with SLVT cells and spare groups marked

Placed cells of the final layout by unit, with the 135 SLVT cells as white dots and the
28 spare groups as red dots (``make taps3-picture``). The eight tables stand in facing
pairs flush north and south in the west half, the jitter table at the centre of the south
edge, and the delay line in the east half.

Outline
-------

The first synthesis of the three-tap copy gave 17,455 cells. The floorplan stage summed
the cells from their LEF sizes after the scan swap, with the provisional outline of the
plan (``taps3_floorplan``)::

    scan flops          4228
    cell area           2946.6 um2
    macro area          3092.0 um2
    core                129.438 x 86.400 um, fixed
    die                 133.758 x 90.720 um, fixed
    utilization         54.0 %

That is the outline that 54% gives, so it was fixed as it stood: a die of 12,134.5 um2
against the specification's 12,200 um2.

First layout
------------

The first layout (``taps3_first``) placed the tables by the new rule and the jitter table
at the core centre, with release 1.0's closure otherwise. At the first placement, with
ideal clocks and the placement's wire estimates, every class kept its 5% (sample +92.7
ps, phase +65.1 ps). The routed layout lost two classes, by the project's path-class
check on the router's SPEF::

    FAIL path classes setup SS: sample: setup slack 37.3 ps is under the keep of 5% of its 1000 ps budget at u_samples.u_interp_2.product[0][13]$_DFF_P_, 6 endpoints under the keep
    FAIL path classes setup SS: phase: setup slack 28.8 ps is under the keep of 5% of its 1000 ps budget at u_samples.u_distribution.edge_base[20]$_DFF_P_, 8 endpoints under the keep

* Phase. ``slot_offset[3][1]`` to ``edge_base[20]``, 22 levels, 833.9 ps of cells, 50.2
  ps of wire and 28.0 ps of clock skew. The offset registers are clocked through the
  distribution's setup gate, which the placer put by its sinks, so their branch started
  late. The tree stage's sclk setup slack fell from +65.1 ps at placement to +30.3 ps.
* Sample. ``coefficients[2]`` to ``product[0][13]`` in interpolator 2, 17 levels, 840.9
  ps of cells, 46.7 ps of wire: the 8 by 7 bit product, logic depth.

Second layout
-------------

Two changes went into the next run (``taps3_second``), each at its cause:

* The setup gate is fixed beside the root gates before placement (``ROOT_SIDE_GATES`` at
  three taps), the move that the phase-class record proposed for release 1.0.
* SLVT on the setup-critical cones after routing, as the grade does: every logic cell on
  the worst path to an endpoint under 5% of its budget plus 20 ps, unless a path at FF
  holds by less than 25 ps through it. The route log reports 7 paths, 112 cells, 105
  swapped and 2 kept for hold.

======================= =============== =============== ===============
figure                  first layout    second layout   limit
======================= =============== =============== ===============
sample, placed          +92.7 ps        +92.2 ps        50 ps (5%)
phase, placed           +65.1 ps        +80.1 ps        50 ps (5%)
sclk setup, tree stage  +30.3 ps        +60.8 ps
sample, routed          +37.3 ps        +70.8 ps        50 ps (5%)
phase, routed           +28.8 ps        +68.1 ps        50 ps (5%)
hold, routed, FF        +10.3 ps        +12.4 ps        0
SLVT cells              0               105 (0.48%)     32%
cells (area)            3,314.9 um2     3,312.5 um2
======================= =============== =============== ===============

Slack from the router's timer. The other classes stayed far above their keep (votes
+498.8, record +591.4, delay +1,755.7, register +555.5 ps on the second layout).

The trial global route of the second placement (``taps3_route_trial``) left one track of
overflow on one gcell edge, horizontal, at the east pin edge of bank 4 (x 88.4 um, y 31.9
um, capacity 6, usage 7). The route stage's global route after the tree had none, and
detailed routing ended with no violation, so the delay line's channels were kept. The
trial's miss is recorded here and nothing was changed for it.

Pins in release 1.0's order
---------------------------

The first two layouts placed the pins afresh by release 1.0's side constraints, which
kept the sides but not the order: the pin placer orders each edge by the cells, so 129 of
the 132 west pins, 255 of the 258 east pins and 61 of the 85 north pins stood elsewhere
in the order than in release 1.0. The derivative now takes release 1.0's pins from a
table written from its final DEF (flow/release_1_0_pins.txt, ``make pin-table``) and
moves each with its edge by whole tracks (2.16 um on the west and east edges, 3.216 um on
the north and south edges). The pin-order check holds the final layout and release 1.0's
DEF to the table, and fails on a DEF with two west pins swapped.

With those pins the route stage's global route left two tracks of overflow
(``taps3_pins_route``), horizontal at the east pin edge of bank 0 (x 88.4 um, y 55.3 um,
capacity 7, usage 8) and vertical at the west pin edge of bank 1 by the spine (x 93.5 um,
y 43.3 um, capacity 17, usage 18), and the stage stopped. The delay line keeps release
1.0's block in a core 4.3 um lower, with less room round its pin channels, and the grade
met the same at the spine. The derivative's global route now holds back 0.2 of M2 to M7
as the grade's does, and the final layout (``taps3_route_3``) routed with no overflow and
no violation:

======================= =============== =============== ===============
figure                  second layout   final layout    limit
======================= =============== =============== ===============
sample, placed          +92.2 ps        +72.2 ps        50 ps (5%)
phase, placed           +80.1 ps        +65.7 ps        50 ps (5%)
sclk setup, tree stage  +60.8 ps        +49.7 ps
sample, routed          +70.8 ps        +71.7 ps        50 ps (5%)
phase, routed           +68.1 ps        +64.5 ps        50 ps (5%)
SLVT cells              105             135 (0.61%)     32%
hold, routed, FF        +12.4 ps        +13.9 ps        0
======================= =============== =============== ===============

The trial global route of the final placement still leaves two tracks of overflow at bank
0's east pin edge (x 88.4 um, y 54.7 and 58.7 um, capacity 6, usage 7), at the trial's
0.25.

Spares and checks
-----------------

``make taps3-spare-plan`` found no place with room for a whole group within reach of one
control cell of the delay line (``no place with room for a group within 24.5 um of
(104.814, 54.27)``), as for the grade. With the grade's options it planned the groups from
the final routed layout, 28 of them, and the spare stage added 420 cells with 84 nets
routed and 23,852 held, and no router violation. ``make taps3-checks`` passed on the final
layout: clock tree (insertion 254.9, 258.0 and 250.5 ps, skew 17.0, 13.0 and 11.1 ps,
between crossing registers 18.8 and 6.3 ps at SS), clock relations, path classes at SS
and FF, scan chains and shift, spares (worst control cell 26.8 um from a whole group),
targets (utilization 54.00% at the floorplan), pin order, SLVT share 0.61%, reset reach
(none of 1,451 macro inputs) and the four-state control check on the copy. ``make
taps3-check-cases`` caught every failing case, with spare cases of its own for its clock
nets, an equivalence case that changes one gate of the golden side, and the pin-order
case.

Sign-off
--------

The first whole sign-off of signoff/bobwhite_cdr_taps3.toml (``taps3_try1``, 17 min 33 s)
failed only ``record``, which had no rows yet::

    SIGNOFF FAIL bobwhite_cdr_taps3 (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels

Its figures: setup +72.0 ps (SS), hold +11.5 ps (FF), shift +978.5 ps, power 66.27 mW,
static IR drop 1.58%, both estimates, mutants 29 of 30 and 17 of 20 (28 of 30 by the
port-level testbench alone), coverage 97.97% of lines and 97.12% of branches, 7 of 7
faults outside the release set. Mutant 25 survived both testbenches: window bit 101
(index -1, bit 5) inverted in interpolator 6's tap select. Interpolator 6 makes the edge
sample of slot 2, which reaches index -1 only at a base near -6.5 samples with T = 4.0,
and no run held the base there.

Testbench and record
--------------------

Mutant 25 got a better test: ``test=invalid_samples`` now sweeps the held base from -7.5
to 3.5 samples at T = 4.0 with the loop off, so that every interpolator decides at each of
the 12 positions it can reach, and fails on a missed one. Five bad cases that invert one
window bit in one tap-select term (three of them the mutant's index -1 in interpolator 6)
are caught there, and the earlier patch passed four of them.

The record run (``taps3_record``, 16 min 1 s) wrote 34 figures into runs/signoff.csv and
caught all 30 mutants of the draw (29 by the port-level testbench alone, mutant 28 of
interpolator 4's table enable by the probed one) and 17 of the 20 in control logic, the
same three survivors as release 1.0 (95, 97 and 102, argued in the mutant record). It
failed ``bench`` on one line of the new sweep::

    the line 'FIGURE held_base_     2p5_invalid_through_previous 20' is not 'FIGURE name number'

The sign-off's simulator pads a string literal of a ``?:`` to the width of the longer one,
where the project's simulator does not. The name is now formatted whole, and ``lock``,
``design`` and ``bench`` passed again (``taps3_bench``, 16 of 16 items). The two faults
that only a release plants were caught through a copy of the configuration without their
release flag (``taps3_release_faults``): ``off their relation`` and ``pins not facing``.

The final layout's record run (``taps3_record2``, commit cc27c70, 22 min 37 s) gave
SIGNOFF PASS without the release bars and wrote its figures into runs/signoff.csv, the
held-base and sweep figures of the testbench among them::

    SIGNOFF PASS bobwhite_cdr_taps3: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Setup +72.6 ps (SS), hold +13.4 ps (FF), shift +961.6 ps, power 66.23 mW and static IR
drop 1.43% (estimates), 22,274 cells placed, die 12,134.5 um2, mutants 30 of 30 (29 by the
port-level testbench) and 17 of 20, coverage 97.97% and 97.12%, 7 of 7 faults outside the
release set.

The release run (``release_3_0``, commit 63c34ba, ``make signoff SIGNOFF_ARGS=--release``
from a clean clone) rebuilt the derivative after the six four-tap releases and signed it
off with the release bars, all nine faults and the record check of those figures::

    PASS  faults       9 of 9 items passed, 994 s
    PASS  record       80 of 80 items passed, 0 s
    SIGNOFF PASS bobwhite_cdr_taps3: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Its figures are those of ``taps3_record2`` (setup +72.6 ps, hold +13.4 ps, 66.23 mW,
17,438 cells at synthesis), and its own checks gave the same insertion (254.9, 258.0 and
250.5 ps at SS) and skew, the utilization of 54.00% at the floorplan, the pin order, 28
spare groups within 26.8 um, and all of their failing cases caught (runs/release_3_0.txt).

An early sign-off of the derivative's netlist with the four-tap table left in the derate
list (``taps3_early_wrong_table``) failed ``sdc`` with ``cell 'fakeram7_64x28' not found``
in both files, which is the failing case that CI's early sign-off guards.

Not checked
-----------

* The trial route's overflow of one track (above).
* Shift mode was timed by the sign-off only. The project's path-class check times
  function mode.
