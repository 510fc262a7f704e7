Octave placement at the top, and the tile on the current flow
=============================================================

Where the octave's cells went (T4)
----------------------------------

The top's global routes of T3 and T4 overflowed on octave nets that cross
the SRAM column upright, where only TopMetal1 and a few Metal4 gaps are
free. Counting the placed cells of T4 by where they stand gives the cause.
The pair channels are the rows between the two SRAMs of a slice; the spine
is the logic column between the tiles and the SRAMs::

  where     other octave cells   slice registers (own slice / other slices)
  channel 0         113                  0 /   0
  channel 1         825                 94 /  66
  channel 2       3,248                 66 /   2
  channel 3       2,678                 97 /  80
  channel 4         482                 86 /   0
  spine             338                  0 /   3

Most of the octave's engine sat in channels 2 and 3, so its nets to the
other three slices crossed SRAMs, and registers of slices 0, 2 and 4 sat in
channels 1 and 3 beside their readers, so their nets from their own SRAMs
crossed too.

Fences (F1 to F3)
-----------------

The flow can now keep the engine in an exclusive fence at the spine's east
edge and, after a first global placement, fence each pair channel for its
slice's cells and for the other cells that the first placement put there,
then place again (``flow/octave_fences.tcl``, ``flow/channel_fences.tcl``).
A slice's cells are its read and write registers and clock gates, found by
name, its two SRAMs, and any group of octave cells joined by nets of at most
16 pins that meets that slice only. Each slice has 227 to 232 of them, and
the engine 6,030 cells of 75,869 um2.

Three tool limits showed on the way, each with its fix in the flow:

- The global placer counted the placement blockages between SRAM pairs
  (about 364,000 um2) as fixed area inside the fence, reported a negative
  use and diverged::

    [INFO GPL-0017] Fixed instances area:       363986.784 um^2
    [INFO GPL-0019] Utilization:                   -87.949 %
    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation

  The rows between the pairs are now cut back to the spine in place of the
  blockage. The fence then read 0 um2 fixed and 37.7% use, and placement
  converged in 436 iterations.
- Scan replacement made the engine's flops anew, without their group, so
  the fence's members are joined again after the first placement.
- The legaliser failed on a cell that reached across a fence edge, and then
  on the whole group (DPL-0017). Only cells wholly inside a fence join it
  before each legalisation; cells left over an SRAM need a longer move than
  the default 500 sites.

With the fences each slice's registers stood in their own channel (99, 99,
99, 97 and 100), but global routing overflowed more than without them:

=================  ==================  ==================  ==================  ==================
run                T4 (no fence)       F1                  F2                  F3
=================  ==================  ==================  ==================  ==================
engine fence       none                110 x 2,313 um      320 x 507 um        110 x 2,321 um
SRAM Metal5 pitch  12 um               12 um               12 um               36 um
after the tree     clk_smp +0.000      clk_smp -0.109      clk_smp -1.118      clk_smp -0.445
1st global route   24                  169 (Metal5 125)    11,062              140 (Metal5 95)
after repair       108                 189 (Metal5 141)    not reached         not reached
setup at GR        -1.356 / -36.4      -1.942 / -15.6      -                   -
hold at GR (slow)  -1.255              -0.434              -                   -
=================  ==================  ==================  ==================  ==================

In F1 the overflow moved to the fence strip and to the first 100 um of the
SRAMs beside it, on Metal5 across: about 120 nets a slice (read words,
write words, host words, bank addresses) enter the spine at the fence,
whose own wiring already fills it, and the router took TopMetal1 up over
the SRAMs and Metal5 back across them. A compact fence (F2) piled the
engine's wiring into one block and overflowed everywhere around it. Fewer
Metal5 straps over the SRAMs (F3) added 58,000 units of Metal5 capacity
but took the overflow only from 169 to 140. The fences stay in the flow,
off in the top's settings, and the top runs as T4 with the changes below.

The open question for the top is therefore the floorplan around the SRAM
column, not the placement inside it: about 600 octave nets must join five
channels spread over 2.3 mm to one engine, and the column offers them only
TopMetal1 upright.

The top on the committed flow (T5)
----------------------------------

With the fences off, the rows between SRAM pairs cut back in place of the
blockage, and the diodes below, the top's tree stage left clk_smp at
-0.015 ns (hold +0.049 / +0.042 ns at slow / fast), and global routing
overflowed more than in T3::

  first global route   105 (Metal5 72)   after repair   123 (Metal5 83, Metal4 22, Metal3 16, TopMetal1 2)
  slow  setup clk_smp   WNS   -2.509 ns  TNS    -53.596 ns
  slow  hold clk_smp    WNS   -2.098 ns  TNS   -254.158 ns
  fast  hold clk_smp    WNS   -1.678 ns  TNS   -310.097 ns

T3's 24 at the first global route was not repeated with the same settings
apart from the rows, so the overflow of the present floorplan lies
between about 25 and 190 whatever the placement inside it. T5 did not
reach detailed routing: the antenna repair after the second global route
stopped on the router's own edge count::

  [INFO GRT-0015] Inserted 374 diodes.
  [INFO GRT-0009] rerouting 841 nets.
  [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (246, 149) usage=65535 limit=3400

The repair routes its nets again and, unlike the global route, was not
allowed to leave overflow; it now is (record Routability-driven placement
at the top).

Diodes at the tiles' edges
--------------------------

The tile's abstract has no antenna values, so before the second global
route the top now puts an ``sg13g2_antennanp`` beside each tile input pin
and beside each gate that a tile output drives, except on nets between
tiles alone (the scan links across the 18.9 um channels, with no row for a
cell). The placed top takes 651 of them.

The tile on the current flow (R5, R6)
-------------------------------------

The tile was rebuilt on the flow without hold repair at global route (R5).
Its final report read -0.109 ns of setup, and sign-off's timing group
failed on the same input path and on a scan input's hold::

  fail setup/func/slow_1p08V_125C: -0.082508 ns (at least 0), freq_spacing[13] to spacing_word[13]_reg/D
  fail hold/func/fast_1p32V_m40C: -0.036386 ns (at least 0), scan_in[3] to u_nco/accumulator[86]_reg/SCD

The -0.083 ns figure is from an ECO that also held the input ports' wires;
that change was withdrawn, since the delay cell on the path
(``hold2799``, 0.95 ns in front of the port buffer) comes from the tree
stage and is in R4 as well. Hold repair at global route is now a setting of
each level: on for the tile, off for the top. The rebuilt tile (R6) has the
same netlist, abstract and timing views as R4, byte for byte, and
``signoff run signoff/pna_tile.toml --record`` gives::

  figures: ... synth_cells=24898 ... power_mw=33.139 period_ns=7.352 setup_slack_ns=0.09912 hold_slack_ns=0.060354 timed_endpoints=25338 exceptions=4 excepted_endpoints=0
  SIGNOFF PASS pna_tile: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

in 12 minutes, so R4's figures and the project checks made on the R4
netlist stand for the current flow.
