The repairs after release 1.2
=============================

Four faults were found in release 1.2, and each is mended in the source and
laid out once, in T42. The tile's RTL and flow did not change, so T42 was
built beside the tile of R27 (commit 8ca054e), whose stage checksums match
the current source in every file that the tile's flow reads, and the tile was
signed off again with the current bench.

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
tiles four cycles after the first strobe, which puts every strobe in slot 3.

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
output latency after eight resets      154 to 157 cycles against the aligned schedule,    160 after every reset, loop latency 137
                                       160 to 163 from the nearest earlier strobe         (bench run ``test=reset_smp``)
hand-off SDC read in sta alone         51 problems in 12 files, every port budget lost    12 files, 9,012 budgets as the flow applied them
=====================================  =================================================  ==============================================

The layout moved little. T41 is release 1.1's top, rebuilt at 8ca054e with
T39's recorded figures, and T42 is the top with the repairs:

==========================  ================  ================
figure                      T41               T42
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

The flat hold figures are func and shift. T41's flat timing and hold-buffer
figures are T39's: those checks did not run on T41, whose sign-off figures
equal T39's. The hand-off view of
T42 reads at most 0.013 ns more slack than flat timing (AHB-Lite outputs'
hold at slow)::

    slow   ahb_out   hold    0.418   0.405    +0.013

Notes
-----

The placer put ``adc0_strobe_west`` in the spine, at x = 1,400 um, not
beside the adc0 port, so the RTL's comment that one register sits beside
the port is not true of T42. The ADC group still has 1.310 ns of setup slack
at the slow corner. The top's hold buffers rose from 5.53% to 6.09% of its
area, and the cause was not traced. Mutant 24, stage 1 of the clk_smp side's
running flag stuck at 1, survives and is argued equivalent in the
specification.

Not run: one uninterrupted ``make signoff`` of the current source. T42's top
flow ran at commit a0a1e69, whose RTL, constraints and flow equal the
current source's, and its sign-off, hand-off and project checks ran at
1724883.
