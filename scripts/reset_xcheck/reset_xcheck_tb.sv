`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam real CORE_PERIOD = 1.0;
  localparam real FABRIC_PERIOD = 2.5;
  localparam real DRIVE_DELAY = 0.2;      // inputs change this long after an edge
  localparam int BLOCK_CYCLES = 5000;

  localparam bit [11:0] REG_CTRL = 12'h004;
  localparam bit [11:0] REG_STATUS = 12'h008;
  localparam bit [11:0] REG_BASE_LOW = 12'h00C;
  localparam bit [11:0] REG_LIMIT_LOW = 12'h014;
  localparam int STATUS_CORE_ENABLED = 4;

  // CLOCKS
  // Both clocks run from time zero, so every register starts unknown and sees edges before and through reset.
  reg clk = 1'b0;
  reg ahb_hclk = 1'b0;

  always #(CORE_PERIOD / 2.0) clk = ~clk;

  initial begin
    #0.37;
    forever #(FABRIC_PERIOD / 2.0) ahb_hclk = ~ahb_hclk;
  end

  // DESIGN
  reg          rst_n = 1'b0;
  reg          ahb_hresetn = 1'b0;
  reg          vtx_valid = 1'b0;
  wire         vtx_ready;
  reg  [255:0] vtx_data = 256'd0;
  reg  [1:0]   vtx_beats = 2'd0;
  reg          vtx_last = 1'b0;
  wire         desc_valid;
  reg          desc_ready = 1'b1;
  wire [63:0]  desc_data;
  wire         axi_awvalid;
  reg          axi_awready = 1'b1;
  wire [39:0]  axi_awaddr;
  wire [7:0]   axi_awlen;
  wire [2:0]   axi_awsize;
  wire [1:0]   axi_awburst;
  wire [3:0]   axi_awcache;
  wire [2:0]   axi_awprot;
  wire         axi_wvalid;
  reg          axi_wready = 1'b1;
  wire [255:0] axi_wdata;
  wire [31:0]  axi_wstrb;
  wire         axi_wlast;
  reg          axi_bvalid = 1'b0;
  wire         axi_bready;
  reg  [1:0]   axi_bresp = 2'b00;
  reg          ahb_hsel = 1'b0;
  reg  [11:0]  ahb_haddr = 12'd0;
  reg  [1:0]   ahb_htrans = 2'b00;
  reg          ahb_hwrite = 1'b0;
  reg  [2:0]   ahb_hsize = 3'd2;
  reg  [31:0]  ahb_hwdata = 32'd0;
  wire         ahb_hreadyout;
  wire [31:0]  ahb_hrdata;
  wire         ahb_hresp;
  wire [7:0]   scan_out;

  vertex_compactor dut (
      .clk           (clk),
      .rst_n         (rst_n),
      .vtx_valid     (vtx_valid),
      .vtx_ready     (vtx_ready),
      .vtx_data      (vtx_data),
      .vtx_beats     (vtx_beats),
      .vtx_last      (vtx_last),
      .desc_valid    (desc_valid),
      .desc_ready    (desc_ready),
      .desc_data     (desc_data),
      .axi_awvalid   (axi_awvalid),
      .axi_awready   (axi_awready),
      .axi_awaddr    (axi_awaddr),
      .axi_awlen     (axi_awlen),
      .axi_awsize    (axi_awsize),
      .axi_awburst   (axi_awburst),
      .axi_awcache   (axi_awcache),
      .axi_awprot    (axi_awprot),
      .axi_wvalid    (axi_wvalid),
      .axi_wready    (axi_wready),
      .axi_wdata     (axi_wdata),
      .axi_wstrb     (axi_wstrb),
      .axi_wlast     (axi_wlast),
      .axi_bvalid    (axi_bvalid),
      .axi_bready    (axi_bready),
      .axi_bresp     (axi_bresp),
      .ahb_hclk      (ahb_hclk),
      .ahb_hresetn   (ahb_hresetn),
      .ahb_hsel      (ahb_hsel),
      .ahb_haddr     (ahb_haddr),
      .ahb_htrans    (ahb_htrans),
      .ahb_hwrite    (ahb_hwrite),
      .ahb_hsize     (ahb_hsize),
      .ahb_hwdata    (ahb_hwdata),
      .ahb_hready    (ahb_hreadyout),
      .ahb_hreadyout (ahb_hreadyout),
      .ahb_hrdata    (ahb_hrdata),
      .ahb_hresp     (ahb_hresp),
      .scan_en       (1'b0),
      .scan_mode     (1'b0),
      .scan_in       (8'd0),
      .scan_out      (scan_out)
  );

  // UNKNOWN CHECKS
  string phase = "both resets";
  bit checking = 1'b0;
  int unknown_count = 0;
  int check_count = 0;
  bit [15:0] reported;              // one message for each port and kind is enough

  task automatic unknown(int slot, string port, logic [255:0] value);
    if ((^value) === 1'bx) begin
      unknown_count++;
      if (!reported[slot]) $display("XCHECK FAIL [%0.3f ns, %s] %s is %h", $realtime, phase, port, value);
      reported[slot] = 1'b1;
    end
  endtask

  // Outputs settle after the rising edges, so they are sampled at the falling edges.
  always @(negedge clk) begin
    if (checking) begin
      check_count++;
      unknown(0, "vtx_ready", vtx_ready);
      unknown(1, "desc_valid", desc_valid);
      unknown(2, "axi_awvalid", axi_awvalid);
      unknown(3, "axi_wvalid", axi_wvalid);
      unknown(4, "axi_bready", axi_bready);
      unknown(5, "scan_out", scan_out);
      if (desc_valid === 1'b1) unknown(8, "desc_data with desc_valid", desc_data);
      if (axi_awvalid === 1'b1)
        unknown(9, "AW payload with axi_awvalid", {axi_awaddr, axi_awlen, axi_awsize, axi_awburst, axi_awcache, axi_awprot});
      if (axi_wvalid === 1'b1) begin
        unknown(10, "axi_wdata with axi_wvalid", axi_wdata);
        unknown(11, "axi_wstrb or axi_wlast with axi_wvalid", {axi_wstrb, axi_wlast});
      end
    end
  end

  always @(negedge ahb_hclk) begin
    if (checking) begin
      check_count++;
      unknown(6, "ahb_hreadyout", ahb_hreadyout);
      unknown(7, "ahb_hresp", ahb_hresp);
    end
  end

  task automatic fail(string message);
    unknown_count++;
    $display("XCHECK FAIL [%0.3f ns, %s] %s", $realtime, phase, message);
  endtask

  // AXI SLAVE
  int responses_owed = 0;

  always @(posedge clk) begin
    if (axi_wvalid === 1'b1 && axi_wready && axi_wlast === 1'b1) responses_owed = responses_owed + 1;
    if (axi_bvalid && axi_bready === 1'b1) responses_owed = responses_owed - 1;
    axi_bvalid <= #(DRIVE_DELAY) responses_owed > 0;
  end

  int descriptors = 0;
  int address_handshakes = 0;

  always @(posedge clk) begin
    if (desc_valid === 1'b1 && desc_ready) descriptors++;
    if (axi_awvalid === 1'b1 && axi_awready) address_handshakes++;
  end

  // AHB MASTER
  task automatic ahb_access(input bit write, input bit [11:0] address, input bit [31:0] write_data,
                            output bit [31:0] read_data);
    @(posedge ahb_hclk);
    #(DRIVE_DELAY);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    do @(posedge ahb_hclk); while (ahb_hreadyout !== 1'b1);
    #(DRIVE_DELAY);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write_data;
    do @(posedge ahb_hclk); while (ahb_hreadyout !== 1'b1);
    read_data = ahb_hrdata;
    if (ahb_hresp !== 1'b0) fail($sformatf("AHB access to %h did not end OKAY", address));
    if (!write && (^ahb_hrdata) === 1'bx) fail($sformatf("ahb_hrdata of a read of %h is %h", address, ahb_hrdata));
  endtask

  task automatic ahb_write(bit [11:0] address, bit [31:0] data);
    bit [31:0] ignored;
    ahb_access(1'b1, address, data, ignored);
  endtask

  // Fabric edge at which ahb_hresetn was last sampled low or the write that cleared ENABLE ended
  int fabric_cycle = 0;
  int lock_start = 0;

  always @(posedge ahb_hclk) begin
    fabric_cycle <= fabric_cycle + 1;
    if (ahb_hresetn !== 1'b1) lock_start <= fabric_cycle;
  end

  task automatic wait_core_enabled(bit value);
    bit [31:0] status;
    for (int i = 0; i < 100; i++) begin
      ahb_access(1'b0, REG_STATUS, 32'd0, status);
      if (status[STATUS_CORE_ENABLED] == value) return;
    end
    fail($sformatf("STATUS.CORE_ENABLED did not become %0d", value));
  endtask

  // Configuration takes writes only from the 32nd fabric cycle after ENABLE was last 1 and after the fabric reset.
  task automatic enable_core();
    ahb_write(REG_CTRL, 32'd0);
    lock_start = fabric_cycle;
    while (fabric_cycle < lock_start + 34) @(posedge ahb_hclk);
    wait_core_enabled(1'b0);
    ahb_write(REG_BASE_LOW, 32'h0001_0000);
    ahb_write(REG_LIMIT_LOW, 32'hFFFF_FFC0);
    ahb_write(REG_CTRL, 32'd1);
    wait_core_enabled(1'b1);
  endtask

  // VERTEX STREAM
  // One block of sixteen one-beat vertices, the last beat ending the draw. A beat is taken at the edge where
  // vtx_ready was high just before it.
  task automatic send_block(int block);
    @(posedge clk);
    for (int vertex = 0; vertex < 16; vertex++) begin
      #(DRIVE_DELAY);
      vtx_valid = 1'b1;
      vtx_beats = 2'd0;
      vtx_last = vertex == 15;
      for (int i = 0; i < 8; i++) vtx_data[32*i+:32] = 32'h3F80_0000 + (block << 20) + (vertex << 8) + i * 3;
      for (int waited = 0; waited <= BLOCK_CYCLES; waited++) begin
        @(posedge clk);
        if (vtx_ready === 1'b1) break;
        if (waited == BLOCK_CYCLES) begin
          fail($sformatf("block %0d vertex %0d was not taken", block, vertex));
          #(DRIVE_DELAY);
          vtx_valid = 1'b0;
          return;
        end
      end
    end
    #(DRIVE_DELAY);
    vtx_valid = 1'b0;
    vtx_last = 1'b0;
  endtask

  task automatic wait_descriptors(int count);
    for (int waited = 0; descriptors < count; waited++) begin
      if (waited == BLOCK_CYCLES) begin
        fail($sformatf("%0d of %0d descriptors sent", descriptors, count));
        return;
      end
      @(posedge clk);
    end
  endtask

  task automatic wait_address(int count);
    for (int waited = 0; address_handshakes < count; waited++) begin
      if (waited == BLOCK_CYCLES) begin
        fail($sformatf("%0d of %0d burst addresses taken", address_handshakes, count));
        return;
      end
      @(posedge clk);
    end
  endtask

  // SEQUENCE
  initial begin
    int addresses;

    // both resets from an unknown start
    repeat (16) @(posedge clk);
    checking = 1'b1;
    repeat (4) @(posedge clk);
    @(posedge ahb_hclk);
    #(DRIVE_DELAY);
    ahb_hresetn = 1'b1;
    @(posedge clk);
    #(DRIVE_DELAY);
    rst_n = 1'b1;
    phase = "after both resets";
    repeat (40) @(posedge clk);

    phase = "first block";
    enable_core();
    send_block(1);
    wait_descriptors(1);

    // core reset alone, with write data owed on a taken address and AHB reads going on
    phase = "core reset alone";
    addresses = address_handshakes;
    fork
      send_block(2);
      begin
        wait_address(addresses + 1);
        #(DRIVE_DELAY);
        axi_wready = 1'b0;
        rst_n = 1'b0;
        repeat (12) @(posedge clk);
        #(DRIVE_DELAY);
        rst_n = 1'b1;
        repeat (10) @(posedge clk);
        #(DRIVE_DELAY);
        axi_wready = 1'b1;
      end
      begin
        bit [31:0] status;
        wait (rst_n === 1'b0);
        repeat (6) ahb_access(1'b0, REG_STATUS, 32'd0, status);
      end
    join
    phase = "after the core reset";
    repeat (200) @(posedge clk);

    // fabric reset alone while the core codes a block
    phase = "fabric reset alone";
    enable_core();
    send_block(3);
    repeat (20) @(posedge clk);
    @(posedge ahb_hclk);
    #(DRIVE_DELAY);
    ahb_hresetn = 1'b0;
    repeat (4) @(posedge ahb_hclk);
    #(DRIVE_DELAY);
    ahb_hresetn = 1'b1;
    phase = "after the fabric reset";
    repeat (200) @(posedge clk);

    phase = "block after both single resets";
    enable_core();
    send_block(4);
    wait_descriptors(descriptors + 1);
    repeat (20) @(posedge clk);

    $display("XCHECK %0d output samples, %0d descriptors", check_count, descriptors);
    if (unknown_count == 0) $display("XCHECK PASS");
    else $display("XCHECK FAIL %0d unknown or failed samples", unknown_count);
    $finish;
  end

  initial begin
    #200000;
    fail("watchdog expired");
    $display("XCHECK FAIL %0d unknown or failed samples", unknown_count);
    $finish;
  end

endmodule
