# ucm_bank in release 2.1, function
source [file join [file dirname [info script]] .. ucm_bank_func.sdc]
