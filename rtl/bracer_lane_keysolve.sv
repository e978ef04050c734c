module bracer_lane_keysolve
  import bracer_gf_pkg::*;
(
  input  logic            lockstep,
  input  logic [1:0][7:0] operand,
  input  logic [2:0][7:0] numerator,
  output logic [7:0]      lambda_low,
  output logic [7:0]      lambda_high,
  output logic [7:0]      lambda_second
);

  logic [7:0] inverse0;
  logic [7:0] inverse1;

  assign inverse0 = INVERSE[operand[0]];
  assign inverse1 = INVERSE[operand[1]];

  assign lambda_low = gf_mul(inverse0, numerator[0]);
  assign lambda_second = gf_mul(inverse0, numerator[1]);
  assign lambda_high = lockstep ? lambda_low : gf_mul(inverse1, numerator[2]);

endmodule
