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

The routed top (T31), 2,562 x 2,733 um: the ADC buses come in on the
west edge beside their tiles, AHB-Lite and clk_fab on the north edge, the
residual stream leaves on the east edge and the scan and test pins are on the
south edge. The tile's own SRAM and logic are inside each tile outline.

The documents are in `doc/`: the Mitewort-PNA specification, the interface
document with every port and register, the design review table and the
integration notes for chip integration. Run records are in `runs/`, with the
runs table that lists every run.

## Release 1.0

Release 1.0 is tagged `v1.0`. Its figures come from one `make signoff`
at commit 9381bc5, started from an empty build folder: run R22 (the tile) and
run T31 (the top) in the runs table, with the hand-off views and the
project's checks on the same build. Both levels give `SIGNOFF PASS` there,
and again with `signoff run --release` on that build.

**The design is not signed off in full.** One requirement stays open: the
project's clock-tree check finds all clk_smp sinks spread over 0.841 ns,
against 0.8 ns (T31). It is listed in `signoff/pending` and under Open below.

`make signoff` took 2 h 45 min from an empty build folder, in these stages
(`build/signoff_times.txt`, and the log's end for the last):

| stage | wall time |
|---|---|
| tile flow, beside the top's synthesis | 21 min |
| top flow, beside the tile's sign-off | 100 min |
| top sign-off | 28 min |
| hand-off views and the project's checks, up to the clock-tree check's failure | 17 min |

Since `make checks` stops at the first failing check, the hold-buffer check
and `make check-faults` were run on the same build after it. The hold-buffer
check passed (2.49%), and every check failed on its bad input. In that run,
though, the four-state check's fault could not be placed, because an RTL
change of the stream unit had moved the reset it edits, and check-faults took
that failure for the check's. The fault now follows the RTL, a fault that
cannot be placed exits apart, and the four-state check fails on its bad input
(27,900 unknown samples, first `res_valid` after both resets).

## Targets and results

The figures come from the release run (R22, T31) unless the run column
names another. The bench, coverage and mutant figures come from the same
sign-off runs, and the runs table has every earlier run.

| target | limit | measured | run |
|---|---|---|---|
| lines per tile | 6 to 8 | 6 | S3 |
| stream words per epoch | 2 + 4 x LINES = 26 | 26 | bench `test=workload` |
| loop latency | at most 400 cycles | 137 | bench `test=workload` |
| output latency | at most 448 cycles, fixed | 160 | bench `test=workload` |
| latencies in netlist simulation | 137 and 160 cycles | 137 and 160 on 169,083 cells | T31 (`checks/netlist_latency`) |
| tile cells | plan 19,000; size limit 57,000 | 24,898 cells at synthesis | R22 |
| top cells without tiles | plan 15,000; size limit 45,000 | 35,636 cells at synthesis | T31 |
| tile die area | 900,000 um2 | 1,305.12 x 661.50 um = 863,337 um2 | R22 |
| top die area | 7,150,000 um2 | 2,562.24 x 2,732.94 um = 7,002,448 um2 | T31 |
| sign-off | `SIGNOFF PASS` at both levels | tile `SIGNOFF PASS`, 29 checks; top `SIGNOFF PASS`, 30 checks; both again with `--release` (tile 30 checks, top 31) | R22, T31 |
| setup, both modes, three corners | met | tile +0.099 ns (func, slow); top 0.000 ns at every corner in both modes (the lockup latches' borrowing) | R22, T31 |
| hold, both modes, three corners | met | tile +0.060 ns (fast); top +0.294 ns (slow), +0.100 ns (fast, func and shift) | R22, T31 |
| flat timing, both modes, slow and fast | met | met; hold +0.060 ns at the fast corner in both modes | T31 (`checks/flat_timing`) |
| tile insertion and skew (slow) | 2.7 ns mean, spread within 0.5 ns | 2.693 ns, spread 0.374 ns | R22 (`checks/clock_tree`) |
| top insertion (slow) | 5.1 ns mean at every register | top registers 5.186 ns, tiles 5.082 to 5.094 ns | T31 (`checks/clock_tree`) |
| top skew (slow) | all clk_smp sinks within 0.8 ns | **0.841 ns, missed**: 4.827 ns at an SRAM clock pin to 5.669 ns; each tile 0.374 ns | T31 (`checks/clock_tree`) |
| hold-buffer area | under 10% per level and in total | 2.49% in total (top 4.18%, tile 1.65%) | T31 (`checks/hold_buffers`) |
| port skew and clock slew | 0.5 ns, 150 ps | top 0.227 ns (clk_smp), 0.319 ns (clk_fab), 146.1 ps; tile 0.217 ns, 108.5 ps | R22, T31 |
| IR drop | 1.8% tile, 1.2% top | tile 0.124% (VDD), 0.085% (VSS); top 0.679% (VDD), 0.852% (VSS) | R22, T31 |
| DRC, LVS and antennas | clean | pass at both levels | R22, T31 |
| power, workload | - | tile 33.1 mW; top 166.6 mW, the four tiles included | R22, T31 |
| scan shift through every chain | pass | 8 chains of 3,122 to 3,156 flops at the top, 519 to 526 in the tile | T31 (`checks/scan_shift`) |
| no unknown control output after reset | none | none, after both resets and after each alone | T31 (`checks/four_state`) |
| mutants caught | 26 of 30 and 14 of 20 | tile 29 of 30 and 18 of 20, top 27 of 30 and 20 of 20 | R22, T31 |
| coverage | 90% lines and branches | pass at both levels (tile 100% and 100%, top 99.8% and 99.5%) | R22, T31 |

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
  threads, the flow gives the same databases at every stage (T28 to T31).
- Scan: eight chains with lockup latches, flushed in netlist simulation.
- The project's own checks, each seen to fail on a bad input: scan shift,
  four-state reset, netlist latencies, flat timing, clock tree and hold
  buffers.
- Hand-off views of both levels (`make handoff`) and the integration notes.

Open:

- **Clock spread** (in `signoff/pending`): all clk_smp sinks spread over
  0.841 ns against 0.8 (T31), from 4.827 ns at the A clock pin of bank 0,
  slice 0's SRAM to 5.669 ns at `u_octave/total_sum[13]_reg`. The latest
  sinks are the squaring registers behind the octave's `u_partial_gate` and
  `u_total_gate`, whose branches now reach four regions of the spine and the
  pair channels each, against two in T27 (0.680 ns),
  since the engine's cells moved when each SRAM's read registers were placed
  at their pins. The top's registers alone, each tile and the means all
  pass.
- Each SRAM's interface registers arrive -0.061 to +0.113 ns from the SRAM's
  clock pin at the tree stage, not all within 0.1 ns, so two delay cells per
  SRAM input stay budgeted. The routed top has 51 hold cells on SRAM inputs.
- The tree stage asks clock nets above the leaves onto Metal5 and TopMetal1,
  but the global router lowers a net where the range is full: the trunk's
  upright runs are mostly on Metal4.
- 407 signal nets of the routed top (286 of them in the octave engine) have
  more than 1.5 times their pins' half perimeter of wire and more than
  200 um of it (T31), against 394 (253) in T27. One of them set the last
  setup path of T28, into `u_octave/lower_carry_reg`, which the ECO's
  buffer on its weak driver closed with 0.005 ns to spare.
- The resizer's buffer removal stopped with signal 11 on the routed top
  (T22), so the ECO's setup repair sizes and swaps pins only; it was not
  tried again.
- Hand-off: the top's timing views carry the block's OCV in their checks,
  but against flat timing they are still optimistic by up to 0.141 ns at
  the slow corner and 0.066 ns at the fast one, at the setup of the stream
  and scan outputs (T31), so the integration notes ask for that margin at
  chip level. The LEF was not tried in a chip-level route, and the top's
  TopMetal2 straps over the SRAM column stop about 100 um short of the east
  edge (integration notes).
- Of the project's checks, only the four-state check tells a fault that
  never reached its bad input (exit 2) from a failure on it (exit 1); the
  others exit 1 on any failure, their own breakdowns included, which
  `make check-faults` would take for a caught fault.
- Mutants: survivors that the specification argues equivalent stay
  survivors. With a mutant in tile 0 alone, the limits run does not reach
  `block_i` bits 0 to 7 and 11 stuck at 0, `total_i` bit 0 stuck at 1 or
  `total_q` bits 0 to 2 stuck at 0 (section Verification).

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
| `make tile`, `make top` | the flow of a level to GDS, in `build/` |
| `make signoff` | both levels from an empty build folder to GDS, recorded sign-off of both, hand-off views and the project checks; stage times go to `build/signoff_times.txt` |
| `make handoff` | every hand-off view of both levels, in `build/handoff/` |
| `make checks`, `make check-faults` | the project's own checks on the final netlists, and each on its bad input |
| `make early` | the tile to global placement, the top's synthesis, and early sign-off of both |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make -C flow pictures` | the layout pictures in `runs/` |
