# Mitewort-PNA

Mitewort-PNA is the multitone phase noise analyzer of a frequency-comb signal
source analyzer, in IHP SG13G2 at 136 MHz. Four hardened `pna_tile` instances
each take one 12-bit ADC at 34 MS/s, mix six comb lines down to zero
frequency, filter and decimate them and give each line's unwrapped phase once
per 512-cycle epoch. The top, `pna_top`, fits a common offset and spacing to
the 24 phases, closes the comb-lock loop back to the tiles, streams 26 words
per epoch to the east and keeps second-difference variance sums of 26
channels over 15 octaves in ten two-port SRAMs, read over AHB-Lite.

<img src="runs/pna_top_placed.png" width="300" alt="pna_top after placement: tiles at the west edge, spine, SRAM pairs at the east edge">

The documents are in `doc/`: the Mitewort-PNA specification, the interface
document with every port and register, and the design review table. Run
records are in `runs/`.

## Targets and results

Figures name the run in the runs table (Runs) that gave them; P3, P4 and M2 come
from the RTL and flow of the commit that added the pipelining record. Nothing is routed yet, so the design is not
signed off.

| target | limit | measured | run |
|---|---|---|---|
| lines per tile | 6 to 8 | 6 | S3 |
| stream words per epoch | 2 + 4 x LINES = 26 | 26 | bench `test=workload` |
| loop latency | at most 400 cycles | 137 | bench `test=workload` |
| output latency | at most 448 cycles, fixed | 160 | bench `test=workload` |
| tile cells (first synthesis) | plan 19,000; size limit 57,000 | 29,468, then 25,535 with Booth multipliers | P1, P3 |
| top cells without tiles | plan 15,000; size limit 45,000 | 42,011, then 44,529 after pipelining | P2, P4 |
| tile utilization at floorplan | 54% | 53.7% | P1 |
| placed setup WNS, tile clk_smp | no worse than -0.37 ns | -2.315 ns | P3 |
| placed setup WNS, top clk_smp | no worse than -0.37 ns | -10.734 ns | P4 |
| placed setup WNS, top clk_fab | no worse than -0.5 ns | +2.781 ns | P4 |
| mutants caught, top | 26 of 30 and 14 of 20 | 26 of 30 and 18 of 20 | M2 |
| mutants caught, tile | 26 of 30 and 14 of 20 | 30 of 30 and 19 of 20 | M2 |
| skew, insertion, hold buffers, IR drop, DRC, LVS | specification | not reached | - |

## Status

Closed: specification and interface, reference model, RTL of every unit at
full size (four tiles, 14 SRAMs), the self-checking testbench with eleven runs
that pass bit-exactly on the RTL, mutants at both levels, constraints of both levels and modes, the
flow to placement of both levels, the plan check, early sign-off of both
levels.

Open: setup timing at both levels (the stream's output multiplexer, the
octave sample select, register readback and the mixer need more pipelining,
see the run record Pipelining and Booth multipliers), timing repair in the flow, clock trees, routing, lockup latches in the scan chains, hand-off views, and full
sign-off. Items that fail a whole sign-off run will stand in `signoff/pending`; the
checks that continuous integration runs pass without one.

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
| `make tile`, `make top` | the flow of a level to placement, in `build/` |
| `make early` | the tile to global placement, the top's synthesis, and early sign-off of both |
| `make cases` | regenerates `tests/cases` from the reference model |
