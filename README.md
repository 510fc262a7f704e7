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

Release 1.2 adds STATUS bit 20, a sticky flag of sent markers, and the ID
0x504E_4102, as a functional ECO on release 1.1's routed top (section
Release 1.2). It is not signed off yet. The ECO's last run, X7 at commit
7214bc9, passed every check of sign-off that it ran on the layout and netlist (frozen, equivalence, structure, crossings, placement, antennas, grid, macros, size, parasitics, electrical, slack, corners and clocks), with every ECO target met: 87 cells added, 72 removed, none resized or moved, and 568 nets routed again. Setup is 0.000 ns at every corner (the lockup latches' borrowing, as in T39) and hold +0.258, +0.155 and +0.091 ns at the slow, typical and fast corners. The rest of the sign-off (bench, coverage, mutants, gate simulation, RTL comparison, routing, DRC, LVS, power and IR drop), `--release`, and the recorded run were not run on X7 in this session; bench, coverage and mutants pass on the patched RTL in CI.

Release 1.1 (tag `v1.1`, runs R25 and T39) is signed off and is the
database that the ECO starts from. The build of release 1.2 began with one
clean `make signoff` of release 1.1 at commit b588cde from an empty build
folder, runs R26 (the tile) and T40 (the top): both levels gave `SIGNOFF
PASS`, every project check passed and each check's fault run failed as it
must, and `runs/signoff.csv` recorded the same figures as T39's. Release
1.1's RTL, model, testbench, cases and flow scripts are unchanged, so `make
top` still builds that database. Release 1.0 (tag `v1.0`, runs R22 and T31)
also signed off, but its clk_smp sinks spread over 0.841 ns.

That `make signoff` took these stages (`build/signoff_times.txt`), on 15
cores shared with the ECO's trial runs, CI and other work:

| stage | wall time |
|---|---|
| tile flow, beside the top's synthesis | 33 min |
| top flow, beside the tile's sign-off | 128 min |
| top sign-off | 44 min |
| hand-off views, the project checks and check-faults | 42 min |
| in all | 4 h 07 min |

The ECO stage itself took 36 min from the patch to the GDS (X7). `make signoff` now goes on
after release 1.1's levels to the ECO, its recorded sign-off, the hand-off
views of the ECO'd top and the project checks on its netlist. That whole
sequence has not been run in one `make signoff` yet.

## Targets and results

The figures of this table come from R25 and T39, the build of release 1.1,
which R26 and T40 repeated with the same recorded figures. The bench,
coverage and mutant figures come from the same sign-off runs. Release 1.2's
own figures are in the section Release 1.2. The runs table has every run.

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

## Release 1.2

Release 1.2 is release 1.1 with STATUS bit 20, set by every marker sent on
the stream and cleared by writing 1, and ID 0x504E_4102 (interface
document). It is made as a functional ECO on T40's routed top, not by a
rebuild (specification, section ECO of release 1.2):

- `eco/` holds the patches of the RTL, the model and the testbench, which
  make applies to a copy under `build/pna_top_eco/src`; release 1.1's files
  stay as they are.
- `make eco-status` (after `make top`) synthesizes the patched RTL with
  release 1.1's settings, finds the patch by simulating both netlists
  (`flow/eco_patch.py`), and applies it to T40's final database
  (`flow/eco_status.tcl`): 73 gates and the new register in, 72 gates of the
  old read multiplexer out, the register stitched into scan chain 3 and
  clocked from a leaf of the register unit's tree, repair only on the
  patch's nets, and incremental routing of about 300 nets.
- `signoff/pna_top_eco.toml` signs it off with the locked limits of
  pna_top, the patched RTL's synthesis for equivalence, a frozen table
  against T40 and the ECO's own targets.

| target | limit | measured | run |
|---|---|---|---|
| bench on the patched RTL | every run passes | 12 of 12, bit 20 in the stall run | `make eco-bench` |
| patched bench on release 1.1's RTL | fails on bit 20 and ID | 6 of 12 runs fail, only on bit 20 and ID | `make eco-old-rtl` |
| coverage | 90% lines and branches | 99.84% and 99.50% | `make eco-bench` |
| mutants caught | 26 of 30 and 14 of 20 | 27 of 30 and 19 of 20 | CI, `make eco-mutants` |
| cells_added | at most 98 | 87 | X7 |
| cells_removed | at most 74 | 72 | X7 |
| cells_resized, cells_moved | 0 | 0 | X7 |
| nets_rerouted | at most 750 | 568 | X7 |
| equivalence with the patched RTL | proved | proved, 8,411 registers and 68 outputs | X7 |
| sign-off of pna_top_eco | `SIGNOFF PASS` | not run in full on X7; 14 checks pass in a partial run | X7 |
| hand-off views against flat timing | within 0.03 ns, or pessimistic | within 0.003 ns in every group at both corners | `make handoff`, T40 and X7 |

Hold on the ECO'd top is +0.091 ns at the fast corner (T39: +0.096 ns), the worst port skew is 0.427 ns (T39: 0.435 ns, clk_scan) and the clock slew 121.3 ps (T39: 121.4 ps), all from the partial sign-off of X7. The ECO's record is `runs/eco_status.rst`, and its region is pictured in `runs/pna_top_eco_region.png`, the new cells in red and the removed gates in blue.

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
- The hand-off's constraints read standalone: one SDC a level, mode and
  corner, with each budget's reference register named, which sta reads from
  the hand-off and the kit alone with every port budget as the flow's own
  reading applied it (`make handoff`), and `make handoff-faults` sees that
  check fail on the former files, which sourced sign-off's `sdc.tcl`.
- Release 1.2's patches, bench and model: the patched bench passes on the
  patched RTL with coverage and mutants above the bars, and fails on
  release 1.1's RTL only on bit 20 and ID (`make eco-bench`,
  `make eco-mutants`, `make eco-old-rtl`, all in CI).
- The ECO stage as one scripted stage with its own make target and
  checkpoints (`make eco-status`), and its sign-off configuration with the
  frozen table and targets set from the patch's cone before the first run.
- The hand-off views agree with flat timing within 0.003 ns in every port
  group at both corners (T40), against up to 0.096 ns in release 1.1, and
  `make handoff` fails where a view reads over 0.03 ns more slack.
- Every project check names its inputs in its log and runs on the ECO's
  netlist (`make checks-eco`, `make check-faults-eco`).

Open:

- Release 1.2 is not signed off: X7 passed the partial sign-off of its layout and netlist and met every ECO target, but its full sign-off, `--release`, the project checks on its netlist and one uninterrupted `make signoff` of release 1.1 and the ECO were not run to the end in this session. Its hand-off views were built (`make handoff`, within 0.003 ns of flat timing).
- The patch copies nearly whole cones: synthesis maps the new register
  unit's read multiplexer differently, so 73 gates replace 72, where the
  change itself needs a few. A patch that rewires the old cones was not
  tried.
- The ECO stage estimates the patch's nets on placement, and the extracted
  routes came out slower: in X3 an a22oi_1 estimated at 0.73 ns of slew
  read 1.15 ns extracted. The stage repairs once, before routing, with no
  round on its own extraction.
- `flow/eco_status.tcl` repeats a dozen lines of `flow/eco.tcl` (the nets
  whose pins changed), since release 1.1's scripts stay as they are.
- The tile's abstract views are remade by date: a new checkout beside an
  existing build folder remakes them, and with them, if their content
  changed, the top.
- The hand-off views are exact for sg13g2_buf_4 drivers only. With an
  sg13g2_buf_1 on every input the view reads up to 0.562 ns more slack than
  flat timing at slow, and the typical corner is not compared
  (integration notes).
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
- Hand-off: the LEF was not tried in a chip-level route, and the top's
  TopMetal2 straps over the SRAM column stop about 100 um short of the east
  edge (integration notes).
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
| `make reset-crossings` | the reset-domain crossing check on the top's RTL (also part of `make checks` and CI) |
| `make signoff` | both levels from an empty build folder to GDS, recorded sign-off of both, hand-off views and the project checks; stage times go to `build/signoff_times.txt` |
| `make handoff` | every hand-off view of both levels, in `build/handoff/` |
| `make checks`, `make check-faults` | the project's own checks on the final netlists and the RTL, and each on its bad input |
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
