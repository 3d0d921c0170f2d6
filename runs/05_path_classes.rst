Risk classes at SS setup and FF hold
====================================

We timed the release layout of commit 4883812 (the routed ``6_final`` database with the
router's own SPEF) in function mode, at SS for setup and at FF for hold, and sorted the
paths into the six risk classes of the specification's known risks (run
``path_classes``). The check is ``make check-path-classes``, with the script of commit
0cc5e16. Each corner is timed in a session of its own. Both runs passed, and the bad case
(the vote collector under a wrong name) failed as it must::

    PASS path classes setup SS
    PASS path classes hold FF
    FAIL path classes setup SS: votes group 1: no sclk or hclk register or port matches u_records.u_vote_collector.*
    caught: path classes renamed votes (exit 1)

Classes
-------

A path belongs to a class by its start and end register or port and its two clocks. The
distribution's paths to the base recursion, the table addresses and the tap selects are
counted in the phase class and left out of the sample path.

========== =================== ============================================== =====================================
class      clocks              start                                          end
========== =================== ============================================== =====================================
sample     sclk                ``u_samples.*``, ``u_records.u_detector.*``,   ``u_samples.*``, detector, votes,
                                ``smp_*``, ``div_sync``                        packer
phase      hclk to sclk, sclk  ``u_loop.*``, ``u_samples.u_distribution.*``   ``step``, ``base``, ``edge_base``,
                                                                              ``sram_address``, ``select``
votes      sclk to hclk        ``u_records.u_votes.*``                        ``u_loop.*``
record     sclk to qclk        ``u_records.u_packer.*``                       ``u_records.u_crossing.*``
delay      qclk                crossing, delay line, output stage             the same and ``rec_*``
register   cfg_clk and its     every cfg_clk register, ``cfg_*``              every cfg_clk register, ``cfg_*``
           crossings
========== =================== ============================================== =====================================

Scan stitches (ends on a flop's scan input) are timed in function mode as well but carry
no function, so they are listed apart. The worst of them is the block's worst hold path
(+12.5 ps, ``u_records.u_crossing.capture[163]`` to ``u_records.u_delay.early_entry[184]``).

Each path is split into the parts of its budget: clock skew after CRPR, port delay, SRAM
access (or SRAM hold), logic (cell delays with the launch flop's clock to output) and
wire. The parts must give the timer's slack back within 0.5 ps. For setup the largest
part is the limit. For hold it is whichever costs most of skew, port, SRAM hold, or the
flop's own hold with the uncertainty, which we call logic depth because only a longer path
would cover it. A port's part counts from the capture flop's own clock arrival.

Setup at SS
-----------

Slack, skew, port, SRAM, logic and wire in ps. Register names leave out the cell suffix
(``$_DFF_P_``).

======== ============ ====== ===== ====== ==== ===== ===== ====== ============ ==========================================================================
class    clocks       slack  skew  port   SRAM logic wire  levels limit        path
======== ============ ====== ===== ====== ==== ===== ===== ====== ============ ==========================================================================
sample   sclk         43.7   7.8   0      0    832.6 53.6  20     logic depth  ``u_samples.u_interp_5.product[3][3]`` to ``sum[15]``
sample   sclk         44.8   7.3   0      0    839.2 47.2  17     logic depth  ``u_samples.u_interp_6.coefficients[16]`` to ``product[2][13]``
sample   sclk         45.4   14.6  0      0    802.4 75.5  17     logic depth  ``u_samples.u_interp_5.coefficients[10]`` to ``product[1][13]``
sample   sclk         46.5   8.7   0      0    806.1 72.0  17     logic depth  ``u_samples.u_interp_1.coefficients[23]`` to ``product[3][13]``
sample   sclk         47.6   17.5  0      0    821.5 49.6  18     logic depth  ``u_samples.u_interp_1.coefficients[23]`` to ``product[3][14]``
phase    sclk         31.1   27.4  0      0    854.1 23.8  18     logic depth  ``u_samples.u_distribution.slot_offset[3][4]`` to ``base[20]``
phase    sclk         31.1   27.4  0      0    854.1 23.8  18     logic depth  ``u_samples.u_distribution.slot_offset[3][4]`` to ``edge_base[20]``
phase    sclk         31.2   27.3  0      0    888.2 2.4   19     logic depth  ``u_samples.u_distribution.slot_offset[3][4]`` to ``edge_base[21]``
phase    sclk         31.2   27.3  0      0    888.2 2.4   19     logic depth  ``u_samples.u_distribution.slot_offset[3][4]`` to ``base[21]``
phase    sclk         35.8   26.9  0      0    868.3 5.8   23     logic depth  ``u_samples.u_distribution.slot_offset[1][1]`` to ``edge_base[2]``
votes    sclk > hclk  522.8  34.7  0      0    345.2 1.0   5      logic depth  ``u_records.u_votes.count_late[0]`` to ``u_loop.early_delay[0]``
votes    sclk > hclk  533.9  34.4  0      0    334.5 0.8   5      logic depth  ``u_records.u_votes.count_early[3]`` to ``u_loop.early_delay[0]``
votes    sclk > hclk  534.5  34.7  0      0    333.6 0.9   5      logic depth  ``u_records.u_votes.count_early[2]`` to ``u_loop.early_delay[0]``
votes    sclk > hclk  536.6  34.6  0      0    331.7 0.7   6      logic depth  ``u_records.u_votes.count_late[3]`` to ``u_loop.early_delay[0]``
votes    sclk > hclk  557.6  33.5  0      0    325.5 0.9   4      logic depth  ``u_records.u_votes.count_late[0]`` to ``u_loop.late_delay[0]``
record   sclk > qclk  544.1  35.2  0      0    267.9 1.7   2      logic depth  ``u_records.u_packer.first`` to ``u_records.u_crossing.delay_setting[5]``
record   sclk > qclk  544.6  35.1  0      0    267.3 2.1   2      logic depth  ``u_records.u_packer.first`` to ``u_records.u_crossing.delay_setting[2]``
record   sclk > qclk  544.6  35.1  0      0    267.4 2.0   2      logic depth  ``u_records.u_packer.first`` to ``u_records.u_crossing.delay_setting[3]``
record   sclk > qclk  544.7  35.1  0      0    267.3 2.1   2      logic depth  ``u_records.u_packer.first`` to ``u_records.u_crossing.delay_setting[1]``
record   sclk > qclk  545.2  35.1  0      0    266.9 2.1   2      logic depth  ``u_records.u_packer.first`` to ``u_records.u_crossing.delay_setting[4]``
delay    qclk         1796.4 14.6  1800.0 0    266.0 2.9   1      port budget  ``u_records.u_output.record[6]`` to ``rec_data[6]``
delay    qclk         1804.8 13.3  1800.0 0    256.3 5.7   1      port budget  ``u_records.u_output.record[96]`` to ``rec_data[96]``
delay    qclk         1816.6 16.8  1800.0 0    243.3 3.3   1      port budget  ``u_records.u_output.record[80]`` to ``rec_data[80]``
delay    qclk         1816.9 16.0  1800.0 0    243.4 3.7   2      port budget  ``u_records.u_output.record[213]`` to ``rec_data[216]``
delay    qclk         1816.9 16.0  1800.0 0    243.4 3.7   2      port budget  ``u_records.u_output.record[213]`` to ``rec_data[222]``
register cfg > sclk   435.5  0     0      0    532.5 11.4  8      logic depth  ``u_registers.request_status`` to ``u_table_access.response_data[31]``
register cfg > sclk   437.3  0     0      0    530.8 11.5  8      logic depth  ``u_registers.request_status`` to ``u_table_access.response_data[29]``
register cfg > sclk   441.3  0     0      0    526.6 11.7  8      logic depth  ``u_registers.request_status`` to ``u_table_access.response_data[30]``
register cfg > sclk   442.4  0     0      0    525.5 11.9  8      logic depth  ``u_registers.request_status`` to ``u_table_access.response_data[28]``
register cfg > sclk   468.6  0     0      0    487.5 12.6  5      logic depth  ``u_registers.request_status`` to ``u_table_access.response_data[20]``
======== ============ ====== ===== ====== ==== ===== ===== ====== ============ ==========================================================================

The register class's worst paths are cfg_clk to sclk crossings, timed against their
1,000 ps bound with clock latency left out. Inside cfg_clk the worst is +3,680.9 ps
(``cfg_addr[8]`` to ``u_registers.cfg_rdata[19]``), where the 5,000 ps input budget takes
half the period. Only two flops take the votes (the majority bits ``early_delay[0]`` and
``late_delay[0]``), so the votes rows show several start points.

The phase word itself crosses with room: the worst hclk to sclk path is +698.2 ps
(``u_loop.loop_step[12]`` to ``u_samples.u_distribution.step[12]``, two levels), and the
worst path from the distribution to a table address or tap select is +75.6 ps
(``base[1]`` to ``u_samples.u_interp_2.select[26]``). What is short is the base
recursion inside the distribution. The votes and the record also cross in well under
half their 1 ns, with no more than 2 ps of wire on the record's way east.

Hold at FF
----------

======== ============ ===== ===== ==== ===== ===== ===== ====== ============ ==========================================================================
class    clocks       slack skew  port SRAM  logic wire  levels limit        path
======== ============ ===== ===== ==== ===== ===== ===== ====== ============ ==========================================================================
sample   sclk         14.8  0     23.7 0     56.3  0.2   4      port budget  ``smp_data[126]`` to ``u_samples.u_input.sample_data[126]``
sample   sclk         15.1  0     23.6 0     56.5  0.2   4      port budget  ``smp_data[95]`` to ``u_samples.u_input.sample_data[95]``
sample   sclk         15.1  0     23.8 0     56.6  0.3   4      port budget  ``smp_data[96]`` to ``u_samples.u_input.sample_data[96]``
sample   sclk         15.3  0     23.1 0     56.2  0.2   4      port budget  ``smp_data[47]`` to ``u_samples.u_input.sample_data[47]``
sample   sclk         15.4  0     23.6 0     56.7  0.3   4      port budget  ``smp_data[110]`` to ``u_samples.u_input.sample_data[110]``
phase    sclk         30.2  14.0  0    0     61.2  0.3   2      logic depth  ``u_samples.u_distribution.start[20]`` to ``edge_base[20]``
phase    sclk         30.3  14.0  0    0     61.2  0.3   2      logic depth  ``u_samples.u_distribution.start[20]`` to ``base[20]``
phase    sclk         32.8  13.4  0    0     61.2  1.1   1      logic depth  ``u_samples.u_distribution.start[9]`` to ``base[9]``
phase    sclk         33.7  13.7  0    0     61.2  0.9   1      logic depth  ``u_samples.u_distribution.start[9]`` to ``edge_base[9]``
phase    sclk         35.6  14.6  0    0     64.8  1.5   1      logic depth  ``u_samples.u_distribution.start[7]`` to ``edge_base[7]``
votes    sclk > hclk  45.2  14.1  0    0     73.6  0.4   2      logic depth  ``u_records.u_votes.count_early[4]`` to ``u_loop.late_delay[0]``
votes    sclk > hclk  47.6  14.1  0    0     76.0  0.5   3      logic depth  ``u_records.u_votes.count_late[4]`` to ``u_loop.late_delay[0]``
votes    sclk > hclk  50.4  13.0  0    0     77.2  0.3   3      logic depth  ``u_records.u_votes.count_early[0]`` to ``u_loop.early_delay[0]``
votes    sclk > hclk  53.1  12.7  0    0     79.4  0.5   3      logic depth  ``u_records.u_votes.count_early[4]`` to ``u_loop.early_delay[0]``
votes    sclk > hclk  54.0  12.8  0    0     80.4  0.6   4      logic depth  ``u_records.u_votes.count_late[4]`` to ``u_loop.early_delay[0]``
record   sclk > qclk  17.1  11.5  0    0     45.9  0.1   1      logic depth  ``u_records.u_packer.quarter[1].held_sample[17]`` to ``capture[81]``
record   sclk > qclk  17.1  12.6  0    0     47.0  0.1   1      logic depth  ``u_records.u_packer.quarter[2].held_sample[31]`` to ``capture[127]``
record   sclk > qclk  17.4  11.6  0    0     46.5  0.2   1      logic depth  ``u_records.u_packer.quarter[1].held_sample[16]`` to ``capture[80]``
record   sclk > qclk  18.5  17.8  0    0     54.1  0.2   2      logic depth  ``u_records.u_packer.quarter[0].held_vote[4]`` to ``capture[164]``
record   sclk > qclk  18.6  12.4  0    0     48.2  0.2   1      logic depth  ``u_records.u_packer.quarter[2].held_sample[23]`` to ``capture[119]``
delay    qclk         17.3  10.1  0    -50.0 82.8  4.7   3      SRAM hold    ``u_records.u_crossing.capture[130]`` to ``u_records.u_delay.u_bank_6.u_sram``
delay    qclk         19.1  6.2   0    -50.0 83.5  1.9   3      SRAM hold    ``u_records.u_delay.write_pointer[6]`` to ``u_records.u_delay.u_bank_3.u_sram``
delay    qclk         19.9  11.1  0    -50.0 88.7  2.3   3      SRAM hold    ``u_records.u_crossing.capture[163]`` to ``u_records.u_delay.u_bank_2.u_sram``
delay    qclk         20.0  11.1  0    -50.0 88.9  2.3   3      SRAM hold    ``u_records.u_crossing.capture[162]`` to ``u_records.u_delay.u_bank_2.u_sram``
delay    qclk         20.2  11.2  0    -50.0 89.1  2.3   3      SRAM hold    ``u_records.u_crossing.capture[187]`` to ``u_records.u_delay.u_bank_2.u_sram``
register cfg_clk      19.3  0.6   0    0     43.5  0.1   1      logic depth  ``u_clock.u_cfg_reset.stage1`` to ``stage2``
register cfg_clk      29.4  0     8.5  0     49.7  4.4   3      logic depth  ``cfg_wdata[4]`` to ``u_registers.request_wdata[4]``
register cfg_clk      29.6  0     15.9 0     56.9  6.5   3      logic depth  ``cfg_wdata[9]`` to ``u_registers.phase_start[9]``
register cfg_clk      29.8  0     15.7 0     56.9  6.5   3      logic depth  ``cfg_wdata[9]`` to ``u_registers.ui_period[9]``
register cfg_clk      30.4  0     11.8 0     58.2  0.4   4      logic depth  ``cfg_addr[6]`` to ``u_registers.request_word[4]``
======== ============ ===== ===== ==== ===== ===== ===== ====== ============ ==========================================================================

For hold the port, skew and SRAM columns are what the path must beat, and logic and wire
are what it has. The SRAM column of the delay rows is the register file's 50 ps hold
requirement. The phase word crossing holds by +40.2 ps, limited by skew.

Against the flow's report and the sign-off
------------------------------------------

==================================== ============ ============= ====================
figure                               flow's final own check     sign-off
                                     report                     (``release_signoff``)
==================================== ============ ============= ====================
setup, func, SS, worst (ps)          +31.1 (sclk) +31.1         +46.9
hold, func, FF, worst (ps)           +12.5 (qclk) +12.5         +12.0
==================================== ============ ============= ====================

Our figures equal the flow's, because both use the router's timer and its SPEF. Here the
two corners loaded in one session of the finish stage did not move the worst paths. The
sign-off differs by 15.8 ps in setup. A run of the sign-off's slack check alone on this
layout (``paths_slack``, ``--only slack``) gave the same +46.9 and +12.0 ps and kept its
parasitics, on which we traced the difference:

=============================================== =========== ================================
timer and parasitics                            SS setup    worst endpoint
=============================================== =========== ================================
router's timer, router's SPEF                   +31.1       ``distribution.base[20]``
router's timer, sign-off SPEF                   +35.9       ``distribution.edge_base[21]``
same, gate inputs on one signal timed one by    +46.8       ``distribution.edge_base[2]``
one
sign-off timer and SPEF                         +46.9       ``distribution.edge_base[2]``
=============================================== =========== ================================

* 4.8 ps come from the parasitics. The sign-off extracts afresh with settings of its
  own, a resistance for each cut layer among them. We did not trace which nets differ.
* 10.9 ps come from the timer. Where one signal reaches two inputs of one gate, the
  router's timer times those inputs as switching together and the sign-off's does not.
  On ``base[20]`` this is 11.0 ps on a single OA332x2 (``_24544_``), 70.5 ps against
  59.5 ps on the same parasitics and input slew. The tools' notes (Tools, section
  Timing) name the setting.

At FF the two SPEFs give +12.5 ps (``early_entry[184]``) and +12.0 ps
(``bypass_entry[174]``), both scan stitches in the delay line, and the two timers agree
on the sign-off SPEF. Our check is therefore the more
pessimistic of the two in setup, by up to 16 ps on the sclk paths. With the sign-off's
parasitics and gate inputs timed one by one, the sample class reads +48.3 ps and the
phase class +46.8 ps, so both stay under 5% either way.

Classes under 5% of their period
--------------------------------

Setup of the sample class (+43.7 ps, 4.4%) and of the phase class (+31.1 ps, 3.1%) are
under 5% of the 1 ns sclk period. Every class's hold slack is under 5% of its period too,
but that only shows the repair margin (15 ps at the tree stage, 10 ps after routing),
since hold does not scale with the period. We changed nothing in the flow or the
constraints, and propose the following for the layout that is being reworked:

* Phase, clock tree. The offset registers (``slot_offset``, ``slip_offset``) that start
  the worst base-recursion paths are clocked through the distribution's setup gate and a
  leaf buffer that drives 44 flops. They are launched at 259.8 ps (late) against 216.0 ps
  (early) at ``base[20]``, which costs 27.4 ps after CRPR. The clock-tree stage should
  place ``u_samples.u_distribution.u_setup_gate.u_icg`` next to the sclk root gate at the
  centre, as it does for ``ROOT_GATES``, and split that leaf, so that the offset
  registers arrive no later than the base registers. That is worth up to 27 ps on this
  class. The base to base paths alone are at +43.8 ps, so this is not enough by itself.
* Sample and phase, timing repair. Both classes are set by logic depth (17 to 23 levels,
  800 to 890 ps of cells, under 80 ps of wire), and the repair stops at its margin of
  10 ps. We propose ``SETUP_MARGIN`` and ``ROUTED_SETUP_MARGIN`` of 60 ps instead of
  10 ps in flow/settings.tcl, so that both repairs work the sclk paths up to 5% plus the
  usual 10 ps. The cost in cells and area has not been measured.
* Sample and phase, cells. SLVT is at 0% against the specification's 32%, and the layout
  holds only the flavors of the synthesized netlist, so repair cannot reach SLVT cells.
  Reading the SLVT views in the floorplan stage would let the repair swap cells on the
  31 sclk endpoints that are under 50 ps, 7 of them in the interpolators.
* Hold. No change is needed for function. If more hold margin at FF is wanted,
  ``ROUTED_HOLD_MARGIN`` of 20 ps instead of 10 ps would give it, at a cost in hold
  buffers that we have not measured.

No constraint change is proposed. The project times every path among the data clocks at
its edge relation with no multicycle path, and the offset registers change only between
runs but are still timed as every-cycle paths.

Not checked
-----------

* Only function mode at SS (setup) and FF (hold). Shift mode, the TT corner, setup at FF
  and hold at SS were not run by this check.
* Paths outside the six classes are not listed, such as hclk inside the loop (the flow's
  report gives +112.8 ps for hclk), the run control, and resets and their recovery
  checks. The block's worst path in each run is in a class or is a scan stitch.
* The split into parts is our own arithmetic on the timer's path. Skew includes the
  derates, and a port's part counts from the capture flop's clock, so its skew shows as
  zero.
* The SRAMs have typical views only, with twice the derate, so the SRAM figures are
  estimates.
* The tables above are those of the release layout. The reworked layout's figures follow.

Reworked layout
---------------

The same check ran on the layout of commit 4c1bf50 (run ``stage_ownership``: root gates
fixed at the centre before placement, port buffers in placement, macros on track from the
floorplan), built with ``THREADS=8``. Both corners passed and the bad case still failed.
Worst slack of each class, in ps:

========== ============ ============ ======== ========== =====================================
class      setup SS     (release)    hold FF  (release)  worst setup path now
========== ============ ============ ======== ========== =====================================
sample     +55.0 (5.5%) +43.7        +14.9    +14.8      ``u_interp_0.coefficients[14]`` to
                                                         ``product[2][13]``
phase      +50.4 (5.0%) +31.1        +21.8    +30.2      ``slot_offset[2][1]`` to
                                                         ``edge_base[2]``
votes      +526.6       +522.8       +41.8    +45.2      ``count_early[3]`` to
                                                         ``u_loop.early_delay[0]``
record     +544.7       +544.1       +11.0    +17.1      ``record_ready`` to ``capture_valid``
delay      +1,787.3     +1,796.4     +12.6    +17.3      ``u_output.record[213]`` to
                                                         ``rec_data[219]``
register   +443.1       +435.5       +19.4    +19.3      ``request_status`` to
                                                         ``response_data[23]``
========== ============ ============ ======== ========== =====================================

With the root gates fixed at the centre before placement, placement and repair work on
the positions that the tree is then built from. The phase class's skew fell from 27.4 to
23.7 ps, the phase class gained 19 ps and the sample class 11 ps. The distribution's
setup gate was not moved (it stands about 30 um north-west of the sclk root gate in both
layouts), so the first proposal above is still open and worth a few picoseconds. Both now keep at least 5% of the sclk period in our
timer, which reads about 10 ps below the sign-off's on these paths, so the proposals
above were not taken. SLVT stays unused. The hold figures sit at the repair
margin as before, and doubling that margin was tried and not kept (record "Hold repair
margin"). The worst scan stitch is +12.4 ps at FF and +610.0 ps at SS.
