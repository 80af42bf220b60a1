source [file dirname [info script]]/setup.tcl
read_checkpoint

# netlist of the final layout, for the scan shift simulation
write_verilog $::env(NETLIST_OUT)
