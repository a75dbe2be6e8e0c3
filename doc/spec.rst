===========================
Grimma-TLU specification
===========================

Design
======

Grimma-TLU is a 32-lane table-lookup gather unit that sits beside a vision DSP core. Each gather carries 32 indices of
13 bits, a lane mask and an 8-bit tag, and the unit answers with 32 entries of 16 bits read from tables held in sixteen
single-port 256x32 SRAM banks (``fakeram7_256x32``). A bank word holds two adjacent entries. The unit is built once as a
hard macro on ASAP7 and placed four times in the SoC. The figures here are for one flat block, ``grimma_tlu``.

A table can be stored once or in 4 or 16 copies. More copies give each lane fewer neighbours to fight over a bank, at
the price of a smaller table. When no bank is asked for more than one distinct word, a gather takes one cycle of the
banks. Otherwise it replays, one pass per cycle, until the busiest bank has read all its words. At one gather per cycle
the unit delivers 32 lookups per cycle, which is 25.6 G lookups/s at 800 MHz.

Tables are written from a 128-bit AXI4-Stream fill port in bank cycles that carry no gather, and an APB port holds the
copy mode, the fill base address and three counters. The ports and registers are specified in the Grimma-TLU interface,
and this document covers how the unit works inside and how it is laid out.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - unit
     - job
   * - request queue
     - four vector entries, clock-gated, filled from ``req_*``
   * - address map
     - bank, row and half of each lane's index in the applied mode
   * - conflict detect
     - pairwise same-bank and conflict matrices for the 496 lane pairs
   * - replay scheduler
     - one replay pass per cycle, and the bank read address of each pass
   * - bank array
     - 16 SRAM banks with their request and read data registers
   * - read crossbar
     - 32:1 selection of a 16-bit half-word for each lane, into the result register
   * - fill engine
     - fill beat buffer, entry position and bank writes for all copies
   * - APB registers and configuration crossing
     - MODE and FILL_BASE on ``pclk``, their transfer to the core and the counter reads
   * - core control and counters
     - mode change and drain, ``req_ready`` hold, gather, replay and fill counters

Pipeline and latency
====================

A gather moves through eight register stages on ``clk``. Edge numbers count from the edge at which the request is
accepted (``req_valid`` and ``req_ready`` both high).

.. list-table::
   :header-rows: 1
   :widths: 8 20 72

   * - edge
     - stage
     - work
   * - 0
     - request
     - ``req_*`` is written into a free queue entry
   * - 1
     - map
     - bank, row and half of each lane
   * - 2
     - conflict detect
     - same-bank matrix SB and conflict matrix C (same bank, other word), remaining mask R loaded
   * - 3
     - schedule and issue
     - one replay pass, the per-bank row and chip enable registered
   * - 4
     - bank
     - the SRAM samples its address
   * - 5
     - bank data
     - SRAM output registered in the channel beside its bank
   * - 6
     - crossbar
     - each lane's half-word written into the result register
   * - 7
     - response
     - ``rsp_valid``, ``rsp_tag`` and ``rsp_data`` registered

A request accepted at edge n therefore shows ``rsp_valid`` high when sampled at edge n+8. The DSP's load pipeline allows
10, and the two spare cycles are held in reserve. The first goes to the bank address path if placed timing needs it (the
leader registered at edge 3 and the bank row and chip enable at edge 4), and the second to the crossbar. Spending either
one moves the figures in this section by one cycle, and this specification will then give the new latency.

A vector of p passes issues them on p consecutive edges and responds 5 edges after its last pass, which is p-1 cycles
after a conflict-free vector would. The schedule stage takes the next vector from the map register at the edge of the
previous vector's last pass, and that vector issues its first pass at the following edge, so no cycle is lost between
vectors. The map register loads from the queue head whenever it is empty or its vector moves on. A replaying vector
therefore holds up to five more behind it, one in the map register and four in the queue, and the queue's full count
drops ``req_ready``. The response edge that follows from this is given in the Grimma-TLU interface, Gathers.

The stages ahead of the scheduler advance through clock-gate enables driven by the last-pass flag, never through a mux
on the loop's output, to keep the stall out of the loop. The map register is gated in four groups of eight lanes
because that flag arrives late in the cycle.

Address mapping
===============

For an index x the word is w = x >> 1 and the half is x[0] (half 0 is word bits 15:0, half 1 is bits 31:16). Index bits
above the table size are ignored. Rows are skewed by w[7:4] in 1-copy mode and by w[3:2] in 4-copy mode. A stride of one
bank row (32 entries) then walks across the banks rather than staying on one.

.. list-table::
   :header-rows: 1
   :widths: 14 12 14 16 14 30

   * - mode (MODE.COPIES)
     - entries
     - index bits
     - lanes per copy
     - row
     - bank
   * - 1 copy (0)
     - 8,192
     - 12:0
     - 32
     - w[11:4]
     - (w[3:0] + w[7:4]) mod 16
   * - 4 copies (1)
     - 2,048
     - 10:0
     - 8
     - w[9:2]
     - 4k + (w[1:0] + w[3:2]) mod 4, k = lane / 8
   * - 16 copies (2)
     - 512
     - 8:0
     - 2
     - w[7:0]
     - k = lane / 2

Copy k of a table lives in banks 4k to 4k+3 in 4-copy mode and in bank k in 16-copy mode. Code 3 is never applied
(the APB side refuses it), and the map treats it as 16 copies. As an example, take index 0x0A53 on lane 13.

.. list-table::
   :header-rows: 1

   * - mode
     - entry
     - word
     - row
     - bank
     - half
   * - 1 copy
     - 2,643
     - 1,321 (0x529)
     - 0x52 = 82
     - (9 + 2) mod 16 = 11
     - 1
   * - 4 copies
     - 2,643 mod 2,048 = 595
     - 297 (0x129)
     - 0x4A = 74
     - 4 + (1 + 2) mod 4 = 7
     - 1
   * - 16 copies
     - 2,643 mod 512 = 83
     - 41 (0x29)
     - 41
     - 13 / 2 = 6
     - 1

Replay
======

The scheduler holds the remaining-lane mask R, loaded with the lane mask. In each cycle it runs one pass of this loop,
where i and j are lanes:

- leader[i] = R[i] and no j < i has R[j] and SB[i][j]
- stays[i] = C[i][j] for the lowest j < i with R[j] and SB[i][j], and 0 when there is none
- served[i] = R[i] and not stays[i]
- last = no pair i > j has R[i] and R[j] and C[i][j]
- R = (R and stays) or (last ? mask of the next vector : 0)

In each bank the lowest-numbered remaining lane is the leader, its row goes to the bank, and every remaining lane that
wants the leader's word is served by broadcast. A vector therefore takes as many passes as the largest number of
distinct words asked of one bank by its unmasked lanes, and at least one. In 16-copy mode only two lanes share a bank,
and no vector takes more than two passes. The worst case is 32 passes, in 1-copy mode with 32 lanes on 32 rows of one
bank. A vector with an empty mask takes one pass that reads no bank and counts no extra pass.

The plan wrote served with a stored same-word matrix SW, as leader[i] or (OR over j != i of leader[j] and SW[i][j]). We
store no SW. The lowest remaining lane j of lane i's bank is that bank's leader, and inside one bank SW = SB and not C,
so lane i shares the leader's word exactly when C[i][j] is 0. The stays term finds j with a priority tree over the lanes
below i, so the next R does not wait for the leader vector, and a leader never stays. Note that served includes R[i].
The plan's term did not, and it served a masked lane that carried a remaining lane's word (Protocol models). The last
flag comes from R and C in parallel with served, which keeps a zero detect on the new R out of the loop. On the last
pass no lane stays, so the next mask is ORed in rather than selected.

As an example, a 1-copy gather with indices 62, 0, 63, 92 and 2 on lanes 0 to 4 (the other lanes masked) maps lanes 0
and 2 to bank 0 row 1, lane 1 to bank 0 row 0, lane 3 to bank 0 row 2 and lane 4 to bank 1 row 0. It takes three passes.

.. list-table::
   :header-rows: 1

   * - pass
     - leaders
     - served
     - last
   * - 1
     - 0 (bank 0), 4 (bank 1)
     - 0, 2, 4
     - 0
   * - 2
     - 1
     - 1
     - 0
   * - 3
     - 3
     - 3
     - 1

The crossbar writes each served lane's half-word into the result register. Lane i is written on a vector's first pass
and on a later pass only when served[i] is 1, and it takes the bank half-word only when served[i] is 1 and zero
otherwise. The first pass therefore writes all 32 lanes, with zero where the mask bit is 0, and a masked lane cannot
show an earlier vector's data. Because served[i] includes R[i], a masked lane keeps that zero when a later pass reads
the word its index points at. For example, in 1-copy mode with indices 0 and 512 on lanes 0 and 1 (bank 0, rows 0 and
16) and lane 2 masked with index 512, the second pass reads row 16 for lane 1 and leaves lane 2 at zero. Responses
leave in request order.

Table fill
==========

A 128-bit fill beat holds 8 entries, entry e+i in ``fill_tdata[16i+15:16i]``, which is 4 words with word j of the beat
in ``fill_tdata[32j+31:32j]``. A packet starts at entry FILL_BASE, a multiple of 8, and advances 8 entries a beat. The
entry address wraps modulo the table size of the applied mode, and ``fill_tlast`` ends a packet. The next beat then
starts again at FILL_BASE. A core reset, or applying a MODE or FILL_BASE change, also restarts the position at
FILL_BASE.

An entry is written into all its copies in the same cycle, and no gather can see two copies disagree.

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - mode
     - write cycles a beat
     - each write cycle
   * - 1 copy
     - 1
     - the beat's 4 words to 4 banks, one row
   * - 4 copies
     - 1
     - the 4 words to the 4 banks of each copy (16 banks), one row
   * - 16 copies
     - 4
     - one word to all 16 banks, words in ascending order

The four words of a beat always fall in distinct banks of one row in 1-copy and 4-copy mode, because the beat is aligned
to 4 words and the skew adds the same value to each. For example, the beat at FILL_BASE 0x1F8 (words 252 to 255) goes to
row 15 of banks 11 to 14 in 1-copy mode, to row 63 of all 16 banks in 4-copy mode, and to rows 252 to 255 of all 16
banks, one row a cycle, in 16-copy mode.

The fill engine buffers two beats, each with the entry position it fills, and maps the oldest one to banks and rows
for the applied mode. Its write issues at any edge at which the schedule stage holds no vector, which includes the
bubbles of a gather stream that is not back to back, and not only the cycles after a drain. A vector with an empty mask
counts as a vector here. A write never holds an accepted vector or splits the passes of one, so the lanes of a gather
all see one table state and the conflict-free latency stays at 8 while fill streams. Reads and writes are ordered at
the bank request registers, and a pass issued after a write sees the new word.

A stream of conflict-free gathers at one per cycle leaves no free issue cycle, so each buffer slot counts the cycles
since its beat was accepted, up to 64. When the oldest beat reaches 64 the engine raises a hold that closes the request
port. The queue and pipeline drain and the writes take the free cycles. The exact edges of this rule and of FILL_COUNT
are in the Grimma-TLU interface, Fill stream.

Without a further rule, a gather accepted just after the last beat of a packet could still read old entries of that
packet for 64 cycles or more, because the writes wait for free issue cycles. So the end of a packet closes the request
port until the packet is written. Take E as the edge that accepts a beat with ``fill_tlast`` at 1, and P as the edge at
which that beat's last write issues (the edge at which FILL_COUNT counts it). The fill engine stores ``fill_tlast``
beside each buffered beat, and ``req_ready`` is loaded with 0 while any buffered beat carries it. The accepting
handshake (``fill_tvalid``, ``fill_tready`` and ``fill_tlast`` all 1) enters the next state of ``req_ready``
combinationally, so the register already takes 0 at E, and no gather is accepted at the edges E+1 to P. The term
releases at P, and a gather can be accepted again at P+1. It issues its first pass at P+4 or later and sees every beat
of the packet, because the beats are written in order. A gather accepted at E or earlier keeps the free order of each
beat until FILL_COUNT counts it. The cost is one drain of the pipeline for each packet, so a DMA should send a table as
a few long packets rather than many short ones. A stream of one-beat packets keeps the request port closed while it
lasts.

A mode change waits for the fill buffer to empty, so beats accepted before the core's hold are written in the old
layout from the old position, and a packet cut by the change carries on from the new FILL_BASE.

A core reset abandons the packet in progress. Beats still buffered are dropped, and in 16-copy mode the head beat can
be left written in some of its four rows. The fill position restarts at FILL_BASE as the core fetches it after the
reset, so the first beat accepted afterwards goes to FILL_BASE. Because the entries of a cut packet are then partly
old and partly new, the DMA must be stopped before the core reset and must send the whole packet again after it. The
steps a driver follows are in the Grimma-TLU interface, Fill stream.

Registers and clock domains
===========================

The APB slave and the MODE and FILL_BASE registers run on ``pclk``, and STATUS and the three counters on ``clk``. Two
handshakes cross between them, one that sends MODE and FILL_BASE to the core and one that reads a core register. Both
are four-phase, with a level request and a level acknowledge, each through a two-flop synchroniser (``tlu_sync``).

A write to MODE or FILL_BASE marks a transfer as pending, and the transfer launches when the handshake is free. The
launch loads both registers into a bundle register and raises the request. The bundle has no reset and holds still
until the next launch, so neither a later write nor an APB reset can change what the core copies for a request that it
already sees. The core copies the bundle in the first cycle it sees the request and acknowledges at once, and the APB
side drops the request when the acknowledge arrives. A further MODE or FILL_BASE write waits on ``apb_pready`` while a
transfer is open or closing.

From the edge after its copy the core holds ``req_ready`` and ``fill_tready`` low until the queue, pipeline and fill
buffer are empty, and then applies the new mode and base. A mode therefore changes only with no gather or beat inside,
and each gather uses the mode that was applied when it was accepted.

A core register read launches its own request and loads the register select beside it, held until the next launch.
The core takes the selected word into a read data register as it sees the request and acknowledges, and the APB side
ends the access with that data when the acknowledge arrives. The core's take is gated by its reset in both handshakes.

Each handshake returns to idle after a request drop of any kind, whether acknowledged, cut by a core reset or cut by an
APB reset. An acknowledge may still be on its way when the request drops, and it must not answer the next request. So
after a drop the APB side skips the first read of the acknowledge synchroniser, which was sampled before the drop, and
opens a new request only after two further reads of its second stage in a row come back low. An APB reset counts as a
drop. We read the second stage only, because the first may be metastable. This is one ``pclk`` edge slower than the
rule the handshake model checks, and it sets the longer wait states in the Grimma-TLU interface, APB.

Clocking and reset
==================

The core clock ``clk`` runs at 800 MHz and the APB clock ``pclk`` at 100 MHz, asynchronous to each other. The core tree
drives about 6,300 flops and the 16 SRAM clock pins. Clock gates (ICG cells behind ``tlu_clock_gate``, test enable on
``scan_en``) gate the queue entries, the result register and the fill registers.

``clk`` must run at least twice as fast as ``pclk`` while ``pclk`` runs and either reset or an APB access can happen,
which holds in ``func``. In ``shift`` the handshakes do not run. At equal clocks a core reset during a core register
read can leave a stale acknowledge that the APB side takes as the answer to its next read, which then ends with the
data of the read that the reset cut. The release after a drop (Registers and clock domains) holds only while three
``clk`` periods are clearly shorter than two ``pclk`` periods, and it holds at 2:1 and at 800 and 100 MHz.

All flops have a synchronous reset or none, because no ASAP7 scan flop has an asynchronous one. ``rst_n`` and
``presetn`` are asynchronous, active-low pins, and each enters its own domain through ``tlu_reset_sync``, two flops
whose output closes the domain's ports at once. One more register stage gives the synchronous, active-high
``core_reset`` or ``apb_reset`` that resets the logic, so the ports are closed by the time the logic behind them is in
reset. ``req_ready`` and ``rsp_valid`` are also gated by ``core_reset`` itself. The edges at the ports are in the
Grimma-TLU interface, Resets.

``presetn`` also enters the core domain through a third ``tlu_reset_sync``, and the APB side's reset register
``apb_reset`` through a ``tlu_sync``. The ``core_reset`` register holds itself high while either reads high, and for
one more cycle after the pin's synchroniser clears. A core reset that would end while ``presetn`` is low or while the
APB side is still in reset therefore lasts until the APB reset has ended, and the pins can be released in either
order. An APB reset alone never reaches a running core, because the hold only keeps ``core_reset`` high and never sets
it. We need the hold at power-up. Until the APB reset has reached the APB side, its request levels hold their
power-up values, and a core that left reset earlier took them as a transfer and applied a bundle that was never loaded.
With ``presetn`` low for exactly three ``pclk`` edges, the APB side enters reset only as the pin rises, so the pin
alone would release the core about 25 ns before the APB side is reset. The extra cycle covers the two crossings
resolving on different ``clk`` edges.

A core reset alone empties the queue and pipeline, so gathers in flight give no response. It drops fill beats that have
not been written, clears the counters, and keeps the SRAM contents and the APB registers. A reset value for the core's
copy of MODE would run the wrong mode on a filled table, and no reset would leave it unknown. So after its reset the
core raises a "mode wanted" level, which its next copy clears. The APB side sees the level through a synchroniser and
answers with a normal transfer of MODE and FILL_BASE. ``req_ready`` and ``fill_tready`` stay low until that transfer is
applied, and the core cannot run a mode other than MODE.

The APB side also sees the core reset through a synchroniser, as "core in reset". While that reads high no transfer
launches, an open transfer is cut, a core register access ends with ``apb_pslverr``, and MODE and FILL_BASE writes end
without waiting and are fetched by the core after its reset. A core reset shorter than about one ``pclk`` cycle may be
missed by that synchroniser, which is harmless except in the case under Known limitation.

An APB reset alone returns MODE and FILL_BASE to 0 and leaves a transfer pending. Once the reset ends, the APB side
sends them to the core, and the core applies them as a normal mode change while it keeps serving traffic until the
hold. Because the bundle keeps its value, the core can first copy and apply the pre-reset values of a request it
already saw. No port accepts a transfer while the logic behind it is in reset. The outcome of each case at the ports is
given in the Grimma-TLU interface, Where requests meet.

Modes and scan
==============

The block has two timing modes. In ``func`` the clocks run as above and ``scan_en`` is 0. In ``shift`` the tester drives
both clock pins from one 100 MHz source with ``scan_en`` held at 1, and both SDC clocks keep their names.

Full scan uses the ASAP7 scan flops (SDFH) in 8 chains of near-equal length, stitched by location after placement and
driven from ``scan_in[7:0]`` to ``scan_out[7:0]``. In the RTL ``scan_out`` is tied low. Where a chain passes between
``pclk`` and ``clk`` flops, one lockup latch clocked by the launching clock keeps the shift safe against the skew
between the two trees. No chain ends on a synchroniser's first stage, and each synchroniser's stages stay next to each
other in their chain.

Cell restriction and Vt
=======================

Only the yield-approved subset of the ASAP7 library may be used. A script builds the don't-use list from the installed
LEF and Liberty, and the same list feeds synthesis, placement, resizing, clock tree, hold repair and ECO. It removes
these cells:

- fractional drives (a drive name with xp or p, such as ``INVxp33``)
- AO, OA, AOI and OAI gates with a three-input group (a 3 in the group digits, such as ``AOI33xp33``)
- gates with more than four inputs

Scan flops (SDFH) and whole-drive clock gates (ICGx1 and up) stay in. SLVT may be used on at most 25% of instances. A
script counts banned cells and the Vt mix on each netlist from synthesis through ECO.

Size
====

The plan at 16 banks is about 6,500 flops and 36,000 logic cells, which repair and the clock tree should bring near
50,000 instances as placed.

.. list-table::
   :header-rows: 1

   * - flops
     - count
     - logic
     - count
   * - queue
     - 1,820
     - crossbar
     - 12,000
   * - matrices and schedule
     - 1,450
     - pairwise comparators
     - 10,000
   * - bank request
     - 670
     - bank address AND-OR
     - 4,000
   * - bank data
     - 510
     - replay loop
     - 3,000
   * - result and response
     - 520
     - queue muxes
     - 1,500
   * - fill
     - 400
     - address map
     - 1,300
   * - APB and counters
     - 300
     - other
     - 4,000

``NUM_BANKS`` on ``grimma_tlu`` is 16, and the address map is defined for 16 only. The first synthesis counts cells, and
the bank count moves within 14 to 20 only if that count is far from 50,000, because each bank is one macro. The decision
is recorded with the count.

Floorplan
=========

The outline is a rectangle of 1.2:1 (width to height), fixed at RTL freeze from the synthesised area and a starting
utilization of 46%. The RTL is frozen at the commit that adds the fill packet hold. Its synthesised netlist has 48,297
standard cells of 6,920 um2 and 16 SRAM macros of 5,504 um2 (Liberty areas). Once the registers become scan flops the
floorplan counts 7,531 um2 of cells and 5,618 um2 of macro outlines, and 46% of that, at 1.2:1 on the site, track and row
grid, gives the frozen outline below. Later RTL changes need a reason from a report, a review or a failing test.

.. list-table::
   :header-rows: 1

   * - figure
     - width (um)
     - height (um)
     - area (um2)
   * - die
     - 184.896
     - 154.170
     - 28,505
   * - core (one row in from the north and south edges)
     - 184.896
     - 153.630
     - 28,406

The starting utilization on this core is 46.3%. The planned figures are derived in Main sizes and margins.

The banks stand in two rows of eight, along the north and south edges and flush with them. They are not rotated (R0 or
MY only), because the macro's pins are on M4 along one long side. In each row the macros go in back-to-back pairs, R0 on
the west and MY on the east of each pair, and each pin side faces a channel of about 10 um. The channels hold each
bank's request and read data registers. The south row is split at its centre to leave room for the south pins. The
east pair of each row stands one channel from the east edge, so an opening of about 46 um lies between the third and
fourth pairs. With the east pair beside that opening instead, every wire from the centre to the east end crossed it on
M6 alone, and global route overflowed by about 2,500 gcell edges against 1,130 with this placement (runs/r07).

The band between the rows carries the lanes west to east. Requests enter on the west edge into the queue, the map and
conflict stages fill the west third, the scheduler sits near the centre, and the crossbar and result registers take the
east half with lane l at the height of its pins. Bank data run north and south through the band to the crossbar. The
congestion map at placement and global route judges this plan, and the crossbar's wires in the band between the banks
will set the real limit on the outline. The macro of bank b is the instance ``gather_pipe/u_banks/g_bank[b].u_sram/u_ram``,
and the floorplan scripts find the macros by that pattern.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - edge
     - pins
     - ports
   * - west
     - 458
     - ``req_valid``, ``req_ready``, ``req_tag``, then lane 0 to 31 as mask bit and index bits
   * - east
     - 521
     - ``rsp_valid``, ``rsp_tag``, then lane 0 to 31
   * - south
     - 233
     - fill (131), APB (81), clocks and resets (4) and scan (17), in the centre gap of the south row
   * - north
     - 0
     -

The supplier's pin order on the west and east edges is given in the Grimma-TLU integration notes.

Signals route on M1 to M7. One M7 track in three is reserved over the whole block for the SoC's cluster routing. The
router's vertical M7 tracks lie at x = 0.016 + 0.064k um from the die origin (the platform's track setup, not the bare
tech LEF grid), and those with k mod 3 = 2 are reserved. The flow blocks them, the LEF abstract leaves them open and
obstructs the rest of M7, and ``scripts/check_m7.py`` shows from the routed database that no block wire or via lies on
them. All three take the tracks from the database's track grid.

Power straps run only on M8 (horizontal) and M9 (vertical), and no strap runs on M3 to M7. Cells take power from M1 and
M2 followpin rails through via stacks at the M9 crossings, and the stacks keep off the reserved M7 tracks. Each
crossing outside the pin strips below has one stack of single cuts from V2 to V8: the grid generator's own stacks are removed whole, since a cut
of theirs left beside a stack's own broke the deck's V8 width and spacing rules (runs/r08, runs/r09). The SRAM M4
supply stripes are joined by stacks to M8, and the SRAM grid's M8-M9 via arrays keep a cut pitch of 0.114 um. No
stack of either kind stands within 1 um of an SRAM pin edge and within 4 um of its band-facing end, unless a rail
would otherwise have none, because the wires that turn from the band into the pins at those corners need the room
(runs/r16; with the stacks left out, r17 routed with no violation). The block's supply pins are its M9 straps. Static IR drop is held to 3% per rail.

Global route leaves some overflow at the band-facing corners of the SRAM rows, where only M6 runs horizontally, and
the detailed router clears it (runs/r17). Timing is repaired at three points. After the tree it is repaired on
placement parasitics, with threshold swaps on hold paths ahead of the hold buffers. Global route repairs slew,
capacitance, setup and hold on its own parasitics, with margins of 30%, 20% and 15 ps. After detailed routing the
post-route stage (make patch) extracts the routed layout and repairs what is left at both corners. A register more
than 40 um from its leaf buffer moves to the nearest leaf of the same tree whose buffer is under half as far and
whose clock arrives within 25 ps of its own leaf buffer's, and the move is undone if setup at the register falls
under 5 ps. Port registers and synchroniser stages keep their leaf. The free-running tree's leaves are not balanced
to one another: one level-2 net reaches eight leaf buffers 57 to 81 um away, whose registers are clocked about 90 ps
after the other leaves' at SS (runs/r15), so a move by distance alone could shift a clock by over 100 ps.
Cells on hold paths below 6 ps go to a slower threshold flavour where setup keeps 5 ps, drivers of slew misses go
to a faster one where hold keeps 6 ps, and the resizer buffers what the swaps leave. A net that is still over a limit
then gets a buffer at its driver, BUFx4 to BUFx24 by its measured slew, so a register keeps its cell. A net that
would need more, has more than one driver or joins two synchroniser stages is left and reported. Once a new cell is
in, every changed net is timed on placement wires until the next extraction, since the resizer would otherwise time
the new nets with no wire at all. Hold is repaired to 6 ps, because the detailed router moves wires that the stage
did not touch (r19 lost 3 ps on an untouched endpoint). The new cells are legalised with every other cell fixed,
and the changed nets, with those of the router's last violations, are routed by an incremental global route and the
detailed router over the whole database, which keeps the other wires but may move them. Routing such changes around
held wires, which the router cannot move, left shorts and spacing errors in every attempt (runs/r12 to runs/r14).
The stage extracts its result, and if a slew or capacitance violation off the clock nets or a hold miss remains, it
runs its repairs and routing once more on that extraction. It keeps the second result unless that has more routing
violations, more negative slack or more limit violations, in that order, than the first.

Main sizes and margins
======================

Core area. The cells of the size plan come to about 6,000 um2 and the 16 macros (8.36 x 42 um each) to 5,618 um2. At 46%
utilization this needs (6,000 + 5,618) / 0.46 = 25,260 um2 of core, about 174 x 145 um at 1.2:1. The two macro rows take
84 um of the height and leave a band of about 61 um for the lanes. A macro row with its five channels is about
8 x 8.36 + 5 x 10 = 117 um wide. The south gap must hold 233 pins, which take 22 um at one pin on each second M5 track
(0.096 um). The south row then grows to about 139 um of the 174 um. On the west edge 458 pins share 145 um at a pitch of
0.32 um (about seven M4 tracks), and on the east edge 521 pins come at 0.28 um.

Latency. Eight of the ten allowed cycles are used, and the other two are the reserve for the bank address path and the
crossbar.

Replay loop. The loop runs from R back to R in one cycle. Of the 1,250 ps period, 35 ps go to setup uncertainty and
about 135 ps to a scan flop's clock-to-output and setup at SS, which leaves about 1,080 ps for the logic before OCV. The
loop is about 20 levels of approved cells, near 1 ns at SS in LVT, and SLVT is planned on it within the cap. The bank
address AND-OR and its wire to the channels take about 1 ns after the leader settles, which is why the first reserve
cycle is kept for it.

Packet hold. The fill inputs arrive 680 ps after the clock, which leaves 1,250 - 680 - 35 = 535 ps, less the setup of
the ``req_ready`` register, for the path from ``fill_tvalid`` and ``fill_tlast`` into that register. It holds two gates
(the AND of the handshake and the gate that merges it into the next state) and the wire from the fill pins in the
south gap to the register beside the ``req_ready`` pin in the lowest lane band of the west edge, about 100 um across
and 45 um up. The buffered-beat part of the hold comes from registers and is not on this path.

Bank read. The SRAM model gives 218 ps from clock to read data, 240 ps with the 10% derate on its typical-only views.
After uncertainty that leaves about 975 ps for the wire from the macro pins to the bank data register in its channel and
for that register's setup. The macro's address setup of 50 ps (55 ps derated) comes off the bank address path. These
figures are estimates.

SRAM power. The kit's SRAM Liberty charges 1.345 pJ on each clock edge and 129 uW of leakage. At 800 MHz a bank takes
2 x 1.345 pJ x 800 MHz + 129 uW = 2.3 mW, and the 16 banks take 36.5 mW. This is above the 1.5 mW a macro that the
requirement assumes, and therefore on the safe side. The grid is sized for 2.3 mW a bank, and sign-off takes the Liberty
figure with no extra macro power entered. The SRAM model is typical-only (0.7 V, 25 C), and these figures are estimates.

Protocol models
===============

Two Murphi models were checked with rumur before the scheduler and handshake RTL was trusted, and ``make model`` runs
them outside CI together with the plan variants that must fail. Both sit in ``model/murphi``.

.. list-table::
   :header-rows: 1
   :widths: 16 30 30 24

   * - model
     - size
     - checks
     - run
   * - replay and fill issue pipeline, one rule firing a clock edge
     - 2 banks, 3 lanes, 2 rows, a 2-entry queue, fill beats of one or two write cycles, the 64-cycle wait scaled
       to 2
     - each lane served once and only from R, last flag, one leader a bank, pass count, lane data and zero on masked
       lanes, no lane left unwritten, one table state a vector, response order, progress of gathers and fill, no
       queue overflow, no stuck state
     - 6,813,948 states, about 200 s on the two threads that ``make model`` gives it (365 s on one)
   * - APB to core handshake, at the message level
     - MODE and FILL_BASE with two values each, either reset at any time, at least 3 ``clk`` edges per ``pclk`` edge
     - the settled core runs MODE, no torn copy, bundle stable under a request, no acknowledge at an idle
       handshake, no normal read end with the core in reset, traffic only in an applied mode, and from every state
       both handshakes can return to idle and the core can become ready
     - 1,377,550 states, 17 s on one thread

The handshake model also passes with 1 or 2 ``clk`` edges per ``pclk`` edge. It leaves out read data, so it does not
show the wrong read at equal clocks that sets the clock condition in Clocking and reset. Each counterexample below
changed the design, and the bench run named beside it holds a case built from its trace.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - counterexample
     - rule it produced
     - bench run
   * - Lane 0 on bank 0 row 1, lane 1 on bank 0 row 0, lane 2 masked with an index on bank 0 row 0. The second pass
       led by lane 1 served lane 2 and wrote data into a masked lane.
     - served[i] includes R[i] (Replay)
     - masks
   * - A transfer launched and the core acknowledged, then ``presetn`` dropped the request and the APB side went
       straight to idle. The acknowledge still in the ``pclk`` synchroniser would have answered the transfer that
       follows the reset, and the core would never have copied MODE 0.
     - the release rule after an APB reset (Registers and clock domains)
     - apb_reset, apb
   * - MODE written to 1 and a transfer launched while ``rst_n`` was still low. ``presetn`` then dropped the request
       and cleared MODE at the same edge, and the core left reset with the old request in its synchroniser and copied
       MODE as it changed.
     - the core copies a bundle register with no reset, loaded only at a launch
     - apb_reset, apb
   * - A read ended with ``apb_pslverr`` because a short core reset was seen, or ``presetn`` cut it. The core
       answered the request still in its synchroniser, and the acknowledge reached the APB side after it had gone
       idle.
     - the release rule after every read end and after an APB reset
     - apb_reset, apb
   * - With the core in reset and ``clk`` taking one edge in four ``pclk`` edges, an APB reset cut a request and the
       APB side launched again while the old request was still in the core's synchroniser.
     - the clock condition in Clocking and reset
     - none, a condition on the clocks

The RTL's release rule reads only the second synchroniser stage. Two reads of it in a row that come back low mean
that both stages were low at the first of them, which is the model's condition one edge later.

The replay model draws a vector's masks and indices as it enters the conflict stage, so the queue and map register
carry only tags, and it folds the SRAM access and the bank data register into one stage. It leaves out the crossbar,
the half select, data values, copy modes, the mode hold and core reset, and a masked lane's index takes one value in
the main run (the plan variant lets it take every value). The handshake model leaves out read data, counters, STATUS,
unmapped addresses, a third MODE value and the full FILL_BASE range. Traffic and the fill buffer are one busy flag, and
the reset synchronisers are not modelled, so a reset pulse shorter than one edge of its clock is not covered.

Known limitation
================

The read handshake does not handle a core reset shorter than one ``pclk`` cycle in the last two ``pclk`` cycles of a
core register read, which is why the Grimma-TLU interface, Resets, asks for two ``pclk`` cycles of ``rst_n`` whenever
such a read can be open. The APB side can miss so short a reset and keep its request up, and the core then leaves
reset with the request still in its synchroniser and loads its read data register again while the APB side samples
it. The read can end normally with bits of the value before the reset and of the value after it. No model or bench
run covers this case.

Verification
============

The Python reference model (``model/tlu_model.py``) holds the address map, the replay passes of each vector by the
scheduler's rule, the response edges, the fill layout, the counters, and the fill buffer edge by edge with the
64-cycle hold, the packet hold and a core reset, and prints worked examples.
Its tests run with ``python3 -m unittest`` in ``model/`` and need no package beyond the standard library. The
self-checking testbench is written from this specification and the Grimma-TLU interface. Its runs and the review
findings each one covers are listed in the Grimma-TLU design review.
