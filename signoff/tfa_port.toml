include = "signoff/tfa_port.limits.toml"
design = "designs/tfa_port.json"

# The timing audit of the whole run took over an hour on about 150,000 placed
# cells with other work on the machine, so every time-out is tripled.
patience = 3

# clk_mac and clk_cfg come from dividers on the core network in the top and
# keep a fixed phase to clk_core, so paths among the three are timed as
# synchronous and are no crossings.
related_clocks = [["clk_core", "clk_mac", "clk_cfg"]]

[files]
synth = "build/tfa_port/synth/tfa_port.v"
def = "build/tfa_port/final.def"
gds = "build/tfa_port/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tfa_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tfa_port.shift.sdc"]

# scan_clk on clk_cfg and mac_clk_in, one divider gate later than on clk_core
[[timing.clock]]
name = "scan_clk_*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.15]

# PORT BUDGETS, FUNCTIONAL MODE
[[timing.port]]
name = ["in_*", "ord_head*", "sync", "core_reset", "port_id*", "scan_in*", "scan_mode", "scan_en"]
modes = ["func"]
input_ns = [0.02, 0.33]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["bank_rdata*"]
modes = ["func"]
input_ns = [0.15, 0.36]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["cfg_req", "cfg_write", "cfg_addr*", "cfg_wdata*", "cfg_reset"]
modes = ["func"]
input_ns = [0.02, 1.1]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["mac_ready"]
modes = ["func"]
input_ns = [0.0, 0.945]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["ord_sent_*", "adm_*", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.33]
load_ff = 10

[[timing.port]]
name = ["bank_ce", "bank_we", "bank_addr*", "bank_east_*", "bank_wdata*"]
modes = ["func"]
output_ns = [-0.02, 0.255]
load_ff = 10

[[timing.port]]
name = ["cfg_ack", "cfg_rdata*"]
modes = ["func"]
output_ns = [0.0, 1.1]
load_ff = 10

[[timing.port]]
name = ["mac_valid", "mac_sof", "mac_eof", "mac_err", "mac_phase", "mac_data*", "mac_empty*"]
modes = ["func"]
output_ns = [0.0, 0.81]
load_ff = 10

# PORT BUDGETS, SHIFT MODE
[[timing.port]]
name = ["in_*", "ord_head*", "sync", "core_reset", "port_id*", "mac_ready", "cfg_req", "cfg_write", "cfg_addr*", "cfg_wdata*", "cfg_reset", "scan_in*", "scan_mode", "scan_en"]
modes = ["shift"]
input_ns = [0.02, 2.0]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["bank_rdata*"]
modes = ["shift"]
input_ns = [0.15, 2.0]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["ord_sent_*", "adm_*", "bank_*", "cfg_ack", "cfg_rdata*", "mac_valid", "mac_sof", "mac_eof", "mac_err", "mac_phase", "mac_data*", "mac_empty*", "scan_out*"]
modes = ["shift"]
output_ns = [0.0, 2.0]
load_ff = 10

# BOTH MODES
[[timing.port]]
name = ["mac_clk_out"]
load_ff = 4

[[timing.port]]
name = ["rst_mac_n"]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["clk_core", "clk_cfg", "mac_clk_in"]
driver = "BUFx8_ASAP7_75t_L"

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128_model.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added by the layout flow after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes clock"

[[crossing]]
scheme = "synchroniser"
from = ["rst_mac_n"]
modes = ["func"]
reason = "the MAC reset is asynchronous and synchronized to clk_mac inside"

[[coverage.exclude]]
module = "port_scheduler"
text = ["point_order[b] = point_ahead[b] > 5'd3"]
reason = "admission issues at most two charged closes a part and one held close can fall with the continuation, so a beat has at most three close points and none has more than two ahead of it"
