# MILLPOND-SHR chroma-bypass revision, layout constraints (ps, fF): the base's, with the spare shadow's crossing
source [file join [file dirname [info script]] flow.sdc]
source [file join [file dirname [info script]] chroma_spares.sdc]
