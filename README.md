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

Figures name the run in the runs table (Runs) that gave them; P7, P8, C1, R3
and the bench figures come from the RTL of the commit that added the record
Timing repair, clock trees and the first routed tile. The top is not routed yet, so the design is not signed off.

| target | limit | measured | run |
|---|---|---|---|
| lines per tile | 6 to 8 | 6 | S3 |
| stream words per epoch | 2 + 4 x LINES = 26 | 26 | bench `test=workload` |
| loop latency | at most 400 cycles | 137 | bench `test=workload` |
| output latency | at most 448 cycles, fixed | 160 | bench `test=workload` |
| tile cells | plan 19,000; size limit 57,000 | 24,883 | P7 |
| top cells without tiles | plan 15,000; size limit 45,000 | 34,489 | P8 |
| tile utilization at floorplan | 54% | 53.7% | P1 |
| placed setup WNS, tile clk_smp | no worse than -0.37 ns | -0.069 ns | P7 |
| placed setup WNS, top clk_smp | no worse than -0.37 ns | -0.167 ns | P8 |
| placed setup WNS, top clk_fab | no worse than -0.5 ns | +1.780 ns | P8 |
| tile insertion delay, slow corner | 2.7 ns mean | 2.695 ns | C1 |
| tile setup and hold after the tree | met | setup -0.152 ns, hold +0.123 / +0.048 ns (slow / fast) | C1 |
| routed tile, sign-off setup, both modes, three corners | met | -0.154 ns (func, slow; 31 input-port endpoints) | R3 |
| routed tile, sign-off hold, both modes, three corners | met | +0.063 ns | R3 |
| tile clock latency and skew, sign-off | 2.7 ns mean, skew within 0.5 ns | 2.674 ns, 0.343 ns | R3 |
| tile IR drop | at most 1.8% | 0.077% | R3 |
| routed tile, DRC, LVS and antennas | clean | pass | R3 |
| tile sign-off run | SIGNOFF PASS | 27 checks pass, slack fails | R3 |
| scan shift through every chain | pass | tile 8 chains of 519 to 526 flops, top 8 chains of 3,006 to 3,042 | R3, P8 (`checks/scan_shift`) |
| latencies in netlist simulation | 137 and 160 cycles | 137 and 160 (routed tile, synthesized top) | R3 (`checks/netlist_latency`) |
| no unknown control output after reset | none | none | `checks/four_state` |
| mutants caught | 26 of 30 and 14 of 20 | see the runs record | M2 |
| top skew, insertion, hold buffers, IR drop, DRC, LVS | specification | not reached | - |

## Status

Closed: specification and interface, reference model, RTL of every unit at
full size (four tiles, 14 SRAMs), the self-checking testbench with eleven
runs that pass bit-exactly on the RTL, constraints of both levels and modes,
the flow of both levels through placement with setup repair, placed timing
within 5% of the period at both levels, the tile's clock tree, routing, ECO,
extraction, stream-out and hand-off views, scan chains with lockup latches,
the plan check, early sign-off of both levels.

Open: the top's clock tree, routing and sign-off; setup at the tile's input
ports in sign-off (-0.154 ns); mutant survivors at both levels (some are answered
by no test yet); the project checks of the scan shift, four-state reset and
netlist latencies on the final netlists; coverage; RTL freeze. Items that
fail a whole sign-off run stand in `signoff/pending`.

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
