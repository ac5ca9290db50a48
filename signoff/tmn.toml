# Sign-off configuration of the flat level tmn
include = "signoff/tmn.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/tmn/results/asap7/tmn/base/1_synth.v"
odb = "build/tmn/results/asap7/tmn/base/6_final.odb"
gds = "build/tmn/results/asap7/tmn/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tmn_func.sdc", "constraints/tmn_func_paths.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tmn_shift.sdc"]

# the two-port register file ships a model with other ports
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

# AXI4-Lite responses are always OKAY
[[allow]]
what = "constant_output"
names = ["s_axil_bresp", "s_axil_rresp"]
reason = "the slave has no error response; every access completes with OKAY"

# Byte lanes and address bits that no register uses
[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]", "s_axil_wstrb[3]"]
reason = "registers are word aligned and no register has bits in byte 3"
