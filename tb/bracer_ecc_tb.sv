`timescale 1ns/1ps

module bracer_ecc_tb;

  import bracer_tb_pkg::*;

  localparam int RING = 1024;
  localparam int SCRATCH = RING;
  localparam int CASE_LINES = 4096;

  localparam logic [11:0] A_ID         = 12'h000;
  localparam logic [11:0] A_CTRL       = 12'h004;
  localparam logic [11:0] A_STATUS     = 12'h008;
  localparam logic [11:0] A_MARK       = 12'h010;
  localparam logic [11:0] A_CE_THRESH  = 12'h030;
  localparam logic [11:0] A_IRQ_STATUS = 12'h034;
  localparam logic [11:0] A_IRQ_ENABLE = 12'h038;
  localparam logic [11:0] A_LOG_LEVEL  = 12'h040;
  localparam logic [11:0] A_LOG_DATA0  = 12'h044;
  localparam logic [11:0] A_LOG_DATA1  = 12'h048;
  localparam logic [11:0] A_LOG_POP    = 12'h04C;
  localparam logic [11:0] A_CNT_CE     = 12'h050;
  localparam logic [11:0] A_CNT_UE     = 12'h054;
  localparam logic [11:0] A_CNT_RETRY  = 12'h058;
  localparam logic [11:0] A_CNT_DROP   = 12'h05C;

  localparam int PR_EXPLICIT = 0;
  localparam int PR_CLEAN    = 1;
  localparam int PR_LIGHT    = 2;
  localparam int PR_POS      = 3;
  localparam int PR_RANDOM   = 4;

  typedef struct packed {
    logic [639:0] b1;
    logic [639:0] b0;
  } pair_t;

  typedef struct packed {
    logic [31:0]  lk;
    logic [7:0]   latency;
    logic [3:0]   profile;
    logic [4:0]   pos_a;
    logic [4:0]   pos_b;
    logic [7:0]   cw_mask;
    logic         measure;
    logic         lockstep;
    logic [15:0]  case_line;
    pair_t        bursts;
  } request_t;

  typedef struct packed {
    logic [31:0]  cycle;
    logic [15:0]  slot;
    logic         last;
    logic [639:0] data;
  } dfi_t;

  typedef struct packed {
    logic [31:0] word0;
    logic [31:0] word1;
  } entry_t;

  // design under test
  logic         mclk = 1'b0;
  logic         hclk = 1'b0;
  logic         mrst_n = 1'b0;
  logic         hrst_n = 1'b0;
  logic [639:0] dfi_rddata = '0;
  logic         dfi_rddata_valid = 1'b0;
  logic         lk_valid = 1'b0;
  logic [31:0]  lk_data = '0;
  logic         lk_ready;
  logic         rr_valid;
  logic [511:0] rr_data;
  logic [13:0]  rr_id;
  logic [1:0]   rr_status;
  logic         rr_ready = 1'b0;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         irq;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic         hready_block = 1'b0;

  // single slave: the bus hready is its own hreadyout unless another slave is modelled
  assign ahb_hready = ahb_hreadyout & !hready_block;

  bracer_ecc dut (
    .mclk             (mclk),
    .hclk             (hclk),
    .mrst_n           (mrst_n),
    .hrst_n           (hrst_n),
    .dfi_rddata       (dfi_rddata),
    .dfi_rddata_valid (dfi_rddata_valid),
    .lk_valid         (lk_valid),
    .lk_data          (lk_data),
    .lk_ready         (lk_ready),
    .rr_valid         (rr_valid),
    .rr_data          (rr_data),
    .rr_id            (rr_id),
    .rr_status        (rr_status),
    .rr_ready         (rr_ready),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .ahb_hrdata       (ahb_hrdata),
    .irq              (irq),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // run options
  real   period_ns = 1.0;
  string test_name = "workload_normal";
  int    seed = 1;
  int    lanes = 3;

  bit    mclk_stopped = 0;

  // a stop holds mclk low and keeps the edges on their grid for the restart
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever begin
      #(period_ns / 2.0);
      if (mclk || !mclk_stopped)
        mclk = ~mclk;
    end
  end

  // hclk edges never meet mclk edges
  initial begin
    #0.731;
    forever #1.0 hclk = ~hclk;
  end

  int errors = 0;
  bit verbose = 0;
  int max_errors = 40;

  function automatic void fail(string message);
    errors++;
    if (errors <= max_errors)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void step(string name);
    if (verbose)
      $display("step %s at %0.3f ns", name, $realtime);
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // xorshift, so that every simulator sees the same traffic
  bit [63:0] rng_state = 64'h9e37_79b9_7f4a_7c15;

  function automatic bit [31:0] rand32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state[31:0];
  endfunction

  function automatic int rnd(int n);
    if (n <= 1)
      return 0;
    return int'(rand32() % n);
  endfunction

  function automatic logic [7:0] rnd_magnitude();
    return 8'(1 + rnd(255));
  endfunction

  // applied configuration as the bench expects it, and the hclk shadow
  bit        cfg_lockstep = 1'b0;
  bit [3:0]  cfg_conf_min = 4'd1;
  bit [7:0]  cfg_mark_valid = '0;
  bit [31:0] cfg_mark_dev = '0;

  bit        shadow_lockstep = 1'b0;
  bit [3:0]  shadow_conf_min = 4'd1;
  bit [7:0]  shadow_mark_valid = '0;
  bit [31:0] shadow_mark_dev = '0;

  bit        cfg_pending = 1'b0;
  int        cfg_applies = 0;

  function automatic bit mark_ok(int t);
    return cfg_mark_valid[t] && cfg_mark_dev[4*t +: 4] <= 9;
  endfunction

  function automatic int mark_dev(int t);
    return int'(cfg_mark_dev[4*t +: 4]);
  endfunction

  function automatic bit candidate(bit [7:0] word, int t);
    if (word[7:4] == 0 || word[7:4] < cfg_conf_min || word[3:0] > 9)
      return 0;
    return !(mark_ok(t) && mark_dev(t) == int'(word[3:0]));
  endfunction

  function automatic void take_shadow();
    cfg_lockstep = shadow_lockstep;
    cfg_conf_min = shadow_conf_min;
    cfg_mark_valid = shadow_mark_valid;
    cfg_mark_dev = shadow_mark_dev;
    cfg_pending = 0;
  endfunction

  // history tables
  bit [7:0] hist_word [0:2047];

  function automatic bit [7:0] apply_change(bit [7:0] word, int device, bit failed);
    int suspect;
    int conf;
    suspect = int'(word[3:0]);
    conf = int'(word[7:4]);
    if (failed) begin
      if (suspect == device && conf > 0)
        conf = conf - 1;
    end else if (conf == 0) begin
      suspect = device;
      conf = 1;
    end else if (suspect == device) begin
      conf = conf == 15 ? 15 : conf + 1;
    end else begin
      conf = conf - 1;
    end
    return {4'(conf), 4'(suspect)};
  endfunction

  // reads in flight
  pair_t      rd_bursts  [RING+1];
  bit [31:0]  rd_lk      [RING+1];
  bit         rd_ls      [RING+1];
  bit [511:0] rd_data    [RING+1][2];
  bit [1:0]   rd_status  [RING+1][2];
  bit         rd_retried [RING+1][2];
  bit [19:0]  rd_fix     [RING+1][2];
  bit         rd_chg     [RING+1][2];
  int         rd_chg_key [RING+1][2];
  int         rd_chg_dev [RING+1][2];
  bit         rd_chg_failed [RING+1][2];
  bit [7:0]   rd_copy    [RING+1][2];
  int         rd_nret    [RING+1];
  int         rd_next    [RING+1];
  int         rd_seq     [RING+1];
  bit         rd_retry   [RING+1];
  bit         rd_measure [RING+1];
  int         rd_last_cycle [RING+1];
  int         rd_case    [RING+1];
  bit         rd_live    [RING+1];
  int         rd_latency [RING+1];

  int id_slot [0:16383];
  int seq_count = 0;
  int out_count = 0;
  int id_count = 0;

  function automatic logic [13:0] new_id();
    logic [13:0] id;
    id = 14'((id_count * 5923 + 1234) % 16384);
    id_count++;
    return id;
  endfunction

  function automatic logic [31:0] make_lk(logic [13:0] id, int table_index, int region);
    return {7'd0, 3'(table_index), 8'(region), id};
  endfunction

  // expected counters, interrupt causes and log
  int exp_ce = 0;
  int exp_ue = 0;
  int exp_retry = 0;
  int exp_drop = 0;
  bit exp_irq_poison = 0;
  bit exp_irq_event = 0;
  bit exp_irq_ce = 0;
  int ce_thresh = 16'hFFFF;
  bit log_exact = 0;

  entry_t log_verdicts [$];
  entry_t log_events [$];
  entry_t log_seen [$];
  bit [7:0] k1_expect [int];
  bit [7:0] k1_before [int];
  bit [7:0] k1_last [int];
  bit       log_lost = 0;
  int       lost_checks = 0;
  int       trace_key = -1;
  bit [7:0] trace_words [$];

  // statistics, with a throughput window of 1680 cycles, which holds whole periods of any short return pattern
  localparam int WINDOW_CYCLES = 1680;
  int returns_total = 0;
  int window_start_returns = -1;
  int window_start_cycle = -1;
  int window_returns = 0;
  bit window_done = 0;
  int worst_first = 0;
  int worst_retry = 0;
  int measured_first = 0;
  int measured_retry = 0;
  int last_plain_key = -1;
  int taken_keys [$];

  // burst building
  function automatic pair_t clean_pair(bit lockstep);
    pair_t pair;
    logic [159:0] word;
    pair.b0 = '0;
    pair.b1 = '0;
    for (int p = 0; p < 8; p++) begin
      for (int k = 0; k < 5; k++)
        word[32*k +: 32] = rand32();
      word = encode(word, lockstep);
      for (int d = 0; d < 10; d++) begin
        pair.b0 = put_symbol(pair.b0, p, d, word[8*d +: 8]);
        if (lockstep)
          pair.b1 = put_symbol(pair.b1, p, d, word[8*(10+d) +: 8]);
      end
    end
    return pair;
  endfunction

  function automatic pair_t add_error(pair_t pair, int p, int position, logic [7:0] magnitude);
    if (position < 10)
      pair.b0 = put_symbol(pair.b0, p, position, get_symbol(pair.b0, p, position) ^ magnitude);
    else
      pair.b1 = put_symbol(pair.b1, p, position - 10, get_symbol(pair.b1, p, position - 10) ^ magnitude);
    return pair;
  endfunction

  int light_rate = 16;

  function automatic pair_t generate_pair(request_t request, bit lockstep);
    pair_t pair;
    int n;
    int choice;
    int p;
    int a;
    int b;
    int c;
    int bit_index;
    n = lockstep ? 20 : 10;
    pair = clean_pair(lockstep);
    case (int'(request.profile))
      PR_LIGHT: begin
        if (rnd(light_rate) == 0) begin
          if (rnd(2) == 0)
            pair = add_error(pair, rnd(8), rnd(n), 8'(1 << rnd(8)));
          else
            pair = add_error(pair, rnd(8), rnd(n), rnd_magnitude());
        end
      end
      PR_POS: begin
        for (p = 0; p < 8; p++)
          if (request.cw_mask[p]) begin
            if (request.pos_a < 5'(n))
              pair = add_error(pair, p, int'(request.pos_a), rnd_magnitude());
            if (request.pos_b < 5'(n))
              pair = add_error(pair, p, int'(request.pos_b), rnd_magnitude());
          end
      end
      PR_RANDOM: begin
        choice = rnd(16);
        a = rnd(n);
        b = (a + 1 + rnd(n - 1)) % n;
        p = rnd(8);
        if (choice == 1 || choice == 2) begin
          pair = add_error(pair, p, a, 8'(1 << rnd(8)));
        end else if (choice == 3 || choice == 4) begin
          pair = add_error(pair, p, a, rnd_magnitude());
        end else if (choice == 5 || choice == 6) begin
          for (int q = 0; q < 8; q++)
            pair = add_error(pair, q, a, rnd_magnitude());
        end else if (choice == 7 || choice == 8) begin
          pair = add_error(pair, p, a, rnd_magnitude());
          pair = add_error(pair, p, b, rnd_magnitude());
        end else if (choice == 9) begin
          pair = add_error(pair, p, a, rnd_magnitude());
          pair = add_error(pair, p, b, rnd_magnitude());
          c = (b + 1 + rnd(n - 2)) % n;
          if (c == a)
            c = (c + 1) % n;
          if (c == b)
            c = (c + 1) % n;
          pair = add_error(pair, p, c, rnd_magnitude());
        end else if (choice == 10 || choice == 11) begin
          for (int q = 0; q < 8; q++)
            pair = add_error(pair, q, a, rnd_magnitude());
          pair = add_error(pair, p, b, rnd_magnitude());
        end else if (choice == 12) begin
          for (int q = 0; q < 8; q++) begin
            pair = add_error(pair, q, a, rnd_magnitude());
            pair = add_error(pair, q, b, rnd_magnitude());
          end
        end else if (choice == 13) begin
          c = 1 + rnd(4);
          for (int k = 0; k < c; k++) begin
            bit_index = rnd(640);
            pair.b0[bit_index] = !pair.b0[bit_index];
            if (lockstep) begin
              bit_index = rnd(640);
              pair.b1[bit_index] = !pair.b1[bit_index];
            end
          end
        end else if (choice == 14) begin
          for (int q = 0; q < 8; q++)
            if (rnd(2) == 0)
              pair = add_error(pair, q, rnd(n), 8'(1 << rnd(8)));
        end
      end
      default: begin
      end
    endcase
    return pair;
  endfunction

  // expected returns from the decoding and retry rules
  function automatic void predict(int s);
    decode_t first [8];
    decode_t result [8];
    logic [159:0] word;
    int lockstep;
    int n;
    int r;
    int ta;
    int tb;
    int region;
    int nera;
    int era0;
    int era1;
    int verdict [2];
    int mode [2];
    bit [7:0] copy_a;
    bit [7:0] copy_b;
    bit cand_a;
    bit cand_b;
    bit use_b;
    int suspect_pos;
    int suspect_table;
    bit can_retry;
    int rnera;
    int rera0;
    int rera1;
    int h;
    int k;
    bit [19:0] mask;
    int lowest;
    bit [7:0] copy;

    lockstep = rd_ls[s];
    n = lockstep ? 20 : 10;
    r = lockstep ? 4 : 2;
    region = int'(rd_lk[s][21:14]);
    if (lockstep) begin
      ta = int'(rd_lk[s][23:22]);
      tb = ta + 4;
    end else begin
      ta = int'(rd_lk[s][24:22]);
      tb = ta;
    end

    // first-pass erasures
    nera = 0;
    era0 = 0;
    era1 = 0;
    if (mark_ok(ta)) begin
      era0 = mark_dev(ta);
      nera = 1;
    end
    if (lockstep && mark_ok(tb)) begin
      if (nera == 0)
        era0 = 10 + mark_dev(tb);
      else
        era1 = 10 + mark_dev(tb);
      nera++;
    end

    copy_a = hist_word[ta*256 + region];
    copy_b = lockstep ? hist_word[tb*256 + region] : 8'h00;
    rd_copy[s][0] = copy_a;
    rd_copy[s][1] = copy_b;

    verdict[0] = 0;
    verdict[1] = 0;
    for (int p = 0; p < 8; p++) begin
      word = codeword(rd_bursts[s].b0, rd_bursts[s].b1, p, lockstep);
      first[p] = decode(word, n, r, nera, era0, era1);
      h = lockstep ? p % 2 : 0;
      if (int'(first[p].status) > verdict[h])
        verdict[h] = int'(first[p].status);
    end

    // suspect and retry set
    cand_a = candidate(copy_a, ta);
    cand_b = lockstep && candidate(copy_b, tb);
    use_b = cand_a && cand_b ? copy_b[7:4] > copy_a[7:4] : cand_b;
    suspect_pos = use_b ? 10 + int'(copy_b[3:0]) : int'(copy_a[3:0]);
    suspect_table = use_b ? tb : ta;
    can_retry = (cand_a || cand_b) && (lockstep ? nera < 2 : nera == 0);
    rnera = nera + 1;
    rera0 = nera == 0 ? suspect_pos : era0;
    rera1 = nera == 0 ? 0 : suspect_pos;

    mode[0] = 0;
    mode[1] = 0;
    if (!lockstep) begin
      mode[0] = verdict[0] == 3 && can_retry ? 1 : 0;
    end else if (verdict[0] == 3) begin
      if (can_retry) begin
        mode[0] = 1;
        mode[1] = verdict[1] == 3 ? 1 : 2;
      end
    end else if (verdict[1] == 3 && can_retry) begin
      mode[1] = 1;
    end

    for (int p = 0; p < 8; p++) begin
      h = lockstep ? p % 2 : 0;
      if (mode[h] == 1)
        result[p] = decode(codeword(rd_bursts[s].b0, rd_bursts[s].b1, p, lockstep), n, r, rnera, rera0, rera1);
      else
        result[p] = first[p];
    end

    rd_nret[s] = lockstep ? 2 : 1;
    rd_retry[s] = mode[0] == 1 || mode[1] == 1;
    for (h = 0; h < 2; h++) begin
      rd_data[s][h] = '0;
      rd_status[s][h] = 2'd0;
      rd_fix[s][h] = '0;
      rd_retried[s][h] = mode[h] != 0;
      rd_chg[s][h] = 0;
      rd_chg_key[s][h] = 0;
      rd_chg_dev[s][h] = 0;
      rd_chg_failed[s][h] = 0;
    end

    // return layout
    for (int p = 0; p < 8; p++) begin
      h = lockstep ? p % 2 : 0;
      k = lockstep ? p / 2 : p;
      for (int d = 0; d < 8; d++) begin
        if (lockstep) begin
          rd_data[s][h][128*k + 8*d +: 8] = result[p].data[8*d +: 8];
          rd_data[s][h][128*k + 64 + 8*d +: 8] = result[p].data[8*(10+d) +: 8];
        end else begin
          rd_data[s][h][64*k + 8*d +: 8] = result[p].data[8*d +: 8];
        end
      end
      if (result[p].status > rd_status[s][h])
        rd_status[s][h] = result[p].status;
      rd_fix[s][h] |= result[p].fix;
    end

    // history changes, one per return
    for (h = 0; h < rd_nret[s]; h++) begin
      if (rd_status[s][h] == ST_FIXED || rd_status[s][h] == ST_ERASURE) begin
        mask = rd_fix[s][h];
        if (mark_ok(ta))
          mask[mark_dev(ta)] = 1'b0;
        if (lockstep && mark_ok(tb))
          mask[10 + mark_dev(tb)] = 1'b0;
        lowest = -1;
        for (int q = 19; q >= 0; q--)
          if (mask[q])
            lowest = q;
        if (lowest >= 0) begin
          copy = lowest < 10 ? copy_a : copy_b;
          if (!(int'(copy[3:0]) == lowest % 10 && copy[7:4] == 4'd15)) begin
            rd_chg[s][h] = 1;
            rd_chg_key[s][h] = (lowest < 10 ? ta : tb) * 256 + region;
            rd_chg_dev[s][h] = lowest % 10;
          end
        end
      end else if (rd_status[s][h] == ST_POISONED && mode[h] == 1) begin
        rd_chg[s][h] = 1;
        rd_chg_key[s][h] = suspect_table * 256 + region;
        rd_chg_dev[s][h] = suspect_pos % 10;
        rd_chg_failed[s][h] = 1;
      end
    end
  endfunction

  function automatic entry_t verdict_entry(int s, int h);
    entry_t entry;
    logic [2:0] table_field;
    table_field = rd_ls[s] ? {1'b0, rd_lk[s][23:22]} : rd_lk[s][24:22];
    entry.word0 = {2'b00, 2'b00, rd_retried[s][h], rd_lk[s][21:14], table_field, rd_status[s][h], rd_lk[s][13:0]};
    entry.word1 = {12'd0, rd_fix[s][h]};
    return entry;
  endfunction

  // case files
  logic [639:0] case_mem [0:CASE_LINES-1];

  function automatic string case_name(int line);
    logic [127:0] name;
    name = case_mem[line][639:512];
    return $sformatf("%s", name);
  endfunction

  // compare the bench's own expectation with the model's, then take the model's
  task automatic take_case(int s, int line);
    logic [639:0] header;
    logic [639:0] expected;
    logic [31:0] info;
    logic [31:0] word4;
    int nret;
    header = case_mem[line];
    nret = int'(header[16:15]);
    word4 = header[32*4 +: 32];
    if (nret != rd_nret[s])
      fail($sformatf("case %s: return count %0d, bench expects %0d", case_name(line), nret, rd_nret[s]));
    if (word4[7:0] != rd_copy[s][0] || (rd_ls[s] && word4[15:8] != rd_copy[s][1]))
      fail($sformatf("case %s: history seen at lookup %h %h, bench model has %h %h", case_name(line),
                     word4[7:0], word4[15:8], rd_copy[s][0], rd_copy[s][1]));
    if (header[12] != rd_retry[s])
      fail($sformatf("case %s: retry %0d, bench expects %0d", case_name(line), header[12], rd_retry[s]));
    for (int h = 0; h < nret && h < 2; h++) begin
      expected = case_mem[line + 3 + h];
      info = header[32*(6+h) +: 32];
      if (expected[511:0] != rd_data[s][h] || expected[527:526] != rd_status[s][h] || info[4] != rd_retried[s][h]
          || header[32*(12+h) +: 20] != rd_fix[s][h])
        fail($sformatf("case %s return %0d: model status %0d retried %0d, bench model status %0d retried %0d",
                       case_name(line), h, expected[527:526], info[4], rd_status[s][h], rd_retried[s][h]));
      if (expected[525:512] != rd_lk[s][13:0] || !expected[528])
        fail($sformatf("case %s return %0d: bad id or present bit", case_name(line), h));
      rd_data[s][h] = expected[511:0];
      rd_status[s][h] = expected[527:526];
      rd_retried[s][h] = info[4];
      rd_fix[s][h] = header[32*(12+h) +: 20];
      if (expected[527:526] != 0 && verdict_entry(s, h) != {header[32*(8+2*h) +: 32], header[32*(9+2*h) +: 32]})
        fail($sformatf("case %s return %0d: log entry %h %h differs from the bench's", case_name(line), h,
                       header[32*(8+2*h) +: 32], header[32*(9+2*h) +: 32]));
    end
    rd_retry[s] = header[12];
  endtask

  task automatic finish_case(int s, int line);
    logic [639:0] header;
    logic [31:0] word4;
    logic [31:0] word5;
    int key_a;
    int key_b;
    header = case_mem[line];
    word4 = header[32*4 +: 32];
    word5 = header[32*5 +: 32];
    key_a = int'(word4[18:16]) * 256 + int'(word4[29:22]);
    key_b = int'(word4[21:19]) * 256 + int'(word4[29:22]);
    if (hist_word[key_a] != word5[7:0])
      fail($sformatf("case %s: history of table A after the read %h, bench model %h", case_name(line),
                     word5[7:0], hist_word[key_a]));
    hist_word[key_a] = word5[7:0];
    if (rd_ls[s]) begin
      if (hist_word[key_b] != word5[15:8])
        fail($sformatf("case %s: history of table B after the read %h, bench model %h", case_name(line),
                       word5[15:8], hist_word[key_b]));
      hist_word[key_b] = word5[15:8];
    end
  endtask

  // mclk domain state shared with the main thread
  request_t req_q [$];
  request_t current_req;
  bit       lk_presenting = 0;
  dfi_t     dfi_q [$];
  int       dfi_next = 0;
  int       dfi_ahead = 64;
  bit       dfi_noise = 1;
  int       lk_spacing = 0;
  int       lk_wait = 0;
  int       rr_mode = 0;
  int       rr_span = 4;
  int       rr_left = 0;
  int       stray_request = 0;

  int  mcycle = 0;
  int  hcycle = 0;
  int  mrst_request = 0;
  int  mrst_left = 0;
  int  mrst_length = 0;
  bit  m_in_reset = 1;
  bit  m_checks_on = 0;
  bit  m_configured = 0;
  int  m_release_cycle = 0;
  int  m_low_count = 0;
  int  stall_cycles = 0;

  bit  s_lk_fire = 0;
  bit  s_rr_fire = 0;
  bit  prev_rr_valid = 0;
  bit  prev_rr_ready = 0;
  logic [511:0] prev_rr_data = '0;
  logic [13:0]  prev_rr_id = '0;
  logic [1:0]   prev_rr_status = '0;

  // lookup accepted at this edge
  task automatic accept_lookup();
    request_t request;
    int s;
    int first_cycle;
    dfi_t entry;
    request = current_req;
    s = seq_count % RING;
    if (rd_live[s])
      fail("bench ring overflow");
    rd_live[s] = 1;
    rd_seq[s] = seq_count;
    seq_count++;
    rd_lk[s] = request.lk;
    rd_ls[s] = cfg_lockstep;
    rd_next[s] = 0;
    rd_measure[s] = request.measure;
    rd_case[s] = int'(request.case_line);
    rd_last_cycle[s] = 0;
    if (int'(request.profile) == PR_EXPLICIT) begin
      if (request.lockstep != cfg_lockstep)
        fail($sformatf("read %h built for lockstep %0d accepted in lockstep %0d", request.lk, request.lockstep, cfg_lockstep));
      rd_bursts[s] = request.bursts;
    end else begin
      rd_bursts[s] = generate_pair(request, cfg_lockstep);
    end
    predict(s);
    if (request.case_line != 0)
      take_case(s, int'(request.case_line));

    if (id_slot[request.lk[13:0]] >= 0)
      fail($sformatf("bench reused outstanding id %h", request.lk[13:0]));
    id_slot[request.lk[13:0]] = s;
    out_count++;
    if (request.lk[31:25] != 0) begin
      exp_drop++;
      exp_irq_event = 1;
      log_events.push_back('{{2'b10, 14'd0, request.lk[13:0], 2'd1}, 32'd0});
    end

    // bursts in lookup order, within 8 to 64 cycles
    first_cycle = mcycle + (int'(request.latency) > 64 - int'(cfg_lockstep) ? 64 - int'(cfg_lockstep) : int'(request.latency));
    if (first_cycle < dfi_next)
      first_cycle = dfi_next;
    if (first_cycle + (cfg_lockstep ? 1 : 0) > mcycle + 64)
      fail("bench could not keep the DFI window of 64 cycles");
    entry.cycle = first_cycle;
    entry.slot = 16'(s);
    entry.last = !cfg_lockstep;
    entry.data = rd_bursts[s].b0;
    dfi_q.push_back(entry);
    if (cfg_lockstep) begin
      entry.cycle = first_cycle + 1;
      entry.last = 1;
      entry.data = rd_bursts[s].b1;
      dfi_q.push_back(entry);
    end
    dfi_next = first_cycle + (cfg_lockstep ? 2 : 1);
  endtask

  task automatic drop_all();
    for (int s = 0; s < RING; s++)
      if (rd_live[s]) begin
        rd_live[s] = 0;
        id_slot[rd_lk[s][13:0]] = -1;
      end
    out_count = 0;
    for (int k = 0; k < 2048; k++)
      hist_word[k] = 8'h00;
    exp_ce = 0;
    exp_ue = 0;
    exp_retry = 0;
    exp_drop = 0;
    log_verdicts.delete();
    log_events.delete();
    k1_expect.delete();
    k1_before.delete();
    last_plain_key = 2 * seq_count;
    take_shadow();
  endtask

  always @(posedge mclk) begin
    mcycle++;

    if (s_lk_fire) begin
      accept_lookup();
      lk_presenting = 0;
      lk_wait = lk_spacing;
    end

    // reset sequencing
    if (mrst_left > 0) begin
      mrst_left--;
      if (mrst_left == mrst_length - 2)
        drop_all();
      if (mrst_left == 0) begin
        mrst_n <= 1'b1;
        m_in_reset = 0;
        take_shadow();
        m_release_cycle = mcycle + 1;
        m_checks_on = 1;
      end
    end else if (mrst_request > 0) begin
      mrst_n <= 1'b0;
      m_in_reset = 1;
      mrst_length = mrst_request;
      mrst_left = mrst_request;
      mrst_request = 0;
      m_configured = 0;
      if (lk_presenting) begin
        req_q.push_front(current_req);
        lk_presenting = 0;
      end
    end

    // lookups
    if (lk_wait > 0)
      lk_wait--;
    // a lookup offered now keeps its bursts within 64 cycles, whenever it is accepted
    if (!lk_presenting && !m_in_reset && lk_wait == 0 && req_q.size() > 0
        && dfi_next <= mcycle + 64 && dfi_next <= mcycle + 1 + dfi_ahead) begin
      current_req = req_q.pop_front();
      lk_presenting = 1;
    end
    if (lk_presenting) begin
      lk_valid <= 1'b1;
      lk_data <= current_req.lk;
    end else begin
      lk_valid <= 1'b0;
      lk_data <= dfi_noise ? rand32() : 32'd0;
    end

    // read data
    if (dfi_q.size() > 0 && int'(dfi_q[0].cycle) < mcycle + 1)
      fail("bench missed a DFI slot");
    if (dfi_q.size() > 0 && int'(dfi_q[0].cycle) == mcycle + 1) begin
      dfi_rddata_valid <= 1'b1;
      dfi_rddata <= dfi_q[0].data;
      if (dfi_q[0].last)
        rd_last_cycle[dfi_q[0].slot] = mcycle + 1;
      void'(dfi_q.pop_front());
    end else if (stray_request > 0 && dfi_q.size() == 0 && out_count == 0 && !m_in_reset) begin
      dfi_rddata_valid <= 1'b1;
      dfi_rddata <= clean_pair(0).b0;
      stray_request--;
      exp_drop++;
      exp_irq_event = 1;
      log_events.push_back('{{2'b10, 28'd0, 2'd0}, 32'd0});
    end else begin
      dfi_rddata_valid <= 1'b0;
      if (dfi_noise)
        dfi_rddata <= {20{rand32()}};
    end

    // return ready
    case (rr_mode)
      0: rr_ready <= 1'b1;
      1: rr_ready <= rnd(4) != 0;
      2: begin
        if (rr_left == 0) begin
          rr_ready <= !rr_ready;
          rr_left = 1 + rnd(rr_span);
        end else begin
          rr_left--;
        end
      end
      default: rr_ready <= 1'b0;
    endcase
  end

  // return checks
  task automatic show_return();
    int s;
    int latency;
    if ($isunknown(rr_id) || $isunknown(rr_status)) begin
      fail("rr_id or rr_status unknown while rr_valid");
      return;
    end
    s = id_slot[rr_id];
    if (s < 0) begin
      fail($sformatf("return for id %h, which is not outstanding", rr_id));
      return;
    end
    if (rd_next[s] == rd_nret[s] - 1)
      rd_latency[s] = mcycle - rd_last_cycle[s];
    if (rd_measure[s] && rd_next[s] == rd_nret[s] - 1) begin
      latency = rd_latency[s];
      if (verbose)
        $display("latency %0d: id %h lockstep %0d retry %0d status %0d", latency, rr_id, rd_ls[s], rd_retry[s], rd_status[s][rd_next[s]]);
      if (rd_retry[s]) begin
        measured_retry++;
        if (latency > worst_retry)
          worst_retry = latency;
      end else begin
        measured_first++;
        if (latency > worst_first)
          worst_first = latency;
      end
    end
  endtask

  task automatic deliver(int s, int h);
    entry_t entry;
    bit [7:0] old_word;
    int key;
    if (rd_status[s][h] == ST_FIXED || rd_status[s][h] == ST_ERASURE) begin
      exp_ce++;
      if (exp_ce == ce_thresh)
        exp_irq_ce = 1;
    end
    if (rd_status[s][h] == ST_POISONED) begin
      exp_ue++;
      exp_irq_poison = 1;
    end
    if (rd_status[s][h] != ST_CLEAN) begin
      entry = verdict_entry(s, h);
      log_verdicts.push_back(entry);
    end
    if (rd_chg[s][h]) begin
      key = rd_chg_key[s][h];
      old_word = hist_word[key];
      hist_word[key] = apply_change(old_word, rd_chg_dev[s][h], rd_chg_failed[s][h]);
      if (!k1_before.exists(key))
        k1_before[key] = old_word;
      k1_expect[key] = hist_word[key];
    end
    rd_next[s]++;
    if (rd_next[s] == rd_nret[s]) begin
      if (rd_retry[s])
        exp_retry++;
      if (rd_case[s] != 0)
        finish_case(s, rd_case[s]);
      id_slot[rd_lk[s][13:0]] = -1;
      rd_live[s] = 0;
      out_count--;
    end
    returns_total++;
    if (returns_total == window_start_returns)
      window_start_cycle = mcycle + 1;
    if (window_start_cycle >= 0 && !window_done) begin
      if (mcycle + 1 < window_start_cycle + WINDOW_CYCLES)
        window_returns++;
      else
        window_done = 1;
    end
  endtask

  task automatic take_return();
    int s;
    int h;
    int key;
    s = id_slot[rr_id];
    if (s < 0)
      return;
    h = rd_next[s];
    if (rr_data !== rd_data[s][h])
      fail($sformatf("id %h return %0d: data differs (status %0d, expected status %0d)", rr_id, h, rr_status, rd_status[s][h]));
    if (rr_status !== rd_status[s][h])
      fail($sformatf("id %h return %0d: status %0d, expected %0d", rr_id, h, rr_status, rd_status[s][h]));
    if (!rd_retried[s][h]) begin
      key = 2 * rd_seq[s] + h;
      if (key < last_plain_key)
        fail($sformatf("id %h return %0d left out of arrival order", rr_id, h));
      last_plain_key = key;
    end
    taken_keys.push_back(2 * rd_seq[s] + h);
    deliver(s, h);
  endtask

  always @(negedge mclk) begin
    s_lk_fire = lk_valid === 1'b1 && lk_ready === 1'b1;
    s_rr_fire = rr_valid === 1'b1 && rr_ready === 1'b1;
    if (mrst_n === 1'b0)
      m_low_count++;
    else
      m_low_count = 0;

    if (m_checks_on) begin
      if (m_low_count >= 2 && lk_ready !== 1'b0)
        fail("lk_ready high after the edge that sampled mrst_n low");
      if (m_low_count >= 3) begin
        if (rr_valid !== 1'b0)
          fail("rr_valid high during the mclk reset");
      end else begin
        if ($isunknown(lk_ready) || $isunknown(rr_valid))
          fail("lk_ready or rr_valid unknown");
        if (lk_ready === 1'b1 && !m_in_reset)
          m_configured = 1;
        if (lk_ready === 1'b1 && mcycle + 1 - m_release_cycle < 256)
          fail($sformatf("lk_ready high %0d cycles after the mclk reset, before the tables can be clear", mcycle + 1 - m_release_cycle));
        if (prev_rr_valid && !prev_rr_ready && m_low_count < 2
            && (rr_valid !== 1'b1 || rr_data !== prev_rr_data || rr_id !== prev_rr_id || rr_status !== prev_rr_status))
          fail("read return changed while it waited for rr_ready");
        if (rr_valid === 1'b1 && (!prev_rr_valid || prev_rr_ready))
          show_return();
        if (s_rr_fire)
          take_return();
      end

      // a configuration change takes effect once lk_ready is low with nothing in flight
      if (cfg_pending && lk_ready === 1'b0 && out_count == 0 && !m_in_reset) begin
        cfg_lockstep = shadow_lockstep;
        cfg_conf_min = shadow_conf_min;
        cfg_mark_valid = shadow_mark_valid;
        cfg_mark_dev = shadow_mark_dev;
        cfg_pending = 0;
        cfg_applies++;
      end

      if (out_count > 0 && rr_ready === 1'b1 && !s_rr_fire)
        stall_cycles++;
      else
        stall_cycles = 0;
      if (stall_cycles == 3000)
        fail("no return for 3000 cycles with reads outstanding");
    end

    prev_rr_valid = rr_valid === 1'b1;
    prev_rr_ready = rr_ready === 1'b1;
    prev_rr_data = rr_data;
    prev_rr_id = rr_id;
    prev_rr_status = rr_status;
  end

  // hclk side
  bit           h_ready_s = 0;
  logic [31:0]  h_rdata_s = '0;
  int           h_low_count = 0;
  bit           h_checks_on = 0;
  bit           h_ready_up = 0;
  bit [4:0]     irq_enable = '0;
  int           irq_quiet_from = 0;

  always @(negedge hclk) begin
    h_ready_s = ahb_hready === 1'b1;
    h_rdata_s = ahb_hrdata;
    if (hrst_n === 1'b0) begin
      h_low_count++;
      h_ready_up = 0;
    end else begin
      h_low_count = 0;
    end
    if (h_checks_on) begin
      if (h_low_count >= 3) begin
        if (ahb_hreadyout !== 1'b0)
          fail("ahb_hreadyout high during the hclk reset");
      end else if (h_low_count == 0) begin
        if ($isunknown(ahb_hreadyout) || $isunknown(ahb_hresp) || $isunknown(irq))
          fail("AHB response or irq unknown");
        if (ahb_hresp !== 1'b0)
          fail("AHB error response");
        if (h_ready_up && ahb_hreadyout !== 1'b1)
          fail("wait state outside the hclk reset recovery");
        if (ahb_hreadyout === 1'b1)
          h_ready_up = 1;
        if (irq_enable == 0 && hcycle >= irq_quiet_from && irq !== 1'b0)
          fail("irq high with every cause disabled");
      end
    end
  end

  // the main thread decides between edges and this process drives at the edge
  logic        drv_hsel = 1'b0;
  logic [1:0]  drv_htrans = 2'b00;
  logic [11:0] drv_haddr = '0;
  logic        drv_hwrite = 1'b0;
  logic [2:0]  drv_hsize = 3'd2;
  logic [31:0] drv_hwdata = '0;
  logic        drv_hrst_n = 1'b0;
  logic        drv_hready_block = 1'b0;

  always @(posedge hclk) begin
    hcycle++;
    ahb_hsel <= drv_hsel;
    ahb_htrans <= drv_htrans;
    ahb_haddr <= drv_haddr;
    ahb_hwrite <= drv_hwrite;
    ahb_hsize <= drv_hsize;
    ahb_hwdata <= drv_hwdata;
    hrst_n <= drv_hrst_n;
    hready_block <= drv_hready_block;
  end

  // AHB master, transfers in sequence with pipelined address phases
  bit          seq_write [8];
  logic [11:0] seq_addr  [8];
  logic [31:0] seq_wdata [8];
  logic [31:0] seq_rdata [8];
  logic [2:0]  seq_size  [8];

  function automatic void ahb_idle();
    drv_hsel = rnd(2) == 0;
    drv_htrans = 2'b00;
    drv_haddr = 12'(rand32());
    drv_hwrite = rnd(2) == 0;
  endfunction

  function automatic void drive_phases(int address_index, int data_index, int count);
    if (address_index < count) begin
      drv_hsel = 1'b1;
      drv_htrans = 2'b10;
      drv_haddr = seq_addr[address_index];
      drv_hwrite = seq_write[address_index];
      drv_hsize = seq_size[address_index];
    end else begin
      ahb_idle();
    end
    if (data_index >= 0 && seq_write[data_index])
      drv_hwdata = seq_wdata[data_index];
    else
      drv_hwdata = rand32();
  endfunction

  // one process runs every transfer sequence, which keeps the simulator's code small
  bit ahb_request = 0;
  int ahb_count = 0;
  bit ahb_aligned = 0;

  initial forever begin
    wait (ahb_request);
    ahb_run(ahb_count, ahb_aligned);
    ahb_request = 0;
  end

  // aligned: the caller is at a falling hclk edge already
  task automatic ahb_sequence(int count, bit aligned = 0);
    ahb_count = count;
    ahb_aligned = aligned;
    ahb_request = 1;
    wait (!ahb_request);
  endtask

  task automatic ahb_run(int count, bit aligned);
    int address_index;
    int data_index;
    if (!aligned)
      @(negedge hclk);
    address_index = 0;
    data_index = -1;
    drive_phases(address_index, data_index, count);
    forever begin
      @(negedge hclk);
      if (ahb_hready === 1'b1) begin
        if (data_index >= 0)
          seq_rdata[data_index] = ahb_hrdata;
        if (address_index >= count)
          break;
        data_index = address_index;
        address_index++;
        drive_phases(address_index, data_index, count);
      end
    end
    drv_hwdata = rand32();
  endtask

  function automatic void seq_set(int i, bit write, logic [11:0] addr, logic [31:0] data = 32'd0);
    seq_write[i] = write;
    seq_addr[i] = addr;
    seq_wdata[i] = data;
    seq_size[i] = 3'd2;
  endfunction

  task automatic ahb_write(logic [11:0] addr, logic [31:0] data);
    seq_set(0, 1, addr, data);
    ahb_sequence(1);
  endtask

  task automatic ahb_read(logic [11:0] addr, output logic [31:0] data);
    seq_set(0, 0, addr);
    ahb_sequence(1);
    data = seq_rdata[0];
  endtask

  task automatic ahb_expect(logic [11:0] addr, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] data;
    ahb_read(addr, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: read %h from %h, expected %h", what, data, addr, expected & mask));
  endtask

  // waiting
  task automatic mclk_wait(int cycles);
    repeat (cycles) @(negedge mclk);
  endtask

  task automatic hclk_wait(int cycles);
    repeat (cycles) @(negedge hclk);
  endtask

  task automatic wait_quiet(int idle = 12);
    int guard;
    guard = 0;
    @(negedge mclk);
    while (req_q.size() > 0 || lk_presenting || out_count > 0 || dfi_q.size() > 0 || stray_request > 0) begin
      @(negedge mclk);
      guard++;
      if (guard == 100000) begin
        fail($sformatf("traffic did not drain: %0d reads outstanding, %0d not accepted", out_count, req_q.size()));
        finish_run();
      end
    end
    mclk_wait(idle);
  endtask

  task automatic wait_ready();
    int guard;
    guard = 0;
    @(negedge mclk);
    while (lk_ready !== 1'b1 || m_in_reset) begin
      @(negedge mclk);
      guard++;
      if (guard == 5000) begin
        fail("lk_ready did not rise after reset");
        finish_run();
      end
    end
  endtask

  // configuration through the registers
  task automatic do_wait_applied();
    logic [31:0] status;
    int guard;
    guard = 0;
    do begin
      ahb_read(A_STATUS, status);
      guard++;
      if (guard == 2000) begin
        fail("configuration stayed pending");
        finish_run();
      end
    end while (status[0] !== 1'b0 || status[1] !== 1'b1);
    if (cfg_pending) begin
      if (out_count != 0)
        fail("configuration applied while reads were in flight");
      else
        fail("configuration applied without lk_ready low for a whole cycle");
      take_shadow();
    end
    if (status[2] !== cfg_lockstep)
      fail($sformatf("STATUS shows lockstep %0d, expected %0d", status[2], cfg_lockstep));
  endtask

  task automatic set_ctrl(bit lockstep, int conf_min);
    shadow_lockstep = lockstep;
    shadow_conf_min = 4'(conf_min);
    ahb_write(A_CTRL, {24'd0, 4'(conf_min), 3'd0, lockstep});
    cfg_pending = 1;
    wait_applied();
  endtask

  task automatic set_mark(int t, bit valid, int device);
    shadow_mark_valid[t] = valid;
    shadow_mark_dev[4*t +: 4] = 4'(device);
    ahb_write(A_MARK + 12'(4*t), {27'd0, valid, 4'(device)});
    cfg_pending = 1;
    wait_applied();
  endtask

  task automatic clear_marks();
    for (int t = 0; t < 8; t++)
      if (shadow_mark_valid[t] || shadow_mark_dev[4*t +: 4] != 0)
        set_mark(t, 0, 0);
  endtask

  // counters and interrupt causes
  task automatic do_check_counters();
    mclk_wait(24);
    hclk_wait(16);
    seq_set(0, 0, A_CNT_CE);
    seq_set(1, 0, A_CNT_UE);
    seq_set(2, 0, A_CNT_RETRY);
    seq_set(3, 0, A_CNT_DROP);
    ahb_sequence(4);
    if (seq_rdata[0][15:0] !== 16'(exp_ce))
      fail($sformatf("CNT_CE %0d, expected %0d", seq_rdata[0][15:0], 16'(exp_ce)));
    if (seq_rdata[1][15:0] !== 16'(exp_ue))
      fail($sformatf("CNT_UE %0d, expected %0d", seq_rdata[1][15:0], 16'(exp_ue)));
    if (seq_rdata[2][15:0] !== 16'(exp_retry))
      fail($sformatf("CNT_RETRY %0d, expected %0d", seq_rdata[2][15:0], 16'(exp_retry)));
    if (seq_rdata[3][15:0] !== 16'(exp_drop))
      fail($sformatf("CNT_DROP %0d, expected %0d", seq_rdata[3][15:0], 16'(exp_drop)));
  endtask

  task automatic do_check_irq(bit check_overflow);
    logic [31:0] status;
    logic [31:0] level;
    mclk_wait(24);
    hclk_wait(16);
    seq_set(0, 0, A_IRQ_STATUS);
    seq_set(1, 0, A_LOG_LEVEL);
    ahb_sequence(2);
    status = seq_rdata[0];
    level = seq_rdata[1];
    if (status[0] !== (level[3:0] != 0))
      fail($sformatf("IRQ_STATUS[0] %0d with LOG_LEVEL %0d", status[0], level[3:0]));
    if (status[1] !== exp_irq_ce)
      fail($sformatf("IRQ_STATUS[1] %0d, expected %0d", status[1], exp_irq_ce));
    if (status[2] !== exp_irq_poison)
      fail($sformatf("IRQ_STATUS[2] %0d, expected %0d", status[2], exp_irq_poison));
    if (status[3] !== exp_irq_event)
      fail($sformatf("IRQ_STATUS[3] %0d, expected %0d", status[3], exp_irq_event));
    if (check_overflow && status[4] !== 1'b0)
      fail("IRQ_STATUS[4] set, a log entry was lost");
    if (status[31:5] !== 0)
      fail("IRQ_STATUS reserved bits set");
    ahb_write(A_IRQ_STATUS, 32'h1E);
    exp_irq_ce = 0;
    exp_irq_poison = 0;
    exp_irq_event = 0;
    ahb_expect(A_IRQ_STATUS, 32'h0, 32'h1E, "IRQ_STATUS after clearing");
  endtask

  // error log
  task automatic pop_log();
    logic [31:0] level;
    ahb_read(A_LOG_LEVEL, level);
    if (level[31:4] !== 0 || level[3:0] > 8)
      fail($sformatf("LOG_LEVEL %h", level));
    for (int k = 0; k < int'(level[3:0]) && k < 8; k++) begin
      seq_set(0, 0, A_LOG_DATA0);
      seq_set(1, 0, A_LOG_DATA1);
      seq_set(2, 1, A_LOG_POP, rand32());
      ahb_sequence(3);
      log_seen.push_back('{seq_rdata[0], seq_rdata[1]});
    end
  endtask

  function automatic void match_entries();
    entry_t seen;
    entry_t want;
    int key;
    while (log_seen.size() > 0) begin
      seen = log_seen.pop_front();
      case (seen.word0[31:30])
        2'b00: begin
          if (log_exact) begin
            if (log_verdicts.size() == 0) begin
              fail($sformatf("unexpected verdict log entry %h %h", seen.word0, seen.word1));
            end else begin
              want = log_verdicts.pop_front();
              while (log_lost && (seen.word0 != want.word0 || seen.word1 != want.word1) && log_verdicts.size() > 0)
                want = log_verdicts.pop_front();
              if (seen.word0 != want.word0 || seen.word1 != want.word1)
                fail($sformatf("verdict log entry %h %h, expected %h %h", seen.word0, seen.word1, want.word0, want.word1));
            end
          end
        end
        2'b01: begin
          key = int'(seen.word0[18:16]) * 256 + int'(seen.word0[26:19]);
          if (key == trace_key)
            trace_words.push_back(seen.word1[7:0]);
          if (log_exact) begin
            if (seen.word0 & 32'h3800_FFFF || seen.word1[31:8] != 0)
              fail($sformatf("history log entry %h %h has bits set outside its fields", seen.word0, seen.word1));
            if (!k1_expect.exists(key))
              fail($sformatf("unexpected history write to table %0d region %h (word %h)", seen.word0[18:16], seen.word0[26:19], seen.word1[7:0]));
            k1_last[key] = seen.word1[7:0];
          end
        end
        2'b10: begin
          if (log_exact) begin
            if (log_events.size() == 0) begin
              fail($sformatf("unexpected protocol log entry %h", seen.word0));
            end else begin
              want = log_events.pop_front();
              if (seen.word0 != want.word0 || seen.word1 != 32'd0)
                fail($sformatf("protocol log entry %h, expected %h", seen.word0, want.word0));
            end
          end
        end
        default: fail($sformatf("log entry of unknown kind %h", seen.word0));
      endcase
    end
  endfunction

  task automatic do_check_log();
    logic [31:0] level;
    int guard;
    mclk_wait(40);
    hclk_wait(12);
    guard = 0;
    do begin
      pop_log();
      hclk_wait(6);
      ahb_read(A_LOG_LEVEL, level);
      guard++;
    end while (level[3:0] != 0 && guard < 64);

    // an entry that loses a collision is dropped and flagged, so only what was kept can be compared
    ahb_read(A_IRQ_STATUS, level);
    log_lost = level[4];
    if (log_lost) begin
      if (log_exact) begin
        lost_checks++;
        step("log entries lost in a collision");
      end
      ahb_write(A_IRQ_STATUS, 32'h10);
    end
    match_entries();
    if (log_exact) begin
      ahb_expect(A_LOG_DATA0, 32'd0, 32'hFFFF_FFFF, "LOG_DATA0 of the empty log");
      ahb_expect(A_LOG_DATA1, 32'd0, 32'hFFFF_FFFF, "LOG_DATA1 of the empty log");
      if (log_verdicts.size() != 0 && !log_lost)
        fail($sformatf("%0d verdict log entries missing, first %h", log_verdicts.size(), log_verdicts[0].word0));
      if (log_events.size() != 0)
        fail($sformatf("%0d protocol log entries missing", log_events.size()));
      foreach (k1_expect[key]) begin
        if (k1_last.exists(key)) begin
          if (k1_last[key] != k1_expect[key])
            fail($sformatf("history of table %0d region %h written as %h, expected %h", key / 256, key % 256, k1_last[key], k1_expect[key]));
        end else if (!log_lost) begin
          fail($sformatf("history write to table %0d region %h (%h) missing", key / 256, key % 256, k1_expect[key]));
        end
      end
    end
    log_verdicts.delete();
    log_events.delete();
    k1_expect.delete();
    k1_before.delete();
    k1_last.delete();
  endtask

  // requests
  function automatic request_t base_request(logic [31:0] lk, int latency);
    request_t request;
    request = '0;
    request.lk = lk;
    request.latency = 8'(latency);
    request.profile = 4'(PR_CLEAN);
    request.pos_a = 5'd31;
    request.pos_b = 5'd31;
    return request;
  endfunction

  function automatic void push_generated(logic [31:0] lk, int latency, int profile);
    request_t request;
    request = base_request(lk, latency);
    request.profile = 4'(profile);
    req_q.push_back(request);
  endfunction

  function automatic void push_positions(logic [31:0] lk, int latency, int pos_a, int pos_b, logic [7:0] cw_mask);
    request_t request;
    request = base_request(lk, latency);
    request.profile = 4'(PR_POS);
    request.pos_a = 5'(pos_a);
    request.pos_b = 5'(pos_b);
    request.cw_mask = cw_mask;
    req_q.push_back(request);
  endfunction

  function automatic void push_explicit(logic [31:0] lk, pair_t bursts, int latency, bit measure = 0, int case_line = 0);
    request_t request;
    request = base_request(lk, latency);
    request.profile = 4'(PR_EXPLICIT);
    request.lockstep = cfg_lockstep;
    request.bursts = bursts;
    request.measure = measure;
    request.case_line = 16'(case_line);
    req_q.push_back(request);
  endfunction

  // directed reads: errors at (codeword, position), magnitudes drawn until the outcome is the intended one
  int err_count = 0;
  int err_cw  [8];
  int err_pos [8];

  function automatic void err_clear();
    err_count = 0;
  endfunction

  function automatic void err_add(int cw, int position);
    err_cw[err_count] = cw;
    err_pos[err_count] = position;
    err_count++;
  endfunction

  function automatic pair_t plan_read(logic [31:0] lk, int want0, int want1, int want_retry, string what);
    pair_t pair;
    for (int attempt = 0; attempt < 200; attempt++) begin
      pair = clean_pair(cfg_lockstep);
      for (int k = 0; k < err_count; k++)
        pair = add_error(pair, err_cw[k], err_pos[k], rnd_magnitude());
      rd_bursts[SCRATCH] = pair;
      rd_lk[SCRATCH] = lk;
      rd_ls[SCRATCH] = cfg_lockstep;
      predict(SCRATCH);
      if ((want0 < 0 || int'(rd_status[SCRATCH][0]) == want0) && (want1 < 0 || int'(rd_status[SCRATCH][1]) == want1)
          && (want_retry < 0 || int'(rd_retry[SCRATCH]) == want_retry))
        return pair;
    end
    fail($sformatf("bench could not build the read for %s", what));
    return pair;
  endfunction

  task automatic do_directed_read(int table_index, int region, int want0, int want1, int want_retry, string what,
                                  bit measure, int latency);
    logic [31:0] lk;
    pair_t pair;
    lk = make_lk(new_id(), table_index, region);
    pair = plan_read(lk, want0, want1, want_retry, what);
    push_explicit(lk, pair, latency, measure);
  endtask

  // k reads with one corrected symbol at the position, so the table word becomes (device, k)
  task automatic do_prime(int table_index, int region, int position, int count);
    logic [31:0] lk;
    pair_t pair;
    int key;
    if (cfg_lockstep)
      key = (table_index % 4 + (position < 10 ? 0 : 4)) * 256 + region;
    else
      key = table_index * 256 + region;
    for (int k = 0; k < count; k++) begin
      err_clear();
      err_add(rnd(4) * 2, position);
      lk = make_lk(new_id(), table_index, region);
      pair = plan_read(lk, -1, -1, 0, "priming read");
      if (!rd_chg[SCRATCH][0] || rd_chg_key[SCRATCH][0] != key || rd_chg_dev[SCRATCH][0] != position % 10
          || rd_chg_failed[SCRATCH][0])
        fail($sformatf("priming read of table %0d region %0d would not name device %0d", key / 256, region, position % 10));
      push_explicit(lk, pair, 20);
    end
    wait_quiet(12);
    if (log_exact)
      do_check_log();
  endtask

  // a read planned against the word that one history key will hold when the read is accepted
  logic [31:0] planned_lk;
  pair_t       planned_pair;

  task automatic do_plan_read(int table_index, int region, int key, int word, int want0, int want1, int want_retry,
                              string what);
    bit [7:0] held;
    held = hist_word[key];
    hist_word[key] = 8'(word);
    planned_lk = make_lk(new_id(), table_index, region);
    planned_pair = plan_read(planned_lk, want0, want1, want_retry, what);
    hist_word[key] = held;
  endtask

  // heavy steps run in one worker process; the test sequences call them through small wrappers
  localparam int CMD_LOG = 1;
  localparam int CMD_COUNTERS = 2;
  localparam int CMD_IRQ = 3;
  localparam int CMD_APPLIED = 4;
  localparam int CMD_READ = 5;
  localparam int CMD_PRIME = 6;
  localparam int CMD_PLAN = 7;

  bit    cmd_request = 0;
  int    cmd_code = 0;
  int    cmd_arg [8];
  string cmd_text = "";

  initial forever begin
    wait (cmd_request);
    case (cmd_code)
      CMD_LOG:      do_check_log();
      CMD_COUNTERS: do_check_counters();
      CMD_IRQ:      do_check_irq(cmd_arg[0] != 0);
      CMD_APPLIED:  do_wait_applied();
      CMD_READ:     do_directed_read(cmd_arg[0], cmd_arg[1], cmd_arg[2], cmd_arg[3], cmd_arg[4], cmd_text,
                                     cmd_arg[5] != 0, cmd_arg[6]);
      CMD_PRIME:    do_prime(cmd_arg[0], cmd_arg[1], cmd_arg[2], cmd_arg[3]);
      CMD_PLAN:     do_plan_read(cmd_arg[0], cmd_arg[1], cmd_arg[2], cmd_arg[3], cmd_arg[4], cmd_arg[5], cmd_arg[6], cmd_text);
      default:      fail("unknown worker command");
    endcase
    cmd_request = 0;
  end

  realtime cmd_time = 0;
  int      cmd_burst = 0;

  // many handshakes in one time step exceed the simulator's iteration limit, so let a picosecond pass now and then
  task automatic command(int code);
    if ($realtime != cmd_time) begin
      cmd_time = $realtime;
      cmd_burst = 0;
    end
    cmd_burst++;
    if (cmd_burst > 16) begin
      #0.001;
      cmd_time = $realtime;
      cmd_burst = 0;
    end
    cmd_code = code;
    cmd_request = 1;
    wait (!cmd_request);
  endtask

  task automatic check_log();
    command(CMD_LOG);
  endtask

  task automatic check_counters();
    command(CMD_COUNTERS);
  endtask

  task automatic check_irq(bit check_overflow);
    cmd_arg[0] = check_overflow;
    command(CMD_IRQ);
  endtask

  task automatic wait_applied();
    command(CMD_APPLIED);
  endtask

  task automatic directed_read(int table_index, int region, int want0, int want1, int want_retry, string what,
                               bit measure = 0, int latency = 20);
    cmd_arg[0] = table_index;
    cmd_arg[1] = region;
    cmd_arg[2] = want0;
    cmd_arg[3] = want1;
    cmd_arg[4] = want_retry;
    cmd_arg[5] = measure;
    cmd_arg[6] = latency;
    cmd_text = what;
    command(CMD_READ);
  endtask

  task automatic plan_directed(int table_index, int region, int key, int word, int want0, int want1, int want_retry,
                               string what);
    cmd_arg[0] = table_index;
    cmd_arg[1] = region;
    cmd_arg[2] = key;
    cmd_arg[3] = word;
    cmd_arg[4] = want0;
    cmd_arg[5] = want1;
    cmd_arg[6] = want_retry;
    cmd_text = what;
    command(CMD_PLAN);
  endtask

  task automatic prime(int table_index, int region, int position, int count);
    cmd_arg[0] = table_index;
    cmd_arg[1] = region;
    cmd_arg[2] = position;
    cmd_arg[3] = count;
    command(CMD_PRIME);
  endtask

  // startup
  task automatic start_up();
    for (int k = 0; k < 16384; k++)
      id_slot[k] = -1;
    for (int k = 0; k < 2048; k++)
      hist_word[k] = 8'h00;
    for (int s = 0; s <= RING; s++)
      rd_live[s] = 0;
    mrst_left = 70;
    mrst_length = 70;
    m_in_reset = 1;
    repeat (10) @(negedge hclk);
    drv_hrst_n = 1'b1;
    ahb_idle();
    h_checks_on = 1;
    wait_ready();
    hclk_wait(4);
    rr_mode = 0;
  endtask

  // figures
  task automatic report_throughput(string name);
    real gbps;
    if (!window_done) begin
      fail("traffic ended inside the throughput window");
      return;
    end
    gbps = 64.0 * window_returns / (WINDOW_CYCLES * period_ns);
    $display("FIGURE %s %0.2f", name, gbps);
    if (gbps < 48.0)
      fail($sformatf("read throughput %0.2f GB/s below 48", gbps));
  endtask

  // background traffic, topped up at each falling mclk edge
  bit auto_traffic = 0;
  int auto_profile = PR_LIGHT;
  int auto_region_base = 128;
  int auto_region_span = 128;
  int auto_lat_min = 12;
  int auto_lat_span = 12;

  localparam int AUTO_MARKS = 5;

  function automatic void auto_push();
    logic [31:0] lk;
    int choice;
    lk = make_lk(new_id(), rnd(8), auto_region_base + rnd(auto_region_span));
    if (auto_profile == AUTO_MARKS) begin
      choice = rnd(8);
      if (choice < 4)
        push_generated(lk, auto_lat_min + rnd(auto_lat_span), PR_CLEAN);
      else
        push_positions(lk, auto_lat_min + rnd(auto_lat_span), choice == 6 ? 7 : (choice == 7 ? 13 : 3), 31,
                       rnd(2) == 0 ? 8'hFF : 8'(1 << rnd(8)));
    end else begin
      push_generated(lk, auto_lat_min + rnd(auto_lat_span), auto_profile);
    end
  endfunction

  always @(negedge mclk)
    if (auto_traffic && req_q.size() < 2)
      auto_push();

  // resets
  task automatic mclk_reset(int length);
    if (verbose)
      $display("mclk reset at %0.3f ns", $realtime);
    @(negedge mclk);
    mrst_request = length;
    @(negedge mclk);
    while (!m_in_reset)
      @(negedge mclk);
    while (m_in_reset)
      @(negedge mclk);
  endtask

  task automatic hclk_reset_begin();
    if (verbose)
      $display("hclk reset at %0.3f ns", $realtime);
    @(negedge hclk);
    drv_hrst_n = 1'b0;
    h_ready_up = 0;
    repeat (8)
      @(negedge hclk);
    ce_thresh = 16'hFFFF;
    irq_enable = '0;
    exp_irq_ce = 0;
    exp_irq_poison = 0;
    exp_irq_event = 0;
    log_seen.delete();
    log_verdicts.delete();
    log_events.delete();

    // the shadow is read back from the mclk domain, or takes reset values when that domain has none
    if (m_in_reset || !m_configured) begin
      shadow_lockstep = 0;
      shadow_conf_min = 4'd1;
      shadow_mark_valid = '0;
      shadow_mark_dev = '0;
      take_shadow();
    end else begin
      shadow_lockstep = cfg_lockstep;
      shadow_conf_min = cfg_conf_min;
      shadow_mark_valid = cfg_mark_valid;
      shadow_mark_dev = cfg_mark_dev;
    end
    drv_hrst_n = 1'b1;
  endtask

  // reset of hclk alone, with a register read in the first cycle after it
  task automatic hclk_reset(logic [11:0] addr, output logic [31:0] data);
    seq_set(0, 0, addr);
    hclk_reset_begin();
    ahb_sequence(1, 1);
    data = seq_rdata[0];
  endtask

  task automatic take_readback();
    logic [31:0] ctrl;
    logic [31:0] status;
    int guard;
    guard = 0;
    do begin
      ahb_read(A_STATUS, status);
      guard++;
    end while ((status[0] !== 1'b0 || status[1] !== 1'b1) && guard < 2000);
    if (guard == 2000)
      fail("configuration stayed pending after a reset");
    ahb_read(A_CTRL, ctrl);
    if (verbose)
      $display("read back CTRL %h STATUS %h at %0.3f ns", ctrl, status, $realtime);
    if (ctrl[0] !== status[2])
      fail($sformatf("CTRL reads lockstep %0d, STATUS shows %0d applied", ctrl[0], status[2]));
    shadow_lockstep = ctrl[0];
    shadow_conf_min = ctrl[7:4];
    for (int t = 0; t < 8; t++) begin
      ahb_read(A_MARK + 12'(4*t), ctrl);
      shadow_mark_valid[t] = ctrl[4];
      shadow_mark_dev[4*t +: 4] = ctrl[3:0];
    end
    take_shadow();
  endtask

  // one clean and one corrected read in the applied mode
  task automatic probe_reads(int region);
    err_clear();
    directed_read(rnd(8), region, 0, cfg_lockstep ? 0 : -1, 0, "probe read");
    err_clear();
    err_add(rnd(8), 3);
    directed_read(rnd(8), region + 1, -1, -1, 0, "probe read");
    wait_quiet(8);
  endtask

  task automatic run_workload(bit lockstep);
    int total;
    if (!$value$plusargs("reads=%d", total))
      total = lockstep ? 1000 : 2000;
    log_exact = 0;
    if (lockstep)
      set_ctrl(1, 1);
    dfi_noise = 0;
    dfi_ahead = 24;
    light_rate = 16;
    window_start_returns = returns_total + 200;
    for (int k = 0; k < total; k++)
      push_generated(make_lk(new_id(), rnd(8), rnd(256)), 12 + rnd(12), PR_LIGHT);
    wait_quiet(16);
    report_throughput("read_gbps");
    check_log();
  endtask

  task automatic run_latency();
    log_exact = 1;

    step("normal mode, clean and corrected");
    for (int k = 0; k < 6; k++) begin
      err_clear();
      if (k >= 2)
        err_add(rnd(8), rnd(10));
      if (k >= 4)
        for (int p = 0; p < 8; p++)
          err_add(p, 5);
      directed_read(rnd(8), 16 + k, -1, -1, 0, "first-pass latency", 1, 8 + rnd(57));
      wait_quiet(8);
    end
    check_log();

    step("normal mode retries");
    for (int k = 0; k < 2; k++) begin
      prime(3 + k, 32 + k, 6 - k, 1);
      err_clear();
      err_add(2 + 5 * k, 1);
      err_add(2 + 5 * k, 4);
      directed_read(3 + k, 32 + k, 3, -1, 1, "normal retry latency", 1, 8 + rnd(57));
      wait_quiet(8);
      check_log();
    end

    step("lockstep, clean and corrected, then back-to-back pairs");
    set_ctrl(1, 1);
    for (int k = 0; k < 6; k++) begin
      err_clear();
      if (k >= 3) begin
        err_add(rnd(8), rnd(20));
        err_add(rnd(8), rnd(20));
      end
      directed_read(rnd(4), 40 + k, -1, -1, 0, "lockstep latency", 1, 8 + rnd(57));
      wait_quiet(8);
    end
    check_log();
    for (int k = 0; k < 6; k++) begin
      err_clear();
      directed_read(rnd(8), 48 + k, 0, 0, 0, "consecutive pairs", 0, 20);
    end
    wait_quiet(8);
    check_log();

    step("lockstep retries: mark on table 1, suspect on table 5");
    set_mark(1, 1, 2);
    for (int k = 0; k < 3; k++) begin
      prime(1, 56 + k, 17, 1);
      err_clear();
      if (k != 1) begin
        err_add(0, 2);
        err_add(0, 17);
        err_add(0, 5);
      end
      if (k != 0) begin
        err_add(3, 2);
        err_add(3, 17);
        err_add(3, 8);
      end
      directed_read(1, 56 + k, k == 1 ? 0 : 2, 2 - (k == 0 ? 2 : 0), 1, "lockstep retry latency", 1, 8 + rnd(57));
      wait_quiet(8);
      check_log();
    end
    set_mark(1, 0, 0);

    $display("FIGURE first_pass_cycles %0d", worst_first);
    $display("FIGURE retry_cycles %0d", worst_retry);
    if (measured_first < 12 || measured_retry < 5)
      fail($sformatf("only %0d first-pass and %0d retried reads measured", measured_first, measured_retry));
    if (worst_first > 10)
      fail($sformatf("first-pass latency %0d cycles, bound 10", worst_first));
    if (worst_retry > 24)
      fail($sformatf("retry latency %0d cycles, bound 24", worst_retry));
  endtask

  task automatic run_random_errors();
    int rounds;
    int regions [2];
    if (!$value$plusargs("rounds=%d", rounds))
      rounds = 12;
    log_exact = 1;
    rr_mode = 1;
    for (int round = 0; round < rounds; round++) begin
      wait_quiet(8);
      set_ctrl(round % 2, 1 + rnd(2));
      for (int t = 0; t < 8; t++)
        if (rnd(3) == 0)
          set_mark(t, 1, rnd(12));
        else if (shadow_mark_valid[t])
          set_mark(t, 0, 0);
      for (int batch = 0; batch < 10; batch++) begin
        regions[0] = 160 + rnd(6);
        regions[1] = 166 + rnd(6);
        for (int k = 0; k < 2; k++)
          push_generated(make_lk(new_id(), rnd(8), regions[k]), 8 + rnd(57), PR_RANDOM);
        wait_quiet(8);
        check_log();
      end
    end
    rr_mode = 0;
    clear_marks();
    check_irq(1);
  endtask

  task automatic run_cases();
    string files [6];
    string path;
    logic [639:0] header;
    int count;
    int line;
    int pending;
    bit lockstep;
    int conf_min;
    bit differs;
    files[0] = "normal";
    files[1] = "lockstep";
    files[2] = "retry";
    files[3] = "history";
    files[4] = "random_normal";
    files[5] = "random_lockstep";
    log_exact = 1;
    for (int f = 0; f < 6; f++) begin
      path = {"tests/cases/", files[f], ".mem"};
      for (int k = 0; k < CASE_LINES; k++)
        case_mem[k] = '1;
      $readmemh(path, case_mem);
      header = case_mem[0];
      count = int'(header[31:0]);
      if (header[63:32] !== 32'd5 || header[95:64] !== 32'd1 || count < 1 || 1 + 5 * count > CASE_LINES) begin
        fail($sformatf("case file %s missing or unreadable", path));
        continue;
      end
      pending = 0;
      for (int i = 0; i < count; i++) begin
        line = 1 + 5 * i;
        header = case_mem[line];
        if (header[3:0] !== 4'd1) begin
          fail($sformatf("case %s: unknown record kind %0d", case_name(line), header[3:0]));
          continue;
        end
        lockstep = header[4];
        conf_min = int'(header[11:8]);
        differs = lockstep != shadow_lockstep || 4'(conf_min) != shadow_conf_min
                  || header[32*3 +: 8] != shadow_mark_valid || header[32*2 +: 32] != shadow_mark_dev;
        if (differs || header[6] || pending + (lockstep ? 4 : 2) > 8) begin
          wait_quiet(8);
          check_log();
          pending = 0;
        end
        if (lockstep != shadow_lockstep || 4'(conf_min) != shadow_conf_min)
          set_ctrl(lockstep, conf_min);
        for (int t = 0; t < 8; t++)
          if (header[32*3 + t] != shadow_mark_valid[t] || header[32*2 + 4*t +: 4] != shadow_mark_dev[4*t +: 4])
            set_mark(t, header[32*3 + t], int'(header[32*2 + 4*t +: 4]));
        push_explicit(header[63:32], '{case_mem[line + 2], case_mem[line + 1]}, 8 + rnd(57), 0, line);
        pending += lockstep ? 4 : 2;
      end
      wait_quiet(8);
      check_log();
      check_counters();
    end
  endtask

  task automatic run_backpressure();
    int failing [8];
    int t;
    int half;
    log_exact = 0;

    step("normal mode: suspects at confidence 9 in eight regions, then retries among light traffic");
    for (t = 0; t < 8; t++) begin
      prime(t, 48 + t, (t + 1) % 10, 9);
      failing[t] = 0;
    end
    rr_mode = 2;
    rr_span = 6;
    for (int k = 0; k < 240; k++) begin
      t = rnd(8);
      if (rnd(4) == 0 && failing[t] < 8) begin
        failing[t]++;
        half = rnd(8);
        err_clear();
        err_add(half, (t + 2) % 10);
        err_add(half, (t + 5) % 10);
        directed_read(t, 48 + t, 3, -1, 1, "retry under backpressure", 0, 8 + rnd(33));
      end else begin
        push_generated(make_lk(new_id(), rnd(8), 128 + rnd(128)), 8 + rnd(33), PR_LIGHT);
      end
    end
    wait_quiet(8);

    step("lockstep: mark on table 0, suspects on table 4");
    rr_mode = 0;
    set_ctrl(1, 1);
    set_mark(0, 1, 2);
    for (int k = 0; k < 8; k++) begin
      prime(0, 64 + k, 17, 9);
      failing[k] = 0;
    end
    rr_mode = 2;
    for (int k = 0; k < 160; k++) begin
      t = rnd(8);
      if (rnd(3) == 0 && failing[t] < 8) begin
        failing[t]++;
        half = rnd(3);
        err_clear();
        if (half != 1) begin
          err_add(0, 2);
          err_add(0, 17);
          err_add(0, 5);
        end
        if (half != 0) begin
          err_add(5, 2);
          err_add(5, 17);
          err_add(5, 8);
        end
        directed_read(0, 64 + t, half == 1 ? -1 : 2, half == 0 ? -1 : 2, 1, "lockstep retry under backpressure", 0, 8 + rnd(33));
      end else begin
        push_generated(make_lk(new_id(), rnd(8), 128 + rnd(128)), 8 + rnd(33), PR_LIGHT);
      end
    end
    wait_quiet(8);

    step("every slot must be free again: 64 reads are accepted with rr_ready low, and no more");
    rr_mode = 0;
    set_mark(0, 0, 0);
    set_ctrl(0, 1);
    rr_mode = 3;
    begin
      int probe_start;
      probe_start = seq_count;
      for (int k = 0; k < 70; k++)
        push_generated(make_lk(new_id(), rnd(8), 128 + rnd(128)), 64, PR_CLEAN);
      mclk_wait(400);
      if (seq_count - probe_start != 64)
        fail($sformatf("%0d reads accepted with rr_ready low, 64 slots expected", seq_count - probe_start));
      rr_mode = 2;
    end
    wait_quiet(8);
    rr_mode = 0;
    check_log();
  endtask

  task automatic run_config();
    log_exact = 0;
    auto_profile = AUTO_MARKS;
    auto_lat_min = 8;
    auto_lat_span = 40;
    auto_traffic = 1;
    mclk_wait(200);
    set_ctrl(1, 1);
    mclk_wait(200);
    set_mark(2, 1, 3);
    mclk_wait(200);
    set_mark(6, 1, 3);
    mclk_wait(200);
    set_ctrl(0, 2);
    mclk_wait(200);
    set_mark(5, 1, 3);
    mclk_wait(200);
    set_mark(2, 0, 0);
    mclk_wait(200);
    set_mark(7, 1, 11);
    mclk_wait(200);
    set_ctrl(1, 1);
    mclk_wait(200);
    set_ctrl(1, 1);
    mclk_wait(200);
    clear_marks();
    set_ctrl(0, 1);
    mclk_wait(200);
    auto_traffic = 0;
    wait_quiet(8);
    if (cfg_applies < 12)
      fail($sformatf("only %0d configuration changes seen", cfg_applies));
    check_log();
  endtask

  task automatic run_resets();
    logic [31:0] data;
    bit next_lockstep;
    log_exact = 0;

    step("mclk alone in mid-traffic, every burst 64 cycles after its lookup");
    set_ctrl(0, 2);
    auto_profile = PR_LIGHT;
    auto_lat_min = 64;
    auto_lat_span = 1;
    auto_traffic = 1;
    mclk_wait(300);
    fork
      mclk_reset(64);
      begin
        mclk_wait(30);
        ahb_expect(A_STATUS, 32'h0, 32'h2, "STATUS ready during the mclk reset");
        shadow_mark_valid[2] = 1;
        shadow_mark_dev[11:8] = 4'd5;
        ahb_write(A_MARK + 12'h8, 32'h15);
      end
    join
    mclk_wait(600);
    auto_traffic = 0;
    wait_quiet(8);
    wait_applied();
    check_counters();
    check_log();

    step("mclk with the lanes full and rr_ready low throughout");
    auto_lat_min = 10;
    auto_lat_span = 20;
    auto_profile = PR_CLEAN;
    rr_mode = 3;
    auto_traffic = 1;
    mclk_wait(200);
    mclk_reset(64);
    mclk_wait(40);
    rr_mode = 0;
    mclk_wait(500);
    auto_traffic = 0;
    wait_quiet(8);
    check_counters();

    step("hclk alone in mid-traffic");
    set_ctrl(1, 3);
    set_mark(6, 1, 8);
    ahb_write(A_CE_THRESH, 32'h1234);
    ahb_write(A_IRQ_ENABLE, 32'h4);
    irq_enable = 5'h4;
    auto_profile = PR_LIGHT;
    auto_traffic = 1;
    mclk_wait(200);
    hclk_reset(A_CTRL, data);
    if (data !== 32'h31)
      fail($sformatf("CTRL read %h in the first cycle after the hclk reset, expected 31", data));
    ahb_expect(A_MARK + 12'h18, 32'h18, 32'hFFFF_FFFF, "MARK 6 after the hclk reset");
    ahb_expect(A_CE_THRESH, 32'hFFFF, 32'hFFFF_FFFF, "CE_THRESH after the hclk reset");
    ahb_expect(A_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE after the hclk reset");
    ahb_expect(A_STATUS, 32'h6, 32'h7, "STATUS after the hclk reset");
    mclk_wait(400);
    auto_traffic = 0;
    wait_quiet(8);
    check_counters();
    check_log();

    step("hclk alone with mclk stopped, so the read-back has to wait for mclk");
    @(negedge mclk);
    mclk_stopped = 1;
    hclk_reset_begin();
    for (int k = 0; k < 100; k++) begin
      @(negedge hclk);
      if (ahb_hreadyout !== 1'b0) begin
        fail($sformatf("ahb_hreadyout rose %0d hclk cycles after the hclk reset, before mclk ran again", k));
        break;
      end
    end
    mclk_stopped = 0;
    ahb_expect(A_CTRL, 32'h31, 32'hFFFF_FFFF, "CTRL read back after mclk restarted");
    ahb_expect(A_MARK + 12'h18, 32'h18, 32'hFFFF_FFFF, "MARK 6 read back after mclk restarted");
    ahb_expect(A_STATUS, 32'h6, 32'h7, "STATUS after the read-back");
    probe_reads(90);
    check_counters();
    check_log();

    step("an mclk reset that starts during that read-back, so the reset values are loaded");
    @(negedge mclk);
    mclk_stopped = 1;
    hclk_reset_begin();
    hclk_wait(20);
    // one edge drives mrst_n low and the next registers it, and mclk stops again before
    // the applied values take their reset values
    mrst_request = 64;
    mclk_stopped = 0;
    repeat (2)
      @(posedge mclk);
    mclk_stopped = 1;
    shadow_lockstep = 0;
    shadow_conf_min = 4'd1;
    shadow_mark_valid = '0;
    shadow_mark_dev = '0;
    ahb_expect(A_CTRL, 32'h10, 32'hFFFF_FFFF, "CTRL after an mclk reset during the read-back");
    ahb_expect(A_MARK + 12'h18, 32'h0, 32'hFFFF_FFFF, "MARK 6 after an mclk reset during the read-back");
    mclk_stopped = 0;
    wait_ready();
    wait_applied();
    ahb_expect(A_STATUS, 32'h2, 32'h7, "STATUS after the reload");
    probe_reads(94);
    check_counters();
    check_log();

    step("hclk reset at each cycle of a configuration transfer");
    auto_profile = PR_CLEAN;
    for (int k = 0; k < 8; k++) begin
      next_lockstep = !shadow_lockstep;
      shadow_lockstep = next_lockstep;
      ahb_write(A_CTRL, {24'd0, shadow_conf_min, 3'd0, next_lockstep});
      cfg_pending = 1;
      hclk_wait(k);
      hclk_reset(A_CTRL, data);
      if (data[0] !== next_lockstep && data[0] !== !next_lockstep)
        fail("CTRL unknown after the hclk reset");
      take_readback();
      probe_reads(100 + 2 * k);
    end

    step("mclk reset at each cycle of a configuration transfer");
    for (int k = 0; k < 6; k++) begin
      next_lockstep = !shadow_lockstep;
      shadow_lockstep = next_lockstep;
      ahb_write(A_CTRL, {24'd0, shadow_conf_min, 3'd0, next_lockstep});
      cfg_pending = 1;
      mclk_wait(2 * k);
      mclk_reset(64);
      wait_ready();
      wait_applied();
      probe_reads(120 + 2 * k);
    end

    step("mclk reset at each cycle of the read-back that follows an hclk reset");
    for (int k = 0; k < 8; k++) begin
      set_ctrl(1, 5);
      set_mark(2, 1, 7);
      fork
        hclk_reset(A_STATUS, data);
        begin
          wait (hrst_n === 1'b0);
          wait (hrst_n === 1'b1);
          hclk_wait(k);
          mclk_reset(64);
        end
      join
      wait_ready();
      take_readback();
      probe_reads(150 + 2 * k);
    end

    step("both together, in mid-traffic: hclk leaves reset first and loads reset values");
    set_ctrl(1, 4);
    set_mark(3, 1, 6);
    auto_profile = PR_LIGHT;
    auto_lat_min = 12;
    auto_lat_span = 40;
    auto_traffic = 1;
    mclk_wait(200);
    fork
      mclk_reset(64);
      begin
        hclk_reset(A_CTRL, data);
        if (data !== 32'h10)
          fail($sformatf("CTRL read %h after both resets, expected reset value 10", data));
      end
    join
    wait_ready();
    take_readback();
    ahb_expect(A_MARK + 12'hC, 32'h0, 32'hFFFF_FFFF, "MARK 3 after both resets");
    mclk_wait(300);
    auto_traffic = 0;
    wait_quiet(8);
    check_counters();

    step("both, with hclk leaving reset last");
    set_ctrl(1, 2);
    auto_traffic = 1;
    mclk_wait(100);
    fork
      mclk_reset(64);
      begin
        mclk_wait(58);
        hclk_reset(A_STATUS, data);
      end
    join
    wait_ready();
    take_readback();
    mclk_wait(300);
    auto_traffic = 0;
    wait_quiet(8);
    probe_reads(140);
    check_counters();
    check_log();
  endtask

  task automatic check_irq_pin(bit expected, string what);
    hclk_wait(4);
    if (irq !== expected)
      fail($sformatf("irq %b, expected %b (%s)", irq, expected, what));
  endtask

  task automatic run_registers();
    logic [31:0] data;
    logic [11:0] unmapped [8];
    log_exact = 1;

    step("reset values");
    ahb_expect(A_ID, 32'hBEC0_0001, 32'hFFFF_FFFF, "ID");
    ahb_expect(A_CTRL, 32'h10, 32'hFFFF_FFFF, "CTRL reset value");
    ahb_expect(A_STATUS, 32'h2, 32'hFFFF_FFFF, "STATUS reset value");
    for (int t = 0; t < 8; t++)
      ahb_expect(A_MARK + 12'(4*t), 32'h0, 32'hFFFF_FFFF, "MARK reset value");
    ahb_expect(A_CE_THRESH, 32'hFFFF, 32'hFFFF_FFFF, "CE_THRESH reset value");
    ahb_expect(A_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS reset value");
    ahb_expect(A_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE reset value");
    ahb_expect(A_LOG_LEVEL, 32'h0, 32'hFFFF_FFFF, "LOG_LEVEL reset value");
    ahb_expect(A_LOG_DATA0, 32'h0, 32'hFFFF_FFFF, "LOG_DATA0 reset value");
    ahb_expect(A_LOG_DATA1, 32'h0, 32'hFFFF_FFFF, "LOG_DATA1 reset value");
    for (int k = 0; k < 4; k++)
      ahb_expect(A_CNT_CE + 12'(4*k), 32'h0, 32'hFFFF_FFFF, "counter reset value");
    unmapped[0] = 12'h00C;
    unmapped[1] = 12'h03C;
    unmapped[2] = 12'h060;
    unmapped[3] = 12'h0FC;
    unmapped[4] = 12'h100;
    unmapped[5] = 12'h7FC;
    unmapped[6] = 12'h804;
    unmapped[7] = 12'hC10;
    for (int k = 0; k < 8; k++) begin
      ahb_write(unmapped[k], 32'hFFFF_FFFF);
      ahb_expect(unmapped[k], 32'h0, 32'hFFFF_FFFF, "unmapped address");
    end
    ahb_expect(A_CTRL, 32'h10, 32'hFFFF_FFFF, "CTRL after writes to unmapped addresses");
    ahb_expect(A_MARK, 32'h0, 32'hFFFF_FFFF, "MARK 0 after writes to unmapped addresses");
    ahb_expect(A_STATUS, 32'h2, 32'hFFFF_FFFF, "STATUS after writes to unmapped addresses");

    step("read-only registers ignore writes");
    ahb_write(A_ID, 32'h0);
    ahb_write(A_STATUS, 32'hFFFF_FFFF);
    ahb_write(A_LOG_LEVEL, 32'hF);
    ahb_write(A_LOG_DATA0, 32'hFFFF_FFFF);
    ahb_write(A_CNT_CE, 32'hFFFF);
    ahb_write(A_CNT_DROP, 32'hFFFF);
    ahb_expect(A_ID, 32'hBEC0_0001, 32'hFFFF_FFFF, "ID after a write");
    ahb_expect(A_STATUS, 32'h2, 32'hFFFF_FFFF, "STATUS after a write");
    ahb_expect(A_CNT_CE, 32'h0, 32'hFFFF_FFFF, "CNT_CE after a write");
    ahb_expect(A_CNT_DROP, 32'h0, 32'hFFFF_FFFF, "CNT_DROP after a write");

    step("read-write registers keep their own bits");
    for (int t = 0; t < 8; t++) begin
      data = rand32();
      shadow_mark_valid[t] = data[4];
      shadow_mark_dev[4*t +: 4] = data[3:0];
      ahb_write(A_MARK + 12'(4*t), data);
      cfg_pending = 1;
      wait_applied();
      ahb_expect(A_MARK + 12'(4*t), {27'd0, data[4:0]}, 32'hFFFF_FFFF, "MARK read back");
    end
    ahb_write(A_CE_THRESH, 32'hA5A5_1234);
    ahb_expect(A_CE_THRESH, 32'h1234, 32'hFFFF_FFFF, "CE_THRESH read back");
    ahb_write(A_IRQ_ENABLE, 32'hFFFF_FFEA);
    ahb_expect(A_IRQ_ENABLE, 32'h0A, 32'hFFFF_FFFF, "IRQ_ENABLE read back");
    ahb_write(A_IRQ_ENABLE, 32'h0);
    irq_quiet_from = hcycle + 4;
    shadow_conf_min = 4'hF;
    ahb_write(A_CTRL, 32'hFFFF_FFF0);
    cfg_pending = 1;
    wait_applied();
    ahb_expect(A_CTRL, 32'hF0, 32'hFFFF_FFFF, "CTRL read back");
    set_ctrl(0, 1);
    clear_marks();

    step("size is ignored, and idle, busy, unselected or stalled transfers do not write");
    seq_set(0, 1, A_MARK + 12'h10, 32'h13);
    seq_size[0] = 3'd0;
    ahb_sequence(1);
    shadow_mark_valid[4] = 1;
    shadow_mark_dev[19:16] = 4'd3;
    cfg_pending = 1;
    wait_applied();
    ahb_expect(A_MARK + 12'h10, 32'h13, 32'hFFFF_FFFF, "MARK 4 written with a byte size");
    @(negedge hclk);
    drv_hsel = 1'b1;
    drv_htrans = 2'b01;
    drv_haddr = A_MARK + 12'h14;
    drv_hwrite = 1'b1;
    @(negedge hclk);
    drv_hsel = 1'b0;
    drv_htrans = 2'b10;
    drv_hwdata = 32'h1F;
    @(negedge hclk);
    ahb_idle();
    drv_hwdata = 32'h1F;
    hclk_wait(2);
    ahb_expect(A_MARK + 12'h14, 32'h0, 32'hFFFF_FFFF, "MARK 5 after busy and unselected transfers");
    @(negedge hclk);
    drv_hready_block = 1'b1;
    drv_hsel = 1'b1;
    drv_htrans = 2'b10;
    drv_haddr = A_MARK + 12'h18;
    drv_hwrite = 1'b1;
    drv_hwdata = 32'h0E;
    repeat (2) @(negedge hclk);
    drv_hready_block = 1'b0;
    @(negedge hclk);
    while (ahb_hready !== 1'b1)
      @(negedge hclk);
    ahb_idle();
    drv_hwdata = 32'h19;
    @(negedge hclk);
    while (ahb_hready !== 1'b1)
      @(negedge hclk);
    drv_hwdata = 32'h0E;
    shadow_mark_valid[6] = 1;
    shadow_mark_dev[27:24] = 4'd9;
    cfg_pending = 1;
    wait_applied();
    ahb_expect(A_MARK + 12'h18, 32'h19, 32'hFFFF_FFFF, "MARK 6 written after a stalled address phase");

    step("pipelined write then read of one register");
    seq_set(0, 1, A_CE_THRESH, 32'h0000_0BEE);
    seq_set(1, 0, A_CE_THRESH);
    seq_set(2, 1, A_CE_THRESH, 32'h0000_FFFF);
    seq_set(3, 0, A_CE_THRESH);
    ahb_sequence(4);
    if (seq_rdata[1] !== 32'h0BEE || seq_rdata[3] !== 32'hFFFF)
      fail($sformatf("CE_THRESH read %h and %h right after writes", seq_rdata[1], seq_rdata[3]));
    clear_marks();

    step("log kinds 0 and 1, level interrupt");
    ahb_write(A_IRQ_ENABLE, 32'h1F);
    irq_enable = 5'h1F;
    err_clear();
    err_add(3, 4);
    directed_read(2, 10, 1, -1, 0, "corrected read");
    wait_quiet(8);
    check_irq_pin(1, "log not empty");
    check_log();
    ahb_write(A_IRQ_ENABLE, 32'h0);
    irq_enable = 0;
    irq_quiet_from = hcycle + 4;
    check_irq(1);
    ahb_write(A_IRQ_ENABLE, 32'h1F);
    irq_enable = 5'h1F;
    check_irq_pin(0, "nothing pending");

    step("poisoned read, protocol events");
    err_clear();
    err_add(1, 2);
    err_add(1, 6);
    directed_read(2, 11, 3, -1, 0, "poisoned read");
    wait_quiet(8);
    check_irq_pin(1, "poisoned read");
    stray_request = 1;
    wait_quiet(8);
    begin
      logic [31:0] lk;
      lk = make_lk(new_id(), 5, 12);
      lk[31:25] = 7'h55;
      push_generated(lk, 20, PR_CLEAN);
    end
    wait_quiet(8);
    check_log();
    check_irq(1);
    check_counters();

    step("each event kind counted on its own, through several counter values");
    for (int k = 0; k < 6; k++) begin
      if (k % 3 == 2) begin
        stray_request = 1;
      end else begin
        logic [31:0] lk;
        lk = make_lk(new_id(), rnd(8), 12 + k);
        lk[31:25] = 7'(1 << rnd(7));
        push_generated(lk, 8 + rnd(50), PR_LIGHT);
      end
      wait_quiet(8);
      check_counters();
    end
    check_log();
    check_irq(1);

    step("corrected-count threshold");
    ce_thresh = exp_ce + 2;
    ahb_write(A_CE_THRESH, 32'(ce_thresh));
    for (int k = 0; k < 3; k++) begin
      err_clear();
      err_add(k, 7);
      directed_read(k, 13 + k, 1, -1, 0, "corrected read");
      wait_quiet(8);
      check_log();
    end
    check_irq(1);
    ce_thresh = 16'hFFFF;
    ahb_write(A_CE_THRESH, 32'hFFFF);

    step("one cause enabled at a time");
    for (int bit_index = 1; bit_index < 4; bit_index++) begin
      ahb_write(A_IRQ_ENABLE, 32'(1 << bit_index));
      irq_enable = 5'(1 << bit_index);
      err_clear();
      err_add(0, 1);
      err_add(0, 8);
      directed_read(6, 20 + bit_index, 3, -1, 0, "poisoned read");
      wait_quiet(8);
      check_irq_pin(bit_index == 2, "single cause enabled");
      check_log();
      check_irq(1);
    end

    step("overflow");
    ahb_write(A_IRQ_ENABLE, 32'h10);
    irq_enable = 5'h10;
    log_exact = 0;
    for (int k = 0; k < 7; k++) begin
      err_clear();
      err_add(k, k);
      directed_read(k, 30 + k, 1, -1, 0, "corrected read");
    end
    wait_quiet(40);
    check_irq_pin(1, "log overflow");
    ahb_expect(A_IRQ_STATUS, 32'h10, 32'h10, "IRQ_STATUS overflow");
    ahb_expect(A_LOG_LEVEL, 32'h8, 32'hFFFF_FFFF, "LOG_LEVEL of a full log");
    check_log();
    ahb_write(A_LOG_POP, 32'h0);
    ahb_expect(A_LOG_LEVEL, 32'h0, 32'hFFFF_FFFF, "LOG_LEVEL after a pop of the empty log");
    ahb_write(A_IRQ_STATUS, 32'h1E);
    exp_irq_ce = 0;
    exp_irq_poison = 0;
    exp_irq_event = 0;
    check_irq_pin(0, "overflow cleared");
    ahb_write(A_IRQ_ENABLE, 32'h0);
    irq_enable = 0;
    irq_quiet_from = hcycle + 4;
    log_exact = 1;
    check_irq(1);
  endtask

  task automatic run_review_history();
    log_exact = 1;

    step("DR-1: a stream to one region with device 3 failing");
    trace_key = 2 * 256 + 51;
    lk_spacing = 30;
    for (int k = 0; k < 18; k++) begin
      err_clear();
      err_add(rnd(8), 3);
      directed_read(2, 51, 1, -1, 0, "DR-1 stream", 0, 60);
    end
    begin
      int guard;
      guard = 0;
      while ((req_q.size() > 0 || out_count > 0) && guard < 1000) begin
        pop_log();
        hclk_wait(1);
        guard++;
      end
    end
    wait_quiet(8);
    lk_spacing = 0;
    check_log();
    if (trace_words.size() < 15)
      fail($sformatf("only %0d history writes for 18 corrections", trace_words.size()));
    for (int k = 0; k < trace_words.size(); k++) begin
      if (trace_words[k][3:0] != 4'd3)
        fail($sformatf("history write %0d names device %0d", k, trace_words[k][3:0]));
      if (k > 0 && trace_words[k][7:4] <= trace_words[k-1][7:4] && trace_words[k][7:4] != 4'd15)
        fail($sformatf("history confidence went from %0d to %0d", trace_words[k-1][7:4], trace_words[k][7:4]));
    end
    if (trace_words.size() > 0 && trace_words[trace_words.size() - 1] != 8'hF3)
      fail($sformatf("history ends at %h after 18 corrections, expected f3", trace_words[trace_words.size() - 1]));
    trace_words.delete();
    err_clear();
    err_add(0, 3);
    directed_read(2, 51, 1, -1, 0, "saturated region");
    wait_quiet(8);
    check_log();
    if (trace_words.size() != 0)
      fail("a correction of a device already at confidence 15 wrote the history");

    step("another device lowers the confidence, and so does a failed retry");
    for (int k = 0; k < 3; k++) begin
      err_clear();
      err_add(k, 5);
      directed_read(2, 51, 1, -1, 0, "other device");
      wait_quiet(8);
      check_log();
    end
    err_clear();
    err_add(4, 1);
    err_add(4, 7);
    directed_read(2, 51, 3, -1, 1, "failed retry");
    wait_quiet(8);
    check_log();
    trace_key = -1;
    trace_words.delete();

    step("a lookup right after a verdict sees it");
    for (int k = 0; k < 8; k++) begin
      err_clear();
      err_add(rnd(8), 4);
      directed_read(4, 60 + k, 1, -1, 0, "verdict before lookup", 0, 8);
      while (out_count > 0 || req_q.size() > 0 || lk_presenting)
        @(negedge mclk);
      mclk_wait(k);
      err_clear();
      err_add(6, 2);
      err_add(6, 9);
      directed_read(4, 60 + k, 3, -1, 1, "lookup after verdict", 0, 8);
      wait_quiet(8);
      check_log();
    end

    step("DR-5: a write that clears bits of the word");
    for (int k = 0; k < 3; k++) begin
      err_clear();
      err_add(k, k == 0 ? 4 : 3);
      directed_read(2, 53, 1, -1, 0, "overwrite");
      wait_quiet(8);
      check_log();
    end
    if (hist_word[2*256 + 53] != 8'h13)
      fail("bench history model out of step");

    step("dense stream to one region, checked by the writes that follow");
    log_exact = 0;
    for (int k = 0; k < 12; k++) begin
      err_clear();
      err_add(rnd(8), 3);
      directed_read(1, 52, 1, -1, 0, "dense stream", 0, 20);
    end
    wait_quiet(8);
    check_log();
    log_exact = 1;
    for (int k = 0; k < 3; k++) begin
      err_clear();
      err_add(rnd(8), 3);
      directed_read(1, 52, 1, -1, 0, "after dense stream");
      wait_quiet(8);
      check_log();
    end
    if (hist_word[256 + 52] != 8'hF3)
      fail("bench history model out of step after the dense stream");

    step("R2-4: regions of one rank corrected back to back, then each must retry");
    log_exact = 0;
    for (int k = 0; k < 64; k++) begin
      err_clear();
      err_add(k % 8, k % 10);
      directed_read(5, 64 + k, 1, -1, 0, "R2-4 correction", 0, 40);
    end
    wait_quiet(8);
    for (int k = 64; k < 192; k++) begin
      err_clear();
      err_add(k % 8, k % 10);
      directed_read(5, 64 + k, 1, -1, 0, "R2-4 correction among lookups", 0, 8 + rnd(8));
    end
    wait_quiet(8);
    check_log();
    begin
      int retries_before;
      retries_before = exp_retry;
      for (int k = 0; k < 192; k++) begin
        err_clear();
        err_add(k % 8, (k + 3) % 10);
        err_add(k % 8, (k + 6) % 10);
        directed_read(5, 64 + k, 3, -1, 1, "R2-4 retry", 0, 8 + rnd(40));
      end
      wait_quiet(8);
      if (exp_retry - retries_before != 192)
        fail("bench expected 192 retries");
    end
    check_log();
    check_counters();

    step("DR-4: full rate to one rank with a failed device");
    for (int k = 0; k < 200; k++) begin
      err_clear();
      for (int p = 0; p < 8; p++)
        err_add(p, 7);
      directed_read(6, k < 24 ? k % 8 : 8 + rnd(200), 1, -1, 0, "DR-4 stream", 0, 24);
    end
    wait_quiet(8);
    check_log();
    log_exact = 1;
    for (int k = 0; k < 8; k++) begin
      err_clear();
      err_add(0, 7);
      directed_read(6, k, 1, -1, 0, "after DR-4 stream");
      wait_quiet(8);
      check_log();
      if (hist_word[6*256 + k] != 8'h47)
        fail("bench history model out of step after the DR-4 stream");
    end

    step("R2-1: a suspect stored before an mclk reset is gone after it");
    prime(1, 54, 5, 2);
    mclk_reset(64);
    wait_ready();
    wait_applied();
    err_clear();
    err_add(2, 0);
    err_add(2, 8);
    directed_read(1, 54, 3, -1, 0, "R2-1 no stale suspect");
    wait_quiet(8);
    err_clear();
    err_add(2, 6);
    directed_read(1, 54, 1, -1, 0, "R2-1 clear table");
    wait_quiet(8);
    check_log();
    if (hist_word[256 + 54] != 8'h16)
      fail("bench history model out of step after the reset");
  endtask

  task automatic run_review_retry();
    log_exact = 1;

    step("DR-8 and DR-12 in normal mode: a marked rank is poisoned without a retry");
    prime(3, 80, 6, 1);
    set_mark(3, 1, 4);
    err_clear();
    err_add(0, 4);
    err_add(0, 6);
    directed_read(3, 80, 3, -1, 0, "DR-8 mark and suspect");
    err_clear();
    err_add(5, 4);
    directed_read(3, 81, 2, -1, 0, "erasure on the mark");
    err_clear();
    err_add(6, 1);
    directed_read(3, 82, 3, -1, 0, "DR-12 mark and another error");
    wait_quiet(8);
    check_log();
    set_mark(3, 0, 0);

    step("marks on the check devices: erased, and never entered in the history");
    for (int device = 8; device < 10; device++) begin
      set_mark(device - 3, 1, device);
      err_clear();
      err_add(device - 3, device);
      directed_read(device - 3, 92, 2, -1, 0, "error on a marked check device");
      err_clear();
      for (int p = 0; p < 8; p++)
        err_add(p, device);
      directed_read(device - 3, 93, 2, -1, 0, "marked check device failed");
      wait_quiet(8);
      check_log();
      set_mark(device - 3, 0, 0);
    end

    step("lockstep");
    set_ctrl(1, 1);

    step("DR-8: the only suspect is the marked device");
    prime(1, 81, 3, 2);
    set_mark(1, 1, 3);
    err_clear();
    err_add(0, 3);
    err_add(0, 5);
    err_add(0, 7);
    directed_read(1, 81, 3, 0, 0, "DR-8 suspect equals the mark");
    wait_quiet(8);
    check_log();
    set_mark(1, 0, 0);

    step("DR-8: one mark and two suspects, the higher confidence wins, ties go to subchannel 0");
    prime(2, 82, 5, 2);
    prime(2, 82, 17, 3);
    prime(2, 83, 5, 2);
    prime(2, 83, 17, 2);
    set_mark(2, 1, 1);
    err_clear();
    err_add(0, 1);
    err_add(0, 17);
    err_add(0, 4);
    directed_read(2, 82, 2, 0, 1, "DR-8 higher confidence suspect");
    err_clear();
    err_add(2, 1);
    err_add(2, 5);
    err_add(2, 4);
    directed_read(2, 83, 2, 0, 1, "DR-8 tie goes to subchannel 0");
    wait_quiet(8);
    check_log();
    err_clear();
    err_add(4, 1);
    err_add(4, 5);
    err_add(4, 9);
    directed_read(2, 82, 3, 0, 1, "DR-8 lower confidence suspect not used");
    wait_quiet(8);
    check_log();
    set_mark(2, 0, 0);

    step("R2-2 and DR-12: a marked suspect counts as empty, the other table's suspect is used");
    prime(0, 84, 3, 3);
    prime(0, 84, 17, 1);
    set_mark(0, 1, 3);
    err_clear();
    err_add(0, 3);
    err_add(0, 17);
    err_add(0, 5);
    directed_read(0, 84, 2, 0, 1, "R2-2");
    wait_quiet(8);
    check_log();

    step("marks on check positions 8 and 19, each with one more error");
    set_mark(4, 1, 9);
    set_mark(0, 1, 8);
    err_clear();
    err_add(1, 8);
    err_add(1, 19);
    err_add(1, 12);
    directed_read(0, 94, 0, 2, 0, "marks on both check devices");
    err_clear();
    err_add(4, 8);
    err_add(6, 19);
    directed_read(0, 95, 2, -1, 0, "erasures on both check devices");
    wait_quiet(8);
    check_log();
    set_mark(4, 0, 0);
    set_mark(0, 1, 3);

    step("DR-2: each half failing on its own and both, the first without a retry");
    for (int k = 0; k < 3; k++) begin
      prime(0, 85 + k, 17, 2);
      err_clear();
      if (k != 1) begin
        err_add(2, 3);
        err_add(2, 17);
        err_add(2, 6);
      end
      if (k != 0) begin
        err_add(7, 3);
        err_add(7, 17);
        err_add(7, 11);
      end
      directed_read(0, 85 + k, k == 1 ? 0 : 2, k == 0 ? 0 : 2, 1, "DR-2 half retry");
      wait_quiet(8);
      check_log();
    end
    err_clear();
    err_add(0, 3);
    err_add(0, 12);
    err_add(0, 6);
    err_add(1, 13);
    directed_read(0, 88, 3, 2, 0, "DR-2 first half poisoned without retry");
    wait_quiet(8);
    check_log();
    set_mark(0, 0, 0);

    step("R2-3: the passing half keeps its first-pass erasures on the retry");
    prime(3, 89, 3, 1);
    err_clear();
    err_add(0, 3);
    err_add(0, 8);
    err_add(0, 12);
    err_add(1, 5);
    err_add(1, 14);
    directed_read(3, 89, 3, 1, 1, "R2-3");
    wait_quiet(8);
    check_log();

    step("confidence threshold");
    set_ctrl(1, 3);
    prime(1, 90, 17, 2);
    prime(1, 91, 17, 3);
    set_mark(1, 1, 0);
    err_clear();
    err_add(6, 0);
    err_add(6, 17);
    err_add(6, 9);
    directed_read(1, 90, 3, 0, 0, "below the confidence threshold");
    err_clear();
    err_add(6, 0);
    err_add(6, 17);
    err_add(6, 9);
    directed_read(1, 91, 2, 0, 1, "at the confidence threshold");
    wait_quiet(8);
    check_log();
    set_mark(1, 0, 0);
    set_ctrl(0, 1);
  endtask

  task automatic wait_return(logic [13:0] id);
    int guard;
    guard = 0;
    @(negedge mclk);
    while (!(rr_valid === 1'b1 && rr_id === id)) begin
      @(negedge mclk);
      guard++;
      if (guard == 2000) begin
        fail($sformatf("no return for id %h", id));
        return;
      end
    end
  endtask

  // outcome of the last copy race
  int       race_wait = 0;
  int       race_latency = 0;
  int       race_dfi = 0;
  bit       race_planned = 0;
  bit [7:0] race_copy = 0;

  // A lookup that waits for the history changes queued to its region. Change j corrects device
  // 3j + 1 (mod 10) of the region, so no two queued changes merge, and in lockstep the changes
  // go to the table of subchannel 1. When the return of producer number trigger is first offered
  // and delay cycles have passed, the lookup under test is offered. Before it, a clean lookup to
  // the same rank is accepted at each cycle k set in fill (bit k, k cycles earlier), and its table
  // read holds off the queue for a cycle. The lookup and the fillers have the shortest DFI latency.
  // The lookup's first pass fails and it is planned against the word plan_word (-1: the word
  // after every change), so that a copy without the changes gives another verdict: a poisoned
  // return in lockstep with a mark, no retry in normal mode.
  task automatic copy_race(int table_index, int region, int changes, int fill, int trigger, int delay,
                           int plan_word, string what);
    int key;
    int producers;
    int mark;
    int slot;
    int accepted;
    bit [7:0] word;
    bit retry;
    logic [13:0] trigger_id;
    if (cfg_lockstep) begin
      key = (4 + table_index % 4) * 256 + region;
      producers = (changes + 1) / 2;
      mark = mark_dev(table_index % 4);
    end else begin
      key = table_index * 256 + region;
      producers = changes;
    end
    word = hist_word[key];
    for (int j = 0; j < changes; j++)
      word = apply_change(word, (3 * j + 1) % 10, 0);
    if (plan_word >= 0)
      word = 8'(plan_word);
    retry = candidate(word, key / 256);
    err_clear();
    if (cfg_lockstep) begin
      err_add(4, mark);
      err_add(4, 10 + int'(word[3:0]));
      err_add(4, (mark + 5) % 10);
      plan_directed(table_index, region, key, word, retry ? 2 : 3, 0, retry, what);
    end else begin
      err_add(5, int'(word[3:0]));
      err_add(5, (int'(word[3:0]) + 5) % 10);
      plan_directed(table_index, region, key, word, 3, -1, retry, what);
    end

    trigger_id = 0;
    for (int k = 0; k < producers; k++) begin
      err_clear();
      if (cfg_lockstep) begin
        err_add(2 * (k % 4), 10 + (6 * k + 1) % 10);
        if (2 * k + 1 < changes)
          err_add(2 * (k % 4) + 1, 10 + (6 * k + 4) % 10);
        directed_read(table_index, region, 2, 2 * k + 1 < changes ? 2 : 0, 0, "copy race producer", 0, 20);
      end else begin
        err_add(k % 8, (3 * k + 1) % 10);
        directed_read(table_index, region, 1, -1, 0, "copy race producer", 0, 20);
      end
      if (k == trigger)
        trigger_id = req_q[req_q.size() - 1].lk[13:0];
    end
    wait_return(trigger_id);
    mclk_wait(delay);
    for (int k = 7; k > 0; k--) begin
      if (fill[k])
        push_generated(make_lk(new_id(), table_index, (region + 128 + k) % 256), 8, PR_CLEAN);
      @(negedge mclk);
    end
    push_explicit(planned_lk, planned_pair, 8);

    // lk_ready stays low while the lookup waits for its changes
    race_wait = 0;
    @(negedge mclk);
    while (!(lk_valid === 1'b1 && lk_ready === 1'b1 && lk_data === planned_lk))
      @(negedge mclk);
    slot = seq_count % RING;
    accepted = mcycle + 1;
    @(negedge mclk);
    while (lk_ready !== 1'b1) begin
      race_wait++;
      @(negedge mclk);
    end
    wait_quiet(8);
    check_counters();
    race_latency = rd_latency[slot];
    race_dfi = rd_last_cycle[slot] - accepted - int'(cfg_lockstep);
    race_copy = rd_copy[slot][cfg_lockstep];
    race_planned = race_copy == word;
    if (verbose)
      $display("copy race %s: lookup %h, lk_ready low %0d cycles, DFI latency %0d, latency %0d, planned copy %0d",
               what, planned_lk[13:0], race_wait, race_dfi, race_latency, race_planned);
  endtask

  // Each case is run twice. The first run shows how many changes reach the lookup's copy. The
  // second, in a fresh region with the same timing, plans the lookup against that copy, after a
  // priming change where one is needed so that the copy names a suspect.
  task automatic copy_case(int table_index, int region, int changes, int fill, int trigger, int delay, string what);
    int key;
    int reached;
    int primed;
    int plan;
    bit [7:0] word;
    copy_race(table_index, region, changes, fill, trigger, delay, -1, what);
    key = (cfg_lockstep ? 4 + table_index % 4 : table_index) * 256 + region + 1;
    reached = -1;
    word = hist_word[key];
    for (int j = 0; j <= changes && reached < 0; j++) begin
      if (word == race_copy)
        reached = j;
      word = apply_change(word, (3 * j + 1) % 10, 0);
    end
    if (reached < 0) begin
      fail($sformatf("copy race %s: copy %h is no word of the changes", what, race_copy));
      return;
    end
    // the copy after as many changes, unprimed or primed with one change at device p
    primed = -1;
    plan = -1;
    for (int p = -1; p < 10 && plan < 0; p++) begin
      word = p < 0 ? hist_word[key] : apply_change(hist_word[key], p, 0);
      for (int j = 0; j < reached; j++)
        word = apply_change(word, (3 * j + 1) % 10, 0);
      if (candidate(word, key / 256)) begin
        primed = p;
        plan = int'(word);
      end
    end
    if (plan < 0)
      fail($sformatf("copy race %s: no priming gives a suspect after %0d changes", what, reached));
    if (primed >= 0)
      prime(table_index, region + 1, cfg_lockstep ? 10 + primed : primed, 1);
    copy_race(table_index, region + 1, changes, fill, trigger, delay, plan, what);
    if (!race_planned)
      fail($sformatf("copy race %s: the second run did not repeat the first", what));
  endtask

  // clean normal reads offered one per cycle, or three in every four cycles, at one DFI latency
  task automatic stream_reads(int count, bit three_in_four, int table_index, int region);
    for (int k = 0; k < count; k++) begin
      if (three_in_four && k % 3 == 0)
        @(negedge mclk);
      push_generated(make_lk(new_id(), table_index, (region + k) % 256), 16, PR_CLEAN);
      @(negedge mclk);
    end
  endtask

  task automatic run_review_timing();
    int first_pass;
    int first;
    int after;
    int edge_after;
    int expected;
    int slow;
    int reference;
    bit reached;
    bit bound;
    int x;
    int y;
    int order_x;
    int order_y;
    int alone;
    log_exact = 0;
    first_pass = lanes == 4 ? 8 : 9;

    step("M3: irq falls one hclk cycle after ahb_hreadyout at an hrst_n reset");
    ahb_write(A_IRQ_ENABLE, 32'h1);
    irq_enable = 5'h1;
    err_clear();
    err_add(2, 6);
    directed_read(4, 30, 1, -1, 0, "log entry for irq");
    wait_quiet(8);
    check_irq_pin(1, "log not empty before the hclk reset");
    fork
      begin
        logic [31:0] data;
        hclk_reset(A_STATUS, data);
      end
      begin
        wait (hrst_n === 1'b0);
        @(negedge hclk);
        if (ahb_hreadyout !== 1'b1 || irq !== 1'b1)
          fail($sformatf("ahb_hreadyout %b irq %b in the cycle before the edge that samples hrst_n low", ahb_hreadyout, irq));
        @(negedge hclk);
        if (ahb_hreadyout !== 1'b0 || irq !== 1'b1)
          fail($sformatf("ahb_hreadyout %b irq %b in the cycle after edge R, expected 0 and 1", ahb_hreadyout, irq));
        @(negedge hclk);
        if (ahb_hreadyout !== 1'b0 || irq !== 1'b0)
          fail($sformatf("ahb_hreadyout %b irq %b in the cycle after edge R + 1, expected 0 and 0", ahb_hreadyout, irq));
      end
    join
    take_readback();

    // one lookup per cycle at four lanes; three lanes take at most three bursts in four cycles
    step("M2: rr_ready low for one cycle in a clean stream at the lanes' full rate, then a pause");
    first = seq_count;
    edge_after = 0;
    fork
      stream_reads(60, lanes == 3, 3, 0);
      begin
        mclk_wait(40);
        rr_mode = 3;
        @(negedge mclk);
        edge_after = mcycle + 1;
        rr_mode = 0;
      end
    join
    mclk_wait(30);
    after = seq_count;
    stream_reads(20, lanes == 3, 3, 100);
    wait_quiet(8);

    // reads whose last burst came in the first_pass edges up to the end of the low cycle were in
    // flight and lose the hold's cycle, and later ones go through the backlog until the pause
    slow = 0;
    for (int k = first; k < seq_count; k++) begin
      if (k >= after || rd_last_cycle[k % RING] < edge_after - first_pass)
        expected = first_pass;
      else if (rd_last_cycle[k % RING] < edge_after)
        expected = first_pass + 1;
      else
        expected = first_pass + 2;
      if (expected == first_pass + 2)
        slow++;
      if (rd_latency[k % RING] != expected)
        fail($sformatf("M2 read %0d, last burst at edge %0d against rr_ready low up to edge %0d: latency %0d, expected %0d",
                       k - first, rd_last_cycle[k % RING], edge_after, rd_latency[k % RING], expected));
    end
    if (slow < 20)
      fail($sformatf("M2: only %0d reads came after the hold", slow));

    // the retried read's verdict is formed first_pass - 1 edges after its burst is captured
    step("T3: a burst taken in the cycle of a retry's verdict goes ahead of the retry");
    for (int d = first_pass - 2; d <= first_pass + 1; d++) begin
      prime(2, 60 + d, 6, 1);
      taken_keys.delete();
      x = seq_count;
      y = x + 1;
      err_clear();
      err_add(3, 1);
      err_add(3, 4);
      directed_read(2, 60 + d, 3, -1, 1, "T3 retried read", 0, 20);
      push_generated(make_lk(new_id(), 5, 70 + d), 19 + d, PR_CLEAN);
      wait_quiet(8);
      order_x = -1;
      order_y = -1;
      foreach (taken_keys[k]) begin
        if (taken_keys[k] == 2 * x)
          order_x = k;
        if (taken_keys[k] == 2 * y)
          order_y = k;
      end
      if (rd_last_cycle[y % RING] - rd_last_cycle[x % RING] != d)
        fail($sformatf("T3: bursts %0d cycles apart, the case needs %0d", rd_last_cycle[y % RING] - rd_last_cycle[x % RING], d));
      else if ((order_y < order_x) != (d < first_pass))
        fail($sformatf("T3: a read whose burst came %0d cycles after a retried read's returned %s it", d,
                       order_y < order_x ? "before" : "after"));
      else if (d < first_pass && rd_latency[y % RING] != first_pass)
        fail($sformatf("T3: the read taken in the verdict's cycle took %0d cycles", rd_latency[y % RING]));
    end

    // lk_ready rises two cycles before the copy reaches the slot table, so a lookup that keeps it
    // low for 11 cycles gets its copy at A + 13. The reference read has no wait, and a lookup that
    // returns in as many cycles was issued as soon as its burst came.
    step("F1, M1, T1 and F2 in normal mode: the copy of a lookup that waits for five changes");
    copy_race(2, 10, 9, 0, 8, 20, -1, "reference");
    reference = race_latency;
    reached = 0;
    copy_case(2, 20, 9, 22, 2, 1, "9 changes, fillers 1 2 4, trigger 2, delay 1");
    reached |= race_wait == 11 && race_latency == reference;
    copy_case(2, 22, 9, 22, 1, 2, "9 changes, fillers 1 2 4, trigger 1, delay 2");
    reached |= race_wait == 11 && race_latency == reference;
    copy_case(2, 24, 13, 6, 4, 3, "13 changes, fillers 1 2, trigger 4, delay 3");
    reached |= race_wait == 11 && race_latency == reference;
    copy_case(2, 26, 11, 6, 2, 0, "11 changes, fillers 1 2, trigger 2, delay 0");
    reached |= race_wait == 11 && race_latency == reference;
    if (!reached)
      fail("no normal-mode copy race kept lk_ready low 11 cycles with the lookup issued at once");

    step("F1, M1, T1 and F2 in lockstep with a mark, where the copy decides the status");
    set_ctrl(1, 1);
    set_mark(1, 1, 2);
    copy_race(1, 10, 11, 0, 5, 20, -1, "lockstep reference");
    reached = 0;
    bound = 0;
    copy_case(1, 40, 9, 36, 0, 3, "9 changes, fillers 2 5, trigger 0, delay 3");
    reached |= race_wait == 10 && race_dfi == 8;
    copy_case(1, 42, 9, 36, 1, 1, "9 changes, fillers 2 5, trigger 1, delay 1");
    reached |= race_wait == 10 && race_dfi == 8;
    copy_case(1, 44, 11, 4, 1, 2, "11 changes, filler 2, trigger 1, delay 2");
    reached |= race_wait == 10 && race_dfi == 8;
    copy_case(1, 46, 11, 4, 2, 0, "11 changes, filler 2, trigger 2, delay 0");
    reached |= race_wait == 10 && race_dfi == 8;
    copy_case(1, 48, 13, 12, 3, 2, "13 changes, fillers 2 3, trigger 3, delay 2");
    bound |= race_wait == 11;
    copy_case(1, 50, 11, 6, 1, 2, "11 changes, fillers 1 2, trigger 1, delay 2");
    bound |= race_wait == 11;
    if (!reached)
      fail("no lockstep copy race kept lk_ready low 10 cycles with the pair at DFI latency 8");
    if (!bound)
      fail("no lockstep copy race kept lk_ready low 11 cycles");

    step("T2: a retried pair taken behind a clean pair, against the same pair alone");
    for (int k = 0; k < 2; k++) begin
      prime(1, 80 + k, 17, 1);
      if (k == 1)
        push_generated(make_lk(new_id(), 1, 90), 20, PR_CLEAN);
      x = seq_count;
      y = x + k;
      err_clear();
      err_add(0, 2);
      err_add(0, 17);
      err_add(0, 5);
      directed_read(1, 80 + k, 2, 0, 1, "T2 pair", 0, 20);
      wait_quiet(8);
      if (k == 0)
        alone = rd_latency[y % RING];
      else if (rd_last_cycle[y % RING] - rd_last_cycle[x % RING] != 2)
        fail("T2: the pairs did not arrive back to back");
      else if (rd_latency[y % RING] != alone + (lanes == 3 ? 1 : 0))
        fail($sformatf("T2: the retried pair took %0d cycles behind a clean pair, %0d alone", rd_latency[y % RING], alone));
    end
    set_mark(1, 0, 0);
    set_ctrl(0, 1);
  endtask

  // watchdog
  initial begin
    real limit_us;
    if (!$value$plusargs("limit_us=%f", limit_us))
      limit_us = 2000.0;
    #(limit_us * 1000.0);
    fail("watchdog: run did not finish");
    finish_run();
  end

  initial begin
    verbose = $test$plusargs("verbose");
    void'($value$plusargs("max_errors=%d", max_errors));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload_normal";
    if (!$value$plusargs("lanes=%d", lanes))
      lanes = 3;
    if ($value$plusargs("seed=%d", seed))
      rng_state = rng_state ^ (64'(seed) * 64'h2545_F491_4F6C_DD1D);
    start_up();
    case (test_name)
      "workload_normal":   run_workload(0);
      "workload_lockstep": run_workload(1);
      "latency":           run_latency();
      "random_errors":     run_random_errors();
      "cases":             run_cases();
      "backpressure":      run_backpressure();
      "config":            run_config();
      "resets":            run_resets();
      "registers":         run_registers();
      "review_history":    run_review_history();
      "review_retry":      run_review_retry();
      "review_timing":     run_review_timing();
      default:             fail($sformatf("unknown test %s", test_name));
    endcase
    wait_quiet(20);
    check_counters();
    if (out_count != 0)
      fail($sformatf("%0d reads never returned", out_count));
    if (lost_checks > 0)
      $display("note: %0d log checks found entries lost in collisions", lost_checks);
    $display("FIGURE cycles %0d", mcycle);
    finish_run();
  end

endmodule
