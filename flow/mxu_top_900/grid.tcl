source flow/mxu_top/grid.tcl
