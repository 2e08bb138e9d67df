# Spare cells, then the scan chains, which take the spare flops in
source [file join $::env(PROJECT_ROOT) flow scripts spares.tcl]
source [file join $::env(PROJECT_ROOT) flow scripts scan_stitch.tcl]
