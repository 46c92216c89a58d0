// Shift test of every scan chain of a layout netlist of fxe.
`timescale 1ns/1ps

module scan_shift_tb;
  import scan_chains_pkg::*;

  localparam real CORE_PERIOD = 10.0;              // shift mode
  localparam real RING_PERIOD = 20.0;
  localparam int  REPORT_LIMIT = 5;                 // mismatches printed per chain

  // CLOCKS
  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #(RING_PERIOD / 2) clk_ring = ~clk_ring;

  // DESIGN
  logic [8:0] scan_in = '0;
  wire  [8:0] scan_out;

  wire          tile_tready;
  wire          result_tvalid;
  wire  [127:0] result_tdata;
  wire          result_tlast;
  wire  [1:0]   result_tuser;
  wire          ring_out_data;
  wire          ring_out_shift;
  wire          ring_out_update;

  fxe dut (
    .clk_core        (clk_core),
    .clk_ring        (clk_ring),
    .rst_core_n      (1'b1),
    .rst_ring_n      (1'b1),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .tile_tvalid     (1'b0),
    .tile_tready     (tile_tready),
    .tile_tdata      (128'b0),
    .tile_tlast      (1'b0),
    .tile_tuser      (2'b0),
    .result_tvalid   (result_tvalid),
    .result_tready   (1'b1),
    .result_tdata    (result_tdata),
    .result_tlast    (result_tlast),
    .result_tuser    (result_tuser),
    .ring_in_data    (1'b0),
    .ring_in_shift   (1'b0),
    .ring_in_update  (1'b0),
    .ring_out_data   (ring_out_data),
    .ring_out_shift  (ring_out_shift),
    .ring_out_update (ring_out_update)
  );

  // SHIFT
  int checked [CHAINS];
  int mismatches [CHAINS];

  // Drives a chain's input at each falling edge of its clock and compares its
  // output there with the bit sent LENGTH edges earlier. The pattern is twice
  // the chain's length, so it fills the chain twice.
  task automatic shift_chain(int index);
    int          port = PORT[index];
    int          length = LENGTH[index];
    int          pattern = 2 * length;
    logic [30:0] lfsr = 31'h5A5A_0001 + 31'(port) * 31'h0101_0101;
    logic        sent [$];
    logic        expected;

    for (int edge_count = 0; edge_count < pattern + length; edge_count++) begin
      if (RING[index])
        @(negedge clk_ring);
      else
        @(negedge clk_core);

      if (edge_count >= length) begin
        expected = sent.pop_front() ^ INVERTS[index];
        checked[index]++;
        if (scan_out[port] !== expected) begin
          mismatches[index]++;
          if (mismatches[index] <= REPORT_LIMIT)
            $display("ERROR chain %0d bit %0d: scan_out %b, expected %b at %t",
                     port, edge_count - length, scan_out[port], expected, $time);
        end
      end

      if (edge_count < pattern) begin
        lfsr = {lfsr[29:0], lfsr[30] ^ lfsr[27]};
        scan_in[port] = lfsr[0];
        sent.push_back(lfsr[0]);
      end
    end
  endtask

  // RESULT
  initial begin
    automatic int failed = 0;

    $timeformat(-9, 1, " ns", 0);
    for (int index = 0; index < CHAINS; index++) begin
      fork
        automatic int chain = index;
        shift_chain(chain);
      join_none
    end
    wait fork;

    for (int index = 0; index < CHAINS; index++) begin
      $display("chain %0d  %s  %5d registers  %s  %5d bits checked  %0d mismatches",
               PORT[index], RING[index] ? "clk_ring" : "clk_core", LENGTH[index],
               INVERTS[index] ? "inverting    " : "non-inverting", checked[index], mismatches[index]);
      if (mismatches[index] != 0 || checked[index] != 2 * LENGTH[index])
        failed++;
    end
    if (CHAINS == 0)
      failed++;

    if (failed == 0) begin
      $display("SCAN PASS: %0d chains", CHAINS);
    end else begin
      $display("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
      $error("scan shift fails");
    end
    $finish;
  end

endmodule
