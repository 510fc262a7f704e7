# Mitewort-PNA

Mitewort-PNA is the multitone phase noise analyzer of a frequency-comb signal
source analyzer, in IHP SG13G2 at 136 MHz. Four hardened `pna_tile` instances
each take one 12-bit ADC at 34 MS/s, mix six comb lines down to zero
frequency, filter and decimate them and give each line's unwrapped phase once
per 512-cycle epoch. The top, `pna_top`, fits a common offset and spacing to
the 24 phases, closes the comb-lock loop back to the tiles, streams 26 words
per epoch to the east and keeps second-difference variance sums of 26
channels over 15 octaves in ten two-port SRAMs, read over AHB-Lite.

<img src="runs/pna_tile_routed.png" width="360" alt="pna_tile after routing: the FIR's SRAM at the north edge, logic around it"> <img src="runs/pna_top_placed.png" width="220" alt="pna_top after placement: tiles at the west edge, spine, SRAM pairs at the east edge">

The documents are in `doc/`: the Mitewort-PNA specification, the interface
document with every port and register, and the design review table. Run
records are in `runs/`.

## Targets and results

Figures name the run in the runs table (Runs) that gave them. R4 and the
bench figures come from the commit that added the record First full pass of
both levels; R6, the tile rebuilt on the current flow with the same
netlist and views as R4 and the same sign-off figures, from the commit that
added the record Octave placement at the top, and the tile on the current
flow; R8, G1 to G5 and T6 from the commit that added the record
Routability-driven placement at the top. The tile is signed off; the top
is placed and globally routed on the committed flow (T6) but its detailed
route had not converged at landing, so the design as a whole is not signed
off.

| target | limit | measured | run |
|---|---|---|---|
| lines per tile | 6 to 8 | 6 | S3 |
| stream words per epoch | 2 + 4 x LINES = 26 | 26 | bench `test=workload` |
| loop latency | at most 400 cycles | 137 | bench `test=workload` |
| output latency | at most 448 cycles, fixed | 160 | bench `test=workload` |
| tile cells | plan 19,000; size limit 57,000 | 24,883 logic cells | R4 |
| top cells without tiles | plan 15,000; size limit 45,000 | 34,489 logic cells | C3 |
| tile outline | 2:1, 54% at floorplan | 1,305.12 x 661.50 um die, 53.7% at floorplan | R4, P1 |
| top outline | four tiles west, spine, SRAM column east | 2,562.24 x 2,732.94 um die (spine 480 um, pair channels 170 um) | T6 |
| tile sign-off run | SIGNOFF PASS | SIGNOFF PASS, 28 checks | R4, R6, R8 |
| tile setup, both modes, three corners | met | +0.099 ns (func, slow) | R4, R6 |
| tile hold, both modes, three corners | met | +0.060 ns (fast) | R4, R6 |
| tile insertion and skew (slow) | 2.7 ns mean, spread within 0.5 ns | 2.693 ns, 0.374 ns | R4 (`checks/clock_tree`) |
| tile hold-buffer area | under 10% | 1.65% (8,655 of 524,621 um2) | R4 (`checks/hold_buffers`) |
| tile IR drop | at most 1.8% | 0.124% | R4 |
| tile DRC, LVS and antennas | clean | 0 DRC, LVS and antenna pass | R4 |
| tile power, workload | - | 33.1 mW | R4 |
| top after the tree (slow) | met | clk_smp 0.000 ns, clk_fab +2.298 ns; hold +0.052 / +0.042 ns (slow / fast) | T6 |
| top global route | no overflow | 0 in G2; 181 in T6 from a placement that differs from G2's only in the repair details, with clk_smp at -0.052 ns and hold at -0.128 ns (fast) after the incremental route | G2, T6 |
| scan shift through every chain | pass | tile 8 chains of 519 to 526 flops; top after the tree with the R4 tile, 8 chains of 3,006 to 3,042 flops | R4, C3 (`checks/scan_shift`) |
| latencies in netlist simulation | 137 and 160 cycles | 137 and 160 (routed R4 tile, synthesized top, 168 s) | R4 (`checks/netlist_latency`) |
| no unknown control output after reset | none | none | `checks/four_state` |
| mutants caught | 26 of 30 and 14 of 20 | tile 29 of 30 and 18 of 20, top 27 of 30 and 20 of 20 | M3 |
| coverage | 90% lines and branches | tile 100% and 100%, top pass | R4, M3 |
| top sign-off, flat timing, top skew and insertion, hold buffers in total, top IR drop, DRC, LVS | specification | not reached | - |

## Status

Closed: specification and interface, reference model, RTL of every unit at
full size (four tiles, 14 SRAMs), the self-checking testbench with twelve
runs that pass bit-exactly on the RTL, constraints of both levels and modes,
the flow of both levels through the clock tree, and of the tile through
routing, ECO, extraction, stream-out and hand-off views. The tile passes
sign-off. Scan chains with lockup latches, the plan check, early sign-off of
both levels, and the project's own checks (scan shift, four-state reset,
netlist latencies, flat timing, clock tree, hold buffers), each seen to fail
on a bad input.

Open:

- The top's routing. Up to T5 the top was placed for wirelength alone: the
  octave's engine filled the middle pair channels and the global route
  overflowed (24 to 189) at the channels' mouths, with fences no better
  (F1 to F3). Placed in the routability and timing modes, with the spine
  widened to 480 um (63% full at 420 um) and pair channels of 170 um, the
  first global route had no overflow and detailed routing ended clean in
  15 minutes (G2). Routing every net again after the repair brought 196 of
  overflow and -3.6 ns of setup after detailed routing (G2), so the top now
  routes again only the changed nets. T6, on the committed flow, met 181 at
  its first global route from a placement that differs from G2's only in
  small repair details, and after the incremental route stood at -0.052 ns
  of setup and -0.128 ns of hold (fast); detailed routing from that route stood near 2,000 violations after nine of its 64 iterations (18,114 at the first, 2,004 at the eighth, in 70 minutes), against 0 after 15 minutes in G2, and was still running at landing. The global router's
  outcome on this floorplan swings between 0 and about 200 with small
  changes, so the overflow at the SRAM column's west end is still the
  weakness of the floorplan. Fencing the engine in the spine overflowed
  more (G4, G5).
- Top sign-off in both modes, flat timing across the hierarchy, the top's
  skew and insertion, hold buffers in total, top IR drop, DRC and LVS, and
  the scan shift and netlist-latency checks on the top's routed netlist.
- RTL freeze.
- Mutant survivors that the specification argues equivalent (section
  Verification) stay survivors. A tile draw with another seed left one that
  a test can kill, the CIC carry's block_q[5] stuck at 1. The limits run now
  puts tile 0's second CIC output 30 above a rounding step and fails on
  that mutant in a copy of the RTL, but the matching mutants of the I path
  and of other carry bits are not targeted.

Items that fail a whole sign-off run stand in `signoff/pending`, which is
empty since R4.

## Tools

The project needs the machine's `signoff` command, which is the project's
sign-off: only `SIGNOFF PASS` at every level counts as signed off. It also
uses Yosys (with `read_slang`), OpenROAD, Verilator, KLayout, Python 3 with
NumPy, GNU make and the IHP SG13G2 PDK under `$PDK_ROOT`, with the OpenROAD
platform files under `$FLOW_HOME/platforms/ihp-sg13g2`.

## Commands

| command | what it does |
|---|---|
| `make test` | the test command of continuous integration (`.ci/run` calls it) |
| `make bench` | lock, design and bench checks of both levels |
| `make mutants` | mutant runs of both levels |
| `make tile`, `make top` | the flow of a level to GDS, in `build/` |
| `make handoff` | every hand-off view of both levels, in `build/handoff/` |
| `make early` | the tile to global placement, the top's synthesis, and early sign-off of both |
| `make checks`, `make check-faults` | the project's own checks on the final netlists, and each on its bad input |
| `make signoff` | both levels from a clean build to GDS, sign-off of both, and the project checks |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make -C flow pictures` | the layout pictures in `runs/` |
