The ECO of release 1.2
======================

Release 1.2 adds STATUS bit 20 and the ID 0x504E_4102 as a functional ECO on
release 1.1's routed top (specification, section ECO of release 1.2). The
stage runs ``flow/eco_patch.py`` on the routed netlist of T40 and the patched
RTL's synthesis, and ``flow/eco_status.tcl`` on T40's final database.

The patch
---------

The patch is the same on the route stage's netlist and on the final one
(``reports/eco_patch.txt``)::

    changed endpoints 3
      u_regs/response_value[0]_reg/D <- patch eco_status_net_0
      u_regs/response_value[1]_reg/D <- patch eco_status_net_30
      u_regs/response_word[20]_reg/D <- patch eco_status_net_58
    registers added 1
      clock u_regs/cut_sticky_reg from leaf clknet_3_3_0_clock_tap_spine3_registers_out_span_2_out (3 sinks before)
      scan u_regs/cut_sticky_reg between u_regs/ki_offset[26]_reg and u_regs/kp_offset[25]_reg
    gates added 73
    gates removed 72

Synthesis maps the read multiplexer of the new pna_regs differently from
release 1.1's, so the new cones of ID bits 0 and 1 and of STATUS bit 20 meet
few routed nets of equal value below the response registers. The patch
copies them nearly whole, 73 gates, and the 72 gates of the old cones go.

Failed runs
-----------

X1 ran the stage on T40's route-stage database, before its closure rounds,
to try the routing part early. It routed 305 nets again without a
violation, but sign-off's equivalence failed::

    fail registers: 1 of 8411 registers' next states differ from the synthesised netlist: u_regs.response_word[20]_reg

The patch had taken, for CUT_FRAMES bit 20 in the new cone, a routed net
that equals it except when bits 0 to 19 are all high, since it also reads
the counter's carry. No uniform pattern of the 16,384 met that case. The
patch now draws a quarter of its 65,536 patterns uniformly and the others
with each source high at a probability of 1/8, 1/64 or 7/8, and matches a net
only where both cones also read the same sources. It then takes
``cut_frames[20]`` itself, and equivalence passes. X1 also buffered every
patch net over 0.5 ns of estimated slew, 25 buffers, for a cells_added of
100 against the target of 98; the bound is now the flow's 1.0 ns.

X2, the first run on T40's final database, was stopped at routing once X1's
equivalence had failed.

X3, with the fix, passed equivalence, frozen, crossings and routing, but
missed setup by 0.350 ns into ``response_value[1]`` and broke the kit's
fanout limit of eight at 16 pins:

::

  eco_status_31/X (sg13g2_and4_1)    0.100 pF   0.520 ns slew   0.558 ns
  eco_status_30/Y (sg13g2_a22oi_1)   0.087 pF   1.152 ns slew   1.175 ns
  u_regs/response_value[1]_reg/D                          slack -0.350 ns
  fail fanout/func/slow_1p08V_125C: 16 pins over; worst u_regs/place12203/X 12 (at most 8)

The last gate of the cone stood 280 um from its register, since each new
cell went to the mean of its neighbours and a routed net counted at its
driver, here the octave engine's ``entry_done``. Every load of the patch had
also taken the nearest routed net of its value, 12 of them one buffer of the
register select. A routed net now counts at its pin nearest the changed
registers, the gate that drives a changed register is placed beside it, and
each load of the patch takes a net of its value with room under the fanout
limit. The patch's nets are buffered from 0.75 ns of estimated slew.

X4 was stopped when X3's sign-off showed the fanout misses. X5 met every
limit but two:

::

  u_regs/_1701_/Y (sg13g2_nor2_1)    0.183 pF   2.310 ns slew   2.057 ns
  u_regs/response_value[0]_reg/D                          slack -0.422 ns
  fail fanout/func/slow_1p08V_125C: 1 pins over; worst u_regs/place11870/X 9 (at most 8)

The fanout rule had steered a load of the patch onto the register select's
nor2_1, which drives its buffer tree, and the routed select net whose eight
loads were all needed kept a ninth, the buffer that isolates the new load.
The patch is now found twice, the second time with the removed gates' loads
free, so that a load takes the buffered net that its removed gate used, and
a buffered net comes before a gate's.

X6, the first run with the patch found twice, routed its 305 nets without a
violation and then stopped with ``invalid command name "}"`` at a line past
the end of its script: the script file had been edited for the next rule
while the run still read it, and make deleted the routed database. The rule
that X6 lacked came from X5's sign-off: a routed net whose loads were all
needed still took the isolating buffer as a ninth load. Over the fanout
limit, the routed loads nearest the new ones now join them behind that
buffer.

X7
--

X7 ran at commit 7214bc9, from the patch to the GDS in 36 minutes. The patch
has the same 73 gates, the same 72 removed gates and the same register as
before. The new register joins scan chain 3 between ``kp_offset[12]`` and
``kp_offset[14]`` (1,053 flops) and the leaf
``clknet_3_3_0_clock_tap_spine3_registers_out_span_2_out`` (three sinks
before). Before routing, twelve nets were buffered for slew or fanout, among
them ``u_regs/net11870``, whose new load and one routed load went behind
the buffer, and one delay cell went ahead of the new register's SCD. The
route took 305 nets again and ended with no violation, and the antenna
repair added ten diodes.

A partial sign-off of X7 (``--only`` frozen, equiv, structure, crossings,
placement, antenna, slack, electrical, corners, parasitics, clocks, goals,
grid, size, macros) passed 14 checks; goals reported only the bench figures
that the partial run did not measure:

::

  PASS  frozen       7 of 7 items passed
  PASS  equiv        6 of 6 items passed
  PASS  electrical   19 of 19 items passed
  PASS  slack        36 of 36 items passed
  pass cells_added: 87 (at most 98)
  pass cells_removed: 72 (at most 74)
  pass nets_rerouted: 568 (at most 750)

==========================  ==========  ===========
figure                      T39 / T40   X7
==========================  ==========  ===========
setup, every corner (ns)    0.000       0.000
hold, slow (ns)             +0.262      +0.258
hold, typical (ns)          +0.166      +0.155
hold, fast (ns)             +0.096      +0.091
port skew (ns)              0.435       0.427
clock slew (ps)             121.4       121.3
standard-cell area (um2)    1,077,815   1.0781e6  
cells added / removed       -           87 / 72
nets routed again           -           568
==========================  ==========  ===========


X8, the signed-off ECO
----------------------

One ``make signoff`` at commit 8ca054e, from an empty build folder, rebuilt
release 1.1's levels (R27 and T41, with T39's recorded figures), ran the ECO
on T41 as X8 and signed it off. X8's patch and frozen figures equal X7's::

    SIGNOFF PASS pna_top_eco: 31 passed; not applicable: rebuilt, faults, record

==========================  ================================
figure                      X8
==========================  ================================
cells added / removed       87 / 72, none resized or moved
nets routed again           568
hold, slow / typ / fast     +0.258 / +0.155 / +0.091 ns
flat hold, fast             +0.048 (func), +0.028 (shift) ns
hold buffers, top / total   5.53% / 2.97%
power, workload             169.3 mW
port skew, clock slew       0.427 ns, 121.3 ps
mutants caught              27 of 30 and 19 of 20
coverage                    99.84% lines, 99.50% branches
==========================  ================================

The project checks on X8's netlist and patched sources (``make checks-eco``)
all pass: four-state, netlist latencies of 137 and 160 cycles on 170,468
cells, scan shift (8 chains of 3,122 to 3,157 flops), flat timing, clock
tree and hold buffers, and each failed on its bad input. At 8ca054e,
``--release`` on pna_top_eco failed only its record check, since the
committed ``runs/signoff.csv`` had no row for pna_top_eco::

    error run: runs/signoff.csv has no row for pna_top_eco: run once with --record, and commit it

Commit ae25371 adds the recorded rows of this run, and there ``--release``
gives ``SIGNOFF PASS`` for pna_tile (30 checks) and pna_top_eco (32
checks).

What was not run on X7
----------------------

The full sign-off of X7, its recorded run and ``--release`` were not run,
and X7's figures above come from a partial sign-off. X8 repeated X7 with
the same figures and ran all of them.
