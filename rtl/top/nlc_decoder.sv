// Request decoder. It takes the words of the packets addressed to this node into a one-word input register
// and executes them one per cycle in arrival order: writes go to the shadow registers, a commit is handed to
// the register bank, and reads and errors leave as a response packet. The decoder is held until the last
// word of a response has left the node, while the bank cannot yet take a commit, and during a block reset,
// so that every word it takes acts on the bank out of reset and every read it executes is answered.
module nlc_decoder (
  input  logic        clk,
  input  logic        block_reset,
  input  logic        ring_reset,

  // consumed words from the ring node
  input  logic        word_valid,
  output logic        word_ready,
  input  logic [31:0] word_data,
  input  logic        word_header,
  input  logic        word_last,

  // response to the ring node
  output logic        response_valid,
  input  logic        response_ready,
  output logic [31:0] response_data,
  output logic        response_last,
  input  logic        response_leaving,

  // register bank
  output logic [15:0] access_address,
  output logic [7:0]  access_count,
  input  logic        access_writable,
  input  logic        access_mapped,
  output logic        write_enable,
  output logic [31:0] write_data,
  output logic        commit_request,
  input  logic        commit_ready,
  output logic        error_increment,
  output logic [15:0] read_address,
  input  logic [31:0] read_data,
  input  logic        read_mapped
);

  localparam logic [3:0] OPCODE_WRITE = 4'd1;
  localparam logic [3:0] OPCODE_READ = 4'd2;
  localparam logic [3:0] OPCODE_COMMIT = 4'd3;
  localparam logic [3:0] KIND_READ = 4'd9;
  localparam logic [3:0] KIND_ERROR = 4'd15;
  localparam logic [1:0] CODE_NONE = 2'd0;
  localparam logic [1:0] CODE_OPCODE = 2'd1;
  localparam logic [1:0] CODE_ADDRESS = 2'd2;

  // input register
  logic        word_valid_q;
  logic [31:0] word_q;
  logic        header_q;
  logic        last_q;
  logic        held;
  logic        execute;

  assign execute = word_valid_q & ~held;
  assign word_ready = ~word_valid_q | execute;

  always_ff @(posedge clk) begin
    if (ring_reset) begin
      word_valid_q <= 1'b0;
    end else if (word_ready) begin
      word_valid_q <= word_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid & word_ready) begin
      word_q <= word_data;
      header_q <= word_header;
      last_q <= word_last;
    end
  end

  // packet in progress
  logic [3:0]  packet_opcode_q;
  logic [15:0] packet_address_q;
  logic [7:0]  packet_offset_q;
  logic        packet_dropped_q;
  logic [3:0]  opcode;
  logic        is_write;
  logic        is_read;
  logic        is_commit;
  logic        is_unknown;

  assign opcode = header_q ? word_q[31:28] : packet_opcode_q;
  assign is_write = opcode == OPCODE_WRITE;
  assign is_read = opcode == OPCODE_READ;
  assign is_commit = opcode == OPCODE_COMMIT;
  assign is_unknown = ~is_write & ~is_read & ~is_commit;

  // Addresses do not wrap: a data word past 0xFFFF is unmapped.
  logic access_beyond;
  logic word_writable;

  assign {access_beyond, access_address} = header_q ? {1'b0, word_q[15:0]}
                                                    : {1'b0, packet_address_q} + 17'(packet_offset_q);
  assign word_writable = access_writable & ~access_beyond;
  assign access_count = header_q ? word_q[23:16] : 8'd1;

  // actions
  logic       write_drop;
  logic       write_failed;
  logic       start_read;
  logic       start_error;
  logic [1:0] error_code;

  assign write_enable = execute & ~header_q & is_write & word_writable;
  assign write_data = word_q;
  assign write_drop = execute & ~header_q & is_write & ~word_writable;
  assign start_read = execute & header_q & is_read;
  assign write_failed = ~header_q & is_write & (packet_dropped_q | ~word_writable);
  assign start_error = execute & last_q & (is_unknown | write_failed);
  assign error_code = is_unknown ? CODE_OPCODE : CODE_ADDRESS;

  always_ff @(posedge clk) begin
    if (execute) begin
      if (header_q) begin
        packet_opcode_q <= word_q[31:28];
        packet_address_q <= word_q[15:0];
        packet_offset_q <= 8'd0;
        packet_dropped_q <= 1'b0;
      end else begin
        packet_offset_q <= packet_offset_q + 8'd1;
        packet_dropped_q <= packet_dropped_q | write_drop;
      end
    end
  end

  // commit handshake
  always_ff @(posedge clk) begin
    if (ring_reset | block_reset) begin
      commit_request <= 1'b0;
    end else if (execute & header_q & is_commit) begin
      commit_request <= 1'b1;
    end else if (commit_ready) begin
      commit_request <= 1'b0;
    end
  end

  // response
  logic        response_pending_q;
  logic        response_started_q;
  logic        response_error_q;
  logic [1:0]  response_code_q;
  logic [7:0]  response_remaining_q;
  logic [15:0] response_address_q;
  logic        response_beyond_q;
  logic        read_word_mapped;
  logic        response_data_word;
  logic [31:0] response_header;

  assign held = block_reset | response_pending_q | response_leaving | (commit_request & ~commit_ready);

  // A response that has not started when the block reset arrives waits for the reset's end, so that its
  // data words carry the registers' values after the reset.
  assign response_valid = response_pending_q & (response_started_q | ~block_reset);
  assign response_data_word = response_ready & response_started_q;
  assign response_last = response_started_q ? (response_remaining_q == 8'd1) : (response_remaining_q == 8'd0);
  assign response_header = {response_error_q ? KIND_ERROR : KIND_READ, 2'b00, response_code_q,
                            response_remaining_q, response_address_q};
  assign read_word_mapped = read_mapped & ~response_beyond_q;
  assign response_data = response_started_q ? (response_beyond_q ? 32'd0 : read_data) : response_header;
  assign read_address = response_address_q;

  always_ff @(posedge clk) begin
    if (ring_reset) begin
      response_pending_q <= 1'b0;
      response_started_q <= 1'b0;
    end else if (start_read | start_error) begin
      response_pending_q <= 1'b1;
      response_started_q <= 1'b0;
    end else if (response_ready) begin
      response_pending_q <= ~response_last;
      response_started_q <= ~response_last;
    end
  end

  always_ff @(posedge clk) begin
    if (start_read) begin
      response_error_q <= 1'b0;
      response_code_q <= access_mapped ? CODE_NONE : CODE_ADDRESS;
      response_remaining_q <= word_q[23:16];
      response_address_q <= word_q[15:0];
      response_beyond_q <= 1'b0;
    end else if (start_error) begin
      response_error_q <= 1'b1;
      response_code_q <= error_code;
      response_remaining_q <= 8'd0;
      response_address_q <= header_q ? word_q[15:0] : packet_address_q;
      response_beyond_q <= 1'b0;
    end else if (response_data_word) begin
      response_remaining_q <= response_remaining_q - 8'd1;
      response_address_q <= response_address_q + 16'd1;
      response_beyond_q <= response_beyond_q | (response_address_q == 16'hFFFF);
    end
  end

  // Each unknown header, dropped write word and unmapped read word counts once.
  assign error_increment = (execute & header_q & is_unknown)
                         | write_drop
                         | (response_data_word & ~read_word_mapped & ~block_reset);

endmodule
