`timescale 1ns/1ps

module crossing_hold_tb;

  localparam real FABRIC_PERIOD = 2.5;
  localparam real DRIVE_DELAY = 0.2;      // inputs change this long after a fabric edge
  localparam real OFFSET_STEP = 0.1;
  localparam real OFFSET_START = 0.05;    // keeps every rst_n edge off the clk edges
  localparam int MAX_REPORTS = 6;

  localparam bit [11:0] REG_CTRL = 12'h004;
  localparam bit [11:0] REG_STATUS = 12'h008;
  localparam bit [11:0] REG_BASE_LOW = 12'h00C;
  localparam bit [11:0] REG_BASE_HIGH = 12'h010;
  localparam bit [11:0] REG_LIMIT_LOW = 12'h014;
  localparam bit [11:0] REG_LIMIT_HIGH = 12'h018;
  localparam bit [11:0] REG_AXI_ATTRIBUTES = 12'h01C;
  localparam int STATUS_CORE_ENABLED = 4;
  localparam int STATUS_CORE_IN_RESET = 5;

  // SETTINGS
  real    core_period = 1.0;
  longint core_ps;
  longint fabric_ps;
  longint bound_ps;                       // the constraints' crossing bound, the shorter clock period
  bit     settings_done = 1'b0;

  // Phases in odd picoseconds keep every fabric edge off the clk and rst_n edges at both core periods.
  real fabric_phases[3] = '{0.071, 0.233, 0.417};
  int  pulse_cycles[3] = '{1, 2, 4};
  int  enable_cycles[2] = '{1, 4};
  int  fabric_reset_cycles[2] = '{1, 3};

  function automatic longint now_ps();
    return $rtoi($realtime * 1000.0 + 0.5);
  endfunction

  // CLOCKS
  reg  clk = 1'b0;
  reg  ahb_hclk = 1'b0;
  real fabric_stretch = 0.0;

  initial begin
    wait (settings_done);
    forever #(core_period / 2.0) clk = ~clk;
  end

  // The fabric clock's low phase is stretched once to move its edges against clk, never shortened.
  initial begin
    wait (settings_done);
    #(fabric_phases[0] + core_period / 2.0);
    forever begin
      ahb_hclk = 1'b1;
      #(FABRIC_PERIOD / 2.0);
      ahb_hclk = 1'b0;
      #(FABRIC_PERIOD / 2.0 + fabric_stretch);
      fabric_stretch = 0.0;
    end
  end

  // DESIGN
  reg          rst_n = 1'b0;
  reg          ahb_hresetn = 1'b0;
  wire         vtx_ready;
  wire         desc_valid;
  wire [63:0]  desc_data;
  wire         axi_awvalid;
  wire [39:0]  axi_awaddr;
  wire [7:0]   axi_awlen;
  wire [2:0]   axi_awsize;
  wire [1:0]   axi_awburst;
  wire [3:0]   axi_awcache;
  wire [2:0]   axi_awprot;
  wire         axi_wvalid;
  wire [255:0] axi_wdata;
  wire [31:0]  axi_wstrb;
  wire         axi_wlast;
  reg          axi_bvalid = 1'b0;
  wire         axi_bready;
  reg          ahb_hsel = 1'b0;
  reg  [11:0]  ahb_haddr = 12'd0;
  reg  [1:0]   ahb_htrans = 2'b00;
  reg          ahb_hwrite = 1'b0;
  reg  [31:0]  ahb_hwdata = 32'd0;
  wire         ahb_hreadyout;
  wire [31:0]  ahb_hrdata;
  wire         ahb_hresp;
  wire [7:0]   scan_out;

  vertex_compactor dut (
      .clk           (clk),
      .rst_n         (rst_n),
      .vtx_valid     (1'b0),
      .vtx_ready     (vtx_ready),
      .vtx_data      (256'd0),
      .vtx_beats     (2'd0),
      .vtx_last      (1'b0),
      .desc_valid    (desc_valid),
      .desc_ready    (1'b1),
      .desc_data     (desc_data),
      .axi_awvalid   (axi_awvalid),
      .axi_awready   (1'b1),
      .axi_awaddr    (axi_awaddr),
      .axi_awlen     (axi_awlen),
      .axi_awsize    (axi_awsize),
      .axi_awburst   (axi_awburst),
      .axi_awcache   (axi_awcache),
      .axi_awprot    (axi_awprot),
      .axi_wvalid    (axi_wvalid),
      .axi_wready    (1'b1),
      .axi_wdata     (axi_wdata),
      .axi_wstrb     (axi_wstrb),
      .axi_wlast     (axi_wlast),
      .axi_bvalid    (axi_bvalid),
      .axi_bready    (axi_bready),
      .axi_bresp     (2'b00),
      .ahb_hclk      (ahb_hclk),
      .ahb_hresetn   (ahb_hresetn),
      .ahb_hsel      (ahb_hsel),
      .ahb_haddr     (ahb_haddr),
      .ahb_htrans    (ahb_htrans),
      .ahb_hwrite    (ahb_hwrite),
      .ahb_hsize     (3'd2),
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

  // AXI SLAVE
  int responses_owed = 0;

  always @(posedge clk) begin
    if (axi_wvalid === 1'b1 && axi_wlast === 1'b1) responses_owed = responses_owed + 1;
    if (axi_bvalid && axi_bready === 1'b1) responses_owed = responses_owed - 1;
    axi_bvalid <= #(DRIVE_DELAY) responses_owed > 0;
  end

  // MOVING STATUS COUNT
  // The core stays idle, so the byte count that the snapshot samples is driven from a free-running count. Every load
  // then changes the snapshot, and a reset that disturbs it is seen.
  reg [31:0] moving_count = 32'd1;

  always @(posedge clk) moving_count <= moving_count + 32'd1;

  initial force dut.status.core_byte_count = moving_count;

  // FAILURES
  string sweep = "start";
  string trial = "";
  bit    checking = 1'b0;
  int    failures = 0;
  string failure_kinds[4] = '{"a", "b", "c", "setup"};
  int    failures_by_kind[4] = '{0, 0, 0, 0};

  // The first few failures of each assertion are printed, all are counted.
  task automatic fail(string assertion, string message);
    int kind = 3;
    foreach (failure_kinds[index]) if (failure_kinds[index] == assertion) kind = index;
    failures++;
    failures_by_kind[kind]++;
    if (failures_by_kind[kind] <= MAX_REPORTS)
      $display("CROSSING FAIL [%0.3f ns, %s, %s] (%s) %s", $realtime, sweep, trial, assertion, message);
  endtask

  // STATUS SNAPSHOT CHECKS
  // Values are read at the clock edges before the edge's own updates, and the change monitors run after them, so a
  // change at the time of a copy edge is caught by the after-copy check.
  longint snapshot_change_ps = -64'sd1000000;
  longint status_copy_ps = -64'sd1000000;
  longint core_edge_ps = -64'sd1000000;
  bit     core_edge_request;
  bit     core_edge_acknowledge;
  bit     after_core_reset = 1'b0;
  int     snapshot_changes = 0;
  int     status_copies = 0;
  int     status_copies_after_reset = 0;
  longint status_closest_ps = 64'sd1000000;   // nearest snapshot change to a copy edge, either side
  int     core_resets = 0;
  int     reset_edges_open = 0;         // core edges in reset with the request or acknowledge high

  always @(posedge clk) begin
    core_edge_ps = now_ps();
    core_edge_request = dut.status.snapshot_request === 1'b1;
    core_edge_acknowledge = dut.status.snapshot_acknowledge_sync === 1'b1;
    if (checking && dut.status.reset === 1'b1 && (core_edge_request || core_edge_acknowledge)) reset_edges_open++;
  end

  always @(posedge dut.status.reset) begin
    if (checking) begin
      core_resets++;
      after_core_reset = 1'b1;
    end
  end

  always @(dut.status.snapshot) begin
    longint changed_ps;
    changed_ps = now_ps();
    if (checking) begin
      snapshot_changes++;
      if (changed_ps == core_edge_ps && (core_edge_request || core_edge_acknowledge))
        fail("a", $sformatf("snapshot changed at a clk edge with snapshot_request %0d, snapshot_acknowledge_sync %0d",
                            core_edge_request, core_edge_acknowledge));
      if (changed_ps - status_copy_ps < status_closest_ps) status_closest_ps = changed_ps - status_copy_ps;
      if (changed_ps - status_copy_ps < bound_ps)
        fail("b", $sformatf("snapshot changed %0.3f ns after a fabric copy edge",
                            real'(changed_ps - status_copy_ps) / 1000.0));
    end
    snapshot_change_ps = changed_ps;
  end

  always @(posedge ahb_hclk) begin
    longint copy_ps;
    copy_ps = now_ps();
    if (ahb_hresetn === 1'b1 && dut.status.snapshot_request_sync === 1'b1 && dut.status.snapshot_acknowledge === 1'b0)
    begin
      if (checking) begin
        status_copies++;
        if (after_core_reset) status_copies_after_reset++;
        if (copy_ps - snapshot_change_ps < status_closest_ps) status_closest_ps = copy_ps - snapshot_change_ps;
        if (copy_ps - snapshot_change_ps < bound_ps)
          fail("b", $sformatf("fabric copy edge %0.3f ns after the snapshot changed",
                              real'(copy_ps - snapshot_change_ps) / 1000.0));
      end
      status_copy_ps = copy_ps;
    end
  end

  // CONFIGURATION CHECKS
  longint configuration_change_ps = -64'sd1000000;
  longint configuration_copy_ps = -64'sd1000000;
  int     configuration_copies = 0;
  longint configuration_closest_ps = 64'sd1000000;
  int     trial_copies = 0;
  int     trial_changes_after_copy = 0;

  always @(dut.registers.base or dut.registers.limit or dut.registers.awcache or dut.registers.awprot) begin
    longint changed_ps;
    changed_ps = now_ps();
    if (checking) begin
      if (trial_copies > 0) trial_changes_after_copy++;
      if (changed_ps - configuration_copy_ps < configuration_closest_ps)
        configuration_closest_ps = changed_ps - configuration_copy_ps;
      if (changed_ps - configuration_copy_ps < bound_ps)
        fail("c", $sformatf("configuration changed %0.3f ns after a core copy edge",
                            real'(changed_ps - configuration_copy_ps) / 1000.0));
    end
    configuration_change_ps = changed_ps;
  end

  always @(posedge clk) begin
    longint copy_ps;
    copy_ps = now_ps();
    if (dut.control.start === 1'b1 && dut.control.reset === 1'b0) begin
      if (checking) begin
        configuration_copies++;
        trial_copies++;
        if (copy_ps - configuration_change_ps < configuration_closest_ps)
          configuration_closest_ps = copy_ps - configuration_change_ps;
        if (copy_ps - configuration_change_ps < bound_ps)
          fail("c", $sformatf("core copy edge %0.3f ns after the configuration changed",
                              real'(copy_ps - configuration_change_ps) / 1000.0));
      end
      configuration_copy_ps = copy_ps;
    end
  end

  // AHB MASTER
  task automatic ahb_access(input bit write, input bit [11:0] address, input bit [31:0] write_data,
                            output bit [31:0] read_data, output bit error);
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
    error = ahb_hresp !== 1'b0;
  endtask

  task automatic ahb_write(bit [11:0] address, bit [31:0] data);
    bit [31:0] ignored;
    bit error;
    ahb_access(1'b1, address, data, ignored, error);
    if (error) fail("setup", $sformatf("write of %h to %h ended with ERROR", data, address));
  endtask

  task automatic wait_core_disabled();
    bit [31:0] status;
    bit error;
    for (int i = 0; i < 100; i++) begin
      ahb_access(1'b0, REG_STATUS, 32'd0, status, error);
      if (!error && !status[STATUS_CORE_ENABLED] && !status[STATUS_CORE_IN_RESET]) return;
    end
    fail("setup", "STATUS did not show the core disabled and out of reset");
  endtask

  // CTRL.ENABLE written 1 and then 0 so that it is high for exactly the given number of fabric cycles. For one cycle
  // the two writes are back to back, the second address phase in the first one's data phase.
  task automatic enable_pulse(int cycles);
    @(posedge ahb_hclk);
    #(DRIVE_DELAY);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = REG_CTRL;
    ahb_hwrite = 1'b1;
    @(posedge ahb_hclk);
    #(DRIVE_DELAY);
    ahb_hwdata = 32'd1;
    if (cycles > 1) begin
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
    end
    @(posedge ahb_hclk);
    for (int cycle = 1; cycle < cycles; cycle++) begin
      #(DRIVE_DELAY);
      if (cycle == cycles - 1) begin
        ahb_hsel = 1'b1;
        ahb_htrans = 2'b10;
      end
      @(posedge ahb_hclk);
    end
    #(DRIVE_DELAY);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = 32'd0;
    @(posedge ahb_hclk);
    if (ahb_hresp !== 1'b0) fail("setup", "CTRL write ended with ERROR");
  endtask

  // CLOCK PHASE
  // Moves the next fabric rising edge to the given time after a clk rising edge.
  task automatic set_phase(real phase);
    longint phase_ps = $rtoi(phase * 1000.0 + 0.5);
    longint next_ps;
    longint position_ps;
    @(posedge ahb_hclk);
    next_ps = now_ps() + fabric_ps;
    position_ps = (next_ps - core_ps / 2) % core_ps;
    fabric_stretch = real'((phase_ps - position_ps + core_ps) % core_ps) / 1000.0;
    @(posedge ahb_hclk);
    repeat (4) @(posedge ahb_hclk);
  endtask

  // WAITS WITH A LIMIT
  bit timed_out;

  task automatic wait_request_rise();
    timed_out = 1'b0;
    fork
      @(posedge dut.status.snapshot_request);
      begin
        #(200.0);
        timed_out = 1'b1;
      end
    join_any
    disable fork;
    if (timed_out) fail("setup", "snapshot_request did not rise within 200 ns");
  endtask

  task automatic wait_enable_rise(output longint rise_ps);
    timed_out = 1'b0;
    fork
      @(posedge dut.registers.ctrl_enable);
      begin
        #(50.0);
        timed_out = 1'b1;
      end
    join_any
    disable fork;
    rise_ps = now_ps();
    if (timed_out) fail("setup", "CTRL.ENABLE did not rise");
  endtask

  // STATUS SWEEP
  // rst_n pulses placed at every offset from a request's rise across the whole handshake. Two rises are awaited
  // before each pulse, so that every pulse meets a handshake that started after the previous reset.
  real handshake_length;
  int  status_trials = 0;

  task automatic measure_handshake();
    longint rise_ps;
    longint longest_ps = 0;
    wait_request_rise();
    rise_ps = now_ps();
    repeat (12) begin
      wait_request_rise();
      if (now_ps() - rise_ps > longest_ps) longest_ps = now_ps() - rise_ps;
      rise_ps = now_ps();
    end
    handshake_length = real'(longest_ps) / 1000.0;
  endtask

  task automatic status_sweep(real phase);
    sweep = $sformatf("status sweep, phase %0.3f ns", phase);
    foreach (pulse_cycles[length]) begin
      for (int step = 0; OFFSET_START + step * OFFSET_STEP < handshake_length; step++) begin
        real offset = OFFSET_START + step * OFFSET_STEP;
        wait_request_rise();
        wait_request_rise();
        trial = $sformatf("pulse %0d cycles at %0.2f ns after the request", pulse_cycles[length], offset);
        after_core_reset = 1'b0;
        #(offset);
        rst_n = 1'b0;
        #(pulse_cycles[length] * core_period);
        rst_n = 1'b1;
        status_trials++;
      end
    end
    trial = "";
    wait_request_rise();
    wait_request_rise();
  endtask

  // CONFIGURATION SWEEP
  // Every trial configures with non-zero values, pulses or holds ENABLE, and resets the fabric domain a set number of
  // fabric cycles after ENABLE rises. A configuration write is refused for 32 cycles after a fabric reset, so the next
  // trial waits that long first.
  int     configuration_trials = 0;
  int     trials_with_clear = 0;
  longint enable_fall_ps;

  always @(negedge dut.registers.ctrl_enable) enable_fall_ps = now_ps();

  task automatic configure(int number);
    repeat (34) @(posedge ahb_hclk);
    wait_core_disabled();
    ahb_write(REG_BASE_LOW, 32'h0004_0000 + (number << 12));
    ahb_write(REG_BASE_HIGH, 32'h0000_0012);
    ahb_write(REG_LIMIT_LOW, 32'hFFF0_0000 - (number << 12));
    ahb_write(REG_LIMIT_HIGH, 32'h0000_0034);
    ahb_write(REG_AXI_ATTRIBUTES, {25'd0, 3'(number % 7 + 1), 4'(number % 15 + 1)});
    repeat (4) @(posedge ahb_hclk);
  endtask

  task automatic configuration_sweep(real phase);
    longint enable_rise_ps;
    int enable_width;
    sweep = $sformatf("configuration sweep, phase %0.3f ns", phase);
    foreach (enable_cycles[hold]) begin
      foreach (fabric_reset_cycles[length]) begin
        for (int offset = 0; offset <= 4; offset++) begin
          trial = $sformatf("ENABLE %0d cycles, fabric reset of %0d cycles %0d cycles after ENABLE rises",
                            enable_cycles[hold], fabric_reset_cycles[length], offset);
          configure(configuration_trials);
          trial_copies = 0;
          trial_changes_after_copy = 0;
          fork
            enable_pulse(enable_cycles[hold]);
            begin
              wait_enable_rise(enable_rise_ps);
              repeat (offset) @(posedge ahb_hclk);
              #(DRIVE_DELAY);
              ahb_hresetn = 1'b0;
              repeat (fabric_reset_cycles[length]) @(posedge ahb_hclk);
              #(DRIVE_DELAY);
              ahb_hresetn = 1'b1;
            end
          join
          repeat (8) @(posedge ahb_hclk);
          configuration_trials++;

          // ENABLE ends with its CTRL=0 write or at the first edge of the reset, whichever comes first
          enable_width = offset < enable_cycles[hold] ? offset + 1 : enable_cycles[hold];
          if (enable_fall_ps - enable_rise_ps != enable_width * fabric_ps)
            fail("setup", $sformatf("ENABLE was high for %0.3f ns, not %0d fabric cycles",
                                    real'(enable_fall_ps - enable_rise_ps) / 1000.0, enable_width));
          if (trial_copies == 0) fail("setup", "the core took no copy of the configuration");
          if (trial_changes_after_copy > 0) trials_with_clear++;
        end
      end
    end
    trial = "";
  endtask

  // SEQUENCE
  initial begin
    void'($value$plusargs("core_period_ns=%f", core_period));
    core_ps = $rtoi(core_period * 1000.0 + 0.5);
    fabric_ps = $rtoi(FABRIC_PERIOD * 1000.0 + 0.5);
    bound_ps = core_ps < fabric_ps ? core_ps : fabric_ps;
    settings_done = 1'b1;

    // both resets from power-up
    #(20 * FABRIC_PERIOD);
    @(posedge ahb_hclk);
    #(DRIVE_DELAY);
    ahb_hresetn = 1'b1;
    #(2 * FABRIC_PERIOD);
    rst_n = 1'b1;
    measure_handshake();
    checking = 1'b1;

    foreach (fabric_phases[phase]) begin
      set_phase(fabric_phases[phase]);
      status_sweep(fabric_phases[phase]);
      configuration_sweep(fabric_phases[phase]);
    end
    checking = 1'b0;

    if (core_resets != status_trials)
      fail("setup", $sformatf("%0d of %0d rst_n pulses reached the core", core_resets, status_trials));
    if (status_trials == 0 || core_resets == 0 || reset_edges_open == 0 || status_copies_after_reset == 0 ||
        snapshot_changes == 0)
      fail("setup", "the status sweep checked nothing");
    if (configuration_trials == 0 || configuration_copies == 0 || trials_with_clear == 0)
      fail("setup", "the configuration sweep checked nothing");

    $display("CROSSING clk %0.3f ns, bound %0.3f ns, handshake %0.1f ns: %0d core resets (%0d edges in reset with the handshake open), %0d snapshot changes, %0d fabric copies (%0d after a core reset), nearest change %0.3f ns from a copy; %0d configuration trials, %0d core copies, %0d followed by a change, nearest change %0.3f ns from a copy; %0d failures",
             core_period, real'(bound_ps) / 1000.0, handshake_length, core_resets, reset_edges_open, snapshot_changes,
             status_copies, status_copies_after_reset, real'(status_closest_ps) / 1000.0, configuration_trials,
             configuration_copies, trials_with_clear, real'(configuration_closest_ps) / 1000.0, failures);
    if (failures == 0) begin
      $display("CROSSING PASS");
    end else begin
      foreach (failure_kinds[kind])
        if (failures_by_kind[kind] > 0) $display("CROSSING (%s) failed %0d times", failure_kinds[kind], failures_by_kind[kind]);
      $display("CROSSING FAIL %0d failed checks", failures);
    end
    $finish;
  end

  initial begin
    #(1000000.0);
    fail("setup", "watchdog expired");
    $display("CROSSING FAIL %0d failed checks", failures);
    $finish;
  end

endmodule
