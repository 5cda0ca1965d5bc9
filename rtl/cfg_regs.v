// AXI4-Lite slave on cfg_clk with the configuration registers and event
// counters on clk. The slave serves one transfer at a time and raises its
// ready outputs for one cycle once it has seen a valid address, so a write
// waiting next to a read always goes first. The registers and counters are
// reset by the core reset only, and the slave reads them directly because
// cfg_clk is clk divided by two. The slave decides a cycle ahead of its
// handshake from core_reset_lead_n, which falls three clk edges before the
// core reset and rises with it, so every transfer it takes, and a write's
// action, ends before the assertion or starts after the release.
module cfg_regs #(
  parameter MISS_DEPTH = 16
) (
  input         cfg_clk,
  input         cfg_reset_n,
  input         clk,
  input         core_reset_n,
  input         core_reset_lead_n,

  input  [11:0] s_axil_awaddr,
  input         s_axil_awvalid,
  output        s_axil_awready,
  input  [31:0] s_axil_wdata,
  input  [3:0]  s_axil_wstrb,
  input         s_axil_wvalid,
  output        s_axil_wready,
  output [1:0]  s_axil_bresp,
  output        s_axil_bvalid,
  input         s_axil_bready,
  input  [11:0] s_axil_araddr,
  input         s_axil_arvalid,
  output        s_axil_arready,
  output [31:0] s_axil_rdata,
  output [1:0]  s_axil_rresp,
  output        s_axil_rvalid,
  input         s_axil_rready,

  output        walk_enable,
  output [23:0] root_node,
  input         sweep_busy,
  input         mem_up,
  input         idle,
  input  [4:0]  entries_open,
  input  [1:0]  event_byte,
  input  [1:0]  event_lookup,
  input  [1:0]  event_miss,
  input  [1:0]  event_merge,
  input  [1:0]  event_full,
  input  [1:0]  event_match,
  input  [1:0]  event_cancel,
  input         event_fill
);

  localparam [7:0] DEPTH_FIELD = MISS_DEPTH;

  localparam RESPONSE_OKAY   = 2'b00;
  localparam RESPONSE_SLVERR = 2'b10;

  localparam WORD_ID        = 10'h000;
  localparam WORD_CTRL      = 10'h001;
  localparam WORD_ROOT_NODE = 10'h002;
  localparam WORD_STATUS    = 10'h003;

  localparam SLAVE_IDLE           = 3'd0;
  localparam SLAVE_WRITE          = 3'd1;
  localparam SLAVE_WRITE_RESPONSE = 3'd2;
  localparam SLAVE_READ           = 3'd3;
  localparam SLAVE_READ_DATA      = 3'd4;
  localparam SLAVE_READ_RESPONSE  = 3'd5;

  // Mapped and aligned address
  function mapped;
    input [11:0] address;
    begin
      mapped = address[1:0] == 2'b00 && (address[11:4] == 8'h00 || address[11:5] == 7'h01);
    end
  endfunction

  // AXI4-Lite slave (cfg_clk)

  reg  [2:0]  slave_state;
  reg  [2:0]  slave_state_next;

  reg         write_request;
  reg  [9:0]  write_word;
  reg  [23:0] write_data;
  reg  [2:0]  write_strobe;
  reg  [1:0]  write_response;
  reg  [9:0]  read_word;
  reg         read_mapped;
  reg  [31:0] read_data;
  reg  [1:0]  read_response;

  wire [31:0] read_value;

  // core_reset_lead_n comes from finished stages of the core reset synchronizer
  // in clk, and cfg_clk is clk divided by two, so it is sampled here directly.
  // A decision at a cfg_clk edge at which it reads 1 has its handshake two clk
  // edges later and a write acts one more edge later, at the latest on the
  // fifth edge after the synchronizer's second stage falls, before the
  // assertion on the sixth. It reads 1 again only once the core is released.
  wire core_running = core_reset_lead_n;

  always @(*) begin
    slave_state_next = slave_state;
    case (slave_state)
      SLAVE_IDLE: begin
        if (core_running && s_axil_awvalid && s_axil_wvalid) begin
          slave_state_next = SLAVE_WRITE;
        end else if (core_running && s_axil_arvalid) begin
          slave_state_next = SLAVE_READ;
        end
      end
      SLAVE_WRITE: begin
        slave_state_next = SLAVE_WRITE_RESPONSE;
      end
      SLAVE_WRITE_RESPONSE: begin
        if (s_axil_bready) begin
          slave_state_next = SLAVE_IDLE;
        end
      end
      SLAVE_READ: begin
        slave_state_next = SLAVE_READ_DATA;
      end
      SLAVE_READ_DATA: begin
        slave_state_next = SLAVE_READ_RESPONSE;
      end
      default: begin
        if (s_axil_rready) begin
          slave_state_next = SLAVE_IDLE;
        end
      end
    endcase
  end

  always @(posedge cfg_clk) begin
    if (!cfg_reset_n) begin
      slave_state <= SLAVE_IDLE;
    end else begin
      slave_state <= slave_state_next;
    end
  end

  // Handshake outputs, each a register
  reg awready_register;
  reg arready_register;
  reg bvalid_register;
  reg rvalid_register;

  always @(posedge cfg_clk) begin
    if (!cfg_reset_n) begin
      awready_register <= 1'b0;
      arready_register <= 1'b0;
      bvalid_register <= 1'b0;
      rvalid_register <= 1'b0;
    end else begin
      awready_register <= slave_state_next == SLAVE_WRITE;
      arready_register <= slave_state_next == SLAVE_READ;
      bvalid_register <= slave_state_next == SLAVE_WRITE_RESPONSE;
      rvalid_register <= slave_state_next == SLAVE_READ_RESPONSE;
    end
  end

  assign s_axil_awready = awready_register;
  assign s_axil_wready = awready_register;
  assign s_axil_arready = arready_register;
  assign s_axil_bvalid = bvalid_register;
  assign s_axil_rvalid = rvalid_register;

  // Write capture: write_request is high for the cfg_clk cycle after the
  // handshake, and the core acts on its first clk cycle.
  reg  write_request_seen;

  always @(posedge cfg_clk) begin
    if (!cfg_reset_n) begin
      write_request <= 1'b0;
    end else begin
      write_request <= slave_state == SLAVE_WRITE && mapped(s_axil_awaddr);
    end
  end

  always @(posedge cfg_clk) begin
    if (slave_state == SLAVE_WRITE) begin
      write_word <= s_axil_awaddr[11:2];
      write_data <= s_axil_wdata[23:0];
      write_strobe <= s_axil_wstrb[2:0];
    end
  end

  always @(posedge cfg_clk) begin
    if (!cfg_reset_n) begin
      write_response <= RESPONSE_OKAY;
    end else if (slave_state == SLAVE_WRITE) begin
      write_response <= mapped(s_axil_awaddr) ? RESPONSE_OKAY : RESPONSE_SLVERR;
    end
  end

  assign s_axil_bresp = write_response;

  // Read capture and data
  always @(posedge cfg_clk) begin
    if (slave_state == SLAVE_READ) begin
      read_word <= s_axil_araddr[11:2];
      read_mapped <= mapped(s_axil_araddr);
    end
  end

  always @(posedge cfg_clk) begin
    if (slave_state == SLAVE_READ_DATA) begin
      read_data <= read_mapped ? read_value : 32'd0;
    end
  end

  always @(posedge cfg_clk) begin
    if (!cfg_reset_n) begin
      read_response <= RESPONSE_OKAY;
    end else if (slave_state == SLAVE_READ_DATA) begin
      read_response <= read_mapped ? RESPONSE_OKAY : RESPONSE_SLVERR;
    end
  end

  assign s_axil_rdata = read_data;
  assign s_axil_rresp = read_response;

  // Registers and counters (clk)

  // write_request lasts two clk cycles, so act on the first one only
  always @(posedge clk) begin
    if (!core_reset_n) begin
      write_request_seen <= 1'b0;
    end else begin
      write_request_seen <= write_request;
    end
  end

  wire write_now = write_request && !write_request_seen;
  wire write_ctrl = write_now && write_word == WORD_CTRL && write_strobe[0];
  wire write_root = write_now && write_word == WORD_ROOT_NODE;
  wire clear_counters = write_ctrl && write_data[1];

  reg         enable_register;
  reg  [23:0] root_register;

  always @(posedge clk) begin
    if (!core_reset_n) begin
      enable_register <= 1'b0;
    end else if (write_ctrl) begin
      enable_register <= write_data[0];
    end
  end

  genvar lane;
  generate
    for (lane = 0; lane < 3; lane = lane + 1) begin : root_lane
      always @(posedge clk) begin
        if (!core_reset_n) begin
          root_register[lane * 8 +: 8] <= 8'd0;
        end else if (write_root && write_strobe[lane]) begin
          root_register[lane * 8 +: 8] <= write_data[lane * 8 +: 8];
        end
      end
    end
  endgenerate

  assign walk_enable = enable_register;
  assign root_node = root_register;

  // Counters, in register order from 0x020
  wire [8 * 2 - 1:0] counter_events = {
    event_cancel,
    event_match,
    1'b0,
    event_fill,
    event_full,
    event_merge,
    event_miss,
    event_lookup,
    event_byte
  };

  wire [8 * 32 - 1:0] counter_values;

  genvar counter;
  generate
    for (counter = 0; counter < 8; counter = counter + 1) begin : event_counter
      reg  [31:0] count;
      wire [1:0]  events = counter_events[counter * 2 +: 2];

      always @(posedge clk) begin
        if (!core_reset_n || clear_counters) begin
          count <= 32'd0;
        end else begin
          count <= count + {31'd0, events[0]} + {31'd0, events[1]};
        end
      end

      assign counter_values[counter * 32 +: 32] = count;
    end
  endgenerate

  // Read multiplexer, sampled in cfg_clk
  reg [31:0] register_value;

  always @(*) begin
    case (read_word)
      WORD_ID:        register_value = {16'h4446, 8'd1, DEPTH_FIELD};
      WORD_CTRL:      register_value = {31'd0, enable_register};
      WORD_ROOT_NODE: register_value = {8'd0, root_register};
      WORD_STATUS:    register_value = {19'd0, entries_open, 5'd0, idle, mem_up, sweep_busy};
      default:        register_value = counter_values[read_word[2:0] * 32 +: 32];
    endcase
  end

  assign read_value = register_value;

endmodule
