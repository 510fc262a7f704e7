Mitewort-PNA design review
==========================

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it. Each row gives the
failing case, its severity, the fix that the specification now carries and
the bench run or flow run that shows the fault is gone.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Entries had no fill state. After a clear x1 = x2 = 0, so the first two
       updates of every octave added a term built from one real sample, and
       octave 14 read twice too high for hours.
     - high
     - 2-bit fill state; the first two updates after a clear only fill x1 and x2.
     - bench run ``test=octaves``
   * - R2
     - An AHB snapshot and an engine write could meet on one address of a 2P
       SRAM, which has no collision handling, and return undefined data.
     - high
     - Entry accesses wait for the engine's pass and for clears; an assertion
       in ``pna_sram_2p`` fails on a read and write of one address in one cycle.
     - bench run ``test=poll``
   * - R3
     - Loading the epoch counter mid-measurement gave octaves unevenly spaced
       samples.
     - high
     - An EPOCH write takes effect at the next boundary and clears every entry.
     - bench run ``test=octaves``
   * - R4
     - A clk_fab reset alone could corrupt or repeat a write into the running
       clk_smp domain.
     - high
     - Four-phase handshake, held words without reset, action on a rising
       request only.
     - bench runs ``test=reset_fab`` and ``test=reset_both``
   * - R5
     - Closing the loop after open-loop running fed all accumulated phase in as
       error, and the first correction outran the unwrap.
     - high
     - Error measured from the last open epoch, integrators start from the
       words in use, per-epoch word change limited.
     - bench runs ``test=loop`` and ``test=limits`` (both limits, negative
       limits and saturated errors on each word)
   * - R6
     - The fit broke when a 32-bit phase wrapped.
     - medium
     - Fit on increments modulo 2^32, a and b accumulated exactly.
     - bench run ``test=workload`` (one line wraps within the run)
   * - R7
     - On overrun a presented word was withdrawn or sent without res_last.
     - high
     - Words hold until taken; cut frames end in a marker with res_last; data
       words wrap, with -2^31 sent as -(2^31 - 1); markers are counted.
     - bench run ``test=stall``
   * - R8
     - The count of terms wrapped silently after 4.5 hours at octave 0.
     - medium
     - An entry freezes (fill state 3) when its count or sum would overflow,
       with a sticky flag.
     - bench run ``test=octaves``
   * - R9
     - a and b rounded to the phase unit leaked up to 16 units into the
       residual of line 31.
     - medium
     - a and b carry 12 fractional bits; residuals are rounded once.
     - bench run ``test=workload``, bit-exact against the model
   * - R10
     - The plan's 18 um2 per cell gave a tile at 67% instead of 54%.
     - high
     - Cell area from the flop count; tile near 1,330 x 665 um.
     - trial synthesis and the floorplan check
   * - R11
     - SRAM inputs need about 0.9 ns of hold at the slow corner against
       0.35 ns of clock-to-output; the hold budget left the delay cells out.
     - high
     - Slow corner binding; SRAM clock on its registers' leaf net; one delay
       cell per input budgeted.
     - sign-off timing of both levels, hold-buffer area script
   * - R12
     - TopMetal2 straps fed north and south never joined the tiles' vertical
       TopMetal1 pins.
     - medium
     - TopMetal2 horizontal across the die, fed west and east.
     - sign-off grid and ir at both levels
   * - R13
     - A stalled stream read the next epoch's raw phases out of the shared
       phase buffer and sent them as residuals in a well-formed frame.
     - high
     - The stream copies its words into a frame buffer of its own at t = 159.
     - bench run ``test=stall``
   * - R14
     - The clear after an EPOCH load overlapped that epoch's updates, so an
       entry in flight carried old data into the new measurement, and entry
       writes made before the boundary were erased.
     - high
     - The pass and every entry access wait from the load until the clear
       has ended; the pass then uses the new count.
     - bench run ``test=octaves``
   * - R15
     - A stall over more than one epoch left the number of markers undefined,
       and a frame whose last word was presented still got a marker.
     - medium
     - Exactly one res_last per epoch: one marker per cut or lost frame, none
       for a frame whose last word was presented.
     - bench run ``test=stall``
   * - R16
     - The deeper octave pipeline could give port A of one bank two requests
       in one cycle. A bank takes an update every six cycles and three port A
       cycles for each, so a write moved onto a later update's late read of the
       same bank sends its slices to that update's entry.
     - high
     - The specification places the early read, the late read and the write
       at port A offsets that differ modulo six, and an assertion allows one
       port A request per bank in a cycle.
     - bench run ``test=octaves``, neighbouring updates in different fill
       states (pairs 0, 6 and 12, both banks, octave 0 and the higher octave)
   * - R17
     - Registers that the next slot reloads could be read after the reload.
       An update would then take the fill state, sample, x1, count or address
       of the next one, and a pass end taken before the write stage would let
       a waiting host access reach port B before the last write.
     - high
     - The sample, fill state, x1, count and address travel with each update
       to its write, and the pass ends from the write stage.
     - bench run ``test=poll``, snapshots, slice reads and slice writes swept
       over the end of the pass on the last entry and on one written three
       updates earlier, and ``test=octaves``, the same over the end of passes
       without a higher octave, neighbouring fill states and overflow at the
       last two updates
   * - R18
     - A register beside an SRAM data pin can stand 360 um from the macro's
       clock pin, outside that pin's clock leaf, so hold between the macro
       and these registers depends on the leaf that clocks them. Two delay
       cells per SRAM input would be needed instead of the one budgeted.
     - medium
     - The leaves of these registers are held to the SRAM clock pin's arrival
       within about 0.1 ns, or two delay cells per input are budgeted. The top
       stays under 10% of hold buffers either way.
     - flat timing at the fast corner and the hold-buffer script, a timing
       check that no bench run can see
   * - R19
     - A running flag that the other domain's reset clears at once fed several
       registers of the local domain. An rst_fab_n fall just before a clk_smp
       edge could leave the crossing serving with no request passed on, which
       holds ahb_hreadyout low for good. An rst_smp_n fall before a clk_fab
       edge could give a one-cycle ERROR.
     - high
     - Each flag passes a two-stage synchronizer of the local clock, and only
       its output reaches logic.
     - the reset-crossing check (``make reset-crossings``), which fails on the
       earlier structure
   * - R20
     - A transfer sampled by the first or second clk_fab edge after rst_fab_n
       rose ended with OKAY and was dropped, since the slave's logic was still
       in reset.
     - medium
     - A register that the rst_fab_n port clears directly refuses such a
       transfer with the two-cycle ERROR.
     - bench run ``test=reset_fab``, a write of OFFSET_WORD at the second edge
       and transfers at the first and third
   * - R21
     - The schedule started from the release of rst_smp_n, so the ADC strobes
       fell in any of the four slots and the output latency was 160 to 163
       cycles, a different one after each reset.
     - high
     - The top starts the schedule from the first adc0 strobe after reset,
       which puts the strobes in slot 3 when adc0 is strobing at the
       release.
     - bench run ``test=reset_smp``, eight resets released against all four
       strobe phases, each with latencies of 137 and 160 cycles
