kind = "block"
kit = "asap7"
cells = 20000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.024
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_axil"
modes = ["func"]
period_ns = 2.048
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_sensor"
modes = ["func"]
period_ns = 16.384
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "mac_*"
modes = ["func"]
input_ns = [0.0, 0.46]
output_ns = [0.0, 0.46]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "tm_port_ready*"
modes = ["func"]
input_ns = [0.0, 0.51]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 0.82]
output_ns = [0.0, 0.82]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.512]
output_ns = [0.0, 0.512]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[power]
macro_mw.thermal_sensor = 0.5

[[goal]]
figure = "bench_grants_per_kcycle"
min = 1000

[[goal]]
figure = "bench_audit_latency_cycles"
max = 10
