module bracer_lane_chien
  import bracer_gf_pkg::*;
(
  input  logic            lockstep,
  input  logic [7:0]      lambda_low,
  input  logic [7:0]      lambda_high,
  input  logic [7:0]      lambda_second,
  input  logic [1:0]      errors,
  input  logic [1:0]      era_valid,
  input  logic [1:0][4:0] era_pos,
  input  logic [2:0][7:0] xi,
  output logic [1:0]      chien_fail,
  output logic [2:0]      errata_valid,
  output logic [2:0][4:0] errata_pos,
  output logic [2:0][7:0] omega
);

  logic [19:0]     root;
  logic [19:0]     erased;
  logic [4:0]      first_low;
  logic [4:0]      last_low;
  logic [4:0]      first_high;
  logic [4:0]      last_high;
  logic            any_low;
  logic            any_high;
  logic            two_roots;
  logic            lock_ok;
  logic [4:0]      erasure_one;
  logic [2:0]      lock_valid;
  logic [2:0][4:0] lock_pos;
  logic [2:0]      normal_valid;
  logic [1:0][4:0] normal_pos;

  // search every position i for lambda(alpha^-i) = 0
  always_comb begin
    for (int i = 0; i < 20; i++) begin
      root[i] = (8'h01 ^ gf_mul(i < 10 ? lambda_low : lambda_high, LOCATOR_INVERSE[i]) ^ gf_mul(lambda_second, LOCATOR_INVERSE[2 * i])) == 8'h00;
    end
  end

  // first and last root of each half
  always_comb begin
    first_low = 5'd0;
    last_low = 5'd0;
    first_high = 5'd10;
    last_high = 5'd10;
    for (int i = 9; i >= 0; i--) begin
      first_low = root[i] ? 5'(i) : first_low;
      first_high = root[i + 10] ? 5'(i + 10) : first_high;
    end
    for (int i = 0; i < 10; i++) begin
      last_low = root[i] ? 5'(i) : last_low;
      last_high = root[i + 10] ? 5'(i + 10) : last_high;
    end
  end

  assign any_low = |root[9:0];
  assign any_high = |root[19:10];

  // a locator of degree two has at most two roots
  assign two_roots = (any_low & any_high) | (first_low != last_low) | (first_high != last_high);

  // lockstep: root count equals the error count, no root on an erasure
  always_comb begin
    for (int i = 0; i < 20; i++) begin
      erased[i] = (era_valid[0] & (era_pos[0] == 5'(i))) | (era_valid[1] & (era_pos[1] == 5'(i)));
    end
  end

  assign lock_ok = (errors == 2'd0) | ((errors == 2'd1) & (any_low | any_high)) | ((errors == 2'd2) & two_roots);
  assign chien_fail[0] = lockstep ? (~lock_ok | (|(root & erased))) : (errors[0] & ~any_low);
  assign chien_fail[1] = lockstep ? (~lock_ok | (|(root & erased))) : (errors[1] & ~any_high);

  // errata for Forney: erasure 0 or the second error, erasure 1, the first error
  assign lock_valid[0] = era_valid[0] | errors[1];
  assign lock_valid[1] = era_valid[1];
  assign lock_valid[2] = |errors;
  assign lock_pos[0] = era_valid[0] ? era_pos[0] : (any_high ? last_high : last_low);
  assign lock_pos[1] = era_pos[1];
  assign lock_pos[2] = any_low ? first_low : first_high;

  // normal: one errata per codeword, codeword B at positions 10..19
  // an erasure beyond position 9 is dropped so that it cannot land in the other codeword
  assign erasure_one = era_valid[0] ? era_pos[0] : era_pos[1];
  assign normal_valid[0] = (|era_valid) ? (erasure_one < 5'd10) : errors[0];
  assign normal_valid[1] = (|era_valid) ? (erasure_one < 5'd10) : errors[1];
  assign normal_valid[2] = 1'b0;
  assign normal_pos[0] = (|era_valid) ? erasure_one : first_low;
  assign normal_pos[1] = (|era_valid) ? erasure_one + 5'd10 : first_high;

  assign errata_valid = lockstep ? lock_valid : normal_valid;
  assign errata_pos[1:0] = lockstep ? lock_pos[1:0] : normal_pos;
  assign errata_pos[2] = lock_pos[2];

  // errata evaluator omega = lambda * xi mod x^3, normal keeps S0 of each codeword
  assign omega[0] = xi[0];
  assign omega[1] = lockstep ? (xi[1] ^ gf_mul(lambda_low, xi[0])) : xi[2];
  assign omega[2] = xi[2] ^ gf_mul(lambda_low, xi[1]) ^ gf_mul(lambda_second, xi[0]);

endmodule
