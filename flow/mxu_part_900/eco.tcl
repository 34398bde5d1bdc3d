source flow/mxu_part/eco.tcl
