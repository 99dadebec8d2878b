include = "signoff/fcs_sched.limits.toml"
design = "designs/fcs_sched.json"

[files]
synth = "build/flow/results/asap7/fcs_sched/base/1_2_yosys.v"
odb = "build/flow/results/asap7/fcs_sched/base/6_final.odb"
gds = "build/flow/results/asap7/fcs_sched/base/6_final.gds"

# MEMORIES
[[macro]]
name = "fakeram7_256x32"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_256x32.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x32.lib" }
model = ["views/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib" }
model = ["views/fakeram7_64x256.sv"]

# REST OF THE TESTBENCH
# The partition is tested where it stands, in the top's bench, which needs the other memories' models.
[[macro]]
name = "fakeregfile_128x64"
model = ["views/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["views/fakeram_256x64.sv"]

[[macro]]
name = "thermal_sensor"
model = ["views/thermal_sensor/thermal_sensor.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["flow/constraints/fcs_sched_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/fcs_sched_shift.sdc"]

# PORT BUDGETS
# Derived in the budget note: MAC and port-ready ports take the top's budget
# plus its port buffer, test ports the top's budget plus the wire across the
# die, rst_n the top's reset register and wire only, since it closes the MAC
# handshakes, and every other port leaves the scheduler 300 ps inside.
[[timing.port]]
name = "rx_*"
modes = ["func"]
input_ns = [0.0, 0.49]
output_ns = [0.0, 0.49]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "tx_*"
modes = ["func"]
input_ns = [0.0, 0.49]
output_ns = [0.0, 0.49]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "port_ready*"
modes = ["func"]
input_ns = [0.0, 0.54]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.762]
output_ns = [0.0, 0.762]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.0, 0.762]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.3]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.694]
output_ns = [0.0, 0.694]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rx_*"
modes = ["shift"]
input_ns = [0.0, 2.75]
output_ns = [0.0, 2.75]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "tx_*"
modes = ["shift"]
input_ns = [0.0, 2.75]
output_ns = [0.0, 2.75]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "port_ready*"
modes = ["shift"]
input_ns = [0.0, 2.75]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.75]
output_ns = [0.0, 2.75]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "test_mode"
modes = ["shift"]
input_ns = [0.0, 2.75]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.0, 1.2]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.97]
output_ns = [0.0, 3.97]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "every flop becomes a scan flop after the floorplan and the chains are stitched after placement; the RTL ties scan_out low"

# SCAN LOCKUP LATCHES
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain moves to another clock net, open while the launching clock is low"

# WORD ADDRESSES
[[allow]]
what = "unread_input"
names = ["reg_address[0]", "reg_address[1]"]
reason = "the register bus carries byte addresses of 32-bit registers, whose bits [1:0] are ignored (interface, Top ports: s_axil_awaddr)"
