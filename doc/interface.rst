=========================
Grimma-TLU interface
=========================

Grimma-TLU takes a 32-lane gather on its ``req_`` ports and answers on its ``rsp_`` ports. Table data arrive on an
AXI4-Stream fill port, and the copy mode, fill base and counters sit behind an APB port. The ``req_``, ``rsp_`` and
``fill_`` ports are on ``clk``, and the ``apb_`` ports are on ``pclk``. A transfer on a valid and ready pair takes place
at a rising edge of its clock at which both are 1. The address map, replay rule and fill layout that decide the data are
in the Grimma-TLU specification, and ``model/tlu_model.py`` computes them.

Ports
=====

``grimma_tlu`` has one parameter, ``NUM_BANKS`` = 16.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 10 54

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 800 MHz in ``func``
   * - ``rst_n``
     - in
     - 1
     - none
     - core reset, active low
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 100 MHz in ``func``
   * - ``presetn``
     - in
     - 1
     - none
     - APB reset, active low
   * - ``req_valid``
     - in
     - 1
     - ``clk``
     - a gather is offered
   * - ``req_ready``
     - out
     - 1
     - ``clk``
     - the unit takes a gather at this edge (a register output)
   * - ``req_index``
     - in
     - 416
     - ``clk``
     - lane l index at bits 13l+12..13l
   * - ``req_mask``
     - in
     - 32
     - ``clk``
     - lane l is looked up when bit l is 1
   * - ``req_tag``
     - in
     - 8
     - ``clk``
     - returned on ``rsp_tag``
   * - ``rsp_valid``
     - out
     - 1
     - ``clk``
     - one cycle for each gather, no ready
   * - ``rsp_tag``
     - out
     - 8
     - ``clk``
     - the gather's ``req_tag``
   * - ``rsp_data``
     - out
     - 512
     - ``clk``
     - lane l result at bits 16l+15..16l
   * - ``fill_tvalid``
     - in
     - 1
     - ``clk``
     - AXI4-Stream beat offered
   * - ``fill_tready``
     - out
     - 1
     - ``clk``
     - the unit takes a beat at this edge (a register output)
   * - ``fill_tdata``
     - in
     - 128
     - ``clk``
     - entry e+i at bits 16i+15..16i
   * - ``fill_tlast``
     - in
     - 1
     - ``clk``
     - last beat of a packet
   * - ``apb_psel``
     - in
     - 1
     - ``pclk``
     - APB select
   * - ``apb_penable``
     - in
     - 1
     - ``pclk``
     - APB access phase
   * - ``apb_pwrite``
     - in
     - 1
     - ``pclk``
     - 1 for a write
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - byte address
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - read data
   * - ``apb_pready``
     - out
     - 1
     - ``pclk``
     - ends the access
   * - ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - the access failed
   * - ``scan_en``
     - in
     - 1
     - none
     - 0 in ``func``, 1 in ``shift``, and the clock gates' test enable
   * - ``scan_in``
     - in
     - 8
     - none
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - none
     - scan chain outputs, 0 in the RTL

Gathers
=======

A gather is accepted at a rising ``clk`` edge at which ``req_valid`` and ``req_ready`` are 1. ``req_ready`` comes
straight from a flop and does not depend on ``req_valid``. While it is 0 the requester may hold, change or drop its
request, and nothing is taken. ``req_ready`` is loaded at each edge with 1 when all of these hold after that edge:

- the queue holds fewer than four gathers
- the core is out of reset and STATUS.READY was 1 before that edge
- no buffered fill beat had set the 64-cycle hold before that edge (Fill stream)
- no buffered fill beat carries ``fill_tlast``, counting a beat accepted at that edge (Fill stream, Packet end)

Behind the queue the map register and the schedule stage each hold one more gather, so up to six accepted gathers
wait for the banks. A stream of conflict-free gathers is accepted at one per cycle, which is 25.6 G lookups/s, with or
without fill beats arriving, until the 64-cycle rule or the end of a packet drops ``req_ready``.

Each accepted gather gives exactly one response, and responses leave in the order of acceptance. ``rsp_valid`` is 1 for
one cycle, and ``rsp_tag`` and ``rsp_data`` carry that gather's values in the same cycle. At other times their values
are free. Lane l of ``rsp_data`` is the table entry at lane l's index in the mode that was applied when the gather was
accepted, if ``req_mask`` bit l is 1, and 0 if it is 0. A gather with an empty mask takes one pass that reads no bank,
and its response carries all zero data.

A gather accepted at edge a that needs p passes (the Grimma-TLU specification, Replay) has ``rsp_valid`` sampled high
at edge

    r = max(a + 7 + p, r' + p)

where r' is the response edge of the gather accepted before it. A conflict-free gather with no backlog therefore
answers at a+8, and a gather behind a replaying one leaves p cycles after it. Fill writes never move these edges.

Fill stream
===========

A beat is accepted at a rising ``clk`` edge at which ``fill_tvalid`` and ``fill_tready`` are 1. The stream has no
``tkeep`` or ``tstrb``, and each beat carries 8 entries. The unit buffers two beats. ``fill_tready`` comes from a flop
that is loaded with 1 when a buffer slot will be free after the edge, the core is out of reset and STATUS.READY was 1
before the edge. While the banks have free issue cycles, the port takes one beat a cycle in 1-copy and 4-copy mode and
one beat every four cycles in 16-copy mode.

Beats are written in the order they are accepted. The first beat after the position restarts goes to entries FILL_BASE
to FILL_BASE+7, modulo the table size of the applied mode, and each further beat to the next 8 entries, wrapping at the
end of the table. A beat with ``fill_tlast`` at 1 restarts the position at FILL_BASE for the next beat. The position
also restarts when a core reset ends and when a MODE or FILL_BASE transfer is applied. Each entry is written into all
its copies at once. FILL_COUNT counts a beat at the edge at which its last write issues, and a gather accepted after
that edge returns the beat's data.

A beat is written in the first issue cycles in which no gather pass issues, so how long it waits depends on the
gather traffic. A beat accepted at edge a whose last write has not issued by edge a+64 closes the request port. The
hold is set at edge a+64 and ``req_ready`` is loaded with 0 at edge a+65, so a gather can still be accepted at a+65.
The queue and pipeline then drain and the writes issue. The hold clears at the edge W of the beat's last write, and
``req_ready`` can be loaded with 1 again at W+1, unless the next buffered beat has also waited 64 cycles. For example,
in 1-copy mode with conflict-free gathers at one per cycle, the last gather is accepted at a+65 and issues at a+68,
the write issues at W = a+69, and ``req_ready`` is sampled 0 at a+66 to a+70 and 1 again from a+71.

Packet end
----------

The last beat of a packet closes the request port until the whole packet is written, so that a gather that follows a
packet reads all of it. Let E be the edge that accepts a beat with ``fill_tlast`` at 1, and P the edge at which that
beat's last write issues, which is the edge at which FILL_COUNT counts it.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - edge
     - at the ports
   * - E
     - the beat is accepted, and a gather can still be accepted at this edge. ``req_ready`` is loaded with 0.
   * - E+1 to P
     - ``req_ready`` is sampled 0 at every one of these edges, and no gather is accepted
   * - P
     - ``req_ready`` is loaded by its other rules again
   * - P+1 on
     - a gather can be accepted, and every gather accepted after E returns the data of every beat of the packet

Beats accepted after E are taken as usual. If one of them also carries ``fill_tlast`` and is accepted before P, the
port stays closed until that beat's own P. A gather accepted at E or earlier keeps the free order of each beat until
FILL_COUNT counts it, and may return old data of the packet. When conflict-free gathers come at one per cycle, no
write issues before E. If the packet's buffered beats then need w write cycles, the gather accepted at E issues at E+3
and the writes take the next w edges, so P = E+3+w. A beat is one write cycle in 1-copy and 4-copy mode and four in
16-copy mode. For example, a two-beat packet in 16-copy mode, both beats buffered, gives P = E+11.

Core reset in mid-packet
------------------------

A core reset abandons the packet in progress. Beats accepted up to the reset that FILL_COUNT has not counted are
dropped, and in 16-copy mode a beat can be left written in some of its four rows. The first beat accepted after the
reset goes to entries FILL_BASE to FILL_BASE+7, with FILL_BASE as the core fetches it after the reset. A table cut this
way holds old and new entries, so a driver that resets the core while a fill may be running must:

1. stop the DMA, which completes the beat it is offering (an AXI4-Stream source cannot withdraw ``fill_tvalid``) and
   offers no more
2. hold ``rst_n`` low as Resets requires, release it, and wait until STATUS.READY reads 1
3. write FILL_BASE again if the packet started elsewhere, and restart the DMA at the packet's first beat, so that the
   whole packet is sent again

A beat that is still offered once ``fill_tready`` has fallen for the reset is not lost. It is accepted after the
reset as the first beat of a new packet, at FILL_BASE.

APB
===

The port is APB3 with wait states and errors. An access ends at the rising ``pclk`` edge of an access phase
(``apb_psel`` and ``apb_penable`` at 1) at which ``apb_pready`` is 1, and ``apb_pslverr`` and ``apb_prdata`` are valid
in that cycle. ``apb_prdata`` is 0 whenever ``apb_pslverr`` is 1.

An access ends with ``apb_pslverr`` at 1, and changes nothing, in these cases:

- ``apb_paddr`` is none of the six register offsets
- a write to STATUS, GATHER_COUNT, REPLAY_COUNT or FILL_COUNT
- a write to MODE with ``apb_pwdata[1:0]`` = 3
- an access to STATUS, GATHER_COUNT, REPLAY_COUNT or FILL_COUNT while the APB side sees the core in reset

A write to MODE or FILL_BASE that is not an error sends both registers to the core as one transfer, also when the value
is unchanged. The write waits while an earlier transfer is open or still closing, and its own transfer carries on after
the access has ended. A read of a core register is a handshake with the core and returns the register's value at one
``clk`` edge between the start and the end of the access. Both handshakes close in four phases, and a new request
opens only after the acknowledge of the previous one has been seen low, which sets the longer waits below. The
figures hold at 800 and 100 MHz and change with the clock ratio, and a master must accept any number.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - access
     - wait states
   * - MODE or FILL_BASE read, and an access that is an error from its start
     - 0
   * - MODE or FILL_BASE write with no transfer open or closing
     - 0
   * - core register read
     - 3
   * - core register read straight after another
     - up to 6
   * - MODE or FILL_BASE write straight after another
     - up to 7
   * - MODE or FILL_BASE write while the core, out of reset, asks for its mode
     - until the fetch transfer has closed
   * - MODE or FILL_BASE write from 10 ``pclk`` cycles after ``rst_n`` falls until it rises, also straight after
       another
     - 0

While the core is held in reset no transfer is sent, so MODE and FILL_BASE writes end without waiting once a transfer
that the reset cut has closed, which takes at most the first 10 ``pclk`` cycles of the reset. No transfer opens until
the core leaves reset, and the fetch that follows carries the values of the last writes.

Registers
=========

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 8 56

   * - offset
     - name
     - access
     - clock
     - contents
   * - 0x000
     - MODE
     - RW
     - ``pclk``
     - [1:0] COPIES: 0 for 1 copy, 1 for 4 copies, 2 for 16 copies. Bits [31:2] read 0 and are ignored on write. Reset
       0 by the APB reset. Reads return the register, not the applied mode.
   * - 0x004
     - FILL_BASE
     - RW
     - ``pclk``
     - [12:3] BASE, the first entry of a fill packet (a multiple of 8). Bits [2:0] and [31:13] read 0 and are ignored
       on write. Reset 0 by the APB reset.
   * - 0x008
     - STATUS
     - RO
     - ``clk``
     - fields below
   * - 0x00C
     - GATHER_COUNT
     - RO
     - ``clk``
     - responses sent, counted at the edge that samples ``rsp_valid`` at 1
   * - 0x010
     - REPLAY_COUNT
     - RO
     - ``clk``
     - passes beyond the first of each gather, counted at the edge after each issues (a+5 for the second pass of a
       gather accepted at a with no backlog)
   * - 0x014
     - FILL_COUNT
     - RO
     - ``clk``
     - beats written, counted at the edge of a beat's last write

The three counters are 32 bits, wrap to 0 after 0xFFFFFFFF and are cleared by a core reset. The APB reset leaves them
alone.

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - bits
     - field
     - meaning
   * - [0]
     - READY
     - 1 while the core has an applied mode and holds no waiting copy. It is 0 from a core reset until the fetched
       mode is applied, and from the core's copy of a transfer until it is applied.
   * - [1]
     - IDLE
     - 1 when the queue, pipeline and fill buffer were empty in the cycle before the core captured the read word, so
       every gather accepted before that edge has responded and every beat accepted before it has been written. A
       gather or beat accepted at that same edge does not clear it.
   * - [3:2]
     - COPIES
     - the applied mode's code, 0 from a core reset until a mode is applied
   * - [4]
     - CHANGE_PENDING
     - 1 from the core's copy of a transfer until it is applied
   * - [31:5]
     -
     - read 0

Mode changes
============

The core copies MODE and FILL_BASE at the first edge at which it sees a transfer, acknowledges, sets CHANGE_PENDING and
clears READY. ``req_ready`` and ``fill_tready`` are loaded with 0 at the next edge, so a gather or beat can still be
accepted at that edge. Gathers already accepted respond in the old mode, and beats already accepted are written in the
old layout from the old position. When the queue, pipeline and fill buffer are empty and ``req_ready`` and
``fill_tready`` are both 0, the core applies its copy at one edge, never earlier than the edge after the copy, and never
earlier than two edges after it if STATUS.READY was 1 before the copy. STATUS.COPIES takes the new code, CHANGE_PENDING
clears, READY sets, the fill position restarts at the new FILL_BASE at the next edge, and ``req_ready`` and
``fill_tready`` follow their normal rules again from that edge. A fill packet cut by the change goes on at the new
FILL_BASE. Each gather therefore uses the mode applied at the edge it was accepted, and no gather or beat is inside
while the mode changes. For example, if a busy unit drains after the copy and its last response is sampled at edge r,
the core applies at r+1, STATUS.READY is 1 after r+1, and ``req_ready`` and ``fill_tready`` are sampled 1 again from
r+3.

Resets
======

The core reset is ``rst_n`` and the APB reset is ``presetn``. ``rst_n`` is held low for at least three ``clk`` cycles,
and for at least two ``pclk`` cycles whenever a core register read can be open (the Grimma-TLU specification, Known
limitation). ``presetn`` is held low for at least three ``pclk`` cycles. Each pin is held low with its own clock
running. In the table, edge 1 is the first rising edge of the domain's clock that samples the pin at its new level. A
pin that changes close to an edge may be seen one edge later.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - event
     - at the ports
   * - ``rst_n`` falls
     - ``req_ready``, ``fill_tready`` and ``rsp_valid`` are 0 after edge 3. A gather or beat can still be taken at
       edge 3, and whatever has not responded or been written by then is lost to the reset.
   * - ``rst_n`` rises
     - the core runs from edge 4 and asks for its mode. ``req_ready`` and ``fill_tready`` stay 0 until the fetched
       mode is applied. Core register accesses can still end with ``apb_pslverr`` for 2 to 3 ``pclk`` cycles. If
       ``presetn`` was low at edge 1, or the APB side is in reset, the core stays in reset until the APB reset ends.
   * - the APB reset ends while the core is held in reset
     - the core runs within 5 ``clk`` edges after the APB side leaves reset, which is edge 3 of ``pclk`` after
       ``presetn`` rises
   * - ``presetn`` falls
     - ``apb_pready`` is 0 after edge 3 until the APB side runs again
   * - ``presetn`` rises
     - the APB side runs from edge 4, and an access under way ends no earlier than edge 5

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * -
     - core reset alone
     - APB reset alone
   * - lost
     - gathers in flight (no response), accepted beats not yet counted (they may be written in part)
     - an open APB access, the open transfer or core register read. An access that the master holds across the reset
       is served after it, like one that starts then.
   * - cleared
     - GATHER_COUNT, REPLAY_COUNT, FILL_COUNT, STATUS to READY 0, IDLE 1, COPIES 0
     - MODE and FILL_BASE to 0
   * - kept
     - SRAM contents, MODE, FILL_BASE
     - the applied mode, counters, traffic on ``req_`` and ``fill_``
   * - afterwards
     - the core asks for its mode, the APB side answers with a transfer of MODE and FILL_BASE, and the core
       applies it
     - the APB side sends MODE 0 and FILL_BASE 0 as a transfer, applied as a normal mode change

A core reset shorter than about one ``pclk`` cycle may not be seen by the APB side at all. Likewise a release of
``rst_n`` that lasts only a few ``clk`` edges before the pin falls again may or may not reach the APB side. If it does,
a core register read can launch and then end with ``apb_pslverr``, and a MODE or FILL_BASE write can wait until the cut
transfer has closed. An APB reset alone never resets the core, but a core reset that would end while ``presetn`` is low
or while the APB side is in reset lasts until the APB reset has ended. The core therefore never leaves reset before the
APB side has been through its reset.

At power-up both pins must be low together, and they can be released in either order and after any number of cycles
above the minimum. The core runs once ``rst_n`` has risen and the APB side has left its reset, and waits for the
transfer that follows the end of the APB reset. ``req_ready`` and ``fill_tready`` stay 0 until that transfer is
applied in 1-copy mode with FILL_BASE 0. The four-state reset check (``scripts/reset_xcheck.py``) covers ``rst_n``
released after 3 and after 24 ``clk`` cycles, with ``presetn`` low for 3 ``pclk`` cycles. The reset-order simulation
(``make reset-order``) releases ``rst_n`` after 3 ``clk`` cycles and ``presetn`` after 3 ``pclk`` edges from two
power-up states, one with both sides out of reset and one with every reset register and the registers behind
``req_ready``, ``fill_tready``, ``rsp_valid`` and ``apb_pready`` at 1. It checks that all four are 0 from edge 3 of
their clock, ``req_ready`` and ``fill_tready`` at least until the APB side has left its reset, and that both are 1 by
300 ns.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - gathers on one bank, in one vector or in several
     - the replay rule sets the passes, and responses leave in the order of acceptance
   * - a gather pass and a fill write wanting the same issue cycle
     - the gather issues and the write waits for a cycle with no pass, and gather timing does not change
   * - a gather and a fill beat on the same entry
     - the order is free until FILL_COUNT counts the beat. A gather accepted after an APB read has shown the beat
       counted, or STATUS.IDLE at 1, returns the beat's data. All lanes of one gather see one state of the table, and
       two lanes that read one entry, in the same copy or in different copies, return the same value
   * - a gather offered after the last beat of a packet (``fill_tlast`` at 1, accepted at edge E)
     - a gather accepted at E or earlier keeps the free order above. No gather is accepted at the edges E+1 to P,
       where P is the edge of that beat's last write, and every gather accepted later returns the whole packet
       (Fill stream, Packet end)
   * - a masked lane whose index points at a word that a later replay pass reads for another lane
     - the masked lane returns 0
   * - a MODE or FILL_BASE write against gather and fill traffic
     - each gather uses the mode applied when it was accepted, and each beat the layout and position applied when it
       was accepted. Between the end of the APB write and the core's copy, traffic is still accepted in the old mode,
       and how long that lasts is free
   * - a MODE or FILL_BASE write while an earlier transfer is open
     - the write waits until the earlier transfer has closed and then ends. If the core has not applied the earlier
       copy, the new one replaces it, and the earlier values may or may not be applied for a time. The last write is
       applied in the end, and each applied pair is one that MODE and FILL_BASE held together
   * - a MODE write of code 3
     - ``apb_pslverr``, no change and no transfer
   * - an APB read of a counter in the cycle the counter counts
     - the value before or after the count, free
   * - an access to a core register while the core is in reset
     - ends in its first access cycle with ``apb_pslverr`` and read data 0
   * - a core register read open when the core reset asserts
     - ends normally if the core acknowledged first, otherwise with ``apb_pslverr`` and read data 0
   * - a core reset during a mode change
     - the copy is lost, and the fetch after the reset brings the values MODE and FILL_BASE hold then
   * - MODE or FILL_BASE writes while the core is held in reset
     - each ends with no wait state once a transfer cut by the reset has closed, and the fetch after the reset
       brings the values of the last writes
   * - a core reset in mid-packet
     - the packet is abandoned, beats not yet counted are dropped, and the first beat accepted after the reset goes
       to FILL_BASE. The DMA must be stopped first and send the whole packet again (Fill stream, Core reset in
       mid-packet)
   * - an APB reset during an open transfer or a drain
     - the handshake returns to idle. The core may still copy and apply the values of the transfer it already saw,
       then applies MODE 0 and FILL_BASE 0 from the transfer that follows the reset. Gathers accepted in between use
       the old applied mode or the copied one
   * - a gather or beat offered in the first cycle after the core reset ends
     - not accepted in that cycle, because ``req_ready`` and ``fill_tready`` are 0. It is accepted once the fetched
       mode is applied, and is served in that mode
   * - a core register access in the first ``pclk`` cycle after the core reset ends
     - either ``apb_pslverr`` with read data 0, or a normal end with the values after reset (counters 0), free
   * - an APB access in the first cycle after the APB reset ends
     - held in wait states until the APB side runs, then served normally. MODE and FILL_BASE read 0
   * - a MODE or FILL_BASE write in the first cycle after the APB reset ends
     - waits until the reset transfer has closed, then ends. The written values are applied in the end

Scan
====

In ``func`` the port ``scan_en`` must be 0, ``scan_in`` is ignored and ``scan_out`` is free in the netlist. In ``shift``
``scan_en`` is 1, both clock pins take one 100 MHz clock, and each ``scan_in[c]`` shifts through chain c to
``scan_out[c]``. The chain lengths are those of the scan netlist.
