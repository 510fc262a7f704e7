Mitewort-PNA interface
======================

This document gives what is seen at the ports and registers of both levels.
Cycle numbers t count clk_smp cycles from the nominal strobe of an epoch's
last sample, as in the specification's epoch timing section.

Top ports
---------

=====================  ====  =====  ========  ==========================================
port                   dir   edge   clock     function
=====================  ====  =====  ========  ==========================================
clk_smp                in    west   -         sample clock, 136 MHz
rst_smp_n              in    west   -         clk_smp domain reset, active low
adcN_data[11:0]        in    west   clk_smp   ADC N sample, two's complement, N = 0..3; adcN feeds u_tileN, global lines LINES x N to LINES x N + LINES - 1
adcN_strobe            in    west   clk_smp   high for one cycle per new sample
clk_fab                in    north  -         AHB-Lite clock, 100 MHz
rst_fab_n              in    north  -         clk_fab domain reset, active low
ahb_hsel               in    north  clk_fab   slave select
ahb_haddr[15:0]        in    north  clk_fab   byte address
ahb_htrans[1:0]        in    north  clk_fab   IDLE, BUSY, NONSEQ, SEQ
ahb_hwrite             in    north  clk_fab   write when high
ahb_hsize[2:0]         in    north  clk_fab   only 3'b010 (word) is served
ahb_hburst[2:0]        in    north  clk_fab   not used; bursts are served beat by beat
ahb_hprot[3:0]         in    north  clk_fab   not used
ahb_hmastlock          in    north  clk_fab   not used
ahb_hready             in    north  clk_fab   bus ready, qualifies the address phase
ahb_hwdata[31:0]       in    north  clk_fab   write data
ahb_hreadyout          out   north  clk_fab   low while an access is in flight
ahb_hresp              out   north  clk_fab   ERROR when high
ahb_hrdata[31:0]       out   north  clk_fab   read data
res_data[31:0]         out   east   clk_smp   stream word
res_valid              out   east   clk_smp   word presented
res_last               out   east   clk_smp   last word of an epoch's frame
res_ready              in    east   clk_smp   capture engine takes the word
clk_scan               in    south  -         scan shift clock, 25 MHz
test_mode              in    south  -         selects clk_scan and bypasses reset synchronizers
scan_en                in    south  clk_scan  shift enable; also opens every clock gate
scan_in[7:0]           in    south  clk_scan  chain inputs
scan_out[7:0]          out   south  clk_scan  chain outputs
=====================  ====  =====  ========  ==========================================

In functional mode test_mode and scan_en are low. In shift mode test_mode
and scan_en are high, clk_scan runs and the functional clocks may be stopped.

Tile ports
----------

Every tile output is driven by a register and every tile input is registered
in the tile.

=====================  ====  =====  ===============================================
port                   dir   edge   function
=====================  ====  =====  ===============================================
adc_data[11:0]         in    west   ADC sample
adc_strobe             in    west   ADC strobe
clk_smp                in    east   clock from the top's tree
rst_smp_n              in    east   synchronous reset from the top, active low
cfg_valid              in    east   configuration write
cfg_addr[5:0]          in    east   0 to LINES-1: index n_k in data[15:0]; 63: clear sticky status (data bit 0)
cfg_data[31:0]         in    east   configuration data
freq_valid             in    east   new frequency words, one cycle per epoch (t = 115)
freq_offset[31:0]      in    east   offset word
freq_spacing[31:0]     in    east   spacing word
phase_valid            out   east   phase output, high in t = 51 to 51 + LINES - 1
phase_line[2:0]        out   east   line k of the word
phase_data[31:0]       out   east   unwrapped phase of line k, phase units
status[3:0]            out   east   0: history clear running; 1: strobe missing; 2: strobe extra; 3: phase step over a quarter turn (1 to 3 sticky)
scan_en                in    south  shift enable
test_mode              in    south  test mode
scan_in[7:0]           in    south  chain segment inputs
scan_out[7:0]          out   north  chain segment outputs
=====================  ====  =====  ===============================================

Stream
------

A word transfers in a clk_smp cycle where res_valid and res_ready are both
high. Once res_valid is high, res_data and res_last hold until the word is
taken. Each epoch gives exactly one res_last. A whole frame is A, B, then
r_0 to r_23, with res_last on r_23 (word 2 + 4 LINES), and its first word is presented at
t = 160 when the stream is idle. A frame that is still incomplete when the
next one is loaded at t = 159 is cut or lost by the rules of the
specification's stream section, and each cut or lost frame ends in the marker
0x8000_0000 with res_last. Data words never equal the marker.

While clk_smp is in reset res_valid is low and res_ready is not read. The
first frame after reset is epoch 0's.

AHB-Lite
--------

The slave serves single 32-bit transfers. A transfer is taken in a clk_fab
cycle with ahb_hsel, ahb_hready and ahb_htrans[1] high. BUSY and IDLE get a
zero-wait OKAY. A transfer with ahb_hsize other than word or an address with
bits 1:0 set gets the two-cycle ERROR response at once. So does a transfer
while clk_smp is in reset, except in the first two clk_fab cycles after
rst_smp_n falls, where it can take up to two wait states before the ERROR. An unmapped address or a write to a read-only
register is found in clk_smp and gets the ERROR response after the crossing. Every
other transfer crosses to clk_smp and holds ahb_hreadyout low until its
response; a transfer with no error then ends with OKAY in one cycle.
A register access is answered in the cycle after its request reaches clk_smp.
ahb_hrdata is zero after rst_fab_n, and after a read that ends with OKAY it
holds the read data until the next transfer that crosses to clk_smp ends.
After a write or an ERROR response its value is undefined. ahb_hwdata is not
read in the data phase of a read.

Register map
------------

All registers reset with rst_smp_n. Reset values are zero unless stated.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 13 53

   * - address
     - name
     - type
     - reset
     - function
   * - 0x0000
     - ID
     - RO
     - see below
     - design identifier, one value for each release
   * - 0x0004
     - CTRL
     - RW
     - 
     - bit 0: loop closed; bits 31:1 read as zero
   * - 0x0008
     - STATUS
     - RO/W1C
     - 
     - see below
   * - 0x000C
     - EPOCH
     - RW
     - 
     - read: EC, the count of the next pass; while a load waits, the count that the load will replace; write: load at the next boundary
   * - 0x0010
     - CUT_FRAMES
     - RO
     - 
     - markers sent, wraps at 2^32
   * - 0x0014
     - OFFSET_WORD
     - RW
     - 
     - open-loop offset word
   * - 0x0018
     - SPACING_WORD
     - RW
     - 
     - open-loop spacing word
   * - 0x001C
     - OFFSET_NOW
     - RO
     - 
     - offset word sent at the last t = 115
   * - 0x0020
     - SPACING_NOW
     - RO
     - 
     - spacing word sent at the last t = 115
   * - 0x0024
     - C00
     - RW
     - 0x0200_0000
     - fit coefficient, Q2.30 (reset 1/32)
   * - 0x0028
     - C01
     - RW
     - 
     - fit coefficient, Q2.30
   * - 0x002C
     - C10
     - RW
     - 
     - fit coefficient, Q2.30
   * - 0x0030
     - C11
     - RW
     - 
     - fit coefficient, Q2.30
   * - 0x0034
     - KP_OFFSET
     - RW
     - 
     - proportional gain of the offset loop
   * - 0x0038
     - KI_OFFSET
     - RW
     - 
     - integral gain of the offset loop
   * - 0x003C
     - KP_SPACING
     - RW
     - 
     - proportional gain of the spacing loop
   * - 0x0040
     - KI_SPACING
     - RW
     - 
     - integral gain of the spacing loop
   * - 0x0044
     - LIMIT_OFFSET
     - RW
     - 0x0010_0000
     - largest change of the offset word per epoch
   * - 0x0048
     - LIMIT_SPACING
     - RW
     - 0x0000_1000
     - largest change of the spacing word per epoch
   * - 0x004C
     - A_WORD
     - RO
     - 
     - word A of the last epoch, as sent on the stream
   * - 0x0050
     - B_WORD
     - RO
     - 
     - word B of the last epoch, as sent on the stream
   * - 0x0100+4j
     - LINE_INDEX j
     - RW
     - 
     - n_j in bits 15:0 for global line j = 0..23 (line j mod LINES of tile j / LINES); 0x0160 to 0x017C give ERROR; reads give the written value, sign-extended
   * - 0x4000+
     - ENTRY
     - RW
     - 
     - accumulator entries, see below

ID:

=======  ============
release  ID
=======  ============
1.1      0x504E_4101
1.2      0x504E_4102
=======  ============

STATUS:

======  ====================================================================
bit     meaning
======  ====================================================================
0       accumulator clear running (after reset or an EPOCH load)
1       EPOCH load waiting for its boundary
2       sticky: an accumulator entry froze on overflow; write 1 to clear; an overflow in the cycle of the clear wins, as for bit 20
3       loop closed (as used by the last loop step)
7:4     tile 3..0 history clear running (bit 4 is tile 0)
11:8    sticky: strobe missing, tile 3..0 (bit 8 is tile 0)
15:12   sticky: strobe extra, tile 3..0
19:16   sticky: phase step over a quarter turn, tile 3..0
20      sticky: a marker was sent on the stream; write 1 to clear (release
        1.2, zero in release 1.1)
31:21   zero
======  ====================================================================

A write of STATUS with any of bits 8 to 19 set sends the clear command to all
four tiles. A write served before t = 0 sends it at t = 1 + LINES of that
epoch, one served at t = 0 or later at the next epoch's. The tiles' sticky
bits fall by t = 4 + LINES.

Bit 20 is set in the clk_smp cycle in which a marker transfers, that is by
every event that increments CUT_FRAMES. A STATUS write with bit 20 set clears
it in the cycle in which the write reaches clk_smp, and a write with bit 20
low leaves it as it is. rst_smp_n clears it. A marker that is owed or
presented when rst_smp_n falls is dropped with the frame, so it neither goes
out nor sets the bit after the reset.

Accumulator entries
~~~~~~~~~~~~~~~~~~~

Slice w (0 to 4) of the entry of channel c (0 to 25) and octave k (0 to 14)
is at ``0x4000 + 512 c + 32 k + 4 w``, up to 0x738C. Other addresses in
0x4000 to 0x83FF get ERROR.

A read of slice 0 takes a snapshot of all five slices of the entry, in one
cycle, and returns slice 0. Reads of slices 1 to 4 return the snapshot of the
last slice-0 read, whatever entry they name, so a reader that reads slices 0
to 4 in order sees one coherent entry. The snapshot register has no reset,
and a read of slices 1 to 4 before the first slice-0 read after reset returns
an unspecified value. A write of slice w writes that slice
of the entry and leaves the others unchanged.

Entry accesses wait, with ahb_hreadyout low, while a clear runs, while an
EPOCH load waits for its boundary and while the engine's pass of an epoch
runs. They are served two cycles after the request reaches clk_smp, or in the
first later cycle in which none of these holds.
The wait for a pass ends in the cycle after the pass's last write, whose time
the specification's schedule gives, so an access that waits for a pass is
served at t = 309 at the earliest. Every entry access that uses the SRAM does
so in the cycle after it is served. Counted from the cycle in which it is
served, the clk_smp side answers an entry access after:

========================  ======  ===============================================
access                    cycles  steps
========================  ======  ===============================================
read of slice 0           6       SRAM read, read data registered at the macro,
                                  snapshot of all five slices, reply
read of slices 1 to 4     2       reply from the snapshot
write                     3       SRAM write, reply
========================  ======  ===============================================

The response then crosses to clk_fab as for a register access.

Where requests meet
-------------------

=========================================  ==================================================
case                                       outcome
=========================================  ==================================================
AHB snapshot against an engine update of   The snapshot waits until the pass has ended, so it
the same entry                             sees the entry wholly before or wholly after the
                                           update: before when the access reaches clk_smp
                                           ahead of t = 142, otherwise after. The order seen
                                           from the bus is free.
AHB entry write against an update          The write waits for the pass. The update either
                                           builds on the written value (write served before
                                           the pass) or is overwritten by it (after). No slice
                                           mixes the two. The order is free.
EPOCH write against the epoch boundary     A write served in a cycle before t = 0 is loaded at
                                           that boundary; one served at t = 0 or later waits
                                           for the next. Entry accesses wait from the write
                                           until the clear has ended, so an entry write made
                                           in that time lands after the clear and is kept.
Two EPOCH writes before one boundary       The later value is loaded; one clear runs.
Configuration write against a frequency    The loop reads CTRL, OFFSET_WORD, SPACING_WORD, the
update                                     gains and limits at t = 101. A write served at or
                                           before t = 100 counts for this epoch, later ones for
                                           the next. Fit coefficients are read at t = 61.
LINE_INDEX write                           Takes effect at a boundary for the fit, residuals
                                           and the tiles together. A write served before t = 0
                                           takes effect at that boundary, one served at t = 0
                                           or later at the next.
Stream overrun                             The specification's stream rules: the presented
                                           word goes out, the frame is closed by a marker, and
                                           one marker is sent for every frame lost in the
                                           stall. CUT_FRAMES counts the markers.
STATUS write of bit 20 against a marker    A marker that transfers in the clk_smp cycle in
transfer                                   which the write lands wins: bit 20 stays set, so
                                           no event is lost. A marker one cycle earlier is
                                           cleared by the write, and one a cycle later sets
                                           the bit again.
Access while clk_smp is in reset           ERROR; a request in flight is withdrawn, and no
                                           register changes. A transfer sampled by one of the
                                           first four clk_fab edges at which rst_smp_n is high
                                           also gets ERROR. From the fifth edge, register
                                           accesses are served and entry accesses wait for
                                           the post-reset clear.
Access while clk_fab is in reset           Not taken, with ahb_hreadyout high and OKAY. An
                                           access whose request had reached clk_smp completes
                                           there once; others never happen.
Transfer whose address phase is sampled    The two-cycle ERROR, and a write has no effect.
by the first or second clk_fab edge at     From the third edge on, transfers are served.
which rst_fab_n is high
ADC strobe while clk_smp is in reset       Ignored.
=========================================  ==================================================
