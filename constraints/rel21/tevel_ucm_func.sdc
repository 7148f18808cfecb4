# tevel_ucm in release 2.1, function
source [file join [file dirname [info script]] .. tevel_ucm_func.sdc]
