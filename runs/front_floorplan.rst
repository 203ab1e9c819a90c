Front-end floorplan and placement
=================================

.. image:: dde_front_place.png

The front end spans the core's height against the die's west edge. Its
four staging RAMs (``fakeram_256x128``, 16.72 x 84 um) form a 2 x 2 array
against its west side, flush with the north edge. Their pins lie on the west
edge in M4, so all four are mirrored (MY) to face east: the east column
faces the logic, the west column a 17 um channel of its own cells. The page
input pins sit on the west edge below the array, and every other pin on the
east edge at the spine's height (97 to 130 um). In the picture the ingress
is red, the prescan blue and the mover green.

The first floorplan run stopped in the macro check::

    macro u_ingress.g_pair\[0\].g_half\[1\].u_ram.u_macro overlaps u_ingress.g_pair\[0\].g_half\[0\].u_ram.u_macro
    Error: run_floorplan.tcl, 21 2 macro placement faults

Each RAM's corner was snapped down to the row grid on its own, so the lower
RAM of a column ended 0.03 um into the upper one. The floorplan now places
the lower RAM from the upper one's snapped corner, in the lane as well.

Runs
----

``make place-dde_front``, timed at SS with placement parasitics and ideal
clocks:

=============================== ========== ========== ======== ======== ========
run                             WNS (ps)   TNS (ps)   hold     util.    SLVT
=============================== ========== ========== ======== ======== ========
first placement                 +51.1      0          +18.6    48.3%    9.5%
layout adds no SLVT             +45.3      0          +18.9    48.7%    1.8%
top's new height, 70.6 um wide  +45.7      0          +18.9    48.6%    1.9%
=============================== ========== ========== ======== ======== ========

Repair had raised SLVT from 8.5% after synthesis to 9.5%, close to the 10%
that the B0 ECO needs free. Layout may now add no SLVT cell, which cost
6 ps here, and the remaining SLVT cells are those of synthesis that repair
did not resize. No endpoint fails, so there is no long path to report.

Not checked yet: clock tree, routing, hold at FF.
