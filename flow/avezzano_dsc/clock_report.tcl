# -----------------------------------------------------------------------------
# clock_report.tcl  Clock arrival at the top registers and partitions
# -----------------------------------------------------------------------------

# The partitions' registers lie behind their clock pins by the insertion
# delay of the partition's view. Both levels' registers should agree within
# 10 ps at every corner.
source /opt/signoff/sdc.tcl

foreach name [sta::scenes] {
  report_clock_latency -clocks clk_core -scenes $name -include_internal_latency -digits 1
  foreach inst [get_cells -filter "ref_name == dsc_channel"] {
    report_arrival -scene $name -digits 1 [get_full_name $inst]/clk
  }
  puts "mean top register arrival, $name: [format %.1f [mean_clock_arrival clk_core $name]] ps"
}
