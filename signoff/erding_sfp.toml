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

# Release 1.2 goals: area and power given back by the clock and hold recovery, against
# release 1.1's 21,350.7 um2 and 103.67 mW (signoff-14)
[[goal]]
figure = "cell_area_um2"
max = 20700

[[goal]]
figure = "power_mw"
max = 101.6

# Throughput, coverage and mutants stay at release 1.1's figures or above (signoff-14)
[[goal]]
figure = "bench_min_forward_voxels_per_cycle"
min = 0.946

[[goal]]
figure = "bench_min_backprojection_voxels_per_cycle"
min = 0.954

[[goal]]
figure = "lines_percent"
min = 99.8

[[goal]]
figure = "branches_percent"
min = 99.17

[[goal]]
figure = "mutants_percent"
min = 86.6

[[goal]]
figure = "control_mutants_percent"
min = 90.0
