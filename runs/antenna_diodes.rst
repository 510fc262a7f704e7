Antenna diodes at macro pins
============================

The router's antenna repair and sign-off's antenna check see of a macro
only what its LEF states. Measured on T44's GDS with the metal and gates
inside the tiles and SRAMs, four nets of the top broke the kit's rule: two
scan inputs of tile 0 on Metal3 and two SRAM address pins on Metal4 and
Metal5. The antenna check (``make antenna``) now measures each level's final
GDS that way. Diodes placed by the flow were tried in the runs below and
did not close the check, so the flow in the tree is T44's and the check
stays a listed miss.

Causes and tried fixes
----------------------

The top put a diode beside each tile input pin, legalized to the nearest
free site. The tile's south edge faces a channel between tiles, or the
core's edge for tile 0, with no row within the macro keep-out, so tile 0's
scan_in[0] diode stood 215 um east of its pin, beside the input buffer in
the spine, and the scan links between tiles had no diode at all. The tried
fix put a diode beside each of the tile's south-edge input pins
(scan_in[7:0], scan_en and test_mode), inside its own outline.

An SRAM's LEF leaves out part of the wire inside the macro, up to 41% of
the limit, so the router's repair judged the SRAM pins' ratios too low. The
tried fix put a diode beside each SRAM input of the top that a logic cell
drives (1,321 of them). Tied
inputs are left out, since their tie cells stand beside their groups of
pins.

The tile's SRAM was left without diodes. With them, two of the SRAM's data outputs,
which run about 240 um unbuffered to the FIR's history registers, came out
over the SRAM's 64 fF limit at sign-off's slow corner (R31). A wider margin
for the route stage's repair changed nothing (R32, the same database as
R31), and ``repair_design`` in the ECO left setup 0.088 ns short (R33). The
antenna check finds the tile's SRAM nets clean without the diodes, and the
tile's ECO then buffered each SRAM output whose load at the slow corner
exceeded 55 fF on the extraction (R34, four outputs).

Diodes on every tile input instead (R30) put many of them tens of microns
from their pins in the crowded port rows, and a port path on the east edge
missed setup by 0.152 ns after the ECO's reroute.

The antenna check on T44
------------------------

T44 was built again from commit e721944 in an empty build folder, and the
check read its GDS (23 min for the top on four threads, 6 min for the
tile). It lists each gate shape, so an input of a cell counts twice (its n
and p gates)::

    over: top Ant.b_Metal3 ratio 430 in pna_top at polygon: (1145.82,29.23;...)
    over: top Ant.b_Metal3 ratio 296 in pna_top at polygon: (1211.1,23.27;...)
    over: top Ant.b_Metal4 ratio 229 in pna_top at polygon: (2209.79,2572.28;...)
    over: top Ant.b_Metal4 ratio 238 in pna_top at polygon: (2221.01,148.72;...)
    ANTENNA FAIL: 8 gates over a ratio of 220 or breaking another antenna rule: tile: 0 gates in 0 items ...; top: 14 gates in 70 items ...

The first two lie under tile 0's scan_in[0] and scan_in[6] pins (x = 1143.4
and 1203.4 um on the tile's south edge), the other two at SRAM address pins
of the octave engine, as the four nets that were reported. Six more gate
shapes stand at ratios of 201 to 203. The tile alone is clean.

Runs
----

=====  =====================================================  ==============================================
run    change                                                 result
=====  =====================================================  ==============================================
T44    built again at e721944                                 antenna check: 4 inputs over 220
R30    diodes at all 129 tile inputs and 44 SRAM inputs       setup -0.152 ns after the ECO (freq_spacing[13])
R31    diodes at the 10 south-edge inputs and 44 SRAM inputs  sign-off fails electrical: A_DOUT[5] 70.5 fF,
                                                              A_DOUT[8] 65.8 fF (limit 64)
R32    R31 with a 30% capacitance margin at the route stage   the same databases as R31
R33    R32 with ``repair_design`` in the ECO                  setup -0.088 ns (an xnor2_1 driving 155 fF)
R31E   R31's route, the ECO buffering SRAM outputs            setup -0.081 ns on the same path
R34    south-edge diodes, no SRAM diodes, the ECO buffering   ``SIGNOFF PASS``, 29 checks and the record;
       SRAM outputs over 55 fF (four of them)                 setup +0.024 ns, hold +0.097 ns
T45    the top on R31, with 1,321 SRAM diodes                 top checks pass; antenna check: 2 inputs over
                                                              220 at tile east-edge pins
T46    the top on R34                                         antenna check: 5 inputs over 220; flat timing
                                                              -0.149 ns; hand-off view check fails
=====  =====================================================  ==============================================

The top on R31 (T45)
--------------------

T45 took the scan inputs and the SRAM pins off the list, and every check of
the top's sign-off passed (its ``levels`` check failed on R31). Two other
inputs came out over the limit, on the tiles' east edge::

    over: top Ant.b_Metal3 ratio 232 in pna_top at polygon: (1310.94,1662.19;...)
    over: top Ant.b_Metal3 ratio 235 in pna_top at polygon: (1301.82,998.51;...)

They are freq_spacing[16] of tile 2 and freq_offset[26] of tile 1, whose
nets are shared by the tiles and run on Metal4 between them. The top's
diode stands 15 to 26 um from each pin, beyond the 10 um keep-out, and
joins the net above Metal3, so the gate behind the pin sees the tile's own
Metal3 and the top's stub unprotected.

The top on R34 (T46)
--------------------

T46 was built from commit d45223b on R34 and read by the antenna check, the
hand-off and the project checks while its sign-off ran. The check mended
tile 0's scan_in[0] and [6] and the two SRAM pins, but listed five other
inputs over 220, most of them at the tiles' east-edge pins, and one at
tile 0's scan_in[2] in spite of the tile's own diode::

    over: top Ant.b_Metal3 ratio 393 in pna_top at polygon: (1164.54,25.235;...)
    over: top Ant.b_Metal3 ratio 296 in pna_top at polygon: (1333.02,1043.87;...)
    over: top Ant.b_Metal3 ratio 346 in pna_top at polygon: (1317.66,992.915;...)
    over: top Ant.b_Metal3 ratio 413 in pna_top at polygon: (1303.26,1006.07;...)
    over: top Ant.b_Metal4 ratio 1375 in pna_top at polygon: (1332.06,1028.75;...)
    ANTENNA FAIL: 10 gates over a ratio of 220 or breaking another antenna rule: tile: 2 gates in 6 items ...; top: 14 gates in 66 items ...

Flat timing failed as well (``FLAT TIMING FAIL: func slow setup WNS
-0.149 ns``), and the hand-off's comparison of the top's view with flat
timing read the AHB outputs' hold 0.050 ns (slow) and 0.036 ns (fast) above
flat timing, against 0.03 allowed. The flow's own final report read clk_smp
setup 0.000 ns and hold +0.272 ns at slow, and sign-off gave ``SIGNOFF PASS``
for the top (30 checks): the misses are those of the project's own checks.

The flow change therefore does not stand, and the flow in the tree is
T44's again. A diode beside a tile pin at the top stands beyond the 10 um
keep-out and may join the net only above the layer that the gate behind
the pin sees, and a diode inside the tile is legalized far from its pin
where the port rows are full (R30). Rows for diodes inside the keep-out, or
the tile's abstract with antenna figures, so that the top's router can
judge the pins, are the next steps.

What the top's router sees (probe A1)
-------------------------------------

The probe read T44's final database in OpenROAD, gave each input of the
tile's master the summed gate area of the cell pins on its net inside R29
(from the cells' LEF), and each output the diffusion area, then ran
``check_antennas``. Without these figures the check finds no violation on
T44. With them it finds three::

    Pin:   u_tile0/scan_in[0] (pna_tile)   Metal3 cumulative area ratio 393.19 (VIOLATED)
    Pin:   u_tile0/scan_in[6] (pna_tile)   Metal3 cumulative area ratio 282.64 (VIOLATED)
    Pin:   u_tile2/freq_spacing[18] (pna_tile)   Metal3 cumulative area ratio 234.09 (VIOLATED)

The first two are the antenna check's 430 and 296, less the tile's own
wire, which the probe left out. On Metal4 the same nets pass, because the
top's diode joins them there. So the router judges the tile pins as the
kit's rule does once it knows the gates behind them, and its repair, which
ran without them, had nothing to mend. The SRAM address pins stay
unflagged even with a Metal2 partial area of 82 times each SRAM input's
gate area added to the SRAM masters, so the SRAM half of the cause is not
settled by the probe.

The probe then routed T44's last ECO database again with those figures
(every net on a macro pin, then the antenna repair loop of the route
stage). The router found the three nets, put in three diodes and ended with
no routing or antenna violation, and the final report's slacks equal T44's
(clk_smp setup 0.000 ns, hold +0.212 ns at the slow corner). On its GDS the
antenna check lists only the two SRAM pins::

    over: top Ant.b_Metal4 ratio 229 in pna_top at polygon: (2209.79,2572.28;...)
    over: top Ant.b_Metal4 ratio 238 in pna_top at polygon: (2221.01,148.72;...)
    ANTENNA FAIL: 4 gates over a ratio of 220 or breaking another antenna rule: tile: 0 gates in 0 items ...; top: 10 gates in 50 items ...

So the tile's figures mend the tile inputs without moving the fault, and the
SRAM pins need a figure of their own. The probe's database is not a
deliverable layout: it has no sign-off, and the probe is not part of the
flow.
