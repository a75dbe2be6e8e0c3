===============================
Grimma-TLU integration notes
===============================

Grimma-TLU is one hard macro, ``grimma_tlu``, placed once beside each of the four vision DSP cores. It sits with its
west edge toward the load-store unit and its east edge toward the vector register file, and takes the fill stream and
APB on its south edge. Its ports and registers are specified in the Grimma-TLU interface. The response port has no
ready, and the DSP's load pipeline must take a response in each cycle in which ``rsp_valid`` is 1.

Pin order
=========

The west and east edges follow the supplier's pin order, counted from south to north, with each bus in ascending bit
order. Lane l therefore enters and leaves the block at about the same height.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - edge
     - pins from south to north
   * - west
     - ``req_valid``, ``req_ready``, ``req_tag[0]`` to ``req_tag[7]``, then for each lane l from 0 to 31
       ``req_mask[l]`` and ``req_index[13l]`` to ``req_index[13l+12]``
   * - east
     - ``rsp_valid``, ``rsp_tag[0]`` to ``rsp_tag[7]``, then for each lane l from 0 to 31 ``rsp_data[16l]`` to
       ``rsp_data[16l+15]``
   * - south
     - the fill, APB, clock, reset and scan pins, in the gap at the centre of the south SRAM row, in the order and on
       the layers given in the LEF abstract
   * - north
     - none

M7 reservation
==============

One in three vertical M7 tracks over the whole block is left for the SoC's cluster routing. The tracks are those of the
router's M7 grid, x = 0.016 + 0.064k um from the die origin (the lower left corner of the block), with k mod 3 = 2. The
first reserved track is at x = 0.144 um, and they repeat every 0.192 um across the full width. The LEF abstract leaves
these tracks open and obstructs the rest of M7 and the layers below it. The flow blocks the reserved tracks for the
block's router, and a check of the routed database must find no block wire or via on them before hand-off. The block's
via stacks from its M9 straps down to the cells stand between the reserved tracks.

Power
=====

The block's supply pins are its M9 straps (VDD and VSS). M8 and M9 carry only power, and signals stay on M1 to M7.

The kit's SRAM Liberty charges 1.345 pJ a clock edge and 129 uW of leakage, which is about 2.3 mW for each of the 16
banks at 800 MHz. This is above the 1.5 mW a macro that the requirement assumes, and the block's grid and sign-off take
the Liberty figure. We suggest the SoC power budget takes 2.3 mW a bank as well. The SRAM model has one typical corner
only, and this figure is an estimate.

The block holds its static IR drop to 3% per rail, measured from its M9 supply pins. The SoC's drop down to those pins
adds to it, and the chip's IR budget must leave the block its 3% on top of the SoC grid's share.

Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - pin
     - use
   * - ``clk``
     - core clock, 800 MHz
   * - ``pclk``
     - APB clock, 100 MHz, asynchronous to ``clk``. It may be a divided SoC clock, and its ports are timed against
       ``pclk`` as it arrives at the pin.
   * - ``rst_n``
     - core reset, active low. It may assert and release asynchronously, and is synchronised inside.
   * - ``presetn``
     - APB reset, active low, with the same rules as ``rst_n``
   * - ``scan_en``
     - 0 in functional mode. In scan shift it is 1, and both clock pins take one 100 MHz clock.

Either reset may be asserted alone, and the block keeps its state consistent. The behaviour of each reset is in the
Grimma-TLU interface, Resets. After any reset ``req_ready`` and ``fill_tready`` stay low until the block has fetched
its mode over APB. The APB side must therefore be out of reset with ``pclk`` running before the block takes traffic.

The crossings between the two clocks need ``clk`` to make at least one rising edge between any two rising edges of
``pclk``. This holds in ``func`` and in ``shift``. The SoC must not stop ``clk``, or run it slower than ``pclk``, while
``pclk`` runs and either reset or an APB access can happen, because a new request can then meet an old acknowledge and
the core can copy MODE while it changes.

We ask the SoC to hold ``rst_n`` low for at least two ``pclk`` cycles (20 ns at 100 MHz), and at power-up until
``presetn`` has been low for three ``pclk`` cycles with ``pclk`` running (Grimma-TLU interface, Resets). The APB side may miss a
shorter core reset, and one shorter than a ``pclk`` cycle in the last two ``pclk`` cycles of a core register read can
end that read with mixed data (Grimma-TLU specification, Known limitation).

Boundary timing
===============

Each figure is the part of the cycle that the SoC side uses outside the block, measured from the mean clock arrival at
the block's registers. Each port is captured or launched by a register next to its pin, and the Liberty model carries
the clock insertion delay, and the SoC times the block through that model.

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

Views
=====

The hand-off views will be built from the block's routed database by the repository's Makefile. The block is not
routed yet, so none of them exists today, and the table gives what each will hold.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - view
     - contents
   * - GDS
     - the final layout
   * - LEF abstract
     - outline, pins in the supplier's order, M9 supply pins, obstructions on M1 to M7 with the reserved
       M7 tracks left open
   * - Liberty timing model
     - boundary arcs and constraints of all ports at the SS and FF corners, from the extracted design
   * - netlist
     - the final Verilog netlist, with scan chains
   * - SPEF
     - parasitics of the routed design for each corner
   * - SDC
     - the block's constraints for ``func`` and ``shift``
