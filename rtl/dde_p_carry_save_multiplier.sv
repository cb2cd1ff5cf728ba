// Signed multiplier by radix-4 Booth rows, reduced to a carry-save pair without the final add.
module dde_p_carry_save_multiplier #(
  parameter int A_WIDTH = 17,
  parameter int P_WIDTH = 34
) (
  input  logic signed [A_WIDTH-1:0] a,
  input  logic signed [15:0]        b,
  input  logic                      negate,    // the pair then sums to -a*b
  output logic [P_WIDTH-1:0]        sum,
  output logic [P_WIDTH-1:0]        carry      // sum + carry = a*b modulo 2^P_WIDTH
);

  function automatic logic [P_WIDTH-1:0] carries(input logic [P_WIDTH-1:0] x,
                                                  input logic [P_WIDTH-1:0] y,
                                                  input logic [P_WIDTH-1:0] z);
    return ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  // BOOTH ROWS
  // A negative digit is taken as the inverted multiple plus one, and the ones are
  // gathered in the last row. Flipping every digit's sign negates the product, so
  // b = -32768 needs no special case.
  logic [16:0]        b_extended;
  logic [P_WIDTH-1:0] single;
  logic [P_WIDTH-1:0] double;
  logic [7:0]         negative;
  logic [P_WIDTH-1:0] correction;
  logic [P_WIDTH-1:0] row [9];

  assign b_extended = {b, 1'b0};
  assign single = P_WIDTH'(a);
  assign double = P_WIDTH'(a) << 1;

  for (genvar digit = 0; digit < 8; digit++) begin : g_digit
    logic [2:0]         bits;
    logic               one;
    logic               two;
    logic [P_WIDTH-1:0] multiple;

    assign bits = b_extended[2 * digit +: 3];
    assign one = bits[1] ^ bits[0];
    assign two = (bits[2] && !bits[1] && !bits[0]) || (!bits[2] && bits[1] && bits[0]);
    assign negative[digit] = (bits[2] && !(bits[1] && bits[0])) ^ negate;
    assign multiple = one ? single : (two ? double : '0);
    assign row[digit] = (negative[digit] ? ~multiple : multiple) << (2 * digit);
  end

  always_comb begin
    correction = '0;
    for (int digit = 0; digit < 8; digit++) begin
      correction[2 * digit] = negative[digit];
    end
  end

  assign row[8] = correction;

  // CARRY-SAVE TREE
  logic [P_WIDTH-1:0] level1_sum [3];
  logic [P_WIDTH-1:0] level1_carry [3];
  logic [P_WIDTH-1:0] level2_sum [2];
  logic [P_WIDTH-1:0] level2_carry [2];
  logic [P_WIDTH-1:0] level3_sum;
  logic [P_WIDTH-1:0] level3_carry;

  // Nine rows to six
  for (genvar group = 0; group < 3; group++) begin : g_level1
    assign level1_sum[group] = row[3 * group] ^ row[3 * group + 1] ^ row[3 * group + 2];
    assign level1_carry[group] = carries(row[3 * group], row[3 * group + 1], row[3 * group + 2]);
  end

  // Six to four
  assign level2_sum[0] = level1_sum[0] ^ level1_carry[0] ^ level1_sum[1];
  assign level2_carry[0] = carries(level1_sum[0], level1_carry[0], level1_sum[1]);
  assign level2_sum[1] = level1_carry[1] ^ level1_sum[2] ^ level1_carry[2];
  assign level2_carry[1] = carries(level1_carry[1], level1_sum[2], level1_carry[2]);

  // Four to three
  assign level3_sum = level2_sum[0] ^ level2_carry[0] ^ level2_sum[1];
  assign level3_carry = carries(level2_sum[0], level2_carry[0], level2_sum[1]);

  // Three to two
  assign sum = level3_sum ^ level3_carry ^ level2_carry[1];
  assign carry = carries(level3_sum, level3_carry, level2_carry[1]);

endmodule
