module wge_fp8_mul (
  input  logic [7:0] act,
  input  logic [7:0] grad,
  output logic       sign,
  output logic [5:0] exponent,
  output logic [6:0] significand,
  output logic       nan,
  output logic       inf
);

  // normalise e4m3
  // Subnormal significands are shifted up to a leading one at bit 3 and the exponent is lowered to match. The
  // operand exponents carry offsets of 3 (e4m3) and 2 (e5m2), so that their sum plus the top bit of the product is
  // the product exponent with an offset of 27.
  logic       act_normal;
  logic [3:0] act_significand;
  logic [4:0] act_exponent;

  assign act_normal = act[6:3] != 4'd0;
  assign act_significand = act_normal ? {1'b1, act[2:0]} : act[2] ? {act[2:0], 1'b0} : act[1] ? {act[1:0], 2'd0} : {act[0], 3'd0};
  assign act_exponent = act_normal ? {1'b0, act[6:3]} + 5'd3 : act[2] ? 5'd3 : act[1] ? 5'd2 : 5'd1;

  // normalise e5m2
  logic       grad_normal;
  logic [2:0] grad_significand;
  logic [5:0] grad_exponent;

  assign grad_normal = grad[6:2] != 5'd0;
  assign grad_significand = grad_normal ? {1'b1, grad[1:0]} : grad[1] ? {grad[1:0], 1'b0} : {grad[0], 2'd0};
  assign grad_exponent = grad_normal ? {1'b0, grad[6:2]} + 6'd2 : grad[1] ? 6'd2 : 6'd1;

  // exact product of the normalised significands, 32 to 105
  logic [6:0] product;

  assign product = {3'd0, act_significand} * {4'd0, grad_significand};

  // The product reaches 64 exactly when the low significand bits a (act) and b (grad) satisfy
  // (8 + a)(4 + b) >= 64. It is decoded from the operands so that the exponent does not wait for the multiplier.
  logic [1:0] grad_fraction;
  logic [2:0] act_fraction;
  logic       high;

  assign grad_fraction = grad_significand[1:0];
  assign act_fraction = act_significand[2:0];
  assign high = ((grad_fraction == 2'd1) & (act_fraction >= 3'd5)) | ((grad_fraction == 2'd2) & (act_fraction >= 3'd3)) | ((grad_fraction == 2'd3) & (act_fraction >= 3'd2));

  // product exponent
  // A zero product keeps the exponent sum of its operands, and its significand is zero. The column's exponent
  // maximum counts it as zero.
  assign exponent = {1'b0, act_exponent} + grad_exponent + {5'd0, high};
  assign significand = high ? product : {product[5:0], 1'b0};
  assign sign = act[7] ^ grad[7];

  // specials
  logic act_zero;
  logic act_nan;
  logic grad_nan;
  logic grad_inf;

  assign act_zero = act[6:0] == 7'd0;
  assign act_nan = act[6:0] == 7'h7f;
  assign grad_nan = (grad[6:2] == 5'h1f) & (grad[1:0] != 2'd0);
  assign grad_inf = (grad[6:2] == 5'h1f) & (grad[1:0] == 2'd0);
  assign nan = act_nan | grad_nan | (grad_inf & act_zero);
  assign inf = grad_inf & ~act_zero & ~act_nan;

endmodule
