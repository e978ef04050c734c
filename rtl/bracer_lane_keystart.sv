module bracer_lane_keystart
  import bracer_gf_pkg::*;
(
  input  logic            lockstep,
  input  logic [3:0][7:0] xi,
  input  logic [1:0]      era_valid,
  output logic [1:0][7:0] operand,
  output logic [2:0][7:0] numerator,
  output logic [1:0]      errors,
  output logic [1:0]      key_fail
);

  logic            no_erasure;
  logic            one_erasure;
  logic [3:0][7:0] modified;
  logic [7:0]      det;
  logic [7:0]      first_numerator;
  logic [7:0]      second_numerator;
  logic            two_errors;
  logic            one_error;
  logic            no_error;
  logic [1:0]      lock_errors;
  logic [1:0]      normal_errors;
  logic [1:0]      normal_fail;

  assign no_erasure = ~|era_valid;
  assign one_erasure = ^era_valid;

  // modified syndromes T_j = xi_(j+f), zero past the end
  assign modified[0] = no_erasure ? xi[0] : one_erasure ? xi[1] : xi[2];
  assign modified[1] = no_erasure ? xi[1] : one_erasure ? xi[2] : xi[3];
  assign modified[2] = no_erasure ? xi[2] : one_erasure ? xi[3] : 8'h00;
  assign modified[3] = no_erasure ? xi[3] : 8'h00;

  // lockstep: two errors when the 2x2 Hankel matrix is regular
  assign det = gf_square(modified[1]) ^ gf_mul(modified[0], modified[2]);
  assign first_numerator = gf_mul(modified[1], modified[2]) ^ gf_mul(modified[0], modified[3]);
  assign second_numerator = gf_square(modified[2]) ^ gf_mul(modified[1], modified[3]);

  // the shortest recurrence through every T_j decides the error count
  assign two_errors = no_erasure & (det != 8'h00);
  assign one_error = (modified[0] != 8'h00) & ((&era_valid) | ((det == 8'h00) & (one_erasure | (first_numerator == 8'h00))));
  assign no_error = (modified == '0);
  assign lock_errors = {two_errors, one_error};

  // normal: one codeword in each half of xi
  assign normal_errors[0] = no_erasure & (xi[0] != 8'h00);
  assign normal_errors[1] = no_erasure & (xi[2] != 8'h00);
  assign normal_fail[0] = no_erasure ? ((xi[0] == 8'h00) & (xi[1] != 8'h00)) : (xi[1] != 8'h00);
  assign normal_fail[1] = no_erasure ? ((xi[2] == 8'h00) & (xi[3] != 8'h00)) : (xi[3] != 8'h00);

  assign operand[0] = lockstep ? (two_errors ? det : modified[0]) : xi[0];
  assign operand[1] = xi[2];
  assign numerator[0] = lockstep ? (two_errors ? first_numerator : modified[1]) : xi[1];
  assign numerator[1] = (lockstep & two_errors) ? second_numerator : 8'h00;

  // codeword B's locator is found at positions 10..19, so scale it by alpha^10
  assign numerator[2] = gf_mul(xi[3], LOCATOR[10]);

  assign errors = lockstep ? lock_errors : normal_errors;
  assign key_fail = lockstep ? {2{~(two_errors | one_error | no_error)}} : normal_fail;

endmodule
