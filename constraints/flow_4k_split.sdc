# MILLPOND-SHR 4K square-division revision, layout constraints (ps, fF): the derivative's, with the spare shadow's crossing
source [file join [file dirname [info script]] flow.sdc]
source [file join [file dirname [info script]] split_spares.sdc]
