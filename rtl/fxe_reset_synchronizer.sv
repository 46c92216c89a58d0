// Reset synchronizer with an optional stretch after the release.
module fxe_reset_synchronizer #(
  parameter int STRETCH = 0
) (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_sync,                 // two flops after the pin, active high
  output logic rst                       // rst_sync held STRETCH cycles longer
);

  // SYNCHRONIZER
  // The raw reset is the chain's data, so the assertion also waits for two
  // edges and every register of the domain resets synchronously.
  logic meta_q;
  logic sync_q;

  always_ff @(posedge clk) begin
    meta_q <= rst_n_in;
    sync_q <= meta_q;
  end

  assign rst_sync = !sync_q;

  // STRETCH
  if (STRETCH > 255) begin : g_stretch_check
    $fatal(1, "fxe_reset_synchronizer: STRETCH must be 255 or less");
  end

  if (STRETCH > 0) begin : g_stretch
    logic [7:0] count_q;
    logic       hold_q;

    always_ff @(posedge clk) begin
      if (rst_sync) begin
        count_q <= 8'd0;
        hold_q <= 1'b1;
      end else if (hold_q) begin
        count_q <= count_q + 8'd1;
        hold_q <= count_q != 8'(STRETCH - 1);
      end
    end

    assign rst = rst_sync | hold_q;
  end else begin : g_direct
    assign rst = rst_sync;
  end

endmodule
