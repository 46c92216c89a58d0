// Pixel dispatcher that sequences tiles and frames, inserts pixels and keeps the output credits.
module fxe_pixel_dispatcher
  import fxe_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                         clk,
  input  logic                         rst,

  // CONFIGURATION
  input  logic [CONFIG_BITS-1:0]       pending_config,
  input  logic                         config_ready,

  // LOADER
  output logic                         seek,
  output logic                         refill_start,
  output logic                         refill_full,
  output logic                         refill_first,
  output logic [4:0]                   refill_offset,
  output logic                         refill_abort,
  input  logic                         refill_done,
  input  logic                         sof_seen,
  input  logic                         sof_eye,

  // LANES
  output logic [LANES-1:0]             lane_flush,
  output logic [LANES-1:0]             lane_ins_valid,
  output logic [LANES-1:0][9:0]        lane_target_x,
  output logic [LANES-1:0][8:0]        lane_target_y,
  output logic [LANES-1:0][7:0]        lane_phase,
  output logic [LANES-1:0][4:0]        lane_col_offset,
  output logic [LANES-1:0][9:0]        lane_clamp_lo_x,
  output logic [LANES-1:0][9:0]        lane_clamp_hi_x,
  output logic [LANES-1:0][8:0]        lane_clamp_lo_y,
  output logic [LANES-1:0][8:0]        lane_clamp_hi_y,

  // FILL SELECTORS
  output logic [LANES-1:0][11:0]       fill_threshold,
  output logic [LANES-1:0][15:0]       fill_origin_x,
  output logic [LANES-1:0][15:0]       fill_origin_y,
  output logic [LANES-1:0][14:0]       fill_frame_max_x,
  output logic [LANES-1:0][14:0]       fill_frame_max_y,

  // PACKER
  output logic                         packer_flush,
  output logic                         packer_stop,         // an abandon starts this cycle
  output logic                         group_valid,
  output logic                         group_sof,
  output logic                         group_eot,
  output logic                         group_eye,
  input  logic                         credit_return,
  input  logic                         packer_idle
);

  localparam int CREDITS = 12 * LANES;
  localparam int LAST_GROUP_SIZE = (TILE_PIXELS % LANES == 0) ? LANES : TILE_PIXELS % LANES;
  localparam int LAST_GROUP_BASE = TILE_PIXELS - LAST_GROUP_SIZE;
  localparam int DRAIN_CYCLES = 18;
  localparam int FLUSH_CYCLES = 3;

  typedef enum logic [2:0] {
    WAIT_CONFIG,
    SEEK,
    FILL,
    INSERT,
    DRAIN,
    FINISH,
    ABANDON
  } state_t;

  state_t state_q;
  state_t state_next;
  logic   abandon_start;

  // SLOT MIRROR
  // Entry k holds the trip count (0 when free) and tags of the slot that
  // reaches stage W in k cycles, so entry 1 tells one cycle ahead whether
  // the next slot at W can take a pixel.
  logic [1:0] slot_trip_q [8];
  logic       slot_sof_q [8];
  logic       slot_eot_q [8];
  logic       slot_eye_q [8];
  logic       ins_q;
  logic       ins_sof_q;
  logic       ins_eot_q;
  logic       ins_eye_q;
  logic       group_valid_q;
  logic       group_sof_q;
  logic       group_eot_q;
  logic       group_eye_q;
  logic       slots_busy;
  logic       lanes_empty;

  always_comb begin
    slots_busy = 1'b0;
    for (int slot = 0; slot < 8; slot++) begin
      slots_busy = slots_busy | (slot_trip_q[slot] != 2'd0);
    end
  end

  assign lanes_empty = !slots_busy & !group_valid_q;

  always_ff @(posedge clk) begin
    if (rst | (state_q == ABANDON)) begin
      for (int slot = 0; slot < 8; slot++) begin
        slot_trip_q[slot] <= 2'd0;
      end
      group_valid_q <= 1'b0;
    end else begin
      for (int slot = 0; slot < 7; slot++) begin
        slot_trip_q[slot] <= slot_trip_q[slot + 1];
      end
      if (ins_q) begin
        slot_trip_q[7] <= 2'd1;
      end else if (slot_trip_q[0] == 2'd3) begin
        slot_trip_q[7] <= 2'd0;
      end else if (slot_trip_q[0] != 2'd0) begin
        slot_trip_q[7] <= slot_trip_q[0] + 2'd1;
      end else begin
        slot_trip_q[7] <= 2'd0;
      end
      group_valid_q <= slot_trip_q[0] == 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 7; slot++) begin
      slot_sof_q[slot] <= slot_sof_q[slot + 1];
      slot_eot_q[slot] <= slot_eot_q[slot + 1];
      slot_eye_q[slot] <= slot_eye_q[slot + 1];
    end
    slot_sof_q[7] <= ins_q ? ins_sof_q : slot_sof_q[0];
    slot_eot_q[7] <= ins_q ? ins_eot_q : slot_eot_q[0];
    slot_eye_q[7] <= ins_q ? ins_eye_q : slot_eye_q[0];
    group_sof_q <= slot_sof_q[0];
    group_eot_q <= slot_eot_q[0];
    group_eye_q <= slot_eye_q[0];
  end

  assign group_valid = group_valid_q;
  assign group_sof = group_sof_q;
  assign group_eot = group_eot_q;
  assign group_eye = group_eye_q;

  // ACTIVE CONFIGURATION
  logic [7:0]        phase_q;
  logic [11:0]       threshold_q;
  logic [7:0]        width_m1_q;
  logic [7:0]        height_m1_q;
  logic [4:0]        base_x_q;               // minus the window base, samples
  logic [3:0]        base_y_q;
  logic              eye_q;
  logic signed [5:0] pending_base_x;
  logic signed [4:0] pending_base_y;
  logic [5:0]        pending_base_x_neg;
  logic [4:0]        pending_base_y_neg;
  logic [4:0]        base_x_saturated;
  logic [3:0]        base_y_saturated;
  logic              frame_start;

  assign pending_base_x = pending_config[BASE_X_LSB +: 6];
  assign pending_base_y = pending_config[BASE_Y_LSB +: 5];
  assign pending_base_x_neg = -pending_base_x;
  assign pending_base_y_neg = -pending_base_y;
  assign base_x_saturated = !pending_base_x[5] ? 5'd0 : (pending_base_x_neg > 6'(BASE_X_LIMIT)) ? 5'(BASE_X_LIMIT) : pending_base_x_neg[4:0];
  assign base_y_saturated = !pending_base_y[4] ? 4'd0 : (pending_base_y_neg > 5'(BASE_Y_LIMIT)) ? 4'(BASE_Y_LIMIT) : pending_base_y_neg[3:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      phase_q <= PHASE_DEFAULT;
      threshold_q <= THRESHOLD_DEFAULT;
      width_m1_q <= WIDTH_DEFAULT;
      height_m1_q <= HEIGHT_DEFAULT;
      base_x_q <= 5'd14;                 // default base, -14 samples
      base_y_q <= 4'd6;                  // default base, -6 samples
      eye_q <= 1'b0;
    end else if (frame_start) begin
      phase_q <= pending_config[PHASE_LSB +: 8];
      threshold_q <= pending_config[THRESHOLD_LSB +: 12];
      width_m1_q <= pending_config[WIDTH_LSB +: 8];
      height_m1_q <= pending_config[HEIGHT_LSB +: 8];
      base_x_q <= base_x_saturated;
      base_y_q <= base_y_saturated;
      eye_q <= sof_eye;
    end
  end

  // TILE POSITION
  logic [7:0] tile_x_q;
  logic [7:0] tile_y_q;
  logic       frame_done_q;
  logic       next_full_q;
  logic [4:0] offset_q;
  logic [8:0] pixel_q;
  logic       first_group_q;
  logic       last_group_q;                // pixel_q is the base of the tile's last group
  logic       insert;
  logic       tile_end;

  assign tile_end = insert & last_group_q;

  logic [7:0] tile_x_next;
  logic [7:0] tile_y_next;
  logic       frame_done_next;
  logic       next_full_next;
  logic [8:0] pixel_next;
  logic       first_group_next;
  logic       last_group_next;

  always_comb begin
    tile_x_next = tile_x_q;
    tile_y_next = tile_y_q;
    frame_done_next = frame_done_q;
    next_full_next = next_full_q;
    pixel_next = pixel_q;
    first_group_next = first_group_q;
    last_group_next = last_group_q;
    if (frame_start) begin
      tile_x_next = 8'd0;
      tile_y_next = 8'd0;
      frame_done_next = 1'b0;
      next_full_next = 1'b1;
      pixel_next = 9'd0;
      first_group_next = 1'b1;
      last_group_next = 1'b0;
    end else if (insert) begin
      first_group_next = 1'b0;
      if (!last_group_q) begin
        pixel_next = pixel_q + 9'(LANES);
        last_group_next = pixel_q == 9'(LAST_GROUP_BASE - LANES);
      end else begin
        pixel_next = 9'd0;
        last_group_next = 1'b0;
        if (tile_x_q == width_m1_q) begin
          tile_x_next = 8'd0;
          tile_y_next = tile_y_q + 8'd1;
          next_full_next = 1'b1;
          frame_done_next = tile_y_q == height_m1_q;
        end else begin
          tile_x_next = tile_x_q + 8'd1;
          next_full_next = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tile_x_q <= 8'd0;
      tile_y_q <= 8'd0;
      frame_done_q <= 1'b0;
      next_full_q <= 1'b1;
      pixel_q <= 9'd0;
      last_group_q <= 1'b0;
      first_group_q <= 1'b0;
    end else begin
      tile_x_q <= tile_x_next;
      tile_y_q <= tile_y_next;
      frame_done_q <= frame_done_next;
      next_full_q <= next_full_next;
      pixel_q <= pixel_next;
      last_group_q <= last_group_next;
      first_group_q <= first_group_next;
    end
  end

  // TILE CONSTANTS
  // Two pipeline stages follow the tile position and the active set. The
  // per-lane copies are loaded only when no pixel is left in a lane or fill
  // selector, so a tile never sees the clamp range or origin of another.
  logic signed [15:0] origin_x_s1_q;
  logic signed [15:0] origin_y_s1_q;
  logic [7:0]         remain_x_s1_q;
  logic [7:0]         remain_y_s1_q;

  always_ff @(posedge clk) begin
    origin_x_s1_q <= signed'({1'b0, tile_x_q, 7'd0}) - signed'({6'd0, base_x_q, 5'd0});
    origin_y_s1_q <= signed'({1'b0, tile_y_q, 7'd0}) - signed'({7'd0, base_y_q, 5'd0});
    remain_x_s1_q <= width_m1_q - tile_x_q;
    remain_y_s1_q <= height_m1_q - tile_y_q;
  end

  logic [10:0]        reach_x;
  logic [9:0]         reach_y;
  logic [9:0]         clamp_lo_x_q;
  logic [9:0]         clamp_hi_x_q;
  logic [8:0]         clamp_lo_y_q;
  logic [8:0]         clamp_hi_y_q;
  logic signed [15:0] origin_x_q;
  logic signed [15:0] origin_y_q;

  assign reach_x = {1'b0, remain_x_s1_q[2:0], 7'h7f} + {1'b0, base_x_q, 5'd0};
  assign reach_y = {1'b0, remain_y_s1_q[1:0], 7'h7f} + {1'b0, base_y_q, 5'd0};

  always_ff @(posedge clk) begin
    origin_x_q <= origin_x_s1_q;
    origin_y_q <= origin_y_s1_q;
    clamp_lo_x_q <= origin_x_s1_q[15] ? 10'(-origin_x_s1_q) : 10'd0;
    clamp_lo_y_q <= origin_y_s1_q[15] ? 9'(-origin_y_s1_q) : 9'd0;
    clamp_hi_x_q <= ((remain_x_s1_q > 8'd7) | (reach_x > 11'd991)) ? 10'd991 : reach_x[9:0];
    clamp_hi_y_q <= ((remain_y_s1_q > 8'd3) | (reach_y > 10'd479)) ? 9'd479 : reach_y[8:0];
  end

  logic [1:0] settle_q;
  logic       consts_stale_q;
  logic       consts_load;

  assign consts_load = consts_stale_q & (settle_q == 2'd0) & lanes_empty;

  always_ff @(posedge clk) begin
    if (rst) begin
      settle_q <= 2'd0;
      consts_stale_q <= 1'b0;
    end else if (frame_start | tile_end) begin
      settle_q <= 2'd2;
      consts_stale_q <= 1'b1;
    end else begin
      if (settle_q != 2'd0) begin
        settle_q <= settle_q - 2'd1;
      end
      if (consts_load) begin
        consts_stale_q <= 1'b0;
      end
    end
  end

  // REFILL HANDSHAKE
  logic [4:0] drain_q;
  logic       drain_end;
  logic       refill_ok_q;
  logic       tile_go;
  logic       next_refill;
  logic [4:0] next_offset;
  logic       refill_start_q;
  logic       refill_full_q;
  logic       refill_first_q;
  logic [4:0] refill_offset_q;
  logic       refill_abort_q;

  assign drain_end = (state_q == DRAIN) & (drain_q == 5'(DRAIN_CYCLES - 1));
  assign next_refill = drain_end & !frame_done_q;
  assign next_offset = (frame_start | next_full_q) ? 5'd0 : offset_q + 5'd4;
  assign tile_go = (state_q == INSERT) | ((state_q == FILL) & (refill_done | refill_ok_q) & !consts_stale_q);

  always_ff @(posedge clk) begin
    if (rst | (state_q != DRAIN)) begin
      drain_q <= 5'd0;
    end else begin
      drain_q <= drain_q + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | frame_start | next_refill) begin
      refill_ok_q <= 1'b0;
    end else if (refill_done) begin
      refill_ok_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      refill_start_q <= 1'b0;
      refill_abort_q <= 1'b0;
      offset_q <= 5'd0;
    end else begin
      refill_start_q <= frame_start | next_refill;
      refill_abort_q <= abandon_start;
      if (frame_start | next_refill) begin
        offset_q <= next_offset;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (frame_start | next_refill) begin
      refill_full_q <= frame_start | next_full_q;
      refill_first_q <= frame_start;
      refill_offset_q <= next_offset;
    end
  end

  assign refill_start = refill_start_q;
  assign refill_full = refill_full_q;
  assign refill_first = refill_first_q;
  assign refill_offset = refill_offset_q;
  assign refill_abort = refill_abort_q;

  // OUTPUT CREDITS
  // A credit pulse counts in the cycle it arrives, which keeps the loop
  // from insertion to reuse at 28 cycles for the 12 beats of buffer. The
  // comparisons for the next cycle are registered, so the decision only
  // selects among flops.
  logic [6:0] credits_q;
  logic [6:0] group_need;
  logic [6:0] credits_kept;
  logic [6:0] credits_taken;
  logic [3:0] room_kept;
  logic [3:0] room_taken;
  logic [3:0] room_q;                    // full, full with return, last, last with return
  logic       credit_ok;
  logic       slot_free;
  logic       abandon_done;

  assign group_need = last_group_q ? 7'(LAST_GROUP_SIZE) : 7'(LANES);
  assign credits_kept = credits_q + (credit_return ? 7'd4 : 7'd0);
  assign credits_taken = credits_kept - group_need;

  always_comb begin
    room_kept[0] = credits_kept >= 7'(LANES);
    room_kept[1] = credits_kept + 7'd4 >= 7'(LANES);
    room_kept[2] = credits_kept >= 7'(LAST_GROUP_SIZE);
    room_kept[3] = credits_kept + 7'd4 >= 7'(LAST_GROUP_SIZE);
    room_taken[0] = credits_taken >= 7'(LANES);
    room_taken[1] = credits_taken + 7'd4 >= 7'(LANES);
    room_taken[2] = credits_taken >= 7'(LAST_GROUP_SIZE);
    room_taken[3] = credits_taken + 7'd4 >= 7'(LAST_GROUP_SIZE);
  end

  always_comb begin
    case ({last_group_q, credit_return})
      2'b00:   credit_ok = room_q[0];
      2'b01:   credit_ok = room_q[1];
      2'b10:   credit_ok = room_q[2];
      default: credit_ok = room_q[3];
    endcase
  end

  assign slot_free = (slot_trip_q[1] == 2'd0) | (slot_trip_q[1] == 2'd3);
  assign insert = tile_go & slot_free & credit_ok & !sof_seen;

  always_ff @(posedge clk) begin
    if (rst | abandon_done) begin
      credits_q <= 7'(CREDITS);
      room_q <= 4'b1111;
    end else if (insert) begin
      credits_q <= credits_taken;
      room_q <= room_taken;
    end else begin
      credits_q <= credits_kept;
      room_q <= room_kept;
    end
  end

  // INSERTION
  always_ff @(posedge clk) begin
    if (rst) begin
      ins_q <= 1'b0;
    end else begin
      ins_q <= insert;
    end
  end

  always_ff @(posedge clk) begin
    if (insert) begin
      ins_sof_q <= first_group_q;
      ins_eot_q <= last_group_q;
      ins_eye_q <= eye_q;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic       ins_valid_q;
    logic [9:0] target_x_q;
    logic [8:0] target_y_q;
    logic [7:0] pixel;
    logic       pixel_used;

    assign pixel = pixel_q[7:0] + 8'(lane);
    assign pixel_used = (lane < LAST_GROUP_SIZE) | !last_group_q;

    always_ff @(posedge clk) begin
      if (rst) begin
        ins_valid_q <= 1'b0;
      end else begin
        ins_valid_q <= insert & pixel_used;
      end
    end

    always_ff @(posedge clk) begin
      if (insert) begin
        target_x_q <= {3'd0, pixel[3:0], 3'd0} + {base_x_q, 5'd0};
        target_y_q <= {1'b0, pixel[7:4], 3'd0} + {base_y_q, 5'd0};
      end
    end

    assign lane_ins_valid[lane] = ins_valid_q;
    assign lane_target_x[lane] = target_x_q;
    assign lane_target_y[lane] = target_y_q;
  end

  // PER-LANE CONSTANTS
  for (genvar lane = 0; lane < LANES; lane++) begin : g_constants
    logic        flush_q;
    logic [4:0]  col_offset_q;
    logic [7:0]  phase_copy_q;
    logic [9:0]  lo_x_q;
    logic [9:0]  hi_x_q;
    logic [8:0]  lo_y_q;
    logic [8:0]  hi_y_q;
    logic [11:0] threshold_copy_q;
    logic [15:0] origin_x_copy_q;
    logic [15:0] origin_y_copy_q;
    logic [14:0] max_x_q;
    logic [14:0] max_y_q;

    always_ff @(posedge clk) begin
      if (rst) begin
        flush_q <= 1'b0;
        col_offset_q <= 5'd0;
      end else begin
        flush_q <= state_next == ABANDON;
        if (frame_start | next_refill) begin
          col_offset_q <= next_offset;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (consts_load) begin
        phase_copy_q <= phase_q;
        lo_x_q <= clamp_lo_x_q;
        hi_x_q <= clamp_hi_x_q;
        lo_y_q <= clamp_lo_y_q;
        hi_y_q <= clamp_hi_y_q;
        threshold_copy_q <= threshold_q;
        origin_x_copy_q <= origin_x_q;
        origin_y_copy_q <= origin_y_q;
        max_x_q <= {width_m1_q, 7'h7f};
        max_y_q <= {height_m1_q, 7'h7f};
      end
    end

    assign lane_flush[lane] = flush_q;
    assign lane_col_offset[lane] = col_offset_q;
    assign lane_phase[lane] = phase_copy_q;
    assign lane_clamp_lo_x[lane] = lo_x_q;
    assign lane_clamp_hi_x[lane] = hi_x_q;
    assign lane_clamp_lo_y[lane] = lo_y_q;
    assign lane_clamp_hi_y[lane] = hi_y_q;
    assign fill_threshold[lane] = threshold_copy_q;
    assign fill_origin_x[lane] = origin_x_copy_q;
    assign fill_origin_y[lane] = origin_y_copy_q;
    assign fill_frame_max_x[lane] = max_x_q;
    assign fill_frame_max_y[lane] = max_y_q;
  end

  // ABANDON
  // The new frame waits until the beat held on the result port has gone
  // and its credit pulse has been counted, then every credit is free again.
  logic [1:0] flush_count_q;
  logic       packer_flush_q;

  assign abandon_done = (state_q == ABANDON) & (flush_count_q == 2'(FLUSH_CYCLES - 1)) & packer_idle & !credit_return;

  always_ff @(posedge clk) begin
    if (rst | (state_q != ABANDON)) begin
      flush_count_q <= 2'd0;
    end else if (flush_count_q != 2'(FLUSH_CYCLES - 1)) begin
      flush_count_q <= flush_count_q + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      packer_flush_q <= 1'b0;
    end else begin
      packer_flush_q <= state_next == ABANDON;
    end
  end

  assign packer_flush = packer_flush_q;

  // The packer stops loading its head register in the cycle after the start
  // of frame was accepted, one cycle before the registered flush, so only a
  // beat that is already offered can follow the new frame's first beat.
  assign abandon_start = (state_q != ABANDON) & (state_next == ABANDON);
  assign packer_stop = abandon_start;

  // FRAME SEQUENCE
  logic seek_q;

  assign frame_start = ((state_q == SEEK) & sof_seen & lanes_empty) | abandon_done;

  always_comb begin
    state_next = state_q;
    case (state_q)
      WAIT_CONFIG: begin
        if (config_ready) begin
          state_next = SEEK;
        end
      end
      SEEK: begin
        if (frame_start) begin
          state_next = FILL;
        end
      end
      FILL: begin
        if (sof_seen) begin
          state_next = ABANDON;
        end else if (tile_go) begin
          state_next = INSERT;
        end
      end
      INSERT: begin
        if (sof_seen) begin
          state_next = ABANDON;
        end else if (tile_end) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (drain_end) begin
          state_next = frame_done_q ? FINISH : FILL;
        end
      end
      FINISH: begin
        if (lanes_empty) begin
          state_next = SEEK;
        end
      end
      ABANDON: begin
        if (abandon_done) begin
          state_next = FILL;
        end
      end
      default: begin
        state_next = WAIT_CONFIG;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= WAIT_CONFIG;
      seek_q <= 1'b0;
    end else begin
      state_q <= state_next;
      seek_q <= state_next == SEEK;
    end
  end

  assign seek = seek_q;

endmodule
