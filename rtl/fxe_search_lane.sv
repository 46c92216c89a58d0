// Search lane: eight-stage bilinear search loop over its own window banks.
module fxe_search_lane (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        ins_valid,
  input  logic [9:0]  ins_target_x,
  input  logic [8:0]  ins_target_y,

  input  logic [7:0]  phase,
  input  logic [4:0]  col_offset,
  input  logic [9:0]  clamp_lo_x,
  input  logic [9:0]  clamp_hi_x,
  input  logic [8:0]  clamp_lo_y,
  input  logic [8:0]  clamp_hi_y,
  input  logic        flush,

  input  logic        wr0_en,
  input  logic [7:0]  wr0_addr,
  input  logic [63:0] wr0_data,
  input  logic        wr1_en,
  input  logic [7:0]  wr1_addr,
  input  logic [63:0] wr1_data,

  output logic        exit_valid,
  output logic [9:0]  exit_pos_x,
  output logic [8:0]  exit_pos_y,
  output logic [9:0]  exit_prev_x,
  output logic [8:0]  exit_prev_y,
  output logic [1:0]  exit_far
);

  // SLOT CONTROL
  logic       a_valid_q;
  logic       r_valid_q;
  logic       i1_valid_q;
  logic       i2_valid_q;
  logic       i3_valid_q;
  logic       p1_valid_q;
  logic       p2_valid_q;
  logic       w_valid_q;

  logic [1:0] a_trip_q;
  logic [1:0] r_trip_q;
  logic [1:0] i1_trip_q;
  logic [1:0] i2_trip_q;
  logic [1:0] i3_trip_q;
  logic [1:0] p1_trip_q;
  logic [1:0] p2_trip_q;
  logic [1:0] w_trip_q;

  // SLOT DATA
  logic [9:0]  a_target_x_q;
  logic [8:0]  a_target_y_q;
  logic [9:0]  a_pos_x_q;
  logic [8:0]  a_pos_y_q;

  logic [9:0]  r_target_x_q;
  logic [8:0]  r_target_y_q;
  logic [9:0]  r_pos_x_q;
  logic [8:0]  r_pos_y_q;

  logic [63:0] rd0_q;
  logic [63:0] rd1_q;
  logic [9:0]  i1_target_x_q;
  logic [8:0]  i1_target_y_q;
  logic [9:0]  i1_pos_x_q;
  logic [8:0]  i1_pos_y_q;

  logic [9:0]         i2_target_x_q;
  logic [8:0]         i2_target_y_q;
  logic [9:0]         i2_pos_x_q;
  logic [8:0]         i2_pos_y_q;
  logic [1:0]         i2_far_q;
  logic signed [10:0] i2_a_x_q;
  logic signed [10:0] i2_a_y_q;
  logic signed [10:0] i2_c_x_q;
  logic signed [10:0] i2_c_y_q;
  logic signed [16:0] i2_prod_top_x_q;     // fx (b - a)
  logic signed [16:0] i2_prod_top_y_q;
  logic signed [16:0] i2_prod_bottom_x_q;  // fx (d - c)
  logic signed [16:0] i2_prod_bottom_y_q;

  logic [9:0]         i3_target_x_q;
  logic [8:0]         i3_target_y_q;
  logic [9:0]         i3_pos_x_q;
  logic [8:0]         i3_pos_y_q;
  logic [1:0]         i3_far_q;
  logic signed [16:0] i3_top_x_q;
  logic signed [16:0] i3_top_y_q;
  logic signed [17:0] i3_diff_x_q;         // bottom - top
  logic signed [17:0] i3_diff_y_q;

  logic [9:0]         p1_target_x_q;
  logic [8:0]         p1_target_y_q;
  logic [9:0]         p1_pos_x_q;
  logic [8:0]         p1_pos_y_q;
  logic [1:0]         p1_far_q;
  logic signed [10:0] p1_vec_x_q;
  logic signed [10:0] p1_vec_y_q;

  logic [9:0]         p2_target_x_q;
  logic [8:0]         p2_target_y_q;
  logic [9:0]         p2_pos_x_q;
  logic [8:0]         p2_pos_y_q;
  logic [1:0]         p2_far_q;
  logic signed [11:0] p2_scaled_x_q;       // bits 18:7 of v * phase
  logic signed [11:0] p2_scaled_y_q;

  logic [9:0]  w_target_x_q;
  logic [8:0]  w_target_y_q;
  logic [9:0]  w_pos_x_q;
  logic [8:0]  w_pos_y_q;
  logic [9:0]  w_prev_x_q;
  logic [8:0]  w_prev_y_q;
  logic [1:0]  w_far_q;

  // WRITE BROADCAST
  logic        wr0_en_q;
  logic [7:0]  wr0_addr_q;
  logic [63:0] wr0_data_q;
  logic        wr1_en_q;
  logic [7:0]  wr1_addr_q;
  logic [63:0] wr1_data_q;

  // W: SLOT UPDATE
  logic continuing;
  logic a_load;

  assign continuing = w_valid_q & (w_trip_q != 2'd3);
  assign a_load = ins_valid | continuing;

  assign exit_valid = w_valid_q & (w_trip_q == 2'd3);
  assign exit_pos_x = w_pos_x_q;
  assign exit_pos_y = w_pos_y_q;
  assign exit_prev_x = w_prev_x_q;
  assign exit_prev_y = w_prev_y_q;
  assign exit_far = w_far_q;

  always_ff @(posedge clk) begin
    if (rst | flush) begin
      a_valid_q <= 1'b0;
      r_valid_q <= 1'b0;
      i1_valid_q <= 1'b0;
      i2_valid_q <= 1'b0;
      i3_valid_q <= 1'b0;
      p1_valid_q <= 1'b0;
      p2_valid_q <= 1'b0;
      w_valid_q <= 1'b0;
    end else begin
      a_valid_q <= a_load;
      r_valid_q <= a_valid_q;
      i1_valid_q <= r_valid_q;
      i2_valid_q <= i1_valid_q;
      i3_valid_q <= i2_valid_q;
      p1_valid_q <= i3_valid_q;
      p2_valid_q <= p1_valid_q;
      w_valid_q <= p2_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      a_trip_q <= 2'd0;
      r_trip_q <= 2'd0;
      i1_trip_q <= 2'd0;
      i2_trip_q <= 2'd0;
      i3_trip_q <= 2'd0;
      p1_trip_q <= 2'd0;
      p2_trip_q <= 2'd0;
      w_trip_q <= 2'd0;
    end else begin
      a_trip_q <= ins_valid ? 2'd1 : w_trip_q + 2'd1;
      r_trip_q <= a_trip_q;
      i1_trip_q <= r_trip_q;
      i2_trip_q <= i1_trip_q;
      i3_trip_q <= i2_trip_q;
      p1_trip_q <= i3_trip_q;
      p2_trip_q <= p1_trip_q;
      w_trip_q <= p2_trip_q;
    end
  end

  logic a_clk;

  fxe_clock_gate u_gate_a (
    .clk         (clk),
    .enable      (a_load),
    .test_enable (scan_en),
    .gated_clk   (a_clk)
  );

  always_ff @(posedge a_clk) begin
    a_target_x_q <= ins_valid ? ins_target_x : w_target_x_q;
    a_target_y_q <= ins_valid ? ins_target_y : w_target_y_q;
    a_pos_x_q <= ins_valid ? ins_target_x : w_pos_x_q;
    a_pos_y_q <= ins_valid ? ins_target_y : w_pos_y_q;
  end

  // A: BANK ADDRESSES AND REFILL MUX
  logic [4:0] read_column;
  logic [2:0] read_row0;
  logic [2:0] read_row1;

  assign read_column = a_pos_x_q[9:5] + col_offset;
  assign read_row0 = a_pos_y_q[8:6] + 3'(a_pos_y_q[5]);
  assign read_row1 = a_pos_y_q[8:6];

  logic       bank0_ce;
  logic [7:0] bank0_addr;
  logic       bank1_ce;
  logic [7:0] bank1_addr;

  assign bank0_ce = wr0_en_q | a_valid_q;
  assign bank0_addr = wr0_en_q ? wr0_addr_q : {read_row0, read_column};
  assign bank1_ce = wr1_en_q | a_valid_q;
  assign bank1_addr = wr1_en_q ? wr1_addr_q : {read_row1, read_column};

  logic [63:0] bank0_rdata;
  logic [63:0] bank1_rdata;

  fxe_sram u_bank0 (
    .clk   (clk),
    .ce    (bank0_ce),
    .we    (wr0_en_q),
    .addr  (bank0_addr),
    .wdata (wr0_data_q),
    .rdata (bank0_rdata)
  );

  fxe_sram u_bank1 (
    .clk   (clk),
    .ce    (bank1_ce),
    .we    (wr1_en_q),
    .addr  (bank1_addr),
    .wdata (wr1_data_q),
    .rdata (bank1_rdata)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      wr0_en_q <= 1'b0;
      wr1_en_q <= 1'b0;
    end else begin
      wr0_en_q <= wr0_en;
      wr1_en_q <= wr1_en;
    end
  end

  logic wr0_clk;
  logic wr1_clk;

  fxe_clock_gate u_gate_wr0 (
    .clk         (clk),
    .enable      (wr0_en),
    .test_enable (scan_en),
    .gated_clk   (wr0_clk)
  );

  fxe_clock_gate u_gate_wr1 (
    .clk         (clk),
    .enable      (wr1_en),
    .test_enable (scan_en),
    .gated_clk   (wr1_clk)
  );

  always_ff @(posedge wr0_clk) begin
    wr0_addr_q <= wr0_addr;
    wr0_data_q <= wr0_data;
  end

  always_ff @(posedge wr1_clk) begin
    wr1_addr_q <= wr1_addr;
    wr1_data_q <= wr1_data;
  end

  logic r_clk;

  fxe_clock_gate u_gate_r (
    .clk         (clk),
    .enable      (a_valid_q),
    .test_enable (scan_en),
    .gated_clk   (r_clk)
  );

  always_ff @(posedge r_clk) begin
    r_target_x_q <= a_target_x_q;
    r_target_y_q <= a_target_y_q;
    r_pos_x_q <= a_pos_x_q;
    r_pos_y_q <= a_pos_y_q;
  end

  // R: SRAM ACCESS
  // The read registers take the macro outputs with no logic in between,
  // because the access time already fills most of this cycle.
  logic rd_clk;
  logic i1_clk;

  fxe_clock_gate u_gate_rd (
    .clk         (clk),
    .enable      (r_valid_q),
    .test_enable (scan_en),
    .gated_clk   (rd_clk)
  );

  fxe_clock_gate u_gate_i1 (
    .clk         (clk),
    .enable      (r_valid_q),
    .test_enable (scan_en),
    .gated_clk   (i1_clk)
  );

  always_ff @(posedge rd_clk) begin
    rd0_q <= bank0_rdata;
    rd1_q <= bank1_rdata;
  end

  always_ff @(posedge i1_clk) begin
    i1_target_x_q <= r_target_x_q;
    i1_target_y_q <= r_target_y_q;
    i1_pos_x_q <= r_pos_x_q;
    i1_pos_y_q <= r_pos_y_q;
  end

  // I1: HORIZONTAL PRODUCTS AND BANK SWAP
  // Both banks are interpolated as read, and the swap by row parity selects
  // the products at the end of the stage. The select then has the whole
  // stage to fan out to its 112 muxes.
  logic signed [10:0] left0_x;
  logic signed [10:0] right0_x;
  logic signed [10:0] left0_y;
  logic signed [10:0] right0_y;
  logic signed [10:0] left1_x;
  logic signed [10:0] right1_x;
  logic signed [10:0] left1_y;
  logic signed [10:0] right1_y;

  assign left0_x = rd0_q[10:0];
  assign right0_x = rd0_q[42:32];
  assign left0_y = rd0_q[21:11];
  assign right0_y = rd0_q[53:43];
  assign left1_x = rd1_q[10:0];
  assign right1_x = rd1_q[42:32];
  assign left1_y = rd1_q[21:11];
  assign right1_y = rd1_q[53:43];

  logic signed [5:0]  weight_x;
  logic signed [11:0] delta0_x;
  logic signed [11:0] delta0_y;
  logic signed [11:0] delta1_x;
  logic signed [11:0] delta1_y;
  logic signed [16:0] prod0_x;
  logic signed [16:0] prod0_y;
  logic signed [16:0] prod1_x;
  logic signed [16:0] prod1_y;

  assign weight_x = {1'b0, i1_pos_x_q[4:0]};
  assign delta0_x = 12'(right0_x) - 12'(left0_x);
  assign delta0_y = 12'(right0_y) - 12'(left0_y);
  assign delta1_x = 12'(right1_x) - 12'(left1_x);
  assign delta1_y = 12'(right1_y) - 12'(left1_y);
  assign prod0_x = 17'(delta0_x) * 17'(weight_x);
  assign prod0_y = 17'(delta0_y) * 17'(weight_x);
  assign prod1_x = 17'(delta1_x) * 17'(weight_x);
  assign prod1_y = 17'(delta1_y) * 17'(weight_x);

  // farthest sample, ties to the earlier one in the order a, b, c, d
  logic [9:0] depth_left0;
  logic [9:0] depth_right0;
  logic [9:0] depth_left1;
  logic [9:0] depth_right1;
  logic       right_beyond_left0;
  logic       right_beyond_left1;
  logic [9:0] depth0;
  logic [9:0] depth1;
  logic       bank1_beyond_bank0;
  logic       bank0_beyond_bank1;
  logic       odd_row;
  logic       bottom_beyond_top;
  logic       far_top;
  logic       far_bottom;
  logic [1:0] far;

  assign depth_left0 = rd0_q[31:22];
  assign depth_right0 = rd0_q[63:54];
  assign depth_left1 = rd1_q[31:22];
  assign depth_right1 = rd1_q[63:54];
  assign right_beyond_left0 = depth_right0 > depth_left0;
  assign right_beyond_left1 = depth_right1 > depth_left1;
  assign depth0 = right_beyond_left0 ? depth_right0 : depth_left0;
  assign depth1 = right_beyond_left1 ? depth_right1 : depth_left1;
  assign bank1_beyond_bank0 = depth1 > depth0;
  assign bank0_beyond_bank1 = depth0 > depth1;

  assign odd_row = i1_pos_y_q[5];
  assign bottom_beyond_top = odd_row ? bank0_beyond_bank1 : bank1_beyond_bank0;
  assign far_top = odd_row ? right_beyond_left1 : right_beyond_left0;
  assign far_bottom = odd_row ? right_beyond_left0 : right_beyond_left1;
  assign far = bottom_beyond_top ? {1'b1, far_bottom} : {1'b0, far_top};

  logic i2_clk;

  fxe_clock_gate u_gate_i2 (
    .clk         (clk),
    .enable      (i1_valid_q),
    .test_enable (scan_en),
    .gated_clk   (i2_clk)
  );

  always_ff @(posedge i2_clk) begin
    i2_target_x_q <= i1_target_x_q;
    i2_target_y_q <= i1_target_y_q;
    i2_pos_x_q <= i1_pos_x_q;
    i2_pos_y_q <= i1_pos_y_q;
    i2_far_q <= far;
    i2_a_x_q <= odd_row ? left1_x : left0_x;
    i2_a_y_q <= odd_row ? left1_y : left0_y;
    i2_c_x_q <= odd_row ? left0_x : left1_x;
    i2_c_y_q <= odd_row ? left0_y : left1_y;
    i2_prod_top_x_q <= odd_row ? prod1_x : prod0_x;
    i2_prod_top_y_q <= odd_row ? prod1_y : prod0_y;
    i2_prod_bottom_x_q <= odd_row ? prod0_x : prod1_x;
    i2_prod_bottom_y_q <= odd_row ? prod0_y : prod1_y;
  end

  // I2: ROW VALUES AND VERTICAL DIFFERENCE
  logic signed [16:0] top_x;
  logic signed [16:0] top_y;
  logic signed [16:0] bottom_x;
  logic signed [16:0] bottom_y;

  assign top_x = 17'(signed'({i2_a_x_q, 5'd0})) + i2_prod_top_x_q;
  assign top_y = 17'(signed'({i2_a_y_q, 5'd0})) + i2_prod_top_y_q;
  assign bottom_x = 17'(signed'({i2_c_x_q, 5'd0})) + i2_prod_bottom_x_q;
  assign bottom_y = 17'(signed'({i2_c_y_q, 5'd0})) + i2_prod_bottom_y_q;

  logic i3_clk;

  fxe_clock_gate u_gate_i3 (
    .clk         (clk),
    .enable      (i2_valid_q),
    .test_enable (scan_en),
    .gated_clk   (i3_clk)
  );

  always_ff @(posedge i3_clk) begin
    i3_target_x_q <= i2_target_x_q;
    i3_target_y_q <= i2_target_y_q;
    i3_pos_x_q <= i2_pos_x_q;
    i3_pos_y_q <= i2_pos_y_q;
    i3_far_q <= i2_far_q;
    i3_top_x_q <= top_x;
    i3_top_y_q <= top_y;
    i3_diff_x_q <= 18'(bottom_x) - 18'(top_x);
    i3_diff_y_q <= 18'(bottom_y) - 18'(top_y);
  end

  // I3: VERTICAL PRODUCT AND ROUNDING
  // The sum is in 1/1024 step, and adding 512 before the shift rounds half up.
  logic signed [5:0]  weight_y;
  logic signed [10:0] vec_x;
  logic signed [10:0] vec_y;

  assign weight_y = {1'b0, i3_pos_y_q[4:0]};
  assign vec_x = 11'((23'(signed'({i3_top_x_q, 5'd0})) + 23'(i3_diff_x_q) * 23'(weight_y) + 23'sd512) >>> 10);
  assign vec_y = 11'((23'(signed'({i3_top_y_q, 5'd0})) + 23'(i3_diff_y_q) * 23'(weight_y) + 23'sd512) >>> 10);

  logic p1_clk;

  fxe_clock_gate u_gate_p1 (
    .clk         (clk),
    .enable      (i3_valid_q),
    .test_enable (scan_en),
    .gated_clk   (p1_clk)
  );

  always_ff @(posedge p1_clk) begin
    p1_target_x_q <= i3_target_x_q;
    p1_target_y_q <= i3_target_y_q;
    p1_pos_x_q <= i3_pos_x_q;
    p1_pos_y_q <= i3_pos_y_q;
    p1_far_q <= i3_far_q;
    p1_vec_x_q <= vec_x;
    p1_vec_y_q <= vec_y;
  end

  // P1: PHASE PRODUCT
  // The lane keeps its own copy of the phase, so that the multiplier starts
  // at a local register and not at the end of the broadcast from the
  // dispatcher. The phase is stable while pixels are in flight and is first
  // used six cycles after an insertion, so the extra cycle is never seen.
  logic [7:0]        phase_q;
  logic signed [8:0] phase_weight;

  always_ff @(posedge clk) begin
    phase_q <= phase;
  end

  assign phase_weight = signed'({1'b0, phase_q});

  // Bits 6:0 of the product never reach the rounded displacement, so only
  // bits 18:7 are kept.

  logic p2_clk;

  fxe_clock_gate u_gate_p2 (
    .clk         (clk),
    .enable      (p1_valid_q),
    .test_enable (scan_en),
    .gated_clk   (p2_clk)
  );

  always_ff @(posedge p2_clk) begin
    p2_target_x_q <= p1_target_x_q;
    p2_target_y_q <= p1_target_y_q;
    p2_pos_x_q <= p1_pos_x_q;
    p2_pos_y_q <= p1_pos_y_q;
    p2_far_q <= p1_far_q;
    p2_scaled_x_q <= 12'((19'(p1_vec_x_q) * 19'(phase_weight)) >>> 7);
    p2_scaled_y_q <= 12'((19'(p1_vec_y_q) * 19'(phase_weight)) >>> 7);
  end

  // P2: NEW POSITION AND CLAMP
  // The rounding goes into the carry-in, since t - (hi + r) = t + ~hi + !r
  // with hi the product bits 18:8 and r bit 7. This keeps one adder here.
  logic signed [11:0] unclamped_x;
  logic signed [11:0] unclamped_y;

  assign unclamped_x = {2'b00, p2_target_x_q} + {~p2_scaled_x_q[11], ~p2_scaled_x_q[11:1]} + 12'(!p2_scaled_x_q[0]);
  assign unclamped_y = {3'b000, p2_target_y_q} + {~p2_scaled_y_q[11], ~p2_scaled_y_q[11:1]} + 12'(!p2_scaled_y_q[0]);

  // an empty range gives the upper bound, as max before min does
  logic signed [11:0] low_x;
  logic signed [11:0] high_x;
  logic signed [11:0] low_y;
  logic signed [11:0] high_y;
  logic               below_x;
  logic               above_x;
  logic               empty_x;
  logic               below_y;
  logic               above_y;
  logic               empty_y;
  logic [9:0]         new_x;
  logic [8:0]         new_y;

  assign low_x = {2'b00, clamp_lo_x};
  assign high_x = {2'b00, clamp_hi_x};
  assign low_y = {3'b000, clamp_lo_y};
  assign high_y = {3'b000, clamp_hi_y};
  assign below_x = unclamped_x < low_x;
  assign above_x = unclamped_x > high_x;
  assign empty_x = clamp_lo_x > clamp_hi_x;
  assign below_y = unclamped_y < low_y;
  assign above_y = unclamped_y > high_y;
  assign empty_y = clamp_lo_y > clamp_hi_y;
  assign new_x = (above_x | (below_x & empty_x)) ? clamp_hi_x : (below_x ? clamp_lo_x : unclamped_x[9:0]);
  assign new_y = (above_y | (below_y & empty_y)) ? clamp_hi_y : (below_y ? clamp_lo_y : unclamped_y[8:0]);

  logic w_clk;

  fxe_clock_gate u_gate_w (
    .clk         (clk),
    .enable      (p2_valid_q),
    .test_enable (scan_en),
    .gated_clk   (w_clk)
  );

  always_ff @(posedge w_clk) begin
    w_target_x_q <= p2_target_x_q;
    w_target_y_q <= p2_target_y_q;
    w_pos_x_q <= new_x;
    w_pos_y_q <= new_y;
    w_prev_x_q <= p2_pos_x_q;
    w_prev_y_q <= p2_pos_y_q;
    w_far_q <= p2_far_q;
  end

  // DISPATCHER CONTRACT
  // Checked only once a known reset has been applied, because the state is
  // arbitrary before it.
  insert_into_free_slot : assert property (@(posedge clk) disable iff (rst !== 1'b0) !(ins_valid & continuing & !flush));
  no_read_during_write0 : assert property (@(posedge clk) disable iff (rst !== 1'b0) !(a_valid_q & wr0_en_q));
  no_read_during_write1 : assert property (@(posedge clk) disable iff (rst !== 1'b0) !(a_valid_q & wr1_en_q));

endmodule
