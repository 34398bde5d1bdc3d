// One column's sum of four weight-by-activation products, looked up by weight bit-plane.
module part_column_sum (
  input  logic [7:0][13:0] table_entry,     // a3 + s2*a2 + s1*a1 + s0*a0, s = +1 where the index bit is set, else -1
  input  logic [17:0]      base,            // 15 * (a0 + a1 + a2 + a3)
  input  logic [3:0][2:0]  index,           // bits of w2, w1, w0 in each bit-plane, inverted where w3 is clear
  input  logic [3:0]       inverted,        // w3 clear in each bit-plane
  output logic [17:0]      sum
);

  // An entry is twice a subset sum less the activation total, so the table holds
  // only the subsets with a3. A bit-plane with w3 clear reads the complement index
  // and inverts the entry, and the ones that the inversions leave out add up to
  // 15 - w3, which is the inverted word itself. Base adds back the 15 totals.

  // BIT-PLANE LOOKUP
  logic [3:0][13:0] selected;

  for (genvar plane = 0; plane < 4; plane++) begin : g_plane
    assign selected[plane] = table_entry[index[plane]] ^ {14{inverted[plane]}};
  end

  // SHIFT AND ADD
  // verilator lint_off UNUSEDSIGNAL
  logic [18:0] twice;                       // always even
  // verilator lint_on UNUSEDSIGNAL

  assign twice = {{5{selected[0][13]}}, selected[0]}
               + {{4{selected[1][13]}}, selected[1], 1'b0}
               + {{3{selected[2][13]}}, selected[2], 2'b0}
               + {{2{selected[3][13]}}, selected[3], 3'b0}
               + {base[17], base}
               + {15'd0, inverted};

  assign sum = twice[18:1];

endmodule
