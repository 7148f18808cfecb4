# tevel_ucm in release 2.2, layout
source [file join [file dirname [info script]] .. tevel_ucm_flow.sdc]
source [file join [file dirname [info script]] tevel_ucm_offset.sdc]
