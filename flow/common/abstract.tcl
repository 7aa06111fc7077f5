# Abstract view

source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/$::env(VIEW_SOURCE).odb
file mkdir $build_dir/views

# Block every routing layer that the partition uses, so the top routes over it on M6 and M7
write_abstract_lef -bloat_occupied_layers $build_dir/views/$design.lef
