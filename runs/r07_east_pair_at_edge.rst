East SRAM pair at the east edge
===============================

Global route of the balanced-tree run (r06, floorplan of r03) did not converge. At the fifth congestion iteration
the router's report held 6,733 overflowing horizontal gcell edges of capacity 6, which over a macro is M6 alone, all in
the column of the east pair (x 120 to 140 um) and heaviest beside and over the macros. After ten iterations it began
taking the double-spacing rule off clock nets one at a time and restarting its ten iterations for each, at about
25 minutes a round, so the run was stopped before detailed routing.

Cause
-----

Counted on the database after the tree, 2,096 signal nets have pins on both sides of that column (x below 121 um
and above 139 um): bank read data and request wiring of the banks beside it, crossbar and response logic spread from
the centre to the east end, and the logic between them. In the band between the rows every horizontal layer
carries them, but in the rows only M6 runs over the macros, so every net that the router bends over the east pair
competes for six tracks a gcell. With the pair beside the free east end, that end is exactly where the crossbar and
result registers go, so the traffic could not avoid the pair.

Fix
---

The east pair of each row now stands one channel (10 um) from the east edge, and the 46 um that used to lie east of
it opens between the third and fourth pairs. The crossbar and result logic fill that opening, with the full layer
stack above them, and only the response wires to the east pins pass the east pair, inside the band. The channel
blockage that sat between the third and fourth pairs is dropped with it. Both figures below come from global route
with three congestion iterations on the global placement of the frozen netlist, with the stock layer adjustments
(make route-estimate, 4 threads):

.. list-table::
   :header-rows: 1

   * - floorplan
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
     - total overflow
     - usage
   * - east pair beside the east end (r03)
     - 243
     - 76
     - 1,290
     - 99
     - 782
     - 45
     - 2,535
     - 49.0%
   * - east pair one channel from the east edge
     - 31
     - 180
     - 229
     - 175
     - 394
     - 121
     - 1,130
     - 50.4%

The overflow that is left sits over the third pair (x 100 to 112 um) and over the new east pair (x 150 to 160 um), a
few tens of edges a 10 um bin against several hundred before. Vertical overflow on M3 and M5 rose from 175 to 355.

To keep the router from restarting its iterations for each clock net, the double-spacing rule is taken off every
net before global route (pre_global_route.tcl). The check of the floorplan (scripts/check_floorplan.py) now wants the
east pair one channel from the edge and an opening of at least 40 um after the third pair. It fails on the old
floorplan's placed database.

Not tried: partial blockages over the channels beside the third pair, and other layer adjustments.

Clock tree and global route on this floorplan
---------------------------------------------

The same flow as r06 (make cts, then global route with ten iterations, 5 and 12 threads) ran on this floorplan.
Balancing took six rounds and 364 gate delay buffers, from branch means of 360 to 488 ps to 477 to 494 ps at the slow
corner. Hold repair fixed 4,782 endpoints (worst -89 ps before repair). After the tree, on placement parasitics,
setup is +7.4 ps and hold +13.7 ps, with 64,789 instances (59,877 standard cells, 18.7% SLVT, none banned). The SRAM
clocks came out up to 86 ps early (bank 13) and 77 ps late (bank 7) against their aim. The early run of sign-off on
this database passes sdc, constrained, exceptions and the tap rule, and the four-state reset check passes on its
netlist.

Global route after the tree ended its ten iterations with 874 overflowing gcell edges (M2 40, M3 85, M4 171, M5 192,
M6 292, M7 94), against about 1,600 at the fifth iteration. Repair on the global-route parasitics then found 610 slew
and 2 capacitance violations and inserted 1,183 buffers, which took 18 minutes, and the incremental reroute after it
had not ended 25 minutes later, so that run was stopped. The stage now routes only (SKIP_INCREMENTAL_REPAIR). Its
remaining incremental calls around power recovery then stopped it on the overflow (GRT-0116), and with
-allow_congestion added they dropped the routes, so that the parasitic estimate after them failed (EST-0005). Since
no net changes between those calls with repair and power recovery off, pre_global_route.tcl now skips them. The
antenna repair after them found no violation (the kit has no diode cell) and again left no routes for the estimate
(EST-0005), so it is skipped at this stage too (SKIP_ANTENNA_REPAIR); the check after detailed routing remains.
Detailed routing starts from the ten-iteration result with the overflow left to it. Each of these attempts cost the
twelve minutes of the ten congestion iterations again.

Detailed routing
----------------

Detailed routing (do-route, 14 threads, 24 to 31 GB) started from that global route. The router's violation count
after each optimization iteration::

    iteration   0       1       2       3     4     5     6
    violations  36,828  12,221  10,507  824   354   277   273
    minutes     20      27      18      10    3     3     3

It was still in its seventh iteration, at about 270 violations, when this record was written, and had written no
database yet. So there is no routed database, GDS or sign-off run of this placement. The slowing after the fourth
iteration points at a few places that the router cannot clear; which ones was not looked at. Timing after global
route was not repaired (SKIP_INCREMENTAL_REPAIR), so post-route setup and hold are not known either.
