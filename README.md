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
routed figures come from the full sign-off run (signoff 1.6d, runs/signoff.csv) on the patched database of runs/r11:
r08's routed database (flow of commit d000877), taken through the post-route stage as commit e6ca260 has it (runs/r10),
then through one round of the timing patch (flow/scripts/eco_patch.tcl as in the commit that records r11) and the
finishing steps. The SRAM has only a typical-corner view, so every timing, power and IR figure through a bank is an
estimate.

| target | limit | measured | run |
|---|---|---|---|
| peak lookup rate | at least 25.6 G lookups/s | 25.6 | signoff bench, workload run |
| conflict-free latency | at most 10 cycles | 8 | signoff bench, workload run |
| core clock at SS, 0.63 V, 100 C | 1.25 ns, 35 ps setup uncertainty | -22.4 ps on fill_tvalid to the tail register's clock gate (2 endpoints, 0.04 ns in all); r10 before the patch: -171.4 ps | signoff slack, runs/r11 |
| hold at SS and FF | 8 ps uncertainty | met at SS, TT and FF in both modes (r10 before the patch: -50.0 ps at FF) | signoff slack, runs/r11 |
| synthesized instances | at most 100,000 (planned 50,000) | 48,313 | runs/r06 |
| instances after the clock tree | about 50,000 | 64,789 (59,877 standard, 4,896 taps, 16 SRAMs) | runs/r07 |
| banned cells | 0 on every netlist | 0 (synthesis, placement, clock tree, route, final) | scripts/cell_report.py |
| SLVT share | at most 25% | 23.0% synthesis, 21.5% placement, 18.7% after the tree and after routing | scripts/cell_report.py |
| outline | 1.2:1 from 46% starting utilization, fixed at RTL freeze | 184.896 x 154.170 um die, 46.3% | scripts/check_floorplan.py |
| scan | 8 chains | 8 chains of 1,001 or 1,002 flops, stitched by clock branch | scripts/scan_shift_sim.py |
| line and branch coverage | 90% each | 99.5% and 99.4% | signoff coverage |
| mutants caught | 26 of 30, 14 of 20 in control | 29 of 30 (1 set aside), 19 of 20 | signoff mutants |
| global route overflow | none | 1,352 gcell edges after ten iterations in the post-route stage, left to the detailed router (r08: 885; r11 with pin-edge strips: 741) | runs/r10, runs/r11 |
| detailed routing | no violation | 169 router violations: 166 after iteration 20 of the post-route stage, 161 of them at bank 6's pin-edge corner facing the band, and 3 corner spacings from the timing patch | runs/r10, runs/r11, signoff routing |
| reserved M7 tracks | no block wire or via | none on the routed database | scripts/check_m7.py, runs/r10 |
| slew and capacitance | Liberty and SDC limits | 1,170 pins over the slew limit at SS (worst 0.93 ns against 0.32 ns), 2 over the capacitance limit; every port buffered | signoff electrical |
| port register skew | 62.5 ps from the mean | 32.7 ps; one clock pin at 61.9 ps of slew at TT (limit 60 ps) | signoff clocks |
| DRC | no class beyond a stock block's | 11 markers beyond a stock block's on 61 of 304 windows, all at the router's violations at bank 6's corner | signoff drc |
| LVS | clean | 24 shorts (the router's) | signoff lvs |
| static IR drop | 3% a rail | 1.27% (8.9 mV) on VDD, 0.77% on VSS at TT, 55.6 mW of which 36.8 mW in the SRAMs (estimate) | signoff ir, power |
| M8 and M9 only for power | no signal above M7 | 42,487 um of signal wire on M7, none above | signoff routing |

## Status

Not signed off. Closed: specification, reference model, protocol models, frozen RTL, testbench with coverage and
mutants, approved cell list with its report, constraints for func and shift, floorplan with the frozen outline, pins,
M7 reservation, scan chains, placement, the clock tree, global and detailed routing, the post-route stage, a timing
patch, GDS, and the full sign-off run on the patched database (runs/r11). On it the floorplan check, the scan shift
simulation, the four-state reset check and the M7 check pass, and sign-off passes equivalence, the RTL match,
structure, crossings, placement, macros, grid, power, IR drop, corners, parasitics, the constraint checks, gate-level
simulation, the bench on the final netlist, coverage and mutants, in both modes, and hold at every corner. Verdict
SIGNOFF OPEN: everything that fails is in signoff/pending with its figure: routing (169 router violations, 161 of
them at one corner of bank 6's pin edge), drc (11 markers there), lvs (24 shorts, the router's), slack (setup -22.4
ps on one clock gate enable), electrical (1,170 slew pins at SS) and clocks (one clock pin 1.9 ps over its slew limit
at TT). `make signoff` as one command has not run end to end: its steps ran one by one (runs/r10, runs/r11).

The post-route stage routes the whole block again (5 h 50 min of detailed routing in r10), so the flow from the tree
to sign-off does not fit one eight-hour session. The timing patch (flow/scripts/eco_patch.tcl, `make eco-patch`, not
yet in the flow) routes only the nets it changes, with every other net held as special wiring: on r10's database it
removed 5 hold buffers from the worst setup path, put 147 hold buffers in front of hold misses and routed its 196
nets in 11 minutes, taking setup from -171.4 to -22.4 ps and hold from -50.0 ps to met. It does not resize, repair
slew or clear the router's violations: rerouting the 103 nets of those violations with their neighbours held was
stopped after an iteration with 7,191 violations (runs/r11).

r11 ran the whole flow again with strips of 50% placement density in front of the east opening's pin edges and a
20 ps setup reserve for hold repair. Global route overflowed on 741 edges (r08: 885), but detailed routing converged
far more slowly than r08's (513 violations after iteration 10 and 187 after iteration 15; r08: 100 after iteration 9
and 27 after iteration 14; 184 after iteration 16), all at the band-facing corners of the pin edges around the east
opening, and was still running when this was written; it ends with the session, without a routed database. The strips are out of the committed floorplan again; the setup reserve stays, not yet
judged after routing.

make views writes the hand-off views (GDS, abstract, a timing model for each corner from a session of its own,
netlist, SPEF, SDC); they were written from the patched database for this sign-off run. No top has read them yet.

Known weaknesses:

- Two mutants survive the bench, and no behaviour that the specification fixes can see either one: bank 7's data
  register loading on a cycle it was not read (its value is only used after a read, when it is the same), and an
  early drop of the MODE handshake request (it only shortens wait states that the interface leaves free).
- A core reset shorter than one pclk cycle, landing in the last two pclk cycles of a core register read, can reload
  the read word while the APB side samples it (Grimma-TLU specification, Known limitation). No test covers it.
- At power-up the core relies on an order of the resets: rst_n must stay low until presetn has been low for three
  pclk cycles. The four-state reset check (scripts/reset_xcheck.py) fails with rst_n released after 16 clk cycles,
  and the interface states the rule (Grimma-TLU interface, Resets). The RTL does not guard it.
- The SRAM clocks miss their aim after the tree by up to 86 ps, early or late (runs/r06, runs/r07), and by 40 to
  84 ps early in r11 (runs/r11); hold repair covers it.
- The resizer's hold repair before routing judges setup on estimated parasitics. In r10's database it left nine hold
  buffers on the path from req_valid to u_queue.req_ready, which then missed setup by 171.4 ps while its hold slack
  at FF was +124 ps (runs/r10). r11 runs hold repair with a 20 ps setup reserve; whether that holds after routing
  is not yet known.
- Hold repair after routing stops (RSZ-0064) at -45 ps on scan hops between a free-running and a gated clock branch
  (runs/r09). The stage's own touch-up in front of such endpoints was meant to keep 100 ps of setup slack, but its
  reserve was passed in seconds where the slack is read in ps, so it let every endpoint with any setup slack through
  (found while writing the patch stage; fixed, runs/r11). r10's database was made with the fault.
- The post-route stage routes the whole block again, and on the repaired netlist its detailed routing converges
  more slowly than the main run's (166 violations at iteration 20 against 20, runs/r10); with it, the flow from the
  tree to sign-off needs more than one eight-hour session. Repair at the global-route stage missed setup by 123.5 ps
  once the repaired netlist was routed again (runs/r10). Of r08's 11,346 slew violations after routing, 79% lie
  within 30% of the limit, and the repairs before routing run without a slew margin.
- In sessions on a routed database, the resizer's repair_timing crashed in the global router's callbacks (signal
  11) and, with placement estimates under the extraction, stopped on EST-0104, so the patch stage makes its edits in
  the database without the resizer: it removes hold buffers and inserts BUFx2 hold buffers, and does not resize
  (runs/r11).
- The patch's router treats held nets as special wiring and did not apply M3's corner spacing against it: the
  patched database has 3 such violations that r10's did not (runs/r11).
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

It runs the reference model's unit tests, `signoff run signoff/grimma_tlu.toml --only lock,design,bench,coverage,mutants`,
the flow through global placement with the banned-cell and Vt report, the floorplan check on the placed database,
each own check on its planted bad input, and `signoff run --early` on the placed database. It passed in 40 minutes
on a fresh clone of commit 71704e6 with an empty HOME, at three threads for the flow and for sign-off
(FLOW_CORES=3 SIGNOFF_CORES=3).

| command | what it does |
|---|---|
| `make synth`, `make place`, `make cts`, `make route`, `make final` | flow stages, each with the banned-cell and Vt report |
| `make eco` | post-route repair on the routed database: extraction, repair with port, clock and hold touch-ups, then routing again (runs/r09) |
| `make eco-patch` | timing patch on the routed database, routing only its own nets with the rest held (not yet part of the flow, runs/r11) |
| `make signoff` | route, post-route repair, finishing and GDS, the own checks, the views, then the whole sign-off (`SIGNOFF_FLAGS=--record` renews runs/signoff.csv) |
| `make model` | Murphi models of the replay pipeline and the APB-to-core handshake (outside CI) |
| `make layout-image` | runs/layout.png from the final database (LAYOUT_ODB picks another) |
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
