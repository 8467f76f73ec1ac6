`ifndef SLC_LANES
`define SLC_LANES 2
`endif

module slc #(
  parameter int LANES = `SLC_LANES
) (
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        rx0_tvalid,
  input  logic [31:0] rx0_tdata,
  input  logic        rx1_tvalid,
  input  logic [31:0] rx1_tdata,
  input  logic        rx2_tvalid,
  input  logic [31:0] rx2_tdata,
  input  logic        rx3_tvalid,
  input  logic [31:0] rx3_tdata,

  input  logic        rep_tvalid,
  input  logic [31:0] rep_tdata,
  input  logic [2:0]  rep_tuser,

  output logic        out0_tvalid,
  output logic [31:0] out0_tdata,
  output logic        out1_tvalid,
  output logic [31:0] out1_tdata,
  output logic        out2_tvalid,
  output logic [31:0] out2_tdata,
  output logic        out3_tvalid,
  output logic [31:0] out3_tdata,

  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic        hwrite,
  input  logic        hready,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // chains are stitched in the layout
  assign scan_out = 8'd0;

endmodule
