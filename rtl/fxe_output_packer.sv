// Output packer that puts the lane results into four-result beats on the result stream.
module fxe_output_packer
  import fxe_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   flush,
  input  logic                   stop,           // hold the head register, the flush follows

  // FILL SELECTORS AND TAGS
  input  logic [LANES-1:0]       res_valid,
  input  logic [LANES-1:0][31:0] res_data,
  input  logic                   group_valid,
  input  logic                   group_sof,
  input  logic                   group_eot,
  input  logic                   group_eye,

  // RESULT STREAM
  output logic                   result_tvalid,
  input  logic                   result_tready,
  output logic [127:0]           result_tdata,
  output logic                   result_tlast,
  output logic [1:0]             result_tuser,

  // DISPATCHER
  output logic                   credit_return,
  output logic                   idle
);

  localparam int DEPTH = 3 * LANES - 1;      // the head register holds one more
  localparam int BEAT_BITS = 131;            // {tuser, tlast, tdata}

  // BEATS FROM THE LANES
  logic [1:0]           beats_in;
  logic [BEAT_BITS-1:0] beat_in [2];
  logic                 held_empty;

  if (LANES == 4) begin : g_direct
    assign beats_in = (group_valid & !flush) ? 2'd1 : 2'd0;
    assign beat_in[0] = {group_eye, group_sof, group_eot, res_data[3], res_data[2], res_data[1], res_data[0]};
    assign beat_in[1] = beat_in[0];
    assign held_empty = 1'b1;
  end else begin : g_regroup
    // Results left over from a group wait here, in pixel order, until the
    // next group completes their beat. A tile ends on a whole beat, so the
    // holding register is empty at every tile boundary.
    logic [1:0]  held_count_q;
    logic [31:0] held_q [3];
    logic [2:0]  incoming;
    logic [3:0]  total;
    logic [31:0] joined [8];
    logic [1:0]  held_count_next;
    logic        held_sof_q;

    always_comb begin
      incoming = 3'd0;
      for (int lane = 0; lane < LANES; lane++) begin
        incoming = incoming + 3'(res_valid[lane]);
      end
    end

    always_comb begin
      for (int index = 0; index < 8; index++) begin
        joined[index] = 32'd0;
        for (int taken = 0; taken < 4; taken++) begin
          if (held_count_q == 2'(taken)) begin
            if (index < taken) begin
              joined[index] = held_q[index < 3 ? index : 0];
            end else if (index - taken < LANES) begin
              joined[index] = res_data[index - taken < LANES ? index - taken : 0];
            end
          end
        end
      end
    end

    assign total = {2'b00, held_count_q} + {1'b0, incoming};
    assign beats_in = (flush | !group_valid) ? 2'd0 : 2'(total >> 2);
    assign held_count_next = total[1:0];

    always_ff @(posedge clk) begin
      if (rst | flush) begin
        held_count_q <= 2'd0;
        held_sof_q <= 1'b0;
      end else if (group_valid) begin
        held_count_q <= held_count_next;
        held_sof_q <= (held_sof_q | group_sof) & (beats_in == 2'd0);
      end
    end

    always_ff @(posedge clk) begin
      if (group_valid) begin
        for (int index = 0; index < 3; index++) begin
          held_q[index] <= total[2] ? joined[index + 4] : joined[index];
        end
      end
    end

    assign beat_in[0] = {group_eye, held_sof_q | group_sof, group_eot & (total[3:2] == 2'd1), joined[3], joined[2], joined[1], joined[0]};
    assign beat_in[1] = {group_eye, 1'b0, group_eot, joined[7], joined[6], joined[5], joined[4]};
    assign held_empty = held_count_q == 2'd0;
  end

  // BODY
  logic [BEAT_BITS-1:0] body_q [DEPTH];
  logic [3:0]           write_q;
  logic [3:0]           read_q;
  logic [3:0]           count_q;
  logic [3:0]           write_second;
  logic [3:0]           write_next;
  logic [3:0]           read_next;
  logic [3:0]           count_next;

  assign write_second = (write_q == 4'(DEPTH - 1)) ? 4'd0 : write_q + 4'd1;
  assign write_next = (beats_in == 2'd0) ? write_q : (beats_in == 2'd1) ? write_second : (write_second == 4'(DEPTH - 1)) ? 4'd0 : write_second + 4'd1;

  // An incoming beat is always written at the tail, also when it goes
  // straight to the head register. Only the pointers then depend on
  // result_tready, never the data path.
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      if ((beats_in != 2'd0) & (write_q == 4'(entry))) begin
        body_q[entry] <= beat_in[0];
      end else if ((beats_in == 2'd2) & (write_second == 4'(entry))) begin
        body_q[entry] <= beat_in[1];
      end
    end
  end

  // HEAD REGISTER
  // result_tready goes straight to the load enable of the head register,
  // because a registered ready would let only every second beat leave. The
  // data bits load through a clock gate, so the port drives one enable pin
  // and a few control flops instead of 131 load muxes.
  logic                 head_valid_q;
  logic [127:0]         head_data_q;
  logic                 head_last_q;
  logic [1:0]           head_user_q;
  logic                 head_free;
  logic                 head_load;
  logic                 head_valid_next;
  logic                 head_waiting;
  logic [BEAT_BITS-1:0] body_head;
  logic [BEAT_BITS-1:0] head_next;
  logic                 head_clk;

  assign head_waiting = !flush & !stop & ((count_q != 4'd0) | (beats_in != 2'd0));
  assign head_free = !head_valid_q | result_tready;
  assign head_load = head_free & head_waiting;
  assign head_valid_next = head_free ? head_load : head_valid_q;
  always_comb begin
    body_head = body_q[0];
    for (int entry = 1; entry < DEPTH; entry++) begin
      if (read_q == 4'(entry)) begin
        body_head = body_q[entry];
      end
    end
  end

  assign head_next = (count_q != 4'd0) ? body_head : beat_in[0];
  assign read_next = !head_load ? read_q : (read_q == 4'(DEPTH - 1)) ? 4'd0 : read_q + 4'd1;
  assign count_next = count_q + 4'(beats_in) - 4'(head_load);

  always_ff @(posedge clk) begin
    if (rst | flush) begin
      write_q <= 4'd0;
      read_q <= 4'd0;
      count_q <= 4'd0;
    end else begin
      write_q <= write_next;
      read_q <= read_next;
      count_q <= count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid_q <= 1'b0;
      head_last_q <= 1'b0;
      head_user_q <= 2'd0;
    end else begin
      head_valid_q <= head_valid_next;
      if (head_load) begin
        head_last_q <= head_next[128];
        head_user_q <= head_next[130:129];
      end
    end
  end

  fxe_clock_gate u_gate_head (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data_q <= head_next[127:0];
  end

  assign result_tvalid = head_valid_q;
  assign result_tdata = head_data_q;
  assign result_tlast = head_last_q;
  assign result_tuser = head_user_q;

  // CREDITS AND STATUS
  logic credit_q;
  logic idle_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_q <= 1'b0;
      idle_q <= 1'b1;
    end else begin
      credit_q <= head_valid_q & result_tready;
      idle_q <= !head_valid_next & ((count_next == 4'd0) | flush) & (held_empty | flush);
    end
  end

  assign credit_return = credit_q;
  assign idle = idle_q;

endmodule
