ECO 1: no SRAM read while idle or in reset
==========================================

Release 1.0 read the four delay-line banks of entry w-D at every qclk edge once a run with
D > 0 had started, also while the data path was idle or in reset, and read the jitter
table at every hclk edge in reset when the last run had jitter enabled. Before the first
run both enables followed registers without a reset value, so they were unknown after
power-up. ECO 1 changes the specification (SRAM enables) and the RTL, and is made on the
release 1.0 routed database, whose RTL and scripts stay as they are.

The RTL change is eco/rtl.patch, applied by ``make eco1-source`` to a copy in
build/eco1/src. The delay line reads only while a record entered in the last D+2 qclk
edges and never in reset, a word from the banks is presented only after a read, and the
jitter table is not read in reset. The run's copy of the jitter enable is cleared in
reset. The testbench change is eco/tb.patch.

How the ECO is made
-------------------

``make eco1`` synthesizes the patched RTL and runs eco/eco1.tcl on build/pnr/6_final.odb.

* eco/eco1_cones.py takes from the patched netlist the input cones of the changed pins
  (``ren_in`` of the eight banks, ``ce_in`` of the jitter table, and D of
  ``u_records.u_delay.fresh`` and ``u_run.jitter_enable``) back to registers and ports:
  89 cells with 49 inputs. That is the count that the patch's own synthesis gives, and
  the goal ``cells_added`` is bounded by it.
* The cells are created under the prefix ``eco1_`` and joined to the registers of the
  database by name. Each cone root drives the net of the old driver, which is removed with
  every gate that then drives nothing (9 cells, one of them a hold buffer).
* Each new cell goes onto a run of abutting fill cells near the mean of its pins, with
  every other cell in place. Runs of its exact width are preferred, and fill under signal
  wires on M1 or M2 is avoided (eco/eco1_fill_wires.py). 301 fillers make room and 48
  fill the rests.
* The 165 nets whose pins changed lose their wires and are routed again incrementally.
  The other 27,403 routed nets are held as special nets while the router runs.
* Fill, extraction, the reports, the picture and the GDS follow as in the finish stage.

The stage takes 18 s at 8 threads. Its log is build/eco1/pnr/logs/7_eco1.log and its
summary build/eco1/pnr/reports/7_eco1.txt::

    cells added       89
    cells removed     9
    fillers removed   301
    fillers added     48
    nets touched      165
    nets held         27403
    router violations 0

.. image:: ../doc/images/eco1.png
   :alt: The 89 new cells of ECO 1 over the placed standard cells

The new cells (``make eco1-picture``) sit by the delay line's control logic north of the
banks, by the jitter table and by the run control.

What failed on the way
----------------------

* The first patch changed only the enables (41 cells, run ``eco1_first``). The review and
  the new testbench both showed that the half select of the delay line still followed the
  read pointer after the reads stopped, so a record held in the other half was presented
  again while idle, and that the jitter table's enable was unknown at the first arming
  edge at some phases of the register clock (doc/design_review.rst, ECO 1). The second
  patch adds the cones of the two registers.
* The router moved the wires of six nets that the ECO did not touch, then three once new
  cells kept off fill under M1 and M2 wires, against the goal that bounds
  ``nets_rerouted`` by the 165 touched nets (168 in run ``eco1_record_first``). Holding
  the untouched nets as special nets during the route left every one of them as release
  1.0 drew it: 162 nets rerouted, all touched, with the routing, DRC and LVS checks clean.

Figures
-------

The figures of both columns come from run ``release_1_1`` (commit bea45ed), which gave
the same sign-off figures as ``release_1_0`` for release 1.0 and as ``eco1_record`` for the
ECO. Slack in ps, clock figures from the project's own clock-tree check.

========================================= ======================== ========================
figure                                    release 1.0              ECO 1
========================================= ======================== ========================
cells added / removed / resized / moved                            89 / 9 / 0 / 0
nets rerouted                                                      162
setup, func SS / TT / FF                  +60.5 / +285.8 / +363.9  +60.5 / +286.0 / +363.9
hold, func FF / TT / SS                   +10.6 / +21.4 / +35.6    +11.0 / +21.4 / +35.6
setup, shift SS / TT / FF                 +954.7 / +969.9 / +975.9 +955.3 / +969.9 / +976.1
hold, shift FF                            +10.6                    +11.0
insertion sclk / hclk / qclk, SS          268.5 / 268.4 / 270.1    268.8 / 268.9 / 270.1
skew sclk / hclk / qclk, SS               12.0 / 8.9 / 12.6        12.1 / 9.4 / 12.6
skew sclk-hclk / sclk-qclk, SS            10.0 / 10.6              10.3 / 10.3
insertion sclk / hclk / qclk, FF          148.1 / 145.1 / 147.2    148.1 / 145.3 / 147.2
cells placed                              25,093                   25,173
wire length                               172,287 um               173,365 um
IR drop VSS                               1.76%                    1.76%
power, sign-off workload                  66.9 mW                  66.8 mW
========================================= ======================== ========================

The ECO's workload is the run of the patched testbench, which adds an idle stretch of
2.5 us after the release 1.0 workload. The same run on the release 1.0 layout gives
66.85 mW (``make eco1-power``).

* The clock tree's cells and wires are those of release 1.0: the frozen check's
  ``clock_tree`` item passed, and the clock nets were held during the route. Its figures
  moved by up to 0.5 ps at SS, because the extracted capacitance of 94 of the 232 clock
  nets rose by up to 1.1 fF from the new cells and wires beside them. The layout of the
  first patch, with fewer new cells and no nets held, had moved hclk by 0.1 ps only.
* The worst hold path of release 1.0 at FF (+10.6 ps, from ``write_pointer[3]`` to the
  write address of bank 3) starts at a register that now also feeds the new read cone,
  whose load slows it. The worst path is now the next one of release 1.0, from
  ``held_sample[30]`` to ``capture[126]`` (+10.9 ps there, +11.0 ps now).
* The worst shift setup path at SS, from ``rst_n`` to the first stage of its
  synchronizer, gained 0.6 ps. Its cells and wires are unchanged, and we take the change to
  come from the extraction of rerouted wires nearby, which was not traced further.

Idle power
----------

``make eco1-power`` runs the sign-off's power check on the workload run of the patched
testbench from ``FIGURE idle_start_ns`` to ``FIGURE idle_end_ns`` (47,450 to 49,949 ns,
after a run with D = 32 and jitter on), on the release 1.0 layout and on the ECO layout,
and the whole run on the release 1.0 layout. In that window release 1.0 enables four banks
at each of the 625 qclk edges (2,500 bank reads), and ECO 1 none.

================================ ============= ============
run of the patched testbench     release 1.0   ECO 1
================================ ============= ============
whole workload run               66.85 mW      66.85 mW
idle window                      66.01 mW      65.97 mW
================================ ============= ============

The two idle figures differ by 0.04 mW, from the logic of the delay line. The kit's views
of the SRAMs charge their energy at every clock edge, whatever the enables, and the
specification's figure of each macro is a constant, so the sign-off's power figure cannot
show what a read costs. These are estimates, as every figure that rests on the SRAMs'
views.

Checks
------

* Sign-off: ``eco1_record`` gave SIGNOFF PASS, 30 checks passed, the three planted faults
  of the ECO caught, the goals met (``cells_added`` 89 of 89, ``cells_moved`` 0,
  ``nets_rerouted`` 162 of 165).
* Equivalence: ``make eco1-equivalence`` proved the ECO layout equal to the synthesis of
  the patched RTL, and ``make eco1-equivalence-case`` shows that the release 1.0 layout
  differs from it. The sign-off's ``equiv`` and ``rtl`` checks passed on the patched RTL,
  with 457 of 15,436 compare points resting on random cycles as in release 1.0.
* Testbench: ``make bench-eco1`` passes all 12 runs with the probes of the new rule. In
  ``test=delays`` the idle stretch after a run with D = 6 and jitter on, and the reset
  stretch in mid-run, show 0 bank reads and 0 jitter reads (release 1.0 RTL: 600, and 204
  and 102), and the next run's latency constant is 5.
* Release 1.0's own testbench (tb/) passes its 12 runs on the patched RTL in the
  simulator. The sign-off's gate-level runs on the ECO netlist used the patched
  testbench, which keeps every check of release 1.0's.
* Four-state check: ``make check-control-known-eco1`` finds every SRAM enable known at
  four register-clock offsets, and fails on release 1.0's RTL on the bank read enables and
  the jitter table's enable.
* Own checks on the ECO layout (``make eco1-checks``, ``make eco1-check-cases``): clock
  tree, clock relations, path classes, scan chains and shift, SLVT 0.00%, the hand-off
  views read back, and each failing case failed.

Release
-------

Run ``release_1_1`` is ``make signoff SIGNOFF_ARGS=--release`` in a clean clone of commit
bea45ed on 8 threads, 20 min 9 s. It rebuilt release 1.0 and the ECO with their views and
gave SIGNOFF PASS for both configurations with the release bars: release 1.0 with 30
checks, its eight faults and 33 recorded figures, release 1.1 with 31 checks (the frozen
check among them), its three faults and 36 recorded figures. The own checks passed on both
layouts, every failing case failed, and ``make eco1-equivalence`` proved the ECO layout
equal to the patched synthesis. The ECO's DEF, SPEF, LEF and SDCs were equal byte for byte
to those of the working build. runs/release_1_1.txt holds the lines of the run. CI's test
command from a clean clone of the same commit with an empty HOME passed in 7 min 46 s,
while the release run shared the machine.

Not checked: the SRAMs' real read power, which no view of the kit gives, and a gate-level
run of the probed testbench on the ECO netlist (the sign-off's gate-level runs use the
port-level testbench).
