Read data at the SRAM pins, and the release sign-off
=====================================================

The clean ``make signoff`` of commit d4c03fa passed the tile (R20) and every
check of the top but one (T27). Electrical failed on 15 SRAM read-data pins
over the macro's 64 fF:

::

  capacitance  u_octave/g_bank[1].g_slice[2].u_sram/u_macro/B_DOUT[0]  104.5 fF > 64 fF  (slow)

Each of these pins drives one register, ``a_read_word[0]`` or
``b_read_word[0]`` of its wrapper, and in T27 that register stood 351 to
353 um from the pin. The flow places a wrapper's cells beside the macro
before global placement, at the mean x of the macro pins on the cell's nets.
That mean also took in the register's reset, which is tied high by one tie
net of 131 pins shared with the macro's tied pins (B_DLY and the bit masks
along the whole edge), so every register was drawn towards the middle of
the edge. The cells were then packed into the first row in order of x, and
since 64 registers of 16.8 um do not fit in the 660 um over which the data
pins are spread, the row drifted east before the next row was started.
Already after global placement the DOUT[0] registers stood 350 um from their
pins, and the DOUT[15] ones about 250 um.

The fix is in the wrapper placement alone (``flow/octave_fences.tcl``). Only
nets of at most four pins count towards a cell's place, which leaves the
data net and drops the tie, clock and scan-enable nets. Each cell, taken in
order of x, goes to the free site nearest its place, counting the distance
across rows as well as along them, so the registers spread over the three
rows that the pin pitch needs:

::

  SRAM cells: 67 of u_octave/g_bank\[0\].g_slice\[0\].u_sram/ beside its pins, in 3 rows, at most 23.7 um from their pins' mean
  SRAM cells: 67 of u_octave/g_bank\[1\].g_slice\[0\].u_sram/ beside its pins, in 3 rows, at most 25.4 um from their pins' mean

The longest read-data net of the routed top is now 82 um (T28, after the
first ECO round), against 404 um in T27.

One lower_carry path
--------------------

The first run with the new placement (T28) met every electrical limit, but
setup at the slow corner failed on one endpoint, through all three ECO
rounds:

::

  u_octave/_11640_/Y (sg13g2_a22oi_1)      0.037 pF   0.595 ns slew   0.519 ns
  u_octave/wire15264/X ... place9334/X     eight sg13g2_buf_8          1.368 ns
  u_octave/lower_carry_reg/D                                      slack -0.178 ns (final stage)

The adder that ends in ``lower_carry`` sits in the pair channel of slice 2,
and the register and its loads in the channel of slice 3. The repeaters that
the placement's repair put on the straight line between them were legalised
out of the SRAMs to the column's west edge, so the net runs west, north and
east again, and its first stage is an a22oi_1, for which the kit has no
stronger twin. Each round's setup repair reached 0.000 ns on its own estimate
and lost it again in the reroute (-0.386, -0.141 and -0.182 ns before rounds
1 to 3). Allowing the repair to rebuffer in the third round (trial only)
swapped pins on six cells, since rebuffering a routed net fails
(RSZ-0075), and the final stage read -0.133 ns.

The ECO now gives a buffer of its own (sg13g2_buf_4, at the gate's output) to
each non-buffer gate with over 0.4 ns of slew at the slow corner on a path
that still fails setup after the round's repair. It acts where the repair's
estimate and the extraction disagree, which is in the third round here.

In T30 and T31 the third round buffered that one gate:

::

  eco: u_octave/_11640_/Y buffered, 0.600 ns of slew on a failing path
  eco: 1 weak drivers on failing setup paths buffered

  u_octave/_11640_/Y (sg13g2_a22oi_1)        0.236 ns
  u_octave/eco_driver_018133/X (sg13g2_buf_4)  0.283 ns
  u_octave/wire15264/X (sg13g2_buf_8)        0.182 ns
  u_octave/lower_carry_reg/D          slack +0.005 ns (final database, slow corner, flow's timing)

The margin is thin. The cause, an adder split across two pair channels, is
still there, and the next change to the octave's placement should keep the
``lower_carry`` cone in one channel.

Clock spread
------------

The new placement moved the octave engine's cells, and the project's clock
tree check now fails the spread of all clk_smp sinks by 0.041 ns:

::

  top   clk_smp  all      spread ns               0.841 <= 0.8           FAIL
                        earliest 4.827 at u_octave/g_bank[0].g_slice[0].u_sram/u_macro/A_CLK, latest 5.669 at u_octave/total_sum[13]_reg/CLK

The latest sinks are the squaring registers behind two of the octave's
clock gates: of the 206 sinks after 5.5 ns, 143 are ``partial[0]`` to
``partial[3]`` (``u_partial_gate``) and 40 are ``total_sum`` and
``total_carry`` (``u_total_gate``). At the tree stage the trunk reported both
branches in four regions (``channel2, spine2, channel3, spine1`` and
``channel3, channel2, spine2, spine1``) where T27 had two each (``channel2,
channel3``), so the trees below the gates span more of the spine, and their
routed arrivals end 0.14 ns later than T27's latest sink. The SRAM clock
pins, at the early end, moved little (4.853 to 4.827 ns). The tree stage's
own balance is as tight as T27's (146 groups -0.124 to +0.057 ns from their
targets, against 142 groups -0.187 to +0.065 ns), so the difference lies between its estimate and the routed,
extracted clock nets of those two gated branches. This was found on T30's
final database, after the release run had started, and is not fixed. It
stands in ``signoff/pending``, and sign-off itself, whose clock checks cover
port skew and slew, passes.

A flow that repeats
-------------------

T28 and the clean runs' tops were built in different folders at different
times, at six threads, on a machine loaded by other runs. The tile of T29's
and T31's runs equals R20's at every stage. The top's databases, DEF,
netlist and SPEF are byte-equal between T28, T29 and T31 at every stage
that both reached, and T30 equals T31 from 5_3_eco on, since it started from
T28's routed database. The SPEF files differ only in their ``*DATE`` line and
the GDS files only in the date fields of the library and structure headers
(record types BGNLIB and BGNSTR), each checked by comparing every record.

The release run
---------------

``make signoff`` at commit 9381bc5, from an empty build folder, on 15 cores
shared with a trial run and the hand-off work:

==============================================================  ==========
stage                                                           wall time
==============================================================  ==========
tile flow, beside the top's synthesis                           21 min
top flow, beside the tile's sign-off                            100 min
top sign-off                                                    28 min
hand-off views and the project's checks, to the clock tree's    17 min
failure
==============================================================  ==========

That is 2 h 45 min in all. ``make checks`` stopped at the clock-tree check,
so the hold-buffer check and ``make check-faults`` were run on the same build
afterwards.

::

  SIGNOFF PASS pna_tile: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS pna_top: 30 passed; not applicable: frozen, rebuilt, faults, record
  PASS: no unknown control output after both resets, rst_smp_n alone and rst_fab_n alone
  PASS: loop latency 137 and output latency 160 cycles on the netlists (169083 cells)
  SCAN SHIFT PASS: pna_top, 8 chains of 3122 to 3156 flops
  FLAT TIMING PASS: setup and hold slack at least zero in func and shift at slow and fast
  CLOCK TREE FAIL: top clk_smp all spread ns 0.841
  HOLD BUFFERS PASS: hold buffers 2.49% of standard-cell area in total, under 10% at each level
  every project check failed on its bad input

With ``--release`` on the same build, the tile passed (30 checks). The top's
first release run failed only its record check, since ``runs/signoff.csv``
still held T27's wire length (4.0645e+06 against 4.2033e+06 um, 3.3%); once
the recorded run had written T31's figures, the top passed too (31 checks).

Before and after
----------------

==============================================  ====================  ====================
figure                                          T27                   T31
==============================================  ====================  ====================
sign-off                                        FAIL (electrical)     PASS
SRAM read-data pins over 64 fF                  15, worst 104.5 fF    0
longest read-data net                           404 um                82 um
setup, sign-off, every corner and mode          0.000 ns              0.000 ns
hold, sign-off, slow                            +0.268 ns             +0.294 ns
hold, sign-off, fast, func and shift            +0.098, +0.097 ns     +0.100, +0.100 ns
hold, flat timing, fast, func and shift         +0.057, +0.031 ns     +0.060, +0.060 ns
all clk_smp sinks, spread                       0.680 ns              0.841 ns
top registers, mean arrival                     5.157 ns              5.186 ns
tile registers in the top, mean arrival         5.156 to 5.209 ns     5.082 to 5.094 ns
interface registers from the SRAM clock pin     -0.068 to +0.314 ns   -0.061 to +0.113 ns
hold cells, top and in total                    3.07%, 2.12%          4.18%, 2.49%
hold cells on SRAM inputs                       159                   51
signal nets round the column (octave)           394 (253)             407 (286)
port skew clk_smp, clk_fab (slow)               0.136, 0.329 ns       0.227, 0.319 ns
clock slew (typical)                            127.2 ps              146.1 ps
IR drop VDD, VSS                                0.869%, 0.930%        0.679%, 0.852%
power, workload                                 165.0 mW              166.6 mW
wire length                                     4,203 mm              4,064 mm
top flow, wall time                             84 min                100 min
==============================================  ====================  ====================

The interface registers' range is at the tree stage; the nets round the
column are counted on the final database (T30 for the right column, which
equals T31). The top flow's time grew because a trial and the hand-off work
shared the machine with it.

What was not done
-----------------

- The clock spread above is not fixed.
- The sign-off of T30 was stopped in DRC, since T31 signs the same
  databases off.
- In ``make check-faults`` of the release build, the four-state check's
  fault could not be placed (``the fault could not be placed: reset of
  res_valid not found in pna_stream.sv``): an RTL change of the stream unit
  had split the reset that the fault edits, and the target counted that
  failure as the check's. The fault now follows the RTL, a fault that cannot
  be placed exits with status 2, check-faults asks for status 1, and the
  check fails on its bad input (``27900 unknown samples; first: res_valid = x
  at 235.264 ns, after both resets``). The other checks still exit 1 on any
  failure, their own breakdowns included.
- Rebuffering in the ECO's setup repair stays off: in the trial it did no
  more than swap pins (RSZ-0075 on each routed net).
