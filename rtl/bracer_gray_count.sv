module bracer_gray_count #(
  parameter int WIDTH = 16
) (
  input  logic             mclk,
  input  logic             mrst_n,
  input  logic             hclk,
  input  logic             hrst_n,
  input  logic             scan_en,
  input  logic             increment,
  input  logic             mclk_reset_seen,
  output logic [WIDTH-1:0] count,
  output logic [WIDTH-1:0] next_count,
  output logic             advance
);

  // gray counter in mclk
  logic             count_clk;
  logic [WIDTH-1:0] gray;
  logic [WIDTH-1:0] lower_zero;
  logic [WIDTH-1:0] lowest;
  logic [WIDTH-1:0] flip;
  logic             parity;

  bracer_clock_gate u_count_gate (
    .clk     (mclk),
    .en      (increment | !mrst_n),
    .test_en (scan_en),
    .gclk    (count_clk)
  );

  // even parity steps bit 0, odd parity steps the bit above the lowest one set
  assign parity = ^gray;
  assign lower_zero[0] = 1'b1;

  for (genvar i = 1; i < WIDTH; i++) begin : g_lower
    assign lower_zero[i] = lower_zero[i-1] & !gray[i-1];
  end

  assign lowest = {WIDTH{parity}} & gray & lower_zero;

  // from the top code (only the msb set) the step wraps to zero
  assign flip = WIDTH'({lowest, !parity}) | (WIDTH'(lowest[WIDTH-1]) << (WIDTH - 1));

  always_ff @(posedge count_clk) begin
    if (!mrst_n) begin
      gray <= '0;
    end else begin
      gray <= gray ^ flip;
    end
  end

  // view in hclk
  logic             view_clk;
  logic [WIDTH-1:0] gray_seen;
  logic [WIDTH-1:0] binary_seen;
  logic             changed;

  bracer_sync #(
    .WIDTH (WIDTH)
  ) u_sync (
    .clk (hclk),
    .d   (gray),
    .q   (gray_seen)
  );

  assign binary_seen[WIDTH-1] = gray_seen[WIDTH-1];

  for (genvar i = 0; i < WIDTH - 1; i++) begin : g_binary
    assign binary_seen[i] = binary_seen[i+1] ^ gray_seen[i];
  end

  // the view follows the counter during an hclk reset, so nothing counts as new afterwards
  assign next_count = mclk_reset_seen ? '0 : binary_seen;
  assign changed = next_count != count;
  assign advance = hrst_n & !mclk_reset_seen & changed;

  bracer_clock_gate u_view_gate (
    .clk     (hclk),
    .en      (changed | !hrst_n),
    .test_en (scan_en),
    .gclk    (view_clk)
  );

  always_ff @(posedge view_clk) begin
    count <= next_count;
  end

endmodule
