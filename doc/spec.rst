Mitewort-PNA specification
==========================

Mitewort-PNA measures the phase noise of a frequency comb against a reference
comb. Four 12-bit ADCs at 34 MS/s digitize the beat between the two combs.
Each of four identical tiles takes one ADC, mixes six comb lines down to
zero frequency, filters and decimates them, and gives each line's unwrapped
phase once per epoch. The top fits a common offset and spacing to the 24
phases, closes the comb-lock loop by returning two frequency words to the
tiles, streams 26 words per epoch to the east, and keeps second-difference
variance sums of those 26 channels over 15 octaves of averaging time in SRAM
for readback over AHB-Lite.

The design has two levels. ``pna_tile`` is hardened once and placed four
times (``u_tile0`` to ``u_tile3``, south to north). ``pna_top`` holds the top
logic, the ten accumulator SRAMs and the four tile macros. What is seen at the
ports and registers is specified in the interface document; this document
gives the arithmetic, the schedule and the physical plan.

Main sizes
----------

=========================  =============================================
item                       value
=========================  =============================================
lines per tile (LINES)     6, set once in ``pna_pkg``
lines in all               24
channels                   26 (a, b, then residuals r_0 to r_23)
stream words per epoch     2 + 4 x LINES = 26
epoch                      512 cycles of clk_smp, 128 ADC samples
octaves                    15 (0 to 14)
accumulator entries        26 x 15 = 390, 160 bits each
SRAMs                      one 1P 256x32 per tile, ten 2P 256x32 at the top
=========================  =============================================

LINES may be 6, 7 or 8, and every unit takes its counts from the package.
Trial synthesis put the tile at 25,760 cells with eight lines and 24,910 with
six, against a plan of 19,000, so six lines were chosen. Most of the tile's
logic (multipliers, sine tables, CORDIC) is per lane and not per line, which
is why the saving is small. The examples below are for six lines.

Number formats
--------------

All arithmetic is two's complement and wraps modulo the stated width unless a
saturation is named. ``>>>`` is an arithmetic shift (floor division by a power
of two).

=======================  ==========  =========================================
quantity                 bits        meaning
=======================  ==========  =========================================
ADC word                 12 signed   -2048 to 2047
NCO phase accumulator    32          turns x 2^32
frequency word f         32          turns per sample x 2^32
line index n_k           16 signed   comb line number of line k
sine table value         12 signed   -2047 to 2047
mixer output I, Q        24 signed
CIC state                36          wraps
CIC output (FIR input)   16 signed
FIR output               24 signed
CORDIC angle             24          turns x 2^24, wraps
phase unit               -           2^-16 turn
tile phase               32          unwrapped, phase units, wraps
fit coefficient C_ij     32 signed   value C / 2^30 (Q2.30)
a, b                     44          phase units x 2^12, wraps (12 fractional bits)
stream word              32 signed   phase units, wraps; -2^31 is sent as -(2^31 - 1)
loop gain K              32 signed   see the loop section
=======================  ==========  =========================================

The marker word 0x8000_0000 (-2^31) never occurs as data. A common or residual
word that rounds to -2^31 is sent as -(2^31 - 1).

Clocks, resets and modes
------------------------

clk_smp (136 MHz, 7.352 ns) comes from the ADC clock generator at four times
the ADC rate, so each ADC sample has four clk_smp cycles. clk_fab (100 MHz,
10.0 ns) is the AHB-Lite fabric clock and is asynchronous to clk_smp.
clk_scan (25 MHz, 40.0 ns) is the tester's shift clock.

At the top each functional clock passes a ``pna_clock_mux`` that selects
clk_scan while ``test_mode`` is high. In shift mode every register of both
domains, the tiles included, shifts on clk_scan. Capture is not a signed-off
mode.

While test_mode and scan_en are both high, the rst_smp_n port drives the
tiles' reset pins directly, because the top's tile reset registers are scan
flops and carry chain data while the chains shift.

With test_mode high and scan_en low both domains run on clk_scan, and the
reset ports act on the registers directly, bypassing the synchronizers and
the tiles' own reset register. The design then works as in functional mode,
except that the tiles' p reads 0 in the cycle that begins at the first rising
edge of clk_scan at which rst_smp_n is sampled high, and the top's schedule
runs one cycle behind the tiles. The top does not wait for an adc0 strobe in
test mode. freq_valid then reaches the tiles at their
t = 116, and the new frequency words are first used by the group that starts
at t = 137 (a loop latency of 141 cycles). The bench's test-mode run checks
this.

rst_smp_n and rst_fab_n are active low. Each domain has one
``pna_reset_sync`` at the top: asynchronous assertion, release after two
rising edges of its clock. The port clears both stages, and the output is the
second stage alone, so the port reaches only the stages' reset pins and never
a data input. While ``test_mode`` is high the synchronizer is
bypassed and the port drives the registers directly.

Each domain also sees the other domain's reset as a running flag: a second
``pna_reset_sync`` whose asynchronous input is the other reset port, followed
by a ``pna_sync`` of two stages on the local clock, which the local reset
port clears, so that the flag is back by the time the local synchronizer
releases. Only the ``pna_sync`` output reaches logic, and test mode bypasses
it as it does the synchronizers. The reset
synchronizer's output falls the moment the other port falls, and if it fed
several registers directly they could see that fall on different sides of a
clock edge and disagree (a crossing that is busy and has no request, for
example, which would hold ahb_hreadyout low for good). Through the extra
stages the flag changes only at local clock edges. It falls at the second
local edge after the other port falls, however short the pulse, and rises at
the fourth local edge at which the other port is high.

The tiles get the synchronized clk_smp reset through one register at the top
and one register at the tile's east edge, so a tile sees a synchronous reset
two cycles after the top logic does. Every tile register is reset by it except
the SRAM and the held sample.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

Each reset port must stay low for at least 30 ns, that is three clk_fab
periods and just over four clk_smp periods. The synchronizers catch any shorter pulse,
but the tile's registered reset and the FIR and accumulator clears need two
clean edges of clk_smp with the reset low. The bench applies both resets at
exactly 30 ns, alone and together.

What each reset does
~~~~~~~~~~~~~~~~~~~~

=======================  =====================================================
reset                    effect
=======================  =====================================================
rst_smp_n alone          Clears every clk_smp register of the top and the
                         tiles. Registers take their reset values (interface
                         document). ADC strobes are ignored, res_valid is low
                         and res_ready is ignored. The AHB slave ends with ERROR
                         every access that clk_smp had not answered when the
                         port fell, and every access up to the fourth clk_fab
                         edge at which the port is high, and withdraws a request
                         in flight. After release the tiles clear their
                         FIR history in the first 256 cycles of epoch 0, and the
                         top clears all 255 addresses of both banks in 255 cycles.
rst_fab_n alone          Clears the AHB slave and the clk_fab side of the
                         crossing. An access in flight is abandoned: if the
                         clk_smp side had already taken the request it completes
                         once and is not repeated, otherwise it never happens.
                         The clk_smp side keeps running; measurement, stream and
                         loop are not disturbed.
both                     Both of the above. Nothing crosses until both have
                         been released.
=======================  =====================================================

While rst_fab_n is low, ahb_hreadyout is high and ahb_hresp is OKAY, as
AHB-Lite requires of a slave in reset. The slave's own logic leaves reset
through its synchronizer, at the second rising edge of clk_fab at which
rst_fab_n is high, so a transfer whose address phase is sampled by the first
or the second of these edges can't be served. It gets the two-cycle ERROR
response, and a write has no effect. One register of the slave, which the
rst_fab_n port clears directly, gives that response. The constraints bound
this release to 7.352 ns like the other reset paths. At the edge that releases
it the master drives IDLE, as AHB-Lite requires during reset, so the
register's input equals its reset value there. From the third edge on,
transfers are served as usual.

After rst_smp_n the slave answers ERROR to every transfer whose address phase
is sampled by one of the first four rising edges of clk_fab at which rst_smp_n
is high, since the running flag rises only at the fourth. From the fifth edge
on, register accesses are served, and entry accesses wait for the post-reset
clear.

Epoch timing
------------

Every tile and the top run the same 512-cycle schedule, started by reset and
aligned to the strobes of adc0. Let R be the first rising edge of clk_smp at
which rst_smp_n is sampled high (test_mode low). The top's reset synchronizer
releases in the cycle that begins at edge R + 1. The top then holds the tiles
in reset until it has seen an adc0 strobe, so that the schedule starts at the
same point of the ADC's sample period after every reset at which adc0 is
strobing. A register of the top registers adc0_strobe. For the first strobe
that it registers, high at the port in the cycle that begins at edge S
(S >= R + 1), the top's tile reset registers release in the cycle that begins
at S + 4, the tiles' own reset registers at S + 5, and the tile's cycle
counter p reads 0 in the cycle that begins at edge S + 5. So the strobe at
S + 4, and every fourth cycle after it, falls in slot 3, the nominal strobe
slot. If no strobe is registered in the cycles that begin at R + 1 to R + 4
(the ADC is stopped), the tiles are released as if S were R + 5, and the
strobes of an adc0 that starts later fall in whichever slot they meet. The top
keeps a counter of its own that runs with p and reads p = 510 in the cycle
that begins at S + 3. p counts 0 to 511 and round again. Cycle p of an epoch
is sample slot p mod 4 of sample p / 4.

Every ADC samples on the same clock, so adc1 to adc3 are expected to strobe
in the same cycles as adc0. An ADC whose strobe comes in another slot still
works with a fixed latency, one to three cycles longer (below).

The tile registers adc_data and adc_strobe at its west edge. A sample whose
strobe is high at the port in cycle c is held in the sample register from
cycle c + 1, and the mixers take the held sample in the first slot-0 cycle at
or after c + 1. The nominal strobe cycle is slot 3 (p mod 4 = 3), which gives
the shortest latency; a strobe in slot 0, 1 or 2 waits one to three cycles
longer. Since the schedule is aligned to adc0, that slot is the same after
every reset at which adc0 is strobing. All latencies below count from the
nominal strobe of the last sample of an epoch (p = 507), which is cycle t = 0.

A group of four cycles that registers no strobe sets the sticky
*strobe missing* flag and reuses the held sample. A group that registers two or
more sets the sticky *strobe extra* flag and keeps the last. The held sample
register has no reset and loads on every strobe, also in the last cycles
before the tile leaves reset, so a strobe there gives sample 0 of epoch 0.
The first group after reset, port cycles p = -4 to -1, which give sample 0,
is not checked; a missing or extra strobe in p = 0 to 3 sets its flag. When a
flag event and a clear
command fall in one cycle, the event wins.

Schedule from the epoch-closing strobe
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's schedule begins at epoch 0's closing strobe, and no event of the
table runs before it.

=====  =================================================================
t      event
=====  =================================================================
0      closing strobe at the west port (p = 507)
1-4    closing sample mixed (lane 0 line s in slot s, lane 1 line LINES/2 + s in slot s)
<= 16  CIC outputs of all lines
<= 30  FIR outputs of all lines
51+k   tile output of line k (k < LINES): phase_valid, phase_line = k, phase_data
52+k   tile word in the top's transport register beside the tile
53+k   line k of every tile written into the phase buffer
61     fit starts; coefficients and line indices are read
<=100  a and b of the epoch ready
101    loop reads CTRL, words, gains and limits
115    freq_valid with both words at every tile's east port
133    first sample group whose accumulator step uses the new words
137    first mix with the new words (loop latency)
144    octave engine pass starts (256 after an EPOCH load)
159    stream frame buffer loaded
160    first east-edge word, res_valid high with word a (output latency)
185    26th word with res_last, when res_ready stays high (159 + WORDS)
<=308  last write of the octave engine pass (<=420 after an EPOCH load)
512    next closing strobe
=====  =================================================================

Loop latency is 137 cycles (limit 400) and output latency 160 cycles (limit
448). Both are fixed: nothing in the path waits for a handshake, and the
strobes of adc0 fall in slot 3 after every reset at which adc0 is strobing.
A tile whose ADC strobes in slot 0, 1 or 2 instead would see 140, 139 or 138
and 163, 162 or 161 cycles from its own strobe, the same after every such
reset.

Tile
----

Data flows west to east. Two mixer lanes each serve LINES/2 lines, one per
slot, so every line is mixed once per sample. Lane 0 takes lines 0 to
LINES/2 - 1 in slots 0 to LINES/2 - 1, lane 1 takes the rest. With six lines
slot 3 is idle. With eight lines lane 1 runs one cycle behind lane 0, which
lets the two lanes share the CIC output stage; nothing changes at the ports.

NCO bank
~~~~~~~~

Each line k has a 32-bit phase accumulator acc_k and a frequency word f_k.
Sample j of line k is mixed with acc_k(j), and afterwards
acc_k(j+1) = acc_k(j) + f_k(j). Accumulators and words reset to zero.

On freq_valid the tile forms f_k = offset + n_k x spacing (low 32 bits, n_k
sign-extended) for every line with one shared multiplier. The new words are
used first in the accumulator step of the group that starts at t = 133, so
the first sample mixed with a phase that contains them starts at t = 137. A
freq_valid that arrives at another time takes effect 18 cycles after it,
rounded up to the next group start. A second freq_valid before the first has
taken effect restarts the wait, and the newer words win.

Sine and cosine come from a quarter-wave table of 256 entries,
T[i] = round(2047 sin(2 pi (i + 0.5) / 1024)). With u = acc[31:22],
quadrant q = u[9:8] and index i = u[7:0]:

=====  ===============
q      sin(u)
=====  ===============
0      T[i]
1      T[255 - i]
2      -T[i]
3      -T[255 - i]
=====  ===============

and cos(u) = sin(u + 256 mod 1024).

Mixers
~~~~~~

With ADC sample x: I = x cos(u) and Q = -(x sin(u)), both exact 24-bit
products. The measured phase is then the input's phase less the NCO's.

Each of the four multipliers has its own copy of the sample, so no select and
no shared operand wire sits in front of the products. The copies load at the
end of slot 3 from the value that the held sample register takes at the same
edge, and they also load in every cycle of reset, because the first cycle
after reset is slot 0 and mixes the sample held then. The NCO delivers
cos(u) and -sin(u) as the six radix-4 Booth digits of the table value. A
negative value only turns the sign of each nonzero digit, so no negation
carry follows the table.

CIC
~~~

A second-order CIC with decimation 64 and differential delay 1 runs on I and
Q of every line (12 channels), with the integrator state rotating with the
slots. Per channel and sample:

``s1 = s1 + u`` then ``s2 = s2 + s1`` (36 bits, the new s1 is used).

After samples 63 and 127 of each epoch, the combs run on s2 (any structure
that gives the same output, such as integrate and dump, is equivalent):
``c1 = s2 - s2_prev``, ``c2 = c1 - c1_prev``, and the CIC output is
``c2 >>> 19`` in 16 bits. The gain is 64^2 = 2^12 and abs(u) < 2^22, so
abs(c2) < 2^34 and the output always fits.

We number the CIC outputs of a line from reset: m = 2e for the one after
sample 63 of epoch e, and m = 2e + 1 for the one after sample 127.

FIR
~~~

The FIR has 32 taps, decimates by 2 and is symmetric, h_i = h_(31-i):

=====  ======  =====  ======  =====  ======  =====  ======
i      h_i     i      h_i     i      h_i     i      h_i
=====  ======  =====  ======  =====  ======  =====  ======
0      13      4      -41     8      -647    12     -2633
1      48      5      291     9      454     13     -1215
2      -17     6      234     10     1374    14     5964
3      -144    7      -434    11     -120    15     13257
=====  ======  =====  ======  =====  ======  =====  ======

The taps sum to 32768, so the DC gain is one before the shift, and the sum
of their magnitudes is 53772. The output of epoch e is

``y(e) = (sum over i of h_i x(2e + 1 - i)) >>> 8``

in 24 bits, where x(m) is the CIC output m and x(m) = 0 for m < 0. The bound
53772 x 2^15 / 2^8 < 2^23 shows the output always fits.

The tap history of each line is 32 words {I[15:0], Q[15:0]} in the tile's
RM_IHPSG13_1P_256x32 macro behind ``pna_sram_1p``, at address
``32 k + (m mod 32)``. The FIR keeps one partial sum per line for I and one
for Q. In the first half of epoch e it reads the even taps 2 to 30 of every
line, x(2e - 1), x(2e - 3) ... x(2e - 29), 15 reads a line, and adds h_i x.
When x(2e) arrives after sample 63 it is written, and in the second half the
FIR reads the odd taps 1 to 31, x(2e), x(2e - 2) ... x(2e - 30), 16 reads a
line with x(2e) among them. When the epoch-closing output x(2e + 1) arrives
only h_0 x(2e + 1) is left, one multiply-accumulate per line, and
x(2e + 1) is written over x(2e - 31), which is no longer needed. The macro is
thus busy 31 LINES read cycles and 2 LINES write cycles per epoch (186 and
12 with six lines), in a fixed schedule
in which the single port never sees two requests at once.

Each multiply takes the tap as its eight radix-4 Booth digits, with a copy
for the I and one for the Q multiplier, and forms two partial products of
four rows that are added in the next cycle.

After reset the history is cleared: the tile writes zero to all 256 words in
cycles p = 0 to 255 of epoch 0, and the even-tap reads of epoch 0 are skipped
(their sum is zero). Tile status bit 0 is high during the clear. The first
CIC output is written after p = 256, so the clear always ends first.

CORDIC
~~~~~~

A vectoring CORDIC turns (I, Q) of each line into an angle, one line per
cycle, pipelined. x and y are 27 bits and z is 24 bits (turns x 2^24).

Start: if I < 0 then x = -I, y = -Q, z = 2^23, else x = I, y = Q, z = 0.

Sixteen iterations, i = 0 to 15, with the old x and y on the right:
if y >= 0 then x = x + (y >>> i), y = y - (x >>> i), z = z + A_i, else
x = x - (y >>> i), y = y + (x >>> i), z = z - A_i, where
A_i = round(atan(2^-i) / (2 pi) x 2^24):

==  =======  ==  ======  ==  =====  ==  ====
i   A_i      i   A_i     i   A_i    i   A_i
==  =======  ==  ======  ==  =====  ==  ====
0   2097152  4   166669  8   10430  12  652
1   1238021  5   83416   9   5215   13  326
2   654136   6   41718   10  2608   14  163
3   332050   7   20860   11  1304   15  81
==  =======  ==  ======  ==  =====  ==  ====

The line's wrapped phase is ``w = (z + 128) >> 8`` in 16 bits
(phase units). The CORDIC gain (1.647) grows x to at most 2^24 x 1.65, which
27 bits hold.

Unwrap
~~~~~~

Per line the tile keeps the previous wrapped phase w_prev (16 bits) and the
unwrapped phase P (32 bits), both zero after reset. The first phase after
reset is measured from zero, so status bit 3 usually sets in epoch 1 and is
cleared by the host before measurement:
``d = (w - w_prev) mod 2^16`` taken as signed, ``P = P + d``,
``w_prev = w``. A step with abs(d) > 2^14 (over a quarter turn) sets the sticky
tile status bit 3, because the unwrap is then near the end of its range.

Tile registers
~~~~~~~~~~~~~~

``pna_tile_regs`` holds n_k for the tile's lines (cfg_addr k, data[15:0]) and
takes the clear command (cfg_addr 63, data bit 0), which clears status bits 1
to 3. Other addresses are ignored.

Top
---

Gather
~~~~~~

Each tile's phase output is registered once beside the tile's east edge and
written into the phase buffer (24 words) at line ``LINES x tile + k``. The
buffer of the previous epoch's raw phases (24 words) is kept beside it for the
fit. Both are flip-flops. Two more registers hold the common words A and B.
They take the high bits of a and b in the first cycles of the residual pass,
before the first residual is written back, and add the rounding bit in the
cycles after, so the stream and the octave engine read both words from
registers.

Fit
~~~

The fit works on increments, so a line's phase may wrap any number of times.
With phase_k the raw phase of line k (0 to 23) and prev_k that of the last
epoch:

- ``d_k = (phase_k - prev_k) mod 2^32``, signed
- ``dS0 = sum d_k``, ``dS1 = sum n_k d_k`` (exact)
- ``da = (C00 dS0 + C01 dS1 + 2^17) >>> 18``, ``db = (C10 dS0 + C11 dS1 + 2^17) >>> 18``
- ``a = (a + da) mod 2^44``, ``b = (b + db) mod 2^44``

The C_ij are Q2.30, so da and db carry 12 fractional bits below the phase
unit and are accumulated exactly. For a least-squares fit of phase = a + b n
the host writes C as the inverse of [[N, sum n], [sum n, sum n^2]]; with line
indices centred on zero C00 is about 1/24 and C01 and C10 are near zero, and
every entry fits Q2.30. Only the low 62 bits of each product reach a and b,
so the hardware may drop the rest.

In the first epoch after rst_smp_n (epoch 0) every d_k is taken as zero, so
a and b start from zero and prev_k is loaded. The stream words are

``A = round(a) = ((a + 2^11) >> 12) mod 2^32`` and likewise B, and the
residuals are

``r_k = (((phase_k << 12) - a - b n_k) mod 2^44 + 2^11) >> 12 mod 2^32``

with -2^31 sent as -(2^31 - 1). Each residual is formed at
full precision and rounded once, and written back in place into the phase
buffer.

The fit has two 17 x 33 multipliers, which the loop and the residuals also
use. Each takes two cycles: the Booth rows are reduced to a carry-save pair in
a register, and one add resolves it, so a product is ready two cycles after
its operands. The fit reads two lines a cycle in t = 61 to 72. It registers
the words as read and then their increments, because the gather lies beside
the tiles and far from the multipliers. The sums are then multiplied by the
coefficients in 16-bit chunks, three of dS0 and four of dS1, and added onto
``a x 2^18 + 2^17``, so the new a is the top 44 bits of that total. a, b, A
and B all load at t = 87. The loop's operands are in the multipliers in
t = 103 to 106 and those of the residuals (n_k and b) in t = 109 to 120.

Loop
~~~~

Two PI filters steer the offset word from a and the spacing word from b. With
the loop open the words are the host's OFFSET_WORD and SPACING_WORD registers.
Each epoch at t = 101 the loop unit runs once for each word:

- open: ``word = host word``, ``integ = word``, ``held = a`` (resp. b)
- closed: ``e = sat32((a - held) mod 2^44 as signed)``,
  ``integ = integ + ((e Ki) >>> 28)``,
  ``target = integ + ((e Kp) >>> 28)``,
  ``word = word + max(-LIMIT, min(LIMIT, target - word))``, all 32-bit
  modulo, with LIMIT, ``target - word`` and the bounds taken as signed

The loop closes when CTRL bit 0 is seen high at t = 101. The error is then
measured from a and b of the last open epoch, and the integrators start from
the words in use, so closing is bumpless. LIMIT_OFFSET and LIMIT_SPACING bound
each epoch's change of a word. The host keeps LIMIT_OFFSET + max|n_k| x
LIMIT_SPACING at or below 2^23, so that no line's phase step per epoch changes
by more than a quarter turn (a change of 2^23 in f moves a line's phase by
2^23 x 128 / 2^32 = 1/4 turn per epoch) and the unwrap keeps up.

Both words go to all four tiles in one cycle, t = 115, every epoch. The two
lanes run side by side, each on its own fit multiplier, which takes the error
against the 16-bit halves of Ki and then of Kp. The exact (e K) >>> 28 is the
high half's product plus the low half's product >>> 16, taken >>> 12. Each
lane's new word is ready at t = 113.

The FIR's group delay of about 7.75 epochs sits inside the loop, so the loop
gain per epoch must stay small. With Kp = 1,677,722 and Ki = 3,355 (a gain of
about 0.05 per epoch) the loop locks about 30 epochs after closing; larger
gains overshoot.

Line indices
~~~~~~~~~~~~

The host writes LINE_INDEX registers. A written value takes effect at the
next epoch boundary (t = 0) for the top's fit and residuals and for the
tiles: the top sends all LINES indices of each tile on that tile's
configuration bus in t = 1 to LINES, every epoch.

Stream
~~~~~~

At t = 159 the 26 words of the epoch (A, B, r_0 to r_23) are copied into the
stream's own frame buffer, so a stall never lets the next epoch's raw phases
reach the stream. The buffer is a shift register that moves up by one word
whenever a data word is presented, so the next word is always at its head and
the output needs no wide multiplexer. At t = 160 word A is presented when the
stream is idle. After a transfer the next word or marker, if any, is presented
in the next cycle.
Once res_valid is high, res_data and res_last hold until res_ready takes the
word. A word transfers in a cycle in which res_valid and res_ready are both
high at the port.

Every epoch gives exactly one res_last on the stream:

- a whole frame of 26 words, res_last on the 26th, or
- a cut frame: some data words, then the marker 0x8000_0000 with res_last, or
- a lost frame: the marker alone with res_last.

The rule acts when a new frame is loaded at t = 159 while the stream is still
busy with an older one:

1. A word that is presented stays presented until it is taken.
2. If the older frame's last word has been presented, that frame ends
   normally and needs no marker.
3. Otherwise the older frame is cut: after the presented word, if any, one
   marker with res_last closes it, and its other words are dropped.
4. A frame that was loaded but of which no word was presented yet is lost: it
   is replaced in the buffer, and one marker is owed for it.
5. Markers go out in epoch order ahead of the new frame, which then starts
   with word A.

The rule is applied after the transfer, if any, of the load cycle t = 159.
The CUT_FRAMES counter counts every marker when it is transferred. While clk_smp is in reset
res_valid is low. Markers not yet sent, the cut frame's included, are
counted to 255 and then saturate.

Octave engine
~~~~~~~~~~~~~

The engine keeps, for channel c (0 to 25: A, B, r_0 to r_23) and octave k
(0 to 14), an entry of 160 bits in five 32-bit slices:

=======  ===========================================
slice    content
=======  ===========================================
0        x1, the newest sample of the octave
1        x2, the sample before it
2        sum[31:0]
3        fill[1:0] in bits 31:30, sum[61:32] in bits 29:0
4        count of terms
=======  ===========================================

Each slice lives in one SRAM of the bank. Channel c lives in bank c mod 2 at
address ``15 (c >> 1) + k``, so each bank holds 13 x 15 = 195 entries and
has room for 17 x 15 = 255 at eight lines.
Banks are two groups of five RM_IHPSG13_2P_256x32 macros behind
``pna_sram_2p``; port A serves the engine and the clear, port B the AHB
slave.

The epoch counter EC gives the schedule. In the pass for an epoch, octave 0
of every channel is updated, and octave k >= 1 is updated when
EC mod 2^k = 2^(k-1) - 1. The conditions for different k exclude each other,
so a pass makes at most 52 updates, and samples of octave k are 2^k epochs
apart. EC increases by one after every pass, and wraps at 2^32.

An update with sample s (the channel's word of the epoch) does:

=====  =======================================================================
fill   update
=====  =======================================================================
0      x1 = s, fill = 1
1      x2 = x1, x1 = s, fill = 2
2      ``d2 = (s - 2 x1 + x2) mod 2^32`` signed, ``q = d2^2``; if
       sum + q > 2^62 - 1 or count = 2^32 - 1 then fill = 3 and the sticky
       overflow flag is set, else sum = sum + q, count = count + 1,
       x2 = x1, x1 = s
3      nothing (the entry is frozen)
=====  =======================================================================

A cleared entry is all zero. The first two updates after a clear only fill
x1 and x2, and terms are added from the third on.

The pass starts at t = 144 and holds both banks from its first read to its
last write. It starts one update every third cycle, in the order octave 0 of
channels 2p and 2p + 1, then their higher octave if the epoch has one.
Consecutive updates use alternate banks, so each bank takes an update every
six cycles. An update reads its entry twice on port A, early for x1 and x2
and late for the sum, fill state and count, and then writes only the slices
that change, so a frozen entry is not written at all. Each macro's read data
goes straight into a register beside its pins (``a_read_word`` and
``b_read_word`` in ``pna_sram_2p``), which loads every cycle on the macro's
own ungated clock. A second register per slice, after the bank select, holds the word for
the engine, so a word read in cycle r is used from cycle r + 3.

For an update that starts in cycle s the stages are:

======  ===========  ========================================================
cycle   port A       work
======  ===========  ========================================================
s + 1   early read   sample taken from the phase buffer
s + 3                x1 and x2 into the read registers of slices 0 and 1
s + 4   late read    second difference d2
s + 5                d2 folded to its magnitude, sample and x1 set aside
s + 6                partial products and four compressor rounds (17 rows
                     to 4), slices 2 to 4 into their read registers
s + 7                three more rounds with the old sum as a fifth row (5
                     rows to 2)
s + 8                lower 32 bits of the sum and lower 16 bits of the count
s + 9                upper 31 bits of the sum (bit 62 flags an overflow) and
                     upper 16 bits of the count
s + 10               decision: fill state and the slices to write
s + 11  write        changed slices written
======  ===========  ========================================================

The depth of each stage follows from the clock. The square of a 32-bit
difference is 17 rows of 63 bits, which six rounds of 3:2 compressors reduce
to two. We take the partial products and four rounds in one cycle and the
last two rounds in the next, where the old sum joins as a fifth row at the
cost of one more round. The sum is 62 bits, so its
carry-propagate addition is split at the slice boundary into two chains of 32
and 31 bits, and the 32-bit count is split into halves beside them. No stage
has more than four compressor rounds or one carry chain, and the SRAM's read
data meets no logic before its first register.

Port A of a bank sees the early read at s + 1, the late read at s + 4 and the
write at s + 11, that is 1, 4 and 5 modulo 6. Since the updates of a bank
start six cycles apart, these offsets must differ modulo 6. The write follows
the decision directly. One cycle earlier, at s + 10, it would meet the late
read of the update two slots later, which starts at s + 6. The other bank's early read, late read and write
fall at 4, 1 and 2 modulo 6 on the same timeline, so each bank has its own
address and strobes.
The engine asserts that a bank's port A is never claimed by two stages in one
cycle, and ``pna_sram_2p`` that a read and a write never reach port A
together.

Every pipeline register loads once per update at a fixed offset and so holds
its value for exactly three cycles, until the next update reloads it. Values
needed longer travel with the update instead: the sample and x1 go to the
write registers through registers of their own, slice 3 as read (fill state
and sum[61:32]) is held for the decision, and the address, bank and
last-update flag move through four update records. The read registers of
slices 0 and 1 load only from early reads, those of slices 2 to 4 only from
late reads, so the two banks of a slice share one read register for the
engine. The early read of one update and the late read of the one before fall
in the same cycle on different banks, so each group has its own bank select.
The AHB snapshot has one register per slice after its own bank select.

A pass of 52 updates (26 channels with a higher octave) starts its last
update at t = 297 and ends with its write at t = 308, so it holds the banks
for 165 cycles. Without a higher octave it has 26 updates and ends at
t = 230.

AHB entry accesses wait while a pass, a clear or a pending epoch-counter load
is in progress. The pass ends in the cycle of its last write and the wait
ends after it, so the engine's reads and writes never share a cycle with an
AHB access. The engine asserts that port B of a bank is used only while its
port A is idle. The interface document gives the host's waits in cycles.

Clears
~~~~~~

After rst_smp_n the engine writes zero to all 255 addresses of both banks in
the first 255 cycles after the top leaves reset. A write to EPOCH takes
effect at the next epoch boundary (t = 0): EC takes the written value, and a
clear of the same kind runs in t = 1 to 255. The pass of the epoch that has
just closed then starts at t = 256 instead of 144 and uses the new count. It
takes its last sample at t = 410 and ends with its last write at t = 420,
well before its residuals leave the phase buffer at t = 565. STATUS bit 0 is
high during any clear, bit 1 while a load waits for its boundary.

AHB-Lite slave and crossing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The AHB slave runs on clk_fab. Every register and entry lives in clk_smp, so
every access crosses as a held word with a four-phase handshake
(``pna_cdc_word`` with ``pna_sync``):

1. The slave loads the held word (write flag, address, write data) and then
   raises req.
2. The clk_smp side acts on a rising edge of its synchronized req, does the
   access, loads the response word (read data, error) and raises ack.
3. The slave sees ack rise, takes the response, ends the transfer and drops
   req.
4. The clk_smp side sees req fall and drops ack. The slave starts no new
   request until it has seen ack fall.

The held word also carries the register file's decode of the address, that
is the register and line-index groups and the word index in two one-hot parts.
The slave forms it on clk_fab, so the read multiplexer on clk_smp is steered
straight from registers.

Held words have no reset. A reset on either side can only withdraw a request:
the clk_smp side acts on a rising req only, and the slave raises a new req
only after ack has fallen. HREADYOUT is low from the data phase until the
response arrives. A register access takes 8 to 12 clk_fab cycles, counted
from the edge that samples its address phase to the edge that ends its data
phase. An entry access that does not wait takes up to three clk_fab cycles
more, six for a slice-0 read (interface document, accumulator entries), and
longer when it waits for the engine.

Clock gating and scan
---------------------

Clock gates (``pna_clock_gate``, the kit's sg13g2_slgcp_1 with its test
enable on scan_en) sit in front of every register group that updates less
than once per sample: the CIC combs, FIR partial sums, CORDIC pipeline and
unwrap state in the tile, the phase buffers, fit, loop, residual and stream
buffer registers, octave engine and configuration registers at the top.

There are eight scan chains. Chain i runs from scan_in[i] on the south edge
through segment i of tile 0, 1, 2 and 3 (tile scan_in on its south edge,
scan_out on its north edge), then through the clk_fab flops of top segment i,
which lie at the north end beside tile 3, and down through its clk_smp flops
to scan_out[i]. Each tile segment ends in a lockup latch placed at the tile's
scan_out pin, so that the long wire back from the segment's last flop is timed
over a full cycle and only the latch's own delay falls in the half cycle after
it opens. A lockup latch separates clk_smp and clk_fab registers wherever a
chain crosses, at the entry to the clk_fab flops and again on the way back to
clk_smp. No chain ends on a synchronizer's first stage. Tile segments are about 560 flops and chains about
2,900. The scan ports stand in the RTL of both levels, with the outputs tied
low; the flow replaces flops and stitches the chains.

Floorplan
---------

The tile is a 2:1 rectangle, wide east-west, at 54% starting utilization, so
its core area is (cell area + 49,490 um2 of SRAM) / 0.54. The plan took
4,500 scan flops at 63.5 um2 and 14,500 other cells of about 10 um2, that is
430,000 um2 of cells and a core near 1,330 x 665 um. The six-line tile came
to 3,767 flops and 418,700 um2 of cells at synthesis, so the core is
(418,700 + 49,490) / 0.54 = 867,000 um2, built as 1,317 x 661 um. The SRAM
(416.64 x 118.78 um, pins on its bottom edge) sits flush with the north edge
near the middle, pins facing south toward the FIR. Mixers lie at the west
edge, the CORDIC and unwrap at the east edge. Signals use Metal1 to Metal5.
The grid uses Metal5 (horizontal) and TopMetal1 (vertical), with the supply
pins on the TopMetal1 straps and Metal5 straps over the SRAM's Metal4 pins.

The top stacks the four tiles along the west edge, R0, with channels under
30 um. A column of rows 14.4 um wide between the die's west edge and the tiles
holds the buffers of the ADC ports, beside the tiles' ADC pins, because a tile
leaves no horizontal track for a wire to cross it. East of the tiles runs a
logic spine 480 um wide. The plan sized it at 300 um for about 430,000 um2 of
cells, and the top came to 632,000 um2 at synthesis and about 715,000 um2 in
the spine after the clock tree, so the spine was widened to keep it below
60% with room for hold buffers. The gather registers
sit beside each tile, the fit and loop at mid-height and the AHB slave and
crossings at the north end, with the AHB pins on the north edge over the
spine. East of the spine the ten 2P SRAMs (702.83 x 136.97 um, pins
on the bottom edge) form one column of five facing pairs, bank 0 and bank 1
of one slice in each pair, with 170 um between the two for that slice's
datapath and the wires to both SRAMs' pins. The 67 cells of each SRAM's wrapper, its
64 read-data registers among them, are placed and held before global
placement in the rows along the macro's pin edge. Each goes to the free site
nearest the mean position of the macro pins on its nets of at most four pins,
which are its data nets, and the registers take three rows (16.8 um each,
against a pin pitch of about 10 um) and stand at most 25.4 um from that mean.
A read-data pin then drives about 80 um of wire at most, well inside its
64 fF. The gaps between pairs, where the
SRAMs' backs face, have no rows, so that no logic is placed behind an SRAM
and reaches the spine over it on TopMetal1 alone. The top is placed in the
placer's routability- and timing-driven modes. Each middle pair channel
passes 550 to 585 nets to the spine through its west end, so the top's
global route derates Metal3 by 25% and Metal4 and Metal5 by 5%, against half
and 15% in the tile. Over the SRAMs only Metal5 runs across and TopMetal1
up and down: their abstract leaves gaps in Metal2 and Metal4, which the top
obstructs but for a 1 um band at the pin edge, and TopMetal1's tracks lie
3.28 um apart, its minimum width and spacing. The
stream registers sit in the middle pair's channel at the east edge. Orientation is R0 or MX only. The first estimate of the die is about
2,500 x 2,820 um, and the outline follows the tile size after trial synthesis.
The top routes signals up to TopMetal1, and TopMetal2 carries horizontal power
straps across the die, fed at their west and east ends, which join the tiles'
vertical TopMetal1 supply pins in a macro grid.

Static IR drop is 3% per rail for the hierarchy, shared as 1.8% in a tile and
1.2% at the top, since the drops add.

Clock tree
----------

clk_smp enters at the west edge between tiles 1 and 2, crosses the channel
to the clock mux at the spine's centre and feeds a trunk up and down the
spine. Each insertion target is read as the mean clock arrival and each skew
budget as the allowed spread around it. The top's tree delivers about 2.4 ns
to each tile's clock pin and the tile's own tree adds 2.7 ns, so tile
registers see 5.1 ns from the port. The top's registers are delayed to the
same 5.1 ns, and each SRAM is clocked from the leaf net of its interface
registers. Skew budgets are 0.5 ns inside a tile and 0.8 ns across tiles and
top. clk_fab has its own small tree at the north end.

At the top, clk_smp's tree is built from the floorplan. A chain from the mux
that the tiles and the top share sets the common delay, and then a root
buffer drives two branches, each a two-level balanced tree of buf_16 running
up and down one edge of the spine in a gap between TopMetal1 supply straps.
The tiles' branch ends in a buffer beside each tile's clock pin, five buffers
and about 1,200 um from the mux for every tile. The top's branch ends in a
tap at each of the spine's four bands and in each of the five pair channels,
also five buffers from the mux. Below each tap one buffer drives the region's
clock gates and one its registers, and each SRAM has a buffer of its own for
its A_CLK and B_CLK pins. The tree builder builds the clusters below these
buffers and below every clock gate. A gated branch whose registers lie in more
than one pair channel reaches each channel through a buffer in the spine at
the channel's mouth, so that no clock net has to cross the SRAM column.

The tree builder does not balance these groups against each other, since a
gate's registers come later than a tap's by the gate and its own tree. The
tree stage therefore measures every group's mean arrival at the slow corner
and adds chain buffers at its input, in up to three rounds, until each group
is within about one step (0.12 ns) of the latest. Each SRAM's group is aimed
at the mean of its interface registers instead, in one more round after the
others, since the groups that hold those registers can still move in the
last one. Chains at the tiles' branch and the top's branch then bring the
tile clock pins and the top's register mean to their targets.

Clock nets above the leaves are asked onto Metal5 and TopMetal1, the layers
that cross the SRAM column, but the router lowers a net where that range is
full, and the leaves route on Metal2 to Metal4. The tree stage therefore
estimates every clock net with Metal3's resistance and capacitance. On the
same tree, the Metal3 estimate put the register groups within 0.28 ns of
each other relative to their routed arrivals, where an estimate on Metal5
and TopMetal1 had left 0.49 ns. A gated branch with long wires, such as the
squaring registers' behind ``u_total_gate``, then gets fewer balance
buffers than a branch beside its tap (record Clock wires at the tree stage).

The targets are met on placement parasitics, and the Metal3 estimate comes
out later than the extracted routes, by 0.435 ns at the tile clock pins and
0.34 ns at the top's registers. The tree stage therefore aims the tile clock
pins at 2.875 ns and the top's register mean at 5.40 ns, for about 2.44 and
5.1 ns after routing. Chain buffers come in steps of about 0.12 ns, so each
mean can land up to half a step from its target. In shift mode clk_scan drives both trees from their muxes, so the
clk_fab tree is aimed at the same delay after its mux as the clk_smp tree; it
then sits about 0.4 ns before the clk_smp registers in the functional mode.
The clk_scan port has a buffer at its pin and repeaters at most 600 um apart
to the two muxes. A leaf net's sinks lie within a box of 200 um half
perimeter, and each leaf that the tree builder left wider is split under
buffers of its own.

The routed ECO repairs timing on the extracted routes and leaves the tree as
the tree stage built it. At the top it runs three rounds, each on the last
one's extraction, the third for hold alone to 0.03 ns.

Timing and hold plan
--------------------

Setup is judged at slow_1p08V_125C with 5% OCV derates, scan flops and clock
gates in, and uncertainty of 0.22 ns on clk_smp, 0.30 ns on clk_fab and
1.0 ns on clk_scan. Hold is judged at the slow and fast corners with 0.05 ns.

Port budgets count from the mean clock arrival at the port registers: ADC
input 3.3 ns, stream output and res_ready 3.0 ns, AHB input 5.0 ns and output
4.5 ns. Every tile output comes from a register and every tile input goes to
a register, so the wire between a tile and the spine has most of a cycle.

Crossings between clk_smp and clk_fab are bounded by
``set_max_delay -ignore_clock_latency`` of one clk_smp period with
``set_false_path -hold``, never by clock groups.

The 2P SRAM's clock-to-output is about 5.3 ns at the slow corner, so its read
data goes straight into a register beside its pins (``a_read_word`` and
``b_read_word`` in ``pna_sram_2p``), clocked from the macro's own leaf, and the
bank select follows in the next cycle.
SRAM inputs need about 0.9 ns of hold at the slow corner and 0.36 ns at the
fast one, against a clock-to-output of about 0.35 ns, so the slow corner
binds. Each SRAM's clock pins have a buffer of their own, aimed at the mean
arrival of the SRAM's interface registers. A register beside a data pin can
stand 360 um from the macro's clock pin, and at the tree stage the interface
registers arrived -0.028 to +0.102 ns from their SRAM's clock pin (run T39),
at the edge of the 0.1 ns that would keep one delay cell per input enough.
Two delay cells per hold-checked SRAM input (860 inputs, about 27,000 um2)
therefore stay budgeted; the routed top used 64 (run T39). Hold buffers, those delay cells
included, stay under 10% of standard-cell area per level and in total.

The implementation times the functional mode. Shift-mode hold between the
two trees, which the functional mode takes as crossings, is repaired in the
top's routed ECO with clk_scan added to the functional constraints for that
repair. Each tie cell drives at most eight pins near it.

RTL freeze
----------

The RTL is frozen at commit c9c2b2c, the last change that the first full pass
of both levels called for: the reset synchronizer's output without the raw
port, which sign-off's crossings check failed on. A later change to the RTL
needs a reason from a report, a review or a failing test, written in its
commit and in the runs record.

The octave engine was changed once after the freeze. On the routed top of
run T24, setup was met only by clock skew: the slice 0 SRAMs' B clock pins
stayed at 4.198 ns, since their read paths had 0.089 and 0.163 ns of slack,
and the bank 2 write registers were delayed to 5.856 ns for the paths from
the square into them, so that all clk_smp pins spread over 1.658 ns against
0.8. Each SRAM's read data now has a register beside its pins, and the
square and the sum addition take two more cycles (section Octave engine).

ECO of release 1.2
------------------

Release 1.2 adds one flag and a new identifier. Software that watches the
stream's health could only poll CUT_FRAMES and compare it with the last value
it read. STATUS bit 20 is now a sticky flag that every marker sets, the same
event that increments CUT_FRAMES, and a STATUS write with bit 20 set clears
it. A marker in the cycle of the clear wins, so no event is lost. ID reads
0x504E_4102. Ports, latencies (137 and 160 cycles), the schedule and every
other register are as in release 1.1 (the interface document gives both
releases).

The change is made as a functional ECO on release 1.1's routed top and not by
a rebuild. A rebuild would place, clock and route all of the top again for a
change of a few dozen gates, and every figure that release 1.1 signed off
(clock spread, hold, IR drop, the port windows that chip integration already
has) would have to be closed again. The ECO keeps the tiles, the clock tree,
the power grid, the place of every cell that it does not remove and the wires
of every net whose pins do not change, and sign-off's frozen check shows it.
The ECO is release 1.2's layout (run X8, commit 8ca054e). The current source
carries the same change in its RTL, and its layout was built anew with the
reset repairs, so the ECO's scripts run only at that commit.

Patch
~~~~~

Release 1.1's RTL, model, testbench, cases and flow scripts stay as they are,
so that ``make top`` still builds release 1.1's database. The patches in
``eco/`` are applied by make to a copy of the sources under ``build/``:

- ``pna_stream`` gives the counter's clock-gate enable, a marker taken on
  the stream, as the output ``marker_sent``, and ``pna_top`` takes it to
  ``pna_regs``.
- ``pna_regs`` holds the flag in ``cut_sticky``, returns it in STATUS bit 20
  and has the new ID value.
- The model predicts bit 20 and the new ID, and the stall run checks bit 20
  after cut frames, its clear, a write with bit 20 low, a clear one cycle
  before, in and after the cycle of a marker, a marker held over a reset, and
  the reset value. The runs that read ID check the new value.

The patched bench fails on release 1.1's RTL in the six runs that read ID or
bit 20 (``make eco-old-rtl``).

How the patch is found
~~~~~~~~~~~~~~~~~~~~~~

No tool computes a functional patch, so ``flow/eco_patch.py`` finds it. The
patched RTL is synthesized with release 1.1's script and settings, and both
netlists, the routed one and the new one, are simulated on the same 65,536
patterns at every register output, macro output and input port, with
scan_en and test_mode low. A quarter of the patterns is uniform, and in the
others each source is high with a probability of 1/8, 1/64 or 7/8. An input
of a register, macro or clock gate whose value differs between the two is a
changed endpoint, and a register of the new netlist that the routed one
lacks is new. Each changed cone is copied gate by gate from the new netlist
until every input meets a routed net that has the same value on every
pattern and whose cone reads the same sources. A net that differs from a
constant on fewer than 64 patterns is not matched. Routed gates left without
loads are removed, and the patch is then found once more with their loads
counted as free. Among routed nets of equal value, each load of the patch
takes one with room under the kit's fanout limit of eight, then one that a
buffer drives, then the nearest. Equivalence in sign-off then proves the
ECO's netlist against the new RTL's, register by register.

The new register becomes a scan flop. It is stitched ahead of the nearest
flop of a clk_smp run in the register unit whose own scan source is a clk_smp
flop of that unit too, so no lockup latch is needed, and it is clocked from
the nearest leaf that clocks only registers of the unit's own clock, with
fewer than eight sinks and within the tree's 200 um leaf span.

Each new cell is placed at the mean of its neighbours, a routed net counting
at its pin nearest the changed registers, and the gate that drives a changed
register beside it. ``flow/eco_status.tcl`` applies the edits to release
1.1's final database, legalizes the new cells with every other cell locked,
and repairs only the patch's own nets: a buffer at the driver of a patch net
whose estimated slew exceeds 0.75 ns, a buffer beside the driver of a routed
net for its new loads (and for as many of its routed loads as the fanout
limit needs) where the net breaks the flow's 1.0 ns slew bound or the limit,
sizing of the patch's gates where an endpoint misses setup by 0.1 ns, and
delay cells ahead of an endpoint of the patch that misses 0.1 ns of hold at
the fast corner. The nets whose pins changed lose their
wires and are routed again incrementally, fill cells go back into the gaps,
and the final stage and stream-out of release 1.1 write the ECO's database,
netlist, extraction and GDS in ``build/pna_top_eco``.

Targets
~~~~~~~

The ECO's own targets bound sign-off's frozen figures. They were set from the
patch before the first ECO run and are not loosened after one. On release
1.1's routed netlist at the route stage the patch has a cone of 74 cells (73
gates and the new register), changes the inputs of three registers
(``response_value[0]``, ``response_value[1]`` and ``response_word[20]``, the
read data of ID bits 0 and 1 and of STATUS bit 20), leaves 72 routed gates
without loads, and changes the pins of 74 new and 277 routed nets.

==============  =====  ==================================================================
figure          bound  derivation
==============  =====  ==================================================================
cells_added     98     the cone's 74 cells, two delay cells at each of the patch's eight
                       endpoints (16), and eight for slew buffers and antenna diodes
cells_removed   74     the old cones hold the same functions as the new one, so no more
                       gates than the cone's
cells_resized   0      no routed cell is sized
cells_moved     0      every routed cell is locked while the new ones are legalized
nets_rerouted   750    about twice the nets whose pins change (74 + 277 + 24 of repair),
                       for the neighbours that the detailed router moves
==============  =====  ==================================================================

Fill cells are not counted in these figures, and they are placed again in
every gap that the ECO leaves.

Verification
------------

The testbench drives ``pna_top`` at its ports in twelve runs and checks every
stream word, register read and bus response against the reference model. The
tile has no bench of its own. Its mutant runs use the same bench with the
mutants placed in ``u_tile0``.

Eight lines
~~~~~~~~~~~

The signed configuration has six lines, so the mixers' lane 1 never runs
behind lane 0 in the bench's runs. ``make lines8`` builds the bench with
LINES at 8 and cases that the model writes at that size, and runs the
bench's list without limits, whose case the model cannot write at eight
lines, and with one more run, reset_sample. That run starts every ADC with a
large sample 0 and resets the design once at each of the four strobe gaps.
The mixers take sample 0 while the tiles are still in reset, and the other
cases start from zero there, so a lane-1 operand that misses it after reset
shows only in this run. The octaves run fails at eight lines, because its
case waits for the octave pass by six-line cycle counts, and stays in the
check as a listed miss, which the check requires to fail until its case
is laid out again.

CIC rounding points
~~~~~~~~~~~~~~~~~~~

The RTL builds the CIC in integrate-and-dump form. Both integrators restart
with each block of 64 samples, and a block whose sums end at s1 and s2 leaves
the carry 64 s1 - s2 for the next output of its line (``total_i``, ``total_q``
and ``block_i``, ``block_q`` hold s1 and s2). The output drops the low 19 bits,
so an error in the carry shows only when that output lies near a rounding
step. The limits run therefore moves a few ADC samples until ten outputs lie
on a step. The points sit in blocks where the words come from the host, so
that the mixer gains do not depend on the samples and the sums are linear in
them. Eight points lie in epochs 2 and 3, before the loop closes, and give
each tile one upper and one lower point, with every path and side in two
tiles. The tile's mutant runs change tile 0 alone, so two more points in
epochs 36 and 37, after the loop has opened again, give tile 0 the lower point
on I and the upper point on Q as well.

=====  ==========================  ==============  ================================
side   next output and s2          s1              a carry bit that shows
=====  ==========================  ==============  ================================
upper  0 modulo 2^19               -1 modulo 2^13  s2 bit stuck at 1, s1 bit at 0
lower  -1 modulo 2^19              0 modulo 2^13   s2 bit stuck at 0, s1 bit at 1
=====  ==========================  ==============  ================================

Bits 0 to 18 of s2 and 0 to 12 of s1 move the carry by less than one output
step, and at these points each of them, stuck at the value that the table
gives for the side, moves the next output by exactly one. A copy of the RTL
with any one of these bits stuck at 0 or 1 in the carry, on either path, fails
the limits run, also when only tile 0 has the fault. An error at the two late
points reaches the stream about six epochs later, through the FIR's central
taps (frames 42 and 43), so the limits run must go on past epoch 44.
``make carry-reach`` builds that copy with each of the 128 stuck bits in
tile 0 in turn and fails if the limits run misses any of them.

Mutants that no port can see
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A few mutants of the sign-off draws, and of a tile draw with seed 2, survive
every run. Each changes a register or a macro pin inside the design, but we
found no legal use in which the change reaches a port, so we count them as
equivalent and the bench does not try to kill them. A mutant drawn again at
another place must be argued afresh.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - level
     - mutant
     - why no port sees it
   * - top
     - A_REN of ``pna_sram_2p`` held high, so a port A write also reads
     - The macro then puts the written word on A_DOUT, and ``a_read_word``
       holds it in the second cycle after the write. The engine's shared read
       registers load from ``a_read_word`` only in the second cycle after a
       port A read of that bank, and port A takes one request a cycle, so the
       bank was not written in the cycle of that read. A written word is
       therefore always replaced by a read before a shared register takes
       it. This relies on an EPOCH load and a pass start
       never falling in one cycle, which the schedule keeps apart (t = 0 and
       t = 144).
   * - top
     - ``u_word_gate`` of tile 3 with its clock inverted
     - The offset and spacing registers then load at the falling edge inside
       the freq_valid cycle, with the same value, instead of at its end. Only
       the NCO's word multiplier and word registers read them, and only
       during a word run, which starts nine or more cycles after freq_valid
       and lasts LINES + 1 cycles. The top sends freq_valid only at
       t = 115, once every 512 cycles, so no run is in flight then. A tile driven alone with a second
       freq_valid during a run would show it.
   * - top
     - Bit 3 of the tap index inverted in ``index < 16`` of ``fir_tap``
     - The tap index has five bits, and ``index < 16`` depends on bit 4 alone.
   * - top
     - ``closing_3`` of ``pna_fir`` in a tile without reset
     - It loads ``closing_p``, which is reset, at every edge, in step with
       ``mac_3`` and ``last_3``, which are reset too. It matters only while
       ``rotate`` (``mac_3`` and ``last_3``) is high: it selects the tail's
       restart and ``out_valid``, and the tail registers load only on
       ``rotate``. Until the first edge after reset it may differ, while
       ``rotate`` is low, and from that edge on it equals the unmutated
       register.
   * - top
     - Stage 1 of ``u_fab_running`` (the clk_smp side's running flag) stuck at 1
     - The flag only gates ``take`` in the crossing, beside the synchronized
       request. When rst_fab_n falls, the slave's request is cleared at once
       and passes the same two clk_smp stages as the flag, so both fall at one
       edge. After release the flag is high by the fourth clk_smp edge
       (29.4 ns), and the slave raises its first request at the fifth clk_fab
       edge at the earliest (40 ns), so the synchronized request is never seen
       while the flag is low.
   * - tile
     - Booth recoding of the FIR coefficient marks the digit from bits 111
       negative
     - That is a negative zero digit, an all-ones row plus the one at its
       lowest bit, which adds zero modulo 2^25. The coefficient register
       changes for 11 of the 16 tap values, but every partial product comes
       out the same, for all 65,536 inputs.
   * - tile
     - even_start of ``pna_fir`` without ``!first_epoch``
     - In epoch 0 the even run then starts at p = 8 and ends before p = 128,
       inside the history clear (p = 0 to 254). The clear owns the SRAM port
       and no read is tagged, so no product reaches the sums. At p = 264 the
       odd run starts from line 0 and count 0 with and without the mutant.
   * - tile
     - Pass flags ``second`` of ``pna_cordic`` without reset
     - They load every cycle and matter only together with ``valid``, which
       is reset. The first FIR output after reset comes in epoch 1, long after
       eight cycles have flushed them.
   * - tile
     - In ``pna_nco``, bit 5 of the sine table value read as 0 where the
       negative flag of Booth digit 3 of ``sine_negated_digits`` tests
       bits 6 and 5
     - Digit 3 is formed from table bits 7, 6 and 5. For the pattern 111 the
       digit is zero, and the mutant marks it negative, which gives a negative
       zero. The mixer builds a negative row as the inverted multiple plus one
       at its lowest bit, so a negative zero adds zero modulo 2^24 like a plain
       zero. The register differs for 204 of the 1024 phases, but the product
       is the same for every phase and every one of the 4,096 samples.
   * - tile
     - A_REN of ``pna_sram_1p`` held high, so a write also reads
     - The macro then puts the written word on A_DOUT, and ``history`` holds
       it one cycle later. The FIR's multiplier takes ``history`` only when
       ``read_2`` is high, two cycles after a read was on the port. The single
       port held no write in that read's cycle, so A_DOUT gives the read word
       with or without the mutant. In every other cycle ``mac_2`` is low and
       the product is never added, or ``op_closing`` selects the CIC output in
       place of ``history``.
