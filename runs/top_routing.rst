Routability-driven placement at the top
========================================

Why the top overflowed
----------------------

Up to T5 the top's global placement ran for wirelength alone: its log shows
neither the routability nor the timing mode, and the flow passed neither
flag. Placed so, the octave's engine filled the middle pair channels and
about 600 octave nets met at the channels' mouths, where the spine's east
edge and the first 100 um of each SRAM took most of the overflow of T5
(between x = 1,700 and 1,900 um, on Metal5 across). After the clock tree
the spine held 715,000 um2 of cells in 420 x 2,703 um, 63%, above the
plan's 60%.

The placer now runs in both modes at the top (``settings(place_options)``).
The timing mode resizes and buffers as it places; its buffers are joined to
the grid after placement, and the scan stitcher takes scan flops of any
drive strength and finds a reset port through buffers, since it had left
121 resized flops off the chains and two synchronizer first stages
unmarked.

Floorplan trials (G1 to G5)
---------------------------

Each trial ran from the floorplan to a second global route with the same
netlist and tile views. G4 and G5 fenced the engine (6,030 cells) in the
spine, 330 x 520 um, level with the middle channel and 50 or 100 um west
of the SRAM column; the placer's timing mode stopped on them
(``[CRITICAL RSZ-2008] buffering pin u_octave/_06870_/Y: wire step options
empty``), so they ran with the routability mode alone.

=====  ============================================  ===========  ===================  ===================
run    floorplan                                     1st route    after repair         at global route
=====  ============================================  ===========  ===================  ===================
G1     spine 420 um, channels 150 um (as T5)         16           legaliser failed     -
G2     spine 480 um, channels 170 um                 0            196                  -2.429 / -1.164
G3     G2 and a free strip of 40 um by the column    281          187                  -3.525 / -0.766
G4     G2, engine fenced 50 um from the column       412          not run              -
G5     G2, engine fenced 100 um from the column      1,564        not run              -
=====  ============================================  ===========  ===================  ===================

The last column is clk_smp setup (slow) and hold (fast) in ns. In G1 the
legaliser found no site for a repair buffer in the full spine
(``[ERROR DPL-0036] Detailed placement failed.``, on wire12857). The
fenced engine routed worst: it packed the engine's wiring into one block
and brought every slice's words to it through the spine, and the placer
inflated its cells by 11 to 22% for congestion.

The second global route of G2 overflowed where the first had not. A global
route run twice with nothing between gave the same result (0 both times),
and so did the second route after the edge diodes alone (0); after the
repair at global route alone (138 buffers, 18 resized cells) it came to
213, and with the router's critical-net share set to 0 to 198. The router's
outcome is sensitive to small changes here, and the overflow is judged at
detailed routing.

Detailed routing of G2
----------------------

With the antenna repair after global routing allowed to leave overflow
(the change that T5 called for), G2's route stage repaired 356 antenna
violations with 366 diodes and went on to detailed routing, which ended
clean in 15 minutes at six threads::

  [INFO DRT-0199]   Number of violations = 21129.
  [INFO DRT-0199]   Number of violations = 3333.
  [INFO DRT-0199]   Number of violations = 2856.
  [INFO DRT-0199]   Number of violations = 29.
  ...
  [INFO DRT-0199]   Number of violations = 0.
  Total wire length = 4357124 um.

The routed wire, 4.36 m, is well below the global route's 5.53 m: the
global route's detours did not survive detailed routing. The
check found 57 antenna violations; their repair routed again globally and
marked the guides congested, and the detailed router then refused them
(``[ERROR DRT-0352] Input route guides are congested.``). The antenna
rounds after detailed routing and the ECO's global route now allow
congestion as well.

G2 went on through the ECO and the final stage on that flow, as a preview.
After extraction, setup stood at -3.568 ns on engine nets of 0.36 to
0.42 pF, which the second global route's detours had made. The ECO, by
sizing alone, took it to -0.684 ns (slow) but found 1,041 hold misses and
placed only 29 delay cells (``[WARNING RSZ-0064] Unable to repair all hold
checks within margin.``), since most of those paths also missed setup; the
final stage read hold at -0.215 ns (slow). It rerouted 6,841 nets clean.

Incremental route after the repair
----------------------------------

From G2's tree, the same repair with the global route continued
incrementally (``-start_incremental`` before it, ``-end_incremental``
after the diodes) left no overflow and read -0.704 ns of setup and
-0.451 ns of hold (fast) at global route, against -2.429 and -1.164 ns.
The top now routes so (``settings(groute_incremental)``); the tile keeps
its full second route.

The top on the committed flow (T6)
----------------------------------

T6 placed with the same figures as G2 (the same inflation, 31,998 and
32,706 um2), but its first global route met 181 of overflow (Metal5 141,
Metal3 30) where G2's met none: the placements differ only in the repair
details of detailed placement and the tree, and the router's outcome here
turns on such details. With the estimate taken before the incremental
route starts (after ``-start_incremental`` on a route with overflow the
estimate found no routes, EST-0005), the repair added 59 buffers and sized
44 cells, and global route timing read::

  slow  setup clk_smp   WNS   -0.052 ns  TNS     -0.052 ns
  slow  hold clk_smp    WNS   -0.108 ns  TNS     -0.108 ns
  fast  hold clk_smp    WNS   -0.128 ns  TNS     -0.895 ns

Detailed routing then converged slowly::

  [INFO DRT-0199]   Number of violations = 18114.
  [INFO DRT-0199]   Number of violations = 4269.
  [INFO DRT-0199]   Number of violations = 4062.
  [INFO DRT-0199]   Number of violations = 2153.
  ...
  [INFO DRT-0199]   Number of violations = 2004.

The ninth iteration had 1,988 at 90% after 11 minutes, and the run was
still going at landing, 77 minutes into the stage. G2's route from no
overflow had fallen to 29 by its fourth iteration. The overflow of T6's
first route stood at the SRAM column's west ends (x 1,800 to 1,900 um,
174 of 181 horizontal), where G2's second route had overflowed too.
The floorplan's margin there is the open item.

