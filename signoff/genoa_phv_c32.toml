include = "signoff/genoa_phv_c32.limits.toml"
design = "$build/src/design.json"

# the derivative at 32 containers: its source copy and the flow's outputs, under the folder that make passes
[vars]
build = "build/genoa_phv_c32"

[files]
synth = "$build/synth/synth.v"
def = "$build/final/final.def"
gds = "$build/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/genoa_phv_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/genoa_phv_shift.sdc"]

# typical views only, with the project's own models
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops after the floorplan and stitched after the first global placement"

# apb handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_config.u_apb_slave.request"]
to = ["u_config.u_request_sync.stage1"]
reason = "apb request into clk, held until its acknowledge is seen"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.acknowledge"]
to = ["u_config.u_apb_slave.u_acknowledge_sync.stage1"]
reason = "acknowledge into pclk, which follows the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_config.u_apb_slave.request_write", "u_config.u_apb_slave.request_address", "u_config.u_apb_slave.request_wdata"]
reason = "held from before the request rises until after its acknowledge, and read on the clk side only in the cycle in which the synchronized request starts a transfer"

[[crossing]]
scheme = "qualified"
from = ["u_config.acknowledge_error", "u_config.acknowledge_rdata"]
reason = "loaded in the cycle in which a transfer starts, before the acknowledge rises, and read on the pclk side only as the synchronized acknowledge completes it"

# resets; sign-off searches shift mode for no crossing, since it only shifts the chains
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset enters only the two-flop synchronizer of its own domain and then acts synchronously"

[power]
mode = "func"
