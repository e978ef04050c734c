`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MARGIN = 100;
  localparam int MAX_CYCLES = 8192;

  logic         mclk = 1'b0;
  logic         hclk = 1'b0;
  logic         scan_en = 1'b1;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic         lk_ready;
  logic         rr_valid;
  logic [511:0] rr_data;
  logic [13:0]  rr_id;
  logic [1:0]   rr_status;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         irq;

  // every functional input is held idle while the chains shift
  bracer_ecc dut (
    .mclk             (mclk),
    .hclk             (hclk),
    .mrst_n           (1'b1),
    .hrst_n           (1'b1),
    .dfi_rddata       (640'd0),
    .dfi_rddata_valid (1'b0),
    .lk_valid         (1'b0),
    .lk_data          (32'd0),
    .lk_ready         (lk_ready),
    .rr_valid         (rr_valid),
    .rr_data          (rr_data),
    .rr_id            (rr_id),
    .rr_status        (rr_status),
    .rr_ready         (1'b0),
    .ahb_hsel         (1'b0),
    .ahb_haddr        (12'd0),
    .ahb_htrans       (2'd0),
    .ahb_hwrite       (1'b0),
    .ahb_hsize        (3'd2),
    .ahb_hwdata       (32'd0),
    .ahb_hready       (1'b1),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .ahb_hrdata       (ahb_hrdata),
    .irq              (irq),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // both clocks at the shift rate, in phase, since no chain crosses between them
  int length [CHAINS];
  logic [15:0] driven [MAX_CYCLES];
  logic [15:0] seen [MAX_CYCLES];

  function automatic logic [31:0] next_state(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  initial begin
    automatic int longest = 0;
    automatic int cycles = 0;
    automatic int faults = 0;
    automatic logic [31:0] state = 32'h1F2E_3D4C;

    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", k), length[k]) || length[k] < 1) begin
        $error("scan_shift: no length for chain %0d", k);
        $finish;
      end
      if (length[k] > longest) longest = length[k];
    end
    cycles = longest + MARGIN;
    if (cycles > MAX_CYCLES) begin
      $error("scan_shift: %0d cycles exceed the bench's %0d", cycles, MAX_CYCLES);
      $finish;
    end

    // drive at the falling edge, look at the outputs just before the next rising edge
    for (int t = 0; t < cycles; t++) begin
      state = next_state(state);
      driven[t] = state[15:0];
      scan_in = driven[t];
      #5;
      mclk = 1'b1;
      hclk = 1'b1;
      #4.9;
      seen[t] = scan_out;
      #0.1;
      mclk = 1'b0;
      hclk = 1'b0;
    end

    // after its last flop a chain shows the bit driven length - 1 edges before, inverted once a flop
    for (int k = 0; k < CHAINS; k++) begin
      automatic int wrong = 0;
      automatic int unknown = 0;
      automatic int first = -1;
      automatic int other = -1;
      for (int t = length[k] - 1; t < cycles; t++) begin
        automatic logic expected = driven[t - length[k] + 1][k] ^ length[k][0];
        if ($isunknown(seen[t][k])) begin
          unknown++;
          if (first < 0) first = t;
        end else if (seen[t][k] !== expected) begin
          wrong++;
          if (first < 0) first = t;
        end
      end

      // name the input whose pattern arrives instead, if there is one
      if (wrong + unknown > 0) begin
        for (int j = 0; j < CHAINS && other < 0; j++) begin
          automatic int same = 0;
          for (int t = length[k] - 1; t < cycles; t++) begin
            if (seen[t][k] === (driven[t - length[k] + 1][j] ^ length[k][0])) same++;
          end
          if (same == cycles - length[k] + 1) other = j;
        end
      end

      if (wrong + unknown == 0) begin
        $display("scan_shift: chain %2d passes, %0d flops, %0d bits checked",
                 k, length[k], cycles - length[k] + 1);
      end else begin
        faults++;
        $display("scan_shift: chain %2d FAILS, %0d flops, %0d wrong and %0d unknown of %0d bits, first at cycle %0d",
                 k, length[k], wrong, unknown, cycles - length[k] + 1, first);
        if (other >= 0 && other != k) begin
          $display("scan_shift: scan_out[%0d] carries the pattern of scan_in[%0d]", k, other);
        end
      end
    end

    if (faults == 0) begin
      $display("scan_shift: PASS, %0d chains over %0d shift cycles", CHAINS, cycles);
    end else begin
      $error("scan_shift: %0d of %0d chains fail", faults, CHAINS);
      $display("scan_shift: FAIL");
    end
    $finish;
  end

endmodule
