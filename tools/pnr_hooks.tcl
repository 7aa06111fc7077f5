# Router options beyond OpenROAD's

# Bound the skew that the tree builder may otherwise spend on timing
if {[info exists ::clock_max_skew]} {
  lappend ::cts_tool_options -max_skew $::clock_max_skew
}
