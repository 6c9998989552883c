`timescale 1ns / 1ps

// Writes a row and reads it back one edge later, every edge for 250 edges, and then reads and writes one row on
// the same edge. Only the last read may come back poisoned.
module sram_model_tb;

  real period_ns = 0.908;
  logic clk = 1'b0;
  logic ren = 1'b0;
  logic wen = 1'b0;
  logic [5:0] raddr = '0;
  logic [5:0] waddr = '0;
  logic [63:0] wdata = '0;
  logic [63:0] rdata;
  int errors = 0;

  fakeregfile_64x64 dut (
      .rclk(clk), .wclk(clk), .ren_in(ren), .raddr_in(raddr), .rdata_out(rdata),
      .wen_in(wen), .waddr_in(waddr), .wdata_in(wdata), .wmask_in({64{1'b1}}));

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.908;
    forever #(period_ns * 0.5) clk = ~clk;
  end

  task automatic step;
    @(posedge clk);
    #(period_ns * 0.25);
  endtask

  initial begin
    step();
    for (int index = 0; index < 250; index++) begin
      wen = 1'b1;
      waddr = index[5:0];
      wdata = {32'hc0de_0000 | index, 32'h5a5a_0000 | index};
      ren = 1'b0;
      step();
      wen = 1'b0;
      ren = 1'b1;
      raddr = index[5:0];
      step();
      ren = 1'b0;
      if (rdata !== {32'hc0de_0000 | index, 32'h5a5a_0000 | index}) begin
        $display("SRAM MODEL FAIL: row %0d read one edge after its write at %0t gave %h", index[5:0], $realtime, rdata);
        errors++;
      end
    end

    wen = 1'b1;
    ren = 1'b1;
    waddr = 6'd9;
    raddr = 6'd9;
    wdata = 64'h1234_5678_9abc_def0;
    step();
    wen = 1'b0;
    ren = 1'b0;
    if (rdata !== ~{58'd0, 6'd9}) begin
      $display("SRAM MODEL FAIL: a read and a write of row 9 on one edge gave %h, not the poisoned word", rdata);
      errors++;
    end

    if (errors == 0) $display("SRAM MODEL PASS at %0.3f ns", period_ns);
    $finish;
  end

endmodule
