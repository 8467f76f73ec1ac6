module slc_ahb (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hresetn_sync,
  input  logic        scan_en,

  input  logic        hsel,
  input  logic [15:0] haddr,
  // verilator lint_off UNUSEDSIGNAL
  // sequential and non-sequential transfers are served alike
  input  logic [1:0]  htrans,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic        hready,
  input  logic [31:0] hwdata,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  output logic        h_req,
  output logic        h_start,
  output logic        h_launch,
  output logic [13:2] h_addr,
  output logic        h_write,
  output logic [31:0] h_wdata,
  output logic        h_addr_window,
  output logic        h_data_window,
  input  logic        h_open,
  input  logic        h_ack,
  input  logic [31:0] h_rdata,
  input  logic        h_error
);

  logic accept;
  logic size_ok;
  logic register_area;
  logic tap_area;
  logic matrix_area;
  logic read_only;
  logic mapped;
  logic waiting;
  logic releasing;
  logic read_clk;

  // address phase decode
  assign accept        = hsel & htrans[1] & hready & hreadyout;
  assign size_ok       = (hsize == 3'd2) & (haddr[1:0] == 2'd0);
  assign register_area = (haddr[15:5] == 11'd0) & (~haddr[4] | (haddr[3:2] == 2'd0));
  assign tap_area      = (haddr[15:11] == 5'b00010);
  assign matrix_area   = (haddr[15:14] == 2'b00) & haddr[13];
  assign read_only     = hwrite & (haddr[3:2] == 2'd0);
  assign mapped        = size_ok & (tap_area | matrix_area | (register_area & ~read_only));

  // request to the crossing
  // hresetn sets hreadyout about 0.9 ns before the synchronized reset clears h_req, so a
  // transfer waiting in its address phase could be accepted at an edge in between; ~h_req
  // keeps it from moving the held request of the write still in flight
  assign h_start  = accept & mapped & h_open & ~h_req;
  assign h_launch = waiting & h_open & ~h_req & ~releasing;
  assign h_addr   = haddr[13:2];
  assign h_write  = hwrite;
  assign h_wdata  = hwdata;

  // gate enables for the held request
  assign h_addr_window = hreadyout;
  assign h_data_window = waiting;

  // the response registers leave reset with the port, not the synchronizer, so
  // that a transfer in the two cycles before the rest of the slave runs gets
  // ERROR instead of passing unseen, while h_open is still held low
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      hreadyout <= 1'b1;
      hresp     <= 1'b0;
    end else begin
      if (hreadyout) begin
        hreadyout <= ~accept;
        hresp     <= accept & ~(mapped & h_open);
      end else if (hresp) begin
        hreadyout <= 1'b1;
      end else if (waiting) begin
        hresp <= ~h_open;
      end else if (h_req) begin
        if (!h_open) begin
          hresp <= 1'b1;
        end else if (h_ack) begin
          hresp     <= h_error;
          hreadyout <= ~h_error;
        end
      end
    end
  end

  // data phase and handshake
  always_ff @(posedge hclk or negedge hresetn_sync) begin
    if (!hresetn_sync) begin
      waiting   <= 1'b0;
      h_req     <= 1'b0;
      releasing <= 1'b0;
    end else begin
      if (hreadyout) begin
        waiting <= h_start;
      end else if (waiting && (!h_open || h_launch)) begin
        h_req   <= h_open;
        waiting <= 1'b0;
      end else if (h_req && (!h_open || h_ack)) begin
        h_req <= 1'b0;
      end

      if (h_req && (!h_open || h_ack)) begin
        releasing <= 1'b1;
      end else if (!h_ack) begin
        releasing <= 1'b0;
      end
    end
  end

  // read data, taken while the acknowledge qualifies it
  slc_clock_gate u_read_gate (
    .clk        (hclk),
    .enable     (h_req),
    .test_enable(scan_en),
    .gated_clk  (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (h_req && h_ack) begin
      hrdata <= h_rdata;
    end
  end

endmodule
