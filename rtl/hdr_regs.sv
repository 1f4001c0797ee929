// Register file
module hdr_regs #(
  parameter int LANES = 1
) (
  input  logic        lite_clk,
  input  logic        reset,

  input  logic [7:0]  s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [7:0]  s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  output logic        ctrl_enable,
  output logic [11:0] ratio,
  output logic [15:0] epsilon,
  output logic [10:0] stripe_width,
  output logic [15:0] frame_height,

  input  logic        busy,
  input  logic        compute_reset,
  input  logic        line_error_event,
  input  logic        frame_error_event,
  input  logic        output_stall_event
);

  localparam logic [5:0] CTRL_OFFSET = 6'h00;
  localparam logic [5:0] STATUS_OFFSET = 6'h01;
  localparam logic [5:0] RATIO_OFFSET = 6'h02;
  localparam logic [5:0] EPSILON_OFFSET = 6'h03;
  localparam logic [5:0] STRIPE_WIDTH_OFFSET = 6'h04;
  localparam logic [5:0] FRAME_HEIGHT_OFFSET = 6'h05;
  localparam logic [5:0] CONFIG_OFFSET = 6'h06;

  localparam logic [1:0] RESPONSE_OKAY = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;

  localparam logic [31:0] CONFIG_VALUE = {16'h0000, 8'(hdr_pkg::VERSION), 4'h0, 4'(LANES)};

  logic        write_taken;
  logic        address_taken;
  logic        data_taken;
  logic        address_held;
  logic        data_held;
  logic [7:0]  held_address;
  logic [31:0] held_data;
  logic [3:0]  held_strobe;
  logic [7:0]  write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        read_taken;
  logic        read_pending;
  logic [5:0]  pending_offset;
  logic        write_response_valid;
  logic        read_data_valid;
  logic [5:0]  write_offset;
  logic [2:0]  sticky_status;
  logic [2:0]  status_events;
  logic [2:0]  status_clear;
  logic [31:0] read_value;
  logic        read_named;
  logic        write_named;
  // Merge strobed bytes into a stored value
  function automatic logic [31:0] apply_strobes(
    input logic [31:0] stored,
    input logic [31:0] data,
    input logic [3:0]  strobe
  );
    for (int byte_index = 0; byte_index < 4; byte_index++) begin
      apply_strobes[8*byte_index +: 8] = strobe[byte_index] ? data[8*byte_index +: 8] : stored[8*byte_index +: 8];
    end
  endfunction

  // Clamp the stripe width to 128..1024 in steps of four
  function automatic logic [10:0] limit_stripe_width(input logic [31:0] value);
    logic [10:0] limited;
    if (value < 32'd128) begin
      limited = 11'd128;
    end else if (value > 32'd1024) begin
      limited = 11'd1024;
    end else begin
      limited = value[10:0];
    end
    return limited & ~11'd3;
  endfunction

  // Raise the frame height to at least 8 and make it even
  function automatic logic [15:0] limit_frame_height(input logic [15:0] value);
    logic [15:0] limited;
    limited = (value < 16'd8) ? 16'd8 : value;
    return limited & ~16'd1;
  endfunction

  // Registered readies
  // The readies depend on held state only, because a ready that followed the
  // valid in the same cycle would leave about 100 ps between the 900 ps input
  // and 1,000 ps output budgets.
  assign s_axil_awready = ~address_held & ~write_response_valid & ~reset;
  assign s_axil_wready = ~data_held & ~write_response_valid & ~reset;
  assign s_axil_arready = ~read_pending & ~read_data_valid & ~reset;
  assign s_axil_bvalid = write_response_valid & ~reset;
  assign s_axil_rvalid = read_data_valid & ~reset;

  assign address_taken = s_axil_awvalid & s_axil_awready;
  assign data_taken = s_axil_wvalid & s_axil_wready;
  assign read_taken = s_axil_arvalid & s_axil_arready;

  // Complete a write once address and data are both in
  assign write_taken = (address_held | address_taken) & (data_held | data_taken);
  assign write_address = address_held ? held_address : s_axil_awaddr;
  assign write_data = data_held ? held_data : s_axil_wdata;
  assign write_strobe = data_held ? held_strobe : s_axil_wstrb;

  assign write_offset = write_address[7:2];
  assign write_named = write_offset <= CONFIG_OFFSET;
  assign read_named = pending_offset <= CONFIG_OFFSET;

  // Hold an address or data that arrives alone
  always_ff @(posedge lite_clk) begin
    if (reset) begin
      address_held <= 1'b0;
      data_held <= 1'b0;
    end else begin
      address_held <= (address_held | address_taken) & ~write_taken;
      data_held <= (data_held | data_taken) & ~write_taken;
    end
  end

  always_ff @(posedge lite_clk) begin
    if (address_taken) begin
      held_address <= s_axil_awaddr;
    end
    if (data_taken) begin
      held_data <= s_axil_wdata;
      held_strobe <= s_axil_wstrb;
    end
  end

  // Write response
  always_ff @(posedge lite_clk) begin
    if (reset) begin
      write_response_valid <= 1'b0;
    end else if (write_taken) begin
      write_response_valid <= 1'b1;
    end else if (s_axil_bready) begin
      write_response_valid <= 1'b0;
    end
  end

  always_ff @(posedge lite_clk) begin
    if (reset) begin
      s_axil_bresp <= RESPONSE_OKAY;
    end else if (write_taken) begin
      s_axil_bresp <= write_named ? RESPONSE_OKAY : RESPONSE_SLVERR;
    end
  end

  // Configuration registers
  always_ff @(posedge lite_clk) begin
    if (reset) begin
      ctrl_enable <= 1'b0;
      ratio <= 12'h080;
      epsilon <= 16'h0010;
      stripe_width <= 11'd1024;
      frame_height <= 16'd1080;
    end else if (write_taken) begin
      case (write_offset)
        CTRL_OFFSET: begin
          ctrl_enable <= 1'(apply_strobes({31'd0, ctrl_enable}, write_data, write_strobe));
        end
        RATIO_OFFSET: begin
          ratio <= 12'(apply_strobes({20'd0, ratio}, write_data, write_strobe));
        end
        EPSILON_OFFSET: begin
          epsilon <= 16'(apply_strobes({16'd0, epsilon}, write_data, write_strobe));
        end
        STRIPE_WIDTH_OFFSET: begin
          stripe_width <= limit_stripe_width(apply_strobes({21'd0, stripe_width}, write_data, write_strobe));
        end
        FRAME_HEIGHT_OFFSET: begin
          frame_height <= limit_frame_height(16'(apply_strobes({16'd0, frame_height}, write_data, write_strobe)));
        end
        default: begin
        end
      endcase
    end
  end

  // Sticky status
  // An event in the cycle of a clearing write wins, so the bit stays set.
  assign status_events = {output_stall_event, frame_error_event, line_error_event};
  assign status_clear = (write_taken && write_offset == STATUS_OFFSET && write_strobe[0]) ? write_data[4:2] : 3'b000;

  always_ff @(posedge lite_clk) begin
    if (reset) begin
      sticky_status <= 3'b000;
    end else begin
      sticky_status <= (sticky_status & ~status_clear) | status_events;
    end
  end

  // Select read value
  always_comb begin
    case (pending_offset)
      CTRL_OFFSET: read_value = {31'd0, ctrl_enable};
      STATUS_OFFSET: read_value = {27'd0, sticky_status, compute_reset, busy};
      RATIO_OFFSET: read_value = {20'd0, ratio};
      EPSILON_OFFSET: read_value = {16'd0, epsilon};
      STRIPE_WIDTH_OFFSET: read_value = {21'd0, stripe_width};
      FRAME_HEIGHT_OFFSET: read_value = {16'd0, frame_height};
      CONFIG_OFFSET: read_value = CONFIG_VALUE;
      default: read_value = 32'd0;
    endcase
  end

  // Read data one cycle after acceptance
  // The value is taken a cycle late, so that a write completed in the read's
  // acceptance cycle is seen.
  always_ff @(posedge lite_clk) begin
    if (reset) begin
      read_pending <= 1'b0;
      read_data_valid <= 1'b0;
    end else begin
      read_pending <= read_taken;
      if (read_pending) begin
        read_data_valid <= 1'b1;
      end else if (s_axil_rready) begin
        read_data_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge lite_clk) begin
    if (read_taken) begin
      pending_offset <= s_axil_araddr[7:2];
    end
  end

  always_ff @(posedge lite_clk) begin
    if (reset) begin
      s_axil_rdata <= 32'd0;
      s_axil_rresp <= RESPONSE_OKAY;
    end else if (read_pending) begin
      s_axil_rdata <= read_value;
      s_axil_rresp <= read_named ? RESPONSE_OKAY : RESPONSE_SLVERR;
    end
  end

endmodule
