module bracer_lane_forney
  import bracer_gf_pkg::*;
(
  input  logic             lockstep,
  input  logic [2:0][7:0]  omega,
  input  logic [2:0]       errata_valid,
  input  logic [2:0][4:0]  errata_pos,
  output logic [2:0][7:0]  numerator,
  output logic [2:0][7:0]  weight,
  output logic [2:0][19:0] errata_hot
);

  logic [2:0][7:0] evaluated;
  logic [5:0]      a_from_b;
  logic [5:0]      a_from_c;
  logic [5:0]      b_from_c;
  logic [7:0]      a_at_b;
  logic [7:0]      a_at_c;
  logic [7:0]      b_at_c;
  logic [7:0]      b_at_a;
  logic [7:0]      c_at_a;
  logic [7:0]      c_at_b;

  // Y_k = omega(X_k^-1) * product over the other errata l of 1 / (1 + X_l / X_k)
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      evaluated[k] = omega[0] ^ gf_mul(omega[1], LOCATOR_INVERSE[errata_pos[k]]) ^ gf_mul(omega[2], LOCATOR_INVERSE[2 * errata_pos[k]]);
    end
  end

  // factor of errata l at errata k, one table per pair since the reverse factor is 1 plus it
  assign a_from_b = errata_pos[0] - errata_pos[1];
  assign a_from_c = errata_pos[0] - errata_pos[2];
  assign b_from_c = errata_pos[1] - errata_pos[2];
  assign a_at_b = errata_valid[0] ? FORNEY_FACTOR[a_from_b] : 8'h01;
  assign a_at_c = errata_valid[0] ? FORNEY_FACTOR[a_from_c] : 8'h01;
  assign b_at_c = errata_valid[1] ? FORNEY_FACTOR[b_from_c] : 8'h01;
  assign b_at_a = errata_valid[1] ? (FORNEY_FACTOR[a_from_b] ^ 8'h01) : 8'h01;
  assign c_at_a = errata_valid[2] ? (FORNEY_FACTOR[a_from_c] ^ 8'h01) : 8'h01;
  assign c_at_b = errata_valid[2] ? (FORNEY_FACTOR[b_from_c] ^ 8'h01) : 8'h01;

  assign weight[0] = lockstep ? gf_mul(b_at_a, c_at_a) : 8'h01;
  assign weight[1] = lockstep ? gf_mul(a_at_b, c_at_b) : 8'h01;
  assign weight[2] = gf_mul(a_at_c, b_at_c);

  // normal: a single errata per codeword, its magnitude is S0
  assign numerator[0] = lockstep ? evaluated[0] : omega[0];
  assign numerator[1] = lockstep ? evaluated[1] : omega[1];
  assign numerator[2] = evaluated[2];

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      for (int s = 0; s < 20; s++) begin
        errata_hot[k][s] = errata_valid[k] & (errata_pos[k] == 5'(s));
      end
    end
  end

endmodule
