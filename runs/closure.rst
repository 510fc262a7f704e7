Timing repair, clock trees and the first routed tile
====================================================

The placed reports of the pipelining record (P3, P4) had no timing repair,
and most of their worst paths were chains of ``sg13g2_buf_1`` that
``repair_design`` builds on every net with more than eight loads. The tile's
worst FIR path spent 2 ns in five of them::

  u_fir/coefficient_low[1]_reg/Q  0.313
  u_fir/fanout1826/X (buf_1)      0.329
  u_fir/fanout1825/X (buf_1)      0.523
  ...
  u_fir/partial_low_i[23]_reg/D   9.097 arrival, -2.315 slack

We added ``repair_timing -setup`` before the last legalisation (P5, P6),
then gave the high-fanout operands register copies in the RTL and split the
top's long units over more cycles without moving any port event (P7, P8).

=========================  ========  ========  ========  ========  ========
placed, slow corner        P3 tile   P5 tile   P7 tile   P4 top    P8 top
=========================  ========  ========  ========  ========  ========
setup WNS clk_smp (ns)     -2.315    +0.003    -0.069    -10.734   -1.187
setup TNS clk_smp (ns)     -269.2    0         -7.0      -3705.7   -13.7
setup WNS clk_fab (ns)     -         -         -         +2.781    +1.653
logic cells                25,535    25,535    24,883    44,529    34,938
=========================  ========  ========  ========  ========  ========

P7 and P8 also time the scan enable and test mode, which the flow now leaves
free with a 1.0 ns budget so that their nets are buffered (the first routed
tile had 203 ns slews on every SCE pin). The tile's worst path at P7 is that
budget's reset bypass into the CIC. P8's worst paths end at the stream's
CUT_FRAMES counter from the res_ready port (-1.187 ns), then a few fit and
residual paths within 0.1 ns. The sample select into the octave engine was
worse than -2 ns in some placements of intermediate RTL; it stays a
watch item.

RTL changes behind P7 and P8, each checked by the bench's sixteen runs with
unchanged figures:

- Tile: the FIR keeps its coefficient as radix-4 Booth digits, one copy per
  multiplier; each mixer multiplier has its own sample copy; the NCO decodes
  its run start a slot ahead and adds with a parallel-prefix adder; CIC and
  CORDIC flags are copied per lane.
- Fit and loop: two two-stage 17 x 33 multipliers shared by the fit and by
  the loop's two lanes; rounded a and b words registered when a and b load.
  pna_fit went from 15,413 to 11,686 cells, pna_loop from 6,090 to 3,856.
- Octave engine: early and late reads of an entry, one carry-save squarer,
  sum and count added in halves, writes of the changed slices only
  (10,945 to 7,193 cells).

Clock tree of the tile (C1)
---------------------------

The tree builder gave a mean register arrival of 2.065 ns at the slow
corner; five spaced ``sg13g2_buf_4`` at the root brought it to 2.695 ns
against the 2.7 ns target. The SRAM clock pin hangs on a leaf of seven
pins that also clocks its interface registers. One gated root had 16 loads
and was split in two. After the tree, with repair at both corners::

  slow  setup clk_smp   WNS   -0.152 ns  TNS    -27.234 ns
  slow  hold  clk_smp   WNS    0.123 ns
  fast  hold  clk_smp   WNS    0.048 ns

First routed tile and its sign-off run (R1)
-------------------------------------------

The tile of P5 was routed with the flow of this record: no global-route
overflow (Metal2 59%, Metal3 56%), no router violations after 64
iterations, antennas repaired to zero in the router's check. Its own
extracted report gave +0.851 ns setup at the slow corner and -0.232 ns hold
at the SRAM's write data; sign-off's timing, which extracts afresh, passed
all 42 slack items. The full sign-off run failed, which showed these
defects of the flow, each since fixed:

- Root-chain buffers and their nets had the same names, which Yosys and
  Verilator refuse (rtl, structure, equiv, crossings, power, ir).
- The chain buffers sat on one spot, so four of their nets had no wire
  (parasitics). They now stand 6 um apart.
- The scan enable had no buffer tree (electrical: 3,949 pins over the slew
  limit), and one gated clock root drove 16 loads.
- The ECO's reroute broke antenna rules on seven scan_in nets at new hold
  buffers (antenna). Routing now repeats antenna repair until clean.
- The ECO's detailed route could not read back the router's own patches on
  SRAM pins (DRT-1010) and, run after an in-session extraction, left 92,755
  violations, since extraction drops those patches. The ECO now reads the
  routed SPEF and reroutes every net on a macro pin along with the touched
  ones.
- A schedule assertion in the octave engine fired at the first edge of the
  gate-level run that starts from all ones (gatesim). The reset
  synchronizer now asserts its output with its port.
- The LEF-to-GDS stream, DRC and LVS passed.

Routed tile of P7 and its sign-off run (R2)
-------------------------------------------

The tile of P7 went through the tree (C1), routing and the ECO with no
router or antenna violations. The ECO rerouted 1,547 nets and needed two
antenna rounds. Its extracted report gave +0.232 ns setup and +0.109 ns hold
at the slow corner. ``signoff run signoff/pna_tile.toml`` passed 26 checks
(slack, clocks, electrical slew and fanout, parasitics, antenna, DRC, LVS,
IR, power, gate-level simulation, equivalence, crossings, mutants, coverage
among them) and failed three:

- structure: 16 bits of cfg_data are never read (every tile setting is 16
  bits); they are now listed under ``[[allow]]`` with that reason.
- electrical, port_buffers: 48 ports met logic directly. Placement now
  runs ``buffer_ports``.
- record: the run was not yet recorded in ``runs/signoff.csv``.

========================================  ============  ==============
figure, from the sign-off report          measured      target
========================================  ============  ==============
setup slack, func, slow (ns)              +0.085        >= 0
hold slack, func, fast (ns)               +0.063        >= 0
hold slack, shift, fast (ns)              +0.063        >= 0
clock latency, mean (ns)                  2.653         2.7
clock skew (ns)                           0.353         <= 0.5
IR drop                                   0.078%        <= 1.8%
power, workload (mW)                      33.0          -
utilisation (cells, macro)                69.6%         -
========================================  ============  ==============

Tile with port buffers, recorded sign-off run (R3)
--------------------------------------------------

With ``buffer_ports`` in placement the tile placed at -0.165 ns (P9) and
left the tree at -0.265 ns (C2, slow corner); routing and the ECO were
clean. ``signoff run signoff/pna_tile.toml --record`` passed 27 checks,
structure and port buffers among them, and wrote ``runs/signoff.csv``. One
check fails::

  FAIL  slack  41 of 42 items passed
    setup/func/slow_1p08V_125C: -0.15374 ns, freq_offset[13] to
    offset_word[13]_reg/D; 31 of 8481 endpoints miss, by 1.43 ns in all

The misses are input ports into their first register: 5.0 ns of the
budget, the new port buffer, and the wire from the east edge. The flow's
ECO saw +0.036 ns on the same database, because it reads the nominal
extraction, while sign-off takes 1.12 times its capacitance at the slow
corner. The next run gives the ECO a setup margin that covers the
difference. Hold passes at every corner and mode (+0.063 ns), the mean
clock latency is 2.674 ns, skew 0.343 ns, IR drop 0.077% and power
33.0 mW.

Scan shift simulation
---------------------

``checks/scan_shift/run`` on the routed tile (R3) and on the placed top of
P8 with the routed tile's netlist::

  SCAN SHIFT PASS: pna_tile, 8 chains of 519 to 526 flops
  SCAN SHIFT PASS: pna_top, 8 chains of 3006 to 3042 flops

Each chain gave the pattern back after exactly its length in cycles. Before
the RTL fix of the tile resets in shift, every top chain failed, because
the top's tile reset registers carry chain data and cleared the tiles.

The project's other two checks on the current RTL: ``checks/four_state/run``
passed (no unknown control output after both resets together, rst_smp_n
alone and rst_fab_n alone, 48 s), and ``checks/netlist_latency/run`` on the
routed tile's netlist and the top's synthesized netlist (152,702 cells)
measured loop latency 137 and output latency 160 cycles, as specified
(213 s).

Not yet run: the top's clock tree, routing and sign-off. The top's tree
stage stops because the octave SRAMs' interface registers sit behind gates
and multiplexers after the octave rework, where the leaf search for their
clock pins does not look.
