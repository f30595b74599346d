# modes, port budgets, power, crossings and scan of both releases
[[mode]]
name = "func"
sdc = ["constraints/gumiho_ann.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gumiho_ann.shift.sdc"]

# The specification budgets no clock, reset or test port in functional mode.
# These entries hold their drivers and loads to those of the other ports. The
# scan ports carry nothing in this mode, so the core chains' ports get 100 ps
# outside the block and the cfg_clk chain half of its period.
[[timing.port]]
name = "core_*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "cfg_*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_in[8]"
modes = ["func"]
input_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out[8]"
modes = ["func"]
output_ns = [0.0, 5.0]
load_ff = 4

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# power from the search of the workload, with cfg_clk at its own period
# through the table load too
[power]
workload = "test=workload +cfg_steady"
from_ns = "search_start_ns"
to_ns = "search_end_ns"

[[macro]]
name = "fakeram_256x64"

# outputs that the interface fixes
[[allow]]
what = "constant_output"
names = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]", "m_axi_araddr[5]"]
reason = "reads are 64-byte beats on 64-byte aligned addresses"

[[allow]]
what = "constant_output"
names = ["m_axi_arlen[4]", "m_axi_arlen[5]", "m_axi_arlen[6]", "m_axi_arlen[7]"]
reason = "a burst is at most 16 beats"

[[allow]]
what = "unread_input"
names = ["m_axi_rlast"]
reason = "a burst returns exactly ARLEN + 1 beats, so the interface does not check RLAST"

# clock and reset crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage1_q", "u_core_reset_sync.stage2_q"]
modes = ["func"]
reason = "core reset, asserted asynchronously and released by its synchronizer"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_cfg_reset_sync.stage1_q", "u_cfg_reset_sync.stage2_q"]
modes = ["func"]
reason = "cfg_clk reset, asserted asynchronously and released by its synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_register_bridge.u_core_state_sync.stage1_q"]
modes = ["func"]
reason = "the register port requester sees the core reset through a two-stage cfg_clk synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_bridge.request_q", "u_register_bridge.acknowledge_q"]
modes = ["func", "shift"]
reason = "register bridge request and acknowledge levels, two stages each way"

[[crossing]]
scheme = "qualified"
from = ["u_register_bridge.request_address_q", "u_register_bridge.request_wdata_q", "u_register_bridge.request_write_q"]
modes = ["func", "shift"]
reason = "access address, data and direction held while the request level crosses, taken on its synchronized edge"

[[crossing]]
scheme = "qualified"
from = ["u_register_bridge.read_data_q"]
modes = ["func", "shift"]
reason = "read data held while the acknowledge level crosses, taken on its synchronized edge"

# scan flops and chains are added after synthesis
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and their ports are added by the flow after placement; the RTL ties scan_out to 0"
