# Azulite-HLE functional mode

set hle_mode func
source [file join [file dirname [info script]] azulite_hle.common.sdc]
