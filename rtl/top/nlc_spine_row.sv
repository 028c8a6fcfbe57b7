// Spine registers of one tile row in its band. They hold the lane's window, soft symbols and configuration
// on the way to the row's two tiles (cycle 3), and the two results on the way back (cycle 16). The X tile
// stands on one side of the band and the Y tile on the other, and each takes its window from these
// registers by wiring alone.
module nlc_spine_row (
  input  logic        clk,
  input  logic        reset,
  input  logic        block_reset_sync,
  input  logic        scan_en,

  // beat from the band's decision history
  input  logic        beat_valid,
  input  logic [12:0] window_valid,
  input  logic [51:0] window_x,
  input  logic [51:0] window_y,
  input  logic [39:0] soft_symbols,

  // configuration from the register bank
  input  logic [7:0]                     phase,
  input  logic [2*nlc_pkg::TRIPLETS-1:0] map,
  input  logic [63:0]                    coef,

  // tiles, X then Y
  output logic                           tile_rst_n,
  output logic                           tile_valid,
  output logic [1:0][12:0]               tile_win_valid,
  output logic [1:0][51:0]               tile_win_own,
  output logic [1:0][51:0]               tile_win_other,
  output logic [1:0][19:0]               tile_soft,
  output logic [7:0]                     tile_phase,
  output logic [2*nlc_pkg::TRIPLETS-1:0] tile_map,
  output logic [63:0]                    tile_coef,
  input  logic [1:0]                     tile_out_valid,
  input  logic [1:0][19:0]               tile_out_soft,

  // results towards the band's transmit staging register
  output logic                           return_valid,
  output logic [39:0]                    return_soft
);

  // tile reset
  logic tile_rst_n_q;

  always_ff @(posedge clk) begin
    tile_rst_n_q <= ~block_reset_sync;
  end

  assign tile_rst_n = tile_rst_n_q;

  // beat and window valid bits
  logic        valid_q;
  logic [12:0] window_valid_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_q <= 1'b0;
      window_valid_q <= '0;
    end else begin
      valid_q <= beat_valid;
      window_valid_q <= window_valid;
    end
  end

  // window and soft symbols
  logic        beat_clk;
  logic [51:0] window_x_q;
  logic [51:0] window_y_q;
  logic [39:0] soft_q;

  nlc_clock_gate u_beat_gate (
    .clk      (clk),
    .enable   (beat_valid),
    .scan_en  (scan_en),
    .gated_clk(beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    window_x_q <= window_x;
    window_y_q <= window_y;
    soft_q <= soft_symbols;
  end

  // configuration, copied every cycle
  logic [7:0]                     phase_q;
  logic [2*nlc_pkg::TRIPLETS-1:0] map_q;
  logic [63:0]                    coef_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      phase_q <= 8'd0;
      map_q <= '0;
      coef_q <= '0;
    end else begin
      phase_q <= phase;
      map_q <= map;
      coef_q <= coef;
    end
  end

  assign tile_valid = valid_q;
  assign tile_phase = phase_q;
  assign tile_map = map_q;
  assign tile_coef = coef_q;

  assign tile_soft[0] = soft_q[0 +: 20];
  assign tile_soft[1] = soft_q[20 +: 20];
  assign tile_win_valid[0] = window_valid_q;
  assign tile_win_valid[1] = window_valid_q;
  assign tile_win_own[0] = window_x_q;
  assign tile_win_own[1] = window_y_q;
  assign tile_win_other[0] = window_y_q;
  assign tile_win_other[1] = window_x_q;

  // return registers
  logic        result_valid;
  logic        return_valid_q;
  logic        return_clk;
  logic [39:0] return_soft_q;

  assign result_valid = &tile_out_valid;

  nlc_clock_gate u_return_gate (
    .clk      (clk),
    .enable   (result_valid),
    .scan_en  (scan_en),
    .gated_clk(return_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      return_valid_q <= 1'b0;
    end else begin
      return_valid_q <= result_valid;
    end
  end

  always_ff @(posedge return_clk) begin
    return_soft_q <= tile_out_soft;
  end

  assign return_valid = return_valid_q;
  assign return_soft = return_soft_q;

endmodule
