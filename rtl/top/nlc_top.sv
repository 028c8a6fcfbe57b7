// Top level of Enns-NLC. Two spine bands each take four lanes of the receive bus at the south edge, slice
// them and form each lane's window from both bands' decisions, hand it to the lane's two tiles through the
// spine row register beside them, and collect the results on the way to the transmit port, 18 cycles
// after the receive port. The ring node, decoder and register bank in the strip between the bands set
// the configuration that both bands take through their spine rows.
module nlc_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_rst_n,

  input  logic         rx_valid,
  input  logic [319:0] rx_data,
  output logic         tx_valid,
  output logic [319:0] tx_data,

  input  logic         ring_req_in_valid,
  output logic         ring_req_in_ready,
  input  logic [31:0]  ring_req_in_data,
  output logic         ring_req_out_valid,
  input  logic         ring_req_out_ready,
  output logic [31:0]  ring_req_out_data,

  input  logic         ring_ret_in_valid,
  output logic         ring_ret_in_ready,
  input  logic [31:0]  ring_ret_in_data,
  output logic         ring_ret_out_valid,
  input  logic         ring_ret_out_ready,
  output logic [31:0]  ring_ret_out_data,

  input  logic         scan_en,
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out
);

  localparam int MAP_WIDTH = 2 * nlc_pkg::TRIPLETS;
  localparam int LEVEL_WIDTH = nlc_pkg::LEVEL_WIDTH;

  // resets
  logic block_reset_sync;
  logic ring_reset_sync;
  logic reset_q;
  logic ring_reset_q;

  nlc_reset_sync u_block_reset_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .reset(block_reset_sync)
  );

  nlc_reset_sync u_ring_reset_sync (
    .clk  (clk),
    .rst_n(ring_rst_n),
    .reset(ring_reset_sync)
  );

  always_ff @(posedge clk) begin
    reset_q <= block_reset_sync;
    ring_reset_q <= ring_reset_sync;
  end

  // control ring
  logic        word_valid;
  logic        word_ready;
  logic [31:0] word_data;
  logic        word_header;
  logic        word_last;
  logic        response_valid;
  logic        response_ready;
  logic [31:0] response_data;
  logic        response_last;
  logic        response_leaving;

  nlc_ring_node u_ring_node (
    .clk               (clk),
    .block_reset       (reset_q),
    .ring_reset        (ring_reset_q),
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
    .word_valid        (word_valid),
    .word_ready        (word_ready),
    .word_data         (word_data),
    .word_header       (word_header),
    .word_last         (word_last),
    .response_valid    (response_valid),
    .response_ready    (response_ready),
    .response_data     (response_data),
    .response_last     (response_last),
    .response_leaving  (response_leaving)
  );

  logic [15:0] access_address;
  logic [7:0]  access_count;
  logic        access_writable;
  logic        access_mapped;
  logic        write_enable;
  logic [31:0] write_data;
  logic        commit_request;
  logic        commit_ready;
  logic        error_increment;
  logic [15:0] read_address;
  logic [31:0] read_data;
  logic        read_mapped;

  nlc_decoder u_decoder (
    .clk             (clk),
    .block_reset     (reset_q),
    .ring_reset      (ring_reset_q),
    .word_valid      (word_valid),
    .word_ready      (word_ready),
    .word_data       (word_data),
    .word_header     (word_header),
    .word_last       (word_last),
    .response_valid  (response_valid),
    .response_ready  (response_ready),
    .response_data   (response_data),
    .response_last   (response_last),
    .response_leaving(response_leaving),
    .access_address  (access_address),
    .access_count    (access_count),
    .access_writable (access_writable),
    .access_mapped   (access_mapped),
    .write_enable    (write_enable),
    .write_data      (write_data),
    .commit_request  (commit_request),
    .commit_ready    (commit_ready),
    .error_increment (error_increment),
    .read_address    (read_address),
    .read_data       (read_data),
    .read_mapped     (read_mapped)
  );

  logic [LEVEL_WIDTH-1:0] level;
  logic [7:0]             phase;
  logic [MAP_WIDTH-1:0]   map;
  logic [63:0]            coef;

  nlc_register_bank u_register_bank (
    .clk            (clk),
    .reset          (reset_q),
    .access_address (access_address),
    .access_count   (access_count),
    .access_writable(access_writable),
    .access_mapped  (access_mapped),
    .write_enable   (write_enable),
    .write_data     (write_data),
    .commit_request (commit_request),
    .commit_ready   (commit_ready),
    .error_increment(error_increment),
    .read_address   (read_address),
    .read_data      (read_data),
    .read_mapped    (read_mapped),
    .level          (level),
    .phase          (phase),
    .map            (map),
    .coef           (coef)
  );

  // spine bands
  logic [1:0][15:0]          band_x;
  logic [1:0][15:0]          band_y;
  logic [1:0]                band_reset;
  logic [1:0]                band_beat_valid;
  logic [1:0][3:0][12:0]     band_window_valid;
  logic [1:0][3:0][51:0]     band_window_x;
  logic [1:0][3:0][51:0]     band_window_y;
  logic [1:0][3:0][39:0]     band_soft;
  logic [1:0][3:0]           band_return_valid;
  logic [1:0][3:0][39:0]     band_return_soft;
  logic [1:0]                band_tx_valid;

  nlc_band #(
    .BAND(0)
  ) u_band_0 (
    .clk             (clk),
    .block_reset_sync(block_reset_sync),
    .scan_en         (scan_en),
    .level           (level),
    .rx_valid        (rx_valid),
    .rx_fields       (rx_data[159:0]),
    .own_x           (band_x[0]),
    .own_y           (band_y[0]),
    .other_x         (band_x[1]),
    .other_y         (band_y[1]),
    .reset           (band_reset[0]),
    .beat_valid      (band_beat_valid[0]),
    .row_window_valid(band_window_valid[0]),
    .row_window_x    (band_window_x[0]),
    .row_window_y    (band_window_y[0]),
    .row_soft        (band_soft[0]),
    .row_return_valid(band_return_valid[0]),
    .row_return_soft (band_return_soft[0]),
    .tx_valid        (band_tx_valid[0]),
    .tx_fields       (tx_data[159:0])
  );

  nlc_band #(
    .BAND(1)
  ) u_band_1 (
    .clk             (clk),
    .block_reset_sync(block_reset_sync),
    .scan_en         (scan_en),
    .level           (level),
    .rx_valid        (rx_valid),
    .rx_fields       (rx_data[319:160]),
    .own_x           (band_x[1]),
    .own_y           (band_y[1]),
    .other_x         (band_x[0]),
    .other_y         (band_y[0]),
    .reset           (band_reset[1]),
    .beat_valid      (band_beat_valid[1]),
    .row_window_valid(band_window_valid[1]),
    .row_window_x    (band_window_x[1]),
    .row_window_y    (band_window_y[1]),
    .row_soft        (band_soft[1]),
    .row_return_valid(band_return_valid[1]),
    .row_return_soft (band_return_soft[1]),
    .tx_valid        (band_tx_valid[1]),
    .tx_fields       (tx_data[319:160])
  );

  // Both bands' transmit registers load from equal valid chains, so band 0's valid serves the whole bus.
  assign tx_valid = band_tx_valid[0];

  // spine rows (cycles 3 and 16), row r of band b serving lane 4 b + r
  logic [7:0]                 lane_tile_rst_n;
  logic [7:0]                 lane_tile_valid;
  logic [7:0][7:0]            lane_tile_phase;
  logic [7:0][MAP_WIDTH-1:0]  lane_tile_map;
  logic [7:0][63:0]           lane_tile_coef;
  logic [15:0][12:0]          tile_win_valid;
  logic [15:0][51:0]          tile_win_own;
  logic [15:0][51:0]          tile_win_other;
  logic [15:0][19:0]          tile_soft;
  logic [15:0]                tile_out_valid;
  logic [15:0][19:0]          tile_out_soft;

  nlc_spine_row u_spine_row_0 (
    .clk             (clk),
    .reset           (band_reset[0]),
    .block_reset_sync(block_reset_sync),
    .scan_en         (scan_en),
    .beat_valid      (band_beat_valid[0]),
    .window_valid    (band_window_valid[0][0]),
    .window_x        (band_window_x[0][0]),
    .window_y        (band_window_y[0][0]),
    .soft_symbols    (band_soft[0][0]),
    .phase           (phase),
    .map             (map),
    .coef            (coef),
    .tile_rst_n      (lane_tile_rst_n[0]),
    .tile_valid      (lane_tile_valid[0]),
    .tile_win_valid  (tile_win_valid[0 +: 2]),
    .tile_win_own    (tile_win_own[0 +: 2]),
    .tile_win_other  (tile_win_other[0 +: 2]),
    .tile_soft       (tile_soft[0 +: 2]),
    .tile_phase      (lane_tile_phase[0]),
    .tile_map        (lane_tile_map[0]),
    .tile_coef       (lane_tile_coef[0]),
    .tile_out_valid  (tile_out_valid[0 +: 2]),
    .tile_out_soft   (tile_out_soft[0 +: 2]),
    .return_valid    (band_return_valid[0][0]),
    .return_soft     (band_return_soft[0][0])
  );

  nlc_spine_row u_spine_row_1 (
    .clk             (clk),
    .reset           (band_reset[0]),
    .block_reset_sync(block_reset_sync),
    .scan_en         (scan_en),
    .beat_valid      (band_beat_valid[0]),
    .window_valid    (band_window_valid[0][1]),
    .window_x        (band_window_x[0][1]),
    .window_y        (band_window_y[0][1]),
    .soft_symbols    (band_soft[0][1]),
    .phase           (phase),
    .map             (map),
    .coef            (coef),
    .tile_rst_n      (lane_tile_rst_n[1]),
    .tile_valid      (lane_tile_valid[1]),
    .tile_win_valid  (tile_win_valid[2 +: 2]),
    .tile_win_own    (tile_win_own[2 +: 2]),
    .tile_win_other  (tile_win_other[2 +: 2]),
    .tile_soft       (tile_soft[2 +: 2]),
    .tile_phase      (lane_tile_phase[1]),
    .tile_map        (lane_tile_map[1]),
    .tile_coef       (lane_tile_coef[1]),
    .tile_out_valid  (tile_out_valid[2 +: 2]),
    .tile_out_soft   (tile_out_soft[2 +: 2]),
    .return_valid    (band_return_valid[0][1]),
    .return_soft     (band_return_soft[0][1])
  );

  nlc_spine_row u_spine_row_2 (
    .clk             (clk),
    .reset           (band_reset[0]),
    .block_reset_sync(block_reset_sync),
    .scan_en         (scan_en),
    .beat_valid      (band_beat_valid[0]),
    .window_valid    (band_window_valid[0][2]),
    .window_x        (band_window_x[0][2]),
    .window_y        (band_window_y[0][2]),
    .soft_symbols    (band_soft[0][2]),
    .phase           (phase),
    .map             (map),
    .coef            (coef),
    .tile_rst_n      (lane_tile_rst_n[2]),
    .tile_valid      (lane_tile_valid[2]),
    .tile_win_valid  (tile_win_valid[4 +: 2]),
    .tile_win_own    (tile_win_own[4 +: 2]),
    .tile_win_other  (tile_win_other[4 +: 2]),
    .tile_soft       (tile_soft[4 +: 2]),
    .tile_phase      (lane_tile_phase[2]),
    .tile_map        (lane_tile_map[2]),
    .tile_coef       (lane_tile_coef[2]),
    .tile_out_valid  (tile_out_valid[4 +: 2]),
    .tile_out_soft   (tile_out_soft[4 +: 2]),
    .return_valid    (band_return_valid[0][2]),
    .return_soft     (band_return_soft[0][2])
  );

  nlc_spine_row u_spine_row_3 (
    .clk             (clk),
    .reset           (band_reset[0]),
    .block_reset_sync(block_reset_sync),
    .scan_en         (scan_en),
    .beat_valid      (band_beat_valid[0]),
    .window_valid    (band_window_valid[0][3]),
    .window_x        (band_window_x[0][3]),
    .window_y        (band_window_y[0][3]),
    .soft_symbols    (band_soft[0][3]),
    .phase           (phase),
    .map             (map),
    .coef            (coef),
    .tile_rst_n      (lane_tile_rst_n[3]),
    .tile_valid      (lane_tile_valid[3]),
    .tile_win_valid  (tile_win_valid[6 +: 2]),
    .tile_win_own    (tile_win_own[6 +: 2]),
    .tile_win_other  (tile_win_other[6 +: 2]),
    .tile_soft       (tile_soft[6 +: 2]),
    .tile_phase      (lane_tile_phase[3]),
    .tile_map        (lane_tile_map[3]),
    .tile_coef       (lane_tile_coef[3]),
    .tile_out_valid  (tile_out_valid[6 +: 2]),
    .tile_out_soft   (tile_out_soft[6 +: 2]),
    .return_valid    (band_return_valid[0][3]),
    .return_soft     (band_return_soft[0][3])
  );

  nlc_spine_row u_spine_row_4 (
    .clk             (clk),
    .reset           (band_reset[1]),
    .block_reset_sync(block_reset_sync),
    .scan_en         (scan_en),
    .beat_valid      (band_beat_valid[1]),
    .window_valid    (band_window_valid[1][0]),
    .window_x        (band_window_x[1][0]),
    .window_y        (band_window_y[1][0]),
    .soft_symbols    (band_soft[1][0]),
    .phase           (phase),
    .map             (map),
    .coef            (coef),
    .tile_rst_n      (lane_tile_rst_n[4]),
    .tile_valid      (lane_tile_valid[4]),
    .tile_win_valid  (tile_win_valid[8 +: 2]),
    .tile_win_own    (tile_win_own[8 +: 2]),
    .tile_win_other  (tile_win_other[8 +: 2]),
    .tile_soft       (tile_soft[8 +: 2]),
    .tile_phase      (lane_tile_phase[4]),
    .tile_map        (lane_tile_map[4]),
    .tile_coef       (lane_tile_coef[4]),
    .tile_out_valid  (tile_out_valid[8 +: 2]),
    .tile_out_soft   (tile_out_soft[8 +: 2]),
    .return_valid    (band_return_valid[1][0]),
    .return_soft     (band_return_soft[1][0])
  );

  nlc_spine_row u_spine_row_5 (
    .clk             (clk),
    .reset           (band_reset[1]),
    .block_reset_sync(block_reset_sync),
    .scan_en         (scan_en),
    .beat_valid      (band_beat_valid[1]),
    .window_valid    (band_window_valid[1][1]),
    .window_x        (band_window_x[1][1]),
    .window_y        (band_window_y[1][1]),
    .soft_symbols    (band_soft[1][1]),
    .phase           (phase),
    .map             (map),
    .coef            (coef),
    .tile_rst_n      (lane_tile_rst_n[5]),
    .tile_valid      (lane_tile_valid[5]),
    .tile_win_valid  (tile_win_valid[10 +: 2]),
    .tile_win_own    (tile_win_own[10 +: 2]),
    .tile_win_other  (tile_win_other[10 +: 2]),
    .tile_soft       (tile_soft[10 +: 2]),
    .tile_phase      (lane_tile_phase[5]),
    .tile_map        (lane_tile_map[5]),
    .tile_coef       (lane_tile_coef[5]),
    .tile_out_valid  (tile_out_valid[10 +: 2]),
    .tile_out_soft   (tile_out_soft[10 +: 2]),
    .return_valid    (band_return_valid[1][1]),
    .return_soft     (band_return_soft[1][1])
  );

  nlc_spine_row u_spine_row_6 (
    .clk             (clk),
    .reset           (band_reset[1]),
    .block_reset_sync(block_reset_sync),
    .scan_en         (scan_en),
    .beat_valid      (band_beat_valid[1]),
    .window_valid    (band_window_valid[1][2]),
    .window_x        (band_window_x[1][2]),
    .window_y        (band_window_y[1][2]),
    .soft_symbols    (band_soft[1][2]),
    .phase           (phase),
    .map             (map),
    .coef            (coef),
    .tile_rst_n      (lane_tile_rst_n[6]),
    .tile_valid      (lane_tile_valid[6]),
    .tile_win_valid  (tile_win_valid[12 +: 2]),
    .tile_win_own    (tile_win_own[12 +: 2]),
    .tile_win_other  (tile_win_other[12 +: 2]),
    .tile_soft       (tile_soft[12 +: 2]),
    .tile_phase      (lane_tile_phase[6]),
    .tile_map        (lane_tile_map[6]),
    .tile_coef       (lane_tile_coef[6]),
    .tile_out_valid  (tile_out_valid[12 +: 2]),
    .tile_out_soft   (tile_out_soft[12 +: 2]),
    .return_valid    (band_return_valid[1][2]),
    .return_soft     (band_return_soft[1][2])
  );

  nlc_spine_row u_spine_row_7 (
    .clk             (clk),
    .reset           (band_reset[1]),
    .block_reset_sync(block_reset_sync),
    .scan_en         (scan_en),
    .beat_valid      (band_beat_valid[1]),
    .window_valid    (band_window_valid[1][3]),
    .window_x        (band_window_x[1][3]),
    .window_y        (band_window_y[1][3]),
    .soft_symbols    (band_soft[1][3]),
    .phase           (phase),
    .map             (map),
    .coef            (coef),
    .tile_rst_n      (lane_tile_rst_n[7]),
    .tile_valid      (lane_tile_valid[7]),
    .tile_win_valid  (tile_win_valid[14 +: 2]),
    .tile_win_own    (tile_win_own[14 +: 2]),
    .tile_win_other  (tile_win_other[14 +: 2]),
    .tile_soft       (tile_soft[14 +: 2]),
    .tile_phase      (lane_tile_phase[7]),
    .tile_map        (lane_tile_map[7]),
    .tile_coef       (lane_tile_coef[7]),
    .tile_out_valid  (tile_out_valid[14 +: 2]),
    .tile_out_soft   (tile_out_soft[14 +: 2]),
    .return_valid    (band_return_valid[1][3]),
    .return_soft     (band_return_soft[1][3])
  );

  // Tile 2 l + p serves lane l and polarization p (X = 0, Y = 1).
  nlc_tile u_tile_0 (
    .clk         (clk),
    .rst_n       (lane_tile_rst_n[0]),
    .in_valid    (lane_tile_valid[0]),
    .in_win_valid(tile_win_valid[0]),
    .in_win_own  (tile_win_own[0]),
    .in_win_other(tile_win_other[0]),
    .in_soft     (tile_soft[0]),
    .cfg_map     (lane_tile_map[0]),
    .cfg_coef    (lane_tile_coef[0]),
    .cfg_phase   (lane_tile_phase[0]),
    .out_valid   (tile_out_valid[0]),
    .out_soft    (tile_out_soft[0]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[1:0]),
    .scan_out    (scan_out[1:0])
  );

  nlc_tile u_tile_1 (
    .clk         (clk),
    .rst_n       (lane_tile_rst_n[0]),
    .in_valid    (lane_tile_valid[0]),
    .in_win_valid(tile_win_valid[1]),
    .in_win_own  (tile_win_own[1]),
    .in_win_other(tile_win_other[1]),
    .in_soft     (tile_soft[1]),
    .cfg_map     (lane_tile_map[0]),
    .cfg_coef    (lane_tile_coef[0]),
    .cfg_phase   (lane_tile_phase[0]),
    .out_valid   (tile_out_valid[1]),
    .out_soft    (tile_out_soft[1]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3:2]),
    .scan_out    (scan_out[3:2])
  );

  nlc_tile u_tile_2 (
    .clk         (clk),
    .rst_n       (lane_tile_rst_n[1]),
    .in_valid    (lane_tile_valid[1]),
    .in_win_valid(tile_win_valid[2]),
    .in_win_own  (tile_win_own[2]),
    .in_win_other(tile_win_other[2]),
    .in_soft     (tile_soft[2]),
    .cfg_map     (lane_tile_map[1]),
    .cfg_coef    (lane_tile_coef[1]),
    .cfg_phase   (lane_tile_phase[1]),
    .out_valid   (tile_out_valid[2]),
    .out_soft    (tile_out_soft[2]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[5:4]),
    .scan_out    (scan_out[5:4])
  );

  nlc_tile u_tile_3 (
    .clk         (clk),
    .rst_n       (lane_tile_rst_n[1]),
    .in_valid    (lane_tile_valid[1]),
    .in_win_valid(tile_win_valid[3]),
    .in_win_own  (tile_win_own[3]),
    .in_win_other(tile_win_other[3]),
    .in_soft     (tile_soft[3]),
    .cfg_map     (lane_tile_map[1]),
    .cfg_coef    (lane_tile_coef[1]),
    .cfg_phase   (lane_tile_phase[1]),
    .out_valid   (tile_out_valid[3]),
    .out_soft    (tile_out_soft[3]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:6]),
    .scan_out    (scan_out[7:6])
  );

  nlc_tile u_tile_4 (
    .clk         (clk),
    .rst_n       (lane_tile_rst_n[2]),
    .in_valid    (lane_tile_valid[2]),
    .in_win_valid(tile_win_valid[4]),
    .in_win_own  (tile_win_own[4]),
    .in_win_other(tile_win_other[4]),
    .in_soft     (tile_soft[4]),
    .cfg_map     (lane_tile_map[2]),
    .cfg_coef    (lane_tile_coef[2]),
    .cfg_phase   (lane_tile_phase[2]),
    .out_valid   (tile_out_valid[4]),
    .out_soft    (tile_out_soft[4]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[9:8]),
    .scan_out    (scan_out[9:8])
  );

  nlc_tile u_tile_5 (
    .clk         (clk),
    .rst_n       (lane_tile_rst_n[2]),
    .in_valid    (lane_tile_valid[2]),
    .in_win_valid(tile_win_valid[5]),
    .in_win_own  (tile_win_own[5]),
    .in_win_other(tile_win_other[5]),
    .in_soft     (tile_soft[5]),
    .cfg_map     (lane_tile_map[2]),
    .cfg_coef    (lane_tile_coef[2]),
    .cfg_phase   (lane_tile_phase[2]),
    .out_valid   (tile_out_valid[5]),
    .out_soft    (tile_out_soft[5]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[11:10]),
    .scan_out    (scan_out[11:10])
  );

  nlc_tile u_tile_6 (
    .clk         (clk),
    .rst_n       (lane_tile_rst_n[3]),
    .in_valid    (lane_tile_valid[3]),
    .in_win_valid(tile_win_valid[6]),
    .in_win_own  (tile_win_own[6]),
    .in_win_other(tile_win_other[6]),
    .in_soft     (tile_soft[6]),
    .cfg_map     (lane_tile_map[3]),
    .cfg_coef    (lane_tile_coef[3]),
    .cfg_phase   (lane_tile_phase[3]),
    .out_valid   (tile_out_valid[6]),
    .out_soft    (tile_out_soft[6]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[13:12]),
    .scan_out    (scan_out[13:12])
  );

  nlc_tile u_tile_7 (
    .clk         (clk),
    .rst_n       (lane_tile_rst_n[3]),
    .in_valid    (lane_tile_valid[3]),
    .in_win_valid(tile_win_valid[7]),
    .in_win_own  (tile_win_own[7]),
    .in_win_other(tile_win_other[7]),
    .in_soft     (tile_soft[7]),
    .cfg_map     (lane_tile_map[3]),
    .cfg_coef    (lane_tile_coef[3]),
    .cfg_phase   (lane_tile_phase[3]),
    .out_valid   (tile_out_valid[7]),
    .out_soft    (tile_out_soft[7]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[15:14]),
    .scan_out    (scan_out[15:14])
  );

  nlc_tile u_tile_8 (
    .clk         (clk),
    .rst_n       (lane_tile_rst_n[4]),
    .in_valid    (lane_tile_valid[4]),
    .in_win_valid(tile_win_valid[8]),
    .in_win_own  (tile_win_own[8]),
    .in_win_other(tile_win_other[8]),
    .in_soft     (tile_soft[8]),
    .cfg_map     (lane_tile_map[4]),
    .cfg_coef    (lane_tile_coef[4]),
    .cfg_phase   (lane_tile_phase[4]),
    .out_valid   (tile_out_valid[8]),
    .out_soft    (tile_out_soft[8]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[17:16]),
    .scan_out    (scan_out[17:16])
  );

  nlc_tile u_tile_9 (
    .clk         (clk),
    .rst_n       (lane_tile_rst_n[4]),
    .in_valid    (lane_tile_valid[4]),
    .in_win_valid(tile_win_valid[9]),
    .in_win_own  (tile_win_own[9]),
    .in_win_other(tile_win_other[9]),
    .in_soft     (tile_soft[9]),
    .cfg_map     (lane_tile_map[4]),
    .cfg_coef    (lane_tile_coef[4]),
    .cfg_phase   (lane_tile_phase[4]),
    .out_valid   (tile_out_valid[9]),
    .out_soft    (tile_out_soft[9]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[19:18]),
    .scan_out    (scan_out[19:18])
  );

  nlc_tile u_tile_10 (
    .clk         (clk),
    .rst_n       (lane_tile_rst_n[5]),
    .in_valid    (lane_tile_valid[5]),
    .in_win_valid(tile_win_valid[10]),
    .in_win_own  (tile_win_own[10]),
    .in_win_other(tile_win_other[10]),
    .in_soft     (tile_soft[10]),
    .cfg_map     (lane_tile_map[5]),
    .cfg_coef    (lane_tile_coef[5]),
    .cfg_phase   (lane_tile_phase[5]),
    .out_valid   (tile_out_valid[10]),
    .out_soft    (tile_out_soft[10]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[21:20]),
    .scan_out    (scan_out[21:20])
  );

  nlc_tile u_tile_11 (
    .clk         (clk),
    .rst_n       (lane_tile_rst_n[5]),
    .in_valid    (lane_tile_valid[5]),
    .in_win_valid(tile_win_valid[11]),
    .in_win_own  (tile_win_own[11]),
    .in_win_other(tile_win_other[11]),
    .in_soft     (tile_soft[11]),
    .cfg_map     (lane_tile_map[5]),
    .cfg_coef    (lane_tile_coef[5]),
    .cfg_phase   (lane_tile_phase[5]),
    .out_valid   (tile_out_valid[11]),
    .out_soft    (tile_out_soft[11]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[23:22]),
    .scan_out    (scan_out[23:22])
  );

  nlc_tile u_tile_12 (
    .clk         (clk),
    .rst_n       (lane_tile_rst_n[6]),
    .in_valid    (lane_tile_valid[6]),
    .in_win_valid(tile_win_valid[12]),
    .in_win_own  (tile_win_own[12]),
    .in_win_other(tile_win_other[12]),
    .in_soft     (tile_soft[12]),
    .cfg_map     (lane_tile_map[6]),
    .cfg_coef    (lane_tile_coef[6]),
    .cfg_phase   (lane_tile_phase[6]),
    .out_valid   (tile_out_valid[12]),
    .out_soft    (tile_out_soft[12]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[25:24]),
    .scan_out    (scan_out[25:24])
  );

  nlc_tile u_tile_13 (
    .clk         (clk),
    .rst_n       (lane_tile_rst_n[6]),
    .in_valid    (lane_tile_valid[6]),
    .in_win_valid(tile_win_valid[13]),
    .in_win_own  (tile_win_own[13]),
    .in_win_other(tile_win_other[13]),
    .in_soft     (tile_soft[13]),
    .cfg_map     (lane_tile_map[6]),
    .cfg_coef    (lane_tile_coef[6]),
    .cfg_phase   (lane_tile_phase[6]),
    .out_valid   (tile_out_valid[13]),
    .out_soft    (tile_out_soft[13]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[27:26]),
    .scan_out    (scan_out[27:26])
  );

  nlc_tile u_tile_14 (
    .clk         (clk),
    .rst_n       (lane_tile_rst_n[7]),
    .in_valid    (lane_tile_valid[7]),
    .in_win_valid(tile_win_valid[14]),
    .in_win_own  (tile_win_own[14]),
    .in_win_other(tile_win_other[14]),
    .in_soft     (tile_soft[14]),
    .cfg_map     (lane_tile_map[7]),
    .cfg_coef    (lane_tile_coef[7]),
    .cfg_phase   (lane_tile_phase[7]),
    .out_valid   (tile_out_valid[14]),
    .out_soft    (tile_out_soft[14]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[29:28]),
    .scan_out    (scan_out[29:28])
  );

  nlc_tile u_tile_15 (
    .clk         (clk),
    .rst_n       (lane_tile_rst_n[7]),
    .in_valid    (lane_tile_valid[7]),
    .in_win_valid(tile_win_valid[15]),
    .in_win_own  (tile_win_own[15]),
    .in_win_other(tile_win_other[15]),
    .in_soft     (tile_soft[15]),
    .cfg_map     (lane_tile_map[7]),
    .cfg_coef    (lane_tile_coef[7]),
    .cfg_phase   (lane_tile_phase[7]),
    .out_valid   (tile_out_valid[15]),
    .out_soft    (tile_out_soft[15]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[31:30]),
    .scan_out    (scan_out[31:30])
  );

endmodule
