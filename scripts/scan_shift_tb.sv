// Scan shift through the eight dfa_engine chains
`timescale 1ps/1ps

module scan_shift_tb;

  localparam integer HALF = 5000;
  localparam integer SAMPLE = 1000;
  localparam integer CHAINS = 8;
  localparam integer SPAN = 40000;
  localparam integer CHECKED_BITS = 64;

  reg clk = 1'b0;
  reg cfg_clk = 1'b0;
  reg mem_clk = 1'b0;
  reg [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
  wire [CHAINS-1:0] scan_out;

  wire         s_axis_tready;
  wire [63:0]  s_axis_room;
  wire [63:0]  m_axis_tdata;
  wire         m_axis_tvalid;
  wire [23:0]  mem_req_addr;
  wire [4:0]   mem_req_id;
  wire         mem_req_valid;
  wire         mem_fill_ready;
  wire         s_axil_awready;
  wire         s_axil_wready;
  wire [1:0]   s_axil_bresp;
  wire         s_axil_bvalid;
  wire         s_axil_arready;
  wire [31:0]  s_axil_rdata;
  wire [1:0]   s_axil_rresp;
  wire         s_axil_rvalid;

  dfa_engine dut (
    .clk            (clk),
    .cfg_clk        (cfg_clk),
    .mem_clk        (mem_clk),
    .rst_n          (1'b1),
    .cfg_rst_n      (1'b1),
    .mem_rst_n      (1'b1),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .s_axis_tdata   (64'd0),
    .s_axis_tkeep   (8'd0),
    .s_axis_tid     (6'd0),
    .s_axis_tlast   (1'b0),
    .s_axis_tvalid  (1'b0),
    .s_axis_tready  (s_axis_tready),
    .s_axis_room    (s_axis_room),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (1'b1),
    .mem_req_addr   (mem_req_addr),
    .mem_req_id     (mem_req_id),
    .mem_req_valid  (mem_req_valid),
    .mem_req_ready  (1'b0),
    .mem_fill_data  (128'd0),
    .mem_fill_id    (5'd0),
    .mem_fill_valid (1'b0),
    .mem_fill_ready (mem_fill_ready),
    .s_axil_awaddr  (12'd0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b0),
    .s_axil_araddr  (12'd0),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b0)
  );

  // Chain bookkeeping
  // Bit e of a chain is the scan_in value at the chain's e-th clock edge, and
  // output e is scan_out after that edge. Every flip-flop starts unknown, so
  // the first known output gives the length L, and output e must then be
  // pattern bit e - L + 1, inverted when L is odd.
  reg pattern [0:CHAINS*SPAN-1];
  reg observed [0:CHAINS*SPAN-1];
  integer edges [0:CHAINS-1];
  integer first_seen [0:CHAINS-1];
  integer own_phase_start [0:CHAINS-1];
  integer length [0:CHAINS-1];
  reg [15:0] lfsr [0:CHAINS-1];
  reg held [0:CHAINS-1];
  integer errors = 0;
  integer max_cycles;
  integer scan_flops;
  integer k;
  integer cycle;

  function automatic integer domain_of(input integer chain);
    domain_of = (chain < 6) ? 0 : (chain == 6) ? 1 : 2;
  endfunction

  function automatic [63:0] domain_name(input integer domain);
    domain_name = (domain == 0) ? "clk" : (domain == 1) ? "cfg_clk" : "mem_clk";
  endfunction

  task automatic next_bit(input integer chain);
    begin
      lfsr[chain] = {lfsr[chain][14:0], lfsr[chain][15] ^ lfsr[chain][13] ^ lfsr[chain][12] ^ lfsr[chain][10]};
      pattern[chain*SPAN + edges[chain]] = lfsr[chain][0];
      scan_in[chain] = lfsr[chain][0];
    end
  endtask

  // One shift cycle with the given clocks running
  task automatic shift_cycle(input [2:0] running);
    integer chain;
    begin
      clk = running[0];
      cfg_clk = running[1];
      mem_clk = running[2];
      #HALF;
      clk = 1'b0;
      cfg_clk = 1'b0;
      mem_clk = 1'b0;
      #SAMPLE;
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (running[domain_of(chain)]) begin
          observed[chain*SPAN + edges[chain]] = scan_out[chain];
          if (first_seen[chain] < 0 && (scan_out[chain] === 1'b0 || scan_out[chain] === 1'b1)) begin
            first_seen[chain] = edges[chain];
          end
          edges[chain] = edges[chain] + 1;
          next_bit(chain);
          held[chain] = scan_out[chain];
        end else if (scan_out[chain] !== held[chain]) begin
          errors = errors + 1;
          $display("FAIL: chain %0d moved while %0s was stopped", chain, domain_name(domain_of(chain)));
          held[chain] = scan_out[chain];
        end
      end
      #(HALF - SAMPLE);
    end
  endtask

  // Compare a chain against its pattern and report the first fault
  task automatic judge(input integer chain);
    integer e;
    integer first;
    integer straight;
    integer inverted;
    integer compared;
    integer changes;
    integer bad_edge;
    integer measured;
    reg expected;
    reg value;
    begin
      first = first_seen[chain];
      if (first < 0) begin
        errors = errors + 1;
        $display("FAIL: chain %0d is broken: no known bit reached scan_out[%0d] in %0d cycles",
                 chain, chain, edges[chain]);
      end else begin
        measured = first + 1;
        straight = 0;
        inverted = 0;
        compared = 0;
        changes = 0;
        bad_edge = -1;
        for (e = first; e < edges[chain]; e = e + 1) begin
          expected = pattern[chain*SPAN + e - first] ^ measured[0];
          value = observed[chain*SPAN + e];
          compared = compared + 1;
          if (value === expected) begin
            straight = straight + 1;
          end else begin
            if (value === ~expected) begin
              inverted = inverted + 1;
            end
            if (bad_edge < 0) begin
              bad_edge = e;
            end
          end
          if (e > first && value !== observed[chain*SPAN + e - 1]) begin
            changes = changes + 1;
          end
        end
        if (compared < CHECKED_BITS) begin
          errors = errors + 1;
          $display("FAIL: chain %0d: only %0d bits compared after its first known bit", chain, compared);
        end else if (changes == 0) begin
          errors = errors + 1;
          $display("FAIL: chain %0d does not exist: scan_out[%0d] stays at %b", chain, chain,
                   observed[chain*SPAN + first]);
        end else if (inverted == compared) begin
          errors = errors + 1;
          $display("FAIL: chain %0d has the wrong parity: %0d stages, but its output is inverted as for %0d",
                   chain, measured, measured + 1);
        end else if (straight != compared) begin
          errors = errors + 1;
          if (bad_edge >= own_phase_start[chain]) begin
            $display("FAIL: chain %0d is broken: its pattern was lost while only %0s ran (a flip-flop on another clock)",
                     chain, domain_name(domain_of(chain)));
          end else begin
            $display("FAIL: chain %0d is broken: %0d of %0d bits wrong, first at cycle %0d",
                     chain, compared - straight, compared, bad_edge);
          end
        end else begin
          length[chain] = measured;
          $display("chain %0d (%0s): %0d flip-flops, %0d bits checked", chain,
                   domain_name(domain_of(chain)), measured, compared);
        end
      end
    end
  endtask

  // A chain is settled once its first known bit and enough bits after it
  // have been seen.
  function automatic integer all_settled();
    integer chain;
    integer first;
    begin
      all_settled = 1;
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        first = first_seen[chain];
        if (first < 0 || edges[chain] - first < CHECKED_BITS) begin
          all_settled = 0;
        end
      end
    end
  endfunction

  // Length of a clock's own phase: its longest chain and the checked bits
  function automatic integer own_cycles(input integer domain);
    integer chain;
    integer first;
    begin
      own_cycles = 0;
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        first = first_seen[chain];
        if (domain_of(chain) == domain && first >= 0 && first + 1 + CHECKED_BITS > own_cycles) begin
          own_cycles = first + 1 + CHECKED_BITS;
        end
      end
    end
  endfunction

  integer domain;
  integer total;
  integer chain_cycles;

  initial begin
    if (!$value$plusargs("max_cycles=%d", max_cycles)) begin
      $display("FAIL: no +max_cycles given");
      $finish;
    end
    if (!$value$plusargs("scan_flops=%d", scan_flops)) begin
      $display("FAIL: no +scan_flops given");
      $finish;
    end
    if (2 * max_cycles + 2 * CHECKED_BITS > SPAN) begin
      $display("FAIL: +max_cycles=%0d is beyond the testbench's span of %0d", max_cycles, SPAN);
      $finish;
    end
    for (k = 0; k < CHAINS; k = k + 1) begin
      edges[k] = 0;
      first_seen[k] = -1;
      length[k] = 0;
      own_phase_start[k] = SPAN;
      lfsr[k] = 16'hace1 ^ (16'h1021 * (k + 1));
      next_bit(k);
      held[k] = 1'bx;
    end
    #HALF;

    // All three clocks until every chain has shown its length
    cycle = 0;
    while (cycle < max_cycles && !all_settled()) begin
      shift_cycle(3'b111);
      cycle = cycle + 1;
    end
    $display("shifted %0d cycles with all clocks", cycle);

    // Each clock alone, so that a flip-flop on another clock breaks the chain
    for (domain = 0; domain < 3; domain = domain + 1) begin
      chain_cycles = own_cycles(domain);
      for (k = 0; k < CHAINS; k = k + 1) begin
        held[k] = scan_out[k];
        if (domain_of(k) == domain) begin
          own_phase_start[k] = edges[k];
        end
      end
      for (cycle = 0; cycle < chain_cycles; cycle = cycle + 1) begin
        shift_cycle(3'b001 << domain);
      end
      $display("shifted %0d cycles with %0s alone", chain_cycles, domain_name(domain));
    end

    total = 0;
    for (k = 0; k < CHAINS; k = k + 1) begin
      judge(k);
      total = total + length[k];
    end
    $display("chains hold %0d flip-flops, the netlist has %0d scan flip-flops", total, scan_flops);
    if (total < scan_flops) begin
      errors = errors + 1;
      $display("FAIL: %0d scan flip-flops are on no working chain", scan_flops - total);
    end else if (total > scan_flops) begin
      errors = errors + 1;
      $display("FAIL: the chains hold %0d stages more than the netlist's scan flip-flops", total - scan_flops);
    end
    if (errors == 0) begin
      $display("PASS: eight chains shift their patterns");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
