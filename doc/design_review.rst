==========================
Grimma-TLU design review
==========================

The plan was reviewed against the requirements before design work began, and a second review of the plan later added
DR-9 to DR-12. DR-13 came from the four-state reset check on the frozen RTL. CR-1 to CR-4 came from a review of the
split clock gates and the reset hold, given the requirements, the specification and the two changes. LS-1 to LS-5 came
from a review of a proposed split of the free-running tree's wide leaf nets, given the same documents and the change,
which led to its withdrawal. PS-1 to PS-8 came from a review of the post-route stage that routes its changes with the
detailed router over the whole database and moves far registers to a nearer leaf, given the same documents and the
change, PS-9 to PS-12 from a review of its repairs of nets left over a limit and its second round, PS-13 to PS-16
from a review of the buffered version, and PS-17 to PS-22 from a review of the fixes for those. PS-23 and PS-24
came from the trial of the second round (runs/r21). PG-1 to PG-6 came from a review of the grid change that keeps supply stacks out
of the SRAM pin-edge corners, given the same documents and the change. Each finding below has the case that failed,
its severity, the fix now in the Grimma-TLU specification, and the test or run that covers it. Bench runs are named by
their ``+test`` value.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - 16-copy mode, conflict-free gathers one per cycle and one fill beat. After 64 cycles the beat's four writes held
       the schedule stage, so a gather answered at n+12 (n+20 with three beats waiting) and later gathers stayed late.
       A forced write also split a two-pass vector, which took three cycles and returned old and new values of one
       entry on two lanes.
     - high
     - A fill write issues only at an edge at which the schedule stage holds no vector, in mid-traffic bubbles as
       well as after a drain. A beat that has waited 64 cycles drops ``req_ready`` (from a register) until its writes
       have issued.
     - fill_gather in every mode (latency at most 10, at most two passes in 16-copy mode), workload
       (``max_latency_cycles`` over its fill phase), replay and fill issue pipeline model
   * - DR-2
     - A full-mask gather, then one with mask 0x1 or 0. The second gather's lanes 1 to 31 were never written and
       returned the first gather's data.
     - medium
     - A vector's first pass writes all 32 result lanes, with zero where the mask bit is 0.
     - masks
   * - DR-3
     - 16-copy mode applied and the table filled, then ``rst_n`` alone. The core's copy of the mode fell back to 1 copy
       while MODE still read 16 copies, and index 18 returned entry 0. With no reset on the copy the mode was unknown at
       power-up.
     - high
     - After its reset the core raises a mode wanted level into ``pclk``, the APB side answers with MODE and FILL_BASE,
       and ``req_ready`` and ``fill_tready`` stay low until they are applied.
     - core_reset (16-copy mid-traffic, gather in the first cycle after reset), APB to core handshake model
   * - DR-4
     - 1-copy gathers of 32 passes queued (about 220 cycles of drain), then MODE written to 4 and 16 copies, or
       ``presetn`` asserted during the drain. The core sampled MODE and FILL_BASE at its drain edge, unrelated to
       ``pclk``, and could take code 3 or a torn base.
     - medium
     - A request launch loads MODE and FILL_BASE into a bundle register with no reset. The core copies the bundle in
       the first cycle it sees the request, acknowledges then, and applies the copy after the drain. A further write
       waits on ``apb_pready`` while a transfer is open or closing.
     - mode_change (back-to-back MODE writes), apb_reset (during a long drain, run with clk at 10 ns so the
       handshake cases bite), apb, APB to core handshake model
   * - DR-5
     - A gather with mask 0x1. Lane 0 led its bank, but the served term counted only other lanes' leaders, so R never
       changed and the unit hung.
     - low
     - served[i] = R[i] and (leader[i] or OR over j != i of leader[j] and SW[i][j]), built as R[i] and not
       stays[i]. The pipeline model showed that the term needs R[i].
     - replay, masks, random and the other bench runs, replay and fill issue pipeline model
   * - DR-6
     - Reserved M7 tracks counted on the tech LEF grid (x = 0.064k). The router's tracks are at x = 0.016 + 0.064k, so
       each reserved line overlapped one router track and sat under spacing to the next, losing two tracks for each
       one reserved.
     - medium
     - The reserved tracks are the router's tracks with k mod 3 = 2, taken from the database's track grid by the flow,
       the LEF abstract and the check.
     - routed-database M7 check (``scripts/check_m7.py``, with a bad input that puts a wire on a reserved track), the
       abstract's M7 shapes against the same track list
   * - DR-7
     - The kit's SRAM Liberty already charges about 2.3 mW a bank at 800 MHz. Adding 1.5 mW of macro power on top gave
       3.8 mW a bank, and a grid sized for 1.5 mW would read about 4.6% drop where SRAM current dominates.
     - low
     - No extra macro power is entered, because the Liberty figure is above the requirement's and so on the safe side.
       The grid is sized for 2.3 mW a bank, and the integration notes give the figure.
     - sign-off's ir and power checks
   * - DR-8
     - Counting the zero detect on the new R and the reload mux, the replay loop came to about 23 levels, 1,150 ps at
       SS in RVT and 990 ps in LVT against about 1,080 ps. The bank address AND-OR to the channels came to about
       1,020 ps.
     - medium
     - The last flag comes from R and the conflict matrix C in parallel with served, SLVT is planned on the loop within
       the 25% cap, and the first reserve cycle goes to the bank address path if placed timing needs it.
     - placed timing at SS with scan, clock gates, OCV and uncertainty within 5% of the period, and the routed runs,
       with the loop's worst path recorded in runs/ (first placement: loop +426 ps, bank address +354 ps, so no
       reserve cycle is spent)
   * - DR-9
     - 1-copy mode, lanes 0 and 1 with indices 0 and 512 (bank 0, rows 0 and 16) and lane 2 masked with index 512.
       The plan's served term has no R[i], so the second pass, which reads row 16 for lane 1, also served lane 2 and
       wrote lane 1's entry over its zero.
     - medium
     - None needed beyond DR-5. served[i] is R[i] and not stays[i], so a masked lane is never served, and a result
       lane is written only on a vector's first pass or when served[i] is 1.
     - masks, reference model (ReplayTest)
   * - DR-10
     - ``rst_n`` held low, then two MODE or FILL_BASE writes back to back. The plan makes such a write wait on
       ``apb_pready`` while a transfer is open, and a core in reset never acknowledges, so the APB bus hung until the
       reset ended.
     - medium
     - The APB side sees the core reset through a synchroniser. While it reads high the open transfer is cut, none
       launches, and MODE and FILL_BASE writes end with no wait state. The core's fetch after the reset brings the
       last values.
     - core_reset (two writes with ``rst_n`` low, no wait states, fetched values applied), reference model
       (CoreResetTest)
   * - DR-11
     - Conflict-free gathers at one per cycle against a two-beat fill packet. The writes wait for free issue cycles,
       so a gather accepted after the packet's last beat read its old entries until the 64-cycle hold forced the
       writes, 64 cycles or more later.
     - medium
     - From the edge that accepts a beat with ``fill_tlast`` until that beat's last write, ``req_ready`` is loaded
       with 0, so every gather accepted after that edge sees the whole packet. The accepting handshake enters the
       register's next state through two gates, inside the 680 ps fill input budget.
     - fill_gather (gathers against the end of a packet in every mode), reference model (PacketOrderTest)
   * - DR-12
     - A core reset while the DMA is in mid-packet. The plan did not say what becomes of buffered beats or where the
       next beat goes, so a DMA that carried on after the reset would write the rest of the packet from FILL_BASE
       over its first entries.
     - low
     - Specified, and the RTL already behaved so. The reset abandons the packet and drops the beats not yet written,
       the first beat afterwards goes to FILL_BASE, and a driver stops the DMA before the reset and sends the whole
       packet again.
     - core_reset (reset with beats buffered, then a resent packet), reference model (CoreResetTest)
   * - DR-13
     - Power-up with ``rst_n`` released after 16 ``clk`` cycles and ``presetn`` low for 3 ``pclk`` cycles. The core
       left reset before the APB reset had cleared the transfer request, took the unknown request as a transfer and
       copied the bundle, which was never loaded. Its mode wanted level, CHANGE_PENDING, READY and applied mode went
       unknown, so ``req_ready`` and ``fill_tready`` stayed unknown and STATUS read back with its low byte unknown. In
       silicon the core could apply a mode that was never written, code 3 among them.
     - medium
     - ``presetn`` enters the core domain through its own reset synchroniser, and ``core_reset`` stays high while
       that synchroniser reads the pin low. The core leaves reset only after ``presetn`` rises, and an APB reset alone
       still leaves a running core alone.
     - four-state reset check (``scripts/reset_xcheck.py``) with ``rst_n`` low for 3 ``clk`` cycles, which failed
       before the fix as 16 did, and for 24
   * - CR-1
     - Power-up with ``presetn`` low at exactly three ``pclk`` edges (rising at 21.0 ns), ``rst_n`` low for three
       ``clk`` cycles, a bundle loaded with MODE 3 and FILL_BASE 0x155 and a send pending. The APB side enters reset
       only at 30.5 ns, but DR-13's hold follows the pin and released the core at 24.4 ns. The core copied the stale
       bundle at 25.6 ns and opened its ports in mode 3 for about 52 cycles. The four-state check passed, because
       Icarus takes an unknown condition as false.
     - medium
     - The APB side's reset register also enters the core domain through a ``tlu_sync``, and the hold lasts while
       either crossing reads reset, plus one cycle after the pin's synchroniser clears.
     - ``tb/reset_order_tb.sv`` (``make reset-order``), which starts from those two-state values and fails on DR-13's
       RTL
   * - CR-2
     - The interface's reset table said the core stays in reset if ``presetn`` is low at edge 3 after ``rst_n``
       rises. The hold samples the pin through two synchroniser stages, so it depends on edge 1, and with CR-1's fix
       on the APB side's reset as well.
     - low
     - The table now names edge 1 and the end of the APB reset.
     - Grimma-TLU interface, Resets (documentation only)
   * - CR-3
     - Each SRAM clock buffer taps a free-running tree net after the gate balancing, and its input and wire load that
       net. A BUFx4 driving 20 fF that gains a BUFx12 input and 30 um of wire slows by about 9 ps at SS, which moves
       every register below it.
     - low
     - None in the flow yet. The balance is measured again after the taps by the clock report.
     - ``make clock-report`` on each run's tree, branch arrivals after the SRAM taps
   * - CR-4
     - The gate balancing compares every branch with the latest branch of its first round, and each step is one
       BUFx2 of about 24.5 ps at SS, so a branch 12.1 ps early ends about 12 ps late while one 11.9 ps early is left.
       Branches can end about 25 ps apart, where 12 ps is intended, and nothing checks the spread after the last round.
     - low
     - None in the flow yet. Hold repair covers the spread, and the clock report gives it.
     - ``make clock-report`` on each run's tree, gate-to-register spread
   * - LS-1
     - r15's tree database with the split applied: the capture clock of ``read_cdc.request_sync.stage1`` moves by
       0.6 ps at FF on placement estimates, because its launch register sits on another leaf net about 39 ps earlier.
       The split would not have removed r15's hold miss there, and the trial placement had no such wide net to show
       it. The trial's 157 fewer hold buffers came with different SRAM clock taps and cannot be credited to it.
     - high
     - Split withdrawn from the flow. The scan hop itself needs the fix (hold repair on that scan input, or chains
       ordered after the tree).
     - the next full run's hold check at ``request_sync.stage1/SI``; runs/r15
   * - LS-2
     - Each copy loads its parent clock net with up to 75 um of wire and a BUFx24 input. In the trial the other leaf
       nets under the same parents arrived 10.6 to 16.5 ps later at SS, with nothing to rebalance them, while the
       ``clk`` port registers already miss their 62.5 ps limit by 2.6 ps.
     - medium
     - Withdrawn with LS-1. A later fix should move far registers to an existing leaf net of matching arrival nearby.
     - ``make clock-report`` and sign-off's clocks check on the run that carries such a fix
   * - LS-3
     - All groups but one held a single register, each on its own BUFx24. Registers 30.1 and 30.6 um from their
       buffer were moved. Two bank 12 registers 2 um apart on different leaf nets got two copies in a crowded
       channel, and hold before repair got worse (TNS -195.4 to -201.3 ps in the trial).
     - medium
     - Withdrawn with LS-1.
     - as LS-2
   * - LS-4
     - A synchroniser whose two stages straddle the 30 um distance would be clocked from two buffers across a path
       with no logic. Not seen: all ten first stages sit within 15 um of their buffers. The tree builder itself puts
       the two stages of four ``clk`` synchronisers on different leaf nets (``read_cdc.request_sync`` on leaf 31 and
       leaf 2, 0.3 um apart).
     - low
     - None needed for the withdrawn split. The builder's own placement of the stages stays covered by hold repair
       and sign-off.
     - sign-off's hold check at FF on each run
   * - LS-5
     - The specification still described a post-route repair with far-register clock buffers and a full reroute,
       which the flow no longer runs, and the trial's log line came from an earlier version of the script.
     - low
     - The specification's Floorplan section now describes the three repair points as the flow runs them.
     - Grimma-TLU specification (documentation only)
   * - PS-1
     - The first version moved a far register to the nearest leaf by distance alone, on the claim that leaves of one
       tree are balanced. They are not: on r15 the free-running tree's leaf medians ran from 298 to 407 ps at SS, and
       the two registers leaving leaf 31 would have been clocked about 137 ps earlier. Nothing checked setup after a
       move.
     - high
     - A move now needs a leaf whose buffer's clock arrives within 25 ps of the old leaf buffer's, and is undone if
       setup at the register's pins falls under 5 ps. On r15's database only ``g_bank[9].read_done`` then moves (leaf
       buffer 348.6 to 326.6 ps, setup 698.9 to 667.2 ps), and the two registers on leaf 31 stay.
     - the stage's log on each full run, one line a move or a kept register; sign-off's slack check
   * - PS-2
     - r15's worst hold miss and the port register skew miss come from the level-2 net ``clknet_2_0_0_clk_regs``,
       which reaches eight leaf buffers 57 to 81 um away. The 128.8 ps step in front of ``request_sync.stage1`` is
       92.0 ps of that wire and 36.8 ps of buffer, not a long leaf wire. The leaf move leaves it alone.
     - medium
     - None in this run. The fix belongs in the tree's stage (a buffer at the centre of the eight far leaf buffers,
       or the builder's level balancing), with the other leaves' arrival measured after it. The post-route stage's
       hold buffers cover the hold misses meanwhile.
     - ``make clock-report`` leaf medians on the run that carries such a fix; sign-off's clocks check
   * - PS-3
     - Port registers and synchroniser stages could be moved. A far first stage moved from a west to an east leaf
       would lose 50 to 70 ps of stage-to-stage hold at FF, and hold repair would then put delay between the stages.
     - medium
     - Both keep their leaf: registers with a port in their fan-in or fan-out, and every instance whose name holds
       ``sync``. Each far register that stays is printed with its reason.
     - the stage's log on each full run
   * - PS-4
     - Routing over the whole database had not been seen to finish on this block, and the stage had no check for
       unrouted nets.
     - high
     - A first version of the stage (without the move, the layer adjustments and the violation report's nets) ran
       to the end on r15's database in 36 minutes at 6 threads, with a peak of 32 GB. It added 9 hold buffers and 1
       slew buffer. Its detailed routing went from 288 violations after the first iteration to 2 after the last, the
       M4 pair at banks 14 and 15 that the main routing had left, and its extraction gave hold +2.1 ps, setup +19.4
       ps and 2 slew pins (runs/r16). The stage now stops if any net is left unrouted.
     - the trial on r15's database; sign-off's routing, lvs and drc checks on each full run
   * - PS-5
     - The stage's repairs are judged on the router's extraction, which still holds the wires of the nets it changes,
       and nothing repairs after its own final extraction.
     - medium
     - The stage's extraction of its own output writes its slew and capacitance violation counts off the clock nets
       and its worst hold slack. When any of them is off, the edit phase runs once more on that output and its
       extraction (flow/scripts/eco_again.py). In each round, nets that repair_design leaves over a limit get a
       buffer at their driver, which leaves the register's cell and footprint as they are. Clock nets that a leaf
       move changes are still routed after the hold repair.
       repair_design found r18's scan net and left it in both rounds, for a reason not traced; on a routed gcd
       database with a tightened limit it did resize a driver on extracted wires. Nothing repairs after the second
       round's extraction, and sign-off judges it.
     - the stage's logs and sign-off's electrical and slack checks on the next full run
   * - PS-6
     - Global route's hold margin went from 20 to 15 ps in the same change as the new stage, so a failing run cannot
       tell the two apart.
     - low
     - Kept together, since the run budget allows one full run. The stage's log gives the router's hold before its
       repairs, which judges the margin on its own.
     - the stage's before-extraction report on each full run
   * - PS-7
     - The stage's incremental global route held back a quarter of every layer, not the project's own M5, M6 and M7
       adjustments.
     - low
     - The stage now sets the same layer adjustments as the main global route.
     - the stage's log
   * - PS-8
     - The specification still described the withdrawn patch, the first leaf-move comment called the leaves balanced,
       and r15's record read the 128.8 ps step as a leaf wire.
     - low
     - The specification's Floorplan section and the script's comment now describe the stage as it runs; r15's record
       is left as written, and this finding corrects it.
     - Grimma-TLU specification (documentation only)
   * - PS-9
     - A first version stepped the driver of a net left over a limit up in drive. For r18's scan flop that changes
       the footprint, so the flop's clock leaf net would have been routed again after hold repair, with hold at FF
       at +1.3 ps in that bank.
     - high
     - Nets left over a limit get a buffer at their driver instead (PS-5), and the flop and its clock net stay.
     - the stage's list of changed nets and sign-off's hold check on the next full run
   * - PS-10
     - The stepped-up driver loaded its own input net: on gcd an inverter at the end of its family stayed over the
       limit and put three pins of its input net over it.
     - medium
     - Gone with the buffer, whose input is one small pin.
     - a trial on the routed gcd database at a 100 ps limit, where buffers on 2 nets took the non-clock slew
       misses from 67 to 0 after routing and extraction
   * - PS-11
     - The first version's comment said repair_design resizes no driver on extracted wires, which a gcd trial
       contradicted.
     - medium
     - PS-5 now says the cause for r18's net is not traced.
     - Grimma-TLU design review (documentation only)
   * - PS-12
     - Smaller gaps of the first version: a fault inside the round decision read as "no round"; a port over a
       limit stopped the stage; round-two files of an earlier run stayed in a kept build folder; clock-net misses,
       which no round repairs, would start a second round.
     - low
     - Any fault of the decision stops the stage, ports are printed and left, the round-two files are removed
       when the stage starts, and the status line counts only pins off the clock nets.
     - the stage's log on the next full run
   * - PS-13
     - Between the buffers and the next extraction the timing of a buffered net is wrong: its load side reads no
       wire and its driver keeps the old load. On gcd the arrival at a load read 20 to 46 ps late at FF against the
       routed result, so the hold repair that follows overstates hold slack through the buffered nets.
     - high
     - Once a new cell has left nets without wires, every net changed so far goes on placement wires, and so do the
       hold repair's own changes, until the next extraction (PS-18). On gcd the estimated arrivals at the buffered
       nets' loads came within 5 ps of the routed ones.
     - a trial on r19's routed database with the slew limit lowered to 250 ps (125 buffers, 250 nets estimated, no
       routing); r20, where one limit buffer went in, its path read hold +4.1 ps on placement wires and was
       repaired to +6.4 ps, and sign-off read +6.3 ps at FF
   * - PS-14
     - The second round replaces the first even when its result is worse, and starts for misses that it cannot
       repair (ports, nets with several drivers, nets that would need more than BUFx12).
     - medium
     - The stage keeps the first round's database when the second's is worse (PS-17). A round with nothing it can
       repair still runs, which costs time only.
     - the stage's logs on each full run
   * - PS-15
     - A buffer that cannot be legalised with every other cell locked stops the stage (DPL-0036 on gcd at 90%
       utilization with 19 buffers), and the pin location's found flag is not checked.
     - low
     - A driver pin without a location now stops the stage with its own message. A legalisation failure still stops
       the stage. The 250 ps trial on r19's database legalised 132 new cells with every other cell locked, moving
       none more than 10 um.
     - the stage's log on each full run
   * - PS-16
     - The buffer choice does not read DONT_USE_CELLS, a driver of x8 or more is always left, the buffer's
       capacitance limit is not compared with the load, and synchroniser stages and port registers are not kept
       out as they are from leaf moves (PS-3).
     - low
     - The buffer choice skips cells that DONT_USE_CELLS names and reaches BUFx24, and a net from one synchroniser
       stage to the next is left (PS-19). Port registers are buffered, since a buffer leaves their clock leaf, which
       PS-3 protects, as it is. The buffer's own capacitance limit is still not compared with the load before it
       goes in. The stage's report after the estimate counts what is left over a limit.
     - scripts/cell_report.py on each full run; the stage's log; on gcd with BUFx4 and BUFx8 added to the
       don't-use list, the buffer choice took BUFx5 and BUFx10
   * - PS-17
     - The first fix for PS-14 counted a hold miss as one item and used its depth only to break a tie, so a second
       round with one slew pin and hold at -40 ps was kept over a first with three slew pins and hold at +1 ps.
       Setup and the detailed router's violations were not compared.
     - high
     - The rounds are compared on the router's violations, then the sum of negative setup and hold slack, then the
       slew and capacitance violations. The status line carries setup, and the first round's router report is kept
       for the comparison. A status line or report that can't be read stops the stage.
     - the make recipe with stub phases in six cases (kept, replaced, worse routing, deeper hold, unreadable
       report, short status line); r21, a trial on r20's routed database under a 250 ps slew limit, where round two
       left 58 slew pins against 87 but setup at -4.53 ps, and the stage kept round one
   * - PS-18
     - The first fix for PS-13 estimated only the limit buffers' nets. Nets that repair_design changed kept their
       old or no wires, and when repair_design added a cell but no limit buffer followed, the resizer timed its hold
       buffers with no wire at all (EST-0027 on gcd).
     - medium
     - The switch to placement wires follows any new cell, whoever put it in, and covers every changed net. With no
       new cell the resizer times its own hold buffers on incremental global routes, as in release 1.1.
     - on gcd, the hold buffer's net read 0.102 fF of wire after the fix, against none before
   * - PS-19
     - The first fix for PS-16 left every net driven by a synchroniser stage, so the output stages that feed logic
       (three of them already upsized by the flow in r19) would stay over a limit that the stage buffered before.
     - medium
     - Only a net that feeds another synchroniser stage's D pin is left.
     - the stage's log on each full run
   * - PS-20
     - A buffer is estimated at its driver's pin, and legalisation may move it (up to 10 um in the 250 ps trial)
       with no new estimate.
     - low
     - None. The stage's own extraction after routing times it, and a miss there starts the second round.
     - the stage's after-extraction report
   * - PS-21
     - When the first round is kept, the second round's extraction, status line, router report and log stay in
       the build folder and describe a database that was dropped.
     - low
     - None. The stage's log says which round was kept.
     - the stage's log
   * - PS-22
     - The hold target also sets the hold slack that a slew swap must leave, so at 6 ps fewer slew swaps are made.
     - low
     - Stated beside the target in the flow. repair_design and the limit buffers take the slew misses that the swaps
       leave.
     - the stage's log on each full run
   * - PS-23
     - Placement wires understate the routed slew of the nets that the stage changes. Under a 250 ps limit, round
       one left 9 slew pins before routing and its extraction read 87.
     - medium
     - None. The second round repairs on the extraction, and sign-off judges the result. At the real 320 ps limit
       r20 left none.
     - runs/r21; the stage's after-extraction report on each full run
   * - PS-24
     - In the same trial round two's placement-wire timing read setup +27.8 ps after its repairs, and its extraction
       read -4.53 ps at a crossbar lane register. The limit buffers and hold buffers go in with no setup check of
       their own.
     - medium
     - None; the cause is not traced. The choice between rounds kept round one (PS-17). A first round that breaks
       setup this way would go to sign-off.
     - runs/r21; sign-off's slack check on each full run
   * - PG-1
     - The specification still said that each crossing has one stack, the strip's sizes sat in the script, and the
       records did not give the change's IR drop.
     - low
     - The specification qualifies the sentence, the sizes are floorplan settings, and r16's record gives the IR
       estimate below. No placement check of the strips has been added.
     - Grimma-TLU specification; runs/r16
   * - PG-2
     - The first version also cleared strips at the die-edge ends of the pin edges, where no violation was ever
       seen, and took 60 of its 144 SRAM stripe stacks there.
     - low
     - Strips now stand only at the band-facing end of each pin edge: 67 rail and 84 SRAM stripe stacks are left out.
     - the floorplan log of each run
   * - PG-3
     - A rail left without a stack would be found only by the full sign-off's grid check.
     - low
     - The hook stops with an error on a rail that meets no strap of its net, and a rail whose crossings all lie in
       strips keeps one stack. On a VSS rail piece planted between two straps the hook stops with that error
       (tests/cases/grid_rail_without_strap.tcl, run by make bad-inputs in CI).
     - the floorplan step of every flow run, CI included; make bad-inputs
   * - PG-4
     - The first version looked up the nearest M7 track once for each rail and strap pair, which made the hook
       slower (27 to 40 s).
     - low
     - The track is looked up once for each strap; the hook now takes 10 s.
     - the floorplan log
   * - PG-5
     - Sign-off's IR script on a copy of r16's final database without the first version's 211 stacks gave the same
       worst drop (1.18% VDD, 0.73% VSS) and at most 2.3 mV more on VDD in the rows beyond the band-facing corners.
     - low
     - None needed. The next full run's IR check covers the change.
     - sign-off's ir check on the next full run
   * - PG-6
     - The second routing trial also removed 19 of the SRAM grid's M8-M9 via arrays, which the change keeps, so its
       database is no valid grid for IR, though its routing result stands for the change.
     - low
     - r16's record says so.
     - runs/r16

The protocol models later found further faults in the plan as fixed here. They and the rules they produced are listed
in the Grimma-TLU specification, Protocol models.

Two bench runs cover no finding of their own. The modes run takes each copy mode through gathers and fill, and the
backpressure run fills the queue until ``req_ready`` falls.
