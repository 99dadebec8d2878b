include = ["signoff/fcs_top.limits.toml", "signoff/fcs_top.power.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/flow/results/asap7/fcs_top/base/1_2_yosys.v"
odb = "build/flow/results/asap7/fcs_top/base/6_final.odb"
gds = "build/flow/results/asap7/fcs_top/base/6_final.gds"

# PARTITIONS
# Views come from each partition's own run, one corner a session.
[[macro]]
name = "fcs_sched"
lef = "build/flow/results/asap7/fcs_sched/base/fcs_sched.lef"
gds = "build/flow/results/asap7/fcs_sched/base/6_final.gds"
lib = { slow = "build/flow/results/asap7/fcs_sched/base/fcs_sched_slow.lib", typical = "build/flow/results/asap7/fcs_sched/base/fcs_sched_typ.lib", fast = "build/flow/results/asap7/fcs_sched/base/fcs_sched_fast.lib" }

[[macro]]
name = "fcs_ledger"
lef = "build/flow/results/asap7/fcs_ledger/base/fcs_ledger.lef"
gds = "build/flow/results/asap7/fcs_ledger/base/6_final.gds"
lib = { slow = "build/flow/results/asap7/fcs_ledger/base/fcs_ledger_slow.lib", typical = "build/flow/results/asap7/fcs_ledger/base/fcs_ledger_typ.lib", fast = "build/flow/results/asap7/fcs_ledger/base/fcs_ledger_fast.lib" }

# SENSOR
[[macro]]
name = "thermal_sensor"
lef = "views/thermal_sensor/thermal_sensor.lef"
lib = { slow = "views/thermal_sensor/thermal_sensor_slow.lib", typical = "views/thermal_sensor/thermal_sensor_typical.lib", fast = "views/thermal_sensor/thermal_sensor_fast.lib" }
model = ["views/thermal_sensor/thermal_sensor.sv"]

# The sensor's LEF and Liberty are generated (make views-sensor).
[[rebuilt]]
committed = "views/thermal_sensor/thermal_sensor*.l*"
built = "build/views/thermal_sensor/thermal_sensor*.l*"

# The supply feed points are generated with the floorplan.
[[rebuilt]]
committed = "signoff/fcs_top.power.toml"
built = "build/flow/floorplan/fcs_top/power.toml"

# MEMORIES INSIDE THE PARTITIONS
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

# MODES
[[mode]]
name = "func"
sdc = ["flow/constraints/fcs_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/fcs_top_shift.sdc"]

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
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "the register bus carries byte addresses of 32-bit registers, whose bits [1:0] are ignored (interface, Top ports: s_axil_awaddr)"

# CONSTANT SLICE READ-DATA BITS
# Bits 29 and 30 of each slice's read data are constant 0 (the slice's
# constant_output entry), so its view has no clock arc for them and they
# read as asynchronous here.
[[crossing]]
scheme = "static"
from = ["u_ledger*.reg_rdata[29]", "u_ledger*.reg_rdata[30]"]
to = ["u_register_file.response_rdata[29]", "u_register_file.response_rdata[30]"]
reason = "constant 0 in every slice: REMOTE_STATE [31:24] counts at most 16 held entries, so its bits 5 and 6 never rise, and no other slice register drives bits 29 and 30 (interface, Registers: slice registers)"
