// Self-checking testbench of nlc_top, with vectors from the reference model and a ring scoreboard
module nlc_top_tb;

  import nlc_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_EDGES = 8192;
  localparam int MAX_ENTRIES = 4096;
  localparam int ROW_WIDTH = 652;
  localparam int BEAT_WIDTH = 320;
  localparam int LATENCY = 18;
  localparam int DRAIN_LIMIT = 3000;
  localparam int MAX_DRAIN_LIMIT = 100000;
  localparam int MAX_PARTS = 8;
  localparam int FOREVER = 1 << 30;

  // a ring input buffer and a ring output buffer hold two words each
  localparam int NODE_WORDS = 4;
  localparam int LONG_STALL = 100;

  // row fields, as tests/gen_cases.py writes them
  localparam int ROW_RX_VALID = 320;
  localparam int ROW_RST_N = 321;
  localparam int ROW_RING_RST_N = 322;
  localparam int ROW_REQ_OUT_READY = 323;
  localparam int ROW_RET_OUT_READY = 324;
  localparam int ROW_CHECK = 325;
  localparam int ROW_LAST = 326;
  localparam int ROW_WAIT = 327;
  localparam int ROW_EXPECT = 328;
  localparam int ROW_EXPECT_VALID = 648;
  localparam int ROW_RET_IN_CHECK = 649;
  localparam int ROW_RET_IN_READY = 650;

  // ring entries
  localparam logic [3:0] KIND_REQUEST = 4'd1;
  localparam logic [3:0] KIND_RETURN = 4'd2;
  localparam logic [3:0] KIND_ORDER = 4'd3;
  localparam logic [3:0] KIND_DRAIN = 4'd4;
  localparam logic [3:0] KIND_COVER = 4'd5;
  localparam logic [3:0] KIND_REPEAT = 4'd6;
  localparam logic [3:0] KIND_END = 4'd15;
  localparam int FLAG_START = 1;
  localparam int FLAG_MUST = 2;
  localparam int FLAG_STATUS_ZERO = 4;
  localparam int FLAG_STATUS_ONE = 8;
  localparam int FLAG_GATE = 16;

  localparam int SOURCE_NONE = 0;
  localparam int SOURCE_PASSING = 1;
  localparam int SOURCE_OWN = 2;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic rx_valid = 1'b0;
  logic [BEAT_WIDTH-1:0] rx_data = '0;
  logic tx_valid;
  logic [BEAT_WIDTH-1:0] tx_data;
  logic ring_req_in_valid = 1'b0;
  logic ring_req_in_ready;
  logic [31:0] ring_req_in_data = '0;
  logic ring_req_out_valid;
  logic ring_req_out_ready = 1'b0;
  logic [31:0] ring_req_out_data;
  logic ring_ret_in_valid = 1'b0;
  logic ring_ret_in_ready;
  logic [31:0] ring_ret_in_data = '0;
  logic ring_ret_out_valid;
  logic ring_ret_out_ready = 1'b0;
  logic [31:0] ring_ret_out_data;
  logic scan_en = 1'b0;
  logic [31:0] scan_in = '0;
  logic [31:0] scan_out;

  nlc_top dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .ring_rst_n        (ring_rst_n),
    .rx_valid          (rx_valid),
    .rx_data           (rx_data),
    .tx_valid          (tx_valid),
    .tx_data           (tx_data),
    .ring_req_in_valid (ring_req_in_valid),
    .ring_req_in_ready (ring_req_in_ready),
    .ring_req_in_data  (ring_req_in_data),
    .ring_req_out_valid(ring_req_out_valid),
    .ring_req_out_ready(ring_req_out_ready),
    .ring_req_out_data (ring_req_out_data),
    .ring_ret_in_valid (ring_ret_in_valid),
    .ring_ret_in_ready (ring_ret_in_ready),
    .ring_ret_in_data  (ring_ret_in_data),
    .ring_ret_out_valid(ring_ret_out_valid),
    .ring_ret_out_ready(ring_ret_out_ready),
    .ring_ret_out_data (ring_ret_out_data),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // run setup
  string test_list = "";
  string test_name = "";
  string part_names [$];
  int part_index = 0;
  int part_base = 0;
  int failures = 0;
  string failed_parts = "";
  int drain_limit = DRAIN_LIMIT;
  int edge_row = 0;
  int wait_edges = 0;
  real period_ns = 0.889;
  logic [ROW_WIDTH-1:0] rows [MAX_EDGES];
  logic [63:0] entries [MAX_ENTRIES];
  int last_edge = 0;
  bit started = 1'b0;
  bit trace = 1'b0;
  bit done = 1'b0;
  int cycle = 0;

  // upstream words to offer
  logic [31:0] request_words [$];
  int request_start [$];
  int request_flags [$];
  logic [31:0] return_words [$];
  int return_start [$];
  int return_flags [$];
  int order_source [$];
  int order_epoch [$];
  int request_next = 0;
  int return_next = 0;
  bit request_offering = 1'b0;
  bit return_offering = 1'b0;
  bit request_drop = 1'b0;
  bit return_drop = 1'b0;

  // handshakes at the coming edge
  bit take_request_in = 1'b0;
  bit take_return_in = 1'b0;
  bit take_request_out = 1'b0;
  bit take_return_out = 1'b0;
  int offered_flags = 0;
  logic [31:0] offered_request = '0;
  logic [31:0] offered_return = '0;

  // reset windows, as driven: t is the first edge sampled low, u the first sampled high again
  int block_t = -FOREVER;
  int block_u = -FOREVER;
  int ring_t = -FOREVER;
  int ring_u = -FOREVER;
  bit driven_rst_n = 1'b1;
  bit driven_ring_rst_n = 1'b1;
  bit ring_active = 1'b0;
  int ring_epoch = 0;

  // request input framing
  int request_left = 0;
  bit request_forward = 1'b0;
  logic [3:0] packet_opcode = '0;
  logic [15:0] packet_address = '0;
  int packet_index = 0;
  int packet_count = 0;
  bit packet_dropped = 1'b0;

  // words for this node not yet executed, and the decoder's timing
  logic [31:0] consumed_words [$];
  int consumed_flags [$];
  int consumed_edges [$];
  bit consumed_headers [$];
  bit consumed_lasts [$];
  int executed_edge = -FOREVER;
  int commit_edge = -FOREVER;
  int response_left_edge = -FOREVER;
  int response_execute_edge = -FOREVER;
  int response_address = 0;
  int response_flags = 0;

  // a response open at a block reset whose header the bench cannot yet place before or after edge t + 2
  bit response_undecided = 1'b0;
  int words_after_reset = 0;

  // return input framing
  int return_left = 0;
  int return_accept_edge = -FOREVER;

  // expected ring outputs
  logic [31:0] forward_queue [$];
  logic [31:0] passing_queue [$];
  logic [32:0] own_queue [$];
  int own_length [$];
  int output_source = SOURCE_NONE;
  int output_left = 0;
  int output_started = 0;
  int output_finished = 0;
  int last_contest = SOURCE_OWN;
  bit contest_known = 1'b1;
  int order_checked = 0;
  int order_wanted = 0;

  // output stability
  bit request_out_held = 1'b0;
  logic [31:0] request_out_word = '0;
  bit return_out_held = 1'b0;
  logic [31:0] return_out_word = '0;

  // register bank
  logic [31:0] shadow [8];
  logic [31:0] committed [8];
  int errors = 0;

  // figures
  int accepted_edges [$];
  int latency = -1;
  int first_output = -1;
  int last_output = -1;
  int output_beats = 0;
  int drain_edges = 0;

  // long stalls of each ring output that begin inside a packet
  int request_stall_run = 0;
  int return_stall_run = 0;
  bit request_stall_inside = 1'b0;
  bit return_stall_inside = 1'b0;
  int request_stalls_inside = 0;
  int return_stalls_inside = 0;
  int request_stalls_wanted = 0;
  int return_stalls_wanted = 0;
  int forwarded_out_left = 0;
  int output_taken = 0;

  // what a run has checked
  int checked_beats = 0;
  int checked_forwarded = 0;
  int checked_passing = 0;
  int checked_own = 0;
  int checked_must = 0;
  int checked_ready = 0;
  int block_resets = 0;
  int ring_resets = 0;
  int transmit_cuts = 0;
  bit transmit_was_valid = 1'b0;

  // a failed part is abandoned, and the next part starts with its own power-on resets
  function automatic void fail(string message);
    if (!done) begin
      done = 1'b1;
      failures++;
      failed_parts = {failed_parts, failed_parts == "" ? "" : " ", test_name};
      if (edge_row == cycle - part_base) $display("BENCH FAIL test=%s edge %0d: %s", test_name, edge_row, message);
      else $display("BENCH FAIL test=%s edge %0d (cycle %0d of the part): %s", test_name, edge_row, cycle - part_base,
                    message);
    end
  endfunction

  // register bank model

  function automatic logic [31:0] field_mask(int index);
    logic [31:0] map_high;
    map_high = (TRIPLETS > 16) ? 32'((64'd1 << (2 * (TRIPLETS - 16))) - 1) : 32'd0;
    case (index)
      0: return 32'h0000_01FF;
      1: return 32'h0000_00FF;
      2, 3, 4, 5: return 32'h0000_FFFF;
      6: return 32'hFFFF_FFFF;
      default: return map_high;
    endcase
  endfunction

  function automatic void reset_registers();
    for (int i = 0; i < 8; i++) begin
      shadow[i] = (i == 0) ? 32'(LEVEL_RESET) : 32'd0;
      committed[i] = shadow[i];
    end
    errors = 0;
  endfunction

  // addresses are whole numbers here, because a range that runs past 0xFFFF does not wrap
  function automatic bit register_mapped(int address);
    return address <= 'h0002 || (address >= 'h0010 && address <= 'h0017) || (address >= 'h0020 && address <= 'h0027);
  endfunction

  // returns {dont_care, value}
  function automatic logic [32:0] register_read(int address, int flags);
    if (address == 'h0000) return {1'b0, 24'h4E4C43, 8'(TRIPLETS)};
    if (address == 'h0001) begin
      if ((flags & FLAG_STATUS_ONE) != 0) return {1'b0, 32'd1};
      if ((flags & FLAG_STATUS_ZERO) != 0) return {1'b0, 32'd0};
      return {1'b1, 32'd0};
    end
    if (address == 'h0002) return {1'b0, 32'(errors)};
    if (address >= 'h0010 && address <= 'h0017) return {1'b0, shadow[address-'h0010]};
    if (address >= 'h0020 && address <= 'h0027) return {1'b0, committed[address-'h0020]};
    return 33'd0;
  endfunction

  function automatic void count_error();
    if (errors < 16'hFFFF) errors++;
  endfunction

  function automatic void push_response(logic [31:0] header_word);
    own_queue.push_back({1'b0, header_word});
    own_length.push_back(1);
    response_execute_edge = executed_edge;
  endfunction

  // consumed request packets, in arrival order

  function automatic void consume_header(logic [31:0] word, int flags);
    int address;
    logic [32:0] value;
    bit unmapped;
    packet_opcode = word[31:28];
    packet_count = int'(word[23:16]);
    packet_address = word[15:0];
    packet_index = 0;
    packet_dropped = 1'b0;
    case (packet_opcode)
      4'd1: ;
      4'd2: begin
        response_address = int'(packet_address);
        response_flags = flags;
        unmapped = 1'b0;
        for (int i = 0; i < packet_count; i++) begin
          if (!register_mapped(int'(packet_address) + i)) unmapped = 1'b1;
        end
        push_response({4'd9, unmapped ? 4'd2 : 4'd0, word[23:16], packet_address});
        for (int i = 0; i < packet_count; i++) begin
          address = int'(packet_address) + i;
          value = register_read(address, flags);
          if (!register_mapped(address)) count_error();
          own_queue.push_back(value);
          own_length[own_length.size() - 1]++;
        end
      end
      4'd3: begin
        for (int i = 0; i < 8; i++) committed[i] = shadow[i];
      end
      default: begin
        count_error();
        if (packet_count == 0) push_response({4'd15, 4'd1, 8'd0, packet_address});
      end
    endcase
  endfunction

  function automatic void consume_data(logic [31:0] word, bit last);
    int offset;
    if (packet_opcode == 4'd1) begin
      offset = int'(packet_address) + packet_index - 'h10;
      if (offset >= 0 && offset < 8) begin
        shadow[offset] = word & field_mask(offset);
      end else begin
        count_error();
        packet_dropped = 1'b1;
      end
      if (last && packet_dropped) push_response({4'd15, 4'd2, 8'd0, packet_address});
    end else if (packet_opcode != 4'd3 && last) begin
      push_response({4'd15, 4'd1, 8'd0, packet_address});
    end
    packet_index++;
  endfunction

  function automatic bit in_block_reset(int edge_number);
    return edge_number >= block_t + 3 && edge_number <= block_u + 3;
  endfunction

  // Each word executes at the earliest edge the interface allows: two edges after it is taken, one after the
  // word before it, after the edge at which a response's last word leaves, a commit 8 edges after the one
  // before it, and never at t + 3 to u + 2 of a block reset. The decoder itself can only be later, so no
  // response comes before the bench expects it; a scenario keeps forwarded words stalled ahead of a consumed
  // word away from a block reset, since they delay it beyond this bound.
  function automatic void execute_words(int c);
    bit commit_header;
    if (consumed_words.size() == 0) return;
    if (c < consumed_edges[0] + 2 || c <= executed_edge) return;
    if (c >= block_t + 3 && c <= block_u + 2) return;
    if (own_length.size() > 0 || c == response_left_edge) return;
    commit_header = consumed_headers[0] && consumed_words[0][31:28] == 4'd3;
    if (commit_header && c < commit_edge + 8) return;
    executed_edge = c;
    if (commit_header) commit_edge = c;
    if (trace) $display("%0d execute %08h", c, consumed_words[0]);
    if (consumed_headers[0]) consume_header(consumed_words[0], consumed_flags[0]);
    else consume_data(consumed_words[0], consumed_lasts[0]);
    void'(consumed_words.pop_front());
    void'(consumed_flags.pop_front());
    void'(consumed_edges.pop_front());
    void'(consumed_headers.pop_front());
    void'(consumed_lasts.pop_front());
  endfunction

  function automatic void push_consumed(logic [31:0] word, int flags, int edge_number, bit header, bit last);
    consumed_words.push_back(word);
    consumed_flags.push_back(flags);
    consumed_edges.push_back(edge_number);
    consumed_headers.push_back(header);
    consumed_lasts.push_back(last);
  endfunction

  function automatic void accept_request(logic [31:0] word, int flags, int edge_number);
    int length;
    if (request_left == 0) begin
      length = (word[31:28] == 4'd2) ? 0 : int'(word[23:16]);
      request_forward = word[27:24] != 4'd0;
      if (request_forward) begin
        forward_queue.push_back({word[31:28], word[27:24] - 4'd1, word[23:0]});
      end else begin
        push_consumed(word, flags, edge_number, 1'b1, length == 0);
      end
      request_left = length;
    end else begin
      request_left--;
      if (request_forward) begin
        forward_queue.push_back(word);
      end else begin
        push_consumed(word, flags, edge_number, 1'b0, request_left == 0);
      end
    end
  endfunction

  function automatic void accept_return(logic [31:0] word, int edge_number);
    return_accept_edge = edge_number;
    if (return_left == 0) return_left = int'(word[23:16]);
    else return_left--;
    passing_queue.push_back(word);
  endfunction

  // the node's effects of the resets

  // A response that had started by t + 2 is sent whole, its data words unspecified. One that had not waits, and
  // its data words carry the registers after the reset.
  function automatic void block_reset_effect();
    reset_registers();
    response_undecided = 1'b0;
    contest_known = 1'b0;
    if (own_length.size() == 0) return;
    if (own_length.size() > 1) begin
      fail("two responses open at once");
      return;
    end
    if (output_source == SOURCE_OWN) begin
      unspecify_response();
      return;
    end
    reread_response();
    response_undecided = response_execute_edge < block_t + 2;
    words_after_reset = 0;
  endfunction

  // data words still to leave
  function automatic void unspecify_response();
    for (int i = (output_taken > 0) ? 0 : 1; i < own_length[0]; i++) own_queue[i][32] = 1'b1;
  endfunction

  // a staged swap does not outlive the reset, so STATUS reads 0
  function automatic void reread_response();
    int flags;
    int address;
    if (own_queue[0][31:28] != 4'd9) return;
    flags = (response_flags & ~FLAG_STATUS_ONE) | FLAG_STATUS_ZERO;
    for (int i = 1; i < own_length[0]; i++) begin
      address = response_address + i - 1;
      own_queue[i] = register_read(address, flags);
      if (!register_mapped(address)) count_error();
    end
  endfunction

  function automatic void ring_reset_effect();
    forward_queue.delete();
    passing_queue.delete();
    own_queue.delete();
    own_length.delete();
    consumed_words.delete();
    consumed_flags.delete();
    consumed_edges.delete();
    consumed_headers.delete();
    consumed_lasts.delete();
    response_undecided = 1'b0;
    output_source = SOURCE_NONE;
    output_left = 0;
    output_started = 0;
    output_finished = 0;
    output_taken = 0;
    forwarded_out_left = 0;
    last_contest = SOURCE_OWN;
    contest_known = 1'b1;
    if (request_left != 0) request_drop = 1'b1;
    if (return_left != 0) return_drop = 1'b1;
    request_left = 0;
    return_left = 0;
    request_out_held = 1'b0;
    return_out_held = 1'b0;
    ring_epoch++;
    ring_active = 1'b1;
  endfunction

  // ring outputs

  function automatic void take_forwarded();
    logic [31:0] word;
    checked_forwarded++;
    word = forward_queue.pop_front();
    if (forwarded_out_left > 0) forwarded_out_left--;
    else forwarded_out_left = (word[31:28] == 4'd2) ? 0 : int'(word[23:16]);
  endfunction

  function automatic void check_request_out(int c);
    if (!ring_req_out_valid) return;
    if (forward_queue.size() == 0) begin
      fail($sformatf("ring_req_out carries %08h with nothing to forward", ring_req_out_data));
      return;
    end
    if (ring_req_out_data !== forward_queue[0]) begin
      fail($sformatf("ring_req_out expected %08h seen %08h", forward_queue[0], ring_req_out_data));
    end
  endfunction

  function automatic void start_return_packet(int c);
    logic [31:0] word;
    bit passing_match;
    int own_index;
    int source;
    word = ring_ret_out_data;
    passing_match = passing_queue.size() > 0 && passing_queue[0] === word;
    own_index = -1;
    if (own_length.size() > 0 && own_queue[0][31:0] === word) own_index = 0;
    if (passing_match && own_index >= 0) begin
      fail($sformatf("return header %08h matches both sources; the scenario is ambiguous", word));
      return;
    end
    if (passing_match) begin
      source = SOURCE_PASSING;
      output_left = int'(word[23:16]) + 1;
    end else if (own_index >= 0) begin
      source = SOURCE_OWN;
      output_left = own_length[0];

      // Two words that left after edge t + 2 ahead of this header filled the output buffer then, so the header
      // entered after t + 2. Without them the bench cannot tell, and the data words go unchecked.
      if (response_undecided && words_after_reset < 2) begin
        for (int i = 1; i < own_length[0]; i++) own_queue[i][32] = 1'b1;
      end
      response_undecided = 1'b0;
    end else begin
      string wanted;
      wanted = passing_queue.size() > 0 ? $sformatf("passing %08h", passing_queue[0]) : "no passing packet";
      if (own_length.size() > 0) wanted = {wanted, $sformatf(", own %08h", own_queue[0][31:0])};
      fail($sformatf("ring_ret_out header %08h expected %s", word, wanted));
      return;
    end

    // merge order, where the scenario states it for the packets after a ring reset
    for (int i = 0; i < order_source.size(); i++) begin
      if (order_epoch[i] == ring_epoch) begin
        if (i + output_started < order_source.size() && order_epoch[i + output_started] == ring_epoch) begin
          int wanted_source = order_source[i + output_started];
          if (wanted_source != SOURCE_NONE && wanted_source != source) begin
            fail($sformatf("return packet %0d after the ring reset came from source %0d, expected %0d (1 passing, 2 own)",
                           output_started, source, wanted_source));
            return;
          end
          order_checked++;
        end
        break;
      end
    end
    output_source = source;
    output_started++;
    output_taken = 0;
  endfunction

  function automatic void check_return_out(int c);
    if (!ring_ret_out_valid) return;
    if (output_source == SOURCE_NONE) start_return_packet(c);
    if (done) return;
    if (output_source == SOURCE_PASSING) begin
      if (passing_queue.size() == 0 || ring_ret_out_data !== passing_queue[0]) begin
        fail($sformatf("ring_ret_out passing word expected %08h seen %08h",
                       passing_queue.size() > 0 ? passing_queue[0] : 32'hx, ring_ret_out_data));
      end
    end else begin
      if (own_queue.size() == 0) begin
        fail("ring_ret_out own word with no response pending");
      end else if (!own_queue[0][32] && ring_ret_out_data !== own_queue[0][31:0]) begin
        fail($sformatf("ring_ret_out response word expected %08h seen %08h", own_queue[0][31:0], ring_ret_out_data));
      end
    end
  endfunction

  function automatic void take_return(int c);
    output_taken++;
    if (response_undecided && c >= block_t + 3) words_after_reset++;
    if (output_source == SOURCE_PASSING) begin
      void'(passing_queue.pop_front());
    end else begin
      void'(own_queue.pop_front());
      own_length[0]--;
    end
    output_left--;
    if (output_left == 0) begin
      if (output_source == SOURCE_OWN) checked_own++;
      else checked_passing++;
      if (output_source == SOURCE_OWN) begin
        void'(own_length.pop_front());
        response_left_edge = c;
      end
      output_source = SOURCE_NONE;
      output_finished++;
    end
  endfunction

  function automatic bit own_pending();
    return own_length.size() > 0 || consumed_words.size() > 0;
  endfunction

  // ready rules around the resets

  function automatic void check_readies(int c);
    int e;
    e = c + 1;
    if (e >= ring_t + 4 && e <= ring_u + 3) begin
      if (ring_req_in_ready || ring_ret_in_ready || ring_req_out_valid || ring_ret_out_valid) begin
        fail($sformatf("ring outputs not low during the ring reset: ready %b %b valid %b %b", ring_req_in_ready,
                       ring_ret_in_ready, ring_req_out_valid, ring_ret_out_valid));
      end
      return;
    end
    if (e == ring_u + 4 && !in_block_reset(e)) begin
      if (!ring_req_in_ready || !ring_ret_in_ready) begin
        fail($sformatf("ready outputs %b %b did not rise at the end of the ring reset", ring_req_in_ready,
                       ring_ret_in_ready));
      end
    end
    // The request input closes whatever the packet in progress, the return input once no passing packet is
    // in progress at it.
    if (e >= block_t + 4 && e <= block_u + 3) begin
      if (ring_req_in_ready) begin
        fail("ring_req_in_ready high during the block reset");
      end
      if (ring_ret_in_ready && return_left == 0) begin
        fail("ring_ret_in_ready high during the block reset with no passing packet in progress at the input");
      end
    end

    // with at most the decoder's word waiting, the request input buffer has room again at u + 3
    if (e == block_u + 4 && !(e >= ring_t + 3 && e <= ring_u + 3)) begin
      if (!ring_req_in_ready && forward_queue.size() == 0 && consumed_words.size() <= 1) begin
        fail("ring_req_in_ready low at edge u + 4 after a block reset, with the request input buffer empty");
      end
      if (!ring_ret_in_ready && return_left == 0 && passing_queue.size() == 0 && output_source == SOURCE_NONE &&
          return_accept_edge <= block_u - 2) begin
        fail("ring_ret_in_ready low at edge u + 4 after a block reset, with the return channel quiet");
      end
    end
  endfunction

  // ring_ret_in_ready as sampled at the coming edge, at the rows that give it
  function automatic void check_return_ready();
    logic [ROW_WIDTH-1:0] row;
    if (edge_row > last_edge) return;
    row = rows[edge_row];
    if (!row[ROW_RET_IN_CHECK]) return;
    if (ring_ret_in_ready !== row[ROW_RET_IN_READY]) begin
      fail($sformatf("ring_ret_in_ready expected %b seen %b", row[ROW_RET_IN_READY], ring_ret_in_ready));
    end
    checked_ready++;
  endfunction

  // upstream and downstream drivers

  function automatic bit entry_ready(int start, int flags, int e);
    if ((flags & FLAG_GATE) != 0) return output_finished >= start;
    return edge_row >= start;
  endfunction

  function automatic void drive_ring(int c);
    int e;
    bit hold;
    e = c + 1;
    hold = e >= ring_t + 3 && e <= ring_u + 3;

    // the upstream node forgets a packet that the ring reset cut
    if (request_drop && !hold) begin
      request_offering = 1'b0;
      while (request_next < request_flags.size() && (request_flags[request_next] & FLAG_START) == 0) begin
        request_next++;
      end
      request_drop = 1'b0;
    end
    if (return_drop && !hold) begin
      return_offering = 1'b0;
      while (return_next < return_flags.size() && (return_flags[return_next] & FLAG_START) == 0) begin
        return_next++;
      end
      return_drop = 1'b0;
    end
    if (hold) begin
      request_offering = 1'b0;
      return_offering = 1'b0;
    end

    if (!hold && !request_offering && request_next < request_words.size() &&
        entry_ready(request_start[request_next], request_flags[request_next], e)) begin
      request_offering = 1'b1;
      if ((request_flags[request_next] & FLAG_MUST) != 0) begin
        if (edge_row != request_start[request_next]) begin
          fail($sformatf("request word %08h planned for edge %0d could not be offered before edge %0d",
                         request_words[request_next], request_start[request_next], edge_row));
        end else if (!ring_req_in_ready) begin
          fail($sformatf("request word %08h offered at edge %0d to an idle node was not accepted",
                         request_words[request_next], edge_row));
        end
        checked_must++;
      end
    end
    if (!hold && !return_offering && return_next < return_words.size() &&
        entry_ready(return_start[return_next], return_flags[return_next], e)) begin
      return_offering = 1'b1;
    end

    ring_req_in_valid = request_offering;
    ring_req_in_data = request_offering ? request_words[request_next] : 32'h0;
    ring_ret_in_valid = return_offering;
    ring_ret_in_data = return_offering ? return_words[return_next] : 32'h0;

    take_request_in = request_offering && ring_req_in_ready;
    take_return_in = return_offering && ring_ret_in_ready;
    offered_request = ring_req_in_data;
    offered_return = ring_ret_in_data;
    offered_flags = request_offering ? request_flags[request_next] : 0;
    if (take_request_in) begin
      request_offering = 1'b0;
      request_next++;
    end
    if (take_return_in) begin
      return_offering = 1'b0;
      return_next++;
    end
  endfunction

  // e is the coming edge and r the row of vectors that it takes
  function automatic void drive_edge(int e, int r);
    logic [ROW_WIDTH-1:0] row;
    bit next_rst_n;
    bit next_ring_rst_n;
    edge_row = r;
    if (r <= last_edge) begin
      row = rows[r];
      rx_valid = row[ROW_RX_VALID];
      rx_data = row[BEAT_WIDTH-1:0];
      next_rst_n = row[ROW_RST_N];
      next_ring_rst_n = row[ROW_RING_RST_N];
      ring_req_out_ready = row[ROW_REQ_OUT_READY];
      ring_ret_out_ready = row[ROW_RET_OUT_READY];
    end else begin
      rx_valid = 1'b0;
      rx_data = '0;
      next_rst_n = 1'b1;
      next_ring_rst_n = 1'b1;
      ring_req_out_ready = 1'b1;
      ring_ret_out_ready = 1'b1;
    end
    if (!next_rst_n && driven_rst_n) begin
      block_t = e;
      block_u = FOREVER;
    end
    if (next_rst_n && !driven_rst_n) block_u = e;
    if (!next_ring_rst_n && driven_ring_rst_n) begin
      ring_t = e;
      ring_u = FOREVER;
    end
    if (next_ring_rst_n && !driven_ring_rst_n) ring_u = e;
    driven_rst_n = next_rst_n;
    driven_ring_rst_n = next_ring_rst_n;
    rst_n = next_rst_n;
    ring_rst_n = next_ring_rst_n;
  endfunction

  // transmit port

  function automatic void check_tx(int c);
    logic [ROW_WIDTH-1:0] row;
    logic expected_valid;
    logic [BEAT_WIDTH-1:0] expected_data;
    if (edge_row <= last_edge) begin
      row = rows[edge_row];
      if (!row[ROW_CHECK]) return;
      expected_valid = row[ROW_EXPECT_VALID];
      expected_data = row[ROW_EXPECT+:BEAT_WIDTH];
    end else begin
      expected_valid = 1'b0;
      expected_data = '0;
    end
    if (expected_valid) checked_beats++;

    // the interface holds tx_data at zero whenever tx_valid is low, whatever the vectors say
    if (tx_valid !== 1'b1 && tx_data !== '0) begin
      fail($sformatf("tx_data not zero while tx_valid is %b (expected valid %b)", tx_valid, expected_valid));
      return;
    end
    if (tx_valid !== expected_valid || tx_data !== expected_data) begin
      for (int f = 0; f < 32; f++) begin
        if (tx_data[10*f+:10] !== expected_data[10*f+:10]) begin
          fail($sformatf("tx_valid %b expected %b; tx_data field %0d (lane %0d, %s, %s) expected %0d seen %0d",
                         tx_valid, expected_valid, f, f / 4, (f % 4) < 2 ? "X" : "Y", (f % 2) == 1 ? "Q" : "I",
                         $signed(expected_data[10*f+:10]), $signed(tx_data[10*f+:10])));
          return;
        end
      end
      fail($sformatf("tx_valid expected %b seen %b", expected_valid, tx_valid));
    end
  endfunction

  function automatic void measure(int c);
    if (edge_row <= last_edge && rows[edge_row][ROW_RX_VALID] && c >= block_u + 3 && block_u != FOREVER) begin
      accepted_edges.push_back(c);
    end
    if (tx_valid === 1'b1 && c > block_u + 3) begin
      int measured;
      if (first_output < 0) first_output = c;
      last_output = c;
      output_beats++;
      if (accepted_edges.size() == 0) begin
        if (test_name == "workload") fail("tx_valid with no beat received");
        return;
      end
      measured = c - accepted_edges.pop_front();
      if (latency < 0) latency = measured;
      else if (measured != latency && test_name == "workload") begin
        fail($sformatf("latency changed from %0d to %0d cycles", latency, measured));
      end
    end
  endfunction

  // one step per cycle, at the falling edge: outputs after edge c are checked, inputs for edge c + 1 driven

  function automatic bit drained();
    return request_next >= request_words.size() && return_next >= return_words.size() && !request_offering &&
           !return_offering && forward_queue.size() == 0 && passing_queue.size() == 0 && !own_pending() &&
           output_source == SOURCE_NONE;
  endfunction

  function automatic void step(int c);
    // handshakes at edge c
    if (ring_active) begin
      if (trace && take_request_in) $display("%0d req_in %08h", c, offered_request);
      if (trace && take_return_in) $display("%0d ret_in %08h", c, offered_return);
      if (trace && take_request_out) $display("%0d req_out %08h", c, forward_queue[0]);
      if (trace && take_return_out) $display("%0d ret_out %08h", c, return_out_word);
      if (take_request_in) accept_request(offered_request, offered_flags, c);
      if (take_return_in) accept_return(offered_return, c);
      if (take_request_out) take_forwarded();
      if (take_return_out) take_return(c);
    end
    execute_words(c);
    if (trace && (c == block_t + 3 || c == ring_t + 3)) $display("%0d %s reset takes effect", c, c == block_t + 3 ? "block" : "ring");

    // resets taking effect at edge c
    if (c == block_t + 3) block_resets++;
    if (c == block_t + 3 && transmit_was_valid) transmit_cuts++;
    if (c == ring_t + 3) ring_resets++;
    if (c == block_t + 3) block_reset_effect();
    if (c == ring_t + 3) ring_reset_effect();

    // outputs after edge c
    check_tx(c);
    transmit_was_valid = tx_valid === 1'b1;
    if (done) return;
    if (test_name == "workload") measure(c);
    if (done) return;
    if (ring_active) begin
      if (request_out_held && !(ring_req_out_valid && ring_req_out_data === request_out_word)) begin
        fail($sformatf("ring_req_out changed from %08h while stalled", request_out_word));
        return;
      end
      if (return_out_held && !(ring_ret_out_valid && ring_ret_out_data === return_out_word)) begin
        fail($sformatf("ring_ret_out changed from %08h while stalled", return_out_word));
        return;
      end
      check_readies(c);
      if (done) return;
      check_request_out(c);
      if (done) return;
      check_return_out(c);
      if (done) return;
      if (forward_queue.size() > NODE_WORDS) fail($sformatf("%0d forwarded words inside the node", forward_queue.size()));
      if (passing_queue.size() > NODE_WORDS) fail($sformatf("%0d passing words inside the node", passing_queue.size()));
      if (done) return;
    end

    // end of the part
    if (edge_row > last_edge) begin
      drain_edges++;
      if (drained() && edge_row > last_edge + LATENCY + 2) begin
        finish_part(c);
        return;
      end
      if (drain_edges > drain_limit) begin
        fail($sformatf("ring traffic did not drain: %0d request and %0d return words unsent, %0d forwarded, %0d passing, %0d own words expected (next own %08h)",
                       request_words.size() - request_next, return_words.size() - return_next, forward_queue.size(),
                       passing_queue.size(), own_queue.size(), own_queue.size() > 0 ? own_queue[0][31:0] : 32'h0));
        return;
      end
    end

    // inputs for edge c + 1, holding a wait row until the ring traffic before it has drained
    if (edge_row <= last_edge && rows[edge_row][ROW_WAIT] && !released(edge_row)) begin
      wait_edges++;
      if (wait_edges > drain_limit) begin
        fail($sformatf("ring traffic did not drain at the wait row: %0d request words unsent, %0d own words expected",
                       request_words.size() - request_next, own_queue.size()));
        return;
      end
      drive_edge(c + 1, edge_row);
    end else begin
      drive_edge(c + 1, edge_row + 1);
    end
    if (ring_active) check_return_ready();
    if (done) return;
    if (ring_active) drive_ring(c);
    take_request_out = ring_active && ring_req_out_valid && ring_req_out_ready;
    take_return_out = ring_active && ring_ret_out_valid && ring_ret_out_ready;
    request_out_held = ring_active && ring_req_out_valid && !ring_req_out_ready;
    request_out_word = ring_req_out_data;
    return_out_held = ring_active && ring_ret_out_valid && !ring_ret_out_ready;
    return_out_word = ring_ret_out_data;
    count_stalls();
  endfunction

  // the words planned up to row r have all left, and nothing planned later may go yet
  function automatic bit released(int r);
    if (request_offering || return_offering) return 1'b0;
    if (request_next < request_words.size() &&
        ((request_flags[request_next] & FLAG_GATE) != 0 || request_start[request_next] <= r)) begin
      return 1'b0;
    end
    if (return_next < return_words.size() && return_start[return_next] <= r) return 1'b0;
    return forward_queue.size() == 0 && passing_queue.size() == 0 && !own_pending() && output_source == SOURCE_NONE;
  endfunction

  // a stall of LONG_STALL edges or more counts when the output was inside a packet as it began
  function automatic void count_stalls();
    if (!ring_active) begin
      request_stall_run = 0;
      return_stall_run = 0;
      return;
    end
    if (!ring_req_out_ready) begin
      if (request_stall_run == 0) request_stall_inside = forwarded_out_left > 0;
      request_stall_run++;
      if (request_stall_run == LONG_STALL && request_stall_inside) request_stalls_inside++;
    end else begin
      request_stall_run = 0;
    end
    if (!ring_ret_out_ready) begin
      if (return_stall_run == 0) return_stall_inside = output_source != SOURCE_NONE && output_taken > 0;
      return_stall_run++;
      if (return_stall_run == LONG_STALL && return_stall_inside) return_stalls_inside++;
    end else begin
      return_stall_run = 0;
    end
  endfunction

  function automatic void finish_part(int c);
    int wanted;
    wanted = order_source.size();
    if (order_checked != wanted) begin
      fail($sformatf("%0d of %0d return packets in the stated order were seen", order_checked, wanted));
      return;
    end
    if (request_stalls_inside < request_stalls_wanted || return_stalls_inside < return_stalls_wanted) begin
      fail($sformatf("%0d request and %0d return output stalls of %0d edges began inside a packet, %0d and %0d wanted",
                     request_stalls_inside, return_stalls_inside, LONG_STALL, request_stalls_wanted,
                     return_stalls_wanted));
      return;
    end
    if (test_name == "workload") begin
      real rate;
      if (first_output < 0 || latency < 0) begin
        fail("no output beat measured");
        return;
      end
      rate = 8.0 * real'(output_beats) / real'(last_output - first_output + 1);
      if (rate == 8.0) $display("FIGURE symbols_per_cycle 8");
      else $display("FIGURE symbols_per_cycle %0.3f", rate);
      $display("FIGURE latency_cycles %0d", latency);
      $display("FIGURE cycles %0d", cycle);
    end
    $display("%s: checked %0d beats, %0d forwarded words, %0d passing packets, %0d responses, %0d timed words, %0d ready edges, %0d block and %0d ring resets (%0d with tx_valid falling at the reset edge) in %0d cycles",
             test_name, checked_beats, checked_forwarded, checked_passing, checked_own, checked_must, checked_ready,
             block_resets, ring_resets, transmit_cuts, c - part_base);
    next_part(c);
  endfunction

  function automatic void next_part(int c);
    part_index++;
    if (part_index < part_names.size()) begin
      start_part(c);
      return;
    end
    done = 1'b1;
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d of %0d parts failed: %s", failures, part_names.size(), failed_parts);
    end
    $finish;
  endfunction

  // a part begins with both resets low at its first rows, so nothing of the part before it remains
  function automatic void start_part(int c);
    test_name = part_names[part_index];
    part_base = c;
    request_words.delete();
    request_start.delete();
    request_flags.delete();
    return_words.delete();
    return_start.delete();
    return_flags.delete();
    order_source.delete();
    order_epoch.delete();
    request_next = 0;
    return_next = 0;
    request_offering = 1'b0;
    return_offering = 1'b0;
    request_drop = 1'b0;
    return_drop = 1'b0;
    order_checked = 0;
    ring_active = 1'b0;
    take_request_in = 1'b0;
    take_return_in = 1'b0;
    take_request_out = 1'b0;
    take_return_out = 1'b0;
    request_out_held = 1'b0;
    return_out_held = 1'b0;
    ring_req_in_valid = 1'b0;
    ring_req_in_data = '0;
    ring_ret_in_valid = 1'b0;
    ring_ret_in_data = '0;
    drain_edges = 0;
    wait_edges = 0;
    drain_limit = DRAIN_LIMIT;
    request_stalls_inside = 0;
    return_stalls_inside = 0;
    request_stalls_wanted = 0;
    return_stalls_wanted = 0;
    request_stall_run = 0;
    return_stall_run = 0;
    checked_beats = 0;
    checked_forwarded = 0;
    checked_passing = 0;
    checked_own = 0;
    checked_must = 0;
    checked_ready = 0;
    block_resets = 0;
    ring_resets = 0;
    transmit_cuts = 0;
    transmit_was_valid = 1'b0;
    load(test_name);
    if (done) return;
    drive_edge(c + 1, 1);
  endfunction

  // setup

  function automatic void load(string name);
    int count;
    int first;
    int length;
    logic [63:0] entry;
    for (int i = 0; i < MAX_EDGES; i++) rows[i] = '0;
    for (int i = 0; i < MAX_ENTRIES; i++) entries[i] = '0;
    $readmemh({"tests/cases/", name, "_edges.hex"}, rows);
    $readmemh({"tests/cases/", name, "_ring.hex"}, entries);
    last_edge = 0;
    for (int e = 1; e < MAX_EDGES; e++) begin
      if (rows[e][ROW_LAST] === 1'b1) begin
        last_edge = e;
        break;
      end
    end
    if (last_edge == 0) begin
      fail($sformatf("no vectors for test %s in tests/cases", name));
      return;
    end
    count = 0;
    for (int i = 0; i < MAX_ENTRIES; i++) begin
      entry = entries[i];
      if (entry[63:60] === KIND_END) break;
      if (entry[63:60] === KIND_REQUEST) begin
        request_words.push_back(entry[31:0]);
        request_start.push_back(int'(entry[51:32]));
        request_flags.push_back(int'(entry[59:52]));
      end else if (entry[63:60] === KIND_RETURN) begin
        return_words.push_back(entry[31:0]);
        return_start.push_back(int'(entry[51:32]));
        return_flags.push_back(int'(entry[59:52]));
      end else if (entry[63:60] === KIND_ORDER) begin
        // epochs count the ring resets of this part, its power-on reset being the first
        order_source.push_back(int'(entry[3:0]));
        order_epoch.push_back(int'(entry[51:32]) + ring_epoch);
      end else if (entry[63:60] === KIND_DRAIN) begin
        drain_limit = int'(entry[31:0]);
        if (drain_limit > MAX_DRAIN_LIMIT) fail($sformatf("drain limit %0d over %0d", drain_limit, MAX_DRAIN_LIMIT));
      end else if (entry[63:60] === KIND_COVER) begin
        if (entry[19:16] == 4'd1) request_stalls_wanted = int'(entry[15:0]);
        else return_stalls_wanted = int'(entry[15:0]);
      end else if (entry[63:60] === KIND_REPEAT) begin
        // the request packet just listed is offered this many times more
        first = request_words.size() - 1;
        while (first > 0 && (request_flags[first] & FLAG_START) == 0) first--;
        length = request_words.size() - first;
        for (int k = 0; k < int'(entry[31:0]); k++) begin
          for (int i = 0; i < length; i++) begin
            request_words.push_back(request_words[first + i]);
            request_start.push_back(request_start[first + i]);
            request_flags.push_back(request_flags[first + i] & ~FLAG_MUST);
          end
        end
      end else begin
        fail($sformatf("unreadable ring entry %0d in tests/cases/%s_ring.hex", i, name));
        return;
      end
      count++;
    end
    if (count == MAX_ENTRIES) fail("ring entry list has no end marker");
  endfunction

  // +test= names one part or several, separated by commas, played one after another
  function automatic void split_list(string list);
    int from;
    from = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        if (i > from) part_names.push_back(list.substr(from, i - 1));
        from = i + 1;
      end
    end
  endfunction

  initial begin
    reset_registers();
    if (!$value$plusargs("test=%s", test_list)) begin
      $display("BENCH FAIL no +test=NAME given");
      $finish;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.889;
    trace = $test$plusargs("trace");
    split_list(test_list);
    if (part_names.size() == 0 || part_names.size() > MAX_PARTS) begin
      $display("BENCH FAIL +test=%s names %0d parts, 1 to %0d allowed", test_list, part_names.size(), MAX_PARTS);
      $finish;
    end
    part_index = 0;
    start_part(0);
    if (done) begin
      $display("BENCH FAIL %s", test_list);
      $finish;
    end
    started = 1'b1;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // after a failure the rest of the part is skipped
  always @(negedge clk) begin
    if (started && !done) step(cycle);
    else if (started && done && part_index < part_names.size()) begin
      done = 1'b0;
      next_part(cycle);
    end
  end

  // watchdog, in simulated time
  initial begin
    wait (started);
    #(real'(part_names.size()) * real'(MAX_EDGES + 2 * MAX_DRAIN_LIMIT + 100) * 2.0 * period_ns);
    if (!done) begin
      done = 1'b1;
      $display("BENCH FAIL test=%s watchdog expired at edge %0d", test_name, cycle);
      $finish;
    end
  end

endmodule
