r20: release run of release 1.2 from a clean checkout
====================================================

The run r20 is the release run of release 1.2: ``make signoff FLOW_CORES=12 SIGNOFF_CORES=12
SIGNOFF_FLAGS=--record`` in a fresh worktree with an empty build folder, from 22:16 UTC on 2026-12-23 to 00:49 UTC
on 2026-12-24 (2 h 33 min), and then sign-off with ``--release`` on the unchanged build. Release 1.2 differs from
release 1.1 in the post-route stage only (design review PS-13 to PS-22):

- once a new cell leaves nets without wires, every net changed so far, and the hold repair's own changes, are timed
  on placement wires until the next extraction
- hold is repaired to 6 ps in place of 2 ps
- a limit buffer is chosen from BUFx4 to BUFx24, skipping the don't-use list, and a net between two synchroniser
  stages is left
- a second round is kept only when it is not worse than the first on routing violations, then negative slack, then
  limit violations

The make started at commit 821a152. Commits 5c3b90b and 6c19aae were made in the same worktree during global
route, and the make read them when it reached the post-route stage, whose recipe runs in a make of its own after
routing. Between 821a152 and 6c19aae only the stage's scripts, its part of flow/flow.mk and the documents differ, so
every step before the stage ran on the inputs of 6c19aae, and the stage, finishing, views, own checks and sign-off
ran on 6c19aae itself. Release 1.2 is therefore commit 6c19aae.

Verdict
-------

Sign-off with ``--record``: SIGNOFF PASS, 28 passed, and frozen, antenna, rebuilt, levels, faults and record not
applicable (00:25 to 00:47 UTC within the make). Sign-off with ``--release`` on the same build, 12 threads, 00:49 to
01:09 UTC (folder build/signoff_release), which compared the figures with the record that the first had written::

    SIGNOFF PASS grimma_tlu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Hold at FF went from +1.2 ps in r19 to +6.3 ps, and setup at SS stayed at +27.2 ps.

The stage
---------

The router left 7 slew pins and hold at +5.1 ps on its own extraction. The stage moved one register to a nearer
leaf, swapped 5 cells on hold paths to a slower flavour (hold +6.4 ps), and 3 slew drivers to a faster one, which
left one slew pin. repair_design did not clear it, so the stage put its first limit buffer in a full run::

    eco: _02572_, driven by gather_pipe.u_banks.g_bank[10].write_data[18]$_DFF_P_ (SDFHx1_ASAP7_75t_SL) at 1.035 of
         its slew limit, gets BUFx4_ASAP7_75t_SL eco_limit_buffer21611
    eco: 6 changed nets timed on placement wires
    eco: after buffers on nets over a limit: worst slack min 4.1

Timed on placement wires, the buffered path showed hold at +4.1 ps, under the 6 ps target, and the hold repair put
in 3 buffers (+6.4 ps). Before this release the buffered net would have been timed with no wire on the buffer side
(design review PS-13). The stage's detailed routing went from 194 violations to 0 at its sixth iteration (23:52 to
00:10). Its extraction read::

    eco_again: 0 slew and 0 capacitance violations, hold +6.34 ps, setup +27.70 ps: no further round

Sign-off read hold +6.341 ps at FF and setup +27.2 ps at SS, so the stage's extraction agreed with it within 0.5 ps.
No second round was due, so the choice between rounds was not exercised. That logic has been run only with stub
phases in the make recipe.

Against r19
-----------

::

    figure                               r19 (release 1.1)            r20 (release 1.2)
    standard cells after global route    62,525                       62,537 (1,725 hold buffers at global route)
    global route overflow                77                           77
    detailed routing                     0 at iteration 26, 71 min    0 at iteration 12, 51 min
    router's database: setup, hold       +27.3, +1.6 ps               +27.7, +5.1 ps
    router's database: slew misses       4                            7
    stage                                1 move, 2 slew swaps,        1 move, 5 hold and 3 slew swaps, 1 limit
                                         1 hold buffer                buffer, 3 hold buffers
    stage's extraction                   hold +1.17 ps                hold +6.34 ps, setup +27.70 ps
    sign-off setup at SS                 +27.4 ps                     +27.2 ps
    sign-off hold at FF                  +1.2 ps                      +6.3 ps
    worst slew at SS                     0.293 ns                     0.297 ns
    final standard cells                 62,526                       62,542

The router's hold (+5.1 against +1.6 ps) varies from run to run with global route, so part of the gain is that
variation. The stage's 6 ps target is what holds the result above 6 ps whatever the router leaves.

Timing and the rest
-------------------

Sign-off's worst slack (ns), from the run with ``--record``::

    mode    corner   setup      hold
    func    SS       0.027212   0.031378
    func    TT       0.20639    0.017993
    func    FF       0.30561    0.006341
    shift   SS       0.65362
    shift   FF                  0.006341

Worst setup in func at SS: ``req_valid`` to the enable of ``gather_pipe.u_queue.g_entry[3].u_gate.icg_group28``, as
in r19. Worst hold in func at FF: ``gather_pipe.u_banks.g_bank[9].write_data[8]`` to its SRAM's ``wd_in[8]``. Output
setup at SS +270.9 ps, output hold at FF +38.6 ps.

Other sign-off figures::

    slew           0 pins over; worst 0.2974 ns at SS (at most 0.32)
    capacitance    0 pins over; worst 20.26 fF at SS (at most 23.04)
    port skew clk  43.3 ps at SS, 40.6 ps at FF (at most 62.5); clock pin slew 47.8 ps at TT (at most 60)
    drop/VDD       1.1693 % (at most 3), 8.18 mV (estimate)
    drop/VSS       1.0101 % (at most 3), 7.07 mV (estimate)
    power total    56.74 mW on the run test=workload, mode func, corner TT (estimate)
    drc deck       ran 258 rules; 34,713 markers, all in classes that stock blocks break too
    lvs            0 shorts, 0 of 63,652 nets open
    coverage       99.46% lines, 99.35% branches
    mutants        30 of 30 (2 set aside), control 19 of 20

From ``scripts/cell_report.py``: 48,293 standard cells at synthesis (SLVT 20.8%), 55,709 after placement (17.9%),
59,535 after the tree (16.8%), 62,537 after global route and routing (16.0%), 62,542 after the stage and final
(16.0%), and no banned cell on any netlist. The floorplan check passed 11 of 11, the M7 check found nothing on a
reserved track, the scan shift simulation passed all 8 chains, and the four-state reset check passed. The views check
passed 26 of 26, with the model arcs within 1.89 ps of the routed database at SS and 1.66 ps at FF.

Open
----

- Global route's overflow, 77 gcell edges, the project's own row in signoff/pending.
- The second round and the choice between rounds did not run here.
- Global route still ends differently from run to run at a fixed thread count.
