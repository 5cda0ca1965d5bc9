// Four-state check of dfa_engine control outputs after reset
`timescale 1ps/1ps

module four_state_tb;

  localparam integer CLK_HALF = 588;
  localparam integer MEM_HALF = 625;
  localparam integer RESET_CYCLES = 16;
  localparam integer RUN_CYCLES = 700;
  localparam integer AXIL_TIMEOUT = 32;

  reg clk = 1'b0;
  reg cfg_clk = 1'b0;
  reg mem_clk = 1'b0;
  reg rst_n = 1'b0;
  reg cfg_rst_n = 1'b0;
  reg mem_rst_n = 1'b0;

  reg  [63:0]  s_axis_tdata = 64'd0;
  reg  [7:0]   s_axis_tkeep = 8'd0;
  reg  [5:0]   s_axis_tid = 6'd0;
  reg          s_axis_tlast = 1'b0;
  reg          s_axis_tvalid = 1'b0;
  wire         s_axis_tready;
  wire [63:0]  s_axis_room;
  wire [63:0]  m_axis_tdata;
  wire         m_axis_tvalid;
  reg          m_axis_tready = 1'b1;
  wire [23:0]  mem_req_addr;
  wire [4:0]   mem_req_id;
  wire         mem_req_valid;
  reg          mem_req_ready = 1'b1;
  reg  [127:0] mem_fill_data = 128'd0;
  reg  [4:0]   mem_fill_id = 5'd0;
  reg          mem_fill_valid = 1'b0;
  wire         mem_fill_ready;
  reg  [11:0]  s_axil_awaddr = 12'd0;
  reg          s_axil_awvalid = 1'b0;
  wire         s_axil_awready;
  reg  [31:0]  s_axil_wdata = 32'd0;
  reg  [3:0]   s_axil_wstrb = 4'd0;
  reg          s_axil_wvalid = 1'b0;
  wire         s_axil_wready;
  wire [1:0]   s_axil_bresp;
  wire         s_axil_bvalid;
  reg          s_axil_bready = 1'b1;
  reg  [11:0]  s_axil_araddr = 12'd0;
  reg          s_axil_arvalid = 1'b0;
  wire         s_axil_arready;
  wire [31:0]  s_axil_rdata;
  wire [1:0]   s_axil_rresp;
  wire         s_axil_rvalid;
  reg          s_axil_rready = 1'b1;
  wire [7:0]   scan_out;

  dfa_engine dut (
    .clk            (clk),
    .cfg_clk        (cfg_clk),
    .mem_clk        (mem_clk),
    .rst_n          (rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .mem_rst_n      (mem_rst_n),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tkeep   (s_axis_tkeep),
    .s_axis_tid     (s_axis_tid),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_room    (s_axis_room),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .mem_req_addr   (mem_req_addr),
    .mem_req_id     (mem_req_id),
    .mem_req_valid  (mem_req_valid),
    .mem_req_ready  (mem_req_ready),
    .mem_fill_data  (mem_fill_data),
    .mem_fill_id    (mem_fill_id),
    .mem_fill_valid (mem_fill_valid),
    .mem_fill_ready (mem_fill_ready),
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
    .s_axil_rready  (s_axil_rready)
  );

  // Clocks
  // cfg_clk toggles in the same time step as every clk rise, so its rising
  // edges line up with every other clk rise without a delta-cycle race.
  always begin
    #CLK_HALF;
    clk = 1'b1;
    cfg_clk = ~cfg_clk;
    #CLK_HALF;
    clk = 1'b0;
  end

  initial begin
    #211;
    forever begin
      #MEM_HALF mem_clk = ~mem_clk;
    end
  end

  // Control outputs
  reg checking = 1'b0;
  integer errors = 0;
  integer x_samples = 0;
  reg [31:0] reported = 32'd0;

  task automatic check_known(input integer index, input [255:0] name, input [63:0] value);
    if (^value === 1'bx) begin
      x_samples = x_samples + 1;
      if (!reported[index]) begin
        reported[index] = 1'b1;
        errors = errors + 1;
        $display("FAIL: %0s carries X or Z at %0t ps, after the resets were released", name, $time);
      end
    end
  endtask

  task automatic check_outputs;
    begin
      check_known(0, "s_axis_tready", s_axis_tready);
      check_known(1, "s_axis_room", s_axis_room);
      check_known(2, "m_axis_tvalid", m_axis_tvalid);
      check_known(3, "mem_req_valid", mem_req_valid);
      check_known(4, "mem_fill_ready", mem_fill_ready);
      check_known(5, "s_axil_awready", s_axil_awready);
      check_known(6, "s_axil_wready", s_axil_wready);
      check_known(7, "s_axil_arready", s_axil_arready);
      check_known(8, "s_axil_bvalid", s_axil_bvalid);
      check_known(9, "s_axil_rvalid", s_axil_rvalid);
      check_known(10, "scan_out", scan_out);
      // Payload is only checked while its valid is 1, as AXI allows
      if (m_axis_tvalid === 1'b1) begin
        check_known(11, "m_axis_tdata with m_axis_tvalid", m_axis_tdata);
      end
      if (mem_req_valid === 1'b1) begin
        check_known(12, "mem_req_addr with mem_req_valid", mem_req_addr);
        check_known(13, "mem_req_id with mem_req_valid", mem_req_id);
      end
      if (s_axil_bvalid === 1'b1) begin
        check_known(14, "s_axil_bresp with s_axil_bvalid", s_axil_bresp);
      end
      if (s_axil_rvalid === 1'b1) begin
        check_known(15, "s_axil_rdata with s_axil_rvalid", s_axil_rdata);
        check_known(16, "s_axil_rresp with s_axil_rvalid", s_axil_rresp);
      end
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      check_outputs;
    end
  end

  always @(negedge mem_clk) begin
    if (checking) begin
      check_outputs;
    end
  end

  integer clk_cycles = 0;
  integer tready_cycle = -1;
  always @(posedge clk) begin
    if (checking) begin
      clk_cycles = clk_cycles + 1;
      if (tready_cycle < 0 && s_axis_tready === 1'b1) begin
        tready_cycle = clk_cycles;
      end
    end
  end

  // AXI4-Lite transfers
  task automatic axil_read(input [11:0] address);
    integer waited;
    begin
      @(posedge cfg_clk);
      #100;
      s_axil_araddr = address;
      s_axil_arvalid = 1'b1;
      waited = 0;
      @(posedge cfg_clk);
      while (s_axil_arready !== 1'b1 && waited < AXIL_TIMEOUT) begin
        waited = waited + 1;
        @(posedge cfg_clk);
      end
      #100;
      s_axil_arvalid = 1'b0;
      while (s_axil_rvalid !== 1'b1 && waited < AXIL_TIMEOUT) begin
        waited = waited + 1;
        @(posedge cfg_clk);
      end
      if (waited >= AXIL_TIMEOUT) begin
        errors = errors + 1;
        $display("FAIL: no read response for 0x%03h in %0d cfg_clk cycles", address, AXIL_TIMEOUT);
      end else begin
        $display("read 0x%03h: data 0x%08h resp %b", address, s_axil_rdata, s_axil_rresp);
      end
    end
  endtask

  task automatic axil_write(input [11:0] address, input [31:0] data);
    integer waited;
    begin
      @(posedge cfg_clk);
      #100;
      s_axil_awaddr = address;
      s_axil_awvalid = 1'b1;
      s_axil_wdata = data;
      s_axil_wstrb = 4'hf;
      s_axil_wvalid = 1'b1;
      waited = 0;
      @(posedge cfg_clk);
      while (s_axil_awready !== 1'b1 && waited < AXIL_TIMEOUT) begin
        waited = waited + 1;
        @(posedge cfg_clk);
      end
      #100;
      s_axil_awvalid = 1'b0;
      s_axil_wvalid = 1'b0;
      while (s_axil_bvalid !== 1'b1 && waited < AXIL_TIMEOUT) begin
        waited = waited + 1;
        @(posedge cfg_clk);
      end
      if (waited >= AXIL_TIMEOUT) begin
        errors = errors + 1;
        $display("FAIL: no write response for 0x%03h in %0d cfg_clk cycles", address, AXIL_TIMEOUT);
      end else begin
        $display("write 0x%03h: resp %b", address, s_axil_bresp);
      end
    end
  endtask

  // Sequence
  // All three resets are held over 16 clk cycles with the clocks running, so
  // the synchronous resets behind the synchronizers take effect, and released
  // together. Checking starts in the same cycle.
  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    mem_rst_n = 1'b1;
    checking = 1'b1;
    $display("resets released at %0t ps", $time);

    repeat (20) @(posedge clk);
    axil_read(12'h00c);

    repeat (300) @(posedge clk);
    axil_read(12'h000);
    axil_read(12'h00c);
    axil_write(12'h008, 32'd0);
    axil_read(12'h008);
    axil_read(12'h100);

    while (clk_cycles < RUN_CYCLES) @(posedge clk);
    @(negedge clk);

    if (tready_cycle < 0) begin
      $display("ran %0d clk cycles after the release, s_axis_tready never 1", clk_cycles);
    end else begin
      $display("ran %0d clk cycles after the release, s_axis_tready first 1 in cycle %0d", clk_cycles, tready_cycle);
    end
    $display("at the end: m_axis_tdata %h, mem_req_addr %h, mem_req_id %h (checked only while valid)",
             m_axis_tdata, mem_req_addr, mem_req_id);
    if (x_samples > 0) begin
      $display("%0d samples of control outputs held X or Z", x_samples);
    end
    if (errors == 0) begin
      $display("PASS: no control output unknown after the resets");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
