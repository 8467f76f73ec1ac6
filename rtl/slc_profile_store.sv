module slc_profile_store (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             scan_mode,

  input  logic             bus_request,
  input  logic [2:0]       bus_memory,
  input  logic [7:0]       bus_word,
  input  logic             bus_write,
  input  logic [47:0]      bus_wdata,
  output logic             bus_done,
  output logic [47:0]      bus_rdata,

  input  logic [3:0]       matrix_enable,
  input  logic [3:0]       matrix_write,
  input  logic [3:0][7:0]  matrix_address,
  input  logic [3:0][47:0] matrix_wdata,
  input  logic             tap_enable,
  input  logic             tap_write,
  input  logic [7:0]       tap_address,
  input  logic [47:0]      tap_wdata,

  input  logic             load_enable,
  input  logic [7:0]       load_address,

  output logic [3:0][47:0] matrix_rdata,
  output logic [47:0]      tap_rdata,
  output logic             bus_slot,
  output logic             bus_slot_next,
  output logic [4:0]       bus_landing
);

  logic [3:0]       slot_count;
  logic [4:0]       owner_busy;
  logic [4:0]       bus_target;
  logic             bus_wanted;
  logic [4:0]       bus_grant;
  logic             bus_issued;

  logic [3:0]       matrix_ram_enable;
  logic [3:0]       matrix_ram_write;
  logic [3:0][7:0]  matrix_ram_address;
  logic [3:0][47:0] matrix_ram_wdata;
  logic             tap_ram_enable;
  logic             tap_ram_write;
  logic [7:0]       tap_ram_address;
  logic [47:0]      tap_ram_wdata;

  // bus slot, one cycle in every 16
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_count    <= 4'd0;
      bus_slot      <= 1'b0;
      bus_slot_next <= 1'b0;
    end else begin
      slot_count    <= slot_count + 4'd1;
      bus_slot      <= (slot_count == 4'd14);
      bus_slot_next <= (slot_count == 4'd13);
    end
  end

  // the bus takes the first cycle in which neither the engine nor the handoff
  // drives its memory, and its request stays high until the data come back two
  // cycles later, so an access in flight is masked from the request
  assign owner_busy = {tap_enable | load_enable, matrix_enable};
  assign bus_wanted = bus_request & ~bus_issued & ~bus_done;

  always_comb begin
    for (int m = 0; m < 5; m++) begin
      bus_target[m] = (bus_memory == 3'(m));
    end
  end

  assign bus_grant   = {5{bus_wanted}} & bus_target & ~owner_busy;
  assign bus_landing = bus_grant & {5{bus_write}};

  // grant, cleared at clock edges only as it drives the macro pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_issued <= 1'b0;
      bus_done   <= 1'b0;
    end else begin
      bus_issued <= |bus_grant;
      bus_done   <= bus_issued;
    end
  end

  always_comb begin
    case (bus_memory)
      3'd0:    bus_rdata = matrix_rdata[0];
      3'd1:    bus_rdata = matrix_rdata[1];
      3'd2:    bus_rdata = matrix_rdata[2];
      3'd3:    bus_rdata = matrix_rdata[3];
      default: bus_rdata = tap_rdata;
    endcase
  end

  // macro pins, engine first
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      matrix_ram_enable[m]  = matrix_enable[m] | bus_grant[m];
      matrix_ram_write[m]   = matrix_enable[m] ? matrix_write[m] : bus_write;
      matrix_ram_address[m] = matrix_enable[m] ? matrix_address[m] : bus_word;
      matrix_ram_wdata[m]   = matrix_enable[m] ? matrix_wdata[m] : bus_wdata;
    end
  end

  // tap memory pins, engine, then handoff, then bus
  assign tap_ram_enable  = tap_enable | load_enable | bus_grant[4];
  assign tap_ram_write   = tap_enable ? tap_write : (~load_enable & bus_write);
  assign tap_ram_address = tap_enable ? tap_address : (load_enable ? load_address : bus_word);
  assign tap_ram_wdata   = tap_enable ? tap_wdata : bus_wdata;

  slc_sram_256x48 u_matrix_ram0 (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_mode(scan_mode),
    .scan_en  (scan_en),
    .en       (matrix_ram_enable[0]),
    .write    (matrix_ram_write[0]),
    .addr     (matrix_ram_address[0]),
    .wdata    (matrix_ram_wdata[0]),
    .rdata    (matrix_rdata[0])
  );

  slc_sram_256x48 u_matrix_ram1 (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_mode(scan_mode),
    .scan_en  (scan_en),
    .en       (matrix_ram_enable[1]),
    .write    (matrix_ram_write[1]),
    .addr     (matrix_ram_address[1]),
    .wdata    (matrix_ram_wdata[1]),
    .rdata    (matrix_rdata[1])
  );

  slc_sram_256x48 u_matrix_ram2 (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_mode(scan_mode),
    .scan_en  (scan_en),
    .en       (matrix_ram_enable[2]),
    .write    (matrix_ram_write[2]),
    .addr     (matrix_ram_address[2]),
    .wdata    (matrix_ram_wdata[2]),
    .rdata    (matrix_rdata[2])
  );

  slc_sram_256x48 u_matrix_ram3 (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_mode(scan_mode),
    .scan_en  (scan_en),
    .en       (matrix_ram_enable[3]),
    .write    (matrix_ram_write[3]),
    .addr     (matrix_ram_address[3]),
    .wdata    (matrix_ram_wdata[3]),
    .rdata    (matrix_rdata[3])
  );

  slc_sram_256x48 u_tap_ram (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_mode(scan_mode),
    .scan_en  (scan_en),
    .en       (tap_ram_enable),
    .write    (tap_ram_write),
    .addr     (tap_ram_address),
    .wdata    (tap_ram_wdata),
    .rdata    (tap_rdata)
  );

  // arbiter checks
  logic [4:0] wait_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_count <= 5'd0;
    end else if (bus_wanted && !(|bus_grant)) begin
      wait_count <= wait_count + 5'd1;
    end else begin
      wait_count <= 5'd0;
    end
  end

  // disable iff reads the asynchronous reset on purpose;
  // rst_n |=> passes over the first edge, which sees the power-on state
  // verilator lint_off SYNCASYNCNET

  // a bus access is issued within 16 cycles of its request
  bus_wait_bound: assert property (@(posedge clk) disable iff (!rst_n) rst_n |=> wait_count < 5'd16);

  bus_slot_free: assert property (@(posedge clk) disable iff (!rst_n)
    rst_n |=> !(bus_slot && ((|matrix_enable) || tap_enable || load_enable)));

  // the handoff would lose its read to the engine
  tap_owner_single: assert property (@(posedge clk) disable iff (!rst_n) rst_n |=> !(tap_enable && load_enable));

  // verilator lint_on SYNCASYNCNET

endmodule
