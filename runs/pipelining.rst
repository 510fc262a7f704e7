Pipelining and Booth multipliers
================================

The first placement (P1, P2) showed that the RTL, not the placement, set the
worst paths. We pipelined the three worst units and let synthesis build
Booth multipliers, then placed both levels again with ``make -C flow tile
top``.

- FIR: the operand multiplexer's output and the coefficient are registered,
  and the 16 x 16 product is split into two registered 16 x 9 partial
  products with a stage of its own to add them. The FIR outputs still arrive
  well before t = 30.
- Loop: schedule decodes come from registers one cycle early, the 44-bit
  error is registered, the clamp compares run side by side against bounds
  computed at t = 101, and the adds are carry-select. Lane 1's word lands at
  t = 112 and freq_valid stays at t = 115.
- Fit: three-term sums use a carry-save row and the 37-, 53- and 62-bit adds
  are carry-select.
- The top's schedule counter is its own register, so every decode starts at a
  flop, and the mixer's slot select comes from a register.

==========================  =========  =========  ==========  ==========
placed figure               P1 tile    P3 tile    P2 top      P4 top
==========================  =========  =========  ==========  ==========
setup WNS clk_smp (ns)      -6.084     -2.315     -12.167     -10.734
setup TNS clk_smp (ns)      -855.9     -269.2     -6858.8     -3705.7
hold WNS clk_smp (ns)       -0.413     -0.415     -0.463      -0.441
logic cells                 29,468     25,535     42,011      44,529
cell area (um2)             418,687    396,033    674,766     696,167
==========================  =========  =========  ==========  ==========

The bench passes all eleven runs bit-exactly after every change, with loop
latency 137 and output latency 160 unchanged. The top now sits close to its
size limit (44,529 of 45,000 cells).

The worst paths are now elsewhere. In the tile the FIR's partial products
lead (``u_fir/coefficient_low[1]_reg`` to ``u_fir/partial_low_i[23]_reg``,
-2.315 ns), followed by the mixer's operand fan-out to four multipliers, the
NCO, the CIC and the CORDIC. At the top the stream's output multiplexer
leads::

  Startpoint: u_stream/next_word[3]_reg
  Endpoint: u_stream/res_data[7]_reg
                                     -10.734   slack (VIOLATED)

It reads ``frame[next_word]``, a 26-way 32-bit multiplexer on a binary
pointer with a large fan-out. A one-hot or registered select fixes it. Next
come, as measured in a placement of the same RTL before Booth multipliers,
the octave engine's sample select (-6.81 ns), register readback of the
rounded a word through a 44-bit add (-6.69 ns), the fit's operand path
(-5.93 ns), the loop's clamp (-3.19 ns) and the residual (-2.59 ns). Timing
repair has not been run in the flow yet.

The mutant runs on this RTL and the extended bench reach 26 of 30 over all
modules and 18 of 20 in control logic at the top, and 30 of 30 and 19 of 20
at the tile. The survivors and why no port shows them:

- top 7: port A's read data is used only after an engine read, never after a
  write, so the written word on A_DOUT is never seen.
- top 15: the inverted clock loads tile 3's frequency words in the middle of
  the freq_valid cycle, while the top holds them steady.
- top 19: bit 3 of a tap number below 32 never decides whether it is below 16
  (equivalent).
- top 31: snapshot_ready copies a register that is reset, so it is zero from
  the first edge of any reset.
- top 101: the configuration sequencer runs on to addresses that the tiles
  ignore.
- top 110: closing_3 copies a reset register, and every register that reads
  it is still in reset.
- tile 94: in epoch 0 the early even-tap run overlaps the history clear,
  which holds the SRAM port, so it adds no product.

Not run: timing repair, clock trees, routing.
