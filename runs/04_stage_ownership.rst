Stage ownership in the layout flow
==================================

In the release layout (commit 4883812) the clock-tree stage did floorplan and placement
work after global placement. It moved four delay banks in x for M5 pin access, inserted
the input port buffers, and moved the three root gates towards the centre before
legalizing them. Placement and its repair had therefore worked on positions that the tree
stage changed. Reading the release databases showed that the root gates never reached
the centre. After the tree stage they stood 16 to 37 um from it, with the qclk gate among
the delay banks.

::

    [INFO FLW-0063] u_records.u_delay.u_bank_1.u_sram moved by -0.024 um for pin access.

    instance                              4_place                    5_cts                      6_final
    u_clock.u_gate_sclk.u_icg   80.460  50.490 FS PLACED    52.812  54.000 N  PLACED    52.812  54.000 N  PLACED
    u_clock.u_gate_qclk.u_icg   81.918  75.330 S  PLACED   107.352  48.330 FS PLACED   107.352  48.330 FS PLACED
    7 of 20 moved or turned after placement

The tree stage also cost the design most of its setup margin. sclk went from +61.5 ps at
placement to +33.7 ps after the tree and repair, and hclk from +312.9 ps to +105.3 ps.

Fix
---

The outline is now a fixed figure of the settings (die 140.184 x 95.040 um, core
135.864 x 90.720 um), as derived in the plan's Floorplan section. The floorplan puts
each macro on its M4 track in y and with an M5 track through its pin gap in x before the
power grid is built, so banks 1, 2, 5 and 6 take the same positions as before, now from
the start. Placement fixes the root gates side by side in the row through the core centre
before global placement. It also inserts the port buffers after timing-driven placement
and before repair, and stops if a root gate has moved by the end of the stage. The tree
stage builds the tree and repairs timing only, and stops if a macro or root gate differs
from the placed database.

Positions were read from the DEFs of the placed, clock-tree and final stages with::

    TAPS=4 python3 flow/stage_positions.py LAYOUT_FOLDER

============================ ======================== ========================
figure                       release (4883812)        this run (4625544)
============================ ======================== ========================
macros moved or turned after 4 of 17 (16 or 24 nm)    0 of 17
placement
root gates moved or turned   3 of 3 (10.3 to 27.6 um) 0 of 3
after placement
farthest root gate from the  27.8 / 37.3 / 37.3 um    1.6 / 1.6 / 1.6 um
centre (4_place / 5_cts /
6_final)
============================ ======================== ========================

Results
-------

Both layouts were built with the same netlist and ``THREADS=8``. Rebuilding the release
flow files on this branch gave a final DEF equal to the release layout byte for byte.
The flow figures come from the finish stage's clock and slack summaries. The sign-off
figures come from the release sign-off (``release_signoff``) and from this run's
``--only timing`` and ``--only layout`` groups. The skews of the flow summaries are
bounds taken from the earliest early and the latest late arrival with derates and
without reconvergence credit, while the project's clock-tree check gives the skew itself.

================================ ================= =================
figure                           release           this run
================================ ================= =================
insertion SS, sclk / hclk / qclk 264.5 / 265.1 /   268.5 / 268.4 /
(ps)                             263.1             270.1
skew bound func SS, sclk / hclk  52.1 / 47.2 /     53.1 / 45.2 /
/ qclk (ps)                      49.1              51.6
skew bound func FF (ps)          29.0 / 24.7 /     29.8 / 22.6 /
                                 26.3              29.2
skew check SS, sclk / hclk /     12.4 / 9.8 / 10.2 12.0 / 8.9 / 12.6
qclk (ps)
skew check SS, sclk-hclk /       13.0 / 9.0        10.0 / 10.6
sclk-qclk (ps)
setup WNS at placement, sclk     +61.5 / +312.9    +55.2 / +335.7
/ hclk (ps)
setup WNS after the tree, sclk   +33.7 / +105.3    +48.8 / +327.4
/ hclk (ps)
worst setup, func SS (ps)        +31.1             +50.4
worst setup, func FF (ps)        +381.9            +372.1
worst hold, func SS (ps)         +43.5             +36.0
worst hold, func FF (ps)         +12.5             +11.0
sign-off setup slack (ps)        +46.9             +60.5
sign-off hold slack (ps)         +12.0             +10.6
router DRC / overflow            0 / 0             0 / 0
final cells, cell area (um2)     25,004, 3,751.6   25,093, 3,760.2
wire length (um)                 177,890           172,290
IR drop VDD / VSS                1.73% / 1.76%     1.73% / 1.76%
================================ ================= =================

Setup gained 13.6 ps at sign-off because placement repair now sees the tree's root where
it will be. Insertion rose by 3 to 7 ps against limits of 350 and 420 ps.

Hold at FF fell from +12.0 to +10.6 ps at sign-off. The worst path is now
``u_records.u_delay.write_pointer[3]`` to ``waddr_in[3]`` of delay bank 3. Its clock
skew is the same in both layouts (the bank's write clock 20.2 ps after the pointer's,
against 20.5 ps before), but the data path is 15.3 ps shorter. Timed on the tree stage's
database with placement estimates it has +17.0 ps, above that stage's 15 ps hold margin,
so it got no hold buffer. Routing took it to +12.6 ps in the flow's own extraction,
above the routed margin of 10 ps, and sign-off's extraction reads it 2.0 ps lower. In
the release layout the same path had a hold buffer from the tree stage and ended at
+24.9 ps in the flow's extraction, and the worst path at sign-off was a scan link at
+12.0 ps. The loss is therefore where repair stops against its margins, not a skew that
the new root position made. We left the margins as they are, because no limit asks for
more than zero hold slack.

::

    PASS  slack  hold/func/FF 0.010633 ns (at least 0), u_records.u_delay.write_pointer[3]$_DFF_P_/QN
          to u_records.u_delay.u_bank_3.u_sram/waddr_in[3]
    figures: period_ns=1 setup_slack_ns=0.060486 hold_slack_ns=0.010633

What was run
------------

* ``make finish THREADS=8``, with no router violation and no overflow.
* ``make checks check-cases``, where every check passed and every bad case was caught.
* ``make check-targets``, with 137 items passed, including the new root-gate group and its
  bad case.
* ``make equivalence``, which proved the placed netlist equal to the RTL.
* Sign-off ``--only timing`` (8 checks) and ``--only layout`` (6 checks, antenna not
  applicable), both passed.
* The same two groups again with ``--record``, which renewed the setup and hold slack,
  cell area, power and wire length in runs/signoff.csv. The wire length had moved by
  3.1%, more than the 2% that the record check allows.

Not run on this layout were the early sign-off, the DRC and LVS decks, the gate-level
runs, the equivalence of the final netlist and the whole sign-off. The port buffers
moved stage, so the netlist differs from the release one. One visible change is that
hold repair put two buffers between ``scan_en`` and its port buffer, although the port
still drives a buffer first. The electrical check passed on it.
