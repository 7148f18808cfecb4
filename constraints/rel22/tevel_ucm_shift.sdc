# tevel_ucm in release 2.2, scan shift
source [file join [file dirname [info script]] .. tevel_ucm_shift.sdc]
source [file join [file dirname [info script]] tevel_ucm_offset.sdc]
