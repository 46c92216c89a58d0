// Checks of the fakeram7_256x32 model alone: write, read during write, hold with the chip enable low.
`timescale 1ns/1ps
module fakeram7_256x32_tb;
  logic        clk = 1'b0;
  logic        ce = 1'b0;
  logic        we = 1'b0;
  logic [7:0]  addr = '0;
  logic [31:0] wd = '0;
  wire  [31:0] rd;
  int          errors = 0;

  fakeram7_256x32 dut (.rd_out(rd), .addr_in(addr), .we_in(we), .wd_in(wd), .clk(clk), .ce_in(ce));

  always #0.5 clk = ~clk;

  task automatic cycle(input logic c, input logic w, input logic [7:0] a, input logic [31:0] d);
    @(negedge clk);
    ce = c; we = w; addr = a; wd = d;
    @(posedge clk);
    #0.1;
  endtask

  task automatic expect_rd(input logic [31:0] v, input string what);
    if (rd !== v) begin
      $display("FAIL %s: rd_out %h, expected %h", what, rd, v);
      errors++;
    end else
      $display("ok   %s: rd_out %h", what, rd);
  endtask

  initial begin
    // WRITE THEN READ
    cycle(1, 1, 8'd5, 32'hA5A5_0001);
    cycle(1, 1, 8'd200, 32'h1234_5678);
    cycle(1, 0, 8'd5, 32'hFFFF_FFFF);
    expect_rd(32'hA5A5_0001, "read of address 5 after its write");
    cycle(1, 0, 8'd200, 32'h0);
    expect_rd(32'h1234_5678, "read of address 200 after its write");

    // READ DURING WRITE
    cycle(1, 1, 8'd5, 32'hDEAD_BEEF);
    expect_rd(32'hA5A5_0001, "write cycle returns the old word");
    cycle(1, 0, 8'd5, 32'h0);
    expect_rd(32'hDEAD_BEEF, "next read returns the new word");

    // CHIP ENABLE LOW
    cycle(1, 0, 8'd200, 32'h0);
    expect_rd(32'h1234_5678, "read of address 200");
    cycle(0, 0, 8'd5, 32'h0);
    expect_rd(32'h1234_5678, "ce_in low, read address 5 ignored");
    cycle(0, 1, 8'd200, 32'h0BAD_0BAD);
    expect_rd(32'h1234_5678, "ce_in low, write ignored, output held");
    repeat (3) cycle(0, 0, 8'd5, 32'h0);
    expect_rd(32'h1234_5678, "output held over three idle cycles");
    cycle(1, 0, 8'd200, 32'h0);
    expect_rd(32'h1234_5678, "address 200 unchanged by the write with ce_in low");

    // EVERY ADDRESS
    for (int a = 0; a < 256; a++)
      cycle(1, 1, a[7:0], {a[7:0], ~a[7:0], a[7:0] ^ 8'h5A, 8'h3C});
    for (int a = 0; a < 256; a++) begin
      cycle(1, 0, a[7:0], 32'h0);
      if (rd !== {a[7:0], ~a[7:0], a[7:0] ^ 8'h5A, 8'h3C}) begin
        $display("FAIL address %0d: rd_out %h", a, rd);
        errors++;
      end
    end
    $display("checked 256 addresses");

    if (errors == 0) $display("MODEL CHECK PASS");
    else $display("MODEL CHECK FAIL, %0d errors", errors);
    $finish;
  end
endmodule
