Trial synthesis and the number of lines
=======================================

The first synthesis of the complete tile, with eight lines and a synchronous
reset on every register, gave 37,123 cells against the plan's 19,000. The
flop count (4,548) was on plan; the excess was combinational. About 9,000
cells were the reset gating in front of every data input, because IHP's
flops all have a reset pin that a synchronous reset cannot use.

We moved the tile to a registered reset that drives the flops' reset pins
(the port takes over in test mode, so shifting never resets a register), and
let Yosys build Booth multipliers. Both runs use the flow's synthesis script
with the slow Liberty; the Booth option was tried in a copy of it.

=====================================  ===========  =================
tile synthesis                         cells        flops
=====================================  ===========  =================
8 lines, synchronous reset (S1)        37,123       4,548
8 lines, reset pins, Booth (S2)        25,758       4,548
6 lines, reset pins, Booth (S3)        24,908       3,756
6 lines, flow script without Booth     29,468       3,767
=====================================  ===========  =================

Six lines come nearer the plan's 19,000, so LINES is six. The saving is
small because the multipliers, sine tables and CORDIC are per lane, not per
line. The flow's script does not use Booth multipliers yet, which is why the
committed flow reports 29,468 cells.

The top (without its tiles) came to 42,011 cells and 674,766 um2 against the
plan's 15,000 cells and 430,000 um2. The octave engine is 9,660 cells, of
which 640 are the read registers beside the ten macros, and the fit's two
17 x 33 multipliers take about 7,000.

Not checked: the tile at seven lines, and the Booth option in the committed
flow.
