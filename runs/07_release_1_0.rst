Release 1.0
===========

Run ``release_1_0`` is ``make signoff SIGNOFF_ARGS=--release`` in a clean clone, on 8
threads. It rebuilt synthesis, every layout stage and the hand-off views from an empty
build folder, ran the whole sign-off with the release bars and then the project's own
checks and their failing cases. The sign-off gave SIGNOFF PASS, 30 checks passed and 4
not applicable (frozen, antenna, rebuilt, levels), with all eight planted faults caught
and the 33 recorded figures within 2%. The own checks passed and every failing case
failed. runs/release_1_0.txt holds the lines of the run.

How it ran
----------

The first attempt passed ``--release --record`` on commit 88bbbad and stopped at once::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of its own

The build of that attempt was complete. In the same clone a run of the bench and power
checks alone with ``--record`` renewed the two figures that the new testbench reads had
moved (``bench_cycles`` 47,395 to 47,465, ``power_mw`` 66.8967 to 66.8975, both within
0.2%), and the renewed runs/signoff.csv landed as commit 654b7a7. The clone was brought
to 654b7a7 and ``make signoff SIGNOFF_ARGS=--release`` ran on the existing build, which
the content stamps kept, since the commits in between change only documents and the
record. The sign-off took 9 min 25 s.

Figures
-------

Slack in ps, from the sign-off. Insertion and skew from the project's own clock-tree
check at SS.

==================================== ===================== =====================
figure                               ``release_signoff``   ``release_1_0``
                                     (4883812)             (654b7a7)
==================================== ===================== =====================
setup, func SS / TT / FF             +46.9 / +312.2 /      +60.5 / +285.8 /
                                     +381.6                +363.9
hold, func FF / TT / SS              +12.0 / +24.5 / +42.1 +10.6 / +21.4 / +35.6
setup, shift SS / TT / FF            +971.7 / +983.5 /     +954.7 / +969.9 /
                                     +986.7                +975.9
insertion sclk / hclk / qclk, SS     264.5 / 265.1 / 263.1 268.5 / 268.4 / 270.1
skew sclk / hclk / qclk, SS          12.4 / 9.8 / 10.2     12.0 / 8.9 / 12.6
skew sclk-hclk / sclk-qclk, SS       13.0 / 9.0            10.0 / 10.6
IR drop VDD / VSS                    1.73% / 1.76%         1.73% / 1.76%
power, func SS workload              66.9 mW               66.9 mW
cells placed                         25,004                25,093
wire length                          177,886 um            172,287 um
utilization routed                   58.1%                 58.2%
mutants all / control                28 of 30 / 17 of 20   28 of 30 / 17 of 20
coverage lines / branches            96.9% / 95.6%         96.9% / 95.6%
planted faults caught                none listed           8 of 8
==================================== ===================== =====================

The layout differs from the release layout by the stage ownership of run
``stage_ownership`` (root gates fixed at the centre before placement, port buffers in
placement, macros on their M5 tracks from the floorplan). Setup at SS gained 13.6 ps and
hold at FF lost 1.4 ps, which the record Stage ownership in the layout flow traces to
where hold repair stops against its margin. At the release bars the extra testbench with
the SRAM probes is not counted, so the mutant figures are those of the port-level
testbench alone (survivors 22 and 28 only add idle SRAM reads and are caught by the
probed testbench in every other run).

What was not judged
-------------------

* The DRC deck ran on 36 of the die's 150 windows, and 35,768 markers in 15 rules that
  stock blocks also break were not judged.
* LVS traced metal to the cells' pins, with no device extraction (the kit has no deck),
  and the SRAMs were black boxes in DRC and LVS.
* The RTL check compared 461 of 15,436 points (the loop step and its fanout) on 20,000
  random cycles rather than by proof.
* Power and IR drop rest on the SRAMs' abstract power, and paths through the SRAMs on
  their typical-only views.
