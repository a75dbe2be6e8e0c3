Post-route repair stage and the grid fix
========================================

This run starts from r08's routed database (detailed routing to iteration 20, 20 violations) and takes it into the
post-route repair stage in the build folder, with two changes since r08: the power grid's V8 cuts (commit a4dda5c)
and the post-route stage itself (commit 1e8dcfb). The stage's detailed routing did not end within the session, so
``make signoff`` has still not run end to end; the grid fix was judged on its own (last section).

Power grid V8 cuts
------------------

The 1,704 V8 spacing and 3,235 V8 width markers of r08 came from pdngen's rail-to-M9 stacks. m7_reserve.tcl removed
their parts on M3 to M7 and put its own single-column stack at each crossing, on a free M7 track, but pdngen's
single V8 cut and M8 landing pad stayed, 28 nm from the own stack's V8 cut. The two cuts overlap into one shape of
the wrong width, and the next pair along the rail sits under the 57 nm cut spacing. flow/floorplan/pdn_stacks.tcl now
removes those two parts as well, with the rest of pdngen's stacks. On a fresh floorplan of the frozen netlist the
grid keeps 15,440 V8 vias (14,912 single cuts, one for each rail stack, and the SRAM grid's arrays at a 0.114 um cut
pitch), against 30,820 before.

No stage after the floorplan reads M8 or V8: signals route on M2 to M7, and placement and both routers see neither.
Instead of running placement, the tree and routing again (about four hours, with the same result below M8), the same
procedure (``remove_pdngen_stack_parts`` with keep_own set, which leaves the own stacks' special wires alone) took the
30,760 shapes out of r08's routed database before the post-route stage read it. Its grid then holds the same 15,440
V8 vias as the fresh floorplan. A clean ``make signoff`` makes them at the floorplan stage.

Post-route repair
-----------------

make eco's three sessions ran on the patched database (extract at 6 threads, repair at 6, route at 14).

Extraction read for each corner gave the same figures as r08 (setup -103.2 ps, TNS -2,048 ps; hold -82.0 ps; 11,346
slew and 6 capacitance violations). The repair session then, on that extraction:

- put a BUFx4 on each of scan_in[1], [2], [4] and [7], which met their first scan flop directly;
- gave each of 16 registers that lay 60 to 116 um from their leaf clock buffer a BUFx12 of its own halfway along
  (the registers of one clock gate that the tree builder clustered with others far away: u_map group 3 members 6
  and 7, u_scheduler issue_tag[1] and [2] and issue_select[106], u_crossbar bank_tag, bank 8 and 9 write data and
  u_conflict lanes 25 and 27);
- repair_design: 1,316 slew and 8 capacitance violations, 447 cells resized, 1,784 buffers in 1,322 nets;
- repair_timing -setup: 33 endpoints, to +4.6 ps by its own estimate (9 cells resized);
- repair_timing -hold: 1,136 endpoints, -77.1 ps to -45.3 ps with 202 buffers, then RSZ-0064 on the scan input of
  g_bank[9].write_data[2];
- a BUFx2 in front of each endpoint still missing hold with more than 100 ps of setup slack, a round at a time:
  4, 4, 4 and 1 endpoints in four rounds, 13 buffers.

Detailed placement moved cells by 0.1 um on average and 24.9 um at most. 6,698 instances were new, resized or moved,
and the wires of 6,892 nets were removed. Every figure in this list is the repair's own estimate, with wire-load
models on new nets (EST-0027).

The route session's global route took 1 min 40 s for the 10,445 nets without wires (the removed ones and the new
nets of the buffers), around the wires of the others. The detailed router then worked through the whole block again
within the guides: its track assignment took every net's guides (376,957 vertical wires, against 356,292 in r08).
At 14 threads (peak 33.5 GB)::

    iteration   0       1      2      3      4    5    6    7    8    9    10   11   12   13
    violations  66,749  8,873  5,768  1,394  749  599  503  428  417  396  382  370  345  300
    minutes     23      23     13     11     7    6    4    4    10   13   13   21   34   30

Iteration 0 ended with nearly twice r08's count (35,677), iteration 1 below it (r08: 11,394), and from iteration 4
on the count fell by a few percent an iteration, where r08's fell to 100 by iteration 9. The later iterations ran at
little more than one thread for 10 to 34 minutes each. The router writes its violation report only at its end, so
where the 300 lie is not known. Iteration 14 was running when the run was stopped to try the next step below: no
repaired database exists, and make signoff has still not run end to end.

Two differences from r08 may explain the slower convergence, and neither was tested: the router read the wires of
the 53,700 kept nets and routed them again, where r08 started from none, and the 10,445 rerouted nets took guides
from a global route that counted those kept wires as used (its overflow report reads 3,938 edges, which says little
for that reason). Next: remove every signal wire in the route session, so that its global route routes the whole
repaired netlist on free resources (about 12 minutes in r08) and the detailed router starts from no wires, as in
r08. That costs a full detailed routing (r08: 2 h 43 min), so the stage and sign-off need a session of their own.

That next step was then started on the same repaired database and is now the stage's routing: every signal wire removed (53,616 nets), a full global route with the main run's ten congestion
iterations (17.5 minutes, 1,352 overflowing edges against r08's 885 before the repair, 1,257 mm of wire), and
detailed routing from no wires at 14 threads. Its first iteration tracked r08's count within 10% (10,271 against
9,357 at 30% of the tiles, 19,509 against 17,997 at 70%) and ended at 37,785 violations (r08: 35,677) in 29
minutes (r08: 20). The run was then stopped at the session's end. Whether it ends near r08's 20 violations is not
known.

The repair session was also tried with port registers far from the mean clock arrival moved to a free-running leaf
near the mean. It moved 88 registers, among them u_queue.write_select, whose registers sign-off flags, each to a leaf 54 to
65 um away, since
no nearer leaf lies near the mean. Such long leaf wires are what broke the clock slew limit elsewhere, so that step
was taken out before the run above, and the skew stays open.

Earlier tries of the route session, on a copy of r08's folder: one that kept every guide, as above, was stopped in
its first iteration once it showed r08's pace, to try the next. With the kept nets' guides removed, so that the
router would route only the new nets, it still worked through the whole die in its first iteration (10% in 1.5
minutes, as r08) and had 46,006 violations at 60% of it, and it was stopped. The likely cause, not confirmed, is
that the router's first iteration routes every net of a tile again, which the kept nets could not do without
guides.

Sign-off on the grid fix
------------------------

With no repaired database, the grid fix was judged on r08's routed database with the 30,760 shapes removed as above:
fill, finishing steps and GDS by make final in a folder of its own (FLOW_WORK=build/v8), then ``signoff run --only
drc,lvs,grid,ir,power,routing -j 8`` (30 minutes). The DRC deck, on the same 61 of 304 windows as r08, finds no marker
beyond the 16 rules that stock blocks break too (34,341 such markers, against 34,462), where r08 had 1,704 V8 spacing
and 3,235 V8 width markers; the drc row leaves signoff/pending. The grid check passes. Static IR drop reads 1.49%
(10.4 mV) on VDD and 0.73% on VSS, against 1.47% and 0.71% with the extra cuts, and power is unchanged at 55.3 mW
(estimate, through the SRAMs' typical view). Routing and LVS are r08's: 20 router violations and 4 shorts at the east
pair's pin edge.

The figures of the other checks stay those of r08's full run; runs/signoff.csv was not renewed, since this run left
most checks out.
