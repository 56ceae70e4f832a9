# MILLPOND-SHR chroma-bypass revision, scan shift mode (ps, fF): the base's, with the spare shadow's crossing
source [file join [file dirname [info script]] shift.sdc]
source [file join [file dirname [info script]] chroma_spares.sdc]
