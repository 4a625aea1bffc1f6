# -----------------------------------------------------------------------------
# avezzano_dsc.toml  Sign-off configuration of the top level
# -----------------------------------------------------------------------------

include  = "signoff/avezzano_dsc.limits.toml"
design   = "designs/avezzano_dsc.json"
patience = 4

# Views of the routed partition; the early run takes those of the placed one
[vars]
channel_views = "build/avezzano_dsc/channel_views"

# =============================================================================
# Views from the flow
# =============================================================================

[files]
synth = "build/avezzano_dsc/results/asap7/avezzano_dsc/base/1_2_yosys.v"
odb   = "build/avezzano_dsc/results/asap7/avezzano_dsc/eco/6_final.odb"
gds   = "build/avezzano_dsc/results/asap7/avezzano_dsc/eco/6_final.gds"

# =============================================================================
# Modes
# =============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/avezzano_dsc.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/avezzano_dsc.shift.sdc"]

# =============================================================================
# Clocks and ports beyond the specification's limits
# =============================================================================

# The PLL runs on while the chains shift, so clk_core stays defined there
[[timing.clock]]
name           = "clk_core"
modes          = ["shift"]
period_ns      = 0.941
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Scan ports keep a small budget in the functional mode, where they are idle
[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [0.0, 0.2]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.2]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# Converter and serializer ports take the west edge's budget while shifting
[[timing.port]]
name      = "adc*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "ser*"
modes     = ["shift"]
output_ns = [0.0, 5.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# =============================================================================
# Structure
# =============================================================================

[[allow]]
what   = "unread_input"
names  = ["paddr[0]", "paddr[1]"]
reason = "registers are word addressed and paddr[1:0] are ignored (interface section 3)"

# =============================================================================
# Crossings
# =============================================================================

# The bridge's handshake between pclk and clk_core, after specification 4.2
[[crossing]]
scheme = "synchroniser"
from   = ["u_bridge.request_toggle", "u_bridge.response_toggle", "u_bridge.hold",
          "u_clock_reset.core_reset_n", "u_bridge.u_core_reset_sync.data_out"]
reason = "request and response toggles, the core's hold and its reset state, each through a two-stage synchronizer"

# Command words are held in the APB domain from the request toggle until the
# response returns, and read data in the core domain until the APB side takes it
[[crossing]]
scheme = "qualified"
from   = ["u_bridge.request_write", "u_bridge.request_address", "u_bridge.request_wdata"]
to     = ["u_bridge.launch_write", "u_bridge.launch_address", "u_bridge.launch_wdata"]
reason = "command word held stable in pclk while its request toggle crosses; the core loads it on the synchronized toggle edge"

[[crossing]]
scheme = "qualified"
from   = ["u_bridge.read_data"]
to     = ["u_apb_slave.prdata"]
reason = "read data held stable in clk_core while the response toggle crosses; the APB slave loads it on the synchronized toggle edge"

# Resets assert at once and are released through synchronizers
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_clock_reset.u_chip_reset_sync.first_stage", "u_clock_reset.u_chip_reset_sync.reset_out_n",
          "u_clock_reset.u_pll_control_reset_sync.first_stage", "u_clock_reset.u_pll_control_reset_sync.reset_out_n"]
modes  = ["func"]
reason = "chip reset, released into clk_core and into the PLL control logic on pclk"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
to     = ["u_clock_reset.u_apb_reset_sync.first_stage", "u_clock_reset.u_apb_reset_sync.reset_out_n"]
modes  = ["func"]
reason = "APB reset, released into pclk"

[[crossing]]
scheme = "reset"
from   = ["u_clock_reset.u_apb_reset_sync.reset_out_n"]
modes  = ["func"]
reason = "the APB reset as the bridge's core half sees it, released into clk_core through its own synchronizer"

# The last register of the APB-domain chain drives its scan output, which
# the functional mode leaves idle
[[crossing]]
scheme = "other"
from   = ["u_apb_slave.prdata"]
to     = ["scan_out"]
modes  = ["func"]
reason = "scan output of the APB-domain chain, idle in the functional mode and shifted on pclk in the shift mode"

# =============================================================================
# Macros
# =============================================================================

[[macro]]
name  = "fakeram7_128x64"
model = ["views/fakeram7_128x64.sv"]

[[macro]]
name  = "dsc_pll"
lef   = "views/dsc_pll.lef"
lib   = { slow = "views/dsc_pll_ss.lib", typical = "views/dsc_pll_tt.lib", fast = "views/dsc_pll_ff.lib" }
model = ["views/dsc_pll_model.sv"]

[[macro]]
name = "dsc_channel"
lef  = "$channel_views/dsc_channel.lef"
gds  = "build/dsc_channel/results/asap7/dsc_channel/base/6_final.gds"
lib  = { slow = "$channel_views/dsc_channel_ss.lib", typical = "$channel_views/dsc_channel_tt.lib", fast = "$channel_views/dsc_channel_ff.lib" }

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
from_ns  = "window_from_ns"
to_ns    = "window_to_ns"

# Bump plan of the core supply, as feed points on the M9 straps. Generated by
# flow/avezzano_dsc/bump_sources.tcl from the floorplan; do not edit. The
# PLL's VDD_PLL and VSS_PLL are fed over their own M9 pins.
# VDD: 40 bumps, 251 feed points
sources.VDD = [
  ["M9", 20.360, 10.000],
  ["M9", 20.360, 14.000],
  ["M9", 20.360, 18.000],
  ["M9", 20.360, 22.000],
  ["M9", 20.360, 26.000],
  ["M9", 20.360, 60.000],
  ["M9", 20.360, 64.000],
  ["M9", 20.360, 68.000],
  ["M9", 20.360, 72.000],
  ["M9", 20.360, 76.000],
  ["M9", 20.360, 110.000],
  ["M9", 20.360, 114.000],
  ["M9", 20.360, 118.000],
  ["M9", 20.360, 122.000],
  ["M9", 20.360, 126.000],
  ["M9", 20.360, 160.000],
  ["M9", 20.360, 164.000],
  ["M9", 20.360, 168.000],
  ["M9", 20.360, 172.000],
  ["M9", 20.360, 176.000],
  ["M9", 20.360, 210.000],
  ["M9", 20.360, 214.000],
  ["M9", 20.360, 218.000],
  ["M9", 20.360, 222.000],
  ["M9", 20.360, 226.000],
  ["M9", 20.360, 260.000],
  ["M9", 20.360, 264.000],
  ["M9", 20.360, 268.000],
  ["M9", 20.360, 272.000],
  ["M9", 74.360, 10.000],
  ["M9", 74.360, 14.000],
  ["M9", 74.360, 18.000],
  ["M9", 74.360, 22.000],
  ["M9", 74.360, 26.000],
  ["M9", 63.560, 10.000],
  ["M9", 63.560, 14.000],
  ["M9", 63.560, 18.000],
  ["M9", 63.560, 22.000],
  ["M9", 63.560, 26.000],
  ["M9", 74.360, 60.000],
  ["M9", 74.360, 64.000],
  ["M9", 74.360, 68.000],
  ["M9", 74.360, 72.000],
  ["M9", 74.360, 76.000],
  ["M9", 63.560, 60.000],
  ["M9", 63.560, 64.000],
  ["M9", 63.560, 68.000],
  ["M9", 63.560, 72.000],
  ["M9", 63.560, 76.000],
  ["M9", 74.360, 110.000],
  ["M9", 74.360, 114.000],
  ["M9", 74.360, 118.000],
  ["M9", 74.360, 122.000],
  ["M9", 74.360, 126.000],
  ["M9", 63.560, 110.000],
  ["M9", 63.560, 114.000],
  ["M9", 63.560, 118.000],
  ["M9", 63.560, 122.000],
  ["M9", 63.560, 126.000],
  ["M9", 74.360, 160.000],
  ["M9", 74.360, 164.000],
  ["M9", 74.360, 168.000],
  ["M9", 74.360, 172.000],
  ["M9", 74.360, 176.000],
  ["M9", 63.560, 160.000],
  ["M9", 63.560, 164.000],
  ["M9", 63.560, 168.000],
  ["M9", 63.560, 172.000],
  ["M9", 63.560, 176.000],
  ["M9", 74.360, 210.000],
  ["M9", 74.360, 214.000],
  ["M9", 74.360, 218.000],
  ["M9", 74.360, 222.000],
  ["M9", 74.360, 226.000],
  ["M9", 63.560, 210.000],
  ["M9", 63.560, 214.000],
  ["M9", 63.560, 218.000],
  ["M9", 63.560, 222.000],
  ["M9", 63.560, 226.000],
  ["M9", 74.360, 260.000],
  ["M9", 74.360, 264.000],
  ["M9", 74.360, 268.000],
  ["M9", 74.360, 272.000],
  ["M9", 63.560, 260.000],
  ["M9", 63.560, 264.000],
  ["M9", 63.560, 268.000],
  ["M9", 63.560, 272.000],
  ["M9", 117.560, 10.000],
  ["M9", 117.560, 14.000],
  ["M9", 117.560, 18.000],
  ["M9", 117.560, 22.000],
  ["M9", 117.560, 26.000],
  ["M9", 117.560, 60.000],
  ["M9", 117.560, 64.000],
  ["M9", 117.560, 68.000],
  ["M9", 117.560, 72.000],
  ["M9", 117.560, 76.000],
  ["M9", 117.560, 110.000],
  ["M9", 117.560, 114.000],
  ["M9", 117.560, 118.000],
  ["M9", 117.560, 122.000],
  ["M9", 117.560, 126.000],
  ["M9", 117.560, 160.000],
  ["M9", 117.560, 164.000],
  ["M9", 117.560, 168.000],
  ["M9", 117.560, 172.000],
  ["M9", 117.560, 176.000],
  ["M9", 117.560, 210.000],
  ["M9", 117.560, 214.000],
  ["M9", 117.560, 218.000],
  ["M9", 117.560, 222.000],
  ["M9", 117.560, 226.000],
  ["M9", 117.560, 260.000],
  ["M9", 117.560, 264.000],
  ["M9", 117.560, 268.000],
  ["M9", 117.560, 272.000],
  ["M9", 171.560, 10.000],
  ["M9", 171.560, 14.000],
  ["M9", 171.560, 18.000],
  ["M9", 171.560, 22.000],
  ["M9", 171.560, 26.000],
  ["M9", 171.560, 60.000],
  ["M9", 171.560, 64.000],
  ["M9", 171.560, 68.000],
  ["M9", 171.560, 72.000],
  ["M9", 171.560, 76.000],
  ["M9", 171.560, 110.000],
  ["M9", 171.560, 114.000],
  ["M9", 171.560, 118.000],
  ["M9", 171.560, 122.000],
  ["M9", 171.560, 126.000],
  ["M9", 171.560, 160.000],
  ["M9", 171.560, 164.000],
  ["M9", 171.560, 168.000],
  ["M9", 171.560, 172.000],
  ["M9", 171.560, 176.000],
  ["M9", 171.560, 210.000],
  ["M9", 171.560, 214.000],
  ["M9", 171.560, 218.000],
  ["M9", 171.560, 222.000],
  ["M9", 171.560, 226.000],
  ["M9", 171.560, 260.000],
  ["M9", 171.560, 264.000],
  ["M9", 171.560, 268.000],
  ["M9", 171.560, 272.000],
  ["M9", 225.560, 10.000],
  ["M9", 225.560, 14.000],
  ["M9", 225.560, 18.000],
  ["M9", 225.560, 22.000],
  ["M9", 225.560, 26.000],
  ["M9", 214.760, 10.000],
  ["M9", 214.760, 14.000],
  ["M9", 214.760, 18.000],
  ["M9", 214.760, 22.000],
  ["M9", 214.760, 26.000],
  ["M9", 225.560, 60.000],
  ["M9", 225.560, 64.000],
  ["M9", 225.560, 68.000],
  ["M9", 225.560, 72.000],
  ["M9", 225.560, 76.000],
  ["M9", 214.760, 60.000],
  ["M9", 214.760, 64.000],
  ["M9", 214.760, 68.000],
  ["M9", 214.760, 72.000],
  ["M9", 214.760, 76.000],
  ["M9", 225.560, 110.000],
  ["M9", 225.560, 114.000],
  ["M9", 225.560, 118.000],
  ["M9", 225.560, 122.000],
  ["M9", 225.560, 126.000],
  ["M9", 214.760, 110.000],
  ["M9", 214.760, 114.000],
  ["M9", 214.760, 118.000],
  ["M9", 214.760, 122.000],
  ["M9", 214.760, 126.000],
  ["M9", 225.560, 160.000],
  ["M9", 225.560, 164.000],
  ["M9", 225.560, 168.000],
  ["M9", 225.560, 172.000],
  ["M9", 225.560, 176.000],
  ["M9", 214.760, 160.000],
  ["M9", 214.760, 164.000],
  ["M9", 214.760, 168.000],
  ["M9", 214.760, 172.000],
  ["M9", 214.760, 176.000],
  ["M9", 225.560, 210.000],
  ["M9", 225.560, 214.000],
  ["M9", 225.560, 218.000],
  ["M9", 225.560, 222.000],
  ["M9", 225.560, 226.000],
  ["M9", 214.760, 210.000],
  ["M9", 214.760, 214.000],
  ["M9", 214.760, 218.000],
  ["M9", 214.760, 222.000],
  ["M9", 214.760, 226.000],
  ["M9", 225.560, 260.000],
  ["M9", 225.560, 264.000],
  ["M9", 225.560, 268.000],
  ["M9", 225.560, 272.000],
  ["M9", 214.760, 260.000],
  ["M9", 214.760, 264.000],
  ["M9", 214.760, 268.000],
  ["M9", 214.760, 272.000],
  ["M9", 268.760, 60.000],
  ["M9", 268.760, 64.000],
  ["M9", 268.760, 68.000],
  ["M9", 268.760, 72.000],
  ["M9", 268.760, 76.000],
  ["M9", 268.760, 110.000],
  ["M9", 268.760, 114.000],
  ["M9", 268.760, 118.000],
  ["M9", 268.760, 122.000],
  ["M9", 268.760, 126.000],
  ["M9", 268.760, 160.000],
  ["M9", 268.760, 164.000],
  ["M9", 268.760, 168.000],
  ["M9", 268.760, 172.000],
  ["M9", 268.760, 176.000],
  ["M9", 268.760, 210.000],
  ["M9", 268.760, 214.000],
  ["M9", 268.760, 218.000],
  ["M9", 268.760, 222.000],
  ["M9", 268.760, 226.000],
  ["M9", 268.760, 260.000],
  ["M9", 268.760, 264.000],
  ["M9", 268.760, 268.000],
  ["M9", 268.760, 272.000],
  ["M9", 322.760, 60.000],
  ["M9", 322.760, 64.000],
  ["M9", 322.760, 68.000],
  ["M9", 322.760, 72.000],
  ["M9", 322.760, 76.000],
  ["M9", 322.760, 110.000],
  ["M9", 322.760, 114.000],
  ["M9", 322.760, 118.000],
  ["M9", 322.760, 122.000],
  ["M9", 322.760, 126.000],
  ["M9", 322.760, 160.000],
  ["M9", 322.760, 164.000],
  ["M9", 322.760, 168.000],
  ["M9", 322.760, 172.000],
  ["M9", 322.760, 176.000],
  ["M9", 322.760, 210.000],
  ["M9", 322.760, 214.000],
  ["M9", 322.760, 218.000],
  ["M9", 322.760, 222.000],
  ["M9", 322.760, 226.000],
  ["M9", 322.760, 260.000],
  ["M9", 322.760, 264.000],
  ["M9", 322.760, 268.000],
  ["M9", 322.760, 272.000],
]
# VSS: 29 bumps, 220 feed points
sources.VSS = [
  ["M9", 47.360, 35.000],
  ["M9", 47.360, 39.000],
  ["M9", 47.360, 43.000],
  ["M9", 47.360, 47.000],
  ["M9", 47.360, 51.000],
  ["M9", 47.360, 85.000],
  ["M9", 47.360, 89.000],
  ["M9", 47.360, 93.000],
  ["M9", 47.360, 97.000],
  ["M9", 47.360, 101.000],
  ["M9", 47.360, 135.000],
  ["M9", 47.360, 139.000],
  ["M9", 47.360, 143.000],
  ["M9", 47.360, 147.000],
  ["M9", 47.360, 151.000],
  ["M9", 47.360, 185.000],
  ["M9", 47.360, 189.000],
  ["M9", 47.360, 193.000],
  ["M9", 47.360, 197.000],
  ["M9", 47.360, 201.000],
  ["M9", 47.360, 235.000],
  ["M9", 47.360, 239.000],
  ["M9", 47.360, 243.000],
  ["M9", 47.360, 247.000],
  ["M9", 47.360, 251.000],
  ["M9", 101.360, 35.000],
  ["M9", 101.360, 39.000],
  ["M9", 101.360, 43.000],
  ["M9", 101.360, 47.000],
  ["M9", 101.360, 51.000],
  ["M9", 90.560, 35.000],
  ["M9", 90.560, 39.000],
  ["M9", 90.560, 43.000],
  ["M9", 90.560, 47.000],
  ["M9", 90.560, 51.000],
  ["M9", 101.360, 85.000],
  ["M9", 101.360, 89.000],
  ["M9", 101.360, 93.000],
  ["M9", 101.360, 97.000],
  ["M9", 101.360, 101.000],
  ["M9", 90.560, 85.000],
  ["M9", 90.560, 89.000],
  ["M9", 90.560, 93.000],
  ["M9", 90.560, 97.000],
  ["M9", 90.560, 101.000],
  ["M9", 101.360, 135.000],
  ["M9", 101.360, 139.000],
  ["M9", 101.360, 143.000],
  ["M9", 101.360, 147.000],
  ["M9", 101.360, 151.000],
  ["M9", 90.560, 135.000],
  ["M9", 90.560, 139.000],
  ["M9", 90.560, 143.000],
  ["M9", 90.560, 147.000],
  ["M9", 90.560, 151.000],
  ["M9", 101.360, 185.000],
  ["M9", 101.360, 189.000],
  ["M9", 101.360, 193.000],
  ["M9", 101.360, 197.000],
  ["M9", 101.360, 201.000],
  ["M9", 90.560, 185.000],
  ["M9", 90.560, 189.000],
  ["M9", 90.560, 193.000],
  ["M9", 90.560, 197.000],
  ["M9", 90.560, 201.000],
  ["M9", 101.360, 235.000],
  ["M9", 101.360, 239.000],
  ["M9", 101.360, 243.000],
  ["M9", 101.360, 247.000],
  ["M9", 101.360, 251.000],
  ["M9", 90.560, 235.000],
  ["M9", 90.560, 239.000],
  ["M9", 90.560, 243.000],
  ["M9", 90.560, 247.000],
  ["M9", 90.560, 251.000],
  ["M9", 144.560, 35.000],
  ["M9", 144.560, 39.000],
  ["M9", 144.560, 43.000],
  ["M9", 144.560, 47.000],
  ["M9", 144.560, 51.000],
  ["M9", 144.560, 85.000],
  ["M9", 144.560, 89.000],
  ["M9", 144.560, 93.000],
  ["M9", 144.560, 97.000],
  ["M9", 144.560, 101.000],
  ["M9", 144.560, 135.000],
  ["M9", 144.560, 139.000],
  ["M9", 144.560, 143.000],
  ["M9", 144.560, 147.000],
  ["M9", 144.560, 151.000],
  ["M9", 144.560, 185.000],
  ["M9", 144.560, 189.000],
  ["M9", 144.560, 193.000],
  ["M9", 144.560, 197.000],
  ["M9", 144.560, 201.000],
  ["M9", 144.560, 235.000],
  ["M9", 144.560, 239.000],
  ["M9", 144.560, 243.000],
  ["M9", 144.560, 247.000],
  ["M9", 144.560, 251.000],
  ["M9", 198.560, 35.000],
  ["M9", 198.560, 39.000],
  ["M9", 198.560, 43.000],
  ["M9", 198.560, 47.000],
  ["M9", 198.560, 51.000],
  ["M9", 187.760, 35.000],
  ["M9", 187.760, 39.000],
  ["M9", 187.760, 43.000],
  ["M9", 187.760, 47.000],
  ["M9", 187.760, 51.000],
  ["M9", 198.560, 85.000],
  ["M9", 198.560, 89.000],
  ["M9", 198.560, 93.000],
  ["M9", 198.560, 97.000],
  ["M9", 198.560, 101.000],
  ["M9", 187.760, 85.000],
  ["M9", 187.760, 89.000],
  ["M9", 187.760, 93.000],
  ["M9", 187.760, 97.000],
  ["M9", 187.760, 101.000],
  ["M9", 198.560, 135.000],
  ["M9", 198.560, 139.000],
  ["M9", 198.560, 143.000],
  ["M9", 198.560, 147.000],
  ["M9", 198.560, 151.000],
  ["M9", 187.760, 135.000],
  ["M9", 187.760, 139.000],
  ["M9", 187.760, 143.000],
  ["M9", 187.760, 147.000],
  ["M9", 187.760, 151.000],
  ["M9", 198.560, 185.000],
  ["M9", 198.560, 189.000],
  ["M9", 198.560, 193.000],
  ["M9", 198.560, 197.000],
  ["M9", 198.560, 201.000],
  ["M9", 187.760, 185.000],
  ["M9", 187.760, 189.000],
  ["M9", 187.760, 193.000],
  ["M9", 187.760, 197.000],
  ["M9", 187.760, 201.000],
  ["M9", 198.560, 235.000],
  ["M9", 198.560, 239.000],
  ["M9", 198.560, 243.000],
  ["M9", 198.560, 247.000],
  ["M9", 198.560, 251.000],
  ["M9", 187.760, 235.000],
  ["M9", 187.760, 239.000],
  ["M9", 187.760, 243.000],
  ["M9", 187.760, 247.000],
  ["M9", 187.760, 251.000],
  ["M9", 252.560, 35.000],
  ["M9", 252.560, 39.000],
  ["M9", 252.560, 43.000],
  ["M9", 252.560, 47.000],
  ["M9", 252.560, 51.000],
  ["M9", 241.760, 35.000],
  ["M9", 241.760, 39.000],
  ["M9", 241.760, 43.000],
  ["M9", 241.760, 47.000],
  ["M9", 241.760, 51.000],
  ["M9", 252.560, 85.000],
  ["M9", 252.560, 89.000],
  ["M9", 252.560, 93.000],
  ["M9", 252.560, 97.000],
  ["M9", 252.560, 101.000],
  ["M9", 241.760, 85.000],
  ["M9", 241.760, 89.000],
  ["M9", 241.760, 93.000],
  ["M9", 241.760, 97.000],
  ["M9", 241.760, 101.000],
  ["M9", 252.560, 135.000],
  ["M9", 252.560, 139.000],
  ["M9", 252.560, 143.000],
  ["M9", 252.560, 147.000],
  ["M9", 252.560, 151.000],
  ["M9", 241.760, 135.000],
  ["M9", 241.760, 139.000],
  ["M9", 241.760, 143.000],
  ["M9", 241.760, 147.000],
  ["M9", 241.760, 151.000],
  ["M9", 252.560, 185.000],
  ["M9", 252.560, 189.000],
  ["M9", 252.560, 193.000],
  ["M9", 252.560, 197.000],
  ["M9", 252.560, 201.000],
  ["M9", 241.760, 185.000],
  ["M9", 241.760, 189.000],
  ["M9", 241.760, 193.000],
  ["M9", 241.760, 197.000],
  ["M9", 241.760, 201.000],
  ["M9", 252.560, 235.000],
  ["M9", 252.560, 239.000],
  ["M9", 252.560, 243.000],
  ["M9", 252.560, 247.000],
  ["M9", 252.560, 251.000],
  ["M9", 241.760, 235.000],
  ["M9", 241.760, 239.000],
  ["M9", 241.760, 243.000],
  ["M9", 241.760, 247.000],
  ["M9", 241.760, 251.000],
  ["M9", 295.760, 85.000],
  ["M9", 295.760, 89.000],
  ["M9", 295.760, 93.000],
  ["M9", 295.760, 97.000],
  ["M9", 295.760, 101.000],
  ["M9", 295.760, 135.000],
  ["M9", 295.760, 139.000],
  ["M9", 295.760, 143.000],
  ["M9", 295.760, 147.000],
  ["M9", 295.760, 151.000],
  ["M9", 295.760, 185.000],
  ["M9", 295.760, 189.000],
  ["M9", 295.760, 193.000],
  ["M9", 295.760, 197.000],
  ["M9", 295.760, 201.000],
  ["M9", 295.760, 235.000],
  ["M9", 295.760, 239.000],
  ["M9", 295.760, 243.000],
  ["M9", 295.760, 247.000],
  ["M9", 295.760, 251.000],
]

# =============================================================================
# Coverage
# =============================================================================

[[coverage.exclude]]
module = "dsc_spur_list"
text   = ["default: state_next = IDLE;"]
reason = "the state register takes only the eleven named codes after reset, so no input reaches the default item"

[[coverage.exclude]]
module = "dsc_sine_rom"
text   = ["default: magnitude = 'x;"]
reason = "the NCO keeps its phase below 1088 and folds it to a table index of 0 to 272, so no index reaches the default item"
