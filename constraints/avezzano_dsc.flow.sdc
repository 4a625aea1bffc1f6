# -----------------------------------------------------------------------------
# avezzano_dsc.flow.sdc  Top constraints for implementation
# -----------------------------------------------------------------------------

# The flow repairs a single mode. It takes the functional constraints with
# scan_en left free, so that the path from each scan flop to the next one on
# its chain gets hold repair at the core clock, which is stricter than the
# shift clock. Sign-off then holds scan_en by case analysis in each mode.
source $::env(DSC_CONSTRAINTS)/avezzano_dsc.func.sdc

unset_case_analysis [get_ports scan_en]

# The shift mode times scan_en as a west-edge input on scan_clk, whose
# 10 ns period leaves its setup to spare, but its hold is the same at any
# period. Here its tree gets hold repair alone, with no setup bound at the
# core clock, which scan_en never meets in use.
set_input_delay {*}$core_clock 0 [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

# The shift mode times scan_in, scan_en and the converter inputs on
# scan_clk, which enters the tree through the test clock mux from its own
# west-edge port, a longer way than clk_core's from the PLL. An input delay
# counts from an early clock arrival and the capture from a late one, so the
# derates take a tenth of the longer insertion from a port's hold in shift:
# sign-off read these ports up to 32 ps tighter in shift than in func
# on the routed top of run top_route_06 (scan_in[33] +23.0 ps func, -8.6 ps
# shift at SS; adc0_sample[13] +3.1 and -13.6 ps at FF). The flow repairs
# hold on these ports against an input that much earlier.
set shift_hold_margin 35
set_input_delay {*}$core_clock -min -$shift_hold_margin \
  [get_ports {scan_in[*] scan_en adc*_sample[*] adc*_valid}]

# scan_in[35] and scan_en also shift the APB chain on pclk, which the
# functional constraints time scan_in[35] against only on clk_core. pclk
# reaches the APB registers straight from its port in both modes, without
# the test clock mux, so the shift mode's hold on pclk is taken as it
# stands (-min 0), and the flow's hold margin comes on top. An input 35 ps
# earlier asked for more delay on scan_in[35] than its 52.9 ps of setup in
# the functional mode (clk_core to pclk) allow, and hold repair then left
# the path as it was (-57.1 ps in the flow, -23.2 ps at sign-off, run
# top_route_07).
set_input_delay {*}$apb_clock -min 0 -add_delay [get_ports {scan_in[35] scan_en}]
