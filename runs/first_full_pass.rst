First full pass of both levels
==============================

Tile timing as sign-off sees it (R4)
------------------------------------

The recorded tile run R3 missed setup by 0.154 ns at its input ports while
the flow's own reports showed +0.036 ns on the same database. Two
differences between the flow and sign-off hid the miss, and both were in
the ECO and the final report:

- The constraints were read before the parasitics. The port budgets count
  from the register that ``at_mean_arrival`` picks as nearest the mean clock
  arrival, and without wires loaded it picked one at 2.192 ns where sign-off
  picks one at 2.808 ns. Every input and output budget was 0.6 ns easier in
  the flow.
- Sign-off times the slow corner with 1.12 times the extracted capacitance
  and the fast corner with 0.88 times, through the capacitance unit of its
  SPEF files. The extraction itself is the same as the flow's::

    *C_UNIT 1.12 PF     (parasitics/slow_1p08V_125C.spef)
    *C_UNIT 0.88 PF     (parasitics/fast_1p32V_m40C.spef)

Read in sign-off's order and with scaled copies, the flow's report of the
R3 database gave the sign-off figure exactly on the NCO word path that the
first R4 attempt failed on (-0.456 ns, ``u_nco/_10139_`` driving 190 fF).

Once the flow saw the real port budgets, the free test_mode showed a second
fault. The flow leaves some ports free of case analysis so that repair sees
their paths. With test_mode free, the port paths behind the tile's reset
multiplexer became timed paths into thousands of reset pins, which sign-off
never times in either mode, and the tree stage left -0.451 ns and a TNS of
-458 ns on them. The tile's flow now holds test_mode at 0, and only scan_en
stays free. At the top, where test_mode drives eleven pins and a constant
net gets neither a port buffer nor fanout repair, it stays free.

Other changes in the same runs:

- Port buffers are ``sg13g2_buf_4``. ``buffer_ports`` had used buf_1, which
  drove a 63 fF wire at 0.4 ns slew in R3's worst path.
- The ECO repairs setup by sizing and cloning only. Rebuffering stopped on
  reset-tree nets whose global routes no longer reach every pin (RSZ-0074),
  and a fresh global route did not cure it.
- Routing repair has a 15% capacitance and 10% slew margin. An SRAM output
  pin came out at 64.63 fF against its 64 fF limit at the slow corner.
- The tile's end lockup latch sits at the scan_out pin, clocked from the
  clock port's net so that the tree gives it a leaf of its own there. Its
  first placement, on the last flop's leaf, gave a clock slew of 178 ps
  (limit 150 ps).

===============================  ============  ============
tile, sign-off, func, slow       R3            R4
===============================  ============  ============
setup WNS (ns)                   -0.154        +0.099
hold WNS (ns), all corners       +0.063        +0.060
checks passed                    27 of 28      28 of 28
===============================  ============  ============

R4 is ``signoff run signoff/pna_tile.toml --record``. The project checks
on the R4 tile::

  CLOCK TREE PASS: mean arrival 2.693 ns (2.7 +- 0.15), spread 0.374 ns (<= 0.5)
  HOLD BUFFERS PASS: 530 hold cells, 8,655 um2, 1.65% of 524,621 um2

Top floorplan and global routing (G1 to G5)
-------------------------------------------

The top's tree stage first stopped because the octave SRAMs' interface
registers sit behind multiplexers, and the leaf search for their clock pins
looked only at direct neighbours. It now walks up to two gates from the
SRAM pins, over nets of at most 16 pins and past no tie cell.

Global routing of the first top placement overflowed badly, and we judged
each change by a three-iteration global route of the placed tree:

=====  =========================================================  ==========
run    change                                                     overflow
=====  =========================================================  ==========
G1     first top placement                                        14,924
G2     ADC port buffers west of the tiles, AHB pins over the      8,470
       spine
G3     spine 420 um, 150 um SRAM pair channel, no cells between   773
       the pairs
G4     SRAM TopMetal1 straps at 75.6 um                           691
G5     SRAM TopMetal1 straps at 151.2 um                          540
=====  =========================================================  ==========

In G1 every ADC bus crossed its tile twice: the port buffers had no rows
between the die edge and the tiles and were placed in the spine, and a tile
leaves no horizontal track over it. The AHB pins spread 200 um past the
spine over tile 3. In G2 most of what was left lay over the SRAM column,
where the fit, loop and octave logic had spread into the gaps between the
pairs and reached the spine over the SRAMs, which leave TopMetal1 and a
few Metal4 tracks upright. What G5 leaves is about twenty octave nets that
still cross an SRAM on Metal4.

The first 100-iteration global route of this floorplan (T1) stalled::

  [WARNING GRT-0230] Congestion iterations cannot increase overflow, reached
  the maximum number of times the total overflow can be increased.
  Total overflow 114 (Metal5 78, Metal4 18, TopMetal1 9, Metal3 8, Metal2 1)
  [ERROR GRT-0116] Global routing finished with congestion.

A run that let global routing end with overflow reached repair, where the
hold repair against the global route's parasitics met 1,145 misses. One
path that had +0.069 ns of hold after the tree read -1.135 ns there, with
the capture clock's net among the detoured ones. The top's clock nets were
held to Metal2 to Metal5, so over an SRAM they had only the few free Metal4
tracks. They may now use TopMetal1 as well. That run (T2) was stopped in
hold repair, and the next top run starts from the floorplan with both
changes.

With clock nets on TopMetal1 and no hold repair at global route (T3), the
first global route ended at an overflow of 24 after 30 iterations (Metal5
18, Metal4 5, Metal2 1), setup repair left -0.463 ns at 13 endpoints of the
octave's carry registers, and the second global route, after repair, ended
at 108. Antenna repair cleared its 10 violations in three rounds and 73,441
fill cells were placed, but the stage then stopped::

  [ERROR EST-0005] Run global_route before estimating parasitics for
  global routing.

After antenna repair on a route with overflow the global routes are gone,
so the global-route timing report now comes before antenna repair. The
rerun (T4) wrote it, and it shows what the overflow costs: the detours of
the second global route leave setup and hold far from met::

  slow  setup clk_smp   WNS   -1.356 ns  TNS    -36.410 ns
  slow  hold  clk_smp   WNS   -1.255 ns  TNS   -119.346 ns
  fast  hold  clk_smp   WNS   -0.921 ns  TNS   -316.787 ns
  slow  setup clk_fab   WNS    2.176 ns

Antenna repair then found 460 violations in its first round. The top's
detailed routing had not finished when this record was written. The
next step is to keep the octave's shared engine logic in the spine, so
that no net has to cross an SRAM upright.

Mutants and coverage (M3)
-------------------------

With the bench's limits run, the sign-off draws catch 27 of 30 mutants at
the top (20 of 20 control) and 29 of 30 in the tile (18 of 20 control),
against a bar of 26, and coverage passes at both levels. The top's pending
row for mutants went. Every remaining survivor of these draws is argued
equivalent in the specification's Verification section. A draw of the tile
with another seed left one mutant that a test could kill (the CIC carry's
block_q[5] stuck at 1, which shows only when a CIC output sits just above a
rounding step). The limits run's samples now put tile 0's second CIC
output on the Q path 30 above a rounding step with bit 5 of the first
block's sum at 0, and a copy of the RTL with that mutant fails the run::

  BENCH FAIL limits: stream word 2 (frame 0, word 2) got last 0 data
  ffff809b, expected last 0 data 00007f55

The same mutant passes with the old samples. The I path and the other bits
of the carry are not targeted.

Scan shift through the top after the tree
-----------------------------------------

The chains now take the clk_fab flops first, beside tile 3, then climb down
the clk_smp logic, with a lockup latch at each clock change.
``checks/scan_shift/run`` on the netlist of C3's tree stage with the R4 tile
netlist::

  SCAN SHIFT PASS: pna_top, 8 chains of 3006 to 3042 flops
  pna_top: built in 154 s, simulated in 0.2 s

Not run in this record: the top's detailed routing, ECO and sign-off, flat
timing, the top's clock and hold-buffer figures, and the top's scan shift
and netlist-latency checks.
