module bracer_log_arbiter (
  input  logic        mclk,
  input  logic        flush,
  input  logic        scan_en,
  input  logic        full,
  input  logic        hlog_valid,
  input  logic [2:0]  hlog_table,
  input  logic [7:0]  hlog_region,
  input  logic [7:0]  hlog_word,
  input  logic        vlog_valid,
  input  logic [13:0] vlog_id,
  input  logic [1:0]  vlog_status,
  input  logic [2:0]  vlog_table,
  input  logic [7:0]  vlog_region,
  input  logic        vlog_retried,
  input  logic [19:0] vlog_fix,
  input  logic        drop_event,
  input  logic        reserved_event,
  input  logic [13:0] reserved_id,
  output logic        write,
  output logic [49:0] write_data,
  output logic        overflow
);

  logic        hold_valid;
  logic [49:0] hold_data;
  logic [4:0]  offered;
  logic [49:0] entry [5];
  logic [4:0]  first;
  logic [4:0]  second;
  logic [4:0]  rest;
  logic        extra;
  logic        take;
  logic        hold_valid_next;
  logic [49:0] hold_data_next;
  logic        state_clk;
  logic        hold_clk;

  // entries as {kind, word0[27:0], word1[19:0]}
  assign entry[0] = hold_data;
  assign entry[1] = {2'd1, 1'b0, hlog_region, hlog_table, 16'd0, 12'd0, hlog_word};
  assign entry[2] = {2'd0, vlog_retried, vlog_region, vlog_table, vlog_status, vlog_id, vlog_fix};
  assign entry[3] = {2'd2, 26'd0, 2'd0, 20'd0};
  assign entry[4] = {2'd2, 12'd0, reserved_id, 2'd1, 20'd0};

  // a waiting entry goes first, then history, verdict, dropped burst, reserved bits
  assign offered = {reserved_event, drop_event, vlog_valid, hlog_valid, hold_valid};

  always_comb begin
    first = offered & ~(offered - 5'd1);
    rest = offered & ~first;
    second = rest & ~(rest - 5'd1);
    extra = (rest & ~second) != 5'd0;
    write_data = '0;
    hold_data_next = '0;
    for (int i = 0; i < 5; i++) begin
      write_data = write_data | ({50{first[i]}} & entry[i]);
      hold_data_next = hold_data_next | ({50{second[i]}} & entry[i]);
    end
  end

  // everything offered while the log is full or flushed is lost
  assign take = !flush & !full;
  assign write = take & (offered != 5'd0);
  assign hold_valid_next = take & (second != 5'd0);
  assign overflow = !flush & ((full & (offered != 5'd0)) | (!full & extra));

  bracer_clock_gate u_state_gate (
    .clk     (mclk),
    .en      ((hold_valid_next != hold_valid) | flush),
    .test_en (scan_en),
    .gclk    (state_clk)
  );

  always_ff @(posedge state_clk) begin
    hold_valid <= hold_valid_next;
  end

  bracer_clock_gate u_hold_gate (
    .clk     (mclk),
    .en      (hold_valid_next),
    .test_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_data <= hold_data_next;
  end

endmodule
