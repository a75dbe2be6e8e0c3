===============================
Grimma-TLU integration notes
===============================

Grimma-TLU is one hard macro, ``grimma_tlu``, placed once beside each of the four vision DSP cores. Its die is
184.896 x 154.170 um. It sits with its west edge toward the load-store unit and its east edge toward the vector
register file, and takes the fill stream and APB on its south edge. Its ports and registers are specified in the
Grimma-TLU interface. The response port has no ready, and the DSP's load pipeline must take a response in each cycle
in which ``rsp_valid`` is 1.

The figures below come from the release run of release 1.2, runs/r20 (``make signoff`` from a clean checkout), and
from the views check on that run's database (``make views-check``). Sign-off of that database passes. Where a figure
rests on the typical-only SRAM model it is marked as an estimate.

Pin order
=========

The pins follow the supplier's order, with each bus in ascending bit order. Lane l enters on the west edge and leaves
on the east edge at the same height, in a band of about 2 um (lane 0 from y = 46.3 to 48.2 um, lane 31 from 108.0 to
109.9 um). The west and east pins lie between y = 44.35 and 109.85 um, in the band between the two SRAM rows. The
south pins lie between x = 71.62 and 93.91 um, in the gap at the centre of the south SRAM row, with the clocks and
resets at its east end, near the die centre. Every pin is on its own track.

.. list-table::
   :header-rows: 1
   :widths: 10 8 82

   * - edge
     - layer
     - pins in order
   * - west
     - M4
     - from south to north: ``req_valid``, ``req_ready``, ``req_tag[0]`` to ``req_tag[7]``, then for each lane l
       from 0 to 31 ``req_mask[l]`` and ``req_index[13l]`` to ``req_index[13l+12]``
   * - east
     - M4
     - from south to north: ``rsp_valid``, ``rsp_tag[0]`` to ``rsp_tag[7]``, then for each lane l from 0 to 31
       ``rsp_data[16l]`` to ``rsp_data[16l+15]``
   * - south
     - M5
     - from west to east: ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``,
       ``apb_prdata``, ``apb_pready``, ``apb_pslverr``, ``scan_en``, ``scan_in``, ``scan_out``, ``fill_tdata``,
       ``fill_tvalid``, ``fill_tlast``, ``fill_tready``, ``clk``, ``rst_n``, ``pclk``, ``presetn``
   * - north
     - none
     - none

Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - pin
     - use
   * - ``clk``
     - core clock, 800 MHz in ``func`` and 100 MHz in ``shift``
   * - ``pclk``
     - APB clock, 100 MHz, asynchronous to ``clk``. It may be a divided SoC clock, and its ports are timed against
       ``pclk`` as it arrives at the pin.
   * - ``rst_n``
     - core reset, active low. It may assert and release asynchronously, and is synchronised inside.
   * - ``presetn``
     - APB reset, active low, with the same rules as ``rst_n``
   * - ``scan_en``
     - 0 in ``func``. In ``shift`` it is 1, and both clock pins take one 100 MHz clock.

``clk`` must run at least twice as fast as ``pclk`` while ``pclk`` runs and either reset or an APB access can happen,
which holds in ``func`` (Grimma-TLU specification, Clocking and reset). In ``shift`` the handshakes do not run.

Each reset pin must be held low for at least the time given in the Grimma-TLU interface, Resets, and at power-up both
pins must be low together. The core stays in reset until the APB side has been through its own reset, so the
two pins can be released in either order. After any reset ``req_ready`` and ``fill_tready`` stay low
until the core has fetched its mode over APB, so the APB side must be out of reset with ``pclk`` running before the
block takes traffic.

Either reset may be asserted alone in mid-traffic. What each loses, clears and keeps, and the edges at the ports,
are in the Grimma-TLU interface, Resets. The DMA must be stopped before a core reset and must send a cut packet again
afterwards.

Boundary timing
===============

Each port is captured or launched by a register next to its pin. A budget is the part of the cycle that the SoC side
uses outside the block, counted from the mean clock arrival at the block's registers.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 34

   * - ports
     - direction
     - outside the block
     - neighbour
   * - ``req_valid``, ``req_index``, ``req_mask``, ``req_tag``
     - in
     - 560 ps
     - load-store unit
   * - ``req_ready``, ``rsp_valid``, ``rsp_tag``, ``rsp_data``
     - out
     - 625 ps
     - load-store unit, vector register file
   * - ``fill_tvalid``, ``fill_tdata``, ``fill_tlast``, ``fill_tready``
     - in and out
     - 680 ps
     - DMA
   * - ``apb_*``
     - in and out
     - 4.0 ns
     - APB interconnect
   * - ``scan_*``
     - in and out
     - 40% of the period
     - tester

The SoC's tree should therefore reach the block's clock pins earlier than the neighbours' registers by the mean
insertion delay below. The port registers lie within the given distance of the mean, against the limit of 62.5 ps for
``clk`` (5% of the period) and 500 ps for ``pclk``. All figures are for the rising edge.

.. list-table::
   :header-rows: 1
   :widths: 12 12 19 19 19 19

   * - clock
     - corner
     - earliest (ps)
     - mean (ps)
     - latest (ps)
     - port registers (ps)
   * - ``clk``
     - SS
     - 205.9
     - 310.9
     - 333.3
     - 43.3
   * - ``clk``
     - FF
     - 135.3
     - 193.6
     - 233.0
     - 40.6
   * - ``pclk``
     - SS
     - 59.1
     - 92.2
     - 88.7
     - 13.7
   * - ``pclk``
     - FF
     - 37.4
     - 57.5
     - 65.3
     - 13.4

The mean and the port registers' distance from it come from sign-off's clocks check in r20, which applies its late
derate to the arrivals, and the earliest and latest arrival from the views check on r20's database, which applies
none, as the models carry none; that is why the mean of ``pclk`` at SS lies above the latest. The earliest and
latest equal the models' clock tree arcs. The ``clk`` port registers stay within the 62.5 ps limit by 19.2 ps at SS
and 21.9 ps at FF, the farthest being ``gather_pipe.u_response.g_group[1].data_q[18]`` (r16: 4.1 ps at FF; r15
missed it by 2.6 ps at 7 registers).

M7 reservation
==============

One in three vertical M7 tracks over the whole block is left for the SoC's cluster routing. The tracks are those of the
router's M7 grid, x = 0.016 + 0.064k um from the die origin (the lower left corner of the block), with k mod 3 = 2. The
first reserved track is at x = 0.144 um and the last at 184.848 um, 963 tracks every 0.192 um. The LEF abstract
obstructs all of M7 but an opening of 0.096 um centred on each reserved track, so a top wire there must have the
minimum width of 0.032 um. The block's own router is kept off these tracks, and ``scripts/check_m7.py`` found no block
wire or via on them in r20. The block's via stacks from its M9 straps down to the cells stand between the reserved
tracks.

Power
=====

The block's supply pins are its M9 straps, 34 for VDD and 34 for VSS. They are 1.6 um wide, run the full height of
the block, and alternate every 2.7 um, so each rail repeats every 5.4 um. M8 carries the block's horizontal straps and
appears in the abstract as an obstruction. Signals stay on M1 to M7.

On the bench's workload at TT the block takes 56.74 mW, of which 36.83 mW is in the 16 banks (sign-off power, r20, an
estimate). The kit's SRAM Liberty charges 1.345 pJ a clock edge and 129 uW of leakage, about 2.3 mW a bank at 800 MHz,
which is above the 1.5 mW a macro that the requirement assumes. We suggest the SoC power budget takes 2.3 mW a bank as
well.

The static drop is limited to 3% per rail from the chip's supply to the cells, and the block's drop adds to that of
the SoC's grid down to the block's M9 pins. The block's own share is measured with every M9 strap held at the supply.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - rail
     - block's own drop
     - left to the SoC at each block
     - limit
   * - VDD
     - 1.17% (8.18 mV)
     - 1.83% (12.8 mV)
     - 3% (21 mV at 0.7 V)
   * - VSS
     - 1.01% (7.07 mV)
     - 1.99% (13.9 mV)
     - 3% (21 mV at 0.7 V)

The block's drop comes from sign-off's ir check in r20 and is an estimate. The worst point of VDD is the level-2
clock buffer ``clkbuf_2_0_0_clk_regs`` near (69.8, 24.3) um, and that of VSS the clock buffer ``clkbuf_4_11_0_clk``
near (156.1, 42.9) um, beside the band-facing corner of bank 6, where the grid leaves out its stacks beside the SRAM
pins. It holds only when the SoC feeds all 68
straps. A grid that reaches only some of them leaves the block a larger drop and the SoC a smaller share.

Views
=====

``make views`` builds the views from the routed database into build/views, and ``make handoff`` puts them with the
sign-off reports into build/handoff. Each timing model is written in an OpenROAD session with one corner loaded, from
the constraints without driving cells and with the output loads at zero, so that the SoC's own drivers and loads
replace them.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - view
     - contents
   * - ``grimma_tlu.gds``
     - the final layout, the GDS that sign-off judged
   * - ``grimma_tlu.lef``
     - outline, pins in the order above, VDD and VSS on M9, obstructions on M1 to M8 with the reserved M7 tracks
       left open
   * - ``grimma_tlu_slow.lib``
     - mode ``func`` at SS, 0.63 V, 100 C: setup and hold of every input, clock to output of every output over its
       load, and the insertion delay of ``clk`` and ``pclk``
   * - ``grimma_tlu_fast.lib``
     - the same at FF, 0.77 V, 0 C
   * - ``grimma_tlu.v``
     - the final netlist, with the 8 scan chains
   * - ``grimma_tlu_slow.spef``, ``grimma_tlu_fast.spef``
     - parasitics of the routed layout. The kit has one set of extraction rules, so the two files hold the same
       extraction, which is also what sign-off extracts at every corner.
   * - ``grimma_tlu_func.sdc``, ``grimma_tlu_shift.sdc``
     - the block's constraints in each mode as plain SDC, written at SS without driving cells. The port delays count
       from the clock pin of the register nearest the mean arrival, and the loads are the budgets' 5 fF on ``req_``
       and ``rsp_`` and 10 fF on the other outputs.

The views check (``scripts/check_views.py``) reads the views back as an integrator would. It holds the pins to the
order, edges and layers above, the M7 obstruction to the reserved tracks, and M8 and M9 to supply shapes only. It times
the routed database in OpenSTA with the same constraints, one corner a session, and requires every arc of both models
to lie within 5 ps of the block's own figure, with output arcs read at the pin capacitance plus the budget load. On
r20's database all 26 of its items pass. The input and insertion arcs agree within 0.01 ps, and the clock-to-output
arcs within 1.89 ps at both corners (worst ``scan_out[5]``). In r15, whose placement left ``rsp_valid``'s output buffer
110 um from its pin, the models' arcs for that output were 18 to 21 ps early, because a model holds the buffer's delay
over a lumped load without the wire's resistance. The flow now places every output buffer at its pin. Planted faults fail the check, each on its own item: a swapped pin, an
obstructed reserved track, a setup arc moved by 20 ps, a signal pin on M9, the shift constraints replaced by those of
``func`` and a sign-off report of another GDS.

Estimates
=========

The SRAM has only a typical view (0.7 V, 25 C). The power and IR figures above rest on it and are estimates, and so is
the timing of every path through a bank inside the block. No port path passes through a bank, so the models' port arcs
do not rest on it. The SRAM clock pins' loads, part of the ``clk`` tree's arrivals, come from that view as well.

Known limitations
=================

- The models give one clock-to-output figure for each edge, the latest. The earliest is up to 17.0 ps sooner at FF
  and 28.3 ps at SS (``rsp_data[82]``, r20), and a hold check at the top on the block's outputs must keep that
  margin.
- The input arcs are single values, taken with a sharp edge at the pin. The slew of the SoC's driver is not in them.
- The models carry no on-chip variation. The top's derates apply to their arcs as to any cell.
- The models are for ``func`` only. Scan shift at the top is timed flat, with the netlist, the parasitics and
  ``grimma_tlu_shift.sdc``.
- With ideal clocks OpenSTA takes the insertion delay off the models' clock-to-output arcs. The block must be timed
  with propagated clocks.
- ``rst_n`` and ``presetn`` have setup and hold arcs to their first synchroniser stage. They are asynchronous pins, the
  block checks no hold on them, and the views check leaves their hold arcs out.
