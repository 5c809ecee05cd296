include = ["signoff/aspp_branch.limits.toml", "signoff/aspp_branch.settings.toml"]
design = "build/eco/src/designs/aspp_branch.json"

# Release 1.1 is a functional ECO on release 1.0's routed partition: the
# patched RTL's synthesis is the reference for equivalence, and the layout
# is 1.0's with the patch's gates placed and routed into it.
[files]
synth = "build/eco/aspp_branch/synth.v"
def = "build/eco/aspp_branch/final.def"
gds = "build/eco/aspp_branch/final.gds"

# ECO against release 1.0's final layout
# Only the requantizer's bit 0 registers may take other logic, through the
# patch's gates (eco_requant_*). Every other cell keeps its logic and its
# place, and the clock tree stays as it is.
[frozen]
start = "build/aspp_branch/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
except = ["g_column[*].u_requant.result[0]"]
reason = "bit 0 of each column's result takes the symmetric INT8 bound through the patch's gates, the only functional change of release 1.1"

# size of the ECO
# The patch is three gates for each of the eight columns. Repair may add as
# many buffers again, and may give the cells on the eight patched paths (about
# 25 cells deep) a faster threshold voltage in place, so at most ten a path. No
# cell of the release is removed or moved. The router takes the patch's 32
# changed nets and may move about four neighbours of each.
[[goal]]
figure = "cells_added"
max = 48

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 80

[[goal]]
figure = "nets_rerouted"
max = 160
