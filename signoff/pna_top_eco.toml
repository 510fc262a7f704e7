# Release 1.2: the functional ECO of STATUS bit 20 and ID 0x504E_4102 on release 1.1's routed top
include = ["signoff/pna_top.limits.toml", "signoff/pna_top.common.toml"]
design = "designs/pna_top_eco.json"
patience = 4

# The netlist of the patched RTL, so that equivalence compares the ECO with the new RTL
[files]
synth = "build/pna_top_eco/1_synth.v"
odb = "build/pna_top_eco/6_final.odb"
gds = "build/pna_top_eco/6_final.gds"

[frozen]
start = "build/pna_top/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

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
