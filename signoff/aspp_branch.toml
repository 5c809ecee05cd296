include = ["signoff/aspp_branch.limits.toml", "signoff/aspp_branch.settings.toml"]
design = "designs/aspp_branch.json"

[files]
synth = "build/aspp_branch/synth.v"
def = "build/aspp_branch/final.def"
gds = "build/aspp_branch/final.gds"
