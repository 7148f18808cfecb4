# tevel_ucm in release 2.2, timing views for the chip
source [file join [file dirname [info script]] .. tevel_ucm_views.sdc]
source [file join [file dirname [info script]] tevel_ucm_offset.sdc]
