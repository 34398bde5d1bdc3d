source flow/mxu_top/clock.tcl
