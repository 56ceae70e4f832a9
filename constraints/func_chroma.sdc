# MILLPOND-SHR chroma-bypass revision, functional mode (ps, fF): the base's, with the spare shadow's crossing
source [file join [file dirname [info script]] func.sdc]
source [file join [file dirname [info script]] chroma_spares.sdc]
