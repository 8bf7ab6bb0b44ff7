# Erding-SFP modes, ports, macro, crossings and allowances of every release

related_clocks = [["core_clk", "cfg_clk"]]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/erding_sfp.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/erding_sfp.shift.sdc"]

# Scan ports in functional operation
# The chains are stitched after placement, so in functional mode scan_in still
# reaches the scan flops' SI pins and scan_out leaves the last flop of each
# chain. They get the voxel streams' budget of the same clock.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

# Bank macro
[[macro]]
name = "fakeregfile_128x64"
model = ["tests/models/fakeregfile_128x64.sv"]

# Resets
[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
stages = 2
reason = "asynchronous at the pins. Each is sampled by first_stage and second_stage on its own clock, and second_stage feeds only the domain reset register and the ready clears."

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
to = ["core_reset_synchronizer.first_stage_reg", "cfg_reset_synchronizer.first_stage_reg"]
modes = ["shift"]
reason = "in scan shift scan_en is not held, so each reset pin also reaches the D input of its synchroniser's first stage through the scan flop's multiplexer, and it reaches nothing else. The tester holds both resets inactive while it shifts."

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops for scan flops and stitches the nine chains after placement, and the RTL ties scan_out low"

# Fixed and unused port bits
[[allow]]
what = "constant_output"
names = ["s_axil_bresp", "s_axil_rresp"]
reason = "every AXI4-Lite response is OKAY"

[[allow]]
what = "constant_output"
names = [
  "s_axil_rdata[24]", "s_axil_rdata[25]", "s_axil_rdata[26]", "s_axil_rdata[27]", "s_axil_rdata[28]", "s_axil_rdata[29]", "s_axil_rdata[30]", "s_axil_rdata[31]",
]
reason = "no register has bits above 23, so the top byte of the read data is tied low"

[[allow]]
what = "constant_output"
names = [
  "vout_tdata[32]", "vout_tdata[33]", "vout_tdata[34]", "vout_tdata[35]", "vout_tdata[36]", "vout_tdata[37]", "vout_tdata[38]", "vout_tdata[39]",
  "vout_tdata[40]", "vout_tdata[41]", "vout_tdata[42]", "vout_tdata[43]", "vout_tdata[44]", "vout_tdata[45]", "vout_tdata[46]", "vout_tdata[47]",
  "vout_tdata[48]", "vout_tdata[49]", "vout_tdata[50]", "vout_tdata[51]", "vout_tdata[52]", "vout_tdata[53]", "vout_tdata[54]", "vout_tdata[55]",
  "vout_tdata[56]", "vout_tdata[57]", "vout_tdata[58]", "vout_tdata[59]", "vout_tdata[60]", "vout_tdata[61]", "vout_tdata[62]", "vout_tdata[63]",
]
reason = "the running sum goes out in bits 31:0 with zero above"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "registers are on 32-bit aligned addresses"

[[allow]]
what = "unread_input"
names = [
  "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]", "s_axil_wstrb[3]",
]
reason = "no register has bits above 23, so the top byte and its strobe are ignored"

[[allow]]
what = "unread_input"
names = [
  "vin_tdata[41]", "vin_tdata[42]", "vin_tdata[43]", "vin_tdata[44]", "vin_tdata[45]", "vin_tdata[46]", "vin_tdata[47]",
  "vin_tdata[58]", "vin_tdata[59]", "vin_tdata[60]", "vin_tdata[61]", "vin_tdata[62]", "vin_tdata[63]",
]
reason = "neither the header fields nor the 32-bit voxel beat use these bits"
