module bracer_lane (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         hold,
  input  logic         lockstep,
  input  logic         in_valid,
  input  logic [159:0] in_sym,
  input  logic [1:0]   in_era_valid,
  input  logic [9:0]   in_era_pos,
  output logic         out_valid,
  output logic [127:0] out_data,
  output logic [3:0]   out_status,
  output logic [19:0]  out_fix
);

  logic [7:1]           stage_valid;
  logic                 root_clock;
  logic                 valid_clock;
  logic [7:1]           stage_clock;
  logic [7:1]           stage_enable;

  logic [1:0][3:0][7:0] partial;
  logic [127:0]         in_data;

  logic [127:0]         s1_data;
  logic [1:0][3:0][7:0] s1_partial;
  logic [1:0]           s1_era_valid;
  logic [1:0][4:0]      s1_era_pos;

  logic [3:0][7:0]      s2_xi_next;
  logic [1:0]           s2_clean_next;
  logic                 s2_era_fail_next;
  logic [127:0]         s2_data;
  logic [3:0][7:0]      s2_xi;
  logic [1:0]           s2_clean;
  logic                 s2_era_fail;
  logic [1:0]           s2_era_valid;
  logic [1:0][4:0]      s2_era_pos;

  logic [1:0][7:0]      s3_operand_next;
  logic [2:0][7:0]      s3_numerator_next;
  logic [1:0]           s3_errors_next;
  logic [1:0]           s3_key_fail_next;
  logic [127:0]         s3_data;
  logic [2:0][7:0]      s3_xi;
  logic [1:0]           s3_clean;
  logic [1:0]           s3_fail;
  logic [1:0]           s3_era_valid;
  logic [1:0][4:0]      s3_era_pos;
  logic [1:0][7:0]      s3_operand;
  logic [2:0][7:0]      s3_numerator;
  logic [1:0]           s3_errors;

  logic [7:0]           s4_lambda_low_next;
  logic [7:0]           s4_lambda_high_next;
  logic [7:0]           s4_lambda_second_next;
  logic [127:0]         s4_data;
  logic [2:0][7:0]      s4_xi;
  logic [1:0]           s4_clean;
  logic [1:0]           s4_fail;
  logic [1:0]           s4_era_valid;
  logic [1:0][4:0]      s4_era_pos;
  logic [1:0]           s4_errors;
  logic [7:0]           s4_lambda_low;
  logic [7:0]           s4_lambda_high;
  logic [7:0]           s4_lambda_second;

  logic [1:0]           s5_chien_fail_next;
  logic [2:0]           s5_errata_valid_next;
  logic [2:0][4:0]      s5_errata_pos_next;
  logic [2:0][7:0]      s5_omega_next;
  logic [127:0]         s5_data;
  logic [1:0]           s5_clean;
  logic [1:0]           s5_fail;
  logic                 s5_erased;
  logic [2:0]           s5_errata_valid;
  logic [2:0][4:0]      s5_errata_pos;
  logic [2:0][7:0]      s5_omega;

  logic [2:0][7:0]      s6_numerator_next;
  logic [2:0][7:0]      s6_weight_next;
  logic [2:0][19:0]     s6_hot_next;
  logic [127:0]         s6_data;
  logic [1:0]           s6_clean;
  logic [1:0]           s6_fail;
  logic                 s6_erased;
  logic [2:0][7:0]      s6_numerator;
  logic [2:0][7:0]      s6_weight;
  logic [2:0][19:0]     s6_hot;

  logic [127:0]         out_data_next;
  logic [3:0]           out_status_next;
  logic [19:0]          out_fix_next;

  // clock gates, all forced on during reset
  bracer_clock_gate u_gate_root (
    .clk     (clk),
    .en      (in_valid | (|stage_valid) | ~rst_n),
    .test_en (scan_en),
    .gclk    (root_clock)
  );

  bracer_clock_gate u_gate_valid (
    .clk     (root_clock),
    .en      (~hold | ~rst_n),
    .test_en (scan_en),
    .gclk    (valid_clock)
  );

  assign stage_enable = (~{7{hold}} & {stage_valid[6:1], in_valid}) | {7{~rst_n}};

  for (genvar k = 1; k <= 7; k++) begin : g_stage_gate
    bracer_clock_gate u_gate (
      .clk     (root_clock),
      .en      (stage_enable[k]),
      .test_en (scan_en),
      .gclk    (stage_clock[k])
    );
  end

  // valid chain
  always_ff @(posedge valid_clock) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[6:1], in_valid};
    end
  end

  assign out_valid = stage_valid[7];

  // edge 1: input register with partial syndromes
  bracer_lane_partial u_partial (
    .in_sym  (in_sym),
    .partial (partial)
  );

  assign in_data = {in_sym[80 +: 64], in_sym[0 +: 64]};

  always_ff @(posedge stage_clock[1]) begin
    s1_data <= in_data;
    s1_partial <= partial;
    s1_era_valid <= in_era_valid;
    s1_era_pos <= in_era_pos;
  end

  // edge 2: syndromes and erasure locator
  bracer_lane_modify u_modify (
    .lockstep  (lockstep),
    .partial   (s1_partial),
    .era_valid (s1_era_valid),
    .era_pos   (s1_era_pos),
    .xi        (s2_xi_next),
    .clean     (s2_clean_next),
    .era_fail  (s2_era_fail_next)
  );

  always_ff @(posedge stage_clock[2]) begin
    s2_data <= s1_data;
    s2_xi <= s2_xi_next;
    s2_clean <= s2_clean_next;
    s2_era_fail <= s2_era_fail_next;
    s2_era_valid <= s1_era_valid;
    s2_era_pos <= s1_era_pos;
  end

  // edge 3: key equation terms
  bracer_lane_keystart u_keystart (
    .lockstep  (lockstep),
    .xi        (s2_xi),
    .era_valid (s2_era_valid),
    .operand   (s3_operand_next),
    .numerator (s3_numerator_next),
    .errors    (s3_errors_next),
    .key_fail  (s3_key_fail_next)
  );

  always_ff @(posedge stage_clock[3]) begin
    s3_data <= s2_data;
    s3_xi <= s2_xi[2:0];
    s3_clean <= s2_clean;
    s3_fail <= s3_key_fail_next | {2{s2_era_fail}};
    s3_era_valid <= s2_era_valid;
    s3_era_pos <= s2_era_pos;
    s3_operand <= s3_operand_next;
    s3_numerator <= s3_numerator_next;
    s3_errors <= s3_errors_next;
  end

  // edge 4: error locator through one inversion per codeword
  bracer_lane_keysolve u_keysolve (
    .lockstep      (lockstep),
    .operand       (s3_operand),
    .numerator     (s3_numerator),
    .lambda_low    (s4_lambda_low_next),
    .lambda_high   (s4_lambda_high_next),
    .lambda_second (s4_lambda_second_next)
  );

  always_ff @(posedge stage_clock[4]) begin
    s4_data <= s3_data;
    s4_xi <= s3_xi;
    s4_clean <= s3_clean;
    s4_fail <= s3_fail;
    s4_era_valid <= s3_era_valid;
    s4_era_pos <= s3_era_pos;
    s4_errors <= s3_errors;
    s4_lambda_low <= s4_lambda_low_next;
    s4_lambda_high <= s4_lambda_high_next;
    s4_lambda_second <= s4_lambda_second_next;
  end

  // edge 5: Chien search and errata evaluator
  bracer_lane_chien u_chien (
    .lockstep      (lockstep),
    .lambda_low    (s4_lambda_low),
    .lambda_high   (s4_lambda_high),
    .lambda_second (s4_lambda_second),
    .errors        (s4_errors),
    .era_valid     (s4_era_valid),
    .era_pos       (s4_era_pos),
    .xi            (s4_xi),
    .chien_fail    (s5_chien_fail_next),
    .errata_valid  (s5_errata_valid_next),
    .errata_pos    (s5_errata_pos_next),
    .omega         (s5_omega_next)
  );

  // a codeword with zero syndromes is clean whatever its erasures
  always_ff @(posedge stage_clock[5]) begin
    s5_data <= s4_data;
    s5_clean <= s4_clean;
    s5_fail <= (s4_fail | s5_chien_fail_next) & ~s4_clean;
    s5_erased <= |s4_era_valid;
    s5_errata_valid <= s5_errata_valid_next;
    s5_errata_pos <= s5_errata_pos_next;
    s5_omega <= s5_omega_next;
  end

  // edge 6: Forney terms
  bracer_lane_forney u_forney (
    .lockstep     (lockstep),
    .omega        (s5_omega),
    .errata_valid (s5_errata_valid),
    .errata_pos   (s5_errata_pos),
    .numerator    (s6_numerator_next),
    .weight       (s6_weight_next),
    .errata_hot   (s6_hot_next)
  );

  always_ff @(posedge stage_clock[6]) begin
    s6_data <= s5_data;
    s6_clean <= s5_clean;
    s6_fail <= s5_fail;
    s6_erased <= s5_erased;
    s6_numerator <= s6_numerator_next;
    s6_weight <= s6_weight_next;
    s6_hot <= s6_hot_next;
  end

  // edge 7: correction and verdict
  bracer_lane_correct u_correct (
    .data       (s6_data),
    .numerator  (s6_numerator),
    .weight     (s6_weight),
    .errata_hot (s6_hot),
    .fail       (s6_fail),
    .clean      (s6_clean),
    .erased     (s6_erased),
    .out_data   (out_data_next),
    .out_status (out_status_next),
    .out_fix    (out_fix_next)
  );

  always_ff @(posedge stage_clock[7]) begin
    out_data <= out_data_next;
    out_status <= out_status_next;
    out_fix <= out_fix_next;
  end

endmodule
