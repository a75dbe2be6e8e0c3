r17: make signoff with the grid's stacks kept out of the SRAM pin-edge corners
==============================================================================

The run r17 is ``make signoff FLOW_CORES=12 SIGNOFF_CORES=12 SIGNOFF_FLAGS=--record`` in a fresh checkout of commit
6b381d5 with an empty build folder, from 03:58 to 06:46 UTC (2 h 48 min). Against r16 the flow differs only in its
power grid (commits b5f9fdc and ca05569): no rail-to-M9 stack and no SRAM stripe-to-M8 stack stands within
1.0 um of an SRAM pin edge and 4.0 um of its band-facing end (flow/floorplan/m7_reserve.tcl, settings
``floorplan_pin_strip_width`` and ``floorplan_pin_strip_length``).

Result
------

``signoff run`` (22 min): SIGNOFF FAIL, 27 checks passed, and routing failed only on its pending row
``grimma_tlu:routing``, under which nothing failed any more (0 router violations, 0 shorts, 0 opens). Not applicable:
frozen, antenna, rebuilt, levels, faults, record. The row is removed in commit 9b864ce. The same checks on the same
database with that commit's pending list are recorded below (Sign-off again with the row removed). The views check
passed 26 of 26.

::

    figure                              r16                              r17
    setup at SS (signoff)               +18.3 ps                         +34.8 ps, req_valid to the clock gate
                                                                         g_entry[3].u_gate.icg_group28 ENA
    hold at FF (signoff)                +2.5 ps                          +5.1 ps, g_bank[9].write_data[24] to the
                                                                         SRAM's wd_in[24]
    hold at SS / TT (signoff)           not listed                       +27.0 ps / +15.6 ps
    output setup at SS, hold at FF      not listed                       +267.6 ps (rsp_valid), +39.6 ps (rsp_data[424])
    slew and capacitance                none over (0.302 ns at SS)       none over (0.2995 ns at SS against 0.32 ns;
                                                                         20.27 fF against 23.04 fF)
    clk port register skew              58.4 ps at FF, 54.6 ps at SS     40.4 ps at FF, 43.7 ps at SS (limit 62.5)
    clock pin slew at TT                47.8 ps                          49.5 ps (limit 60)
    routing check                       5 violations                     0 violations, 0 shorts, 0 opens
    lvs, drc                            pass                             pass (drc: 34,611 markers in 16 rules that
                                                                         stock blocks break too, deck on 61 of 304
                                                                         windows)
    power at TT, workload               56.88 mW                         56.74 mW (estimate)
    IR drop VDD / VSS                   1.18% / 0.73%                    1.15% / 1.00% (estimates)
    views check                         26 of 26 (1.7 ps)                26 of 26 (worst arc 2.19 ps)
    standard cells after global route   62,846                           62,531
    hold buffers before routing         4,743                            4,413
    global route overflow               94                               77
    wire length                         1,098,280 um                     1,086,380 um

The worst IR drop on VSS is at clkbuf_4_11_0_clk (156.06, 42.93 um), beside the west pin edge of bank 6, where the
strips now take the stacks out; 6.98 mV (1.00%), against the 3% limit a rail.

Each stage's netlist
--------------------

From ``scripts/cell_report.py`` in the run; none is banned::

    stage               standard cells   SLVT
    synthesis           48,293           20.8%
    placement           55,709           17.9%
    clock tree          59,535           16.8%
    global route        62,531           16.0%
    routed              62,531           16.0%
    post-route stage    62,532           16.0%   (Vt mix R 39,213, L 13,320, SL 9,999)
    final               62,532           16.0%

``make clock-report`` on the tree's database, and the same script on global route's database, count the hold
buffers by the pin they drive::

    database         hold buffers   SRAM   scan hops   functional   ports
    clock tree       1,845          26     146         1,673        0       (r16: 1,964)
    global route     4,413          70     1,326       3,017        0       (r16: 4,743)

The tree clocks the 7,936 core flops from 311.4 to 365.2 ps at SS (r16: 293.9 to 373.6), its 716 gates 20.7 to
52.4 ps ahead of their registers, and the SRAM clock pins from 274.9 to 319.8 ps. Global route's stage took 33 min,
its hold repair 24 min of it (3,484 endpoints found, RSZ-0064 at the end). Global route ended its ten iterations with
77 overflowing edges (M2 2, M3 11, M4 11, M5 26, M6 16, M7 11), at the band-facing pin-edge corners of banks 5, 6,
13 and 14 as before (runs/r17_congestion.png).

Detailed routing
----------------

12 threads, 55 min, peak 30.8 GB. Violations after each iteration::

    iteration   0       1       2       3      4    5    6   7 and 8   9   10 and 11   12 and 13   14 to 20   21
    violations  35,221  13,084  12,692  1,099  219  114  83  78        18  17          2           1          0

The router's database on its extraction, read for both corners (flow constraints): setup +34.1 ps, hold +5.1 ps,
6 slew and 0 capacitance misses.

Post-route stage
----------------

One session, 23 minutes, of which the detailed routing took 12 min 54 s at 12 threads with a peak of 32.9 GB::

    eco: gather_pipe.u_scheduler.remaining\[0\]$_DFF_P_ is 42.1 um from the buffer of clknet_leaf_4_clk_regs and
         stays, no leaf of clk_regs near it within 25 ps of its leaf's arrival
    eco: clock pin gather_pipe.u_scheduler.remaining\[16\]$_DFF_P_/CLK from clknet_leaf_8_clk_regs (74.8 um,
         buffer at 338.4 ps) to clknet_leaf_7_clk_regs (15.1 um, 324.5 ps), setup 65.3172 to 92.3547 ps
    eco: 0 hold threshold swaps
    eco: 4 slew threshold swaps
    [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
    [INFO RSZ-0033] No hold violations found.
    eco: 1 instances new, resized or moved; 4 nets changed, 3 of them had wires

The stage's detailed routing went 98, 3 and 0 violations in three iterations. The new database on its own
extraction: setup +34.1 ps, hold +5.1 ps, no slew or capacitance miss. Sign-off agrees with both within 0.7 ps.

Own checks and views
--------------------

The floorplan check passed 11 of 11, the M7 check found no shape on a reserved track, the scan shift simulation
shifted through all 8 chains, and the four-state reset check passed with the core reset released after 24 and after
3 cycles. The views check passed every item, and failed each of its six planted faults as it must; the model arcs
agree with the routed database within 2.19 ps at both corners (scan_out[5], clock to output). runs/layout.png is
this run's final database.

Sign-off again with the row removed
-----------------------------------

``signoff run signoff/grimma_tlu.toml -D work=build/grimma_tlu -j 12 --out build/signoff_r17_pending`` in the
same checkout, moved to commit 9b864ce (it differs from 6b381d5 in the pending list, a bad-input case and the
documents), on r17's unchanged build, from 06:48 to 07:15 UTC::

    SIGNOFF PASS grimma_tlu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equals the run's own sign-off (setup_slack_ns 0.034827, hold_slack_ns 0.005084, power_mw 56.738).
With ``--release`` added (release bars, nothing may be open; ``--out build/signoff_r17_release``, 10 threads, 07:20 to
07:46 UTC) the same build gave the same line, SIGNOFF PASS with 29 passed. Both are judgements of r17's database,
not runs from an empty build folder: the release run is that.

Findings
--------

- Without the grid's stacks at the band-facing pin-edge corners, the main routing ends with no violation (r16: 12)
  and the post-route stage's routing with none (r16: 5). The routing check passes.
- The IR drop on VSS rose from 0.73% to 1.00%, at the corner of bank 6 where stacks were left out, and stays a third
  of the 3% limit (an estimate on the typical-only SRAM model).
- Global route's overflow fell from 94 to 77 edges, still at the same corners; detailed routing clears them.
- Setup gained 16.5 ps and the worst path moved from the replay loop to an input port's path into a queue entry's
  clock gate; hold at FF is +5.1 ps on an SRAM data input.
- The tree differs from r16's (716 gates against 741, flops 311.4 to 365.2 ps against 293.9 to 373.6 ps), with the
  same clock settings: placement already differs (55,709 cells against 55,863), with the grid as its only changed
  input (the routability-driven placer's congestion estimate, which sees the supply shapes, is the likely way in;
  not traced).

Next
----

- The release run from a clean checkout of commit 9b864ce, whose pending list no longer holds the routing row.
