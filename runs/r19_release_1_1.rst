r19: release run of release 1.1 from a clean checkout of commit 527e48f
=======================================================================

The run r19 is the release run of release 1.1: ``make signoff FLOW_CORES=12 SIGNOFF_CORES=12`` in a fresh checkout
of commit 527e48f with an empty build folder, from 17:01 to 19:46 UTC on 2026-12-23 (2 h 45 min). Release 1.1
differs from release 1.0 in the post-route stage, which now puts a buffer at the driver of each net that its
repairs leave over a limit and runs a second round when the extraction of its own output still shows a slew,
capacitance or hold miss (design review PS-5, PS-9 to PS-12), and in the pending list, which no longer holds the
slew row. An earlier start at commit ae9b798, whose stage stepped drivers up in drive instead, was stopped in
global route once a review had found that this would route a resized flop's clock leaf again after hold repair.

The make was given ``SIGNOFF_FLAGS="--record --release"``. Every step up to sign-off ran, the own checks passed,
and sign-off then stopped at once::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

So sign-off ran twice more on the same, unchanged build folder. With ``--record`` it ran at 12 threads from 20:16 to
20:38 UTC. That run was started by a dry run of the make (``make -n signoff`` with ``SIGNOFF_FLAGS=--record``), which
still runs the sign-off recipe's line because the line also calls make; the own checks on that line ran dry, and had
passed in the make before. With ``--release`` it ran at 12 threads from 20:38 to 21:11 UTC (folder
build/signoff_release), comparing the figures with the record that the first had just written. ``make handoff`` (views
check and hand-off folder) ran after the first. Nothing of the layout was built again.

Verdict
-------

Sign-off with ``--record`` (report.json of build/signoff/grimma_tlu): verdict PASS, 28 checks passed, and frozen,
antenna, rebuilt, levels, faults and record not applicable. Sign-off with ``--release``::

    SIGNOFF PASS grimma_tlu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every slew item passes at every corner in both modes. The worst slew pin is a clock gate's scan enable,
``gather_pipe.u_conflict.g_lane[29].u_gate.icg_group16/SE``, at 0.293 ns against 0.32 at SS.

From global route to the stage
------------------------------

Synthesis, placement and the tree gave the same cell counts as r17 and r18. Global route again ended apart from
both, with 62,525 standard cells (r17 62,531, r18 62,538) and the same 77 overflowing gcell edges::

    figure                              r17                  r18                  r19
    router violations by iteration      0 at iteration 21    0 at iteration 13    35,661, 13,001, 13,016, 1,024, 264,
                                                                                  ... 1 from 15 to 25, 0 at 26
    detailed routing time               55 min               46.5 min             71 min
    router's database: setup, hold      +34.1, +5.1 ps       +26.7, +4.6 ps       +27.3, +1.6 ps
    router's database: slew misses      6                    39                   4
    stage: leaf moves, swaps, buffers   1, 4 slew, 1         1, 5 slew, 1         1, 2 slew, 0 limit buffers, 1 hold
    stage's extraction                  0 slew, hold +2.1    3 slew, hold +1.3    0 slew, hold +1.2, no second round
    sign-off setup at SS                +34.8 ps             +25.8 ps             +27.4 ps
    sign-off hold at FF                 +5.1 ps              +1.3 ps              +1.2 ps
    sign-off slew at SS                 none over            3 pins over          none over (0.293 ns worst)

In r19 the stage's two slew threshold swaps cleared the router's 4 slew pins, repair_design then found nothing, so
no net got a limit buffer, and the stage's detailed routing went from 57 violations to 0 in two iterations (stage
19:03 to 19:34). Its extraction read 0 slew and 0 capacitance pins and hold +1.17 ps, so eco_again.py called no
second round::

    eco_again: 0 slew and 0 capacitance violations, hold +1.17 ps: no further round

The new parts of the stage, the limit buffers and the second round, therefore had nothing to do in this run and are
still tried only on a routed gcd database. Hold at FF has 1.2 ps of slack, on the bank 11 chip enable into its SRAM
(r18: bank 10, +1.3 ps), so a run that ends a few picoseconds worse would miss it.

Targets against measured results (r19)
--------------------------------------

::

    target                               limit                              r19
    peak lookup rate                     at least 25.6 G lookups/s          25.6 (bench, workload)
    conflict-free latency                at most 10 cycles                  8
    clock at SS                          1.25 ns, 35 ps setup uncertainty   +27.4 ps setup slack
    hold at SS and FF                    8 ps uncertainty                   +1.2 ps at FF, +23.9 ps at SS
    slew at every corner                 0.32 ns                            0 over (0.293 ns at SS)
    capacitance                          Liberty and SDC limits             0 over (20.36 fF against 23.04 fF)
    port register skew (clk)             62.5 ps                            42.3 ps at SS, 39.6 ps at FF
    clock pin slew at TT                 60 ps                              47.7 ps
    detailed routing                     no violation                       0
    global route overflow                none                               77 gcell edges (open)
    DRC, LVS                             stock classes only, clean          pass, pass
    static IR drop                       3% a rail                          VDD 1.17%, VSS 1.00% (estimates)
    power at TT, workload                (no limit)                         56.74 mW (estimate)
    synthesized instances                at most 100,000                    48,309 (48,293 standard, 16 SRAMs)
    banned cells, SLVT share             0, at most 25%                     0 on every netlist, 20.8% to 16.0%
    line and branch coverage             90% each                           99.5% and 99.4%
    mutants caught                       26 of 30, 14 of 20 in control      30 of 30 (2 set aside), 19 of 20

Timing by mode and corner
-------------------------

Sign-off's worst slack (ns), from the run with ``--record``::

    mode    corner   setup      hold
    func    SS       0.027411   0.023902
    func    TT       0.20543    0.012745
    func    FF       0.30447    0.001167
    shift   SS       0.65374    0.023902
    shift   TT       0.83961    0.012745
    shift   FF       0.94849    0.001167

Worst setup in func at SS: ``req_valid`` to the enable of ``gather_pipe.u_queue.g_entry[3].u_gate.icg_group28``.
Worst hold in func at FF: ``gather_pipe.u_banks.g_bank[11].chip_enable`` to the SRAM's ``ce_in``. Output setup at SS
+266.1 ps, output hold at FF +39.4 ps.

Power and IR::

    power total     56.74 mW on the run test=workload, mode func, corner TT (banks 36.83 mW)
    drop/VDD        1.1654 % (at most 3), 8.16 mV at clkbuf_2_0_0_clk_regs (69.822, 24.3)
    drop/VSS        0.99657 % (at most 3), 6.98 mV at clkbuf_4_11_0_clk (156.06, 42.93)

DRC and LVS::

    drc deck       ran 258 rules; 34,445 markers lie in 16 rules that stock blocks break too, and are not judged
                   (the deck ran on 61 of the die's 304 windows)
    lvs shorts     0 shorts
    lvs opens      0 of 63636 nets open

Each netlist
------------

From ``scripts/cell_report.py`` in the run::

    netlist                       standard cells   banned   Vt mix (R, L, SL)        SLVT
    synthesis (1_2_yosys.v)       48,293           0        27,724 10,522 10,047     20.8%
    placement (3_place.odb)       55,709           0        33,341 12,409  9,959     17.9%
    clock tree (4_cts.odb)        59,535           0        36,471 13,083  9,981     16.8%
    global route (5_1_grt.odb)    62,525           0        39,209 13,320  9,996     16.0%
    routed (5_route.odb)          62,525           0        39,209 13,320  9,996     16.0%
    post-route stage (5_route)    62,526           0        39,209 13,320  9,997     16.0%
    final (6_final.odb)           62,526           0        39,209 13,320  9,997     16.0%

Own checks and views
--------------------

The floorplan check passed 11 of 11, the M7 check found no shape on a reserved track, the scan shift simulation
shifted through all 8 chains, and the four-state reset check passed with the core reset released after 24 and after
3 cycles. The views check passed 26 of 26 and failed each of its six planted faults; the model arcs agree with the
routed database within 1.84 ps at SS and 1.62 ps at FF (scan_out[5], clock to output). ``make handoff`` collected the
views and the reports into build/handoff (509 MB). runs/signoff.csv, runs/layout.png and the README's tables are
r19's.

Open
----

- Global route's overflow, 77 gcell edges, the project's own row in signoff/pending.
- Run-to-run differences from global route on at a fixed thread count. Hold at FF ended at +5.1, +1.3 and +1.2 ps
  in r17, r18 and r19.
- The stage's limit buffers and second round did not run here (design review PS-13 to PS-16 list their known
  weaknesses).
