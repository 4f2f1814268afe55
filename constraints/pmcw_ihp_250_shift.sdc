# IHP SG13G2 scan shift mode, 250 MHz grade

# Take the shift mode of the 166 MHz release, since only the core period of the functional mode differs
source [file join [file dirname [info script]] pmcw_ihp_shift.sdc]
