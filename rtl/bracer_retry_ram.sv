module bracer_retry_ram (
  input  logic         clk,
  input  logic         write,
  input  logic [5:0]   waddr,
  input  logic [639:0] wdata,
  input  logic         read,
  input  logic [5:0]   raddr,
  output logic [639:0] rdata
);

  // macro m holds burst bits 64m+63 to 64m
  for (genvar m = 0; m < 10; m++) begin : g_macro
    fakeregfile_64x64 u_macro (
      .wclk      (clk),
      .rclk      (clk),
      .wen_in    (write),
      .waddr_in  (waddr),
      .wdata_in  (wdata[64*m +: 64]),
      .wmask_in  ({64{1'b1}}),
      .ren_in    (read),
      .raddr_in  (raddr),
      .rdata_out (rdata[64*m +: 64])
    );
  end

endmodule
