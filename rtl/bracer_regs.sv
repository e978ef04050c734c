module bracer_regs (
  input  logic        hclk,
  input  logic        hrst_n,
  input  logic        mclk,
  input  logic        mrst_n,
  input  logic        scan_en,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        irq,
  output logic        cfg_lockstep,
  output logic [7:0]  cfg_mark_valid,
  output logic [31:0] cfg_mark_dev,
  output logic [3:0]  cfg_conf_min,
  output logic        cfg_applied,
  output logic        cfg_drain,
  input  logic        lk_ready,
  input  logic        all_free,
  input  logic        init_done,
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
  input  logic        retry_event
);

  // word index of each register (byte offset / 4)
  localparam logic [9:0] ID         = 10'h000;
  localparam logic [9:0] CTRL       = 10'h001;
  localparam logic [9:0] STATUS     = 10'h002;
  localparam logic [9:0] MARK       = 10'h004;
  localparam logic [9:0] CE_THRESH  = 10'h00C;
  localparam logic [9:0] IRQ_STATUS = 10'h00D;
  localparam logic [9:0] IRQ_ENABLE = 10'h00E;
  localparam logic [9:0] LOG_LEVEL  = 10'h010;
  localparam logic [9:0] LOG_DATA0  = 10'h011;
  localparam logic [9:0] LOG_DATA1  = 10'h012;
  localparam logic [9:0] LOG_POP    = 10'h013;
  localparam logic [9:0] CNT_CE     = 10'h014;
  localparam logic [9:0] CNT_UE     = 10'h015;
  localparam logic [9:0] CNT_RETRY  = 10'h016;
  localparam logic [9:0] CNT_DROP   = 10'h017;

  logic        mclk_reset_seen;
  logic        hclk_reset_seen;
  logic        mrst_seen_n;
  logic        hrst_seen_n;

  logic        phase_clk;
  logic        data_valid;
  logic        data_write;
  logic [9:0]  data_index;
  logic        address_valid;
  logic        ready;
  logic        commit;
  logic        write_ctrl;
  logic        write_mark;
  logic        write_thresh;
  logic        write_irq_status;
  logic        write_irq_enable;
  logic [9:0]  mark_slot;

  logic [44:0] shadow;
  logic [44:0] shadow_data;
  logic        shadow_write;
  logic        pending;
  logic        mclk_ready_seen;
  logic        lockstep_seen;
  logic [44:0] applied;

  logic        log_write;
  logic [49:0] log_data;
  logic        log_full;
  logic        log_overflow;
  logic        log_pop;
  logic [49:0] log_head;
  logic [3:0]  log_level;
  logic [31:0] log_word0;
  logic [31:0] log_word1;

  logic [15:0] ce_count;
  logic [15:0] ce_next;
  logic        ce_advance;
  logic [15:0] ue_count;
  logic        ue_advance;
  logic [15:0] retry_count;
  logic [15:0] drop_count;
  logic        drop_advance;
  logic [15:0] reserved_count;
  logic        reserved_advance;
  logic        overflow_advance;

  logic        setting_clk;
  logic [15:0] ce_thresh;
  logic [4:0]  irq_enable;
  logic        irq_clk;
  logic [4:1]  irq_status;
  logic [4:1]  irq_status_next;
  logic [4:1]  irq_set;
  logic [4:1]  irq_clear;
  logic [4:0]  irq_pending;
  logic        irq_next;

  // each domain sees the other's reset
  bracer_sync u_mrst_sync (
    .clk (hclk),
    .d   (mrst_n),
    .q   (mrst_seen_n)
  );

  bracer_sync u_hrst_sync (
    .clk (mclk),
    .d   (hrst_n),
    .q   (hrst_seen_n)
  );

  assign mclk_reset_seen = !mrst_seen_n;
  assign hclk_reset_seen = !hrst_seen_n;

  // ahb data phase
  assign address_valid = ahb_hsel & ahb_htrans[1] & ahb_hready;

  bracer_clock_gate u_phase_gate (
    .clk     (hclk),
    .en      ((ahb_hready & (address_valid | data_valid)) | !hrst_n),
    .test_en (scan_en),
    .gclk    (phase_clk)
  );

  always_ff @(posedge phase_clk) begin
    if (!hrst_n) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= address_valid;
    end
    data_write <= ahb_hwrite;
    data_index <= ahb_haddr[11:2];
  end

  assign ahb_hreadyout = ready & hrst_n;
  assign ahb_hresp = 1'b0;
  assign commit = data_valid & data_write & ahb_hreadyout;
  assign mark_slot = data_index - MARK;
  assign write_ctrl = commit & (data_index == CTRL);
  assign write_mark = commit & (mark_slot < 10'd8);
  assign write_thresh = commit & (data_index == CE_THRESH);
  assign write_irq_status = commit & (data_index == IRQ_STATUS);
  assign write_irq_enable = commit & (data_index == IRQ_ENABLE);

  // configuration shadow and its crossing
  always_comb begin
    shadow_data = shadow;
    if (write_ctrl) begin
      shadow_data[44] = ahb_hwdata[0];
      shadow_data[43:40] = ahb_hwdata[7:4];
    end
    if (write_mark) begin
      shadow_data[32 + int'(mark_slot[2:0])] = ahb_hwdata[4];
      // constant part-selects: a variable one here was written out wrongly by one netlist writer
      for (int t = 0; t < 8; t++) begin
        if (mark_slot[2:0] == 3'(t)) begin
          shadow_data[4*t +: 4] = ahb_hwdata[3:0];
        end
      end
    end
  end

  assign shadow_write = write_ctrl | write_mark;

  bracer_cfg_link u_cfg_link (
    .hclk            (hclk),
    .hrst_n          (hrst_n),
    .mclk            (mclk),
    .mrst_n          (mrst_n),
    .scan_en         (scan_en),
    .mclk_reset_seen (mclk_reset_seen),
    .shadow_write    (shadow_write),
    .shadow_data     (shadow_data),
    .shadow          (shadow),
    .pending         (pending),
    .ready           (ready),
    .mclk_ready_seen (mclk_ready_seen),
    .lockstep_seen   (lockstep_seen),
    .applied         (applied),
    .cfg_applied     (cfg_applied),
    .cfg_drain       (cfg_drain),
    .lk_ready        (lk_ready),
    .all_free        (all_free),
    .init_done       (init_done)
  );

  assign cfg_lockstep = applied[44];
  assign cfg_conf_min = applied[43:40];
  assign cfg_mark_valid = applied[39:32];
  assign cfg_mark_dev = applied[31:0];

  // error log
  bracer_log_arbiter u_log_arbiter (
    .mclk           (mclk),
    .flush          (!mrst_n | hclk_reset_seen),
    .scan_en        (scan_en),
    .full           (log_full),
    .hlog_valid     (hlog_valid),
    .hlog_table     (hlog_table),
    .hlog_region    (hlog_region),
    .hlog_word      (hlog_word),
    .vlog_valid     (vlog_valid),
    .vlog_id        (vlog_id),
    .vlog_status    (vlog_status),
    .vlog_table     (vlog_table),
    .vlog_region    (vlog_region),
    .vlog_retried   (vlog_retried),
    .vlog_fix       (vlog_fix),
    .drop_event     (drop_event),
    .reserved_event (reserved_event),
    .reserved_id    (reserved_id),
    .write          (log_write),
    .write_data     (log_data),
    .overflow       (log_overflow)
  );

  assign log_pop = commit & (data_index == LOG_POP);

  bracer_log_fifo #(
    .WIDTH (50)
  ) u_log_fifo (
    .mclk       (mclk),
    .mclk_flush (!mrst_n | hclk_reset_seen),
    .hclk       (hclk),
    .hclk_flush (!hrst_n | mclk_reset_seen),
    .scan_en    (scan_en),
    .write      (log_write),
    .write_data (log_data),
    .full       (log_full),
    .pop        (log_pop),
    .head       (log_head),
    .level      (log_level)
  );

  assign log_word0 = (log_level == 4'd0) ? 32'd0 : {log_head[49:48], 2'd0, log_head[47:20]};
  assign log_word1 = (log_level == 4'd0) ? 32'd0 : {12'd0, log_head[19:0]};

  // counters
  bracer_gray_count #(
    .WIDTH (16)
  ) u_ce_count (
    .mclk            (mclk),
    .mrst_n          (mrst_n),
    .hclk            (hclk),
    .hrst_n          (hrst_n),
    .scan_en         (scan_en),
    .increment       (vlog_valid & (vlog_status[0] ^ vlog_status[1])),
    .mclk_reset_seen (mclk_reset_seen),
    .count           (ce_count),
    .next_count      (ce_next),
    .advance         (ce_advance)
  );

  bracer_gray_count #(
    .WIDTH (16)
  ) u_ue_count (
    .mclk            (mclk),
    .mrst_n          (mrst_n),
    .hclk            (hclk),
    .hrst_n          (hrst_n),
    .scan_en         (scan_en),
    .increment       (vlog_valid & vlog_status[0] & vlog_status[1]),
    .mclk_reset_seen (mclk_reset_seen),
    .count           (ue_count),
    .next_count      (),
    .advance         (ue_advance)
  );

  bracer_gray_count #(
    .WIDTH (16)
  ) u_retry_count (
    .mclk            (mclk),
    .mrst_n          (mrst_n),
    .hclk            (hclk),
    .hrst_n          (hrst_n),
    .scan_en         (scan_en),
    .increment       (retry_event),
    .mclk_reset_seen (mclk_reset_seen),
    .count           (retry_count),
    .next_count      (),
    .advance         ()
  );

  // dropped bursts and reserved lookups are counted apart because both can come in one cycle
  bracer_gray_count #(
    .WIDTH (16)
  ) u_drop_count (
    .mclk            (mclk),
    .mrst_n          (mrst_n),
    .hclk            (hclk),
    .hrst_n          (hrst_n),
    .scan_en         (scan_en),
    .increment       (drop_event),
    .mclk_reset_seen (mclk_reset_seen),
    .count           (drop_count),
    .next_count      (),
    .advance         (drop_advance)
  );

  bracer_gray_count #(
    .WIDTH (16)
  ) u_reserved_count (
    .mclk            (mclk),
    .mrst_n          (mrst_n),
    .hclk            (hclk),
    .hrst_n          (hrst_n),
    .scan_en         (scan_en),
    .increment       (reserved_event),
    .mclk_reset_seen (mclk_reset_seen),
    .count           (reserved_count),
    .next_count      (),
    .advance         (reserved_advance)
  );

  bracer_gray_count #(
    .WIDTH (1)
  ) u_overflow_count (
    .mclk            (mclk),
    .mrst_n          (mrst_n),
    .hclk            (hclk),
    .hrst_n          (hrst_n),
    .scan_en         (scan_en),
    .increment       (log_overflow),
    .mclk_reset_seen (mclk_reset_seen),
    .count           (),
    .next_count      (),
    .advance         (overflow_advance)
  );

  // threshold and enable
  bracer_clock_gate u_setting_gate (
    .clk     (hclk),
    .en      (write_thresh | write_irq_enable | !hrst_n),
    .test_en (scan_en),
    .gclk    (setting_clk)
  );

  always_ff @(posedge setting_clk) begin
    if (!hrst_n) begin
      ce_thresh <= 16'hFFFF;
      irq_enable <= 5'd0;
    end else if (write_thresh) begin
      ce_thresh <= ahb_hwdata[15:0];
    end else begin
      irq_enable <= ahb_hwdata[4:0];
    end
  end

  // interrupt
  assign irq_set[1] = ce_advance & (ce_count < ce_thresh) & (ce_next >= ce_thresh);
  assign irq_set[2] = ue_advance;
  assign irq_set[3] = drop_advance | reserved_advance;
  assign irq_set[4] = overflow_advance;
  assign irq_clear = write_irq_status ? ahb_hwdata[4:1] : 4'd0;
  assign irq_status_next = hrst_n ? (irq_set | (irq_status & ~irq_clear)) : 4'd0;
  assign irq_pending = {irq_status, log_level != 4'd0} & irq_enable;
  assign irq_next = hrst_n & (irq_pending != 5'd0);

  bracer_clock_gate u_irq_gate (
    .clk     (hclk),
    .en      ((irq_status_next != irq_status) | (irq_next != irq) | !hrst_n),
    .test_en (scan_en),
    .gclk    (irq_clk)
  );

  always_ff @(posedge irq_clk) begin
    irq_status <= irq_status_next;
    irq <= irq_next;
  end

  // read data
  always_comb begin
    ahb_hrdata = 32'd0;
    if (data_valid & !data_write) begin
      case (data_index)
        ID:         ahb_hrdata = 32'hBEC0_0001;
        CTRL:       ahb_hrdata = {24'd0, shadow[43:40], 3'd0, shadow[44]};
        STATUS:     ahb_hrdata = {29'd0, lockstep_seen, mclk_ready_seen, pending};
        CE_THRESH:  ahb_hrdata = {16'd0, ce_thresh};
        IRQ_STATUS: ahb_hrdata = {27'd0, irq_status, log_level != 4'd0};
        IRQ_ENABLE: ahb_hrdata = {27'd0, irq_enable};
        LOG_LEVEL:  ahb_hrdata = {28'd0, log_level};
        LOG_DATA0:  ahb_hrdata = log_word0;
        LOG_DATA1:  ahb_hrdata = log_word1;
        CNT_CE:     ahb_hrdata = {16'd0, ce_count};
        CNT_UE:     ahb_hrdata = {16'd0, ue_count};
        CNT_RETRY:  ahb_hrdata = {16'd0, retry_count};
        CNT_DROP:   ahb_hrdata = {16'd0, drop_count + reserved_count};
        default: begin
          if (mark_slot < 10'd8) begin
            ahb_hrdata = {27'd0, shadow[32 + int'(mark_slot[2:0])], shadow[4*mark_slot[2:0] +: 4]};
          end
        end
      endcase
    end
  end

endmodule
