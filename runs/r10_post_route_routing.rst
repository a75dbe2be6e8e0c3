Post-route stage routed from no wires, and two trials at global route
======================================================================

This run takes r09's repaired database (the post-route stage's repair session, commit 1e8dcfb, on r08's routed
database with the grid fix) through the stage's route session as commit e6ca260 has it: every signal wire removed,
a full global route, and detailed routing from no wires to iteration 20, at 14 threads. Beside it, on the cores the
router left free, two trials were judged at global route: timing repair at the global-route stage, and partial
placement blockages in front of the pin edges that global route overflows most. The route session ended too late for
``make signoff`` to run within the session, so no sign-off figure here is new: signoff/pending and runs/signoff.csv
keep r08's.

Route session
-------------

The global route repeated r09's figures exactly (16 min 46 s, 1,352 overflowing gcell edges after ten congestion
iterations, 1,257 mm of wire). Detailed routing at 14 threads (peak 33.0 GB)::

    iteration   0       1       2       3      4    5    6    7    8    9    10   11   12   13   14   15   16   17     18   19   20
    violations  37,785  13,334  12,974  1,320  668  500  472  433  428  295  253  253  225  199  174  166  121  1,143  312  217  166
    minutes     27      30      22      12     5    4    5    6    6    8    6    9    20   14   9    35   20   9      43   29   35

r08's main run, from the same placement and tree without the repair, stood at 22 violations after iteration 16. The
repaired netlist starts level with it and stays two to six times higher from iteration 6 to 16. From iteration 12 the
router ran at about one thread for most of each iteration, on a few tiles; iteration 15 took 35 minutes. Iteration
17 raised the count to 1,143 (r08 stayed at 22 there), iteration 18 (43 minutes) brought it to 312 and iteration 19
to 217, and iteration 20 ended at 166 (r08: 20), after 5 h 50 min of detailed routing. The router's report puts
147 of them within x 150 to 160 um and y 40 to 50 um, the corner of bank 6's pin edge that faces the band, where r08's
lay too; by kind: 69 end-of-line keep-outs, 43 shorts and 1 cut short, 23 end-of-line spacings, 16 metal spacings and
14 cut spacings.

The session's own extraction after routing (read for both corners, an estimate until sign-off judges it) gives::

    setup  -159.7 ps, TNS -176.9 ps       (r08 before the stage: -103.2 ps, -2,048 ps)
    hold   -50.0 ps, TNS -842.7 ps        (r08: -82.0 ps)
    1,170 slew and 2 capacitance violations (r08: 11,346 and 6)

The worst setup endpoint, read again at the slow corner alone (-155.4 ps), is gather_pipe.u_queue.req_ready from the
input req_valid: after the port's 560 ps input delay the path holds nine BUFx2 hold buffers, some from the tree's hold
repair and some from this stage's, and the next endpoints miss by 6.6 ps or less. The stage's hold repair judged that
path on the estimate before rerouting; routed, it misses setup.

The database was stamped as the stage's result (5_4_eco.sha1), and ``make eco final`` then ran the fill, the
finishing steps and GDS on it (exit 0). Sign-off has not run on it.

Sign-off of the post-route database
-----------------------------------

In the next session the whole sign-off ran on this database (signoff 1.6d, 10 jobs, 58 minutes, with --record, which
renewed runs/signoff.csv). ``make signoff`` was started first; while it ran, the floorplan change of r11 was committed
to flow/floorplan, and its finishing step then rebuilt this build folder's floorplan and global placement (and the
scan chain list) from the changed floorplan, so it was stopped. The floorplan-to-global-placement databases and the
chain list were put back from build/pe_trial0, which the same flow had made from the same sources (its chain list
has the same checksum), and the rest of ``make signoff`` ran step by step: place-checks, route-checks, views and
``signoff run signoff/grimma_tlu.toml -D work=build/grimma_tlu --record``. ``make signoff`` as one command has
therefore still not run end to end. Own checks: floorplan 11 of 11, M7 reservation, scan shift through all 8 chains
and the four-state reset check pass.

Verdict SIGNOFF FAIL: 22 checks pass, drc fails (new markers, not on the pending list then), and routing, lvs, slack,
clocks and electrical are open. Figures, both modes::

    setup    -171.4 ps at SS: req_valid to u_queue.req_ready (5 endpoints, 0.21 ns in all); +84 ps at TT
    hold     -50.0 ps at FF: g_bank[9].write_enable to its SRAM's we_in (44 endpoints, 0.84 ns in all);
             -16.0 ps at TT (3 endpoints), -1.7 ps at SS (1, an SRAM read bit into data_q)
    slew     1,170 pins at SS, 211 at TT, 138 at FF, worst 0.93 ns against 0.32 ns; capacitance 2 pins, 27.3 fF
    clocks   port register skew 32.7 ps (limit 62.5; r08: 103); one clock pin at 61.9 ps of slew at TT (limit 60)
    routing  166 router violations, 161 at bank 6's pin-edge corner facing the band (x 150 to 161, y 40 to 50 um),
             4 at bank 14's; 1,116 mm of wire, none above M7
    lvs      24 shorts, the router's
    drc      11 markers beyond a stock block's on 61 of 304 windows (M4, M6, M7 and V6 spacing, an M6 bend), all at
             bank 6's corner (x 152 to 156, y 41 to 45 um)
    power    55.6 mW (estimate); IR drop, grid, equivalence, gatesim, bench, coverage and mutants pass

The post-route stage thus closed the port register skew and the port buffers, cut the slew misses from 11,346 to
1,170, and left setup worse on one port path. That path, read again at SS and FF alone on this database's
parasitics: req_valid enters at 560 ps after the reference arrival, passes four hold buffers before the queue's
ready logic and five behind it, and arrives 171 ps late, while the same endpoint's hold slack at FF is +124 ps. The
hold buffers were put in on estimated parasitics, before routing; they are not needed on the routed layout.

Trial: timing repair at the global-route stage
----------------------------------------------

The main run skips repair at the global-route stage (SKIP_INCREMENTAL_REPAIR), because the stock incremental
global route after it never ended on this design's overflow (runs/r07), and so all post-route repair falls to a
stage that must route the whole block again. flow/scripts/post_global_route.tcl tries the other order: repair on
the global route's parasitics, then a second, full global route of the repaired netlist in the same session, so
that detailed routing would run once on a repaired netlist. ``make grt-repair-trial`` runs it on the tree's database
in build/grt_trial; it is not part of the flow. At one thread it took 1 h 47 min (pin access 33 minutes, each global
route 17 and 11 minutes, repair_design 20, hold repair 21). The first attempt stopped with a division by zero in the
detailed placer's legaliser at the first inserted buffer (SIGFPE in Opendp::pointOffMacro), since nothing had built
its grid in that session; a detailed_placement call ahead of the repair, which moved nothing, cured it.

Figures, all on global-route parasitics, worst over both corners::

    before repair      setup -55.1 ps (TNS -506 ps)   hold -85.9 ps (TNS -1,614 ps)   4,280 slew violations
    after repair and   setup -123.5 ps (TNS -275 ps)  hold -44.8 ps (TNS -500 ps)     836 slew violations
    second route       overflow 953 gcell edges (first route: 885), 1,246 mm of wire

The repair put buffers at the 4 bare scan inputs and behind the 16 far clock sinks, and repair_design resized 120
cells and inserted 1,143 buffers in 596 nets, after which repair_timing found no setup violation. Hold repair started
from 717 endpoints at -108 ps and stopped (RSZ-0064) at -67 ps on scan inputs such as read_cdc.read_data[23]/SI after
51 buffers; 7 more went in front of endpoints. After the second route, setup missed by 123.5 ps, so the first repair
did not hold once the repaired netlist was routed again, and slew violations remained. As tried, the order does not
replace the post-route stage.

Trial: placement blockages at the pin edges of the east opening
---------------------------------------------------------------

Global route's overflow in the main run lies almost all in two columns (runs/r08, congestion report): x 100 to
120 um and x 140 to 160 um, in the height of both SRAM rows. Those are the east pin edge of the third pair (x 111.8 um)
and the west pin edge of the east pair (x 158.0 um), which face each other across the 46 um opening that holds the
crossbar. The congestion report names, for example, read data of banks 0, 2 and 4 at a horizontal edge over bank 5's macro,
where only M6 runs horizontally (runs/r07). Two floorplans were tried, each from the frozen netlist through global placement
and a three-iteration global route (``make place`` with a copy of flow/floorplan, then flow/scripts/route_estimate.tcl,
4 threads each):

====================================================================  ==============  ===========
floorplan                                                             overflow edges  wire (mm)
====================================================================  ==============  ===========
as committed                                                          1,130           1,143
A: 8 um strips at 50% density in front of both pin edges, both rows   882             1,125
B: the whole opening at 60% density in the rows' height               1,616           1,144
====================================================================  ==============  ===========

The committed floorplan gave r07's figure again. A cut the overflow by 22% and the wire by 1.5%, but the two columns
still hold most of it (M4 273 and M6 319 edges); B pushed cells west into the third pair's column and doubled the
overflow there. The committed floorplan and A were then taken on through placement repair, the tree and the main
global route (``make grt``, 6 threads each):

=====================================  ===========  ============
figure                                 committed    A
=====================================  ===========  ============
placement repair: buffers inserted     1,844        1,607
setup after the tree, before repair    +3.1 ps      -122.0 ps
setup after repair (post_cts.tcl)      met          +4.0 ps
hold buffers after the tree            6,419        2,414
global route overflow (10 iterations)  911          752
global route wire                      1,246 mm     1,240 mm
=====================================  ===========  ============

The committed floorplan repeated the figures of r08's tree step exactly (same hold buffer count; its global route gave 911 edges where
r08 gave 885). With A, the tree's repair met setup and hold with 4,005 fewer hold buffers, and global route
overflowed on 17% fewer edges. Why the hold buffer count fell that far was not found. A is the candidate for the next
full run; it is not yet in the floorplan, because it changes placement and so needs the whole flow again, and
detailed routing has not judged it.

Slew after routing
------------------

r08's 11,346 slew violations at SS (extraction of its routed database, read again in a session of its own) are all
against the constraints' 320 ps: 36% lie within 10% of the limit, 79% within 30%, and 160 pins reach twice the limit
or more (up to 1,082 ps). The global-route estimate of the same placement and tree counted 4,280 (trial above). The repair before
routing works without a slew margin (SLEW_MARGIN unset), so every pin it leaves near the limit falls to the
post-route stage, which then adds about 1,800 buffers to the routed block (runs/r09). A slew and capacitance margin
for the repairs before routing is the next change to try. Its cost was judged on floorplan A up to global route only
(SLEW_MARGIN and CAP_MARGIN of 20%, 8 threads): placement repair inserted 3,498 buffers (A alone: 1,607), the tree's
repair met setup (+16.9 ps) and hold with 2,715 hold buffers (A alone: 2,414), and global route overflowed on 893
edges (A alone: 752). What it saves after routing has not been measured.

Dates of sources
----------------

ORFS decides what to rebuild from file dates, and a fresh checkout dates every file anew, which would rebuild the
whole flow of a kept build folder. scripts/keep_dates.py, which flow.mk runs before any target, keeps a manifest
of each source file's checksum and date in the build folder and gives an unchanged file its recorded date back. It
was seen to restore 83 dates in a fresh clone, and its --check mode to fail on a changed file.
