module bracer_lane_modify
  import bracer_gf_pkg::*;
(
  input  logic                 lockstep,
  input  logic [1:0][3:0][7:0] partial,
  input  logic [1:0]           era_valid,
  input  logic [1:0][4:0]      era_pos,
  output logic [3:0][7:0]      xi,
  output logic [1:0]           clean,
  output logic                 era_fail
);

  logic [3:0][7:0] syndrome;
  logic [7:0]      locator0;
  logic [7:0]      locator1;
  logic [7:0]      gamma1;
  logic [7:0]      gamma2;
  logic [5:0]      pos_sum;
  logic [7:0]      gamma_low;
  logic [7:0]      gamma_high;
  logic [3:0][7:0] lock_xi;
  logic [3:0][7:0] normal_xi;
  logic            lock_era_fail;
  logic            normal_era_fail;

  // full syndromes of the lockstep codeword
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      syndrome[j] = partial[0][j] ^ gf_mul(partial[1][j], LOCATOR[10 * j]);
    end
  end

  // erasure locator 1 + gamma1 x + gamma2 x^2
  assign locator0 = LOCATOR[era_pos[0]] & {8{era_valid[0]}};
  assign locator1 = LOCATOR[era_pos[1]] & {8{era_valid[1]}};
  assign gamma1 = locator0 ^ locator1;
  assign pos_sum = era_pos[0] + era_pos[1];
  assign gamma2 = LOCATOR[pos_sum] & {8{&era_valid}};

  // xi = gamma * S mod x^r, its top r-f terms are the modified syndromes
  // gamma1 * S0 is shared, as S0 of the lockstep codeword is the sum of both halves' P0
  assign gamma_low = gf_mul(gamma1, partial[0][0]);
  assign gamma_high = gf_mul(gamma1, partial[1][0]);

  assign lock_xi[0] = syndrome[0];
  assign lock_xi[1] = syndrome[1] ^ gamma_low ^ gamma_high;
  assign lock_xi[2] = syndrome[2] ^ gf_mul(gamma1, syndrome[1]) ^ gf_mul(gamma2, syndrome[0]);
  assign lock_xi[3] = syndrome[3] ^ gf_mul(gamma1, syndrome[2]) ^ gf_mul(gamma2, syndrome[1]);

  assign normal_xi[0] = partial[0][0];
  assign normal_xi[1] = partial[0][1] ^ gamma_low;
  assign normal_xi[2] = partial[1][0];
  assign normal_xi[3] = partial[1][1] ^ gamma_high;

  assign xi = lockstep ? lock_xi : normal_xi;

  // erasure set checks
  assign lock_era_fail = (era_valid[0] & (era_pos[0] >= 5'd20)) | (era_valid[1] & (era_pos[1] >= 5'd20)) | (&era_valid & (era_pos[0] == era_pos[1]));
  assign normal_era_fail = (&era_valid) | (era_valid[0] & (era_pos[0] >= 5'd10)) | (era_valid[1] & (era_pos[1] >= 5'd10));
  assign era_fail = lockstep ? lock_era_fail : normal_era_fail;

  assign clean[0] = lockstep ? (syndrome == '0) : (partial[0][1:0] == '0);
  assign clean[1] = lockstep ? (syndrome == '0) : (partial[1][1:0] == '0);

endmodule
