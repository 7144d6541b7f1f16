# tmr_partition functional constraints with a clock slew limit that no tree meets, a bad input for check_clock_tree.tcl

source [file join [file dirname [info script]] ../../flow/tmr_partition/func.sdc]
set_max_transition -clock_path 20 [all_clocks]
