Routed repair hook
==================

The route stage of release 1.0 mends hold on extracted wires with a repair command of the
router, and flow/route.tcl called that command directly. The call now stands in
tools/routed_repair.tcl (commit 9e54fe4), and the route stage sources it from the path
in ``ROUTED_REPAIR`` (commit 095eba6). We rebuilt the layout to show that the move
changes nothing in it.

Runs
----

``route_hook_before`` ran ``make route finish THREADS=8`` on commit 3e4e8e9, with the
synthesis and layout folders of the release 1.0 build copied in. Every stamp matched, so
no stage ran and the DEFs of that build were kept as the reference.
``route_hook_after`` ran ``make finish THREADS=8`` on commit 095eba6. The tools make
include is an input of synthesis and of every layout stage, so all of them ran again.

================== ======= ============================== =========
run                commit  stages run                     wall time
================== ======= ============================== =========
route_hook_before  3e4e8e9 none, every stage current      0.2 s
route_hook_after   095eba6 synthesis, floorplan to finish 65.7 s
================== ======= ============================== =========

Results
-------

Both DEFs are equal byte for byte, and ``cmp`` printed nothing and returned 0 for each.

::

    route_hook_before
    6b47a454030198ccbf0dfbc8811546cf84e335e09c2e1fa6df314828371b53cd  6_route.def
    d75809729f00205e920626819810746e8548c0bd5e7ac766f926f72242b7fc85  6_final.def

    route_hook_after
    6b47a454030198ccbf0dfbc8811546cf84e335e09c2e1fa6df314828371b53cd  6_route.def
    d75809729f00205e920626819810746e8548c0bd5e7ac766f926f72242b7fc85  6_final.def

Every report of the stages was equal too. The route summary and the worst clocks of the
finish stage's slack summary read, in both runs::

    global route overflow  0
    router violations      0

    scene      clock           setup       hold
    func_ss    sclk             50.4       42.0
    func_ff    qclk            372.1       11.0

The stage logs differ only in run time, memory and the path of the build folder. The
synthesized netlist, the DEFs of the earlier stages, and the final database, SPEF and
netlist were equal as well. The final GDS differs only in the dates of its library and
structure headers, and with those dates cleared both files have the same digest.

A search of flow/, eco/ and checks/ for the commands that the router's help lists as
its own found no other call.

Not checked
-----------

The ECO stage takes the tools make include and the hook into its stamp, so it will run
again, but it was not rebuilt here. No sign-off check, equivalence check or testbench
ran on this layout.
