module bracer_ingress #(
  parameter int LANES = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [639:0]       dfi_rddata,
  input  logic               dfi_rddata_valid,
  input  logic               lockstep,
  input  logic [7:0]         mark_valid,
  input  logic [31:0]        mark_dev,
  input  logic               hold,

  output logic               burst_valid,
  output logic [639:0]       burst_data,
  output logic               drop_event,
  input  logic               burst_open,
  input  logic               burst_half,
  input  logic [5:0]         burst_slot,
  input  logic [2:0]         burst_table,
  input  logic               direct_clear,

  input  logic               rd_valid,
  input  logic               rd_sub,
  input  logic               rd_retry,
  input  logic               rd_even,
  input  logic               rd_odd,
  input  logic               rd_odd_suspect,
  input  logic               rd_resolved,
  input  logic [4:0]         rd_suspect_pos,
  input  logic [5:0]         rd_slot,
  input  logic [2:0]         rd_table,
  input  logic [639:0]       rd_data,
  input  logic               pair_busy,
  output logic               rd_take,
  output logic               direct_take,

  output logic               lane_valid,
  output logic [160*LANES-1:0] lane_sym,
  output logic [1:0]         lane_era_valid,
  output logic [9:0]         lane_era_pos,
  output logic [5:0]         issue_slot,
  output logic               issue_half,
  output logic               issue_retry,
  output logic               issue_suspect_valid,
  output logic [4:0]         issue_suspect_pos
);

  // dfi input register, open only while a lookup waits for its bursts
  logic dfi_clk;

  bracer_clock_gate u_gate_dfi (
    .clk     (clk),
    .en      (burst_open | !rst_n),
    .test_en (scan_en),
    .gclk    (dfi_clk)
  );

  always_ff @(posedge dfi_clk) begin
    burst_data <= dfi_rddata;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_valid <= 1'b0;
    end else begin
      burst_valid <= dfi_rddata_valid;
    end
  end

  logic arrive;

  assign arrive = burst_valid & burst_open;
  assign drop_event = burst_valid & !burst_open;

  // source burst: a retry-buffer read, else the new burst
  logic [639:0] source;
  logic [639:0] hold0;
  logic [79:0]  source_pair [8];
  logic [79:0]  hold0_pair  [8];

  assign source = rd_valid ? rd_data : burst_data;

  // regroup beats into device symbols, pair p device d = {beat 2p+1, beat 2p}
  for (genvar p = 0; p < 8; p++) begin : g_pair
    for (genvar d = 0; d < 10; d++) begin : g_device
      assign source_pair[p][8*d +: 8] = {source[40*(2*p+1) + 4*d +: 4], source[40*(2*p) + 4*d +: 4]};
      assign hold0_pair[p][8*d +: 8] = {hold0[40*(2*p+1) + 4*d +: 4], hold0[40*(2*p) + 4*d +: 4]};
    end
  end

  // lockstep subchannel 0 hold
  logic hold0_clk;
  logic hold0_direct;
  logic load_ram;
  logic load_dfi;

  assign load_ram = lockstep & rd_valid & !rd_sub;
  assign load_dfi = lockstep & !load_ram & !pair_busy & arrive & !burst_half;

  bracer_clock_gate u_gate_hold0 (
    .clk     (clk),
    .en      (load_ram | load_dfi | !rst_n),
    .test_en (scan_en),
    .gclk    (hold0_clk)
  );

  always_ff @(posedge hold0_clk) begin
    hold0 <= source;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold0_direct <= 1'b0;
    end else begin
      hold0_direct <= load_dfi;
    end
  end

  // issue choice: pending odd half, then retry-buffer data, then the new burst
  logic odd_valid;
  logic pair_ram;
  logic pair_direct;
  logic normal_direct;
  logic offer;
  logic load;
  logic pair_even;
  logic pair_odd;
  logic odd_load;

  assign pair_ram = rd_valid & rd_sub & rd_resolved;
  assign pair_direct = !rd_valid & arrive & burst_half & hold0_direct & direct_clear;
  assign normal_direct = !rd_valid & arrive & direct_clear;
  assign pair_even = !pair_ram | rd_even;
  assign pair_odd = !pair_ram | rd_odd;

  always_comb begin
    if (lockstep) begin
      offer = odd_valid | pair_ram | pair_direct;
      load = offer & !hold;
      rd_take = load & !odd_valid & pair_ram;
      direct_take = load & !odd_valid & pair_direct;
    end else begin
      offer = rd_valid | normal_direct;
      load = offer & !hold;
      rd_take = load & rd_valid;
      direct_take = load & normal_direct;
    end
  end

  assign odd_load = lockstep & !odd_valid & load & pair_even & pair_odd;

  // unit fields
  logic       unit_retry;
  logic       unit_half;
  logic       unit_suspect;
  logic       odd_suspect;
  logic [5:0] unit_slot;
  logic [2:0] unit_table;
  logic [1:0] unit_era_valid;
  logic [9:0] unit_era_pos;
  logic [1:0] next_era_valid;
  logic [9:0] next_era_pos;

  assign unit_retry = rd_valid & rd_retry;
  assign unit_slot = rd_valid ? rd_slot : burst_slot;
  assign unit_table = rd_valid ? rd_table : burst_table;
  assign unit_half = lockstep & !pair_even;
  assign odd_suspect = unit_retry & rd_odd_suspect;
  assign unit_suspect = unit_half ? odd_suspect : unit_retry;

  bracer_ingress_erasure u_erasure_unit (
    .lockstep      (lockstep),
    .mark_valid    (mark_valid),
    .mark_dev      (mark_dev),
    .table_index   (unit_table),
    .suspect_valid (unit_suspect),
    .suspect_pos   (rd_suspect_pos),
    .era_valid     (unit_era_valid),
    .era_pos       (unit_era_pos)
  );

  bracer_ingress_erasure u_erasure_odd (
    .lockstep      (lockstep),
    .mark_valid    (mark_valid),
    .mark_dev      (mark_dev),
    .table_index   (unit_table),
    .suspect_valid (odd_suspect),
    .suspect_pos   (rd_suspect_pos),
    .era_valid     (next_era_valid),
    .era_pos       (next_era_pos)
  );

  // odd beat pairs of a lockstep pair wait one cycle
  logic [160*LANES-1:0] odd_sym;
  logic [160*LANES-1:0] pair_sym;
  logic [160*LANES-1:0] next_odd_sym;
  logic [160*LANES-1:0] normal_sym;
  logic [5:0]           odd_slot;
  logic                 odd_retry;
  logic                 odd_suspect_valid;
  logic [4:0]           odd_suspect_pos;
  logic [1:0]           odd_era_valid;
  logic [9:0]           odd_era_pos;
  logic                 odd_clk;

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    assign normal_sym[160*k +: 160] = {source_pair[2*k+1], source_pair[2*k]};
    assign next_odd_sym[160*k +: 160] = {source_pair[2*k+1], hold0_pair[2*k+1]};
    assign pair_sym[160*k +: 160] = pair_even ? {source_pair[2*k], hold0_pair[2*k]} : next_odd_sym[160*k +: 160];
  end

  bracer_clock_gate u_gate_odd (
    .clk     (clk),
    .en      (odd_load | !rst_n),
    .test_en (scan_en),
    .gclk    (odd_clk)
  );

  always_ff @(posedge odd_clk) begin
    odd_sym <= next_odd_sym;
    odd_slot <= unit_slot;
    odd_retry <= unit_retry;
    odd_suspect_valid <= odd_suspect;
    odd_suspect_pos <= rd_suspect_pos;
    odd_era_valid <= next_era_valid;
    odd_era_pos <= next_era_pos;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      odd_valid <= 1'b0;
    end else if (odd_valid) begin
      odd_valid <= hold;
    end else begin
      odd_valid <= odd_load;
    end
  end

  // lane inputs and issue tag
  always_comb begin
    lane_valid = load;
    if (odd_valid) begin
      lane_sym = odd_sym;
      lane_era_valid = odd_era_valid;
      lane_era_pos = odd_era_pos;
      issue_slot = odd_slot;
      issue_half = 1'b1;
      issue_retry = odd_retry;
      issue_suspect_valid = odd_suspect_valid;
      issue_suspect_pos = odd_suspect_pos;
    end else begin
      lane_sym = lockstep ? pair_sym : normal_sym;
      lane_era_valid = unit_era_valid;
      lane_era_pos = unit_era_pos;
      issue_slot = unit_slot;
      issue_half = unit_half;
      issue_retry = unit_retry;
      issue_suspect_valid = unit_suspect;
      issue_suspect_pos = rd_suspect_pos;
    end
  end

endmodule
