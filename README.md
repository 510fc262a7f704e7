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

The routed top (T39), 2,562 x 2,733 um: the ADC buses come in on the
west edge beside their tiles, AHB-Lite and clk_fab on the north edge, the
residual stream leaves on the east edge and the scan and test pins are on the
south edge. The tile's own SRAM and logic are inside each tile outline.

The documents are in `doc/`: the Mitewort-PNA specification, the interface
document with every port and register, the design review table and the
integration notes for chip integration. Run records are in `runs/`, with the
runs table that lists every run.

## Status

Release 1.1 is tagged `v1.1`. Its build is one clean `make signoff` at
commit 419a41f, from an empty build folder: runs R25 (the tile) and T39 (the
top). Both levels gave `SIGNOFF PASS`, and so did `--release` on both, and
every project check passed with each check's fault run failing as it must.
All clk_smp sinks spread over 0.467 ns against the 0.8 ns budget (record
Clock wires at the tree stage). `runs/signoff.csv` was recorded from this
run.

The commits after 419a41f change no design or flow file. They give the
bench's limits run two more CIC carry points in tile 0 and add `make
carry-reach`, which shows on a copy of the RTL that the limits run catches
each of the 128 stuck carry bits of tile 0's CIC (section Verification of
the specification). Sign-off's lock, design, bench, coverage and mutant
checks were run again on those cases at both levels and pass, and
`--release` of both levels passed on the release build at commit a1d7d1d.

Release 1.0 (tag `v1.0`, runs R22 and T31) also signed off, but its clk_smp
sinks spread over 0.841 ns.

`make signoff` at 419a41f took these stages (`build/signoff_times.txt`), on
15 cores shared with bench and mutant runs:

| stage | wall time |
|---|---|
| tile flow, beside the top's synthesis | 22 min |
| top flow, beside the tile's sign-off | 92 min |
| top sign-off | 28 min |
| hand-off views, the project checks and check-faults | 26 min |
| in all | 2 h 49 min |

## Targets and results

The figures come from R25 and T39, the build of release 1.1. The bench,
coverage and mutant figures come from the same sign-off runs, and were the
same again on the cases of the later commits. The runs table has every
earlier run.

| target | limit | measured | run |
|---|---|---|---|
| lines per tile | 6 to 8 | 6 | S3 |
| stream words per epoch | 2 + 4 x LINES = 26 | 26 | bench `test=workload` |
| loop latency | at most 400 cycles | 137 | bench `test=workload` |
| output latency | at most 448 cycles, fixed | 160 | bench `test=workload` |
| latencies in netlist simulation | 137 and 160 cycles | 137 and 160 on 170,443 cells | T39 (`checks/netlist_latency`) |
| tile cells | plan 19,000; size limit 57,000 | 24,898 cells at synthesis | R25 |
| top cells without tiles | plan 15,000; size limit 45,000 | 35,636 cells at synthesis | T39 |
| tile die area | 900,000 um2 | 1,305.12 x 661.50 um = 863,337 um2 | R25 |
| top die area | 7,150,000 um2 | 2,562.24 x 2,732.94 um = 7,002,448 um2 | T39 |
| sign-off | `SIGNOFF PASS` at both levels | `SIGNOFF PASS` at both levels: tile 29 checks (30 with `--release`), top 30 checks (31 with `--release`) | R25, T39 |
| setup, both modes, three corners | met | tile +0.099 ns (func, slow); top 0.000 ns at every corner in both modes (the lockup latches' borrowing), +0.108 ns into `u_octave/lower_carry_reg` | R25, T39 |
| hold, both modes, three corners | met | tile +0.060 ns (fast); top +0.262 ns (slow), +0.096 ns (fast, func and shift) | R25, T39 |
| flat timing, both modes, slow and fast | met | met; hold +0.048 ns (func) and +0.029 ns (shift) at the fast corner | T39 (`checks/flat_timing`) |
| tile insertion and skew (slow) | 2.7 ns mean, spread within 0.5 ns | 2.693 ns, spread 0.374 ns | R25 (`checks/clock_tree`) |
| top insertion (slow) | 5.1 ns mean at every register | top registers 5.051 ns, tiles 5.091 to 5.103 ns | T39 (`checks/clock_tree`) |
| top skew (slow) | all clk_smp sinks within 0.8 ns | 0.467 ns, 4.847 to 5.314 ns; each tile 0.374 ns | T39 (`checks/clock_tree`) |
| hold-buffer area | under 10% per level and in total | 2.97% in total (top 5.53%, tile 1.65%) | T39 (`checks/hold_buffers`) |
| port skew and clock slew | 0.5 ns, 150 ps | top 0.194 ns (clk_smp), 0.319 ns (clk_fab), 121.4 ps; tile 0.097 ns (clk_smp), 108.5 ps | R25, T39 |
| IR drop | 1.8% tile, 1.2% top | tile 0.124% (VDD), 0.085% (VSS); top 0.684% (VDD), 0.848% (VSS) | R25, T39 |
| DRC, LVS and antennas | clean | pass at both levels | R25, T39 |
| power, workload | - | tile 33.1 mW; top 169.3 mW, the four tiles included | R25, T39 |
| scan shift through every chain | pass | 8 chains of 3,122 to 3,156 flops at the top, 519 to 526 in the tile | T39 (`checks/scan_shift`) |
| no unknown control output after reset | none | none, after both resets and after each alone | T39 (`checks/four_state`) |
| mutants caught | 26 of 30 and 14 of 20 | tile 29 of 30 and 18 of 20, top 27 of 30 and 20 of 20 | R25, T39 |
| CIC carry bits of tile 0 stuck, limits run | every one caught | 128 of 128 | `make carry-reach` |
| coverage | 90% lines and branches | pass at both levels (tile 100% and 100%, top 99.8% and 99.5%) | R25, T39 |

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
  threads, the flow gives the same databases at every stage (T28 to T31,
  R23 and T34 against R22 and T31, and R25 and T39 against R22 and T35,
  wherever the scripts' inputs were the same).
- Sign-off of both levels in one clean `make signoff` (R25 and T39, release
  1.1).
- The clock spread: all clk_smp sinks within 0.467 ns, against 0.841 ns in
  T31 (T39).
- Scan: eight chains with lockup latches, flushed in netlist simulation.
- The project's own checks, each seen to fail on a bad input: scan shift,
  four-state reset, netlist latencies, flat timing, clock tree and hold
  buffers. Each exits 1 when its figures miss a limit and 2 when it reaches
  no verdict, and `make check-faults` accepts only exit 1 from a fault run
  (`checks/README.rst`).
- Hand-off views of both levels (`make handoff`) and the integration notes.

Open:

- Each SRAM's interface registers arrive -0.028 to +0.102 ns from the
  SRAM's clock pin at the tree stage (T39), not all within 0.1 ns, so two
  delay cells per SRAM input stay budgeted. The routed top has 64 hold
  cells on SRAM inputs, and hold cells take 5.53% of the top's standard-cell
  area, against 4.18% in T31.
- The tree stage asks clock nets above the leaves onto Metal5 and TopMetal1,
  but the global router lowers a net where the range is full: the trunk's
  upright runs are mostly on Metal4. The tree stage's Metal3 estimate allows
  for that on average, and the groups still land within -0.11 to +0.18 ns of
  the estimate's balance.
- 457 signal nets of the routed top (308 of them in the octave engine) have
  more than 1.5 times their pins' half perimeter of wire and more than
  200 um of it (T39, `runs/round_nets.py`), against 407 (286) in T31. One of
  them sets the closest setup path outside the lockup latches, into
  `u_octave/lower_carry_reg` (+0.108 ns in T39), whose adder is split across
  the slice 2 and slice 3 channels.
- The resizer's buffer removal stopped with signal 11 on the routed top
  (T22), so the ECO's setup repair sizes and swaps pins only; it was not
  tried again.
- Hand-off: the integration notes describe release 1.1's block (T39). Its
  timing views carry the block's OCV in their checks, but against flat
  timing they are still optimistic by up to 0.096 ns at the slow corner and
  0.029 ns at the fast one, mostly from the ideal slew at the views' pins
  and the choice of reference register, so the integration notes ask for
  0.10 ns and 0.03 ns of margin at chip level. A remainder at scan_in and
  the ADC inputs, up to 0.039 ns, was not traced. The LEF was not tried in
  a chip-level route, and the top's TopMetal2 straps over the SRAM column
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
