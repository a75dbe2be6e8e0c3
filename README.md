# Grimma-TLU

Signed off. Release 1.2 (commit 6c19aae) was built from an empty build folder in a fresh checkout (release run r20),
its own checks passed, and sign-off on that build gave SIGNOFF PASS with --record and with --release (see Release
1.2 below). Release 1.1 (commit 527e48f, run r19) was signed off too, with 1.2 ps of hold at FF.

Grimma-TLU is a 32-lane table-lookup gather unit for a camera SoC's vision DSP. Each gather carries 32 indices of
13 bits, and the unit returns 32 entries of 16 bits from tables held in sixteen 256x32 SRAM banks, stored once or in
4 or 16 copies. A conflict detector and a one-cycle replay loop serve every lane that shares a bank word by broadcast
and replay the rest. Tables are filled from a 128-bit AXI4-Stream, and an APB port holds the mode and the counters.
It is one flat hard macro on ASAP7 at 800 MHz, built with a yield-approved subset of the cell library.

![r20 routed layout: cells, the sixteen SRAM banks and the M6 and M7 wiring](runs/layout.png)

## Release 1.2

Release 1.2 is commit 6c19aae. Its release run r20 (runs/r20_release_1_2.rst) was ``make signoff FLOW_CORES=12
SIGNOFF_CORES=12 SIGNOFF_FLAGS=--record`` in a fresh worktree with an empty build folder, 22:16 UTC on 2026-12-23 to
00:49 UTC on 2026-12-24. The make started at commit 821a152, and the two commits after it, which change only the
post-route stage and the documents, were in place before the make reached that stage, so every step ran on the
inputs of 6c19aae. Sign-off with --record gave SIGNOFF PASS (28 passed), and sign-off with --release on the
unchanged build gave:

    SIGNOFF PASS grimma_tlu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

| target | limit | r20 (release run) |
|---|---|---|
| core clock at SS | 1.25 ns, 35 ps setup uncertainty | +27.2 ps |
| hold at SS and FF | 8 ps uncertainty | +6.3 ps at FF, +31.4 ps at SS |
| slew at every corner | 0.32 ns | passes, 0.297 ns worst at SS |
| capacitance | Liberty and SDC limits | passes, 20.26 fF against 23.04 fF |
| port register skew | 62.5 ps from the mean | passes: 43.3 ps at SS, 40.6 ps at FF; clock pin slew 47.8 ps at TT |
| detailed routing | no violation | 0 after the main routing (iteration 12) and after the post-route stage |
| global route overflow | none | 77 gcell edges (open, the project's own row) |
| DRC, LVS | no class beyond a stock block's, clean | pass, pass |
| static IR drop | 3% a rail | VDD 1.17%, VSS 1.01% (estimates) |
| power at TT, workload | (none) | 56.74 mW (estimate) |
| banned cells, SLVT share | 0 on every netlist, at most 25% | 0 on all seven netlists; SLVT 20.8% at synthesis to 16.0% final |
| peak lookup rate, latency | at least 25.6 G lookups/s, at most 10 cycles | 25.6, 8 (bench) |
| coverage, mutants | 90% each; 26 of 30, 14 of 20 | 99.5% and 99.4%; 30 of 30 (2 set aside), 19 of 20 |
| hand-off views | arcs within 5 ps | 26 of 26, worst 1.89 ps |

Release 1.2 differs from release 1.1 in the post-route stage only. Once a new cell leaves nets without wires, the
changed nets are timed on placement wires until the next extraction, hold is repaired to 6 ps in place of 2 ps, and
a second round is kept only when it is not worse than the first (design review PS-13 to PS-22). In r20 the stage put
its first limit buffer in a full run, on a bank's write data net, and the placement-wire timing showed hold at +4.1 ps
behind it, which the hold repair took to +6.4 ps. Sign-off read hold +6.3 ps at FF against r19's +1.2 ps. Part of
that gain is global route's run-to-run variation (the router's own database read hold +5.1 ps in r20, +1.6 ps in
r19). No second round was due. A trial on r20's database under a tighter slew limit ran one, which broke setup, and
the stage kept the first round (runs/r21).

## Targets and results

The figures below come from the release run r20 (runs/r20_release_1_2.rst) unless a row names another run. Global
route's overflow (77 edges) stays open in signoff/pending as the project's own row, after four attempts; detailed
routing clears it.

The RTL was frozen at commit f0af422 and changed since only to guard the order of the two resets (commits 9018083 and
bcf087c): 48,293 standard cells and 16 SRAM macros at synthesis, and a die of 184.896 x 154.170 um (46.3% starting
utilization at 1.2:1), as the specification's Floorplan section derives. r20's sign-off with --record took 22
minutes, and runs/signoff.csv holds its figures. The SRAM has only a typical-corner view, so every timing, power and IR figure
through a bank is an estimate.

| target | limit | measured | run |
|---|---|---|---|
| peak lookup rate | at least 25.6 G lookups/s | 25.6 | signoff bench, workload run (r20) |
| conflict-free latency | at most 10 cycles | 8 | signoff bench, workload run (r20) |
| core clock at SS, 0.63 V, 100 C | 1.25 ns, 35 ps setup uncertainty | +27.2 ps (signoff slack; r17: +34.8 ps, r18: +25.8 ps, r19: +27.4 ps) | runs/r20 |
| hold at SS and FF | 8 ps uncertainty | +6.3 ps at FF, +31.4 ps at SS (signoff; r17: +5.1 ps at FF, r18: +1.3 ps, r19: +1.2 ps) | runs/r20 |
| synthesized instances | at most 100,000 (planned 50,000) | 48,309 (48,293 standard, 16 SRAMs) | runs/r20 |
| standard cells after the clock tree | about 50,000 | 59,535, after global route 62,537, final 62,542 | runs/r20 |
| banned cells | 0 on every netlist | 0 at synthesis, placement, tree, global route, route, post-route stage and final | scripts/cell_report.py, runs/r20 |
| SLVT share | at most 25% | 20.8% synthesis, 17.9% placement, 16.8% tree, 16.0% global route, route, post-route stage and final | scripts/cell_report.py, runs/r20 |
| outline | 1.2:1 from 46% starting utilization, fixed at RTL freeze | 184.896 x 154.170 um die, 46.3% | scripts/check_floorplan.py (r20) |
| scan | 8 chains | 8 chains of 1,002 or 1,003 flops, stitched by clock branch | scripts/scan_shift_sim.py (r20) |
| line and branch coverage | 90% each | 99.5% and 99.4% | signoff coverage (r20) |
| mutants caught | 26 of 30, 14 of 20 in control | 30 of 30 (2 set aside), 19 of 20 | signoff mutants (r20) |
| global route overflow | none | 77 gcell edges after ten iterations, at the band-facing pin-edge corners of banks 5, 6, 13 and 14 (r17 to r19: 77) | runs/r17, runs/r20 |
| detailed routing | no violation | 0 after the main routing (iteration 12) and 0 after the post-route stage; sign-off's routing check passes | runs/r20 |
| reserved M7 tracks | no block wire or via | none on r20's final database | scripts/check_m7.py, runs/r20 |
| slew and capacitance | Liberty and SDC limits | passes at every corner, worst slew 0.297 ns at SS against 0.32 ns, capacitance 20.26 fF against 23.04 fF | signoff electrical, runs/r20 |
| clock gates | enables timed against a clock close to their registers' | 716 gates, each 20.7 to 52.4 ps ahead of its registers at SS | make clock-report, runs/r17 |
| hold buffers | a small share of the 7,936 flops | 4,413 before routing: 1,845 after the tree (26 SRAM, 146 scan, 1,673 functional) and 2,568 more at global route's 15 ps margin; none in the post-route stage | make clock-report, runs/r17 |
| port register skew | 62.5 ps from the mean | passes: 43.3 ps at SS, 40.6 ps at FF; clock pin slew 47.8 ps at TT against 60 ps | signoff clocks, runs/r20 |
| DRC | no class beyond a stock block's | passes | signoff drc, runs/r20 |
| LVS | clean | passes | signoff lvs, runs/r20 |
| static IR drop | 3% a rail | passes: VDD 1.17%, VSS 1.01%; 56.74 mW (estimates) | signoff ir, power, runs/r20 |
| M8 and M9 only for power | no signal above M7 | passes (r20) | signoff routing |
| hand-off views | model arcs within 5 ps of the block's timing | 26 of 26 items pass; worst arc 1.89 ps from the routed database | scripts/check_views.py, runs/r20 |

## Status

Signed off at release 1.2 (commit 6c19aae, release run r20). Closed: specification, reference model, protocol
models, RTL with the reset-order guard, testbench with coverage and mutants, approved cell list with its report,
constraints for func and shift, floorplan with the frozen outline, pins, M7 reservation, scan chains, placement, the
clock tree's checks, timing at both corners in both modes, slew and capacitance, detailed routing, GDS, LVS, DRC,
IR drop, the hand-off views and their check, and CI from an empty build folder (7 min 52 s at commit ca05569, all
eight steps passing; the bad inputs have since gained the grid hook's case, 36 s).

Open: global route's overflow, 77 gcell edges at the band-facing corners of the SRAM pin edges, the project's own
row in signoff/pending after four attempts (runs/r07, r11, r13); detailed routing clears it. The run-to-run
differences from global route on, which left the router's hold at FF between +1.6 and +5.1 ps (r17 to r20); the
post-route stage now repairs hold to 6 ps. The post-route stage's remaining weaknesses (design review PS-14 to PS-16 and PS-20 to
PS-24); its second round has run only in a trial (runs/r21).

Known weaknesses:

- The sign-off bench cannot set power-up values (it starts from zeros and may not reach inside the design), and
  sign-off's mutant check proves a mutant harmless from a start of zeros. A lost reset that shows only from another
  power-up state is therefore found only by the reset-order simulation, which sets the registers it names (the reset
  synchronisers and registers, the port registers behind req_ready, fill_tready, rsp_valid and apb_pready, and the
  MODE and FILL_BASE transfer) and leaves every other register unknown, as Icarus starts it. Icarus takes an unknown
  condition as false, so a lost reset elsewhere can go unseen.
- One control mutant survives the bench in r19's and r20's draw, an early drop of the MODE handshake request (the core's
  reset synchroniser stuck at 1 in the request-drop logic), and no behaviour that the specification fixes can see it:
  it only shortens wait states that the interface leaves free. An earlier draw also left bank 7's data register
  loading on a cycle it was not read, whose value is only used after a read, when it is the same.
- A core reset (rst_n) must last two pclk cycles, not only three clk cycles, whenever a core register read can be
  open (Grimma-TLU interface, Resets, and specification, Known limitation). No test covers a shorter one.
- The free-running tree's leaves are not balanced to one another. In r16 one level-2 net reached eight leaf buffers
  57 to 82 um away, whose registers were clocked about 90 ps after the other leaves' at SS (design review PS-2). The
  tree builder's -balance_levels left the tree unchanged and -distance_between_buffers 30 widened the flops' arrival
  spread (runs/r16). In r16 the port registers on those leaves stayed within their 62.5 ps limit by 4 ps at FF; in
  r17, on a different placement and tree, no port register is more than 43.7 ps from the mean (not re-measured per
  leaf).
- The SRAM clocks are aimed 45 ps ahead of their bank's address register; r17's tree put the SRAM clock pins between
  274.9 and 319.8 ps at SS (r16: 266.4 to 338.1 ps). Their taps on the free-running tree add load after the gate
  balancing, which can move the registers below by several ps (review finding CR-3), and the balancing can leave
  branches about 25 ps apart where 12 ps is intended (CR-4).
- setup's worst path at SS runs into a clock gate's enable: from the req_valid input into a queue entry's gate with
  27.2 ps to spare in r20 (r17: 34.8 ps), and in r16 from the replay loop (u_scheduler.remaining) into a conflict lane's gate with
  18.3 ps; the gates take their clock about 34 ps ahead of their registers.
- Global route's hold repair stalls on a few scan inputs of synchroniser first stages and keeps adding buffers while
  its total slack barely moves: in r15 most of its 7,268 buffers came after the total had fallen from -5,112 to
  -783 ps (runs/r15). The post-route stage repairs what is left on the extraction.
- The post-route stage judges its repairs on the router's extraction, which still holds the old wires of the nets it
  changes. It runs a second round when its own extraction shows a slew, capacitance or hold miss, and nothing repairs
  after that round (design review PS-5). In the release run r18, before the second round and the driver buffers, this
  left 3 slew pins at SS on one scan net, and sign-off failed. No full run has needed the second round. In a trial on
  r20's routed database under a tighter slew limit (runs/r21) it ran, broke setup (-4.53 ps), and the stage kept the
  first round (design review PS-17). The trial also showed that placement wires understate the routed slew of changed
  nets (PS-23) and that nothing checks setup before a limit or hold buffer goes in (PS-24). A buffer is
  timed at its driver's pin, not where legalisation puts it (PS-20), and a buffer's own capacitance limit is not
  checked before it goes in (PS-16). In r16, r17, r19 and r20 the stage's extraction met setup and hold (r20: +27.7
  and +6.3 ps, against sign-off's +27.2 and +6.3 ps).
- Threshold swaps cannot run in global route's repair: the resizer's hold repair after them stopped with EST-0104
  (inconsistent parasitics state) in three trials (runs/r14). After replace_cell, report_worst_slack gave a stale
  -870.6 ps until the delays were invalidated; eco_vt_swap.tcl invalidates them after each pass.
- Of r13's hold buffers before routing, 1,831 lie on the input ports' paths (about three on each input bit), because
  the port budgets let an input change at the mean clock arrival and the registers behind it are clocked up to 25 ps
  later with 5% late derate. The scan chains are stitched by branch before the tree, not by leaf after it.
- Global route ends with overflow at the band-facing pin-edge corners of banks 5, 6, 13 and 14 (89 edges in r13 and
  r14, 95 in r15, 94 in r16, 77 in r17 to r20), after four different attempts; detailed routing clears it (r20: no
  violation after iteration 12).
- Two runs of the same flow inputs at 12 threads are not alike. r17 and r18 had the same cells, connections and
  locations through the tree, and global route then ended with 735,769 and 735,774 vias and 4,413 and 4,420 hold
  buffers; r18's router database had 39 slew misses against r17's 6 (runs/r18). r19, on the same placement and tree,
  ended global route with 62,525 standard cells against 62,531 and 62,538 (runs/r19), and r20 with 62,537
  (runs/r20). The cause inside global route is not traced.
- The resizer's printed count of hold buffers can differ from the cells it leaves: 45 printed at r16's global route,
  where the database gained 2,779 (r17: 65 printed, 2,568 gained), and 187 against 1,730 on r08's database
  (runs/r12). The project counts hold buffers from the database.
- No placement check looks at the grid's pin strips (design review PG-1). The hook's stop on a rail that meets no
  strap of its net fires on a planted rail piece in `make bad-inputs` (tests/cases/grid_rail_without_strap.tcl).
- The boundary timing model's clock-to-output arcs leave out the wire between an output's driver and its pin. With
  the output buffers at their pins (commit b7e3e99) the arcs agree within 1.89 ps (r20); a buffer moved away from its
  pin would bring the error back.

## Use

The project needs OpenROAD-flow-scripts ($FLOW_HOME, platform asap7), Yosys with read_slang, OpenROAD, Verilator,
Icarus Verilog 13 or later (version 12 leaves the cell models' delayed nets undriven, and the reset check
refuses it), Python 3 and the `signoff` command, which is the project's sign-off. `make model` also needs rumur
(Debian package).

`.ci/run` installs make and python3 from Debian where they are missing. The test command, which CI runs on every
landing:

    make ci

It runs the reference model's unit tests, the reset-order simulation from both of its power-up states, `signoff run signoff/grimma_tlu.toml --only
lock,design,bench,coverage,mutants` beside the flow through global placement with the banned-cell and Vt report, the
floorplan check on the placed database, each own check on its planted bad input, the reset-order simulation on five
planted one-line RTL faults (tests/cases/reset_order_faults.py), and `signoff run --early` on the placed database. CI has the machine's 15 cores to itself, and the two long steps run side by side at 10 threads for
sign-off and 5 for the flow. From an empty build folder, .ci/run with an empty HOME passed in 7 min 52 s at commit
ca05569 (all eight steps, the machine otherwise idle), in 7 min 41 s at commit 124c0f7 while a flow run's global
route took one thread of the machine, in 7 min 13 s at commit
f2843d6 with the machine otherwise idle, in 13 min 43 s at commit 1041c29 while a flow run took up to 3 threads, and in 8 min 5 s at
commit 5a64d8b, the first with the planted RTL faults, with the machine otherwise idle; one step after another at 6
flow and 8 sign-off threads it had taken 1,986 s. The flow's own makefile runs one job at a time, since under make's
parallel jobs it stopped on the floorplan's SDC, which it makes without a rule of its own (the failure of the landing
before commit 1041c29).

| command | what it does |
|---|---|
| `make synth`, `make placement`, `make cts`, `make grt`, `make route`, `make final` | flow stages, each in a make of its own with the banned-cell and Vt report of its netlist; `make place` stops after global placement, as CI does |
| `make patch` | the post-route stage of make signoff on the router's database and its extraction: registers far from their leaf buffer moved to a nearer leaf, threshold swaps, the resizer's slew and hold repairs, a buffer at the driver of each net still over a limit, and the changed nets routed by an incremental global route and the detailed router over the whole database; a second round when its extraction still shows a slew or capacitance miss off the clock nets (ports included) or a hold miss, kept only when not worse than the first |
| `make signoff` | route, the post-route stage, finishing and GDS, the views, the own checks, the whole sign-off (`SIGNOFF_FLAGS=--record` renews runs/signoff.csv; sign-off takes `--release` only in a run of its own, after the record) and the hand-off folder with its views check |
| `make views`, `make views-check`, `make handoff` | hand-off views from the final database (GDS, abstract, a timing model for each corner, netlist, parasitics for each corner, the constraints of each mode), their check as the SoC reads them, and build/handoff with the sign-off reports |
| `make reset-order` | power-up with presetn at its shortest and rst_n released first (RTL simulation), from two sets of two-state power-up values: both sides out of reset, and every reset register with the port registers at 1; checks the reset order, the bundle the core takes, and req_ready, fill_tready, rsp_valid and apb_pready at the ports |
| `make reset-order-faults` | the reset-order simulation on each planted one-line RTL fault, which it must report (part of `make bad-inputs`) |
| `make clock-report` | the tree's arrivals at flops, gates and SRAM clock pins, and the hold buffers by the pins they drive |
| `make rc-correlation` | placement wire estimates against the extraction of the router's database, by net class |
| `make route-estimate` | global route of the global placement with a congestion report, to judge a floorplan; scripts/congestion_map.py draws a report |
| `make model` | Murphi models of the replay pipeline and the APB-to-core handshake (outside CI) |
| `make layout-image` | runs/layout.png from the final database (LAYOUT_ODB picks another) |

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file, top `grimma_tlu` |
| tb/ | self-checking testbench, twelve runs; the reset-order testbench and its cell models |
| model/ | Python reference model and its tests, Murphi models |
| doc/ | specification, interface, design review table, integration notes |
| flow/ | ORFS configuration, constraints, synthesis and floorplan hooks |
| scripts/ | own checks (cell list and Vt report, floorplan, M7 reservation, scan shift, four-state reset, hand-off views), the congestion picture, and keep_dates.py, which gives unchanged sources their dates back so that make rebuilds by content |
| signoff/ | sign-off configuration, locked limits, pending list |
| runs/ | run table and records |
| tests/cases/ | bad inputs for the own checks, one-line RTL faults for the reset-order testbench, and the bench's port faults |
