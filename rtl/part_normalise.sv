// Leading zero count of a word and the word shifted left until its top bit is set.
module part_normalise #(
  parameter int WIDTH = 34,
  parameter int COUNT_BITS = 6
) (
  input  logic [WIDTH-1:0]      value,
  output logic [COUNT_BITS-1:0] count,         // WIDTH for a zero word
  output logic [WIDTH-1:0]      normal
);

  always_comb begin
    count = COUNT_BITS'(WIDTH);
    for (int position = 0; position < WIDTH; position++) begin
      if (value[position]) begin
        count = COUNT_BITS'(WIDTH - 1 - position);
      end
    end
  end

  assign normal = value << count;

endmodule
