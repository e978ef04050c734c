module bracer_egress #(
  parameter int LANES = 3
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 lockstep,
  input  logic [7:0]           mark_valid,
  input  logic [31:0]          mark_dev,
  input  logic [3:0]           conf_min,
  input  logic                 queue_low,
  output logic                 hold,

  input  logic [LANES-1:0]     issue_valid,
  input  logic [2*LANES-1:0]   issue_slice,
  input  logic                 issue_done,
  input  logic [1:0]           issue_done_lane,
  input  logic [5:0]           issue_slot,
  input  logic                 issue_half,
  input  logic                 issue_retry,
  input  logic                 issue_suspect_valid,
  input  logic [4:0]           issue_suspect_pos,

  input  logic [128*LANES-1:0] lane_data,
  input  logic [4*LANES-1:0]   lane_status,
  input  logic [20*LANES-1:0]  lane_fix,

  output logic [5:0]           info_slot,
  output logic                 info_fetch,
  input  logic [13:0]          info_id,
  input  logic [2:0]           info_table,
  input  logic [7:0]           info_region,
  input  logic [7:0]           info_copy0,
  input  logic [7:0]           info_copy1,

  output logic                 retry_push,
  output logic [5:0]           retry_slot,
  output logic                 retry_even,
  output logic                 retry_resolved,
  output logic [4:0]           retry_pos,
  output logic                 retry_resolve,
  output logic                 retry_odd_fail,
  output logic                 retry_event,

  output logic                 free_valid,
  output logic [5:0]           free_slot,
  output logic                 free_pair,

  output logic                 rr_valid,
  output logic [511:0]         rr_data,
  output logic [13:0]          rr_id,
  output logic [1:0]           rr_status,
  input  logic                 rr_ready,

  output logic                 chg_valid,
  output logic [2:0]           chg_table,
  output logic [7:0]           chg_region,
  output logic [3:0]           chg_device,
  output logic                 chg_failed,

  output logic                 vlog_valid,
  output logic [13:0]          vlog_id,
  output logic [1:0]           vlog_status,
  output logic [2:0]           vlog_table,
  output logic [7:0]           vlog_region,
  output logic                 vlog_retried,
  output logic [19:0]          vlog_fix
);

  // tag pipeline, in step with the lane stages: the units of each cycle and the return that completes
  logic [LANES-1:0]   stage_unit    [1:7];
  logic [2*LANES-1:0] stage_slice   [1:7];
  logic [7:1]         stage_done;
  logic [1:0]         stage_lane    [1:7];
  logic [7:1]         stage_any;
  logic [5:0]         stage_slot    [1:6];
  logic               stage_half    [1:6];
  logic               stage_retry   [1:6];
  logic               stage_suspect [1:6];
  logic [4:0]         stage_pos     [1:6];
  logic               tag_clk;

  bracer_clock_gate u_gate_tag (
    .clk     (clk),
    .en      ((!hold & ((|issue_valid) | (|stage_any))) | !rst_n),
    .test_en (scan_en),
    .gclk    (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    if (!rst_n) begin
      stage_any <= '0;
      stage_done <= '0;
    end else begin
      stage_any <= {stage_any[6:1], |issue_valid};
      stage_done <= {stage_done[6:1], issue_done};
    end
    stage_unit[1] <= issue_valid;
    stage_slice[1] <= issue_slice;
    stage_lane[1] <= issue_done_lane;
    stage_slot[1] <= issue_slot;
    stage_half[1] <= issue_half;
    stage_retry[1] <= issue_retry;
    stage_suspect[1] <= issue_suspect_valid;
    stage_pos[1] <= issue_suspect_pos;
    for (int i = 2; i <= 7; i++) begin
      stage_unit[i] <= stage_unit[i-1];
      stage_slice[i] <= stage_slice[i-1];
      stage_lane[i] <= stage_lane[i-1];
    end
    for (int i = 2; i <= 6; i++) begin
      stage_slot[i] <= stage_slot[i-1];
      stage_half[i] <= stage_half[i-1];
      stage_retry[i] <= stage_retry[i-1];
      stage_suspect[i] <= stage_suspect[i-1];
      stage_pos[i] <= stage_pos[i-1];
    end
  end

  // read information, fetched two stages ahead of the verdict
  logic [13:0] fetched_id;
  logic [2:0]  fetched_table;
  logic [7:0]  fetched_region;
  logic [7:0]  fetched_copy0;
  logic [7:0]  fetched_copy1;

  assign info_slot = stage_slot[5];

  // the fetch that the verdict uses: a return's last unit at stage 5 while the tags move.
  // only the copy assertion of the slot table reads it.
  assign info_fetch = stage_done[5] & !hold;

  always_ff @(posedge tag_clk) begin
    fetched_id <= info_id;
    fetched_table <= info_table;
    fetched_region <= info_region;
    fetched_copy0 <= info_copy0;
    fetched_copy1 <= info_copy1;
  end

  // retry plan
  logic [2:0] table_a;
  logic [2:0] table_b;
  logic [3:0] mark_dev_a;
  logic [3:0] mark_dev_b;
  logic       mark_a;
  logic       mark_b;
  logic [3:0] conf_a;
  logic [3:0] conf_b;
  logic [3:0] dev_a;
  logic [3:0] dev_b;
  logic       suspect_a;
  logic       suspect_b;
  logic       pick_b;
  logic       room;
  logic [19:0] marked;

  assign table_a = lockstep ? {1'b0, fetched_table[1:0]} : fetched_table;
  assign table_b = {1'b1, fetched_table[1:0]};
  assign mark_dev_a = mark_dev[4*table_a +: 4];
  assign mark_dev_b = mark_dev[4*table_b +: 4];
  assign mark_a = mark_valid[table_a] && mark_dev_a <= 4'd9;
  assign mark_b = lockstep && mark_valid[table_b] && mark_dev_b <= 4'd9;
  assign conf_a = fetched_copy0[7:4];
  assign conf_b = fetched_copy1[7:4];
  assign dev_a = fetched_copy0[3:0];
  assign dev_b = fetched_copy1[3:0];

  // a suspect below the threshold, outside the codeword or already marked is no suspect
  assign suspect_a = conf_a != 4'd0 && conf_a >= conf_min && dev_a <= 4'd9 && !(mark_a && dev_a == mark_dev_a);
  assign suspect_b = lockstep && conf_b != 4'd0 && conf_b >= conf_min && dev_b <= 4'd9 && !(mark_b && dev_b == mark_dev_b);
  assign pick_b = suspect_b && (!suspect_a || conf_b > conf_a);

  // normal mode with a mark would be left without a check symbol, lockstep with two marks has no room
  assign room = lockstep ? !(mark_a && mark_b) : !mark_a;

  always_comb begin
    marked = '0;
    if (mark_a) begin
      marked[{1'b0, mark_dev_a}] = 1'b1;
    end
    if (mark_b) begin
      marked[5'd10 + {1'b0, mark_dev_b}] = 1'b1;
    end
  end

  logic [5:0]  last_slot;
  logic        last_half;
  logic        last_retry;
  logic        last_suspect;
  logic [4:0]  last_pos;
  logic [13:0] last_id;
  logic [2:0]  last_table;
  logic [7:0]  last_region;
  logic [7:0]  last_copy0;
  logic [7:0]  last_copy1;
  logic        last_plan;
  logic [4:0]  last_plan_pos;
  logic [19:0] last_marked;

  always_ff @(posedge tag_clk) begin
    last_slot <= stage_slot[6];
    last_half <= stage_half[6];
    last_retry <= stage_retry[6];
    last_suspect <= stage_suspect[6];
    last_pos <= stage_pos[6];
    last_id <= fetched_id;
    last_table <= fetched_table;
    last_region <= fetched_region;
    last_copy0 <= fetched_copy0;
    last_copy1 <= fetched_copy1;
    last_plan <= room && (suspect_a || suspect_b);
    last_plan_pos <= pick_b ? 5'd10 + {1'b0, dev_b} : {1'b0, dev_a};
    last_marked <= marked;
  end

  // return assembly: units up to the one with slice 3 complete the return, later ones start the next
  logic [LANES-1:0] member;
  logic [LANES-1:0] keep;
  logic [511:0]     return_data;
  logic             acc_high;
  logic             acc_low;
  logic             acc_poisoned;
  logic [19:0]      acc_fix;
  logic             any_high;
  logic             any_low;
  logic             any_poisoned;
  logic [19:0]      position_fix;

  for (genvar j = 0; j < LANES; j++) begin : g_member
    assign member[j] = stage_unit[7][j] & stage_done[7] & (int'(stage_lane[7]) >= j);
    assign keep[j] = stage_unit[7][j] & !member[j];
  end

  // worst codeword status, 3 over 2 over 1 over 0
  always_comb begin
    any_high = acc_high;
    any_low = acc_low;
    any_poisoned = acc_poisoned;
    position_fix = acc_fix;
    for (int j = 0; j < LANES; j++) begin
      if (member[j]) begin
        for (int f = 2*j; f < 2*j + 2; f++) begin
          any_high = any_high | lane_status[2*f+1];
          any_low = any_low | lane_status[2*f];
          any_poisoned = any_poisoned | (lane_status[2*f +: 2] == 2'd3);
        end
        position_fix = position_fix | lane_fix[20*j +: 20];
      end
    end
  end

  if (LANES == 4) begin : g_fixed
    assign return_data = lane_data;
    assign acc_high = 1'b0;
    assign acc_low = 1'b0;
    assign acc_poisoned = 1'b0;
    assign acc_fix = '0;
  end else begin : g_packed
    logic [127:0] part_data [3];
    logic         acc_clk;
    logic         fresh;
    logic         keep_high;
    logic         keep_low;
    logic         keep_poisoned;
    logic [19:0]  keep_fix;

    // slice k sits 3 - k lanes before the unit with slice 3, or else in the part kept from earlier cycles
    always_comb begin
      for (int k = 0; k < 4; k++) begin
        return_data[128*k +: 128] = (k < 3) ? part_data[k % 3] : lane_data[127:0];
        for (int j = 0; j < LANES; j++) begin
          if (int'(stage_lane[7]) == j + 3 - k) begin
            return_data[128*k +: 128] = lane_data[128*j +: 128];
          end
        end
      end
    end

    for (genvar k = 0; k < 3; k++) begin : g_part
      logic         part_clk;
      logic         part_load;
      logic [127:0] part_next;
      logic [127:0] part;

      always_comb begin
        part_load = 1'b0;
        part_next = lane_data[127:0];
        for (int j = 0; j < LANES; j++) begin
          if (keep[j] && stage_slice[7][2*j +: 2] == 2'(k)) begin
            part_load = 1'b1;
            part_next = lane_data[128*j +: 128];
          end
        end
      end

      bracer_clock_gate u_gate_part (
        .clk     (clk),
        .en      ((!hold & part_load) | !rst_n),
        .test_en (scan_en),
        .gclk    (part_clk)
      );

      always_ff @(posedge part_clk) begin
        part <= part_next;
      end

      assign part_data[k] = part;
    end

    // status of the kept units, restarted by the first unit of a return
    always_comb begin
      fresh = 1'b0;
      keep_high = 1'b0;
      keep_low = 1'b0;
      keep_poisoned = 1'b0;
      keep_fix = '0;
      for (int j = 0; j < LANES; j++) begin
        if (keep[j]) begin
          fresh = fresh | (stage_slice[7][2*j +: 2] == 2'd0);
          for (int f = 2*j; f < 2*j + 2; f++) begin
            keep_high = keep_high | lane_status[2*f+1];
            keep_low = keep_low | lane_status[2*f];
            keep_poisoned = keep_poisoned | (lane_status[2*f +: 2] == 2'd3);
          end
          keep_fix = keep_fix | lane_fix[20*j +: 20];
        end
      end
    end

    bracer_clock_gate u_gate_acc (
      .clk     (clk),
      .en      ((!hold & (|keep)) | !rst_n),
      .test_en (scan_en),
      .gclk    (acc_clk)
    );

    always_ff @(posedge acc_clk) begin
      acc_high <= keep_high | (acc_high & !fresh);
      acc_low <= keep_low | (acc_low & !fresh);
      acc_poisoned <= keep_poisoned | (acc_poisoned & !fresh);
      acc_fix <= keep_fix | (acc_fix & {20{!fresh}});
    end
  end

  // verdict
  logic       consume;
  logic [1:0] worst;
  logic       fail;
  logic       want_retry;
  logic       discard_next;
  logic       return_now;

  assign worst = {any_high, any_high ? any_poisoned : any_low};

  assign consume = stage_done[7] & !hold;
  assign fail = worst == 2'd3;
  assign want_retry = !last_retry & fail & last_plan & !discard_next;
  assign return_now = consume & !want_retry & !discard_next;

  // a failed first half takes its second half along, whose first pass is then discarded
  assign retry_push = consume & want_retry;
  assign retry_slot = last_slot;
  assign retry_even = !last_half;
  assign retry_resolved = !lockstep | last_half;
  assign retry_pos = last_plan_pos;
  assign retry_resolve = consume & discard_next;
  assign retry_odd_fail = fail;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discard_next <= 1'b0;
      retry_event <= 1'b0;
    end else begin
      retry_event <= retry_push;
      if (consume) begin
        discard_next <= retry_push & lockstep & !last_half;
      end
    end
  end

  // history change and log entry of the return
  logic [9:0]  device_fix;
  logic [19:0] fix_word;
  logic [19:0] candidates;
  logic [4:0]  lowest;
  logic [2:0]  fixed_table;
  logic [3:0]  fixed_device;
  logic [7:0]  fixed_copy;
  logic [2:0]  failed_table;
  logic [3:0]  failed_device;
  logic [2:0]  change_table;
  logic [3:0]  change_device;
  logic        change_corrected;
  logic        change_failed;
  logic        saturated;
  logic        log_clk;

  always_comb begin
    device_fix = position_fix[9:0] | position_fix[19:10];
    fix_word = lockstep ? position_fix : {10'd0, device_fix};
    candidates = fix_word & ~last_marked;
    lowest = '0;
    for (int p = 19; p >= 0; p--) begin
      if (candidates[p]) begin
        lowest = p[4:0];
      end
    end
  end

  assign change_failed = fail & last_retry & last_suspect;

  always_comb begin
    fixed_table = last_table;
    fixed_device = lowest[3:0];
    fixed_copy = last_copy0;
    failed_table = last_table;
    failed_device = last_pos[3:0];
    if (lockstep) begin
      fixed_table = {1'b0, last_table[1:0]};
      failed_table = {1'b0, last_table[1:0]};
      if (lowest >= 5'd10) begin
        fixed_table = {1'b1, last_table[1:0]};
        fixed_device = lowest[3:0] - 4'd10;
        fixed_copy = last_copy1;
      end
      if (last_pos >= 5'd10) begin
        failed_table = {1'b1, last_table[1:0]};
        failed_device = last_pos[3:0] - 4'd10;
      end
    end
  end

  // a region already at full confidence for the device needs no change
  assign saturated = fixed_copy == {4'd15, fixed_device};
  assign change_corrected = (worst[1] ^ worst[0]) && candidates != '0 && !saturated;
  assign change_table = change_failed ? failed_table : fixed_table;
  assign change_device = change_failed ? failed_device : fixed_device;

  bracer_clock_gate u_gate_log (
    .clk     (clk),
    .en      (return_now | !rst_n),
    .test_en (scan_en),
    .gclk    (log_clk)
  );

  always_ff @(posedge log_clk) begin
    chg_table <= change_table;
    chg_region <= last_region;
    chg_device <= change_device;
    chg_failed <= change_failed;
    vlog_id <= last_id;
    vlog_status <= worst;
    vlog_table <= lockstep ? {1'b0, last_table[1:0]} : last_table;
    vlog_region <= last_region;
    vlog_retried <= last_retry;
    vlog_fix <= fix_word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chg_valid <= 1'b0;
      vlog_valid <= 1'b0;
    end else begin
      chg_valid <= return_now & (change_corrected | change_failed);
      vlog_valid <= return_now & (worst != 2'd0);
    end
  end

  // read-return register with one skid entry
  logic                 rr_free;
  logic                 rr_load;
  logic                 rr_last;
  logic                 rr_pair;
  logic [5:0]           rr_slot;
  logic                 rr_valid_next;
  logic                 rr_clk;
  logic                 skid_valid;
  logic                 skid_valid_next;
  logic                 skid_load;
  logic [511:0]         skid_data;
  logic [13:0]          skid_id;
  logic [1:0]           skid_status;
  logic [5:0]           skid_slot;
  logic                 skid_last;
  logic                 skid_clk;

  assign rr_free = !rr_valid | rr_ready;
  assign rr_load = rr_free & (skid_valid | return_now);
  assign skid_load = return_now & (skid_valid | !rr_free);
  assign rr_valid_next = rr_free ? (skid_valid | return_now) : 1'b1;
  assign skid_valid_next = rr_free ? (skid_valid & return_now) : (skid_valid | return_now);

  bracer_clock_gate u_gate_rr (
    .clk     (clk),
    .en      (rr_load | !rst_n),
    .test_en (scan_en),
    .gclk    (rr_clk)
  );

  always_ff @(posedge rr_clk) begin
    if (skid_valid) begin
      rr_data <= skid_data;
      rr_id <= skid_id;
      rr_status <= skid_status;
      rr_slot <= skid_slot;
      rr_last <= skid_last;
    end else begin
      rr_data <= return_data;
      rr_id <= last_id;
      rr_status <= worst;
      rr_slot <= last_slot;
      rr_last <= !lockstep | last_half;
    end
    rr_pair <= lockstep;
  end

  bracer_clock_gate u_gate_skid (
    .clk     (clk),
    .en      (skid_load | !rst_n),
    .test_en (scan_en),
    .gclk    (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= return_data;
    skid_id <= last_id;
    skid_status <= worst;
    skid_slot <= last_slot;
    skid_last <= !lockstep | last_half;
  end

  // the hold stops the lanes once both entries are taken, or while the update queue runs low
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rr_valid <= 1'b0;
      skid_valid <= 1'b0;
      hold <= 1'b0;
    end else begin
      rr_valid <= rr_valid_next;
      skid_valid <= skid_valid_next;
      hold <= (rr_valid_next & skid_valid_next) | queue_low;
    end
  end

  assign free_valid = rr_valid & rr_ready & rr_last;
  assign free_slot = rr_slot;
  assign free_pair = rr_pair;

endmodule
