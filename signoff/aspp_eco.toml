include = ["signoff/aspp.limits.toml", "signoff/aspp.settings.toml"]
design = "build/eco/src/design.json"

# The top holds four partitions and 17 SRAMs, and its tools take longer than the defaults allow.
patience = 2

# Release 1.1 is a functional ECO on release 1.0's routed top, built on the
# partition's ECO views: the patched RTL's synthesis is the reference for
# equivalence, and the layout is 1.0's with the patch's gates placed and
# routed into it.
[files]
synth = "build/eco/aspp/synth.v"
def = "build/eco/aspp/final.def"
gds = "build/eco/aspp/final.gds"

# hardened partition, after its ECO
[[macro]]
name = "aspp_branch"
lef = "build/eco/aspp_branch/views/aspp_branch.lef"
gds = "build/eco/aspp_branch/final.gds"
lib = { slow = "build/eco/aspp_branch/views/aspp_branch_slow.lib", typical = "build/eco/aspp_branch/views/aspp_branch_typical.lib", fast = "build/eco/aspp_branch/views/aspp_branch_fast.lib" }
report = "build/signoff/aspp_branch_eco/report.json"

# ECO against release 1.0's final layout
# Only bit 0 and bit 8 of the pool's assembly slots may take other logic,
# through the patch's gates (eco_mean_*). Every other cell keeps its logic
# and its place, and the clock tree stays as it is.
[frozen]
start = "build/aspp/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
except = ["u_pool.assembly_slot[*].value[0]", "u_pool.assembly_slot[*].value[8]"]
reason = "the low bit of each mean byte in the eight assembly slots takes the symmetric INT8 bound through the patch's gates, the only functional change of release 1.1 at the top"

# size of the ECO
# The patch is three gates for each of the two mean bytes. Repair may add as
# many buffers again, and may give the cells on the patched paths, which run
# from the pool's scaled sums through about fifteen shared cells, a faster
# threshold voltage in place, at most forty. No cell of the release is removed
# or moved. The router takes the patch's 10 changed nets, whose new bit 0
# nets each reach eight slots, and may move about four neighbours of each.
[[goal]]
figure = "cells_added"
max = 12

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 40

[[goal]]
figure = "nets_rerouted"
max = 60
