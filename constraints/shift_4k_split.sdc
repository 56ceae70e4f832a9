# MILLPOND-SHR 4K square-division revision, scan shift mode (ps, fF): the derivative's, with the spare shadow's crossing
source [file join [file dirname [info script]] shift.sdc]
source [file join [file dirname [info script]] split_spares.sdc]
