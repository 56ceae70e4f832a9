# MILLPOND-SHR 4K square-division revision, functional mode (ps, fF): the derivative's, with the spare shadow's crossing
source [file join [file dirname [info script]] func.sdc]
source [file join [file dirname [info script]] split_spares.sdc]
