# Erding-SFP sign-off

include = ["signoff/erding_sfp.limits.toml", "signoff/erding_sfp.feeds.toml", "signoff/erding_sfp.common.toml"]
design = "design.json"

# The build folder can be moved with -D build=FOLDER
[vars]
build = "build/erding_sfp"

[files]
synth = "$build/synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"
