// Two fakeram7_256x32 models side by side against one fakeram_256x64 model.
`timescale 1ns/1ps
module fakeram7_256x32_pair_tb;
  logic        clk = 1'b0;
  logic        ce, we;
  logic [7:0]  addr;
  logic [63:0] wd;
  wire  [63:0] rd_wide, rd_pair;
  int          errors = 0;
  int          compared = 0;

  fakeram_256x64  wide (.rd_out(rd_wide), .addr_in(addr), .we_in(we), .wd_in(wd), .clk(clk), .ce_in(ce));
  fakeram7_256x32 low  (.rd_out(rd_pair[31:0]), .addr_in(addr), .we_in(we), .wd_in(wd[31:0]), .clk(clk), .ce_in(ce));
  fakeram7_256x32 high (.rd_out(rd_pair[63:32]), .addr_in(addr), .we_in(we), .wd_in(wd[63:32]), .clk(clk), .ce_in(ce));

  always #0.5 clk = ~clk;

  initial begin
    // Every word is written first, so that no read returns X.
    for (int a = 0; a < 256; a++) begin
      @(negedge clk);
      ce = 1; we = 1; addr = a[7:0]; wd = {$urandom, $urandom};
    end
    for (int n = 0; n < 20000; n++) begin
      @(negedge clk);
      ce = ($urandom % 4) != 0; we = ($urandom % 3) == 0; addr = $urandom; wd = {$urandom, $urandom};
      @(posedge clk);
      #0.1;
      compared++;
      if (rd_pair !== rd_wide) begin
        errors++;
        if (errors < 5) $display("FAIL cycle %0d: pair %h, wide %h", n, rd_pair, rd_wide);
      end
    end
    $display("%0d cycles compared, %0d differ", compared, errors);
    if (errors == 0) $display("PAIR CHECK PASS"); else $display("PAIR CHECK FAIL");
    $finish;
  end
endmodule
