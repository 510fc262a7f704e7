# Release 1.2: the functional ECO of STATUS bit 20 and ID 0x504E_4102 on release 1.1's routed top
include = ["signoff/pna_top.limits.toml", "signoff/pna_top.common.toml"]
design = "designs/pna_top_eco.json"
patience = 4

# The netlist of the patched RTL, so that equivalence compares the ECO with the new RTL
[files]
synth = "build/pna_top_eco/1_synth.v"
odb = "build/pna_top_eco/6_final.odb"
gds = "build/pna_top_eco/6_final.gds"

# The start is release 1.1's routed top. Excepted are the ECO's new register,
# which joins a clock leaf, and the 72 gates of the old read multiplexer of
# ID bits 0 and 1 and STATUS bit 20 that the patch leaves without loads and
# removes (flow/eco_patch.py, reports/eco_patch.txt of the ECO's build).
[frozen]
start = "build/pna_top/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the ECO adds u_regs.cut_sticky_reg to a clock leaf, and removes the routed gates that its patch leaves without loads"
except = [
  "u_regs.cut_sticky_reg",
  "u_regs._1856_",
  "u_regs._1857_",
  "u_regs._1858_",
  "u_regs._1859_",
  "u_regs._1860_",
  "u_regs._1861_",
  "u_regs._1862_",
  "u_regs._1863_",
  "u_regs._1864_",
  "u_regs._1865_",
  "u_regs._1866_",
  "u_regs._1867_",
  "u_regs._2406_",
  "u_regs._2407_",
  "u_regs._2408_",
  "u_regs._2409_",
  "u_regs._2410_",
  "u_regs._2411_",
  "u_regs._2412_",
  "u_regs._2413_",
  "u_regs._2414_",
  "u_regs._2415_",
  "u_regs._2416_",
  "u_regs._2418_",
  "u_regs._2419_",
  "u_regs._2420_",
  "u_regs._2421_",
  "u_regs._2423_",
  "u_regs._2424_",
  "u_regs._2425_",
  "u_regs._2426_",
  "u_regs._2427_",
  "u_regs._2428_",
  "u_regs._2429_",
  "u_regs._2430_",
  "u_regs._2431_",
  "u_regs._2432_",
  "u_regs._2433_",
  "u_regs._2434_",
  "u_regs._2435_",
  "u_regs._2436_",
  "u_regs._2438_",
  "u_regs._2439_",
  "u_regs._2440_",
  "u_regs._2441_",
  "u_regs._2443_",
  "u_regs._2444_",
  "u_regs._2445_",
  "u_regs._2446_",
  "u_regs._2447_",
  "u_regs._2449_",
  "u_regs._2450_",
  "u_regs._2451_",
  "u_regs._2452_",
  "u_regs._2453_",
  "u_regs._2454_",
  "u_regs._2455_",
  "u_regs._2456_",
  "u_regs._2457_",
  "u_regs._2458_",
  "u_regs._2459_",
  "u_regs._2460_",
  "u_regs._2461_",
  "u_regs._2462_",
  "u_regs._2463_",
  "u_regs._2464_",
  "u_regs._2466_",
  "u_regs._2467_",
  "u_regs._2468_",
  "u_regs._2469_",
  "u_regs._2470_",
  "u_regs.wire16501",
]

# Targets of the ECO, derived from the patch's cone in the specification
# (section ECO of release 1.2)
[[goal]]
figure = "cells_added"
max = 98

[[goal]]
figure = "cells_removed"
max = 74

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 750
