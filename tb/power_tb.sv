`timescale 1ns/1ps

module power_tb;

  import bracer_tb_pkg::*;

  localparam int RESET_CYCLES = 80;
  localparam int READY_LIMIT = 1000;
  localparam int BURST_DELAY = 8;
  localparam int QUIET_CYCLES = 100;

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
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         irq;
  logic [15:0]  scan_out;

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
    .rr_ready         (1'b1),
    .ahb_hsel         (1'b0),
    .ahb_haddr        (12'd0),
    .ahb_htrans       (2'd0),
    .ahb_hwrite       (1'b0),
    .ahb_hsize        (3'd2),
    .ahb_hwdata       (32'd0),
    .ahb_hready       (ahb_hreadyout),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .ahb_hrdata       (ahb_hrdata),
    .irq              (irq),
    .scan_en          (1'b0),
    .scan_in          (16'd0),
    .scan_out         (scan_out)
  );

  // clocks, hclk with an offset since the two are asynchronous
  always #0.5 mclk = ~mclk;
  initial begin
    #0.3;
    forever #1.0 hclk = ~hclk;
  end

  // windows
  string window = "full";
  real full_from_ns = 1000.0;
  real idle_from_ns = 2500.0;
  real window_ns = 1000.0;
  bit traffic = 0;
  bit in_window = 0;

  logic [31:0] state = 32'h5EED_0001;

  function automatic logic [31:0] next_random();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // normal-mode burst of eight RS(10,8) codewords with random data symbols
  function automatic logic [639:0] make_burst();
    logic [639:0] burst;
    logic [159:0] word;
    burst = '0;
    for (int p = 0; p < 8; p++) begin
      word = '0;
      for (int k = 0; k < 2; k++)
        word[32*k +: 32] = next_random();
      word = encode(word, 1'b0);
      for (int d = 0; d < 10; d++)
        burst = put_symbol(burst, p, d, word[8*d +: 8]);
    end
    return burst;
  endfunction

  // traffic counts
  int edges = 0;
  int accepted = 0;
  int returned = 0;
  int faults = 0;
  int last_activity = 0;
  int window_accepts = 0;
  int window_returns = 0;
  int window_bursts = 0;
  int window_cycles = 0;
  bit open_id [16384];
  int due [$];
  logic [13:0] next_id = '0;

  always @(posedge mclk)
    edges <= edges + 1;

  // Every input changes at the falling edge, and the outputs are read there too, since the
  // netlist runs without delays.
  always @(negedge mclk) begin
    automatic int edge_next = edges + 1;

    if (mrst_n && lk_valid && lk_ready) begin
      accepted++;
      open_id[lk_data[13:0]] = 1;
      due.push_back(edge_next + BURST_DELAY);
      last_activity = edge_next;
      if (in_window)
        window_accepts++;
    end
    if (mrst_n && rr_valid) begin
      returned++;
      last_activity = edge_next;
      if (in_window)
        window_returns++;
      if ($isunknown({rr_id, rr_status}) || !open_id[rr_id]) begin
        faults++;
        $display("power_tb: return with id %h not open at %0.1f ns", rr_id, $realtime);
      end else begin
        open_id[rr_id] = 0;
      end
      if (rr_status !== ST_CLEAN) begin
        faults++;
        $display("power_tb: return %h with status %0d at %0.1f ns", rr_id, rr_status, $realtime);
      end
    end
    if (in_window)
      window_cycles++;

    // the burst of the lookup taken BURST_DELAY edges before the next one
    dfi_rddata_valid = 1'b0;
    if (due.size() > 0 && due[0] == edge_next + 1) begin
      void'(due.pop_front());
      dfi_rddata = make_burst();
      dfi_rddata_valid = 1'b1;
      if (in_window)
        window_bursts++;
    end

    // a lookup offered every cycle while traffic is on, held until taken
    if (traffic && !(lk_valid && !lk_ready)) begin
      lk_data = {7'd0, 3'(next_random() % 8), 8'(next_random()), next_id};
      next_id = next_id + 1;
      lk_valid = 1'b1;
    end else if (!traffic && !(lk_valid && !lk_ready)) begin
      lk_valid = 1'b0;
    end
  end

  task automatic wait_until(real time_ns);
    if ($realtime > time_ns) begin
      faults++;
      $display("power_tb: window start at %0.1f ns already past", time_ns);
    end
    #(time_ns - $realtime);
  endtask

  task automatic close_window(string name);
    in_window = 0;
    $display("power_tb: %s window %0d cycles, %0d lookups, %0d bursts, %0d returns", name,
             window_cycles, window_accepts, window_bursts, window_returns);
  endtask

  initial begin
    automatic int wait_cycles = 0;
    void'($value$plusargs("window=%s", window));
    void'($value$plusargs("full_from_ns=%f", full_from_ns));
    void'($value$plusargs("idle_from_ns=%f", idle_from_ns));
    void'($value$plusargs("window_ns=%f", window_ns));
    if (window != "full" && window != "idle") begin
      $error("power_tb: unknown window %s", window);
      $finish;
    end

    // resets, hclk first, then the history clear
    repeat (RESET_CYCLES) @(negedge mclk);
    hrst_n = 1'b1;
    repeat (8) @(negedge mclk);
    mrst_n = 1'b1;
    while (lk_ready !== 1'b1 && wait_cycles < READY_LIMIT) begin
      @(negedge mclk);
      wait_cycles++;
    end
    if (lk_ready !== 1'b1) begin
      $error("power_tb: lk_ready not high %0d cycles after the reset", READY_LIMIT);
      $finish;
    end
    $display("power_tb: ready %0d cycles after the reset", wait_cycles);

    // full load
    traffic = 1;
    wait_until(full_from_ns);
    in_window = 1;
    #(window_ns);
    close_window("full");
    if (window_accepts < window_cycles / 2 || window_bursts < window_cycles / 2)
      begin
        faults++;
        $display("power_tb: the full window took fewer than one lookup and burst every two cycles");
      end

    // drain, then idle with nothing but the clocks
    if (window == "idle") begin
      traffic = 0;
      window_cycles = 0;
      window_accepts = 0;
      window_bursts = 0;
      window_returns = 0;
      wait_until(idle_from_ns);
      if (due.size() > 0 || returned != accepted || edges - last_activity < QUIET_CYCLES) begin
        faults++;
        $display("power_tb: traffic not drained before the idle window: %0d accepted, %0d returned, %0d bursts due",
                 accepted, returned, due.size());
      end
      in_window = 1;
      #(window_ns);
      close_window("idle");
      if (window_accepts + window_bursts + window_returns > 0) begin
        faults++;
        $display("power_tb: traffic inside the idle window");
      end
    end

    if (faults == 0)
      $display("power_tb: PASS, %s window from %0.1f ns", window, window == "full" ? full_from_ns : idle_from_ns);
    else
      $error("power_tb: FAIL, %0d faults", faults);
    $finish;
  end

endmodule
