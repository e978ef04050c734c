module bracer_ingress #(
  parameter int LANES = 3
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [639:0]         dfi_rddata,
  input  logic                 dfi_rddata_valid,
  input  logic                 lockstep,
  input  logic [7:0]           mark_valid,
  input  logic [31:0]          mark_dev,
  input  logic                 hold,

  output logic                 burst_valid,
  output logic [639:0]         burst_data,
  output logic                 drop_event,
  input  logic                 burst_open,
  input  logic                 burst_half,
  input  logic [5:0]           burst_slot,
  input  logic [2:0]           burst_table,
  input  logic                 direct_clear,

  input  logic                 rd_valid,
  input  logic                 rd_sub,
  input  logic                 rd_retry,
  input  logic                 rd_even,
  input  logic                 rd_odd_suspect,
  input  logic                 rd_resolved,
  input  logic [4:0]           rd_suspect_pos,
  input  logic [5:0]           rd_slot,
  input  logic [2:0]           rd_table,
  input  logic [639:0]         rd_data,
  input  logic                 pair_busy,
  output logic                 rd_take,
  output logic                 direct_take,

  output logic [LANES-1:0]     lane_valid,
  output logic [160*LANES-1:0] lane_sym,
  output logic [2*LANES-1:0]   lane_era_valid,
  output logic [10*LANES-1:0]  lane_era_pos,
  output logic [2*LANES-1:0]   issue_slice,
  output logic                 issue_done,
  output logic [1:0]           issue_done_lane,
  output logic [5:0]           issue_slot,
  output logic                 issue_half,
  output logic                 issue_retry,
  output logic                 issue_suspect_valid,
  output logic [4:0]           issue_suspect_pos
);

  typedef struct packed {
    logic [5:0] slot;
    logic       retry;
    logic       half;
    logic       suspect;
    logic [4:0] pos;
    logic [1:0] slice;
    logic [1:0] era_valid;
    logic [9:0] era_pos;
  } unit_tag_t;

  // units left over from earlier groups; with four lanes only a pair's odd half is left
  localparam int CARRY = (LANES == 4) ? 4 : 7;
  localparam int STEP = (LANES == 4) ? 4 : 1;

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

  // group offered this cycle: a retry-buffer read, else the new burst or pair
  logic [2:0] carry_count;
  logic       pair_ram;
  logic       pair_direct;
  logic       normal_direct;
  logic       offer;
  logic       take;
  logic       odd_only;
  logic [3:0] group_units;

  assign pair_ram = rd_valid & rd_sub & rd_resolved;
  assign pair_direct = !rd_valid & arrive & burst_half & hold0_direct & direct_clear;
  assign normal_direct = !rd_valid & arrive & direct_clear;
  assign offer = lockstep ? (pair_ram | pair_direct) : (rd_valid | normal_direct);
  assign take = offer & !hold & (carry_count < 3'(LANES));
  assign rd_take = take & rd_valid;
  assign direct_take = take & !rd_valid;

  // a lockstep retry of the second half alone brings only the odd beat pairs
  assign odd_only = lockstep & rd_valid & !rd_even;
  assign group_units = (lockstep & !odd_only) ? 4'd8 : 4'd4;

  // erasures of the even and odd halves
  logic       unit_retry;
  logic       odd_suspect;
  logic [5:0] unit_slot;
  logic [2:0] unit_table;
  logic [1:0] even_era_valid;
  logic [9:0] even_era_pos;
  logic [1:0] odd_era_valid;
  logic [9:0] odd_era_pos;

  assign unit_retry = rd_valid & rd_retry;
  assign unit_slot = rd_valid ? rd_slot : burst_slot;
  assign unit_table = rd_valid ? rd_table : burst_table;
  assign odd_suspect = unit_retry & rd_odd_suspect;

  bracer_ingress_erasure u_erasure_even (
    .lockstep      (lockstep),
    .mark_valid    (mark_valid),
    .mark_dev      (mark_dev),
    .table_index   (unit_table),
    .suspect_valid (unit_retry),
    .suspect_pos   (rd_suspect_pos),
    .era_valid     (even_era_valid),
    .era_pos       (even_era_pos)
  );

  bracer_ingress_erasure u_erasure_odd (
    .lockstep      (lockstep),
    .mark_valid    (mark_valid),
    .mark_dev      (mark_dev),
    .table_index   (unit_table),
    .suspect_valid (odd_suspect),
    .suspect_pos   (rd_suspect_pos),
    .era_valid     (odd_era_valid),
    .era_pos       (odd_era_pos)
  );

  // units of the group in issue order: normal quarters 0 to 3, lockstep beat pairs 0, 2, 4, 6, 1, 3, 5, 7
  logic [159:0] group_sym [8];
  unit_tag_t    group_tag [8];

  for (genvar k = 0; k < 8; k++) begin : g_group
    logic half;

    if (k < 4) begin : g_first
      logic [159:0] pair_unit;

      assign pair_unit = odd_only ? {source_pair[2*k+1], hold0_pair[2*k+1]} : {source_pair[2*k], hold0_pair[2*k]};
      assign group_sym[k] = lockstep ? pair_unit : {source_pair[2*k+1], source_pair[2*k]};
      assign half = odd_only;
    end else begin : g_second
      assign group_sym[k] = {source_pair[2*k-7], hold0_pair[2*k-7]};
      assign half = 1'b1;
    end

    assign group_tag[k].slot = unit_slot;
    assign group_tag[k].retry = unit_retry;
    assign group_tag[k].half = half;
    assign group_tag[k].suspect = half ? odd_suspect : unit_retry;
    assign group_tag[k].pos = rd_suspect_pos;
    assign group_tag[k].slice = 2'(k);
    assign group_tag[k].era_valid = half ? odd_era_valid : even_era_valid;
    assign group_tag[k].era_pos = half ? odd_era_pos : even_era_pos;
  end

  // lane i takes unit i of the stream: carried units first, then the group
  logic [159:0] carry_sym [CARRY];
  unit_tag_t    carry_tag [CARRY];
  logic [159:0] unit_sym  [LANES];
  unit_tag_t    unit_tag  [LANES];

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      unit_sym[i] = group_sym[i];
      unit_tag[i] = group_tag[i];
      for (int v = STEP; v <= i; v += STEP) begin
        if (carry_count == 3'(v)) begin
          unit_sym[i] = group_sym[i-v];
          unit_tag[i] = group_tag[i-v];
        end
      end
      if (3'(i) < carry_count) begin
        unit_sym[i] = carry_sym[i];
        unit_tag[i] = carry_tag[i];
      end
    end
  end

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    assign lane_valid[i] = !hold & ((3'(i) < carry_count) | take);
    assign lane_sym[160*i +: 160] = unit_sym[i];
    assign lane_era_valid[2*i +: 2] = unit_tag[i].era_valid;
    assign lane_era_pos[10*i +: 10] = unit_tag[i].era_pos;
    assign issue_slice[2*i +: 2] = unit_tag[i].slice;
  end

  // at most one return completes per cycle, at the unit with slice 3
  always_comb begin
    issue_done = 1'b0;
    issue_done_lane = 2'd0;
    issue_slot = unit_tag[0].slot;
    issue_half = unit_tag[0].half;
    issue_retry = unit_tag[0].retry;
    issue_suspect_valid = unit_tag[0].suspect;
    issue_suspect_pos = unit_tag[0].pos;
    for (int i = 0; i < LANES; i++) begin
      if (lane_valid[i] && unit_tag[i].slice == 2'd3) begin
        issue_done = 1'b1;
        issue_done_lane = 2'(i);
        issue_slot = unit_tag[i].slot;
        issue_half = unit_tag[i].half;
        issue_retry = unit_tag[i].retry;
        issue_suspect_valid = unit_tag[i].suspect;
        issue_suspect_pos = unit_tag[i].pos;
      end
    end
  end

  // units left after this cycle move to the front of the carry
  logic [3:0] stream_units;
  logic [2:0] carry_next;
  logic       count_clk;

  assign stream_units = {1'b0, carry_count} + (take ? group_units : 4'd0);
  assign carry_next = (stream_units > 4'(LANES)) ? 3'(stream_units - 4'(LANES)) : 3'd0;

  bracer_clock_gate u_gate_count (
    .clk     (clk),
    .en      ((!hold & (take | (carry_count != 3'd0))) | !rst_n),
    .test_en (scan_en),
    .gclk    (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      carry_count <= '0;
    end else begin
      carry_count <= carry_next;
    end
  end

  for (genvar j = 0; j < CARRY; j++) begin : g_carry
    logic [159:0] next_sym;
    unit_tag_t    next_tag;
    logic [159:0] sym;
    unit_tag_t    tag;
    logic         slot_clk;

    // smallest carry count at which this slot still takes a unit of the group
    localparam int FIRST = (j + LANES > 7) ? j + LANES - 7 : 0;

    always_comb begin
      next_sym = group_sym[j + LANES - FIRST];
      next_tag = group_tag[j + LANES - FIRST];
      for (int v = FIRST + STEP; v < LANES; v += STEP) begin
        if (carry_count == 3'(v)) begin
          next_sym = group_sym[j + LANES - v];
          next_tag = group_tag[j + LANES - v];
        end
      end
      if (j + LANES < CARRY && 3'(j + LANES) < carry_count) begin
        next_sym = carry_sym[(j + LANES) % CARRY];
        next_tag = carry_tag[(j + LANES) % CARRY];
      end
    end

    bracer_clock_gate u_gate_slot (
      .clk     (clk),
      .en      ((!hold & (3'(j) < carry_next)) | !rst_n),
      .test_en (scan_en),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      sym <= next_sym;
      tag <= next_tag;
    end

    assign carry_sym[j] = sym;
    assign carry_tag[j] = tag;
  end

endmodule
