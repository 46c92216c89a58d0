// Tile stream loader that writes each refill into the window banks of every lane.
module fxe_tile_loader (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // TILE STREAM
  input  logic         tile_tvalid,
  output logic         tile_tready,
  input  logic [127:0] tile_tdata,
  input  logic         tile_tlast,
  input  logic [1:0]   tile_tuser,

  // DISPATCHER
  input  logic         seek,                // drop beats until a start of frame
  input  logic         refill_start,
  input  logic         refill_full,
  input  logic         refill_first,        // first refill of a frame
  input  logic [4:0]   refill_offset,       // column offset of the new tile
  input  logic         refill_abort,
  output logic         refill_done,         // last word on the write ports
  output logic         sof_seen,
  output logic         sof_eye,

  // BANK WRITES
  output logic         wr0_en,
  output logic [7:0]   wr0_addr,
  output logic [63:0]  wr0_data,
  output logic         wr1_en,
  output logic [7:0]   wr1_addr,
  output logic [63:0]  wr1_data
);

  // STAGING REGISTER
  logic         ready_q;
  logic         staged_valid_q;
  logic [127:0] staged_data_q;
  logic         staged_last_q;
  logic         staged_sof_q;
  logic         staged_eye_q;
  logic         stage_clk;

  fxe_clock_gate u_gate_stage (
    .clk         (clk),
    .enable      (ready_q),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    staged_data_q <= tile_tdata;
    staged_last_q <= tile_tlast;
    staged_sof_q <= tile_tuser[0];
    staged_eye_q <= tile_tuser[1];
  end

  assign tile_tready = ready_q;

  // REFILL STATE
  logic       active_q;
  logic       full_q;
  logic       first_q;
  logic [4:0] offset_q;
  logic [6:0] beat_q;
  logic       last_taken_q;

  // BEAT DECODE
  // Row, column and skip of the next beat are kept in registers, so the
  // carry select and the first word of a beat come straight from flops.
  logic [3:0] beat_row_q;
  logic       beat_bank;
  logic       beat_skip_q;
  logic [4:0] beat_column_q;
  logic       sof_allowed;
  logic       beat_held;

  assign beat_bank = beat_row_q[0];

  // A start of frame is written only as the first beat of a frame's first
  // refill. Anywhere else it stays staged until the dispatcher has ended
  // the frame in progress.
  assign sof_allowed = first_q & (beat_q == 7'd0);
  assign beat_held = staged_sof_q & !(active_q & sof_allowed);

  assign sof_seen = staged_valid_q & staged_sof_q & (seek | (active_q & !sof_allowed));
  assign sof_eye = staged_eye_q;

  // CARRY REGISTERS
  logic [15:0][31:0] carry;
  logic [31:0]       carry_word;

  assign carry_word = carry[beat_row_q];

  // TAKE OR DROP
  logic [1:0] writer_free;
  logic       take;
  logic [1:0] take_bank;
  logic       drop;

  assign take = staged_valid_q & active_q & !beat_held & writer_free[beat_bank];
  assign take_bank[0] = take & !beat_bank;
  assign take_bank[1] = take & beat_bank;
  assign drop = staged_valid_q & seek & !staged_sof_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      staged_valid_q <= 1'b0;
    end else if (ready_q) begin
      staged_valid_q <= tile_tvalid;
    end else if (take | drop) begin
      staged_valid_q <= 1'b0;
    end
  end

  for (genvar row = 0; row < 16; row++) begin : g_carry
    logic        carry_clk;
    logic [31:0] carry_q;

    fxe_clock_gate u_gate_carry (
      .clk         (clk),
      .enable      (take & (beat_row_q == 4'(row))),
      .test_enable (scan_en),
      .gated_clk   (carry_clk)
    );

    always_ff @(posedge carry_clk) begin
      carry_q <= staged_data_q[127:96];
    end

    assign carry[row] = carry_q;
  end

  // BANK WRITERS
  logic [1:0]       writer_en;
  logic [1:0][7:0]  writer_addr;
  logic [1:0][63:0] writer_data;
  logic [1:0]       writer_final;

  for (genvar bank = 0; bank < 2; bank++) begin : g_writer
    logic         en_q;
    logic [1:0]   word_q;
    logic [7:0]   addr_q;
    logic [63:0]  data_q;
    logic         en_next;
    logic [1:0]   word_next;
    logic         busy;
    logic         beat_clk;
    logic         word_clk;
    logic [127:0] beat_data_q;
    logic [63:0]  next_data;

    assign busy = en_q & (word_q != 2'd3);
    assign writer_free[bank] = !busy;
    assign writer_final[bank] = !en_next | (word_next == 2'd3);

    always_comb begin
      if (take_bank[bank]) begin
        en_next = 1'b1;
        word_next = beat_skip_q ? 2'd1 : 2'd0;
      end else if (busy) begin
        en_next = 1'b1;
        word_next = word_q + 2'd1;
      end else begin
        en_next = 1'b0;
        word_next = word_q;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        en_q <= 1'b0;
        word_q <= 2'd0;
      end else begin
        en_q <= en_next;
        word_q <= word_next;
      end
    end

    // Beat
    fxe_clock_gate u_gate_beat (
      .clk         (clk),
      .enable      (take_bank[bank]),
      .test_enable (scan_en),
      .gated_clk   (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      beat_data_q <= staged_data_q;
    end

    // Word and address
    always_comb begin
      if (take_bank[bank]) begin
        next_data = beat_skip_q ? staged_data_q[63:0] : {staged_data_q[31:0], carry_word};
      end else begin
        case (word_q)
          2'd0:    next_data = beat_data_q[63:0];
          2'd1:    next_data = beat_data_q[95:32];
          default: next_data = beat_data_q[127:64];
        endcase
      end
    end

    fxe_clock_gate u_gate_word (
      .clk         (clk),
      .enable      (en_next),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      data_q <= next_data;
      if (take_bank[bank]) begin
        addr_q <= {beat_row_q[3:1], beat_column_q};
      end else begin
        addr_q[4:0] <= addr_q[4:0] + 5'd1;
      end
    end
  
    assign writer_en[bank] = en_q;
    assign writer_addr[bank] = addr_q;
    assign writer_data[bank] = data_q;
  end

  assign wr0_en = writer_en[0];
  assign wr0_addr = writer_addr[0];
  assign wr0_data = writer_data[0];
  assign wr1_en = writer_en[1];
  assign wr1_addr = writer_addr[1];
  assign wr1_data = writer_data[1];

  // REFILL PROGRESS
  logic last_next;
  logic writers_final;
  logic done_q;

  assign last_next = last_taken_q | (take & staged_last_q);
  assign writers_final = &writer_final;

  always_ff @(posedge clk) begin
    if (rst | refill_abort) begin
      active_q <= 1'b0;
      last_taken_q <= 1'b0;
      done_q <= 1'b0;
    end else if (refill_start) begin
      active_q <= 1'b1;
      last_taken_q <= 1'b0;
      done_q <= 1'b0;
    end else begin
      active_q <= active_q & !(last_next & writers_final);
      last_taken_q <= last_next;
      done_q <= active_q & last_next & writers_final;
    end
  end

  assign refill_done = done_q;

  logic       full_next;
  logic [4:0] offset_next;
  logic [6:0] beat_next;

  always_comb begin
    if (refill_start) begin
      full_next = refill_full;
      offset_next = refill_offset;
      beat_next = 7'd0;
    end else begin
      full_next = full_q;
      offset_next = offset_q;
      beat_next = take ? beat_q + 7'd1 : beat_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      full_q <= 1'b0;
      first_q <= 1'b0;
      offset_q <= 5'd0;
      beat_q <= 7'd0;
      beat_row_q <= 4'd0;
      beat_skip_q <= 1'b0;
      beat_column_q <= 5'd0;
    end else begin
      if (refill_start) begin
        first_q <= refill_first;
      end
      full_q <= full_next;
      offset_q <= offset_next;
      beat_q <= beat_next;
      beat_row_q <= full_next ? {beat_next[6:4], beat_next[0]} : beat_next[3:0];
      beat_skip_q <= full_next & (beat_next[3:1] == 3'd0);
      if (!full_next) begin
        beat_column_q <= offset_next + 5'd27;
      end else if (beat_next[3:1] == 3'd0) begin
        beat_column_q <= 5'd0;
      end else begin
        beat_column_q <= {beat_next[3:1], 2'b00} - 5'd1;
      end
    end
  end

  // READY
  // Ready is high for one cycle at most and then low for at least one,
  // because a beat caught on the high cycle is seen only afterwards. This
  // gives the rate of one beat every two cycles that the writers keep up with.
  logic accepting;
  logic stage_free_next;

  assign accepting = seek | refill_start | (active_q & !last_taken_q & !(staged_valid_q & staged_last_q));
  assign stage_free_next = !staged_valid_q | take | drop;

  always_ff @(posedge clk) begin
    if (rst | refill_abort) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= !ready_q & accepting & stage_free_next;
    end
  end

endmodule
