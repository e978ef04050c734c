`timescale 1ns/1ps

module xcheck_tb;

  localparam logic [11:0] A_ID         = 12'h000;
  localparam logic [11:0] A_IRQ_ENABLE = 12'h038;
  localparam logic [31:0] ID_VALUE     = 32'hBEC0_0001;

  localparam int MRST_CYCLES = 64;
  localparam int HRST_CYCLES = 8;

  // a reset has acted once the port has been sampled low into the reset register and that
  // register has reached the control flops
  localparam int ACT_EDGES = 2;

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
  logic         rr_ready = 1'b1;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         irq;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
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
    .rr_ready         (rr_ready),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hreadyout),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .ahb_hrdata       (ahb_hrdata),
    .irq              (irq),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // clocks, hclk out of phase with mclk
  always #0.5 mclk = !mclk;
  initial begin
    #0.3;
    forever #1.0 hclk = !hclk;
  end

  // x monitors, armed once each domain's first reset has acted
  int errors = 0;
  int mclk_reset_edges = 0;
  int hclk_reset_edges = 0;
  logic mclk_armed = 1'b0;
  logic hclk_armed = 1'b0;
  string phase = "first reset";

  always @(posedge mclk) begin
    if (!mrst_n && mclk_reset_edges < ACT_EDGES) begin
      mclk_reset_edges <= mclk_reset_edges + 1;
    end
    if (mclk_reset_edges == ACT_EDGES) begin
      mclk_armed <= 1'b1;
    end
  end

  always @(posedge hclk) begin
    if (!hrst_n && hclk_reset_edges < ACT_EDGES) begin
      hclk_reset_edges <= hclk_reset_edges + 1;
    end
    if (hclk_reset_edges == ACT_EDGES) begin
      hclk_armed <= 1'b1;
    end
  end

  int samples = 0;
  int returns = 0;

  function automatic void report_x(string name);
    errors++;
    if (errors <= 20) begin
      $display("xcheck: %s is unknown at %0.3f ns (%s)", name, $realtime, phase);
    end
  endfunction

  always @(negedge mclk) begin
    if (mclk_armed) begin
      samples++;
      if ($isunknown(lk_ready)) report_x("lk_ready");
      if ($isunknown(rr_valid)) report_x("rr_valid");
      if (rr_valid === 1'b1 && $isunknown(rr_status)) report_x("rr_status");
      if (rr_valid === 1'b1 && $isunknown(rr_id)) report_x("rr_id");
    end
  end

  always @(negedge hclk) begin
    if (hclk_armed) begin
      samples++;
      if ($isunknown(ahb_hreadyout)) report_x("ahb_hreadyout");
      if ($isunknown(ahb_hresp)) report_x("ahb_hresp");
      if ($isunknown(irq)) report_x("irq");
    end
  end

  // stimulus
  task automatic mclk_cycles(int count);
    repeat (count) @(posedge mclk);
  endtask

  task automatic wait_ready(string name);
    int waited = 0;
    while (lk_ready !== 1'b1) begin
      @(posedge mclk);
      waited++;
      if (waited == 4000) begin
        $display("xcheck: lk_ready did not rise after %s", name);
        errors++;
        return;
      end
    end
  endtask

  task automatic ahb_transfer(logic write, logic [11:0] address, logic [31:0] data,
                              output logic [31:0] read_data);
    int waited = 0;
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr = address;
    do begin
      @(posedge hclk);
      waited++;
    end while (ahb_hreadyout !== 1'b1 && waited < 2000);
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = data;
    do begin
      @(posedge hclk);
      waited++;
    end while (ahb_hreadyout !== 1'b1 && waited < 2000);
    read_data = ahb_hrdata;
    if (waited >= 2000) begin
      $display("xcheck: AHB transfer to 0x%03h did not complete", address);
      errors++;
    end
  endtask

  task automatic check_id(string name);
    logic [31:0] value;
    ahb_transfer(1'b0, A_ID, '0, value);
    if (value !== ID_VALUE) begin
      $display("xcheck: ID reads %h after %s", value, name);
      errors++;
    end
  endtask

  // one normal read of an all-zero burst, which is a codeword
  task automatic start_read(logic [13:0] id);
    @(negedge mclk);
    lk_valid = 1'b1;
    lk_data = {18'd0, id};
    do @(posedge mclk); while (lk_ready !== 1'b1);
    @(negedge mclk);
    lk_valid = 1'b0;
    repeat (10) @(negedge mclk);
    dfi_rddata = '0;
    dfi_rddata_valid = 1'b1;
    @(negedge mclk);
    dfi_rddata_valid = 1'b0;
  endtask

  task automatic wait_return(logic [13:0] id);
    int waited = 0;
    while (!(rr_valid === 1'b1 && rr_ready === 1'b1)) begin
      @(posedge mclk);
      waited++;
      if (waited == 200) begin
        $display("xcheck: read %0d did not return", id);
        errors++;
        return;
      end
    end
    returns++;
    if (rr_id !== id || rr_status !== 2'd0) begin
      $display("xcheck: read %0d returned with ID %0d, status %b", id, rr_id, rr_status);
      errors++;
    end
  endtask

  initial begin
    logic [31:0] unused;

    // both resets at their minimum lengths from an unknown start
    fork
      begin
        mclk_cycles(MRST_CYCLES);
        @(negedge mclk) mrst_n = 1'b1;
      end
      begin
        repeat (HRST_CYCLES) @(posedge hclk);
        @(negedge hclk) hrst_n = 1'b1;
      end
    join
    phase = "after the first reset";
    wait_ready("the first reset");
    check_id("the first reset");
    ahb_transfer(1'b1, A_IRQ_ENABLE, 32'h1F, unused);
    start_read(14'd5);
    wait_return(14'd5);

    // mclk reset alone, with a read in the lanes and the return port stalled
    phase = "mclk reset alone";
    start_read(14'd6);
    mclk_cycles(2);
    @(negedge mclk);
    rr_ready = 1'b0;
    mrst_n = 1'b0;
    mclk_cycles(MRST_CYCLES);
    @(negedge mclk);
    mrst_n = 1'b1;
    rr_ready = 1'b1;
    wait_ready("the mclk reset");
    check_id("the mclk reset");
    start_read(14'd7);
    wait_return(14'd7);

    // hclk reset alone
    phase = "hclk reset alone";
    @(negedge hclk);
    hrst_n = 1'b0;
    repeat (HRST_CYCLES) @(posedge hclk);
    @(negedge hclk);
    hrst_n = 1'b1;
    check_id("the hclk reset");

    // both again, overlapping
    phase = "both resets again";
    @(negedge mclk);
    mrst_n = 1'b0;
    mclk_cycles(20);
    @(negedge hclk);
    hrst_n = 1'b0;
    repeat (HRST_CYCLES) @(posedge hclk);
    @(negedge hclk);
    hrst_n = 1'b1;
    mclk_cycles(MRST_CYCLES - 20);
    @(negedge mclk);
    mrst_n = 1'b1;
    wait_ready("both resets");
    check_id("both resets");
    start_read(14'd8);
    wait_return(14'd8);
    mclk_cycles(20);

    $display("xcheck: %0d cycles checked over four resets, %0d reads returned", samples, returns);
    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $error("xcheck: %0d faults", errors);
      $display("XCHECK FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    #50000;
    $error("xcheck: watchdog");
    $display("XCHECK FAIL");
    $finish;
  end

endmodule
