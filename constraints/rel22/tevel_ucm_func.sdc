# tevel_ucm in release 2.2, function
source [file join [file dirname [info script]] .. tevel_ucm_func.sdc]
source [file join [file dirname [info script]] tevel_ucm_offset.sdc]
