source flow/mxu_top/floorplan.tcl
