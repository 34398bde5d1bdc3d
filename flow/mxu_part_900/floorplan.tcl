source flow/mxu_part/floorplan.tcl
