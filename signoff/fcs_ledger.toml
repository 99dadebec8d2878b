include = "signoff/fcs_ledger.limits.toml"
design = "designs/fcs_ledger.json"

[files]
synth = "build/flow/results/asap7/fcs_ledger/base/1_2_yosys.v"
odb = "build/flow/results/asap7/fcs_ledger/base/6_final.odb"
gds = "build/flow/results/asap7/fcs_ledger/base/6_final.gds"

# MEMORIES
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["views/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib" }
model = ["views/fakeram_256x64.sv"]

# REST OF THE TESTBENCH
# The partition is tested where it stands, in the top's bench, which needs the other memories' models.
[[macro]]
name = "fakeram7_256x32"
model = ["views/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["views/fakeram7_64x256.sv"]

[[macro]]
name = "thermal_sensor"
model = ["views/thermal_sensor/thermal_sensor.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["flow/constraints/fcs_ledger_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/fcs_ledger_shift.sdc"]

# PORT BUDGETS
# Derived in the budget note: each slice port leaves the slice 300 ps inside,
# and test ports take the top's budget at its pins plus the wire across the die.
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
name = "*"
modes = ["func"]
input_ns = [0.0, 0.694]
output_ns = [0.0, 0.694]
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

# SLICE REGISTER WIDTHS
[[allow]]
what = "unread_input"
names = ["reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no slice register field reaches above bit 15 of the write data: AUDIT_TIMEOUT [15:0], ECC_INVERT [6:0], LEDGER_SELECT [10:0], REMOTE_SELECT [5:0] (interface, Registers: slice registers)"

[[allow]]
what = "constant_output"
names = ["reg_rdata[29]", "reg_rdata[30]"]
reason = "REMOTE_STATE [31:24] counts window entries held, at most 7 in flight, 7 waiting and 2 reissue slots, so its bits 5 and 6 stay 0, and no other slice register drives bits 29 and 30 (interface, Registers: slice registers)"
