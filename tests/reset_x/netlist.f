rtl/macros/fakeram7_128x64.sv
rtl/macros/fakeram7_64x256.sv
tests/reset_x/reset_x_tb.sv
