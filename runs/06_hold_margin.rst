Hold repair margin
==================

Every risk class keeps less than 5% of its period as hold slack at FF (record "Risk
classes at SS setup and FF hold"), because hold is repaired up to a fixed margin that
does not scale with the period. We tried doubling the routed margin to see what the
extra slack costs. The run ``hold_margin_20`` rebuilt the layout of commit 4c1bf50 from
the floorplan with ``HOLD_MARGIN`` 25 ps (was 15) in the clock-tree stage and
``ROUTED_HOLD_MARGIN`` 20 ps (was 10) in the routing stage, all else equal and
``THREADS=8``.

Figures from the finish stage's own reports (``6_final_slack.txt``, ``6_route.txt``):

================================ ================== ==================
figure                           margins 15 / 10    margins 25 / 20
================================ ================== ==================
worst hold, func FF              +11.0 ps (qclk)    +20.4 ps (qclk)
worst hold, func SS              +36.0 ps           +54.3 ps
worst setup, func SS             +50.4 ps           +51.8 ps
cells (without fill and taps)    25,093             27,627
standard cell area               3,760.2 um2        3,948.5 um2
router violations, overflow      0, 0               0, 0
================================ ================== ==================

Ten more picoseconds of hold cost 2,534 cells (10%) and 188 um2 of buffers, which also add
leakage and switching power. The block already meets hold at FF with +10.6 ps in the
sign-off's timing, above the 10 ps hold uncertainty that the constraints add, and flat
timing at a top is expected to read hold a few picoseconds worse than the block alone.
We kept the margins at 15 and 10 ps. The top should time hold flat with the block's
SPEF, as the integration notes say.

Only the flow's own reports were read for this run. No sign-off check ran on it.
