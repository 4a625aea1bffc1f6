# -----------------------------------------------------------------------------
# dsc_channel.toml  Sign-off configuration of the channel partition
# -----------------------------------------------------------------------------

include = "signoff/dsc_channel.limits.toml"
design  = "designs/dsc_channel.json"

# =============================================================================
# Views from the flow
# =============================================================================

[files]
synth = "build/dsc_channel/results/asap7/dsc_channel/base/1_2_yosys.v"
odb   = "build/dsc_channel/results/asap7/dsc_channel/base/6_final.odb"
gds   = "build/dsc_channel/results/asap7/dsc_channel/base/6_final.gds"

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
files     = ["tb/dsc_channel_tb.sv"]
plusargs  = ["+test=frame_edges", "+test=port_traffic", "+test=sticky_edges"]
timescale = "1ns/1ps"

[[coverage.exclude]]
module = "dsc_spur_list"
text   = ["default: state_next = IDLE;"]
reason = "the state register takes only the eleven named codes after reset, so no input reaches the default item"
