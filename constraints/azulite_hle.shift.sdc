# Azulite-HLE scan shift mode

set hle_mode shift
source [file join [file dirname [info script]] azulite_hle.common.sdc]
