# Mitewort-PNA

Mitewort-PNA is the multitone phase noise analyzer of a frequency-comb signal
source analyzer, in IHP SG13G2 at 136 MHz. Four hardened `pna_tile` instances
each take one 12-bit ADC at 34 MS/s, mix six comb lines down to zero
frequency, filter and decimate them and give each line's unwrapped phase once
per 512-cycle epoch. The top, `pna_top`, fits a common offset and spacing to
the 24 phases, closes the comb-lock loop back to the tiles, streams 26 words
per epoch to the east and keeps second-difference variance sums of 26
channels over 15 octaves in ten two-port SRAMs, read over AHB-Lite.

<img src="runs/pna_top_plan.png" width="320" alt="pna_top after routing: the four tiles along the west edge, the spine's cells, the ten SRAMs in pairs along the east edge, and the ports on each side">

The routed top (T34), 2,562 x 2,733 um: the ADC buses come in on the
west edge beside their tiles, AHB-Lite and clk_fab on the north edge, the
residual stream leaves on the east edge and the scan and test pins are on the
south edge. The tile's own SRAM and logic are inside each tile outline.

The documents are in `doc/`: the Mitewort-PNA specification, the interface
document with every port and register, the design review table and the
integration notes for chip integration. Run records are in `runs/`, with the
runs table that lists every run.

## Status

Release 1.0 is tagged `v1.0` (runs R22 and T31, commit 9381bc5). Both levels
gave `SIGNOFF PASS` there, and it stays the latest build that does, but all
clk_smp sinks spread over 0.841 ns against the 0.8 ns budget. The tree stage now estimates clock wires with Metal3's RC
and balances the groups to that estimate (record Clock wires at the tree
stage).

The clean `make signoff` at commit 4f62fde (R23, T34) passed the tile and
every project check, the clock tree included (all sinks within 0.450 ns),
but the top failed sign-off on a single clock pin's slew, 150.49 ps against
150 ps at the typical corner. The tree stage now splits that kind of net
(commit 045fbb7). T35 is the top built with that fix from T34's placement.
Its clock slew and clock tree pass (all sinks within 0.474 ns), but the path
into `u_octave/lower_carry_reg` ends 0.101 ns short of setup in the final
stage and in flat timing, because the ECO's last round, which repairs hold
alone, buffered that path's weak driver and then sized nothing behind it.
The ECO's last round now sizes for setup behind such a buffer (commit
e9c4444). T37 is that round on T35's second-round database. It meets setup
and hold at every corner and passes every project check, with all clk_smp
sinks within 0.470 ns, but sign-off still fails one electrical item:
the slew at one SRAM write-data pin, 0.6039 ns against 0.5952 ns at the slow
corner. The ECO now judges every SRAM input on the
extraction before it buffers any (T38, final stage 0.076 ns at that pin,
sign-off not run). A second clean run at commit 6b16d16 (T36) was
stopped after its final stage, whose databases equal T35's at every stage.

**The design is not signed off in full.** No single `make signoff` has yet
given `SIGNOFF PASS` at both levels with every project check passing.

`make signoff` at 4f62fde took these stages (`build/signoff_times.txt`), on
15 cores shared with a trial run:

| stage | wall time |
|---|---|
| tile flow, beside the top's synthesis | 20 min |
| top flow, beside the tile's sign-off | 93 min |
| top sign-off, to its failure | 28 min |
| the project's checks and check-faults, run afterwards (`make handoff` stopped on an import, fixed in 6b16d16) | 20 min |

## Targets and results

The figures come from R23 and T34 unless the run column names T37. The
bench, coverage and mutant figures come from the same sign-off runs, and the
runs table has every earlier run.

| target | limit | measured | run |
|---|---|---|---|
| lines per tile | 6 to 8 | 6 | S3 |
| stream words per epoch | 2 + 4 x LINES = 26 | 26 | bench `test=workload` |
| loop latency | at most 400 cycles | 137 | bench `test=workload` |
| output latency | at most 448 cycles, fixed | 160 | bench `test=workload` |
| latencies in netlist simulation | 137 and 160 cycles | 137 and 160 on 170,128 cells | T34 (`checks/netlist_latency`) |
| tile cells | plan 19,000; size limit 57,000 | 24,898 cells at synthesis | R23 |
| top cells without tiles | plan 15,000; size limit 45,000 | 35,636 cells at synthesis | T34 |
| tile die area | 900,000 um2 | 1,305.12 x 661.50 um = 863,337 um2 | R23 |
| top die area | 7,150,000 um2 | 2,562.24 x 2,732.94 um = 7,002,448 um2 | T34 |
| sign-off | `SIGNOFF PASS` at both levels | tile `SIGNOFF PASS`, 29 checks (30 with `--release`); top **FAIL** in T34 on one clock pin's slew (150.49 ps), 29 other checks pass; in T37 **FAIL** on one SRAM input's slew (0.6039 ns against 0.5952 ns), slack and clocks pass | R23, T34, T37 |
| setup, both modes, three corners | met | tile +0.099 ns (func, slow); top 0.000 ns at every corner in both modes (the lockup latches' borrowing) | R23, T34 |
| hold, both modes, three corners | met | tile +0.060 ns (fast); top +0.205 ns (slow), +0.099 ns (fast, func and shift) | R23, T34 |
| flat timing, both modes, slow and fast | met | met; hold +0.047 ns (func) and +0.026 ns (shift) at the fast corner | T34 (`checks/flat_timing`) |
| tile insertion and skew (slow) | 2.7 ns mean, spread within 0.5 ns | 2.693 ns, spread 0.374 ns | R23 (`checks/clock_tree`) |
| top insertion (slow) | 5.1 ns mean at every register | top registers 5.064 ns, tiles 5.092 to 5.120 ns | T34 (`checks/clock_tree`) |
| top skew (slow) | all clk_smp sinks within 0.8 ns | 0.450 ns, 4.852 to 5.302 ns; each tile 0.374 ns | T34 (`checks/clock_tree`) |
| hold-buffer area | under 10% per level and in total | 2.84% in total (top 5.17%, tile 1.65%) | T34 (`checks/hold_buffers`) |
| port skew and clock slew | 0.5 ns, 150 ps | top 0.200 ns (clk_smp), 0.320 ns (clk_fab), **150.49 ps, missed** (T34), passed in T37; tile 0.217 ns, 108.5 ps | R23, T34, T37 |
| IR drop | 1.8% tile, 1.2% top | tile 0.124% (VDD), 0.085% (VSS); top 0.712% (VDD), 0.853% (VSS) | R23, T34 |
| DRC, LVS and antennas | clean | pass at both levels | R23, T34 |
| power, workload | - | tile 33.1 mW; top 169.2 mW, the four tiles included | R23, T34 |
| scan shift through every chain | pass | 8 chains of 3,122 to 3,156 flops at the top, 519 to 526 in the tile | T34 (`checks/scan_shift`) |
| no unknown control output after reset | none | none, after both resets and after each alone | T34 (`checks/four_state`) |
| mutants caught | 26 of 30 and 14 of 20 | tile 29 of 30 and 18 of 20, top 27 of 30 and 20 of 20 | R23, T34 |
| coverage | 90% lines and branches | pass at both levels (tile 100% and 100%, top 99.8% and 99.5%) | R23, T34 |

## Closed and open

Closed:

- Specification, interface document, reference model and the RTL of every
  unit at full size: four tiles and 14 SRAMs. The RTL was frozen at commit
  c9c2b2c and changed once after that, in the octave engine, for the clock
  spread of run T24 (the specification, section RTL freeze).
- The self-checking testbench, with twelve runs that pass bit-exactly on the
  RTL, coverage at both levels, and mutant runs of both levels.
- Constraints of both levels in modes func and shift, and the flow of both
  levels from synthesis to GDS in one `make signoff`. Repeated at six
  threads, the flow gives the same databases at every stage (T28 to T31, and
  R23 and T34 against R22 and T31 wherever the scripts' inputs were the same).
- The clock spread: all clk_smp sinks within 0.450 ns, against 0.841 ns in
  T31 (T34).
- Scan: eight chains with lockup latches, flushed in netlist simulation.
- The project's own checks, each seen to fail on a bad input: scan shift,
  four-state reset, netlist latencies, flat timing, clock tree and hold
  buffers. Each exits 1 when its figures miss a limit and 2 when it reaches
  no verdict, and `make check-faults` accepts only exit 1 from a fault run
  (`checks/README.rst`).
- Hand-off views of both levels (`make handoff`) and the integration notes.

Open:

- **Sign-off of the top in one clean run.** T34 missed the clock slew limit
  at one pin, and T35, with that fixed, missed setup into
  `u_octave/lower_carry_reg` by 0.101 ns. T37 meets both but misses the
  slew limit at one SRAM write-data pin, which T38's
  final stage meets (0.076 ns) without a sign-off run. The fixes of T35 to T38
  have not yet run in one clean `make signoff`.
- Each SRAM's interface registers arrive -0.028 to +0.102 ns from the
  SRAM's clock pin at the tree stage (T34), not all within 0.1 ns, so two
  delay cells per SRAM input stay budgeted. The routed top has 65 hold
  cells on SRAM inputs.
- The tree stage asks clock nets above the leaves onto Metal5 and TopMetal1,
  but the global router lowers a net where the range is full: the trunk's
  upright runs are mostly on Metal4. The tree stage's Metal3 estimate allows
  for that on average, and the groups still land within -0.11 to +0.18 ns of
  the estimate's balance.
- 453 signal nets of the routed top (306 of them in the octave engine) have
  more than 1.5 times their pins' half perimeter of wire and more than
  200 um of it (T34), against 407 (286) in T31. One of them sets the last
  setup path, into `u_octave/lower_carry_reg`, whose weak driver the ECO
  buffers in its last round (T31, T33, T34).
- The resizer's buffer removal stopped with signal 11 on the routed top
  (T22), so the ECO's setup repair sizes and swaps pins only; it was not
  tried again.
- Hand-off: the integration notes and their figures describe release 1.0's
  block (T31). Its timing views carry the block's OCV in their checks, but
  against flat timing they are still optimistic by up to 0.141 ns at the
  slow corner and 0.066 ns at the fast one, so the integration notes ask
  for that margin at chip level. The LEF was not tried
  in a chip-level route, and the top's TopMetal2 straps over the SRAM column
  stop about 100 um short of the east edge (integration notes).
- Mutants: survivors that the specification argues equivalent stay
  survivors.

## Tools

The project needs the machine's `signoff` command, which is the project's
sign-off: only `SIGNOFF PASS` at every level counts as signed off. It also
uses Yosys (with `read_slang`), OpenROAD and OpenSTA (`sta`), Verilator,
Icarus Verilog, KLayout, Python 3 with NumPy, GNU make and the IHP SG13G2 PDK
under `$PDK_ROOT`, with the OpenROAD platform files under
`$FLOW_HOME/platforms/ihp-sg13g2`.

## Commands

| command | what it does |
|---|---|
| `make test` | the test command of continuous integration (`.ci/run` calls it) |
| `make bench` | lock, design, bench and coverage checks of both levels |
| `make mutants` | mutant runs of both levels |
| `make carry-reach` | each of the 128 stuck carry bits of tile 0's CIC against the limits run, which must catch every one |
| `make tile`, `make top` | the flow of a level to GDS, in `build/` |
| `make signoff` | both levels from an empty build folder to GDS, recorded sign-off of both, hand-off views and the project checks; stage times go to `build/signoff_times.txt` |
| `make handoff` | every hand-off view of both levels, in `build/handoff/` |
| `make checks`, `make check-faults` | the project's own checks on the final netlists, and each on its bad input |
| `make early` | the tile to global placement, the top's synthesis, and early sign-off of both |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make -C flow pictures` | the layout pictures in `runs/` |
