make signoff from an empty build folder, with the timing patch as its post-route stage
=====================================================================================

This run is one ``make signoff`` command (commit a58221e's Makefile; the steps after routing in a make of their own,
read when routing ended, from commit 0ffd312's flow.mk and eco_patch.tcl) in an empty build folder (build/r12,
``FLOW_CORES=12 SIGNOFF_CORES=12``): synthesis to detailed routing with the committed flow, the timing patch in
place of the post-route stage's full reroute, fill, finishing and GDS, the own checks, the views and the whole
sign-off in both modes. The flow before routing is r08's with the 20 ps setup reserve for hold repair
(SETUP_SLACK_MARGIN) and the grid's V8 fix made at the floorplan.

Synthesis to detailed routing
-----------------------------

Stage times from the logs (build/r12/logs), 12 threads::

    synthesis                 2 min 57 s
    floorplan                 2 min 34 s
    placement                 9 min 20 s   (global placement 5 min 35 s)
    clock tree                9 min 47 s   (post_cts.tcl 8 min 16 s)
    global route              17 min 37 s
    detailed route            2 h 35 min   (peak 31.2 GB)

Placement repair: 899 slew and 8 capacitance violations, 349 cells resized, 1,844 buffers in 899 nets. The tree's
hold repair found 4,782 endpoints with hold misses (worst -89.0 ps, as r07) and inserted 6,419 hold buffers. Global
route ended its ten congestion iterations with 892 overflowing gcell edges (r08: 885) and 1,245 mm of wire.
Detailed routing::

    iteration   0       1       2       3    4    5    6    7    8    9    10  11  12  13  14  15  16  17  18  19  20
    violations  35,652  11,855  10,641  735  308  227  171  155  152  144  93  93  22  22  10  10  7   7   7   6   6
    minutes     24      29      22      11   4    3    4    4    3    4    2   4   10  2   7   1   7   5   0   4   0

It ended with 6 violations (r08: 20), where r10's reroute of the repaired netlist ended with 166.

The router's database, extracted and read for both corners by the patch's first session::

    setup  -59.8 ps, TNS -601.5 ps
    hold   -139.7 ps, TNS -1,198.3 ps
    11,356 slew and 5 capacitance violations

Timing patch
------------

Development on r08's routed database (build/pt1, 3 threads, beside this run's routing)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The patch now runs the resizer before its database-level edits: the port and far-register buffers, setup repair
and hold repair, then the removal of hold buffers from setup misses and the BUFx2 touch-up. The resizer had crashed
in the global router's callbacks only after a database-level buffer removal (runs/r11); in this order it ran
without a crash in every session here.

- With slew repair as well (repair_design: 1,316 slew and 8 capacitance violations, 447 cells resized, 1,784
  buffers in 1,322 nets), 4,016 instances were new, resized or moved and 6,886 nets were left to route. In one
  routing session with every other net held over the whole die, the router's pin access took 11 minutes and its
  first iteration reached 10% of the die in 4 minutes at 10.2 GB and 20% in 18 minutes at 18.6 GB; it was stopped.
  Static timing after the repair still counted 1,516 pins over the slew limit on its estimates.
- Without slew repair: setup repair on 41 endpoints resized 8 cells; hold repair on 1,135 endpoints left -35.8 ps
  (RSZ-0064), and 13 BUFx2 touch-ups -3.2 ps, all on estimates. The resizer printed 187 hold buffers inserted, yet
  the edit's DEF holds 1,730 new resizer hold buffers (hold17838 to hold19608); the difference is not explained.
  1,768 instances were new, resized or moved, and 3,265 nets were left to route. One session for them all reached
  8.7 GB at 10% of the die and was stopped by a memory guard that protected this run's routing; chunks of 500 nets
  with every other net held over the whole die reached 12.5 GB at 50% and were stopped too.
- With the held nets limited to the chunk's region (its nets' pin boxes and 15 um around them; nets farther away
  are taken out of the session, and only the chunk's nets are taken from its DEF), the first 500-net chunk held
  14,187 nets (550,682 shapes), left 44,819 out, and peaked at 4.5 GB. Its count fell 357, 63, 35, 30, 29, 29 in
  iterations 0 to 5 (10 minutes), and to 20 in iterations 6 and 8, which took 12 to 13 minutes each. The second
  chunk read the spliced DEF and routed around the first chunk's routes. The flow now sorts the nets along 25 um
  bands before it cuts them into chunks, routes 1,000 a session, and stops each chunk after iteration 5.

In this run
~~~~~~~~~~~

The stage ran one round (PATCH_ROUNDS = 1) at 12 threads in 65 minutes: extraction 3 minutes, edit 7, the three
chunks 18, 17 and 14, merge with extraction 3, timing 3. The edit session (estimates on the router's extraction)::

    port buffers              4 (scan_in[1], [2], [4], [7])
    far clock registers       16 buffered halfway to their leaf buffer
    setup repair              33 endpoints, 4 cells resized; -59.8 ps to +20.9 ps
    hold repair               1,024 endpoints, 1,402 hold buffers; -139.7 ps to +15.0 ps (the hold margin)
    hold buffer removal       none (no hold buffer on a setup miss)
    touch-up                  none (no endpoint left missing hold)
    changed                   1,425 instances new, resized or moved; 2,630 nets to route, 1,208 of them had wires

The chunks, each routed around the held wires of its region, to iteration 5::

    chunk  nets   region (um)                      held nets  held shapes  left out  violations, iterations 0 to 5
    0      1,000  x -15.0 to 198.5, y -15.0 to 91.8  42,576   1,540,885   16,724    1,506  314  243  122  82  65
    1      1,000  x -15.0 to 199.2, y 11.3 to 158.8  58,786   1,922,176    1,514    1,723  328  264  109  85  81
    2        630  x -13.5 to 198.9, y 54.8 to 168.8  45,152   1,624,787   16,148    1,396  333  206  103  77  74

Peak memory was 9.8 to 13.7 GB a chunk. The regions span the die's width, since one net of a chunk that runs far
widens its box. 220 violations were left in the three chunks together, against 29 in development's 500-net chunk;
their places are in the chunks' reports (reports, 5_2_route_eco_patch_drc_*.rpt, from chunk 2 on; the first two
chunks wrote theirs to one file, which the second overwrote).

Timing of the patched database on its own extraction (both corners, the patch's report session)::

    setup  -15.7 ps, TNS -15.7 ps (gather_pipe.u_banks.g_bank[13].write_data[30])
    hold   -14.7 ps, TNS -65.4 ps (u_scheduler.issue_tag[1]; g_bank[9].address[3] -10.9 ps; bank 8's wd_in[31] -7.9 ps)
    11,374 slew and 3 capacitance violations

Finishing and own checks
------------------------

Fill, finishing, GDS, the banned-cell and Vt report (0 banned, 18.3% SLVT on the routed and final databases), the
floorplan check (11 of 11 pass), the M7 check (no shape on a reserved track), the scan shift simulation and the
four-state reset check ran in the same command. The layout picture (runs/layout.png) is this run's final database.

Sign-off
--------

``signoff run signoff/grimma_tlu.toml -D work=build/r12 -j 12`` as the command's last step (signoff 1.6d, 37
minutes, without --record, so runs/signoff.csv keeps r11's patched database): SIGNOFF OPEN, 23 checks passed, open
routing, drc, lvs, slack, clocks and electrical, each with its row in signoff/pending::

    setup        -15.7 ps at SS (1 endpoint)
    hold         -14.7 ps at FF (12 endpoints), -10.9 ps at SS (2 endpoints)
    slew         11,374 pins at SS, 2,198 at TT, 1,331 at FF (worst 1.04 ns against 0.32 ns)
    capacitance  1 pin at SS and TT, 3 at FF (worst 50.2 fF against 46.1 fF)
    clocks       11 clock pins over 60 ps of slew at TT (worst 165.8 ps); the other 14 items pass
    routing      584 violations: 319 corner spacings, 168 shorts, 61 end-of-line keep-outs, 36 other spacings
    drc          68 markers beyond a stock block's on 61 of 304 windows (M2 and M3 corner-to-corner, M4, M5)
    lvs          142 shorts
    power        55.4 mW (estimate); IR drop passes
    cell area    9,219.4 um2; wire 1.108 m

Lock, design, bench, coverage, mutants, rtl, equiv, structure, crossings, placement, size, macros, grid, power, ir,
corners, parasitics, sdc, constrained, exceptions, gatesim, goals and record pass. The whole command took 5 h 21 min
(14:10 to 19:31 by the clock).

What the run shows
------------------

- make signoff runs end to end as one command from an empty build folder within a session.
- The main flow now routes nearly clean (6 violations), and the setup reserve for hold repair took 43 ps off the
  routed setup miss (r08: -103.2 ps), but the routed database misses hold by 139.7 ps where the tree's repair had met
  it on estimates with 15 ps to spare, and 11,356 pins miss slew.
- Repaired after routing with held wires, those misses cost the layout: the patch's 2,630 nets left 220 router
  violations in its own count, and sign-off's routing check, which applies corner spacing to every pair, finds 584,
  142 of them shorts. Sign-off's r11 figures (patched r10 database: 169 router violations, 24 shorts, 1,170 slew
  pins) came from the full reroute of r10, which took 5 h 50 min alone.
- Next: close hold and slew before routing, so that the patch has little to do: a larger hold margin in the tree's
  repair or repair on global-route parasitics, and a slew margin in the repairs before routing; and let the patch's
  router move the held wires next to its new cells (route them with the chunk), judged by the router's count per
  chunk.
