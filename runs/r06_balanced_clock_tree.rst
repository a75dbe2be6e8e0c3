Clock tree with balanced gate branches
======================================

This run takes the frozen RTL (commit f0af422) from synthesis through the clock tree (make cts, 8 threads), with the
scan chains ordered by clock branch and the project's own pre- and post-tree hooks. It follows the first tree
(r05), which ran out of hold buffers.

Cause
-----

The builder gives each clock gate's output net a tree of its own and balances the gates against the free-running
registers only as one group. Measured on the tree of r05 before any repair, the mean clock arrival of the 113 gate
branches spread from 373 to 446 ps at the slow corner, and the SRAM clock pins, hung on the nearest register leaf,
arrived 60 to 100 ps after their bank's address registers. Scan chains, ordered by place alone, hopped between
branches at every few flops, so thousands of scan inputs saw the branch difference as hold, and every SRAM input
needed hold buffers against its 50 ps hold time.

Fix
---

- pre_cts.tcl takes the 16 SRAM clock pins off the net before the builder runs.
- post_cts.tcl reads the constraints with propagated clocks and balances the branches: each round puts one BUFx2
  ahead of every gate whose branch mean lies more than 12 ps before the latest. The SRAM pins then go back on the
  tree, each through its own BUFx12 beside the pin, fed from the free-running net whose arrival is nearest the bank's
  address register less 45 ps. The constraints are read again, so the port budgets count from the balanced mean,
  and then timing is repaired.
- scan_stitch.tcl keeps the flops of one clock branch together and orders the branches by their centres, so a chain
  crosses a branch boundary about 115 times in all. The chains grew from 21.4 mm to 38.4 mm of Manhattan wire.
- In func the lockup latch's hop into chain 1's first core flop is bounded like the other crossings (1,250 ps,
  no hold). It shifts only in shift, where both clocks run at 10 ns and the hop is timed as it runs. Before this the
  flow timed the hop against a core edge that the latch never meets (-257 ps of hold).

Results
-------

::

    post_cts: balancing round 0, branch means 365 to 467 ps, 112 early gates
    post_cts: balancing round 5, branch means 455 to 473 ps, 0 early gates
    post_cts: 367 gate delay buffers, free-running branch 472 ps
    [INFO RSZ-0046] Found 5243 endpoints with hold violations.
        final |       0 |    4940 |            0 |    +4.5% |  15.001 |   0.000 | ...g_bank[6].u_sram.u_ram/wd_in[14]
    [INFO RSZ-0032] Inserted 4940 hold buffers.

.. list-table::
   :header-rows: 1

   * - figure
     - first tree (r05)
     - this run
   * - branch means, slow corner
     - 373 to 446 ps (measured before repair)
     - 455 to 473 ps
   * - hold endpoints before repair
     - 6,859
     - 5,243
   * - worst hold before repair
     - -220 ps (-257 ps with the lockup hop)
     - -84 ps
   * - hold buffers
     - 11,578, stopped at the buffer limit (RSZ-0060)
     - 4,940, all met with 15 ps margin
   * - setup after repair (placement parasitics)
     - met
     - +3.2 ps (clock gate enables of the conflict lanes)
   * - hold after detailed placement (placement parasitics)
     - not reached
     - -7.1 ps on two inputs of bank 9, left to the repair after global route

The netlist after the tree has 66,679 instances (61,767 standard cells, 4,896 taps, 16 SRAMs), 0 banned cells and
SLVT at 18.1% of standard cells (synthesis 23.0%, placement 21.5%).

Open
----

The SRAM clocks miss their aim: ten banks arrive 40 to 75 ps late (453 to 489 ps against 406 to 416 wanted) and two
about 60 ps early. The buffer and its wire from a distant tree net add far more than the 35 ps allowed for, and one
correction pass does not find a nearer net. Hold repair covered the difference with buffers on those banks' inputs. The clock gates still take
their clock at about 240 ps against 470 ps at the registers, which leaves the gate enables of the conflict lanes
with 3 ps of setup slack. Neither the ordering of the chains nor the balance was tried at the fast corner alone.
