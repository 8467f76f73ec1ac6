`timescale 1ns/1ps

// hresetn reaches the response registers straight from the port and the rest of the
// slave through the synchronizer, about 0.9 ns later at the slow corner (r08). the bench
// holds hresetn_sync high for that long after the port falls, and a transfer presented
// during the wait state of a write must not move the held request while it is up
module ahb_reset_window_tb;

  localparam real PERIOD = 10.0;
  localparam real SKEW = 1.0;

  logic        hclk = 1'b0;
  logic        hresetn = 1'b0;
  logic        hresetn_sync = 1'b0;
  logic        hsel = 1'b0;
  logic [15:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic        hready = 1'b1;
  logic [31:0] hwdata = '0;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        h_req;
  logic        h_start;
  logic        h_launch;
  logic [13:2] h_addr;
  logic        h_write;
  logic [31:0] h_wdata;
  logic        h_addr_window;
  logic        h_data_window;
  logic        h_open = 1'b0;
  logic        h_ack = 1'b0;
  int          errors = 0;
  int          points = 0;
  int          requests = 0;

  slc_ahb dut (
    .hclk         (hclk),
    .hresetn      (hresetn),
    .hresetn_sync (hresetn_sync),
    .scan_en      (1'b0),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hready       (hready),
    .hwdata       (hwdata),
    .hrdata       (hrdata),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .h_req        (h_req),
    .h_start      (h_start),
    .h_launch     (h_launch),
    .h_addr       (h_addr),
    .h_write      (h_write),
    .h_wdata      (h_wdata),
    .h_addr_window(h_addr_window),
    .h_data_window(h_data_window),
    .h_open       (h_open),
    .h_ack        (h_ack),
    .h_rdata      (32'd0),
    .h_error      (1'b0)
  );

  always #(PERIOD / 2) hclk = ~hclk;

  // the held address loads on h_start, so h_start with a request up moves it
  always @(posedge hclk) begin
    if (h_start && h_req) begin
      errors++;
      $display("error: h_start with h_req up at %0.1f ns, the held request of the write in flight moves", $realtime);
    end
  end

  // the crossing's open level follows the synchronized reset
  always @(negedge hresetn_sync) h_open <= 1'b0;

  task automatic start_write();
    hresetn = 1'b1;
    hresetn_sync = 1'b1;
    @(negedge hclk);
    h_open = 1'b1;
    @(negedge hclk);
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = 16'h1000;
    hwrite = 1'b1;
    @(negedge hclk);
    haddr = 16'h0004;
    hwdata = 32'h1234_5678;
    wait (h_req === 1'b1);
    @(negedge hclk);
  endtask

  initial begin
    repeat (3) @(posedge hclk);
    for (int step = 0; step < 20; step++) begin
      start_write();
      requests += h_req;

      // the next transfer waits in its address phase, and hresetn falls before an edge
      @(posedge hclk);
      #(PERIOD - 0.1 * (step + 1));
      hresetn = 1'b0;
      #(SKEW);
      hresetn_sync = 1'b0;
      points++;
      hsel = 1'b0;
      htrans = 2'b00;
      repeat (3) @(posedge hclk);
    end
    if (requests != points) begin
      errors++;
      $display("error: %0d of %0d writes raised a request before the reset", requests, points);
    end
    $display("%0d points, %0d errors", points, errors);
    if (errors == 0)
      $display("ahb reset window: pass");
    else
      $display("ahb reset window: fail");
    $finish;
  end

endmodule
