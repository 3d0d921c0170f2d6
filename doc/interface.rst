Bobwhite-CDR interface specification
====================================

Bobwhite-CDR recovers the clock of a serial stream from the 16 GS/s digitizer of the
trigger channel. Each sclk cycle it takes 16 eight-bit samples on the west edge, places
up to four unit intervals (UIs) in them, interpolates a data and an edge sample for each,
and hands one 256-bit record per qclk cycle to acquisition memory on the east edge,
after a programmed delay of 0 to 256 records. A register port on the north edge sets it
up. This document states what is seen at the ports and registers, exactly enough to
build a cycle-level model from it.

Notation
--------

* Edges are rising sclk edges, numbered by integers. "X(e)" is the value that register X
  holds after edge e.
* Input cycle m is the sclk cycle whose samples are registered at edge m.
* Positions and periods are in samples, in fixed point with 16 fractional bits
  ("phase units", 1/65536 of a sample). ``floor`` and ``>>>`` round towards minus
  infinity.
* ``sat_n(x)`` clamps x to the range of an n-bit two's complement number.

Ports
-----

=====  ============= ===  =====  ========  ==============================================
edge   port          dir  width  clock     function
=====  ============= ===  =====  ========  ==============================================
west   ``sclk``      in   1                sample clock, 1.0 GHz
west   ``rst_n``     in   1      async     data-path reset, active low
west   ``div_sync``  in   1      sclk      divider-sync pulse from the chip
west   ``smp_valid`` in   1      sclk      the samples of this cycle are valid
west   ``smp_data``  in   128    sclk      16 samples, two's complement, earliest in 7:0
north  ``cfg_clk``   in   1                register clock, 100 MHz or slower,
                                               asynchronous (any phase and drift
                                               against sclk)
north  ``cfg_rst_n`` in   1      async     register-domain reset, active low
north  ``cfg_req``   in   1      cfg_clk   request, held until acknowledged
north  ``cfg_we``    in   1      cfg_clk   1 for a write
north  ``cfg_addr``  in   16     cfg_clk   byte address, word aligned
north  ``cfg_wdata`` in   32     cfg_clk   write data
north  ``cfg_ack``   out  1      cfg_clk   one-cycle acknowledge
north  ``cfg_rdata`` out  32     cfg_clk   read data with the acknowledge of a read,
                                               else 0 (a write's acknowledge carries 0)
east   ``rec_valid`` out  1      qclk      ``rec_data`` holds a record
east   ``rec_data``  out  256    qclk      record
east   ``rec_phase`` out  1      qclk      toggles at every qclk edge
south  ``scan_mode`` in   1      static    test mode
south  ``scan_en``   in   1      sclk      scan shift enable
south  ``scan_in``   in   8      sclk      scan chain inputs
south  ``scan_out``  out  8      sclk      scan chain outputs
=====  ============= ===  =====  ========  ==============================================

Sample i of a cycle (0 to 15) is ``smp_data[8i+7:8i]``, and sample 0 is the earliest.
There is no back-pressure. cfg_clk must not run faster than 100 MHz, because the register
port's budget of 5 ns each way fills a 10 ns period. ``scan_mode`` and ``scan_en`` are 0
in functional operation.

Clocks and the divider
----------------------

hclk and qclk are made from sclk inside the block. Their rising edges are sclk edges
(each is an sclk pulse that a clock gate lets through), so a qclk edge is also an hclk
edge and an sclk edge.

A 2-bit counter ``ec`` on sclk sets the schedule. It has no reset and runs from power-up.
With ``ds(e)`` the value of ``div_sync`` registered at edge e::

    ec(e+1) = 1                  if ds(e) = 1
    ec(e+1) = (ec(e) + 1) mod 4  otherwise

Edge e is a *schedule* qclk edge when ec(e) = 0, and a schedule hclk edge when ec(e) is
0 or 2. The clocks follow the schedule eight sclk edges later: edge e is a qclk edge
exactly when e-8 is a schedule qclk edge, and an hclk edge exactly when e-8 is a schedule
hclk edge. So a ``div_sync`` pulse registered at edge s gives qclk edges at s+12, s+16
and so on, and hclk edges at s+10, s+12, s+14 and so on.

A pulse at the phase already held (ec(s) = 0) changes nothing. Any other pulse delays the
next schedule qclk edge, never brings it closer, and so stretches one qclk period by
k = ec(s) sclk cycles, and one hclk period by one sclk cycle when k is odd. Every hclk period is at least two and every qclk period at least four sclk
cycles, through resets and ``div_sync`` at any phase, because neither ``rst_n`` nor
``cfg_rst_n`` touches the counter.

``rec_phase`` toggles at every qclk edge once the data-path reset has ended and is 0
during it, so the neighbour can see the block's qclk phase on the east edge.

``div_sync`` pulses must be at least 16 sclk cycles apart. The chip sends one after
power-up and after each change of its clock plan, so this costs nothing, and the record
latency constant below holds for every record under it.

The chip's other dividers must be synchronized by the same pulse so that the neighbour's
qclk is in phase: its qclk edge must be the 12th sclk edge after the edge that registers
``div_sync`` in this block.

Timing of a UI
--------------

The programmed UI period ``T`` lies between 4.0 and 8.0 samples (4 to 2 Gbaud). Each
input cycle m that the data path runs on (an *active* cycle, see Run control) has a
base position ``base(m)``: the position of its first UI, relative to its sample 0. Slot
k (0 to 3) of the cycle sits at::

    p(m,k) = base(m) + k*T

and is *taken* when ``p(m,k) < 16``. The number of taken slots ``n(m)`` is the number of
k in 0 to 3 with p(m,k) < 16. Slots are taken in order, so the taken slots are 0 to
n(m)-1. The next cycle's base is::

    b = base(m) + n(m)*T - 16 + step(m+1)
    base(m+1) = b + T, and cycle m+1 has a slip,  if b < -8
    base(m+1) = b                                 otherwise

where ``step(m+1)`` is the loop step applied to cycle m+1 (0 in most cycles, see Loop).
``base`` is 22 bits (6 integer bits, signed), ``T`` is 20 bits (4 integer bits,
unsigned). With T at least 4.0, a UI that would fall in cycle m beyond the fourth slot
is carried into cycle m+1 with a negative position, so every UI is handed to exactly one
cycle, and a backward step of up to 8 samples below the cycle start is held. Only a
further step causes a slip, which skips one UI and is flagged in the record.

The first active cycle of a run, m_s, has base(m_s) = ``PHASE_START``.

Interpolation
-------------

Each slot has a data sample at p(m,k) and an edge sample at ``e(m,k) = p(m,k) - T2``,
with ``T2 = T >> 1``. Interpolators 0 to 3 make the data samples of slots 0 to 3, and
interpolators 4 to 7 the edge samples of slots 0 to 3. For a position x::

    i = x >>> 16          (integer part)
    f = x[15:10]          (table address, 64 phases)

The sample window of cycle m is the 48 samples of input cycles m-1, m and m+1, indexed
-16 to 31, so that index 0 is sample 0 of cycle m. Interpolator j reads word f of its
own coefficient table (table j), whose tap t (0 to TAPS-1) is the signed 7-bit field
``word[7t+6:7t]``, and computes::

    acc = sum over t of tap_t * window[i - 1 + t]
    y   = sat_8((acc + 16) >>> 5)

so a table whose taps sum to 32 has unit gain. The decision of a sample is 1 when y is
0 or more. TAPS is 4 in releases 1.x and 2.x (tables of 64 words of 28 bits), and for a
taken slot the indices used lie in -13 to 17. Release 3.0 has three taps, and what
changes with them is given in Three-tap derivative.

A taken slot is *valid* when every window index that its data and edge taps use lies
in an input cycle that was registered with ``smp_valid`` = 1 and outside the data-path
reset. The data-path reset ends at the second or third sclk edge after ``rst_n`` rises,
and a run's first active cycle comes at least four sclk edges after that, so the window
of a run never reaches a cycle registered in reset. Time and the window advance every
sclk cycle whatever ``smp_valid`` is, so a
cycle of invalid samples only clears the valid bits of the slots that use it, and
records stay aligned to sclk cycles.

Phase detector
--------------

The UIs of a run form one sequence in order of cycle and slot. For each taken slot u
with a valid predecessor u-1 (the previous taken slot, in this or an earlier cycle of the
same run) and with u itself valid, the data decisions d(u-1), d(u) and the edge decision
of u, ed(u), give an Alexander vote::

    d(u-1) = d(u):            no vote
    ed(u) = d(u-1):           early (the sampling phase is early, move it later)
    ed(u) = d(u):             late

The first UI of a run has no predecessor and casts no vote.

Loop
----

Votes are summed per hclk period. Let E and L be the early and late votes of the
active cycles m whose votes are counted at edge m+8. The hclk edge H takes the votes
counted at edges H_prev to H-1 (H_prev is the hclk edge before H), that is of cycles
H_prev-8 to H-9, and forms the majority ``M = sign(E - L)`` (-1, 0 or +1).

The loop's hclk edges of a run are numbered h = 0, 1, 2 and so on, where edge 0 is the
first hclk edge at or after m_s + 9. With ``D_L`` the loop delay, ``KP`` and ``KI`` the
gains and ``J_h`` the jitter offset::

    u_h        = M_(h - D_L)  for h >= D_L, else 0
    I_0        = INT_START
    I_(h+1)    = sat_16(I_h + KI * u_h)
    step_(h+1) = sat_19(KP * u_h + I_(h+1) + J_(h+1) - J_h)
    J_h        = sign-extended bits 19:0 of jitter table word (h * JIT_STEP) mod 256,
                 or 0 when jitter is disabled

All are in phase units. step_0 is 0. The step made at hclk edge H is applied to the
cycle H+1, that is step(H+1) = step_h in the base recursion above, and every other
cycle has step 0. A positive step moves the UIs later. The integrator I is a frequency
term, since it is added at every hclk edge.

Loop latency. From the input register edge of cycle m to the edge at which the step
that includes cycle m's vote is in the interpolators' table address and tap select
registers, the count is 14 or 15 sclk edges (at most 7.5 hclk cycles) at zero loop
delay, plus two sclk edges for each cycle of ``LOOP_DELAY``, and one more for each sclk
cycle by which ``div_sync`` stretches the hclk period in between. The limit is 9 hclk
cycles at zero delay. The count ends at the table address register, which is loaded at
edge m'+2 for cycle m'.

Records
-------

Each input cycle carries a quarter tag ``q(m)``, from the schedule::

    q(m) = 0            if ds(m) = 1
    q(m) = ec(m)        otherwise

so that the cycle with q = 3 is the last before a schedule qclk edge. A record is made
of four consecutive active cycles tagged 0, 1, 2 and 3. Cycles of a record that a
``div_sync`` pulse cuts short (tags 0 to k-1 followed by a new 0) form no record, and
their UIs are dropped, and the next record has the realign flag.

======== ========== =====================================================
bits     field      content
======== ========== =====================================================
15:0     decision   data decision of slot s (bit s)
31:16    valid      slot s valid (bit 16+s)
159:32   sample     data sample y of slot s in bits 32+8s+7 to 32+8s
191:160  vote       slot s: bit 160+2s early, bit 161+2s late
223:192  phase      base of the record's first cycle, sign-extended to 32 bits
239:224  sequence   record number in the run, from 0, wrapping
240      slip       a cycle of the record had a slip
241      realign    ``div_sync`` moved the divider phase at its first cycle
242      invalid    a cycle of the record was registered with ``smp_valid`` = 0
243      first      first record of the run
255:244  zero
======== ========== =====================================================

Cycles that a ``div_sync`` pulse cuts short are active. Their votes reach the loop and
their slips count in ``DP_STATUS``, and only their UIs are missing from the records.

Slot s of a record is slot s mod 4 of the record's cycle s/4. A slot that is not taken,
or not valid, has its decision, sample and vote bits 0.

Record latency. Let Q_a be the qclk edge at or before the edge that registers the
record's first cycle, and Q_(a+j) the j-th qclk edge after it. The record is presented
on ``rec_data`` with ``rec_valid`` = 1 from qclk edge Q_(a+D+5) until the next qclk
edge, where D is ``RECORD_DELAY`` (0 to 256). The constant 5 is the same after every
reset, every restart and every ``div_sync``, including the realigned record. In every
other qclk cycle ``rec_valid`` is 0 and ``rec_data`` holds 0. Each record of a run is
presented exactly once, and no record of an earlier run or stale delay-line entry is
ever presented.

Throughput. At T = 4.0 every sclk cycle hands four UIs to the records, so the records
carry 4.0 UIs per sclk cycle in the long run, apart from cycles dropped by a
``div_sync`` realignment and UIs skipped by slips.

Run control
-----------

The data path runs while ``RUN`` is set. A run starts when every one of these holds:
``RUN`` = 1 as seen through its synchronizer, the data path is out of reset, and the
previous run has fully drained (its last record has been presented). The first active
cycle m_s is then the next input cycle tagged 0. The number of sclk cycles from the
``RUN`` write to m_s is not fixed, because ``RUN`` crosses from cfg_clk, but every latency
is counted from m_s and does not move.

The run control keeps its own copy of the configuration (``UI_PERIOD``, ``PHASE_START``,
``LOOP_GAIN``, ``INT_START``, ``LOOP_DELAY``, ``RECORD_DELAY``, ``JITTER``), and every
unit takes the run's configuration from it. The copy is loaded once per arming, at the
sclk edge at which the data path first sees ``RUN`` = 1 while idle, which is the edge
before the arming begins (see SRAM enables). The jitter enable passes from the copy to
the jitter table's enable at the first sclk edge of the arming. If ``RUN`` is seen low before the
first active cycle, no cycle of that run is active, no record is made and ``DP_STATUS``
keeps its value. Seeing ``RUN`` = 1 again while idle begins a new arming with a new load.

When ``RUN`` is cleared, the run ends at a record boundary. The data path sees ``RUN``
fall at the second or third sclk edge after the cfg_clk edge that takes the write. The
first input cycle tagged 0 that is registered at that edge or later is not active, and
neither is any later cycle, so the last record that was begun is completed. A tag-0 cycle
that a ``div_sync`` pulse makes is a record boundary too. A stop there leaves the cycles
that the pulse cut short as the run's last active cycles, and they form no record. The
run's records are delivered through the delay line as usual, and its status (``RUNNING``)
stays 1 until its last record has been presented.

``cfg_rst_n`` acts on a run as a ``CTRL`` write that clears ``RUN`` (see Resets). When
it comes between the ``RUN`` write and the first active cycle, either the data path
sees ``RUN`` fall before that cycle and the run does not start, or it sees ``RUN`` fall
later. In the second case the run keeps the configuration programmed before the reset in
every field, ends at the next record boundary, and its records leave at that
configuration's ``RECORD_DELAY``. No run takes the reset values, and no run mixes fields
of the two configurations. The same holds when ``rst_n`` and ``cfg_rst_n`` come together
and the data path restarts the run after its reset. The restarted run either does not
start or runs with the configuration programmed before ``cfg_rst_n``.

SRAM enables
------------

Every read or write enables a macro and costs its power, whether the data is used or not,
so the power figure depends on the cycles listed here. In each case no other clock edge of
the macro enables it. Let m_s be the first and m_e the last active cycle of a run. A table
access counts as performed when it reaches the data path and is not refused there.

A data-path reset ends a run at once. With E the first sclk edge of the reset (the first
edge at which ``rst_n`` is low), the cycles up to E-3 are active and no later cycle is, so
m_e = E-3 for a run that the reset cuts short. An hclk or qclk edge is in the data-path
reset when the sclk registers are in reset at that edge or at any sclk edge since the
previous edge of the same clock, because the divided clocks take the reset at once and
leave it at their own first edge after the sclk release.

The eight coefficient tables are clocked by sclk.

* For every active cycle m, each of the eight tables is read once, at edge m+3, whether
  its slot is taken or not.
* A performed coefficient access enables the addressed table at exactly one edge, at word
  f, with a write for a write and a read for a read, while its request is open. A refused
  access enables no table.
* An access that is in flight when ``rst_n`` asserts may or may not reach its table (see
  Rules where requests meet). It enables the addressed table at most once, at its word and
  direction, and no later than the first sclk edge of the data-path reset.
* No table is enabled while the data path is idle, in reset or draining, apart from the
  first sclk edge of a data-path reset.

At that edge each table's ``ce_in`` still holds the enable registered at the edge before,
so every table is read there when the edge is m+3 of an active cycle m, that is when the
run was active at E-3, and the word read is discarded. The read is not removed by gating
the enable with the reset, because the reset asserts without a clock and a gated
``ce_in`` could fall inside the macro's setup and hold window at any edge. The macro's
behaviour, and so the stored coefficients, would then be undefined.

The jitter table is clocked by hclk.

* In a run with jitter enabled, the table is read at every hclk edge from m_s to m_e+13.
  It may also be read at the hclk edges of the run's arming. The first read of a run is
  therefore at an arming edge or at m_s, and the last at m_e+13.
* The table's enable is formed from two sclk registers, the run gate, which the
  data-path reset sets at E, and the jitter enable, which it clears at E. At E the
  enable still holds what the edge before registered, so the table is read at E exactly
  when E is an hclk edge at which the rules of this list would read it without the
  reset, and the word read there is discarded. A run with jitter that a data-path reset
  cuts short while active is therefore read at every hclk edge from m_s up to the last
  hclk edge before E, and at E when E is an hclk edge.
* The arming begins at the first edge at which the run gate is open. That edge is 2 to 5
  sclk edges before m_s. When the arming follows a ``CTRL`` write that sets ``RUN``, it is
  also the fourth or fifth sclk edge after the cfg_clk edge that takes the write, counting
  the first sclk edge after that cfg_clk edge as the first. The synchronizer takes the
  level at the first or second of them, because the crossing settles within one sclk
  period. When ``RUN`` was set during a drain, the arming begins at the third sclk edge
  after the qclk edge at which the last record leaves. When it was set during a data-path
  reset, the arming begins at the fourth sclk edge after the reset ends.
* The jitter enable of the previous run (0 after a data-path reset) applies at the first
  sclk edge of the arming alone. A run without jitter therefore reads the table at most
  once in its arming, at that edge and only when it is an hclk edge.
* A performed jitter-table access enables the table at exactly one hclk edge, at word w,
  with a write for a write and a read for a read.
* Apart from performed accesses and the read at E, the table is not enabled at any hclk
  edge while the data path is idle or in reset, whatever the jitter enable of the last
  run.

The two edges that the synchronizer leaves open cannot be told apart at the ports and
SRAM pins. A jitter enable loaded one sclk edge late moves the arming read to the fifth
edge, where a synchronizer that took ``RUN`` one edge later puts it too, so no test can
see that load.

The delay line consists of eight register files clocked by qclk. An entry is 256 bits in four
quarters of 64 bits, and banks 0 to 3 hold entries 0 to 127, banks 4 to 7 entries 128 to
255, with the record's flag in the last quarter (banks 3 and 7). The write entry w is 0
after the first qclk edge of the data-path reset and advances by one, modulo 256, at
every qclk edge after the reset. In this section Q_t is the t-th qclk edge.

* At every qclk edge, the flag quarter of entry w is written, also while idle and in
  reset, so an entry that receives no record is marked empty. The other three quarters
  are written only when a record enters the line, D+1 qclk edges before its presentation.
* The four banks of entry w-D are read at Q_t when the held delay D is not 0 and a
  record entered the line at one of Q_(t-D-2) to Q_(t-1) with no qclk edge of a
  data-path reset from that entry to Q_(t-1) (entry w-255 when D is 256, which is read
  one edge early and registered). The read enables come from qclk registers that take
  the reset at its first qclk edge, so Q_t can be that edge, with D and w as held before
  it, and the word read there is discarded. In a run whose first record enters at Q_f
  and last at Q_l, the first read is at Q_(f+1) and the last at Q_(l+D+2), or at the
  first qclk edge of a data-path reset that comes before Q_(l+D+2). No bank is read when
  D is 0.
* The held delay is the ``RECORD_DELAY`` of the run whose first record entered the line
  last.

Only ``rst_n`` makes the reads at the first edges of a reset. ``cfg_rst_n`` alone clears
``RUN``, so the run ends at its next record boundary and every enable follows that end as
after any stop. In ``scan_mode`` the reset synchronizers hold the data-path reset
inactive, so no edge is the first edge of a reset.

Between reads each bank holds the last word it read, which in the half not read last can
be a record of an earlier run. A word from the banks is presented only if the banks were
read at the qclk edge before its presentation, so a held word is never presented.

Every macro enable is known at each edge of its clock after that clock's first edge in
the data-path reset. Until the arming of the first run each is inactive, apart from the
flag-quarter write of banks 3 and 7, which follows the write entry, and the one enable of
each performed table access. Accesses during the reset itself are refused.

Release 1.0 read the four delay-line banks of entry w-D at every qclk edge from the first
record of a run with D > 0 until the first record of a later run with D = 0, also while
idle and in reset, so these enables were unknown before the first run. Its jitter table
followed the run gate with the jitter enable of the last arming, and a data-path reset
opens the gate from the edge after E to the first edge after the reset ends. A run with
jitter that the reset cut short was read at every hclk edge from m_s to that edge, and
after a run with jitter the table was read at every hclk edge from E+1 to that edge.

Releases 1.1, 1.2, 2.0 and 2.1 (ECO 1) gated the jitter table's enable and the banks'
read enables with the data-path reset itself. Their jitter table was not read at E, so a
run with jitter that the reset cut short was read from m_s up to the last hclk edge
before E, and their banks were read at Q_t only when the data path was not in reset at
Q_t, so the last read of a run that the reset cut short was at the last qclk edge before
the reset. That reset asserts without a clock, so the gated enables could fall inside the
macro's setup and hold window. Releases 1.3 and 2.2 (ECO 2) take the reset off both
enables and keep the read at the reset's first edge, as the coefficient tables do.

Resets
------

``rst_n`` resets the sclk, hclk and qclk domains. Their resets assert at once and are
released together, from one synchronizer on sclk, so the three domains always leave reset
in the same order. ``rst_n`` must be low at one rising sclk edge at least. ``cfg_rst_n``
resets the register domain alone. The clocks run through both resets, and neither
touches the divider counter.

========================= ==================================================================
event                     behaviour
========================= ==================================================================
``rst_n`` low             the run stops at once, records in flight are lost, from the
                          first qclk edge after ``rst_n`` falls ``rec_valid``, ``rec_data``
                          and ``rec_phase`` are 0, samples are dropped; the register port
                          keeps answering, with ``DP_RESET`` = 1 and table and data-path
                          status accesses refused
``rst_n`` released        if ``RUN`` = 1 a new run starts with the programmed
                          configuration, as after any start
``cfg_rst_n`` low         every register goes to its reset value (``RUN`` = 0) at the
                          first cfg_clk edge after ``cfg_rst_n`` falls, which the data path
                          sees as a ``CTRL`` write taken at that edge. Requests are
                          ignored and ``cfg_ack`` stays 0 until the reset has ended and
                          two cfg_clk edges have passed
``cfg_rst_n`` alone       the data path sees ``RUN`` fall, ends the run at the next record
mid-run                   boundary and delivers the records already begun
========================= ==================================================================

Register port
-------------

A request is made by raising ``cfg_req`` with ``cfg_we``, ``cfg_addr`` and ``cfg_wdata``
and holding them until ``cfg_ack`` is sampled 1. ``cfg_ack`` is 1 for exactly one
cfg_clk cycle, with ``cfg_rdata`` for a read. The requester lowers ``cfg_req`` after the
acknowledge, and the port takes a new request only after it has sampled ``cfg_req`` low.
Requests are served one at a time in order.

Local registers acknowledge within 3 cfg_clk cycles. Table and ``DP_STATUS`` accesses that
are allowed cross to the data path and back and acknowledge within 24 cfg_clk cycles.
Refused accesses acknowledge within 3 cycles.

======== ================= ===== ============ =========================================
address  register          bits  reset        function
======== ================= ===== ============ =========================================
0x0000   ``CTRL``          0     0            ``RUN``
0x0004   ``STATUS``        0     0            ``RUNNING`` (read only)
                           1     1            ``DP_RESET``, data path in reset (read only)
                           2     0            ``REFUSED``, sticky, write 1 to clear
                           3     0            ``ADDR_ERROR``, sticky, write 1 to clear
0x0008   ``UI_PERIOD``     19:0  0x40000      T, 4.16 unsigned, 0x40000 to 0x80000
0x000C   ``PHASE_START``   21:0  0            base of the first cycle, 6.16 signed,
                                              -8.0 up to 12.0
0x0010   ``LOOP_GAIN``     11:0  0x200        ``KP``, unsigned
                           23:16 0x02         ``KI``, unsigned
0x0014   ``INT_START``     15:0  0            integrator start, signed
0x0018   ``LOOP_DELAY``    4:0   0            ``D_L``, 0 to 16, a field value above 16
                                              stores 16
0x001C   ``RECORD_DELAY``  8:0   0            D, 0 to 256, a field value above 256
                                              stores 256
0x0020   ``JITTER``        7:0   0            ``JIT_STEP``
                           8     0            jitter enable
0x0024   ``DP_STATUS``     15:0               records made in the last run, wrapping
                                              (read only)
                           31:16              slips in the last run, saturating
                                              (read only)
0x1000   coefficient       27:0               table j at 0x1000 + 0x100*j + 4*f,
         tables                               j = 0 to 7, f = 0 to 63, bits 20:0
                                              at three taps
0x2000   jitter table      31:0               word w at 0x2000 + 4*w, w = 0 to 255
======== ================= ===== ============ =========================================

Bits that a register does not hold read as 0 and are ignored on write. While the data
path is in reset, ``RUNNING`` reads 0 and ``DP_RESET`` 1. ``DP_STATUS`` is read from the
data path, and a write to it has no effect and sets no flag. Tables and ``DP_STATUS`` have
no reset value. A data-path reset leaves ``DP_STATUS`` as it is. The counters take each
cycle at the end of the sclk pipeline, which the reset clears at E (the first sclk edge of
the reset, as in SRAM enables). So after a run that a reset cut short, ``DP_STATUS`` counts
the records whose last cycle was registered at E-8 or earlier and the slips of the cycles
registered at E-8 or earlier, including records that the reset then took from the delay
line before they were presented. Records that end at E-7 to E-3 are not counted, and a run
whose first active cycle was registered after E-8 leaves the counts of the run before. A
write to a word of one table changes no word of another table.

A ``STATUS`` read returns the status bits as they stood after the cfg_clk edge before the
one that accepts the read. The port decides whether to refuse an access with the same
value of ``DP_RESET``, as it stood after the edge before the one that takes the access.
``DP_RESET`` is the data path's own reset flag, registered on sclk and carried through a
two-stage synchronizer on cfg_clk. ``DP_RESET`` after a cfg_clk edge is the flag as it
stood at the cfg_clk edge before, apart from the window after ``cfg_rst_n`` given below.

The port acknowledges the flag. At every cfg_clk edge it registers ``DP_RESET`` as it
stood before that edge. This acknowledge is 0 in the register-domain reset and at the
first two cfg_clk edges after the port leaves it, while ``DP_RESET`` still reads its reset
value (the third and fourth edges after ``cfg_rst_n`` rises take it as 0). The
acknowledge rises at the first cfg_clk edge at which ``DP_RESET`` stood at 1 (edge C),
whether or not the port takes a request at that edge, and falls at the first cfg_clk edge
at which ``DP_RESET`` stood at 0. It reaches the data path through a two-stage
synchronizer on sclk that no reset clears, and the data path sees the acknowledge change
at the second or third sclk edge after the cfg_clk edge that changed it.

The flag is set at E, the first sclk edge at which ``rst_n`` is low. If the data path
still sees the acknowledge at 1 at E, for example when the reset comes within a few
cfg_clk cycles of the end of the previous one, the flag is set instead at the first sclk
edge after the data path sees the acknowledge fall. The flag is cleared at the first sclk
edge after both the data-path reset has ended and the data path has seen the acknowledge
at 1. That is the later of the third or fourth sclk edge after ``rst_n`` rises and the
third or fourth sclk edge after C. After a long reset the first of the two holds. After a
short pulse the flag stays set until the data path has seen the acknowledge that the port
registered at C, and no access is needed for that. With only ``STATUS`` reads, or no
request at all, the flag clears by the same rule. Every ``rst_n`` pulse is therefore seen
by the port, and a ``STATUS`` read accepted at C or at the cfg_clk edge after it returns
``DP_RESET`` = 1.

The data path sets its ``RUNNING`` flag at the sclk edge before the arming begins.
``RUNNING`` after a cfg_clk edge is that flag as it stood at the cfg_clk edge before, as
for ``DP_RESET``. When the run stops, its last record leaves at the qclk edge that ends
its presentation, where ``rec_valid`` falls. Counting the rising cfg_clk edges after that
qclk edge as c1, c2 and so on, ``RUNNING`` still holds 1 after c1 and holds 0 after c4, so
it falls at c2, c3 or c4. This holds for a stop by a ``CTRL`` write and for a stop by
``cfg_rst_n`` alone. In the second case ``RUNNING`` holds its reset value 0 until the
fourth cfg_clk edge after ``cfg_rst_n`` rises (two edges to release the port, two through
the synchronizer), and the rule applies when c1 is that edge or later. If ``RUN`` is set
again before the last record leaves, the next run starts when the drain ends and
``RUNNING`` may stay 1.

Rules where requests meet
~~~~~~~~~~~~~~~~~~~~~~~~~

* A write to a configuration register (0x0008 to 0x0020) while ``RUN`` = 1 or
  ``RUNNING`` = 1 has no effect, is acknowledged and sets ``REFUSED``. So the
  configuration never changes while the data path can load it.
* A table access or a ``DP_STATUS`` read while ``RUN`` = 1, ``RUNNING`` = 1 or
  ``DP_RESET`` = 1 has no effect, is acknowledged at once with read data 0 and sets
  ``REFUSED``. The data path checks again before it touches the table, and refuses in the
  same way if it has started or is in reset by then.
* The data path's end of the table handshake is held clear from E until the sclk edge at
  which its reset flag is cleared. In that time no table is enabled and no request from
  the port is taken. The port drops its request to the data path at every cfg_clk edge
  at which ``DP_RESET`` stood at 1, so it holds no request when the data path's end is
  released, and no access made before or during the reset is taken again after it.
* The port registers the data path's response without a synchronizer once its
  acknowledge synchronizer shows the data path's acknowledge. The data path therefore
  changes the response only at the sclk edge at which it acknowledges an open request.
  Neither reset changes the response. A data-path reset leaves the acknowledge as it
  stood until the data path has seen the port take ``DP_RESET``, and it then returns to
  0. A register reset returns it to 0 at the third or fourth sclk edge after ``cfg_rst_n``
  falls, through the data path's own synchronizer of that reset.
* An access that the data path finished before E (its acknowledge registered at E-1 or
  earlier) completes at the first cfg_clk edge at which the port's acknowledge
  synchronizer shows that acknowledge or ``DP_RESET`` stood at 1, no later than edge C.
  A read then returns its word without ``REFUSED``, or ``REFUSED`` and read data 0 when
  ``DP_RESET`` stood at 1 at that edge. Either can happen, and no other word is returned.
  A write finished before E has been performed exactly once, and its acknowledge shows
  ``REFUSED`` or not by the same rule.
* Any other access that is in flight to the data path when ``rst_n`` falls, or that the
  port takes after ``rst_n`` has fallen while ``DP_RESET`` still stood at 0, completes
  with ``REFUSED`` set and read data 0 at edge C. A write taken before ``rst_n`` fell may
  or may not have been performed, because the order of the two is free, but it is
  performed at most once and no later than E. An access taken after ``rst_n`` fell is not
  performed and enables no table.
* An access in the first cfg_clk cycle after ``rst_n`` ends is refused, at once when
  ``DP_RESET`` stood at 1 at the edge that takes it and otherwise by the rule above, and
  it does not reach its table. This rule, and the rule that ``DP_RESET`` after a cfg_clk
  edge is the flag as it stood at the edge before, hold for every ``rst_n`` pulse.
* Once the flag has been cleared and ``DP_RESET`` stands at 0, accesses are served as
  usual. Each allowed access is performed exactly once and acknowledged without
  ``REFUSED``.
* ``cfg_rst_n`` during an access in flight clears both ends of the handshake. A write in
  flight may or may not have been performed, and nothing is acknowledged during the
  reset. A request that is still raised when the port leaves reset is taken as a new
  request and served, so a write in flight may be performed twice.
* In the register reset the port's request toggle returns to 0 at the second cfg_clk edge
  of the reset, or stays 0. The data path's end is held clear by then, because its own
  synchronizer of the reset takes two sclk edges and a cfg_clk period is ten, so
  ``cfg_rst_n`` never makes the data path take an access that it has finished again.
* An access in the first cycle after ``cfg_rst_n`` ends is held until the port leaves
  reset two cycles later and is then served. The status synchronizer was cleared with the
  port, so until the fourth cfg_clk edge after ``cfg_rst_n`` rises ``STATUS`` reads
  ``RUNNING`` = 0 and ``DP_RESET`` = 1 whatever the data path does, and a table access or
  ``DP_STATUS`` read accepted at the third or fourth edge is refused as during a data-path
  reset.
* ``CTRL`` is always writable. Setting ``RUN`` while the previous run still drains
  starts the new run once it has drained. Clearing ``RUN`` while a table access is
  in flight cannot happen, because requests are served one at a time.
* Any other address acknowledges with read data 0, has no effect and sets ``ADDR_ERROR``.

Three-tap derivative
--------------------

Release 3.0 is release 1.3 with TAPS = 3. Every rule above holds for it, apart from the
four points below. Its ports, records and latencies in cycles are those of release 1.3,
and so are its registers apart from the width of the coefficient word.

Table word. A coefficient table holds 64 words of 21 bits (``fakeram7_64x21``). Tap t
(0 to 2) is ``word[7t+6:7t]``. A write to a coefficient address stores ``cfg_wdata[20:0]``
and ignores bits 31 to 21. A read returns the stored word in bits 20 to 0 and 0 in bits
31 to 21. Addresses are those of the register map.

Window indices. Interpolator j computes::

    acc = tap_0 * window[i - 1] + tap_1 * window[i] + tap_2 * window[i + 1]

and rounding, saturation and the decision are as above. For a taken slot the indices
used lie in -13 to 16. The valid-slot rule of Interpolation applies to these indices,
i-1 to i+1 of each sample whatever its taps hold: a slot needs cycle m-1 when an index that it uses is -1 or less, cycle m when one lies in 0
to 15, and cycle m+1 when one is 16. Only a data sample with i = 15 reaches index 16, where
four taps reach cycle m+1 from i = 14.

Table enables. The 64x21 tables are clocked by sclk and follow every rule that SRAM
enables gives for the coefficient tables, including the read at the first sclk edge of a
data-path reset.

Coefficients of the testbench. For table j and phase f, with mu = f/64, the testbench
takes the three-point Lagrange weights::

    w_0 = mu (mu - 1) / 2
    w_1 = (1 - mu) (1 + mu)
    w_2 = mu (mu + 1) / 2

rounds 32 w_t to the nearest integer (halves upward), adds the difference between 32 and the sum to the
first largest tap, and where f mod 8 = j adds 1 to tap 1 and takes 1 from tap 2, so that no two
tables are equal. Every set sums to 32, so every phase of every table has unit gain, and
every tap lies in -4 to 33. The testbench writes bits 31 to 21 of each word with a
pattern that must not reach the table.
