# Spares and scan chains after the first global placement

# Create the spare groups first, so that the stitch puts their flops on the chains.
set hook_folder [file dirname [info script]]
source $hook_folder/spares.tcl
source $hook_folder/scan_stitch.tcl
