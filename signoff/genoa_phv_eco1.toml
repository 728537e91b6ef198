include = "signoff/genoa_phv_eco1.limits.toml"
design = "$build/src/design.json"

# the ECO's outputs and the release 1.3 database it starts from (make passes its own)
[vars]
build = "build/genoa_phv_eco1"
base = "build/genoa_phv"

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

# inputs that the design never reads
[[allow]]
what = "unread_input"
names = ["apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register field reaches above bit 28: the key selects end at bit 28 and the masks at bit 23, and reserved bits ignore writes"

[[allow]]
what = "unread_input"
names = ["prs_enable[12]", "prs_enable[13]", "prs_enable[14]", "prs_enable[15]"]
reason = "at 24 containers the parser lanes 12 to 15 are ignored, as the interface specifies, and their enables must be low"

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

# Release 1.3's final layout is the start. The release holds no spare cells, so the patch is made in every layer
# and logic and base layers are not kept.
[frozen]
start = "$base/final/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  # new registers, each on the nearest ungated clk leaf
  "u_config.u_counters.g_counter[4].count[0]$_SDFFE_PP0P_",
  "u_config.u_counters.g_counter[4].count[1]$_SDFFE_PP0P_",
  "u_config.u_counters.g_counter[4].count[2]$_SDFFE_PP0P_",
  "u_config.u_counters.g_counter[4].count[3]$_SDFFE_PP0P_",
  "u_config.u_counters.g_counter[4].count[4]$_SDFFE_PP0P_",
  "u_config.u_counters.g_counter[4].count[5]$_SDFFE_PP0P_",
  "u_config.u_counters.g_counter[4].count[6]$_SDFFE_PP0P_",
  "u_config.u_counters.g_counter[4].count[7]$_SDFFE_PP0P_",
  "u_config.u_counters.g_counter[4].count[8]$_SDFFE_PP0P_",
  "u_config.u_counters.g_counter[4].count[9]$_SDFFE_PP0P_",
  "u_config.u_counters.g_counter[4].count[10]$_SDFFE_PP0P_",
  "u_config.u_counters.g_counter[4].count[11]$_SDFFE_PP0P_",
  "u_config.u_counters.g_counter[4].count[12]$_SDFFE_PP0P_",
  "u_config.u_counters.g_counter[4].count[13]$_SDFFE_PP0P_",
  "u_config.u_counters.g_counter[4].count[14]$_SDFFE_PP0P_",
  "u_config.u_counters.g_counter[4].count[15]$_SDFFE_PP0P_", "u_key_unit.select_error_q$_SDFF_PP0_",
  # gate of the old read cone that the patched netlist leaves without loads
  "_068082_",
]
reason = "the functional change of ERR_SELECT: 17 new registers join the clock tree, and the update of the netlist removes one gate of the old read cone that no longer has loads"

# the ECO's own targets, derived from the patch as taken in (the plan, Functional ECO 1)
[[goal]]
figure = "cells_added"
max = 260

[[goal]]
figure = "cells_removed"
max = 1

[[goal]]
figure = "cells_resized"
max = 27

[[goal]]
figure = "cells_moved"
max = 27

[[goal]]
figure = "nets_rerouted"
max = 1300
