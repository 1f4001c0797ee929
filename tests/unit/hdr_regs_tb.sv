// Register file unit test
`timescale 1ns/1ps

module hdr_regs_tb;

  parameter int LANES = 1;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic        lite_clk = 1'b0;
  logic        reset = 1'b1;
  logic [7:0]  awaddr = 8'd0;
  logic        awvalid = 1'b0;
  logic        awready;
  logic [31:0] wdata = 32'd0;
  logic [3:0]  wstrb = 4'hf;
  logic        wvalid = 1'b0;
  logic        wready;
  logic [1:0]  bresp;
  logic        bvalid;
  logic        bready = 1'b0;
  logic [7:0]  araddr = 8'd0;
  logic        arvalid = 1'b0;
  logic        arready;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic        rvalid;
  logic        rready = 1'b0;

  logic        ctrl_enable;
  logic [11:0] ratio;
  logic [15:0] epsilon;
  logic [10:0] stripe_width;
  logic [15:0] frame_height;
  logic        busy = 1'b0;
  logic        compute_reset = 1'b0;
  logic        line_error_event = 1'b0;
  logic        frame_error_event = 1'b0;
  logic        output_stall_event = 1'b0;

  int          errors = 0;
  int          checks = 0;

  hdr_regs #(
    .LANES(LANES)
  ) dut (
    .lite_clk          (lite_clk),
    .reset             (reset),
    .s_axil_awaddr     (awaddr),
    .s_axil_awvalid    (awvalid),
    .s_axil_awready    (awready),
    .s_axil_wdata      (wdata),
    .s_axil_wstrb      (wstrb),
    .s_axil_wvalid     (wvalid),
    .s_axil_wready     (wready),
    .s_axil_bresp      (bresp),
    .s_axil_bvalid     (bvalid),
    .s_axil_bready     (bready),
    .s_axil_araddr     (araddr),
    .s_axil_arvalid    (arvalid),
    .s_axil_arready    (arready),
    .s_axil_rdata      (rdata),
    .s_axil_rresp      (rresp),
    .s_axil_rvalid     (rvalid),
    .s_axil_rready     (rready),
    .ctrl_enable       (ctrl_enable),
    .ratio             (ratio),
    .epsilon           (epsilon),
    .stripe_width      (stripe_width),
    .frame_height      (frame_height),
    .busy              (busy),
    .compute_reset     (compute_reset),
    .line_error_event  (line_error_event),
    .frame_error_event (frame_error_event),
    .output_stall_event(output_stall_event)
  );

  always #1 lite_clk = ~lite_clk;

  task automatic expect_value(input string what, input logic [31:0] actual, input logic [31:0] expected);
    checks++;
    if (actual !== expected) begin
      errors++;
      $display("ERROR %s: %h, expected %h", what, actual, expected);
    end
  endtask

  // Offer a write and wait for its response
  task automatic write_register(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                input logic [1:0] response);
    int wait_cycles;
    @(posedge lite_clk);
    awaddr <= address;
    awvalid <= 1'b1;
    wdata <= data;
    wstrb <= strobe;
    wvalid <= 1'b1;
    wait_cycles = 0;
    do begin
      @(negedge lite_clk);
      wait_cycles++;
    end while (!awready && wait_cycles < 20);
    expect_value("wready with awready", wready, awready);
    expect_value("write taken", awready, 1'b1);
    expect_value("no response before the write", bvalid, 1'b0);
    @(posedge lite_clk);
    awvalid <= 1'b0;
    wvalid <= 1'b0;
    bready <= 1'b1;
    @(negedge lite_clk);
    expect_value("bvalid after write", bvalid, 1'b1);
    expect_value($sformatf("bresp at %h", address), bresp, response);
    @(posedge lite_clk);
    bready <= 1'b0;
  endtask

  // Offer a read and check its data, two cycles after it is taken
  task automatic read_register(input logic [7:0] address, input logic [31:0] data, input logic [1:0] response);
    int wait_cycles;
    @(posedge lite_clk);
    araddr <= address;
    arvalid <= 1'b1;
    wait_cycles = 0;
    do begin
      @(negedge lite_clk);
      wait_cycles++;
    end while (!arready && wait_cycles < 20);
    expect_value("read taken", arready, 1'b1);
    expect_value("no read data before the read", rvalid, 1'b0);
    @(posedge lite_clk);
    arvalid <= 1'b0;
    rready <= 1'b1;
    @(negedge lite_clk);
    expect_value("no read while one is in progress", arready, 1'b0);
    expect_value("no read data in the cycle after the read", rvalid, 1'b0);
    @(negedge lite_clk);
    expect_value("rvalid after read", rvalid, 1'b1);
    expect_value($sformatf("rdata at %h", address), rdata, data);
    expect_value($sformatf("rresp at %h", address), rresp, response);
    @(posedge lite_clk);
    rready <= 1'b0;
  endtask

  // Drive the valids and response readies in every combination in the middle
  // of a cycle and check that no ready output follows them before the next
  // edge. Call it just after a falling edge; the inputs are back as they were
  // well before the rising edge.
  task automatic expect_registered_readies(input string what);
    logic [4:0] offered;
    logic [4:0] driven;
    logic [2:0] readies;
    #0.2;
    offered = {awvalid, wvalid, arvalid, bready, rready};
    readies = {awready, wready, arready};
    for (int pattern = 1; pattern < 32; pattern++) begin
      driven = offered ^ 5'(pattern);
      {awvalid, wvalid, arvalid, bready, rready} = driven;
      #0.01;
      expect_value($sformatf("%s: awready, wready, arready with awvalid, wvalid, arvalid, bready, rready %b",
                             what, driven), {awready, wready, arready}, readies);
    end
    {awvalid, wvalid, arvalid, bready, rready} = offered;
    #0.01;
  endtask

  task automatic expect_quiet(input string what);
    expect_value({what, ": awready"}, awready, 1'b0);
    expect_value({what, ": wready"}, wready, 1'b0);
    expect_value({what, ": arready"}, arready, 1'b0);
    expect_value({what, ": bvalid"}, bvalid, 1'b0);
    expect_value({what, ": rvalid"}, rvalid, 1'b0);
  endtask

  task automatic expect_reset_values();
    read_register(8'h00, 32'h0, OKAY);
    read_register(8'h04, {30'd0, compute_reset, busy}, OKAY);
    read_register(8'h08, 32'h080, OKAY);
    read_register(8'h0c, 32'h0010, OKAY);
    read_register(8'h10, 32'd1024, OKAY);
    read_register(8'h14, 32'd1080, OKAY);
    read_register(8'h18, {16'd0, 8'd1, 4'd0, 4'(LANES)}, OKAY);
  endtask

  initial begin
    // Hold reset with every request offered
    $display("reset");
    awvalid <= 1'b1;
    wvalid <= 1'b1;
    arvalid <= 1'b1;
    repeat (3) begin
      @(negedge lite_clk);
      expect_quiet("during reset");
    end
    expect_registered_readies("during reset");
    awvalid <= 1'b0;
    wvalid <= 1'b0;
    arvalid <= 1'b0;
    @(posedge lite_clk);
    reset <= 1'b0;

    $display("reset values");
    expect_reset_values();
    compute_reset <= 1'b1;
    busy <= 1'b1;
    read_register(8'h04, 32'h3, OKAY);
    compute_reset <= 1'b0;
    read_register(8'h04, 32'h1, OKAY);
    busy <= 1'b0;

    $display("unnamed offsets and ignored address bits");
    read_register(8'h1c, 32'd0, SLVERR);
    read_register(8'hfc, 32'd0, SLVERR);
    write_register(8'h20, 32'hffffffff, 4'hf, SLVERR);
    read_register(8'h0b, 32'h080, OKAY);
    write_register(8'h18, 32'hffffffff, 4'hf, OKAY);
    read_register(8'h19, {16'd0, 8'd1, 4'd0, 4'(LANES)}, OKAY);

    $display("byte strobes");
    write_register(8'h08, 32'h12345abc, 4'b0001, OKAY);
    read_register(8'h08, 32'h0bc, OKAY);
    write_register(8'h08, 32'h12345f00, 4'b0010, OKAY);
    read_register(8'h08, 32'hfbc, OKAY);
    expect_value("ratio port", ratio, 12'hfbc);
    write_register(8'h0c, 32'hffffa5c3, 4'b1111, OKAY);
    read_register(8'h0c, 32'ha5c3, OKAY);
    write_register(8'h0c, 32'h00003c00, 4'b1110, OKAY);
    read_register(8'h0c, 32'h3cc3, OKAY);
    expect_value("epsilon port", epsilon, 16'h3cc3);
    write_register(8'h00, 32'hffffffff, 4'b0000, OKAY);
    read_register(8'h00, 32'h0, OKAY);
    write_register(8'h00, 32'hffffffff, 4'b0001, OKAY);
    read_register(8'h00, 32'h1, OKAY);
    expect_value("enable port", ctrl_enable, 1'b1);
    write_register(8'h00, 32'hfffffffe, 4'b1111, OKAY);
    read_register(8'h00, 32'h0, OKAY);

    $display("stripe width rule");
    write_register(8'h10, 32'h00000800, 4'hf, OKAY);
    read_register(8'h10, 32'd1024, OKAY);
    write_register(8'h10, 32'd100, 4'hf, OKAY);
    read_register(8'h10, 32'd128, OKAY);
    write_register(8'h10, 32'd127, 4'hf, OKAY);
    read_register(8'h10, 32'd128, OKAY);
    write_register(8'h10, 32'd131, 4'hf, OKAY);
    read_register(8'h10, 32'd128, OKAY);
    write_register(8'h10, 32'd1500, 4'hf, OKAY);
    read_register(8'h10, 32'd1024, OKAY);
    write_register(8'h10, 32'd515, 4'hf, OKAY);
    read_register(8'h10, 32'd512, OKAY);
    write_register(8'h10, 32'h00010000, 4'hf, OKAY);
    read_register(8'h10, 32'd1024, OKAY);
    write_register(8'h10, 32'h00000203, 4'hf, OKAY);
    write_register(8'h10, 32'h00000300, 4'b0010, OKAY);
    read_register(8'h10, 32'd768, OKAY);
    write_register(8'h10, 32'h00010000, 4'b0100, OKAY);
    read_register(8'h10, 32'd1024, OKAY);
    write_register(8'h10, 32'h00000000, 4'b0010, OKAY);
    read_register(8'h10, 32'd128, OKAY);
    expect_value("stripe width port", stripe_width, 11'd128);

    $display("frame height rule");
    write_register(8'h14, 32'd3, 4'hf, OKAY);
    read_register(8'h14, 32'd8, OKAY);
    write_register(8'h14, 32'd7, 4'hf, OKAY);
    read_register(8'h14, 32'd8, OKAY);
    write_register(8'h14, 32'd9, 4'hf, OKAY);
    read_register(8'h14, 32'd8, OKAY);
    write_register(8'h14, 32'd1081, 4'hf, OKAY);
    read_register(8'h14, 32'd1080, OKAY);
    write_register(8'h14, 32'h00012345, 4'hf, OKAY);
    read_register(8'h14, 32'h2344, OKAY);
    write_register(8'h14, 32'h0000ff00, 4'b0010, OKAY);
    read_register(8'h14, 32'hff44, OKAY);
    write_register(8'h14, 32'hffffffff, 4'hf, OKAY);
    read_register(8'h14, 32'hfffe, OKAY);
    expect_value("frame height port", frame_height, 16'hfffe);

    $display("sticky status");
    @(posedge lite_clk);
    line_error_event <= 1'b1;
    @(posedge lite_clk);
    line_error_event <= 1'b0;
    frame_error_event <= 1'b1;
    @(posedge lite_clk);
    frame_error_event <= 1'b0;
    output_stall_event <= 1'b1;
    @(posedge lite_clk);
    output_stall_event <= 1'b0;
    read_register(8'h04, 32'h1c, OKAY);
    write_register(8'h04, 32'h00000007, 4'hf, OKAY);
    read_register(8'h04, 32'h18, OKAY);
    write_register(8'h04, 32'h000000ff, 4'b1110, OKAY);
    read_register(8'h04, 32'h18, OKAY);
    write_register(8'h04, 32'h00000008, 4'hf, OKAY);
    read_register(8'h04, 32'h10, OKAY);

    $display("event against a clearing write");
    @(posedge lite_clk);
    awaddr <= 8'h04;
    wdata <= 32'h0000001c;
    wstrb <= 4'hf;
    awvalid <= 1'b1;
    wvalid <= 1'b1;
    output_stall_event <= 1'b1;
    line_error_event <= 1'b1;
    @(negedge lite_clk);
    expect_value("clearing write taken", awready & wready, 1'b1);
    @(posedge lite_clk);
    awvalid <= 1'b0;
    wvalid <= 1'b0;
    output_stall_event <= 1'b0;
    line_error_event <= 1'b0;
    bready <= 1'b1;
    @(posedge lite_clk);
    bready <= 1'b0;
    read_register(8'h04, 32'h14, OKAY);

    $display("read in the cycle of an event");
    @(posedge lite_clk);
    araddr <= 8'h04;
    arvalid <= 1'b1;
    frame_error_event <= 1'b1;
    @(negedge lite_clk);
    expect_value("status read taken", arready, 1'b1);
    @(posedge lite_clk);
    arvalid <= 1'b0;
    frame_error_event <= 1'b0;
    rready <= 1'b1;
    @(negedge lite_clk);
    expect_value("no status data in the cycle after the read", rvalid, 1'b0);
    @(negedge lite_clk);
    expect_value("status data valid", rvalid, 1'b1);
    expect_value("status with the event", rdata, 32'h1c);
    @(posedge lite_clk);
    rready <= 1'b0;
    read_register(8'h04, 32'h1c, OKAY);

    $display("write and read in one cycle");
    @(posedge lite_clk);
    awaddr <= 8'h08;
    wdata <= 32'h00000123;
    wstrb <= 4'hf;
    awvalid <= 1'b1;
    wvalid <= 1'b1;
    araddr <= 8'h08;
    arvalid <= 1'b1;
    @(negedge lite_clk);
    expect_value("write first", awready, 1'b1);
    expect_value("data with the address", wready, 1'b1);
    expect_value("read taken with the write", arready, 1'b1);
    @(posedge lite_clk);
    awvalid <= 1'b0;
    wvalid <= 1'b0;
    arvalid <= 1'b0;
    @(negedge lite_clk);
    expect_value("response waits", bvalid, 1'b1);
    expect_value("read in progress", arready, 1'b0);
    expect_value("no read data yet", rvalid, 1'b0);
    @(negedge lite_clk);
    expect_value("read data valid", rvalid, 1'b1);
    expect_value("read returns written value", rdata, 32'h123);

    $display("waiting responses block new requests");
    awaddr <= 8'h0c;
    wdata <= 32'h00000077;
    awvalid <= 1'b1;
    wvalid <= 1'b1;
    araddr <= 8'h0c;
    arvalid <= 1'b1;
    repeat (3) begin
      @(negedge lite_clk);
      expect_value("no write while bvalid", awready | wready, 1'b0);
      expect_value("no read while rvalid", arready, 1'b0);
      expect_value("bvalid held", bvalid, 1'b1);
      expect_value("rvalid held", rvalid, 1'b1);
      expect_value("rdata held", rdata, 32'h123);
    end
    expect_registered_readies("both responses waiting");
    @(posedge lite_clk);
    bready <= 1'b1;
    rready <= 1'b1;
    @(negedge lite_clk);
    expect_value("no write while bvalid and bready", awready, 1'b0);
    expect_value("no read while rvalid and rready", arready, 1'b0);
    @(posedge lite_clk);
    bready <= 1'b0;
    rready <= 1'b0;
    @(negedge lite_clk);
    expect_value("next write taken", awready, 1'b1);
    expect_value("read taken with the next write", arready, 1'b1);
    @(posedge lite_clk);
    awvalid <= 1'b0;
    wvalid <= 1'b0;
    arvalid <= 1'b0;
    bready <= 1'b1;
    rready <= 1'b1;
    @(negedge lite_clk);
    expect_value("second response", bvalid, 1'b1);
    expect_value("second read in progress", arready, 1'b0);
    @(posedge lite_clk);
    bready <= 1'b0;
    @(negedge lite_clk);
    expect_value("second read data valid", rvalid, 1'b1);
    expect_value("read returns second write", rdata, 32'h77);
    @(posedge lite_clk);
    rready <= 1'b0;
    @(negedge lite_clk);
    expect_value("idle readies", {awready, wready, arready}, 3'b111);
    expect_registered_readies("idle");

    $display("address before data");
    @(posedge lite_clk);
    awaddr <= 8'h08;
    awvalid <= 1'b1;
    @(negedge lite_clk);
    expect_value("address alone taken", awready, 1'b1);
    @(posedge lite_clk);
    // A second address stays offered and must wait
    awaddr <= 8'h0c;
    repeat (2) begin
      @(negedge lite_clk);
      expect_value("no address while one is held", awready, 1'b0);
      expect_value("data awaited", wready, 1'b1);
      expect_value("no response without data", bvalid, 1'b0);
      expect_value("ratio waits for data", ratio, 12'h123);
    end
    expect_registered_readies("address held");
    @(posedge lite_clk);
    wdata <= 32'h00000456;
    wstrb <= 4'hf;
    wvalid <= 1'b1;
    @(negedge lite_clk);
    expect_value("data after the address taken", wready, 1'b1);
    expect_value("ratio written at the end of the cycle", ratio, 12'h123);
    @(posedge lite_clk);
    awvalid <= 1'b0;
    wvalid <= 1'b0;
    bready <= 1'b1;
    @(negedge lite_clk);
    expect_value("ratio after address then data", ratio, 12'h456);
    expect_value("epsilon kept", epsilon, 16'h0077);
    expect_value("bvalid after address then data", bvalid, 1'b1);
    expect_value("bresp after address then data", bresp, OKAY);
    expect_value("no write while the response waits", awready | wready, 1'b0);
    @(posedge lite_clk);
    bready <= 1'b0;
    @(negedge lite_clk);
    expect_value("response taken", bvalid, 1'b0);
    expect_value("write channels free", awready & wready, 1'b1);
    read_register(8'h08, 32'h456, OKAY);
    read_register(8'h0c, 32'h0077, OKAY);

    $display("data before address");
    @(posedge lite_clk);
    wdata <= 32'hffff5a00;
    wstrb <= 4'b0010;
    wvalid <= 1'b1;
    @(negedge lite_clk);
    expect_value("data alone taken", wready, 1'b1);
    @(posedge lite_clk);
    // Second data stays offered and must wait
    wdata <= 32'hffffffff;
    wstrb <= 4'hf;
    repeat (2) begin
      @(negedge lite_clk);
      expect_value("no data while one is held", wready, 1'b0);
      expect_value("address awaited", awready, 1'b1);
      expect_value("no response without address", bvalid, 1'b0);
      expect_value("epsilon waits for the address", epsilon, 16'h0077);
    end
    expect_registered_readies("data held");
    @(posedge lite_clk);
    awaddr <= 8'h0c;
    awvalid <= 1'b1;
    @(negedge lite_clk);
    expect_value("address after the data taken", awready, 1'b1);
    expect_value("epsilon written at the end of the cycle", epsilon, 16'h0077);
    @(posedge lite_clk);
    awvalid <= 1'b0;
    wvalid <= 1'b0;
    bready <= 1'b1;
    @(negedge lite_clk);
    expect_value("epsilon after data then address", epsilon, 16'h5a77);
    expect_value("ratio kept", ratio, 12'h456);
    expect_value("bvalid after data then address", bvalid, 1'b1);
    expect_value("bresp after data then address", bresp, OKAY);
    expect_value("no write while the response waits", awready | wready, 1'b0);
    @(posedge lite_clk);
    bready <= 1'b0;
    @(negedge lite_clk);
    expect_value("response taken", bvalid, 1'b0);
    expect_value("write channels free", awready & wready, 1'b1);
    read_register(8'h0c, 32'h5a77, OKAY);

    $display("address and data together");
    @(posedge lite_clk);
    awaddr <= 8'h00;
    wdata <= 32'h00000001;
    wstrb <= 4'hf;
    awvalid <= 1'b1;
    wvalid <= 1'b1;
    @(negedge lite_clk);
    expect_value("address with the data taken", awready, 1'b1);
    expect_value("data with the address taken", wready, 1'b1);
    expect_value("no response in the write's cycle", bvalid, 1'b0);
    expect_value("enable written at the end of the cycle", ctrl_enable, 1'b0);
    @(posedge lite_clk);
    awvalid <= 1'b0;
    wvalid <= 1'b0;
    @(negedge lite_clk);
    expect_value("enable after address and data", ctrl_enable, 1'b1);
    expect_value("bvalid after address and data", bvalid, 1'b1);
    expect_value("no write while the response waits", awready | wready, 1'b0);
    expect_registered_readies("write response waiting");
    @(negedge lite_clk);
    expect_value("bvalid held until bready", bvalid, 1'b1);
    @(posedge lite_clk);
    bready <= 1'b1;
    @(negedge lite_clk);
    expect_value("no write while bvalid and bready", awready | wready, 1'b0);
    @(posedge lite_clk);
    bready <= 1'b0;
    @(negedge lite_clk);
    expect_value("response taken", bvalid, 1'b0);
    expect_value("write channels free", awready & wready, 1'b1);
    read_register(8'h00, 32'h1, OKAY);

    $display("read and write of different registers in one cycle");
    @(posedge lite_clk);
    awaddr <= 8'h10;
    wdata <= 32'h00000200;
    wstrb <= 4'hf;
    awvalid <= 1'b1;
    wvalid <= 1'b1;
    araddr <= 8'h14;
    arvalid <= 1'b1;
    @(negedge lite_clk);
    expect_value("write and read both taken", {awready, wready, arready}, 3'b111);
    @(posedge lite_clk);
    awvalid <= 1'b0;
    wvalid <= 1'b0;
    arvalid <= 1'b0;
    bready <= 1'b1;
    rready <= 1'b1;
    @(negedge lite_clk);
    expect_value("stripe width response", bvalid, 1'b1);
    @(posedge lite_clk);
    bready <= 1'b0;
    @(negedge lite_clk);
    expect_value("frame height data valid", rvalid, 1'b1);
    expect_value("frame height beside the write", rdata, 32'hfffe);
    expect_value("frame height response", rresp, OKAY);
    @(posedge lite_clk);
    rready <= 1'b0;
    read_register(8'h10, 32'd512, OKAY);

    $display("read taken as a held address gets its data");
    @(posedge lite_clk);
    awaddr <= 8'h08;
    awvalid <= 1'b1;
    @(posedge lite_clk);
    awvalid <= 1'b0;
    wdata <= 32'h000000a5;
    wstrb <= 4'hf;
    wvalid <= 1'b1;
    araddr <= 8'h08;
    arvalid <= 1'b1;
    @(negedge lite_clk);
    expect_value("data taken with the read", wready, 1'b1);
    expect_value("read taken with the data", arready, 1'b1);
    @(posedge lite_clk);
    wvalid <= 1'b0;
    arvalid <= 1'b0;
    bready <= 1'b1;
    rready <= 1'b1;
    @(negedge lite_clk);
    expect_value("ratio response", bvalid, 1'b1);
    expect_value("no ratio data in the cycle after the read", rvalid, 1'b0);
    @(posedge lite_clk);
    bready <= 1'b0;
    @(negedge lite_clk);
    expect_value("ratio data valid", rvalid, 1'b1);
    expect_value("read returns the write completed with it", rdata, 32'h0a5);
    @(posedge lite_clk);
    rready <= 1'b0;

    $display("read taken a cycle before a write completes");
    @(posedge lite_clk);
    awaddr <= 8'h08;
    awvalid <= 1'b1;
    araddr <= 8'h08;
    arvalid <= 1'b1;
    @(negedge lite_clk);
    expect_value("address and read taken", {awready, arready}, 2'b11);
    @(posedge lite_clk);
    awvalid <= 1'b0;
    arvalid <= 1'b0;
    wdata <= 32'h000000c3;
    wvalid <= 1'b1;
    rready <= 1'b1;
    @(negedge lite_clk);
    expect_value("data taken after the read", wready, 1'b1);
    expect_value("ratio before the data", ratio, 12'h0a5);
    @(posedge lite_clk);
    wvalid <= 1'b0;
    bready <= 1'b1;
    @(negedge lite_clk);
    expect_value("ratio data valid", rvalid, 1'b1);
    expect_value("read returns the value before the write", rdata, 32'h0a5);
    expect_value("ratio after the data", ratio, 12'h0c3);
    expect_value("ratio response", bvalid, 1'b1);
    @(posedge lite_clk);
    bready <= 1'b0;
    rready <= 1'b0;
    read_register(8'h08, 32'h0c3, OKAY);

    $display("read value from the cycle after acceptance");
    write_register(8'h04, 32'h00000004, 4'hf, OKAY);
    @(posedge lite_clk);
    araddr <= 8'h04;
    arvalid <= 1'b1;
    compute_reset <= 1'b1;
    @(negedge lite_clk);
    expect_value("status read taken", arready, 1'b1);
    @(posedge lite_clk);
    arvalid <= 1'b0;
    compute_reset <= 1'b0;
    busy <= 1'b1;
    line_error_event <= 1'b1;
    @(negedge lite_clk);
    expect_value("no status data in the cycle after the read", rvalid, 1'b0);
    expect_registered_readies("read in progress");
    @(posedge lite_clk);
    busy <= 1'b0;
    line_error_event <= 1'b0;
    @(negedge lite_clk);
    expect_value("status data valid", rvalid, 1'b1);
    expect_value("status from the cycle after the read", rdata, 32'h19);
    expect_registered_readies("read data waiting");
    @(posedge lite_clk);
    rready <= 1'b1;
    @(negedge lite_clk);
    expect_value("status data held until rready", rdata, 32'h19);
    @(posedge lite_clk);
    rready <= 1'b0;
    read_register(8'h04, 32'h1c, OKAY);

    $display("lite reset");
    write_register(8'h00, 32'h1, 4'hf, OKAY);
    @(posedge lite_clk);
    awaddr <= 8'h14;
    wdata <= 32'd64;
    awvalid <= 1'b1;
    wvalid <= 1'b1;
    araddr <= 8'h08;
    arvalid <= 1'b1;
    @(posedge lite_clk);
    awvalid <= 1'b0;
    wvalid <= 1'b0;
    arvalid <= 1'b0;
    @(posedge lite_clk);
    @(negedge lite_clk);
    expect_value("response pending before reset", bvalid & rvalid, 1'b1);
    @(posedge lite_clk);
    reset <= 1'b1;
    line_error_event <= 1'b1;
    awvalid <= 1'b1;
    wvalid <= 1'b1;
    arvalid <= 1'b1;
    @(negedge lite_clk);
    expect_quiet("lite reset");
    @(posedge lite_clk);
    line_error_event <= 1'b0;
    @(negedge lite_clk);
    expect_quiet("lite reset");
    expect_registered_readies("lite reset");
    @(posedge lite_clk);
    reset <= 1'b0;
    awvalid <= 1'b0;
    wvalid <= 1'b0;
    arvalid <= 1'b0;
    expect_reset_values();
    expect_value("enable port after reset", ctrl_enable, 1'b0);
    expect_value("frame height port after reset", frame_height, 16'd1080);

    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("REGS UNIT PASS");
    end else begin
      $display("REGS UNIT FAIL");
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #20000;
    $display("REGS UNIT FAIL: watchdog");
    $finish;
  end

endmodule
