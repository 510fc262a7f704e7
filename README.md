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
both levels; R6 from the commit that added the record Octave placement at
the top, and the tile on the current flow; R8, G1 to G5 and T6 from the
commit that added the record Routability-driven placement at the top; R9 to
R11, E1 to E9 and T7 to T12 from the commits that added and extended the
record Routing at the top. The tile is signed off. The top is routed
without a violation and streamed out (T10), and its first whole sign-off
run passed 25 checks, DRC and LVS among them, and failed five (structure,
crossings, electrical, slack and clocks; record Routing at the top), so
the design as a whole is not signed off.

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
| top global route | no overflow | 0 at the first route, 42 s (Metal3 derated by 25%, TopMetal1 at its true pitch) | T10 |
| top detailed route | no violation | 0 after seven passes (23 min) and after the ECO; sign-off routing and antenna pass | T10 |
| top setup and hold, both modes | met | setup -0.245 ns (func, slow, 10 endpoints); hold met in func, -3.071 ns in shift (slow) | T10 sign-off run |
| top DRC and LVS | clean | pass | T10 sign-off run |
| top IR drop | at most 1.2% | 0.96% (VSS), 0.80% (VDD) | T10 sign-off run |
| top power, workload | - | 154.3 mW, the four tiles' 33.1 mW each included | T10 sign-off run |
| scan shift through every chain | pass | tile 8 chains of 519 to 526 flops; top after the tree with the R4 tile, 8 chains of 3,006 to 3,042 flops | R4, C3 (`checks/scan_shift`) |
| latencies in netlist simulation | 137 and 160 cycles | 137 and 160 (routed R4 tile, synthesized top, 168 s) | R4 (`checks/netlist_latency`) |
| no unknown control output after reset | none | none | `checks/four_state` |
| mutants caught | 26 of 30 and 14 of 20 | tile 29 of 30 and 18 of 20, top 27 of 30 and 20 of 20 | M3 |
| coverage | 90% lines and branches | tile 100% and 100%, top pass | R4, M3 |
| top sign-off | SIGNOFF PASS | SIGNOFF FAIL: 26 passed; crossings, slack, clocks and electrical failed | T12 sign-off run |
| top insertion and skew (slow) | 5.1 ns mean, spread within 0.8 ns | 4.857 ns (top), 4.634 to 4.712 ns (tiles); spread 2.073 ns | T10 (`checks/clock_tree`) |
| hold-buffer area | under 10% | 2.17% in total, 3.36% at the top | T10 (`checks/hold_buffers`) |
| scan shift and netlist latencies on the routed top | pass | not run | - |

## Status

Closed: specification and interface, reference model, RTL of every unit at
full size (four tiles, 14 SRAMs), the self-checking testbench with twelve
runs that pass bit-exactly on the RTL, constraints of both levels and modes,
the flow of both levels through routing, ECO, extraction and stream-out,
and the tile's hand-off views. The tile passes
sign-off. Scan chains with lockup latches, the plan check, early sign-off of
both levels, and the project's own checks (scan shift, four-state reset,
netlist latencies, flat timing, clock tree, hold buffers), each seen to fail
on a bad input.

Open:

- Top sign-off. T10 fails five checks (record Routing at the top):
  - crossings: the reset synchroniser's output ANDs the raw reset port
    (pna_reset_sync), so rst_fab_n reaches the AHB slave's logic as data.
    The AND is redundant, since the synchroniser's last stage is cleared by
    the same port; taking it out is an RTL change, not made.
  - electrical: one tie-high cell for each module drives the reset pins of
    up to 1,665 flops (38 ns of slew); tie cells made in the ECO broke its
    timing (T11), so they belong before global routing. The stream's
    res_data registers sit in the second pair channel, 800 um from their
    ports, with up to 442 fF on their outputs.
  - slack: setup -0.245 ns on ten octave paths that the ECO's delay cells
    lengthened; in shift mode the clk_fab tree reaches its registers 3.2 ns
    before the clk_smp tree, so the handshake's paths miss hold by 3.07 ns
    and the AHB outputs' hold and port skew fail. With the clk_fab tree
    delayed to the same 5.1 ns (T12, the committed flow) port skew and
    output hold pass, the handshake's hold miss falls to 1.01 ns, and
    setup misses by 0.461 ns on 55 endpoints.
  - clocks: the shift-mode port skew above, and five clock pins at 241.7 ps
    of slew (typical corner).
  - structure passes once the unread AHB inputs are listed (run of
    structure and crossings on T10).
- Project checks on the routed top (T10): hold buffers pass (2.17% in
  total); the clock tree fails (registers at 4.63 to 4.86 ns on average
  against 5.1 +- 0.15, all clk_smp sinks spread over 2.07 ns against 0.8);
  flat timing fails with sign-off's slack. Scan shift and netlist
  latencies were not run on the routed top.
- The tree stage does not repeat exactly: T6 and T7 placed identically, and
  their trees differ in one cell's orientation, which changed the first
  global route at the old derating from 0 to 181.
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
