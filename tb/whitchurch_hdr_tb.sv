// Whitchurch-HDR top-level testbench
`timescale 1ns/1ps

module whitchurch_hdr_tb;

  localparam int MAX_BEATS = 1 << 20;
  localparam int MAX_WRITES = 1024;
  localparam int IDLE_LIMIT = 20000;
  localparam int LATENCY_OFFSET = 70;
  localparam int MAX_ERRORS = 10;
  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;

  // Register offsets
  localparam logic [7:0] CTRL = 8'h00;
  localparam logic [7:0] STATUS = 8'h04;
  localparam logic [7:0] RATIO = 8'h08;
  localparam logic [7:0] EPSILON = 8'h0C;
  localparam logic [7:0] STRIPE_WIDTH = 8'h10;
  localparam logic [7:0] FRAME_HEIGHT = 8'h14;
  localparam logic [7:0] CONFIG = 8'h18;

  // STATUS bits
  localparam logic [31:0] BUSY = 32'h01;
  localparam logic [31:0] COMPUTE_RESET = 32'h02;
  localparam logic [31:0] LINE_ERROR = 32'h04;
  localparam logic [31:0] FRAME_ERROR = 32'h08;
  localparam logic [31:0] OUTPUT_STALL = 32'h10;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Input stream tracker states
  localparam int WAITING = 0;
  localparam int IN_FRAME = 1;
  localparam int DROPPING = 2;

  // Ports
  logic        clk = 1'b0;
  logic        lite_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        lite_rst_n = 1'b0;
  logic [23:0] s_axis_tdata = '0;
  logic [1:0]  s_axis_tuser = '0;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic [95:0] m_axis_tdata;
  logic [0:0]  m_axis_tuser;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b0;
  logic [7:0]  s_axil_awaddr = '0;
  logic        s_axil_awvalid = 1'b0;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0]  s_axil_wstrb = '0;
  logic        s_axil_wvalid = 1'b0;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready = 1'b0;
  logic [7:0]  s_axil_araddr = '0;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  whitchurch_hdr dut (
    .clk            (clk),
    .lite_clk       (lite_clk),
    .rst_n          (rst_n),
    .lite_rst_n     (lite_rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Clocks
  real period_ns = 1.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      lite_clk = ~lite_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // Driven values
  logic        drive_rst_n = 1'b0;
  logic        drive_lite_rst_n = 1'b0;
  logic [23:0] drive_tdata = '0;
  logic [1:0]  drive_tuser = '0;
  logic        drive_tlast = 1'b0;
  logic        drive_tvalid = 1'b0;
  logic        drive_tready = 1'b1;
  logic [7:0]  drive_awaddr = '0;
  logic        drive_awvalid = 1'b0;
  logic [31:0] drive_wdata = '0;
  logic [3:0]  drive_wstrb = '0;
  logic        drive_wvalid = 1'b0;
  logic [7:0]  drive_araddr = '0;
  logic        drive_arvalid = 1'b0;
  logic        drive_bready = 1'b1;
  logic        drive_rready = 1'b1;

  // Registered readies
  bit         ready_check = 1'b0;
  logic [2:0] cycle_readies = '0;

  function automatic logic [2:0] readies();
    return {s_axil_awready, s_axil_wready, s_axil_arready};
  endfunction

  function automatic logic [54:0] lite_inputs();
    return {s_axil_awaddr, s_axil_awvalid, s_axil_wdata, s_axil_wstrb, s_axil_wvalid, s_axil_araddr, s_axil_arvalid,
            s_axil_bready, s_axil_rready};
  endfunction

  // Apply the driven values a quarter period after each clk rise. Verilator lets a
  // non-blocking write from a bench process reach flops clocked by the same edge, so
  // the ports change away from the edge instead.
  always @(posedge clk) begin
    logic [54:0] inputs_before;
    #(period_ns / 4.0);

    // Compare the second half of a lite_clk cycle with the first
    if (lite_clk) cycle_readies = readies();
    else if (ready_check && readies() !== cycle_readies)
      fail($sformatf("awready, wready, arready changed from %03b to %03b between lite_clk edges", cycle_readies,
                     readies()));
    inputs_before = lite_inputs();

    rst_n = drive_rst_n;
    lite_rst_n = drive_lite_rst_n;
    s_axis_tdata = drive_tdata;
    s_axis_tuser = drive_tuser;
    s_axis_tlast = drive_tlast;
    s_axis_tvalid = drive_tvalid;
    m_axis_tready = drive_tready;
    s_axil_awaddr = drive_awaddr;
    s_axil_awvalid = drive_awvalid;
    s_axil_wdata = drive_wdata;
    s_axil_wstrb = drive_wstrb;
    s_axil_wvalid = drive_wvalid;
    s_axil_araddr = drive_araddr;
    s_axil_arvalid = drive_arvalid;
    s_axil_bready = drive_bready;
    s_axil_rready = drive_rready;

    // Check that the readies ignore the inputs just applied
    if (ready_check && lite_inputs() !== inputs_before) begin
      #(period_ns / 8.0);
      if (readies() !== cycle_readies)
        fail($sformatf("awready, wready, arready went from %03b to %03b after awvalid %0b, wvalid %0b, arvalid %0b",
                       cycle_readies, readies(), s_axil_awvalid, s_axil_wvalid, s_axil_arvalid));
    end
  end

  // Verdict
  int error_count = 0;

  function automatic void fail(input string message);
    error_count++;
    $display("ERROR at cycle %0d: %s", cycle, message);
    if (error_count >= MAX_ERRORS) begin
      $display("BENCH FAIL: stopped after %0d errors", error_count);
      $finish;
    end
  endfunction

  function automatic void fail_now(input string message);
    error_count++;
    $display("ERROR at cycle %0d: %s", cycle, message);
    $display("BENCH FAIL: %s", message);
    $finish;
  endfunction

  // Run settings
  string test_name = "";
  string case_name = "";
  int seed = 1;

  // Case data
  logic [47:0]  stimulus [MAX_BEATS];
  logic [127:0] expected [MAX_BEATS];
  logic [63:0]  writes [MAX_WRITES];
  logic [63:0]  params [16];
  bit           write_issued [MAX_WRITES];
  int           stimulus_count = 0;
  int           expected_count = 0;
  int           write_count = 0;
  bit           latency_flag = 1'b0;
  int           first_width = 0;
  int           first_height = 0;
  int           part2_beat = 0;
  int           part2_expected = 0;
  int           short_reset_beat = 0;

  // Per-beat records
  bit     beat_accepted [MAX_BEATS];
  longint accept_edge [MAX_BEATS];
  int     beat_period [MAX_BEATS];

  // Register model
  int          lanes = 1;
  logic [31:0] model_ctrl = 32'h0;
  logic [31:0] model_ratio = 32'h080;
  logic [31:0] model_epsilon = 32'h0010;
  logic [31:0] model_width = 32'd1024;
  logic [31:0] model_height = 32'd1080;

  function automatic bit mapped(input logic [7:0] address);
    return address[7:2] <= 6'd6;
  endfunction

  function automatic void model_reset();
    model_ctrl = 32'h0;
    model_ratio = 32'h080;
    model_epsilon = 32'h0010;
    model_width = 32'd1024;
    model_height = 32'd1080;
  endfunction

  function automatic logic [31:0] model_value(input logic [7:0] address);
    case ({address[7:2], 2'b00})
      CTRL: return model_ctrl;
      RATIO: return model_ratio;
      EPSILON: return model_epsilon;
      STRIPE_WIDTH: return model_width;
      FRAME_HEIGHT: return model_height;
      CONFIG: return {16'h0, 8'h01, 4'h0, 4'(lanes)};
      default: return 32'h0;
    endcase
  endfunction

  function automatic void model_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe);
    logic [31:0] mask;
    logic [31:0] merged;
    mask = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
    merged = (model_value(address) & ~mask) | (data & mask);
    case ({address[7:2], 2'b00})
      CTRL: model_ctrl = merged & 32'h1;
      RATIO: model_ratio = merged & 32'hFFF;
      EPSILON: model_epsilon = merged & 32'hFFFF;
      STRIPE_WIDTH: begin
        if (merged < 128) merged = 128;
        if (merged > 1024) merged = 1024;
        model_width = merged & ~32'h3;
      end
      FRAME_HEIGHT: begin
        merged = merged & 32'hFFFF;
        if (merged < 8) merged = 8;
        model_height = merged & ~32'h1;
      end
      default: ;
    endcase
  endfunction

  // AXI4-Lite master
  bit          lite_strict = 1'b0;
  bit          lite_lock = 1'b0;
  bit          server_busy = 1'b0;
  logic [63:0] write_queue [$];

  task automatic lite_write_raw(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                output logic [1:0] response, output longint taken_edge, input int address_delay = 0,
                                input int data_delay = 0);
    int waited;
    bit address_done;
    bit data_done;
    waited = 0;
    address_done = 1'b0;
    data_done = 1'b0;
    response = 2'b11;
    taken_edge = -1;
    drive_awaddr = address;
    drive_wdata = data;
    drive_wstrb = strobe;
    drive_awvalid = address_delay == 0;
    drive_wvalid = data_delay == 0;
    while (!(address_done && data_done) && waited < 64) begin
      @(posedge lite_clk);
      waited++;
      if (s_axil_awvalid && s_axil_awready && !address_done) begin
        address_done = 1'b1;
        drive_awvalid = 1'b0;
      end
      if (s_axil_wvalid && s_axil_wready && !data_done) begin
        data_done = 1'b1;
        drive_wvalid = 1'b0;
      end
      if (waited == address_delay && !address_done) drive_awvalid = 1'b1;
      if (waited == data_delay && !data_done) drive_wvalid = 1'b1;
    end
    drive_awvalid = 1'b0;
    drive_wvalid = 1'b0;
    if (!(address_done && data_done)) begin
      fail($sformatf("write to 0x%02h not taken within 64 lite_clk cycles", address));
      return;
    end
    taken_edge = cycle;
    if (mapped(address)) model_write(address, data, strobe);

    // Response, due in the next cycle
    waited = 0;
    do begin
      @(posedge lite_clk);
      waited++;
    end while (!s_axil_bvalid && waited < 64);
    if (!s_axil_bvalid) fail($sformatf("no response to the write to 0x%02h", address));
    else if (lite_strict && waited != 1)
      fail($sformatf("bvalid rose %0d cycles after the write to 0x%02h was taken, expected 1", waited, address));
    response = s_axil_bresp;
  endtask

  task automatic lite_read_raw(input logic [7:0] address, output logic [31:0] data, output logic [1:0] response,
                               output longint taken_edge);
    int waited;
    waited = 0;
    data = 32'hx;
    response = 2'b11;
    taken_edge = -1;
    drive_araddr = address;
    drive_arvalid = 1'b1;
    forever begin
      @(posedge lite_clk);
      if (s_axil_arvalid && s_axil_arready) break;
      if (++waited == 64) break;
    end
    drive_arvalid = 1'b0;
    if (waited == 64) begin
      fail($sformatf("read of 0x%02h not taken within 64 lite_clk cycles", address));
      return;
    end
    taken_edge = cycle;

    // Data, due two cycles after the address was taken
    waited = 0;
    do begin
      @(posedge lite_clk);
      waited++;
    end while (!s_axil_rvalid && waited < 64);
    if (!s_axil_rvalid) fail($sformatf("no data for the read of 0x%02h", address));
    else if (lite_strict && waited != 2)
      fail($sformatf("rvalid rose %0d cycles after the read of 0x%02h was taken, expected 2", waited, address));
    data = s_axil_rdata;
    response = s_axil_rresp;
  endtask

  task automatic lite_begin();
    @(posedge lite_clk);
    while (lite_lock || server_busy || write_queue.size() != 0) @(posedge lite_clk);
    lite_lock = 1'b1;
  endtask

  task automatic lite_end();
    lite_lock = 1'b0;
  endtask

  function automatic void check_response(input logic [7:0] address, input logic [1:0] response, input string what);
    logic [1:0] wanted;
    wanted = mapped(address) ? OKAY : SLVERR;
    if (response !== wanted)
      fail($sformatf("%s of 0x%02h returned response %02b, expected %02b", what, address, response, wanted));
  endfunction

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
    logic [1:0] response;
    longint taken;
    lite_begin();
    lite_write_raw(address, data, strobe, response, taken);
    lite_end();
    check_response(address, response, "write");
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    logic [1:0] response;
    longint taken;
    lite_begin();
    lite_read_raw(address, data, response, taken);
    lite_end();
    check_response(address, response, "read");
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] wanted, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== wanted) fail($sformatf("%s: 0x%02h reads 0x%08h, expected 0x%08h", what, address, data, wanted));
  endtask

  // Slave handshake model, checked in every lite_clk cycle once lite_strict is set
  bit lite_armed = 1'b0;
  bit address_held = 1'b0;
  bit data_held = 1'b0;
  bit response_waiting = 1'b0;
  int read_stage = 0;

  // Arm one edge after lite_strict is seen, so that the model starts from an idle slave
  always @(posedge lite_clk) begin
    logic [4:0] wanted;
    logic [4:0] seen;
    if (lite_armed) begin
      wanted = {!response_waiting && !address_held, !response_waiting && !data_held, response_waiting, read_stage == 0,
                read_stage == 2};
      seen = {s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid};
      if (seen !== wanted)
        fail($sformatf("awready wready bvalid arready rvalid are %05b, expected %05b", seen, wanted));

      // Advance by this cycle's handshakes
      if (s_axil_bvalid && s_axil_bready) response_waiting = 1'b0;
      if (s_axil_awvalid && s_axil_awready) address_held = 1'b1;
      if (s_axil_wvalid && s_axil_wready) data_held = 1'b1;
      if (address_held && data_held) begin
        address_held = 1'b0;
        data_held = 1'b0;
        response_waiting = 1'b1;
      end
      case (read_stage)
        0: if (s_axil_arvalid && s_axil_arready) read_stage = 1;
        1: read_stage = 2;
        default: if (s_axil_rvalid && s_axil_rready) read_stage = 0;
      endcase
    end else begin
      address_held = 1'b0;
      data_held = 1'b0;
      response_waiting = 1'b0;
      read_stage = 0;
    end
    lite_armed = lite_strict;
  end

  // Compare every register that holds a value with the model
  task automatic check_register_values(input string what);
    reg_expect(CTRL, model_ctrl, what);
    reg_expect(RATIO, model_ratio, what);
    reg_expect(EPSILON, model_epsilon, what);
    reg_expect(STRIPE_WIDTH, model_width, what);
    reg_expect(FRAME_HEIGHT, model_height, what);
    reg_expect(CONFIG, model_value(CONFIG), what);
  endtask

  // Serve the writes that the stream issues
  initial begin : write_server
    logic [63:0] entry;
    logic [1:0] response;
    longint taken;
    forever begin
      @(posedge lite_clk);
      if (write_queue.size() != 0 && !lite_lock) begin
        lite_lock = 1'b1;
        server_busy = 1'b1;
        while (write_queue.size() != 0) begin
          entry = write_queue.pop_front();
          lite_write_raw(entry[39:32], entry[31:0], 4'hF, response, taken);
          check_response(entry[39:32], response, "write");
        end
        server_busy = 1'b0;
        lite_lock = 1'b0;
      end
    end
  end

  function automatic bit writes_idle();
    return write_queue.size() == 0 && !server_busy;
  endfunction

  // Output back-pressure
  int     stall_percent = 0;
  int     burst_percent = 0;
  int     burst_length = 0;
  longint sink_low_from = NEVER;
  longint sink_low_until = NEVER;

  initial begin : sink
    int hold;
    hold = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    forever begin
      @(posedge clk);
      if (hold > 0) begin
        hold--;
        drive_tready = 1'b0;
      end else if (burst_percent != 0 && $urandom_range(999, 0) < burst_percent) begin
        hold = $urandom_range(burst_length, 1);
        drive_tready = 1'b0;
      end else begin
        drive_tready = !(stall_percent != 0 && $urandom_range(99, 0) < stall_percent);
      end
      if (cycle >= sink_low_from && cycle < sink_low_until) drive_tready = 1'b0;
    end
  end

  // Input source
  longint abort_edge = NEVER;
  int     source_index = 0;
  bit     source_done = 1'b0;

  task automatic offer(input logic [26:0] beat, output bit taken, output longint taken_edge, output longint offered_edge);
    drive_tdata = beat[23:0];
    drive_tuser = beat[25:24];
    drive_tlast = beat[26];
    drive_tvalid = 1'b1;
    offered_edge = cycle;
    taken = 1'b0;
    taken_edge = -1;
    forever begin
      @(posedge clk);
      if (s_axis_tready) begin
        taken = 1'b1;
        taken_edge = cycle;
        break;
      end
      if (cycle >= abort_edge) break;
    end
    drive_tvalid = 1'b0;
  endtask

  function automatic bit line_start(input int index);
    return index == 0 || stimulus[index - 1][26];
  endfunction

  function automatic bit frame_start(input int index);
    return line_start(index) && stimulus[index][24];
  endfunction

  // Issue a beat's writes, and wait for them before the first beat and before every start of frame
  task automatic issue_writes(input int index, input bit first);
    for (int k = 0; k < write_count; k++) begin
      if (!write_issued[k] && int'(writes[k][63:40]) == index) begin
        write_issued[k] = 1'b1;
        write_queue.push_back(writes[k]);
      end
    end
    if (first || frame_start(index)) begin
      while (!writes_idle()) @(posedge clk);
    end
  endtask

  // Input stream tracker
  int     track_state = WAITING;
  bit     track_line_start = 1'b1;
  bit     track_enabled = 1'b0;
  int     track_width = 0;
  int     track_height = 0;
  int     track_period = 0;
  int     track_line = 0;
  bit     track_line_good = 1'b0;
  bit     track_previous_good = 1'b0;
  longint track_line_edge = 0;
  int     frame_count = 0;
  bit     stimulus_clean = 1'b1;
  longint line_cycles = 0;
  int     max_period = 0;
  bit     rate_rules = 1'b1;
  bit     drop_rule = 1'b0;
  longint rate_check_edge = -100;

  function automatic int line_length(input int index);
    int last;
    last = index;
    while (last < stimulus_count - 1 && !stimulus[last][26]) last++;
    return last - index + 1;
  endfunction

  function automatic bit flags_only_first(input int index, input int length);
    for (int k = index + 1; k < index + length; k++)
      if (stimulus[k][24]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic void track_reset();
    track_state = WAITING;
    track_line_start = 1'b1;
    track_previous_good = 1'b0;
  endfunction

  function automatic void track_accept(input int index, input longint taken_edge, input longint offered_edge);
    logic [47:0] beat;
    bit starts_line;
    int length;
    longint interval;
    beat = stimulus[index];
    starts_line = track_line_start;
    track_line_start = beat[26];
    beat_period[index] = -1;

    if (starts_line && beat[24]) begin
      // Start of frame
      if (track_state == IN_FRAME) stimulus_clean = 1'b0;
      frame_count++;
      track_enabled = model_ctrl[0];
      track_state = track_enabled ? IN_FRAME : DROPPING;
      track_width = model_width;
      track_height = model_height;
      track_period = track_width / lanes + 32;
      track_line = 0;
      track_previous_good = 1'b0;
      if (track_enabled && track_period > max_period) max_period = track_period;
      $display("[bench] cycle %0d: frame %0d starts at beat %0d, %0d x %0d, enable %0b", taken_edge, frame_count,
               index, track_width, track_height, track_enabled);
      if (frame_count == 1 && (track_width != first_width || track_height != first_height))
        fail($sformatf("case gives a first frame of %0d x %0d, the register writes give %0d x %0d", first_width,
                       first_height, track_width, track_height));
    end else if (starts_line) begin
      if (track_state == IN_FRAME) track_line++;
      else if (track_state == WAITING) stimulus_clean = 1'b0;
    end else if (beat[24] && track_state == IN_FRAME) begin
      stimulus_clean = 1'b0;
    end

    if (track_state == IN_FRAME) begin
      beat_period[index] = track_period;
      if (starts_line) begin
        length = line_length(index);
        track_line_good = length == track_width / 2 && flags_only_first(index, length) && track_line < track_height;
        if (!track_line_good) stimulus_clean = 1'b0;

        // Line period
        if (track_line > 0) begin
          interval = taken_edge - track_line_edge;
          if (rate_rules && interval < track_period)
            fail($sformatf("line %0d of frame %0d accepted %0d cycles after the previous line, P is %0d", track_line,
                           frame_count, interval, track_period));
          if (track_line_good && track_previous_good && interval > line_cycles) line_cycles = interval;
        end
        track_line_edge = taken_edge;
        track_previous_good = track_line_good;
      end

      // One beat every other cycle at LANES = 1
      if (rate_rules && lanes == 1 && track_line_good && !beat[26]) rate_check_edge = taken_edge;

      if (beat[26] && track_line >= track_height - 1) track_state = WAITING;
    end else if (track_state == DROPPING && drop_rule && !starts_line && taken_edge != offered_edge + 1) begin
      fail($sformatf("beat %0d of a disabled frame waited %0d cycles", index, taken_edge - offered_edge - 1));
    end
  endfunction

  // Stream beats first to last - 1 as stimulus.hex describes
  task automatic stream(input int first, input int last, input bit prompt_first);
    bit taken;
    longint taken_edge;
    longint offered_edge;
    int gap;
    source_done = 1'b0;
    for (int index = first; index < last; index++) begin
      gap = (prompt_first && index == first) ? 0 : int'(stimulus[index][47:32]);
      for (int k = 0; k < gap && cycle < abort_edge; k++) @(posedge clk);
      if (cycle >= abort_edge) break;
      if (!(prompt_first && index == first)) issue_writes(index, index == first);
      source_index = index;
      offer(stimulus[index][26:0], taken, taken_edge, offered_edge);
      if (!taken) break;
      beat_accepted[index] = 1'b1;
      accept_edge[index] = taken_edge;
      track_accept(index, taken_edge, offered_edge);
    end
    source_done = 1'b1;
  endtask

  // Output checker
  bit     checking = 1'b0;
  int     held_cycles = 0;
  bit     stall_hit = 1'b0;
  bit     latency_check = 1'b0;
  bit     latency_constant = 1'b0;
  longint latency_seen = -1;
  int     expected_index = 0;
  int     output_count = 0;
  int     zero_left = 0;
  int     zero_seen = 0;
  int     zero_width = 128;

  function automatic void check_output();
    logic [127:0] entry;
    int source;
    longint latency;
    longint wanted_latency;
    bit wanted_tuser;
    bit wanted_tlast;

    if (zero_left > 0) begin
      wanted_tuser = zero_seen == 0;
      wanted_tlast = zero_seen % (zero_width / 2) == zero_width / 2 - 1;
      if (m_axis_tdata !== '0 || m_axis_tuser !== wanted_tuser || m_axis_tlast !== wanted_tlast)
        fail($sformatf("padded frame beat %0d: tdata %024h tuser %0b tlast %0b, expected zero data, tuser %0b tlast %0b",
                       zero_seen, m_axis_tdata, m_axis_tuser, m_axis_tlast, wanted_tuser, wanted_tlast));
      zero_seen++;
      zero_left--;
      return;
    end

    if (expected_index >= expected_count) begin
      fail($sformatf("extra output beat after %0d expected beats: tdata %024h tuser %0b tlast %0b", expected_count,
                     m_axis_tdata, m_axis_tuser, m_axis_tlast));
      return;
    end

    entry = expected[expected_index];
    source = int'(entry[123:100]);
    if (m_axis_tdata !== entry[95:0] || m_axis_tuser !== entry[96] || m_axis_tlast !== entry[97]) begin
      fail($sformatf("output beat %0d (input beat %0d) mismatch", expected_index, source));
      $display("  expected tdata %024h tuser %0b tlast %0b", entry[95:0], entry[96], entry[97]);
      $display("  actual   tdata %024h tuser %0b tlast %0b", m_axis_tdata, m_axis_tuser, m_axis_tlast);
    end

    // Beats of padded pixels carry index 0xFFFFFF and have no input beat
    if (entry[123:100] != 24'hFFFFFF) begin
      if (source >= stimulus_count || !beat_accepted[source]) begin
        fail($sformatf("output beat %0d left before its input beat %0d was accepted", expected_index, source));
      end else begin
        latency = cycle - accept_edge[source];
        if (latency_seen < 0) latency_seen = latency;
        else if (latency_constant && latency != latency_seen)
          fail($sformatf("output beat %0d latency %0d cycles differs from %0d", expected_index, latency, latency_seen));
        // A beat that waited at the port is late by the cycles it waited
        wanted_latency = 4 * beat_period[source] + LATENCY_OFFSET + held_cycles;
        if (latency_check && beat_period[source] < 0)
          fail($sformatf("output beat %0d refers to input beat %0d outside an enabled frame", expected_index, source));
        else if (latency_check && latency != wanted_latency)
          fail($sformatf("output beat %0d (input beat %0d) latency %0d cycles, expected %0d", expected_index, source,
                         latency, wanted_latency));
      end
    end
    expected_index++;
    output_count++;
  endfunction

  // Reset windows, set by the reset tests
  longint compute_reset_from = NEVER;
  longint compute_reset_until = NEVER;
  longint compute_check_from = NEVER;
  longint compute_check_until = NEVER;
  longint lite_check_from = NEVER;
  longint lite_check_until = NEVER;

  // Short compute resets, set by short_reset_pulse
  longint short_entry = NEVER;
  longint short_ready = NEVER;
  int     short_length = 0;
  bit     short_quiet = 1'b0;
  bit     short_valid_before = 1'b0;
  longint stray_cycle = -1;
  int     stray_cycles = 0;

  // Per-cycle checks
  bit          x_check = 1'b0;
  bit          watchdog = 1'b0;
  longint      cycle_limit = NEVER;
  longint      last_progress = 0;
  bit          stall_seen = 1'b0;
  bit          output_held = 1'b0;
  logic [97:0] held_beat = '0;

  always @(posedge clk) begin
    if (x_check && $isunknown({s_axis_tready, m_axis_tdata, m_axis_tuser, m_axis_tlast, m_axis_tvalid, s_axil_awready,
                               s_axil_wready, s_axil_bresp, s_axil_bvalid, s_axil_arready, s_axil_rdata, s_axil_rresp,
                               s_axil_rvalid, scan_out}))
      fail("X or Z on an output");

    if (checking && m_axis_tvalid && !m_axis_tready && held_cycles == 0 && sink_low_from != NEVER) stall_hit = 1'b1;
    if (checking && m_axis_tvalid && m_axis_tready) begin
      if (stray_cycle != cycle) check_output();
      held_cycles = 0;
    end else if (checking && m_axis_tvalid) begin
      held_cycles++;
    end else begin
      held_cycles = 0;
    end

    // AXI4-Stream rules at the output
    if (output_held && !(cycle >= compute_reset_from && cycle <= compute_reset_until)) begin
      if (!m_axis_tvalid) fail("m_axis_tvalid dropped before the beat was accepted");
      else if ({m_axis_tuser, m_axis_tlast, m_axis_tdata} !== held_beat) fail("output beat changed while stalled");
    end
    output_held = checking && m_axis_tvalid && !m_axis_tready;
    held_beat = {m_axis_tuser, m_axis_tlast, m_axis_tdata};
    if (output_held && !(cycle >= compute_reset_from && cycle <= compute_reset_until)) stall_seen = 1'b1;

    // Input rate
    if (rate_check_edge == cycle - 1 && s_axis_tready && !(cycle >= compute_reset_from && cycle <= compute_reset_until))
      fail("s_axis_tready high in the cycle after a beat within a line was accepted at LANES = 1");

    // Compute reset
    if (cycle >= compute_check_from && cycle <= compute_check_until && (s_axis_tready || m_axis_tvalid))
      fail($sformatf("s_axis_tready %0b, m_axis_tvalid %0b during the compute reset", s_axis_tready, m_axis_tvalid));

    // Lite reset
    if (cycle >= lite_check_from && cycle <= lite_check_until &&
        (s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid || s_axil_rvalid))
      fail("AXI4-Lite ready or valid high during the lite reset");

    // Watchdog
    if ((s_axis_tvalid && s_axis_tready) || (m_axis_tvalid && m_axis_tready)) last_progress = cycle;
    if (watchdog && cycle - last_progress > IDLE_LIMIT)
      fail_now($sformatf("watchdog: no stream progress for %0d cycles, %0d of %0d output beats seen, source at beat %0d",
                         IDLE_LIMIT, expected_index, expected_count, source_index));
    if (cycle > cycle_limit)
      fail_now($sformatf("watchdog: cycle limit %0d reached, %0d of %0d output beats seen", cycle_limit,
                         expected_index, expected_count));
  end

  // Judge each cycle around a short reset at its falling edge. A failed design assertion stops the
  // simulation at the next rising edge, so the bench reports the cycle first.
  always @(negedge clk) begin
    if (cycle == short_entry - 1) short_valid_before = m_axis_tvalid;

    if (cycle == short_ready && !s_axis_tready)
      fail($sformatf("s_axis_tready low in R + %0d, the first cycle after a %0d-cycle compute reset", short_length,
                     short_length));

    // Nothing leaves until the next frame's first beat
    if (short_quiet && cycle >= short_entry && m_axis_tvalid) begin
      if (m_axis_tuser[0] && cycle > short_ready) begin
        short_quiet = 1'b0;
      end else begin
        if (stray_cycles == 0)
          fail($sformatf("m_axis_tvalid high in R + %0d of a %0d-cycle compute reset, before row 0 of the next frame (tuser %0b, tlast %0b)",
                         cycle - short_entry, short_length, m_axis_tuser, m_axis_tlast));
        stray_cycles++;
        stray_cycle = cycle;
      end
    end
  end

  // Case loading
  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case();
    string folder;
    longint gaps;
    folder = {"tests/cases/", case_name, "/"};
    foreach (params[k]) params[k] = '0;
    if (!file_exists({folder, "params.hex"}) || !file_exists({folder, "stimulus.hex"}) ||
        !file_exists({folder, "expect.hex"}) || !file_exists({folder, "registers.hex"}))
      fail_now({"case files missing in ", folder});
    $readmemh({folder, "params.hex"}, params);
    stimulus_count = int'(params[0]);
    expected_count = int'(params[1]);
    write_count = int'(params[2]);
    latency_flag = params[3][0];
    first_width = int'(params[4]);
    first_height = int'(params[5]);
    part2_beat = int'(params[6]);
    part2_expected = int'(params[7]);
    short_reset_beat = int'(params[8]);
    if (stimulus_count <= 0 || stimulus_count > MAX_BEATS || expected_count > MAX_BEATS || write_count > MAX_WRITES)
      fail_now($sformatf("case %s has sizes the bench does not hold: %0d, %0d, %0d", case_name, stimulus_count,
                         expected_count, write_count));
    $readmemh({folder, "stimulus.hex"}, stimulus, 0, stimulus_count - 1);
    if (expected_count > 0) $readmemh({folder, "expect.hex"}, expected, 0, expected_count - 1);
    if (write_count > 0) $readmemh({folder, "registers.hex"}, writes, 0, write_count - 1);

    gaps = 0;
    for (int k = 0; k < stimulus_count; k++) begin
      beat_accepted[k] = 1'b0;
      beat_period[k] = -1;
      gaps += longint'(stimulus[k][47:32]);
    end
    for (int k = 0; k < write_count; k++) write_issued[k] = 1'b0;
    cycle_limit = 100000 + gaps + 8 * longint'(stimulus_count) + 8 * longint'(expected_count);
    $display("[bench] case %s: %0d input beats, %0d output beats, %0d register writes, latency check %0b",
             case_name, stimulus_count, expected_count, write_count, latency_flag);
  endtask

  // Status polling
  task automatic wait_status(input logic [31:0] bit_mask, input string what);
    logic [31:0] data;
    int reads;
    reads = 0;
    do begin
      reg_read(STATUS, data);
      reads++;
    end while (!(data & bit_mask) && reads < 64);
    if (!(data & bit_mask)) fail($sformatf("%s: STATUS stays 0x%08h", what, data));
  endtask

  task automatic clear_status(input logic [31:0] bit_mask, input logic [31:0] wanted, input string what);
    reg_write(STATUS, bit_mask);
    reg_expect(STATUS, wanted, what);
  endtask

  // Register test
  task automatic rw_check(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                          input logic [31:0] wanted);
    reg_write(address, data, strobe);
    if (model_value(address) !== wanted)
      fail($sformatf("bench model gives 0x%08h for 0x%02h, expected 0x%08h", model_value(address), address, wanted));
    reg_expect(address, wanted, $sformatf("write of 0x%08h strobe %04b", data, strobe));
  endtask

  int short_line_period = 0;

  task automatic send_short_line(input logic [1:0] tuser, output longint taken_edge, output longint offered_edge);
    bit taken;
    offer({1'b1, tuser, 24'h0}, taken, taken_edge, offered_edge);
  endtask

  // LINE_ERROR seen by STATUS reads in each lite cycle around a short line, counted from its acceptance edge
  localparam int PROBE_FIRST = -4;
  localparam int PROBE_CYCLES = 400;
  int probe_value [PROBE_CYCLES];

  // Sends a one-beat line accepted at lite edge base + 4 and reads STATUS as often as the slave allows,
  // starting shift lite cycles after base
  task automatic probe_line_error(input int shift, inout longint previous_edge);
    longint base;
    longint taken_edge;
    longint offered_edge;
    longint read_edge;
    int lite_cycle;
    logic [31:0] data;
    logic [1:0] response;
    while (cycle < previous_edge + 2 * short_line_period) @(posedge clk);
    lite_begin();
    base = cycle;
    fork
      begin
        repeat (3) @(posedge clk);
        send_short_line(2'b00, taken_edge, offered_edge);
        if (taken_edge != base + 4) fail($sformatf("short line offered at cycle %0d taken at %0d", offered_edge, taken_edge));
        previous_edge = taken_edge;
      end
      begin
        repeat (shift) @(posedge lite_clk);
        for (int k = 0; k < 100; k++) begin
          lite_read_raw(STATUS, data, response, read_edge);
          lite_cycle = int'((read_edge - 2 - (base + 4)) / 2);
          if (lite_cycle - PROBE_FIRST < PROBE_CYCLES) probe_value[lite_cycle - PROBE_FIRST] = (data & LINE_ERROR) ? 1 : 0;
          if (data & LINE_ERROR) break;
        end
      end
    join
    lite_end();
    clear_status(LINE_ERROR, BUSY, "LINE_ERROR cleared");
  endtask

  // First lite cycle whose read shows LINE_ERROR, which is the cycle of the event because a read returns the
  // value of the cycle after its own. PROBE_FIRST where the probes disagree or leave it open.
  function automatic int line_error_cycle();
    int first;
    first = -1;
    for (int k = PROBE_CYCLES - 1; k >= 0; k--)
      if (probe_value[k] == 1) first = k;
    if (first <= 0 || probe_value[first - 1] != 0) begin
      fail("STATUS reads do not locate the LINE_ERROR event");
      return PROBE_FIRST;
    end
    for (int k = first; k < PROBE_CYCLES; k++)
      if (probe_value[k] == 0) begin
        fail($sformatf("LINE_ERROR reads 0 in lite cycle %0d, after reading 1 in %0d for a like line", k + PROBE_FIRST,
                       first + PROBE_FIRST));
        return PROBE_FIRST;
      end
    return first + PROBE_FIRST;
  endfunction

  // Sends a one-beat line at lite edge base + 4 and a W1C of LINE_ERROR taken in lite cycle clear_cycle
  task automatic line_error_against_clear(input int clear_cycle, inout longint previous_edge, input logic [31:0] wanted,
                                          input string what);
    longint base;
    longint taken_edge;
    longint offered_edge;
    longint write_edge;
    longint target;
    logic [1:0] response;
    while (cycle < previous_edge + 2 * short_line_period) @(posedge clk);
    lite_begin();
    base = cycle;
    target = base + 4 + 2 * clear_cycle;
    fork
      begin
        repeat (3) @(posedge clk);
        send_short_line(2'b00, taken_edge, offered_edge);
        if (taken_edge != base + 4) fail($sformatf("short line offered at cycle %0d taken at %0d", offered_edge, taken_edge));
        previous_edge = taken_edge;
      end
      begin
        while (cycle < target) @(posedge lite_clk);
        lite_write_raw(STATUS, LINE_ERROR, 4'hF, response, write_edge);
        if (write_edge != target + 2) fail($sformatf("W1C taken at cycle %0d, planned for %0d", write_edge, target + 2));
      end
    join
    repeat (8) @(posedge lite_clk);
    lite_end();
    reg_expect(STATUS, wanted, what);
    if (wanted & LINE_ERROR) clear_status(LINE_ERROR, BUSY, "LINE_ERROR cleared");
  endtask

  // Stalls the output for one cycle right after an accepted beat, until a stall has met a valid beat in
  // both lite_clk phases. Phase 0 is a stall cycle that begins on a lite_clk edge.
  task automatic stall_both_phases();
    bit hit [2];
    int phase;
    logic [31:0] data;
    hit[0] = 1'b0;
    hit[1] = 1'b0;
    for (int attempt = 0; attempt < 4000 && !(hit[0] && hit[1]); attempt++) begin
      @(posedge clk);
      phase = lite_clk ? 1 : 0;
      if (m_axis_tvalid && m_axis_tready && !hit[phase]) begin
        sink_low_from = cycle + 1;
        sink_low_until = cycle + 2;
        repeat (2) @(posedge clk);
        if (m_axis_tvalid) begin
          hit[phase] = 1'b1;
          wait_status(OUTPUT_STALL, $sformatf("one-cycle stall in lite_clk phase %0d", phase));
          reg_write(STATUS, OUTPUT_STALL);
          reg_read(STATUS, data);
          if (data & OUTPUT_STALL) fail("OUTPUT_STALL not cleared by writing 1");
        end
      end
    end
    sink_low_from = NEVER;
    sink_low_until = NEVER;
    if (!(hit[0] && hit[1])) fail("no output beat to stall in both lite_clk phases");
  endtask

  // Holds the output for one cycle at a time, each in the first cycle of a fresh beat, count times.
  // At LANES = 1 the engine pushes a beat every second cycle, so a beat that waits one cycle leaves the
  // port's buffer room for the next one and the engine must not stall: only the held beat may be late,
  // by the one cycle it waited, and every later beat keeps its latency. The latency check enforces it.
  task automatic single_stalls(input int count);
    int done;
    done = 0;
    wait (output_count >= 8);
    while (done < count && output_count < expected_count - 8) begin
      @(posedge clk);
      if (m_axis_tvalid && m_axis_tready) begin
        stall_hit = 1'b0;
        sink_low_from = cycle + 1;
        sink_low_until = cycle + 2;
        repeat (3) @(posedge clk);
        if (!stall_hit) fail("a one-cycle output stall met no fresh beat");
        sink_low_from = NEVER;
        sink_low_until = NEVER;
        done++;
        repeat (37) @(posedge clk);
      end
    end
    if (done < count) fail($sformatf("only %0d of %0d one-cycle output stalls were made", done, count));
    $display("[bench] %0d one-cycle output stalls, each on a fresh beat", done);
  endtask

  // Offers a write with its address and data delayed as given, and a read of the same register read_cycle lite
  // cycles after the write starts. The read must see the write exactly when it is taken in or after the cycle in
  // which the second part of the write is taken.
  task automatic write_with_read(input logic [7:0] address, input logic [31:0] data, input int address_delay,
                                 input int data_delay, input int read_cycle);
    logic [31:0] previous_value;
    logic [31:0] wanted;
    logic [31:0] read_data;
    logic [1:0] response;
    logic [1:0] read_response;
    longint write_edge;
    longint read_edge;
    int second;
    previous_value = model_value(address);
    second = address_delay > data_delay ? address_delay : data_delay;
    lite_begin();
    fork
      lite_write_raw(address, data, 4'hF, response, write_edge, address_delay, data_delay);
      begin
        repeat (read_cycle) @(posedge lite_clk);
        lite_read_raw(address, read_data, read_response, read_edge);
      end
    join
    lite_end();
    check_response(address, response, "write");
    check_response(address, read_response, "read");
    wanted = read_cycle >= second ? model_value(address) : previous_value;
    if (read_edge - write_edge != 2 * (read_cycle - second))
      fail($sformatf("write to 0x%02h taken at cycle %0d, read offered in lite cycle %0d taken at %0d, expected %0d",
                     address, write_edge, read_cycle, read_edge, write_edge + 2 * (read_cycle - second)));
    if (read_data !== wanted)
      fail($sformatf("read of 0x%02h in lite cycle %0d of a write (delays %0d, %0d) returns 0x%08h, expected 0x%08h",
                     address, read_cycle, address_delay, data_delay, read_data, wanted));
  endtask

  // Leaves a register's offset and a changing word on the write channel for eight lite cycles with awvalid and
  // wvalid low, as a master may between transfers. The register must keep its value.
  task automatic idle_write_channel(input logic [7:0] address, input logic [31:0] data);
    lite_begin();
    drive_awaddr = address;
    drive_wstrb = 4'hF;
    for (int k = 0; k < 8; k++) begin
      drive_wdata = data + 32'(4 * k);
      @(posedge lite_clk);
    end
    lite_end();
    reg_expect(address, model_value(address), "register after its offset and data stood on the idle write channel");
  endtask

  // Holds bready, then rready, low for four lite cycles with a second request waiting behind each
  task automatic response_backpressure();
    logic [31:0] data;
    int waited;
    lite_begin();

    // Write response
    drive_bready = 1'b0;
    drive_awaddr = RATIO;
    drive_wdata = 32'h111;
    drive_wstrb = 4'hF;
    drive_awvalid = 1'b1;
    drive_wvalid = 1'b1;
    waited = 0;
    do begin
      @(posedge lite_clk);
      waited++;
    end while (!(s_axil_awready && s_axil_wready) && waited < 64);
    model_write(RATIO, 32'h111, 4'hF);
    drive_wdata = 32'h222;
    repeat (4) begin
      @(posedge lite_clk);
      if (!s_axil_bvalid) fail("bvalid dropped while bready was low");
      if (s_axil_awready || s_axil_wready)
        fail($sformatf("awready %0b, wready %0b while a write response was waiting", s_axil_awready, s_axil_wready));
    end
    drive_bready = 1'b1;
    waited = 0;
    do begin
      @(posedge lite_clk);
      waited++;
    end while (!(s_axil_awready && s_axil_wready) && waited < 64);
    drive_awvalid = 1'b0;
    drive_wvalid = 1'b0;
    if (waited == 64) fail("a write waiting behind a response was not taken");
    else model_write(RATIO, 32'h222, 4'hF);
    waited = 0;
    do begin
      @(posedge lite_clk);
      waited++;
    end while (!s_axil_bvalid && waited < 64);

    // Read data
    drive_rready = 1'b0;
    drive_araddr = RATIO;
    drive_arvalid = 1'b1;
    waited = 0;
    do begin
      @(posedge lite_clk);
      waited++;
    end while (!s_axil_arready && waited < 64);
    drive_araddr = EPSILON;
    waited = 0;
    do begin
      @(posedge lite_clk);
      waited++;
    end while (!s_axil_rvalid && waited < 64);
    data = s_axil_rdata;
    if (data !== model_ratio) fail($sformatf("RATIO reads 0x%08h, expected 0x%08h", data, model_ratio));
    repeat (4) begin
      @(posedge lite_clk);
      if (!s_axil_rvalid || s_axil_rdata !== data || s_axil_rresp !== OKAY)
        fail($sformatf("rvalid %0b, rdata 0x%08h, rresp %02b while rready was low, expected 1, 0x%08h, 00",
                       s_axil_rvalid, s_axil_rdata, s_axil_rresp, data));
      if (s_axil_arready) fail("arready high while read data was waiting");
    end
    drive_rready = 1'b1;
    waited = 0;
    do begin
      @(posedge lite_clk);
      waited++;
    end while (!s_axil_arready && waited < 64);
    drive_arvalid = 1'b0;
    waited = 0;
    do begin
      @(posedge lite_clk);
      waited++;
    end while (!s_axil_rvalid && waited < 64);
    if (s_axil_rdata !== model_epsilon)
      fail($sformatf("EPSILON read behind a held response returns 0x%08h, expected 0x%08h", s_axil_rdata, model_epsilon));
    lite_end();
  endtask

  task automatic register_test();
    logic [31:0] data;
    longint taken_edge;
    longint offered_edge;
    longint previous_edge;
    int event_cycle;

    $display("[bench] reset values");
    reg_expect(CTRL, 32'h0, "CTRL reset value");
    reg_expect(STATUS, 32'h0, "STATUS reset value");
    reg_expect(RATIO, 32'h080, "RATIO reset value");
    reg_expect(EPSILON, 32'h0010, "EPSILON reset value");
    reg_expect(STRIPE_WIDTH, 32'd1024, "STRIPE_WIDTH reset value");
    reg_expect(FRAME_HEIGHT, 32'd1080, "FRAME_HEIGHT reset value");
    reg_read(CONFIG, data);
    if (data[31:16] != 0 || data[15:8] != 8'h01 || data[7:4] != 0 || (data[3:0] != 1 && data[3:0] != 2))
      fail($sformatf("CONFIG reads 0x%08h", data));

    $display("[bench] read and write");
    rw_check(CTRL, 32'hFFFF_FFFF, 4'hF, 32'h1);
    rw_check(CTRL, 32'h0, 4'hF, 32'h0);
    rw_check(CTRL, 32'hFFFF_FFFE, 4'hF, 32'h0);
    rw_check(RATIO, 32'hFFFF_FFFF, 4'hF, 32'hFFF);
    rw_check(RATIO, 32'h0000_0A5A, 4'hF, 32'hA5A);
    rw_check(RATIO, 32'h0000_05A5, 4'hF, 32'h5A5);
    rw_check(EPSILON, 32'hFFFF_FFFF, 4'hF, 32'hFFFF);
    rw_check(EPSILON, 32'h0000_A55A, 4'hF, 32'hA55A);
    rw_check(EPSILON, 32'h0000_5AA5, 4'hF, 32'h5AA5);
    rw_check(STRIPE_WIDTH, 32'h0000_0800, 4'hF, 32'd1024);
    rw_check(STRIPE_WIDTH, 32'd100, 4'hF, 32'd128);
    rw_check(STRIPE_WIDTH, 32'd130, 4'hF, 32'd128);
    rw_check(STRIPE_WIDTH, 32'h0000_03FF, 4'hF, 32'd1020);
    rw_check(STRIPE_WIDTH, 32'h8000_0200, 4'hF, 32'd1024);
    rw_check(STRIPE_WIDTH, 32'd0, 4'hF, 32'd128);
    rw_check(STRIPE_WIDTH, 32'd644, 4'hF, 32'd644);
    rw_check(FRAME_HEIGHT, 32'd7, 4'hF, 32'd8);
    rw_check(FRAME_HEIGHT, 32'd9, 4'hF, 32'd8);
    rw_check(FRAME_HEIGHT, 32'h0001_0006, 4'hF, 32'd8);
    rw_check(FRAME_HEIGHT, 32'h0000_FFFF, 4'hF, 32'hFFFE);
    rw_check(FRAME_HEIGHT, 32'h0000_5555, 4'hF, 32'h5554);
    rw_check(FRAME_HEIGHT, 32'd12, 4'hF, 32'd12);

    $display("[bench] byte strobes");
    rw_check(EPSILON, 32'h0000_1234, 4'hF, 32'h1234);
    rw_check(EPSILON, 32'h0000_ABCD, 4'b0010, 32'hAB34);
    rw_check(EPSILON, 32'h0000_00EF, 4'b0001, 32'hABEF);
    rw_check(EPSILON, 32'hFFFF_0000, 4'b1100, 32'hABEF);
    rw_check(EPSILON, 32'hFFFF_FFFF, 4'b0000, 32'hABEF);
    rw_check(RATIO, 32'h0000_0F12, 4'b0010, 32'hFA5);
    rw_check(CTRL, 32'h0000_0001, 4'b0010, 32'h0);
    rw_check(STRIPE_WIDTH, 32'h0000_0100, 4'b0010, 32'd388);
    rw_check(STRIPE_WIDTH, 32'h0000_0003, 4'b0001, 32'd256);
    rw_check(STRIPE_WIDTH, 32'h00FF_0000, 4'b0100, 32'd1024);
    rw_check(FRAME_HEIGHT, 32'h0000_0400, 4'b0010, 32'd1036);
    rw_check(FRAME_HEIGHT, 32'h0001_0000, 4'b0100, 32'd1036);

    $display("[bench] read-only bits, unmapped offsets and address bits 1:0");
    reg_write(CONFIG, 32'hFFFF_FFFF);
    reg_write(CONFIG, 32'h0);
    reg_write(STATUS, 32'hFFFF_FFFF);
    reg_expect(STATUS, 32'h0, "STATUS after writing ones");
    reg_write(8'h40, 32'hFFFF_FFFF);
    reg_write(8'h1C, 32'hFFFF_FFFF);
    reg_write(8'hFC, 32'hFFFF_FFFF);
    reg_write(8'h80, 32'hFFFF_FFFF);
    reg_expect(8'h40, 32'h0, "unmapped offset");
    reg_expect(8'h1C, 32'h0, "unmapped offset");
    reg_expect(8'hFF, 32'h0, "unmapped offset");
    reg_expect(8'h0B, model_ratio, "RATIO read at 0x0B");
    reg_write(8'h0E, 32'h0000_0123);
    check_register_values("registers after unmapped writes");

    $display("[bench] offsets and data on an idle write channel");
    idle_write_channel(CTRL, 32'h0000_0001);
    idle_write_channel(RATIO, 32'h0000_0123);
    idle_write_channel(EPSILON, 32'h0000_4321);
    idle_write_channel(STRIPE_WIDTH, 32'd512);
    idle_write_channel(FRAME_HEIGHT, 32'd64);

    $display("[bench] write and read in one cycle");
    write_with_read(RATIO, 32'h0000_0321, 0, 0, 0);

    $display("[bench] held responses, and address and data apart");
    response_backpressure();
    reg_expect(RATIO, 32'h222, "RATIO after a write held behind a response");
    write_with_read(EPSILON, 32'h0000_0666, 0, 2, 1);
    write_with_read(EPSILON, 32'h0000_0777, 0, 2, 2);
    reg_expect(EPSILON, 32'h0777, "write with the data two cycles after the address");
    write_with_read(EPSILON, 32'h0000_0999, 2, 0, 1);
    write_with_read(EPSILON, 32'h0000_0888, 2, 0, 2);
    reg_expect(EPSILON, 32'h0888, "write with the address two cycles after the data");
    write_with_read(FRAME_HEIGHT, 32'd200, 0, 2, 1);

    // Stray beats while waiting
    $display("[bench] FRAME_ERROR in both lite_clk phases");
    for (int phase = 0; phase < 2; phase++) begin
      @(posedge lite_clk);
      if (phase == 1) @(posedge clk);
      send_short_line(2'b00, taken_edge, offered_edge);
      if (taken_edge != offered_edge + 1) fail("a beat offered while waiting was not accepted at once");
      wait_status(FRAME_ERROR, $sformatf("stray beat accepted at lite phase %0d", 1 - phase));
      clear_status(FRAME_ERROR, 32'h0, "FRAME_ERROR cleared");
    end

    // Frame of one-beat lines
    $display("[bench] LINE_ERROR against W1C");
    reg_write(FRAME_HEIGHT, 32'd16);
    reg_write(STRIPE_WIDTH, 32'd128);
    reg_write(CTRL, 32'h1);
    short_line_period = 128 / lanes + 32;
    zero_width = 128;
    zero_seen = 0;
    zero_left = 64 * 16;
    @(posedge clk);
    send_short_line(2'b01, taken_edge, offered_edge);
    previous_edge = taken_edge;
    wait_status(LINE_ERROR, "short line 0");
    reg_read(STATUS, data);
    if (!(data & BUSY)) fail("BUSY low during a frame");
    reg_write(STATUS, BUSY | COMPUTE_RESET);
    reg_read(STATUS, data);
    if (!(data & BUSY)) fail("writing 1 to BUSY changed it");
    clear_status(LINE_ERROR, BUSY, "LINE_ERROR cleared");

    // Lines 1 to 3 locate the event, lines 4 and 5 meet it with a W1C. Back-to-back reads are three lite
    // cycles apart, so the three lines start their reads one cycle apart to cover every cycle.
    foreach (probe_value[k]) probe_value[k] = -1;
    for (int shift = 0; shift < 3; shift++) probe_line_error(shift, previous_edge);
    event_cycle = line_error_cycle();
    if (event_cycle > PROBE_FIRST) begin
      $display("[bench] LINE_ERROR raised in lite cycle %0d after the short line", event_cycle);
      line_error_against_clear(event_cycle, previous_edge, BUSY | LINE_ERROR, "W1C in the cycle of a line error");
      line_error_against_clear(event_cycle + 1, previous_edge, BUSY, "W1C in the cycle after a line error");
    end

    // Line 6 between lite_clk edges
    while (cycle < previous_edge + 2 * short_line_period) @(posedge clk);
    @(posedge lite_clk);
    send_short_line(2'b00, taken_edge, offered_edge);
    if (taken_edge != offered_edge + 1 || lite_clk) fail("short line not accepted between lite_clk edges");
    wait_status(LINE_ERROR, "short line accepted between lite_clk edges");
    clear_status(LINE_ERROR, BUSY, "LINE_ERROR cleared");

    // Lines 7 to 15 at the line period, with the output stalled once in each lite_clk phase. At LANES = 1
    // a row leaves in the clk phase in which its line was accepted, so the lines alternate phases.
    $display("[bench] OUTPUT_STALL in both lite_clk phases");
    fork
      for (int line = 7; line < 16; line++) begin
        while (cycle + 1 < previous_edge + short_line_period || lite_clk != line[0]) @(posedge clk);
        send_short_line(2'b00, taken_edge, offered_edge);
        previous_edge = taken_edge;
      end
      stall_both_phases();
    join
    stall_seen = 1'b0;
    repeat (32) @(posedge clk);
    wait_status(LINE_ERROR, "short lines 7 to 15");
    reg_write(STATUS, LINE_ERROR);
    while (zero_left > 0) @(posedge clk);
    repeat (16) @(posedge clk);
    reg_expect(STATUS, 32'h0, "STATUS after the padded frame");

    // Back to reset values for the case
    reg_write(CTRL, 32'h0);
    reg_write(RATIO, 32'h080);
    reg_write(EPSILON, 32'h0010);
    reg_write(STRIPE_WIDTH, 32'd1024);
    reg_write(FRAME_HEIGHT, 32'd1080);
    check_register_values("registers restored");
    $display("[bench] cycle %0d: register checks done", cycle);
  endtask

  // Compute reset test
  task automatic compute_reset_test();
    longint start;
    int trigger;

    trigger = part2_expected / 2 > 0 ? part2_expected / 2 : 1;
    while (output_count < trigger && !(source_done && source_index >= part2_beat - 1)) @(posedge clk);

    // Stop the output, then reset during the stall
    sink_low_from = cycle + 1;
    sink_low_until = NEVER;
    $display("[bench] cycle %0d: output stalled after %0d beats", cycle, output_count);

    // Write part 2's registers now, because its first beat is offered the moment the reset ends
    issue_writes(part2_beat, 1'b1);
    repeat (24) @(posedge clk);
    lite_begin();
    start = cycle;
    drive_rst_n = 1'b0;
    abort_edge = start + 2;
    compute_reset_from = start;
    compute_reset_until = start + 10;
    compute_check_from = start + 3;
    compute_check_until = start + 7;
    sink_low_until = start + 7;
    if (output_count > part2_expected)
      fail($sformatf("%0d beats output before the reset, part 1 has %0d", output_count, part2_expected));
    expected_index = part2_expected;
    $display("[bench] cycle %0d: rst_n low for 5 cycles after %0d output beats", cycle, output_count);
    repeat (5) @(posedge clk);
    drive_rst_n = 1'b1;

    // Return in the first cycle after the reset
    repeat (2) @(posedge clk);
    track_reset();
  endtask

  // Reads STATUS through the compute reset, then releases the lock that compute_reset_test took
  task automatic compute_reset_status();
    logic [31:0] data;
    logic [1:0] response;
    longint taken;
    bit seen;
    seen = 1'b0;
    while (compute_reset_from == NEVER) @(posedge lite_clk);
    while (cycle < compute_reset_from + 12) begin
      lite_read_raw(STATUS, data, response, taken);
      if (data & COMPUTE_RESET) seen = 1'b1;
    end
    lite_end();
    if (!seen) fail("STATUS.COMPUTE_RESET never read 1 during the reset");
    repeat (8) @(posedge lite_clk);
    reg_read(STATUS, data);
    if (data & COMPUTE_RESET) fail("STATUS.COMPUTE_RESET still set after the reset");
    check_register_values("registers after the compute reset");
  endtask

  // Lite reset test
  task automatic lite_reset_test();
    int second;
    int waited;
    longint start;
    longint taken;
    logic [31:0] data;
    logic [1:0] response;

    second = stimulus_count;
    for (int k = 1; k < stimulus_count; k++)
      if (frame_start(k)) begin
        second = k;
        break;
      end
    while (source_index < second / 2) @(posedge clk);
    lite_begin();
    start = cycle;
    drive_lite_rst_n = 1'b0;
    lite_check_from = start + 6;
    lite_check_until = start + 12;
    $display("[bench] cycle %0d: lite_rst_n low for 4 lite_clk cycles at input beat %0d", cycle, source_index);
    repeat (4) @(posedge lite_clk);
    drive_lite_rst_n = 1'b1;
    model_reset();
    stall_seen = 1'b0;
    repeat (2) @(posedge lite_clk);

    // Read RATIO in the first cycle after the reset
    drive_araddr = RATIO;
    drive_arvalid = 1'b1;
    @(posedge lite_clk);
    drive_arvalid = 1'b0;
    if (!s_axil_arready) fail("arready low in the first lite_clk cycle after the lite reset");
    else begin
      waited = 0;
      do begin
        @(posedge lite_clk);
        waited++;
      end while (!s_axil_rvalid && waited < 64);
      if (!s_axil_rvalid) fail("no data for the read of RATIO after the lite reset");
      else if (s_axil_rdata !== 32'h080 || s_axil_rresp !== OKAY)
        fail($sformatf("RATIO reads 0x%08h, response %02b after the lite reset", s_axil_rdata, s_axil_rresp));
    end
    lite_end();
  endtask

  // Reads BUSY once the first output beat has left
  task automatic busy_probe();
    logic [31:0] data;
    while (output_count == 0) @(posedge clk);
    reg_read(STATUS, data);
    if (!(data & BUSY)) fail("STATUS.BUSY low while a frame is output");
  endtask

  // Checks at the end of a run
  task automatic final_checks();
    logic [31:0] data;
    logic [31:0] sticky;
    reg_read(STATUS, data);
    if (data & COMPUTE_RESET) fail("STATUS.COMPUTE_RESET set at the end");
    if (stimulus_clean && (data & BUSY)) fail("STATUS.BUSY set after the last frame");
    if (test_name == "errors") begin
      if (!(data & LINE_ERROR)) fail("STATUS.LINE_ERROR not set by the errors case");
      if (!(data & FRAME_ERROR)) fail("STATUS.FRAME_ERROR not set by the errors case");
    end else if (stimulus_clean && (data & (LINE_ERROR | FRAME_ERROR))) begin
      fail($sformatf("STATUS 0x%08h shows an error for a well-formed stream", data));
    end
    if (test_name != "errors" && (data & OUTPUT_STALL) != (stall_seen ? OUTPUT_STALL : 0)) begin
      if (stall_seen) fail("STATUS.OUTPUT_STALL is 0 after the output was stalled");
      else fail("STATUS.OUTPUT_STALL is 1, the output was never stalled");
    end
    if (test_name == "stalls") begin
      if (!(data & OUTPUT_STALL)) fail("STATUS.OUTPUT_STALL not set by the stalls run");
      reg_write(STATUS, OUTPUT_STALL);
      reg_read(STATUS, sticky);
      if (sticky & OUTPUT_STALL) fail("STATUS.OUTPUT_STALL not cleared by writing 1");
    end
    check_register_values("registers at the end");
  endtask

  // Short compute reset test
  localparam int RESET_IN_OUTPUT = 0;
  localparam int RESET_IN_STALL = 1;
  localparam int RESET_AT_START = 2;

  function automatic int first_output(input int beat);
    for (int k = 0; k < expected_count; k++)
      if (expected[k][123:100] != 24'hFFFFFF && int'(expected[k][123:100]) >= beat) return k;
    return expected_count;
  endfunction

  // Drives rst_n low for length cycles from the next cycle, and returns at the edge before the first cycle after
  // the reset, so that a beat offered at once is offered in that cycle. R is the cycle that begins at the edge
  // after the one that first samples rst_n low.
  task automatic short_reset_pulse(input int length, input int next_frame);
    longint start;
    start = cycle;
    drive_rst_n = 1'b0;
    short_entry = start + 3;
    short_ready = short_entry + length;
    short_length = length;
    short_quiet = 1'b1;
    stray_cycles = 0;
    abort_edge = short_entry - 1;
    compute_reset_from = short_entry;
    compute_reset_until = short_entry;
    compute_check_from = short_entry;
    compute_check_until = short_entry + length - 1;
    repeat (length) @(posedge clk);
    drive_rst_n = 1'b1;
    repeat (2) @(posedge clk);
    expected_index = first_output(next_frame);
    track_reset();
  endtask

  // Cuts the frame that starts at beat victim with a compute reset, then streams the next frame whole
  task automatic short_reset_step(input int victim, input int next_frame, input int last, input int length,
                                  input int kind);
    longint trigger;
    int victim_output;
    string place;
    victim_output = first_output(victim);
    place = kind == RESET_AT_START ? "just after the start of frame" :
            kind == RESET_IN_STALL ? "in output row 0, m_axis_tready low" : "in output row 0, m_axis_tready high";

    // Reset just after the start of frame, or about 30 cycles into output row 0
    fork
      stream(victim, next_frame, 1'b0);
      begin
        wait (beat_accepted[victim]);
        if (kind == RESET_AT_START) begin
          if (expected_index != victim_output) fail("output beats still leave at a reset meant for a frame's start");
        end else begin
          trigger = accept_edge[victim] + 4 * beat_period[victim] + 100 - 3;
          if (kind == RESET_IN_STALL) begin
            while (cycle < trigger - 12) @(posedge clk);
            sink_low_from = cycle + 1;
            sink_low_until = NEVER;
          end
          while (cycle < trigger) @(posedge clk);
          if (expected_index == victim_output) fail("no output beat left before a reset meant for output row 0");
        end
        $display("[bench] cycle %0d: %0d-cycle compute reset %s, %0d output beats of the frame accepted", cycle,
                 length, place, expected_index - victim_output);
        short_reset_pulse(length, next_frame);
        if (kind == RESET_IN_STALL) begin
          sink_low_until = short_ready + 4;
          if (!short_valid_before) fail("no output beat waited at the port in the cycle before the reset");
        end
      end
    join

    // Next frame, offered in the first cycle after the reset
    abort_edge = NEVER;
    stream(next_frame, last, 1'b1);
    if (accept_edge[next_frame] != short_ready)
      fail($sformatf("start of frame offered in cycle %0d, the first after the reset, accepted in cycle %0d",
                     short_ready, accept_edge[next_frame]));
    while (expected_index < first_output(last)) @(posedge clk);
    sink_low_from = NEVER;
    sink_low_until = NEVER;
    if (short_quiet) fail("the frame after the reset left no beat with tuser set");
    if (stray_cycles > 1) $display("[bench] m_axis_tvalid high in %0d cycles ahead of the frame", stray_cycles);
    $display("[bench] cycle %0d: frame from beat %0d checked whole", cycle, next_frame);
  endtask

  // One-cycle resets, then two-cycle resets, each cutting an even frame counted from beat first
  task automatic short_reset_test(input int first);
    int frames [$];
    int kinds [3] = '{RESET_IN_OUTPUT, RESET_IN_STALL, RESET_AT_START};
    for (int k = first; k < stimulus_count; k++)
      if (frame_start(k)) frames.push_back(k);
    frames.push_back(stimulus_count);
    if (frames.size() < 13) fail_now("compute_reset case holds fewer than twelve frames for the short resets");

    // Let the frames before leave whole, so that the first reset cuts only its own frame
    while (expected_index < first_output(first)) @(posedge clk);
    $display("[bench] cycle %0d: short compute resets from beat %0d", cycle, first);
    for (int step = 0; step < 6; step++)
      short_reset_step(frames[2 * step], frames[2 * step + 1], frames[2 * step + 2], step < 3 ? 1 : 2,
                       kinds[step % 3]);
  endtask

  initial begin : main
    logic [31:0] data;
    longint drain;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("case=%s", case_name)) case_name = test_name;
    $display("[bench] test %s, case %s, clk period %0.3f ns", test_name, case_name, period_ns);
    if (!(test_name inside {"workload", "ratio_max", "zero", "two_frames", "narrow", "stalls", "compute_reset",
                            "lite_reset", "registers", "errors", "disabled", "random"}))
      fail_now({"unknown test ", test_name});
    load_case();

    // Reset both sides
    repeat (8) @(posedge lite_clk);
    drive_rst_n = 1'b1;
    drive_lite_rst_n = 1'b1;
    x_check = 1'b1;
    ready_check = 1'b1;
    repeat (4) @(posedge lite_clk);
    checking = 1'b1;
    watchdog = 1'b1;
    last_progress = cycle;

    reg_read(CONFIG, data);
    lanes = int'(data[3:0]);
    if (lanes != 1 && lanes != 2) begin
      fail($sformatf("CONFIG.LANES is %0d", lanes));
      lanes = 1;
    end
    $display("[bench] LANES = %0d", lanes);

    // Run settings
    latency_check = latency_flag || test_name == "compute_reset";
    latency_constant = test_name == "workload";
    rate_rules = test_name != "errors";
    drop_rule = 1'b1;
    if (test_name == "stalls") begin
      stall_percent = 25;
      burst_percent = 20;
      burst_length = 40;
    end else if (test_name == "random") begin
      stall_percent = 8;
      burst_percent = 4;
      burst_length = 12;
    end
    if (stall_percent != 0) begin
      latency_check = 1'b0;
      drop_rule = 1'b0;
      $display("[bench] random back-pressure, seed %0d", seed);
    end

    if (test_name == "registers") begin
      lite_strict = 1'b1;
      register_test();
    end

    $display("[bench] cycle %0d: streaming", cycle);
    last_progress = cycle;
    case (test_name)
      "compute_reset": begin
        if (short_reset_beat <= part2_beat) fail_now("compute_reset case gives no frames for the short resets");
        fork
          begin
            fork
              stream(0, part2_beat, 1'b0);
              compute_reset_test();
            join
            abort_edge = NEVER;
            $display("[bench] cycle %0d: part 2 from beat %0d", cycle, part2_beat);
            stream(part2_beat, short_reset_beat, 1'b1);
          end
          compute_reset_status();
          busy_probe();
        join
        if (accept_edge[part2_beat] != compute_check_until + 1)
          fail($sformatf("start of frame offered in the first cycle after the reset accepted at cycle %0d, expected %0d",
                         accept_edge[part2_beat], compute_check_until + 1));
        short_reset_test(short_reset_beat);
      end
      "lite_reset": begin
        fork
          stream(0, stimulus_count, 1'b0);
          lite_reset_test();
          busy_probe();
        join
      end
      default: begin
        fork
          stream(0, stimulus_count, 1'b0);
          busy_probe();
          if (test_name == "narrow" && lanes == 1) single_stalls(6);
        join
      end
    endcase
    $display("[bench] cycle %0d: input done", cycle);

    // Drain and look for extra beats
    while (expected_index < expected_count) @(posedge clk);
    $display("[bench] cycle %0d: all %0d output beats checked", cycle, expected_count);
    drain = 4 * (max_period > 0 ? max_period : 1056) + 200;
    repeat (drain) @(posedge clk);
    watchdog = 1'b0;

    final_checks();

    if (test_name == "workload") begin
      $display("FIGURE lanes %0d", lanes);
      $display("FIGURE line_cycles %0d", line_cycles);
      $display("FIGURE latency_cycles %0d", latency_seen);
    end
    $display("[bench] cycle %0d: %0d errors", cycle, error_count);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  end

endmodule
