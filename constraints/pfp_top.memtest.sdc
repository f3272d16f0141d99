# the memory test runs on the functional clocks with the same pins, so the functional constraints hold unchanged
source [file join [file dirname [info script]] pfp_top.func.sdc]
