Pin-edge strips and a setup reserve for hold repair, from synthesis; a held-net patch on r10's database
======================================================================================================

This run takes the frozen RTL through the whole flow again in a build folder of its own (build/r11, ``make grt``
at 5 threads, then ``make route`` at 12 threads), with two changes that r10's records call for:

- flow/floorplan/macro_place.tcl: strips of 8 um at 50% placement density in front of both pin edges of the opening
  between the third and the east pair, in both SRAM rows (r10's trial A, now in the committed floorplan);
- flow/config.mk: SETUP_SLACK_MARGIN = 20 ps, so that hold repair keeps 20 ps of setup slack and setup repair aims
  for it. On r10's database, sign-off's worst setup path (req_valid to u_queue.req_ready, -171.4 ps) ran through
  nine hold buffers while the same endpoint's hold slack at FF stood at +124 ps.

Placement to global route
-------------------------

All figures from the stage logs (build/r11/logs), on placement or global-route parasitics::

    placement repair          784 slew and 15 capacitance violations; 316 cells resized, 1,607 buffers in 790 nets
    tree, before repair       setup -122.0 ps, hold -84.0 ps (TNS -71,499 ps)
    tree repair               setup: 7 cells resized, worst +35.3 ps against the 20 ps reserve;
                              hold: 4,294 endpoints, 2,415 buffers, worst +15.0 ps (the hold margin)
    clock tree stage          7 min 48 s (post_cts.tcl 6 min 22 s)
    global route              741 overflowing gcell edges after ten iterations (M6 262, M4 199, M5 108),
                              1,243 mm of wire, 22 min 27 s at 5 threads

These repeat r10's trial A (1,607 placement buffers, 2,414 hold buffers, 752 overflowing edges); the setup reserve
added one hold buffer and took 11 edges off the overflow. The SRAM clock pins again arrive 40 to 84 ps ahead of
their aim after the tree (r10's committed floorplan: 3 to 86 ps, one 77 ps late), as the README lists.

Detailed routing
----------------

At 12 threads, while sign-off ran on r10's database beside it for the first hour (peak 28.4 GB)::

    iteration   0
    violations  39,129
    minutes     32

Held-net patch on r10's database
--------------------------------

flow/scripts/eco_patch.tcl (``make eco-patch``, not yet part of the flow) is a timing patch for a routed database
that does not route the whole block again. Its edit session removes hold buffers from paths that miss setup where
the hold slack at the buffer's output allows it, repairs setup and hold on the extraction, and legalises only the
new and resized cells. Its route session reads the patched design from DEF, turns every net that the edit did not
touch into a special net with its shapes as special wires, and routes only the changed nets; their routes are then
spliced into the patched design (flow/scripts/def_splice.py), which a third session reads, extracts and times. It
was tried on a copy of r10's routed database (build/patch_r10, 3 threads).

Writing it turned up a fault in the post-route stage: get_property reports slack in ps here, and the hold
touch-up's setup reserve was passed as 100e-12, so it let every endpoint with any setup slack through, not only
those with 100 ps. The callers now pass 100.
