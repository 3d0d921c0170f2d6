First sign-off and the power grid of the tables
===============================================

The first whole sign-off runs (row ``first_signoff``) ended in SIGNOFF FAIL. The later
one, on the layout of commit 46e6b0d, passed 24 checks. Timing held with margin: setup +39.3 ps at
SS and hold +13.1 ps at FF in function mode, with DRC, LVS, routing, equivalence and the
gate-level runs clean. Five checks failed:

* ``electrical``: ``port_buffers: cfg_rst_n``. The port drove an inverter at the pin, and
  the clock-tree stage had counted an inverter as a port buffer.
* ``crossings``: the register-domain scan chain ends at ``scan_out``, and an earlier
  crossing entry for the resets took that endpoint before the scan-out entry was reached.
* ``ir``: 4.56% on VDD and 4.70% on VSS, against 3%, at the coefficient tables.
* ``mutants``: 23 of 30 caught (26 needed); the control-logic draw passed.
* ``record``: no runs/signoff.csv yet.

Port buffer and crossing
------------------------

The clock-tree stage now counts only a buffer as a port buffer, so ``cfg_rst_n`` gets a
buffer beside its pin. The scan-out crossing entry moved to the top of the list, because
the first matching entry decides. A run of ``electrical`` and ``crossings`` on the rebuilt
layout (commit 5450521) passed both, 13 of 13 and 12 of 12 items.

IR drop at the tables
---------------------

The standard cells themselves dropped about 1.5%. The worst points were the eight
coefficient tables along the north and south edges. A table is 14.6 by 6 um and is
charged 2 mW by the specification on top of its Liberty power, about 2.8 mW in all. The
current report (``ir/VDD.current.csv``) showed where it went: the table's M4 bars met the
core M5 straps every 5.4 um, one core M6 strap of each rail crossed the table, and 3.6 mA
of the 4 mA rose through a single M6 to M7 via stack under the one M7 strap (10.8 um
pitch) that passes over it.

We gave the tables a macro grid of their own, first with M5 straps every 1.08 um and M6
every 1.536 um. That brought VDD to 3.37% and VSS to 3.10%. The worst table still fed
through one M7 strap, and the standard cells on VSS in the north-west corner now read
2.3%, 30 um from the nearest VSS bump, so the M8 and M9 mesh was the next limit. The
second step added M7 straps every 2.16 um over the tables, joined to the M8 strap that
crosses each table, and widened the mesh from 1.6 um straps on an 8 um pitch to 2 um
straps (the layer's widest) on a 6 um pitch. The feed points are still the mesh
crossings under the 16 um bumps of the 30 um grid, now 28 on VDD and 60 on VSS.

::

    fail drop/VDD: 3.3661 % (at most 3), 23.6 mV at u_samples.u_interp_2.u_table.gen_macro.u_sram (44.735, 90)
    fail drop/VSS: 3.0991 % (at most 3), 21.7 mV at u_samples.u_interp_0.u_table.gen_macro.u_sram (9.475, 89.616)
    ...
    pass drop/VDD: 1.7313 % (at most 3), 12.1 mV at u_samples.u_interp_2.u_table.gen_macro.u_sram (44.735, 90)
    pass drop/VSS: 1.7641 % (at most 3), 12.3 mV at u_samples.u_interp_0.u_table.gen_macro.u_sram (9.475, 89.616)

========================== =========== ============== =================
figure                     first run   table M5, M6   table M7, mesh
========================== =========== ============== =================
commit                     46e6b0d     (none)         00a7055
IR drop VDD                4.56%       3.37%          1.73%
IR drop VSS                4.70%       3.10%          1.76%
worst standard cell, VSS   n/r         2.30%          n/r
setup slack at route (ps)  +26.7       +26.0          +31.4
hold slack at route (ps)   +13.7       +12.9          +13.8
power (mW)                 66.9        66.9           66.9
========================== =========== ============== =================

The power figure and the drop are estimates, because the macros' power is only what
their Liberty and the specification's figure state. The specification's 2 mW and 1 mW
are added to each macro's Liberty power, as the locked limits do for the delay line and
the jitter table, so the macros are charged somewhat more than the specification says.
The middle column was measured with ``power`` and ``ir`` only, on a layout that did not
land. Router and timing figures at route are the flow's own. The next whole run
(``second_signoff``, commit 00a7055) passed DRC, LVS, grid and IR on the new grid, and
failed electrical on ``cfg_rst_n`` again: timing repair had removed the port buffer as
idle. The port buffers are now dont_touch (commit 38afa04).
