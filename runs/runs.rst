Runs
====

Each row is one run that decided something. Stage is the last checkpoint
reached; slack is at slow_1p08V_125C with 5% OCV and the specification's
uncertainties. Rows up to P4 have ideal clocks and no timing repair; from P5
on the flow repairs setup at placement, and rows at 4_cts and later have
propagated clocks. Area is standard-cell area without macros.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage
     - setup WNS / TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - area (um2)
     - record
   * - S1
     - pna_tile, eight lines
     - synthesis
     - -
     - -
     - -
     - -
     - 37,123 cells
     - Trial synthesis and the number of lines
   * - S2
     - pna_tile, eight lines, reset pins
     - synthesis
     - -
     - -
     - -
     - -
     - 25,758 cells, 422,500
     - Trial synthesis and the number of lines
   * - S3
     - pna_tile, six lines
     - synthesis
     - -
     - -
     - -
     - -
     - 24,908 cells, 383,500
     - Trial synthesis and the number of lines
   * - P1
     - pna_tile, six lines
     - 3_place
     - clk_smp -6.084 / -855.9
     - -0.413
     - not routed
     - not run
     - 418,687 (flow synthesis, 29,468 cells)
     - First placement of both levels
   * - P2
     - pna_top, six lines
     - 3_place
     - clk_smp -12.167 / -6858.8; clk_fab +2.827
     - -0.463
     - not routed
     - not run
     - 674,766 (42,011 cells)
     - First placement of both levels
   * - M1
     - pna_top
     - mutants
     - -
     - -
     - -
     - -
     - 24 of 30 caught, control 16 of 20
     - First placement of both levels
   * - P3
     - pna_tile, pipelined, Booth
     - 3_place
     - clk_smp -2.315 / -269.2
     - -0.415
     - not routed
     - not run
     - 396,033 (25,535 cells)
     - Pipelining and Booth multipliers
   * - P4
     - pna_top, pipelined, Booth
     - 3_place
     - clk_smp -10.734 / -3705.7; clk_fab +2.781
     - -0.441
     - not routed
     - not run
     - 696,167 (44,529 cells)
     - Pipelining and Booth multipliers
   * - M2
     - both levels
     - mutants
     - -
     - -
     - -
     - -
     - top 26 of 30, control 18 of 20; tile 30 of 30, control 19 of 20
     - Pipelining and Booth multipliers
   * - P5
     - pna_tile, P3 RTL
     - 3_place
     - clk_smp +0.003 / 0
     - -0.415
     - not routed
     - not run
     - 25,535 cells
     - Timing repair, clock trees and the first routed tile
   * - P6
     - pna_top, P4 RTL
     - 3_place
     - clk_smp -3.006 / -1045.5; clk_fab +2.781
     - -0.441
     - not routed
     - not run
     - 44,529 cells
     - Timing repair, clock trees and the first routed tile
   * - R1
     - pna_tile, P3 RTL
     - 6_final, sign-off run
     - flow +0.349 (slow); sign-off slack 42 of 42 pass
     - flow -0.232 (SRAM write data); sign-off pass
     - 0
     - router 0; DRC pass; LVS pass; antenna 7 nets
     - 25,535 cells
     - Timing repair, clock trees and the first routed tile
   * - P7
     - pna_tile, register copies
     - 3_place
     - clk_smp -0.069 / -7.0
     - -0.425
     - not routed
     - not run
     - 399,320 (24,883 cells)
     - Timing repair, clock trees and the first routed tile
   * - C1
     - pna_tile, register copies
     - 4_cts
     - slow clk_smp -0.152 / -27.2
     - slow +0.123, fast +0.048
     - not routed
     - not run
     - 24,883 cells before the tree
     - Timing repair, clock trees and the first routed tile
   * - P8
     - pna_top, fit, loop and octave reworked
     - 3_place
     - clk_smp -1.187 / -13.7; clk_fab +1.653
     - -0.428
     - not routed
     - not run
     - 617,740 (34,938 cells)
     - Timing repair, clock trees and the first routed tile
   * - R2
     - pna_tile, register copies
     - 6_final, sign-off run
     - sign-off +0.085 (func, slow)
     - sign-off +0.063 (fast)
     - 0
     - router 0; DRC, LVS, antenna pass; 26 checks pass, 3 fail
     - 530,414 placed, 24,883 logic cells
     - Timing repair, clock trees and the first routed tile
   * - P9
     - pna_tile, port buffers
     - 3_place
     - clk_smp -0.165 / -24.2
     - -0.425
     - not routed
     - not run
     - 24,883 logic cells
     - Timing repair, clock trees and the first routed tile
   * - R3
     - pna_tile, port buffers
     - 6_final, sign-off run with --record
     - sign-off -0.154 (func, slow; 31 input-port endpoints)
     - sign-off +0.063
     - 0
     - router 0; DRC, LVS, antenna pass; 27 checks pass, slack fails
     - 534,285 placed, 24,883 logic cells
     - Timing repair, clock trees and the first routed tile
   * - R4
     - pna_tile, sign-off parasitics in the ECO, buf_4 port buffers, end latch at the port
     - 6_final, sign-off run with --record
     - sign-off +0.099 (func, slow)
     - sign-off +0.060 (fast)
     - 0
     - router 0; DRC, LVS, antenna pass; SIGNOFF PASS, 28 checks
     - 524,621 placed, 24,883 logic cells
     - First full pass of both levels
   * - C3
     - pna_top, R4 tile views, port column, spine 420 um
     - 4_cts
     - clk_smp 0.000 / 0; clk_fab +2.298
     - +0.074 (slow), +0.042 (fast)
     - not routed
     - not run
     - 34,489 logic cells
     - First full pass of both levels
   * - G1 to G5
     - pna_top floorplans of C3's run
     - global route, three iterations
     - -
     - -
     - 14,924 to 540
     - not run
     - -
     - First full pass of both levels
   * - T1
     - pna_top of C3 with R4 tile views (same LEF)
     - global route, 100 iterations
     - -
     - -
     - 114, GRT-0116 stop
     - not run
     - -
     - First full pass of both levels
   * - M3
     - both levels, bench with test=limits
     - mutants and coverage
     - -
     - -
     - -
     - -
     - top 27 of 30, control 20 of 20; tile 29 of 30, control 18 of 20; coverage passes at both levels
     - First full pass of both levels
   * - T2
     - pna_top of C3, global route with overflow allowed
     - 5_route, stopped in hold repair
     - -
     - -1.135 at global route (1,145 hold endpoints)
     - 123 after 30 iterations
     - not run
     - -
     - First full pass of both levels
   * - T3
     - pna_top of C3, clock nets on TopMetal1, no hold repair at global route
     - 5_1_grt, stopped by EST-0005 before detailed routing
     - -0.463 / -3.9 at global route (13 endpoints)
     - not repaired (left to the ECO)
     - 24 after 30 iterations; 108 after repair
     - not run
     - -
     - First full pass of both levels
   * - T4
     - T3 rerun with the global-route report before antenna repair
     - 5_route, detailed routing running at landing
     - clk_smp -1.356 / -36.4 at global route; clk_fab +2.176
     - -1.255 (slow), -0.921 (fast) at global route, not repaired
     - 108 after repair
     - not run
     - -
     - First full pass of both levels
   * - R5
     - pna_tile on the flow without hold repair at global route
     - 6_final, sign-off timing group
     - -0.083 / -0.148 (sign-off, func)
     - -0.036 (sign-off, fast)
     - -
     - -
     - -
     - Octave placement at the top, and the tile on the current flow
   * - R6
     - pna_tile, hold repair at global route again (netlist and views equal to R4)
     - 6_final, SIGNOFF PASS
     - +0.099 / 0 (sign-off, func)
     - +0.060 (sign-off, fast)
     - 0
     - router 0; DRC, LVS, antenna pass; SIGNOFF PASS, 28 checks
     - 524,621 placed, 24,883 logic cells
     - Octave placement at the top, and the tile on the current flow
   * - F1
     - pna_top, engine fence 110 x 2,313 um at the spine's east edge, pair-channel fences
     - 5_1_grt (stopped)
     - clk_smp -1.942 / -15.6 at global route
     - -0.434 (slow), -0.525 (fast) at global route
     - 169; 189 after repair
     - not run
     - -
     - Octave placement at the top, and the tile on the current flow
   * - F2
     - pna_top, engine fence 320 x 507 um level with the middle channel
     - first global route (stopped)
     - clk_smp -1.118 / -12.4 after the tree
     - -
     - 11,062
     - not run
     - -
     - Octave placement at the top, and the tile on the current flow
   * - F3
     - F1 with SRAM Metal5 straps at 36 um
     - first global route (stopped)
     - clk_smp -0.445 / -1.2 after the tree
     - -
     - 140
     - not run
     - -
     - Octave placement at the top, and the tile on the current flow
   * - T5
     - pna_top on the committed flow: no fences, rows cut back between SRAM pairs, 652 diodes at the tiles' edges
     - second global route; the antenna repair after it stopped (GRT-0228)
     - clk_smp -2.509 / -53.6 at global route (after the tree -0.015)
     - -2.098 (slow), -1.678 (fast) at global route, not repaired
     - 105; 123 after repair
     - not run
     - -
     - Octave placement at the top, and the tile on the current flow
   * - G1
     - pna_top as T5, placed in the routability and timing modes
     - second global route; the legaliser found no site for a repair buffer (DPL-0036)
     - clk_smp -0.039 / -0.04 after the tree
     - +0.041 (fast) after the tree
     - 16
     - not run
     - -
     - Routability-driven placement at the top
   * - G2
     - G1 with the spine at 480 um and pair channels of 170 um
     - detailed route clean; the antenna round after it stopped (DRT-0352)
     - clk_smp 0.000 after the tree; -2.429 / -41.2 at global route
     - +0.042 (fast) after the tree; -1.164 (fast) at global route
     - 0; 196 after repair
     - router 0 after 15 min
     - -
     - Routability-driven placement at the top
   * - G3
     - G2 with a free strip of 40 um west of the SRAM column
     - second global route
     - clk_smp -3.525 / -15.0 at global route
     - -0.766 (fast) at global route
     - 281; 187 after repair
     - not run
     - -
     - Routability-driven placement at the top
   * - G4
     - G2 with the engine fenced in the spine, 50 um from the column, routability mode alone
     - first global route
     - clk_smp -0.019 / -0.05 after the tree
     - +0.043 (fast) after the tree
     - 412
     - not run
     - -
     - Routability-driven placement at the top
   * - G5
     - as G4, 100 um from the column
     - first global route
     - clk_smp 0.000 after the tree
     - +0.042 (fast) after the tree
     - 1,564
     - not run
     - -
     - Routability-driven placement at the top
   * - R7
     - pna_tile rebuilt on the flow of G2 (placement options, stitcher, route script)
     - 6_final
     - as R6
     - as R6
     - 0
     - netlist, views and SPEF equal to R6's; the GDS differs only in its time stamps
     - as R6
     - Routability-driven placement at the top
   * - R8
     - pna_tile rebuilt on the flow of T6 (antenna rounds and the ECO may leave overflow, incremental route as a setting)
     - 6_final, SIGNOFF PASS
     - +0.099 / 0 (sign-off, func)
     - +0.060 (sign-off, fast)
     - 0
     - netlist, views and SPEF equal to R6's; SIGNOFF PASS, 28 checks, in 20 minutes at three jobs
     - 524,621 placed, 24,898 cells at synthesis
     - Routability-driven placement at the top
   * - T6
     - pna_top on the committed flow: placed in the routability and timing modes, spine 480 um, channels 170 um, incremental route after repair
     - detailed routing, unfinished at landing
     - clk_smp 0.000 after the tree; -0.052 / -0.05 at global route
     - +0.042 (fast) after the tree; -0.128 (fast) at global route
     - 181 at the first global route; none reported by the incremental route
     - router 2,004 after eight iterations (70 min), still running
     - -
     - Routability-driven placement at the top
   * - E1
     - pna_top, T6's tree, first global route with Metal3 derated by 35%
     - first global route
     - -
     - -
     - 0
     - not run
     - -
     - Routing at the top
   * - E2
     - pna_top, T6's tree, Metal3 derated by 25% in the pair channels and their mouths alone
     - first global route
     - -
     - -
     - 247
     - not run
     - -
     - Routing at the top
   * - E3
     - pna_top, G2's tree, Metal3 derated by 35%
     - first global route
     - -
     - -
     - 0
     - not run
     - -
     - Routing at the top
   * - E4
     - pna_top as T6 with the SRAMs' Metal5 straps at 24 um pitch, placed anew
     - first global route
     - clk_smp -0.160 after the tree
     - +0.097 (slow) after the tree
     - 0 with Metal3 at 35%; at half, stopped in its 21st rip-up round
     - not run
     - -
     - Routing at the top
   * - E5
     - E4 with a placement density of 0.55
     - first global route
     - -
     - -
     - 0 with Metal3 at 35% and at half
     - not run
     - -
     - Routing at the top
   * - R9
     - pna_tile rebuilt on the flow of E1 (Metal3 derating as a setting)
     - 6_final, SIGNOFF PASS
     - +0.099 / 0 (sign-off, func)
     - +0.060 (sign-off, fast)
     - 0
     - netlist, views and SPEF equal to R6's; SIGNOFF PASS, 28 checks, in 19 minutes at three jobs
     - 524,621 placed, 24,898 cells at synthesis
     - Routing at the top
   * - T7
     - pna_top on the committed flow with Metal3 derated by 35%; its tree byte-equal to G2's
     - detailed routing, stopped after seven passes
     - clk_smp 0.000 after the tree; -0.185 / -0.33 at global route
     - +0.042 (fast) after the tree; -0.157 (slow), -0.059 (fast) at global route
     - 0 at the first global route
     - router 2,547 after seven passes, 1,037 of 2,644 on TopMetal1
     - -
     - Routing at the top
   * - E6
     - pna_top, T7's tree, Metal3 derated by 35% and TopMetal1 by 30%
     - first global route
     - -
     - -
     - 0
     - not run
     - -
     - Routing at the top
   * - E7
     - pna_top, T7's tree, Metal3 derated by half and TopMetal1 by 30%
     - first global route
     - -
     - -
     - 191
     - not run
     - -
     - Routing at the top
   * - R10
     - pna_tile rebuilt on the flow of T8 (layer derating as a setting)
     - 6_final, SIGNOFF PASS
     - +0.099 / 0 (sign-off, func)
     - +0.060 (sign-off, fast)
     - 0
     - netlist, views and SPEF equal to R6's; SIGNOFF PASS, 28 checks
     - 524,621 placed, 24,898 cells at synthesis
     - Routing at the top
   * - T8
     - T7's tree, Metal3 derated by 35% and TopMetal1 by 30%
     - detailed routing, stopped after ten passes
     - clk_smp -0.679 / -0.74 at global route
     - -0.544 (fast) at global route
     - 0 at the first global route
     - router 1,114 after ten passes
     - -
     - Routing at the top
   * - E8
     - T8's global route with Metal2 and Metal4 obstructed over the SRAMs, detailed route alone
     - detailed routing, stopped after two passes
     - -
     - -
     - as T8
     - router 3,893 after two passes (T8 4,048)
     - -
     - Routing at the top
   * - T9
     - pna_top with TopMetal1's tracks at 3.28 um and the SRAMs obstructed on Metal2 and Metal4, placed anew
     - first global route; stopped at the repair
     - clk_smp 0.000 after the tree
     - +0.042 (fast) after the tree
     - 101
     - not run
     - -
     - Routing at the top
   * - E9
     - T9's tree, Metal3 derated by 25%, Metal4 and Metal5 by 5%
     - first global route
     - -
     - -
     - 0
     - not run
     - -
     - Routing at the top
   * - T10
     - T9's tree, Metal3 derated by 25%, Metal4 and Metal5 by 5%
     - 6_final and GDS; sign-off run FAIL (25 passed; structure, crossings, electrical, slack, clocks failed)
     - clk_smp -1.609 routed, -0.245 / -1.14 after the ECO (sign-off, func, slow)
     - -3.071 (sign-off, shift, slow); func met
     - 0
     - router 0 after seven passes, ECO router 0; sign-off DRC and LVS pass
     - 909,500 placed
     - Routing at the top
   * - T11
     - T10's ECO again with a tie cell for each tied pin
     - 6_final
     - clk_smp -2.722 / -231.0 (final stage)
     - +0.158 (slow, final stage)
     - -
     - ECO router 0
     - -
     - Routing at the top
   * - T12
     - T10's placement with the clk_fab tree delayed to 5.1 ns
     - 6_final and GDS; sign-off run (structure passes; crossings, electrical, slack and clocks fail)
     - clk_smp -0.461 / -8.79 (sign-off, func, slow)
     - -1.014 (sign-off, shift, slow); func met
     - 0
     - router 0, ECO router 0
     - -
     - Routing at the top
   * - E10
     - T12's routed database through the ECO that repairs shift-mode hold and holds unchanged cells in place
     - 6_final
     - clk_smp -0.203 / -0.34 (sign-off, func, slow)
     - -0.634 (sign-off, shift, slow), ahb_hwdata into the crossing's held word
     - -
     - ECO router 0
     - -
     - Routing at the top
   * - R12
     - pna_tile rebuilt on the flow of T13; the bench's power-up reset edge
     - 6_final, SIGNOFF PASS
     - +0.099 / 0 (sign-off, func)
     - +0.060 (sign-off, fast)
     - 0
     - netlist, views and SPEF equal to R4's; gatesim failed on all 24 items before the bench's reset edge, then SIGNOFF PASS, 28 checks
     - 524,621 placed, 24,898 cells at synthesis
     - Routing at the top
   * - T13
     - pna_top from synthesis: reset synchroniser without the AND, tie nets split, clk_scan buffered, leaves split by span, tile branch delayed, shift-mode hold in the ECO
     - 6_final and GDS; sign-off run FAIL (27 passed; slack, clocks, electrical and record failed)
     - clk_smp -0.245 / -1.14 (final stage); -0.676 (sign-off, func, slow, nine endpoints)
     - +0.215 (final stage, slow); -0.010 (sign-off, func, fast); -0.135 (sign-off, shift, fast)
     - 0
     - router 0, ECO router 0; sign-off DRC and LVS pass
     - 942,290 (sign-off)
     - Routing at the top
   * - T14
     - T13's floorplan; repair slew bound 1.0 ns, 0.3 ns of setup after global routing, buf_1 out of the timing-driven placement
     - detailed routing, stopped
     - clk_smp 0.000 after global routing (repair)
     - -
     - 0
     - not finished
     - -
     - Routing at the top
   * - T15
     - T14's placement, leaves whose one group of sinks stands far from its driver buffered
     - 6_final and GDS; sign-off run FAIL (slack, clocks, electrical; lvs error: the tile's run had not ended)
     - clk_smp -0.971 / -7.17 before the ECO; -0.226 / -0.54 (final stage); -0.226 / -0.54 (sign-off, func, slow, four endpoints)
     - +0.243 (final stage, slow); -0.054 (sign-off, shift, fast, 34 endpoints)
     - 0
     - router 0, ECO router 0
     - -
     - Routing at the top
   * - R13
     - pna_tile rebuilt on the flow of T15
     - 6_final, SIGNOFF PASS
     - +0.099 / 0 (sign-off, func)
     - +0.060 (sign-off, fast)
     - 0
     - netlist, views and SPEF equal to R4's; SIGNOFF PASS, 28 checks
     - 524,621 placed, 24,898 cells at synthesis
     - Routing at the top
   * - T15b
     - T15's ECO database through a second ECO round on its own extraction: 69 SRAM inputs buffered, shift-mode port hold repaired
     - 6_final and GDS; sign-off run FAIL (slack and clocks)
     - clk_smp -0.179 / -0.37 (final stage and sign-off, func, slow, three endpoints)
     - +0.110 (final stage, slow); -0.021 (sign-off, fast, both modes, four endpoints)
     - 0
     - ECO router 0
     - 965,177 (sign-off); hold cells 2.26% of both levels
     - Routing at the top
   * - T16
     - T15's routed database through both ECO rounds of the committed flow
     - 6_final and GDS; sign-off run FAIL (28 passed; slack failed, clocks open)
     - clk_smp -0.109 / -0.187 (final stage and sign-off, func, slow, two endpoints)
     - +0.278 (final stage, slow); met at every corner in both modes (sign-off)
     - 0
     - ECO router 0 in both rounds
     - 965,433 (sign-off); hold cells 2.25% of both levels
     - Routing at the top
   * - T17
     - T16's routed database through the first ECO round with the clock edits: 98 split parts moved up, 33 leaf drivers removed, 69 clock buffers to buf_16
     - 5_1_eco and its extraction; the second round stopped on a corner copy of the extraction overwritten by a measurement session
     - clk_smp -0.172 / -0.462 (first round's extraction, func, slow)
     - -
     - 0
     - ECO router 0
     - -
     - Routing at the top
   * - R15
     - pna_tile rebuilt on the ECO script of T17's first attempt
     - 6_final
     - -
     - -
     - 0
     - netlist, views and SPEF equal to R4's; SIGNOFF PASS, 28 checks
     - 524,621 placed
     - Routing at the top
   * - R16
     - pna_tile rebuilt on the ECO script of T17's second attempt
     - 6_final, SIGNOFF PASS
     - +0.099 / 0 (sign-off, func)
     - +0.060 (sign-off, fast)
     - 0
     - netlist, views and SPEF equal to R4's; SIGNOFF PASS, 28 checks
     - 524,621 placed, 24,898 cells at synthesis
     - Routing at the top
   * - T18
     - T17's first round through the second round, each tile clock pin brought to 2.41 ns
     - 6_final and GDS; sign-off run FAIL (28 passed; clocks failed, slack open)
     - clk_smp -0.072 / -0.116 (final stage and sign-off, func, slow, two endpoints)
     - +0.260 (final stage, slow); met at every corner in both modes (sign-off)
     - 0
     - ECO router 0 in both rounds
     - 967,462 (sign-off)
     - Routing at the top
   * - T19
     - T18's ECO database through a third round on its own extraction
     - 6_final, not adopted
     - clk_smp -0.092 / -0.156 (final stage, func, slow)
     - +0.262 (final stage, slow)
     - 0
     - ECO router 0
     - -
     - Routing at the top
   * - T20
     - T17's first round through the second round again, register clock pins over 0.17 ns of slew buffered
     - 6_final and GDS; sign-off run SIGNOFF OPEN (29 passed; slack open on its pending row)
     - clk_smp -0.079 / -0.133 (final stage, func, slow); -0.079 / -0.133 (sign-off, three endpoints)
     - +0.262 (final stage, slow); +0.087 (sign-off, fast, both modes)
     - 0
     - ECO router 0 in both rounds
     - 967,496 (sign-off); hold cells 2.29% of both levels
     - Routing at the top
   * - R17
     - pna_tile rebuilt on the ECO script of T20
     - 6_final, SIGNOFF PASS
     - +0.099 / 0 (sign-off, func)
     - +0.060 (sign-off, fast)
     - 0
     - netlist, views and SPEF equal to R4's; SIGNOFF PASS, 28 checks
     - 524,621 placed, 24,898 cells at synthesis
     - Routing at the top
   * - T21
     - T15's route through both ECO rounds, clock nets with long detours routed afresh (first form)
     - stopped in the final stage: the clk_smp port's net had been emptied and removed
     - -
     - -
     - 0
     - ECO router 0 in both rounds
     - -
     - Routing at the top
   * - T22
     - T15's route through both ECO rounds, 41 clock nets routed afresh, ten SRAM clock pins delayed
     - 6_final, not adopted
     - clk_smp -0.066 / -0.072 (first round's extraction); -0.202 / -0.433 (final stage, func, slow)
     - +0.157 (final stage, slow)
     - 0
     - ECO router 0 in both rounds
     - -
     - Routing at the top
   * - T23
     - T22's first round through the second round again, the octave's bank 2 write gate delayed by three buffers
     - 6_final and GDS; sign-off run SIGNOFF FAIL (29 passed; slack failed on hold at the fast corner)
     - clk_smp 0.000 / 0 (final stage and sign-off, func, slow; the lockup latches' borrowing)
     - +0.158 (final stage, slow); -0.001 (sign-off and ``checks/flat_timing``, fast, both modes, one scan path)
     - 0
     - ECO router 0 in both rounds
     - 970,399 (hold cells 2.37% of both levels)
     - Routing at the top
   * - T24
     - T23's second round through the third round, hold alone to 0.03 ns, and the final stage
     - 6_final and GDS; sign-off run SIGNOFF PASS (30 checks)
     - clk_smp 0.000 / 0 (final stage, func, slow; the lockup latches' borrowing)
     - +0.210 (final stage and sign-off, slow); +0.033 (sign-off, fast, both modes)
     - 0
     - ECO router 0
     - 970,610 (hold cells 2.38% of both levels)
     - Routing at the top
   * - R18
     - pna_tile rebuilt on the ECO script of T23
     - 6_final, SIGNOFF PASS
     - +0.099 / 0 (sign-off, func)
     - +0.060 (sign-off, fast)
     - 0
     - netlist, views and SPEF equal to R4's; SIGNOFF PASS, 28 checks
     - 524,621 placed, 24,898 cells at synthesis
     - Routing at the top
   * - R19
     - pna_tile rebuilt on the ECO and final scripts of T24
     - 6_final, SIGNOFF PASS
     - +0.099 / 0 (sign-off, func)
     - +0.060 (sign-off, fast)
     - 0
     - netlist, views and SPEF equal to R4's; SIGNOFF PASS, 28 checks
     - 524,621 placed, 24,898 cells at synthesis
     - Routing at the top
   * - T25
     - pipelined octave engine on the flow of T24 (tree builder and the ECO's clock edits)
     - 6_final; the third ECO round first stopped on DPL-0036 (13 hold buffers without a site), then legalised with every cell freed
     - clk_smp -0.109 / -0.109 (route stage, extracted); -2.805 / -143.1 (final stage)
     - -0.879 (route stage, slow); +0.041 (final stage, slow)
     - 8 at the first global route, 0 after repair
     - router 0
     - hold cells 3.41% of both levels, 6.85% of the top; all clk_smp sinks spread 4.056 ns
     - Clock spread at its cause
   * - C1 to C5
     - the clk_smp trunk from the floorplan, tree stage and global route on T14's placement (C1 to C3) or F2's (C4, C5)
     - 5_1_grt
     - C5: 0.000 (global route)
     - C5: +0.063 (slow), -0.122 (fast) at global route, before the ECO
     - C5: 0
     - not routed
     - C5: all clk_smp sinks spread 0.524 ns at global route, top registers 0.500 ns
     - Clock spread at its cause
   * - F1, F2
     - F1: the SRAM wrappers' cells in ten placer fences; F2: the same cells placed and held beside the pins before global placement
     - 3_place
     - F1: -3.2 (routability mode stopped after one iteration); F2: met
     - F2: -0.314
     - not routed
     - not routed
     - -
     - Clock spread at its cause
   * - T26
     - pipelined engine and the clk_smp trunk, the committed flow from synthesis to GDS, with R19's tile
     - 6_final and GDS
     - clk_smp -0.156 / -0.205 (route stage, extracted); 0.000 / 0 (final stage, the lockup latches' borrowing)
     - +0.268 (final stage, slow); +0.057 (func) and +0.031 (shift) at the fast corner in ``checks/flat_timing``
     - 0
     - router 0 after the route stage and each ECO round
     - hold cells 2.12% of both levels, 3.07% of the top; all clk_smp sinks spread 0.680 ns (``checks/clock_tree`` PASS)
     - Clock spread at its cause
   * - R20
     - pna_tile in one ``make signoff`` from an empty build folder, commit d4c03fa
     - 6_final, views and GDS; SIGNOFF PASS (28 checks)
     - +0.099 / 0 (sign-off, func, slow)
     - +0.060 (sign-off, fast, both modes)
     - 0
     - DRC, LVS and antennas pass
     - 524,621 (the same databases as R19)
     - Clock spread at its cause
   * - T27
     - pna_top in the same ``make signoff``, commit d4c03fa
     - 6_final and GDS (byte-equal databases to T26's); SIGNOFF FAIL (29 passed; electrical failed on 15 SRAM read-data pins over 64 fF)
     - clk_smp 0.000 / 0 (sign-off, every corner, the lockup latches' borrowing)
     - +0.268 (slow), +0.098 (func, fast), +0.097 (shift, fast) in sign-off; +0.057 and +0.031 at the fast corner in ``checks/flat_timing``
     - 0
     - DRC and LVS pass
     - 1,043,209 (hold cells 2.12% of both levels, 3.07% of the top); all clk_smp sinks spread 0.680 ns
     - Clock spread at its cause
   * - T28
     - pna_top, each SRAM wrapper's cells at the free sites nearest their own data pins (commit b2faffc), synthesis to the final stage beside the clean run T29
     - 6_final (no GDS, no sign-off)
     - clk_smp -0.178 / -0.178 (final stage): one path into ``u_octave/lower_carry_reg``, whose a22oi_1 drives a repeater chain round the SRAM column
     - +0.295 (final stage, slow)
     - 0
     - router 0
     - longest read-data net 82 um (404 in T27); byte-equal to T29 at every stage that T29 reached
     - Read data at the SRAM pins, and the release sign-off
   * - R21
     - pna_tile in one ``make signoff`` from an empty build folder, commit b2faffc
     - 6_final, views and GDS; SIGNOFF PASS (29 checks)
     - +0.099 / 0 (sign-off, func, slow)
     - +0.060 (sign-off, fast)
     - 0
     - DRC, LVS and antennas pass
     - 524,621 (databases byte-equal to R20's)
     - Read data at the SRAM pins, and the release sign-off
   * - T29
     - pna_top in the same ``make signoff``, commit b2faffc
     - stopped by hand in the third ECO round, once T28 had shown the setup miss
     - as T28 (byte-equal databases up to 5_2_eco)
     - as T28
     - 0
     - router 0
     - -
     - Read data at the SRAM pins, and the release sign-off
   * - T30
     - pna_top, the ECO buffers weak gates on failing setup paths (commit 9381bc5), ECO rounds and final stage from T28's routed database
     - 6_final, GDS, views; sign-off stopped in DRC (the clean run T31 signs the same databases off)
     - clk_smp 0.000 / 0 (final stage, the lockup latches' borrowing); ``lower_carry_reg`` +0.005
     - +0.294 (final stage, slow); +0.060 (func and shift) at the fast corner in ``checks/flat_timing``
     - 0
     - router 0
     - byte-equal to T31 at every stage; all clk_smp sinks spread 0.841 ns (``checks/clock_tree`` FAIL)
     - Read data at the SRAM pins, and the release sign-off
   * - R22
     - pna_tile in the release ``make signoff`` from an empty build folder, commit 9381bc5
     - 6_final, views and GDS; SIGNOFF PASS (29 checks, and 30 with ``--release``)
     - +0.099 / 0 (sign-off, func, slow)
     - +0.060 (sign-off, fast, both modes)
     - 0
     - DRC, LVS and antennas pass
     - 524,621 (databases byte-equal to R20's)
     - Read data at the SRAM pins, and the release sign-off
   * - T31
     - pna_top in the release ``make signoff``, commit 9381bc5
     - 6_final and GDS; SIGNOFF PASS (30 checks), and with ``--release``
     - clk_smp 0.000 / 0 (sign-off, every corner and mode, the lockup latches' borrowing); ``lower_carry_reg`` +0.005 in the flow's timing
     - +0.294 (slow), +0.100 (func and shift, fast) in sign-off; +0.060 at the fast corner in ``checks/flat_timing``
     - 0
     - DRC, LVS and antennas pass
     - 1,050,721; hold cells 2.49% of both levels, 4.18% of the top; all clk_smp sinks spread 0.841 ns
     - Read data at the SRAM pins, and the release sign-off
   * - T32
     - pna_top, the tree stage's estimate on Metal3 with a round more for the SRAM groups, from T31's placement
     - 5_1_grt; stopped in detailed routing
     - clk_smp -0.508 / -0.939 (global route): 25 buf_1 rebuffers in series on the path from ``total_sum[2]``
     - -0.077 (slow), -0.057 (fast) at global route
     - 0
     - -
     - -
     - Clock wires at the tree stage
   * - T33
     - pna_top, T32's tree with the route stage's repair held to the ``dont_use`` list
     - 6_final (no sign-off run)
     - clk_smp -0.056 (global route), -0.844 extracted after routing on ``lower_carry_reg``, 0.000 / 0 (final stage, the lockup latches' borrowing)
     - +0.263 (final stage, slow)
     - 0
     - router 0
     - 1,077,369; hold cells 2.98% of both levels, 5.58% of the top; all clk_smp sinks spread 0.651 ns after routing and 0.658 ns final (``checks/clock_tree`` PASS), top mean 5.236 ns
     - Clock wires at the tree stage
   * - R23
     - pna_tile in ``make signoff`` from an empty build folder, commit 4f62fde
     - 6_final, views and GDS; SIGNOFF PASS (29 checks, and 30 with ``--release``)
     - +0.099 / 0 (sign-off, func, slow)
     - +0.060 (sign-off, fast, both modes)
     - 0
     - DRC, LVS and antennas pass
     - 524,621 (databases byte-equal to R22's)
     - Clock wires at the tree stage
   * - T34
     - pna_top in the same ``make signoff``, commit 4f62fde
     - 6_final and GDS; SIGNOFF FAIL on the clock slew of one register (150.49 ps at the typical corner against 150), 29 checks pass
     - clk_smp 0.000 / 0 (sign-off, every corner and mode, the lockup latches' borrowing); -0.478 extracted after routing and -0.247 after the first ECO round, on ``lower_carry_reg``
     - +0.205 (slow), +0.099 (fast) in sign-off; +0.047 (func) and +0.026 (shift) at the fast corner in ``checks/flat_timing``
     - 0
     - DRC, LVS and antennas pass
     - 1,071,860; hold cells 2.84% of both levels, 5.17% of the top; all clk_smp sinks spread 0.450 ns, top mean 5.064 ns (every project check passes)
     - Clock wires at the tree stage
   * - T35
     - pna_top from T34's placement, with the tree stage's split of mixed clock nets (commit 045fbb7)
     - 6_final and GDS; sign-off FAIL on setup and one SRAM pin's slew
     - clk_smp -0.101 (sign-off, func, slow) from ``total_carry[2]`` to ``lower_carry_reg``
     - +0.262 (final stage, slow)
     - 0
     - router 0
     - hold cells 2.97% of both levels; all clk_smp sinks spread 0.474 ns, top mean 5.050 ns; clock slew passes
     - Clock wires at the tree stage
   * - T36
     - pna_top in ``make signoff`` from an empty build folder at commit 6b16d16 (R24, its tile, SIGNOFF PASS with 29 checks)
     - 6_final; stopped before sign-off
     - as T35
     - as T35
     - 0
     - router 0
     - databases equal to T35's at every stage, SPEF but for ``*DATE``
     - Clock wires at the tree stage
   * - T37
     - pna_top, T35's second ECO round, then the hold round that also sizes for setup behind its driver buffers (commit e9c4444)
     - 6_final and GDS; sign-off FAIL on one SRAM input's slew (0.6039 ns against 0.5952 ns), slack and clocks pass
     - clk_smp 0.000 / 0 (sign-off, every corner and mode, the lockup latches' borrowing)
     - +0.262 (final stage, slow); +0.046 (func) and +0.027 (shift) at the fast corner in ``checks/flat_timing``
     - 0
     - router 0
     - 1,077,754; hold cells 2.97% of both levels, 5.53% of the top; all clk_smp sinks spread 0.470 ns, top mean 5.046 ns (every project check passes)
     - Clock wires at the tree stage
   * - T38
     - pna_top, T35's second ECO round, then the hold round with every SRAM input judged on the extraction before any buffer (commit 419a41f)
     - 6_final and GDS; sign-off FAIL on ``record`` alone (cell area and wire length outside 2% of release 1.0's recorded figures), 30 checks pass
     - clk_smp 0.000 / 0 (sign-off, every corner and mode, the lockup latches' borrowing)
     - +0.262 (slow), +0.096 (fast) in sign-off
     - 0
     - DRC, LVS and antennas pass
     - 1,077,801; ``B_DIN[29]`` of bank 1, slice 2 at 0.076 ns in the final stage; hold cells 2.97% of both levels, 5.53% of the top; all clk_smp sinks spread 0.465 ns (every project check passes)
     - Clock wires at the tree stage
   * - R25
     - pna_tile in ``make signoff`` from an empty build folder, commit 419a41f
     - 6_final, views and GDS; SIGNOFF PASS (29 checks, and 30 with ``--release``)
     - +0.099 / 0 (sign-off, func, slow)
     - +0.060 (sign-off, fast, both modes)
     - 0
     - DRC, LVS and antennas pass
     - 524,621 (databases byte-equal to R22's)
     - Clock wires at the tree stage
   * - T39
     - pna_top in the same ``make signoff``, commit 419a41f; release 1.1
     - 6_final, views and GDS; SIGNOFF PASS (30 checks, and 31 with ``--release``)
     - clk_smp 0.000 / 0 (sign-off, every corner and mode, the lockup latches' borrowing); ``lower_carry_reg`` +0.108 (func, slow)
     - +0.262 (slow), +0.096 (fast) in sign-off; +0.048 (func) and +0.029 (shift) at the fast corner in ``checks/flat_timing``
     - 0
     - DRC, LVS and antennas pass
     - 1,077,815; hold cells 2.97% of both levels, 5.53% of the top; all clk_smp sinks spread 0.467 ns, top mean 5.051 ns; 457 nets round the SRAM column (every project check passes)
     - Clock wires at the tree stage
   * - R26
     - pna_tile in ``make signoff`` from an empty build folder, commit b588cde
     - 6_final, views and GDS; SIGNOFF PASS (29 checks)
     - as R25 (the recorded figures equal R25's)
     - as R25
     - 0
     - DRC, LVS and antennas pass
     - as R25
     - The ECO of release 1.2
   * - T40
     - pna_top in the same ``make signoff``, commit b588cde; the start of the ECO
     - 6_final, views and GDS; SIGNOFF PASS (30 checks)
     - as T39 (the recorded figures equal T39's)
     - as T39
     - 0
     - DRC, LVS and antennas pass
     - as T39
     - The ECO of release 1.2
   * - X1
     - ECO of release 1.2 on T40's route-stage database (a trial of the routing part)
     - 6_final; equivalence fails on ``response_word[20]``
     - not judged (the start had not been through the closure rounds)
     - -
     - 0
     - 0 after routing 305 nets
     - cells_added 100 (target 98)
     - The ECO of release 1.2
   * - X2
     - ECO on T40's final database
     - stopped at routing after X1's equivalence failure
     - -
     - -
     - -
     - -
     - -
     - The ECO of release 1.2
   * - X3
     - ECO on T40, values and sources matched
     - 6_final; sign-off fails slack and electrical (fanout), equivalence and frozen pass
     - -0.350 / -0.434 (``response_value[1]``)
     - pass
     - 0
     - 0
     - 16 pins over the fanout limit
     - The ECO of release 1.2
   * - X4
     - ECO on T40, new cells beside their registers
     - stopped at routing after X3's sign-off
     - -
     - -
     - -
     - -
     - -
     - The ECO of release 1.2
   * - X5
     - ECO on T40, loads by fanout room
     - 6_final; sign-off fails slack and one fanout pin, stopped before DRC
     - -0.422 / -0.572 (``response_value[0]``)
     - pass
     - 0
     - 0
     - ``place11870`` at a fanout of 9
     - The ECO of release 1.2
   * - X6
     - ECO on T40, patch found twice
     - failed after routing (0 violations): the script file was edited while the run read it
     - -
     - -
     - 0
     - 0
     - -
     - The ECO of release 1.2
   * - X7
     - ECO on T40, commit 7214bc9; release 1.2's candidate
     - 6_final and GDS; a partial sign-off passes frozen, equivalence, structure, crossings, placement, antennas, grid, macros, size, parasitics, electrical, slack, corners and clocks (14 checks); the rest not run
     - clk_smp 0.000 / 0 (sign-off, every corner and mode, the lockup latches' borrowing)
     - +0.258 (slow), +0.155 (typical), +0.091 (fast)
     - 0
     - 0
     - about 1,078,100; cells_added 87, cells_removed 72, nets_rerouted 568 (every ECO target met)
     - The ECO of release 1.2
   * - R27
     - pna_tile in ``make signoff`` from an empty build folder, commit 8ca054e
     - 6_final, views and GDS; SIGNOFF PASS (29 checks)
     - as R25 (the recorded figures equal R25's)
     - as R25
     - 0
     - DRC, LVS and antennas pass
     - as R25
     - The repairs after release 1.2
   * - T41
     - pna_top in the same ``make signoff``, commit 8ca054e; the start of the ECO X8
     - 6_final, views and GDS; SIGNOFF PASS (30 checks)
     - as T39 (the recorded figures equal T39's)
     - as T39
     - 0
     - DRC, LVS and antennas pass
     - as T39
     - The ECO of release 1.2
   * - X8
     - ECO on T41 in the same ``make signoff``, commit 8ca054e; release 1.2
     - 6_final, views and GDS; SIGNOFF PASS (31 checks)
     - clk_smp 0.000 / 0 (every corner and mode, the lockup latches' borrowing)
     - +0.258 (slow), +0.155 (typical), +0.091 (fast)
     - 0
     - DRC, LVS and antennas pass
     - about 1,078,100; cells_added 87, cells_removed 72, nets_rerouted 568, as X7
     - The ECO of release 1.2
   * - T42
     - pna_top with the reset and alignment repairs, built at commit a0a1e69 beside R27's tile, signed off at 1724883
     - 6_final, views and GDS; SIGNOFF PASS (30 checks); tile R27 signed off again at 89069e3 (30 checks)
     - clk_smp 0.000 / 0 (every corner and mode, the lockup latches' borrowing)
     - +0.212 (slow), +0.160 (typical), +0.098 (fast); flat +0.053 (func), +0.025 (shift) at fast
     - 0
     - DRC, LVS and antennas pass
     - about 1,089,700
     - The repairs after release 1.2
   * - R28
     - pna_tile in ``make signoff`` from an empty build folder, commit fa2bd53
     - 6_final, views and GDS; SIGNOFF PASS (29 checks and the record); ``--release`` at e533923 PASS (30 checks)
     - +0.099 / 0 (func, slow)
     - +0.060 (fast)
     - 0
     - DRC, LVS and antennas pass
     - as R27; 6_final.odb equals R27's byte for byte
     - The repairs after release 1.2
   * - T43
     - pna_top in the same ``make signoff``, commit fa2bd53
     - 6_final, views and GDS; SIGNOFF PASS (30 checks and the record); ``--release`` at e533923 PASS (31 checks); hand-off, project checks and fault runs pass
     - clk_smp 0.000 / 0 (every corner and mode, the lockup latches' borrowing)
     - +0.212 (slow), +0.160 (typical), +0.098 (fast); flat +0.053 (func), +0.025 (shift) at fast
     - 0
     - DRC, LVS and antennas pass
     - about 1,089,700; 6_final.odb, .v and .def equal T42's byte for byte
     - The repairs after release 1.2
   * - R29
     - pna_tile in ``make signoff`` from an empty build folder, commit 92cafd1 (documents, comments and a sign-off reason changed since R28)
     - 6_final, views and GDS; SIGNOFF PASS (29 checks and the record, figures equal to the committed ones); ``--release`` at f98f7b6 PASS (30 checks)
     - +0.099 / 0 (func, slow)
     - +0.060 (fast)
     - 0
     - DRC, LVS and antennas pass
     - as R27; 1_synth.v, 6_final.odb, .v, .def and the views equal R28's byte for byte
     - The repairs after release 1.2
   * - T44
     - pna_top in the same ``make signoff``, commit 92cafd1
     - 6_final, views and GDS; SIGNOFF PASS (30 checks and the record, figures equal to the committed ones); ``--release`` at f98f7b6 PASS (31 checks); hand-off, project checks and fault runs pass
     - clk_smp 0.000 / 0 (every corner and mode, the lockup latches' borrowing)
     - +0.212 (slow), +0.160 (typical), +0.098 (fast); flat +0.053 (func), +0.025 (shift) at fast
     - 0
     - DRC, LVS and antennas pass
     - about 1,089,700; 1_synth.v, every stage's database to 6_final.odb, and 6_final.v and .def equal T43's byte for byte
     - The repairs after release 1.2
   * - T44
     - pna_top built again from commit e721944 in an empty build folder, with R29
     - 6_final and GDS; antenna check only
     - clk_smp 0.000 / 0 (flow's final report)
     - not judged
     - 0
     - antenna check fails: 4 inputs over a ratio of 220 (430 and 296 on Metal3 at tile 0's scan_in[0] and [6], 229 and 238 on Metal4 at two SRAM address pins)
     - as T44
     - Antenna diodes at macro pins
   * - R30
     - pna_tile with a diode beside every input pin and every SRAM input
     - 6_final
     - -0.152 / -0.285 (freq_spacing[13] after the ECO's reroute)
     - +0.309 (slow)
     - 0
     - not run
     - -
     - Antenna diodes at macro pins
   * - R31
     - pna_tile with diodes beside the ten south-edge inputs and 44 SRAM inputs
     - 6_final, views and GDS; sign-off without record FAIL, electrical only (A_DOUT[5] 70.5 fF, A_DOUT[8] 65.8 fF, limit 64)
     - +0.029 / 0
     - +0.060 (fast)
     - 0
     - DRC, LVS and antennas pass; antenna check clean
     - 524,970
     - Antenna diodes at macro pins
   * - R32
     - R31 with a 30% capacitance margin for the route stage's repair
     - 6_final
     - as R31
     - as R31
     - 0
     - not run
     - 5_route.odb and 6_final.odb equal R31's byte for byte
     - Antenna diodes at macro pins
   * - R33
     - R32 with ``repair_design`` in the ECO
     - 6_final
     - -0.088 / -0.417 (u_nco word_next[31], an xnor2_1 driving 155 fF at 1.99 ns of slew)
     - +0.288 (slow)
     - 0
     - not run
     - -
     - Antenna diodes at macro pins
   * - R31E
     - R31's routed database, the ECO buffering SRAM outputs over 55 fF (A_DOUT[5], [8], [4])
     - 6_final
     - -0.081 / -0.346 (the same xnor2_1 path)
     - +0.289 (slow)
     - 0
     - not run
     - -
     - Antenna diodes at macro pins
   * - R34
     - pna_tile with diodes beside the ten south-edge inputs and none at the SRAM, the ECO buffering SRAM outputs over 55 fF (four), commit d45223b
     - 6_final, views and GDS; SIGNOFF PASS (29 checks and the record)
     - +0.024 / 0 (func, slow)
     - +0.097 (fast)
     - 0
     - DRC, LVS and antennas pass
     - 524,864
     - Antenna diodes at macro pins
   * - T45
     - pna_top on R31, with diodes beside 1,321 SRAM inputs and 652 tile edge pins
     - 6_final and GDS; sign-off without record: every top check passes, levels fails on R31's electrical miss
     - clk_smp 0.000 / 0 (every corner and mode)
     - +0.098 (fast)
     - 0
     - DRC, LVS and antennas pass; antenna check fails: 2 inputs over 220 (232 and 235 on Metal3, freq_spacing[16] of tile 2 and freq_offset[26] of tile 1), 1 standing at 201
     - about 1,102,100
     - Antenna diodes at macro pins
   * - T46
     - pna_top on R34, with diodes beside 1,321 SRAM inputs and 652 tile edge pins, commit d45223b
     - 6_final and GDS; sign-off PASS (30 checks, record kept in its work folder only); antenna check, hand-off and project checks fail
     - clk_smp 0.000 / 0 (flow's final report); flat timing -0.149 (func, slow)
     - +0.272 (slow, flow's final report)
     - 0
     - antenna check fails: 5 inputs over 220, up to 1,375 on Metal4; the hand-off view's AHB output hold reads 0.050 ns over flat timing (limit 0.03)
     - -
     - Antenna diodes at macro pins
   * - A1
     - T44's final database (built at e721944) with the gates behind each tile input set on the tile's master, outside the flow
     - check_antennas, then every macro net routed again and GDS; no sign-off
     - clk_smp 0.000 / 0 (final report, as T44)
     - +0.212 (slow, final report, as T44)
     - 0
     - the router's check finds 3 tile inputs over 200 on Metal3 (393, 283 and 234) where it found none without the figures; after its 3 diodes the antenna check lists only the 2 SRAM pins (229 and 238 on Metal4)
     - -
     - Antenna diodes at macro pins
