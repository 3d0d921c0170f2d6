Floorplan at 54% utilization
============================

The first floorplan was sized for the plan's estimate of 7,000 um2 of cells. The first
synthesis (TAPS = 4) gave 20,380 instances and 3,354 um2 after the scan swap, so a core at
54% is about 12,300 um2, 136 by 91 um. The macro arrangement of that first script did not
fit there, and the script grew the core until it did:

::

    die / core          158.652 x 108.000 / 154.332 x 103.680 um
    utilization         41.6 %
    global placement    overflow 0.099

The placed picture showed the cause: 10 um channels beside every delay-line column, a
12 um spine between the two rows of columns, a 10 um output strip and 3 um halos, so the
east half was mostly empty.

Fix. We kept the plan's structure and cut each gap to what the trial global route
needed. The delay-line pin channel went from 10 to 4.32 um (3.24 um overflowed with
either bank orientation), the spine from 12 to 3.3 um, the output strip from 10 to
4.32 um, and the macro halos from 3.0/2.16 to 1.08/0.54 um. The banks of both rows were
flipped so that their read-data pins face the spine, where the row mux sits, which cut
the trial route's wire from 230.9 to 219.6 mm. The script now stops with an error that
names the dimension if the macros don't fit, instead of growing the core.

============================ ================= =================
figure                       before            after
============================ ================= =================
core (um)                    154.33 x 103.68   135.864 x 90.720
utilization                  41.6%             54.0%
global placement overflow    0.099             0.0995
trial global route overflow  0                 0
placed setup WNS sclk (ps)   +60.3             +56.3
placed setup WNS hclk (ps)   +84.6             +81.6
placed setup WNS qclk (ps)   +444.4            +444.3
============================ ================= =================

The south edge now holds 131.1 um of macros and channels against 135.9 um of core. Trial
runs at 57% and 58% also placed and routed without overflow, and 60% no longer fits. The
tightest gcell of the trial route is the mouth of the first delay-line pin channel, at
95% of its capacity. Detailed routing, hold and timing after the clock tree were not run
in these trials.
