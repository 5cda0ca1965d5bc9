// m_axis_tvalid comes from a flip-flop that no reset reaches
module dfa_engine (clk, cfg_clk, mem_clk, rst_n, cfg_rst_n, mem_rst_n, scan_en, test_mode, scan_in, scan_out,
  s_axis_tdata, s_axis_tkeep, s_axis_tid, s_axis_tlast, s_axis_tvalid, s_axis_tready, s_axis_room,
  m_axis_tdata, m_axis_tvalid, m_axis_tready, mem_req_addr, mem_req_id, mem_req_valid, mem_req_ready,
  mem_fill_data, mem_fill_id, mem_fill_valid, mem_fill_ready, s_axil_awaddr, s_axil_awvalid, s_axil_awready,
  s_axil_wdata, s_axil_wstrb, s_axil_wvalid, s_axil_wready, s_axil_bresp, s_axil_bvalid, s_axil_bready,
  s_axil_araddr, s_axil_arvalid, s_axil_arready, s_axil_rdata, s_axil_rresp, s_axil_rvalid, s_axil_rready);
  input clk;
  input cfg_clk;
  input mem_clk;
  input rst_n;
  input cfg_rst_n;
  input mem_rst_n;
  input scan_en;
  input test_mode;
  input [7:0] scan_in;
  output [7:0] scan_out;
  input [63:0] s_axis_tdata;
  input [7:0] s_axis_tkeep;
  input [5:0] s_axis_tid;
  input s_axis_tlast;
  input s_axis_tvalid;
  output s_axis_tready;
  output [63:0] s_axis_room;
  output [63:0] m_axis_tdata;
  output m_axis_tvalid;
  input m_axis_tready;
  output [23:0] mem_req_addr;
  output [4:0] mem_req_id;
  output mem_req_valid;
  input mem_req_ready;
  input [127:0] mem_fill_data;
  input [4:0] mem_fill_id;
  input mem_fill_valid;
  output mem_fill_ready;
  input [11:0] s_axil_awaddr;
  input s_axil_awvalid;
  output s_axil_awready;
  input [31:0] s_axil_wdata;
  input [3:0] s_axil_wstrb;
  input s_axil_wvalid;
  output s_axil_wready;
  output [1:0] s_axil_bresp;
  output s_axil_bvalid;
  input s_axil_bready;
  input [11:0] s_axil_araddr;
  input s_axil_arvalid;
  output s_axil_arready;
  output [31:0] s_axil_rdata;
  output [1:0] s_axil_rresp;
  output s_axil_rvalid;
  input s_axil_rready;

  wire valid_q;

  DFFHQNx1_ASAP7_75t_L u_valid (.CLK(clk), .D(valid_q), .QN(valid_q));

  assign m_axis_tvalid = valid_q;
  assign scan_out = 8'd0;
  assign s_axis_tready = 1'b0;
  assign s_axis_room = 64'd0;
  assign m_axis_tdata = 64'd0;
  assign mem_req_addr = 24'd0;
  assign mem_req_id = 5'd0;
  assign mem_req_valid = 1'b0;
  assign mem_fill_ready = 1'b0;
  assign s_axil_awready = 1'b0;
  assign s_axil_wready = 1'b0;
  assign s_axil_bresp = 2'd0;
  assign s_axil_bvalid = 1'b0;
  assign s_axil_arready = 1'b0;
  assign s_axil_rdata = 32'd0;
  assign s_axil_rresp = 2'd0;
  assign s_axil_rvalid = 1'b0;
endmodule
