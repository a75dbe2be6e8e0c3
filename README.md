# Grimma-TLU

Grimma-TLU is a 32-lane table-lookup gather unit for a camera SoC's vision DSP. Each gather carries 32 indices of
13 bits, and the unit returns 32 entries of 16 bits from tables held in sixteen 256x32 SRAM banks, stored once or in
4 or 16 copies. A conflict detector and a one-cycle replay loop serve every lane that shares a bank word by broadcast
and replay the rest. Tables are filled from a 128-bit AXI4-Stream, and an APB port holds the mode and the counters.
It is one flat hard macro on ASAP7 at 800 MHz, built with a yield-approved subset of the cell library.

![r15 routed layout: cells, the sixteen SRAM banks and the M6 and M7 wiring](runs/layout.png)

## Targets and results

Not signed off. The figures below come from r15 (runs/r15), ``make signoff`` with --record from an empty build folder
in a clean checkout of commit e8097d4: SIGNOFF FAIL, with hold missed by 21.4 ps at 5 scan inputs, 3 routing
violations at SRAM pins, 3 slew pins, 7 port registers 2.6 ps over their skew limit and 2 clock pins over their slew
limit, each with its row in signoff/pending; lvs and drc now pass. The flow has changed once since: output port buffers
placed at their pins (commit b7e3e99, for the views check's model arcs), run through global route in a trial but not
in a full run.

The RTL was frozen at commit f0af422 and changed since only to guard the order of the two resets (commits 9018083 and
bcf087c): 48,293 standard cells and 16 SRAM macros at synthesis, and a die of 184.896 x 154.170 um (46.3% starting
utilization at 1.2:1), as the specification's Floorplan section derives. r15's sign-off (21 minutes) passed 22
checks; it failed slack (hold), and lvs and drc only on their pending rows, which no longer failed and are now
removed. runs/signoff.csv holds this run's figures. The SRAM has only a typical-corner view, so every timing, power and
IR figure through a bank is an estimate.

| target | limit | measured | run |
|---|---|---|---|
| peak lookup rate | at least 25.6 G lookups/s | 25.6 | signoff bench, workload run (RTL of bcf087c) |
| conflict-free latency | at most 10 cycles | 8 | signoff bench, workload run (RTL of bcf087c) |
| core clock at SS, 0.63 V, 100 C | 1.25 ns, 35 ps setup uncertainty | +14.0 ps (signoff slack, r15; r14: +34.2 ps) | runs/r15 |
| hold at SS and FF | 8 ps uncertainty | -21.4 ps at FF, 5 scan inputs under one wide clock leaf net (signoff, r15; r14: +2.3 ps) | runs/r15 |
| synthesized instances | at most 100,000 (planned 50,000) | 48,309 (48,293 standard, 16 SRAMs) | runs/r15 |
| standard cells after the clock tree | about 50,000 | 60,072, after global route 67,689 | runs/r15 |
| banned cells | 0 on every netlist | 0 at synthesis, placement, tree, global route, route, after the patch and final (r15) | scripts/cell_report.py, runs/r15 |
| SLVT share | at most 25% | 20.8% synthesis, 17.8% placement, 16.6% tree, 14.7% global route, route, after the patch and at the end | scripts/cell_report.py, runs/r15 |
| outline | 1.2:1 from 46% starting utilization, fixed at RTL freeze | 184.896 x 154.170 um die, 46.3% | scripts/check_floorplan.py (r15) |
| scan | 8 chains | 8 chains of 1,002 or 1,003 flops, stitched by clock branch | scripts/scan_shift_sim.py (r15) |
| line and branch coverage | 90% each | 99.5% and 99.4% | signoff coverage (RTL of bcf087c) |
| mutants caught | 26 of 30, 14 of 20 in control | 29 of 30 (1 set aside), 19 of 20 | signoff mutants (RTL of bcf087c) |
| global route overflow | none | 95 gcell edges after ten iterations, at the band-facing pin-edge corners of banks 5, 6, 13 and 14 (r14: 89) | runs/r15 |
| detailed routing | no violation | 3 after iteration 30; sign-off's routing check 3 (2 M4 spacings, 1 M4 short at the pins of banks 6, 14 and 15; r14: 765) | runs/r15 |
| reserved M7 tracks | no block wire or via | none on r15's final database | scripts/check_m7.py, runs/r15 |
| slew and capacitance | Liberty and SDC limits | sign-off: 3 slew pins at SS over 0.32 ns (worst 0.482 ns at wire13808/A), no capacitance miss (r14: 6) | runs/r15 |
| clock gates | enables timed against a clock close to their registers' | 738 gates, each 20.7 to 50.9 ps ahead of its registers at SS | make clock-report, runs/r15 |
| hold buffers | a small share of the 7,936 flops | 9,297 before routing: 2,029 after the tree (81 SRAM, 214 scan, 1,734 functional) and 7,268 more at global route's 20 ps margin (4,815 of them on scan hops); none in the patch | make clock-report, runs/r15 |
| port register skew | 62.5 ps from the mean | 65.1 ps at SS at 7 of 2,649 port registers; 2 clock pins over 60 ps of slew at TT, worst 144.8 ps | signoff clocks, runs/r15 |
| DRC | no class beyond a stock block's | passes (r14: 104 markers) | signoff drc, runs/r15 |
| LVS | clean | passes (r14: 37 shorts) | signoff lvs, runs/r15 |
| static IR drop | 3% a rail | passes: VDD 1.12%, VSS 0.87%; 57.45 mW (estimates) | signoff ir, power, runs/r15 |
| M8 and M9 only for power | no signal above M7 | passes (r15) | signoff routing |
| hand-off views | model arcs within 5 ps of the block's timing | 24 of 26 items pass; rsp_valid's clock-to-output arcs 18 to 21 ps early in both models | scripts/check_views.py, runs/r15 |

## Status

Not signed off. Closed: specification, reference model, protocol models, RTL with the reset-order guard, testbench
with coverage and mutants, approved cell list with its report, constraints for func and shift, floorplan with the
frozen outline, pins, M7 reservation, scan chains, placement, GDS, LVS and
DRC, and CI from an empty build folder (7 min 13 s at commit f2843d6, all eight steps passing).

r15 made the post-route patch threshold swaps only, so that it routes nothing, and raised global route's margins to
20 ps of hold, 30% of slew and 20% of capacitance. Routing, LVS and DRC then came out clean but for the main
router's own 3 violations at SRAM pins: the patch's held-wire routing had been the cause of every routing, LVS and DRC
item in r12 to r14. The router's database met setup by 19.4 ps and missed hold by 21.4 ps at 6 endpoints, all scan
inputs; the swaps found no slower flavour on their paths, and sign-off's hold miss is the same.

The worst two hold misses are scan hops into synchroniser first stages on one leaf net of the free-running tree,
clknet_leaf_31_clk_regs, which the tree builder made with six registers near x = 21 um and two near x = 69 um. Its
leaf delay of 128.8 ps at FF clocks the capture register late, and the same net gives both clock pins over their slew
limit. A smaller cluster diameter for the builder removed such wide leaf nets but spread the flops' arrivals from 73
to 104 ps and added hold buffers (runs/r15), so it was not taken. A split that moved far registers to copies of their leaf buffer was tried, reviewed and withdrawn: on r15's
tree it did not move the worst hold endpoint's clock, and the copies delayed the other leaves under their parents
(runs/r15; design review, LS-1 to LS-5). Global
route's 20 ps hold margin made 7,268 hold buffers, most on scan hops, against 2,440 at r14's 15 ps.

The hand-off views are written one corner and mode a session, and scripts/check_views.py reads them back as the SoC
would. On r15's views its pin, M7, supply, constraint and GDS items and the input and insertion arcs passed (within
0.01 ps), and the clock-to-output arcs of rsp_valid failed, 18 to 21 ps early in both models against a 5 ps
tolerance. The cause is found: the placer left rsp_valid's output buffer 110 um from its pin, and the model holds
the buffer's delay over a lumped load without that wire's resistance. Commit b7e3e99 puts every output buffer at its
pin (at most 2.7 um away after legalization, with no measurable cost through global route); no views check has yet
judged a database placed that way.

Open, with their rows in signoff/pending: slack (hold), routing (3), electrical (3 slew pins), clocks (port skew and
clock slew) and global route overflow. The release run is still to come.

Known weaknesses:

- Two mutants survive the bench, and no behaviour that the specification fixes can see either one: bank 7's data
  register loading on a cycle it was not read (its value is only used after a read, when it is the same), and an
  early drop of the MODE handshake request (it only shortens wait states that the interface leaves free).
- A core reset shorter than one pclk cycle, landing in the last two pclk cycles of a core register read, can reload
  the read word while the APB side samples it (Grimma-TLU specification, Known limitation). No test covers it.
- The SRAM clocks are aimed 45 ps ahead of their bank's address register; in r13 they came within 11 ps early and
  19 ps late of that after the tree (r12: up to 86 ps). Their taps on the free-running tree add load after the gate
  balancing, which can move the registers below by several ps (review finding CR-3), and the balancing can leave
  branches about 25 ps apart where 12 ps is intended (CR-4).
- The resizer's hold repair before routing judges setup on estimated parasitics. In r10's database it left nine hold
  buffers on the path from req_valid to u_queue.req_ready, which then missed setup by 171.4 ps while its hold slack
  at FF was +124 ps (runs/r10). With a 20 ps setup reserve for hold repair, r12's routed database missed setup by
  59.8 ps (r08 without it: 103.2 ps), but hold by 139.7 ps at 1,024 endpoints (r08: 82.0 ps at 1,135), all left to
  the timing patch (runs/r12).
- Hold repair after routing stops (RSZ-0064) at -45 ps on scan hops between a free-running and a gated clock branch
  (runs/r09). The stage's own touch-up in front of such endpoints was meant to keep 100 ps of setup slack, but its
  reserve was passed in seconds where the slack is read in ps, so it let every endpoint with any setup slack through
  (found while writing the patch stage; fixed, runs/r11). r10's database was made with the fault.
- The timing patch's buffer mode (PATCH_BUFFERS=1) routes its nets around held wires, which the router cannot move:
  in r12 its 2,630 nets left 220 router violations, most of them M2 shorts at the new cells' pins (runs/r12), and in
  r14 its 199 nets left 765 routing violations, 37 LVS shorts and 104 DRC markers (runs/r14). A detailed routing of
  the whole database with its wires kept grew to 27 GB at 4 threads a quarter of the way through its first iteration
  (runs/r13). The flow's patch is therefore threshold swaps only, and what they cannot mend stays a miss: in r15 hold
  at 5 scan inputs and 3 slew pins (runs/r15). A post-route stage that routes its buffers inside the detailed
  router's own session over the whole database has not been built.
- Threshold swaps cannot run in global route's repair: the resizer's hold repair after them stopped with EST-0104
  (inconsistent parasitics state) in three trials (runs/r14). After replace_cell, report_worst_slack gave a stale
  -870.6 ps until the delays were invalidated; eco_vt_swap.tcl invalidates them after each pass.
- Global route's hold margin makes most of the hold buffers: about 2,440 at 15 ps (r14, routed database within 6 ps
  of hold) and 7,268 at 20 ps (r15, 4,815 of them on scan hops, whose short wires the estimate gets nearly right).
  The hold buffers before routing are 1.17 a flop in r15, not the small share the closure aims for.
- One leaf net of the free-running tree (clknet_leaf_31_clk_regs in r15) reaches registers 48 um apart; its far
  registers are clocked late and miss clock slew, and two scan hops into synchroniser first stages miss hold under it
  (runs/r15). The tree builder's automatic clustering makes it. A cluster diameter of 25 um widened the flops' arrival
  spread instead, and moving far registers to copies of their leaf buffer was withdrawn after review (runs/r15;
  design review, LS-1 to LS-5). The worst hold miss is a scan hop whose launch register sits on another leaf net.
- The boundary timing model's clock-to-output arcs leave out the wire between an output's driver and its pin. In r15
  the output buffers stood up to 110 um from their pins and rsp_valid's arcs were 18 to 21 ps early; commit b7e3e99
  places them at their pins, and no full run has judged it yet.
- Of r13's hold buffers before routing, 1,831 lie on the input ports' paths (about three on each input bit), because
  the port budgets let an input change at the mean clock arrival and the registers behind it are clocked up to 25 ps
  later with 5% late derate. The scan chains are stitched by branch before the tree, not by leaf after it.
- Global route ends with overflow at the band-facing pin-edge corners of banks 5, 6, 13 and 14 (89 edges in r13 and
  r14, 95 in r15), after four different attempts; detailed routing clears all but 3 violations, at the pins of banks
  6, 14 and 15 in r15.
- The resizer's printed count of hold buffers can differ from the cells it leaves: 187 printed against 1,730 new cells
  on r08's database (runs/r12), 2,179 against 4,872 in one tree trial of r13, and 1,615 against 2,440 at r14's global
  route, while other runs agree. The
  project counts hold buffers from the database.
- A chunk's region is the box of its nets' pins and grows with its longest net: in r12 all three spanned the die's
  width, and each session held 42,576 to 58,786 nets (runs/r12); r14's one chunk spanned the whole die and held
  64,129.
- In sessions on a routed database, the resizer's repair_timing crashed in the global router's callbacks (signal
  11) after a buffer had been removed in the database, and with placement estimates under the extraction it stopped
  on EST-0104 (runs/r11). The patch therefore runs the resizer on the extraction first and makes its database-level
  edits after it; in that order it has not crashed (runs/r12).
- The patch's router (buffer mode) treats held nets as special wiring and did not apply M3's corner spacing against
  it: the patched database has 3 such violations that r10's did not (runs/r11).
- The patched database was read back from DEF, which drops the router's guides and the grid's supply connection
  rules; the merge session sets the rules again (without them 193,504 fill-cell supply pins were left on no net), and
  nothing after routing reads the guides.

## Use

The project needs OpenROAD-flow-scripts ($FLOW_HOME, platform asap7), Yosys with read_slang, OpenROAD, Verilator,
Icarus Verilog 13 or later (version 12 leaves the cell models' delayed nets undriven, and the reset check
refuses it), Python 3 and the `signoff` command, which is the project's sign-off. `make model` also needs rumur
(Debian package).

The test command, which CI runs on every landing:

    make ci

It runs the reference model's unit tests, the reset-order simulation, `signoff run signoff/grimma_tlu.toml --only
lock,design,bench,coverage,mutants` beside the flow through global placement with the banned-cell and Vt report, the
floorplan check on the placed database, each own check on its planted bad input, and `signoff run --early` on the
placed database. CI has the machine's 15 cores to itself, and the two long steps run side by side at 10 threads for
sign-off and 5 for the flow. From an empty build folder, .ci/run with an empty HOME passed in 7 min 13 s at commit
f2843d6 (all eight steps, the machine otherwise idle), and in 13 min 43 s at commit 1041c29 while a flow run took up
to 3 threads of the same machine; one step after another at 6
flow and 8 sign-off threads it had taken 1,986 s. The flow's own makefile runs one job at a time, since under make's
parallel jobs it stopped on the floorplan's SDC, which it makes without a rule of its own (the failure of the landing
before commit 1041c29).

| command | what it does |
|---|---|
| `make synth`, `make placement`, `make cts`, `make grt`, `make route`, `make final` | flow stages, each in a make of its own with the banned-cell and Vt report of its netlist; `make place` stops after global placement, as CI does |
| `make patch` | the post-route stage of make signoff on the router's database and its extraction: registers far from their leaf buffer moved to a nearer leaf, threshold swaps, the resizer's slew and hold repairs, and the changed nets routed by an incremental global route and the detailed router over the whole database |
| `make signoff` | route, the post-route stage, finishing and GDS, the views, the own checks, the whole sign-off (`SIGNOFF_FLAGS=--record` renews runs/signoff.csv) and the hand-off folder with its views check |
| `make views`, `make views-check`, `make handoff` | hand-off views from the final database (GDS, abstract, a timing model for each corner, netlist, parasitics for each corner, the constraints of each mode), their check as the SoC reads them, and build/handoff with the sign-off reports |
| `make reset-order` | power-up with presetn at its shortest and rst_n released first, from two-state power-up values (RTL simulation) |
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
| tests/cases/ | bad inputs for the own checks and the bench's port faults |
