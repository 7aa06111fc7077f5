# Session setup

set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set platform_dir $::env(PLATFORM_DIR)
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set report_dir $build_dir/reports
file mkdir $report_dir

set_thread_count $::env(THREADS)

# Level settings
source $flow_dir/$level/setup.tcl

# Technology and cell views
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $threshold_flavors {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
foreach partition $partitions {
  read_lef $::env(VIEWS_DIR_$partition)/$partition.lef
}

# Timing views, slow corner for setup and fast corner for hold
set corner_names {slow fast}
if {[info exists ::env(CORNER)]} {
  set corner_names [list $::env(CORNER)]
}
define_corners {*}$corner_names
array set kit_corner {slow SS fast FF typical TT}

# Where the kit has two dates of a view, take the older, which the platform lists
foreach corner $corner_names {
  set tag $kit_corner($corner)
  foreach vt $threshold_flavors {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set pattern $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_*.lib*
      read_liberty -corner $corner [lindex [lsort [glob $pattern]] 0]
    }
  }
  # Memory macros have one typical view, used at both corners
  foreach master $macro_masters {
    read_liberty -corner $corner $platform_dir/lib/NLDM/$master.lib
  }
  foreach partition $partitions {
    read_liberty -corner $corner $::env(VIEWS_DIR_$partition)/${partition}_$corner.lib
  }
}

# Cells kept out of repair and the tree
set_dont_use $dont_use_cells
