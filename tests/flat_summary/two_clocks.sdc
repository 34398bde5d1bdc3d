# CLK_A
create_clock -name clk_a -period 1000 [get_ports clk_a]

# CLK_B
# The eight-buffer path to b1 misses this period, and b2 takes b0's output
# without a buffer, so clk_b holds both the worst setup and the worst hold.
create_clock -name clk_b -period 150 [get_ports clk_b]
