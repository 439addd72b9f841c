# plaice-ie release 1.3.2 sign-off configuration

include = "signoff/plaice_ie.limits.toml"
design = "build/eco/design.json"
name = "plaice_ie_eco"
patience = 4

[files]
synth = "build/eco/plaice_ie/synth.v"
odb = "build/eco/plaice_ie/6_final.odb"
gds = "build/eco/plaice_ie/6_final.gds"

# Metal-only changes on the release 1.3 final database, as make builds it
[frozen]
start = "build/plaice_ie/6_final.odb"
keep = ["base_layers", "pins", "outline"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Macros
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_32x46"

# Scan added by the flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains after synthesis"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "each reset asserts asynchronously and is released through a two-flop reset synchronizer of the domain it enters"

[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "the reset synchronizers are not scan flops, so shift mode keeps the functional reset path"

# Configuration handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_config_bridge.request"]
reason = "four-phase request from the cfg_clk side, two flops on the clk side, reset to 1"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_registers.config_acknowledge"]
reason = "four-phase acknowledge from the clk side, two flops on the cfg_clk side, reset to 1"

[[crossing]]
scheme = "qualified"
from = ["u_config_bridge.config_we", "u_config_bridge.config_address", "u_config_bridge.config_wdata"]
reason = "held stable from the request's rise until the acknowledge falls; captured by a clock gate that the synchronized request opens"

[[crossing]]
scheme = "qualified"
from = ["u_config_registers.response_refused", "u_config_registers.response_data"]
reason = "held stable while the acknowledge is high; captured by a clock gate that the synchronized acknowledge opens"

# Committed hand-off views
[[rebuilt]]
committed = "eco/bridge_status/views/plaice_ie.lef"
built = "build/eco/views/views/plaice_ie.lef"

[[rebuilt]]
committed = "eco/bridge_status/views/plaice_ie_ss.lib"
built = "build/eco/views/views/plaice_ie_ss.lib"

[[rebuilt]]
committed = "eco/bridge_status/views/plaice_ie_ff.lib"
built = "build/eco/views/views/plaice_ie_ff.lib"
