r16: make signoff with the post-route stage routed by the detailed router over the whole database
==================================================================================================

The run r16 is ``make signoff FLOW_CORES=12 SIGNOFF_CORES=12 SIGNOFF_FLAGS=--record`` in a fresh checkout of commit
79ddc01 with an empty build folder, from 22:58 to 02:45 UTC (3 h 45 min). During global route the checkout moved to
commit 869d75f, which changed only the post-route stage's scripts (the leaf move's arrival rule and exclusions, the
stage's layer adjustments and its check for unrouted nets), its make target and the documents. No input of synthesis,
placement, the tree, global route or detailed routing differs between the two commits, and the post-route stage and
everything after it ran from 869d75f. Against r15 the flow differs in two ways. Global route keeps 15 ps of hold, not
20, and the post-route stage now buffers what the router's database misses and routes its changes with the detailed
router over the whole database, where r15's patch made threshold swaps only. This record also holds the stage's first
trial on r15's database, two trials of the tree's options, and a trial on r16's database about the routing
violations that are left.

Result
------

``signoff run`` (23 min): SIGNOFF FAIL, 24 checks passed. slack, clocks and electrical failed only on their pending
rows, which no longer fail and are now removed. routing is open with 5 violations. The views check passed 26 of 26.

::

    figure                              r15 (e8097d4)                 r16
    setup at SS (signoff)               +14.0 ps                      +18.3 ps, remaining[3] to g_lane[18] clock gate ENA
    hold at FF (signoff)                -21.4 ps at 5 endpoints       +2.5 ps, g_bank[9].address[4] to the SRAM's addr_in[4]
    slew and capacitance                3 slew pins at SS             none (worst 0.302 ns against 0.32 ns)
    clk port register skew              65.1 ps at 7 registers        58.4 ps at FF, 54.6 ps at SS (limit 62.5)
    clock pin slew at TT                144.8 ps at 2 pins            47.8 ps (limit 60)
    routing check                       3 violations                  5 violations
    lvs, drc                            pass                          pass
    power at TT, workload               57.45 mW                      56.88 mW (estimate)
    IR drop VDD / VSS                   1.12% / 0.87%                 1.18% / 0.73% (estimates)
    views check                         24 of 26                      26 of 26
    standard cells after global route   67,689                        62,846
    hold buffers before routing         9,297                         4,743

Each stage's netlist
--------------------

From ``scripts/cell_report.py`` in the run; none is banned::

    stage            standard cells   SLVT
    synthesis        48,293           20.8%
    placement        55,863           17.8%
    clock tree       59,744           16.7%
    global route     62,846           15.9%
    routed           62,846           15.9%

``make clock-report`` on the tree's and on global route's databases counts the hold buffers by the pin they drive::

    database         hold buffers   SRAM   scan hops   functional   ports
    clock tree       1,964          96     142         1,726        0       (r15: 2,029)
    global route     4,743          144    1,369       3,230        0       (r15: 9,297)

The tree clocks the 7,936 core flops from 293.9 to 373.6 ps at SS, its 741 gates 20.7 to 50.7 ps ahead of their
registers, and the SRAM clock pins from 266.4 to 338.1 ps. Global route's hold repair took 33 minutes (r15: 76) and
stopped with 2 endpoints under its 15 ps margin (RSZ-0064), worst apb_reset_synchroniser_core.stage1/SI at -18.8 ps
on global-route parasitics. Global route ended its ten iterations with 94 overflowing edges, at the same corners as
before (runs/r16_congestion.png).

Detailed routing
----------------

12 threads, 1 h 17 min, peak 30.9 GB. Violations after each iteration::

    iteration   0       1       2       3     4     7     11    16    20 to 28
    violations  35,093  12,543  12,141  978   242   84    36    13    12

The router's database on its extraction, read for both corners (flow constraints): setup +17.7 ps, hold -5.5 ps
(TNS -9.3 ps), 11 slew and 0 capacitance misses.

Post-route stage
----------------

One session, 45 minutes, of which the detailed routing took 40 min 39 s at 12 threads with a peak of 33.4 GB::

    eco: clock pin gather_pipe.u_banks.g_bank\[9\].read_done$_SDFF_PP0_/CLK from clknet_leaf_11_clk_regs (57.5 um,
         buffer at 349.1 ps) to clknet_leaf_10_clk_regs (11.6 um, 325.7 ps), setup 705.605 to 676.068 ps
    eco: clock pin gather_pipe.u_banks.g_bank\[12\].write_enable$_SDFF_PP0_/CLK from clknet_leaf_7_clk_regs (56.2 um,
         buffer at 304.6 ps) to clknet_leaf_6_clk_regs (19.7 um, 305.7 ps), setup 611.234 to 594.183 ps
    eco: gather_pipe.u_scheduler.remaining\[0\]$_DFF_P_ is 44.5 um from the buffer of clknet_leaf_2_clk_regs and
         stays, no leaf of clk_regs near it within 25 ps of its leaf's arrival

Then 11 hold threshold swaps and 1 slew swap, 1 slew buffer, which cleared the 11 slew misses of one net, and 1 hold
buffer. The edits changed 18 nets, and the 10 signal nets of the main routing's last violations were routed again
with them. The stage's detailed routing went from 478 violations after its first iteration to 58, 11 after the
fifth, and 5 after the last (twentieth). The new database on its own extraction: setup +17.7 ps, hold +2.5 ps, no
slew or capacitance miss. The sign-off figures above agree with these within 0.6 ps.

The 5 violations left are spacings between signal wires and power via stacks, on M3 and M6 at the south-west corner
of bank 14 (x = 157.6 to 158.3 um, y = 111.0 to 113.8 um) and on M5 at the north-west corner of bank 6 (157.7,
42.4). A VSS strap on M9 runs from x = 156.8 to 158.4 um, over the west pin edge of both banks, and the grid drops a
stack from M2 to M9 on every VSS rail under it, at x = 157.65 um, 0.35 um from the SRAM pins. Where the wires from
the band turn into the pins at the corners, these stacks leave no room.

Own checks and views
--------------------

The floorplan check passed 11 of 11, the M7 check found no shape on a reserved track, the scan shift simulation
shifted through all 8 chains, and the four-state reset check passed with the core reset released after 24 and after
3 cycles. The views check passed every item: the model arcs agree with the routed database within 1.7 ps at both
corners, against 18 to 21 ps for rsp_valid in r15, now that the output buffers stand at their pins (commit b7e3e99).
runs/layout.png is this run's final database.

Trial: the stage on r15's database
----------------------------------

A first version of the stage (without the leaf move, the layer adjustments and the violation report's nets) ran on
r15's router database at 6 threads. It made 2 hold and 7 slew swaps, 1 slew buffer and 9 hold buffers, changed 22
nets, and routed them in 36 minutes with a peak of 32 GB. Its detailed routing went 288, 15, 5, 3 and then 2 over
16 iterations; the 2 were r15's M4 pair at banks 14 and 15, whose net it had not been given. Its extraction: setup
+19.4 ps, hold +2.1 ps (r15's patch: -21.4 ps), 2 slew pins. The trial led to the stage in this run, after the
review findings PS-1 to PS-8 of the Grimma-TLU design review.

Trials: options of the tree (not taken)
---------------------------------------

The tree's stage on r16's placement, 3 threads, judged by ``make clock-report``::

    option                         flops' arrival at SS     hold buffers after the tree
    as in r16                      293.9 to 373.6 ps        1,964
    -balance_levels                293.9 to 373.6 ps        1,964 (no change in the tree)
    -distance_between_buffers 30   306.1 to 399.9 ps        2,004

Neither narrows the spread that comes from the level-2 net of the free-running tree (design review PS-2).

Trial: stacks beside the SRAM pin edges
---------------------------------------

A session on r16's post-route database (12 threads) took out the grid's via stacks whose centre lies within 1 um of an
SRAM pin edge and within 4 um beyond the macro's end towards the band: 67 stacks (804 shapes), on the VSS strap at
x = 157.65 um beside banks 6 and 14 and on VDD straps beside the pin edges of other pairs. It removed the wires of the
4 signal nets of the stage's last violations and ran the detailed router over the whole database again (17 min 47 s,
peak 30.6 GB). Violations went 94, 8, 2 and stayed at 2 to the twentieth iteration::

    Metal Spacing  VSS and net18879  (158.189, 111.904) - (158.259, 111.920) on M6
    Metal Spacing  VDD and net10950  (158.189, 113.824) - (158.259, 113.840) on M6

The three on M3 and M5, beside the strap's stacks, are gone. The two left lie against the stacks that join the SRAM's
own M4 supply stripes to M8, 0.2 um inside bank 14's west edge.

A second session took out, in addition, every stack whose centre lies within 1 um of a pin edge and within 4 um of
either end of it, inside the macro as well: 230 stacks (1,831 shapes), the SRAM stripe stacks among them, and also 19
of the SRAM grid's M8-M9 via arrays, which the grid change keeps. The same 4 nets routed again went 81, 7 and 0
violations in three iterations (12 min 35 s, peak 30.9 GB). Neither trial's database is the run's, and the second
is no valid grid for IR. In the review of the grid change, sign-off's IR script on a copy of r16's final database
without 211 such stacks gave the same worst drop as r16 (1.18% VDD, 0.73% VSS) and at most 2.3 mV more on VDD in the
rows beyond the band-facing corners (an estimate).

The grid script now leaves those stacks out at the band-facing end of each pin edge (flow/floorplan/m7_reserve.tcl,
after its review, design review PG-1 to PG-6): on r16's synthesis its floorplan has 67 fewer rail stacks (7,246 VDD
and 7,599 VSS remain) and 84 fewer SRAM stripe stacks (3,152 and 2,844 remain), and no rail is left without a stack.
No full run has used it yet.

Findings
--------

- The post-route stage closes hold, slew and capacitance on the routed database with 2 new cells, and routes them
  with the router over the whole database without the shorts that the held-wire patch made in r12 to r14.
- At 15 ps of hold margin, global route makes half the hold buffers of r15 in less than half the time, and the
  routed database misses hold by 5.5 ps, which the stage repairs.
- The clocks check passes: the output buffers at their pins and the tree of this run keep the port registers within
  58.4 ps, and no clock pin misses slew.
- The routing check's last 5 violations come from power via stacks beside the SRAM pin edges at the band-facing
  corners; without those stacks the router cleared them on r16's database.
- setup's worst path still runs from the replay loop into a conflict lane's clock gate, with 18.3 ps to spare.

Next
----

- A full run with the grid's stacks kept out of the pin-edge corners, which judges the routing check and the IR drop
  together.
- The release run from a clean checkout, once the routing check passes or its attempts are exhausted.
