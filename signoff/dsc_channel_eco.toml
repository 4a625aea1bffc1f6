# -----------------------------------------------------------------------------
# dsc_channel_eco.toml  Sign-off configuration of the partition's ECO-1
# -----------------------------------------------------------------------------

include = "signoff/dsc_channel.limits.toml"
name    = "dsc_channel-eco"
design  = "build/eco/design/dsc_channel.json"

# =============================================================================
# Views from the ECO
# =============================================================================

# The patched RTL, its synthesis and the ECO's layout, all under build/eco
[files]
synth = "build/eco/dsc_channel/results/asap7/dsc_channel/base/1_2_yosys.v"
odb   = "build/eco/dsc_channel/results/asap7/dsc_channel/eco/6_final.odb"
gds   = "build/eco/dsc_channel/results/asap7/dsc_channel/eco/6_final.gds"

# =============================================================================
# Frozen from release 1.0
# =============================================================================

[frozen]
start  = "build/dsc_channel/results/asap7/dsc_channel/base/6_final.odb"
keep   = ["pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "ECO-1 changes OUT_SAT's next state alone, on release 1.0's routed partition"

# =============================================================================
# Targets of the ECO
# =============================================================================

[[goal]]
figure = "cells_added"
max    = 10

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 10

[[goal]]
figure = "cells_moved"
max    = 0

# The router also rewires about 45 nets that no edit touches, clock roots
# among them, which it does on the unedited database as well
[[goal]]
figure = "nets_rerouted"
max    = 60

# Release 1.0's setup 15.908 ps and hold 8.524 ps held within 2 ps, and its
# static drop of 0.4944% within 0.02 points
[[goal]]
figure = "setup_change_ps"
value  = "setup_slack_ns * 1000 - 15.908"
min    = -2
max    = 2

[[goal]]
figure = "hold_change_ps"
value  = "hold_slack_ns * 1000 - 8.524"
min    = -2
max    = 2

[[goal]]
figure = "drop_change_points"
value  = "ir_drop_pct - 0.4944"
min    = -0.02
max    = 0.02

# =============================================================================
# Modes
# =============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/dsc_channel.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dsc_channel.shift.sdc"]

# =============================================================================
# Port budgets, from the specification section 7.1
# =============================================================================

[[timing.port]]
name      = "adc_sample*"
modes     = ["func"]
input_ns  = [0.0, 0.661]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "adc_valid"
modes     = ["func"]
input_ns  = [0.0, 0.661]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "adc_dither*"
modes     = ["func"]
output_ns = [0.0, 0.571]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "ser_*"
modes     = ["func"]
output_ns = [0.0, 0.691]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "nco_ref*"
modes     = ["func"]
input_ns  = [0.0, 0.581]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "reg_*"
modes     = ["func"]
input_ns  = [0.0, 0.581]
output_ns = [0.0, 0.571]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "rst_n"
modes     = ["func"]
input_ns  = [0.0, 0.581]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [0.0, 0.581]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.571]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# Every port takes the west edge's 5 ns and the top's wire while shifting
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 5.5]
output_ns = [0.0, 5.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 10

# =============================================================================
# Macros
# =============================================================================

[[macro]]
name  = "fakeram7_128x64"
model = ["views/fakeram7_128x64.sv"]

# =============================================================================
# Scan
# =============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped to scan flops after the floorplan and chained by location after global placement"

# =============================================================================
# Power
# =============================================================================

[power]
workload = "test=workload"

# The partition is tested where it stands, in the top's bench
[[macro]]
name  = "dsc_pll"
model = ["views/dsc_pll_model.sv"]

# =============================================================================
# Coverage
# =============================================================================

# Commands, resets and sticky clears on exact partition cycles, which the
# bridge cannot place
[[extra_bench]]
top       = "dsc_channel_tb"
files     = ["build/eco/source/tb/dsc_channel_tb.sv"]
plusargs  = ["+test=frame_edges", "+test=port_traffic", "+test=sticky_edges", "+test=out_sat_edges"]
timescale = "1ns/1ps"

[[coverage.exclude]]
module = "dsc_spur_list"
text   = ["default: state_next = IDLE;"]
reason = "the state register takes only the eleven named codes after reset, so no input reaches the default item"
