First placement of both levels
==============================

Both levels were taken from synthesis through scan replacement, power grid,
global placement, scan stitching by location and detailed placement with
``make -C flow tile top``, at six lines. The timing below is the flow's own
report after ``repair_design``, with ideal clocks and no timing repair.

======  =======  ==============  ==============  =============
level   clock    setup WNS (ns)  setup TNS (ns)  hold WNS (ns)
======  =======  ==============  ==============  =============
tile    clk_smp  -6.084          -855.9          -0.413
top     clk_smp  -12.167         -6858.8         -0.463
top     clk_fab  +2.827          0               +0.293
======  =======  ==============  ==============  =============

The tile's worst path is the FIR's multiplier, whose operand selection and
16 x 16 product share one cycle::

  Startpoint: u_fir/op_closing_reg
  Endpoint: u_fir/product_i[30]_reg
                                      12.848   data arrival time
                                      -6.084   slack (VIOLATED)

The top's worst path runs from the schedule
counter (``cycle_count[0]_reg``) through the loop filter into
``u_loop/g_lane[1].lane_target``, arriving at 18.924 ns. The hold misses are the SRAM inputs, as planned (0.89 ns of library
hold against the registers' clock-to-output): at the tile
``u_fir/u_history/u_macro`` and at the top the octave engine's port B data.

The cause is the RTL, not placement: Yosys builds ripple-carry adders, so a
53-bit sum alone takes over 8 ns at the slow corner, and several stages put
a multiplier behind an operand multiplexer. The fix is more pipelining in
the FIR, loop, fit and residual units, within the schedule's spare cycles;
the flow then needs timing repair after placement.

The floorplans follow the plan. The tile is 1332.48 x 676.62 um (core
1317.12 x 661.50 um, 53.7% at the floorplan), with the SRAM flush with the
north edge in the middle. The top is 2385.12 x 2793.42 um with the tiles
stacked at the west edge (channels of 18.9 um), a 300 um spine and the five
SRAM pairs at the east edge. The top's cells need about 1.1 mm2 at 60%,
against the spine's 0.83 mm2, so the placer spreads logic between the SRAM
pairs. The plan check passes on both levels at 3_place, and is seen to fail
on a plan with the SRAM turned R90 (``make -C flow check-plan-fault``).

The first mutant run of the top's bench caught 24 of 30 mutants over all
modules (26 needed) and 16 of 20 in control logic (14 needed). The survivors
are listed with their reasons in the sign-off pending list.

Not run: clock trees, routing, the shift mode's timing report, hold repair,
and lockup latches in the chains.
