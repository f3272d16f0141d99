# the collars run the memory test on the functional clock with the same pins, so the functional constraints hold unchanged
source [file join [file dirname [info script]] pfp_slice.func.sdc]
