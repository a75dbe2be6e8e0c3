Pin-edge strips and a setup reserve for hold repair, from synthesis; a held-net patch on r10's database
======================================================================================================

This run takes the frozen RTL through the whole flow again in a build folder of its own (build/r11, ``make grt``
at 5 threads, then ``make route`` at 12 threads), with two changes that r10's records call for:

- flow/floorplan/macro_place.tcl: strips of 8 um at 50% placement density in front of both pin edges of the opening
  between the third and the east pair, in both SRAM rows (r10's trial A; in the committed floorplan from commit
  4503027 until its detailed routing was read, see below);
- flow/config.mk: SETUP_SLACK_MARGIN = 20 ps, so that hold repair keeps 20 ps of setup slack and setup repair aims
  for it. On r10's database, sign-off's worst setup path (req_valid to u_queue.req_ready, -171.4 ps) ran through
  nine hold buffers while the same endpoint's hold slack at FF stood at +124 ps.

Placement to global route
-------------------------

All figures from the stage logs (build/r11/logs), on placement or global-route parasitics::

    placement repair          784 slew and 15 capacitance violations; 316 cells resized, 1,607 buffers in 790 nets
    tree, before repair       setup -122.0 ps, hold -84.0 ps (TNS -71,499 ps)
    tree repair               setup: 7 cells resized, worst +35.3 ps against the 20 ps reserve;
                              hold: 4,294 endpoints, 2,415 buffers, worst +15.0 ps (the hold margin)
    clock tree stage          7 min 48 s (post_cts.tcl 6 min 22 s)
    global route              741 overflowing gcell edges after ten iterations (M6 262, M4 199, M5 108),
                              1,243 mm of wire, 22 min 27 s at 5 threads

These repeat r10's trial A (1,607 placement buffers, 2,414 hold buffers, 752 overflowing edges); the setup reserve
added one hold buffer and took 11 edges off the overflow. The SRAM clock pins again arrive 40 to 84 ps ahead of
their aim after the tree (r10's committed floorplan: 3 to 86 ps, one 77 ps late), as the README lists.

Detailed routing
----------------

At 12 threads, while sign-off ran on r10's database beside it for the first hour (peak 30.3 GB)::

    iteration   0       1       2       3      4    5    6    7    8    9    10   11   12   13   14   15   16
    violations  39,129  13,584  13,619  1,674  932  766  648  623  611  556  513  448  400  334  239  187  184
    minutes     32      30      23      15     7    6    5    5    8    12   20   22   22   18   18   18   33

Iterations 17 to 20 were still running when this was recorded, and the run ends with the session, so no routed
database of r11 exists; its global route (build/r11, 5_1_grt.odb) is kept. r10's routing of the repaired netlist
stood at 166 after iteration 15.

r08, from the committed floorplan without the strips, stood at about 100 violations after iteration 9 and 27 after
iteration 14, and r10's routing of the repaired netlist at 253 after iteration 10; r11 converges more slowly than
either. The router's report
after iteration 10 (5_route_drc.rpt-10.rpt) puts them all at the band-facing corners of the pin edges around the
east opening: 223 at bank 5's (x 110 to 120, y 40 to 50 um), 214 at bank 6's (x 150 to 160, y 40 to 50), 58 at bank
14's (x 150 to 160, y 110 to 120), and 18 elsewhere on those edges; 208 end-of-line keep-outs and 164 shorts, on M2
to M5. The strips cut global route's overflow but not the detailed router's work at those corners, where every wire
from the band turns along the pin edge to the banks' pins. The next floorplan change is at those corners, not in
front of the whole edge. With routing this far behind r08's, the strips were taken out of the committed floorplan
again; the setup reserve stays in flow/config.mk, not yet judged after routing.

Held-net patch on r10's database
--------------------------------

flow/scripts/eco_patch.tcl (``make eco-patch``, not yet part of the flow) is a timing patch for a routed database
that does not route the whole block again. Its edit session removes hold buffers from paths that miss setup where
the hold slack at the buffer's output allows it, repairs setup and hold on the extraction, and legalises only the
new and resized cells. Its route session reads the patched design from DEF, turns every net that the edit did not
touch into a special net with its shapes as special wires, and routes only the changed nets; their routes are then
spliced into the patched design (flow/scripts/def_splice.py), which a third session reads, extracts and times. It
was tried on a copy of r10's routed database (build/patch_r10, 3 threads), with r10's own extraction as its input.

Edit session (on that extraction; new nets without parasitics, so these are estimates)::

    before                       setup -159.7 ps, hold -50.0 ps (TNS -842.7 ps), 1,170 slew violations
    hold buffers removed         5 (hold15109, hold14365, hold14366, hold19648 on req_valid to u_queue.req_ready,
                                 hold19895 on a -6.6 ps path), each with 90 to 124 ps of hold slack at its output
    after the removal            setup -10.7 ps (fill_engine.tail_gate's clock gate enable, not a hold buffer path)
    hold buffers inserted        147 BUFx2 in 7 rounds (45, 38, 32, 19, 9, 3, 1 endpoints), hold +0.3 ps
    changed                      147 instances new or moved, 196 nets to route (49 of them had wires)

The first tries of the edit session failed and shaped it: the resizer's repair_timing crashed the session in the
global router's callbacks (signal 11 in GlobalRouter::addDirtyNet on a VT swap, and in getPinGridPositions on buffer
removal), with or without the router's guides in the database, and with placement estimates under the extraction it
stopped on EST-0104; a session that walked timing paths after an edit crashed in sta::Path::vertex; and the
legaliser left the new cells where they were, because an unsorted list was searched as sorted and locked them. The
session now works without the resizer: it removes and inserts buffers in the database, finds candidates from pin
slacks rather than kept path objects, updates timing in full after each removal, and places each new cell on the
nearest row's site grid before the legaliser.

Route session: 64,007 nets held as special wiring (2,018,052 shapes); global route of the 196 nets in 4 s with no
overflow (the held wires are not counted as usage); detailed routing in 8 min 37 s at 3 threads, 27 violations after
iteration 0, then 3, 1 and 0. The whole route session took 11 minutes, where the post-route stage's routing took
6 hours. def_splice.py put the 196 routed nets into the patched design, and the merge session read it, wrote the
database and extracted it. Its own timing on that extraction (both corners in one session, an estimate)::

    after         setup -10.7 ps (TNS -20.1 ps): tail_gate's enable and u_queue.req_ready (-9.4 ps)
                  hold +0.3 ps, 1,170 slew and 2 capacitance violations (unchanged: the patch does not repair slew)

The merged database comes from DEF, which does not carry the grid's supply connection rules: sign-off's grid check on
the first finished copy found 193,504 supply pins of fill cells on no net, so the merge session now sets the rules of
flow/floorplan/pdn.tcl again before it writes the database, and the copy was merged and finished again.

A second round on the patched database routed the 103 signal nets named in r10's 166 router violations again
(ECO_REROUTE_REPORT, ECO_PATCH_TIMING=0) with every other net held. Global route took 3 s, but detailed routing's
first iteration took 19.5 minutes and left 7,191 violations, and the session grew to 11.4 GB while r11's routing and
a sign-off run shared the machine, so it was stopped. Held neighbours leave those nets at bank 6's corner no room;
that corner wants a change before routing, not a patch.

Sign-off of the patched database
--------------------------------

The patched copy then took the flow's fill and finishing steps and GDS (ORFS do-5_3_fillcell, do-5_route,
do-finish and do-gds in build/patch_r10, 4 threads), ``make place-checks route-checks views`` and ``signoff run
signoff/grimma_tlu.toml -D work=build/patch_r10 -j 8 --record`` (54 minutes beside r11's routing). The floorplan
check, the M7 check, the scan shift simulation through all 8 chains and the four-state reset check pass.

Verdict SIGNOFF OPEN: 22 checks pass and everything that fails is on the pending list. Against r10's sign-off::

    setup    -22.4 ps at SS, fill_tvalid to fill_engine.tail_gate's clock gate enable, 2 endpoints (r10: -171.4 ps)
    hold     met at SS, TT and FF in both modes, worst +0.3 ps (r10: -50.0 ps at FF, 44 endpoints)
    routing  169 router violations (r10: 166): 3 new M3 corner spacings between patched and held nets, at
             (79.5, 28.8), (21.1, 136.8) and (22.6, 145.3) um; the router did not apply that rule against special
             wiring
    drc, lvs, slew, capacitance and clock slew as r10 (11 markers, 24 shorts, 1,170 slew pins, 2 capacitance pins,
             one clock pin at 61.9 ps); power 55.6 mW and IR drop 1.27% (estimates)

The patch does not resize and does not repair slew, so the setup miss on the clock gate enable and the slew misses
stay; the next round needs a driver resize in the database, and its cells' nets routed again as here.

def_splice.py was seen to fail on a planted routing DEF in which a listed net has no route
(tests/cases/def_splice, run by ``make bad-inputs``).

Writing it turned up a fault in the post-route stage: get_property reports slack in ps here, and the hold
touch-up's setup reserve was passed as 100e-12, so it let every endpoint with any setup slack through, not only
those with 100 ps. The callers now pass 100.
