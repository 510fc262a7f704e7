Routing at the top
==================

Why T6 overflowed and G2 did not
--------------------------------

T6 and G2 share their placement: the two 3_place databases are
byte-equal. After the tree the two differ in one cell's orientation
(``Mirrored 18394 instances`` in G2's log of detailed placement, 18393 in
T6's), and in nothing else that the logs show. The first global route of
each tree, run again at five and at six threads, repeated its own result
exactly, so the router is deterministic here and the thread count does not
enter:

=====================  =========  ===============  ===========
tree                   overflow   wire length (m)  route time
=====================  =========  ===============  ===========
G2                     0          4.98             59 s
T6                     181        5.50             6 min
=====================  =========  ===============  ===========

The router's first pass left overflow on both; G2's rip-up rounds cleared
it, T6's spread it over the SRAMs' west ends (x = 1,840 to 1,920 um), where
Metal5 between the SRAMs' supply straps has a capacity of one or two
tracks a cell, and added 10% of wire. The cause is a thin margin, not the
placement: each of the middle pair channels' west mouths carries 553 to
574 nets between the channel's cells and the rest of the top, against
about 20 horizontal tracks in each 7.2 um of the mouth's height, some 500
in all, with Metal3 derated by half and Metal5 by 15%.

Metal3 trials (E1 to E5)
------------------------

Each trial is the first global route alone, on a stored tree.

=====  =====================================================  ===========  ===============  ===========
run    tree and route                                         overflow     wire (m)         route time
=====  =====================================================  ===========  ===============  ===========
E1     T6, Metal3 derated by 35% everywhere                   0 (5)        4.60             27 s
E2     T6, Metal3 derated by 25% in the channels and mouths   247 (30)     5.38             7 min
E3     G2, Metal3 derated by 35% everywhere                   0 (5)        4.60             29 s
E4     SRAM Metal5 straps at 24 um pitch, placed anew         0 (5)        4.58             33 s
E4     the same tree, Metal3 derated by half                  stopped (21) -                -
E5     E4 and a placement density of 0.55, placed anew        0 (10)       5.12             72 s
E5     the same tree, Metal3 derated by half                  0 (6)        4.78             49 s
=====  =====================================================  ===========  ===============  ===========

The figure in brackets is the number of rip-up rounds, each entered only
while overflow remains; G2 and T6 at half took 9 and 30. E4 at half was
stopped by hand in its 21st round, still with overflow. At 35% every tree
routed without overflow in about a minute. The regional setting of E2
also reported a Metal3 resource of 63.9 million, over a hundred times
the layer's, so it was not pursued. E4's tree read -0.160 ns of clk_smp setup,
where T6's read 0.000 ns, and its wider strap pitch thins the SRAMs'
supply, so the grid stays as it was.

The top now derates Metal3 by 35% in its global route
(``settings(groute_metal3_adjustment)``); the tile keeps half. The placer's
estimate keeps half at both levels, so the placement is T6's.
