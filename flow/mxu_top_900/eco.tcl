source flow/mxu_top/eco.tcl
