r21: the post-route stage's second round on r20's routed database, under a tighter slew limit
==============================================================================================

No full run had needed the stage's second round, so its choice between rounds (design review PS-17) had run only
with stub phases. r21 ran ``make patch FLOW_CORES=12`` at commit 1743547 on a copy of r20's routed database, with the
flow's constraints plus one line, ``set_max_transition 250 [current_design]``, given to the stage alone
(GRIMMA_SDC_FILE), from 01:21 to 02:41 UTC on 2026-12-24. The 250 ps limit lies under the real one of 320 ps, so the
run judges the stage's mechanics only, and nothing of it goes to sign-off or the release.

The router's extraction read 1,008 slew pins over 250 ps. Round one made 151 slew swaps and 5 hold swaps,
repair_design put 215 buffers on 121 nets, one net got a limit buffer and one was left (it would need a buffer of
drive 26), and the hold repair put in 5 buffers. Timed on placement wires, 9 slew pins were left before routing.
Its detailed routing ended with no violation. Round two started from round one's extraction and made 6 limit
buffers. Both extractions and the choice::

    eco_again: 87 slew and 0 capacitance violations, hold +6.35 ps, setup +27.80 ps: a further round is due
    eco_again: 58 slew and 0 capacitance violations, hold +5.98 ps, setup -4.53 ps: a further round is due
    eco_again: round 1: 0 routing violations, 87 slew and 0 capacitance violations, hold +6.35 ps, setup +27.80 ps
    eco_again: round 2: 0 routing violations, 58 slew and 0 capacitance violations, hold +5.98 ps, setup -4.53 ps
    eco_again: the first round is kept

The stage kept round one's database (5_2_route.odb equal to 5_5_patched_1.odb). Under the first fix for PS-14, which
counted a miss as one item, round two would have been kept, with setup failing.

What the trial showed beside that:

- Placement wires understate the routed slew of the nets that the stage changes: 9 slew pins were left on them
  before routing in round one, and 87 on its extraction (design review PS-23).
- Round two's extraction read setup -4.53 ps at ``gather_pipe.u_crossbar.g_lane[4].lane_q[9]``, while its own
  placement-wire timing after its repairs had read +27.8 ps at worst. The cause was not traced (PS-24).
- In round two, after repair_design, a net that round one made, ``net21810``, stood at 4.6 times its limit, and no
  buffer up to BUFx24 could drive it, so it was left.

The edit sessions took 34 and 23 minutes at 12 threads. Round one's detailed routing went from 11,788 violations to 0
in ten iterations, and round two's from 2,499 to 0 in seven.
