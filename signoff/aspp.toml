include = ["signoff/aspp.limits.toml", "signoff/aspp.settings.toml"]
design = "design.json"

# The top holds four partitions and 17 SRAMs, and its tools take longer than the defaults allow.
patience = 2

[files]
synth = "build/aspp/synth.v"
def = "build/aspp/final.def"
gds = "build/aspp/final.gds"

# hardened partition
[[macro]]
name = "aspp_branch"
lef = "build/aspp_branch/views/aspp_branch.lef"
gds = "build/aspp_branch/final.gds"
lib = { slow = "build/aspp_branch/views/aspp_branch_slow.lib", typical = "build/aspp_branch/views/aspp_branch_typical.lib", fast = "build/aspp_branch/views/aspp_branch_fast.lib" }
report = "build/signoff/aspp_branch/report.json"
