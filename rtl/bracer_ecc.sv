module bracer_ecc #(
  parameter int LANES = 3
) (
  input  logic         mclk,
  input  logic         hclk,
  input  logic         mrst_n,
  input  logic         hrst_n,

  input  logic [639:0] dfi_rddata,
  input  logic         dfi_rddata_valid,

  input  logic         lk_valid,
  input  logic [31:0]  lk_data,
  output logic         lk_ready,

  output logic         rr_valid,
  output logic [511:0] rr_data,
  output logic [13:0]  rr_id,
  output logic [1:0]   rr_status,
  input  logic         rr_ready,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  output logic         irq,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // scan chains are stitched by the flow
  assign scan_out = '0;

  // internal resets
  logic mrst_q;
  logic hrst_q;

  always_ff @(posedge mclk) begin
    mrst_q <= mrst_n;
  end

  always_ff @(posedge hclk) begin
    hrst_q <= hrst_n;
  end

  // applied configuration
  logic        cfg_lockstep;
  logic [7:0]  cfg_mark_valid;
  logic [31:0] cfg_mark_dev;
  logic [3:0]  cfg_conf_min;
  logic        cfg_applied;
  logic        cfg_drain;

  // lookups and slots
  logic        lk_accept;
  logic [13:0] lk_id;
  logic [2:0]  lk_table;
  logic [7:0]  lk_region;
  logic        copy_valid;
  logic [7:0]  copy_word0;
  logic [7:0]  copy_word1;
  logic        slots_ok;
  logic        all_free;
  logic        init_done;
  logic        queue_low;

  // bursts and retry-buffer reads
  logic         burst_valid;
  logic [639:0] burst_data;
  logic         burst_open;
  logic         burst_half;
  logic [5:0]   burst_slot;
  logic [2:0]   burst_table;
  logic         direct_clear;
  logic         drop_event;
  logic         rd_valid;
  logic         rd_sub;
  logic         rd_retry;
  logic         rd_even;
  logic         rd_odd_suspect;
  logic         rd_resolved;
  logic [4:0]   rd_suspect_pos;
  logic [5:0]   rd_slot;
  logic [2:0]   rd_table;
  logic [639:0] rd_data;
  logic         pair_busy;
  logic         rd_take;
  logic         direct_take;

  // lane inputs and outputs
  logic                 hold;
  logic [LANES-1:0]     lane_valid;
  logic [160*LANES-1:0] lane_sym;
  logic [2*LANES-1:0]   lane_era_valid;
  logic [10*LANES-1:0]  lane_era_pos;
  logic [128*LANES-1:0] lane_data;
  logic [4*LANES-1:0]   lane_status;
  logic [20*LANES-1:0]  lane_fix;
  logic [LANES-1:0]     lane_out_valid;
  logic [2*LANES-1:0]   issue_slice;
  logic                 issue_done;
  logic [1:0]           issue_done_lane;
  logic [5:0]           issue_slot;
  logic                 issue_half;
  logic                 issue_retry;
  logic                 issue_suspect_valid;
  logic [4:0]           issue_suspect_pos;

  // verdicts
  logic [5:0]  info_slot;
  logic        info_fetch;
  logic [13:0] info_id;
  logic [2:0]  info_table;
  logic [7:0]  info_region;
  logic [7:0]  info_copy0;
  logic [7:0]  info_copy1;
  logic        retry_push;
  logic [5:0]  retry_slot;
  logic        retry_even;
  logic        retry_resolved;
  logic [4:0]  retry_pos;
  logic        retry_resolve;
  logic        retry_odd_fail;
  logic        retry_event;
  logic        free_valid;
  logic [5:0]  free_slot;
  logic        free_pair;

  // history changes and log
  logic        chg_valid;
  logic [2:0]  chg_table;
  logic [7:0]  chg_region;
  logic [3:0]  chg_device;
  logic        chg_failed;
  logic        hlog_valid;
  logic [2:0]  hlog_table;
  logic [7:0]  hlog_region;
  logic [7:0]  hlog_word;
  logic        vlog_valid;
  logic [13:0] vlog_id;
  logic [1:0]  vlog_status;
  logic [2:0]  vlog_table;
  logic [7:0]  vlog_region;
  logic        vlog_retried;
  logic [19:0] vlog_fix;
  logic        reserved_event;
  logic [13:0] reserved_id;

  bracer_ingress #(
    .LANES (LANES)
  ) u_ingress (
    .clk                 (mclk),
    .rst_n               (mrst_q),
    .scan_en             (scan_en),
    .dfi_rddata          (dfi_rddata),
    .dfi_rddata_valid    (dfi_rddata_valid),
    .lockstep            (cfg_lockstep),
    .mark_valid          (cfg_mark_valid),
    .mark_dev            (cfg_mark_dev),
    .hold                (hold),
    .burst_valid         (burst_valid),
    .burst_data          (burst_data),
    .drop_event          (drop_event),
    .burst_open          (burst_open),
    .burst_half          (burst_half),
    .burst_slot          (burst_slot),
    .burst_table         (burst_table),
    .direct_clear        (direct_clear),
    .rd_valid            (rd_valid),
    .rd_sub              (rd_sub),
    .rd_retry            (rd_retry),
    .rd_even             (rd_even),
    .rd_odd_suspect      (rd_odd_suspect),
    .rd_resolved         (rd_resolved),
    .rd_suspect_pos      (rd_suspect_pos),
    .rd_slot             (rd_slot),
    .rd_table            (rd_table),
    .rd_data             (rd_data),
    .pair_busy           (pair_busy),
    .rd_take             (rd_take),
    .direct_take         (direct_take),
    .lane_valid          (lane_valid),
    .lane_sym            (lane_sym),
    .lane_era_valid      (lane_era_valid),
    .lane_era_pos        (lane_era_pos),
    .issue_slice         (issue_slice),
    .issue_done          (issue_done),
    .issue_done_lane     (issue_done_lane),
    .issue_slot          (issue_slot),
    .issue_half          (issue_half),
    .issue_retry         (issue_retry),
    .issue_suspect_valid (issue_suspect_valid),
    .issue_suspect_pos   (issue_suspect_pos)
  );

  bracer_retry u_retry (
    .clk            (mclk),
    .rst_n          (mrst_q),
    .scan_en        (scan_en),
    .lockstep       (cfg_lockstep),
    .lk_accept      (lk_accept),
    .lk_id          (lk_id),
    .lk_table       (lk_table),
    .lk_region      (lk_region),
    .copy_valid     (copy_valid),
    .copy_word0     (copy_word0),
    .copy_word1     (copy_word1),
    .slots_ok       (slots_ok),
    .all_free       (all_free),
    .burst_valid    (burst_valid),
    .burst_data     (burst_data),
    .burst_open     (burst_open),
    .burst_half     (burst_half),
    .burst_slot     (burst_slot),
    .burst_table    (burst_table),
    .direct_clear   (direct_clear),
    .rd_valid       (rd_valid),
    .rd_sub         (rd_sub),
    .rd_retry       (rd_retry),
    .rd_even        (rd_even),
    .rd_odd_suspect (rd_odd_suspect),
    .rd_resolved    (rd_resolved),
    .rd_suspect_pos (rd_suspect_pos),
    .rd_slot        (rd_slot),
    .rd_table       (rd_table),
    .rd_data        (rd_data),
    .pair_busy      (pair_busy),
    .rd_take        (rd_take),
    .direct_take    (direct_take),
    .retry_push     (retry_push),
    .retry_slot     (retry_slot),
    .retry_even     (retry_even),
    .retry_resolved (retry_resolved),
    .retry_pos      (retry_pos),
    .retry_resolve  (retry_resolve),
    .retry_odd_fail (retry_odd_fail),
    .info_slot      (info_slot),
    .info_fetch     (info_fetch),
    .info_id        (info_id),
    .info_table     (info_table),
    .info_region    (info_region),
    .info_copy0     (info_copy0),
    .info_copy1     (info_copy1),
    .free_valid     (free_valid),
    .free_slot      (free_slot),
    .free_pair      (free_pair)
  );

  // lane k takes unit k of each cycle's issue
  for (genvar k = 0; k < LANES; k++) begin : u_lane
    bracer_lane u_lane (
      .clk          (mclk),
      .rst_n        (mrst_q),
      .scan_en      (scan_en),
      .hold         (hold),
      .lockstep     (cfg_lockstep),
      .in_valid     (lane_valid[k]),
      .in_sym       (lane_sym[160*k +: 160]),
      .in_era_valid (lane_era_valid[2*k +: 2]),
      .in_era_pos   (lane_era_pos[10*k +: 10]),
      .out_valid    (lane_out_valid[k]),
      .out_data     (lane_data[128*k +: 128]),
      .out_status   (lane_status[4*k +: 4]),
      .out_fix      (lane_fix[20*k +: 20])
    );
  end

  bracer_egress #(
    .LANES (LANES)
  ) u_egress (
    .clk                 (mclk),
    .rst_n               (mrst_q),
    .scan_en             (scan_en),
    .lockstep            (cfg_lockstep),
    .mark_valid          (cfg_mark_valid),
    .mark_dev            (cfg_mark_dev),
    .conf_min            (cfg_conf_min),
    .queue_low           (queue_low),
    .hold                (hold),
    .issue_valid         (lane_valid),
    .issue_slice         (issue_slice),
    .issue_done          (issue_done),
    .issue_done_lane     (issue_done_lane),
    .issue_slot          (issue_slot),
    .issue_half          (issue_half),
    .issue_retry         (issue_retry),
    .issue_suspect_valid (issue_suspect_valid),
    .issue_suspect_pos   (issue_suspect_pos),
    .lane_data           (lane_data),
    .lane_status         (lane_status),
    .lane_fix            (lane_fix),
    .info_slot           (info_slot),
    .info_fetch          (info_fetch),
    .info_id             (info_id),
    .info_table          (info_table),
    .info_region         (info_region),
    .info_copy0          (info_copy0),
    .info_copy1          (info_copy1),
    .retry_push          (retry_push),
    .retry_slot          (retry_slot),
    .retry_even          (retry_even),
    .retry_resolved      (retry_resolved),
    .retry_pos           (retry_pos),
    .retry_resolve       (retry_resolve),
    .retry_odd_fail      (retry_odd_fail),
    .retry_event         (retry_event),
    .free_valid          (free_valid),
    .free_slot           (free_slot),
    .free_pair           (free_pair),
    .rr_valid            (rr_valid),
    .rr_data             (rr_data),
    .rr_id               (rr_id),
    .rr_status           (rr_status),
    .rr_ready            (rr_ready),
    .chg_valid           (chg_valid),
    .chg_table           (chg_table),
    .chg_region          (chg_region),
    .chg_device          (chg_device),
    .chg_failed          (chg_failed),
    .vlog_valid          (vlog_valid),
    .vlog_id             (vlog_id),
    .vlog_status         (vlog_status),
    .vlog_table          (vlog_table),
    .vlog_region         (vlog_region),
    .vlog_retried        (vlog_retried),
    .vlog_fix            (vlog_fix)
  );

  bracer_history u_history (
    .clk            (mclk),
    .rst_n          (mrst_q),
    .scan_en        (scan_en),
    .lk_valid       (lk_valid),
    .lk_data        (lk_data),
    .lk_ready       (lk_ready),
    .lockstep       (cfg_lockstep),
    .slots_ok       (slots_ok),
    .cfg_applied    (cfg_applied),
    .cfg_drain      (cfg_drain),
    .lk_accept      (lk_accept),
    .lk_id          (lk_id),
    .lk_table       (lk_table),
    .lk_region      (lk_region),
    .copy_valid     (copy_valid),
    .copy_word0     (copy_word0),
    .copy_word1     (copy_word1),
    .chg_valid      (chg_valid),
    .chg_table      (chg_table),
    .chg_region     (chg_region),
    .chg_device     (chg_device),
    .chg_failed     (chg_failed),
    .queue_low      (queue_low),
    .hlog_valid     (hlog_valid),
    .hlog_table     (hlog_table),
    .hlog_region    (hlog_region),
    .hlog_word      (hlog_word),
    .reserved_event (reserved_event),
    .reserved_id    (reserved_id),
    .init_done      (init_done)
  );

  bracer_regs u_regs (
    .hclk           (hclk),
    .hrst_n         (hrst_q),
    .mclk           (mclk),
    .mrst_n         (mrst_q),
    .scan_en        (scan_en),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata),
    .irq            (irq),
    .cfg_lockstep   (cfg_lockstep),
    .cfg_mark_valid (cfg_mark_valid),
    .cfg_mark_dev   (cfg_mark_dev),
    .cfg_conf_min   (cfg_conf_min),
    .cfg_applied    (cfg_applied),
    .cfg_drain      (cfg_drain),
    .lk_ready       (lk_ready),
    .all_free       (all_free),
    .init_done      (init_done),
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
    .retry_event    (retry_event)
  );

endmodule
