# Grimma-TLU

Grimma-TLU is a 32-lane table-lookup gather unit for a camera SoC's vision DSP. Each gather carries 32 indices of
13 bits, and the unit returns 32 entries of 16 bits from tables held in sixteen 256x32 SRAM banks, stored once or in
4 or 16 copies. A conflict detector and a one-cycle replay loop serve every lane that shares a bank word by broadcast
and replay the rest. Tables are filled from a 128-bit AXI4-Stream, and an APB port holds the mode and the counters.
It is one flat hard macro on ASAP7 at 800 MHz, built with a yield-approved subset of the cell library.

![routed layout, cells with M6 and M7](runs/layout.png)

## Targets and results

The RTL is frozen (commit f0af422): 48,297 standard cells of 6,920 um2 and 16 SRAM macros at synthesis, and a die of
184.896 x 154.170 um (46.3% starting utilization at 1.2:1), as the specification's Floorplan section derives. The
routed figures come from the first routed database (runs/r08) and the full sign-off run on it, made by make route and
make final with the flow of commit d000877, before the post-route repair stage, which has not yet ended in a
database (runs/r09). The grid's V8 figures come from that database with the grid fix of commit a4dda5c applied to it
(runs/r09). The SRAM has only a typical-corner view, so
every timing, power and IR figure through a bank is an estimate.

| target | limit | measured | run |
|---|---|---|---|
| peak lookup rate | at least 25.6 G lookups/s | 25.6 | signoff bench, workload run |
| conflict-free latency | at most 10 cycles | 8 | signoff bench, workload run |
| core clock at SS, 0.63 V, 100 C | 1.25 ns, 35 ps setup uncertainty | -103.3 ps on the routed database before post-route repair (38 endpoints); +7.4 ps after the tree on placement parasitics | signoff slack, runs/r08 |
| hold at SS and FF | 8 ps uncertainty | -82.0 ps at SS (47 endpoints), -71.7 ps at FF (206 endpoints), routed, before post-route repair | signoff slack, runs/r08 |
| synthesized instances | at most 100,000 (planned 50,000) | 48,313 | runs/r06 |
| instances after the clock tree | about 50,000 | 64,789 (59,877 standard, 4,896 taps, 16 SRAMs) | runs/r07 |
| banned cells | 0 on every netlist | 0 (synthesis, placement, clock tree, route, final) | scripts/cell_report.py |
| SLVT share | at most 25% | 23.0% synthesis, 21.5% placement, 18.7% after the tree and after routing | scripts/cell_report.py |
| outline | 1.2:1 from 46% starting utilization, fixed at RTL freeze | 184.896 x 154.170 um die, 46.3% | scripts/check_floorplan.py |
| scan | 8 chains | 8 chains of 1,001 or 1,002 flops, stitched by clock branch | scripts/scan_shift_sim.py |
| line and branch coverage | 90% each | 99.5% and 99.4% | signoff coverage |
| mutants caught | 26 of 30, 14 of 20 in control | 29 of 30 (1 set aside), 19 of 20 | signoff mutants |
| global route overflow | none | 885 gcell edges after ten iterations, left to the detailed router | runs/r08 |
| detailed routing | no violation | 20 router violations after iteration 20 (from 35,677), all at the east pair's pin edge | runs/r08, signoff routing |
| reserved M7 tracks | no block wire or via | none on the routed database | scripts/check_m7.py, runs/r08 |
| slew and capacitance | Liberty and SDC limits | 11,346 pins over the slew limit at SS before post-route repair; 4 scan inputs with no port buffer | signoff electrical |
| port register skew | 62.5 ps from the mean | 103 ps on 8 of 2,646 (u_queue.write_select) | signoff clocks |
| DRC | no class beyond a stock block's | none beyond a stock block's on 61 of 304 windows, with the grid fix on r08's database (r08: 1,704 V8 spacing and 3,235 V8 width markers) | signoff drc, runs/r09 |
| LVS | clean | 4 shorts (the router's) | signoff lvs |
| static IR drop | 3% a rail | 1.49% (10.4 mV) on VDD, 0.73% on VSS at TT with the grid fix, 55.3 mW of which 36.9 mW in the SRAMs (estimate) | signoff ir, power, runs/r09 |
| M8 and M9 only for power | no signal above M7 | 39,348 um of signal wire on M7, none above | signoff routing |

## Status

Not signed off. Closed: specification, reference model, protocol models, frozen RTL, testbench with coverage and
mutants, approved cell list with its report, constraints for func and shift, floorplan with the frozen outline, pins,
M7 reservation, scan chains, placement, the clock tree, global and detailed routing to a database and GDS, and the
full sign-off run on it (runs/r08). On the routed database the scan shift simulation, the four-state reset check
and the M7 check pass, and sign-off passes equivalence, the RTL match, structure, crossings, placement, macros, grid,
antenna, power, IR drop, corners, parasitics, the constraint checks, the bench on the final netlist and coverage.
Open, each in signoff/pending with its figure: 20 router violations at the east pair's pin edge (and the 4 LVS shorts
they make), post-route timing and slew, the scan inputs' port buffers, port register skew and clock slew on a few
pins, and the post-route repair stage. That stage repairs in 11 minutes (with buffers at the scan inputs, clock
buffers for the 16 registers far from their leaf, and hold buffers after the resizer), then removes every wire and
routes the repaired netlist again. Run in full for the first time (runs/r10), its global route took 17 minutes and
its detailed routing took 5 h 50 min to iteration 20 and ended at 166 violations (r08: 20), nearly all at the same
corner of bank 6's pin edge. Its own extraction reads setup -159.7 ps on one port path through nine hold buffers
(u_queue.req_ready from req_valid), hold -50.0 ps and 1,170 slew violations (r08: 11,346). Sign-off has not run on
that database, and `make signoff` has still not run end to end. The power grid's V8 markers are gone: with the grid fix
applied to r08's database, the DRC deck finds nothing beyond a stock block's, and grid, IR drop and power pass
(runs/r09). make views wrote the hand-off views from this database in 5 minutes: GDS, the abstract (184.896 x 154.17 um,
1,214 pins), a timing model for the slow and the fast corner (each from a session of its own; rsp_valid's clock to
output is 871 ps slow and 502 ps fast at the smallest load), netlist, SPEF and SDC. No top has read them yet, and they
come from the database before post-route repair.

Known weaknesses:

- Two mutants survive the bench, and no behaviour that the specification fixes can see either one: bank 7's data
  register loading on a cycle it was not read (its value is only used after a read, when it is the same), and an
  early drop of the MODE handshake request (it only shortens wait states that the interface leaves free).
- A core reset shorter than one pclk cycle, landing in the last two pclk cycles of a core register read, can reload
  the read word while the APB side samples it (Grimma-TLU specification, Known limitation). No test covers it.
- At power-up the core relies on an order of the resets: rst_n must stay low until presetn has been low for three
  pclk cycles. The four-state reset check (scripts/reset_xcheck.py) fails with rst_n released after 16 clk cycles,
  and the interface states the rule (Grimma-TLU interface, Resets). The RTL does not guard it.
- The SRAM clocks miss their aim after the tree by up to 86 ps, early or late (runs/r06, runs/r07); hold
  repair covers it.
- The replay loop met setup after the tree on placement parasitics but misses by 103 ps on the routed layout
  (runs/r08). The post-route repair brought its own estimate to +4.5 ps, which sign-off has not judged.
- Hold repair after routing stops (RSZ-0064) at -45 ps on scan hops between a free-running and a gated clock branch,
  such as g_bank[10].address[5] to the scan input of g_bank[9].write_data[2]. The buffers that the stage now puts in
  front of such endpoints (13 on 4 endpoints in four rounds) left one endpoint missing by the repair's own estimate
  (runs/r09); sign-off has not judged them.
- The post-route repair stage routes the whole block again, and on the repaired netlist its detailed routing
  converges more slowly than the main run's (166 violations at iteration 20 against 20, runs/r10); with it, the flow
  from the tree to sign-off needs more than one eight-hour session. Two ways out were judged at global route and
  neither is in the flow yet: repair at the global-route stage missed setup by 123.5 ps once the repaired netlist
  was routed again, and strips of 50% placement density in front of the pin edges of the east opening cut global
  route's overflow from 1,130 to 882 edges at global placement and from 911 to 752 after the tree, where the tree's
  repair also needed 2,414 hold buffers instead of 6,419 (runs/r10). Of r08's 11,346 slew violations after routing,
  79% lie within 30% of the limit, and the repairs before routing run without a slew margin. The sign-off figures here come from the
  routed database before the post-route stage, made with `make route` and `make final`.
- The 8 late port registers (u_queue.write_select) hang on leaves that the register tree feeds through 62 to 80 um
  of wire from one buffer; the nearest leaf whose registers lie near the mean is 55 to 65 um from them, so moving
  them there was left out of the repair. The skew stays open.

## Use

The project needs OpenROAD-flow-scripts ($FLOW_HOME, platform asap7), Yosys with read_slang, OpenROAD, Verilator,
Icarus Verilog 13 or later (version 12 leaves the cell models' delayed nets undriven, and the reset check
refuses it), Python 3 and the `signoff` command, which is the project's sign-off. `make model` also needs rumur
(Debian package).

The test command, which CI runs on every landing:

    make ci

It runs the reference model's unit tests, `signoff run signoff/grimma_tlu.toml --only lock,design,bench,coverage,mutants`,
the flow through global placement with the banned-cell and Vt report, the floorplan check on the placed database,
each own check on its planted bad input, and `signoff run --early` on the placed database. It passed in 40 minutes
on a fresh clone of commit 71704e6 with an empty HOME, at three threads for the flow and for sign-off
(FLOW_CORES=3 SIGNOFF_CORES=3).

| command | what it does |
|---|---|
| `make synth`, `make place`, `make cts`, `make route`, `make final` | flow stages, each with the banned-cell and Vt report |
| `make eco` | post-route repair on the routed database: extraction, repair with port, clock and hold touch-ups, then routing again (runs/r09) |
| `make signoff` | route, post-route repair, finishing and GDS, the own checks, the views, then the whole sign-off (`SIGNOFF_FLAGS=--record` renews runs/signoff.csv) |
| `make model` | Murphi models of the replay pipeline and the APB-to-core handshake (outside CI) |
| `make layout-image` | runs/layout.png from the placed database |
| `make grt-repair-trial` | trial of timing repair at the global-route stage, from the tree's database, in build/grt_trial (not part of the flow, runs/r10) |
| `make route-estimate` | global route of the global placement with a congestion report, to judge a floorplan |
| `make views` | hand-off views from the routed database: GDS, abstract, timing model for each corner, netlist, SPEF, SDC |

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file, top `grimma_tlu` |
| tb/ | self-checking testbench, twelve runs |
| model/ | Python reference model and its tests, Murphi models |
| doc/ | specification, interface, design review table, integration notes |
| flow/ | ORFS configuration, constraints, synthesis and floorplan hooks |
| scripts/ | own checks (cell list and Vt report, floorplan, M7 reservation, scan shift, four-state reset), and keep_dates.py, which gives unchanged sources their dates back so that make rebuilds by content |
| signoff/ | sign-off configuration, locked limits, pending list |
| runs/ | run table and records |
| tests/cases/ | bad inputs for the own checks and the bench's port faults |
