module bracer_cfg_link (
  input  logic        hclk,
  input  logic        hrst_n,
  input  logic        mclk,
  input  logic        mrst_n,
  input  logic        scan_en,
  input  logic        mclk_reset_seen,
  input  logic        shadow_write,
  input  logic [44:0] shadow_data,
  output logic [44:0] shadow,
  output logic        pending,
  output logic        ready,
  output logic        mclk_ready_seen,
  output logic        lockstep_seen,
  output logic [44:0] applied,
  output logic        cfg_applied,
  output logic        cfg_drain,
  input  logic        lk_ready,
  input  logic        all_free,
  input  logic        init_done
);

  // bundle as {lockstep, conf_min[3:0], mark_valid[7:0], mark_dev[31:0]}
  localparam logic [44:0] RESET_VALUE = {1'b0, 4'd1, 8'd0, 32'd0};

  typedef enum logic [2:0] {
    START,
    READ,
    SETTLE,
    CHECK,
    OPEN
  } phase_t;

  logic        request;
  logic        readback;
  logic        dirty;
  phase_t      phase;
  phase_t      phase_next;
  logic        request_next;
  logic        readback_next;
  logic        dirty_next;
  logic        launch;
  logic        capture;
  logic        restore;
  logic [44:0] transfer;
  logic        acknowledge_seen;
  logic        readback_done_seen;
  logic        applied_seen;
  logic        hclk_state_clk;
  logic        shadow_clk;
  logic        transfer_clk;

  logic        request_seen;
  logic        readback_seen;
  logic        acknowledge;
  logic        readback_done;
  logic        mclk_ready;
  logic        apply;
  logic        acknowledge_next;
  logic        readback_done_next;
  logic        drain_next;
  logic        applied_next;
  logic        mclk_ready_next;
  logic        mclk_state_clk;
  logic        applied_clk;

  // crossings
  bracer_sync #(
    .WIDTH (2)
  ) u_request_sync (
    .clk (mclk),
    .d   ({request, readback}),
    .q   ({request_seen, readback_seen})
  );

  bracer_sync #(
    .WIDTH (5)
  ) u_answer_sync (
    .clk (hclk),
    .d   ({acknowledge, readback_done, cfg_applied, mclk_ready, applied[44]}),
    .q   ({acknowledge_seen, readback_done_seen, applied_seen, mclk_ready_seen, lockstep_seen})
  );

  // hclk: read back after reset, then send the shadow when written or asked for
  always_comb begin
    phase_next = phase;
    capture = 1'b0;
    restore = 1'b0;
    case (phase)
      START: begin
        phase_next = (applied_seen & !mclk_reset_seen) ? READ : OPEN;
      end
      READ: begin
        if (!applied_seen | mclk_reset_seen) begin
          phase_next = OPEN;
        end else if (readback_done_seen) begin
          capture = 1'b1;
          phase_next = SETTLE;
        end
      end
      // an mclk reset seen within two cycles of the capture may have torn the copy
      SETTLE: begin
        restore = mclk_reset_seen;
        phase_next = restore ? OPEN : CHECK;
      end
      CHECK: begin
        restore = mclk_reset_seen;
        phase_next = OPEN;
      end
      default: begin
      end
    endcase
    if (!hrst_n) begin
      phase_next = START;
    end
  end

  assign ready = phase == OPEN;
  assign launch = ready & !request & !acknowledge_seen & (dirty | !applied_seen);
  assign request_next = hrst_n & (launch | (request & !acknowledge_seen));
  assign readback_next = phase_next == READ;
  assign dirty_next = hrst_n & (shadow_write | (dirty & !launch));
  assign pending = dirty | request;

  bracer_clock_gate u_hclk_state_gate (
    .clk     (hclk),
    .en      ((phase_next != phase) | (request_next != request) | (readback_next != readback) | (dirty_next != dirty) | !hrst_n),
    .test_en (scan_en),
    .gclk    (hclk_state_clk)
  );

  always_ff @(posedge hclk_state_clk) begin
    phase <= phase_next;
    request <= request_next;
    readback <= readback_next;
    dirty <= dirty_next;
  end

  bracer_clock_gate u_shadow_gate (
    .clk     (hclk),
    .en      (shadow_write | capture | restore | !hrst_n),
    .test_en (scan_en),
    .gclk    (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    if (!hrst_n | restore) begin
      shadow <= RESET_VALUE;
    end else if (capture) begin
      shadow <= applied;
    end else begin
      shadow <= shadow_data;
    end
  end

  // held unchanged from launch to acknowledge, and not reset so that an hclk reset cannot tear it
  bracer_clock_gate u_transfer_gate (
    .clk     (hclk),
    .en      (launch),
    .test_en (scan_en),
    .gclk    (transfer_clk)
  );

  always_ff @(posedge transfer_clk) begin
    transfer <= shadow;
  end

  // mclk: drain, then apply after a whole cycle of lk_ready low with every slot free
  assign apply = request_seen & !acknowledge & !lk_ready & all_free;
  assign acknowledge_next = mrst_n & request_seen & (acknowledge | apply);
  assign drain_next = mrst_n & request_seen & !acknowledge & !apply;
  assign readback_done_next = mrst_n & readback_seen;
  assign applied_next = mrst_n & (cfg_applied | apply);
  assign mclk_ready_next = mrst_n & init_done & cfg_applied;

  bracer_clock_gate u_mclk_state_gate (
    .clk     (mclk),
    .en      ((acknowledge_next != acknowledge) | (drain_next != cfg_drain) | (readback_done_next != readback_done) | (applied_next != cfg_applied) | (mclk_ready_next != mclk_ready) | !mrst_n),
    .test_en (scan_en),
    .gclk    (mclk_state_clk)
  );

  always_ff @(posedge mclk_state_clk) begin
    acknowledge <= acknowledge_next;
    cfg_drain <= drain_next;
    readback_done <= readback_done_next;
    cfg_applied <= applied_next;
    mclk_ready <= mclk_ready_next;
  end

  bracer_clock_gate u_applied_gate (
    .clk     (mclk),
    .en      (apply | !mrst_n),
    .test_en (scan_en),
    .gclk    (applied_clk)
  );

  always_ff @(posedge applied_clk) begin
    if (!mrst_n) begin
      applied <= RESET_VALUE;
    end else begin
      applied <= transfer;
    end
  end

endmodule
