module bracer_log_fifo #(
  parameter int WIDTH = 50
) (
  input  logic             mclk,
  input  logic             mclk_flush,
  input  logic             hclk,
  input  logic             hclk_flush,
  input  logic             scan_en,
  input  logic             write,
  input  logic [WIDTH-1:0] write_data,
  output logic             full,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic [3:0]       level
);

  logic             write_clk;
  logic [3:0]       write_binary;
  logic [3:0]       write_gray;
  logic [3:0]       write_binary_next;
  logic [3:0]       read_gray_seen;
  logic [WIDTH-1:0] storage [8];
  logic             read_clk;
  logic             head_clk;
  logic [3:0]       read_binary;
  logic [3:0]       read_gray;
  logic [3:0]       read_binary_next;
  logic [3:0]       level_next;
  logic [3:0]       write_gray_seen;
  logic [3:0]       write_binary_seen;
  logic             pop_taken;
  logic             head_load;

  // write side
  bracer_sync #(
    .WIDTH (4)
  ) u_read_sync (
    .clk (mclk),
    .d   (read_gray),
    .q   (read_gray_seen)
  );

  assign full = write_gray == {~read_gray_seen[3:2], read_gray_seen[1:0]};
  assign write_binary_next = mclk_flush ? 4'd0 : write_binary + 4'(write);

  bracer_clock_gate u_write_gate (
    .clk     (mclk),
    .en      (write | mclk_flush),
    .test_en (scan_en),
    .gclk    (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_binary <= write_binary_next;
    write_gray <= write_binary_next ^ (write_binary_next >> 1);
  end

  // entry storage
  for (genvar e = 0; e < 8; e++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry;

    bracer_clock_gate u_entry_gate (
      .clk     (mclk),
      .en      (write & (write_binary[2:0] == 3'(e))),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= write_data;
    end

    assign storage[e] = entry;
  end

  // read side
  bracer_sync #(
    .WIDTH (4)
  ) u_write_sync (
    .clk (hclk),
    .d   (write_gray),
    .q   (write_gray_seen)
  );

  assign write_binary_seen[3] = write_gray_seen[3];
  assign write_binary_seen[2] = write_binary_seen[3] ^ write_gray_seen[2];
  assign write_binary_seen[1] = write_binary_seen[2] ^ write_gray_seen[1];
  assign write_binary_seen[0] = write_binary_seen[1] ^ write_gray_seen[0];

  assign pop_taken = pop & (level != 4'd0);
  assign read_binary_next = hclk_flush ? 4'd0 : read_binary + 4'(pop_taken);
  assign level_next = hclk_flush ? 4'd0 : write_binary_seen - read_binary_next;

  // the head register is loaded at the edge that makes it the head, so level and head always agree
  assign head_load = (level_next != 4'd0) & (pop_taken | (level == 4'd0));

  bracer_clock_gate u_read_gate (
    .clk     (hclk),
    .en      (pop_taken | hclk_flush | (level_next != level)),
    .test_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_binary <= read_binary_next;
    read_gray <= read_binary_next ^ (read_binary_next >> 1);
    level <= level_next;
  end

  bracer_clock_gate u_head_gate (
    .clk     (hclk),
    .en      (head_load),
    .test_en (scan_en),
    .gclk    (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= storage[read_binary_next[2:0]];
  end

endmodule
