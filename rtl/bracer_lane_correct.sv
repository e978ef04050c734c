module bracer_lane_correct
  import bracer_gf_pkg::*;
(
  input  logic [127:0]     data,
  input  logic [2:0][7:0]  numerator,
  input  logic [2:0][7:0]  weight,
  input  logic [2:0][19:0] errata_hot,
  input  logic [1:0]       fail,
  input  logic [1:0]       clean,
  input  logic             erased,
  output logic [127:0]     out_data,
  output logic [3:0]       out_status,
  output logic [19:0]      out_fix
);

  logic [2:0][7:0]  magnitude;
  logic [19:0][7:0] change;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      magnitude[k] = gf_mul(numerator[k], weight[k]);
    end
  end

  // a failed codeword passes through unchanged
  always_comb begin
    for (int s = 0; s < 20; s++) begin
      change[s] = '0;
      for (int k = 0; k < 3; k++) begin
        change[s] = change[s] | (magnitude[k] & {8{errata_hot[k][s]}});
      end
      change[s] = change[s] & {8{~fail[s / 10]}};
      out_fix[s] = change[s] != 8'h00;
    end
  end

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      for (int d = 0; d < 8; d++) begin
        out_data[64 * h + 8 * d +: 8] = data[64 * h + 8 * d +: 8] ^ change[10 * h + d];
      end
      out_status[2 * h +: 2] = clean[h] ? 2'd0 : fail[h] ? 2'd3 : erased ? 2'd2 : 2'd1;
    end
  end

endmodule
