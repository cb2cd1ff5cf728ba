// Bench of the carry-save multiplier: corner and random products, and every 16-bit square.
module multiplier_tb;

  logic signed [16:0] a;
  logic signed [15:0] b;
  logic               negate;
  logic [33:0]        product_sum;
  logic [33:0]        product_carry;
  logic signed [15:0] square_input;
  logic [31:0]        square_sum;
  logic [31:0]        square_carry;
  int                 errors = 0;

  dde_p_carry_save_multiplier #(.A_WIDTH(17), .P_WIDTH(34)) u_product (
    .a      (a),
    .b      (b),
    .negate (negate),
    .sum    (product_sum),
    .carry  (product_carry)
  );

  dde_p_carry_save_multiplier #(.A_WIDTH(16), .P_WIDTH(32)) u_square (
    .a      (square_input),
    .b      (square_input),
    .negate (1'b0),
    .sum    (square_sum),
    .carry  (square_carry)
  );

  task automatic check_product(input int a_value, input int b_value, input bit negated);
    logic signed [33:0] expected;
    a = 17'(a_value);
    b = 16'(b_value);
    negate = negated;
    #1;
    expected = 34'(a) * 34'(b);
    if (negated) begin
      expected = -expected;
    end
    if (34'(product_sum + product_carry) !== expected) begin
      if (errors < 10) begin
        $display("product %0d * %0d (negate %0d) wrong", a_value, b_value, negated);
      end
      errors++;
    end
  endtask

  int a_corner [8] = '{-65536, -65535, -32768, -1, 0, 1, 32767, 65535};
  int b_corner [6] = '{-32768, -32767, -1, 0, 1, 32767};

  initial begin
    foreach (a_corner[i]) begin
      foreach (b_corner[j]) begin
        check_product(a_corner[i], b_corner[j], 1'b0);
        check_product(a_corner[i], b_corner[j], 1'b1);
      end
    end
    repeat (100000) begin
      check_product($urandom_range(131071) - 65536, $urandom_range(65535) - 32768, 1'($urandom_range(1)));
    end

    for (int x = -32768; x < 32768; x++) begin
      square_input = 16'(x);
      #1;
      if (square_sum + square_carry !== 32'(x * x)) begin
        if (errors < 10) begin
          $display("square of %0d wrong", x);
        end
        errors++;
      end
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d wrong products", errors);
    end
    $finish;
  end

endmodule
