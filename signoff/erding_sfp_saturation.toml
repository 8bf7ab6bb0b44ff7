# Erding-SFP release 1.1 sign-off: saturation status ECO

include = ["signoff/erding_sfp.limits.toml", "signoff/erding_sfp.feeds.toml", "signoff/erding_sfp.common.toml"]
name = "erding_sfp-saturation"
design = "$build/src/design.json"

# The ECO's build folder and its start can be moved with -D build=FOLDER -D start=FOLDER
[vars]
build = "build/erding_sfp_saturation"
start = "build/erding_sfp"

[files]
synth = "$build/synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

# Release 1.0 layout
[frozen]
start = "$start/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "datapath.bank_slice[0].accumulation.saturation_flag_reg", "datapath.bank_slice[1].accumulation.saturation_flag_reg",
  "datapath.bank_slice[2].accumulation.saturation_flag_reg", "datapath.bank_slice[3].accumulation.saturation_flag_reg",
  "datapath.bank_slice[4].accumulation.saturation_flag_reg", "datapath.bank_slice[5].accumulation.saturation_flag_reg",
  "datapath.bank_slice[6].accumulation.saturation_flag_reg", "datapath.bank_slice[7].accumulation.saturation_flag_reg",
  "datapath.sum.saturation_flag_reg", "datapath.east_saturation_reg", "sequencer.saturation_running_reg", "sequencer.saturated_reg",
]
reason = "the twelve flops of the saturation status are new sinks, each on the clock net of the release register beside it, and no clock cell is added or moved"

# Cells of the ECO
[[goal]]
figure = "cells_added"
max = 100

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
