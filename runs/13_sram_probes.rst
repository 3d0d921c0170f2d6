SRAM probes
===========

The probed testbench top (``bobwhite_cdr_probed_tb`` in tb/sram_probes.sv, and its ECO 1
copy from eco/tb.patch) checks every SRAM enable against the interface specification,
section SRAM enables, at the end of each run. Three of its gaps were listed as open: the
enables per table access were counted for coefficient table 0 and the jitter table only,
the rules around a data-path reset had four sclk edges of slack, and the arming read of a
run without jitter could fall anywhere in eight edges. We closed them in both copies and
stated in the specification the edges that it had left open.

Enables per access
------------------

Every table access in the testbench's log is now counted, for all nine tables. An enable
outside the runs' reads is credited to the access whose request is open at its edge only
when macro, word and direction match, and a refused access must show no enable. The log
gained one field, the data of each access (written, or read back), because two reads in
the testbench (the read held over ``cfg_rst_n`` in test=resets and the reads of
test=access_after_reset) are made without a forecast. Such a read counts as performed
when it returned a word. An access with the first edge of a data-path reset inside its
request may enable its table once or not at all, and no later than that edge (Rules where
requests meet, and the new rule in SRAM enables).

Data-path reset
---------------

``rst_n`` is driven at the sclk falling edge, so the first sclk edge of the reset, E, is
the first edge with ``rst_n`` low. We added to the specification that the reset ends the
run at m_e = E-3. The probes now require every coefficient table to be read at every edge
m+3 up to and including E, and allow no other enable in the reset. The four-edge excuse
for missing reads and the reads in a drain up to the reset are gone.

For the jitter table of release 1.1 the specification now says that the reset gates the
enable at once, so a run with jitter is read up to the last hclk edge before E. Release
1.0's run gate is open from E+1 to the first edge after the reset ends, and the release
1.0 probes require the reads there when the held jitter enable is 1. The delay line's
write entry is now checked at every qclk edge: 0 after every qclk edge in the reset, one
more otherwise. A qclk or hclk edge is in the reset when the sclk registers are in reset
at it or at any sclk edge since the previous edge of that clock. A record that was written
is excused from its presentation only when ``rst_n`` is low at an edge between its write
and its presentation, where four more edges were excused before.

Arming read
-----------

The probes now see the cfg_clk edge that takes each ``CTRL`` write setting ``RUN``, at the
register port, and the first sclk edge after it. From the RTL the arming's first edge, at
which the run gate is open, is the fourth or fifth sclk edge after that cfg_clk edge and 2
to 5 edges before m_s. The previous run's jitter enable applies at that edge alone
(rtl/run_control.sv loads the enable at every arming edge). In every arming that followed
a ``RUN`` write in test=low_rate, test=resets and test=short_runs, at 1.0 GHz and at 908
ps, the simulated first arming edge was the fourth, and in the six runs of test=low_rate
at 1.0 GHz it came 4, 2, 5, 5, 3 and 2 edges before m_s.

A one-edge-late load of the jitter enable cannot be made to fail. It adds a read at the
fifth edge after the write only when the fourth is no hclk edge, and a synchronizer that
takes ``RUN`` one edge later, which the crossing's bound of one sclk period allows, puts
the read there too. Both ``eco_jitter_load_late`` (load from the second arming edge) runs
passed, with the old and the new probes. The specification says so.

Bad cases
---------

Each case passed the earlier probes and fails the new ones.

======================================== ============ ========================================
case                                     run          failure
======================================== ============ ========================================
bench/table_four_twice.patch             resets       coefficient table 4 enabled 2 times for
                                                      the performed write of 0x1400
bench/reset_read_gated.patch             resets       coefficient table 0 not read at sclk
                                                      edge 27148 for active cycle 27145, the
                                                      first edge of the data-path reset
bench/run_gate_early.patch               low_rate     jitter table enabled at hclk edge 27015
                                                      (write 0, word 0) outside its runs and
                                                      accesses
bench/write_entry_late.patch             reset_phase  delay line wrote entry 57 at qclk edge
                                                      15737 after entry 56, expected 0
bench_eco1/run_gate_early.patch          low_rate     as in release 1.0, hclk edge 27015
======================================== ============ ========================================

A coefficient read one edge into the reset (the enable register reset one edge late) was
tried too. The earlier probes caught it already, so it is not a case.

Runs
----

================================================= =================================
command                                           result
================================================= =================================
``make bench``                                    12 of 12 runs pass
``make check-bench-cases``                        8 of 8 caught
``make bench-eco1``                               12 of 12 runs pass
``make check-bench-cases-eco1``                   6 of 6 caught
``signoff ... --only bench,mutants``              bench 16 of 16, mutants 30 of 30
(probes_1g0, probes_1g0_final)                    and control 17 of 20
``signoff ..._1g1.toml --only design,bench``      design 14 of 14, bench 15 of 16
(probes_1g1)                                      (short_runs, 38 errors as before)
================================================= =================================

::

    PASS  mutants      2 of 2 items passed, 215 s
            note: all: 93.3% by the design's own bench alone, which is what binds at a release
            note: control: 85.0% by the design's own bench alone, which is what binds at a release

``probes_1g0_final`` ran on the last probes, ``probes_1g0`` on those before the unknown
check of the release 1.0 jitter table was widened, with the same counts. They are those
of the earlier probes, and the three control survivors are
still 95, 97 and 102 (runs/03_mutants.rst). The grade's bench check runs the port-level
testbench only. Run at 908 ps in the simulator, the probed ECO 1 top passed 11 runs, and
short_runs failed with the same 38 errors with the old and the new probes, none of them
from the probes.

Not checked
-----------

* No run brings a refused access to the data path or asserts ``rst_n`` while an access is
  in flight, so the rule of no enable for a refused access and the freedom of an
  interrupted access never fail. We found no RTL change that enables a table at a refused
  access's word without a fault at the ports.
* No release 1.0 run has a data-path reset after a run with jitter, so the release 1.0
  jitter reads in the reset are never required.
* The jitter reads required up to the hclk edge before E, and the records excused only
  from ``rst_n`` low, have no bad case. A design change cannot drop a read or a record
  before the reset that causes it.
* A run cut short by a data-path reset while it drains would be held to reads up to E-3
  and fail, because the testbench does not know its last active cycle. No test does this.
* A ``RUN`` write that happens to fall 5 to 9 edges before m_s of a run that began after a
  drain or a reset would be taken as the start of its arming.
* The word of each run read is not compared with the cycle's phase address.
* The ECO 1 probes ran in the team's simulator only. The sign-off runs the probed top in
  its mutant check, which we ran on release 1.0 alone, and our own build of the ECO 1
  probed top in Verilator did not finish its C++ compile within the time we had.
* An arming that ends without a first record (a ``RUN`` pulse cleared before the start)
  is no run of the testbench's list, so a jitter read in it would be reported as outside
  every run.

The ECO 1 jitter-table enable is gated with the hclk reset, which asserts without a clock
(eco/rtl.patch, rtl/loop_filter.sv). Its ``ce_in`` can therefore fall inside the macro's
setup and hold window at an hclk edge of a run with jitter, the hazard for which the
coefficient tables keep their read at E (plan, Table-enable fix). No probe can see it.
