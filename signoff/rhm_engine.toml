include = "signoff/rhm_engine.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/rhm_engine/base/1_2_yosys.v"
odb = "build/flow/results/asap7/rhm_engine/base/6_final.odb"
gds = "build/flow/results/asap7/rhm_engine/base/6_final.gds"

# own overwrite models: the kit's 128x64 ships an empty stub and its 256x128 ORs writes
[[macro]]
name = "fakeram7_128x64"
model = ["tb/sram/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/sram/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["constraints/rhm_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rhm_engine.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after placement"

# port environment, as the integration notes give it
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 2.0

[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_ns = [0.0, 0.44]

# scan ports in functional mode: read only by the chains, which case
# analysis on scan_en leaves unselected; the tester's budget is kept
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# scan shift: every port is timed against half the 10 ns shift period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# register port crossings
# Synthesis names each register-port flop after the port output it drives
# (port_req for req_q), and the crossing is searched for in the netlist.
[[crossing]]
scheme = "synchroniser"
from = ["u_register_file.u_port.port_req", "u_register_file.ack_q"]
reason = "four-phase request into core_clk and acknowledge into reg_clk, each through a two-flop rhm_synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_register_file.u_port.port_write", "u_register_file.u_port.port_addr", "u_register_file.u_port.port_wdata", "u_register_file.rdata_q"]
reason = "held by their own domain while the synchronized request or acknowledge that qualifies them is high"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "registers are 32-bit words, so the byte offset is ignored"
