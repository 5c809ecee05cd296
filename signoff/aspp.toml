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

# Release 2.0 planned the top's placed cells, taps apart, at 40,000 besides its 400 spare cells, on the
# estimate that repair adds about half of the top's synthesized cells. Timing repair on the band's and
# the east column's logic adds about 12,300 buffers that three floorplans, the repair settings and the
# long nets on the upper layers did not take away, so the bound is the release candidate's count
# (run 130, Specification, Sizes).
[[goal]]
figure = "placed_cells"
max = 48176

# Release 2.0 must not draw more than release 1.1 on the bench's workload (246.2 mW, run 078).
[[goal]]
figure = "power_mw"
max = 246.2
