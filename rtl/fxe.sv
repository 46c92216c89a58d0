// Top level of the motion-vector frame extrapolation engine.
module fxe
  import fxe_pkg::*;
#(
  parameter int LANES = 5
) (
  // CLOCKS AND RESETS
  input  logic         clk_core,
  input  logic         clk_ring,
  input  logic         rst_core_n,
  input  logic         rst_ring_n,

  // TILE STREAM
  input  logic         tile_tvalid,
  output logic         tile_tready,
  input  logic [127:0] tile_tdata,
  input  logic         tile_tlast,
  input  logic [1:0]   tile_tuser,

  // RESULT STREAM
  output logic         result_tvalid,
  input  logic         result_tready,
  output logic [127:0] result_tdata,
  output logic         result_tlast,
  output logic [1:0]   result_tuser,

  // CONFIGURATION RING
  input  logic         ring_in_data,
  input  logic         ring_in_shift,
  input  logic         ring_in_update,
  output logic         ring_out_data,
  output logic         ring_out_shift,
  output logic         ring_out_update,

  // SCAN
  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  if ((LANES < 3) || (LANES > 5)) begin : g_lanes_check
    $fatal(1, "fxe: LANES must be 3, 4 or 5");
  end

  // The chains are stitched in the layout, which also connects scan_in.
  assign scan_out = 9'd0;

  // RESETS
  logic core_rst;
  logic core_rst_sync;
  logic ring_rst;

  fxe_reset_synchronizer #(
    .STRETCH (128)
  ) u_core_reset (
    .clk      (clk_core),
    .rst_n_in (rst_core_n),
    .rst_sync (core_rst_sync),
    .rst      (core_rst)
  );

  fxe_reset_synchronizer #(
    .STRETCH (0)
  ) u_ring_reset (
    .clk      (clk_ring),
    .rst_n_in (rst_ring_n),
    .rst_sync (),
    .rst      (ring_rst)
  );

  // CONFIGURATION
  logic [CONFIG_BITS-1:0] pending_config;
  logic                   config_ready;

  fxe_config_ring u_ring (
    .clk_ring        (clk_ring),
    .rst_ring        (ring_rst),
    .ring_in_data    (ring_in_data),
    .ring_in_shift   (ring_in_shift),
    .ring_in_update  (ring_in_update),
    .ring_out_data   (ring_out_data),
    .ring_out_shift  (ring_out_shift),
    .ring_out_update (ring_out_update),
    .clk_core        (clk_core),
    .rst_core        (core_rst),
    .rst_core_sync   (core_rst_sync),
    .pending_config  (pending_config),
    .config_ready    (config_ready)
  );

  // TILE LOADER
  logic        seek;
  logic        refill_start;
  logic        refill_full;
  logic        refill_first;
  logic [4:0]  refill_offset;
  logic        refill_abort;
  logic        refill_done;
  logic        sof_seen;
  logic        sof_eye;
  logic        wr0_en;
  logic [7:0]  wr0_addr;
  logic [63:0] wr0_data;
  logic        wr1_en;
  logic [7:0]  wr1_addr;
  logic [63:0] wr1_data;

  fxe_tile_loader u_loader (
    .clk           (clk_core),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .tile_tvalid   (tile_tvalid),
    .tile_tready   (tile_tready),
    .tile_tdata    (tile_tdata),
    .tile_tlast    (tile_tlast),
    .tile_tuser    (tile_tuser),
    .seek          (seek),
    .refill_start  (refill_start),
    .refill_full   (refill_full),
    .refill_first  (refill_first),
    .refill_offset (refill_offset),
    .refill_abort  (refill_abort),
    .refill_done   (refill_done),
    .sof_seen      (sof_seen),
    .sof_eye       (sof_eye),
    .wr0_en        (wr0_en),
    .wr0_addr      (wr0_addr),
    .wr0_data      (wr0_data),
    .wr1_en        (wr1_en),
    .wr1_addr      (wr1_addr),
    .wr1_data      (wr1_data)
  );

  // PIXEL DISPATCHER
  logic [LANES-1:0]        lane_flush;
  logic [LANES-1:0]        lane_ins_valid;
  logic [LANES-1:0][9:0]   lane_target_x;
  logic [LANES-1:0][8:0]   lane_target_y;
  logic [LANES-1:0][7:0]   lane_phase;
  logic [LANES-1:0][4:0]   lane_col_offset;
  logic [LANES-1:0][9:0]   lane_clamp_lo_x;
  logic [LANES-1:0][9:0]   lane_clamp_hi_x;
  logic [LANES-1:0][8:0]   lane_clamp_lo_y;
  logic [LANES-1:0][8:0]   lane_clamp_hi_y;
  logic [LANES-1:0][11:0]  fill_threshold;
  logic [LANES-1:0][15:0]  fill_origin_x;
  logic [LANES-1:0][15:0]  fill_origin_y;
  logic [LANES-1:0][14:0]  fill_frame_max_x;
  logic [LANES-1:0][14:0]  fill_frame_max_y;
  logic                    packer_flush;
  logic                    packer_stop;
  logic                    group_valid;
  logic                    group_sof;
  logic                    group_eot;
  logic                    group_eye;
  logic                    credit_return;
  logic                    packer_idle;

  fxe_pixel_dispatcher #(
    .LANES (LANES)
  ) u_dispatcher (
    .clk              (clk_core),
    .rst              (core_rst),
    .pending_config   (pending_config),
    .config_ready     (config_ready),
    .seek             (seek),
    .refill_start     (refill_start),
    .refill_full      (refill_full),
    .refill_first     (refill_first),
    .refill_offset    (refill_offset),
    .refill_abort     (refill_abort),
    .refill_done      (refill_done),
    .sof_seen         (sof_seen),
    .sof_eye          (sof_eye),
    .lane_flush       (lane_flush),
    .lane_ins_valid   (lane_ins_valid),
    .lane_target_x    (lane_target_x),
    .lane_target_y    (lane_target_y),
    .lane_phase       (lane_phase),
    .lane_col_offset  (lane_col_offset),
    .lane_clamp_lo_x  (lane_clamp_lo_x),
    .lane_clamp_hi_x  (lane_clamp_hi_x),
    .lane_clamp_lo_y  (lane_clamp_lo_y),
    .lane_clamp_hi_y  (lane_clamp_hi_y),
    .fill_threshold   (fill_threshold),
    .fill_origin_x    (fill_origin_x),
    .fill_origin_y    (fill_origin_y),
    .fill_frame_max_x (fill_frame_max_x),
    .fill_frame_max_y (fill_frame_max_y),
    .packer_flush     (packer_flush),
    .packer_stop      (packer_stop),
    .group_valid      (group_valid),
    .group_sof        (group_sof),
    .group_eot        (group_eot),
    .group_eye        (group_eye),
    .credit_return    (credit_return),
    .packer_idle      (packer_idle)
  );

  // LANES AND FILL SELECTORS
  logic [LANES-1:0]       res_valid;
  logic [LANES-1:0][31:0] res_data;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic       lane_rst_q;
    logic       exit_valid;
    logic [9:0] exit_pos_x;
    logic [8:0] exit_pos_y;
    logic [9:0] exit_prev_x;
    logic [8:0] exit_prev_y;
    logic [1:0] exit_far;

    // Each lane takes its own copy of the core reset, one cycle late, so
    // the reset tree of a lane stays inside its corner.
    always_ff @(posedge clk_core) begin
      lane_rst_q <= core_rst;
    end

    fxe_search_lane u_lane (
      .clk          (clk_core),
      .rst          (lane_rst_q),
      .scan_en      (scan_en),
      .ins_valid    (lane_ins_valid[l]),
      .ins_target_x (lane_target_x[l]),
      .ins_target_y (lane_target_y[l]),
      .phase        (lane_phase[l]),
      .col_offset   (lane_col_offset[l]),
      .clamp_lo_x   (lane_clamp_lo_x[l]),
      .clamp_hi_x   (lane_clamp_hi_x[l]),
      .clamp_lo_y   (lane_clamp_lo_y[l]),
      .clamp_hi_y   (lane_clamp_hi_y[l]),
      .flush        (lane_flush[l]),
      .wr0_en       (wr0_en),
      .wr0_addr     (wr0_addr),
      .wr0_data     (wr0_data),
      .wr1_en       (wr1_en),
      .wr1_addr     (wr1_addr),
      .wr1_data     (wr1_data),
      .exit_valid   (exit_valid),
      .exit_pos_x   (exit_pos_x),
      .exit_pos_y   (exit_pos_y),
      .exit_prev_x  (exit_prev_x),
      .exit_prev_y  (exit_prev_y),
      .exit_far     (exit_far)
    );

    fxe_fill_selector u_fill (
      .clk          (clk_core),
      .rst          (lane_rst_q),
      .flush        (lane_flush[l]),
      .exit_valid   (exit_valid),
      .exit_pos_x   (exit_pos_x),
      .exit_pos_y   (exit_pos_y),
      .exit_prev_x  (exit_prev_x),
      .exit_prev_y  (exit_prev_y),
      .exit_far     (exit_far),
      .threshold    (fill_threshold[l]),
      .origin_x     (fill_origin_x[l]),
      .origin_y     (fill_origin_y[l]),
      .frame_max_x  (fill_frame_max_x[l]),
      .frame_max_y  (fill_frame_max_y[l]),
      .result_valid (res_valid[l]),
      .result       (res_data[l])
    );
  end

  // OUTPUT PACKER
  fxe_output_packer #(
    .LANES (LANES)
  ) u_packer (
    .clk           (clk_core),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .flush         (packer_flush),
    .stop          (packer_stop),
    .res_valid     (res_valid),
    .res_data      (res_data),
    .group_valid   (group_valid),
    .group_sof     (group_sof),
    .group_eot     (group_eot),
    .group_eye     (group_eye),
    .result_tvalid (result_tvalid),
    .result_tready (result_tready),
    .result_tdata  (result_tdata),
    .result_tlast  (result_tlast),
    .result_tuser  (result_tuser),
    .credit_return (credit_return),
    .idle          (packer_idle)
  );

endmodule
