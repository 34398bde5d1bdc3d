rtl/mxu_pkg.sv
-y rtl
-y rtl/macros
+libext+.sv
sim/cells/ICGx1_ASAP7_75t_L.v
tests/reset_x/reset_x_tb.sv
