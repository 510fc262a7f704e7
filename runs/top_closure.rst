Routing at the top
==================

Why T6 overflowed and G2 did not
--------------------------------

T6 and G2 share their placement: the two 3_place databases are
byte-equal. After the tree the two differ in one cell's orientation
(``Mirrored 18394 instances`` in G2's log of detailed placement, 18393 in
T6's), and in nothing else that the logs show. The first global route of
each tree, run again at five and at six threads, repeated its own result
exactly, so the router is deterministic here and the thread count does not
enter:

=====================  =========  ===============  ===========
tree                   overflow   wire length (m)  route time
=====================  =========  ===============  ===========
G2                     0          4.98             59 s
T6                     181        5.50             6 min
=====================  =========  ===============  ===========

The router's first pass left overflow on both; G2's rip-up rounds cleared
it, T6's spread it over the SRAMs' west ends (x = 1,840 to 1,920 um), where
Metal5 between the SRAMs' supply straps has a capacity of one or two
tracks a cell, and added 10% of wire. The cause is a thin margin, not the
placement: each of the middle pair channels' west mouths carries 553 to
574 nets between the channel's cells and the rest of the top, against
about 20 horizontal tracks in each 7.2 um of the mouth's height, some 500
in all, with Metal3 derated by half and Metal5 by 15%.

Metal3 trials (E1 to E5)
------------------------

Each trial is the first global route alone, on a stored tree.

=====  =====================================================  ===========  ===============  ===========
run    tree and route                                         overflow     wire (m)         route time
=====  =====================================================  ===========  ===============  ===========
E1     T6, Metal3 derated by 35% everywhere                   0 (5)        4.60             27 s
E2     T6, Metal3 derated by 25% in the channels and mouths   247 (30)     5.38             7 min
E3     G2, Metal3 derated by 35% everywhere                   0 (5)        4.60             29 s
E4     SRAM Metal5 straps at 24 um pitch, placed anew         0 (5)        4.58             33 s
E4     the same tree, Metal3 derated by half                  stopped (21) -                -
E5     E4 and a placement density of 0.55, placed anew        0 (10)       5.12             72 s
E5     the same tree, Metal3 derated by half                  0 (6)        4.78             49 s
=====  =====================================================  ===========  ===============  ===========

The figure in brackets is the number of rip-up rounds, each entered only
while overflow remains; G2 and T6 at half took 9 and 30. E4 at half was
stopped by hand in its 21st round, still with overflow. At 35% every tree
routed without overflow in about a minute. The regional setting of E2
also reported a Metal3 resource of 63.9 million, over a hundred times
the layer's, so it was not pursued. E4's tree read -0.160 ns of clk_smp setup,
where T6's read 0.000 ns, and its wider strap pitch thins the SRAMs'
supply, so the grid stays as it was.

The top now derates Metal3 by 35% in its global route; the tile keeps
half. The placer's estimate keeps half at both levels, so the placement is
T6's.

TopMetal1 in detailed routing (T7, E6, E7)
------------------------------------------

T7 ran the committed flow with Metal3 at 35%. Its tree came out byte-equal
to G2's, not to T6's: the tree stage does not repeat exactly from one run
to the next. The first global route had no overflow (26 s, 4.60 m), the
repair at global route added 32 buffers and resized five cells, and the
incremental route read::

  slow  setup clk_smp   WNS   -0.185 ns  TNS     -0.326 ns
  slow  hold clk_smp    WNS   -0.157 ns  TNS     -0.157 ns
  fast  hold clk_smp    WNS   -0.059 ns  TNS     -0.455 ns

Detailed routing then stalled as T6's had::

  [INFO DRT-0199]   Number of violations = 17898.
  [INFO DRT-0199]   Number of violations = 4693.
  [INFO DRT-0199]   Number of violations = 4837.
  [INFO DRT-0199]   Number of violations = 2750.
  [INFO DRT-0199]   Number of violations = 2690.
  [INFO DRT-0199]   Number of violations = 2644.
  [INFO DRT-0199]   Number of violations = 2547.

The sixth pass left 632 TopMetal1 spacing and 405 TopMetal1 short
violations and 1,054 Metal4 shorts. The same detailed route, run beside
it from the stored global route with a report after every pass, placed
them: after the second pass 1,179 of the 4,693 were on TopMetal1 over the
SRAM column and 795 on Metal4 in the column, against 11 on TopMetal1 in
the spine. The global route had put 36,000 gcell edges on TopMetal1,
against G2's 26,000.

TopMetal1's tracks lay 2.28 um apart (the kit's pitch), but two wires of
its minimum width and spacing need 3.28 um, so the global route counted
more TopMetal1 capacity than the detailed router finds. Each wire that
crosses the SRAMs on TopMetal1 also drops through Metal5 and Metal4 to a
cell in a channel. T7 was stopped after seven passes.

=====  ===============================================  ===========  ===============  ===========
run    tree and route                                   overflow     wire (m)         route time
=====  ===============================================  ===========  ===============  ===========
E6     T7, Metal3 at 35%, TopMetal1 derated by 30%      0 (7)        4.90             55 s
E7     T7, Metal3 at half, TopMetal1 derated by 30%     191 (30)     5.49             7 min
=====  ===============================================  ===========  ===============  ===========

E6 put 26,400 on TopMetal1, as G2 had. E7, on the tree that had routed
without overflow at half with TopMetal1 free (G2), overflowed: at half,
Metal3 leaves the router no margin either way.

T8 routed with E6's setting (2.28 / 3.28 = 0.70). The repair at global
route added 125 buffers and resized 25 cells, and the incremental route
read -0.679 ns of setup (slow, a clock gate's enable on a 0.11 pF net) and
-0.544 ns of hold (fast, SRAM address pins driven straight from their
registers). Detailed routing stalled again, lower::

  [INFO DRT-0199]   Number of violations = 18521.
  [INFO DRT-0199]   Number of violations = 4048.
  [INFO DRT-0199]   Number of violations = 3514.
  [INFO DRT-0199]   Number of violations = 1328.
  ...
  [INFO DRT-0199]   Number of violations = 1114.

After the ninth pass 533 of 1,136 were Metal4 shorts and 392 TopMetal1 spacing and
shorts. The TopMetal1 shorts are between neighbouring tracks: with wires
1.64 um wide and 1.64 um apart, the router can use only every second track
of 2.28 um, so even the derated global route overstated TopMetal1 by 40%.
The Metal4 shorts were signal wires against the SRAMs' supply pins: the
SRAM abstract obstructs all of Metal3 but only half of Metal4 and 2% of
Metal2, and the router took the gaps at the SRAMs' edges. A detailed route
of T8's global route with Metal2 and Metal4 obstructed over the SRAMs
(run E8, stopped after two passes) had 3,893 violations after its second
pass against T8's 4,048; of them about 100 were Metal4 shorts over the
SRAMs, against 641 in T7's, while about 900 TopMetal1 ones remained.

The top now lays TopMetal1's tracks 3.28 um apart and obstructs Metal2 and
Metal4 over the column's SRAMs, but for a 1 um band at their pin edge; the
global route keeps TopMetal1's full track count. The SRAMs' supply vias
are the same in number with the obstructions as without.

TopMetal1 at its true pitch (T9, E9)
------------------------------------

With TopMetal1's tracks at 3.28 um and the SRAMs obstructed, T9 placed
anew (its placement differs from T7's: the placer's route estimate reads
the new tracks) with the same channel traffic: 553 to 584 nets across each
middle mouth. TopMetal1 now offers 75,000 gcell edges, not 135,000, and
the first global route used only 6,900 of them; it took 24 rip-up rounds
and 8 minutes and left 101 of overflow, 83 of it horizontal at the mouths
and the SRAMs' west ends (x = 1,800 to 2,000 um). T9 was stopped at the
repair after that route. On T9's tree:

=====  ===============================================  ===========  ===============  ===========
run    route                                            overflow     wire (m)         route time
=====  ===============================================  ===========  ===============  ===========
E9     Metal3 derated by 25%, Metal4 and Metal5 by 5%   0 (8)        4.95             54 s
=====  ===============================================  ===========  ===============  ===========

Metal3 at 20% with Metal4 and Metal5 at 15%, and Metal3 at 35% with
Metal5 free, also ended without overflow, but only after 28 and 27 rounds
(6.5 minutes), with 5.68 and 5.64 m of wire in detours. E9's setting is
the top's now; it put 11,100 on TopMetal1.

Routed top (T10)
----------------

T10 routed T9's tree with E9's setting. The first global route had no
overflow (42 s, 4.95 m); the repair at global route and the incremental
route read -0.356 ns of setup and -0.223 ns of hold (slow). Detailed
routing converged in seven passes, 23 minutes at six threads::

  [INFO DRT-0199]   Number of violations = 17463.
  [INFO DRT-0199]   Number of violations = 3354.
  [INFO DRT-0199]   Number of violations = 2749.
  [INFO DRT-0199]   Number of violations = 72.
  [INFO DRT-0199]   Number of violations = 12.
  [INFO DRT-0199]   Number of violations = 12.
  [INFO DRT-0199]   Number of violations = 0.

The check then found 58 antenna violations; after their repair the second
detailed route ended clean too, with 3.97 m of wire, and the stage ended
with ``route: 0 routing and 0 antenna violations`` after 32 minutes.

Extracted, the routed top read -1.609 ns of setup (slow, TNS -46.6 ns) and
-0.682 ns (slow) and -0.473 ns (fast) of hold. The worst setup paths are
the octave engine's square sums, whose nets of 0.34 to 0.36 pF run between
the pair channels and the spine. The ECO's sizing took setup to -0.027 ns
with 12 endpoints left against its 0.05 ns margin, and its hold repair
placed 474 delay cells for 1,323 endpoints; it routed 6,558 nets again.

First sign-off run of the routed top (T10)
------------------------------------------

``signoff run signoff/pna_top.toml`` on T10's final database and GDS (the
tile's R10) took 25 minutes at 12 jobs and ended in ``SIGNOFF FAIL``:
25 checks passed, among them drc, lvs, ir, power, routing, antenna, grid,
equiv, rtl, gatesim, levels and goals, and five failed::

  FAIL  structure    9 unread inputs not listed: ahb_hburst[0], ...
  FAIL  crossings    99 crossings with no [[crossing]] entry (the AHB
                     word handshake); reset/rst_smp_n: rst_fab_n reaches
                     u_ahb.u_crossing.u_capture_gate.u_cell.GATE ...
  FAIL  electrical   slew: 5391 pins over; worst
                     u_octave/request_bank_reg/RESET_B 38.44 ns;
                     capacitance: 72 pins over; worst
                     u_stream/res_data[29]_reg/Q 442.4 fF (at most 300)
  FAIL  slack        setup/func/slow -0.245 ns, 10 endpoints;
                     hold/shift -3.071 ns (slow), 62 endpoints;
                     output_hold/shift -2.543 ns (slow), 34 of 76
  FAIL  clocks       clock-pin slew 241.7 ps (typ, at most 150), 5 pins;
                     port_skew/shift/clk_scan 3.18 ns (slow, at most 1.2),
                     84 of 143 port registers

Causes, each read from the reports:

- structure: the AHB-Lite slave reads neither hburst, hprot, hmastlock
  nor htrans[0]. They are now listed, with their reason, and the check
  passes on T10 (a run of structure and crossings alone).
- crossings: the AHB word handshake's request and acknowledge
  synchronisers and its two held words are now listed; those entries pass.
  The reset entry fails on the RTL: the reset synchroniser's output is
  ``stage[1] & rst_n``, so the raw port reaches the AHB slave's and the
  handshake's logic through the running flags as data. Since stage[1] is
  cleared by rst_n itself, the AND adds nothing, and taking it out is the
  fix; that changes the RTL and is not done here.
- electrical, slew: synthesis leaves one tie cell for each module, and a
  tie-high cell drove the reset pins of 1,665 flops of u_gather across the
  spine (927 in u_fit, 878 in u_octave, 417 in u_loop). The ECO now gives
  each tied pin a tie cell of its own (T11).
- electrical, capacitance: the stream's res_data registers drive the east
  edge's ports over up to 442 fF. Not yet mended.
- slack, setup: the ECO's hold repair put delay cells on paths whose new
  nets it timed without wire, and routed they missed setup by up to
  0.245 ns (u_octave/step[0]_reg to u_octave/record_address[23]_reg, six
  delay cells in series).
- slack and clocks in shift mode: clk_scan drives both trees, and the
  clk_fab tree gave its registers 1.2 ns against the clk_smp tree's 5.1 ns.
  The AHB registers then sit 3.2 ns before the clock's mean, which the
  port budgets count from (port_skew, output_hold), and the handshake's
  paths between the trees miss hold by 3 ns. T12 delays the clk_fab tree
  to the same 5.1 ns.

Tie cells in the ECO (T11)
--------------------------

T11 ran T10's ECO again from the same routed database, with each tied pin
given a tie cell of its own (``repair_tie_fanout``, 5,979 tie-high and
1,543 tie-low cells) before the repair. The repair then warned
``[WARNING EST-0027] no estimated parasitics. Using wire load models.``,
and timed against wire-load models its hold repair placed eight delay
cells where T10's had placed 474, two of them on the scan enable's buffer
tree, and it routed 15,781 nets again. The final stage read::

  slow  setup clk_smp   WNS   -2.722 ns  TNS   -231.039 ns
  slow  hold clk_smp    WNS    0.158 ns

The tie cells stay off (``settings(eco_tie_fanout)`` is not set); they
belong before global routing, where the repair estimates its own
parasitics. A first start of T11 that also kept 0.4 ns of setup in the
hold repair placed the same eight cells and was stopped; the setup margin
is not set either. T10 stays the routed top of record.

Project checks on the routed top (T10)
--------------------------------------

The final stage was run again on T10's final database (its netlist and
extraction had been overwritten by T11's), and gave the same timing
(-0.245 ns setup, +0.215 ns hold, slow). On it:

- ``checks/hold_buffers``: pass; hold cells are 3.36% of the top's
  standard-cell area and 2.17% of the top and four tiles together.
- ``checks/clock_tree``: fail. The top's registers arrive at 4.857 ns on
  average and the tiles' at 4.634 to 4.712 ns, against the plan's
  5.1 +- 0.15 ns; the tiles' clock pins see 1.95 to 2.04 ns where the tree
  aimed at 2.4, since routed clock wires came out faster than the tree
  stage's estimate. All clk_smp sinks spread over 2.073 ns (4.095 to
  6.168 ns), against 0.8; the tiles' own spreads are 0.374 ns.
- ``checks/flat_timing``: fail, with sign-off's figures: func setup
  -0.245 ns (slow), shift hold -3.071 ns (slow) and -1.317 ns (fast).

Scan shift and netlist latencies were not run on the routed top.

The clk_fab tree delayed to 5.1 ns (T12)
----------------------------------------

T12 built the tree again on T10's placement with the clk_fab tree delayed
to the clk_smp registers' 5.1 ns (32 root buffers; 1.164 ns before them,
5.182 ns after), then routed (no overflow, detailed route clean in its
sixth pass), ran the ECO (hold repaired to its margin, 5,777 nets routed
again, clean) and the final stage: setup -0.461 ns (slow, TNS -8.79 ns),
hold +0.238 ns (slow). Its whole sign-off run (the tile's R11, 27 minutes
at 12 jobs) ended ``SIGNOFF FAIL pna_top (not signed off): 26 passed;
failed: crossings, slack, clocks, electrical``, with drc, lvs, ir and
structure among those passed. Against T10's:

- clocks: port skew in shift mode passes at every corner; five to eight
  clock pins still exceed 150 ps of slew (220.8 ps at
  u_stream/res_valid_reg/CLK).
- slack: output hold in shift mode passes; hold in shift mode misses by
  1.014 ns (slow) on 85 endpoints, the handshake's response word into the
  AHB slave's hrdata registers, against 3.071 ns; setup in func misses by
  0.461 ns on 55 endpoints (u_loop/difference_step_reg to
  u_loop/g_lane[1].integ[31]_reg), against 0.245 ns on 10.
- structure passes; crossings fails on the reset entry alone; electrical
  fails as in T10 (tie nets' slew up to 30.9 ns, 44 output pins over
  300 fF).

The committed flow delays the clk_fab tree so.
