r15: make signoff with a patch of threshold swaps only
======================================================

The run r15 is ``make signoff FLOW_CORES=12 SIGNOFF_CORES=12 SIGNOFF_FLAGS=--record`` in a fresh checkout of commit
e8097d4 with an empty build folder, unchanged during the run. Its flow differs from r14's by commit 593aeff: scan
input buffers made in the database at the stitch, global route's repair with 20 ps of hold, 30% of slew and 20% of
capacitance margin, detailed routing to iteration 30, and a post-route patch of threshold swaps only, which adds,
moves and routes no cell. It took 3 h 32 min (17:32 to 21:04 UTC): global route 1 h 25 min, detailed routing
1 h 02 min, sign-off 21 min. This record also holds two trials made beside it, each in a build folder of its own
(output port buffers at their pins, and a smaller cluster diameter for the tree).

Each stage's netlist
--------------------

From ``scripts/cell_report.py`` in the run; none is banned::

    stage            standard cells   SLVT    notes
    synthesis        48,293           20.8%
    placement        55,860           17.8%
    clock tree       60,072           16.6%   1,473 threshold swaps in four rounds; 2,029 hold buffers
    global route     67,689           14.7%   349 slew buffers in 185 nets; hold repair at 20 ps for 7,473
                                              endpoints, 76 min 30 s

``make clock-report`` on the tree's and on global route's databases counts the hold buffers by the pin they drive::

    database         hold buffers   SRAM   scan hops   functional   ports
    clock tree       2,029          81     214         1,734        0       (r14: 2,588: 98, 449, 2,041)
    global route     9,297          296    5,029       3,972        0       (r14: about 5,028 in all)

The tree's stage, with the threshold swaps in it (commit 0d399ce), made 559 fewer hold buffers than r14's. Global
route's 20 ps margin then made 7,268 more, 4,815 of them on scan hops, whose short QN-to-SI wires the estimate gets
nearly right. The margin was raised from 15 to 20 ps to leave the patch no hold buffer to add, and it did that (see
below), but at 1.17 hold buffers a flop in all, against a target of a small fraction. The clock tree itself (from
the same report): 7,936 core flops clocked from 310.7 to 383.4 ps at SS, 738 clock gates 20.7 to 50.9 ps ahead of
their registers, the SRAM clock pins from 287.0 to 343.5 ps.

Global route and detailed routing
---------------------------------

Global route ended its ten iterations with 95 overflowing edges (r14: 89), at the band-facing pin-edge corners of
banks 5, 6, 13 and 14 (runs/r15_congestion.png, drawn by scripts/congestion_map.py from the stage's report).
Detailed routing, 12 threads, 1 h 02 min, peak about 30 GB::

    iteration   0       1       ...  12   13   ...  16   ...  27   ...  30
    violations  31,412  12,243       10   8         8         3         3

The router's database, extracted and read for both corners by the patch's first session (flow constraints)::

    setup  +19.4 ps, TNS 0          (r14: +34.2 ps)
    hold   -21.4 ps, TNS -68.3 ps   (r14: -5.8 ps, TNS -22.7 ps), 6 endpoints under the patch's 2 ps target
    6 slew and 0 capacitance violations (r14: 24 and 0)

Timing patch
------------

The edit session, threshold swaps only (``PATCH_BUFFERS=0``): 2 hold swaps (6 endpoints tried, none left with a
slower flavour on its path), 7 slew swaps, which took the slew misses from 6 to 3. No cell was added, moved or
resized, and no net was routed. The patched database: setup +19.4 ps, hold -21.4 ps (TNS -51.1 ps), 3 slew misses.
The hold misses that are left, from the report session at FF::

    endpoint                                              slack
    read_cdc.request_sync.stage1/SI                       -21.43 ps
    apb_reset_synchroniser_core.stage1/SI                 -11.80 ps
    gather_pipe.u_banks.g_bank[15].data_q[9]/SI           -9.35 ps

All are scan inputs. The first two are scan hops into synchroniser first stages on the leaf net
clknet_leaf_31_clk_regs, which the tree builder made with six registers near x = 21 um and two, read_cdc.read_data[11]
and counters.gather_count[10], near x = 69 um. Its BUFx24 takes 128.8 ps at FF to reach them all, so the capture
clock of request_sync.stage1 arrives 137 ps after the launch clock of read_cdc.core_acknowledge. The same net gives
the clock pin slew miss below. The net was already this wide in the tree's database: the builder's automatic
clustering of the 410 free-running registers (clk_regs) made 36 clusters, with sinks up to 56.3 um from their leaf buffer.

Finishing and own checks
------------------------

The floorplan check passed 11 of 11, the M7 check found no shape on a reserved track, the scan shift simulation
shifted through all 8 chains (1,002 or 1,003 flops), and the four-state reset check passed with the core reset
released after 24 and after 3 cycles. runs/layout.png is this run's final database.

Sign-off
--------

``signoff run signoff/grimma_tlu.toml -D work=build/grimma_tlu -j 12 --record`` (21 min): SIGNOFF FAIL, 22 checks
passed; failed drc, lvs and slack; open routing, clocks and electrical::

    lvs          passes; the failed item is the pending row, which no longer fails (r14: 37 shorts); row removed
    drc          no marker beyond a stock block's on 61 of 304 windows; the failed item is the stale pending row
                 (r14: 104 markers); row removed
    slack        setup +14.0 ps (r14: +34.2); hold -21.43 ps at FF in both modes, 5 of 17,434 endpoints, 51.1 ps
                 in all, read_cdc.core_acknowledge to read_cdc.request_sync.stage1/SI
    routing      3 violations: 2 M4 spacings and 1 M4 short of nets net12393 and net13499 against the pins of banks
                 6, 14 and 15 (r14: 765)
    electrical   3 slew pins at SS, worst 0.482 ns at wire13808/A (limit 0.32 ns); no capacitance miss
    clocks       port register skew 65.1 ps at SS (limit 62.5 ps) at 7 of 2,649 port registers, worst
                 gather_pipe.u_queue.write_select[0]; clock pin slew 144.8 ps at TT at 2 pins (limit 60 ps), worst
                 read_cdc.read_data[11]'s register
    power        57.45 mW at TT on the workload (36.83 mW in the banks, an estimate)
    ir           VDD 1.12% (7.86 mV), VSS 0.87% (6.11 mV), limit 3% (estimates)

runs/signoff.csv holds this run's figures (cell area 10,387 um2, wire 1.105 m). signoff/pending now holds rows for
slack, routing, electrical and clocks with these figures, and the lvs and drc rows are gone.

Hand-off views
--------------

``make views`` and the views check ran on the final database: 24 items passed and 2 failed. Pins, edges, layers,
M7 openings, supplies, both modes' constraints and the signed GDS passed, and 3,632 arcs at each corner are in both
the models and the routed database's timing. The input setup, input hold and insertion arcs agree within 0.01 ps.
The clock-to-output arcs of ``rsp_valid`` failed: at SS the model gives 605.8 and 587.7 ps (rise, fall) and the
database 623.5 and 606.7 ps; at FF 391.2 and 386.3 ps against 412.1 and 407.5 ps. The model is 18 to 21 ps early,
on the unsafe side for setup at the top.

Cause: the placement put the output buffer of ``rsp_valid`` (output9199, BUFx2) at x = 83.6 um, 110 um from its pin
on the east edge, and other output buffers 45 to 49 um from theirs (15.5 um on average over 565). OpenSTA's
write_timing_model builds a clock-to-output arc from the arrival at the port with no outside load and the driving
cell's own delay table over a lumped load, so the resistance of the wire between the buffer and the port is in the
block's timing but not in the model. On OpenROAD-flow-scripts' gcd example, whose output buffers stand within 2.1 um
of their pins, the same construction agreed with the block's timing within 0.3 ps on the three ports compared. The
order of read_spef and set_load, suspected in an earlier comment, made no difference there.

Trial: output port buffers at their pins (commit b7e3e99)
---------------------------------------------------------

flow/scripts/port_buffers.tcl moves each output port's buffer onto its pin after global placement, before the
legaliser. On r15's inputs (build folder of its own, 3 threads for placement and the tree, 3 for global route)::

    figure                                    r15                  with the buffers at their pins
    distance from buffer to pin               15.5 um on average,  at most 2.7 um after legalization
                                              110.8 um at most
    worst setup to an output, tree's stage    +313.7 ps            +304.0 ps (fill_tready; rsp_valid +325.2)
    worst setup / hold, tree's stage          +59.0 / -13.3 ps     +56.8 / -12.5 ps
    global route overflow                     95                   94
    hold endpoints under 20 ps at global      7,473                7,391
    route

The timing figures of the tree's stage are OpenSTA's on placement estimates at SS, from a session of our own on
each database. The change costs nothing measurable before routing. No views check of a database placed this way has run.

Trial: a cluster diameter of 25 um for the tree (not taken)
-----------------------------------------------------------

The same tree's stage with ``-sink_clustering_max_diameter 25`` added to CTS_ARGS (8 threads). The builder then made
27 clusters of the free-running registers (size 30, diameter 25) where it had made 36, and no clk_regs leaf net was
among the eight whose sinks lie farthest from their buffer (all under 36 um, r15: 56.3 um). But the flops' clock arrivals spread from 295.1 to 398.7 ps
(r15: 310.7 to 383.4 ps), wider for the port registers' 62.5 ps limit, and the tree left 2,207 hold buffers (r15:
2,029). The option stays out; the wide leaf net needs a fix of its own in the tree's stage.

Trial: far registers of the free-running leaf nets on leaf buffers of their own (withdrawn)
------------------------------------------------------------------------------------------

A hook script at the start of the tree's stage moved each register of a clknet_leaf_*_clk_regs net farther than
30 um from its leaf buffer to a copy of that buffer, driven from the buffer's own input net and placed at the far
group's centre. The tree's stage on the trial placement with the output buffers at their pins (8 threads), against
the same stage without it; ``make clock-report``'s script on each database, and OpenSTA at FF on placement estimates
with flow/scripts/set_rc.tcl in a session of our own::

    figure                                     without           with the split
    registers moved                            -                 5, on 3 of 36 leaf nets, to 5 copies
                                                                 (farthest 57.2 um from its buffer before)
    clk_regs registers over 30 um from buffer  5                 0
    flops' clock arrival at SS                 293.9 to 373.6    293.8 to 378.0 ps
    hold buffers after the tree                1,964             1,807 (96 to 59 SRAM, 142 to 141 scan)
    worst hold at FF, TNS                      -12.8 ps, -195.4  -13.5 ps, -201.3 ps

The change was committed, reviewed against the requirements and the specification (findings LS-1 to LS-5 in the
Grimma-TLU design review), and withdrawn. On r15's own tree database the split moved the capture clock of
request_sync.stage1 by only 0.6 ps at FF on placement estimates, because the launch register sits on another leaf
net about 39 ps earlier; the copies loaded their parent nets and made the other leaves under them 10.6 to 16.5 ps
later; and the hold buffers saved in the trial came with different SRAM clock taps. Whether the routed leaf wire's
delay (128.8 ps at FF in sign-off) would have fallen enough to matter was not shown. A global route of the trial's tree was started and
stopped unfinished when the split was withdrawn; at that point its overflow was 93 and its hold repair had started
on 5,530 endpoints under 20 ps (r15: 95 and 7,473).

Findings
--------

- With no routing in the patch, routing, lvs and drc are clean but for the main router's own 3 violations at SRAM
  pins. The patch's held-wire routing was the cause of every routing, lvs and drc item of r12 to r14.
- Global route's 20 ps hold margin leaves the routed database within -21.4 ps only at scan hops under one wide leaf
  net, but it makes 7,268 hold buffers, most on scan hops.
- One leaf net of the free-running tree, 48 um wide, gives the clock slew miss and a late capture clock at the worst
  hold miss, whose launch register sits on another leaf net; the port register skew miss is 2.6 ps over the limit at
  7 registers.
- The views check's model arc miss comes from output buffers placed far from their pins.

Next
----

- Global route's hold margin judged separately for scan hops and for functional paths, or back to 15 ps with the
  remaining misses left to a post-route stage that routes inside the detailed router's own session.
- The next full run, with the output buffers at their pins, judges the views check's model arcs.
- The scan hops that miss hold need a fix at the hop itself (hold repair on those scan inputs, or chains ordered after
  the tree), and far free-running registers a move to an existing leaf net of matching arrival nearby (design review,
  LS-1 and LS-2).
