// Self-checking top-level testbench of dfa_engine
`timescale 1ns/1ps

module dfa_engine_tb;

  // Register map
  localparam logic [11:0] REG_ID      = 12'h000;
  localparam logic [11:0] REG_CTRL    = 12'h004;
  localparam logic [11:0] REG_ROOT    = 12'h008;
  localparam logic [11:0] REG_STATUS  = 12'h00C;
  localparam logic [11:0] REG_BYTES   = 12'h020;
  localparam logic [11:0] REG_LOOKUPS = 12'h024;
  localparam logic [11:0] REG_MISSES  = 12'h028;
  localparam logic [11:0] REG_MERGES  = 12'h02C;
  localparam logic [11:0] REG_FULL    = 12'h030;
  localparam logic [11:0] REG_FILLS   = 12'h034;
  localparam logic [11:0] REG_MATCHES = 12'h038;
  localparam logic [11:0] REG_CANCELS = 12'h03C;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // cfg_rst_n and mem_rst_n are sampled by two flip-flops, so their domain is in reset
  // from the third rising edge of its clock after the port falls (the assertion), when
  // registered outputs clear, and the fourth edge is the first to sample them at 0. The
  // release is the second edge after the port rises.
  localparam int RESET_SEEN_EDGE = 4;

  // rst_n passes three more flip-flops after its two, so the core is in reset from the
  // sixth clk edge after rst_n falls (the assertion) up to the fifth after it rises (the
  // release, the last edge in reset). s_axis_tready, the room bits and m_axis_tvalid
  // clear on the assertion, so the seventh edge is the first to sample them at 0.
  localparam int CORE_ASSERTION_EDGE = 6;
  localparam int CORE_RESET_SEEN_EDGE = CORE_ASSERTION_EDGE + 1;
  localparam int CORE_RELEASE_EDGE = 5;

  // The AXI4-Lite slave decides from rst_n after its first two flip-flops, three clk edges
  // ahead of the core's assertion, and takes an address two clk edges after its decision.
  // Counted from the clk edge before rst_n falls (e0), the last address before the core
  // reset is taken at e4, and none from e5 up to the release. After the release at edge r
  // it decides at the first cfg_clk edge after r, so the first address is taken at r + 3
  // at the earliest, the eighth edge after rst_n rises.
  localparam int SLAVE_LAST_EDGE = 4;
  localparam int SLAVE_FIRST_EDGE_AFTER = CORE_RELEASE_EDGE + 3;

  // tready must rise in the first cycle after the 256-cycle sweep. The sweep starts after
  // the release, the fifth clk edge that follows the rst_n rise, so the first edge that
  // samples tready high is edge 262 counted from the rise. Two more edges are allowed,
  // because the cycle in which the sweep writes its first set is not pinned down.
  localparam int SWEEP_FIRST_EDGE = CORE_RELEASE_EDGE + 257;
  localparam int SWEEP_LAST_EDGE  = SWEEP_FIRST_EDGE + 2;

  // Clocks and resets
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic mem_clk = 1'b0;
  logic rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;
  logic mem_rst_n = 1'b1;
  real clk_period = 1.1765;
  real mem_period = 1.25;

  // Test inputs
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = 8'h00;
  logic [7:0] scan_out;

  // Byte stream in
  logic [63:0] s_axis_tdata = '0;
  logic [7:0] s_axis_tkeep = '0;
  logic [5:0] s_axis_tid = '0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic [63:0] s_axis_room;

  // Byte stream of the room phase's parser, which drives between edges
  logic [63:0] eager_tdata = '0;
  logic [7:0] eager_tkeep = '0;
  logic [5:0] eager_tid = '0;
  logic eager_tlast = 1'b0;
  logic eager_tvalid = 1'b0;
  bit eager_on = 1'b0;

  // Match stream out
  logic [63:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b0;

  // Memory port
  logic [23:0] mem_req_addr;
  logic [4:0] mem_req_id;
  logic mem_req_valid;
  logic mem_req_ready = 1'b0;
  logic [127:0] mem_fill_data = '0;
  logic [4:0] mem_fill_id = '0;
  logic mem_fill_valid = 1'b0;
  logic mem_fill_ready;

  // Configuration
  logic [11:0] s_axil_awaddr = '0;
  logic s_axil_awvalid = 1'b0;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_wvalid = 1'b0;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready = 1'b0;
  logic [11:0] s_axil_araddr = '0;
  logic s_axil_arvalid = 1'b0;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready = 1'b0;

  dfa_engine dut (
    .clk(clk),
    .cfg_clk(cfg_clk),
    .mem_clk(mem_clk),
    .rst_n(rst_n),
    .cfg_rst_n(cfg_rst_n),
    .mem_rst_n(mem_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .s_axis_tdata(eager_on ? eager_tdata : s_axis_tdata),
    .s_axis_tkeep(eager_on ? eager_tkeep : s_axis_tkeep),
    .s_axis_tid(eager_on ? eager_tid : s_axis_tid),
    .s_axis_tlast(eager_on ? eager_tlast : s_axis_tlast),
    .s_axis_tvalid(eager_on ? eager_tvalid : s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_room(s_axis_room),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .mem_req_addr(mem_req_addr),
    .mem_req_id(mem_req_id),
    .mem_req_valid(mem_req_valid),
    .mem_req_ready(mem_req_ready),
    .mem_fill_data(mem_fill_data),
    .mem_fill_id(mem_fill_id),
    .mem_fill_valid(mem_fill_valid),
    .mem_fill_ready(mem_fill_ready),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready)
  );

  // Run state
  string test_name = "";
  longint cycle = 0;
  longint watchdog_limit = 400000;
  string phase_name = "start";
  bit checks_on = 1'b0;
  int miss_depth = 24;

  // The time step of $finish still runs to its end, so the scenario may still reach its last line
  bit failed = 1'b0;

  function automatic void fail(string reason);
    if (!failed) $display("BENCH FAIL: %s (test %s, phase %s, clk cycle %0d)", reason, test_name, phase_name, cycle);
    failed = 1'b1;
    $finish;
  endfunction

  // Clock generation
  initial begin
    real high;
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 1.1765;
    high = clk_period / 2.0;
    #(1.0);
    forever begin
      clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #(high);
      clk = 1'b0;
      #(clk_period - high);
    end
  end

  initial begin
    #(1.37);
    forever begin
      mem_clk = 1'b1;
      #(mem_period / 2.0);
      mem_clk = 1'b0;
      #(mem_period / 2.0);
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  int core_resets = 0;
  int fall_epoch = 0;
  int epoch = 0;

  always @(negedge rst_n) begin
    core_resets++;
    fall_epoch = epoch;
  end

  // Case data
  typedef struct packed {
    logic [31:0] offset;
    logic [23:0] node;
  } record_t;

  logic [127:0] image [logic [23:0]];
  logic [23:0] root_node;
  logic [5:0] word_ctx [$];
  bit word_last [$];
  int word_bytes [$];
  logic [127:0] word_data [$];
  int word_lookups [$];
  int ctx_queue [64][$];
  record_t expect_q [64][$];
  record_t file_records [64][$];
  longint words_left = 0;
  bit ctx_used [64];
  int empty_endings = 0;
  int partial_endings = 0;
  int streams_per_ctx [64];
  longint bytes_total = 0;
  int third_line_ranges = 0;
  int far_ranges = 0;

  // Walk of the image, used to cross-check expected.hex and to bound issue spacing
  typedef struct {
    logic [23:0] next;
    bit match;
    int lookups;
    int range_line;
    bit far;
  } step_t;

  logic [23:0] walk_node [64];
  logic [31:0] walk_offset [64];
  bit walk_open [64];

  function automatic step_t walk_step(logic [23:0] node, logic [7:0] value);
    step_t step;
    logic [23:0] line;
    logic [127:0] bits;
    logic [32:0] field;
    logic [40:0] far_field;
    line = node;
    step.next = '0;
    step.match = 1'b0;
    step.lookups = 0;
    step.range_line = -1;
    step.far = 1'b0;
    /* verilator unroll_disable */
    for (int hop = 0; hop < 16; hop++) begin
      step.lookups++;
      if (!image.exists(line)) begin
        step.lookups = -1;
        step.next = line;
        return step;
      end
      bits = image[line];

      // Format 1 holds two ranges with absolute targets, and a count of 3 counts as 2
      if (bits[99]) begin
        /* verilator unroll_disable */
        for (int r = 0; r < 2; r++) begin
          if (r < int'(bits[126:125])) begin
            far_field = bits[98 - 41 * r -: 41];
            if (value >= far_field[40:33] && value <= far_field[32:25]) begin
              step.next = far_field[23:0];
              step.match = far_field[24];
              step.range_line = hop;
              step.far = 1'b1;
              return step;
            end
          end
        end
      end else begin
        /* verilator unroll_disable */
        for (int r = 0; r < 3; r++) begin
          if (r < int'(bits[126:125])) begin
            field = bits[98 - 33 * r -: 33];
            if (value >= field[32:25] && value <= field[24:17]) begin
              step.next = line + {{8{field[15]}}, field[15:0]};
              step.match = field[16];
              step.range_line = hop;
              return step;
            end
          end
        end
      end
      if (!bits[127]) begin
        step.next = bits[123:100];
        step.match = bits[124];
        return step;
      end
      line = line + 24'd1;
    end
    step.lookups = -1;
    return step;
  endfunction

  function automatic void walk_reset();
    for (int c = 0; c < 64; c++) begin
      walk_node[c] = '0;
      walk_offset[c] = '0;
      walk_open[c] = 1'b0;
    end
  endfunction

  // Walk of one word, returning its lookups
  function automatic int walk_word(int index, bit to_expect);
    int c;
    int lookups;
    step_t step;
    record_t record;
    c = word_ctx[index];
    lookups = 0;
    if (!walk_open[c] && (word_bytes[index] > 0 || word_last[index])) begin
      walk_node[c] = root_node;
      walk_offset[c] = '0;
      walk_open[c] = 1'b1;
    end
    for (int k = 0; k < word_bytes[index]; k++) begin
      step = walk_step(walk_node[c], word_data[index][8 * k +: 8]);
      if (step.lookups < 0)
        fail($sformatf("image has no line %06h on the walk of context %0d", step.next, c));
      lookups += step.lookups;
      if (step.range_line >= 2) third_line_ranges++;
      if (step.far) far_ranges++;
      if (step.match) begin
        record.offset = walk_offset[c];
        record.node = step.next;
        if (to_expect) expect_q[c].push_back(record);
        else file_records[c].push_back(record);
      end
      walk_node[c] = step.next;
      walk_offset[c] = walk_offset[c] + 1;
    end
    if (word_last[index]) walk_open[c] = 1'b0;
    return lookups;
  endfunction

  // Case files
  function automatic bit blank(string line);
    for (int i = 0; i < line.len(); i++)
      if (line[i] != " " && line[i] != "\t" && line[i] != "\n" && line[i] != "\r") return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit next_line(int fd, output string line);
    while (!$feof(fd)) begin
      line = "";
      void'($fgets(line, fd));
      if (blank(line)) continue;
      if (line.len() >= 2 && line.substr(0, 1) == "//") continue;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic int open_file(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) fail($sformatf("cannot open %s", path));
    return fd;
  endfunction

  function automatic void load_image(string folder);
    int fd;
    string line;
    logic [23:0] address;
    logic [127:0] data;
    image.delete();
    fd = open_file({folder, "/image.hex"});
    while (next_line(fd, line)) begin
      if ($sscanf(line, "%h %h", address, data) != 2) fail($sformatf("unparsed line in %s/image.hex: %s", folder, line));
      image[address] = data;
    end
    $fclose(fd);
    if (image.num() == 0) fail($sformatf("%s/image.hex holds no line", folder));
    fd = open_file({folder, "/config.hex"});
    if (!next_line(fd, line) || $sscanf(line, "%h", root_node) != 1) fail($sformatf("unparsed %s/config.hex", folder));
    $fclose(fd);
  endfunction

  function automatic void clear_words();
    word_ctx.delete();
    word_last.delete();
    word_bytes.delete();
    word_data.delete();
    word_lookups.delete();
    for (int c = 0; c < 64; c++) begin
      ctx_queue[c].delete();
      expect_q[c].delete();
      file_records[c].delete();
    end
    words_left = 0;
    bytes_total = 0;
    empty_endings = 0;
    partial_endings = 0;
    for (int c = 0; c < 64; c++) streams_per_ctx[c] = 0;
  endfunction

  function automatic void add_word(int c, bit last, int count, logic [127:0] data);
    word_ctx.push_back(c[5:0]);
    word_last.push_back(last);
    word_bytes.push_back(count);
    word_data.push_back(data);
    word_lookups.push_back(0);
    ctx_queue[c].push_back(word_ctx.size() - 1);
    ctx_used[c] = 1'b1;
    if (last && count == 0) empty_endings++;
    if (last && count > 0 && count < 16) partial_endings++;
    if (last) streams_per_ctx[c]++;
    words_left++;
    bytes_total += count;
  endfunction

  // Words and expected records of one phase
  function automatic void load_traffic(string folder, string words_file, string expected_file);
    int fd;
    string line;
    logic [7:0] c;
    logic [3:0] last;
    logic [7:0] count;
    logic [127:0] data;
    logic [31:0] offset;
    logic [23:0] node;
    record_t record;
    int first;
    clear_words();
    fd = open_file({folder, "/", words_file});
    while (next_line(fd, line)) begin
      if ($sscanf(line, "%h %h %h %h", c, last, count, data) != 4 || c > 63 || last > 1 || count > 16 || (!last[0] && count != 16))
        fail($sformatf("unparsed line in %s/%s: %s", folder, words_file, line));
      add_word(c, last[0], count, data);
    end
    $fclose(fd);
    if (word_ctx.size() == 0) fail($sformatf("%s/%s holds no word", folder, words_file));
    fd = open_file({folder, "/", expected_file});
    while (next_line(fd, line)) begin
      if ($sscanf(line, "%h %h %h", c, offset, node) != 3 || c > 63)
        fail($sformatf("unparsed line in %s/%s: %s", folder, expected_file, line));
      record.offset = offset;
      record.node = node;
      expect_q[c].push_back(record);
    end
    $fclose(fd);

    // Cross-check the expected records against our own walk of the image
    for (int i = 0; i < word_ctx.size(); i++) word_lookups[i] = walk_word(i, 1'b0);
    for (int k = 0; k < 64; k++) begin
      first = -1;
      for (int r = 0; r < file_records[k].size() && first < 0; r++)
        if (r >= expect_q[k].size() || file_records[k][r] != expect_q[k][r]) first = r;
      if (first < 0 && file_records[k].size() != expect_q[k].size()) first = file_records[k].size();
      if (first >= 0)
        fail($sformatf("walk of the image disagrees with %s/%s for context %0d at record %0d", folder, expected_file, k, first));
      file_records[k].delete();
    end
  endfunction

  // Parser model of the byte stream
  bit parser_on = 1'b0;
  bit early_offer = 1'b0;
  bit beat_gaps = 1'b0;
  bit junk_idle = 1'b0;
  bit core_ready = 1'b0;
  int word_gap = 0;
  int gap_left = 0;
  int solo_context = -1;
  longint sweep_rise_cycle = 0;
  int parser_word = -1;
  bit parser_beat = 1'b0;
  int parser_wait = 0;
  bit offer_new = 1'b0;
  bit word_is_fallback = 1'b0;
  bit word_is_early = 1'b0;
  longint word_done_cycle [64];
  int room_zero_run [64];
  longint bytes_sent = 0;
  longint words_done = 0;
  longint lookups_sent = 0;
  int rst_low_edges = 0;
  int rst_high_edges = 0;
  int rst_fall_edges = 1000000;
  bit early_accepted = 1'b0;

  bit fallback_armed = 1'b0;
  bit fallback_done = 1'b0;
  bit fallback_excuse = 1'b0;
  int fallback_ctx = 0;
  longint fallback_t0 = -1;
  bit fallback_fell = 1'b0;
  bit fallback_room_zero = 1'b0;
  bit fallback_word_over = 1'b0;
  int fallback_stall = 0;
  int parked_overlap_words = 0;

  function automatic int pick_word();
    int best;
    best = -1;
    for (int c = 0; c < 64; c++) begin
      if (ctx_queue[c].size() == 0) continue;
      if (solo_context >= 0 && c != solo_context) continue;
      if (!early_offer && !(s_axis_room[c] && cycle >= word_done_cycle[c] + 2)) continue;
      if (best < 0 || ctx_queue[c][0] < best) best = ctx_queue[c][0];
    end
    return best;
  endfunction

  function automatic int pick_fallback();
    for (int c = 0; c < 64; c++)
      if (ctx_queue[c].size() > 0 && !s_axis_room[c] && room_zero_run[c] >= 150) return ctx_queue[c][0];
    return -1;
  endfunction

  function automatic logic [7:0] keep_of(int count);
    return count >= 8 ? 8'hFF : 8'((1 << count) - 1);
  endfunction

  task automatic drive_beat(int index, bit second);
    int count;
    logic [63:0] data;
    logic [7:0] keep;
    count = word_bytes[index];
    if (!word_last[index]) keep = 8'hFF;
    else if (!second) keep = keep_of(count);
    else keep = keep_of(count > 8 ? count - 8 : 0);
    data = second ? word_data[index][127:64] : word_data[index][63:0];
    if (junk_idle)
      for (int k = 0; k < 8; k++)
        if (!keep[k]) data[8 * k +: 8] = 8'($urandom);
    s_axis_tvalid <= 1'b1;
    s_axis_tdata <= data;
    s_axis_tkeep <= keep;
    s_axis_tid <= word_ctx[index];
    s_axis_tlast <= second ? word_last[index] : (junk_idle ? 1'($urandom) : 1'b0);
  endtask

  task automatic drive_idle();
    s_axis_tvalid <= 1'b0;
    if (junk_idle) begin
      s_axis_tdata <= {$urandom, $urandom};
      s_axis_tkeep <= 8'($urandom);
      s_axis_tid <= 6'($urandom);
      s_axis_tlast <= 1'($urandom);
    end
  endtask

  always @(posedge clk) begin
    bit accepted;
    int c;
    bit parked_now;
    accepted = s_axis_tvalid && s_axis_tready;

    for (int k = 0; k < 64; k++) room_zero_run[k] = s_axis_room[k] ? 0 : room_zero_run[k] + 1;

    // Edges since rst_n fell, counted on through its rise: the core runs on until the
    // assertion, also after a pulse shorter than that
    if (!rst_n && rst_low_edges == 0) rst_fall_edges = 0;
    if (rst_fall_edges < 1000000) rst_fall_edges++;

    if (!rst_n) begin
      rst_low_edges++;
      rst_high_edges = 0;
      core_ready = 1'b0;
      if (checks_on && rst_fall_edges >= CORE_RESET_SEEN_EDGE && (s_axis_tready || s_axis_room != '0))
        fail($sformatf("s_axis_tready %b or room %016h high while rst_n is low, %0d clk edges after it fell",
                       s_axis_tready, s_axis_room, rst_fall_edges));
      if (rst_low_edges == 1) begin
        parser_word = -1;
        parser_beat = 1'b0;
        parser_wait = 0;
        gap_left = 0;
        offer_new = 1'b0;
        fallback_excuse = 1'b0;
      end
      if (early_offer && parser_on && parser_word < 0 && rst_fall_edges >= CORE_RESET_SEEN_EDGE) begin
        parser_word = pick_word();
        if (parser_word >= 0) begin
          word_is_early = 1'b1;
          word_is_fallback = 1'b0;
          ctx_queue[word_ctx[parser_word]].pop_front();
        end
      end
      if (parser_word >= 0) drive_beat(parser_word, 1'b0);
      else drive_idle();
    end else begin
      rst_low_edges = 0;
      if (rst_high_edges < 1000000) rst_high_edges++;

      // Sweep after reset, once the assertion has cleared tready
      if (!core_ready && rst_fall_edges >= CORE_RESET_SEEN_EDGE) begin
        if (!s_axis_tready) begin
          if (checks_on && s_axis_room != '0) fail($sformatf("room %016h high before s_axis_tready rose after reset", s_axis_room));
          if (checks_on && rst_high_edges > SWEEP_LAST_EDGE)
            fail($sformatf("s_axis_tready still low %0d edges after rst_n rose", rst_high_edges));
        end else begin
          if (checks_on && rst_high_edges < SWEEP_FIRST_EDGE)
            fail($sformatf("s_axis_tready rose %0d edges after rst_n rose, before the 256-cycle sweep ended", rst_high_edges));
          if (checks_on && s_axis_room != '1) fail($sformatf("room %016h did not rise with s_axis_tready", s_axis_room));
          core_ready = 1'b1;
          sweep_rise_cycle = cycle;
          if (parser_word >= 0 && word_is_early && s_axis_tvalid) early_accepted = 1'b1;
          if (checks_on) $display("s_axis_tready rose %0d edges after rst_n rose", rst_high_edges);
        end
      end

      // The room phase drives the byte stream from its own process
      if (!eager_on) begin
        // Room rule for the cycle that just ended
        if (core_ready && s_axis_tvalid && parser_word >= 0) begin
          c = word_ctx[parser_word];
          if (offer_new && !word_is_fallback && !word_is_early && !s_axis_room[c])
            fail($sformatf("room[%0d] is 0 in the cycle of a first beat, with no word sent to it since it read 1", c));
          if (!s_axis_tready && !word_is_fallback && !fallback_excuse)
            fail($sformatf("s_axis_tready low for a word to context %0d that was sent with room", c));
        end
        offer_new = 1'b0;

        // Fallback: tready must fall within two cycles of a word for a full context
        if (fallback_t0 >= 0 && fallback_excuse) begin
          if (!s_axis_tready && cycle > fallback_t0) begin
            fallback_fell = 1'b1;
            fallback_stall++;
          end
          if (cycle <= fallback_t0 + 3 && s_axis_room[fallback_ctx]) fallback_room_zero = 1'b0;
          if (cycle == fallback_t0 + 3 && !fallback_fell && fallback_room_zero)
            fail($sformatf("s_axis_tready did not fall within two cycles of a word for full context %0d", fallback_ctx));
          if (fallback_word_over && s_axis_tready && (fallback_fell || cycle > fallback_t0 + 3)) fallback_excuse = 1'b0;
        end

        // Accepted beat
        if (accepted && parser_word >= 0) begin
          c = word_ctx[parser_word];
          if (!parser_beat) begin
            parser_beat = 1'b1;
            parser_wait = beat_gaps && ($urandom % 4 == 0) ? 1 + $urandom % 3 : 0;
            if (word_is_fallback) begin
              fallback_t0 = cycle;
              fallback_room_zero = 1'b1;
            end
          end else begin
            bytes_sent += word_bytes[parser_word];
            lookups_sent += word_lookups[parser_word];
            words_done++;
            words_left--;
            word_done_cycle[c] = cycle;
            if (word_is_fallback) fallback_word_over = 1'b1;
            parked_now = 1'b0;
            for (int k = 0; k < 64; k++) if (k != c && room_zero_run[k] >= 100 && ctx_queue[k].size() > 0) parked_now = 1'b1;
            if (parked_now) parked_overlap_words++;
            parser_word = -1;
            parser_beat = 1'b0;
            word_is_early = 1'b0;
            word_is_fallback = 1'b0;
            gap_left = word_gap > 0 ? $urandom % (2 * word_gap + 1) : 0;
          end
        end

        // Next beat
        if (parser_word < 0 && gap_left > 0) begin
          gap_left--;
        end else if (parser_word < 0 && parser_on && (core_ready || (early_offer && rst_fall_edges >= CORE_RESET_SEEN_EDGE))) begin
          if (fallback_armed && !fallback_done && core_ready) begin
            parser_word = pick_fallback();
            if (parser_word >= 0) begin
              word_is_fallback = 1'b1;
              fallback_done = 1'b1;
              fallback_excuse = 1'b1;
              fallback_ctx = word_ctx[parser_word];
              fallback_word_over = 1'b0;
              $display("fallback word sent to context %0d, room 0 for %0d cycles", fallback_ctx, room_zero_run[fallback_ctx]);
            end
          end
          if (parser_word < 0) begin
            parser_word = pick_word();
            word_is_early = parser_word >= 0 && !core_ready;
          end
          if (parser_word >= 0) begin
            ctx_queue[word_ctx[parser_word]].pop_front();
            offer_new = 1'b1;
          end
        end
        if (parser_word >= 0) begin
          if (parser_beat && parser_wait > 0) begin
            parser_wait--;
            drive_idle();
          end else begin
            drive_beat(parser_word, parser_beat);
          end
        end else begin
          drive_idle();
        end
      end
    end
  end

  // Parser of the room phase. It acts just after each edge on the room bits of the cycle that
  // has begun, so it can start a word in the cycle right after the previous second beat.
  // It follows the room rule, so s_axis_tready must stay high from the sweep's end on.
  int eager_solo = -1;
  int burst_ctx = -1;
  bit burst_on = 1'b0;
  bit burst_over = 1'b0;
  int burst_words = 0;
  int burst_quick = 0;
  bit eager_offered = 1'b0;
  bit eager_ready = 1'b0;
  longint eager_beats = 0;
  longint eager_quick_words = 0;

  initial begin : eager_parser
    int c;
    int best;
    int ended_ctx;
    logic [63:0] data;
    logic [7:0] keep;
    forever begin
      @(posedge clk);
      after_edge();
      if (!eager_on) continue;

      // Beat offered in the cycle that just ended
      ended_ctx = -1;
      if (eager_offered && eager_ready) begin
        eager_beats++;
        if (!parser_beat) begin
          parser_beat = 1'b1;
        end else begin
          c = word_ctx[parser_word];
          bytes_sent += word_bytes[parser_word];
          lookups_sent += word_lookups[parser_word];
          words_done++;
          words_left--;
          word_done_cycle[c] = cycle;
          ended_ctx = c;
          parser_word = -1;
          parser_beat = 1'b0;
        end
      end

      if (core_ready && !s_axis_tready)
        fail("s_axis_tready low although every word was sent to a context whose room bit was 1");

      // The watched context in the cycle after its word's second beat
      if (burst_on && ended_ctx == burst_ctx) begin
        burst_words++;
        if (!s_axis_room[burst_ctx]) begin
          burst_on = 1'b0;
          burst_over = 1'b1;
        end
      end

      // Next word, only to a context whose room bit is 1 in this cycle. The context whose
      // word has just ended goes first, so words to one context often run back to back.
      if (parser_word < 0 && parser_on && core_ready) begin
        best = -1;
        if (ended_ctx >= 0 && ctx_queue[ended_ctx].size() > 0 && s_axis_room[ended_ctx]
            && (eager_solo < 0 || ended_ctx == eager_solo)) begin
          best = ctx_queue[ended_ctx][0];
        end else begin
          for (int k = 0; k < 64; k++) begin
            if (ctx_queue[k].size() == 0 || !s_axis_room[k]) continue;
            if (eager_solo >= 0 && k != eager_solo) continue;
            if (best < 0 || ctx_queue[k][0] < best) best = ctx_queue[k][0];
          end
        end
        if (best >= 0) begin
          parser_word = best;
          ctx_queue[word_ctx[best]].pop_front();
          if (word_ctx[best] == ended_ctx) begin
            eager_quick_words++;
            if (burst_on && ended_ctx == burst_ctx) burst_quick++;
          end
        end
      end

      if (parser_word >= 0) begin
        if (!word_last[parser_word]) keep = 8'hFF;
        else if (!parser_beat) keep = keep_of(word_bytes[parser_word]);
        else keep = keep_of(word_bytes[parser_word] > 8 ? word_bytes[parser_word] - 8 : 0);
        data = parser_beat ? word_data[parser_word][127:64] : word_data[parser_word][63:0];
        eager_tvalid = 1'b1;
        eager_tdata = data;
        eager_tkeep = keep;
        eager_tid = word_ctx[parser_word];
        eager_tlast = parser_beat && word_last[parser_word];
      end else begin
        eager_tvalid = 1'b0;
      end
      eager_offered = parser_word >= 0;
      eager_ready = s_axis_tready;
    end
  end

  // Match stream checker
  int out_ready_mode = 0;
  int out_low_len = 300;
  int out_high_len = 250;
  int out_phase_count = 0;
  bit out_phase_low = 1'b0;
  int out_low_edges = 0;
  int out_fall_edges = 1000000;
  bit out_sweep = 1'b1;
  bit out_stall = 1'b0;
  logic [63:0] out_held = '0;
  longint records_received = 0;

  bit spacing_on = 1'b0;
  int spacing_ctx = 0;
  int spacing_lookups [$];
  longint spacing_last_cycle = -1;
  int spacing_checked = 0;
  int spacing_worst = 0;

  longint record_at [64][8];

  // Progress of every context while all 64 are kept supplied
  localparam int PROGRESS_WINDOW = 8192;
  bit progress_on = 1'b0;
  longint last_progress [64];
  longint worst_progress_gap = 0;

  function automatic void take_record(logic [63:0] data);
    int c;
    record_t want;
    longint gap;
    c = data[61:56];
    if (data[63:62] != 2'b00) fail($sformatf("match record %016h has bits 63:62 set", data));
    if (expect_q[c].size() == 0)
      fail($sformatf("extra match record for context %0d: offset %0d node %06h", c, data[31:0], data[55:32]));
    want = expect_q[c].pop_front();
    if (want.offset != data[31:0] || want.node != data[55:32])
      fail($sformatf("match record for context %0d is offset %0d node %06h, expected offset %0d node %06h",
                     c, data[31:0], data[55:32], want.offset, want.node));
    records_received++;
    if (data[31:0] < 8) record_at[c][data[2:0]] = cycle;
    if (progress_on) begin
      if (cycle - last_progress[c] > worst_progress_gap) worst_progress_gap = cycle - last_progress[c];
      last_progress[c] = cycle;
    end
    if (spacing_on && c == spacing_ctx) begin
      if (spacing_last_cycle >= 0 && data[31:0] < spacing_lookups.size()) begin
        gap = cycle - spacing_last_cycle;
        if (gap > 5 * spacing_lookups[data[31:0]])
          fail($sformatf("records of context %0d at offsets %0d and %0d are %0d cycles apart, bound %0d (%0d lookups)",
                         c, data[31:0] - 1, data[31:0], gap, 5 * spacing_lookups[data[31:0]], spacing_lookups[data[31:0]]));
        if (int'(gap) > spacing_worst) spacing_worst = int'(gap);
        spacing_checked++;
      end
      spacing_last_cycle = cycle;
    end
  endfunction

  always @(posedge clk) begin
    // Ready pattern
    case (out_ready_mode)
      0: m_axis_tready <= 1'b1;
      1: m_axis_tready <= ($urandom % 8) != 0;
      default: begin
        out_phase_count++;
        if (out_phase_count >= (out_phase_low ? out_low_len : out_high_len)) begin
          out_phase_count = 0;
          out_phase_low = !out_phase_low;
        end
        m_axis_tready <= !out_phase_low;
      end
    endcase

    // The core sends records as usual up to its assertion, the sixth clk edge after
    // rst_n falls, also after a shorter pulse. From the next edge until s_axis_tready
    // rises after the sweep, m_axis_tvalid is 0.
    if (!rst_n && out_low_edges == 0) out_fall_edges = 0;
    out_low_edges = rst_n ? 0 : out_low_edges + 1;
    if (out_fall_edges < 1000000) out_fall_edges++;
    if (out_fall_edges == CORE_RESET_SEEN_EDGE) out_sweep = 1'b1;
    if (out_sweep && rst_n && out_fall_edges > CORE_RESET_SEEN_EDGE && s_axis_tready) out_sweep = 1'b0;
    if (out_sweep) begin
      if (checks_on && m_axis_tvalid)
        fail(rst_n ? "m_axis_tvalid high during the sweep after reset"
                   : $sformatf("m_axis_tvalid high while rst_n is low, %0d clk edges after it fell", out_fall_edges));
      out_stall = 1'b0;
    end else begin
      // Before the first reset has acted the outputs are undefined, so records are
      // taken only once start-up has reached its checks.
      if (checks_on) begin
        if (out_stall) begin
          if (!m_axis_tvalid) fail("m_axis_tvalid dropped before m_axis_tready");
          else if (m_axis_tdata != out_held) fail($sformatf("m_axis_tdata changed from %016h to %016h while stalled", out_held, m_axis_tdata));
        end
        if (m_axis_tvalid && m_axis_tready) take_record(m_axis_tdata);
      end
      out_stall = m_axis_tvalid && !m_axis_tready;
      out_held = m_axis_tdata;
    end
  end

  always @(posedge clk) begin
    if (progress_on) begin
      /* verilator unroll_disable */
      for (int c = 0; c < 64; c++)
        if (expect_q[c].size() > 0 && cycle - last_progress[c] > PROGRESS_WINDOW)
          fail($sformatf("context %0d sent no match record for %0d cycles while it had bytes to walk, %0d records still expected",
                         c, cycle - last_progress[c], expect_q[c].size()));
    end
  end

  // Memory fabric model
  typedef struct {
    int id;
    logic [23:0] address;
    logic [127:0] data;
    longint due;
    longint taken;
    int epoch;
  } fill_t;

  fill_t pending [$];
  bit outstanding [32];
  bit dropped [32];
  int mem_latency_min = 40;
  int mem_latency_max = 40;
  int mem_latency_edges = 0;
  int mem_latency_edges_max = 0;
  longint mem_edge = 0;
  longint fills_off_latency = 0;
  int mem_ready_mode = 0;
  bit fill_pairs = 1'b0;
  bit fill_in_order = 1'b0;
  bit fill_on = 1'b0;
  fill_t fill_now;
  bit lookups_possible = 1'b0;
  int mem_low_edges = 0;
  int mem_high_edges = 1000000;
  int mem_core_low_edges = 0;
  bit mem_alone = 1'b0;
  int mem_core_high_edges = 0;
  int mem_edges_since_core_reset = 1000000;

  // The core's assertion comes six clk edges after rst_n falls, and the memory side sees it
  // through a synchronizer, so a request may still be offered this many mem_clk edges on
  localparam int STALE_EDGES = 9;

  bit req_wait = 1'b0;
  logic [23:0] req_held_address;
  logic [4:0] req_held_id;
  bit stale_offer = 1'b0;
  bit stale_taken;
  bit stale_seen = 1'b0;
  bit stale_followed = 1'b0;
  logic [4:0] stale_next_id;
  logic [23:0] stale_next_address;
  logic [23:0] stale_address;
  logic [4:0] stale_id;
  longint requests_seen = 0;
  longint requests_epoch = 0;
  longint fills_delivered = 0;
  longint fills_epoch = 0;
  longint held_requests = 0;
  int id_reuses = 0;
  int same_set_pairs = 0;
  logic [9:0] last_fill_key = '0;
  logic [23:0] last_fill_address = '0;
  longint last_fill_cycle = -100;
  longint requests_marked = 0;
  int mem_resets = 0;
  bit hold_fills = 1'b0;
  bit hold_watch = 1'b0;
  bit hold_seen = 1'b0;
  logic [23:0] hold_address;
  logic [4:0] hold_id;
  bit id_watch = 1'b0;
  int requests_per_line [logic [23:0]];
  int line_request_id [logic [23:0]];
  longint line_fill_cycle [logic [23:0]];
  bit fill_ready_watch = 1'b0;
  int fill_run = 0;
  int fill_run_longest = 0;

  function automatic int pick_fill();
    int choice;
    int due_count;
    int pick;
    bit partner_due;
    bit partner_waiting;
    longint now;
    if (hold_fills) return -1;
    now = mem_latency_edges > 0 ? mem_edge : cycle;
    if (fill_in_order) return pending.size() > 0 && pending[0].due <= now ? 0 : -1;
    due_count = 0;
    for (int i = 0; i < pending.size(); i++) if (pending[i].due <= now) due_count++;
    if (due_count == 0) return -1;

    // Prefer a fill that has a partner on the same set, so that two land back to back
    if (fill_pairs) begin
      for (int i = 0; i < pending.size(); i++) begin
        if (pending[i].due > now) continue;
        partner_due = 1'b0;
        partner_waiting = 1'b0;
        for (int j = 0; j < pending.size(); j++) begin
          if (j == i || pending[j].address[8:0] != pending[i].address[8:0] || pending[j].address == pending[i].address) continue;
          if (pending[j].due <= now) partner_due = 1'b1;
          else partner_waiting = 1'b1;
        end
        if (pending[i].address[8:0] == last_fill_key && pending[i].address != last_fill_address) return i;
        if (partner_due) return i;
        if (partner_waiting && pending[i].due + 100 > now) continue;
      end
    end

    pick = $urandom % due_count;
    choice = -1;
    for (int i = 0; i < pending.size() && choice < 0; i++) begin
      if (pending[i].due > now) continue;
      if (fill_pairs) begin
        partner_waiting = 1'b0;
        for (int j = 0; j < pending.size(); j++)
          if (j != i && pending[j].due > now && pending[j].address[8:0] == pending[i].address[8:0] && pending[j].address != pending[i].address)
            partner_waiting = 1'b1;
        if (partner_waiting && pending[i].due + 100 > now) continue;
      end
      if (pick == 0) choice = i;
      else pick--;
    end
    return choice;
  endfunction

  always @(posedge mem_clk) begin
    int index;
    fill_t entry;
    mem_edge++;

    // Core reset seen from the fabric. The memory side sees it some mem_clk edges after
    // rst_n falls, and a request that it offers until then stays offered until taken.
    if (!rst_n) begin
      if (mem_core_low_edges == 0) mem_edges_since_core_reset = 0;
      if (mem_edges_since_core_reset < STALE_EDGES && mem_req_valid && !mem_req_ready) begin
        stale_offer = 1'b1;
        stale_address = mem_req_addr;
        stale_id = mem_req_id;
      end
      mem_core_low_edges++;
      mem_core_high_edges = 0;
    end else begin
      mem_core_low_edges = 0;
      if (mem_core_high_edges < 1000000) mem_core_high_edges++;
    end
    if (mem_edges_since_core_reset < 1000000) mem_edges_since_core_reset++;

    if (!mem_rst_n) begin
      mem_low_edges++;
      mem_high_edges = 0;
      if (checks_on && mem_low_edges >= RESET_SEEN_EDGE && (mem_req_valid || mem_fill_ready))
        fail($sformatf("mem_req_valid %b or mem_fill_ready %b high while mem_rst_n is low", mem_req_valid, mem_fill_ready));
      pending.delete();
      for (int i = 0; i < 32; i++) outstanding[i] = 1'b0;
      fill_on = 1'b0;
      req_wait = 1'b0;
      mem_fill_valid <= 1'b0;
      mem_req_ready <= 1'b1;
    end else begin
      // A memory reset counts as alone when the core has been out of reset for a while
      if (mem_low_edges > 0) mem_alone = mem_core_high_edges > 40;
      mem_low_edges = 0;
      if (mem_high_edges < 1000000) mem_high_edges++;
      if (checks_on && mem_high_edges <= 2 && (mem_req_valid || mem_fill_ready))
        fail("memory port active in the two mem_clk edges of its reset release");
      if (checks_on && mem_high_edges == 10 && !mem_fill_ready && mem_alone)
        fail("mem_fill_ready still low eight mem_clk cycles after a memory reset alone was released");

      if (checks_on && mem_req_valid && !lookups_possible && mem_edges_since_core_reset > STALE_EDGES
          && !(stale_offer && mem_req_id == stale_id && mem_req_addr == stale_address))
        fail($sformatf("mem_req_valid (id %0d, line %06h) while no lookup can have missed, %0d mem_clk edges after rst_n fell",
                       mem_req_id, mem_req_addr, mem_edges_since_core_reset));

      // One request watched from its first offer to its acceptance, with no cycle excused
      if (hold_watch) begin
        if (!hold_seen) begin
          if (mem_req_valid) begin
            hold_seen = 1'b1;
            hold_address = mem_req_addr;
            hold_id = mem_req_id;
          end
        end else if (!mem_req_valid || mem_req_addr != hold_address || mem_req_id != hold_id) begin
          fail($sformatf("request id %0d line %06h, offered before the core reset, became valid %b id %0d line %06h before mem_req_ready",
                         hold_id, hold_address, mem_req_valid, mem_req_id, mem_req_addr));
        end
        if (hold_seen && mem_req_valid && mem_req_ready) hold_watch = 1'b0;
      end
      if (id_watch && mem_req_valid && mem_req_id == stale_id && outstanding[stale_id])
        fail($sformatf("request with id %0d offered while the fill of the request taken through the core reset is held", stale_id));

      // Request held until ready
      if (req_wait && mem_edges_since_core_reset > STALE_EDGES) begin
        if (!mem_req_valid) fail("mem_req_valid dropped before mem_req_ready");
        else if (mem_req_addr != req_held_address || mem_req_id != req_held_id)
          fail($sformatf("memory request changed from id %0d line %06h to id %0d line %06h while waiting",
                         req_held_id, req_held_address, mem_req_id, mem_req_addr));
      end
      req_wait = mem_req_valid && !mem_req_ready;
      req_held_address = mem_req_addr;
      req_held_id = mem_req_id;
      if (req_wait) held_requests++;

      // Request accepted
      // A request offered before a core reset belongs to the old epoch, so its fill must be dropped
      stale_taken = mem_req_valid && mem_req_ready && stale_offer && mem_req_id == stale_id && mem_req_addr == stale_address;
      if (mem_req_valid && mem_req_ready) stale_offer = 1'b0;
      if (mem_req_valid && mem_req_ready && stale_seen && !stale_taken && !stale_followed) begin
        stale_followed = 1'b1;
        stale_next_id = mem_req_id;
        stale_next_address = mem_req_addr;
      end
      if (stale_taken) stale_seen = 1'b1;
      if (mem_req_valid && mem_req_ready) begin
        if (int'(mem_req_id) >= miss_depth) fail($sformatf("request id %0d outside 0..%0d", mem_req_id, miss_depth - 1));
        if (outstanding[mem_req_id]) fail($sformatf("second request with id %0d while its fill is outstanding", mem_req_id));
        if (!image.exists(mem_req_addr)) fail($sformatf("request for line %06h, which the image does not hold", mem_req_addr));
        if (dropped[mem_req_id]) id_reuses++;
        dropped[mem_req_id] = 1'b0;
        outstanding[mem_req_id] = 1'b1;
        entry.id = mem_req_id;
        entry.address = mem_req_addr;
        entry.data = image[mem_req_addr];
        entry.taken = mem_edge;
        if (mem_latency_edges > 0)
          entry.due = mem_edge + mem_latency_edges - 1
                      + (mem_latency_edges_max > mem_latency_edges ? $urandom % (mem_latency_edges_max - mem_latency_edges + 1) : 0);
        else
          entry.due = cycle + mem_latency_min + (mem_latency_max > mem_latency_min ? $urandom % (mem_latency_max - mem_latency_min + 1) : 0);
        entry.epoch = stale_taken || !lookups_possible ? fall_epoch : epoch;
        pending.push_back(entry);
        requests_seen++;
        if (entry.epoch == epoch) requests_epoch++;
        requests_marked++;
        requests_per_line[mem_req_addr] = requests_per_line.exists(mem_req_addr) ? requests_per_line[mem_req_addr] + 1 : 1;
        line_request_id[mem_req_addr] = mem_req_id;
      end

      // Fewer fills outstanding than the fill FIFO holds, so mem_fill_ready must stay high
      if (fill_ready_watch && !mem_fill_ready)
        fail($sformatf("mem_fill_ready low in a burst of fills that cannot fill the FIFO, after %0d back to back", fill_run));
      if (fill_on && mem_fill_ready) fill_run++;
      else fill_run = 0;
      if (fill_run > fill_run_longest) fill_run_longest = fill_run;

      // Fill accepted
      if (fill_on && mem_fill_ready) begin
        outstanding[fill_now.id] = 1'b0;
        fills_delivered++;
        if (mem_latency_edges > 0 && (mem_edge - fill_now.taken < mem_latency_edges
                                      || mem_edge - fill_now.taken > (mem_latency_edges_max > mem_latency_edges ? mem_latency_edges_max : mem_latency_edges)))
          fills_off_latency++;
        line_fill_cycle[fill_now.address] = cycle;
        if (fill_now.epoch == epoch) fills_epoch++;
        else dropped[fill_now.id] = 1'b1;
        if (fill_now.address[8:0] == last_fill_key && fill_now.address != last_fill_address && cycle - last_fill_cycle <= 4) same_set_pairs++;
        last_fill_key = fill_now.address[8:0];
        last_fill_address = fill_now.address;
        last_fill_cycle = cycle;
        fill_on = 1'b0;
      end

      if (!fill_on) begin
        index = pick_fill();
        if (index >= 0) begin
          fill_now = pending[index];
          pending.delete(index);
          fill_on = 1'b1;
        end
      end
      mem_fill_valid <= fill_on;
      if (fill_on) begin
        mem_fill_data <= fill_now.data;
        mem_fill_id <= 5'(fill_now.id);
      end else if (junk_idle) begin
        mem_fill_data <= {$urandom, $urandom, $urandom, $urandom};
        mem_fill_id <= 5'($urandom);
      end

      case (mem_ready_mode)
        0: mem_req_ready <= 1'b1;
        1: mem_req_ready <= ($urandom % 4) != 0;
        default: mem_req_ready <= 1'b0;
      endcase
    end
  end

  // AXI4-Lite checker
  int cfg_low_edges = 0;
  int cfg_high_edges = 1000000;
  int writes_open = 0;
  int reads_open = 0;
  bit b_wait = 1'b0;
  bit r_wait = 1'b0;
  logic [1:0] b_held;
  logic [33:0] r_held;
  int response_watch = 0;

  always @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      cfg_low_edges++;
      cfg_high_edges = 0;
      if (checks_on && cfg_low_edges >= RESET_SEEN_EDGE && (s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid || s_axil_rvalid))
        fail("AXI4-Lite ready or valid high while cfg_rst_n is low");
      if (response_watch != 0 && cfg_low_edges < RESET_SEEN_EDGE && !(response_watch == 1 ? s_axil_bvalid : s_axil_rvalid))
        fail($sformatf("%s waiting for its ready fell by cfg_clk edge %0d after cfg_rst_n fell, before the slave's reset took effect",
                       response_watch == 1 ? "s_axil_bvalid" : "s_axil_rvalid", cfg_low_edges));
      writes_open = 0;
      reads_open = 0;
      b_wait = 1'b0;
      r_wait = 1'b0;
    end else begin
      cfg_low_edges = 0;
      if (cfg_high_edges < 1000000) cfg_high_edges++;
      if (checks_on && cfg_high_edges <= 2 && (s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid || s_axil_rvalid))
        fail("AXI4-Lite ready or valid high in the two cfg_clk edges of its reset release");

      if (checks_on && s_axil_awvalid && s_axil_wvalid && s_axil_awready != s_axil_wready)
        fail($sformatf("s_axil_awready %b and s_axil_wready %b differ for a write offered on both channels", s_axil_awready, s_axil_wready));
      if (s_axil_awvalid && s_axil_awready) writes_open++;
      if (s_axil_arvalid && s_axil_arready) reads_open++;

      if (b_wait && (!s_axil_bvalid || s_axil_bresp != b_held)) fail("write response changed before s_axil_bready");
      if (r_wait && (!s_axil_rvalid || {s_axil_rresp, s_axil_rdata} != r_held)) fail("read response changed before s_axil_rready");
      if (s_axil_bvalid && writes_open == 0) fail("s_axil_bvalid with no write outstanding");
      if (s_axil_rvalid && reads_open == 0) fail("s_axil_rvalid with no read outstanding");
      if (s_axil_bvalid && s_axil_bready) writes_open--;
      if (s_axil_rvalid && s_axil_rready) reads_open--;
      b_wait = s_axil_bvalid && !s_axil_bready;
      b_held = s_axil_bresp;
      r_wait = s_axil_rvalid && !s_axil_rready;
      r_held = {s_axil_rresp, s_axil_rdata};
    end
  end

  // Address handshakes against the core reset, checked on clk because assertion and
  // release are clk edges. Counted from the clk edge before rst_n falls (e0), the slave
  // takes its last address before the core reset at e4 at the latest, and none from e5
  // up to the release, the fifth edge after rst_n rises, nor in the two edges after it:
  // the first address after the release is taken at the eighth edge after the rise at
  // the earliest. The window follows from the synchronizer alone, so it holds for a
  // pulse of any length.
  int core_fall_edges = 1000000;
  int core_low_edges = 0;
  int core_high_edges = 1000000;
  longint writes_taken_cycle = -1;
  longint reads_taken_cycle = -1;

  function automatic void check_reset_handshake(string what);
    if (!checks_on) return;
    if (core_fall_edges > SLAVE_LAST_EDGE && (!rst_n || core_high_edges < SLAVE_FIRST_EDGE_AFTER))
      fail($sformatf("%s address taken at clk edge %0d after rst_n fell%s, after e%0d and before the release's edge + 3",
                     what, core_fall_edges, rst_n ? $sformatf(" and %0d after it rose", core_high_edges) : "", SLAVE_LAST_EDGE));
  endfunction

  always @(posedge clk) begin
    if (!rst_n && core_low_edges == 0) core_fall_edges = 0;
    if (core_fall_edges < 1000000) core_fall_edges++;
    if (!rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
    end else begin
      core_low_edges = 0;
      if (core_high_edges < 1000000) core_high_edges++;
    end

    // cfg_clk rises on this clk edge
    if (cfg_clk) begin
      if (cfg_rst_n && s_axil_awvalid && s_axil_awready) begin
        check_reset_handshake("write");
        writes_taken_cycle = cycle;
      end
      if (cfg_rst_n && s_axil_arvalid && s_axil_arready) begin
        check_reset_handshake("read");
        reads_taken_cycle = cycle;
      end
    end
  end

  // No unknown output once reset has acted
  always @(posedge clk) begin
    if (checks_on && $isunknown({s_axis_tready, s_axis_room, m_axis_tdata, m_axis_tvalid, mem_req_addr, mem_req_id, mem_req_valid,
                                 mem_fill_ready, s_axil_awready, s_axil_wready, s_axil_bresp, s_axil_bvalid, s_axil_arready,
                                 s_axil_rdata, s_axil_rresp, s_axil_rvalid, scan_out}))
      fail("unknown value on an output");
  end

  // Watchdog
  always @(posedge clk) begin
    if (cycle > watchdog_limit) begin
      int missing;
      missing = 0;
      for (int c = 0; c < 64; c++) missing += expect_q[c].size();
      fail($sformatf("watchdog after %0d cycles: %0d words unsent, %0d bytes sent, %0d records missing, %0d fills pending",
                     cycle, words_left, bytes_sent, missing, pending.size()));
    end
  end

  // AXI4-Lite master. One process serves requests from a queue, so that callers stay
  // small: Verilator copies a timed task into every place that calls it. The master runs
  // in an initial process, where Verilator makes every assignment blocking, so inputs
  // change a little after the edge to avoid racing the DUT.
  typedef enum int {WRITE, READ, WRITE_AND_READ} access_t;
  typedef struct {
    access_t kind;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
  } access_request_t;

  access_request_t access_queue [$];
  int accesses_issued = 0;
  int accesses_done = 0;
  logic [31:0] access_data;
  logic [1:0] access_write_response;
  logic [1:0] access_read_response;
  int response_delay = 0;
  longint last_ar_cycle = 0;

  task automatic after_edge();
    #(0.1);
  endtask

  initial begin : axil_master
    access_request_t request;
    bit write_open;
    bit read_open;
    bit write_taken;
    bit read_taken;
    forever begin
      @(posedge cfg_clk);
      if (access_queue.size() == 0) continue;
      request = access_queue.pop_front();
      write_open = request.kind != READ;
      read_open = request.kind != WRITE;
      after_edge();
      if (write_open) begin
        s_axil_awaddr = request.address;
        s_axil_wdata = request.data;
        s_axil_wstrb = request.strobe;
        s_axil_awvalid = 1'b1;
        s_axil_wvalid = 1'b1;
        s_axil_bready = response_delay == 0;
      end
      if (read_open) begin
        s_axil_araddr = request.address;
        s_axil_arvalid = 1'b1;
        s_axil_rready = response_delay == 0;
      end
      while (write_open || read_open) begin
        @(posedge cfg_clk);
        write_taken = s_axil_awvalid && s_axil_awready;
        read_taken = s_axil_arvalid && s_axil_arready;
        if (read_taken) last_ar_cycle = cycle;
        if (s_axil_bvalid && s_axil_bready) begin
          access_write_response = s_axil_bresp;
          write_open = 1'b0;
        end
        if (s_axil_rvalid && s_axil_rready) begin
          access_data = s_axil_rdata;
          access_read_response = s_axil_rresp;
          read_open = 1'b0;
        end
        after_edge();
        if (write_taken) begin
          s_axil_awvalid = 1'b0;
          s_axil_wvalid = 1'b0;
          s_axil_awaddr = 12'($urandom);
          s_axil_wdata = $urandom;
        end
        if (read_taken) begin
          s_axil_arvalid = 1'b0;
          s_axil_araddr = 12'($urandom);
        end
        s_axil_bready = !write_open ? 1'b0 : s_axil_bready || response_delay == 0 || $urandom % (response_delay + 1) == 0;
        s_axil_rready = !read_open ? 1'b0 : s_axil_rready || response_delay == 0 || $urandom % (response_delay + 1) == 0;
      end
      accesses_done++;
    end
  end

  task automatic axil_access(input access_t kind, input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    int ticket;
    ticket = accesses_issued;
    accesses_issued++;
    access_queue.push_back('{kind, address, data, strobe});
    while (accesses_done <= ticket) @(posedge cfg_clk);
  endtask

  task automatic axil_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe, output logic [1:0] response);
    axil_access(WRITE, address, data, strobe);
    response = access_write_response;
  endtask

  task automatic axil_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    axil_access(READ, address, 32'h0, 4'h0);
    data = access_data;
    response = access_read_response;
  endtask

  task automatic write_reg(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    axil_write(address, data, 4'hF, response);
    if (response != OKAY) fail($sformatf("write of %03h answered %b", address, response));
  endtask

  task automatic read_reg(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    axil_read(address, data, response);
    if (response != OKAY) fail($sformatf("read of %03h answered %b", address, response));
  endtask

  task automatic expect_reg(input logic [11:0] address, input logic [31:0] want, input string what);
    logic [31:0] data;
    read_reg(address, data);
    if (data != want) fail($sformatf("%s: register %03h reads %08h, expected %08h", what, address, data, want));
  endtask

  // Scenario steps. Loops here carry unroll_disable, because Verilator would otherwise copy
  // each pass, with its waits, into the one scenario process.
  task automatic clk_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic start_up();
    logic [31:0] id;
    int depth;
    #(0.2);
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    mem_rst_n = 1'b0;
    clk_cycles(12);
    checks_on = 1'b1;
    #(0.31);
    rst_n = 1'b1;
    #(0.5);
    mem_rst_n = 1'b1;
    #(0.9);
    cfg_rst_n = 1'b1;
    while (!core_ready) @(posedge clk);
    phase_name = "identify";
    read_reg(REG_ID, id);
    if (id[31:8] != 24'h444601) fail($sformatf("ID reads %08h, expected 444601xx", id));
    miss_depth = id[7:0];
    if (miss_depth < 8 || miss_depth > 24) fail($sformatf("MISS_DEPTH %0d in ID is outside 8..24", miss_depth));

    // +depth=N names the build a run was written for, so a run given the wrong binary fails
    if ($value$plusargs("depth=%d", depth) && depth != miss_depth)
      fail($sformatf("run written for MISS_DEPTH %0d, the bench was built with %0d", depth, miss_depth));
  endtask

  task automatic set_latency(int low, int high);
    mem_latency_min = low;
    mem_latency_max = high;
    mem_latency_edges = 0;
  endtask

  task automatic set_fill_edges(int edges);
    mem_latency_edges = edges;
    mem_latency_edges_max = 0;
    fills_off_latency = 0;
  endtask

  // Each fill due a random number of mem_clk cycles after its request, from low to high
  task automatic set_fill_edge_range(int low, int high);
    mem_latency_edges = low;
    mem_latency_edges_max = high;
    fills_off_latency = 0;
  endtask

  task automatic configure();
    write_reg(REG_ROOT, {8'h00, root_node});
    lookups_possible = 1'b1;
    write_reg(REG_CTRL, 32'h1);
  endtask

  task automatic start_traffic();
    @(posedge clk);
    after_edge();
    parser_on = 1'b1;
  endtask

  task automatic clear_totals();
    bytes_sent = 0;
    lookups_sent = 0;
    records_received = 0;
    fills_epoch = 0;
    requests_epoch = 0;
  endtask

  // Drain: every word walked, a quiet spell, no record missing
  task automatic wait_drained();
    logic [31:0] bytes;
    logic [31:0] status;
    int missing;
    while (words_left > 0 || parser_word >= 0) @(posedge clk);
    forever begin
      read_reg(REG_BYTES, bytes);
      read_reg(REG_STATUS, status);
      if (bytes == 32'(bytes_sent) && status[2]) break;
    end
    clk_cycles(200);
    /* verilator unroll_disable */
    for (int c = 0; c < 64; c++)
      if (expect_q[c].size() > 0)
        fail($sformatf("%0d match records missing for context %0d, first offset %0d node %06h",
                       expect_q[c].size(), c, expect_q[c][0].offset, expect_q[c][0].node));
  endtask

  task automatic check_counters(bit fills_exact);
    logic [31:0] value [8];
    /* verilator unroll_disable */
    for (int i = 0; i < 8; i++) read_reg(REG_BYTES + 12'(4 * i), value[i]);
    $display("counters: bytes %0d lookups %0d misses %0d merges %0d full %0d fills %0d matches %0d cancels %0d",
             value[0], value[1], value[2], value[3], value[4], value[5], value[6], value[7]);
    if (value[0] != 32'(bytes_sent)) fail($sformatf("BYTES %0d, but %0d bytes were sent", value[0], bytes_sent));
    if (value[6] != 32'(records_received)) fail($sformatf("MATCHES %0d, but %0d records arrived", value[6], records_received));
    if (fills_exact && value[5] != 32'(fills_epoch)) fail($sformatf("FILLS %0d, but %0d fills were returned", value[5], fills_epoch));
    if (!fills_exact && value[5] > 32'(fills_delivered)) fail($sformatf("FILLS %0d, but only %0d fills were returned", value[5], fills_delivered));
    if (value[1] < 32'(lookups_sent)) fail($sformatf("LOOKUPS %0d below the %0d lookups that the bytes need", value[1], lookups_sent));
    if (64'(value[1]) > lookups_sent + value[2] + value[7])
      fail($sformatf("LOOKUPS %0d above %0d needed plus MISSES %0d plus CANCELS %0d", value[1], lookups_sent, value[2], value[7]));
    if (value[2] < value[5]) fail($sformatf("MISSES %0d below FILLS %0d", value[2], value[5]));
    expect_reg(REG_STATUS, 32'h6, "STATUS when drained");
  endtask

  longint window_bytes;
  longint window_cycles;
  longint window_fills;
  longint window_rate;
  bit sample_entries = 1'b0;
  longint entry_samples;
  longint entry_sum;

  // Bytes walked per 1000 cycles between 20% and 80% of the traffic, from two reads of BYTES
  task automatic measure_rate(string figure);
    logic [31:0] bytes;
    logic [31:0] status;
    longint low_bytes;
    longint high_bytes;
    longint low_cycle;
    longint high_cycle;
    longint low_fills;
    bit started;
    started = 1'b0;
    low_bytes = 0;
    low_cycle = 0;
    low_fills = 0;
    entry_samples = 0;
    entry_sum = 0;
    forever begin
      read_reg(REG_BYTES, bytes);
      if (!started && bytes >= bytes_total / 5) begin
        started = 1'b1;
        low_bytes = bytes;
        low_cycle = last_ar_cycle;
        low_fills = fills_delivered;
      end else if (started && bytes >= bytes_total * 4 / 5) begin
        high_bytes = bytes;
        high_cycle = last_ar_cycle;
        window_fills = fills_delivered - low_fills;
        break;
      end

      // Open miss entries, sampled between the reads of BYTES
      if (started && sample_entries) begin
        read_reg(REG_STATUS, status);
        entry_sum += status[12:8];
        entry_samples++;
      end
    end
    if (high_cycle <= low_cycle) fail($sformatf("no window to measure %s", figure));
    window_bytes = high_bytes - low_bytes;
    window_cycles = high_cycle - low_cycle;
    window_rate = window_bytes * 1000 / window_cycles;
    $display("%s: %0d bytes in %0d cycles", figure, window_bytes, window_cycles);
    $display("FIGURE %s %0d", figure, window_rate);
  endtask

  // Loading and walking run in their own process, because Verilator would copy them into
  // every place of the scenario that calls them.
  typedef enum int {LOAD_CASE, LOAD_PHASE, BUILD_SPACING, SEND_SPACING, DIRECTED_ENDINGS, RANDOM_WORDS} service_t;
  service_t service_kind;
  string service_folder;
  string service_words;
  string service_expected;
  int service_ctx;
  logic [7:0] spacing_stream [$];
  event service_start;

  always @(service_start) begin
    walk_reset();
    case (service_kind)
      LOAD_CASE: begin
        load_image(service_folder);
        load_traffic(service_folder, service_words, service_expected);
      end
      LOAD_PHASE: load_traffic(service_folder, service_words, service_expected);
      BUILD_SPACING: build_spacing_stream();
      DIRECTED_ENDINGS: build_directed_endings();
      RANDOM_WORDS: build_random_words(service_ctx);
      default: send_stream(service_ctx);
    endcase
  end

  task automatic service(service_t kind, string folder, string words_file, string expected_file, int c);
    service_kind = kind;
    service_folder = folder;
    service_words = words_file;
    service_expected = expected_file;
    service_ctx = c;
    -> service_start;
    #(0.001);
  endtask

  task automatic run_case(string name);
    phase_name = name;
    service(LOAD_CASE, {"tests/cases/", name}, "words.hex", "expected.hex", 0);
  endtask

  task automatic finish_pass();
    if (failed) return;
    $display("FIGURE cycles %0d", cycle - sweep_rise_cycle);
    $display("BENCH PASS");
    $finish;
  endtask

  // Runs
  task automatic run_throughput(string name, string figure);
    run_case(name);
    set_latency(40, 40);
    configure();
    start_traffic();
    measure_rate(figure);
    wait_drained();
    check_counters(1'b1);
  endtask

  // Floor of the miss run at MISS_DEPTH 8: its figure with no guard on filled lines, in bytes
  // per kcycle. Other depths report their figure only.
  localparam int MISS_FLOOR = 698;
  localparam int MISS_FLOOR_DEPTH = 8;

  task automatic run_miss();
    logic [31:0] lookups;
    logic [31:0] misses;
    logic [31:0] fills;
    int edges;
    int goal;
    string name;
    string tag;

    // +case=bad_miss runs the case whose lines are evicted and filled again, which must fail
    if (!$value$plusargs("case=%s", name)) name = "miss";
    run_case(name);

    // Figures of another depth carry it in their names, apart from those of MISS_DEPTH 8
    tag = miss_depth == MISS_FLOOR_DEPTH ? "" : $sformatf("_depth%0d", miss_depth);

    // Fills are offered on mem_clk edges only, and 200 core cycles are 188.24 mem_clk
    // cycles, so each fill is taken at the nearest edge: 188 cycles (199.75 core cycles).
    edges = $rtoi(200.0 * clk_period / mem_period + 0.5);
    set_fill_edges(edges);
    configure();
    start_traffic();
    sample_entries = 1'b1;
    measure_rate({"miss_bytes_per_kcycle", tag});
    sample_entries = 1'b0;
    wait_drained();
    check_counters(1'b1);
    read_reg(REG_LOOKUPS, lookups);
    read_reg(REG_MISSES, misses);
    read_reg(REG_FILLS, fills);
    if (fills_off_latency != 0)
      fail($sformatf("%0d fills were not taken %0d mem_clk cycles after their requests", fills_off_latency, edges));

    // No set of the case holds more than two walked lines, so a second request for a line
    // would be a fill that the cache did not need
    foreach (requests_per_line[address])
      if (requests_per_line[address] != 1) fail($sformatf("%0d requests for line %06h", requests_per_line[address], address));
    if (failed) return;
    $display("fill latency: every fill taken %0d mem_clk cycles (%0.2f core cycles) after its request",
             edges, edges * mem_period / clk_period);
    $display("%0d lines requested, each once", requests_per_line.num());

    // Little's law over the window gives each entry's life from allocation to release
    if (entry_samples > 0 && window_fills > 0)
      $display("miss table over the window: %0.2f of %0d entries open on average, %0d fills in %0d cycles, %0.1f cycles each",
               1.0 * entry_sum / entry_samples, miss_depth, window_fills, window_cycles,
               1.0 * entry_sum / entry_samples * window_cycles / window_fills);

    // The goal is reported, not enforced
    goal = 1600 * miss_depth / 16;
    $display("FIGURE miss_depth %0d", miss_depth);
    $display("miss_bytes_per_kcycle %0d against 1.6 x MISS_DEPTH / 16 = %0d per kcycle at MISS_DEPTH %0d, %s",
             window_rate, goal, miss_depth,
             window_rate >= goal ? "met" : $sformatf("short by %0d", goal - window_rate));

    // MISSES also counts merges and lookups repeated after a full table, so the fill rate
    // per byte is the figure that compares with the case's own miss rate
    $display("FIGURE miss_rate_pct%s %0.2f", tag, 100.0 * misses / (lookups == 0 ? 1 : lookups));
    $display("FIGURE fill_rate_pct%s %0.2f", tag, 100.0 * fills / bytes_sent);
    $display("FIGURE window_fill_rate_pct%s %0.2f", tag, 100.0 * window_fills / (window_bytes == 0 ? 1 : window_bytes));
    if (miss_depth != MISS_FLOOR_DEPTH)
      $display("miss_bytes_per_kcycle %0d at MISS_DEPTH %0d, reported: the floor of %0d is for MISS_DEPTH %0d",
               window_rate, miss_depth, MISS_FLOOR, MISS_FLOOR_DEPTH);
    else if (window_rate < MISS_FLOOR)
      fail($sformatf("miss_bytes_per_kcycle %0d below %0d, the figure with no guard on filled lines", window_rate, MISS_FLOOR));
    else
      $display("miss_bytes_per_kcycle %0d, at least %0d", window_rate, MISS_FLOOR);
  endtask

  // Floor of the leaf_miss run, in bytes per kcycle, and the depth it is measured at
  localparam int LEAF_MISS_FLOOR = 1600;
  localparam int LEAF_MISS_DEPTH = 24;

  // Every dispatch line cached by a warm-up, then 820 walks that each miss once on a leaf of
  // their own. The fabric offers each fill 188 mem_clk cycles after its request, as in the
  // miss run, and in request order. A fill that the port does not take at once is counted and
  // reported, because holding fills is how the engine falls behind here.
  task automatic run_leaf_miss();
    int edges;
    logic [31:0] merges;
    bit warm_line [logic [23:0]];
    if (miss_depth != LEAF_MISS_DEPTH)
      fail($sformatf("leaf_miss is measured at MISS_DEPTH %0d, the bench was built with %0d", LEAF_MISS_DEPTH, miss_depth));
    if (failed) return;
    requests_per_line.delete();
    run_case("leaf_miss");
    phase_name = "warm dispatch tree";
    set_latency(40, 40);
    configure();
    start_traffic();
    wait_drained();
    check_counters(1'b1);
    foreach (requests_per_line[address]) warm_line[address] = 1'b1;
    requests_per_line.delete();
    $display("warm-up: %0d lines filled", warm_line.num());

    phase_name = "leaf misses";
    write_reg(REG_CTRL, 32'h3);
    clear_totals();
    edges = $rtoi(200.0 * clk_period / mem_period + 0.5);
    set_fill_edges(edges);
    fill_in_order = 1'b1;
    service(LOAD_PHASE, "tests/cases/leaf_miss", "words2.hex", "expected2.hex", 0);
    sample_entries = 1'b1;
    measure_rate("leaf_miss_bytes_per_kcycle");
    sample_entries = 1'b0;
    wait_drained();
    fill_in_order = 1'b0;
    check_counters(1'b1);
    read_reg(REG_MERGES, merges);
    foreach (requests_per_line[address]) begin
      if (requests_per_line[address] != 1) fail($sformatf("%0d requests for line %06h", requests_per_line[address], address));
      if (warm_line.exists(address)) fail($sformatf("line %06h, filled by the warm-up, requested again", address));
    end
    if (failed) return;
    $display("%0d lines requested, each once and none filled by the warm-up, %0d merges", requests_per_line.num(), merges);
    if (entry_samples > 0 && window_fills > 0)
      $display("miss table over the window: %0.2f of %0d entries open on average, %0d fills in %0d cycles, %0.1f cycles each",
               1.0 * entry_sum / entry_samples, miss_depth, window_fills, window_cycles,
               1.0 * entry_sum / entry_samples * window_cycles / window_fills);
    $display("FIGURE leaf_miss_fill_rate_pct %0.2f", 100.0 * fills_epoch / bytes_sent);
    $display("FIGURE leaf_miss_window_fill_rate_pct %0.2f", 100.0 * window_fills / (window_bytes == 0 ? 1 : window_bytes));
    $display("FIGURE leaf_miss_late_fills %0d", fills_off_latency);
    $display("%0d of %0d fills taken later than %0d mem_clk cycles after their requests, held by mem_fill_ready",
             fills_off_latency, fills_epoch, edges);
    if (window_rate < LEAF_MISS_FLOOR)
      fail($sformatf("leaf_miss_bytes_per_kcycle %0d below %0d at MISS_DEPTH %0d", window_rate, LEAF_MISS_FLOOR, miss_depth));
    else
      $display("leaf_miss_bytes_per_kcycle %0d, at least %0d", window_rate, LEAF_MISS_FLOOR);
  endtask

  task automatic run_table_full();
    logic [31:0] merges;
    logic [31:0] full;
    logic [31:0] misses;
    logic [31:0] fills;
    logic [31:0] bytes;
    longint requests_before;
    run_case("table_full");
    set_latency(300, 340);
    configure();
    start_traffic();
    wait_drained();
    check_counters(1'b1);
    read_reg(REG_MERGES, merges);
    read_reg(REG_FULL, full);
    if (full == 0) fail("scenario not reached: no miss found the table full");
    if (merges == 0) fail("scenario not reached: no miss merged");

    // One context at a time from a cold cache. No other flow shares a line, so every
    // miss parks its own flow until the fill, and nothing can merge.
    idle_core_reset();
    phase_name = "one context at a time";
    solo_context = 0;
    service(LOAD_PHASE, "tests/cases/table_full", "words2.hex", "expected2.hex", 0);
    set_latency(20, 30);
    configure();
    /* verilator unroll_disable */
    for (int c = 0; c < 64; c++) begin
      solo_context = c;
      requests_before = requests_epoch;
      while (ctx_queue[c].size() > 0 || parser_word >= 0) @(posedge clk);
      do read_reg(REG_BYTES, bytes); while (bytes != 32'(bytes_sent));
      if (requests_epoch == requests_before) fail($sformatf("scenario not reached: context %0d walked alone without a miss", c));
    end
    solo_context = -1;
    wait_drained();
    check_counters(1'b1);
    read_reg(REG_MISSES, misses);
    read_reg(REG_MERGES, merges);
    read_reg(REG_FULL, full);
    read_reg(REG_FILLS, fills);
    if (merges != 0 || full != 0 || misses != fills)
      fail($sformatf("one context at a time: MISSES %0d MERGES %0d FULL %0d FILLS %0d, expected no merge, no full table and a fill for each miss",
                     misses, merges, full, fills));
    $display("one context at a time: %0d misses, each with its own fill", misses);

    // Every flight slot taken, first by twelve flows and then by all 64
    idle_core_reset();
    slot_starvation();
    idle_core_reset();
    slot_rotation();
    idle_core_reset();
    parked_beside_flows();
    dry_beside_flows();
  endtask

  // Builds a stream from the root on which every byte matches, preferring bytes that take
  // the most lookups. A line is accepted only if no other line of the stream shares its
  // bank and set, so a second pass cannot miss on its own evictions.
  function automatic void build_spacing_stream();
    logic [23:0] node;
    logic [23:0] owner [logic [8:0]];
    step_t step;
    step_t best_step;
    int best;
    bit clash;
    node = root_node;
    spacing_stream.delete();
    spacing_lookups.delete();
    /* verilator unroll_disable */
    for (int k = 0; k < 56; k++) begin
      best = -1;
      for (int value = 0; value < 256; value++) begin
        step = walk_step(node, 8'(value));
        if (step.lookups < 1 || !step.match || !image.exists(step.next)) continue;
        clash = 1'b0;
        for (int hop = 0; hop < step.lookups; hop++)
          if (owner.exists(9'(node + hop)) && owner[9'(node + hop)] != node + 24'(hop)) clash = 1'b1;
        if (owner.exists(step.next[8:0]) && owner[step.next[8:0]] != step.next) clash = 1'b1;
        if (clash) continue;
        if (best < 0 || step.lookups > best_step.lookups) begin
          best = value;
          best_step = step;
        end
      end
      if (best < 0) break;
      for (int hop = 0; hop < best_step.lookups; hop++) owner[9'(node + hop)] = node + 24'(hop);
      owner[best_step.next[8:0]] = best_step.next;
      spacing_stream.push_back(8'(best));
      spacing_lookups.push_back(best_step.lookups);
      node = best_step.next;
    end
  endfunction

  function automatic void send_stream(int c);
    logic [127:0] data;
    int count;
    clear_words();
    for (int start = 0; start < spacing_stream.size(); start += 16) begin
      data = '0;
      count = spacing_stream.size() - start > 16 ? 16 : spacing_stream.size() - start;
      for (int k = 0; k < count; k++) data[8 * k +: 8] = spacing_stream[start + k];
      add_word(c, start + 16 >= spacing_stream.size(), count, data);
    end
    for (int i = 0; i < word_ctx.size(); i++) word_lookups[i] = walk_word(i, 1'b1);
  endfunction

  task automatic run_wide_nodes();
    int c;
    int wide;
    run_case("wide_nodes");
    if (third_line_ranges == 0) fail("scenario not reached: no byte of the case takes a range on a third line");
    $display("%0d bytes take a range on the third line of a node", third_line_ranges);
    set_latency(20, 40);
    out_ready_mode = 1;
    junk_idle = 1'b1;
    configure();
    start_traffic();
    wait_drained();
    check_counters(1'b1);

    // Spacing phase: one context alone, every byte matching, every line cached
    phase_name = "spacing";
    out_ready_mode = 0;
    c = -1;
    for (int k = 63; k >= 0 && c < 0; k--) if (!ctx_used[k]) c = k;
    if (c < 0) fail("no context left unused by the case for the spacing phase");
    service(BUILD_SPACING, "", "", "", c);
    wide = 0;
    foreach (spacing_lookups[k]) if (spacing_lookups[k] > 1) wide++;
    if (spacing_stream.size() < 8 || wide == 0)
      fail($sformatf("spacing stream has %0d bytes, %0d on wide nodes", spacing_stream.size(), wide));
    service(SEND_SPACING, "", "", "", c);
    wait_drained();
    clk_cycles(50);
    requests_marked = 0;
    spacing_ctx = c;
    spacing_last_cycle = -1;
    spacing_on = 1'b1;
    service(SEND_SPACING, "", "", "", c);
    wait_drained();
    spacing_on = 1'b0;
    if (requests_marked != 0) fail($sformatf("%0d misses in the second pass of the spacing stream", requests_marked));
    if (spacing_checked != spacing_stream.size() - 1)
      fail($sformatf("spacing checked on %0d of %0d records", spacing_checked, spacing_stream.size() - 1));
    $display("issue spacing checked on context %0d: %0d bytes, %0d on wide nodes, widest gap %0d cycles",
             c, spacing_stream.size(), wide, spacing_worst);

    idle_core_reset();
    far_targets();
    idle_core_reset();
    overlapping_ranges();
  endtask

  task automatic run_backpressure();
    logic [31:0] cancels;
    run_case("backpressure");
    set_latency(40, 60);
    out_ready_mode = 2;
    configure();
    start_traffic();
    wait_drained();
    check_counters(1'b1);
    read_reg(REG_CANCELS, cancels);
    if (cancels == 0) fail("scenario not reached: no lookup was cancelled by a full match FIFO");

    // The backpressure case misses only on its first lines, so parked contexts come from
    // the resets case with long fill latency.
    idle_core_reset();
    run_case("resets");
    set_latency(250, 350);
    fallback_armed = 1'b1;
    configure();
    start_traffic();
    wait_drained();
    check_counters(1'b1);
    if (parked_overlap_words < 4) fail("scenario not reached: no context stayed full while others received words");
    if (!fallback_done || !fallback_word_over) fail("scenario not reached: no word was sent to a context without room");
    if (!fallback_fell) fail("s_axis_tready never fell for the word sent to a full context");
    $display("cancels %0d, %0d words sent while a context was full, fallback stall %0d cycles",
             cancels, parked_overlap_words, fallback_stall);

    idle_core_reset();
    both_banks_full();

    // The room phase hands the byte stream to its own parser for the rest of the run
    idle_core_reset();
    parked_room();
  endtask

  task automatic run_collisions(string name, int low, int high);
    run_case(name);
    set_latency(low, high);
    fill_pairs = 1'b1;
    out_ready_mode = 1;
    mem_ready_mode = 1;
    junk_idle = 1'b1;
    configure();
    start_traffic();
    wait_drained();
    check_counters(1'b1);
    if (same_set_pairs == 0) fail("scenario not reached: no two fills on one set back to back");
    $display("%0d pairs of fills on one set back to back", same_set_pairs);
  endtask

  int partial_per_ctx [64];

  task automatic run_partial();
    int repeated;
    logic [31:0] cancels;
    run_case("partial");
    repeated = 0;
    /* verilator unroll_disable */
    for (int c = 0; c < 64; c++) if (streams_per_ctx[c] > 1) repeated++;
    if (empty_endings == 0 || partial_endings == 0 || repeated == 0)
      fail($sformatf("scenario not reached: %0d empty and %0d partial ending words, %0d contexts with two streams",
                     empty_endings, partial_endings, repeated));
    $display("%0d empty and %0d partial ending words, %0d contexts with two or more streams", empty_endings, partial_endings, repeated);
    set_latency(20, 60);
    beat_gaps = 1'b1;
    junk_idle = 1'b1;
    out_ready_mode = 1;
    configure();
    start_traffic();
    wait_drained();
    check_counters(1'b1);

    // Endings of every length on all 64 contexts. Words are spaced out so that flows
    // run dry and come back while most slots are taken, and tready is held low in bursts
    // long enough to fill the match FIFO.
    phase_name = "partial, all contexts";
    write_reg(REG_CTRL, 32'h3);
    clear_totals();
    service(LOAD_PHASE, "tests/cases/partial", "words2.hex", "expected2.hex", 0);
    /* verilator unroll_disable */
    for (int c = 0; c < 64; c++) partial_per_ctx[c] = 0;
    /* verilator unroll_disable */
    for (int i = 0; i < word_ctx.size(); i++)
      if (word_last[i] && word_bytes[i] > 0 && word_bytes[i] < 16) partial_per_ctx[word_ctx[i]]++;
    /* verilator unroll_disable */
    for (int c = 0; c < 64; c++)
      if (streams_per_ctx[c] < 2 || partial_per_ctx[c] == 0)
        fail($sformatf("scenario not reached: context %0d has %0d streams and %0d partial endings", c, streams_per_ctx[c], partial_per_ctx[c]));
    word_gap = 5;
    out_low_len = 40;
    out_high_len = 25;
    out_ready_mode = 2;
    wait_drained();
    check_counters(1'b1);
    read_reg(REG_CANCELS, cancels);
    if (cancels == 0) fail("scenario not reached: the match FIFO never filled in the second phase");

    // Directed endings. Idle bytes are not randomized here, because the bytes past each
    // ending's count are chosen to send a record if they were walked.
    phase_name = "partial, directed endings";
    write_reg(REG_CTRL, 32'h3);
    clear_totals();
    junk_idle = 1'b0;
    word_gap = 0;
    out_ready_mode = 1;
    service(DIRECTED_ENDINGS, "", "", "", 0);
    if (telltale_missing > 0 || restart_same > 0)
      fail($sformatf("scenario not reached: %0d endings without a record-sending byte past the count, %0d streams whose restart would not show",
                     telltale_missing, restart_same));
    wait_drained();
    check_counters(1'b1);
  endtask

  // Core reset in mid-traffic, with requests held behind mem_req_ready and fills queued
  task automatic core_reset(int old_low, int old_high);
    logic [31:0] status;
    longint start;
    longint held;
    start = cycle;
    while (requests_epoch < 3 && cycle < start + 5000) @(posedge clk);
    set_latency(old_low, old_high);
    held = requests_epoch;
    while (requests_epoch < held + 2 && cycle < start + 5000) @(posedge clk);
    if (requests_epoch < held + 2) fail("scenario not reached: too few requests before the core reset");
    mem_ready_mode = 2;
    start = cycle;
    held = held_requests;
    while (held_requests < held + 10 && cycle < start + 3000) @(posedge clk);
    if (held_requests < held + 10) fail("scenario not reached: no request waited behind mem_req_ready");
    if (pending.size() == 0) fail("scenario not reached: no fill queued at the core reset");
    $display("core reset at cycle %0d with %0d fills queued, request id %0d line %06h waiting",
             cycle + 1, pending.size(), req_held_id, req_held_address);
    @(posedge clk);
    #(0.4);
    lookups_possible = 1'b0;
    rst_n = 1'b0;
    clk_cycles(CORE_RESET_SEEN_EDGE);
    epoch++;
    requests_epoch = 0;
    phase_name = "core reset";
    parser_on = 1'b0;
    early_offer = 1'b1;
    clear_totals();
    service(LOAD_PHASE, "tests/cases/resets", "words2.hex", "expected2.hex", 0);
    parser_on = 1'b1;
    fork
      begin
        // The read is offered while rst_n is low and must not be taken before the release
        read_reg(REG_STATUS, status);
        if (!status[0]) fail($sformatf("STATUS %08h just after the core reset shows no sweep", status));
      end
      begin
        clk_cycles(20);
        #(0.3);
        rst_n = 1'b1;
      end
    join
    clk_cycles(30);
    mem_ready_mode = 0;
    while (!core_ready) @(posedge clk);
    early_offer = 1'b0;
    if (!early_accepted) fail("no beat was offered in the first cycle after the sweep");
    expect_reg(REG_CTRL, 32'h0, "CTRL after the core reset");
    expect_reg(REG_ROOT, 32'h0, "ROOT_NODE after the core reset");
    configure();
  endtask

  // Core reset between cases, with no traffic, so that the cache holds no line of the
  // previous image
  task automatic idle_core_reset();
    clk_cycles(10);
    #(0.4);
    lookups_possible = 1'b0;
    rst_n = 1'b0;
    clk_cycles(4);
    epoch++;
    #(0.3);
    rst_n = 1'b1;
    while (!core_ready) @(posedge clk);
    clear_totals();
    fill_pairs = 1'b0;
    mem_ready_mode = 0;
    out_ready_mode = 0;
    junk_idle = 1'b0;
  endtask

  task automatic run_reset_core();
    run_case("resets");
    set_latency(60, 100);
    configure();
    start_traffic();
    core_reset(400, 800);
    set_latency(30, 60);
    wait_drained();
    check_counters(1'b1);
    if (pending.size() != 0) fail($sformatf("%0d fills from before the reset still not taken", pending.size()));
    stale_offer_reset();
    stale_offer_other_node();
    victim_order();
  endtask

  // Core reset while the first request of a cold start is still offered. mem_req_ready
  // stays low until the new traffic has queued its own first request, which gets the
  // same id, so the stale offer is taken just as that request is ready to move up.
  task automatic stale_offer_reset();
    longint start;
    idle_core_reset();
    phase_name = "stale offer";
    mem_ready_mode = 2;
    set_latency(100, 150);
    service(LOAD_PHASE, "tests/cases/resets", "words.hex", "expected.hex", 0);
    configure();
    start = cycle;
    while (!mem_req_valid && cycle < start + 3000) @(posedge clk);
    if (!mem_req_valid) fail("scenario not reached: no request offered before the core reset");
    clk_cycles(10);
    #(0.4);
    lookups_possible = 1'b0;
    rst_n = 1'b0;
    clk_cycles(CORE_RESET_SEEN_EDGE);
    epoch++;
    requests_epoch = 0;
    stale_seen = 1'b0;
    stale_followed = 1'b0;
    parser_on = 1'b0;
    clear_totals();
    service(LOAD_PHASE, "tests/cases/resets", "words.hex", "expected.hex", 0);
    parser_on = 1'b1;
    clk_cycles(20);
    #(0.3);
    rst_n = 1'b1;
    while (!core_ready) @(posedge clk);
    configure();
    clk_cycles(150);
    mem_ready_mode = 0;
    wait_drained();
    check_counters(1'b1);
    if (!stale_seen) fail("scenario not reached: the request offered through the core reset was not taken");
    if (!stale_followed || stale_next_id != stale_id)
      fail($sformatf("scenario not reached: the request after the stale offer (id %0d) has id %0d", stale_id, stale_next_id));
    $display("stale offer with id %0d taken, and the next request reused its id", stale_id);
  endtask

  // Memory-port reset in mid-traffic
  task automatic mem_reset();
    logic [31:0] status;
    longint start;
    int open;
    start = cycle;
    while (pending.size() < 2 && cycle < start + 5000) @(posedge clk);
    if (pending.size() < 2) fail("scenario not reached: no request outstanding for the memory reset");
    open = pending.size();
    @(posedge mem_clk);
    #(0.2);
    mem_rst_n = 1'b0;
    mem_resets++;

    // MEM_UP follows the memory side's synchronized reset across the clock crossing
    repeat (RESET_SEEN_EDGE) @(posedge mem_clk);
    clk_cycles(3);
    read_reg(REG_STATUS, status);
    if (status[1]) fail($sformatf("STATUS %08h shows MEM_UP during mem_rst_n", status));
    repeat (10) @(posedge mem_clk);
    #(0.45);
    requests_marked = 0;
    mem_rst_n = 1'b1;
    do read_reg(REG_STATUS, status); while (!status[1]);
    while (requests_marked == 0 && cycle < start + 20000) @(posedge clk);
    if (requests_marked == 0) fail("no request was sent again after the memory reset");
    $display("memory reset with %0d fills outstanding", open);
  endtask

  // Configuration reset in mid-traffic, with a read under way
  task automatic cfg_reset();
    logic [31:0] root;
    logic [31:0] control;
    int edges;
    logic [31:0] bytes;
    read_reg(REG_BYTES, bytes);
    if (bytes >= bytes_total) fail("scenario not reached: traffic ended before the AXI4-Lite reset");
    read_reg(REG_ROOT, root);
    read_reg(REG_CTRL, control);
    @(posedge cfg_clk);
    after_edge();
    s_axil_araddr = REG_BYTES;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b0;
    do @(posedge cfg_clk); while (!s_axil_arready);
    after_edge();
    s_axil_arvalid = 1'b0;
    repeat (2) @(posedge cfg_clk);
    #(0.5);
    cfg_rst_n = 1'b0;
    repeat (6) @(posedge cfg_clk);
    after_edge();
    s_axil_rready = 1'b1;
    #(0.6);
    cfg_rst_n = 1'b1;

    // The release comes two edges after the rise. An address offered in the next cycle
    // must be taken at the third edge, or the fourth because the rise falls between edges.
    repeat (2) @(posedge cfg_clk);
    after_edge();
    s_axil_araddr = REG_ROOT;
    s_axil_arvalid = 1'b1;
    edges = 2;
    do begin
      @(posedge cfg_clk);
      edges++;
      if (s_axil_rvalid) fail("read response after the AXI4-Lite reset for a dropped transfer");
    end while (!s_axil_arready && edges < 12);
    if (edges > 4) fail($sformatf("read address offered after the AXI4-Lite reset taken at edge %0d after the rise", edges));
    after_edge();
    s_axil_arvalid = 1'b0;
    do @(posedge cfg_clk); while (!s_axil_rvalid);
    if (s_axil_rdata != root || s_axil_rresp != OKAY)
      fail($sformatf("ROOT_NODE reads %08h after the AXI4-Lite reset, expected %08h", s_axil_rdata, root));
    after_edge();
    s_axil_rready = 1'b0;
    expect_reg(REG_CTRL, control, "CTRL after the AXI4-Lite reset");
  endtask

  task automatic run_reset_mem_cfg();
    run_case("resets");
    set_latency(150, 250);
    configure();
    start_traffic();
    mem_reset();
    cfg_reset();
    wait_drained();
    check_counters(1'b0);

    idle_core_reset();
    cfg_write_resets();
  endtask

  task automatic run_axil();
    logic [31:0] data;
    logic [1:0] response;
    logic [31:0] value [8];
    logic [31:0] status;
    logic [31:0] bytes;
    int entries;
    logic [11:0] unmapped [$] = '{12'h010, 12'h014, 12'h018, 12'h01C, 12'h040, 12'h100, 12'h800, 12'hFFC};
    logic [11:0] unaligned [$] = '{12'h001, 12'h006, 12'h009, 12'h00B, 12'h022, 12'h03F};
    logic [11:0] read_only [$] = '{REG_ID, REG_STATUS, REG_BYTES, REG_LOOKUPS, REG_MISSES, REG_MERGES, REG_FULL,
                                   REG_FILLS, REG_MATCHES, REG_CANCELS};
    response_delay = 3;

    // Reset values
    phase_name = "reset values";
    expect_reg(REG_CTRL, 32'h0, "reset value");
    expect_reg(REG_ROOT, 32'h0, "reset value");
    expect_reg(REG_STATUS, 32'h6, "reset value");
    /* verilator unroll_disable */
    for (int i = 0; i < 8; i++) expect_reg(REG_BYTES + 12'(4 * i), 32'h0, "reset value");

    // Unmapped and unaligned addresses
    phase_name = "slverr";
    foreach (unmapped[i]) begin
      axil_read(unmapped[i], data, response);
      if (response != SLVERR || data != 0) fail($sformatf("read of unmapped %03h gives %b %08h", unmapped[i], response, data));
      axil_write(unmapped[i], 32'hFFFF_FFFF, 4'hF, response);
      if (response != SLVERR) fail($sformatf("write of unmapped %03h answered %b", unmapped[i], response));
    end
    foreach (unaligned[i]) begin
      axil_read(unaligned[i], data, response);
      if (response != SLVERR || data != 0) fail($sformatf("read of unaligned %03h gives %b %08h", unaligned[i], response, data));
      axil_write(unaligned[i], 32'hFFFF_FFFF, 4'hF, response);
      if (response != SLVERR) fail($sformatf("write of unaligned %03h answered %b", unaligned[i], response));
    end
    expect_reg(REG_CTRL, 32'h0, "after SLVERR writes");
    expect_reg(REG_ROOT, 32'h0, "after SLVERR writes");

    // Read-write registers and byte strobes
    phase_name = "rw";
    write_reg(REG_ROOT, 32'hFFFF_FFFF);
    expect_reg(REG_ROOT, 32'h00FF_FFFF, "ROOT_NODE all ones");
    axil_write(REG_ROOT, 32'h0000_0000, 4'b0100, response);
    expect_reg(REG_ROOT, 32'h0000_FFFF, "ROOT_NODE byte 2 cleared");
    axil_write(REG_ROOT, 32'h1234_56AB, 4'b0001, response);
    expect_reg(REG_ROOT, 32'h0000_FFAB, "ROOT_NODE byte 0 written");
    axil_write(REG_ROOT, 32'h0000_0000, 4'b0000, response);
    if (response != OKAY) fail("write with no strobe answered an error");
    expect_reg(REG_ROOT, 32'h0000_FFAB, "ROOT_NODE after an empty strobe");
    axil_write(REG_ROOT, 32'h0055_0000, 4'b1100, response);
    expect_reg(REG_ROOT, 32'h0055_FFAB, "ROOT_NODE bytes 3 and 2 written");
    write_reg(REG_CTRL, 32'hFFFF_FFFC);
    expect_reg(REG_CTRL, 32'h0, "CTRL with ENABLE and CLEAR at 0");
    axil_write(REG_CTRL, 32'h0000_0001, 4'b1110, response);
    expect_reg(REG_CTRL, 32'h0, "CTRL with byte 0 not strobed");

    // Read-only registers
    phase_name = "ro";
    foreach (read_only[i]) begin
      logic [31:0] old_value;
      read_reg(read_only[i], old_value);
      write_reg(read_only[i], ~old_value);
      expect_reg(read_only[i], old_value, "read-only register after a write");
    end

    // A write and a read offered together: the write goes first
    phase_name = "write and read together";
    /* verilator unroll_disable */
    for (int i = 0; i < 2; i++) begin
      logic [31:0] want;
      want = i == 0 ? 32'h00A5_5A01 : 32'h0000_0000;
      axil_access(WRITE_AND_READ, REG_ROOT, want, 4'hF);
      data = access_data;
      if (access_write_response != OKAY || access_read_response != OKAY) fail("write and read together answered an error");
      if (data != want) fail($sformatf("read offered with a write returns %08h, expected the written %08h", data, want));
    end

    // Traffic, first with ENABLE at 0
    run_case("table_full");
    phase_name = "disabled";
    write_reg(REG_ROOT, {8'h00, root_node});
    lookups_possible = 1'b0;
    set_latency(100, 150);
    out_ready_mode = 1;
    start_traffic();
    clk_cycles(400);
    if (words_done == 0) fail("no word was buffered with ENABLE at 0");
    /* verilator unroll_disable */
    for (int i = 0; i < 8; i++) expect_reg(REG_BYTES + 12'(4 * i), 32'h0, "counter with ENABLE at 0");
    if (records_received != 0 || requests_seen != 0) fail("records or requests with ENABLE at 0");

    phase_name = "traffic";
    lookups_possible = 1'b1;
    write_reg(REG_CTRL, 32'h1);
    entries = 0;
    bytes = 0;
    while (bytes < bytes_total) begin
      read_reg(REG_STATUS, status);
      if (status[12:8] > miss_depth) fail($sformatf("STATUS shows %0d open entries, MISS_DEPTH %0d", status[12:8], miss_depth));
      if (status[12:8] > entries) entries = status[12:8];
      if (status[0] || !status[1] || (status & ~32'h1F07) != 0) fail($sformatf("STATUS %08h during traffic", status));
      read_reg(REG_BYTES, bytes);
    end
    read_reg(REG_FULL, value[0]);
    if (value[0] != 0 && entries != miss_depth)
      fail($sformatf("FULL is %0d, but STATUS showed at most %0d of %0d entries open", value[0], entries, miss_depth));
    wait_drained();
    check_counters(1'b1);
    /* verilator unroll_disable */
    for (int i = 0; i < 8; i++) read_reg(REG_BYTES + 12'(4 * i), value[i]);
    if (value[5] != value[2] - value[3] - value[4])
      fail($sformatf("FILLS %0d is not MISSES %0d minus MERGES %0d minus FULL %0d", value[5], value[2], value[3], value[4]));

    // Clear
    phase_name = "clear";
    write_reg(REG_CTRL, 32'h3);
    expect_reg(REG_CTRL, 32'h1, "CTRL after CLEAR");
    /* verilator unroll_disable */
    for (int i = 0; i < 8; i++) expect_reg(REG_BYTES + 12'(4 * i), 32'h0, "counter after CLEAR");
    write_reg(REG_CTRL, 32'h0);
    expect_reg(REG_CTRL, 32'h0, "CTRL after ENABLE cleared");
    $display("open miss entries seen in STATUS: up to %0d", entries);
  endtask

  // Trace image: two trees of four-way fan nodes over three levels, 64 leaves each.
  // Tree 0 puts every leaf in its own set, tree 1 puts four leaves (tags 1 to 4) in
  // each of 16 sets. Every leaf sends a record on the way in and another for byte 5A,
  // whose target (the leaf minus one) is never looked up and names the line that was
  // read. Other bytes go back to the root.
  logic [23:0] trace_root [2] = '{24'h000010, 24'h000012};
  logic [23:0] trace_leaf [2][64];

  function automatic logic [127:0] fan_line(logic [23:0] line, logic [23:0] target [4], bit match);
    logic [127:0] bits;
    logic [15:0] offset;
    bits = '0;
    bits[126:125] = 2'd3;
    bits[124] = match;
    bits[123:100] = target[3];
    for (int r = 0; r < 3; r++) begin
      offset = 16'(target[r] - line);
      bits[98 - 33 * r -: 33] = {8'(64 * r), 8'(64 * r + 63), match, offset};
    end
    return bits;
  endfunction

  function automatic void build_trace_image();
    logic [23:0] child;
    logic [23:0] grand;
    logic [23:0] targets [4];
    logic [127:0] leaf_bits;
    image.delete();
    for (int tree = 0; tree < 2; tree++) begin
      for (int n = 0; n < 64; n++) begin
        if (tree == 0) trace_leaf[tree][n] = 24'h000101 + 24'(2 * n);
        else trace_leaf[tree][n] = 24'((n % 4 + 1) << 9) | 24'((8'hC0 + n / 4) << 1) | 24'h1;
        leaf_bits = '0;
        leaf_bits[126:125] = 2'd1;
        leaf_bits[123:100] = trace_root[tree];
        leaf_bits[98:66] = {8'h5A, 8'h5A, 1'b1, 16'hFFFF};
        image[trace_leaf[tree][n]] = leaf_bits;
      end
      for (int i = 0; i < 4; i++) begin
        child = (tree == 0 ? 24'h000021 : 24'h000031) + 24'(2 * i);
        for (int j = 0; j < 4; j++) begin
          grand = (tree == 0 ? 24'h000040 : 24'h000060) + 24'(2 * (4 * i + j));
          for (int k = 0; k < 4; k++) targets[k] = trace_leaf[tree][16 * i + 4 * j + k];
          image[grand] = fan_line(grand, targets, 1'b1);
          targets[j] = grand;
        end
        for (int j = 0; j < 4; j++) targets[j] = (tree == 0 ? 24'h000040 : 24'h000060) + 24'(2 * (4 * i + j));
        image[child] = fan_line(child, targets, 1'b0);
      end
      for (int i = 0; i < 4; i++) targets[i] = (tree == 0 ? 24'h000021 : 24'h000031) + 24'(2 * i);
      image[trace_root[tree]] = fan_line(trace_root[tree], targets, 1'b0);
    end
  endfunction

  // One ending word on context c towards a leaf. Three bytes stop on the leaf without
  // reading it, four bytes look the leaf up.
  function automatic void push_stream(int c, int tree, int leaf, int length);
    logic [127:0] data;
    data = '0;
    data[7:0] = 8'(64 * (leaf / 16) + 17);
    data[15:8] = 8'(64 * ((leaf / 4) % 4) + 17);
    data[23:16] = 8'(64 * (leaf % 4) + 17);
    data[31:24] = 8'h5A;
    root_node = trace_root[tree];
    add_word(c, 1'b1, length, data);
    word_lookups[word_ctx.size() - 1] = walk_word(word_ctx.size() - 1, 1'b1);
  endfunction

  // The same leaf reached after a first pass through a warm leaf, eight lookups in all
  function automatic void push_detour_stream(int c, int via, int leaf);
    logic [127:0] data;
    data = '0;
    data[31:0] = {8'h11, 8'(64 * (via % 4) + 17), 8'(64 * ((via / 4) % 4) + 17), 8'(64 * (via / 16) + 17)};
    data[63:32] = {8'h5A, 8'(64 * (leaf % 4) + 17), 8'(64 * ((leaf / 4) % 4) + 17), 8'(64 * (leaf / 16) + 17)};
    root_node = trace_root[0];
    add_word(c, 1'b1, 8, data);
    word_lookups[word_ctx.size() - 1] = walk_word(word_ctx.size() - 1, 1'b1);
  endfunction

  function automatic int records_open();
    int open;
    open = 0;
    for (int c = 0; c < 64; c++) open += expect_q[c].size();
    return open;
  endfunction

  function automatic void clear_phase();
    clear_words();
    walk_reset();
    requests_per_line.delete();
  endfunction

  task automatic wait_records(string what);
    longint start;
    start = cycle;
    while ((words_left > 0 || parser_word >= 0 || records_open() > 0) && cycle < start + 4000) @(posedge clk);
    if (records_open() > 0) fail($sformatf("%s: %0d records missing after 4000 cycles", what, records_open()));
  endtask

  // Every path down to a leaf's parent, so that only leaves miss afterwards
  task automatic warm_tree(int tree);
    clear_phase();
    root_node = trace_root[tree];
    configure();
    /* verilator unroll_disable */
    for (int g = 0; g < 16; g++) push_stream(g, tree, 4 * g, 3);
    wait_drained();
  endtask

  // Leaf misses held at the fabric, one context each
  task automatic hold_leaf_misses(int first_leaf, int count);
    longint start;
    hold_fills = 1'b1;
    /* verilator unroll_disable */
    for (int k = 0; k < count; k++) push_stream(48 + k, 0, first_leaf + k, 4);
    start = cycle;
    while (pending.size() < count && cycle < start + 3000) @(posedge clk);
    if (pending.size() < count) fail($sformatf("scenario not reached: %0d of %0d leaf requests held", pending.size(), count));
  endtask

  // rst_n pulse, asserted by the caller clear of a clk edge. The caller also waits for
  // the sweep, because a second pulse may follow.
  task automatic pulse_core_reset(int low_cycles);
    lookups_possible = 1'b0;
    rst_n = 1'b0;
    clk_cycles(CORE_RESET_SEEN_EDGE);
    epoch++;
    requests_epoch = 0;
    clear_totals();
    clear_phase();
    clk_cycles(low_cycles - CORE_RESET_SEEN_EDGE);
    #(0.3);
    rst_n = 1'b1;
  endtask

  // A lookup of a leaf on a second context, swept one cycle at a time from well before
  // the fill write of the first context's miss to well after it. Short streams on four
  // more contexts end around the join, so the parked flow waits for the write-back port.
  task automatic trace_fill_window();
    logic [31:0] merges_before;
    logic [31:0] merges_after;
    longint start;
    int joined;
    int hit;
    int last_join;
    logic [23:0] leaf;
    phase_name = "join across the fill write";
    warm_tree(0);
    clear_phase();
    set_latency(40, 40);
    joined = 0;
    hit = 0;
    last_join = -1;
    /* verilator unroll_disable */
    for (int delay = 6; delay < 38; delay++) begin
      leaf = trace_leaf[0][delay - 6];
      read_reg(REG_MERGES, merges_before);
      push_stream(32, 0, delay - 6, 4);
      start = cycle;
      while (!requests_per_line.exists(leaf) && cycle < start + 2000) @(posedge clk);
      if (!requests_per_line.exists(leaf)) fail($sformatf("no request for leaf %06h", leaf));
      clk_cycles(delay);
      push_stream(33, 0, delay - 6, 4);
      /* verilator unroll_disable */
      for (int k = 0; k < 4; k++) push_stream(40 + k, 0, (7 * delay + 13 * k) % 64, 1 + (delay + k) % 3);
      wait_records("join across the fill write");
      clk_cycles(20);
      read_reg(REG_MERGES, merges_after);
      if (requests_per_line[leaf] != 1)
        fail($sformatf("%0d requests for leaf %06h with the second lookup %0d cycles after the first request",
                       requests_per_line[leaf], leaf, delay));
      if (merges_after != merges_before) begin
        joined++;
        last_join = delay;
      end else begin
        hit++;
      end
    end
    if (joined == 0 || hit == 0) fail($sformatf("scenario not reached: %0d joins and %0d hits over the sweep", joined, hit));
    $display("fill window sweep: %0d joins, %0d hits, last join at delay %0d, one request per leaf", joined, hit, last_join);
    wait_drained();
  endtask

  // Two flows on one cold leaf in consecutive cycles on one bank. The loader spaces
  // loads four cycles apart, and a flow revisits a bank only every ten cycles, so the
  // first flow takes a four-lookup detour through a warm leaf and the second flow's
  // word is sent later by a swept delay until the leaf lookups are one cycle apart.
  task automatic trace_back_to_back();
    logic [31:0] misses [2];
    logic [31:0] merges [2];
    longint lag;
    int lag_one;
    int first;
    string lags;
    logic [23:0] leaf;
    phase_name = "back-to-back misses";
    lag_one = 0;
    lags = "";
    /* verilator unroll_disable */
    for (int rep = 0; rep < 16; rep++) begin
      leaf = trace_leaf[0][40 + rep];
      first = 34 + 2 * (rep % 4);
      clear_phase();
      read_reg(REG_MISSES, misses[0]);
      read_reg(REG_MERGES, merges[0]);
      push_detour_stream(first, rep, 40 + rep);
      while (words_left > 0 || parser_word >= 0) @(posedge clk);
      clk_cycles(12 + rep);
      push_stream(first + 1, 0, 40 + rep, 4);
      wait_records("back-to-back misses");
      read_reg(REG_MISSES, misses[1]);
      read_reg(REG_MERGES, merges[1]);
      lag = record_at[first + 1][2] - record_at[first][6];
      if (lag == 1 || lag == -1) lag_one++;
      lags = {lags, $sformatf(" %0d", lag)};
      if (!requests_per_line.exists(leaf) || requests_per_line[leaf] != 1 || misses[1] - misses[0] != 2 || merges[1] - merges[0] != 1)
        fail($sformatf("two flows on leaf %06h %0d cycles apart: %0d requests, MISSES up %0d, MERGES up %0d, expected 1, 2 and 1",
                       leaf, lag, requests_per_line.exists(leaf) ? requests_per_line[leaf] : 0,
                       misses[1] - misses[0], merges[1] - merges[0]));
    end
    if (lag_one == 0) fail({"scenario not reached: no pair of flows one cycle apart, lags", lags});
    $display("back-to-back misses: lags%s, %0d pairs one cycle apart, one request and one merge each", lags, lag_one);
    wait_drained();
  endtask

  // Two leaves fill a set, then two more miss together and their fills land back to
  // back. A stale tag word would leave a node name over the wrong line, which shows in
  // the records of the walk over all four.
  task automatic trace_full_set();
    int pairs;
    phase_name = "two fills on a full set";
    warm_tree(1);
    fill_pairs = 1'b1;
    pairs = same_set_pairs;
    /* verilator unroll_disable */
    for (int g = 0; g < 16; g++) begin
      set_latency(30 + g % 4, 30 + g % 4);
      clear_phase();
      push_stream(36, 1, 4 * g, 4);
      push_stream(37, 1, 4 * g + 1, 4);
      wait_records("two fills on a full set");
      push_stream(38, 1, 4 * g + 2, 4);
      push_stream(39, 1, 4 * g + 3, 4);
      wait_records("two fills on a full set");
      /* verilator unroll_disable */
      for (int k = 0; k < 4; k++) push_stream(36 + k, 1, 4 * g + k, 4);
      wait_records("two fills on a full set");
    end
    fill_pairs = 1'b0;
    if (same_set_pairs == pairs) fail("scenario not reached: no two fills on a full set back to back");
    $display("full sets: %0d pairs of fills on one set back to back", same_set_pairs - pairs);
    wait_drained();
    check_counters(1'b0);
  endtask

  // rst_n asserted a few mem_clk cycles after a burst of fills starts, so fills are in
  // the memory half of the fill FIFO. None may be written after the release.
  task automatic trace_fifo_flush();
    longint first;
    idle_core_reset();
    /* verilator unroll_disable */
    for (int rep = 0; rep < 4; rep++) begin
      phase_name = $sformatf("fills in flight at rst_n, %0d", rep);
      warm_tree(0);
      set_latency(10, 10);
      hold_leaf_misses(8 * rep, 6);
      first = fills_delivered;
      hold_fills = 1'b0;
      while (fills_delivered == first) @(posedge mem_clk);
      repeat (rep + 1) @(posedge mem_clk);
      #(0.2);
      $display("rst_n at cycle %0d, %0d mem_clk cycles after the first fill of a burst of %0d, %0d fills still queued",
               cycle, rep + 1, fills_delivered - first, pending.size());
      pulse_core_reset(20);
      while (!core_ready) @(posedge clk);
      warm_tree(0);
      /* verilator unroll_disable */
      for (int k = 0; k < 6; k++) push_stream(48 + k, 0, 32 + 8 * rep + k, 4);
      wait_drained();
      check_counters(1'b1);
    end
  endtask

  // A second rst_n pulse one to three clk cycles after the first rises, so that the core
  // leaves reset for as many cycles between the two assertions, too briefly for the memory
  // side to have seen it, with leaf fills still held at the fabric
  task automatic trace_double_reset();
    int reuses;
    /* verilator unroll_disable */
    for (int rep = 0; rep < 3; rep++) begin
      phase_name = $sformatf("two rst_n pulses, %0d", rep);
      warm_tree(0);
      set_latency(10, 10);
      hold_leaf_misses(8 * rep, 6);
      #(0.4);
      pulse_core_reset(10);
      clk_cycles(1 + rep);
      #(0.4);
      if (pending.size() == 0) fail("scenario not reached: no fill outstanding at the second rst_n pulse");
      pulse_core_reset(10);
      while (!core_ready) @(posedge clk);
      reuses = id_reuses;
      root_node = trace_root[0];
      configure();
      /* verilator unroll_disable */
      for (int k = 0; k < 6; k++) push_stream(48 + k, 0, 32 + 8 * rep + k, 4);
      clk_cycles(100);
      hold_fills = 1'b0;
      wait_drained();
      check_counters(1'b1);
      if (id_reuses == reuses) fail("scenario not reached: no id held over the two pulses was used again");
    end
  endtask

  // Drop set formed by rst_n, a new request waiting on it, then mem_rst_n. The reset
  // fabric never returns the old fills, so the waiting request must go out regardless.
  task automatic trace_drop_set_mem_reset();
    logic [31:0] status;
    phase_name = "drop set over mem_rst_n";
    warm_tree(0);
    set_latency(10, 10);
    hold_leaf_misses(56, 6);
    #(0.4);
    pulse_core_reset(20);
    while (!core_ready) @(posedge clk);
    root_node = trace_root[0];
    configure();
    /* verilator unroll_disable */
    for (int k = 0; k < 6; k++) push_stream(48 + k, 0, 56 + k, 4);
    clk_cycles(150);
    read_reg(REG_STATUS, status);
    if (status[12:8] == 0 || requests_epoch != 0)
      fail($sformatf("scenario not reached: %0d entries open and %0d requests sent while the drop set held", status[12:8], requests_epoch));
    $display("drop set: %0d entries waiting, %0d old fills held at the memory reset", status[12:8], pending.size());
    mem_reset();
    hold_fills = 1'b0;
    wait_drained();
    check_counters(1'b1);
  endtask

  // Protocol corner cases: retirements around fill writes, two fills on one set, a core
  // reset whose old fills return after new requests reuse their ids, and a memory reset
  // with a request outstanding
  task automatic run_model_traces();
    longint start;
    run_collisions("collisions", 5, 120);
    idle_core_reset();
    run_case("resets");
    set_latency(40, 60);
    configure();
    start_traffic();
    core_reset(700, 900);
    set_latency(150, 250);
    start = cycle;
    while (id_reuses == 0 && cycle < start + 5000) @(posedge clk);
    if (id_reuses == 0) fail("scenario not reached: no id of a dropped fill was used again");
    mem_reset();
    wait_drained();
    check_counters(1'b0);
    $display("%0d requests reused an id from before the core reset", id_reuses);

    // Counterexamples of the cycle and message models on a built image
    idle_core_reset();
    build_trace_image();
    trace_fill_window();
    trace_back_to_back();
    trace_full_set();
    trace_fifo_flush();
    trace_double_reset();
    trace_drop_set_mem_reset();
    fill_bursts();
  endtask

  // Seven leaf fills held at the fabric and returned on consecutive mem_clk edges, eight
  // times over. The core writes a fill every four cycles, so the fill FIFO backs up, and
  // bursts of seven start its read pointer at each of its eight places in turn.
  task automatic fill_bursts();
    idle_core_reset();
    phase_name = "bursts of seven fills";
    warm_tree(0);
    set_latency(10, 10);
    fill_run_longest = 0;
    /* verilator unroll_disable */
    for (int burst = 0; burst < 8; burst++) begin
      clear_phase();
      hold_leaf_misses(7 * burst, 7);
      clk_cycles(20);
      fill_ready_watch = 1'b1;
      hold_fills = 1'b0;
      wait_records("bursts of seven fills");
      fill_ready_watch = 1'b0;
    end
    wait_drained();
    check_counters(1'b1);
    if (fill_run_longest < 7) fail($sformatf("scenario not reached: at most %0d fills taken back to back", fill_run_longest));
    $display("fill bursts: 8 bursts of 7 fills, up to %0d taken back to back, mem_fill_ready high throughout", fill_run_longest);
  endtask

  // Core reset with a request offered and mem_req_ready low. The traffic after the reset
  // starts from the root of the other tree, so its first request takes the same id for
  // another line, and the old fill is held until long after that request has queued. A
  // fill accepted for the wrong request would put tree 0's root line under tree 1's root.
  task automatic stale_offer_other_node();
    longint start;
    logic [31:0] status;
    idle_core_reset();
    phase_name = "stale offer for another node";
    build_trace_image();
    clear_phase();
    mem_ready_mode = 2;
    set_latency(10, 10);
    root_node = trace_root[0];
    configure();
    push_stream(0, 0, 5, 4);
    start = cycle;
    while (!mem_req_valid && cycle < start + 3000) @(posedge clk);
    if (!mem_req_valid || mem_req_addr != trace_root[0])
      fail($sformatf("scenario not reached: no request for line %06h offered before the core reset", trace_root[0]));
    hold_seen = 1'b0;
    hold_watch = 1'b1;
    clk_cycles(10);
    #(0.4);
    lookups_possible = 1'b0;
    rst_n = 1'b0;
    clk_cycles(CORE_RESET_SEEN_EDGE);
    epoch++;
    requests_epoch = 0;
    stale_seen = 1'b0;
    stale_followed = 1'b0;
    clear_totals();
    clear_phase();
    clk_cycles(16);
    #(0.3);
    rst_n = 1'b1;
    while (!core_ready) @(posedge clk);

    // New traffic on tree 1, whose root misses on an entry that reuses the offered id
    hold_fills = 1'b1;
    root_node = trace_root[1];
    configure();
    /* verilator unroll_disable */
    for (int k = 0; k < 4; k++) push_stream(8 + k, 1, 5 * k + 3, 4);
    start = cycle;
    do read_reg(REG_STATUS, status); while (status[12:8] == 0 && cycle < start + 2000);
    if (status[12:8] == 0) fail("scenario not reached: no miss entry opened by the traffic after the core reset");
    clk_cycles(50);
    if (!hold_watch || !stale_offer) fail("scenario not reached: the request offered through the core reset was taken early");
    mem_ready_mode = 0;
    start = cycle;
    while (!stale_seen && cycle < start + 500) @(posedge clk);
    if (!stale_seen) fail("the request offered through the core reset was not taken once mem_req_ready rose");

    // The old fill comes back late, and until then no request may reuse its id
    id_watch = 1'b1;
    clk_cycles(300);
    id_watch = 1'b0;
    hold_fills = 1'b0;
    wait_drained();
    check_counters(1'b1);
    if (!stale_followed || stale_next_id != stale_id || stale_next_address == stale_address)
      fail($sformatf("scenario not reached: after the request id %0d line %06h came id %0d line %06h, not the same id for another line",
                     stale_id, stale_address, stale_next_id, stale_next_address));
    $display("request id %0d line %06h held through the core reset, its fill returned 300 cycles late, then id %0d for line %06h",
             stale_id, stale_address, stale_next_id, stale_next_address);
  endtask

  // Victim image: three lines (tags 1 to 3) in set 50 of each bank, below a root in bank 1.
  // A stream of three bytes looks up the root, line k of bank 0 and line j of bank 1.
  logic [23:0] victim_root = 24'h0000A3;
  logic [23:0] victim_lines [2][3];

  function automatic void build_victim_image();
    logic [23:0] targets [4];
    image.delete();
    for (int bank = 0; bank < 2; bank++)
      for (int k = 0; k < 3; k++) victim_lines[bank][k] = 24'((k + 1) << 9) | 24'h0000A0 | 24'(bank);
    for (int bank = 0; bank < 2; bank++) begin
      for (int k = 0; k < 3; k++) begin
        for (int r = 0; r < 3; r++) targets[r] = victim_lines[1 - bank][r];
        targets[3] = victim_lines[1 - bank][k];
        image[victim_lines[bank][k]] = fan_line(victim_lines[bank][k], targets, 1'b1);
      end
    end
    for (int r = 0; r < 3; r++) targets[r] = victim_lines[0][r];
    targets[3] = victim_lines[0][0];
    image[victim_root] = fan_line(victim_root, targets, 1'b1);
    root_node = victim_root;
  endfunction

  function automatic int requests_for(logic [23:0] line);
    return requests_per_line.exists(line) ? requests_per_line[line] : 0;
  endfunction

  // Victim way after a core reset. Lines 0 and 1 take ways 0 and 1, line 2 evicts way 0,
  // and each later eviction takes the other way, so line 1 hits, line 0 is fetched again
  // into way 1, and so on. Each stream takes the same line in both banks, and a line must
  // be requested exactly when the rule has evicted it. Three evictions leave the victim at
  // way 1, so the second pass shows that the core reset clears it.
  int victim_order_lines [8] = '{0, 1, 2, 1, 0, 2, 1, 0};
  int victim_order_fetches [8] = '{1, 1, 1, 0, 1, 0, 1, 0};

  task automatic victim_order();
    int k;
    int earlier [2];
    int fetched;
    logic [127:0] data;
    /* verilator unroll_disable */
    for (int pass = 0; pass < 2; pass++) begin
      idle_core_reset();
      phase_name = $sformatf("victim way after a core reset, pass %0d", pass);
      build_victim_image();
      clear_phase();
      set_latency(20, 20);
      configure();
      /* verilator unroll_disable */
      for (int step = 0; step < 8; step++) begin
        k = victim_order_lines[step];
        for (int bank = 0; bank < 2; bank++) earlier[bank] = requests_for(victim_lines[bank][k]);
        data = '0;
        data[23:0] = {8'hFF, 8'(64 * k + 17), 8'(64 * k + 17)};
        push_word(0, 1'b1, 3, data);
        wait_records("victim way");
        for (int bank = 0; bank < 2; bank++) begin
          fetched = requests_for(victim_lines[bank][k]) - earlier[bank];
          if (fetched != victim_order_fetches[step])
            fail($sformatf("line %06h of bank %0d requested %0d times at step %0d of the victim order, expected %0d",
                           victim_lines[bank][k], bank, fetched, step, victim_order_fetches[step]));
        end
      end
      wait_drained();
      check_counters(1'b1);
    end
    $display("victim way: way 0 first after each core reset, then alternating, in both banks");
  endtask

  // Lines of one tree that random bytes may reach: the root, and every leaf below the
  // given count with the nodes above it
  bit tree_allowed [logic [23:0]];

  function automatic void allow_tree(int tree, int leaves);
    tree_allowed.delete();
    tree_allowed[trace_root[tree]] = 1'b1;
    /* verilator unroll_disable */
    for (int leaf = 0; leaf < leaves; leaf++) begin
      tree_allowed[(tree == 0 ? 24'h000021 : 24'h000031) + 24'(2 * (leaf / 16))] = 1'b1;
      tree_allowed[(tree == 0 ? 24'h000040 : 24'h000060) + 24'(2 * (leaf / 4))] = 1'b1;
      tree_allowed[trace_leaf[tree][leaf]] = 1'b1;
    end
  endfunction

  // Random bytes from position first on, each keeping the walk on allowed lines
  function automatic logic [127:0] tree_bytes(logic [23:0] start, logic [127:0] data, int first);
    logic [23:0] node;
    logic [7:0] value;
    step_t step;
    node = start;
    /* verilator unroll_disable */
    for (int k = 0; k < 16; k++) begin
      if (k >= first) begin
        do begin
          value = 8'($urandom);
          step = walk_step(node, value);
        end while (step.lookups < 0 || !tree_allowed.exists(step.next));
        data[8 * k +: 8] = value;
      end else begin
        step = walk_step(node, data[8 * k +: 8]);
      end
      node = step.next;
    end
    return data;
  endfunction

  function automatic void push_word(int c, bit last, int count, logic [127:0] data);
    add_word(c, last, count, data);
    word_lookups[word_ctx.size() - 1] = walk_word(word_ctx.size() - 1, 1'b1);
  endfunction

  function automatic void push_tree_word(int c, bit last);
    push_word(c, last, 16, tree_bytes(walk_open[c] ? walk_node[c] : root_node, '0, 0));
  endfunction

  // Every line of tree 0 up to the given leaf cached, one four-byte stream to each leaf
  task automatic warm_leaves(int leaves);
    clear_phase();
    root_node = trace_root[0];
    configure();
    /* verilator unroll_disable */
    for (int n = 0; n < leaves; n++) push_stream(n, 0, n, 4);
    wait_drained();
  endtask

  // Twelve contexts walk cached lines with their words kept coming, which fills every
  // flight slot, and then context 12 gets four words. It must be loaded within the
  // bound, so its first record (offset 2) must follow soon after.
  localparam int LOAD_BOUND = 4096;

  task automatic slot_starvation();
    logic [31:0] misses [2];
    longint start;
    longint runnable;
    int left;
    build_trace_image();
    allow_tree(0, 64);
    set_latency(20, 40);
    start_traffic();
    phase_name = "warm tree 0";
    warm_leaves(64);

    phase_name = "twelve flows";
    read_reg(REG_MISSES, misses[0]);
    clear_phase();
    /* verilator unroll_disable */
    for (int w = 0; w < 100; w++) begin
      /* verilator unroll_disable */
      for (int c = 0; c < 12; c++) push_tree_word(c, w == 99);
    end
    clk_cycles(1500);

    phase_name = "context 12 beside twelve flows";
    for (int k = 0; k < 8; k++) record_at[12][k] = -1;
    start = cycle;
    /* verilator unroll_disable */
    for (int w = 0; w < 4; w++) push_tree_word(12, w == 3);
    while (word_done_cycle[12] < start && cycle < start + 2000) @(posedge clk);
    if (word_done_cycle[12] < start) fail("scenario not reached: the first word of context 12 was not taken");
    runnable = word_done_cycle[12];
    while (record_at[12][2] < 0 && cycle <= runnable + LOAD_BOUND + 100) @(posedge clk);
    if (record_at[12][2] < 0)
      fail($sformatf("context 12 sent no record within %0d cycles of its first word, while contexts 0 to 11 kept every slot",
                     LOAD_BOUND + 100));
    while (expect_q[12].size() > 0 && cycle <= runnable + LOAD_BOUND + 1024) @(posedge clk);
    if (expect_q[12].size() > 0)
      fail($sformatf("context 12 still owes %0d of its 16 records %0d cycles after its first word", expect_q[12].size(), cycle - runnable));
    left = 0;
    for (int c = 0; c < 12; c++) if (ctx_queue[c].size() == 0) left++;
    if (left > 0) fail($sformatf("scenario not reached: %0d of contexts 0 to 11 had no word left to send when context 12 was done", left));
    $display("context 12: first record %0d cycles and last record %0d cycles after its first word",
             record_at[12][2] - runnable, cycle - runnable);

    wait_drained();
    check_counters(1'b1);
    read_reg(REG_MISSES, misses[1]);
    if (misses[1] != misses[0]) fail($sformatf("scenario not reached: %0d lookups missed on the cached tree", misses[1] - misses[0]));
  endtask

  // All 64 contexts walk cached lines with their words kept coming. Each must send a
  // record in every window of PROGRESS_WINDOW cycles while it has bytes left.
  task automatic slot_rotation();
    logic [31:0] misses [2];
    build_trace_image();
    allow_tree(0, 64);
    set_latency(20, 40);
    start_traffic();
    phase_name = "warm tree 0";
    warm_leaves(64);

    phase_name = "64 flows";
    read_reg(REG_MISSES, misses[0]);
    clear_phase();
    /* verilator unroll_disable */
    for (int w = 0; w < 64; w++) begin
      /* verilator unroll_disable */
      for (int c = 0; c < 64; c++) push_tree_word(c, w == 63);
    end
    for (int c = 0; c < 64; c++) last_progress[c] = cycle;
    worst_progress_gap = 0;
    progress_on = 1'b1;
    wait_drained();
    progress_on = 1'b0;
    check_counters(1'b1);
    read_reg(REG_MISSES, misses[1]);
    if (misses[1] != misses[0]) fail($sformatf("scenario not reached: %0d lookups missed on the cached tree", misses[1] - misses[0]));
    $display("64 contexts: longest wait for a context's next record %0d cycles", worst_progress_gap);
  endtask

  // Four flows walk cached lines of tree 0 in slots 0 to 3 while context 4 walks cold lines
  // alone, so it misses in slot 4 and comes back there after each release. A parked flow
  // leaves its slot and looks nothing up until its entry is released, so no miss may join
  // an entry and each miss must have its own fill.
  task automatic parked_beside_flows();
    logic [31:0] opening [4];
    logic [31:0] closing [4];
    logic [31:0] misses;
    logic [127:0] data;
    int leaf;
    build_trace_image();
    allow_tree(0, 32);
    set_latency(60, 80);
    start_traffic();
    phase_name = "warm leaves 0 to 31";
    warm_leaves(32);

    phase_name = "parked flow beside four busy flows";
    /* verilator unroll_disable */
    for (int i = 0; i < 4; i++) read_reg(REG_MISSES + 12'(4 * i), opening[i]);
    clear_phase();
    /* verilator unroll_disable */
    for (int w = 0; w < 32; w++) begin
      /* verilator unroll_disable */
      for (int c = 0; c < 4; c++) push_tree_word(c, w == 31);
    end
    clk_cycles(100);

    // Leaves 32 to 39, each left for the root with byte 11
    /* verilator unroll_disable */
    for (int w = 0; w < 2; w++) begin
      data = '0;
      /* verilator unroll_disable */
      for (int k = 0; k < 4; k++) begin
        leaf = 32 + 4 * w + k;
        data[32 * k +: 32] = {8'h11, 8'(64 * (leaf % 4) + 17), 8'(64 * ((leaf / 4) % 4) + 17), 8'(64 * (leaf / 16) + 17)};
      end
      push_word(4, w == 1, 16, data);
    end
    wait_drained();
    check_counters(1'b1);
    /* verilator unroll_disable */
    for (int i = 0; i < 4; i++) read_reg(REG_MISSES + 12'(4 * i), closing[i]);
    misses = closing[0] - opening[0];
    if (misses < 8) fail($sformatf("scenario not reached: context 4 missed %0d times on the cold lines", misses));
    if (closing[1] != opening[1] || closing[2] != opening[2] || closing[3] - opening[3] != misses)
      fail($sformatf("parked flow beside four busy flows: MISSES up %0d, MERGES up %0d, FULL up %0d, FILLS up %0d, expected no merge, no full table and a fill for each miss",
                     misses, closing[1] - opening[1], closing[2] - opening[2], closing[3] - opening[3]));
    foreach (requests_per_line[address])
      if (requests_per_line[address] != 1) fail($sformatf("%0d requests for line %06h", requests_per_line[address], address));
    $display("parked flow beside four busy flows: %0d misses, each with its own fill", misses);
  endtask

  // Five flows walk cached lines in slots 0 to 4 while context 6 walks two words of a stream
  // that stays open, in slot 5. Once its bytes are walked it must be written back, so STATUS
  // shows no context in flight when the five streams have ended.
  task automatic dry_beside_flows();
    logic [31:0] bytes;
    logic [31:0] status;
    longint start;
    phase_name = "flow run dry beside five busy flows";
    clear_phase();
    /* verilator unroll_disable */
    for (int w = 0; w < 16; w++) begin
      /* verilator unroll_disable */
      for (int c = 0; c < 5; c++) push_tree_word(c, w == 15);
    end
    clk_cycles(100);
    push_tree_word(6, 1'b0);
    push_tree_word(6, 1'b0);
    while (words_left > 0 || parser_word >= 0) @(posedge clk);
    do read_reg(REG_BYTES, bytes); while (bytes != 32'(bytes_sent));
    start = cycle;
    do read_reg(REG_STATUS, status); while (!status[2] && cycle < start + 500);
    if (!status[2])
      fail($sformatf("STATUS %08h shows a context in flight 500 cycles after every buffered byte was walked, with context 6's stream open", status));

    // Close the stream with an empty ending word
    push_word(6, 1'b1, 0, '0);
    wait_drained();
    check_counters(1'b1);
  endtask

  // Sparse image of format-0 and format-1 lines in three groups about 400,000 lines apart
  task automatic far_targets();
    int format_one;
    int targets [3] = '{0, 400000, 900000};
    bit held [3];
    bit asked [3];
    far_ranges = 0;
    requests_per_line.delete();
    run_case("far_targets");
    format_one = 0;
    foreach (image[address]) begin
      if (image[address][99]) format_one++;
      for (int i = 0; i < 3; i++) if (int'(address) > targets[i] - 65536 && int'(address) < targets[i] + 65536) held[i] = 1'b1;
    end
    for (int i = 0; i < 3; i++)
      if (!held[i]) fail($sformatf("scenario not reached: the image holds no line near %0d", targets[i]));
    if (format_one == 0 || far_ranges == 0)
      fail($sformatf("scenario not reached: %0d format-1 lines, %0d bytes taking a format-1 range", format_one, far_ranges));
    $display("%0d of %0d lines in format 1, %0d bytes take a format-1 range", format_one, image.num(), far_ranges);
    set_latency(20, 60);
    out_ready_mode = 1;
    configure();
    start_traffic();
    wait_drained();
    check_counters(1'b1);
    foreach (requests_per_line[address])
      for (int i = 0; i < 3; i++) if (int'(address) > targets[i] - 65536 && int'(address) < targets[i] + 65536) asked[i] = 1'b1;
    for (int i = 0; i < 3; i++)
      if (!asked[i]) fail($sformatf("scenario not reached: no line near %0d was requested", targets[i]));
  endtask

  // Overlap image: two lines in set 80 of each bank, so that one line of each bank sits in
  // way 1 whichever way the fills pick. Every byte matches. Range 0 (00-7F) stays on the
  // line, range 1 (C0-FF) crosses to the other bank and range 2 (40-BF) moves to the set's
  // other line, so bytes 40-7F are held by ranges 0 and 2 and only range 0 may be taken.
  logic [23:0] overlap_lines [4] = '{24'h000100, 24'h000300, 24'h000101, 24'h000301};
  int overlap_bytes [2];

  function automatic logic [127:0] overlap_line(logic [23:0] line, logic [23:0] across, logic [23:0] mate);
    logic [127:0] bits;
    bits = '0;
    bits[126:125] = 2'd3;
    bits[123:100] = line;
    bits[98:66] = {8'h00, 8'h7F, 1'b1, 16'h0000};
    bits[65:33] = {8'hC0, 8'hFF, 1'b1, 16'(across - line)};
    bits[32:0] = {8'h40, 8'hBF, 1'b1, 16'(mate - line)};
    return bits;
  endfunction

  function automatic void build_overlap_image();
    image.delete();
    for (int k = 0; k < 4; k++)
      image[overlap_lines[k]] = overlap_line(overlap_lines[k], overlap_lines[k] ^ 24'h000001, overlap_lines[k] ^ 24'h000200);
    root_node = overlap_lines[0];
    overlap_bytes = '{0, 0};
  endfunction

  // Random bytes for context c, counting those that two ranges hold
  function automatic void push_overlap_word(int c, bit last);
    logic [127:0] data;
    logic [23:0] node;
    step_t step;
    node = walk_open[c] ? walk_node[c] : root_node;
    /* verilator unroll_disable */
    for (int k = 0; k < 16; k++) begin
      data[8 * k +: 8] = 8'($urandom);
      if (data[8 * k + 6 +: 2] == 2'b01) overlap_bytes[node[0]]++;
      step = walk_step(node, data[8 * k +: 8]);
      node = step.next;
    end
    push_word(c, last, 16, data);
  endfunction

  task automatic overlapping_ranges();
    phase_name = "overlapping ranges";
    build_overlap_image();
    clear_phase();
    set_latency(20, 40);
    out_ready_mode = 1;
    configure();
    start_traffic();
    /* verilator unroll_disable */
    for (int w = 0; w < 4; w++) begin
      /* verilator unroll_disable */
      for (int c = 0; c < 8; c++) push_overlap_word(c, w == 3);
    end
    if (overlap_bytes[0] < 16 || overlap_bytes[1] < 16)
      fail($sformatf("scenario not reached: %0d and %0d bytes held by two ranges on banks 0 and 1", overlap_bytes[0], overlap_bytes[1]));
    wait_drained();
    check_counters(1'b1);
    $display("overlapping ranges: %0d bytes on bank 0 and %0d on bank 1 held by ranges 0 and 2", overlap_bytes[0], overlap_bytes[1]);
  endtask

  // Twelve flows on both banks, each byte a record, with m_axis_tready low in bursts. Both
  // banks push in most cycles, so the FIFO is often one short of full when two records come.
  task automatic both_banks_full();
    logic [31:0] cancels;
    phase_name = "two records a cycle into a filling FIFO";
    build_overlap_image();
    clear_phase();
    set_latency(20, 40);
    out_low_len = 30;
    out_high_len = 12;
    out_ready_mode = 2;
    configure();
    start_traffic();
    /* verilator unroll_disable */
    for (int w = 0; w < 6; w++) begin
      /* verilator unroll_disable */
      for (int c = 0; c < 12; c++) push_overlap_word(c, w == 5);
    end
    wait_drained();
    check_counters(1'b1);
    read_reg(REG_CANCELS, cancels);
    if (cancels == 0) fail("scenario not reached: no lookup was cancelled by a full match FIFO");
    $display("two records a cycle: %0d records, %0d lookups cancelled", records_received, cancels);
    out_low_len = 300;
    out_high_len = 250;
  endtask

  // Endings whose bytes past the count would send a record if walked
  int telltale_missing = 0;
  int restart_same = 0;

  function automatic logic [7:0] telltale_byte(logic [23:0] node);
    step_t step;
    step_t after;
    /* verilator unroll_disable */
    for (int value = 0; value < 256; value++) begin
      step = walk_step(node, 8'(value));
      if (step.lookups > 0 && step.match && image.exists(step.next)) return 8'(value);
    end
    /* verilator unroll_disable */
    for (int value = 0; value < 256; value++) begin
      step = walk_step(node, 8'(value));
      if (step.lookups < 1 || !image.exists(step.next)) continue;
      /* verilator unroll_disable */
      for (int second = 0; second < 256; second++) begin
        after = walk_step(step.next, 8'(second));
        if (after.lookups > 0 && after.match) return 8'(value);
      end
    end
    return 8'h00;
  endfunction

  function automatic string walk_records(logic [23:0] node, logic [127:0] data, int count);
    string text;
    step_t step;
    text = "";
    /* verilator unroll_disable */
    for (int k = 0; k < count; k++) begin
      step = walk_step(node, data[8 * k +: 8]);
      if (step.lookups < 0) return {text, " ?"};
      if (step.match) text = {text, $sformatf(" %0d:%06h", k, step.next)};
      node = step.next;
    end
    return text;
  endfunction

  function automatic logic [127:0] pattern_word();
    logic [7:0] letters [6] = '{8'h61, 8'h62, 8'h63, 8'h7A, 8'h00, 8'hFF};
    logic [127:0] data;
    /* verilator unroll_disable */
    for (int k = 0; k < 16; k++) data[8 * k +: 8] = $urandom % 4 == 0 ? 8'($urandom) : letters[$urandom % 6];
    return data;
  endfunction

  function automatic logic [23:0] walk_end(logic [23:0] node, logic [127:0] data, int count);
    step_t step;
    /* verilator unroll_disable */
    for (int k = 0; k < count; k++) begin
      step = walk_step(node, data[8 * k +: 8]);
      if (step.lookups < 0) return node;
      node = step.next;
    end
    return node;
  endfunction

  // Whether some stream of count bytes sends other records from node than from ROOT_NODE
  function automatic bit restart_shows(logic [23:0] node, int count);
    logic [127:0] data;
    /* verilator unroll_disable */
    for (int attempt = 0; attempt < 100; attempt++) begin
      data = pattern_word();
      if (walk_records(root_node, data, count) != walk_records(node, data, count)) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Bytes walked from start whose records differ from those of a walk from previous, so
  // that a missed restart would show. They also leave the walk on a node from which a
  // next stream of next_count bytes could show one.
  function automatic logic [127:0] fresh_start_word(logic [23:0] start, logic [23:0] previous, int count, int next_count);
    logic [127:0] data;
    /* verilator unroll_disable */
    for (int attempt = 0; attempt < 500; attempt++) begin
      data = pattern_word();
      if (start != previous && walk_records(start, data, count) == walk_records(previous, data, count)) continue;
      if (next_count > 0 && !restart_shows(walk_end(start, data, count), next_count)) continue;
      return data;
    end
    restart_same++;
    return data;
  endfunction

  function automatic void push_directed(int c, bit last, int count, logic [127:0] data);
    logic [23:0] node;
    step_t step;
    bit caught;
    if (last && count < 16) begin
      node = walk_open[c] ? walk_node[c] : root_node;
      /* verilator unroll_disable */
      for (int k = 0; k < count; k++) begin
        step = walk_step(node, data[8 * k +: 8]);
        node = step.next;
      end
      caught = 1'b0;
      /* verilator unroll_disable */
      for (int k = count; k < 16; k++) begin
        data[8 * k +: 8] = telltale_byte(node);
        step = walk_step(node, data[8 * k +: 8]);
        if (step.lookups < 0) break;
        if (step.match && k < count + 2) caught = 1'b1;
        node = step.next;
      end
      if (!caught) telltale_missing++;
    end
    push_word(c, last, count, data);
  endfunction

  // On each of eight contexts: 21 bytes as beats of 8, 8, 5 and 0 bytes, then 16 bytes
  // closed by an empty word, a stream without bytes, and 5 bytes. The second and the
  // last stream would send other records if they went on from the stream before.
  function automatic void build_directed_endings();
    logic [23:0] stream_end;
    clear_words();
    telltale_missing = 0;
    restart_same = 0;
    /* verilator unroll_disable */
    for (int c = 0; c < 8; c++) begin
      push_directed(c, 1'b0, 16, pattern_word());
      push_directed(c, 1'b1, 5, fresh_start_word(walk_node[c], walk_node[c], 5, 16));
      stream_end = walk_node[c];
      push_directed(c, 1'b0, 16, fresh_start_word(root_node, stream_end, 16, 5));
      push_directed(c, 1'b1, 0, '0);
      stream_end = walk_node[c];
      push_directed(c, 1'b1, 0, '0);
      push_directed(c, 1'b1, 5, fresh_start_word(root_node, stream_end, 5, 0));
    end
  endfunction

  // A context parked on a held fill takes words back to back. Each starts only when the
  // context's room bit is 1 in the cycle of its first beat, and the burst stops once the
  // bit reads 0 in the cycle after a second beat. s_axis_tready must never fall.
  task automatic parked_room();
    longint start;
    logic [31:0] status;
    logic [127:0] data;
    build_trace_image();
    allow_tree(0, 60);
    eager_on = 1'b1;
    set_latency(20, 40);
    start_traffic();
    phase_name = "warm tree 0";
    warm_leaves(60);

    phase_name = "room";
    clear_phase();
    /* verilator unroll_disable */
    for (int w = 0; w < 40; w++) begin
      /* verilator unroll_disable */
      for (int c = 1; c <= 10; c++) push_tree_word(c, w == 39);
    end
    clk_cycles(300);

    // Context 0 walks towards leaf 63 and misses on the first line left cold, with the
    // fill held
    hold_fills = 1'b1;
    requests_marked = 0;
    data = '0;
    data[23:0] = 24'hD1D1D1;
    push_word(0, 1'b0, 16, tree_bytes(root_node, data, 3));
    start = cycle;
    while (requests_marked == 0 && cycle < start + 3000) @(posedge clk);
    if (requests_marked == 0) fail("scenario not reached: context 0 sent no request on its way to leaf 63");
    clk_cycles(40);
    read_reg(REG_STATUS, status);
    if (status[12:8] == 0) fail("scenario not reached: no miss entry open for context 0");
    if (!s_axis_room[0]) fail("room[0] is 0 while context 0 holds one word");

    phase_name = "room, words back to back to a parked context";
    burst_ctx = 0;
    burst_words = 0;
    burst_quick = 0;
    burst_over = 1'b0;
    /* verilator unroll_disable */
    for (int k = 0; k < 6; k++) push_tree_word(0, 1'b0);
    eager_solo = 0;
    burst_on = 1'b1;
    start = cycle;
    while (!burst_over && cycle < start + 200) @(posedge clk);
    eager_solo = -1;
    if (!burst_over) fail($sformatf("room[0] still 1 after %0d words sent back to back to parked context 0", burst_words));

    // The word that context 0 is parked in counts until its last byte has been walked, so
    // three more words make four and room[0] must read 0 after the third
    if (burst_words != 3)
      fail($sformatf("parked context 0 took %0d words back to back before room[0] fell, expected 3", burst_words));
    if (burst_quick != burst_words - 1)
      fail($sformatf("scenario not reached: only %0d of %0d words to context 0 followed the previous one at once", burst_quick, burst_words - 1));
    $display("parked context 0 took %0d words back to back, room[0] was 0 in the cycle after the last second beat", burst_words);
    clk_cycles(200);
    if (room_zero_run[0] < 200) fail("room[0] rose while context 0 stayed parked");

    // Fill released several hundred cycles after the request
    clk_cycles(300);
    hold_fills = 1'b0;
    /* verilator unroll_disable */
    for (int k = 0; k < 4; k++) push_tree_word(0, k == 3);
    wait_drained();
    check_counters(1'b1);
    if (eager_quick_words == 0) fail("scenario not reached: no word started in the cycle after its context's previous word");
    $display("%0d beats, %0d words started right after the previous word to the same context, s_axis_tready high throughout",
             eager_beats, eager_quick_words);
  endtask

  // AXI4-Lite write offered by hand and cfg_rst_n asserted at a random phase up to three
  // cfg_clk cycles later. Address and data stay offered until taken or until the slave's
  // reset has taken effect, as a master on the same reset would hold them.
  task automatic axil_handshake_step();
    bit taken;
    bit answered;
    @(posedge cfg_clk);
    taken = s_axil_awvalid && s_axil_awready;
    answered = s_axil_bvalid && s_axil_bready;
    after_edge();
    if (taken) begin
      s_axil_awvalid = 1'b0;
      s_axil_wvalid = 1'b0;
      s_axil_awaddr = 12'($urandom);
      s_axil_wdata = $urandom;
    end
    if (answered) s_axil_bready = 1'b0;
  endtask

  function automatic real cfg_phase();
    return 0.15 + ($urandom % 2000) / 1000.0;
  endfunction

  task automatic cfg_write_reset(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
    @(posedge cfg_clk);
    after_edge();
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = strobe;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    s_axil_bready = 1'($urandom);
    repeat ($urandom % 3) axil_handshake_step();
    #(cfg_phase() - 0.1);
    cfg_rst_n = 1'b0;
    repeat (2) axil_handshake_step();
    @(posedge cfg_clk);
    after_edge();
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_awaddr = 12'($urandom);
    s_axil_wdata = $urandom;
    repeat ($urandom % 4) @(posedge cfg_clk);
    #(cfg_phase() - 0.1);
    cfg_rst_n = 1'b1;
    repeat (RESET_SEEN_EDGE) @(posedge cfg_clk);
  endtask

  function automatic logic [31:0] strobed(logic [31:0] old_value, logic [31:0] data, logic [3:0] strobe);
    for (int lane = 0; lane < 4; lane++) if (strobe[lane]) old_value[8 * lane +: 8] = data[8 * lane +: 8];
    return old_value;
  endfunction

  // Afterwards the written register holds its old or its new value, the others their old
  task automatic cfg_write_trial(logic [11:0] address, logic [31:0] data, logic [3:0] strobe, inout int landed);
    logic [31:0] old_ctrl;
    logic [31:0] old_root;
    logic [31:0] ctrl;
    logic [31:0] root;
    logic [31:0] id;
    logic [31:0] new_ctrl;
    logic [31:0] new_root;
    read_reg(REG_CTRL, old_ctrl);
    read_reg(REG_ROOT, old_root);
    new_ctrl = address == REG_CTRL ? strobed(old_ctrl, data, strobe) & 32'h1 : old_ctrl;
    new_root = address == REG_ROOT ? strobed(old_root, data, strobe) & 32'h00FF_FFFF : old_root;
    cfg_write_reset(address, data, strobe);
    read_reg(REG_ID, id);
    read_reg(REG_CTRL, ctrl);
    read_reg(REG_ROOT, root);
    if (id[31:8] != 24'h444601) fail($sformatf("ID reads %08h after cfg_rst_n", id));
    if (ctrl != old_ctrl && ctrl != new_ctrl)
      fail($sformatf("CTRL reads %08h after a write of %08h strobe %b cut by cfg_rst_n, expected %08h or %08h",
                     ctrl, data, strobe, old_ctrl, new_ctrl));
    if (root != old_root && root != new_root)
      fail($sformatf("ROOT_NODE reads %08h after a write of %08h strobe %b cut by cfg_rst_n, expected %08h or %08h",
                     root, data, strobe, old_root, new_root));
    if ((address == REG_CTRL ? ctrl : root) != (address == REG_CTRL ? old_ctrl : old_root)) landed++;
  endtask

  // A write or read response left waiting for its ready when cfg_rst_n falls
  task automatic cfg_response_reset(bit read);
    @(posedge cfg_clk);
    after_edge();
    if (read) begin
      s_axil_araddr = REG_ROOT;
      s_axil_arvalid = 1'b1;
      s_axil_rready = 1'b0;
      do @(posedge cfg_clk); while (!s_axil_arready);
      after_edge();
      s_axil_arvalid = 1'b0;
      do @(posedge cfg_clk); while (!s_axil_rvalid);
    end else begin
      s_axil_awaddr = REG_ROOT;
      s_axil_wdata = {8'h00, root_node};
      s_axil_wstrb = 4'hF;
      s_axil_awvalid = 1'b1;
      s_axil_wvalid = 1'b1;
      s_axil_bready = 1'b0;
      do @(posedge cfg_clk); while (!s_axil_awready);
      after_edge();
      s_axil_awvalid = 1'b0;
      s_axil_wvalid = 1'b0;
      do @(posedge cfg_clk); while (!s_axil_bvalid);
    end
    repeat ($urandom % 2) @(posedge cfg_clk);
    after_edge();
    #(cfg_phase() - 0.1);
    response_watch = read ? 2 : 1;
    cfg_rst_n = 1'b0;
    repeat (RESET_SEEN_EDGE) @(posedge cfg_clk);
    response_watch = 0;
    repeat (1 + $urandom % 3) @(posedge cfg_clk);
    #(cfg_phase());
    cfg_rst_n = 1'b1;
    repeat (RESET_SEEN_EDGE) @(posedge cfg_clk);
  endtask

  task automatic cfg_write_resets();
    logic [31:0] bytes;
    int landed;
    run_case("resets");
    phase_name = "traffic for the AXI4-Lite resets";
    set_latency(40, 80);
    configure();
    start_traffic();
    clk_cycles(200);
    read_reg(REG_BYTES, bytes);
    if (bytes == 0 || bytes >= bytes_total) fail("scenario not reached: no traffic under way for the AXI4-Lite resets");

    // ENABLE cleared by the cut write, if it lands, and set again after each trial
    phase_name = "CTRL write at cfg_rst_n";
    landed = 0;
    /* verilator unroll_disable */
    for (int trial = 0; trial < 12; trial++) begin
      cfg_write_trial(REG_CTRL, 32'h0, 4'hF, landed);
      write_reg(REG_CTRL, 32'h1);
    end
    read_reg(REG_BYTES, bytes);
    if (bytes >= bytes_total) fail("scenario not reached: traffic ended before the last CTRL trial");
    $display("%0d of 12 CTRL writes cut by cfg_rst_n landed", landed);
    wait_drained();
    check_counters(1'b1);

    // ROOT_NODE is written only while no stream is open
    phase_name = "ROOT_NODE write at cfg_rst_n";
    landed = 0;
    /* verilator unroll_disable */
    for (int trial = 0; trial < 12; trial++) begin
      cfg_write_trial(REG_ROOT, $urandom, 4'($urandom), landed);
      write_reg(REG_ROOT, {8'h00, root_node});
    end
    $display("%0d of 12 ROOT_NODE writes cut by cfg_rst_n changed the register", landed);

    phase_name = "traffic after the AXI4-Lite resets";
    write_reg(REG_CTRL, 32'h3);
    clear_totals();
    service(LOAD_PHASE, "tests/cases/resets", "words2.hex", "expected2.hex", 0);
    wait_drained();
    check_counters(1'b1);

    // Last, because the slave's outputs must follow the synchronized reset
    phase_name = "response waiting at cfg_rst_n";
    /* verilator unroll_disable */
    for (int trial = 0; trial < 4; trial++) cfg_response_reset(trial[0]);
    expect_reg(REG_ROOT, {8'h00, root_node}, "ROOT_NODE after the response trials");
    expect_reg(REG_CTRL, 32'h1, "CTRL after the response trials");
  endtask

  // Accesses offered by hand to the idle slave around a core reset. The first access, to
  // ROOT_NODE, goes up just after cfg_clk edge c. rst_n falls fall_ps after clk edge
  // e0 = c - off and rises 0.3 ns after the edge low_edges later. By the interface's rules
  // (section Resets) the slave decides at the next cfg_clk edge, c + 2, when rst_n had not
  // fallen before c, and takes the address at c + 4; otherwise it decides at the first
  // cfg_clk edge after the release r and takes the address two edges later. A write taken
  // at or before e4 acts and is then reset, and a read taken then returns the values from
  // before the reset; a write taken after the release stands, and a read returns the reset
  // values. With queued set, a write of 1 to CTRL goes up as soon as the response of the
  // ROOT_NODE write has been taken. Every trial checks the edge at which each address is
  // taken and what the registers read once the sweep has ended.
  localparam logic [31:0] ROOT_BEFORE  = 32'h0000_ABCD;
  localparam logic [31:0] ROOT_WRITTEN = 32'h0016_5839;

  typedef struct {
    bit read;
    bit queued;
    int off;
    int low_edges;
    int fall_ps;
  } reset_trial_t;

  reset_trial_t reset_trials [$];
  int reset_trial_misses = 0;
  string reset_trial_report = "";

  // Edge at which the idle slave takes an address offered just after cfg_clk edge offer_edge,
  // with rst_n falling after clk edge fall_edge and rising after clk edge rise_edge. A decision
  // reads rst_n after its first two flip-flops, so it waits from the third edge after the fall
  // up to the release, the fifth after the rise.
  function automatic int slave_take_edge(int offer_edge, int fall_edge, int rise_edge);
    int decision;
    decision = offer_edge + 2;
    while (decision > fall_edge + SLAVE_LAST_EDGE - 2 && decision <= rise_edge + CORE_RELEASE_EDGE) decision += 2;
    return decision + 2;
  endfunction

  // An edge named from the fall (e1 is the first edge with rst_n low) or from the release r
  function automatic string edge_name(int edge_index, int fall_edge, int rise_edge);
    if (edge_index < 0) return "none";
    if (edge_index <= rise_edge) return $sformatf("e%0d", edge_index - fall_edge);
    if (edge_index < rise_edge + CORE_RELEASE_EDGE) return $sformatf("r-%0d", rise_edge + CORE_RELEASE_EDGE - edge_index);
    return $sformatf("r+%0d", edge_index - rise_edge - CORE_RELEASE_EDGE);
  endfunction

  task automatic axil_reset_trial(reset_trial_t t);
    int n;
    int offer_edge;
    int fall_edge;
    int rise_edge;
    int accesses;
    int current;
    int taken [2];
    int answered [2];
    int expected [2];
    logic [1:0] response [2];
    logic [31:0] data;
    logic [31:0] root;
    logic [31:0] ctrl;
    logic [31:0] want_data;
    logic [31:0] want_root;
    logic [31:0] want_ctrl;
    string what;
    string miss;
    bit hit;

    what = t.read ? string'("read") : string'("write");
    phase_name = $sformatf("ROOT_NODE %s%s offered at e%0d, rst_n falling %0d ps after e0, low %0d edges",
                           what, t.queued ? string'(" and CTRL write") : string'(""), t.off, t.fall_ps, t.low_edges);
    write_reg(REG_ROOT, ROOT_BEFORE);
    write_reg(REG_CTRL, 32'h0);
    accesses = t.queued ? 2 : 1;
    offer_edge = 4;
    fall_edge = offer_edge - t.off;
    rise_edge = fall_edge + t.low_edges;
    for (int k = 0; k < 2; k++) begin
      taken[k] = -1;
      answered[k] = -1;
      expected[k] = -1;
      response[k] = 2'bxx;
    end
    data = 32'hxxxx_xxxx;
    current = -1;

    // n counts clk edges from a cfg_clk edge
    n = 0;
    do @(posedge clk); while (!cfg_clk);
    while (n < 2000 && (n <= rise_edge || current < accesses)) begin
      @(posedge clk);
      n++;
      hit = 1'b0;
      if (cfg_clk && current >= 0 && current < accesses) begin
        if (t.read ? s_axil_arvalid && s_axil_arready : s_axil_awvalid && s_axil_awready) taken[current] = n;
        if (t.read ? s_axil_rvalid && s_axil_rready : s_axil_bvalid && s_axil_bready) begin
          hit = 1'b1;
          answered[current] = n;
          response[current] = t.read ? s_axil_rresp : s_axil_bresp;
          data = s_axil_rdata;
        end
      end
      after_edge();
      if (current >= 0 && current < accesses && taken[current] == n) begin
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        s_axil_arvalid = 1'b0;
        s_axil_awaddr = 12'($urandom);
        s_axil_araddr = 12'($urandom);
        s_axil_wdata = $urandom;
      end
      if (hit) begin
        s_axil_bready = 1'b0;
        s_axil_rready = 1'b0;
        current++;
        if (current < accesses) begin
          s_axil_awaddr = REG_CTRL;
          s_axil_wdata = 32'h1;
          s_axil_wstrb = 4'hF;
          s_axil_awvalid = 1'b1;
          s_axil_wvalid = 1'b1;
          s_axil_bready = 1'b1;
        end
      end
      if (n == offer_edge) begin
        current = 0;
        if (t.read) begin
          s_axil_araddr = REG_ROOT;
          s_axil_arvalid = 1'b1;
          s_axil_rready = 1'b1;
        end else begin
          s_axil_awaddr = REG_ROOT;
          s_axil_wdata = ROOT_WRITTEN;
          s_axil_wstrb = 4'hF;
          s_axil_awvalid = 1'b1;
          s_axil_wvalid = 1'b1;
          s_axil_bready = 1'b1;
        end
      end
      if (n == fall_edge) begin
        #(t.fall_ps / 1000.0 - 0.1);
        lookups_possible = 1'b0;
        rst_n = 1'b0;
      end
      if (n == rise_edge) begin
        #(0.2);
        epoch++;
        rst_n = 1'b1;
      end
    end
    if (current < accesses)
      fail($sformatf("%s offered around a core reset: %0d of %0d accesses answered after %0d clk edges", what, current, accesses, n));
    while (!core_ready) @(posedge clk);
    read_reg(REG_ROOT, root);
    read_reg(REG_CTRL, ctrl);

    // Expected edges and values
    expected[0] = slave_take_edge(offer_edge, fall_edge, rise_edge);
    if (t.queued) expected[1] = slave_take_edge(answered[0], fall_edge, rise_edge);
    miss = "";
    for (int k = 0; k < accesses; k++) begin
      if (taken[k] != expected[k])
        miss = {miss, $sformatf("; %s address taken at %s, expected at %s", k == 0 ? string'("ROOT_NODE") : string'("CTRL"),
                                edge_name(taken[k], fall_edge, rise_edge), edge_name(expected[k], fall_edge, rise_edge))};
      if (response[k] != OKAY) miss = {miss, $sformatf("; %s answered %b", k == 0 ? string'("ROOT_NODE") : string'("CTRL"), response[k])};
    end
    want_data = ROOT_BEFORE;
    want_root = 32'h0;
    want_ctrl = 32'h0;
    if (taken[0] <= fall_edge + SLAVE_LAST_EDGE) begin
      want_data = ROOT_BEFORE;
    end else if (taken[0] >= rise_edge + SLAVE_FIRST_EDGE_AFTER) begin
      want_data = 32'h0;
      if (!t.read) want_root = ROOT_WRITTEN;
    end else begin
      miss = {miss, "; the first address was taken between e4 and r+3"};
    end
    if (t.queued) begin
      if (taken[1] >= rise_edge + SLAVE_FIRST_EDGE_AFTER) want_ctrl = 32'h1;
      else if (taken[1] > fall_edge + SLAVE_LAST_EDGE) miss = {miss, "; the CTRL address was taken between e4 and r+3"};
    end
    if (t.read && data != want_data) miss = {miss, $sformatf("; the read returned %08h, expected %08h", data, want_data)};
    if (root != want_root) miss = {miss, $sformatf("; ROOT_NODE reads %08h, expected %08h", root, want_root)};
    if (ctrl != want_ctrl) miss = {miss, $sformatf("; CTRL reads %08h, expected %08h", ctrl, want_ctrl)};
    $display("%s offered at e%0d, rst_n %0d ps after e0, low %0d edges: ROOT_NODE taken at %s%s, ROOT_NODE %08h, CTRL %08h%s%s",
             what, t.off, t.fall_ps, t.low_edges, edge_name(taken[0], fall_edge, rise_edge),
             t.queued ? $sformatf(", CTRL taken at %s", edge_name(taken[1], fall_edge, rise_edge)) : "",
             root, ctrl, t.read ? $sformatf(", read returned %08h", data) : string'(""), miss == "" ? string'(", as the rules give") : {", MISS", miss});
    if (miss != "") begin
      reset_trial_report = {reset_trial_report, reset_trial_misses == 0 ? string'("") : string'(" | "), phase_name, ": ", miss.substr(2, miss.len() - 1)};
      reset_trial_misses++;
    end
  endtask

  // axil_reset_write and axil_reset_read: the first access offered just after each clk edge
  // from e-3 to e2, so taken at e1 to e4 or after the release.
  // axil_reset_boundary: rst_n falling 0.05 ns before and 0.12 ns after the cfg_clk edge just
  // before the offer, where the outcome turns. axil_reset_queued: the ROOT_NODE write and
  // the CTRL write behind it, the fall swept as for axil_reset_write over both lengths of
  // the pulse, so that the first edge after the release falls on either phase of cfg_clk.
  task automatic axil_reset_sweep(string name);
    int total;
    int period_ps;
    period_ps = $rtoi(clk_period * 1000.0 + 0.5);
    reset_trials.delete();
    reset_trial_misses = 0;
    reset_trial_report = "";
    case (name)
      "axil_reset_write", "axil_reset_read":
        for (int off = -3; off <= 2; off++) reset_trials.push_back('{name == "axil_reset_read", 1'b0, off, 6, 300});
      "axil_reset_boundary":
        for (int k = 0; k < 4; k++) reset_trials.push_back('{k[1], 1'b0, k[0], 6, k[0] ? period_ps - 50 : 120});
      "axil_reset_queued":
        for (int low = 6; low <= 7; low++)
          for (int off = -3; off <= 2; off++) reset_trials.push_back('{1'b0, 1'b1, off, low, 300});
      default: fail($sformatf("unknown test %s", name));
    endcase
    total = reset_trials.size();
    /* verilator unroll_disable */
    for (int k = 0; k < total; k++) axil_reset_trial(reset_trials[k]);
    phase_name = name;
    if (reset_trial_misses > 0)
      fail($sformatf("%0d of %0d trials of %s off the reset rules: %s", reset_trial_misses, total, name, reset_trial_report));
    else
      $display("%s: %0d trials, each as the rules give", name, total);
  endtask

  // Flows on more live lines than a set has ways, with quick fills. Each miss served alone
  // takes well under 64 cycles besides the fill latency (crossings, the write, the release
  // after the loop depth and the reload), so a design that makes progress ends every
  // stream within that much per lookup even if every lookup missed and no misses overlapped.
  localparam int MISS_OVERHEAD = 64;

  task automatic run_crowded_set(string name, int low_edges, int high_edges);
    longint start;
    longint bound;
    longint lookups;
    string folder;
    folder = {"tests/cases/", name};
    void'($value$plusargs("fill_low=%d", low_edges));
    void'($value$plusargs("fill_high=%d", high_edges));
    if (high_edges < low_edges) high_edges = low_edges;
    run_case(name);
    phase_name = "root lines";
    set_latency(20, 20);
    configure();
    start_traffic();
    wait_drained();

    phase_name = "flows on one set";
    write_reg(REG_CTRL, 32'h3);
    clear_totals();
    if (high_edges > low_edges) set_fill_edge_range(low_edges, high_edges);
    else set_fill_edges(low_edges);
    start = cycle;
    service(LOAD_PHASE, folder, "words2.hex", "expected2.hex", 0);
    lookups = 0;
    foreach (word_lookups[i]) lookups += word_lookups[i];
    bound = lookups * ($rtoi(high_edges * mem_period / clk_period + 1.0) + MISS_OVERHEAD);
    while (records_open() > 0 && cycle < start + bound) @(posedge clk);
    if (records_open() > 0)
      fail($sformatf("%0d of %0d match records missing %0d cycles after the words were queued (bound %0d lookups x %0d cycles), %0d fills taken",
                     records_open(), records_received + records_open(), cycle - start, lookups, bound / lookups, fills_epoch));
    if (failed) return;
    $display("%s: %0d records in %0d cycles, bound %0d, %0d fills due %0d to %0d mem_clk cycles after their requests, %0d of them later",
             name, records_received, cycle - start, bound, fills_epoch, low_edges, high_edges, fills_off_latency);
    wait_drained();
    check_counters(1'b1);
  endtask

  // Random bytes for contexts 0 to count - 1, 36,000 in all, rounded down to whole words
  function automatic void build_random_words(int count);
    int words;
    clear_words();
    words = 36000 / count / 16;
    /* verilator unroll_disable */
    for (int w = 0; w < words; w++) begin
      /* verilator unroll_disable */
      for (int c = 0; c < count; c++) push_word(c, w == words - 1, 16, {$urandom, $urandom, $urandom, $urandom});
    end
  endfunction

  // The workload image with every line cached, then random bytes on count contexts from
  // the root, all queued at once
  localparam int HIT_RATE_GOAL = 2000;

  task automatic run_contexts(int count);
    logic [31:0] misses;
    string figure;
    run_case("workload");
    phase_name = "every line cached";
    set_latency(40, 40);
    configure();
    start_traffic();
    wait_drained();

    phase_name = $sformatf("%0d contexts", count);
    figure = $sformatf("hit_bytes_per_kcycle_%0d_contexts", count);
    write_reg(REG_CTRL, 32'h3);
    clear_totals();
    service(RANDOM_WORDS, "", "", "", count);
    measure_rate(figure);
    wait_drained();
    check_counters(1'b1);
    read_reg(REG_MISSES, misses);
    if (misses != 0) fail($sformatf("scenario not reached: %0d lookups missed with every line cached", misses));
    if (window_rate < HIT_RATE_GOAL)
      fail($sformatf("%s %0d below %0d with %0d contexts", figure, window_rate, HIT_RATE_GOAL, count));
  endtask

  // Pair image: two roots in the other bank from the bank under test, each leading to three
  // lines of one set. Group 0 holds set 0x20 and group 1 set 0x10, and bit 2 of every line
  // address is 0. Each line sends a record and goes back to its root.
  logic [23:0] pair_roots [2];
  logic [23:0] pair_lines [2][3];

  function automatic void build_pair_image(int bank);
    logic [23:0] targets [4];
    image.delete();
    for (int group = 0; group < 2; group++) begin
      pair_roots[group] = 24'(2 * group + 3 - bank);
      for (int k = 0; k < 3; k++) begin
        pair_lines[group][k] = 24'((k + 1) << 9) | (group == 0 ? 24'h000040 : 24'h000020) | 24'(bank);
        for (int r = 0; r < 4; r++) targets[r] = pair_roots[group];
        image[pair_lines[group][k]] = fan_line(pair_lines[group][k], targets, 1'b1);
      end
      for (int r = 0; r < 3; r++) targets[r] = pair_lines[group][r];
      targets[3] = pair_lines[group][2];
      image[pair_roots[group]] = fan_line(pair_roots[group], targets, 1'b0);
    end
  endfunction

  // Two bytes: the root, then line k of the group
  function automatic void push_pair_stream(int c, int group, int k);
    logic [127:0] data;
    data = '0;
    data[15:0] = {8'h11, 8'(64 * k + 17)};
    root_node = pair_roots[group];
    push_word(c, 1'b1, 2, data);
  endfunction

  // Guarded way against the victim bit. Three lines of set 0x20 leave the bank's victim at
  // way 1. Set 0x10 then gets an older line in way 0, and two more lines miss together. The
  // first fill (entry 0) takes the empty way 1 and is guarded until its flow has looked it
  // up, so the second fill must evict the older line in way 0 although the victim says way 1.
  task automatic guarded_pair(int bank);
    longint start;
    int first;
    fill_t held;
    logic [23:0] guarded;
    logic [23:0] other;
    logic [23:0] older;
    phase_name = $sformatf("victim at way 1 in bank %0d", bank);
    build_pair_image(bank);
    clear_phase();
    set_latency(20, 20);
    root_node = pair_roots[0];
    configure();
    start_traffic();
    /* verilator unroll_disable */
    for (int k = 0; k < 3; k++) begin
      push_pair_stream(0, 0, k);
      wait_records("guarded pair");
    end

    phase_name = $sformatf("older line in way 0 of bank %0d", bank);
    older = pair_lines[1][0];
    root_node = pair_roots[1];
    configure();
    push_pair_stream(0, 1, 0);
    wait_records("guarded pair");
    clk_cycles(50);

    // Both fills held, then returned back to back, entry 0 first
    phase_name = $sformatf("two fills on one set of bank %0d", bank);
    hold_fills = 1'b1;
    push_pair_stream(1, 1, 1);
    push_pair_stream(2, 1, 2);
    start = cycle;
    while (pending.size() < 2 && cycle < start + 2000) @(posedge clk);
    if (pending.size() != 2) fail($sformatf("scenario not reached: %0d requests held, expected 2", pending.size()));
    clk_cycles(40);
    first = pending[0].id == 0 ? 0 : 1;
    if (pending[first].id != 0) fail("scenario not reached: neither held request has id 0");
    guarded = pending[first].address;
    other = pending[1 - first].address;
    if (first == 1) begin
      held = pending[1];
      pending.delete(1);
      pending.push_front(held);
    end
    fill_in_order = 1'b1;
    hold_fills = 1'b0;
    wait_records("guarded pair");
    clk_cycles(50);
    fill_in_order = 1'b0;
    if (requests_for(guarded) != 1 || requests_for(other) != 1)
      fail($sformatf("lines %06h (entry 0, filled first) and %06h requested %0d and %0d times: a released context missed again on its line",
                     guarded, other, requests_for(guarded), requests_for(other)));

    // Both new lines hit, and the older line was the one evicted
    phase_name = $sformatf("lines left in set 0x10 of bank %0d", bank);
    push_pair_stream(3, 1, 1);
    push_pair_stream(3, 1, 2);
    wait_records("guarded pair");
    if (requests_for(guarded) != 1 || requests_for(other) != 1)
      fail($sformatf("lines %06h and %06h requested %0d and %0d times after the pair, expected both still cached",
                     guarded, other, requests_for(guarded), requests_for(other)));
    push_pair_stream(3, 1, 0);
    wait_records("guarded pair");
    if (requests_for(older) != 2)
      fail($sformatf("scenario not reached: older line %06h requested %0d times, so the second fill did not evict it", older, requests_for(older)));
    wait_drained();
    check_counters(1'b1);
    $display("guarded pair in bank %0d: line %06h of entry 0 kept in way 1, line %06h took way 0 over the victim bit", bank, guarded, other);
  endtask

  // Hub image: hub lines 000080 (bank 0) and 000081 (bank 1) lead to each other on bytes
  // below 0x80. Byte 0x90 leaves for a gate line, whose ranges lead to cold lines, and
  // bytes from 0xC0 leave for a cold line in the other bank with a record.
  localparam logic [23:0] HUB0 = 24'h000080;
  localparam logic [23:0] HUB1 = 24'h000081;
  localparam logic [23:0] GATE0 = 24'h000082;
  localparam logic [23:0] GATE1 = 24'h000083;
  localparam logic [23:0] COLD0 = 24'h000108;
  localparam logic [23:0] COLD1 = 24'h000109;
  logic [23:0] held_lines [6] = '{24'h000100, 24'h000102, 24'h000104, 24'h000106, 24'h000101, 24'h000103};

  localparam int DUAL_DELAY_FIRST = 12;
  localparam int DUAL_DELAY_LAST = 18;

  function automatic logic [127:0] hub_line(logic [23:0] line, logic [23:0] target [4], logic [3:0] match);
    logic [127:0] bits;
    bits = '0;
    bits[126:125] = 2'd3;
    bits[124] = match[3];
    bits[123:100] = target[3];
    for (int r = 0; r < 3; r++) bits[98 - 33 * r -: 33] = {8'(64 * r), 8'(64 * r + 63), match[r], 16'(target[r] - line)};
    return bits;
  endfunction

  function automatic void build_hub_image();
    logic [23:0] targets [4];
    image.delete();
    targets = '{HUB1, HUB1, GATE1, COLD1};
    image[HUB0] = hub_line(HUB0, targets, 4'b1010);
    targets = '{HUB0, HUB0, GATE0, COLD0};
    image[HUB1] = hub_line(HUB1, targets, 4'b1010);
    targets = '{held_lines[0], held_lines[1], held_lines[2], held_lines[3]};
    image[GATE1] = hub_line(GATE1, targets, 4'b0000);
    targets = '{held_lines[4], held_lines[5], held_lines[5], held_lines[5]};
    image[GATE0] = hub_line(GATE0, targets, 4'b0000);
    for (int k = 0; k < 6; k++) begin
      for (int r = 0; r < 4; r++) targets[r] = held_lines[k][0] ? HUB0 : HUB1;
      image[held_lines[k]] = hub_line(held_lines[k], targets, 4'b1111);
    end
    targets = '{HUB1, HUB1, HUB1, HUB1};
    image[COLD0] = hub_line(COLD0, targets, 4'b1111);
    targets = '{HUB0, HUB0, HUB0, HUB0};
    image[COLD1] = hub_line(COLD1, targets, 4'b1111);
    root_node = HUB0;
  endfunction

  function automatic void push_bytes(int c, logic [7:0] values [$]);
    logic [127:0] data;
    data = '0;
    foreach (values[k]) data[8 * k +: 8] = values[k];
    push_word(c, 1'b1, values.size(), data);
  endfunction

  function automatic int held_id(logic [23:0] line);
    foreach (pending[i]) if (pending[i].address == line) return pending[i].id;
    return -1;
  endfunction

  // Both banks miss in one cycle while entries 0 to 5 wait for held fills, so the two misses
  // must take entries 6 and 7. Context 0 misses on COLD0 in bank 0 at its seventh lookup and
  // context 1 on COLD1 in bank 1 at its fourth, and the word of context 1 follows after a
  // swept delay. The lookups before the misses send records. When bank 0's record leaves
  // one cycle ahead and COLD0 still holds entry 6, the two misses came in the same cycle,
  // because a context 1 one cycle early would have given COLD1 entry 6.
  task automatic dual_miss();
    longint start;
    longint lag;
    int same_cycle;
    int ids [2];
    string trials;
    same_cycle = 0;
    trials = "";
    build_hub_image();
    start_traffic();
    /* verilator unroll_disable */
    for (int delay = DUAL_DELAY_FIRST; delay <= DUAL_DELAY_LAST; delay++) begin
      idle_core_reset();
      phase_name = $sformatf("misses in both banks, delay %0d", delay);
      clear_phase();
      set_latency(20, 20);
      root_node = HUB0;
      configure();
      push_bytes(2, '{8'h90, 8'h10});
      push_bytes(3, '{8'h10, 8'h90, 8'h10});
      wait_drained();

      hold_fills = 1'b1;
      /* verilator unroll_disable */
      for (int k = 0; k < 4; k++) push_bytes(48 + k, '{8'h90, 8'(64 * k + 17), 8'h11});
      /* verilator unroll_disable */
      for (int k = 0; k < 2; k++) push_bytes(52 + k, '{8'h10, 8'h90, 8'(64 * k + 17), 8'h11});
      start = cycle;
      while (pending.size() < 6 && cycle < start + 2000) @(posedge clk);
      if (pending.size() != 6) fail($sformatf("scenario not reached: %0d of 6 requests held", pending.size()));
      /* verilator unroll_disable */
      for (int k = 0; k < 6; k++)
        if (held_id(held_lines[k]) < 0) fail($sformatf("scenario not reached: no request held for line %06h", held_lines[k]));
      clk_cycles(20);

      for (int k = 0; k < 8; k++) begin
        record_at[0][k] = -1;
        record_at[1][k] = -1;
      end
      push_bytes(0, '{8'h10, 8'h10, 8'h10, 8'h10, 8'h10, 8'hD0, 8'h11});
      clk_cycles(delay);
      push_bytes(1, '{8'h10, 8'h10, 8'hD0, 8'h11});
      start = cycle;
      while ((record_at[0][5] < 0 || record_at[1][2] < 0) && cycle < start + 1000) @(posedge clk);
      if (record_at[0][5] < 0 || record_at[1][2] < 0) fail("records before the misses did not arrive");
      clk_cycles(60);
      ids[0] = held_id(COLD0);
      ids[1] = held_id(COLD1);
      lag = record_at[1][2] - record_at[0][5];
      trials = {trials, $sformatf(" %0d:%0d/%0d/%0d", delay, lag, ids[0], ids[1])};
      if (ids[0] < 0 || ids[1] < 0)
        fail($sformatf("misses on %06h and %06h with two entries free: requests with ids %0d and %0d (-1 for none), records %0d cycles apart",
                       COLD0, COLD1, ids[0], ids[1], lag));
      if (ids[0] == ids[1]) fail($sformatf("misses on %06h and %06h both requested with id %0d", COLD0, COLD1, ids[0]));
      if (lag == -1 && ids[0] == 6) same_cycle++;
      hold_fills = 1'b0;
      wait_drained();
      check_counters(1'b1);
    end
    $display("misses in both banks (delay:record lag/COLD0 id/COLD1 id):%s", trials);
    if (same_cycle == 0) fail("scenario not reached: no pair of misses in one cycle");
    $display("misses in both banks: %0d trials with both in one cycle, each taking two entries", same_cycle);
  endtask

  // Spill image: every byte on root SPILL_ROOT leads to SPILL_LINE without a record. Bytes
  // 0x11 and 0x51 on SPILL_LINE lead to the two lines after it, with a record, and each of
  // those leads back to the root with a record. The three lines share bank 1 set 0x50.
  localparam logic [23:0] SPILL_ROOT = 24'h000030;
  localparam logic [23:0] SPILL_LINE = 24'h0002A1;
  localparam int SPILL_CONTEXTS = 32;
  logic [23:0] spill_next [2] = '{24'h0004A1, 24'h0006A1};

  function automatic void build_spill_image();
    logic [23:0] targets [4];
    image.delete();
    targets = '{SPILL_LINE, SPILL_LINE, SPILL_LINE, SPILL_LINE};
    image[SPILL_ROOT] = fan_line(SPILL_ROOT, targets, 1'b0);
    targets = '{spill_next[0], spill_next[1], SPILL_ROOT, SPILL_ROOT};
    image[SPILL_LINE] = fan_line(SPILL_LINE, targets, 1'b1);
    targets = '{SPILL_ROOT, SPILL_ROOT, SPILL_ROOT, SPILL_ROOT};
    for (int k = 0; k < 2; k++) image[spill_next[k]] = fan_line(spill_next[k], targets, 1'b1);
    root_node = SPILL_ROOT;
  endfunction

  // Guard of a line whose entry is used again while the line is still claimed. After a core
  // reset with the root cached, 32 contexts miss on SPILL_LINE while its fill is held, so
  // all of them are released with entry 0 and claim it, and the loader brings them back
  // about one every 4.5 cycles. Fills come 1 mem_clk cycle after their requests. Each
  // context goes on from SPILL_LINE to one of the two other lines of its set, so the first
  // of those misses takes entry 0 again and its fill is written while most contexts still
  // claim the entry: the guard of SPILL_LINE (way 0) moves to the spill guard. That fill
  // takes way 1, and the fill of the second line has both ways guarded, so it must wait
  // until no context claims entry 0. Every context looks SPILL_LINE up once, so a second
  // request for it is a released context that missed on its line.
  task automatic spill_guard();
    longint start;
    longint last_claim;
    longint first_claim;
    logic [31:0] merges [2];
    int joined;
    longint records_before;
    phase_name = "spill guard: root line cached";
    build_spill_image();
    clear_phase();
    set_latency(20, 20);
    configure();
    start_traffic();
    push_bytes(0, '{8'h11});
    wait_drained();

    phase_name = "spill guard: contexts parked on one line";
    clear_phase();
    line_request_id.delete();
    line_fill_cycle.delete();
    set_fill_edges(1);
    hold_fills = 1'b1;
    read_reg(REG_MERGES, merges[0]);
    records_before = records_received;
    /* verilator unroll_disable */
    for (int c = 0; c < SPILL_CONTEXTS; c++) push_bytes(c, '{8'h11, 8'(64 * (c % 2) + 17), 8'h11});
    start = cycle;
    while ((words_left > 0 || parser_word >= 0) && cycle < start + 3000) @(posedge clk);
    clk_cycles(300);
    read_reg(REG_MERGES, merges[1]);
    joined = int'(merges[1] - merges[0]);
    if (pending.size() != 1 || pending[0].address != SPILL_LINE || pending[0].id != 0)
      fail($sformatf("scenario not reached: %0d requests held, expected one for line %06h with id 0", pending.size(), SPILL_LINE));
    if (joined != SPILL_CONTEXTS - 1)
      fail($sformatf("scenario not reached: %0d lookups joined the miss on %06h, expected %0d", joined, SPILL_LINE, SPILL_CONTEXTS - 1));
    if (records_received != records_before)
      fail($sformatf("%0d match records before the fill of %06h", records_received - records_before, SPILL_LINE));
    for (int c = 0; c < 64; c++) for (int k = 0; k < 8; k++) record_at[c][k] = -1;

    phase_name = "spill guard: claims on a reused entry";
    hold_fills = 1'b0;
    wait_records("spill guard");
    clk_cycles(50);
    if (requests_for(SPILL_LINE) != 1)
      fail($sformatf("line %06h requested %0d times: a context released with its fill missed on it again",
                     SPILL_LINE, requests_for(SPILL_LINE)));

    // Each context's lookup of SPILL_LINE sends its record at offset 1
    first_claim = -1;
    last_claim = -1;
    for (int c = 0; c < SPILL_CONTEXTS; c++) begin
      if (record_at[c][1] < 0) fail($sformatf("no record at offset 1 for context %0d", c));
      if (first_claim < 0 || record_at[c][1] < first_claim) first_claim = record_at[c][1];
      if (record_at[c][1] > last_claim) last_claim = record_at[c][1];
    end
    for (int k = 0; k < 2; k++)
      if (!line_fill_cycle.exists(spill_next[k]) || line_fill_cycle[spill_next[k]] >= last_claim)
        fail($sformatf("scenario not reached: the fill of %06h was not taken before the last record at offset 1 (cycle %0d)",
                       spill_next[k], last_claim));
    if (!(line_request_id.exists(spill_next[0]) && line_request_id[spill_next[0]] == 0)
        && !(line_request_id.exists(spill_next[1]) && line_request_id[spill_next[1]] == 0))
      fail("scenario not reached: neither line after the released one was requested with id 0");
    if (failed) return;
    $display("spill guard: %06h requested once, %0d contexts looked it up from cycle %0d to %0d, fills of %06h (id %0d) and %06h (id %0d) taken at cycles %0d and %0d",
             SPILL_LINE, SPILL_CONTEXTS, first_claim, last_claim, spill_next[0], line_request_id[spill_next[0]],
             spill_next[1], line_request_id[spill_next[1]], line_fill_cycle[spill_next[0]], line_fill_cycle[spill_next[1]]);
    wait_drained();
    check_counters(1'b1);
  endtask

  // Twelve flows keep every slot while the loader holds context 12's first word, and rst_n
  // comes before any flow has made the 64 lookups that would make room. No flow may come
  // out of the reset: the core looks nothing up and sends no request until configured.
  task automatic staged_reset();
    longint start;
    logic [31:0] lookups;
    build_trace_image();
    allow_tree(0, 64);
    set_latency(20, 40);
    start_traffic();
    phase_name = "warm tree 0";
    warm_leaves(64);

    phase_name = "word held for a slot";
    clear_phase();
    /* verilator unroll_disable */
    for (int w = 0; w < 24; w++) begin
      /* verilator unroll_disable */
      for (int c = 0; c < 12; c++) push_tree_word(c, 1'b0);
    end
    clk_cycles(100);
    for (int k = 0; k < 8; k++) record_at[12][k] = -1;
    start = cycle;
    push_tree_word(12, 1'b0);
    while (word_done_cycle[12] < start && cycle < start + 500) @(posedge clk);
    if (word_done_cycle[12] < start) fail("scenario not reached: the word of context 12 was not taken");
    clk_cycles(40);
    if (record_at[12][2] >= 0) fail("scenario not reached: context 12 found a slot before the core reset");
    $display("rst_n %0d cycles after the word of context 12 was taken, twelve flows in flight", cycle - word_done_cycle[12]);
    #(0.4);
    pulse_core_reset(8);
    while (!core_ready) @(posedge clk);

    phase_name = "after the core reset";
    clk_cycles(300);
    expect_reg(REG_STATUS, 32'h6, "STATUS after a core reset with a word held for a slot");
    read_reg(REG_LOOKUPS, lookups);
    if (lookups != 0) fail($sformatf("LOOKUPS %0d after a core reset with ENABLE at 0", lookups));
    root_node = trace_root[0];
    configure();
    push_tree_word(12, 1'b0);
    push_tree_word(12, 1'b1);
    wait_drained();
    check_counters(1'b1);
  endtask

  // One run can hold several scenarios (+test=a,b), each after a core reset and sweep,
  // because the sign-off bench takes twelve runs at most
  string scenarios[$];

  function automatic void split_names(string list);
    int start;
    start = 0;
    scenarios.delete();
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        scenarios.push_back(list.substr(start, i - 1));
        start = i + 1;
      end
    end
  endfunction

  task automatic fresh_core();
    wait_drained();
    pulse_core_reset(8);
    do @(posedge clk); while (!core_ready);
  endtask

  initial begin
    walk_reset();
    /* verilator unroll_disable */
    for (int c = 0; c < 64; c++) begin
      ctx_used[c] = 1'b0;
      word_done_cycle[c] = -10;
      room_zero_run[c] = 0;
    end
    /* verilator unroll_disable */
    for (int i = 0; i < 32; i++) begin
      outstanding[i] = 1'b0;
      dropped[i] = 1'b0;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL: no +test= given");
      $finish;
    end
    case (test_name)
      "workload": watchdog_limit = 200000;
      "miss", "table_full", "backpressure", "model_traces": watchdog_limit = 600000;
      default: watchdog_limit = 300000;
    endcase
    start_up();
    split_names(test_name);
    foreach (scenarios[i]) begin
      if (failed) break;
      if (i > 0) fresh_core();
      run_scenario(scenarios[i]);
    end
    finish_pass();
  end

  task automatic run_scenario(string name);
    case (name)
      "workload": run_throughput("workload", "hit_bytes_per_kcycle");
      "random_bank": run_throughput("random_bank", "random_bytes_per_kcycle");
      "miss": run_miss();
      "leaf_miss": run_leaf_miss();
      "table_full": run_table_full();
      "wide_nodes": run_wide_nodes();
      "backpressure": run_backpressure();
      "reset_core": run_reset_core();
      "reset_mem_cfg": run_reset_mem_cfg();
      "collisions": run_collisions("collisions", 20, 60);
      "axil": run_axil();
      "partial": run_partial();
      "model_traces": run_model_traces();
      "axil_reset_write", "axil_reset_read", "axil_reset_boundary", "axil_reset_queued": axil_reset_sweep(name);
      "crowded_set": run_crowded_set("crowded_set", 1, 1);
      "crowded_set_wide": run_crowded_set("crowded_set_wide", 2, 80);
      "contexts_10": run_contexts(10);
      "contexts_16": run_contexts(16);
      "contexts_64": run_contexts(64);
      "guarded_bank1": guarded_pair(1);
      "guarded_bank0": guarded_pair(0);
      "dual_miss": dual_miss();
      "spill_guard": spill_guard();
      "staged_reset": staged_reset();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

endmodule
