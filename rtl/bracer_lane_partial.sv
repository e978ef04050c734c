module bracer_lane_partial
  import bracer_gf_pkg::*;
(
  input  logic [159:0]         in_sym,
  output logic [1:0][3:0][7:0] partial
);

  // P_j of each half over local locators alpha^0..alpha^9
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      for (int j = 0; j < 4; j++) begin
        partial[h][j] = '0;
        for (int i = 0; i < 10; i++) begin
          partial[h][j] = partial[h][j] ^ gf_mul(in_sym[80 * h + 8 * i +: 8], LOCATOR[i * j]);
        end
      end
    end
  end

endmodule
