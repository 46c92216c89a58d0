// Configuration ring node, shadow registers and their transfer into the core.
module fxe_config_ring
  import fxe_pkg::*;
(
  // RING DOMAIN
  input  logic                   clk_ring,
  input  logic                   rst_ring,
  input  logic                   ring_in_data,
  input  logic                   ring_in_shift,
  input  logic                   ring_in_update,
  output logic                   ring_out_data,
  output logic                   ring_out_shift,
  output logic                   ring_out_update,

  // CORE DOMAIN
  input  logic                   clk_core,
  input  logic                   rst_core,       // stretched
  input  logic                   rst_core_sync,  // not stretched
  output logic [CONFIG_BITS-1:0] pending_config,
  output logic                   config_ready
);

  // RING INPUTS
  logic in_data_q;
  logic in_shift_q;
  logic in_update_q;

  always_ff @(posedge clk_ring) begin
    if (rst_ring) begin
      in_data_q <= 1'b0;
      in_shift_q <= 1'b0;
      in_update_q <= 1'b0;
    end else begin
      in_data_q <= ring_in_data;
      in_shift_q <= ring_in_shift;
      in_update_q <= ring_in_update;
    end
  end

  // SEGMENT AND SHADOW
  logic [CONFIG_BITS-1:0] segment_q;
  logic [CONFIG_BITS-1:0] shadow_q;

  always_ff @(posedge clk_ring) begin
    if (rst_ring) begin
      segment_q <= CONFIG_DEFAULT;
    end else if (in_shift_q) begin
      segment_q <= {in_data_q, segment_q[CONFIG_BITS-1:1]};
    end
  end

  always_ff @(posedge clk_ring) begin
    if (rst_ring) begin
      shadow_q <= CONFIG_DEFAULT;
    end else if (in_update_q) begin
      shadow_q <= segment_q;
    end
  end

  // RING OUTPUTS
  logic out_data_q;
  logic out_shift_q;
  logic out_update_q;

  always_ff @(posedge clk_ring) begin
    if (rst_ring) begin
      out_data_q <= 1'b0;
      out_shift_q <= 1'b0;
      out_update_q <= 1'b0;
    end else begin
      if (in_shift_q) begin
        out_data_q <= segment_q[0];
      end
      out_shift_q <= in_shift_q;
      out_update_q <= in_update_q;
    end
  end

  assign ring_out_data = out_data_q;
  assign ring_out_shift = out_shift_q;
  assign ring_out_update = out_update_q;

  // CORE REQUEST IN THE RING DOMAIN
  logic request_core_q;
  logic request_sync;
  logic request_seen_q;

  fxe_synchronizer #(
    .WIDTH (1)
  ) u_request_sync (
    .clk      (clk_ring),
    .rst      (rst_ring),
    .data_in  (request_core_q),
    .data_out (request_sync)
  );

  always_ff @(posedge clk_ring) begin
    if (rst_ring) begin
      request_seen_q <= 1'b0;
    end else begin
      request_seen_q <= request_sync;
    end
  end

  // CONFIGURATION TOGGLE
  logic fresh_q;
  logic toggle_q;
  logic toggle_flip;

  assign toggle_flip = in_update_q | fresh_q | (request_sync & !request_seen_q);

  always_ff @(posedge clk_ring) begin
    if (rst_ring) begin
      fresh_q <= 1'b1;
      toggle_q <= 1'b0;
    end else begin
      fresh_q <= 1'b0;
      toggle_q <= toggle_q ^ toggle_flip;
    end
  end

  // TOGGLE IN THE CORE DOMAIN
  // The synchronizer and its history take the short reset, so they follow
  // the toggle through the 128-cycle stretch. A flip that happened before or
  // during the core reset is then used up while the pending set is still
  // held in reset, and the first copy after the request rises is a real
  // answer whose shadow registers are known to be stable.
  logic toggle_sync;
  logic toggle_seen_q;
  logic copy;

  fxe_synchronizer #(
    .WIDTH (1)
  ) u_toggle_sync (
    .clk      (clk_core),
    .rst      (rst_core_sync),
    .data_in  (toggle_q),
    .data_out (toggle_sync)
  );

  always_ff @(posedge clk_core) begin
    if (rst_core_sync) begin
      toggle_seen_q <= 1'b0;
    end else begin
      toggle_seen_q <= toggle_sync;
    end
  end

  assign copy = toggle_sync ^ toggle_seen_q;

  // PENDING SET
  logic [CONFIG_BITS-1:0] pending_q;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      pending_q <= CONFIG_DEFAULT;
    end else if (copy) begin
      pending_q <= shadow_q;
    end
  end

  assign pending_config = pending_q;

  // REQUEST AND READY
  logic ready_q;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      request_core_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      request_core_q <= 1'b1;
      ready_q <= ready_q | (copy & request_core_q);
    end
  end

  assign config_ready = ready_q;

endmodule
