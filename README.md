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

The routed top (T44), 2,562 x 2,733 um: the ADC buses come in on the
west edge beside their tiles, AHB-Lite and clk_fab on the north edge, the
residual stream leaves on the east edge and the scan and test pins are on the
south edge. The tile's own SRAM and logic are inside each tile outline.

The documents are in `doc/`: the Mitewort-PNA specification, the interface
document with every port and register, the design review table and the
integration notes for chip integration. Run records are in `runs/`, with the
runs table that lists every run.

## Status

The source is release 1.2's function with four repairs, laid out once as
the tile R29 and the top T44:

- each domain's view of the other domain's reset passes a two-stage
  synchronizer of its own clock before any logic sees it, so that no two
  registers can disagree about a reset that falls near an edge (specification,
  section Clocks, resets and modes);
- a transfer in the first two clk_fab cycles after rst_fab_n gets the
  two-cycle ERROR instead of an OKAY that dropped it (section What each
  reset does);
- the schedule starts at the first adc0 strobe after rst_smp_n, so both
  latencies are the same after every reset at which adc0 is strobing (section
  Epoch timing);
- the hand-off SDC files read in a stock sta from the hand-off alone
  (integration notes, section Constraints).

The design is not signed off, because the antenna rule fails on the top's
GDS once the tiles' and SRAMs' own metal and gates are counted (`make
antenna`, four inputs over a ratio of 220, the worst 430 on Metal3). The miss
stands in `signoff/pending` under `antenna_top`, and `make signoff` fails at
that check, while its other steps passed on T44. One `make signoff` at commit 92cafd1,
from an empty build folder, built both levels as R29 and T44, gave `SIGNOFF PASS`
for the tile (29 checks and its record) and the top (30 checks and its
record), built the hand-off and passed every project check and fault run,
in 2 h 20 min (18:13 to 20:34 UTC, from `build/signoff_times.txt`). Its
recorded figures equal the committed `runs/signoff.csv`. Its netlists, the
databases of every stage, the views and the layout pictures equal those of
R28 and T43 (commit fa2bd53, `runs/reset_repairs.rst`) byte for byte, and
its GDS and SPEF differ from theirs in time stamps only. At commit
f98f7b6, which adds the run's records, `--release` gives `SIGNOFF PASS` for
pna_tile (30 checks) and pna_top (31 checks). Later commits change records,
and at 3680bbf the hand-off scripts, which share code with the flat-timing
check now: `make handoff`, those checks and every fault run then gave the
same files and figures on R29 and T44 (`runs/reset_repairs.rst`).

Release 1.2 is signed off. One `make signoff` at commit 8ca054e from an
empty build folder rebuilt release 1.1's levels (R27 and T41, `SIGNOFF PASS`
with 29 and 30 checks and T39's recorded figures), ran the ECO (X8) and
signed it off (`SIGNOFF PASS`, 31 checks), built its hand-off and passed
every project check and fault run on its netlist, in 5 h 01 min on a shared
machine. Commit ae25371 (tag `v1.2`) adds that run's recorded figures to
8ca054e, and `--release` there gives `SIGNOFF PASS` for pna_tile (30
checks) and pna_top_eco (32 checks). Release 1.1 (tag
`v1.1`, R25 and T39) and release 1.0 (tag `v1.0`) are signed off too.

## Targets and results

The figures of this table come from R29 and T44 (the current layout) and
their sign-off runs at commit 92cafd1. The runs table has every run. The
antenna row is a miss, so the design is not signed off.

| target | limit | measured | run |
|---|---|---|---|
| lines per tile | 6 to 8 | 6 | S3 |
| stream words per epoch | 2 + 4 x LINES = 26 | 26 | bench `test=workload` |
| loop latency | at most 400 cycles | 137 in every run and after every reset at which adc0 is strobing | bench, T44 sign-off |
| output latency | at most 448 cycles, fixed | 160 in every run and after every reset at which adc0 is strobing, eight resets against all four strobe phases among them | bench `test=reset_smp`, T44 sign-off |
| latencies in netlist simulation | 137 and 160 cycles | 137 and 160 on 171,141 cells, from a zero and a random start | T44 (`checks/netlist_latency`) |
| tile cells | plan 19,000; size limit 57,000 | 24,898 cells at synthesis | R29 |
| top cells without tiles | plan 15,000; size limit 45,000 | 35,707 cells at synthesis | T44 |
| tile die area | 900,000 um2 | 1,305.12 x 661.50 um = 863,337 um2 | R29 |
| top die area | 7,150,000 um2 | 2,562.24 x 2,732.94 um = 7,002,448 um2 | T44 |
| sign-off | `SIGNOFF PASS` at both levels | `SIGNOFF PASS` at both levels: tile 29 checks, top 30, each with its record written | R29, T44 |
| setup, both modes, three corners | met | tile +0.099 ns (func, slow); top 0.000 ns at every corner in both modes (the lockup latches' borrowing) | R29, T44 |
| hold, both modes, three corners | met | tile +0.060 ns (fast); top +0.212 ns (slow), +0.098 ns (fast, func and shift) | R29, T44 |
| flat timing, both modes, slow and fast | met | met; hold +0.053 ns (func) and +0.025 ns (shift) at the fast corner | T44 (`checks/flat_timing`) |
| tile insertion and skew (slow) | 2.7 ns mean, spread within 0.5 ns | 2.693 ns, spread 0.374 ns | R29 (`checks/clock_tree`) |
| top insertion (slow) | 5.1 ns mean at every register | top registers 5.055 ns, tiles 5.085 to 5.096 ns | T44 (`checks/clock_tree`) |
| top skew (slow) | all clk_smp sinks within 0.8 ns | 0.410 ns, 4.868 to 5.278 ns; each tile 0.374 ns | T44 (`checks/clock_tree`) |
| hold-buffer area | under 10% per level and in total | 3.17% in total (top 6.09%, tile 1.65%) | T44 (`checks/hold_buffers`) |
| port skew and clock slew | 0.5 ns, 150 ps | top 0.334 ns, 108.0 ps; tile 0.217 ns, 108.5 ps | R29, T44 |
| IR drop | 1.8% tile, 1.2% top | tile 0.124%; top 0.858% | R29, T44 |
| DRC, LVS and antennas | clean | pass at both levels | R29, T44 |
| antennas on the GDS, the macros' metal and gates included | no gate over a ratio of 220 | **miss, not signed off** (`signoff/pending`, `antenna_top`): 4 inputs of the top over 220 (430 and 296 on Metal3 at tile 0's scan_in[0] and [6], 229 and 238 on Metal4 at two SRAM address pins); the tile alone clean | T44 built again at e721944 (`make antenna`) |
| power, workload | - | tile 33.1 mW; top 170.3 mW, the four tiles included | R29, T44 |
| scan shift through every chain | pass | 8 chains of 3,121 to 3,158 flops at the top, 519 to 526 in the tile | T44 (`checks/scan_shift`) |
| no unknown control output after reset | none | none, after both resets and after each alone | T44 (`checks/four_state`) |
| reset-domain crossings | each through one synchronizer stage | 4 sources, each into one first stage | `make reset-crossings` |
| hand-off SDC read standalone | every budget as sign-off applied it | 12 files, 9,012 budgets; view against flat timing within +0.013 ns | T44 (`make handoff`) |
| mutants caught | 26 of 30 and 14 of 20 | tile 29 of 30 and 18 of 20, top 26 of 30 and 19 of 20 | R29, T44 |
| CIC carry bits of tile 0 stuck, limits run | every one caught | 128 of 128 | `make carry-reach` |
| bench at eight lines per tile | every run passes | 11 of 12 pass; octaves fails as a listed miss, limits left out | `make lines8` |
| lane 1's first-slot flag without its reset, eight lines | caught | caught by reset_sample | `make lines8` |
| coverage | 90% lines and branches | tile 100% and 100%, top 99.84% and 99.50% | R29, T44 |

## Release 1.2

Release 1.2 is release 1.1 with STATUS bit 20, set by every marker sent on
the stream and cleared by writing 1, and ID 0x504E_4102 (interface
document). It was made as a functional ECO on T41's routed top
(specification, section ECO of release 1.2, and `runs/eco_status.rst`), and
X8 is its signed-off layout. The current source carries the same change in
`rtl/`, and its layout T44 was built anew.

| target | limit | measured | run |
|---|---|---|---|
| sign-off of pna_top_eco | `SIGNOFF PASS` | `SIGNOFF PASS`, 31 checks | X8 |
| cells_added | at most 98 | 87 | X8 |
| cells_removed | at most 74 | 72 | X8 |
| cells_resized, cells_moved | 0 | 0 | X8 |
| nets_rerouted | at most 750 | 568 | X8 |
| hold, three corners | met | +0.258, +0.155 and +0.091 ns | X8 |
| mutants caught | 26 of 30 and 14 of 20 | 27 of 30 and 19 of 20 | X8 |
| coverage | 90% lines and branches | 99.84% and 99.50% | X8 |
| patched bench on release 1.1's RTL | fails on bit 20 and ID | 6 of 12 runs fail, only on bit 20 and ID | `make eco-old-rtl` at 8ca054e |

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
- Sign-off of both levels in one clean `make signoff`: R29 and T44, the
  current source, at commit 92cafd1 (R25 and T39 for release 1.1).
- The clock spread: all clk_smp sinks within 0.467 ns, against 0.841 ns in
  T31 (T39).
- Scan: eight chains with lockup latches, flushed in netlist simulation.
- The project's own checks, each seen to fail on a bad input: scan shift,
  four-state reset, netlist latencies, flat timing, clock tree, hold
  buffers, antennas on the GDS, and the bench at eight lines. Each exits 1 when its figures miss a limit and 2 when it reaches
  no verdict, and `make check-faults` accepts only exit 1 from a fault run
  (`checks/README.rst`).
- Hand-off views of both levels (`make handoff`) and the integration notes.
- The hand-off's constraints read standalone: one SDC a level, mode and
  corner, with each budget's reference register named, which sta reads from
  the hand-off and the kit alone with every port budget as the flow's own
  reading applied it (`make handoff`), and `make handoff-faults` sees that
  check fail on the former files, which sourced sign-off's `sdc.tcl`.
- Release 1.2, signed off as the ECO X8 in one `make signoff` at commit
  8ca054e and with `--release` at ae25371 (tag `v1.2`), with its patches, bench, model, ECO stage and
  sign-off configuration, which stay in the tree and run at that commit.
- The hand-off views agree with flat timing within 0.013 ns in every port
  group at both corners (T44), and `make handoff` fails where a view reads
  over 0.03 ns more slack.
- The reset repairs: the running flags through a synchronizer of the local
  clock, with the reset-crossing check that fails on the former structure
  (`make reset-crossings`, in CI); ERROR for transfers in the two clk_fab
  cycles after rst_fab_n; the schedule aligned to adc0, with fixed latencies
  after every reset at which adc0 is strobing. Each has a bench case or check
  that fails on release 1.2's RTL (`runs/reset_repairs.rst`).

Open:

- The antenna rule fails on the top's GDS once the tiles' and SRAMs' own
  metal and gates are counted (`make antenna`, T44): four inputs over a
  ratio of 220, two at tile 0's scan_in pins, whose diode stands 215 um
  from the pin because no row lies within the tile's keep-out, and two at
  SRAM address pins, whose LEF leaves out part of the macro's wire.
  Sign-off's antenna check passes, since it sees a macro only through its
  LEF, and `make signoff` fails at this check. Diodes placed by the flow did
  not close it. With diodes beside the tile's south-edge inputs and the
  top's SRAM inputs (R34 and T46), the two scan and two SRAM nets were
  mended but five others failed, up to a ratio of 1,375 on Metal4 at a tile
  east-edge pin, and flat timing (-0.149 ns setup) and the hand-off view's
  AHB output hold (+0.050 ns over flat timing) failed too, so that flow
  change is not in the tree. Diodes beside every tile input (R30) broke the
  tile's setup. Given the gates behind each tile input, the router's own
  check finds tile 0's two scan inputs over the limit on T44, and T44 routed
  again with those figures leaves only the two SRAM pins over 220 (probe A1,
  no sign-off). The next layout gives the top the tile's abstract with
  antenna figures and the SRAM pins a figure of their own
  (`runs/antenna_diodes.rst`). The miss stands in `signoff/pending`.

- The top's hold buffers rose from 5.53% to 6.09% of its area from T41 to
  T42 (T43 and T44 are the same). A breakdown by endpoint puts the rise in
  the clock tree, whose balance target moved to another gated group, not in
  the new logic (14 cells). It was made once by scripts that are not in the
  tree, and no rerun of the tree stage has confirmed it
  (`runs/reset_repairs.rst`).
- The running flag of the clk_smp side stuck at 1 survives the bench (mutant
  24 of T44's draw) and is argued equivalent in the specification, which
  leaves the top's mutants at the bar, 26 of 30.
- No bench case starts adc0 more than four cycles after the release of
  rst_smp_n. The latencies that the integration notes give for that case
  (section Resets, 137 to 140 and 160 to 163 cycles by the slot in which it
  starts) follow from the specification's slot rule, section Epoch timing.
- Sign-off lists the crossing from rst_fab_n into the slave's reset-error
  register with its reason and does not verify it (T44, crossings). The
  reason, that the master drives IDLE at the releasing edge (specification,
  section What each reset does), rests on AHB-Lite's rule for a master in
  reset; the bench releases rst_fab_n clear of clk_fab edges, and no
  assertion checks the register's input there.
- The reset-crossing check reads the RTL only, not the netlist, and counts
  structural cones (checks/reset_crossings/README.rst).
- The hand-off SDC names its reference registers by netlist pin, so a chip
  timer that reads the Liberty views alone must count budgets from the
  integration notes' mean arrivals, which lie within 0.022 ns of them.
- Release 1.2's ECO: the patch copies nearly whole cones (73 gates replace
  72), the stage repairs once before routing on estimates, and
  `flow/eco_status.tcl` repeats a dozen lines of `flow/eco.tcl`
  (`runs/eco_status.rst`).
- The tile's abstract views are remade by date: a new checkout beside an
  existing build folder remakes them, and with them, if their content
  changed, the top.
- The hand-off views are exact for sg13g2_buf_4 drivers only. With an
  sg13g2_buf_1 on every input the view reads up to 0.562 ns more slack than
  flat timing at slow, and the typical corner is not compared
  (integration notes).
- Each SRAM's interface registers arrive -0.028 to +0.102 ns from the
  SRAM's clock pin at the tree stage (T39), not all within 0.1 ns, so two
  delay cells per SRAM input stay budgeted. The routed top has 96 hold
  cells on SRAM inputs, and hold cells take 6.09% of its standard-cell area
  (T44).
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
- Hand-off: the LEF was not tried in a chip-level route, and the top's
  TopMetal2 straps over the SRAM column stop about 100 um short of the east
  edge (integration notes).
- Mutants: survivors that the specification argues equivalent stay
  survivors.
- At eight lines per tile the octaves run fails, because its case times the
  host accesses by the six-line octave pass, which is 48 cycles shorter. It
  stays in `make lines8` as a listed miss that must fail. The limits run is
  left out there, since the model finds no rounding edge for tile 0 at eight
  lines, and the poll run reaches fewer outcomes than at six lines
  (`tests/lines8/README.rst`).
- The twelve runs of the signed bench start every ADC from zero at each
  reset. reset_sample, which starts from a large sample 0, runs only in
  `make lines8`, because sign-off allows twelve runs.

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
| `make lines8` | the bench at eight lines per tile, with cases that the model writes at that size, and its fault run (also in CI) |
| `make tile`, `make top` | the flow of a level to GDS, in `build/` |
| `make reset-crossings` | the reset-domain crossing check on the top's RTL (also part of `make checks` and CI) |
| `make signoff` | both levels from an empty build folder to GDS, recorded sign-off of both, hand-off views and the project checks; stage times go to `build/signoff_times.txt` |
| `make handoff` | every hand-off view of both levels, in `build/handoff/` |
| `make checks`, `make check-faults` | the project's own checks on the final netlists and the RTL, and each on its bad input |
| `make antenna` | the antenna rule on each level's final GDS, with the metal and gates inside the macros (also part of `make checks`, most of an hour) |
| `make early` | the tile to global placement, the top's synthesis, and early sign-off of both |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make -C flow pictures` | the layout pictures in `runs/` |

Release 1.2's ECO (`eco/`, `flow/eco.mk`, `flow/eco_patch.py`,
`flow/eco_status.tcl`, `flow/settings/pna_top_eco.tcl` and
`signoff/pna_top_eco.toml`) stays in the tree, outside the build and CI. It
runs at commit 8ca054e, where `make signoff` builds release 1.1's levels, the
ECO and its sign-off, and `make eco-bench`, `make eco-mutants`,
`make eco-old-rtl`, `make checks-eco` and `make -C flow -f eco.mk picture-eco`
exist. The source here already carries release 1.2's change in `rtl/`, so
the patches no longer apply to it.
