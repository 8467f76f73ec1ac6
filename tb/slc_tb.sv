module slc_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int LATENCY_MARGIN = 12;
  localparam int OKAY_CYCLE_LIMIT = 40;
  localparam int HANG_CYCLE_LIMIT = 200;
  localparam int SETTLE_CYCLE_LIMIT = 60;
  localparam int ERROR_LIMIT = 10;
  localparam int CHIRP_GAP = 128;
  localparam int WINDOW_COUNT = 64;

  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [2:0] HSIZE_WORD = 3'd2;

  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_CTRL = 16'h0004;
  localparam logic [15:0] ADDRESS_DELAY = 16'h0008;
  localparam logic [15:0] ADDRESS_STATUS = 16'h000C;
  localparam logic [15:0] ADDRESS_UPDATES = 16'h0010;
  localparam int TAP_MEMORY = 4;

  typedef enum int {
    BUS_OKAY,
    BUS_ERROR,
    BUS_LOST
  } bus_result_t;

  typedef struct packed {
    logic [7:0] kind;
    logic [31:0] count;
    logic [15:0] address;
    logic write;
    logic [31:0] data;
    logic [31:0] mask;
    logic [31:0] alternative;
    logic replica_valid;
    logic [2:0] replica_user;
    logic [31:0] replica_data;
    logic [3:0] rx_valid;
    logic [127:0] rx_data;
    logic [31:0] line;
  } stimulus_t;

  typedef struct packed {
    logic drop;
    logic free;
    logic has_alt;
    logic [31:0] data;
    logic [31:0] alt;
    logic [31:0] line;
    logic [15:0] bound;
  } expected_t;

  typedef struct packed {
    logic free;
    logic has_alt;
    logic [31:0] data;
    logic [31:0] alt;
    logic [31:0] line;
    logic [63:0] cycle;
    logic [31:0] set;
    logic [31:0] chirp;
    logic [15:0] bound;
    logic [31:0] window;
  } pending_t;

  typedef string word_list_t[$];

  // dut ports
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic [3:0] rx_tvalid = '0;
  logic [31:0] rx_tdata [4];
  logic rep_tvalid = 1'b0;
  logic [31:0] rep_tdata = '0;
  logic [2:0] rep_tuser = '0;
  logic [3:0] out_tvalid;
  logic [31:0] out_tdata [4];

  logic hclk = 1'b0;
  logic hresetn = 1'b1;
  logic hsel = 1'b0;
  logic hwrite = 1'b0;
  logic hready;
  logic [15:0] haddr = '0;
  logic [1:0] htrans = HTRANS_IDLE;
  logic [2:0] hsize = HSIZE_WORD;
  logic [31:0] hwdata = '0;
  logic [31:0] hrdata;
  logic hreadyout;
  logic hresp;

  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  // single slave, so the bus ready is the slave's own
  assign hready = hreadyout;

  slc dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .rx0_tvalid(rx_tvalid[0]),
    .rx0_tdata(rx_tdata[0]),
    .rx1_tvalid(rx_tvalid[1]),
    .rx1_tdata(rx_tdata[1]),
    .rx2_tvalid(rx_tvalid[2]),
    .rx2_tdata(rx_tdata[2]),
    .rx3_tvalid(rx_tvalid[3]),
    .rx3_tdata(rx_tdata[3]),
    .rep_tvalid(rep_tvalid),
    .rep_tdata(rep_tdata),
    .rep_tuser(rep_tuser),
    .out0_tvalid(out_tvalid[0]),
    .out0_tdata(out_tdata[0]),
    .out1_tvalid(out_tvalid[1]),
    .out1_tdata(out_tdata[1]),
    .out2_tvalid(out_tvalid[2]),
    .out2_tdata(out_tdata[2]),
    .out3_tvalid(out_tvalid[3]),
    .out3_tdata(out_tdata[3]),
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .hwrite(hwrite),
    .hready(hready),
    .haddr(haddr),
    .htrans(htrans),
    .hsize(hsize),
    .hwdata(hwdata),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks
  real core_period = 7.52;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 7.52;
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  // the hclk offset keeps the edges of the two domains from ever meeting at the default periods
  initial begin
    #3.37;
    forever begin
      #5.0;
      hclk = ~hclk;
    end
  end

  // verdict and messages
  int errors = 0;
  int error_limit = ERROR_LIMIT;
  string test_name = "";

  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, text);
    if (errors >= error_limit) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic void note(string text);
    $display("[%0.1f ns] %s", $realtime, text);
  endfunction

  // watchdog
  realtime watchdog_deadline = 2.0e6;

  initial begin
    forever begin
      #10000.0;
      if ($realtime > watchdog_deadline) begin
        $display("BENCH FAIL: watchdog at %0.1f ns in run %s", $realtime, test_name);
        $finish;
      end
    end
  end

  // run state
  int lanes = 0;
  int interval = 16;
  longint cycle = 0;
  int set_number = 0;
  int chirp_number = 0;

  expected_t expected [4][$];
  pending_t pending [4][$];
  int rx_beats [4];
  int power_window = 0;
  logic [3:0] window_mask [WINDOW_COUNT];
  int window_limit [WINDOW_COUNT];
  real window_power [WINDOW_COUNT][4];
  int window_count [WINDOW_COUNT][4];
  int outputs_checked = 0;
  int drops_seen = 0;
  int latency_max = 0;
  longint spacing_sum = 0;
  int spacing_count = 0;
  longint last_out_cycle [4];
  int last_out_set [4];
  int last_out_chirp [4];
  bit last_out_valid [4];

  bit echo_mode = 1'b0;
  bit bound_mode = 1'b0;
  int output_bound = 64;
  logic [3:0] echo_enables = '0;
  logic [3:0] echo_pending_enables = '0;

  initial begin
    for (int c = 0; c < 4; c++) begin
      rx_tdata[c] = '0;
      rx_beats[c] = 0;
      last_out_cycle[c] = 0;
      last_out_set[c] = 0;
      last_out_chirp[c] = 0;
      last_out_valid[c] = 1'b0;
    end
  end

  // stream input monitor
  function automatic void rx_beat(int channel, logic [31:0] data);
    expected_t line;
    pending_t entry;
    rx_beats[channel]++;
    if (echo_mode) begin
      if (!core_rst_n || !echo_enables[channel]) begin
        drops_seen++;
        return;
      end
      line = '{drop: 1'b0, free: 1'b0, has_alt: 1'b0, data: data, alt: '0, line: '0, bound: bound_mode ? 16'(output_bound) : 16'd0};
    end else begin
      if (expected[channel].size() == 0) begin
        fail($sformatf("rx%0d beat %0d at cycle %0d has no line left in expect.txt", channel, rx_beats[channel], cycle));
        return;
      end
      line = expected[channel].pop_front();
      if (line.drop) begin
        drops_seen++;
        return;
      end
    end
    entry.free = line.free;
    entry.has_alt = line.has_alt;
    entry.data = line.data;
    entry.alt = line.alt;
    entry.line = line.line;
    entry.bound = line.bound;
    entry.window = power_window;
    entry.cycle = cycle;
    entry.set = set_number;
    entry.chirp = chirp_number;
    pending[channel].push_back(entry);
  endfunction

  always @(posedge core_clk) begin
    cycle = cycle + 1;
    if (!core_rst_n) begin
      echo_enables = '0;
      echo_pending_enables = '0;
    end else if (rep_tvalid) begin
      if (rep_tuser[0]) begin
        chirp_number++;
      end else begin
        set_number++;
        echo_enables = echo_pending_enables;
      end
    end
    for (int c = 0; c < 4; c++) begin
      if (rx_tvalid[c])
        rx_beat(c, rx_tdata[c]);
    end
  end

  // outcome of a raced write as read back: 0 when the write landed before the update read
  // its word, 1 when it landed after that read
  int race_outcome = -1;

  // stream output monitor
  function automatic void output_beat(int channel, logic [31:0] data, longint out_cycle);
    pending_t entry;
    int latency;
    if (pending[channel].size() == 0) begin
      fail($sformatf("out%0d gives %h at cycle %0d with no RX beat pending", channel, data, out_cycle));
      return;
    end
    entry = pending[channel].pop_front();
    latency = int'(out_cycle - entry.cycle);
    if (latency > latency_max)
      latency_max = latency;
    if (latency > interval + LATENCY_MARGIN)
      fail($sformatf("out%0d latency %0d cycles for the RX beat of cycle %0d, limit %0d", channel, latency, entry.cycle, interval + LATENCY_MARGIN));
    if (entry.window < WINDOW_COUNT) begin
      real part_i = real'(signed'(data[15:0]));
      real part_q = real'(signed'(data[31:16]));
      window_power[entry.window][channel] += part_i * part_i + part_q * part_q;
      window_count[entry.window][channel]++;
    end
    if (entry.bound != 0) begin
      if (signed'(data[15:0]) > int'(entry.bound) || signed'(data[15:0]) < -int'(entry.bound) ||
          signed'(data[31:16]) > int'(entry.bound) || signed'(data[31:16]) < -int'(entry.bound))
        fail($sformatf("out%0d gives %h for the RX beat of cycle %0d, a part beyond %0d", channel, data, entry.cycle, entry.bound));
    end else if (entry.free) begin
      // the first output that differs between the outcomes tells which one the design took,
      // as a read back does
      if (race_outcome < 0 && (data === entry.data || data === entry.alt)) begin
        race_outcome = data === entry.data ? 0 : 1;
        note($sformatf("raced write seen as outcome %0d at expect.txt line %0d", race_outcome, entry.line));
      end
      if (race_outcome < 0)
        fail($sformatf("out%0d gives %h, expect.txt line %0d wants %h (write first) or %h (update first)",
                       channel, data, entry.line, entry.data, entry.alt));
      else if (data !== (race_outcome == 0 ? entry.data : entry.alt))
        fail($sformatf("out%0d gives %h, expect.txt line %0d wants %h for outcome %0d of the raced write (RX beat at cycle %0d)",
                       channel, data, entry.line, race_outcome == 0 ? entry.data : entry.alt, race_outcome, entry.cycle));
    end else if (data !== entry.data && !(entry.has_alt && data === entry.alt)) begin
      if (echo_mode)
        fail($sformatf("out%0d gives %h for the RX beat of cycle %0d, expected the RX sample %h", channel, data, entry.cycle, entry.data));
      else if (entry.has_alt)
        fail($sformatf("out%0d gives %h, expect.txt line %0d wants %h or %h (RX beat at cycle %0d)", channel, data, entry.line, entry.data, entry.alt, entry.cycle));
      else
        fail($sformatf("out%0d gives %h, expect.txt line %0d wants %h (RX beat at cycle %0d)", channel, data, entry.line, entry.data, entry.cycle));
    end
    outputs_checked++;

    // throughput over consecutive sets of one chirp
    if (last_out_valid[channel] && entry.chirp == last_out_chirp[channel] && entry.set == last_out_set[channel] + 1) begin
      spacing_sum += out_cycle - last_out_cycle[channel];
      spacing_count++;
    end
    last_out_valid[channel] = 1'b1;
    last_out_cycle[channel] = out_cycle;
    last_out_set[channel] = entry.set;
    last_out_chirp[channel] = entry.chirp;
  endfunction

  always @(negedge core_clk) begin
    if (!core_rst_n) begin
      for (int c = 0; c < 4; c++) begin
        pending[c].delete();
        last_out_valid[c] = 1'b0;
        if (reset_checks_on && (out_tvalid[c] !== 1'b0 || out_tdata[c] !== '0))
          fail($sformatf("out%0d is not low during core reset (tvalid %b, tdata %h)", c, out_tvalid[c], out_tdata[c]));
      end
    end else begin
      for (int c = 0; c < 4; c++) begin
        if ($isunknown(out_tvalid[c]) || (out_tvalid[c] && $isunknown(out_tdata[c])))
          fail($sformatf("out%0d carries X after reset", c));
        else if (out_tvalid[c])
          output_beat(c, out_tdata[c], cycle + 1);
        if (pending[c].size() > 0 && cycle + 1 - pending[c][0].cycle > interval + LATENCY_MARGIN) begin
          if (echo_mode)
            fail($sformatf("out%0d gave nothing for the RX beat of cycle %0d", c, pending[c][0].cycle));
          else
            fail($sformatf("out%0d gave nothing for the RX beat of cycle %0d, expect.txt line %0d", c, pending[c][0].cycle, pending[c][0].line));
          void'(pending[c].pop_front());
        end
      end
    end
  end

  // bus monitor
  longint core_reset_count = 0;
  longint bus_reset_count = 0;
  bit bus_started = 1'b0;
  bit reset_checks_on = 1'b0;

  realtime core_fall_time = -1.0e30;

  always @(negedge core_rst_n) begin
    core_reset_count++;
    core_fall_time = $realtime;
  end
  always @(negedge hresetn) bus_reset_count++;

  // a reset after the rising edge that registers the last response can no longer change it,
  // so transfers judge core resets as seen at the last rising edge of hclk
  longint core_resets_sampled = 0;
  bit core_low_sampled = 1'b1;

  always @(posedge hclk) begin
    core_resets_sampled = core_reset_count;
    core_low_sampled = !core_rst_n;
  end

  always @(negedge hclk) begin
    if (!hresetn) begin
      if (reset_checks_on && (hreadyout !== 1'b1 || hresp !== 1'b0))
        fail($sformatf("during hresetn hreadyout is %b and hresp %b, expected 1 and 0", hreadyout, hresp));
    end else if (bus_started && $isunknown({hreadyout, hresp})) begin
      fail("hreadyout or hresp is X after reset");
    end
  end

  // bus master
  int bus_transfers = 0;
  event address_taken;

  task automatic bus_idle();
    hsel = 1'b0;
    htrans = HTRANS_IDLE;
  endtask

  // inputs change on the falling edge and responses are sampled there, so the completing
  // rising edge follows the return of this task by half a cycle
  task automatic bus_transfer(input logic [15:0] address, input bit write, input logic [31:0] wdata,
                              input logic [2:0] size, output bus_result_t result, output logic [31:0] rdata,
                              output bit core_overlap, output realtime address_time);
    longint resets_before;
    int cycles;
    bit error_first;
    result = BUS_LOST;
    rdata = '0;
    core_overlap = 1'b0;
    address_time = $realtime;
    @(negedge hclk);
    if (!hresetn)
      return;
    resets_before = core_reset_count;
    core_overlap = !core_rst_n;

    // address phase
    hsel = 1'b1;
    htrans = HTRANS_NONSEQ;
    haddr = address;
    hwrite = write;
    hsize = size;
    cycles = 0;
    while (hreadyout !== 1'b1) begin
      @(negedge hclk);
      cycles++;
      if (!hresetn) begin
        bus_idle();
        return;
      end
      if (cycles >= HANG_CYCLE_LIMIT) begin
        fail($sformatf("hreadyout stays low before the address phase of %h", address));
        bus_idle();
        return;
      end
    end
    address_time = $realtime;
    -> address_taken;

    // data phase
    @(negedge hclk);
    bus_idle();
    hwdata = wdata;
    cycles = 1;
    error_first = 1'b0;
    forever begin
      if (!hresetn) begin
        result = BUS_LOST;
        break;
      end
      if (core_low_sampled || core_resets_sampled != resets_before)
        core_overlap = 1'b1;
      if ($isunknown({hreadyout, hresp})) begin
        fail($sformatf("X response to the transfer at %h", address));
        result = BUS_LOST;
        break;
      end
      if (hreadyout) begin
        if (hresp) begin
          if (!error_first)
            fail($sformatf("ERROR to the transfer at %h without a first cycle with hreadyout low", address));
          result = BUS_ERROR;
        end else begin
          if (error_first)
            fail($sformatf("ERROR to the transfer at %h ends after one cycle", address));
          result = BUS_OKAY;
          rdata = hrdata;
          if (!write && $isunknown(hrdata))
            fail($sformatf("hrdata is X for the read of %h", address));
          if (cycles > OKAY_CYCLE_LIMIT)
            fail($sformatf("OKAY to the transfer at %h after %0d hclk cycles, limit %0d", address, cycles, OKAY_CYCLE_LIMIT));
        end
        break;
      end
      if (hresp) begin
        if (error_first)
          fail($sformatf("ERROR to the transfer at %h holds hreadyout low for two cycles", address));
        error_first = 1'b1;
      end else if (error_first) begin
        fail($sformatf("ERROR to the transfer at %h is withdrawn", address));
        error_first = 1'b0;
      end
      cycles++;
      if (cycles > HANG_CYCLE_LIMIT) begin
        fail($sformatf("transfer at %h not done after %0d hclk cycles", address, cycles));
        $finish;
      end
      @(negedge hclk);
    end
    bus_transfers++;
  endtask

  task automatic bus_write(input logic [15:0] address, input logic [31:0] data);
    bus_result_t result;
    logic [31:0] rdata;
    bit overlap;
    realtime when;
    bus_transfer(address, 1'b1, data, HSIZE_WORD, result, rdata, overlap, when);
    if (result != BUS_OKAY)
      fail($sformatf("write of %h to %h gets %s, expected OKAY", data, address, result.name()));
  endtask

  task automatic bus_read(input logic [15:0] address, output logic [31:0] data);
    bus_result_t result;
    bit overlap;
    realtime when;
    bus_transfer(address, 1'b0, '0, HSIZE_WORD, result, data, overlap, when);
    if (result != BUS_OKAY)
      fail($sformatf("read of %h gets %s, expected OKAY", address, result.name()));
  endtask

  task automatic bus_check(input logic [15:0] address, input logic [31:0] value, input logic [31:0] mask);
    logic [31:0] data;
    bus_read(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("read of %h gives %h, expected %h under mask %h", address, data, value, mask));
  endtask

  function automatic string direction(bit write);
    if (write)
      return "write";
    return "read";
  endfunction

  function automatic string reset_name(bit core);
    if (core)
      return "core_rst_n";
    return "hresetn";
  endfunction

  task automatic bus_refused(input logic [15:0] address, input bit write, input logic [2:0] size);
    bus_result_t result;
    logic [31:0] rdata;
    bit overlap;
    realtime when;
    bus_transfer(address, write, '0, size, result, rdata, overlap, when);
    if (result != BUS_ERROR)
      fail($sformatf("%s of %h with hsize %0d gets %s, expected ERROR", direction(write), address, size, result.name()));
  endtask

  function automatic logic [15:0] memory_address(int memory, int word, bit high);
    logic [15:0] base;
    base = (memory == TAP_MEMORY) ? 16'h1000 : 16'h2000 + 16'(memory) * 16'h0800;
    return base + 16'(word) * 16'd8 + (high ? 16'd4 : 16'd0);
  endfunction

  task automatic memory_write(int memory, int word, logic [47:0] value);
    bus_write(memory_address(memory, word, 1'b0), {8'h00, value[23:0]});
    bus_write(memory_address(memory, word, 1'b1), {8'h00, value[47:24]});
  endtask

  function automatic bit sign_extended(logic [31:0] data);
    return data[31:24] === {8{data[23]}};
  endfunction

  task automatic memory_read(int memory, int word, output logic [47:0] value);
    logic [31:0] low;
    logic [31:0] high;
    bus_read(memory_address(memory, word, 1'b0), low);
    bus_read(memory_address(memory, word, 1'b1), high);
    if (!sign_extended(low) || !sign_extended(high))
      fail($sformatf("memory %0d word %0d reads %h and %h, not sign-extended", memory, word, low, high));
    value = {high[23:0], low[23:0]};
  endtask

  // vector files
  stimulus_t stimulus [$];
  string phase_names [$];
  int history_memory [$];
  int history_word [$];
  int history_first [$];
  int history_count [$];
  logic [47:0] history_values [$];

  function automatic word_list_t split(string line);
    word_list_t words;
    int start = -1;
    for (int i = 0; i <= line.len(); i++) begin
      byte character = (i < line.len()) ? line.getc(i) : 8'h20;
      bit blank = character == 8'h20 || character == 8'h09 || character == 8'h0A || character == 8'h0D;
      if (blank && start >= 0) begin
        words.push_back(line.substr(start, i - 1));
        start = -1;
      end else if (!blank && start < 0) begin
        start = i;
      end
    end
    return words;
  endfunction

  function automatic bit parse_hex(string text, int digits, output logic [63:0] value);
    value = '0;
    if (text.len() == 0 || text.len() > digits)
      return 1'b0;
    for (int i = 0; i < text.len(); i++) begin
      byte character = text.getc(i);
      logic [3:0] digit;
      if (character >= "0" && character <= "9")
        digit = 4'(character - "0");
      else if (character >= "a" && character <= "f")
        digit = 4'(character - "a" + 10);
      else if (character >= "A" && character <= "F")
        digit = 4'(character - "A" + 10);
      else
        return 1'b0;
      value = {value[59:0], digit};
    end
    return 1'b1;
  endfunction

  function automatic bit parse_decimal(string text, output int value);
    value = 0;
    if (text.len() == 0 || text.len() > 9)
      return 1'b0;
    for (int i = 0; i < text.len(); i++) begin
      byte character = text.getc(i);
      if (character < "0" || character > "9")
        return 1'b0;
      value = value * 10 + int'(character - "0");
    end
    return 1'b1;
  endfunction

  function automatic bit parse_stimulus_line(word_list_t words, int number, output stimulus_t entry);
    logic [63:0] value [8];
    bit good = 1'b1;
    int count;
    entry = '0;
    entry.line = number;
    entry.kind = words[0].getc(0);
    if (words[0].len() != 1)
      return 1'b0;
    case (entry.kind)
      "I": begin
        good = words.size() == 2 && parse_decimal(words[1], count);
        entry.count = count;
      end
      "C": begin
        good = words.size() == 9;
        for (int i = 0; i < 8 && good; i++)
          good = parse_hex(words[i + 1], i < 2 || i == 3 ? 1 : 8, value[i]);
        good = good && value[0] <= 1 && value[1] <= 7;
        entry.replica_valid = value[0][0];
        entry.replica_user = value[1][2:0];
        entry.replica_data = value[2][31:0];
        entry.rx_valid = value[3][3:0];
        for (int c = 0; c < 4; c++)
          entry.rx_data[32 * c +: 32] = value[c + 4][31:0];
      end
      "W", "H", "R": begin
        good = words.size() == (entry.kind == "R" ? 4 : 3);
        for (int i = 0; i < words.size() - 1 && good; i++)
          good = parse_hex(words[i + 1], 8, value[i]);
        good = good && value[0] <= 64'hFFFF;
        entry.address = value[0][15:0];
        entry.write = entry.kind != "R";
        entry.data = value[1][31:0];
        entry.mask = entry.kind == "R" ? value[2][31:0] : '1;
      end
      "E": begin
        good = words.size() == 3 && parse_hex(words[1], 8, value[0]) && parse_hex(words[2], 1, value[1]);
        good = good && value[0] <= 64'hFFFF && value[1] <= 1;
        entry.address = value[0][15:0];
        entry.write = value[1][0];
      end
      "F": begin
        good = words.size() == 5;
        for (int i = 0; i < 4 && good; i++)
          good = parse_hex(words[i + 1], 8, value[i]);
        good = good && value[0] <= 64'hFFFF;
        entry.address = value[0][15:0];
        entry.data = value[1][31:0];
        entry.alternative = value[2][31:0];
        entry.mask = value[3][31:0];
      end
      "X": begin
        good = words.size() == 4 && parse_decimal(words[1], count) && count > 0;
        good = good && parse_hex(words[2], 8, value[0]) && parse_hex(words[3], 1, value[1]);
        good = good && value[0] <= 64'hFFFF && value[1] <= 1;
        entry.count = count;
        entry.address = value[0][15:0];
        entry.write = value[1][0];
      end
      "M": begin
        good = words.size() == 4;
        for (int i = 0; i < 3 && good; i++)
          good = parse_hex(words[i + 1], 8, value[i]);
        good = good && value[0] <= 64'hFFFF;
        entry.address = value[0][15:0];
        entry.data = value[1][31:0];
        entry.mask = value[2][31:0];
      end
      "P": begin
        good = words.size() == 3 && parse_hex(words[1], 1, value[0]) && parse_decimal(words[2], count);
        entry.mask = value[0][31:0];
        entry.count = count;
      end
      "B": good = words.size() == 1;
      "N": begin
        string name = "";
        for (int i = 1; i < words.size(); i++)
          name = i > 1 ? {name, " ", words[i]} : words[i];
        entry.count = phase_names.size();
        phase_names.push_back(name);
      end
      default: good = 1'b0;
    endcase
    return good;
  endfunction

  function automatic bit load_stimulus(string path);
    int file;
    int number = 0;
    string line;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return 1'b0;
    end
    stimulus.delete();
    phase_names.delete();
    while ($fgets(line, file) > 0) begin
      word_list_t words;
      stimulus_t entry;
      number++;
      words = split(line);
      if (words.size() == 0 || words[0].getc(0) == "#")
        continue;
      if (!parse_stimulus_line(words, number, entry)) begin
        fail($sformatf("%s line %0d is malformed: %s", path, number, line));
        $fclose(file);
        return 1'b0;
      end
      stimulus.push_back(entry);
    end
    $fclose(file);
    if (stimulus.size() == 0) begin
      fail($sformatf("%s holds no events", path));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit load_expected(string path);
    int file;
    int number = 0;
    string line;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return 1'b0;
    end
    for (int c = 0; c < 4; c++)
      expected[c].delete();
    while ($fgets(line, file) > 0) begin
      word_list_t words;
      expected_t entry;
      logic [63:0] value [3];
      int channel;
      bit good;
      number++;
      words = split(line);
      if (words.size() == 0 || words[0].getc(0) == "#")
        continue;
      entry = '0;
      entry.line = number;
      good = words.size() >= 2 && parse_decimal(words[1], channel) && channel < 4;
      if (good && words[0] == "D") begin
        good = words.size() == 2;
        entry.drop = 1'b1;
      end else if (good && words[0] == "O") begin
        good = words.size() == 3 || words.size() == 4;
        for (int i = 2; i < words.size() && good; i++)
          good = parse_hex(words[i], 8, value[i - 2]);
        entry.data = value[0][31:0];
        entry.has_alt = words.size() == 4;
        entry.alt = value[1][31:0];
      end else if (good && words[0] == "F") begin
        good = words.size() == 4 && parse_hex(words[2], 8, value[0]) && parse_hex(words[3], 8, value[1]);
        entry.free = 1'b1;
        entry.data = value[0][31:0];
        entry.alt = value[1][31:0];
      end else begin
        good = 1'b0;
      end
      if (!good) begin
        fail($sformatf("%s line %0d is malformed: %s", path, number, line));
        $fclose(file);
        return 1'b0;
      end
      expected[channel].push_back(entry);
    end
    $fclose(file);
    return 1'b1;
  endfunction

  function automatic bit load_history(string path);
    int file;
    int number = 0;
    string line;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return 1'b0;
    end
    history_memory.delete();
    history_word.delete();
    history_first.delete();
    history_count.delete();
    history_values.delete();
    while ($fgets(line, file) > 0) begin
      word_list_t words;
      logic [63:0] value;
      int memory;
      int word;
      bit good;
      number++;
      words = split(line);
      if (words.size() == 0 || words[0].getc(0) == "#")
        continue;
      good = words.size() >= 4 && words[0] == "H" && parse_decimal(words[1], memory) && parse_decimal(words[2], word);
      good = good && memory <= TAP_MEMORY && word < 256;
      history_first.push_back(history_values.size());
      for (int i = 3; i < words.size() && good; i++) begin
        good = parse_hex(words[i], 12, value);
        history_values.push_back(value[47:0]);
      end
      if (!good) begin
        fail($sformatf("%s line %0d is malformed: %s", path, number, line));
        $fclose(file);
        return 1'b0;
      end
      history_memory.push_back(memory);
      history_word.push_back(word);
      history_count.push_back(words.size() - 3);
    end
    $fclose(file);
    if (history_memory.size() == 0) begin
      fail($sformatf("%s lists no word", path));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // stream driver
  task automatic drive_idle();
    @(negedge core_clk);
    rep_tvalid = 1'b0;
    rx_tvalid = '0;
  endtask

  task automatic drive_beats(stimulus_t entry);
    @(negedge core_clk);
    rep_tvalid = entry.replica_valid;
    rep_tuser = entry.replica_user;
    rep_tdata = entry.replica_data;
    rx_tvalid = entry.rx_valid;
    for (int c = 0; c < 4; c++)
      rx_tdata[c] = entry.rx_data[32 * c +: 32];
  endtask

  // background readback
  bit readback_run = 1'b0;
  bit readback_busy = 1'b0;
  int readback_pairs = 0;

  task automatic readback_word(int index);
    logic [47:0] value;
    bit found = 1'b0;
    string listed = "";
    memory_read(history_memory[index], history_word[index], value);
    for (int i = 0; i < history_count[index]; i++) begin
      if (history_values[history_first[index] + i] === value)
        found = 1'b1;
      listed = {listed, $sformatf(" %h", history_values[history_first[index] + i])};
    end
    if (!found)
      fail($sformatf("memory %0d word %0d reads back %h, history lists%s", history_memory[index], history_word[index], value, listed));
    readback_pairs++;
  endtask

  task automatic readback_loop();
    forever begin
      wait (readback_run);
      readback_busy = 1'b1;
      while (readback_run) begin
        for (int i = 0; i < history_memory.size() && readback_run; i++)
          readback_word(i);
      end
      readback_busy = 1'b0;
    end
  endtask

  task automatic readback_stop();
    readback_run = 1'b0;
    wait (!readback_busy);
  endtask

  // vector runs
  task automatic drain_streams();
    repeat (interval + LATENCY_MARGIN + 4)
      drive_idle();
    for (int c = 0; c < 4; c++) begin
      if (pending[c].size() != 0)
        fail($sformatf("out%0d still owes %0d beats at the end", c, pending[c].size()));
      if (expected[c].size() != 0)
        fail($sformatf("channel %0d: %0d lines of expect.txt left over, first at line %0d", c, expected[c].size(), expected[c][0].line));
    end
  endtask

  bit readback_started = 1'b0;

  task automatic run_vectors(string name);
    string folder;
    bit readback_needed = 1'b0;
    longint stream_cycles = 0;
    int bus_lines = 0;
    folder = $sformatf("tests/cases/l%0d/%s", lanes, name);
    if (!load_stimulus({folder, "/stim.txt"}))
      return;
    if (!load_expected({folder, "/expect.txt"}))
      return;
    foreach (stimulus[i]) begin
      case (stimulus[i].kind)
        "B": readback_needed = 1'b1;
        "I": stream_cycles += stimulus[i].count;
        "C": stream_cycles++;
        "W", "H", "R", "E", "M", "F": bus_lines++;
        "X": begin
          stream_cycles += stimulus[i].count;
          bus_lines++;
        end
        default: ;
      endcase
    end
    if (readback_needed && !load_history({folder, "/history.txt"}))
      return;
    note($sformatf("%s: %0d events, %0d stream cycles, %0d bus lines", folder, stimulus.size(), stream_cycles, bus_lines));
    watchdog_deadline = $realtime + 2.0 * (real'(stream_cycles) * core_period + real'(bus_lines) * 500.0) + 200000.0;

    race_outcome = -1;
    if (!readback_started) begin
      readback_started = 1'b1;
      fork
        readback_loop();
      join_none
    end

    foreach (stimulus[i]) begin
      stimulus_t entry = stimulus[i];
      case (entry.kind)
        "I": begin
          repeat (entry.count)
            drive_idle();
        end
        "C": drive_beats(entry);
        "W", "H", "R", "E": begin
          bus_result_t result;
          logic [31:0] rdata;
          bit overlap;
          realtime when;
          drive_idle();
          readback_stop();
          bus_transfer(entry.address, entry.write, entry.data, HSIZE_WORD, result, rdata, overlap, when);
          if (entry.kind == "E" && result != BUS_ERROR)
            fail($sformatf("stim.txt line %0d: transfer at %h gets %s, expected ERROR", entry.line, entry.address, result.name()));
          if (entry.kind != "E" && result != BUS_OKAY)
            fail($sformatf("stim.txt line %0d: transfer at %h gets %s, expected OKAY", entry.line, entry.address, result.name()));
          if (entry.kind == "R" && result == BUS_OKAY && (rdata & entry.mask) !== entry.data)
            fail($sformatf("stim.txt line %0d: read of %h gives %h, expected %h under mask %h", entry.line, entry.address, rdata, entry.data, entry.mask));
        end
        "M": begin
          bus_result_t result;
          logic [31:0] rdata;
          bit overlap;
          realtime when;
          drive_idle();
          readback_stop();
          bus_transfer(entry.address, 1'b0, '0, HSIZE_WORD, result, rdata, overlap, when);
          if (result != BUS_OKAY)
            fail($sformatf("stim.txt line %0d: read of %h gets %s, expected OKAY", entry.line, entry.address, result.name()));
          else if (signed'(rdata) < signed'(entry.data) || signed'(rdata) > signed'(entry.mask))
            fail($sformatf("stim.txt line %0d: read of %h gives %0d, outside %0d to %0d", entry.line, entry.address, signed'(rdata), signed'(entry.data), signed'(entry.mask)));
        end
        "F": begin
          bus_result_t result;
          logic [31:0] rdata;
          bit overlap;
          realtime when;
          int seen;
          drive_idle();
          readback_stop();
          bus_transfer(entry.address, 1'b0, '0, HSIZE_WORD, result, rdata, overlap, when);
          seen = (rdata & entry.mask) === entry.data ? 0 : (rdata & entry.mask) === entry.alternative ? 1 : -1;
          if (result != BUS_OKAY)
            fail($sformatf("stim.txt line %0d: read of %h gets %s, expected OKAY", entry.line, entry.address, result.name()));
          else if (seen < 0)
            fail($sformatf("stim.txt line %0d: read of %h gives %h, expected %h (write first) or %h (update first)",
                           entry.line, entry.address, rdata, entry.data, entry.alternative));
          else if (race_outcome < 0) begin
            race_outcome = seen;
            note($sformatf("raced write read back as outcome %0d at stim.txt line %0d", seen, entry.line));
          end else if (seen != race_outcome) begin
            fail($sformatf("stim.txt line %0d: read of %h gives %h, the value of outcome %0d after outcome %0d was read",
                           entry.line, entry.address, rdata, seen, race_outcome));
          end
        end
        "X": core_reset_line(entry);
        "P": begin
          // the beats of the last set are monitored on the next rising edge
          @(posedge core_clk);
          if (power_window < WINDOW_COUNT) begin
            window_mask[power_window] = entry.mask[3:0];
            window_limit[power_window] = entry.count;
          end
          power_window++;
        end
        "B": readback_run = 1'b1;
        "N": note($sformatf("phase %s", phase_names[entry.count]));
        default: ;
      endcase
    end
    drive_idle();
    readback_stop();
    drain_streams();
    note($sformatf("%0d background readback pairs", readback_pairs));
    check_power_windows();
  endtask

  // core_rst_n falls at the edge that would drive the next stream cycle and stays low for the
  // given cycles; the release comes 2.1 ns after a rising edge of hclk, so that the access has
  // its address phase on the first rising edge after it
  task automatic core_reset_line(stimulus_t entry);
    bus_result_t result;
    logic [31:0] rdata;
    bit overlap;
    realtime when;
    realtime release_time;
    readback_stop();
    @(negedge core_clk);
    rep_tvalid = 1'b0;
    rx_tvalid = '0;
    core_rst_n = 1'b0;
    repeat (entry.count - 1)
      drive_idle();
    @(posedge hclk);
    #2.1;
    core_rst_n = 1'b1;
    release_time = $realtime;
    bus_transfer(entry.address, entry.write, entry.write ? 32'h0000_00A5 : '0, HSIZE_WORD, result, rdata, overlap, when);
    if (result != BUS_ERROR)
      fail($sformatf("stim.txt line %0d: %s of %h in the first hclk cycle after the core_rst_n release gets %s, expected ERROR",
                     entry.line, direction(entry.write), entry.address, result.name()));
    do begin
      bus_transfer(ADDRESS_ID, 1'b0, '0, HSIZE_WORD, result, rdata, overlap, when);
      if (result != BUS_OKAY && $realtime - release_time > SETTLE_CYCLE_LIMIT * 10.0) begin
        fail($sformatf("stim.txt line %0d: transfers still get ERROR %0d hclk cycles after the release", entry.line, SETTLE_CYCLE_LIMIT));
        break;
      end
    end while (result != BUS_OKAY);
    if (result == BUS_OKAY && rdata !== {16'h05C1, 8'h01, 8'(lanes)})
      fail($sformatf("stim.txt line %0d: ID reads %h after the release", entry.line, rdata));
  endtask

  function automatic real decibel(real power);
    return 10.0 * $log10(power / 1073741824.0 + 1.0e-12);
  endfunction

  // mean power per part in LSB squared, printed in dB of a full-scale part
  function automatic void check_power_windows();
    if (power_window > WINDOW_COUNT)
      fail($sformatf("%0d power windows, at most %0d", power_window, WINDOW_COUNT));
    for (int w = 0; w < power_window && w < WINDOW_COUNT; w++) begin
      string text = "";
      for (int c = 0; c < 4; c++) begin
        real mean = window_count[w][c] == 0 ? 0.0 : window_power[w][c] / (2.0 * window_count[w][c]);
        text = {text, $sformatf(" %0.1f", decibel(mean))};
        if (window_mask[w][c] && window_count[w][c] == 0)
          fail($sformatf("power window %0d has no output of channel %0d", w, c));
        else if (window_mask[w][c] && mean > real'(window_limit[w]))
          fail($sformatf("power window %0d: channel %0d gives %0.0f LSB^2 per part, limit %0d", w, c, mean, window_limit[w]));
      end
      if (window_mask[w] == 0)
        text = {text, " (not judged)"};
      note($sformatf("power window %0d, channels 0 to 3 in dB:%s", w, text));
    end
  endfunction

  // resets run: generated traffic whose outputs equal the RX samples
  bit stream_run = 1'b0;
  bit stream_paused = 1'b1;
  int chirp_request = -1;
  int chirp_gap = CHIRP_GAP;
  longint last_chirp_cycle = -1000;
  event chirp_sent;
  int rx_offset [4];
  bit stream_quiet = 1'b0;
  int chirp_set = 0;
  event set_driven;

  function automatic logic [15:0] random_sample_part();
    case ($urandom_range(7))
      0: return 16'h8000;
      1: return 16'h7FFF;
      default: return 16'($urandom);
    endcase
  endfunction

  // spillover traffic: replica parts within half scale, and RX samples made from them by a
  // path of known taps
  bit spill_mode = 1'b0;
  int spill_delay = 3;
  logic signed [15:0] spill_i [4][8];
  logic signed [15:0] spill_q [4][8];
  logic [31:0] replica_history [$];

  always @(negedge core_rst_n)
    replica_history.delete();

  function automatic logic [15:0] half_scale_part();
    return 16'(int'($urandom_range(32767)) - 16384);
  endfunction

  function automatic logic [15:0] narrow_sample(longint value, int noise);
    longint rounded = ((value + 64'sd8192) >>> 14) + longint'(noise);
    if (rounded > 32767)
      return 16'h7FFF;
    if (rounded < -32768)
      return 16'h8000;
    return 16'(rounded);
  endfunction

  function automatic logic [31:0] spillover(int channel);
    longint sum_i = 0;
    longint sum_q = 0;
    int newest = replica_history.size() - 1;
    for (int i = 0; i < 8; i++) begin
      int k = newest - spill_delay - i;
      if (k >= 0) begin
        longint x_i = longint'(signed'(replica_history[k][15:0]));
        longint x_q = longint'(signed'(replica_history[k][31:16]));
        sum_i += longint'(spill_i[channel][i]) * x_i - longint'(spill_q[channel][i]) * x_q;
        sum_q += longint'(spill_i[channel][i]) * x_q + longint'(spill_q[channel][i]) * x_i;
      end
    end
    return {narrow_sample(sum_q, int'($urandom_range(6)) - 3), narrow_sample(sum_i, int'($urandom_range(6)) - 3)};
  endfunction

  // quiet sets carry every RX beat with zero samples, so that adaptation sees a zero error
  task automatic stream_set();
    for (int t = 0; t < interval; t++) begin
      @(negedge core_clk);
      rep_tvalid = t == 0;
      rep_tuser = '0;
      if (t == 0) begin
        rep_tdata = spill_mode ? {half_scale_part(), half_scale_part()} : $urandom;
        if (core_rst_n)
          replica_history.push_back(rep_tdata);
        -> set_driven;
      end
      for (int c = 0; c < 4; c++) begin
        rx_tvalid[c] = rx_offset[c] == t && (stream_quiet || $urandom_range(7) != 0);
        if (rx_tvalid[c] && spill_mode)
          rx_tdata[c] = spillover(c);
        else if (rx_tvalid[c])
          rx_tdata[c] = stream_quiet ? '0 : {random_sample_part(), random_sample_part()};
      end
    end
    chirp_set++;
  endtask

  task automatic stream_generator();
    forever begin
      if (!stream_run) begin
        stream_paused = 1'b1;
        drive_idle();
        continue;
      end

      // one idle interval before a restart keeps each stream to a beat every T cycles
      if (stream_paused) begin
        repeat (interval)
          drive_idle();
        for (int c = 0; c < 4; c++)
          rx_offset[c] = $urandom_range(interval - 1);
        stream_paused = 1'b0;
      end

      if (chirp_request >= 0) begin
        while (cycle - last_chirp_cycle < CHIRP_GAP)
          stream_set();
        @(negedge core_clk);
        rep_tvalid = 1'b1;
        rep_tuser = {2'(chirp_request), 1'b1};
        rep_tdata = $urandom;
        rx_tvalid = '0;
        last_chirp_cycle = cycle + 1;
        chirp_set = 0;
        chirp_request = -1;
        -> chirp_sent;
        repeat (chirp_gap - 1)
          drive_idle();
      end
      stream_set();
    end
  endtask

  task automatic stream_stop();
    stream_run = 1'b0;
    wait (stream_paused);
  endtask

  task automatic stream_sets(int count);
    repeat (count * interval)
      @(negedge core_clk);
  endtask

  // register and scratch models
  logic [31:0] identity;
  logic [31:0] ctrl_model = '0;
  logic [31:0] delay_model = '0;
  logic [31:0] updates_model = '0;
  bit updates_known = 1'b1;
  bit early_model = 1'b0;
  int profile_model = 0;
  int profile_before = 0;
  int scratch_memory [$];
  int scratch_word [$];
  logic [47:0] scratch_values [16][$];

  bit bus_settling = 1'b0;
  realtime bus_release_time = 0.0;

  function automatic void core_reset_model();
    ctrl_model = '0;
    delay_model = '0;
    updates_model = '0;
    updates_known = 1'b1;
    early_model = 1'b0;
    profile_model = 0;
    profile_before = 0;
    bus_settling = 1'b1;
    bus_release_time = 1.0e30;
  endfunction

  // a core reset that falls within two hclk cycles of the edge that registers the response
  // may leave it OKAY, since the core side had already carried the transfer out
  function automatic bit late_core_reset();
    return $realtime - core_fall_time <= 25.0;
  endfunction

  function automatic bit judged(bus_result_t result, bit core_overlap, realtime address_time, string what);
    case (result)
      BUS_OKAY: begin
        if (core_overlap && !late_core_reset())
          fail($sformatf("%s gets OKAY although core_rst_n was low during it", what));
        if (address_time > bus_release_time)
          bus_settling = 1'b0;
        return !core_overlap;
      end
      BUS_ERROR: begin
        if (!core_overlap && !bus_settling)
          fail($sformatf("%s gets ERROR with both domains running", what));
        return 1'b0;
      end
      default: return 1'b0;
    endcase
  endfunction

  function automatic bit scratch_allows(int index, logic [47:0] value);
    foreach (scratch_values[index][i])
      if (scratch_values[index][i] === value)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic string scratch_listed(int index);
    string listed = "";
    foreach (scratch_values[index][i])
      listed = {listed, $sformatf(" %h", scratch_values[index][i])};
    return listed;
  endfunction

  function automatic logic [31:0] status_expected();
    return {26'd0, 2'(profile_model), 3'd0, early_model};
  endfunction

  task automatic check_scratch(int index);
    logic [47:0] value;
    memory_read(scratch_memory[index], scratch_word[index], value);
    if (!scratch_allows(index, value))
      fail($sformatf("memory %0d word %0d holds %h, expected one of%s", scratch_memory[index], scratch_word[index], value, scratch_listed(index)));
    scratch_values[index].delete();
    scratch_values[index].push_back(value);
  endtask

  // STATUS[1] has no timing given for its edges and is left out, and the profile field may
  // still show the old chirp's profile before the swap
  task automatic check_registers();
    logic [31:0] data;
    bit profile_seen;
    bus_check(ADDRESS_ID, identity, '1);
    bus_check(ADDRESS_CTRL, ctrl_model, '1);
    bus_check(ADDRESS_DELAY, delay_model, '1);
    if (updates_known)
      bus_check(ADDRESS_UPDATES, updates_model, '1);
    bus_read(ADDRESS_STATUS, data);
    profile_seen = data[5:4] == 2'(profile_model);
    if (cycle - last_chirp_cycle <= CHIRP_GAP && data[5:4] == 2'(profile_before))
      profile_seen = 1'b1;
    if ((data & 32'hFFFF_FFCD) !== {31'd0, early_model} || !profile_seen)
      fail($sformatf("STATUS reads %h, expected %h with bit 1 free", data, status_expected()));
  endtask

  // traffic that keeps the bus busy while the resets land
  bit traffic_run = 1'b0;
  bit traffic_busy = 1'b0;
  int traffic_transfers = 0;

  task automatic traffic_step();
    bus_result_t result;
    logic [31:0] data;
    logic [31:0] low;
    bit overlap;
    realtime when;
    longint resets_before;
    int index;
    logic [47:0] fresh;
    if (!hresetn) begin
      @(negedge hclk);
      return;
    end
    index = $urandom_range(scratch_memory.size() - 1);
    resets_before = core_reset_count + bus_reset_count;
    case ($urandom_range(2))
      0: begin
        fresh = {$urandom, $urandom};
        bus_transfer(memory_address(scratch_memory[index], scratch_word[index], 1'b0), 1'b1, {8'h00, fresh[23:0]}, HSIZE_WORD, result, data, overlap, when);
        if (!judged(result, overlap, when, "traffic write of I") || core_reset_count + bus_reset_count != resets_before)
          return;
        bus_transfer(memory_address(scratch_memory[index], scratch_word[index], 1'b1), 1'b1, {8'h00, fresh[47:24]}, HSIZE_WORD, result, data, overlap, when);
        // a write cut by a reset may or may not have reached the memory
        if (judged(result, overlap, when, "traffic write of Q"))
          scratch_values[index].delete();
        scratch_values[index].push_back(fresh);
      end
      1: begin
        bus_transfer(memory_address(scratch_memory[index], scratch_word[index], 1'b0), 1'b0, '0, HSIZE_WORD, result, low, overlap, when);
        if (!judged(result, overlap, when, "traffic read of I") || core_reset_count + bus_reset_count != resets_before)
          return;
        bus_transfer(memory_address(scratch_memory[index], scratch_word[index], 1'b1), 1'b0, '0, HSIZE_WORD, result, data, overlap, when);
        if (!judged(result, overlap, when, "traffic read of Q") || core_reset_count + bus_reset_count != resets_before)
          return;
        if (!sign_extended(low) || !sign_extended(data) || !scratch_allows(index, {data[23:0], low[23:0]}))
          fail($sformatf("traffic reads %h %h from memory %0d word %0d, expected one of%s", data, low, scratch_memory[index], scratch_word[index], scratch_listed(index)));
      end
      default: begin
        logic [15:0] address;
        logic [31:0] value;
        case ($urandom_range(3))
          0: begin
            address = ADDRESS_ID;
            value = identity;
          end
          1: begin
            address = ADDRESS_CTRL;
            value = ctrl_model;
          end
          2: begin
            address = ADDRESS_DELAY;
            value = delay_model;
          end
          default: begin
            address = ADDRESS_UPDATES;
            value = updates_model;
          end
        endcase
        bus_transfer(address, 1'b0, '0, HSIZE_WORD, result, data, overlap, when);
        if (address == ADDRESS_UPDATES && !updates_known)
          value = data;
        if (judged(result, overlap, when, $sformatf("traffic read of %h", address)) && core_reset_count + bus_reset_count == resets_before && data !== value)
          fail($sformatf("traffic read of %h gives %h, expected %h", address, data, value));
      end
    endcase
    traffic_transfers++;
  endtask

  task automatic traffic_loop();
    forever begin
      wait (traffic_run);
      traffic_busy = 1'b1;
      while (traffic_run)
        traffic_step();
      traffic_busy = 1'b0;
    end
  endtask

  task automatic traffic_stop();
    traffic_run = 1'b0;
    wait (!traffic_busy);
  endtask

  task automatic set_channels(logic [3:0] enables, logic [3:0] adapt, logic [3:0] forget_shift);
    stream_stop();
    ctrl_model = {20'd0, forget_shift, adapt, enables};
    if (adapt != 0)
      updates_known = 1'b0;
    bus_write(ADDRESS_CTRL, ctrl_model);
    echo_pending_enables = enables;
    stream_run = 1'b1;
  endtask

  task automatic request_chirp(int profile, int gap);
    chirp_gap = gap;
    chirp_request = profile;
    @(chirp_sent);
    profile_before = profile_model;
    profile_model = profile;
  endtask

  // release 2.1 ns after a rising edge of hclk, so that the access below has its address
  // phase on the very first rising edge after the release
  task automatic release_and_probe(bit core, bit read_first);
    bus_result_t result;
    logic [31:0] data;
    bit overlap;
    realtime when;
    logic [31:0] delay_probe;
    @(posedge hclk);
    #2.1;
    if (core)
      core_rst_n = 1'b1;
    else
      hresetn = 1'b1;
    bus_release_time = $realtime;
    delay_probe = {24'd0, delay_model[7:0] ^ 8'h5A};
    for (int i = 0; i < 2; i++) begin
      bit write = read_first ? i == 1 : i == 0;
      bus_transfer(ADDRESS_DELAY, write, delay_probe, HSIZE_WORD, result, data, overlap, when);
      if (i == 0 && result != BUS_ERROR)
        fail($sformatf("%s of DELAY in the first hclk cycle after the %s release gets %s, expected ERROR", direction(write), reset_name(core), result.name()));
      if (i == 1 && judged(result, overlap, when, "second access after the release")) begin
        if (write)
          delay_model = delay_probe;
        else if (data !== delay_model)
          fail($sformatf("read of DELAY just after the release gives %h, expected %h", data, delay_model));
      end
    end
  endtask

  task automatic wait_bus_ready();
    bus_result_t result;
    logic [31:0] data;
    bit overlap;
    realtime when;
    while (bus_settling) begin
      bus_transfer(ADDRESS_ID, 1'b0, '0, HSIZE_WORD, result, data, overlap, when);
      if (judged(result, overlap, when, "read of ID after a release") && data !== identity)
        fail($sformatf("read of ID after a release gives %h", data));
      if (bus_settling && $realtime - bus_release_time > SETTLE_CYCLE_LIMIT * 10.0) begin
        fail($sformatf("transfers still get ERROR %0d hclk cycles after the release", SETTLE_CYCLE_LIMIT));
        bus_settling = 1'b0;
      end
    end
  endtask

  task automatic resets_setup();
    logic [31:0] data;
    identity = {16'h05C1, 8'h01, 8'(lanes)};

    // zero taps for profiles 0 and 1, and a zero matrix for profile 0, so that every update
    // computes a zero gain and writes zeros back
    for (int word = 0; word < 64; word++)
      memory_write(TAP_MEMORY, word, '0);
    for (int memory = 0; memory < 4; memory++)
      for (int word = 0; word < 36; word++)
        memory_write(memory, word, '0);

    // scratch words outside every profile
    scratch_memory.delete();
    scratch_word.delete();
    for (int i = 0; i < 4; i++) begin
      scratch_memory.push_back(TAP_MEMORY);
      scratch_word.push_back(128 + 37 * i);
    end
    for (int memory = 0; memory < 4; memory++) begin
      scratch_memory.push_back(memory);
      scratch_word.push_back(36 + 9 * memory);
      scratch_memory.push_back(memory);
      scratch_word.push_back(255 - memory);
    end
    foreach (scratch_memory[i]) begin
      logic [47:0] value = {$urandom, $urandom};
      memory_write(scratch_memory[i], scratch_word[i], value);
      scratch_values[i].delete();
      scratch_values[i].push_back(value);
    end
    foreach (scratch_memory[i])
      check_scratch(i);

    // register fields
    bus_write(ADDRESS_CTRL, '1);
    bus_check(ADDRESS_CTRL, 32'h0000_0FFF, '1);
    bus_write(ADDRESS_CTRL, '0);
    bus_write(ADDRESS_DELAY, '1);
    bus_check(ADDRESS_DELAY, 32'h0000_00FF, '1);
    delay_model = 32'h0000_0017;
    bus_write(ADDRESS_DELAY, delay_model);
    bus_write(ADDRESS_STATUS, 32'hFFFF_FFFE);
    bus_check(ADDRESS_STATUS, '0, 32'hFFFF_FFFD);
    check_registers();

    // refused transfers change nothing
    bus_refused(ADDRESS_ID, 1'b1, HSIZE_WORD);
    bus_refused(ADDRESS_UPDATES, 1'b1, HSIZE_WORD);
    bus_refused(16'h0014, 1'b0, HSIZE_WORD);
    bus_refused(16'h0014, 1'b1, HSIZE_WORD);
    bus_refused(16'h0FFC, 1'b0, HSIZE_WORD);
    bus_refused(16'h4000, 1'b0, HSIZE_WORD);
    bus_refused(16'hFFFC, 1'b1, HSIZE_WORD);
    bus_refused(ADDRESS_DELAY + 16'd2, 1'b1, HSIZE_WORD);
    bus_refused(ADDRESS_DELAY, 1'b1, 3'd0);
    bus_refused(ADDRESS_DELAY, 1'b1, 3'd1);
    bus_refused(ADDRESS_CTRL, 1'b0, 3'd3);
    bus_refused(memory_address(scratch_memory[0], scratch_word[0], 1'b1) + 16'd1, 1'b0, HSIZE_WORD);
    bus_refused(memory_address(scratch_memory[4], scratch_word[4], 1'b0), 1'b1, 3'd1);
    check_registers();
    check_scratch(0);
    check_scratch(4);

    // an idle transfer to the slave gets OKAY at once
    @(negedge hclk);
    hsel = 1'b1;
    htrans = HTRANS_IDLE;
    @(negedge hclk);
    bus_idle();
    if (hreadyout !== 1'b1 || hresp !== 1'b0)
      fail("an IDLE transfer gets no zero-wait OKAY");
    bus_read(ADDRESS_STATUS, data);
  endtask

  task automatic check_zero_profile(int memory);
    logic [47:0] value;
    int words = memory == TAP_MEMORY ? 32 : 36;
    for (int word = 0; word < words; word++) begin
      memory_read(memory, word, value);
      if (value !== '0)
        fail($sformatf("memory %0d word %0d holds %h after updates with a zero error", memory, word, value));
    end
  endtask

  task automatic core_reset_in_traffic(bit read_first);
    note("core_rst_n alone in mid-traffic");
    traffic_run = 1'b1;
    #($urandom_range(300, 900) * 1.0 + 0.613);
    core_rst_n = 1'b0;
    core_reset_model();
    repeat ($urandom_range(6, 12))
      @(posedge core_clk);
    #1.7;
    traffic_stop();
    release_and_probe(1'b1, read_first);
    wait_bus_ready();
    check_registers();
    foreach (scratch_memory[i])
      check_scratch(i);
    set_channels(4'hF, 4'h0, 4'h3);
    traffic_run = 1'b1;
    stream_sets(12);
    traffic_stop();
  endtask

  task automatic bus_reset_in_traffic(bit read_first);
    note("hresetn alone in mid-traffic");
    traffic_run = 1'b1;
    #($urandom_range(300, 900) * 1.0 + 0.377);
    hresetn = 1'b0;
    bus_settling = 1'b1;
    bus_release_time = 1.0e30;
    repeat ($urandom_range(2, 5))
      @(posedge hclk);
    traffic_stop();
    release_and_probe(1'b0, read_first);
    wait_bus_ready();
    check_registers();
    foreach (scratch_memory[i])
      check_scratch(i);
    traffic_run = 1'b1;
    stream_sets(12);
    traffic_stop();
  endtask

  // channel c takes its snapshot at set 16c + 15 of a chirp, and its engine reads the matrix
  // memory during the next sets
  task automatic wait_update(int channel);
    do
      @(set_driven);
    while (chirp_set % 64 != (16 * channel + 16) % 64);
  endtask

  // one write per point, cut by a reset a growing number of hclk cycles after its address
  // phase; tap writes go just after a chirp-start beat, so that the tap load holds them off
  task automatic write_reset_sweep(bit core, int points);
    int outcomes [3] = '{0, 0, 0};
    for (int point = 0; point < points; point++) begin
      int index;
      int other;
      logic [47:0] fresh;
      logic [47:0] value;
      bus_result_t result;
      logic [31:0] data;
      bit overlap;
      realtime when;
      bit tap = point % 2 == 0;
      index = tap ? (point / 2) % 4 : 4 + (point / 2) % 8;
      other = (index + 5) % scratch_memory.size();
      if (scratch_values[index].size() != 1)
        check_scratch(index);
      value = scratch_values[index][0];
      fresh = {$urandom, $urandom};
      bus_write(memory_address(scratch_memory[index], scratch_word[index], 1'b0), {8'h00, fresh[23:0]});
      if (tap)
        request_chirp(0, CHIRP_GAP);
      else if (ctrl_model[7:4] != 0)
        wait_update(scratch_memory[index]);
      fork
        bus_transfer(memory_address(scratch_memory[index], scratch_word[index], 1'b1), 1'b1, {8'h00, fresh[47:24]}, HSIZE_WORD, result, data, overlap, when);
        begin
          @(address_taken);
          @(posedge hclk);
          repeat (point / 2)
            @(posedge hclk);
          #2.1;
          if (core) begin
            core_rst_n = 1'b0;
            core_reset_model();
          end else begin
            hresetn = 1'b0;
            bus_settling = 1'b1;
            bus_release_time = 1.0e30;
            // the master may drive any address during the reset, and a request that the
            // core side takes late must still carry the address of its own address phase
            haddr = memory_address(scratch_memory[other], scratch_word[other], 1'b1);
            hwrite = 1'b1;
          end
        end
      join
      outcomes[result]++;
      scratch_values[index].delete();
      scratch_values[index].push_back(fresh);
      if (result != BUS_OKAY)
        scratch_values[index].push_back(value);
      if (core && result == BUS_OKAY && overlap && !late_core_reset())
        fail($sformatf("write of Q to memory %0d word %0d gets OKAY although core_rst_n fell %0d hclk cycles after its address phase", scratch_memory[index], scratch_word[index], point / 2 + 1));
      repeat (core ? 4 : 2)
        @(posedge hclk);
      release_and_probe(core, point % 2 == 1);
      wait_bus_ready();
      check_scratch(index);
      check_scratch(other);
      check_registers();
      fresh = {$urandom, $urandom};
      memory_write(scratch_memory[index], scratch_word[index], fresh);
      scratch_values[index].delete();
      scratch_values[index].push_back(fresh);
      check_scratch(index);
      if (core)
        set_channels(4'hF, 4'h0, 4'h0);
    end
    note($sformatf("%0d writes done before the reset, %0d refused, %0d cut", outcomes[BUS_OKAY], outcomes[BUS_ERROR], outcomes[BUS_LOST]));
  endtask

  // a one-cycle hresetn pulse cuts a tap access that the core side has already taken and that
  // waits for the profile load. the start moves by one core cycle a point against the
  // chirp-start beat, so that at some points the access still waits after the hclk side has
  // settled, and a transfer that is let in then would meet the old acknowledge
  task automatic held_access_reset_sweep(int points);
    int held = 0;
    for (int point = 0; point < points; point++) begin
      int index = point % 4;
      int other = 4 + point % 8;
      bit write = point % 2 == 1;
      logic [47:0] old_word;
      logic [47:0] fresh;
      logic [31:0] delay_value;
      bus_result_t result;
      logic [31:0] data;
      bit overlap;
      realtime when;
      int okay = 0;
      int refused = 0;
      if (scratch_values[index].size() != 1)
        check_scratch(index);
      if (scratch_values[other].size() != 1)
        check_scratch(other);
      old_word = scratch_values[index][0];
      fresh = {$urandom, $urandom};
      if (write)
        bus_write(memory_address(scratch_memory[index], scratch_word[index], 1'b0), {8'h00, fresh[23:0]});
      request_chirp(0, CHIRP_GAP);
      repeat (point % 32)
        @(negedge core_clk);
      fork
        bus_transfer(memory_address(scratch_memory[index], scratch_word[index], write), write, {8'h00, fresh[47:24]}, HSIZE_WORD, result, data, overlap, when);
        begin
          @(address_taken);
          repeat (3)
            @(posedge hclk);
          #2.1;
          hresetn = 1'b0;
          bus_settling = 1'b1;
          bus_release_time = 1.0e30;
          @(posedge hclk);
          #2.1;
          hresetn = 1'b1;
          bus_release_time = $realtime;
        end
      join
      if (result != BUS_LOST)
        fail($sformatf("%s of memory %0d word %0d gets %s across a one-cycle hresetn pulse", direction(write), scratch_memory[index], scratch_word[index], result.name()));

      // reads of DELAY and of I of another word, from the first edge after the release
      while (okay < 4) begin
        logic [15:0] address;
        logic [31:0] value;
        if ((okay + refused) % 2 == 0) begin
          address = ADDRESS_DELAY;
          value = delay_model;
        end else begin
          address = memory_address(scratch_memory[other], scratch_word[other], 1'b0);
          value = {{8{scratch_values[other][0][23]}}, scratch_values[other][0][23:0]};
        end
        bus_transfer(address, 1'b0, '0, HSIZE_WORD, result, data, overlap, when);
        if (result == BUS_OKAY && when < bus_release_time + 55.0)
          fail($sformatf("read of %h %0.1f ns after the hresetn release gets OKAY, expected ERROR", address, when - bus_release_time));
        if (judged(result, overlap, when, $sformatf("read of %h after a one-cycle hresetn pulse", address))) begin
          if (data !== value)
            fail($sformatf("read of %h after the hresetn pulse that cut a %s of memory %0d word %0d gives %h, expected %h",
                           address, direction(write), scratch_memory[index], scratch_word[index], data, value));
          okay++;
        end else begin
          refused++;
        end
        if (bus_settling && $realtime - bus_release_time > SETTLE_CYCLE_LIMIT * 10.0) begin
          fail($sformatf("transfers still get ERROR %0d hclk cycles after the release", SETTLE_CYCLE_LIMIT));
          break;
        end
      end
      if (refused > 2)
        held++;

      // the cut write may or may not have landed
      scratch_values[index].delete();
      scratch_values[index].push_back(old_word);
      if (write)
        scratch_values[index].push_back(fresh);
      check_scratch(index);
      check_scratch(other);
      delay_value = {24'd0, delay_model[7:0] ^ 8'($urandom_range(1, 255))};
      bus_write(ADDRESS_DELAY, delay_value);
      delay_model = delay_value;
      check_registers();
    end
    note($sformatf("%0d of %0d points refused the transfer at the seventh edge after the release", held, points));
  endtask

  // core reset pulses of a few widths at a growing distance from the address phase of a CTRL
  // write; whether the write got OKAY before the pulse or ERROR, CTRL must read zero
  // afterwards, because a request raised before the reset is never carried out after it
  task automatic short_core_reset_sweep();
    real widths [4] = '{20.0, 12.0, 7.0, 1.5};
    foreach (widths[w]) begin
      for (int point = 0; point < 16; point++) begin
        bus_result_t result;
        logic [31:0] data;
        bit overlap;
        realtime when;
        logic [31:0] value = {20'd0, 4'(point), 4'(w), 4'hF};
        fork
          bus_transfer(ADDRESS_CTRL, 1'b1, value, HSIZE_WORD, result, data, overlap, when);
          begin
            @(address_taken);
            @(posedge hclk);
            repeat (point / 2)
              @(posedge hclk);
            #(2.1 + 4.4 * (point % 2));
            core_rst_n = 1'b0;
            core_reset_model();
            #(widths[w]);
            core_rst_n = 1'b1;
            bus_release_time = $realtime;
          end
        join
        void'(judged(result, overlap, when, "write of CTRL around a short core_rst_n pulse"));
        wait_bus_ready();
        bus_read(ADDRESS_CTRL, data);
        if (data !== '0)
          fail($sformatf("CTRL reads %h after a %0.1f ns core_rst_n pulse that fell %0d hclk cycles into a write of CTRL", data, widths[w], point / 2 + 1));
        else
          check_registers();
      end
    end
  endtask

  // back-to-back transfers: each address phase is on the bus during the data phase before
  // it and is held while hreadyout is low
  task automatic bus_burst(input logic [15:0] addresses [$], input bit writes [$], input logic [31:0] values [$]);
    int count = addresses.size();
    @(negedge hclk);
    for (int i = 0; i <= count; i++) begin
      int cycles = 0;
      if (i < count) begin
        hsel = 1'b1;
        htrans = HTRANS_NONSEQ;
        haddr = addresses[i];
        hwrite = writes[i];
        hsize = HSIZE_WORD;
      end else begin
        bus_idle();
      end
      if (i > 0)
        hwdata = writes[i - 1] ? values[i - 1] : $urandom;
      while (hreadyout !== 1'b1) begin
        @(negedge hclk);
        cycles++;
        if (cycles > HANG_CYCLE_LIMIT) begin
          fail($sformatf("burst transfer at %h not done after %0d hclk cycles", addresses[i - 1], cycles));
          bus_idle();
          return;
        end
      end
      if (i > 0) begin
        if (hresp !== 1'b0)
          fail($sformatf("burst %s of %h gets ERROR", direction(writes[i - 1]), addresses[i - 1]));
        else if (!writes[i - 1] && hrdata !== values[i - 1])
          fail($sformatf("burst read of %h gives %h, expected %h", addresses[i - 1], hrdata, values[i - 1]));
        if (cycles > OKAY_CYCLE_LIMIT)
          fail($sformatf("burst transfer at %h takes %0d hclk cycles, limit %0d", addresses[i - 1], cycles, OKAY_CYCLE_LIMIT));
        bus_transfers++;
      end
      @(negedge hclk);
    end
  endtask

  task automatic pipelined_transfers();
    logic [15:0] addresses [$];
    bit writes [$];
    logic [31:0] values [$];
    logic [47:0] first = {$urandom, $urandom};
    logic [47:0] second = {$urandom, $urandom};
    int a = 0;
    int b = 4;
    logic [31:0] ctrl_value = 32'h0000_0A5C;
    logic [31:0] delay_value = 32'h0000_0033;
    note("pipelined transfers");
    addresses = '{ADDRESS_CTRL, ADDRESS_DELAY, ADDRESS_CTRL, ADDRESS_ID, ADDRESS_DELAY,
                  memory_address(scratch_memory[a], scratch_word[a], 1'b0), memory_address(scratch_memory[a], scratch_word[a], 1'b1),
                  memory_address(scratch_memory[b], scratch_word[b], 1'b0), memory_address(scratch_memory[b], scratch_word[b], 1'b1),
                  memory_address(scratch_memory[a], scratch_word[a], 1'b0), memory_address(scratch_memory[a], scratch_word[a], 1'b1),
                  memory_address(scratch_memory[b], scratch_word[b], 1'b0), memory_address(scratch_memory[b], scratch_word[b], 1'b1),
                  ADDRESS_CTRL};
    writes = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1};
    values = '{ctrl_value, delay_value, ctrl_value, identity, delay_value,
               {{8{first[23]}}, first[23:0]}, {{8{first[47]}}, first[47:24]},
               {{8{second[23]}}, second[23:0]}, {{8{second[47]}}, second[47:24]},
               {{8{first[23]}}, first[23:0]}, {{8{first[47]}}, first[47:24]},
               {{8{second[23]}}, second[23:0]}, {{8{second[47]}}, second[47:24]},
               32'h0000_0000};
    bus_burst(addresses, writes, values);
    delay_model = delay_value;
    ctrl_model = '0;
    scratch_values[a].delete();
    scratch_values[a].push_back(first);
    scratch_values[b].delete();
    scratch_values[b].push_back(second);
    check_registers();
    check_scratch(a);
    check_scratch(b);
  endtask

  task automatic run_resets();
    watchdog_deadline = $realtime + 3.0e6;
    echo_mode = 1'b1;
    resets_setup();
    pipelined_transfers();
    fork
      stream_generator();
      traffic_loop();
    join_none

    // known outputs before any chirp, then across zero-tap chirps
    note("echo traffic");
    set_channels(4'hF, 4'h0, 4'h2);
    traffic_run = 1'b1;
    stream_sets(20);
    request_chirp(0, CHIRP_GAP);
    stream_sets(10);
    traffic_stop();
    check_registers();
    set_channels(4'b1011, 4'h0, 4'h2);
    stream_sets(12);
    set_channels(4'hF, 4'h0, 4'h2);

    core_reset_in_traffic(1'b1);
    core_reset_in_traffic(1'b0);
    bus_reset_in_traffic(1'b0);
    bus_reset_in_traffic(1'b1);

    note("hresetn pulse while a tap access waits for the profile load");
    held_access_reset_sweep(32);

    note("hresetn against a held-off write");
    stream_quiet = 1'b1;
    set_channels(4'hF, 4'hF, 4'h2);
    write_reset_sweep(1'b0, 40);
    set_channels(4'hF, 4'h0, 4'h2);
    stream_quiet = 1'b0;
    stream_sets(40);
    bus_read(ADDRESS_UPDATES, updates_model);
    updates_known = 1'b1;
    note($sformatf("UPDATES %h after adaptation", updates_model));
    for (int memory = 0; memory <= TAP_MEMORY; memory++)
      check_zero_profile(memory);
    note("core_rst_n against a held-off write");
    write_reset_sweep(1'b1, 40);
    note("short core_rst_n pulses against a CTRL write");
    stream_stop();
    short_core_reset_sweep();
    set_channels(4'hF, 4'h0, 4'h2);

    // early replica beats, one cycle short of the gap and well inside the swap window
    note("early replica beats");
    request_chirp(1, CHIRP_GAP - 1);
    early_model = 1'b1;
    stream_sets(12);
    check_registers();
    bus_write(ADDRESS_STATUS, 32'h0000_0001);
    early_model = 1'b0;
    check_registers();
    request_chirp(0, 48);
    early_model = 1'b1;
    stream_sets(12);
    check_registers();
    bus_write(ADDRESS_STATUS, 32'h0000_0001);
    early_model = 1'b0;
    check_registers();

    // normal operation afterwards
    note("echo traffic after the resets");
    traffic_run = 1'b1;
    stream_sets(24);
    traffic_stop();
    stream_stop();
    drain_streams();
    note($sformatf("%0d traffic transfers", traffic_transfers));

    note("hresetn swept across a write request");
    hresetn_write_sweep();
  endtask

  // hresetn at 0.5 ns steps from the edge that raises the request of a write, across the
  // cycles in which the core side takes it; the target must end old or new and nothing else
  // may change. the 0.1 ns offset keeps the reset off the hclk edges, where the monitor
  // would race the asynchronous reset of hreadyout
  task automatic hresetn_write_sweep();
    int guard_memory [5] = '{0, 1, 2, 3, TAP_MEMORY};
    logic [47:0] guard_value [5];
    int whole = 0;
    int dropped = 0;
    foreach (guard_memory[g]) begin
      guard_value[g] = {$urandom, $urandom};
      memory_write(guard_memory[g], 0, guard_value[g]);
    end
    bus_read(ADDRESS_UPDATES, updates_model);
    updates_known = 1'b1;
    for (int target = 0; target < 4; target++) begin
      for (int step = 0; step <= 70; step++) begin
        logic [15:0] address;
        logic [31:0] data;
        logic [31:0] old_value;
        logic [31:0] new_value;
        logic [47:0] old_word;
        logic [47:0] new_word;
        logic [47:0] word;
        int index = target == 2 ? 0 : 4;
        bus_result_t result;
        logic [31:0] rdata;
        bit overlap;
        realtime when;
        case (target)
          0: begin
            address = ADDRESS_CTRL;
            old_value = ctrl_model;
            data = {20'd0, ctrl_model[11:0] ^ 12'($urandom_range(1, 4095))};
          end
          1: begin
            address = ADDRESS_DELAY;
            old_value = delay_model;
            data = {24'd0, delay_model[7:0] ^ 8'($urandom_range(1, 255))};
          end
          default: begin
            old_word = scratch_values[index][0];
            new_word = old_word ^ {24'($urandom_range(1, 24'hFFFFFF)), 24'($urandom_range(1, 24'hFFFFFF))};
            bus_write(memory_address(scratch_memory[index], scratch_word[index], 1'b0), {8'h00, new_word[23:0]});
            address = memory_address(scratch_memory[index], scratch_word[index], 1'b1);
            data = {8'h00, new_word[47:24]};
          end
        endcase
        fork
          bus_transfer(address, 1'b1, data, HSIZE_WORD, result, rdata, overlap, when);
          begin
            @(address_taken);
            repeat (2)
              @(posedge hclk);
            #(0.5 * step + 0.1);
            hresetn = 1'b0;
            bus_settling = 1'b1;
            bus_release_time = 1.0e30;
            haddr = target == 0 ? ADDRESS_DELAY : ADDRESS_CTRL;
            hwrite = 1'b1;
            hwdata = $urandom;
          end
        join
        repeat (2)
          @(posedge hclk);
        @(posedge hclk);
        #2.1;
        hresetn = 1'b1;
        bus_release_time = $realtime;
        wait_bus_ready();

        if (target < 2) begin
          bus_read(address, new_value);
          if (new_value === data) begin
            whole++;
          end else if (new_value === old_value && result != BUS_OKAY) begin
            dropped++;
          end else begin
            fail($sformatf("%h reads %h after hresetn %0.1f ns past the edge that raises the request of a write of %h over %h (%s)",
                           address, new_value, 0.5 * step, data, old_value, result.name()));
          end
          if (target == 0)
            ctrl_model = new_value;
          else
            delay_model = new_value;
        end else begin
          memory_read(scratch_memory[index], scratch_word[index], word);
          if (word === new_word) begin
            whole++;
          end else if (word === old_word && result != BUS_OKAY) begin
            dropped++;
          end else begin
            fail($sformatf("memory %0d word %0d holds %h after hresetn %0.1f ns past the edge that raises the request of a write of %h over %h (%s)",
                           scratch_memory[index], scratch_word[index], word, 0.5 * step, new_word, old_word, result.name()));
          end
          scratch_values[index].delete();
          scratch_values[index].push_back(word);
        end
        check_registers();
        foreach (guard_memory[g]) begin
          memory_read(guard_memory[g], 0, word);
          if (word !== guard_value[g]) begin
            fail($sformatf("memory %0d word 0 holds %h after hresetn %0.1f ns past the edge that raises the request of a write to %h, expected %h",
                           guard_memory[g], word, 0.5 * step, address, guard_value[g]));
            guard_value[g] = word;
          end
        end
      end
    end
    note($sformatf("%0d writes whole and %0d lost over %0d points", whole, dropped, 4 * 71));
  endtask

  // profile 0 is preloaded after a core reset while the chirp goes on, and adaptation is
  // enabled before any chirp start; the profile must stay as written until its own chirp
  task automatic run_preload();
    logic [47:0] word;
    logic [47:0] expected;
    int delta = 24'h080000;
    watchdog_deadline = $realtime + 3.0e6;
    identity = {16'h05C1, 8'h01, 8'(lanes)};
    echo_mode = 1'b1;
    spill_mode = 1'b1;
    for (int c = 0; c < 4; c++) begin
      for (int i = 0; i < 8; i++) begin
        int size = 6000 >> i;
        spill_i[c][i] = 16'(int'($urandom_range(2 * size)) - size);
        spill_q[c][i] = 16'(int'($urandom_range(2 * size)) - size);
      end
    end
    for (int word_number = 32; word_number < 64; word_number++)
      memory_write(TAP_MEMORY, word_number, '0);
    delay_model = spill_delay;
    bus_write(ADDRESS_DELAY, delay_model);
    fork
      stream_generator();
    join_none

    note("chirp of zero taps before the reset");
    set_channels(4'hF, 4'h0, 4'h4);
    stream_sets(8);
    request_chirp(1, CHIRP_GAP);
    stream_sets(24);

    note("core_rst_n in mid-chirp");
    #1.3;
    core_rst_n = 1'b0;
    core_reset_model();
    stream_sets(3);
    stream_stop();
    @(posedge hclk);
    #2.1;
    core_rst_n = 1'b1;
    bus_release_time = $realtime;
    wait_bus_ready();
    check_registers();

    // the replica goes on without a chirp start
    note("preload of profile 0 in mid-chirp");
    stream_run = 1'b1;
    delay_model = spill_delay;
    bus_write(ADDRESS_DELAY, delay_model);
    for (int c = 0; c < 4; c++)
      for (int i = 0; i < 8; i++)
        memory_write(TAP_MEMORY, c * 8 + i, {spill_q[c][i], 8'h00, spill_i[c][i], 8'h00});
    for (int memory = 0; memory < 4; memory++)
      for (int e = 0; e < 36; e++)
        memory_write(memory, e, diagonal_entry(e) ? 48'(delta) : '0);

    note("adaptation enabled before any chirp start");
    set_channels(4'hF, 4'hF, 4'h4);
    stream_sets(80);
    bus_check(ADDRESS_UPDATES, 32'h0, '1);
    for (int c = 0; c < 4; c++) begin
      for (int i = 0; i < 8; i++) begin
        expected = {spill_q[c][i], 8'h00, spill_i[c][i], 8'h00};
        memory_read(TAP_MEMORY, c * 8 + i, word);
        if (word !== expected)
          fail($sformatf("tap word %0d reads %h before the chirp of profile 0, preloaded %h", c * 8 + i, word, expected));
      end
    end
    for (int memory = 0; memory < 4; memory++) begin
      for (int e = 0; e < 36; e++) begin
        expected = diagonal_entry(e) ? 48'(delta) : '0;
        memory_read(memory, e, word);
        if (word !== expected)
          fail($sformatf("matrix %0d entry %0d reads %h before the chirp of profile 0, preloaded %h", memory, e, word, expected));
      end
    end

    note("chirp of profile 0");
    request_chirp(0, CHIRP_GAP);
    bound_mode = 1'b1;
    power_window = 1;
    stream_sets(100);
    stream_stop();
    repeat (interval + LATENCY_MARGIN + 4)
      @(negedge core_clk);
    window_mask[0] = 4'h0;
    window_mask[1] = 4'hF;
    window_limit[1] = 100;
    power_window = 2;
    check_power_windows();
  endtask

  function automatic bit diagonal_entry(int e);
    for (int i = 0; i < 8; i++)
      if (e == 8 * i - i * (i - 1) / 2)
        return 1'b1;
    return 1'b0;
  endfunction

  // both resets fall at 1 ns rather than start low, so that flops that start at random values
  // see an edge; the checks of the reset state wait until the reset has had a few cycles
  task automatic power_on_reset();
    #1.0;
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (4)
      @(posedge hclk);
    reset_checks_on = 1'b1;
    repeat (4)
      @(posedge hclk);
    #1.3;
    hresetn = 1'b1;
    @(posedge core_clk);
    #2.2;
    core_rst_n = 1'b1;
    bus_started = 1'b1;
    repeat (20)
      @(posedge hclk);
  endtask

  task automatic read_identity();
    logic [31:0] data;
    bus_read(ADDRESS_ID, data);
    lanes = data[7:0];
    if (data[31:16] !== 16'h05C1 || data[15:8] !== 8'h01)
      fail($sformatf("ID reads %h, expected 05C101xx", data));
    if (lanes != 1 && lanes != 2 && lanes != 4) begin
      fail($sformatf("ID gives LANES %0d", lanes));
      lanes = 2;
    end
    interval = 32 / lanes;
    note($sformatf("LANES %0d, sample-set interval %0d cycles", lanes, interval));
  endtask

  task automatic finish_run();
    note($sformatf("%0d outputs checked, %0d RX beats dropped as expected, %0d bus transfers, largest latency %0d cycles",
                   outputs_checked, drops_seen, bus_transfers, latency_max));
    if (test_name == "workload") begin
      if (spacing_count == 0)
        fail("no consecutive outputs to measure the interval on");
      else
        $display("FIGURE interval_cycles %0d", (spacing_sum + spacing_count / 2) / spacing_count);
      $display("FIGURE lanes %0d", lanes);
      $display("FIGURE latency_cycles %0d", latency_max);
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  // vector runs that follow the first one in the same simulation, each after a reset of both
  // domains, since the sign-off command takes at most twelve runs and LANES 2 has twelve
  task automatic run_following(string list);
    string names [$];
    int start = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list.getc(i) == ":") begin
        if (i > start)
          names.push_back(list.substr(start, i - 1));
        start = i + 1;
      end
    end
    foreach (names[n]) begin
      if (errors != 0)
        break;
      if (names[n] == "resets" || names[n] == "preload") begin
        fail($sformatf("run %s cannot follow another run", names[n]));
        break;
      end
      test_name = names[n];
      note($sformatf("run %s follows", test_name));
      for (int w = 0; w < WINDOW_COUNT; w++)
        for (int c = 0; c < 4; c++) begin
          window_power[w][c] = 0.0;
          window_count[w][c] = 0;
        end
      power_window = 0;
      power_on_reset();
      read_identity();
      if (errors == 0)
        run_vectors(test_name);
    end
  endtask

  initial begin
    string following;
    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test=<run> given");
      finish_run();
    end
    if (!$value$plusargs("error_limit=%d", error_limit))
      error_limit = ERROR_LIMIT;
    note($sformatf("run %s, core_clk %0.3f ns", test_name, core_period));
    power_on_reset();
    read_identity();
    if (errors == 0) begin
      if (test_name == "resets")
        run_resets();
      else if (test_name == "preload")
        run_preload();
      else
        run_vectors(test_name);
    end
    if ($value$plusargs("then=%s", following))
      run_following(following);
    finish_run();
  end

endmodule
