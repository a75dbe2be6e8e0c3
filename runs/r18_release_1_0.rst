r18: release run of release 1.0 from a clean checkout of commit 9b864ce
=======================================================================

The run r18 is the release run: ``make signoff FLOW_CORES=12 SIGNOFF_CORES=12 SIGNOFF_FLAGS=--record`` in a fresh
checkout of commit 9b864ce with an empty build folder, from 06:54 to 09:27 UTC (2 h 33 min).
The commit differs from r17's (6b381d5) in the pending list, which no longer holds the routing row, in a bad-input
case for the grid hook and in the documents; no input of the flow differs. From 06:54 to 07:15 a second sign-off of
r17's database ran beside it (12 threads), and from 07:20 to 07:46 one with --release (10 threads).

Verdict
-------

::

    SIGNOFF FAIL grimma_tlu (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna,
    rebuilt, levels, faults, record
    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 3 pins over; worst hold20595/A 0.3714 ns (at most 0.32),
                 gather_pipe.u_banks.g_bank[10].write_data[16]$_DFF_P_/SI 0.3301 ns (at most 0.32)
            fail slew/shift/SS: the same 3 pins

Release 1.0 is therefore not signed off. The three pins lie on one net: the scan output of
``gather_pipe.u_banks.g_bank[10].write_data[18]`` (its QN pin, 0.3301 ns) to the hold buffer ``hold20595`` and the
scan input of ``write_data[16]``. TT and FF pass, and every other check passed, routing among them (0 violations).

The run is not a repeat of r17
------------------------------

Synthesis, the floorplan and the placement databases through the tree have the same cells, connections and
locations as r17's (compared instance by instance on 3_3_place_gp, 3_5_place_dp and 4_cts), and the tree report is
the same. Global route on that input did not end the same: 735,774 vias against 735,769, the same 77 overflowing
edges, and 4,420 hold buffers before routing against 4,413 (69 SRAM, 1,334 scan hops, 3,017 functional). From there
the runs part::

    figure                              r17                  r18
    router violations by iteration      0 at iteration 21    34,985, 13,045, 13,020, 997, 275, ... 23, 0 at 13
    router's database: setup, hold      +34.1, +5.1 ps       +26.7, +4.6 ps
    router's database: slew misses      6                    39
    stage: leaf moves, swaps, buffers   1, 4 slew, 1         1, 5 slew, 1
    stage's extraction: slew misses     0                    3 (hold +1.3 ps)
    sign-off setup at SS                +34.8 ps             +25.8 ps
    sign-off hold at FF                 +5.1 ps              +1.3 ps (g_bank[10].chip_enable to ce_in)
    sign-off slew at SS                 none over            3 pins over (0.3714 ns worst)
    IR drop VDD / VSS                   1.15% / 1.00%        1.17% / 1.01% (estimates)
    power at TT, workload               56.74 mW             56.74 mW (estimate)
    standard cells, final               62,532               62,539
    DRC stock-class markers             34,611               35,447

The post-route stage's repair_design on the router's extraction left 1 slew miss that it could not mend, and its
routing of the changed nets left 3 on its own extraction; the stage does not repair again after that extraction
(the known weakness of design review PS-5). The flow's results are not reproducible run to run at a fixed thread
count from global route on, so a passing run (r17) does not guarantee the next.

Trial: a second round of the stage on r18's database
-----------------------------------------------------

The stage's edit phase ran once more on its own output (5_5_patched.odb) with its final extraction
(eco_patch_after.spef), 12 threads, from 09:28 to 09:32 UTC, and was stopped once its detailed routing began. On
the true parasitics its repairs did not reach the net::

    eco: before slew violations 3, capacitance violations 0
    eco: 0 slew threshold swaps
    [INFO RSZ-0034] Found 1 slew violations.
    eco: after repair_design slew violations 3, capacitance violations 0
    [INFO RSZ-0032] Inserted 2 hold buffers.

repair_design finds one violating net and leaves its 3 pins over the limit, so repeating the stage alone would not
have closed the release; the net's driver, a scan flop's QN that feeds a hold buffer and the next flop's scan input,
needs a look of its own (its wire, and the hold buffer that the repair put on it).

Targets against measured results (r18)
--------------------------------------

::

    target                               limit                              r18
    peak lookup rate                     at least 25.6 G lookups/s          25.6 (bench, workload)
    conflict-free latency                at most 10 cycles                  8
    clock at SS                          1.25 ns, 35 ps setup uncertainty   +25.8 ps setup slack
    hold at SS and FF                    8 ps uncertainty                   +1.3 ps at FF, +26.8 ps at SS
    slew at every corner                 0.32 ns                            3 pins over at SS (0.3714 ns), misses
    capacitance                          Liberty and SDC limits             0 over (19.92 fF against 23.04 fF)
    port register skew (clk)             62.5 ps                            42.4 ps at SS, 39.6 ps at FF
    clock pin slew at TT                 60 ps                              47.1 ps
    detailed routing                     no violation                       0
    global route overflow                none                               77 gcell edges (open)
    DRC, LVS                             stock classes only, clean          pass, pass
    static IR drop                       3% a rail                          VDD 1.17%, VSS 1.01% (estimates)
    power at TT, workload                (no limit)                         56.74 mW (estimate)
    synthesized instances                at most 100,000                    48,309 (48,293 standard, 16 SRAMs)
    banned cells, SLVT share             0, at most 25%                     0 on every netlist, 20.8% to 16.0%
    line and branch coverage             90% each                           99.5% and 99.4%
    mutants caught                       26 of 30, 14 of 20 in control      29 of 30 (1 set aside), 19 of 20

Timing by mode and corner
-------------------------

Sign-off's worst slack (ns)::

    mode    corner   setup      hold       output setup   output hold
    func    SS       0.025841   0.026769   0.26926        0.089573
    func    TT       0.20317    0.015484   0.36991        0.059843
    func    FF       0.30264    0.001322   0.42817        0.041861
    shift   SS       0.65162    0.026769   5.5085         0.089573
    shift   TT       0.83928    0.015484   5.5892         0.059843
    shift   FF       0.94598    0.001322   5.6329         0.041861

Worst setup in func at SS: ``req_valid`` to the enable of ``gather_pipe.u_queue.g_entry[3].u_gate.icg_group28``.
Worst hold in func at FF: ``gather_pipe.u_banks.g_bank[10].chip_enable`` to the SRAM's ``ce_in``.

Power and IR::

    power total     56.74 mW on the run test=workload, mode func, corner TT (banks 36.83 mW)
    drop/VDD        1.1701 % (at most 3), 8.19 mV at clkbuf_2_0_0_clk_regs (69.822, 24.3)
    drop/VSS        1.0083 % (at most 3), 7.06 mV at clkbuf_4_11_0_clk (156.06, 42.93)

DRC and LVS::

    drc deck       ran 258 rules; 35,447 markers lie in 16 rules that stock blocks break too, and are not judged
                   (the deck ran on 61 of the die's 304 windows)
    lvs shorts     0 shorts
    lvs opens      0 of 63649 nets open

Each netlist
------------

From ``scripts/cell_report.py`` in the run::

    netlist                       standard cells   banned   Vt mix (R, L, SL)        SLVT
    synthesis (1_2_yosys.v)       48,293           0        27,724 10,522 10,047     20.8%
    placement (3_place.odb)       55,709           0        33,341 12,409  9,959     17.9%
    clock tree (4_cts.odb)        59,535           0        36,471 13,083  9,981     16.8%
    global route (5_1_grt.odb)    62,538           0        39,222 13,320  9,996     16.0%
    routed (5_route.odb)          62,538           0        39,222 13,320  9,996     16.0%
    post-route stage (5_route)    62,539           0        39,221 13,319  9,999     16.0%
    final (6_final.odb)           62,539           0        39,221 13,319  9,999     16.0%

Own checks and views
--------------------

The floorplan check passed 11 of 11, the M7 check found no shape on a reserved track, the scan shift simulation
shifted through all 8 chains, and the four-state reset check passed with the core reset released after 24 and after
3 cycles. The views check passed 26 of 26 and failed each of its six planted faults; the model arcs agree with the
routed database within 2.23 ps at SS and 1.92 ps at FF (scan_out[5], clock to output). ``make handoff`` collected the
views and the reports into build/handoff (509 MB). runs/signoff.csv, the README's table and runs/layout.png stay
r17's, the run that passed.

Open
----

- Slew at SS on one scan net (3 pins): the release is not signed off. A second round of the stage's repairs on the
  true parasitics did not mend the net (trial above); its cause on that net is still to be found, and then a new
  release run.
- Global route's overflow, 77 gcell edges, the project's own row in signoff/pending.
- Run-to-run differences from global route on at a fixed thread count.
