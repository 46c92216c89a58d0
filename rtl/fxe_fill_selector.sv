// Fill selector: residual test and farthest-depth fill at a lane exit.
module fxe_fill_selector (
  input  logic               clk,
  input  logic               rst,
  input  logic               flush,

  input  logic               exit_valid,
  input  logic [9:0]         exit_pos_x,
  input  logic [8:0]         exit_pos_y,
  input  logic [9:0]         exit_prev_x,
  input  logic [8:0]         exit_prev_y,
  input  logic [1:0]         exit_far,

  input  logic [11:0]        threshold,
  input  logic signed [15:0] origin_x,
  input  logic signed [15:0] origin_y,
  input  logic [14:0]        frame_max_x,
  input  logic [14:0]        frame_max_y,

  output logic               result_valid,
  output logic [31:0]        result
);

  // RESIDUAL
  // |a - b| > t is tested as a - b - t - 1 >= 0 or b - a - t - 1 >= 0, each
  // one three-input sum, so no absolute value stands in front of the compare.
  logic signed [13:0] ahead_x;
  logic signed [13:0] behind_x;
  logic signed [13:0] ahead_y;
  logic signed [13:0] behind_y;
  logic               disoccluded;

  assign ahead_x = 14'(exit_pos_x) - 14'(exit_prev_x) - 14'(threshold) - 14'd1;
  assign behind_x = 14'(exit_prev_x) - 14'(exit_pos_x) - 14'(threshold) - 14'd1;
  assign ahead_y = 14'(exit_pos_y) - 14'(exit_prev_y) - 14'(threshold) - 14'd1;
  assign behind_y = 14'(exit_prev_y) - 14'(exit_pos_y) - 14'(threshold) - 14'd1;
  assign disoccluded = !ahead_x[13] | !behind_x[13] | !ahead_y[13] | !behind_y[13];

  // SEARCH RESULT
  // The clamp range of the lane keeps this sum inside the frame.
  logic [14:0] found_x;
  logic [14:0] found_y;

  assign found_x = 15'(exit_pos_x) + 15'(origin_x);
  assign found_y = 15'(exit_pos_y) + 15'(origin_y);

  // FILL POSITION
  // A fill position is never below zero, since w(2) lies in the frame and the
  // origin is a multiple of 32, so only the upper frame limit is applied. The
  // limit test is a sum of its own beside the position sum.
  logic [5:0]         grid_col;
  logic [4:0]         grid_row;
  logic signed [16:0] fill_x;
  logic signed [16:0] fill_y;
  logic signed [17:0] over_x;
  logic signed [17:0] over_y;
  logic [14:0]        clamped_x;
  logic [14:0]        clamped_y;

  assign grid_col = 6'(exit_prev_x[9:5]) + 6'(exit_far[0]);
  assign grid_row = 5'(exit_prev_y[8:5]) + 5'(exit_far[1]);
  assign fill_x = 17'(signed'({1'b0, grid_col, 5'd0})) + 17'(origin_x);
  assign fill_y = 17'(signed'({1'b0, grid_row, 5'd0})) + 17'(origin_y);
  assign over_x = 18'(signed'({1'b0, grid_col, 5'd0})) + 18'(origin_x) - 18'(signed'({1'b0, frame_max_x})) - 18'sd1;
  assign over_y = 18'(signed'({1'b0, grid_row, 5'd0})) + 18'(origin_y) - 18'(signed'({1'b0, frame_max_y})) - 18'sd1;
  assign clamped_x = !over_x[17] ? frame_max_x : fill_x[14:0];
  assign clamped_y = !over_y[17] ? frame_max_y : fill_y[14:0];

  // RESULT WORD
  logic [14:0] result_x;
  logic [14:0] result_y;

  assign result_x = disoccluded ? clamped_x : found_x;
  assign result_y = disoccluded ? clamped_y : found_y;

  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= exit_valid & !flush;
    end
  end

  always_ff @(posedge clk) begin
    if (exit_valid) begin
      result <= {disoccluded, result_y, 1'b0, result_x};
    end
  end

endmodule
