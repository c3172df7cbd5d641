# Spares are made once the chains are stitched, so that none of them joins a chain.
source [file join [file dirname [info script]] scan stitch.tcl]
source [file join [file dirname [info script]] spares.tcl]
