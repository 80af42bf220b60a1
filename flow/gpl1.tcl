source [file dirname [info script]]/setup.tcl
read_checkpoint

# first placement
# only gives the flops a location for stitching the scan chains, so it runs
# without timing
pad_wide_cells
global_placement -routability_driven -density 0.60

write_checkpoint gpl1
