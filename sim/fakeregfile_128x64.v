// Simulation model of the kit's 128 x 64 register file macro.
module fakeregfile_128x64 (
    input         rclk,
    input         wclk,
    input         ren_in,
    input  [6:0]  raddr_in,
    output [63:0] rdata_out,
    input         wen_in,
    input  [6:0]  waddr_in,
    input  [63:0] wdata_in,
    input  [63:0] wmask_in
);

  logic [63:0] storage [0:127];
  logic [63:0] read_word;

  // COLLISION TRACKING
  // The macro returns unknown data when a read and a write of one address
  // share a clock edge. The model returns all ones XOR the address instead,
  // so the collision shows in two-state simulation too. Both clocks record
  // their last edge time with blocking assignments, so whichever process
  // runs second in the time step sees the other one. Edge times are kept in
  // thousandths of the time unit, because $time rounds to the unit (1 ns in
  // the benches) and two edges of a faster clock then looked like one. They
  // stay integers, since OpenSTA's VCD reader takes no real variables, and
  // $realtime goes through a real first, because Verilator rounds it to the
  // unit when it is scaled straight into an integer.
  function automatic time edge_time();
    real now;
    now = $realtime;
    return time'(now * 1000.0);
  endfunction

  time         read_time;
  time         write_time;
  logic        read_seen;
  logic        write_seen;
  logic [6:0]  read_address;
  logic [6:0]  write_address;
  longint      read_count;
  longint      poisoned_count;
  logic        read_collided;

  initial begin
    read_time = 0;
    write_time = 0;
    read_seen = 1'b0;
    write_seen = 1'b0;
    read_address = '0;
    write_address = '0;
    read_count = 0;
    poisoned_count = -1;
    read_collided = 1'b0;
  end

  /* verilator lint_off BLKSEQ */
  always @(posedge rclk) begin
    if (ren_in) begin
      read_seen = 1'b1;
      read_time = edge_time();
      read_address = raddr_in;
      read_count = read_count + 1;
      read_collided <= write_seen && write_time == read_time && write_address == raddr_in;
      read_word <= storage[raddr_in];
    end
  end

  always @(posedge wclk) begin
    if (wen_in) begin
      write_seen = 1'b1;
      write_time = edge_time();
      write_address = waddr_in;
      if (read_seen && read_time == write_time && read_address == waddr_in)
        poisoned_count = read_count;
      storage[waddr_in] <= (storage[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end
  /* verilator lint_on BLKSEQ */

  wire poisoned = read_collided || poisoned_count == read_count;

  assign rdata_out = poisoned ? ~{{57{1'b0}}, read_address} : read_word;

endmodule
