Clock wires at the tree stage
=============================

The release run T31 signed off, but the project's clock-tree check failed the
spread of all clk_smp sinks at 0.841 ns against 0.8. The tree stage had
balanced its 146 groups to within one chain step, so the spread opened
between the tree stage's estimate and the extracted routes.

Where the estimate went wrong
-----------------------------

We read every clk_smp sink's arrival on T31's own databases, once with the
tree stage's placement estimate and once from the clock-tree check on the
extracted routes, and compared them sink by sink. The tree stage estimated
clock nets with the resistance and capacitance of Metal5 and TopMetal1,
where the router was asked to put the nets above the leaves. The late groups
were those with the longest clock wires. ``u_total_gate`` drives registers in
four regions through a mouth buffer in the spine, whose net runs 494 um up
the spine on Metal4 rather than TopMetal1:

::

  stage (slow corner)                          estimate   global route   extracted
  u_total_gate/u_cell_clock_mouth, load pF     0.094      0.162          0.256
  ..._channel2_balance_1_0, delay ns           0.129      0.219          0.300
  clock_trunk_top_north, delay ns              0.151      0.275          0.356
  clock path to total_sum[13]_reg, ns          4.486      4.961          5.669

The same comparison with other wire models shows how far each one leaves the
groups apart after routing (routed arrival less estimate, by register group,
against the mean of all top sinks):

==========================================  ===========  ========  ==================
clock wire model at the tree stage          mean (ns)    SD (ns)   groups (ns)
==========================================  ===========  ========  ==================
Metal5 and TopMetal1 (T31)                  +0.553       0.117     -0.172 to +0.321
Metal3 and Metal4                           -0.214       0.071     -0.130 to +0.220
the platform's clock wire                   -0.287       0.078     -0.151 to +0.143
Metal3                                      -0.340       0.065     -0.107 to +0.175
global route (for comparison)               +0.217       0.070     -0.123 to +0.214
==========================================  ===========  ========  ==================

Metal3 gives the smallest scatter, and no model does much better than the
global route itself. The squaring registers behind ``u_partial_gate`` and
``u_total_gate`` stay the latest groups under every model.

The SRAM clock pins were the earliest sinks. Each SRAM's group is aimed at
the mean of its interface registers, but those registers' own groups still
took chain buffers in the last balance round, after the SRAM's count had been
set. Slice 0 and slice 4 were left 0.10 ns before their registers.

Fix
---

- The tree stage estimates every clock net with Metal3's RC (settings
  ``clock_wire_layer``). Its targets move by the new offset between estimate
  and routes, measured on T31's tree: 0.435 ns at the tile clock pins and
  0.34 ns at the top's registers.
- The SRAM groups get one balance round after the others.
- The route stage's repair keeps to the level's ``dont_use`` list, as every
  other stage does. See T32 below.

Trials
------

T32 built the tree with the new estimate from T31's placement. At global
route the worst setup path was -0.508 ns, against -0.173 ns in T31: the
route stage's repair had strung 25 sg13g2_buf_1 rebuffers in series on the
path from ``total_sum[2]`` into ``g_write[2].word[20]``, 3 ns of delay. The
route stage had never set the ``dont_use`` list, which keeps buf_1 out of
repair (T31's final top has 20 buf_1 rebuffers in the octave engine). T32
was stopped in detailed routing.

T33 is T32's tree routed with the list in place. Global route read -0.056 ns.
After detailed routing the clock-tree check passed: all sinks spread
0.651 ns, from the tiles' earliest register to ``u_octave/negative_reg``. The
top's mean, though, was 5.224 ns, 0.026 ns inside its tolerance, because the
common chain had taken seven buffers of about 0.123 ns where the target of
5.47 ns asked for 6.6. The target went to 5.40 ns, which gives six, and the
clean run was started on that commit while T33 went on through its ECO.

T33's three ECO rounds closed setup (0.000 ns at the final stage, the lockup
latches' borrowing) and hold (+0.263 ns at the slow corner). Its final
clock-tree check passed with all sinks within 0.658 ns, but the top's mean
had moved on to 5.236 ns, 0.014 ns inside its tolerance, which confirms the
change of target. With every SRAM now at its registers' arrival, the top's
hold cells rose from 4.18% to 5.58% of its standard-cell area (65 of them on
SRAM inputs, against 51).

The clean run
-------------

``make signoff`` at commit 4f62fde, from an empty build folder: R23 (the
tile) and T34 (the top). The tile's databases are byte-equal to R22's at
every stage, and the top's to T31's up to placement, since nothing before
the tree stage changed. The tile passed sign-off (29 checks, and 30 with
``--release``). Six common chain buffers brought the top's register mean to
5.410 ns at the tree stage, and the SRAM clock pins came out -0.028 to
+0.102 ns from their interface registers.

After detailed routing the clock-tree check already passed with all sinks
within 0.441 ns (top mean 5.060 ns). The first ECO round met setup, but the
round's own extraction left ``lower_carry_reg`` at -0.247 ns, and the third
round buffered its weak driver again (``u_octave/_11640_``, 0.727 ns of
slew), as in T31.

The top then failed sign-off on one clock pin:

::

  FAIL  clocks       11 of 13 items passed, 192 s
        fail slew/func/typ_1p20V_25C: 150.49 ps (at most 150), u_loop/g_lane[0].gain_p[15]_reg/CLK; 1 of 8426 pins over

Its net, ``clknet_3_0_0_u_loop/start_clk``, is one the tree builder made
below the gate of ``u_loop``'s start registers. A buf_8 drives five of the
tree's own buffers and this one register, 610 um away, over 0.152 pF of
wire. The span split of the tree stage passed it over, because it only
looked at nets whose sinks are all registers. It now also gives a buffer of
its own to each group of sinks on a mixed net that lies farther than the
span (200 um) from the driver. On T34's placement that touches this one net
(``cts: clknet_3_0_0_u_loop/start_clk gave 1 groups of sinks beside its
branches a buffer of their own``). Every other sign-off check of T34 passed,
with hold +0.205 ns at slow and +0.099 ns at fast, and ``make signoff``
stopped there, so the hand-off and the project checks were run on its build
afterwards.

The slew fix, and the last setup path
-------------------------------------

T35 is the top with the split of mixed nets (commit 045fbb7), built from
T34's placement. A second clean ``make signoff`` at commit 6b16d16 (T36),
started beside it, gave the same databases at every stage (the SPEF files
differ only in ``*DATE``), so T35 stands for it. The clock slew passed, and
the clock-tree check passed with all sinks within 0.474 ns (top mean
5.050 ns). Two items failed sign-off:

::

  fail setup/func/slow_1p08V_125C: -0.10065 ns (at least 0), u_octave/total_carry[2]_reg/Q to u_octave/lower_carry_reg/D; 1 of 18253 endpoints miss, by 0.1006 ns in all
  fail slew/func/slow_1p08V_125C: 1 pins over; worst u_octave/g_bank[1].g_slice[2].u_sram/u_macro/B_DIN[29] 0.6035 ns (at most 0.5952)

The setup path is T31's ``lower_carry`` path again: the adder's carry leaves
the slice 2 channel through an a22oi_1 and seven repeaters round the SRAM
column. After the second ECO round it was -0.124 ns. The third round repairs
hold alone; it buffered the a22oi_1 (0.455 ns of slew), which brought the
path to -0.101 ns, and sized nothing after that. In T34 the same buffer had
closed the path. The hold round now sizes for setup once more behind any
buffer that it gives a weak driver. T37 is that round on T35's second-round
database. Sign-off then met setup and hold at every corner and mode, and
every project check passed (all clk_smp sinks within 0.470 ns, flat timing
met, hold cells 2.97% in total). One electrical item still failed:

::

  fail slew/func/slow_1p08V_125C: 1 pins over; worst u_octave/g_bank[1].g_slice[2].u_sram/u_macro/B_DIN[29] 0.6039 ns (at most 0.5952)

That pin shares its write-data net with other SRAMs' pins. The last round
buffered bank 0, slice 2's pin on the same net and rerouted the net, and no
later round judged the others: the macro-pin step had judged the pins one at
a time, so bank 1's pin was read from the new net's estimate after bank 0's
buffer went in, although the extraction had put it at 0.453 ns, over the
step's 0.45 ns. The step now judges every pin on the extraction before it
inserts any buffer. T38 is the hold round so changed, again on T35's
second-round database. Its final stage reads 0.076 ns at that pin and 0.446 ns at
the worst SRAM input (0 pins over 0.5952 ns), with a worst setup slack of
0.000 ns, in an OpenROAD session that gave T37's 0.6039 ns exactly. T38's
sign-off then passed every check but ``record``, whose cell area and wire
length were still those of release 1.0 (1.0778e+06 against 1.0507e+06 um2,
4.1663e+06 against 4.0645e+06 um), which a run with ``--record`` replaces.

(The tile's sign-off folder was not linked into T35's build at first, so its
LVS reported the tile as unsigned; that item is not a finding of the
design.)

The second clean run
--------------------

``make signoff`` at commit 419a41f, from an empty build folder and started at
the beginning of a session: R25 (the tile) and T39 (the top). Both levels
gave ``SIGNOFF PASS``, and ``runs/signoff.csv`` was recorded from this run.
The tile's databases are again byte-equal to R22's, and the top's equal
T35's through detailed routing. The ECO rounds differ from T35's from the
first one on, since every round's macro-pin step now judges all SRAM inputs
on the extraction first, and the result is within a few parts in 10,000 of
T38's figures:

::

  SIGNOFF PASS pna_tile: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS pna_top: 30 passed; not applicable: frozen, rebuilt, faults, record
  CLOCK TREE PASS: insertion and skew within the targets, tile alone and flat top [78 s]
  FLAT TIMING PASS: setup and hold slack at least zero in func and shift at slow and fast, top and 4 tiles flat [150 s]
  HOLD BUFFERS PASS: hold buffers 2.97% of standard-cell area in total, under 10% at each level [3 s]

``lower_carry_reg`` ends with +0.108 ns at the slow corner, the worst slack
at the top outside the lockup latches. The worst SRAM input slew is
0.4637 ns against 0.5952 ns (``A_DIN[30]`` of bank 1, slice 0). Every project
check passed, and each check's fault run exited 1.

==========================================  ================  ================  ================
figure (slow corner unless named)           T31 (release)     T34 (clean)       T39 (clean)
==========================================  ================  ================  ================
all clk_smp sinks, spread (ns)              0.841             0.450             0.467
top register mean (ns)                      5.186             5.064             5.051
tile register means (ns)                    5.082 to 5.094    5.092 to 5.120    5.091 to 5.103
each tile's spread (ns)                     0.374             0.374             0.374
setup WNS, both modes (ns)                  0.000             0.000             0.000
hold, slow / fast, sign-off (ns)            +0.294 / +0.100   +0.205 / +0.099   +0.262 / +0.096
flat fast hold, func / shift (ns)           +0.060 / +0.060   +0.047 / +0.026   +0.048 / +0.029
hold cells, top / total                     4.18% / 2.49%     5.17% / 2.84%     5.53% / 2.97%
hold cells on SRAM inputs                   51                65                64
nets round the SRAM column (octave)         407 (286)         453 (306)         457 (308)
sign-off verdict of the top                 PASS              FAIL (slew)       PASS
==========================================  ================  ================  ================

The run's stage times (``build/signoff_times.txt``), on 15 cores shared with
bench and mutant runs of 3 and 4 threads:

=========================================================  ==========
stage                                                      wall time
=========================================================  ==========
tile flow, beside the top's synthesis                      22 min
top flow, beside the tile's sign-off                       92 min
top sign-off                                               28 min
hand-off views and the project checks with their faults    26 min
in all                                                     2 h 49 min
=========================================================  ==========


Both levels passed ``--release`` on this build as well, at commit a1d7d1d,
whose design and flow files equal 419a41f's. The commits between them give
the limits run two more CIC carry points in tile 0 (section Verification of
the specification), so sign-off's lock, design, bench, coverage and mutant
checks were run again on the new cases at both levels, with the same
figures (tile 29 of 30 and 18 of 20 mutants caught, top 27 of 30 and 20 of
20). The hand-off's ``MANIFEST`` lists ``runs/signoff.csv`` as modified,
since ``--record`` writes it before the hand-off is built.
