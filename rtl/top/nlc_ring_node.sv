// Control ring node. Request packets with a non-zero hop count are forwarded with the count decremented,
// and packets with a hop count of zero are handed word by word to the decoder. The return channel forwards
// passing packets unchanged and merges the decoder's responses at packet boundaries, in round robin. Only
// the ring reset clears the framing state. A block reset closes the request input at once, whatever the
// packet in progress, and the return input at its next packet boundary. Each ring output leaves through a
// two-entry buffer, so that its ready reaches no decision of the node.
module nlc_ring_node (
  input  logic        clk,
  input  logic        block_reset,
  input  logic        ring_reset,

  // request channel
  input  logic        ring_req_in_valid,
  output logic        ring_req_in_ready,
  input  logic [31:0] ring_req_in_data,
  output logic        ring_req_out_valid,
  input  logic        ring_req_out_ready,
  output logic [31:0] ring_req_out_data,

  // return channel
  input  logic        ring_ret_in_valid,
  output logic        ring_ret_in_ready,
  input  logic [31:0] ring_ret_in_data,
  output logic        ring_ret_out_valid,
  input  logic        ring_ret_out_ready,
  output logic [31:0] ring_ret_out_data,

  // consumed words to the decoder
  output logic        word_valid,
  input  logic        word_ready,
  output logic [31:0] word_data,
  output logic        word_header,
  output logic        word_last,

  // own responses from the decoder
  input  logic        response_valid,
  output logic        response_ready,
  input  logic [31:0] response_data,
  input  logic        response_last,
  output logic        response_leaving
);

  localparam logic [3:0] OPCODE_READ = 4'd2;

  // A read request carries no data words, whatever its count field says.
  function automatic logic [7:0] request_length(input logic [3:0] opcode, input logic [7:0] count);
    request_length = (opcode == OPCODE_READ) ? 8'd0 : count;
  endfunction

  // request input buffer
  logic        request_refuse;
  logic        request_head_valid;
  logic        request_pop;
  logic [31:0] request_head;

  nlc_skid_buffer #(
    .WIDTH(32)
  ) u_request_buffer (
    .clk      (clk),
    .clear    (ring_reset),
    .refuse   (request_refuse),
    .in_valid (ring_req_in_valid),
    .in_ready (ring_req_in_ready),
    .in_data  (ring_req_in_data),
    .out_valid(request_head_valid),
    .out_ready(request_pop),
    .out_data (request_head)
  );

  // The request input closes for the whole block reset. The framing at the buffer head is kept, so a packet
  // cut at the input goes on after the reset with the words that wait upstream.
  assign request_refuse = block_reset;

  // request framing at the buffer head
  logic [7:0] request_head_remaining_q;
  logic       request_forwarding_q;
  logic       request_at_header;
  logic       request_forward_word;
  logic       request_out_room;
  logic       request_forward;
  logic [31:0] request_forward_data;

  assign request_at_header = request_head_remaining_q == 8'd0;
  assign request_forward_word = request_at_header ? (request_head[27:24] != 4'd0) : request_forwarding_q;
  assign request_forward = request_head_valid & request_forward_word & request_out_room;

  assign word_valid = request_head_valid & ~request_forward_word;
  assign word_data = request_head;
  assign word_header = request_at_header;
  assign word_last = request_at_header
                   ? (request_length(request_head[31:28], request_head[23:16]) == 8'd0)
                   : (request_head_remaining_q == 8'd1);

  assign request_pop = request_forward | (word_valid & word_ready);

  always_ff @(posedge clk) begin
    if (ring_reset) begin
      request_head_remaining_q <= 8'd0;
      request_forwarding_q <= 1'b0;
    end else if (request_pop) begin
      if (request_at_header) begin
        request_head_remaining_q <= request_length(request_head[31:28], request_head[23:16]);
        request_forwarding_q <= request_forward_word;
      end else begin
        request_head_remaining_q <= request_head_remaining_q - 8'd1;
      end
    end
  end

  // hop decrement on a forwarded header
  always_comb begin
    request_forward_data = request_head;
    if (request_at_header) begin
      request_forward_data[27:24] = request_head[27:24] - 4'd1;
    end
  end

  // request output buffer
  nlc_output_buffer #(
    .WIDTH (32),
    .MARKED(1'b0)
  ) u_request_output (
    .clk      (clk),
    .clear    (ring_reset),
    .in_valid (request_forward),
    .in_ready (request_out_room),
    .in_data  (request_forward_data),
    .in_mark  (1'b0),
    .out_valid(ring_req_out_valid),
    .out_ready(ring_req_out_ready),
    .out_data (ring_req_out_data),
    .mark_held()
  );

  // return input buffer
  logic        return_refuse;
  logic        return_head_valid;
  logic        return_pop;
  logic [31:0] return_head;

  nlc_skid_buffer #(
    .WIDTH(32)
  ) u_return_buffer (
    .clk      (clk),
    .clear    (ring_reset),
    .refuse   (return_refuse),
    .in_valid (ring_ret_in_valid),
    .in_ready (ring_ret_in_ready),
    .in_data  (ring_ret_in_data),
    .out_valid(return_head_valid),
    .out_ready(return_pop),
    .out_data (return_head)
  );

  // return framing at the input
  logic       return_push;
  logic [7:0] return_input_remaining_q;
  logic [7:0] return_input_remaining_next;

  assign return_push = ring_ret_in_valid & ring_ret_in_ready;

  always_comb begin
    return_input_remaining_next = return_input_remaining_q;
    if (return_push) begin
      if (return_input_remaining_q == 8'd0) begin
        return_input_remaining_next = ring_ret_in_data[23:16];
      end else begin
        return_input_remaining_next = return_input_remaining_q - 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ring_reset) begin
      return_input_remaining_q <= 8'd0;
    end else begin
      return_input_remaining_q <= return_input_remaining_next;
    end
  end

  logic return_boundary_next;

  assign return_boundary_next = return_push
                              ? ((return_input_remaining_q == 8'd0)
                                 ? (ring_ret_in_data[23:16] == 8'd0)
                                 : (return_input_remaining_q == 8'd1))
                              : (return_input_remaining_q == 8'd0);
  assign return_refuse = block_reset & return_boundary_next;

  // return merge
  logic       passing_active_q;
  logic       own_active_q;
  logic [7:0] passing_remaining_q;
  logic       own_first_q;
  logic       return_boundary;
  logic       return_out_room;
  logic       contest;
  logic       choose_passing;
  logic       choose_own;
  logic       send_passing;
  logic       send_own;

  assign return_boundary = ~passing_active_q & ~own_active_q;
  assign contest = return_head_valid & response_valid;
  assign choose_passing = return_head_valid & (~response_valid | ~own_first_q);
  assign choose_own = response_valid & (~return_head_valid | own_first_q);

  assign send_passing = return_out_room & (return_boundary ? choose_passing : (passing_active_q & return_head_valid));
  assign send_own = return_out_room & (return_boundary ? choose_own : (own_active_q & response_valid));

  assign return_pop = send_passing;
  assign response_ready = send_own;

  always_ff @(posedge clk) begin
    if (ring_reset) begin
      passing_active_q <= 1'b0;
      passing_remaining_q <= 8'd0;
    end else if (send_passing) begin
      if (return_boundary) begin
        passing_active_q <= return_head[23:16] != 8'd0;
        passing_remaining_q <= return_head[23:16];
      end else begin
        passing_active_q <= passing_remaining_q != 8'd1;
        passing_remaining_q <= passing_remaining_q - 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ring_reset) begin
      own_active_q <= 1'b0;
    end else if (send_own) begin
      own_active_q <= ~response_last;
    end
  end

  // The passing packet wins the first contest after the ring reset, and the winner then alternates.
  always_ff @(posedge clk) begin
    if (ring_reset) begin
      own_first_q <= 1'b0;
    end else if (return_boundary & return_out_room & contest) begin
      own_first_q <= ~own_first_q;
    end
  end

  // return output buffer
  // The last word of an own response carries the mark, and the decoder stays held until it has left on
  // ring_ret_out.
  nlc_output_buffer #(
    .WIDTH (32),
    .MARKED(1'b1)
  ) u_return_output (
    .clk      (clk),
    .clear    (ring_reset),
    .in_valid (send_passing | send_own),
    .in_ready (return_out_room),
    .in_data  (send_passing ? return_head : response_data),
    .in_mark  (send_own & response_last),
    .out_valid(ring_ret_out_valid),
    .out_ready(ring_ret_out_ready),
    .out_data (ring_ret_out_data),
    .mark_held(response_leaving)
  );

endmodule
