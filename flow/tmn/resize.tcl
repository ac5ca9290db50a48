# Buffer trees on the memory write-mask nets ahead of the placement's slew repair
source $::env(TMN_FLOW)/mask_tree.tcl
tmn_mask_trees
