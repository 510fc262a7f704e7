The repairs after release 1.2
=============================

Four faults were found in release 1.2, and each is mended in the source and
laid out once. T42 was the first layout of the repairs, built beside R27's
tile. One ``make signoff`` at commit fa2bd53 then rebuilt both levels from an
empty build folder as R28 and T43, signed both off and ran the hand-off, the
project checks and the fault runs, in 2 h 37 min. Its databases equal R27's
and T42's byte for byte (6_final.odb, 6_final.v and 6_final.def; the SPEF
differs in its date line only), so every figure below holds for T42 and T43
alike.

Causes and fixes
----------------

The running flags (``fab_running`` in clk_smp, ``smp_running`` in clk_fab)
were the outputs of reset synchronizers that the other domain's port clears
at once. Each fed several registers of the local domain, so a fall just
before a local edge could split them: in the crossing, ``serving`` set
without ``destination_request``, which holds ahb_hreadyout low until the
next rst_smp_n. Each flag now passes a two-stage ``pna_sync`` of the local
clock before any logic sees it. The new reset-crossing check traces this on
the RTL (``make reset-crossings``).

The AHB slave's state machine leaves reset at the second clk_fab edge after
rst_fab_n rises, and until then it answered OKAY, so a transfer sampled at
the first or second edge was dropped. A two-bit register that the port
clears directly now gives such a transfer the two-cycle ERROR.

The tiles' cycle counter started from the release of rst_smp_n, so the ADC
strobes fell in whichever slot the reset left them, and both latencies
changed with each reset. The top now registers adc0_strobe and releases the
tiles four cycles after the first strobe, which puts every strobe in slot 3
when adc0 is strobing at the release.

The hand-off's SDC files sourced sign-off's ``sdc.tcl``, which a chip-level
timer does not have. ``make handoff`` now writes one file a level, mode and
corner with the reference registers named, and reads each back in a fresh
sta session from the hand-off alone.

Before and after
----------------

=====================================  =================================================  ==============================================
case                                   release 1.2                                        now
=====================================  =================================================  ==============================================
reset-crossing check on the RTL        FAIL, 2 of 4 sources: u_fab_running.stage[1]        PASS, 4 sources, each into one synchronizer
                                       into 4 registers, u_smp_running.stage[1] into 7    stage
write of OFFSET_WORD at the second     ``OKAY, expected ERROR: write 1 address            two-cycle ERROR, OFFSET_WORD keeps 0x1111_1111
clk_fab edge after rst_fab_n           00000014``, the write dropped                      (bench run ``test=reset_fab``)
output latency after eight resets      154 to 157 cycles against the aligned schedule,    160 after each reset, loop latency 137
                                       160 to 163 from the nearest earlier strobe         (bench run ``test=reset_smp``)
hand-off SDC read in sta alone         51 problems in 12 files, every port budget lost    12 files, 9,012 budgets as the flow applied them
=====================================  =================================================  ==============================================

The layout moved little. T41 is release 1.1's top, rebuilt at 8ca054e with
T39's recorded figures, and T43 is the top with the repairs:

==========================  ================  ================
figure                      T41               T43
==========================  ================  ================
cells at synthesis          35,636            35,707
standard-cell area (um2)    1,077,815         1,089,663
hold, slow / fast (ns)      +0.262 / +0.096   +0.212 / +0.098
flat hold, fast (ns)        +0.048 / +0.029   +0.053 / +0.025
hold buffers, top / total   5.53% / 2.97%     6.09% / 3.17%
power, workload (mW)        169.3             170.3
IR drop, VSS                0.848%            0.858%
port skew (ns)              0.435             0.334
clock slew (ps)             121.4             108.0
mutants caught, top         27 of 30, 19/20   26 of 30, 19/20
==========================  ================  ================

The flat hold figures are func and shift. T41's flat timing figures are
T39's, since that check did not run on T41. The hand-off view of T43 reads
at most 0.013 ns more slack than flat timing (AHB-Lite outputs' hold at
slow)::

    slow   ahb_out   hold    0.418   0.405    +0.013

The sign-off run of both levels, from ``build/signoff_times.txt``::

    start 2026-12-27T14:40:33Z
    tile and top synthesis 2026-12-27T15:01:13Z
    top flow 2026-12-27T16:22:50Z
    tile sign-off 2026-12-27T16:22:50Z
    top sign-off 2026-12-27T16:49:43Z
    handoff and checks 2026-12-27T17:17:06Z

and its verdicts::

    SIGNOFF PASS pna_tile: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS pna_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    handoff_sdc: PASS: 12 files read standalone, every budget as sign-off applied it [39 s]
    HOLD BUFFERS PASS: hold buffers 3.17% of standard-cell area in total, under 10% at each level [3 s]
    every project check failed on its bad input

At commit e533923, which adds the run's recorded figures to
``runs/signoff.csv``, ``--release`` on the same databases compares them::

    SIGNOFF PASS pna_tile: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS pna_top: 31 passed; not applicable: frozen, rebuilt, faults

The layout pictures in ``runs/`` (``make -C flow pictures``) came out of
R28's and T43's databases equal to the committed ones byte for byte.

At commit 92cafd1, which changes documents, comments and the reason string
of one crossing entry of the top's sign-off configuration, ``make signoff``
ran again from an empty build folder, as R29 and T44, from 18:13 to
20:34 UTC (2 h 20 min)::

    SIGNOFF PASS pna_tile: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS pna_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    handoff_sdc: PASS: 12 files read standalone, every budget as sign-off applied it [36 s]
    HOLD BUFFERS PASS: hold buffers 3.17% of standard-cell area in total, under 10% at each level [3 s]
    every project check failed on its bad input

Both syntheses gave the same netlists as R28's and T43's, and every stage's
database of both levels, the views, every file of the hand-off but its GDS,
SPEF and MANIFEST, the view-against-flat table and the layout pictures came
out equal to theirs byte for byte. GDS and SPEF differ in time stamps only
(KLayout's layout comparison finds the GDS equal), and the MANIFEST names
the new commit with a clean tree. The recorded figures
equal the committed ones, and the mutants and verdicts are the same; only
the bench run that first catches a mutant changes between runs. At commit
f98f7b6, which adds these records, ``--release`` on the same databases
gives::

    SIGNOFF PASS pna_tile: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS pna_top: 31 passed; not applicable: frozen, rebuilt, faults

At commit 3680bbf, where the hand-off scripts share one procedure for a
reference register's arrival and one Liberty lookup with the flat-timing
check, ``make handoff``, ``make flat-timing clock-tree`` and
``make check-faults`` ran again on R29's and T44's databases. Every file of
the hand-off but its MANIFEST, the view-against-flat table and the two
checks' figures came out as before, and every fault run failed on its bad input.

Hold cells at the top
---------------------

The top's hold cells rose from 5.53% of its standard-cell area in T41 to
6.09% in T42 and T43 (3,639 cells and 59,581 um2 against 4,053 and 66,405 um2, the
hold-buffer check's own count). Of the rise, 63% was there after the clock
tree stage (1,522 cells against 1,780), and the routed repair rounds added
the rest.

We put each hold cell in the group of the endpoint of the worst hold path
through it, timed in the view that the flow's repair uses (both modes, slow
and fast). The new logic accounts for 14 cells (229 um2), and cells that only
shift-mode paths need fell from 2,499 to 2,074 um2:

=========================================  ===============  ===============  =========
group                                      T41 cells, um2   T42 cells, um2   change
=========================================  ===============  ===============  =========
scan chain links                           2,116 / 34,552   2,279 / 37,215   +2,663
SRAM input pins                            485 / 8,080      559 / 9,350      +1,270
octave engine registers                    237 / 3,870      439 / 7,169      +3,299
stream frame, from the gather              238 / 3,886      318 / 5,193      +1,306
register file                              159 / 2,596      109 / 1,780      -816
fit                                        113 / 1,845      45 / 735         -1,110
loop, residual, gather and AHB side        76 / 1,241       89 / 1,453       +212
from tile outputs and input ports          39 / 637         50 / 817         +180
tile input pins                            0 / 0            2 / 33           +33
clk_fab registers and AHB inputs           171 / 2,792      149 / 2,433      -359
new or changed logic                       5 / 82           14 / 229         +147
total                                      3,639 / 59,581   4,053 / 66,405   +6,824
=========================================  ===============  ===============  =========

The rise follows the clock tree. The tree stage balances every gated group
to the latest one. In T41 that was the stream frame's gate group, and in
T42 the octave engine's gates in pair channel 2, which ended 0.158 ns later
(4.909 against 4.751 ns in the tree stage's log). The shared trunk then got
five common delay buffers instead of six, and the balance buffers on clk_smp
register paths rose from 1,265 to 1,340. Mean insertion stayed at 5.05 ns
and the spread of register arrivals narrowed (a standard deviation of 0.068
against 0.081 ns at slow), but each register's clock path shares less with
its neighbours. Scan links between flops seven or more stages apart have 37.0
instead of 34.1 unshared stages, so their OCV term rose by 8 ps and 60.5% of
them carry hold cells instead of 55.0%. On functional paths, register pairs
whose skew grew by more than 0.02 ns gained 8,348 um2 of hold cells and
pairs whose skew shrank lost 5,190 um2. One example is the SRAM read data
into the bank select register, whose skew went from -0.015 to +0.084 ns.

The breakdown was made once on the two databases by scripts that are not
kept in the tree, so it can't be remade by make. Each cell was counted for
one path only, and a tree stage with six common buffers forced was not run,
so the cause is inferred from the counts and not shown by a rerun. The
stream group's cells were placed at the tree stage on estimates, and at the
routed stage those paths have about 0.14 ns of hold slack without them.

Notes
-----

Both adc0 strobe registers sit in the spine, at x = 1,400 um, and the ADC
group keeps 1.310 ns of setup slack at the slow corner. Synthesis keeps one
register for the four equal tile reset bits. Mutant 24, stage 1 of the
clk_smp side's running flag stuck at 1, survives and is argued equivalent in
the specification.
