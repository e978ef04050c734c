module bracer_ecc #(
  parameter int LANES = 4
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

endmodule
