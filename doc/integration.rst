Mitewort-PNA integration notes
==============================

Chip integration takes ``pna_top`` as one hardened block. It holds the four
``pna_tile`` macros, the top logic and the ten accumulator SRAMs, and it
brings its own clock trees, scan chains and power grid up to TopMetal2. The
chip supplies three clocks, two resets, the ADC buses, the AHB-Lite fabric,
the capture engine for the residual stream and the tester's scan pins, and
it feeds the block's TopMetal2 straps from its ring. This document tells you
what the block expects at each of these. What the ports and registers do is
in the interface document, and the arithmetic, schedule and physical plan are
in the specification.

Figures name the run that made them, as in the runs table. The block for
hand-off is the current layout: tile R29 and top T44, both SIGNOFF PASS. The
block is not signed off, because the project's antenna check, which counts
the metal and gates inside the tiles and SRAMs, finds four inputs of T44
over a ratio of 220 (the worst 430 on Metal3, at tile 0's scan_in[0]). Every
other project check passes. T44 is release 1.2's function with the reset
and alignment repairs of the specification (sections Clocks, resets and
modes, What each reset does, and Epoch timing) and the stand-alone
constraints below. Its floorplan, pins, power grid, clock structure and port
budgets are those of release 1.1's top T39 (tag ``v1.1``), and figures that
name T39, T40 or R25 are of that layout, which T44 repeats closely (README,
targets table). The hand-off ``MANIFEST`` names the commit and the top's
database, and any file of the tree that differs from that commit. Sign-off's
``--record`` writes ``runs/signoff.csv`` before the hand-off is built, so the
file is listed there when a run's figures moved; for T44 the tree was clean.

Releases
--------

Release 1.2 (tag ``v1.2``, built at commit 8ca054e) reads 0x504E_4102 from ID and
sets STATUS bit 20 at every marker sent on the stream (interface document).
It was made as a functional ECO on release 1.1's routed top, run X8, which
signed off with hold +0.091 ns at the fast corner. The current layout
carries the same function in its RTL and adds the repairs. Against release
1.2, an integrator sees three differences: a transfer in the first two
clk_fab cycles after rst_fab_n gets ERROR (it was ignored with OKAY), the
slave answers ERROR for two more clk_fab edges after rst_smp_n, and the
measurement starts at the first adc0 strobe after rst_smp_n, so both
latencies hold after every reset at which adc0 is strobing.

Placement on the chip
---------------------

The block is a rectangle of 2,562.24 x 2,732.94 um (die, T39), with its core
14.88 um inside the west and east edges and 15.12 um inside the south and
north edges. It is placed R0 with the ADCs on its west side, the capture
engine on its east side, the AHB-Lite fabric on its north side and the
tester's pads on its south side. Inside, the four tiles stack along the west
edge (tile 0 in the south), a logic spine runs north to south east of them,
and the SRAM column lies along the east edge.

Signal pins sit on the outline, on Metal3 on the west and east edges
(0.72 x 0.20 um) and on Metal2 on the north and south edges (0.20 x 0.72 um,
scan_in 0.30 x 1.00 um). Coordinates are from the block's lower left corner.

=======  ==============================================  ==========  =========================================
edge     pins                                            layer       position (um)
=======  ==============================================  ==========  =========================================
west     adc0_data[11:0], adc0_strobe                    Metal3      y 341.0 to 351.1, beside tile 0
west     adc1_data[11:0], adc1_strobe                    Metal3      y 1,021.4 to 1,031.5, beside tile 1
west     adc2_data[11:0], adc2_strobe                    Metal3      y 1,701.8 to 1,711.9, beside tile 2
west     adc3_data[11:0], adc3_strobe                    Metal3      y 2,382.2 to 2,392.3, beside tile 3
west     clk_smp, rst_smp_n                              Metal3      y 1,365.8 and 1,366.7, between tiles 1 and 2
north    clk_fab, rst_fab_n and the AHB-Lite pins        Metal2      x 1,354.6 to 1,441.0, over the spine
north    ahb_htrans[0], ahb_hburst, ahb_hprot,           Metal2      x 1,825.9 to 1,833.6
         ahb_hmastlock (not connected inside)
east     res_data[31:0], res_valid, res_last, res_ready  Metal3      y 1,352.4 to 1,381.0, at the middle SRAM pair
south    scan_in[7:0]                                    Metal2      x 1,143.5 to 1,213.5, each below tile 0's own scan input
south    clk_scan, test_mode, scan_en, scan_out[7:0]     Metal2      x 1,354.6 to 1,364.2
=======  ==============================================  ==========  =========================================

The abstract obstructs Metal1 to TopMetal2 over the whole outline, except
for the openings to the supply pins on TopMetal2 described under Hand-off
views, so the chip routes nothing across the block. Signals inside reach
TopMetal1 and TopMetal2 carries the block's supply straps from edge to edge. We suggest
keeping chip cells 10 um clear of the outline, as the block keeps round its
own macros, so that the pin clusters on the north, east and south edges can
be reached. The 32 stream pins, for example, lie within 29 um of one another.

Each input pin that is used drives one cell, a buffer or, on 49 of them, a
hold delay cell (sg13g2_dlygate4sd3_1). clk_smp and clk_fab drive their clock
muxes directly, with antenna diodes on the same nets (two on clk_smp, one on
clk_fab). The nine AHB inputs that the slave does not read are not
connected inside and may be tied or driven as the fabric likes.

Clocks
------

==========  ===========  ========================================================================
clock       frequency    use
==========  ===========  ========================================================================
clk_smp     136 MHz      sample clock, four times the ADC rate, from the ADC clock generator
clk_fab     100 MHz      AHB-Lite fabric clock, asynchronous to clk_smp
clk_scan    25 MHz       tester's shift clock, in shift mode only
==========  ===========  ========================================================================

Each functional clock passes a clock mux (``pna_clock_mux``, a kit mux cell)
at the top, which selects clk_scan while test_mode is high. The muxes are not
glitch-free, so test_mode must change only while all three clocks are
stopped. In functional mode test_mode and scan_en are low and clk_scan must
stay low, as the constraints assume.

The block's trees are aimed so that every register sees clk_smp 5.1 ns after
the edge at the clk_smp pin. That delay matches the ADCs' sampling edge, so
the clock generator must deliver clk_smp to the block's pin so that its edge
leads the ADCs' launch of a sample by the block's mean register arrival. The
arrival moves with the corner, and the ADC interface is closed on it.

=========  ===============  ===============  ========================
corner     clk_smp (ns)     clk_fab (ns)     clk_scan, shift (ns)
=========  ===============  ===============  ========================
slow       5.051            4.855            5.485
typical    3.189            3.022            3.458
fast       2.163            2.034            2.363
=========  ===============  ===============  ========================

These are the mean arrivals at the top's own registers after the edge at the
block's pin (T39). The clk_smp and clk_fab figures are those that
``make handoff`` measures, and the clk_scan figures come from the sign-off
run's shift timing. At the slow corner the tiles' registers sit at 5.091 to
5.103 ns on average and spread over 0.374 ns within each tile, and the top's
own registers spread over 0.467 ns, from 4.847 ns at an SRAM's read-data
register to 5.314 ns. The SRAM clock pins lie inside that range (4.851 to
5.138 ns), and all clk_smp sinks together spread over the same 0.467 ns,
within the budget of 0.8 ns (T39, clock tree and flat timing checks). The
block allows for 0.22 ns of setup uncertainty on clk_smp, 0.30 ns on clk_fab
and 1.0 ns on clk_scan, and 0.05 ns for hold, so the jitter of each clock at
the pin must fit within that. The clk_smp pin crosses the channel towards the
mux at the spine's centre and loads its driver with 0.122 pF in the slow view.

Resets
------

rst_smp_n and rst_fab_n are active low and independent. Each is asserted
asynchronously and released through a two-stage synchronizer of its own
domain, and each domain also sees the other reset through a second
synchronizer and two more stages of its own clock. A reset port must stay low for at least 30 ns with both clocks
running, because the tiles' registered reset and the SRAM clears need two
clean clk_smp edges with the reset low. The constraints bound the path from
each reset pin to its synchronizers to one clk_smp period (7.352 ns) and
check no hold on it. rst_fab_n must be released synchronously to clk_fab,
as AHB-Lite releases HRESETn, with the master driving IDLE up to the release,
as AHB-Lite requires during reset, since one register of the slave is cleared
by the pin directly (specification, section What each reset does).

====================  ============================================================================
while low             what the ports do
====================  ============================================================================
rst_smp_n             ADC strobes are ignored. res_valid is low and res_ready is not read. Every
                      AHB transfer that was not answered before the fall gets ERROR, and so does
                      every transfer sampled by one of the first four clk_fab edges at which
                      rst_smp_n is high. From the fifth edge, register accesses are served.
rst_fab_n             The AHB slave takes no transfer, with ahb_hreadyout high, ahb_hresp low and
                      ahb_hrdata zero. A transfer sampled by the first or second clk_fab edge at
                      which rst_fab_n is high gets the two-cycle ERROR and has no effect. From
                      the third edge, transfers are served. The clk_smp side keeps running.
====================  ============================================================================

After rst_smp_n rises, the tiles clear their FIR history and the top clears
the accumulator SRAMs, which takes about 256 cycles, and accumulator accesses
wait with ahb_hreadyout low until the clear has ended. The measurement's
schedule starts at the first adc0 strobe after the release, so both latencies
are the same after every reset at which adc0 is strobing. adc0 must strobe
within four clk_smp cycles after rst_smp_n is released. If it starts later,
the latencies are 137 to 140 and 160 to 163 cycles, by the slot in which it
starts, until the next rst_smp_n. adc1 to adc3 must strobe in the same clk_smp
cycles as adc0 for the latencies of the specification (137 and 160 cycles);
an ADC in another slot gives one to three cycles more, as fixed. The
specification, section Clocks, resets and modes, gives the cycle-exact
behaviour. In test mode the
synchronizers are bypassed and the reset pins drive the registers directly.

Port budgets
------------

Every budget counts from the mean register arrival of its clock, from the
table above. The chip side of each interface must fit in the rest of the
cycle. The block was signed off with every input driven by an sg13g2_buf_4
and with 20 fF on each output (40 fF on the AHB outputs).

============  ==========================  =========  ====================  ==============================================
interface     ports                       clock      block's budget        what the chip must give
============  ==========================  =========  ====================  ==============================================
ADC           adcN_data, adcN_strobe      clk_smp    input 3.3 ns          each bit changes only between 0 and 3.3 ns
                                                                           after the mean arrival, that is 5.051 to
                                                                           8.351 ns after the pin's edge at slow, 3.189
                                                                           to 6.489 ns at typical, 2.163 to 5.463 ns at
                                                                           fast
stream out    res_data, res_valid,        clk_smp    output 3.0 ns         the capture engine's registers are clocked at
              res_last                                                     the mean arrival, the wire and their setup
                                                                           take at most 3.0 ns, and their hold less the
                                                                           wire is at most zero
stream in     res_ready                   clk_smp    input 3.0 ns          from a register clocked at the mean arrival,
                                                                           within 3.0 ns
AHB-Lite in   ahb_h* inputs               clk_fab    input 5.0 ns          from fabric registers at the clk_fab mean
                                                                           arrival, within 5.0 ns
AHB-Lite out  ahb_hreadyout, ahb_hresp,   clk_fab    output 4.5 ns         to fabric registers at the clk_fab mean
              ahb_hrdata                                                   arrival, within 4.5 ns including setup
scan, shift   scan_in, scan_out           clk_scan   10 ns each way        see Scan
resets        rst_smp_n, rst_fab_n        none       7.352 ns to the       30 ns low at least
                                                     synchronizers
============  ==========================  =========  ====================  ==============================================

The minimum delay of every budget is zero, so no input may change before the
mean arrival and no output changes before it. In functional mode the scan
ports carry no data but are timed against clk_smp (input 3.3 ns, output
3.0 ns), and test_mode and scan_en are static.

The block's own margin at each interface, from its timing views and from
flat timing, is in the table under What the views leave out. The project's
flat timing check passes with every port inside its budget (T39). The
block's sign-off on T39 passes as well (SIGNOFF PASS, with every port
budget met at all three corners).

Power
-----

The block has two supply nets, VDD and VSS, on TopMetal2 straps 8 um wide
that run west to east across the die, 45 for each net, at a pitch of 60 um
(VSS from y = 21.12 um, VDD from y = 37.12 um). They join the tiles' TopMetal1
supply pins and the SRAMs' grids below. The chip's ring feeds each strap at
both ends, where the LEF has a supply pin 10 um long, 90 for each net:

==========  ===========================  ===========================================================
end         feed pins from x (um)        straps
==========  ===========================  ===========================================================
west        VDD 20.22, VSS 27.38         all of them
east        VDD 2,518.78, VSS 2,514.38   those clear of the SRAMs
east        VDD 2,454.46, VSS 2,450.06   the 20 VDD and 30 VSS straps over the SRAM column, which
                                         stop about 100 um short of the edge
==========  ===========================  ===========================================================

The feed pins lie inside the outline, so the chip's TopMetal2 stubs must run
from its ring into the block to meet them. No other TopMetal2 lies west of
the west pins or east of the east pins on those straps.

On the testbench's workload at 136 MHz the block draws 169.3 mW at
the typical corner (T39 sign-off run), about 141 mA at 1.2 V. Of
this, each tile takes 33.14 mW (R25) and the top logic and SRAMs
36.8 mW.

Static IR drop is 3% of the supply per rail for the whole hierarchy, shared
as 1.8% in a tile and 1.2% at the top, because the drops of the levels add.
Measured with ideal supplies at the feed pins, the tile drops 0.124% on VDD
and 0.085% on VSS (R25), and the top 0.684% on VDD and 0.8475% on VSS (T39
sign-off run). The block's 3% is counted from its feed pins, so whatever the
chip's ring and grid drop before them must fit in the chip's own part of its
budget.

Scan
----

The block has eight scan chains, all shifted on clk_scan. Chain i enters at
scan_in[i] on the south edge and runs north through segment i of tiles 0, 1,
2 and 3, each segment ending in a lockup latch at the tile's scan_out pin.
From tile 3 it enters the top's own segment, crosses a lockup latch into the
clk_fab flops at the north end, crosses a second one back into the clk_smp
flops and runs south to scan_out[i]. Each chain has six lockup latches, which
add no shift cycles.

==========  ===========  ===========  ===========  ================
chains      tile flops   top flops    latches      length (cycles)
==========  ===========  ===========  ===========  ================
0 to 6      4 x 526      1,052        6            3,156
7           4 x 519      1,046        6            3,122
==========  ===========  ===========  ===========  ================

The project's shift simulation of the routed top with the tiles returned
every chain's pattern after exactly these lengths on T39 (scan shift check).
Shift is the only signed-off test mode, and capture was not timed.

For shift the tester holds test_mode, scan_en, rst_smp_n and rst_fab_n high,
keeps clk_smp and clk_fab low and runs clk_scan at 25 MHz. The shift
constraints give each side 10 ns of the 40 ns cycle, counted from the
clk_scan mean arrival in the table above. scan_in may then change 5.5 to
12.3 ns after a rising clk_scan edge at the pin over all three corners, and
scan_out is valid 35.5 to 42.3 ns after it. We suggest driving scan_in 8 ns
after the edge and strobing scan_out at 38 ns.

Hand-off views
--------------

``make handoff`` writes the views of both levels to ``build/handoff/pna_top``
and ``build/handoff/pna_tile`` (LEVEL below stands for either). Once both
levels are built it took about eleven minutes on T40, and the constraints'
sessions and their check now add about six. The top's GDS already holds the
tiles' and the SRAMs' layouts, so chip integration needs only the top's
files. The tile's are there for work on the top in its hierarchy, such as
flat timing or LVS of the top with the tile as a black box.

======================================  ========================================================
file                                    content and how it was made
======================================  ========================================================
LEVEL.gds                               the layout streamed out by the flow
pna_top.lef, pna_tile.lef               abstract from ``write_abstract_lef -bloat_occupied_layers``
                                        on the final database (for the tile, the one the top was
                                        built with), rewritten by ``flow/handoff_lef.py``: outline,
                                        edge pins with antenna figures, supply pins, and one
                                        obstruction a layer over the outline, opened round the
                                        supply pins
LEVEL_slow.lib, _typ.lib, _fast.lib     timing views, one OpenROAD session a corner with that
                                        corner's parasitics. The session defines the clocks and
                                        the functional mode and nothing else. Delay arcs come
                                        from ``write_timing_model`` (for the tile, the views the
                                        top was built with), setup and hold values are measured
                                        with 5% OCV, and the top reads the tile's view of the
                                        same corner.
LEVEL.v                                 final netlist without fill, decap and tap cells and
                                        without supply pins, for simulation and timing
LEVEL_lvs.v                             final netlist with every instance and its supply pins,
                                        for LVS
LEVEL_slow.spef, _typ.spef, _fast.spef  parasitics of the final layout
func_CORNER.sdc, shift_CORNER.sdc       constraints of both modes, one file a corner, written
                                        from the committed ones by ``flow/handoff_sdc.tcl`` and
                                        read standalone by ``flow/handoff_sdc.py`` (section
                                        Constraints)
pna_top_clock_arrival_CORNER.txt        mean register arrival of clk_smp and clk_fab, and the
                                        early and late arrival of the register that the
                                        constraints take as the reference of the budgets
pna_top_ports_CORNER.txt                the top's timing view timed at chip level against the
                                        functional budgets
pna_top_view_against_flat.txt           worst slack of each port group from the view and from
                                        flat timing of the same layout, slow and fast corners
MANIFEST                                commit, whether the tree was clean, and the SHA-256 of
                                        every file
======================================  ========================================================

The three SPEF files of a level are one extraction, made by the final stage
with the kit's nominal rules. The slow and fast files differ from the typical
one only in the ``*C_UNIT`` line of the header (1.12 PF and 0.88 PF instead of
1.0 PF), which scales every capacitance, as sign-off scales them for its
maximum and minimum RC corners. Resistances are the same in all three.

Constraints
~~~~~~~~~~~

The committed constraints count every port budget from the register nearest
the mean clock arrival. They find it with ``at_mean_arrival`` from the
sign-off command's ``sdc.tcl``, which is not part of the hand-off, and
sign-off reads them in one session for each mode and corner. ``make
handoff`` reads each level's constraints in the same way, one mode and
corner a session on the final database with that corner's parasitics from
the hand-off, and writes what they applied to ``MODE_CORNER.sdc``. Each file
is the committed one with three changes: the environment (drivers, loads and
OCV derates) is written into it, every clock is propagated, and every budget
names the clock pin of its reference register. A comment above the budgets
gives the clock's mean arrival at that corner and the register's early and
late arrival. In the tile's ``func_slow.sdc``, for example, the ADC budget
reads::

   set_input_delay -clock clk_smp -reference_pin [get_pins {u_fir/tail_i[155]_reg/CLK}] -max 5.0 [get_ports {adc_data[*] adc_strobe}]

Each corner has its own file because the nearest register changes with the
corner. On the current layout (tile R29, top T44) the files name these:

========  ========  ===============================  ===============================  ===============================
level     clock     slow                             typical                          fast
========  ========  ===============================  ===============================  ===============================
pna_tile  clk_smp   u_fir/tail_i[155]_reg            u_cic/early_q[8]_reg             u_cic/total_i[18]_reg
pna_tile  clk_scan  u_fir/tail_i[155]_reg            u_cic/early_q[8]_reg             u_cic/total_i[18]_reg
pna_top   clk_smp   u_regs/line_index[307]_reg       u_regs/ki_spacing[1]_reg         u_stream/owed[2]_reg
pna_top   clk_fab   u_ahb/hrdata[27]_reg             u_ahb/hrdata[27]_reg             u_ahb/hrdata[27]_reg
pna_top   clk_scan  u_fit/read_index[25]_reg         u_stream/cut_frames[23]_reg      u_regs/g_line[9].index[0]_reg
========  ========  ===============================  ===============================  ===============================

Read the file of a corner with the Liberty and SPEF of the same corner. The
minimum of each budget counts from the reference register's early arrival
and the maximum from its late one, as in sign-off, and the timer takes both
from the block's own tree. The pins exist only in the netlist, so the files
serve timing of the block from its netlist and SPEF.
Where the block is timed by its timing view, the budgets count from the mean
arrivals of the clock table (section Port budgets). These lie within
0.022 ns of the midpoint of each reference register's early and late arrival
(clk_fab at slow, where the small tree leaves no register closer).

The files source nothing, and ``make handoff`` checks that each one reads in
a stock OpenSTA from the hand-off and the kit alone (``flow/handoff_sdc.py``).
A fresh sta session reads the kit's standard-cell and SRAM Liberty of the
file's corner, for the top also the hand-off's ``pna_tile_CORNER.lib``, then
the level's netlist and SPEF from the hand-off, and then the file. A
``source`` of any file outside the file's own folder is refused in that
session, because ``sdc.tcl`` is installed on the machine that builds the
hand-off. The check fails on any warning or error while the file is read,
and on any port budget that differs by more than 0.0001 ns from the one that
the flow's own reading of the committed constraints applied. A budget is
taken here as the arrival that an input delay gives at its port, or the
required time that an output delay gives there, for each clock, edge and
side, so it includes the reference register's arrival. On R29 and T44 all
9,012 budgets of the twelve files came out equal to the flow's within
0.000001 ns.

``make handoff-faults``, which ``make check-faults`` runs, must see the check
fail (exit 1) on two bad inputs. The committed constraints, as the hand-off
held them before, stop at their ``source`` of ``sdc.tcl`` and lose every
budget. The written files without their ``-reference_pin`` count every
budget from the clock's edge at the port, and their budgets move by up to
1.177 ns (tile, fast) to 5.761 ns (top in shift, slow). Both fail at every
level, mode and corner.

What the views leave out
~~~~~~~~~~~~~~~~~~~~~~~~

The timing views describe the functional mode only. clk_scan has no arcs and
shift timing is not in them. The top's values are scalars measured with
sign-off's driver at every input, the tile's checks are tables over the slew
at its pins, the supply pins appear as plain inputs of zero capacitance, and
there is no power data.

The setup and hold values carry the block's own OCV. ``write_timing_model``
sets the session's derates aside (we wrote the top's view with and without
5% derates and got the same file but for its library name), so ``flow/handoff.tcl`` measures every
input's setup and hold value again the way the model writer does, with
cell and net delays derated 0.95 early and 1.05 late, and writes those
values into the view. Without derates the same measurement gave the model
writer's 472 values of the top and the 440 of the tile within 0.00001 ns
(T39). Measured in sign-off's environment, the top's values now differ from
the model writer's by up to 0.042 ns at the ADC and stream inputs and
0.085 ns at the AHB-Lite inputs, since the model writer sets the
environment's 20 and 40 fF loads aside.
The tile's view in the hand-off gets its checks the same way, and the
top's view is written against it, so an ADC or scan input that ends inside
a tile carries the tile's OCV too. That view differs from the one the top
was built and signed off with only in its setup and hold values. The delay
arcs stay nominal, because a chip-level derate applies to them as to any
cell but never to a check. The chip must therefore time the views with its
own 5% OCV, as the constraints do.

In the abstracts, the obstruction is opened round every supply pin by the
layer's minimum spacing (TopMetal2 at the top, TopMetal1 in the tile). At the
top, where nothing lies above TopMetal2, each opening also runs from the pin
to the nearest edge of the outline, so the chip's stubs from its ring can
reach the feed pins without crossing an obstruction. Every signal pin carries
antenna figures summed from the kit's LEFs over the cell pins on its net
inside the block. An input has ANTENNAGATEAREA, the sum of the gate areas it
reaches (0 where it reaches none), and an output has ANTENNADIFFAREA, the
diffusion area of its driver. An input with an antenna diode on its net
(clk_smp and clk_fab at the top, three in the tile) also has
ANTENNADIFFAREA, and the figures are given for the pin's own layer.
``make handoff`` checks both abstracts with ``flow/handoff_lef.py check``:
no supply pin shape lies under an obstruction of its layer, every TopMetal2 supply pin has an open
path to the edge, every signal pin lies on the outline as in the abstract
that the tool wrote, and every signal pin has the antenna figure of its
direction. The abstracts written before this change fail it:

=========  =============================================  ============================================
level      supply pin shapes under the obstruction        signal pins without an antenna figure
=========  =============================================  ============================================
pna_top    180 of 180                                     132 inputs, 76 outputs
pna_tile   34 of 34                                       129 inputs, 48 outputs
=========  =============================================  ============================================

To see what the timing views miss, ``make handoff`` times the top's view at
chip level (``flow/handoff_ports.tcl``) and compares each port group with flat
timing of the same database (``flow/handoff_flat.py``), in which the tiles'
netlists and parasitics are linked under the top as the project's flat timing
check links them. Both sides drive every input with sign-off's sg13g2_buf_4,
and both count every budget from the register that the top's own session
takes as the reference, late for setup and early for hold, as sign-off counts
it. These registers are named at the end of ``pna_top_view_against_flat.txt``
(``u_octave/result[103]_reg`` at slow, ``u_loop/operand_window_reg`` at fast).
Slack is against the functional budgets, worst over the group, in ns, on T40,
the routed top that the ECO of release 1.2 starts from:

============  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========
port group    slow setup  slow setup  slow hold   slow hold   fast setup  fast setup  fast hold   fast hold
              view        flat        view        flat        view        flat        view        flat
============  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========
ADC           1.402       1.401       0.238       0.237       2.827       2.826       0.065       0.065
stream in     0.346       0.346       0.670       0.670       2.594       2.593       0.220       0.220
stream out    3.431       3.430       0.369       0.366       3.862       3.861       0.123       0.122
AHB-Lite in   0.575       0.576       0.711       0.711       3.014       3.014       0.248       0.248
AHB-Lite out  4.107       4.105       0.492       0.490       4.769       4.767       0.170       0.168
scan_in       1.574       1.572       0.489       0.489       2.892       2.891       0.192       0.192
scan_out      3.069       3.068       0.629       0.627       3.737       3.737       0.206       0.205
============  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========

The view reads at most 0.003 ns more slack than flat timing at slow and
0.002 ns at fast. ``make handoff`` fails where it reads more than 0.03 ns
more, and release 1.1's views fail it: on T39 they read up to 0.096 ns more
at slow and 0.029 ns more at fast. There were three causes, and each is now
removed:

- Flat timing picked its clk_smp reference among the tiles' registers too,
  0.028 to 0.031 ns later than the view's at slow and 0.017 to 0.019 ns
  earlier at fast. The comparison now names the view's registers in a copy of
  the constraints. The project's flat timing check keeps ``at_mean_arrival``.
- The tile's setup and hold values were scalars measured with an ideal edge,
  so an ADC or scan input that ends in a tile did not see the slew of the
  top's wires (up to 0.14 ns at the tiles' scan_in pins at slow). This was
  the remainder of up to 0.039 ns at scan_in and the ADC inputs that release
  1.1's notes left untraced. Each check of the tile's hand-off view is now a
  table over the slew at the data pin (0.02 to 1.0 ns) and at the clock pin
  (0.02 to 0.5 ns). The two slews act on separate paths, so only the row and
  the column through 0.1 ns are timed and their changes are added. A full
  grid on T40's tile gave the same values within 1e-15 ns.
- The top's view was measured with an ideal edge at every pin. It is now
  measured in sign-off's environment, so each pin sees the driver's slew and
  its delay into the routed net. A chip-level timer sees only the pin's
  capacitance and adds the driver's delay once more, so
  ``flow/handoff_drive.tcl`` measures that delay at chip level and takes it
  back out: each setup value loses the late delay at its data pin less the
  early one at its clock pin, each hold value the reverse, and each arc from
  a clock pin that pin's nominal delay. At clk_smp, whose pin crosses the
  channel to the clock mux with 0.122 pF, this is 0.150 ns at slow and
  0.052 ns at fast.

Applied one after the other on T40, the fixes moved the difference (view
less flat, ns, over all groups) as follows:

==========================  ================  ================  ================  ================
after                       slow setup        slow hold         fast setup        fast hold
==========================  ================  ================  ================  ================
release 1.1's scripts       +0.001 to +0.096  -0.033 to +0.018  -0.018 to +0.029  -0.025 to +0.021
same reference register     -0.030 to +0.071  -0.062 to +0.047  +0.001 to +0.024  -0.008 to +0.004
tile checks follow slew     -0.030 to +0.071  -0.062 to +0.044  +0.001 to +0.011  -0.008 to +0.002
driver at the top's pins    -0.001 to +0.002  0.000 to +0.003   0.000 to +0.002   0.000 to +0.002
==========================  ================  ================  ================  ================

``write_timing_model`` sets the port loads aside, and in the same session the
delays computed afterwards did not get all of them back. The top's session
therefore reads its parasitics again after writing the model and before it
measures the checks.

The view is exact only for the driver that it was measured with, because its
values do not follow the slew at a pin, and clk_smp's long net moves every
clk_smp group. With every input driven by an sg13g2_buf_1, at chip level and
flat alike, the view reads up to 0.562 ns more than flat timing at slow and
0.177 ns at fast, and with an sg13g2_buf_16 up to 0.120 ns and 0.042 ns
(T40). The chip must drive each input as an sg13g2_buf_4 would, into the pin
and the environment's load (20 fF at the ADC and stream pins, 40 fF at the
AHB-Lite pins), or time the block from its netlists and SPEF. With such
drivers we suggest 0.01 ns of margin at chip level on top of what the view
shows, at both corners. The typical corner was not compared. The worst input
hold is adc2_data[5] at the fast corner, where flat timing leaves 0.065 ns.

On the current top (T44, ``make handoff``) the view reads at most 0.013 ns
more slack than flat timing in any group at either corner, the worst being
the AHB-Lite outputs' hold at slow (+0.013 ns). Its worst input hold is the ADC group
at the fast corner, 0.065 ns in flat timing.

The Liberty of the tile was not compared in the same way. The LEF was not
tried in a chip-level route or antenna check, and its openings were not
compared with the layout's own TopMetal2 shapes. The netlists were linked in
sta but not simulated or run through LVS, and the SPEF was not read by
another tool.
