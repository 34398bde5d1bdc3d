source flow/mxu_part/clock.tcl
