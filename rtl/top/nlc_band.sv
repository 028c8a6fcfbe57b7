// Foot of one spine band. It registers its four lanes of the receive bus, slices them, and forms the
// window of each of its rows from its own decisions and the other band's, which cross the strip without
// a register of their own. On the way out it collects its rows' results into its half of the transmit
// bus, 18 cycles after its receive port register. Band b serves lanes 4 b to 4 b + 3.
module nlc_band #(
  parameter int BAND = 0
) (
  input  logic                            clk,
  input  logic                            block_reset_sync,
  input  logic                            scan_en,
  input  logic [nlc_pkg::LEVEL_WIDTH-1:0] level,

  // receive port, fields 16 b to 16 b + 15
  input  logic                            rx_valid,
  input  logic [159:0]                    rx_fields,

  // slicer register, to and from the other band
  output logic [15:0]                     own_x,
  output logic [15:0]                     own_y,
  input  logic [15:0]                     other_x,
  input  logic [15:0]                     other_y,

  // spine rows, row r serving lane 4 b + r
  output logic                            reset,
  output logic                            beat_valid,
  output logic [3:0][12:0]                row_window_valid,
  output logic [3:0][51:0]                row_window_x,
  output logic [3:0][51:0]                row_window_y,
  output logic [3:0][39:0]                row_soft,
  input  logic [3:0]                      row_return_valid,
  input  logic [3:0][39:0]                row_return_soft,

  // transmit port, fields 16 b to 16 b + 15
  output logic                            tx_valid,
  output logic [159:0]                    tx_fields
);

  localparam int LEVEL_WIDTH = nlc_pkg::LEVEL_WIDTH;
  localparam int FIRST_LANE = 4 * BAND;

  // A component decision is {magnitude, sign}, with the magnitude set for plus or minus 3. Folding a
  // negative value with its one's complement turns x < -2L into ~x >= 2L, so one compare serves both signs.
  function automatic logic [1:0] slice(input logic [9:0] component, input logic [LEVEL_WIDTH-1:0] threshold);
    logic [8:0] folded;
    folded = component[8:0] ^ {9{component[9]}};
    slice = {{1'b0, folded} >= {threshold, 1'b0}, component[9]};
  endfunction

  // band reset
  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= block_reset_sync;
  end

  assign reset = reset_q;

  // receive port register (cycle 0)
  logic         receive_clk;
  logic         receive_valid_q;
  logic [159:0] receive_data_q;

  nlc_clock_gate u_receive_gate (
    .clk      (clk),
    .enable   (rx_valid),
    .scan_en  (scan_en),
    .gated_clk(receive_clk)
  );

  always_ff @(posedge clk) begin
    if (reset_q) begin
      receive_valid_q <= 1'b0;
    end else begin
      receive_valid_q <= rx_valid;
    end
  end

  always_ff @(posedge receive_clk) begin
    receive_data_q <= rx_fields;
  end

  // slicer register (cycle 1)
  logic [15:0]  decision_x;
  logic [15:0]  decision_y;
  logic         slice_clk;
  logic         slice_valid_q;
  logic [15:0]  slice_x_q;
  logic [15:0]  slice_y_q;
  logic [159:0] slice_soft_q;

  for (genvar lane = 0; lane < 4; lane++) begin : g_slicer
    assign decision_x[4 * lane +: 4] = {slice(receive_data_q[40 * lane + 10 +: 10], level),
                                        slice(receive_data_q[40 * lane +: 10], level)};
    assign decision_y[4 * lane +: 4] = {slice(receive_data_q[40 * lane + 30 +: 10], level),
                                        slice(receive_data_q[40 * lane + 20 +: 10], level)};
  end

  nlc_clock_gate u_slice_gate (
    .clk      (clk),
    .enable   (receive_valid_q),
    .scan_en  (scan_en),
    .gated_clk(slice_clk)
  );

  always_ff @(posedge clk) begin
    if (reset_q) begin
      slice_valid_q <= 1'b0;
    end else begin
      slice_valid_q <= receive_valid_q;
    end
  end

  always_ff @(posedge slice_clk) begin
    slice_x_q <= decision_x;
    slice_y_q <= decision_y;
    slice_soft_q <= receive_data_q;
  end

  assign own_x = slice_x_q;
  assign own_y = slice_y_q;

  // Both bands' valid chains load from the same port and reset, so they agree in every cycle, and only
  // the decisions cross between the bands.
  logic [31:0] next_x;
  logic [31:0] next_y;

  if (BAND == 0) begin : g_next_west
    assign next_x = {other_x, slice_x_q};
    assign next_y = {other_y, slice_y_q};
  end else begin : g_next_east
    assign next_x = {slice_x_q, other_x};
    assign next_y = {slice_y_q, other_y};
  end

  // decision history (cycle 2), beat n of all eight lanes and lanes 2 to 7 of beat n - 1
  logic         history_clk;
  logic         history_valid_q;
  logic [31:0]  history_x_q;
  logic [31:0]  history_y_q;
  logic [159:0] history_soft_q;
  logic         previous_clk;
  logic         previous_valid_q;
  logic [23:0]  previous_x_q;
  logic [23:0]  previous_y_q;

  nlc_clock_gate u_history_gate (
    .clk      (clk),
    .enable   (slice_valid_q),
    .scan_en  (scan_en),
    .gated_clk(history_clk)
  );

  nlc_clock_gate u_previous_gate (
    .clk      (clk),
    .enable   (history_valid_q),
    .scan_en  (scan_en),
    .gated_clk(previous_clk)
  );

  always_ff @(posedge clk) begin
    if (reset_q) begin
      history_valid_q <= 1'b0;
      previous_valid_q <= 1'b0;
    end else begin
      history_valid_q <= slice_valid_q;
      previous_valid_q <= history_valid_q;
    end
  end

  always_ff @(posedge history_clk) begin
    history_x_q <= next_x;
    history_y_q <= next_y;
    history_soft_q <= slice_soft_q;
  end

  always_ff @(posedge previous_clk) begin
    previous_x_q <= history_x_q[31:8];
    previous_y_q <= history_y_q[31:8];
  end

  // Window span over beats n - 1 (lanes 2 to 7), n and n + 1 (lanes 0 to 5). Symbol offset o from -6
  // to 13 is at position o + 6, and lane l takes positions l to l + 12. Positions that none of this
  // band's lanes takes are left to synthesis to remove.
  logic [79:0] span_x;
  logic [79:0] span_y;
  logic [19:0] span_valid;

  assign span_x = {next_x[23:0], history_x_q, previous_x_q};
  assign span_y = {next_y[23:0], history_y_q, previous_y_q};
  assign span_valid = {{6{slice_valid_q}}, {8{history_valid_q}}, {6{previous_valid_q}}};

  assign beat_valid = history_valid_q;

  for (genvar row = 0; row < 4; row++) begin : g_row
    localparam int LANE = FIRST_LANE + row;

    assign row_window_valid[row] = span_valid[LANE +: 13];
    assign row_window_x[row] = span_x[4 * LANE +: 52];
    assign row_window_y[row] = span_y[4 * LANE +: 52];
    assign row_soft[row] = history_soft_q[40 * row +: 40];
  end

  // transmit staging register (cycle 17)
  logic         result_valid;
  logic         stage_clk;
  logic         stage_valid_q;
  logic [159:0] stage_data_q;

  assign result_valid = &row_return_valid;

  nlc_clock_gate u_stage_gate (
    .clk      (clk),
    .enable   (result_valid),
    .scan_en  (scan_en),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge clk) begin
    if (reset_q) begin
      stage_valid_q <= 1'b0;
    end else begin
      stage_valid_q <= result_valid;
    end
  end

  always_ff @(posedge stage_clk) begin
    stage_data_q <= row_return_soft;
  end

  // Transmit port register (cycle 18). It is clocked every cycle and loads zero between beats and
  // from the first reset edge, when the staging register may still hold a beat.
  logic transmit;

  assign transmit = stage_valid_q & ~reset_q;

  always_ff @(posedge clk) begin
    tx_valid <= transmit;
    tx_fields <= transmit ? stage_data_q : 160'd0;
  end

endmodule
