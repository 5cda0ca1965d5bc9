// Clock crossing between the core and the memory port. Requests go to mem_clk
// through a 4-entry FIFO and fills come back through an 8-entry FIFO. After
// either reset a request and acknowledge handshake clears both halves of both
// FIFOs, and the memory side keeps an outstanding bit per id so that fills of
// requests issued before a core reset are taken and dropped.
module mem_port (
  input          clk,
  input          core_reset_n,
  input          mem_clk,
  input          mem_reset_n,
  input          scan_en,

  input          request_valid,
  output         request_ready,
  input  [23:0]  request_address,
  input  [4:0]   request_id,
  output         fill_valid,
  input          fill_ready,
  output [127:0] fill_data,
  output [4:0]   fill_id,
  output         mem_up,

  output [23:0]  mem_req_addr,
  output [4:0]   mem_req_id,
  output         mem_req_valid,
  input          mem_req_ready,
  input  [127:0] mem_fill_data,
  input  [4:0]   mem_fill_id,
  input          mem_fill_valid,
  output         mem_fill_ready
);

  localparam LINK_REQUEST = 2'd0;
  localparam LINK_RELEASE = 2'd1;
  localparam LINK_SETTLE  = 2'd2;
  localparam LINK_RUN     = 2'd3;

  // Core side (clk)

  wire link_acknowledge_seen;
  wire mem_down_seen;
  reg  mem_down;
  reg  link_acknowledge;

  reg  [1:0] link_state;
  reg  [1:0] link_state_next;
  reg  [1:0] link_wait;
  reg        link_request;

  // The request is held for two cycles after the core pointers are cleared,
  // and the core waits in LINK_SETTLE, because a status bit and a pointer bit
  // launched on one edge can be seen up to a cycle apart on the other side.
  always @(*) begin
    link_state_next = link_state;
    case (link_state)
      LINK_REQUEST: begin
        if (link_acknowledge_seen && link_wait == 2'd2) begin
          link_state_next = LINK_RELEASE;
        end
      end
      LINK_RELEASE: begin
        if (!link_acknowledge_seen) begin
          link_state_next = LINK_SETTLE;
        end
      end
      LINK_SETTLE: begin
        if (mem_down_seen) begin
          link_state_next = LINK_REQUEST;
        end else if (link_wait == 2'd2) begin
          link_state_next = LINK_RUN;
        end
      end
      default: begin
        if (mem_down_seen) begin
          link_state_next = LINK_REQUEST;
        end
      end
    endcase
  end

  always @(posedge clk) begin
    if (!core_reset_n) begin
      link_state <= LINK_REQUEST;
      link_request <= 1'b1;
      link_wait <= 2'd0;
    end else begin
      link_state <= link_state_next;
      link_request <= link_state_next == LINK_REQUEST;
      if (link_state_next != link_state || (link_state == LINK_REQUEST && !link_acknowledge_seen)) begin
        link_wait <= 2'd0;
      end else if (link_wait != 2'd3) begin
        link_wait <= link_wait + 2'd1;
      end
    end
  end

  sync_cell #(
    .WIDTH(2)
  ) mem_status_sync (
    .clk    (clk),
    .reset_n(core_reset_n),
    .d      ({mem_down, link_acknowledge}),
    .q      ({mem_down_seen, link_acknowledge_seen})
  );

  // Core ports
  wire core_running_next = link_state_next == LINK_RUN;
  wire request_full_next;
  wire fill_empty_next;

  reg  mem_up_register;
  reg  request_ready_register;
  reg  fill_valid_register;

  always @(posedge clk) begin
    if (!core_reset_n) begin
      mem_up_register <= 1'b0;
      request_ready_register <= 1'b0;
      fill_valid_register <= 1'b0;
    end else begin
      mem_up_register <= core_running_next;
      request_ready_register <= core_running_next && !request_full_next;
      fill_valid_register <= core_running_next && !fill_empty_next;
    end
  end

  assign mem_up = mem_up_register;
  assign request_ready = request_ready_register;
  assign fill_valid = fill_valid_register;

  wire request_push = request_valid && request_ready_register;
  wire fill_pop = fill_valid_register && fill_ready;

  // Memory side (mem_clk)

  wire link_request_seen;

  // The acknowledge follows the synchronized request. The memory side
  // runs one cycle after the request falls, and its down flag stays set after
  // its own reset until the core has asked for a new handshake.
  always @(posedge mem_clk) begin
    if (!mem_reset_n) begin
      mem_down <= 1'b1;
      link_acknowledge <= 1'b0;
    end else begin
      mem_down <= mem_down && !link_request_seen;
      link_acknowledge <= link_request_seen;
    end
  end

  sync_cell #(
    .WIDTH(1)
  ) link_request_sync (
    .clk    (mem_clk),
    .reset_n(mem_reset_n),
    .d      (link_request),
    .q      (link_request_seen)
  );

  wire mem_running_next = !mem_down && !link_request_seen;
  wire core_flushing = link_request_seen || link_acknowledge;

  // Request staging
  wire         request_empty;
  wire [28:0]  request_head;

  reg          pending_valid;
  reg  [23:0]  pending_address;
  reg  [4:0]   pending_id;
  reg          mem_req_valid_register;
  reg  [23:0]  mem_req_addr_register;
  reg  [4:0]   mem_req_id_register;
  reg          offer_stale;
  reg  [31:0]  outstanding;
  reg  [31:0]  drop;

  // A request whose id is still outstanding waits in the staging register.
  // Only an id in the drop set can be outstanding when the core sends it again.
  // It also waits while the offer holds the same id, because an offer taken in
  // this cycle is not yet in the outstanding set.
  wire offer_taken = mem_req_valid_register && mem_req_ready;
  wire offer_same_id = mem_req_valid_register && mem_req_id_register == pending_id;
  wire pending_move = mem_running_next && pending_valid && !outstanding[pending_id] && !offer_same_id && (!mem_req_valid_register || mem_req_ready);
  wire request_pop = mem_running_next && !request_empty && (!pending_valid || pending_move);

  always @(posedge mem_clk) begin
    if (!mem_reset_n) begin
      pending_valid <= 1'b0;
    end else if (!mem_running_next) begin
      pending_valid <= 1'b0;
    end else if (request_pop) begin
      pending_valid <= 1'b1;
    end else if (pending_move) begin
      pending_valid <= 1'b0;
    end
  end

  always @(posedge mem_clk) begin
    if (request_pop) begin
      pending_address <= request_head[28:5];
      pending_id <= request_head[4:0];
    end
  end

  // A request already offered stays valid until taken, even once a core reset
  // is seen, and its id then joins the drop set.
  always @(posedge mem_clk) begin
    if (!mem_reset_n) begin
      mem_req_valid_register <= 1'b0;
    end else if (pending_move) begin
      mem_req_valid_register <= 1'b1;
    end else if (mem_req_ready) begin
      mem_req_valid_register <= 1'b0;
    end
  end

  // An offer present while the core reset is seen stays stale until taken,
  // which may be long after the flush handshake has ended.
  always @(posedge mem_clk) begin
    if (!mem_reset_n) begin
      offer_stale <= 1'b0;
    end else if (offer_taken || !mem_req_valid_register) begin
      offer_stale <= 1'b0;
    end else if (core_flushing) begin
      offer_stale <= 1'b1;
    end
  end

  always @(posedge mem_clk) begin
    if (pending_move) begin
      mem_req_addr_register <= pending_address;
      mem_req_id_register <= pending_id;
    end
  end

  assign mem_req_valid = mem_req_valid_register;
  assign mem_req_addr = mem_req_addr_register;
  assign mem_req_id = mem_req_id_register;

  // Fill acceptance
  wire fill_full_next;

  reg  mem_fill_ready_register;

  wire fill_accept = mem_fill_valid && mem_fill_ready_register;
  wire fill_push = fill_accept && mem_running_next && !drop[mem_fill_id];

  always @(posedge mem_clk) begin
    if (!mem_reset_n) begin
      mem_fill_ready_register <= 1'b0;
    end else begin
      mem_fill_ready_register <= link_request_seen || (mem_running_next && !fill_full_next);
    end
  end

  assign mem_fill_ready = mem_fill_ready_register;

  // Outstanding ids and drop set
  wire [31:0] taken_mask = offer_taken ? (32'd1 << mem_req_id_register) : 32'd0;
  wire [31:0] stale_taken_mask = offer_stale ? taken_mask : 32'd0;
  wire [31:0] filled_mask = fill_accept ? (32'd1 << mem_fill_id) : 32'd0;

  always @(posedge mem_clk) begin
    if (!mem_reset_n) begin
      outstanding <= 32'd0;
      drop <= 32'd0;
    end else begin
      outstanding <= (outstanding | taken_mask) & ~filled_mask;
      if (core_flushing) begin
        drop <= (drop | outstanding | taken_mask) & ~filled_mask;
      end else begin
        drop <= (drop | stale_taken_mask) & ~filled_mask;
      end
    end
  end

  // FIFOs

  // Each side clears its own pointers while it sees the other side's
  // handshake bit, and at no other time.
  async_fifo #(
    .WIDTH       (29),
    .ADDRESS_BITS(2)
  ) request_fifo (
    .scan_en        (scan_en),
    .write_clk      (clk),
    .write_reset_n  (core_reset_n),
    .write_clear    (link_acknowledge_seen),
    .write_push     (request_push),
    .write_data     ({request_address, request_id}),
    .write_full_next(request_full_next),
    .read_clk       (mem_clk),
    .read_reset_n   (mem_reset_n),
    .read_clear     (link_request_seen),
    .read_pop       (request_pop),
    .read_empty     (request_empty),
    .read_empty_next(),
    .read_data      (request_head)
  );

  wire [132:0] fill_head;

  async_fifo #(
    .WIDTH       (133),
    .ADDRESS_BITS(3)
  ) fill_fifo (
    .scan_en        (scan_en),
    .write_clk      (mem_clk),
    .write_reset_n  (mem_reset_n),
    .write_clear    (link_request_seen),
    .write_push     (fill_push),
    .write_data     ({mem_fill_data, mem_fill_id}),
    .write_full_next(fill_full_next),
    .read_clk       (clk),
    .read_reset_n   (core_reset_n),
    .read_clear     (link_acknowledge_seen),
    .read_pop       (fill_pop),
    .read_empty     (),
    .read_empty_next(fill_empty_next),
    .read_data      (fill_head)
  );

  assign fill_data = fill_head[132:5];
  assign fill_id = fill_head[4:0];

endmodule
