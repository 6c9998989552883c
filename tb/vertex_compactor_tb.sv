`define WAIT_FOR(condition, limit, what) \
  begin \
    int waited_cycles = 0; \
    while (!(condition)) begin \
      @(posedge clk); \
      waited_cycles++; \
      if (waited_cycles > (limit)) begin \
        fail($sformatf("timed out after %0d cycles waiting for %s", waited_cycles, what)); \
        break; \
      end \
    end \
  end

module vertex_compactor_tb;
  import vertex_codec::*;

  // REGISTER MAP
  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_CTRL = 12'h004;
  localparam bit [11:0] REG_STATUS = 12'h008;
  localparam bit [11:0] REG_BASE_LOW = 12'h00C;
  localparam bit [11:0] REG_BASE_HIGH = 12'h010;
  localparam bit [11:0] REG_LIMIT_LOW = 12'h014;
  localparam bit [11:0] REG_LIMIT_HIGH = 12'h018;
  localparam bit [11:0] REG_AXI_ATTRIBUTES = 12'h01C;
  localparam bit [11:0] REG_WRITE_POINTER_LOW = 12'h020;
  localparam bit [11:0] REG_WRITE_POINTER_HIGH = 12'h024;
  localparam bit [11:0] REG_BLOCK_COUNT = 12'h028;
  localparam bit [11:0] REG_BYTE_COUNT = 12'h02C;

  localparam int STATUS_BUSY = 0;
  localparam int STATUS_FULL = 1;
  localparam int STATUS_AXI_ERROR = 2;
  localparam int STATUS_STREAM_ERROR = 3;
  localparam int STATUS_CORE_ENABLED = 4;
  localparam int STATUS_CORE_IN_RESET = 5;

  localparam real FABRIC_PERIOD_NS = 2.5;
  localparam real FABRIC_PHASE_NS = 0.37;    // keeps fabric edges off the core edges
  localparam longint LIMIT_TOP = 40'hFF_FFFF_FFC0;
  localparam real WATCHDOG_NS = 400000.0;


  // CLOCKS
  real period_ns = 1.0;
  logic clk = 1'b0;
  logic ahb_hclk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    #(period_ns * 0.5 * 1ns);
    forever begin
      clk = 1'b1;
      #(period_ns * 0.5 * 1ns);
      clk = 1'b0;
      #(period_ns * 0.5 * 1ns);
    end
  end

  initial begin
    #(FABRIC_PHASE_NS * 1ns);
    forever begin
      ahb_hclk = 1'b1;
      #(FABRIC_PERIOD_NS * 0.5 * 1ns);
      ahb_hclk = 1'b0;
      #(FABRIC_PERIOD_NS * 0.5 * 1ns);
    end
  end

  longint core_cycle = 0;
  longint fabric_cycle = 0;
  always @(posedge clk) core_cycle <= core_cycle + 1;
  always @(posedge ahb_hclk) fabric_cycle <= fabric_cycle + 1;

  // DESIGN
  logic rst_n = 1'b0;
  logic ahb_hresetn = 1'b0;
  logic vtx_valid = 1'b0;
  wire vtx_ready;
  logic [255:0] vtx_data = '0;
  logic [1:0] vtx_beats = '0;
  logic vtx_last = 1'b0;
  wire desc_valid;
  logic desc_ready = 1'b0;
  wire [63:0] desc_data;
  wire axi_awvalid;
  logic axi_awready = 1'b0;
  wire [39:0] axi_awaddr;
  wire [7:0] axi_awlen;
  wire [2:0] axi_awsize;
  wire [1:0] axi_awburst;
  wire [3:0] axi_awcache;
  wire [2:0] axi_awprot;
  wire axi_wvalid;
  logic axi_wready = 1'b0;
  wire [255:0] axi_wdata;
  wire [31:0] axi_wstrb;
  wire axi_wlast;
  logic axi_bvalid = 1'b0;
  wire axi_bready;
  logic [1:0] axi_bresp = 2'b00;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  wire ahb_hready;
  wire ahb_hreadyout;
  wire [31:0] ahb_hrdata;
  wire ahb_hresp;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  assign ahb_hready = ahb_hreadyout;

  vertex_compactor dut (
    .clk(clk),
    .rst_n(rst_n),
    .vtx_valid(vtx_valid),
    .vtx_ready(vtx_ready),
    .vtx_data(vtx_data),
    .vtx_beats(vtx_beats),
    .vtx_last(vtx_last),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_awlen(axi_awlen),
    .axi_awsize(axi_awsize),
    .axi_awburst(axi_awburst),
    .axi_awcache(axi_awcache),
    .axi_awprot(axi_awprot),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wlast(axi_wlast),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .ahb_hclk(ahb_hclk),
    .ahb_hresetn(ahb_hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RESULTS
  int error_count = 0;
  string test_name = selected_test();

  function automatic string selected_test();
    string name;
    if (!$value$plusargs("test=%s", name)) name = "workload";
    return name;
  endfunction

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 40) $display("BENCH FAIL [%0.3f ns, %s] %s", $realtime / 1ns, test_name, message);
    if (error_count == 40) $display("further failures are counted but not printed");
  endfunction

  bit trace = $test$plusargs("trace");

  function automatic void note(string message);
    $display("[%0.3f ns] %s", $realtime / 1ns, message);
  endfunction

  task automatic finish_bench();
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors in %s", error_count, test_name);
    $finish;
  endtask

  initial begin
    #(WATCHDOG_NS * 1ns);
    fail("watchdog expired");
    finish_bench();
  end

  // EXPECTED STATE
  bit checks_on = 0;
  int epoch = 0;
  longint cfg_base = 0;
  longint cfg_limit = 0;
  bit [3:0] cfg_cache = '0;
  bit [2:0] cfg_prot = '0;
  bit axi_error_expected = 0;
  bit stream_error_expected = 0;
  int described_blocks = 0;
  longint described_bytes = 0;
  bit vertex_port_closed = 1;          // no beat may be accepted
  bit aw_forbidden = 1;                // no new burst address may be presented
  bit core_reset_window = 0;
  bit disable_window = 0;              // ENABLE cleared: a waiting descriptor may be withdrawn
  longint reset_fall_cycle = 0;
  bit ctrl_enable = 0;                 // CTRL.ENABLE as written
  longint enable_low_edge = 0;         // fabric edge at which ENABLE last went from 1 to 0
  longint full_strobe_bytes = 0;       // W beats with every strobe set since the enable

  coded_block expect_desc [$];
  coded_block expect_axi [$];
  longint block_start_cycle [int];
  longint block_write_cycle [int];     // first W beat of the block
  real block_start_ns [int];
  int block_serial = 0;

  // BLOCK ASSEMBLY
  coded_block assembling = null;
  int exact_plane_bits = -1;           // when set, every plane of every full block sent must code to this length
  int assembled_beat = 0;
  int assembled_vertex = 0;
  bit assembled_last = 0;

  function automatic void accept_beat(bit [255:0] data, bit [1:0] beats, bit last);
    if (assembling == null) begin
      assembling = new(block_serial, epoch, int'(beats));
      block_start_cycle[block_serial] = core_cycle;
      if (trace) note($sformatf("block %0d starts at cycle %0d with %0d beats a vertex", block_serial, core_cycle, int'(beats) + 1));
      block_start_ns[block_serial] = $realtime / 1ns;
      block_serial++;
      assembled_beat = 0;
      assembled_vertex = 0;
      assembled_last = 0;
    end else if (assembled_beat == 0 && int'(beats) != assembling.beats) begin
      stream_error_expected = 1;
    end
    for (int i = 0; i < 8; i++) assembling.value[assembled_vertex][8 * assembled_beat + i] = data[32 * i +: 32];
    if (last) begin
      assembled_last = 1;
      if (assembled_beat != assembling.beats) stream_error_expected = 1;
    end
    if (assembled_beat == assembling.beats) begin
      assembled_beat = 0;
      assembled_vertex++;
      if (assembled_vertex == 16 || assembled_last) begin
        assembling.vertices = assembled_vertex;
        assembling.end_of_draw = assembled_last;
        assembling.encode();
        if (exact_plane_bits >= 0 && assembling.vertices == 16 && assembling.planes_not_of_length(exact_plane_bits) != 0)
          fail($sformatf("bench: block %0d has %0d planes that do not code to %0d bits", assembling.serial,
                         assembling.planes_not_of_length(exact_plane_bits), exact_plane_bits));
        expect_desc.push_back(assembling);
        expect_axi.push_back(assembling);
        assembling = null;
      end
    end else begin
      assembled_beat++;
    end
  endfunction

  function automatic void flush_expectations();
    expect_desc.delete();
    assembling = null;
  endfunction

  // STIMULUS
  draw_builder draws = new;

  // VERTEX SOURCE
  stream_beat source_queue [$];
  int source_gap_percent = 0;
  int source_hold = 0;
  bit source_abort = 0;
  real source_start_ns = 0.0;
  longint source_presented_cycle = 0;
  bit watch_next_accept = 0;
  longint watched_latency = 0;
  longint accepted_beats = 0;
  longint last_accept_cycle = 0;

  function automatic void send_draft();
    for (int i = 0; i < draws.beats.size(); i++) source_queue.push_back(draws.beats[i]);
    draws.clear();
  endfunction

  always @(posedge clk) begin
    if (checks_on && vtx_valid && vtx_ready) begin
      if (vertex_port_closed) fail("a vertex beat was accepted while the core is disabled or in reset");
      accept_beat(vtx_data, vtx_beats, vtx_last);
      accepted_beats++;
      last_accept_cycle = core_cycle;
      if (watch_next_accept) begin
        watched_latency = core_cycle - source_presented_cycle;
        watch_next_accept = 0;
      end
    end

    if (trace && checks_on && vtx_valid && !vtx_ready) note("vtx_valid waits on vtx_ready");

    if (source_abort) begin
      source_queue.delete();
      source_hold = 0;
      source_abort = 0;
      vtx_valid <= 1'b0;
    end else if (!vtx_valid || vtx_ready) begin
      if (source_queue.size() == 0 || $realtime < source_start_ns * 1ns) begin
        vtx_valid <= 1'b0;
        vtx_data <= {8{$urandom}};
      end else if (source_hold > 0) begin
        source_hold--;
        vtx_valid <= 1'b0;
      end else if (source_queue[0].gap > 0) begin
        source_hold = source_queue[0].gap - 1;
        source_queue[0].gap = 0;
        vtx_valid <= 1'b0;
      end else if (source_gap_percent > 0 && $urandom_range(99) < source_gap_percent) begin
        vtx_valid <= 1'b0;
      end else begin
        vtx_valid <= 1'b1;
        vtx_data <= source_queue[0].data;
        vtx_beats <= source_queue[0].beats;
        vtx_last <= source_queue[0].last;
        void'(source_queue.pop_front());
        source_presented_cycle <= core_cycle + 1;
      end
    end
  end

  // CORE RESET WINDOW
  always @(negedge rst_n) if (checks_on) mark_core_reset();

  always @(posedge clk) if (checks_on && !scan_mode && scan_out != 0) fail($sformatf("scan_out %h with scan_mode low", scan_out));

  always @(posedge clk) begin
    if (checks_on && core_reset_window && core_cycle >= reset_fall_cycle + 2) begin
      if (vtx_ready) fail("vtx_ready high from the second edge after rst_n fell, before the core is enabled again");
      if (desc_valid) fail("desc_valid high from the second edge after rst_n fell, before the core is enabled again");
    end
  end

  // AXI SLAVE
  class axi_burst;
    coded_block block;
    longint address;
    int length;
    int first_word;
    int sent;
    bit drain;
    bit [1:0] response;
    longint wlast_cycle;
    longint response_cycle;
  endclass

  axi_burst write_queue [$];           // accepted, beats owed
  axi_burst response_queue [$];        // every beat sent, response owed
  coded_block axi_block = null;        // block whose bursts are being issued
  int axi_block_word = 0;
  longint axi_next_address = 0;
  bit axi_restart = 1;
  bit aw_held_drain = 0;
  int outstanding = 0;
  int outstanding_peak = 0;
  int zero_strobe_beats = 0;
  bit drain_zero_seen = 0;
  int owed_at_reset = 0;
  longint aw_presented = 0;            // burst addresses presented

  int aw_stall_percent = 0;
  int w_stall_percent = 0;
  int b_stall_percent = 0;
  int b_latency_min = 2;
  int b_latency_spread = 0;
  int b_exact_delay = 0;               // when set, the bench checks that every response comes this long after WLAST
  bit aw_block = 0;
  bit w_block = 0;
  bit b_block = 0;
  bit freeze_on_next_aw = 0;
  real response_release_ns = 0.0;      // no response is given before this time
  bit drain_error_response = 0;
  bit [1:0] inject_response [longint];   // key: block serial * 256 + burst index in the block
  bit [1:0] inject_last_response [int];  // key: block serial, for the block's last burst
  int bursts_of_block [int];

  bit [255:0] memory [longint];        // by 32-byte address

  bit case_mode = 0;
  bit [255:0] case_words [$];
  bit [63:0] case_descriptors [$];

  bit previous_awvalid = 0;
  bit previous_awready = 0;
  bit [59:0] previous_aw_payload = '0;
  bit previous_wvalid = 0;
  bit previous_wready = 0;
  bit [288:0] previous_w_payload = '0;

  function automatic int owed_beats();
    int owed = 0;
    foreach (write_queue[i]) owed += write_queue[i].length - write_queue[i].sent;
    return owed;
  endfunction

  function automatic bit drain_pending();
    if (aw_held_drain) return 1;
    foreach (write_queue[i]) if (write_queue[i].drain) return 1;
    foreach (response_queue[i]) if (response_queue[i].drain) return 1;
    return 0;
  endfunction

  function automatic void mark_core_reset();
    reset_fall_cycle = core_cycle;
    full_strobe_bytes = 0;
    core_reset_window = 1;
    aw_forbidden = 1;
    foreach (write_queue[i]) write_queue[i].drain = 1;
    foreach (response_queue[i]) response_queue[i].drain = 1;
    if (axi_awvalid) aw_held_drain = 1;
    drain_zero_seen = 0;
    owed_at_reset = owed_beats() + (aw_held_drain ? int'(axi_awlen) + 1 : 0);
  endfunction

  // Blocks from their first address to their descriptor handshake.
  function automatic int held_entries();
    int count = 0;
    foreach (expect_desc[i]) if (expect_desc[i].address_valid) count++;
    return count;
  endfunction

  // Blocks whose every response is in and whose descriptor is still to come.
  function automatic int waiting_descriptors(longint by_cycle);
    int count = 0;
    foreach (expect_desc[i])
      if (expect_desc[i].issue_complete && expect_desc[i].responses == expect_desc[i].bursts &&
          expect_desc[i].last_response_cycle <= by_cycle)
        count++;
    return count;
  endfunction

  function automatic void check_new_address();
    bit draining;
    bit starts_block;
    int entries;
    if (aw_forbidden) fail($sformatf("new burst address %h presented while the core is stopped, full or in reset", axi_awaddr));
    draining = drain_pending();
    if (draining) fail($sformatf("new burst address %h presented before the drain after a core reset ended", axi_awaddr));
    // Handle tests and loop functions are evaluated apart: the simulator (Verilator 5.046) miscompiles
    // a null test and a looping function call in one condition.
    starts_block = axi_block == null;
    starts_block = starts_block && !axi_restart;
    entries = held_entries();
    if (starts_block && entries >= 4) fail("a new block's first burst was presented with four descriptor entries held");
  endfunction

  // The waiting address is a block's first burst when no block is open.
  function automatic bit pending_burst_ends_block();
    coded_block block;
    longint block_start;
    if (axi_block != null) begin
      block = axi_block;
      block_start = axi_block.address;
    end else begin
      if (expect_axi.size() == 0) return 1;
      block = expect_axi[0];
      block_start = longint'(axi_awaddr);
    end
    return longint'(axi_awaddr) + 32 * (longint'(axi_awlen) + 1) >= block_start + block.bytes();
  endfunction

  function automatic void handle_aw();
    axi_burst burst = new;
    longint block_end;
    longint boundary;
    longint expected_end;
    int expected_beats;
    int key;

    burst.drain = aw_held_drain;
    if (aw_held_drain) begin
      aw_held_drain = 0;
    end else if (axi_restart) begin
      axi_restart = 0;
      axi_next_address = cfg_base;
      axi_block = null;
      while (expect_axi.size() > 0 && expect_axi[0].epoch != epoch) void'(expect_axi.pop_front());
    end

    if (axi_block == null) begin
      if (expect_axi.size() == 0) begin
        fail($sformatf("burst address %h accepted with no coded block left to write", axi_awaddr));
        burst.block = null;
      end else begin
        axi_block = expect_axi.pop_front();
        axi_block.address = axi_next_address;
        axi_block.address_valid = 1;
        axi_block_word = 0;
        block_end = axi_block.address + axi_block.bytes();
        if (block_end > cfg_limit && !burst.drain)
          fail($sformatf("block %0d written at %h to %h, above LIMIT %h", axi_block.serial, axi_block.address,
                         axi_block.address + axi_block.bytes(), cfg_limit));
      end
    end

    burst.address = axi_awaddr;
    burst.length = int'(axi_awlen) + 1;
    burst.sent = 0;
    burst.response = 2'b00;
    burst.block = axi_block;
    burst.first_word = axi_block_word;

    if (axi_awsize != 3'd5) fail($sformatf("AWSIZE %0d, expected 5", axi_awsize));
    if (axi_awburst != 2'b01) fail($sformatf("AWBURST %0d, expected INCR", axi_awburst));
    if (axi_awaddr[4:0] != 0) fail($sformatf("burst address %h not 32-byte aligned", axi_awaddr));
    if ((axi_awaddr >> 9) != ((longint'(axi_awaddr) + 32 * burst.length - 1) >> 9))
      fail($sformatf("burst at %h of %0d beats crosses a 512-byte boundary", axi_awaddr, burst.length));
    if (!burst.drain) begin
      if (axi_awcache != cfg_cache || axi_awprot != cfg_prot)
        fail($sformatf("AWCACHE %h AWPROT %h, configured %h %h", axi_awcache, axi_awprot, cfg_cache, cfg_prot));
    end

    if (axi_block != null) begin
      block_end = axi_block.address + axi_block.bytes();
      boundary = (axi_next_address | 511) + 1;
      expected_end = block_end < boundary ? block_end : boundary;
      expected_beats = int'((expected_end - axi_next_address) / 32);
      if (axi_awaddr != 40'(axi_next_address))
        fail($sformatf("burst address %h, expected %h (block %0d word %0d)", axi_awaddr, axi_next_address,
                       axi_block.serial, axi_block_word));
      if (burst.length != expected_beats)
        fail($sformatf("burst at %h has %0d beats, expected %0d (block %0d of %0d words)", axi_awaddr,
                       burst.length, expected_beats, axi_block.serial, axi_block.words.size()));
      key = bursts_of_block.exists(axi_block.serial) ? bursts_of_block[axi_block.serial] : 0;
      bursts_of_block[axi_block.serial] = key + 1;
      if (inject_response.exists(longint'(axi_block.serial) * 256 + key))
        burst.response = inject_response[longint'(axi_block.serial) * 256 + key];
      axi_block.bursts++;
      axi_block_word += burst.length;
      if (axi_block_word >= axi_block.words.size() && inject_last_response.exists(axi_block.serial))
        burst.response = inject_last_response[axi_block.serial];
      if (axi_block_word >= axi_block.words.size()) begin
        axi_block.issue_complete = 1;
        axi_block = null;
      end
    end
    axi_next_address = longint'(axi_awaddr) + 32 * burst.length;

    write_queue.push_back(burst);
    outstanding++;
    if (outstanding > outstanding_peak) outstanding_peak = outstanding;
    if (outstanding > 8) fail($sformatf("%0d bursts outstanding, at most 8 allowed", outstanding));

    if (freeze_on_next_aw) begin
      freeze_on_next_aw = 0;
      aw_block = 1;
      w_block = 1;
      b_block = 1;
    end
  endfunction

  function automatic void handle_w();
    axi_burst burst;
    int word;
    if (write_queue.size() == 0) return;
    burst = write_queue[0];
    if (axi_wlast != (burst.sent == burst.length - 1))
      fail($sformatf("WLAST %0d on beat %0d of a %0d-beat burst at %h", axi_wlast, burst.sent, burst.length, burst.address));

    if (burst.block != null && burst.first_word == 0 && burst.sent == 0) block_write_cycle[burst.block.serial] = core_cycle;
    if (axi_wstrb == '1) begin
      if (burst.drain && drain_zero_seen) fail("a full-strobe beat followed a zero-strobe beat in the drain after a core reset");
      word = burst.first_word + burst.sent;
      if (burst.block != null) begin
        if (word >= burst.block.words.size())
          fail($sformatf("beat beyond the end of block %0d", burst.block.serial));
        else if (axi_wdata != burst.block.words[word])
          fail($sformatf("block %0d word %0d at %h is %h, expected %h", burst.block.serial, word,
                         burst.address + 32 * burst.sent, axi_wdata, burst.block.words[word]));
      end
      memory[(burst.address >> 5) + burst.sent] = axi_wdata;
      full_strobe_bytes += 32;
      if (case_mode) begin
        if (case_words.size() == 0) fail("more data beats than the case file holds");
        else begin
          bit [255:0] expected = case_words.pop_front();
          if (axi_wdata != expected) fail($sformatf("case data beat at %h is %h, file has %h",
                                                   burst.address + 32 * burst.sent, axi_wdata, expected));
        end
      end
    end else if (axi_wstrb == '0) begin
      if (!burst.drain) fail($sformatf("zero-strobe beat at %h outside the drain after a core reset", burst.address + 32 * burst.sent));
      zero_strobe_beats++;
      drain_zero_seen = 1;
    end else begin
      fail($sformatf("WSTRB %h is neither all ones nor the drain's zero", axi_wstrb));
    end

    burst.sent++;
    if (burst.sent == burst.length) begin
      void'(write_queue.pop_front());
      burst.wlast_cycle = core_cycle;
      burst.response_cycle = core_cycle + b_latency_min + (b_latency_spread > 0 ? $urandom_range(b_latency_spread) : 0);
      response_queue.push_back(burst);
    end
  endfunction

  function automatic void handle_b();
    axi_burst burst;
    if (response_queue.size() == 0) return;
    burst = response_queue.pop_front();
    outstanding--;
    if (b_exact_delay > 0 && core_cycle - burst.wlast_cycle != b_exact_delay)
      fail($sformatf("bench: the response to the burst at %h came %0d cycles after its WLAST, planned %0d",
                     burst.address, core_cycle - burst.wlast_cycle, b_exact_delay));
    if (!burst.drain && burst.block != null) begin
      burst.block.responses++;
      burst.block.last_response_cycle = core_cycle;
      if (axi_bresp[1]) begin
        burst.block.error = 1;
        axi_error_expected = 1;
      end
    end
  endfunction

  always @(posedge clk) begin
    bit aw_handshake;
    bit w_handshake;
    bit b_handshake;
    int owed_now;
    aw_handshake = axi_awvalid && axi_awready;
    w_handshake = axi_wvalid && axi_wready;
    b_handshake = axi_bvalid && axi_bready;

    if (checks_on) begin
      if (previous_awvalid && !previous_awready) begin
        if (!axi_awvalid) fail("AWVALID fell before AWREADY");
        else if ({axi_awaddr, axi_awlen, axi_awsize, axi_awburst, axi_awcache, axi_awprot} != previous_aw_payload)
          fail($sformatf("AW payload changed while AWVALID waited: address %h length %0d cache %h prot %h, was %h %0d %h %h",
                         axi_awaddr, axi_awlen, axi_awcache, axi_awprot, previous_aw_payload[59:20],
                         previous_aw_payload[19:12], previous_aw_payload[6:3], previous_aw_payload[2:0]));
      end
      if (previous_wvalid && !previous_wready) begin
        if (!axi_wvalid) fail("WVALID fell before WREADY");
        else if ({axi_wdata, axi_wstrb, axi_wlast} != previous_w_payload) fail("W payload changed while WVALID waited");
      end
      if (!axi_bready) fail("BREADY low");
      owed_now = owed_beats();
      if (axi_wvalid && owed_now == 0) fail("WVALID with no accepted burst address owing beats");
      // The core runs until the second edge after rst_n falls, so an address raised by then is owed too.
      if (axi_awvalid && (!previous_awvalid || previous_awready) && core_reset_window && core_cycle <= reset_fall_cycle + 2)
        aw_held_drain = 1;
      if (axi_awvalid && (!previous_awvalid || previous_awready) && !aw_held_drain) check_new_address();
      if (axi_awvalid && (!previous_awvalid || previous_awready)) aw_presented++;
      if (trace && axi_awvalid && (!previous_awvalid || previous_awready))
        note($sformatf("AW presented %h length %0d, %0d entries held, %0d outstanding", axi_awaddr, axi_awlen, held_entries(), outstanding));
      if (trace && b_handshake) note($sformatf("B %0d", axi_bresp));

      if (w_handshake) handle_w();
      if (aw_handshake) handle_aw();
      if (b_handshake) handle_b();
    end

    previous_awvalid = axi_awvalid;
    previous_awready = axi_awready;
    previous_aw_payload = {axi_awaddr, axi_awlen, axi_awsize, axi_awburst, axi_awcache, axi_awprot};
    previous_wvalid = axi_wvalid;
    previous_wready = axi_wready;
    previous_w_payload = {axi_wdata, axi_wstrb, axi_wlast};

    axi_awready <= !aw_block && $urandom_range(99) >= aw_stall_percent;
    axi_wready <= !w_block && $urandom_range(99) >= w_stall_percent;
    if (!axi_bvalid || b_handshake) begin
      if (!b_block && response_queue.size() > 0 && core_cycle >= response_queue[0].response_cycle &&
          $realtime >= response_release_ns * 1ns &&
          $urandom_range(99) >= b_stall_percent) begin
        axi_bvalid <= 1'b1;
        axi_bresp <= (response_queue[0].drain && drain_error_response) ? 2'b10 : response_queue[0].response;
      end else begin
        axi_bvalid <= 1'b0;
        axi_bresp <= 2'($urandom);
      end
    end
  end

  // DESCRIPTOR SINK
  int desc_stall_percent = 0;
  bit desc_block = 0;
  bit previous_desc_valid = 0;
  bit previous_desc_ready = 0;
  bit [63:0] previous_desc_data = '0;
  longint desc_valid_since = 0;

  function automatic void check_descriptor(bit [63:0] descriptor, longint valid_since);
    coded_block block;
    bit [255:0] image [$];
    string problem;
    if (expect_desc.size() == 0) begin
      fail($sformatf("descriptor %h with no block waiting for one", descriptor));
      return;
    end
    block = expect_desc.pop_front();
    if (!block.address_valid) begin
      fail($sformatf("descriptor %h for block %0d before any write of it", descriptor, block.serial));
      return;
    end
    if (descriptor[34:0] != 35'(block.address >> 5))
      fail($sformatf("block %0d descriptor address %h, written at %h", block.serial, descriptor[34:0], block.address >> 5));
    if (int'(descriptor[42:35]) != block.size_units())
      fail($sformatf("block %0d descriptor size %0d, expected %0d", block.serial, descriptor[42:35], block.size_units()));
    if (int'(descriptor[47:43]) != block.vertices)
      fail($sformatf("block %0d descriptor vertex count %0d, expected %0d", block.serial, descriptor[47:43], block.vertices));
    if (int'(descriptor[49:48]) != block.beats)
      fail($sformatf("block %0d descriptor beats %0d, expected %0d", block.serial, descriptor[49:48], block.beats));
    if (descriptor[50] != block.end_of_draw)
      fail($sformatf("block %0d descriptor end of draw %0d, expected %0d", block.serial, descriptor[50], block.end_of_draw));
    if (descriptor[51] != block.error)
      fail($sformatf("block %0d descriptor error %0d, expected %0d", block.serial, descriptor[51], block.error));
    if (descriptor[63:52] != 0)
      fail($sformatf("block %0d descriptor bits 63 to 52 are %h", block.serial, descriptor[63:52]));
    if (!block.issue_complete || block.responses != block.bursts)
      fail($sformatf("block %0d described with %0d of its %0d responses in", block.serial, block.responses, block.bursts));
    else if (block.last_response_cycle >= valid_since)
      fail($sformatf("block %0d descriptor raised before its last write response", block.serial));

    for (int i = 0; i < block.words.size(); i++) begin
      longint key = (block.address >> 5) + i;
      image.push_back(memory.exists(key) ? memory[key] : 256'h0);
      if (!memory.exists(key)) fail($sformatf("block %0d word %0d was never written", block.serial, i));
    end
    problem = block.check_image(image);
    if (problem != "") fail($sformatf("block %0d (%0d vertices, %0d beats): %s", block.serial, block.vertices, block.beats + 1, problem));

    if (case_mode) begin
      if (case_descriptors.size() == 0) fail($sformatf("descriptor %h beyond those of the case file", descriptor));
      else begin
        bit [63:0] expected = case_descriptors.pop_front();
        expected[34:0] = expected[34:0] + 35'(cfg_base >> 5);
        if (descriptor != expected) fail($sformatf("case descriptor %h, file gives %h", descriptor, expected));
      end
    end

    described_blocks++;
    described_bytes += block.bytes();
  endfunction

  always @(posedge clk) begin
    if (checks_on) begin
      if (previous_desc_valid && !previous_desc_ready && !core_reset_window && !disable_window) begin
        if (!desc_valid) fail("desc_valid fell before desc_ready");
        else if (desc_data != previous_desc_data) fail("desc_data changed while desc_valid waited");
      end
      if (desc_valid && (!previous_desc_valid || previous_desc_ready)) desc_valid_since = core_cycle;
      if (desc_valid && desc_ready) begin
        if (trace) note($sformatf("descriptor %h", desc_data));
        check_descriptor(desc_data, desc_valid_since);
      end
    end
    previous_desc_valid = desc_valid;
    previous_desc_ready = desc_ready;
    previous_desc_data = desc_data;
    desc_ready <= !desc_block && $urandom_range(99) >= desc_stall_percent;
  end

  // AHB MASTER
  typedef struct {
    bit write;
    bit deselected;                    // hsel low: a transfer to another slave
    bit [11:0] address;
    bit [2:0] size;
    bit [31:0] wdata;
    longint start;                     // earliest fabric edge that may present it
    bit check_response;                // the engine checks the fields below at completion
    bit expect_error;
    bit check_data;
    bit [31:0] expected;
    string what;
    bit [31:0] rdata;
    bit error;
    longint capture_edge;              // fabric edge that ends its address phase
  } ahb_op;

  ahb_op ahb_pending [$];
  ahb_op ahb_done [$];
  ahb_op address_op;
  ahb_op data_op;
  bit address_active = 0;
  bit data_active = 0;
  bit error_first = 0;
  bit fabric_reset_request = 1;
  longint fabric_reset_pulse_edge = -1; // ahb_hresetn is driven low after this edge's transfers, for one cycle
  longint fabric_release_edge = 0;
  bit [31:0] ahb_last_rdata = '0;

  function automatic void check_completion(ahb_op op);
    if (!op.check_response) return;
    if (op.error != op.expect_error)
      fail($sformatf("%s: AHB %s at %h (size %0d) gave %s, expected %s", op.what, op.write ? "write" : "read",
                     op.address, op.size, op.error ? "ERROR" : "OKAY", op.expect_error ? "ERROR" : "OKAY"));
    else if (op.check_data && op.rdata != op.expected)
      fail($sformatf("%s: register %h reads %h, expected %h", op.what, op.address, op.rdata, op.expected));
  endfunction

  function automatic void present_next();
    if (ahb_pending.size() > 0 && ahb_pending[0].start <= fabric_cycle) begin
      address_op = ahb_pending.pop_front();
      address_active = 1;
      ahb_hsel <= !address_op.deselected;
      ahb_htrans <= 2'b10;
      ahb_haddr <= address_op.address;
      ahb_hwrite <= address_op.write;
      ahb_hsize <= address_op.size;
    end else begin
      // idle cycles carry random control so that a slave sampling without HTRANS shows
      address_active = 0;
      ahb_hsel <= 1'($urandom);
      ahb_htrans <= 2'b00;
      ahb_haddr <= 12'($urandom);
      ahb_hwrite <= 1'($urandom);
      ahb_hsize <= 3'($urandom);
    end
  endfunction

  always @(posedge ahb_hclk) begin
    if (fabric_reset_request) begin
      ahb_hresetn <= 1'b0;
      ahb_hsel <= 1'b0;
      ahb_htrans <= 2'b00;
      address_active = 0;
      data_active = 0;
      error_first = 0;
    end else if (!ahb_hresetn) begin
      ahb_hresetn <= 1'b1;
      fabric_release_edge = fabric_cycle;
      if (ctrl_enable) enable_low_edge = fabric_cycle;
      ctrl_enable = 0;
      present_next();
    end else begin
      if (data_active) begin
        if (!ahb_hreadyout) begin
          if (ahb_hresp && !error_first) error_first = 1;
          else fail($sformatf("AHB wait state at %h (HRESP %0d): OKAY has no wait states and ERROR takes two cycles",
                              data_op.address, ahb_hresp));
        end else begin
          if (ahb_hresp != error_first)
            fail($sformatf("AHB response at %h is not a two-cycle ERROR or a one-cycle OKAY", data_op.address));
          data_op.error = ahb_hresp;
          data_op.rdata = ahb_hrdata;
          if (data_op.write && !data_op.deselected && !ahb_hresp && data_op.address == REG_CTRL) begin
            if (ctrl_enable && !data_op.wdata[0]) enable_low_edge = data_op.capture_edge + 1;
            ctrl_enable = data_op.wdata[0];
          end
          ahb_last_rdata = ahb_hrdata;
          check_completion(data_op);
          ahb_done.push_back(data_op);
          data_active = 0;
          error_first = 0;
        end
      end else if (!ahb_hreadyout || ahb_hresp) begin
        fail($sformatf("HREADYOUT %0d HRESP %0d with no transfer in its data phase", ahb_hreadyout, ahb_hresp));
      end

      if (ahb_hreadyout) begin
        if (address_active) begin
          data_op = address_op;
          data_op.capture_edge = fabric_cycle;
          data_active = 1;
        end
        ahb_hwdata <= (address_active && address_op.write) ? address_op.wdata : $urandom;
        present_next();
      end

      if (fabric_cycle == fabric_reset_pulse_edge) begin
        if (address_active) fail("bench: a transfer was presented in the cycle of the planned fabric reset");
        ahb_hresetn <= 1'b0;
        ahb_hsel <= 1'b0;
        ahb_htrans <= 2'b00;
        address_active = 0;
      end
    end
  end

  function automatic ahb_op make_op(bit write, bit [11:0] address, bit [31:0] wdata, bit [2:0] size, longint start);
    /* verilator no_inline_task */
    ahb_op op;
    op.write = write;
    op.deselected = 0;
    op.address = address;
    op.size = size;
    op.wdata = wdata;
    op.start = start;
    op.check_response = 0;
    op.expect_error = 0;
    op.check_data = 0;
    op.expected = '0;
    op.what = "";
    op.rdata = '0;
    op.error = 0;
    op.capture_edge = 0;
    return op;
  endfunction

  function automatic void queue_checked(bit write, bit [11:0] address, bit [31:0] data, bit expect_error,
                                        bit check_data, bit [31:0] expected, string what, bit [2:0] size);
    ahb_op op = make_op(write, address, data, size, 0);
    op.check_response = 1;
    op.expect_error = expect_error;
    op.check_data = check_data;
    op.expected = expected;
    op.what = what;
    ahb_pending.push_back(op);
  endfunction

  // Every queued transfer, issued back to back.
  task automatic ahb_run();
    int count = ahb_pending.size();
    ahb_done.delete();
    while (ahb_done.size() < count) @(posedge ahb_hclk);
  endtask

  task automatic ahb_write(bit [11:0] address, bit [31:0] data, bit expect_error = 0, bit [2:0] size = 3'd2);
    queue_checked(1, address, data, expect_error, 0, 0, "register write", size);
    ahb_run();
  endtask

  task automatic ahb_read(bit [11:0] address, output bit [31:0] data, input bit expect_error = 0, input bit [2:0] size = 3'd2);
    queue_checked(0, address, 0, expect_error, 0, 0, "register read", size);
    ahb_run();
    data = ahb_last_rdata;
  endtask

  task automatic expect_register(bit [11:0] address, bit [31:0] expected, string what);
    queue_checked(0, address, 0, 0, 1, expected, what, 3'd2);
    ahb_run();
  endtask

  // The first cycle of an ERROR response holds the next address phase.
  function automatic void check_back_to_back(string what);
    if (ahb_done.size() != 2 || ahb_done[1].capture_edge != ahb_done[0].capture_edge + (ahb_done[0].error ? 2 : 1))
      fail($sformatf("%s: the read was not issued in the write's data phase", what));
  endfunction

  // Write then read in the write's data phase.
  task automatic write_then_read(bit [11:0] address, bit [31:0] data, bit [31:0] expected, string what,
                                 bit expect_error = 0, bit [2:0] size = 3'd2);
    queue_checked(1, address, data, expect_error, 0, 0, what, size);
    queue_checked(0, address, 0, 0, 1, expected, what, 3'd2);
    ahb_run();
    check_back_to_back(what);
  endtask

  task automatic wait_status(int field, bit value, int limit, string what);
    int reads = 0;
    bit done = 0;
    while (!done && reads < limit) begin
      queue_checked(0, REG_STATUS, 0, 0, 0, 0, what, 3'd2);
      ahb_run();
      done = ahb_last_rdata[field] == value;
      reads++;
    end
    if (!done) fail($sformatf("STATUS bit %0d did not read %0d within %0d reads: %s (STATUS %h)", field, value, limit, what, ahb_last_rdata));
  endtask

  task automatic read_status(output bit [31:0] status);
    ahb_read(REG_STATUS, status);
  endtask

  // TRANSFERS ON PLANNED EDGES
  longint planned_edges [$];
  longint planned_refusal = -1;

  // A transfer is presented in the cycle before its capture edge. Right after a refused one it is presented in the
  // refusal's address cycle instead, since the master holds its address phase through the two-cycle ERROR.
  function automatic ahb_op planned_op(bit write, bit [11:0] address, bit [31:0] data, longint capture, bit refused,
                                       string what);
    ahb_op op = make_op(write, address, data, 3'd2, capture == planned_refusal + 2 ? capture - 2 : capture - 1);
    op.check_response = 1;
    op.expect_error = refused;
    op.what = what;
    planned_edges.push_back(capture);
    planned_refusal = refused ? capture : -1;
    return op;
  endfunction

  function automatic void plan_transfer(bit write, bit [11:0] address, bit [31:0] data, longint capture, bit refused,
                                        string what);
    ahb_pending.push_back(planned_op(write, address, data, capture, refused, what));
  endfunction

  function automatic void plan_read(bit [11:0] address, longint capture, bit [31:0] expected, string what);
    ahb_op op = planned_op(0, address, 0, capture, 0, what);
    op.check_data = 1;
    op.expected = expected;
    ahb_pending.push_back(op);
  endfunction

  task automatic run_planned(string what);
    ahb_run();
    foreach (ahb_done[i])
      if (i < planned_edges.size() && ahb_done[i].capture_edge != planned_edges[i])
        fail($sformatf("bench: %s: transfer %0d at %h took its address phase at edge %0d, planned %0d", what, i,
                       ahb_done[i].address, ahb_done[i].capture_edge, planned_edges[i]));
    planned_edges.delete();
    planned_refusal = -1;
  endtask

  // CONFIGURATION
  // Configuration writes are refused up to the 31st fabric cycle after ENABLE was last 1 and after the fabric reset.
  function automatic longint lock_start_edge();
    return enable_low_edge > fabric_release_edge ? enable_low_edge : fabric_release_edge;
  endfunction

  task automatic wait_unlocked();
    while (fabric_cycle < lock_start_edge() + 34) @(posedge ahb_hclk);
  endtask

  task automatic configure(longint base, longint limit, bit [3:0] cache, bit [2:0] prot);
    wait_unlocked();
    ahb_write(REG_BASE_LOW, base[31:0]);
    ahb_write(REG_BASE_HIGH, 32'(base[39:32]));
    ahb_write(REG_LIMIT_LOW, limit[31:0]);
    ahb_write(REG_LIMIT_HIGH, 32'(limit[39:32]));
    ahb_write(REG_AXI_ATTRIBUTES, {25'h0, prot, cache});
    cfg_base = base;
    cfg_limit = limit;
    cfg_cache = cache;
    cfg_prot = prot;
  endtask

  function automatic void expect_new_start();
    epoch++;
    flush_expectations();
    axi_restart = 1;
    aw_forbidden = 0;
    vertex_port_closed = 0;
    core_reset_window = 0;
    disable_window = 0;
    described_blocks = 0;
    described_bytes = 0;
    full_strobe_bytes = 0;
  endfunction

  task automatic enable_core();
    epoch++;
    flush_expectations();
    axi_restart = 1;
    aw_forbidden = 0;
    vertex_port_closed = 0;
    core_reset_window = 0;
    disable_window = 0;
    described_blocks = 0;
    described_bytes = 0;
    full_strobe_bytes = 0;
    ahb_write(REG_CTRL, 32'h1);
    wait_status(STATUS_CORE_ENABLED, 1, 200, "CORE_ENABLED after ENABLE was set");
  endtask

  task automatic disable_core();
    disable_window = 1;
    ahb_write(REG_CTRL, 32'h0);
    wait_status(STATUS_CORE_ENABLED, 0, 2000, "CORE_ENABLED after ENABLE was cleared");
    vertex_port_closed = 1;
    aw_forbidden = 1;
    flush_expectations();
  endtask

  task automatic set_stalls(int vertex, int address, int data, int response, int latency, int spread, int descriptor);
    source_gap_percent = vertex;
    aw_stall_percent = address;
    w_stall_percent = data;
    b_stall_percent = response;
    b_latency_min = latency;
    b_latency_spread = spread;
    desc_stall_percent = descriptor;
  endtask

  task automatic clear_sticky(bit [31:0] mask);
    bit [31:0] status;
    ahb_pending.push_back(make_op(1, REG_STATUS, mask, 3'd2, 0));
    ahb_pending.push_back(make_op(0, REG_STATUS, 0, 3'd2, 0));
    ahb_run();
    status = ahb_done.size() == 2 ? ahb_done[1].rdata : 32'h0;
    if ((status & mask & 32'hC) != 0) fail($sformatf("STATUS reads %h right after the write of one to clear %h", status, mask));
    if (mask[STATUS_AXI_ERROR]) axi_error_expected = 0;
    if (mask[STATUS_STREAM_ERROR]) stream_error_expected = 0;
  endtask

  function automatic bit traffic_drained();
    bit quiet;
    quiet = assembling == null;
    quiet = quiet && source_queue.size() == 0 && !vtx_valid && expect_desc.size() == 0;
    quiet = quiet && write_queue.size() == 0 && response_queue.size() == 0 && !axi_awvalid && !desc_valid;
    return quiet;
  endfunction

  task automatic drain_traffic(int limit);
    int waited = 0;
    while (!traffic_drained()) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("traffic did not drain in %0d cycles: %0d beats unsent, %0d blocks without descriptor, %0d bursts owing data, %0d owing responses, %0d accepted beats",
                       limit, source_queue.size(), expect_desc.size(), write_queue.size(), response_queue.size(), accepted_beats));
        return;
      end
    end
  endtask

  // Counters and status once the core is quiet.
  task automatic check_counters(bit expect_full = 0);
    bit [31:0] value;
    longint pointer = cfg_base + described_bytes;
    repeat (48) @(posedge ahb_hclk);
    expect_register(REG_BLOCK_COUNT, 32'(described_blocks), "BLOCK_COUNT");
    expect_register(REG_BYTE_COUNT, 32'(full_strobe_bytes), "BYTE_COUNT");
    if (full_strobe_bytes != described_bytes)
      fail($sformatf("%0d bytes written with full strobes, %0d in the described blocks", full_strobe_bytes, described_bytes));
    expect_register(REG_WRITE_POINTER_LOW, pointer[31:0], "WRITE_POINTER_LOW");
    expect_register(REG_WRITE_POINTER_HIGH, 32'(pointer[39:32]), "WRITE_POINTER_HIGH");
    read_status(value);
    if (value[STATUS_BUSY]) fail($sformatf("STATUS %h shows BUSY with the core quiet", value));
    if (value[STATUS_FULL] != expect_full) fail($sformatf("STATUS %h, FULL expected %0d", value, expect_full));
    if (value[STATUS_AXI_ERROR] != axi_error_expected)
      fail($sformatf("STATUS %h, AXI_ERROR expected %0d", value, axi_error_expected));
    if (value[STATUS_STREAM_ERROR] != stream_error_expected)
      fail($sformatf("STATUS %h, STREAM_ERROR expected %0d", value, stream_error_expected));
    if (!value[STATUS_CORE_ENABLED]) fail($sformatf("STATUS %h, CORE_ENABLED expected", value));
    if (value[STATUS_CORE_IN_RESET]) fail($sformatf("STATUS %h, CORE_IN_RESET not expected", value));
    if (value[31:6] != 0) fail($sformatf("STATUS %h has bits above 5 set", value));
  endtask

  task automatic check_outputs_low(string when);
    if (vtx_ready || desc_valid || desc_data != 0 || axi_awvalid || axi_awaddr != 0 || axi_awlen != 0 ||
        axi_awcache != 0 || axi_awprot != 0 || axi_wvalid || axi_wdata != 0 || axi_wstrb != 0 || axi_wlast ||
        axi_bready || ahb_hrdata != 0 || ahb_hresp || scan_out != 0)
      fail($sformatf("an output other than ahb_hreadyout and the AW constants is high %s", when));
    if (!ahb_hreadyout) fail($sformatf("ahb_hreadyout low %s", when));
  endtask

  int lanes = 0;

  task automatic start_bench();
    bit [31:0] value;
    rst_n = 1'b0;
    fabric_reset_request = 1;
    repeat (16) @(posedge clk);
    check_outputs_low("with both resets asserted");
    fabric_reset_request = 0;
    repeat (3) @(posedge ahb_hclk);
    @(posedge clk);
    #(period_ns * 0.37 * 1ns);
    rst_n = 1'b1;
    repeat (2) @(posedge clk);
    checks_on = 1;
    repeat (12) @(posedge ahb_hclk);
    wait_status(STATUS_CORE_IN_RESET, 0, 20, "CORE_IN_RESET after rst_n rose");
    ahb_read(REG_ID, value);
    lanes = int'(value[15:8]);
    if (value != 32'h0000_0801) fail($sformatf("ID reads %h, expected 00000801", value));
    expect_register(REG_STATUS, 32'h0, "STATUS after reset");
  endtask

  // Fabric edges and the core edge that follows them keep their phase only at matching offsets.
  function automatic real core_phase_after(longint fabric_edge);
    real at = FABRIC_PHASE_NS + fabric_edge * FABRIC_PERIOD_NS;
    real next = period_ns * 0.5 + ($floor((at - period_ns * 0.5) / period_ns) + 1.0) * period_ns;
    return next - at;
  endfunction

  function automatic longint matching_fabric_edge(longint from_edge, real phase);
    for (longint edge_index = from_edge; edge_index < from_edge + 2000; edge_index++)
      if (core_phase_after(edge_index) - phase < 0.0005 && phase - core_phase_after(edge_index) < 0.0005)
        return edge_index;
    return -1;
  endfunction

  function automatic real fabric_edge_ns(longint fabric_edge);
    return FABRIC_PHASE_NS + fabric_edge * FABRIC_PERIOD_NS;
  endfunction

  // Throughput over the blocks first to last by their start cycles.
  function automatic real block_cycles(int first, int last);
    if (!block_start_cycle.exists(first) || !block_start_cycle.exists(last) || last <= first) return -1.0;
    return real'(block_start_cycle[last] - block_start_cycle[first]) / real'(last - first);
  endfunction

  // TESTS
  localparam longint IDLE_WINDOW_CYCLE = 259;
  localparam int LATE_DELAY_ONE_BEAT = 40;          // latest write responses that keep the full rate, in cycles after WLAST
  localparam int LATE_DELAY_TWO_BEATS = 60;
  localparam int LATE_DELAY_MORE_BEATS = 75;        // three and four beats
  localparam int LATE_WINDOW = 30;

  task automatic test_workload();
    bit [31:0] status;
    int first;
    real cycles;
    real idle_start;
    real idle_end;
    bit busy_seen = 0;
    start_bench();
    configure(40'h5A_0000_0FC0, LIMIT_TOP, 4'b0011, 3'b010);
    enable_core();
    set_stalls(0, 0, 0, 0, 3, 0, 0);

    // The idle window opens at a fixed cycle, so that the stimulus and the activity read for power do not move with
    // the length of the setup.
    if (core_cycle > IDLE_WINDOW_CYCLE - 50) fail($sformatf("bench: the setup ran until cycle %0d, too close to the idle window", core_cycle));
    while (core_cycle < IDLE_WINDOW_CYCLE) @(posedge clk);
    idle_start = $realtime / 1ns;
    repeat (600) @(posedge clk);
    idle_end = $realtime / 1ns;
    if (accepted_beats != 0 || outstanding != 0) fail("traffic during the idle window");
    read_status(status);
    if (status[STATUS_BUSY]) fail($sformatf("STATUS %h shows BUSY in the idle window", status));

    first = block_serial;
    draws.add(16 * 40, 3, KIND_NARROW, 0);
    send_draft();
    `WAIT_FOR(block_serial >= first + 20, 20000, "the workload's twentieth block")
    read_status(status);
    busy_seen = status[STATUS_BUSY];
    drain_traffic(20000);
    if (!busy_seen) fail("STATUS never showed BUSY under full load");

    cycles = block_cycles(first + 5, first + 35);
    $display("FIGURE block_cycles %0.2f", cycles);
    $display("FIGURE lanes %0d", lanes);
    $display("FIGURE idle_start_ns %0.3f", idle_start);
    $display("FIGURE idle_end_ns %0.3f", idle_end);
    $display("FIGURE load_start_ns %0.3f", block_start_ns[first + 4]);
    $display("FIGURE load_end_ns %0.3f", block_start_ns[first + 36]);
    if (cycles != 64.0) fail($sformatf("steady-state block interval %0.2f cycles, a 32-component block with planes of at most 29 bits takes 64", cycles));
    check_counters();
  endtask

  task automatic test_mixed();
    int first;
    int widest = 0;
    real cycles;
    start_bench();
    configure(40'h00_8000_0000, LIMIT_TOP, 4'b0010, 3'b000);
    enable_core();
    set_stalls(0, 0, 0, 0, 3, 0, 0);
    first = block_serial;
    draws.add(16 * 24, 3, KIND_MIXED, 0);
    for (int i = 4; i < 20; i++) if (draws.wide[i] > widest) widest = draws.wide[i];
    send_draft();
    drain_traffic(30000);
    cycles = block_cycles(first + 4, first + 20);
    $display("FIGURE mixed_block_cycles %0.2f", cycles);
    note($sformatf("mixed workload: up to %0d planes wider than 29 bits in a block", widest));
    if (cycles < 64.0 || cycles > 64.0 + widest)
      fail($sformatf("mixed block interval %0.2f cycles, expected 64 plus at most one cycle for each of up to %0d wide planes", cycles, widest));
    check_counters();
  endtask

  task automatic test_beats();
    int first;
    int serial;
    int blocks [4] = '{10, 8, 6, 6};
    longint switch_start;
    longint total_beats = 0;
    real cycles;
    start_bench();
    configure(40'h01_2345_6740, LIMIT_TOP, 4'b0000, 3'b001);
    enable_core();
    set_stalls(0, 0, 0, 0, 2, 4, 0);

    // long draws of 8, 16, 24 and 32 components back to back, then back to 8
    first = block_serial;
    for (int b = 0; b < 4; b++) draws.add(16 * blocks[b], b, KIND_NARROW, 0);
    draws.add(16 * 6, 0, KIND_NARROW, 0);
    total_beats = draws.beats.size();
    send_draft();
    drain_traffic(40000);

    serial = first;
    for (int b = 0; b < 4; b++) begin
      cycles = block_cycles(serial + 2, serial + blocks[b] - 1);
      $display("FIGURE beats%0d_block_cycles %0.2f", b + 1, cycles);
      if (cycles != 16.0 * (b + 1))
        fail($sformatf("%0d-beat vertices: block interval %0.2f cycles, expected %0d", b + 1, cycles, 16 * (b + 1)));
      serial += blocks[b];
    end
    // From the second block on the stream never waits, across every draw switch.
    switch_start = block_start_cycle[first + 1];
    total_beats -= 16 * 1;
    cycles = real'(last_accept_cycle - switch_start + 1);
    $display("FIGURE beats_switch_lost_cycles %0d", longint'(cycles) - total_beats);
    if (longint'(cycles) != total_beats)
      fail($sformatf("%0d beats across the draw switches took %0d cycles", total_beats, longint'(cycles)));

    // a stream of one-vertex draws costs a full block each
    first = block_serial;
    for (int i = 0; i < 12; i++) draws.add(1, 3, KIND_NARROW, 0);
    send_draft();
    drain_traffic(20000);
    cycles = block_cycles(first + 3, first + 11);
    $display("FIGURE short_block_cycles %0.2f", cycles);
    if (cycles != 64.0)
      fail($sformatf("one-vertex blocks of four beats every %0.2f cycles, a short block costs a full block's 64", cycles));

    // short last blocks and single vertices at every beat count
    set_stalls(10, 10, 10, 10, 2, 10, 10);
    draws.add(1, 3, KIND_NARROW, 0);
    draws.add(17, 0, KIND_WILD, 0);
    draws.add(31, 1, KIND_WILD, 0);
    draws.add(7, 2, KIND_MIXED, 0);
    draws.add(33, 3, KIND_WILD, 0);
    draws.add(15, 2, KIND_NARROW, 0);
    draws.add(1, 0, KIND_WILD, 0);
    draws.add(2, 1, KIND_NARROW, 0);
    draws.add(16, 3, KIND_WILD, 0);
    draws.add(47, 0, KIND_NARROW, 0);
    send_draft();
    drain_traffic(40000);
    check_counters();
  endtask

  // One draw of full blocks whose every plane codes to 29 bits, the widest that keeps one beat a cycle, with the ready
  // inputs high and every write response exactly delay cycles after its WLAST. The window holds the last blocks but
  // two. Returns the longest block interval at the input and the mean one at the W channel in the window. Below the full
  // rate the output queue fills by the cycles lost, so the input shows a loss only once the queue is full, while the W
  // channel shows it at once.
  task automatic late_response_draw(int beat_count, int delay, longint base, output int longest, output real written);
    int first;
    int opening;
    int block_length = 16 * (beat_count + 1);
    int held_peak = 0;
    int outstanding_top = 0;
    longint interval;
    if (!vertex_port_closed) disable_core();
    configure(base, LIMIT_TOP, 4'h0, 3'h0);
    enable_core();
    set_stalls(0, 0, 0, 0, delay - 1, 0, 0);
    b_exact_delay = delay;
    exact_plane_bits = 29;
    first = block_serial;
    draws.add(16 * late_blocks, beat_count, KIND_SPAN29, 0);
    send_draft();
    for (int i = 0; i < 400000 && !traffic_drained(); i++) begin
      @(posedge clk);
      if (held_entries() > held_peak) held_peak = held_entries();
      if (outstanding > outstanding_top) outstanding_top = outstanding;
    end
    drain_traffic(20000);
    b_exact_delay = 0;
    exact_plane_bits = -1;

    longest = 0;
    opening = first + late_blocks - LATE_WINDOW - 2;
    for (int b = opening; b < opening + LATE_WINDOW; b++) begin
      interval = block_start_cycle.exists(b + 1) ? block_start_cycle[b + 1] - block_start_cycle[b] : 0;
      if (trace) note($sformatf("block %0d interval %0d, written %0d", b, interval, block_write_cycle[b + 1] - block_write_cycle[b]));
      if (interval > longest) longest = int'(interval);
    end
    written = real'(block_write_cycle[opening + LATE_WINDOW] - block_write_cycle[opening]) / real'(LATE_WINDOW);
    note($sformatf("%0d-beat blocks from %h, responses %0d cycles after WLAST: longest interval %0d cycles, %0.2f at the W channel, peaks of %0d descriptor entries and %0d bursts",
                   beat_count + 1, base, delay, longest, written, held_peak, outstanding_top));
    if (longest != block_length || written > real'(block_length))
      fail($sformatf("%0d-beat blocks from %h with responses %0d cycles after WLAST: longest block interval %0d cycles, %0.2f at the W channel, the full rate takes %0d",
                     beat_count + 1, base, delay, longest, written, block_length));
    check_counters();
  endtask

  int late_blocks = 48;

  task automatic test_late_responses();
    longint bases [3] = '{40'h0E_0000_0040, 40'h0E_0001_00C0, 40'h0E_0002_01C0};
    int delay_one = LATE_DELAY_ONE_BEAT;
    int delay_two = LATE_DELAY_TWO_BEATS;
    int delay_more = LATE_DELAY_MORE_BEATS;
    int only_beats = 0;
    int offset = -1;
    int longest;
    real written;
    real worst;
    start_bench();
    // measurement options
    void'($value$plusargs("late_delay_one_beat=%d", delay_one));
    void'($value$plusargs("late_delay_two_beats=%d", delay_two));
    void'($value$plusargs("late_delay_more_beats=%d", delay_more));
    void'($value$plusargs("late_blocks=%d", late_blocks));
    void'($value$plusargs("late_beats=%d", only_beats));
    if ($value$plusargs("late_offset=%d", offset)) foreach (bases[i]) bases[i] = 40'h0E_0000_0000 + 40'h1_0000 * i + offset;
    for (int beats = 0; beats < 4; beats++) begin
      if (only_beats != 0 && beats + 1 != only_beats) continue;
      worst = 0.0;
      foreach (bases[i]) begin
        late_response_draw(beats, beats == 0 ? delay_one : beats == 1 ? delay_two : delay_more, bases[i], longest, written);
        if (longest > worst) worst = longest;
        if (written > worst) worst = written;
      end
      $display("FIGURE beats%0d_late_response_block_cycles %0.2f", beats + 1, worst);
    end
  endtask

  task automatic test_stalls();
    start_bench();
    configure(40'h33_0000_1E40, LIMIT_TOP, 4'b1111, 3'b111);
    enable_core();
    set_stalls(35, 40, 40, 30, 1, 40, 50);
    draws.add(16 * 3, 3, KIND_WILD, 60);
    draws.add(50, 0, KIND_NARROW, 60);
    draws.add(33, 1, KIND_MIXED, 60);
    draws.add(16 * 3 + 5, 2, KIND_WILD, 60);
    draws.add(16 * 2, 3, KIND_NARROW, 100);
    draws.add(20, 1, KIND_WILD, 100);
    send_draft();
    drain_traffic(60000);
    note($sformatf("stalls: peak of %0d bursts outstanding", outstanding_peak));

    // long response latency fills the eight outstanding bursts
    set_stalls(10, 5, 5, 0, 150, 50, 10);
    draws.add(16 * 6, 3, KIND_WILD, 30);
    send_draft();
    drain_traffic(60000);
    note($sformatf("stalls: peak of %0d bursts outstanding", outstanding_peak));

    // long freezes of single channels while the stream runs
    set_stalls(20, 10, 10, 10, 1, 20, 20);
    draws.add(16 * 4 + 7, 3, KIND_WILD, 50);
    draws.add(16 * 5 + 1, 1, KIND_MIXED, 50);
    send_draft();
    for (int round = 0; round < 24 && !traffic_drained(); round++) begin
      int channel = $urandom_range(3);
      if (channel == 0) aw_block = 1;
      if (channel == 1) w_block = 1;
      if (channel == 2) b_block = 1;
      if (channel == 3) desc_block = 1;
      repeat (20 + $urandom_range(150)) @(posedge clk);
      aw_block = 0;
      w_block = 0;
      b_block = 0;
      desc_block = 0;
      repeat ($urandom_range(60)) @(posedge clk);
    end
    drain_traffic(60000);
    if (outstanding_peak < 8) fail($sformatf("the response stall did not fill eight outstanding bursts (peak %0d)", outstanding_peak));
    check_counters();
  endtask

  // Core reset in the middle of a burst, with responses held and an address waiting.
  task automatic core_reset_pulse(int cycles);
    @(posedge clk);
    #(period_ns * 0.3 * 1ns);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #(period_ns * 0.55 * 1ns);
    rst_n = 1'b1;
    vertex_port_closed = 1;
    source_abort = 1;
  endtask

  task automatic test_core_reset();
    bit [31:0] status;
    bit [31:0] blocks_before;
    bit [31:0] blocks_in_reset;
    real release_ns;
    int owed;
    start_bench();
    configure(40'h07_FFFF_F9C0, LIMIT_TOP, 4'hB, 3'h5);
    enable_core();
    set_stalls(10, 20, 20, 20, 2, 20, 20);
    draws.add(16 * 30, 3, KIND_NARROW, 0);
    send_draft();
    `WAIT_FOR(described_blocks >= 3, 20000, "three descriptors before the core reset")

    freeze_on_next_aw = 1;
    desc_block = 1;
    `WAIT_FOR(aw_block, 5000, "an accepted burst to hold the W channel on")
    `WAIT_FOR(axi_awvalid, 3000, "a second burst address waiting on AWREADY")
    owed = owed_beats();
    if (owed == 0 || outstanding == 0) fail("the scenario has no owed beats or outstanding responses");
    note($sformatf("core reset with %0d beats owed, %0d bursts outstanding, address %h waiting", owed, outstanding, axi_awaddr));
    ahb_read(REG_BLOCK_COUNT, blocks_before);

    @(posedge clk);
    #(period_ns * 0.3 * 1ns);
    rst_n = 1'b0;
    repeat (6) @(posedge ahb_hclk);
    wait_status(STATUS_CORE_IN_RESET, 1, 20, "CORE_IN_RESET while rst_n is low");
    expect_register(REG_CTRL, 32'h1, "CTRL during the core reset");

    // the snapshot from before the reset stays readable through it
    ahb_read(REG_BLOCK_COUNT, blocks_in_reset);
    note($sformatf("BLOCK_COUNT %0d before the core reset, %0d in it", blocks_before, blocks_in_reset));
    if (blocks_in_reset < blocks_before || blocks_in_reset > described_blocks)
      fail($sformatf("BLOCK_COUNT reads %0d in the core reset, %0d just before it with %0d blocks described",
                     blocks_in_reset, blocks_before, described_blocks));
    repeat (40) @(posedge clk);
    expect_register(REG_BLOCK_COUNT, blocks_in_reset, "BLOCK_COUNT later in the core reset");
    source_abort = 1;
    repeat (2) @(posedge clk);
    if (!axi_awvalid) fail("AWVALID fell during the core reset before AWREADY");

    // a W beat, an address handshake, a vertex beat and an AHB read in the first cycle after the reset
    draws.add(16 * 4 + 3, 1, KIND_NARROW, 0);
    @(posedge clk);
    send_draft();
    w_block = 0;
    aw_block = 0;
    @(posedge clk);
    #(period_ns * 0.4 * 1ns);
    rst_n = 1'b1;
    release_ns = $realtime / 1ns;
    vertex_port_closed = 1;
    ahb_pending.push_back(make_op(0, REG_CTRL, 0, 3'd2, 0));
    ahb_pending.push_back(make_op(0, REG_STATUS, 0, 3'd2, 0));
    ahb_run();
    if (ahb_done.size() == 2) begin
      if (ahb_done[0].error || ahb_done[0].rdata != 32'h1)
        fail($sformatf("CTRL read in the first cycle after the core reset: %h %s", ahb_done[0].rdata, ahb_done[0].error ? "ERROR" : "OKAY"));
      if (fabric_edge_ns(ahb_done[0].capture_edge - 1) > release_ns + FABRIC_PERIOD_NS)
        fail("the CTRL read was not presented in the first fabric cycle after the core reset");
    end
    flush_expectations();

    repeat (200) @(posedge clk);
    wait_status(STATUS_CORE_IN_RESET, 0, 20, "CORE_IN_RESET after rst_n rose");
    read_status(status);
    expect_register(REG_CTRL, 32'h1, "CTRL after the core reset");
    if (status[STATUS_CORE_ENABLED]) fail("the core enabled itself after a core reset without seeing ENABLE low");
    expect_register(REG_BLOCK_COUNT, 0, "BLOCK_COUNT after a core reset");
    expect_register(REG_BYTE_COUNT, 0, "BYTE_COUNT after a core reset");
    expect_register(REG_WRITE_POINTER_LOW, 0, "WRITE_POINTER_LOW after a core reset");
    expect_register(REG_WRITE_POINTER_HIGH, 0, "WRITE_POINTER_HIGH after a core reset");
    if (!vtx_valid) fail("the vertex beat offered after the core reset was taken while disabled");

    // re-enable while the drain still waits for its responses
    ahb_write(REG_CTRL, 32'h0);
    enable_core();
    repeat (400) @(posedge clk);
    if (!drain_pending()) fail("the drain ended before its responses were released");
    drain_error_response = 1;
    b_block = 0;
    desc_block = 0;
    drain_traffic(30000);
    note($sformatf("core reset: %0d beats owed, %0d zero-strobe beats in the drain", owed_at_reset, zero_strobe_beats));
    if (zero_strobe_beats == 0) fail("no zero-strobe beat was sent for the burst cut by the core reset");
    drain_error_response = 0;
    check_counters();

    // a second reset at a random point with every interface stalling and a descriptor waiting
    set_stalls(30, 30, 30, 30, 1, 30, 0);
    desc_block = 1;
    draws.add(16 * 12, 2, KIND_WILD, 30);
    send_draft();
    `WAIT_FOR(desc_valid, 20000, "a descriptor waiting before the second core reset")
    repeat ($urandom_range(40)) @(posedge clk);
    zero_strobe_beats = 0;
    drain_error_response = 1;
    core_reset_pulse(25);
    desc_block = 0;
    repeat (2) @(posedge clk);
    flush_expectations();
    `WAIT_FOR(owed_beats() == 0, 5000, "the owed beats after the second core reset")
    repeat (60) @(posedge clk);
    ahb_write(REG_CTRL, 32'h0);
    enable_core();
    draws.add(16 * 3, 3, KIND_WILD, 30);
    send_draft();
    drain_traffic(30000);
    drain_error_response = 0;
    check_counters();

    // scan_mode takes the core reset straight from rst_n, with the stream stopped so that no SRAM write is due
    set_stalls(0, 0, 0, 0, 1, 0, 0);
    desc_block = 1;
    draws.add(16 * 2, 1, KIND_NARROW, 0);
    send_draft();
    `WAIT_FOR(desc_valid && source_queue.size() == 0 && !vtx_valid, 20000, "a descriptor waiting with the stream stopped")
    repeat (200) @(posedge clk);
    @(posedge clk);
    #(period_ns * 0.3 * 1ns);
    scan_mode = 1'b1;
    begin
      bit [63:0] held = desc_data;
      for (int i = 0; i < 20; i++) begin
        @(posedge clk);
        #(period_ns * 0.1 * 1ns);
        if (!desc_valid || desc_data != held) fail("desc_valid or desc_data changed in scan_mode with rst_n high");
      end
    end
    rst_n = 1'b0;
    #(period_ns * 0.1 * 1ns);
    @(posedge clk);
    #(period_ns * 0.1 * 1ns);
    if (desc_valid) fail("desc_valid high at the first edge after rst_n fell in scan_mode");
    repeat (10) @(posedge clk);
    #(period_ns * 0.3 * 1ns);
    rst_n = 1'b1;
    vertex_port_closed = 1;
    repeat (4) @(posedge clk);
    #(period_ns * 0.3 * 1ns);
    scan_mode = 1'b0;
    desc_block = 0;
    flush_expectations();
    repeat (100) @(posedge clk);
    ahb_write(REG_CTRL, 32'h0);
    enable_core();
    draws.add(16 * 2 + 3, 2, KIND_WILD, 0);
    send_draft();
    drain_traffic(30000);
    check_counters();
  endtask

  // AWREADY low until the waiting burst address is one that its block's next burst follows. Other addresses are let
  // through one at a time.
  task automatic hold_mid_block_burst();
    aw_block = 1;
    for (int i = 0; i < 5000; i++) begin
      @(posedge clk);
      #(period_ns * 0.2 * 1ns);
      if (axi_awvalid && !pending_burst_ends_block()) return;
      if (axi_awvalid) begin
        aw_block = 0;
        @(posedge clk);
        #(period_ns * 0.2 * 1ns);
        aw_block = 1;
      end
    end
    fail("no burst address with another burst of its block behind it");
  endtask

  task automatic test_fabric_reset();
    bit [31:0] status;
    longint stop_cycle;
    longint presented;
    start_bench();
    configure(40'h10_0000_0000, LIMIT_TOP, 4'h6, 3'h2);
    enable_core();
    set_stalls(10, 20, 20, 20, 2, 10, 20);
    inject_response[longint'(block_serial + 1) * 256] = 2'b10;
    draws.add(16 * 30, 1, KIND_NARROW, 0);
    send_draft();
    `WAIT_FOR(axi_error_expected, 20000, "the injected error response")
    wait_status(STATUS_AXI_ERROR, 1, 40, "AXI_ERROR after an error response");
    `WAIT_FOR(described_blocks >= 5, 20000, "five descriptors before the fabric reset")
    set_stalls(10, 0, 0, 0, 1, 0, 0);

    // The reset lands while a burst address waits and its block has more bursts to issue. AWREADY returns with the
    // register file's reset, so the next burst goes out while the stop crosses to the core, and it must carry the
    // attributes copied at the enable, not the reset values.
    hold_mid_block_burst();
    @(posedge ahb_hclk);
    #(0.05 * 1ns);
    disable_window = 1;
    fabric_reset_request = 1;
    presented = aw_presented;
    repeat (2) @(posedge ahb_hclk);
    #(0.05 * 1ns);
    aw_block = 0;
    stop_cycle = core_cycle + 40;
    repeat (6) @(posedge clk);
    if (aw_presented == presented) fail("no burst address was issued while the stop after the fabric reset crossed to the core");
    `WAIT_FOR(core_cycle >= stop_cycle, 100, "the stop after the fabric reset")
    vertex_port_closed = 1;
    aw_forbidden = 1;
    repeat (100) @(posedge ahb_hclk);
    source_abort = 1;

    // a write and reads in the first cycle after the fabric reset
    ahb_pending.push_back(make_op(1, REG_CTRL, 32'h1, 3'd2, 0));
    ahb_pending.push_back(make_op(0, REG_CTRL, 0, 3'd2, 0));
    ahb_pending.push_back(make_op(0, REG_BASE_LOW, 0, 3'd2, 0));
    ahb_pending.push_back(make_op(0, REG_LIMIT_LOW, 0, 3'd2, 0));
    ahb_pending.push_back(make_op(0, REG_AXI_ATTRIBUTES, 0, 3'd2, 0));
    ahb_pending.push_back(make_op(0, REG_ID, 0, 3'd2, 0));
    ahb_pending.push_back(make_op(0, REG_STATUS, 0, 3'd2, 0));
    fabric_reset_request = 0;
    ahb_run();
    if (ahb_done.size() == 7) begin
      if (ahb_done[0].capture_edge != fabric_release_edge + 1)
        fail($sformatf("the write presented in the first cycle after ahb_hresetn rose was taken %0d cycles late",
                       ahb_done[0].capture_edge - fabric_release_edge - 1));
      foreach (ahb_done[i]) if (ahb_done[i].error) fail($sformatf("ERROR on access %0d after the fabric reset", i));
      if (ahb_done[1].rdata != 1) fail($sformatf("CTRL written in the first cycle after the fabric reset reads %h", ahb_done[1].rdata));
      if (ahb_done[2].rdata != 0) fail($sformatf("BASE_LOW reads %h after the fabric reset", ahb_done[2].rdata));
      if (ahb_done[3].rdata != 0) fail($sformatf("LIMIT_LOW reads %h after the fabric reset", ahb_done[3].rdata));
      if (ahb_done[4].rdata != 0) fail($sformatf("AXI_ATTRIBUTES reads %h after the fabric reset", ahb_done[4].rdata));
      if (ahb_done[5].rdata != 32'h801) fail($sformatf("ID reads %h after the fabric reset", ahb_done[5].rdata));
      if (ahb_done[6].rdata[3:2] != 0) fail($sformatf("STATUS %h: the fabric reset left a sticky error", ahb_done[6].rdata));
    end
    axi_error_expected = 0;
    stream_error_expected = 0;
    flush_expectations();

    // the write reached the core: it starts with the reset configuration and takes no vertex
    wait_status(STATUS_CORE_ENABLED, 1, 200, "CORE_ENABLED after ENABLE was written in the first cycle after the fabric reset");
    repeat (300) @(posedge clk);
    read_status(status);
    if (status[3:2] != 0) fail($sformatf("STATUS %h: the fabric reset created a sticky error", status));
    disable_core();

    configure(40'h10_0000_0100, LIMIT_TOP, 4'h3, 3'h0);
    enable_core();
    set_stalls(20, 20, 20, 20, 2, 10, 20);
    draws.add(16 * 5 + 9, 2, KIND_WILD, 20);
    send_draft();
    drain_traffic(30000);
    check_counters();

    disable_core();
    check_reset_lock(31);
    check_reset_lock(30);
    check_enable_then_reset(40'h13_5790_0A40, 40'h13_579F_FFC0, 4'h9, 3'h6);
  endtask

  // Fabric reset of four cycles with the core disabled, then configuration writes planned from the edge at which
  // ahb_hresetn is sampled low for the last time. The lock counts from that edge as from ENABLE falling.
  task automatic check_reset_lock(int refused);
    longint release_edge;
    bit [31:0] status;
    wait_unlocked();
    fabric_reset_request = 1;
    repeat (4) @(posedge ahb_hclk);
    #(0.05 * 1ns);
    release_edge = fabric_cycle;
    plan_transfer(1, REG_BASE_LOW, 32'h0000_3000, release_edge + 1, 1, "BASE_LOW written in the first cycle after a fabric reset");
    plan_transfer(0, REG_STATUS, 0, release_edge + refused - 2, 0, "STATUS before the end of the lock after a fabric reset");
    plan_transfer(1, REG_LIMIT_LOW, 32'h0000_9000, release_edge + refused, 1,
                  $sformatf("LIMIT_LOW written %0d cycles after a fabric reset", refused));
    plan_transfer(1, REG_AXI_ATTRIBUTES, 32'h0000_0023, release_edge + refused + 2, 0,
                  $sformatf("AXI_ATTRIBUTES written %0d cycles after a fabric reset", refused + 2));
    plan_read(REG_BASE_LOW, release_edge + refused + 3, 0, "BASE_LOW after the write in the first cycle after a fabric reset");
    plan_read(REG_LIMIT_LOW, release_edge + refused + 4, 0, $sformatf("LIMIT_LOW after the write %0d cycles after a fabric reset", refused));
    plan_read(REG_AXI_ATTRIBUTES, release_edge + refused + 5, 32'h0000_0023,
              $sformatf("AXI_ATTRIBUTES after the write %0d cycles after a fabric reset", refused + 2));
    fabric_reset_request = 0;
    run_planned("configuration lock after a fabric reset");
    if (fabric_release_edge != release_edge)
      fail($sformatf("bench: ahb_hresetn released at edge %0d, planned %0d", fabric_release_edge, release_edge));
    if (ahb_done.size() == 7 && ahb_done[1].rdata[STATUS_CORE_ENABLED])
      fail($sformatf("STATUS %h: CORE_ENABLED after a fabric reset with the core disabled", ahb_done[1].rdata));
  endtask

  // One-cycle ENABLE pulse ended by a one-cycle fabric reset. The core copies the configuration at the third core
  // edge after ENABLE rises, which comes after the reset edge when the first core edge follows the rise by more than
  // 2.5 ns less two core periods. The rise is put at such an edge (0.63 ns before the next core edge at 1 ns, every
  // other fabric edge), where a clear of BASE at the reset edge would start the core at address 0.
  task automatic check_enable_then_reset(longint base, longint limit, bit [3:0] cache, bit [2:0] prot);
    longint start;
    longint release_edge;
    real least = FABRIC_PERIOD_NS - 2.0 * period_ns + 0.1;
    bit [31:0] status;
    configure(base, limit, cache, prot);
    read_status(status);
    if (status[STATUS_CORE_ENABLED]) fail($sformatf("STATUS %h: CORE_ENABLED before the enable pulse", status));
    expect_new_start();
    start = fabric_cycle + 4;
    while (!(core_phase_after(start + 2) > least && core_phase_after(start + 2) < period_ns - 0.05)) start++;
    release_edge = start + 3;
    plan_transfer(1, REG_CTRL, 32'h1, start + 1, 0, "ENABLE set in the cycle before a one-cycle fabric reset");
    fabric_reset_pulse_edge = start + 2;
    plan_read(REG_CTRL, release_edge + 1, 0, "CTRL in the first cycle after the fabric reset that ended an enable pulse");
    plan_read(REG_BASE_LOW, release_edge + 3, 0, "BASE_LOW three cycles after the fabric reset that ended an enable pulse");
    plan_read(REG_BASE_HIGH, release_edge + 4, 0, "BASE_HIGH four cycles after the fabric reset that ended an enable pulse");
    plan_read(REG_LIMIT_LOW, release_edge + 5, 0, "LIMIT_LOW five cycles after the fabric reset that ended an enable pulse");
    plan_read(REG_LIMIT_HIGH, release_edge + 6, 0, "LIMIT_HIGH six cycles after the fabric reset that ended an enable pulse");
    plan_read(REG_AXI_ATTRIBUTES, release_edge + 7, 0, "AXI_ATTRIBUTES seven cycles after the fabric reset that ended an enable pulse");
    plan_read(REG_WRITE_POINTER_LOW, release_edge + 40, base[31:0],
              "WRITE_POINTER_LOW after an enable pulse ended by a fabric reset, which starts the core at the BASE written before");
    plan_read(REG_WRITE_POINTER_HIGH, release_edge + 41, 32'(base[39:32]),
              "WRITE_POINTER_HIGH after an enable pulse ended by a fabric reset, which starts the core at the BASE written before");
    run_planned("enable pulse ended by a fabric reset");
    fabric_reset_pulse_edge = -1;
    if (fabric_release_edge != release_edge)
      fail($sformatf("bench: ahb_hresetn released at edge %0d, planned %0d", fabric_release_edge, release_edge));
    wait_status(STATUS_CORE_ENABLED, 0, 200, "CORE_ENABLED after the fabric reset that ended an enable pulse");
  endtask

  task automatic check_rw_register(bit [11:0] address, bit [31:0] mask, string name);
    write_then_read(address, 32'hFFFF_FFFF, mask, name);
    write_then_read(address, 32'h5A5A_A5A5, 32'h5A5A_A5A5 & mask, name);
    write_then_read(address, 32'hA5A5_5A5A, 32'hA5A5_5A5A & mask, name);
    write_then_read(address, 32'h0, 32'h0, name);
  endtask

  // Stream error from a two-vertex block whose second vertex claims two beats.
  task automatic trigger_stream_error(longint fabric_edge);
    stream_beat beat;
    for (int v = 0; v < 2; v++) begin
      for (int i = 0; i < 8; i++) beat.data[32 * i +: 32] = draws.random_float();
      beat.beats = 2'(v);
      beat.last = v == 1;
      beat.gap = 0;
      draws.beats.push_back(beat);
    end
    source_start_ns = fabric_edge_ns(fabric_edge) + 0.001;
    send_draft();
  endtask

  // AXI error from the one response of a one-vertex block, which is a single 64-byte burst. The response waits until
  // fire_sticky_event gives it a fabric edge.
  task automatic arm_axi_error();
    response_release_ns = 1.0e12;
    inject_last_response[block_serial] = 2'b10;
    draws.add(1, 0, KIND_WILD, 0);
    send_draft();
    `WAIT_FOR(response_queue.size() == 1 && write_queue.size() == 0 && expect_axi.size() == 0 && !axi_awvalid, 5000,
              "the one-vertex block written with its error response held")
  endtask

  task automatic fire_sticky_event(int field, longint fabric_edge);
    if (field == STATUS_AXI_ERROR) response_release_ns = fabric_edge_ns(fabric_edge) + 0.001;
    else trigger_stream_error(fabric_edge);
  endtask

  function automatic void expect_sticky(int field, bit value);
    if (field == STATUS_AXI_ERROR) axi_error_expected = value;
    else stream_error_expected = value;
  endfunction

  // A calibration trial finds the fabric edge at which the event sets the bit. The trials after it repeat the phase
  // between the clocks and place a clear on that edge, two edges after it and one edge after it.
  task automatic check_sticky_clear(int field, string name);
    bit [31:0] mask = 32'h1 << field;
    longint trigger;
    longint set_edge;
    longint offset;
    real phase;
    int first_set;

    repeat (1500) @(posedge clk);
    if (field == STATUS_AXI_ERROR) arm_axi_error();
    trigger = fabric_cycle + 10;
    phase = core_phase_after(trigger);
    fire_sticky_event(field, trigger);
    for (int i = 0; i < 60; i++) ahb_pending.push_back(make_op(0, REG_STATUS, 0, 3'd2, i == 0 ? trigger : 0));
    ahb_run();
    first_set = -1;
    foreach (ahb_done[i])
      if (first_set < 0 && ahb_done[i].rdata[field]) first_set = i;
    if (first_set < 0) begin
      fail($sformatf("%s never set after its event", name));
      offset = 0;
    end else begin
      set_edge = ahb_done[first_set].capture_edge;
      offset = set_edge - trigger;
      note($sformatf("%s set %0d fabric cycles after the trigger edge", name, offset));
    end
    drain_traffic(5000);
    clear_sticky(mask);
    repeat (2) @(posedge ahb_hclk);
    expect_register(REG_STATUS, 32'h10, $sformatf("STATUS after the clear of %s", name));
    if (offset < 3) begin
      fail($sformatf("the %s event reached STATUS %0d fabric cycles after its trigger, too soon to place a clear on it",
                     name, offset));
      return;
    end

    // clear lands on the event's cycle: the bit must stay set
    repeat (1500) @(posedge clk);
    if (field == STATUS_AXI_ERROR) arm_axi_error();
    trigger = matching_fabric_edge(fabric_cycle + 10, phase);
    set_edge = trigger + offset;
    fire_sticky_event(field, trigger);
    for (longint e = trigger + 1; e <= set_edge - 2; e++)
      ahb_pending.push_back(make_op(0, REG_STATUS, 0, 3'd2, e == trigger + 1 ? trigger : 0));
    ahb_pending.push_back(make_op(1, REG_STATUS, mask, 3'd2, 0));
    for (int i = 0; i < 3; i++) ahb_pending.push_back(make_op(0, REG_STATUS, 0, 3'd2, 0));
    ahb_run();
    foreach (ahb_done[i]) begin
      if (ahb_done[i].write && ahb_done[i].capture_edge != set_edge - 1) fail("the clear was not issued on the planned edge");
      if (!ahb_done[i].write && ahb_done[i].capture_edge < set_edge && ahb_done[i].rdata[field])
        fail($sformatf("%s set earlier than in the calibration trial, so the same-cycle case was not reached", name));
    end
    if (ahb_done.size() >= 3) begin
      ahb_op after = ahb_done[ahb_done.size() - 3];
      ahb_op later = ahb_done[ahb_done.size() - 2];
      if (!after.rdata[field]) begin
        if (later.rdata[field]) fail($sformatf("%s set later than in the calibration trial, so the same-cycle case was not reached", name));
        else fail($sformatf("a write of one to %s in the cycle of its event left the bit 0, so the event was lost", name));
      end
    end
    expect_sticky(field, 1);
    drain_traffic(5000);
    clear_sticky(mask);

    // clear two cycles after the event: the bit must be 0
    repeat (1500) @(posedge clk);
    if (field == STATUS_AXI_ERROR) arm_axi_error();
    trigger = matching_fabric_edge(fabric_cycle + 10, phase);
    set_edge = trigger + offset;
    fire_sticky_event(field, trigger);
    for (longint e = trigger + 1; e <= set_edge; e++)
      ahb_pending.push_back(make_op(0, REG_STATUS, 0, 3'd2, e == trigger + 1 ? trigger : 0));
    ahb_pending.push_back(make_op(1, REG_STATUS, mask, 3'd2, 0));
    ahb_pending.push_back(make_op(0, REG_STATUS, 0, 3'd2, 0));
    ahb_run();
    if (ahb_done.size() >= 4) begin
      if (ahb_done[ahb_done.size() - 4].rdata[field])
        fail($sformatf("%s set before the calibrated edge in the repeat trial", name));
      if (!ahb_done[ahb_done.size() - 3].rdata[field])
        fail($sformatf("%s not set on the calibrated edge in the repeat trial", name));
      if (ahb_done[ahb_done.size() - 1].rdata[field])
        fail($sformatf("a write of one to %s after its event left the bit set", name));
    end
    expect_sticky(field, 0);
    drain_traffic(5000);

    // Clear in the cycle after the event, with no read between. One event sets the bit once, so it must read 0
    // from then on. The write of one ahead of it keeps a failure of the trial before from showing here.
    repeat (1500) @(posedge clk);
    ahb_write(REG_STATUS, mask);
    if (field == STATUS_AXI_ERROR) arm_axi_error();
    trigger = matching_fabric_edge(fabric_cycle + 10, phase);
    set_edge = trigger + offset;
    fire_sticky_event(field, trigger);
    for (longint e = trigger + 1; e <= set_edge - 1; e++)
      ahb_pending.push_back(make_op(0, REG_STATUS, 0, 3'd2, e == trigger + 1 ? trigger : 0));
    ahb_pending.push_back(make_op(1, REG_STATUS, mask, 3'd2, 0));
    for (int i = 0; i < 4; i++) ahb_pending.push_back(make_op(0, REG_STATUS, 0, 3'd2, 0));
    ahb_run();
    foreach (ahb_done[i]) begin
      if (ahb_done[i].write && ahb_done[i].capture_edge != set_edge) fail("the clear was not issued on the planned edge");
      if (!ahb_done[i].write && ahb_done[i].capture_edge < set_edge && ahb_done[i].rdata[field])
        fail($sformatf("%s set earlier than in the calibration trial, so the next-cycle case was not reached", name));
      if (!ahb_done[i].write && ahb_done[i].capture_edge > set_edge && ahb_done[i].rdata[field])
        fail($sformatf("%s reads 1 %0d cycles after a write of one in the cycle after its event",
                       name, ahb_done[i].capture_edge - set_edge));
    end
    expect_sticky(field, 0);
    drain_traffic(5000);
  endtask

  // Configuration writes on planned edges around short ENABLE pulses. ENABLE falls at edge fall, so a transfer whose
  // address phase ends there lies in the last cycle with ENABLE 1, while the CTRL write that clears it is in its data
  // phase.
  task automatic check_enable_lock();
    longint start;
    longint fall;
    bit [31:0] status;

    // one-cycle pulse with BASE_LOW written back to back in it, then both ends of the 32-cycle count
    wait_unlocked();
    read_status(status);
    if (status[STATUS_CORE_ENABLED]) fail($sformatf("STATUS %h: CORE_ENABLED before the enable pulse", status));
    expect_new_start();
    start = fabric_cycle + 4;
    fall = start + 3;
    plan_transfer(1, REG_CTRL, 32'h1, start + 1, 0, "ENABLE set for one cycle");
    plan_transfer(1, REG_CTRL, 32'h0, start + 2, 0, "ENABLE cleared after one cycle");
    plan_transfer(1, REG_BASE_LOW, 32'h0000_7000, fall, 1, "BASE_LOW written in the only cycle of an enable pulse");
    plan_read(REG_BASE_LOW, fall + 2, 32'h0000_0040, "BASE_LOW after the write in the only cycle of an enable pulse");
    plan_transfer(0, REG_STATUS, 0, fall + 29, 0, "STATUS 29 cycles after ENABLE fell");
    plan_transfer(1, REG_LIMIT_LOW, 32'h0000_8000, fall + 31, 1, "LIMIT_LOW written 31 cycles after ENABLE fell");
    plan_transfer(1, REG_AXI_ATTRIBUTES, 32'h0000_0042, fall + 33, 0, "AXI_ATTRIBUTES written 33 cycles after ENABLE fell");
    plan_read(REG_LIMIT_LOW, fall + 34, 32'hFFFF_FFC0, "LIMIT_LOW after the write 31 cycles after ENABLE fell");
    plan_read(REG_AXI_ATTRIBUTES, fall + 35, 32'h0000_0042, "AXI_ATTRIBUTES after the write 33 cycles after ENABLE fell");
    run_planned("one-cycle enable pulse");
    if (enable_low_edge != fall) fail($sformatf("bench: ENABLE fell at edge %0d, planned %0d", enable_low_edge, fall));
    if (ahb_done.size() == 9 && ahb_done[4].rdata[STATUS_CORE_ENABLED])
      fail($sformatf("STATUS %h: CORE_ENABLED still 1 29 cycles after a one-cycle enable pulse", ahb_done[4].rdata));

    // two-cycle pulse, refused in the 30th cycle after it and taken in the 32nd
    wait_unlocked();
    expect_new_start();
    start = fabric_cycle + 4;
    fall = start + 4;
    plan_transfer(1, REG_CTRL, 32'h1, start + 1, 0, "ENABLE set for two cycles");
    plan_transfer(1, REG_CTRL, 32'h0, start + 3, 0, "ENABLE cleared after two cycles");
    plan_transfer(1, REG_LIMIT_HIGH, 32'h0000_0011, fall, 1, "LIMIT_HIGH written in the last cycle of a two-cycle enable pulse");
    plan_transfer(0, REG_STATUS, 0, fall + 28, 0, "STATUS 28 cycles after ENABLE fell");
    plan_transfer(1, REG_LIMIT_HIGH, 32'h0000_0022, fall + 30, 1, "LIMIT_HIGH written 30 cycles after ENABLE fell");
    plan_transfer(1, REG_BASE_HIGH, 32'h0000_0033, fall + 32, 0, "BASE_HIGH written 32 cycles after ENABLE fell");
    plan_read(REG_LIMIT_HIGH, fall + 33, 32'h0000_00FF, "LIMIT_HIGH after the writes in and 30 cycles after a two-cycle enable pulse");
    plan_read(REG_BASE_HIGH, fall + 34, 32'h0000_0033, "BASE_HIGH after the write 32 cycles after ENABLE fell");
    run_planned("two-cycle enable pulse");
    if (enable_low_edge != fall) fail($sformatf("bench: ENABLE fell at edge %0d, planned %0d", enable_low_edge, fall));
    if (ahb_done.size() == 7 && ahb_done[3].rdata[STATUS_CORE_ENABLED])
      fail($sformatf("STATUS %h: CORE_ENABLED still 1 28 cycles after a two-cycle enable pulse", ahb_done[3].rdata));

    // one-cycle pulse with an idle cycle before the BASE_LOW write
    wait_unlocked();
    expect_new_start();
    start = fabric_cycle + 4;
    fall = start + 3;
    plan_transfer(1, REG_CTRL, 32'h1, start + 1, 0, "ENABLE set for one cycle");
    plan_transfer(1, REG_CTRL, 32'h0, start + 2, 0, "ENABLE cleared after one cycle");
    plan_transfer(1, REG_BASE_LOW, 32'h0000_7000, fall + 1, 1, "BASE_LOW written in the first cycle after an enable pulse");
    plan_read(REG_BASE_LOW, fall + 3, 32'h0000_0040, "BASE_LOW after the write in the first cycle after an enable pulse");
    run_planned("one-cycle enable pulse and an idle cycle");
    wait_status(STATUS_CORE_ENABLED, 0, 2000, "CORE_ENABLED after the enable pulses");
  endtask

  task automatic test_registers();
    bit [31:0] value;
    bit [31:0] status;
    start_bench();

    // reset values
    expect_register(REG_CTRL, 0, "CTRL reset");
    expect_register(REG_BASE_LOW, 0, "BASE_LOW reset");
    expect_register(REG_BASE_HIGH, 0, "BASE_HIGH reset");
    expect_register(REG_LIMIT_LOW, 0, "LIMIT_LOW reset");
    expect_register(REG_LIMIT_HIGH, 0, "LIMIT_HIGH reset");
    expect_register(REG_AXI_ATTRIBUTES, 0, "AXI_ATTRIBUTES reset");
    expect_register(REG_WRITE_POINTER_LOW, 0, "WRITE_POINTER_LOW reset");
    expect_register(REG_WRITE_POINTER_HIGH, 0, "WRITE_POINTER_HIGH reset");
    expect_register(REG_BLOCK_COUNT, 0, "BLOCK_COUNT reset");
    expect_register(REG_BYTE_COUNT, 0, "BYTE_COUNT reset");

    // read right after write
    check_rw_register(REG_BASE_LOW, 32'hFFFF_FFC0, "BASE_LOW");
    check_rw_register(REG_BASE_HIGH, 32'h0000_00FF, "BASE_HIGH");
    check_rw_register(REG_LIMIT_LOW, 32'hFFFF_FFC0, "LIMIT_LOW");
    check_rw_register(REG_LIMIT_HIGH, 32'h0000_00FF, "LIMIT_HIGH");
    check_rw_register(REG_AXI_ATTRIBUTES, 32'h0000_007F, "AXI_ATTRIBUTES");

    // read-only registers and unmapped addresses
    write_then_read(REG_ID, 32'h0, 32'h801, "write to ID");
    write_then_read(REG_WRITE_POINTER_LOW, 32'hFFFF_FFFF, 32'h0, "write to WRITE_POINTER_LOW");
    write_then_read(REG_BLOCK_COUNT, 32'hFFFF_FFFF, 32'h0, "write to BLOCK_COUNT");
    write_then_read(REG_BYTE_COUNT, 32'hFFFF_FFFF, 32'h0, "write to BYTE_COUNT");
    write_then_read(REG_STATUS, 32'hFFFF_FFFF, 32'h0, "write of ones to STATUS");
    write_then_read(12'h030, 32'hFFFF_FFFF, 32'h0, "unmapped 030");
    write_then_read(12'h3FC, 32'hFFFF_FFFF, 32'h0, "unmapped 3FC");
    write_then_read(12'h80C, 32'hFFFF_FFFF, 32'h0, "unmapped 80C (BASE_LOW alias)");
    write_then_read(12'hFFC, 32'hFFFF_FFFF, 32'h0, "unmapped FFC");
    expect_register(REG_BASE_LOW, 0, "BASE_LOW after the unmapped writes");

    // a transfer to another slave is ignored
    begin
      ahb_op op = make_op(1, REG_BASE_LOW, 32'h1234_5640, 3'd2, 0);
      op.deselected = 1;
      ahb_pending.push_back(op);
      ahb_pending.push_back(make_op(0, REG_BASE_LOW, 0, 3'd2, 0));
      ahb_run();
      if (ahb_done.size() == 2 && (ahb_done[0].error || ahb_done[1].rdata != 0))
        fail($sformatf("a write with HSEL low changed BASE_LOW to %h", ahb_done[1].rdata));
    end

    // wrong sizes
    write_then_read(REG_BASE_LOW, 32'hFFFF_FFFF, 32'h0, "byte write to BASE_LOW", 1, 3'd0);
    write_then_read(REG_BASE_LOW, 32'hFFFF_FFFF, 32'h0, "halfword write to BASE_LOW", 1, 3'd1);
    write_then_read(REG_BASE_LOW, 32'hFFFF_FFFF, 32'h0, "doubleword write to BASE_LOW", 1, 3'd3);
    write_then_read(REG_CTRL, 32'h1, 32'h0, "halfword write to CTRL", 1, 3'd1);
    ahb_read(REG_ID, value, 1, 3'd1);
    ahb_read(REG_ID, value, 1, 3'd0);
    ahb_write(REG_AXI_ATTRIBUTES, 32'h7F, 1, 3'd4);
    expect_register(REG_AXI_ATTRIBUTES, 0, "AXI_ATTRIBUTES after a wide write");
    read_status(status);
    if (status != 0) fail($sformatf("STATUS %h after the rejected writes", status));

    // ENABLE then BASE back to back, and configuration while enabled
    configure(40'h21_0000_0040, LIMIT_TOP, 4'h5, 3'h1);
    expect_new_start();
    ahb_pending.push_back(make_op(1, REG_CTRL, 32'h1, 3'd2, 0));
    ahb_pending.push_back(make_op(1, REG_BASE_LOW, 32'h0000_1000, 3'd2, 0));
    ahb_pending.push_back(make_op(0, REG_CTRL, 0, 3'd2, 0));
    ahb_pending.push_back(make_op(0, REG_BASE_LOW, 0, 3'd2, 0));
    ahb_run();
    if (ahb_done.size() == 4) begin
      if (!ahb_done[1].error) fail("BASE_LOW written right after ENABLE was set was not rejected");
      if (ahb_done[2].rdata != 1) fail($sformatf("CTRL reads %h after ENABLE was set", ahb_done[2].rdata));
      if (ahb_done[3].rdata != 32'h40) fail($sformatf("BASE_LOW changed to %h right after ENABLE was set", ahb_done[3].rdata));
    end
    write_then_read(REG_CTRL, 32'h1, 32'h1, "CTRL read-modify-write");
    wait_status(STATUS_CORE_ENABLED, 1, 200, "CORE_ENABLED after ENABLE was set");
    write_then_read(REG_BASE_LOW, 32'h0000_1000, 32'h0000_0040, "BASE_LOW while enabled", 1);
    write_then_read(REG_BASE_HIGH, 32'h0000_0001, 32'h0000_0021, "BASE_HIGH while enabled", 1);
    write_then_read(REG_LIMIT_LOW, 32'h0000_1000, 32'hFFFF_FFC0, "LIMIT_LOW while enabled", 1);
    write_then_read(REG_LIMIT_HIGH, 32'h0000_0001, 32'h0000_00FF, "LIMIT_HIGH while enabled", 1);
    write_then_read(REG_AXI_ATTRIBUTES, 32'h0000_0000, 32'h0000_0015, "AXI_ATTRIBUTES while enabled", 1);

    draws.add(16 * 3 + 2, 1, KIND_WILD, 0);
    send_draft();
    drain_traffic(20000);
    check_counters();

    // ENABLE cleared but the core still reports enabled
    disable_window = 1;
    ahb_pending.push_back(make_op(1, REG_CTRL, 32'h0, 3'd2, 0));
    ahb_pending.push_back(make_op(0, REG_STATUS, 0, 3'd2, 0));
    ahb_pending.push_back(make_op(1, REG_LIMIT_LOW, 32'h0000_2000, 3'd2, 0));
    ahb_pending.push_back(make_op(0, REG_LIMIT_LOW, 0, 3'd2, 0));
    ahb_run();
    if (ahb_done.size() == 4) begin
      if (!ahb_done[1].rdata[STATUS_CORE_ENABLED]) fail("CORE_ENABLED fell in the cycle after ENABLE was cleared");
      if (!ahb_done[2].error) fail("LIMIT_LOW write while the core still reports enabled was not rejected");
      if (ahb_done[3].rdata != 32'hFFFF_FFC0) fail($sformatf("LIMIT_LOW changed to %h while the core reported enabled", ahb_done[3].rdata));
    end
    wait_status(STATUS_CORE_ENABLED, 0, 2000, "CORE_ENABLED after ENABLE was cleared");
    vertex_port_closed = 1;
    aw_forbidden = 1;
    flush_expectations();

    // the lock holds for 32 fabric cycles after ENABLE was last 1
    ahb_pending.push_back(make_op(1, REG_LIMIT_LOW, 32'hFFFF_FF80, 3'd2, 0));
    ahb_pending.push_back(make_op(0, REG_LIMIT_LOW, 0, 3'd2, 0));
    ahb_run();
    if (ahb_done.size() == 2) begin
      longint distance = ahb_done[0].capture_edge + 1 - enable_low_edge;
      note($sformatf("configuration write %0d fabric cycles after ENABLE fell", distance));
      if (distance < 30 && (!ahb_done[0].error || ahb_done[1].rdata != 32'hFFFF_FFC0))
        fail($sformatf("LIMIT_LOW write %0d cycles after ENABLE fell was taken", distance));
      if (distance > 34 && (ahb_done[0].error || ahb_done[1].rdata != 32'hFFFF_FF80))
        fail($sformatf("LIMIT_LOW write %0d cycles after ENABLE fell was rejected", distance));
    end
    configure(40'h21_0000_0040, LIMIT_TOP, 4'h5, 3'h1);
    write_then_read(REG_LIMIT_LOW, 32'hFFFF_FF80, 32'hFFFF_FF80, "LIMIT_LOW once disabled and unlocked");
    write_then_read(REG_LIMIT_LOW, 32'hFFFF_FFC0, 32'hFFFF_FFC0, "LIMIT_LOW once disabled and unlocked");

    // a short enable pulse still locks the configuration
    ahb_pending.push_back(make_op(1, REG_CTRL, 32'h1, 3'd2, 0));
    ahb_pending.push_back(make_op(1, REG_CTRL, 32'h0, 3'd2, 0));
    ahb_run();
    repeat (8) @(posedge ahb_hclk);
    write_then_read(REG_BASE_LOW, 32'h0000_2000, 32'h0000_0040, "BASE_LOW eight cycles after an enable pulse", 1);
    wait_status(STATUS_CORE_ENABLED, 0, 2000, "CORE_ENABLED after an enable pulse");
    configure(40'h21_0000_0040, LIMIT_TOP, 4'h5, 3'h1);
    check_enable_lock();
    configure(40'h21_0000_0040, LIMIT_TOP, 4'h5, 3'h1);

    // ENABLE written 0 and 1 back to back restarts the core at BASE
    enable_core();
    draws.add(16 * 2 + 5, 2, KIND_NARROW, 0);
    send_draft();
    drain_traffic(20000);
    check_counters();
    ahb_pending.push_back(make_op(1, REG_CTRL, 32'h0, 3'd2, 0));
    ahb_pending.push_back(make_op(1, REG_CTRL, 32'h1, 3'd2, 0));
    ahb_run();
    expect_new_start();
    repeat (300) @(posedge clk);
    wait_status(STATUS_CORE_ENABLED, 1, 200, "CORE_ENABLED after ENABLE was written 0 and 1");
    expect_register(REG_BLOCK_COUNT, 0, "BLOCK_COUNT after the restart");
    expect_register(REG_WRITE_POINTER_LOW, 32'h0000_0040, "WRITE_POINTER_LOW after the restart");
    draws.add(16 + 3, 3, KIND_WILD, 0);
    send_draft();
    drain_traffic(20000);
    check_counters();

    // sticky bits set by an event, cleared by a write of one
    set_stalls(0, 0, 0, 0, 2, 0, 0);
    check_sticky_clear(STATUS_STREAM_ERROR, "STREAM_ERROR");
    check_sticky_clear(STATUS_AXI_ERROR, "AXI_ERROR");
    source_start_ns = 0.0;
    check_counters();
  endtask

  task automatic test_errors();
    bit [31:0] status;
    int first;
    longint limit;
    longint bytes;
    start_bench();
    configure(40'h44_0000_0DC0, LIMIT_TOP, 4'h1, 3'h4);
    enable_core();
    set_stalls(10, 10, 10, 10, 2, 10, 10);

    // one SLVERR, cleared while enabled
    first = block_serial;
    inject_response[longint'(first + 1) * 256] = 2'b10;
    draws.add(16 * 4, 1, KIND_NARROW, 0);
    send_draft();
    drain_traffic(20000);
    wait_status(STATUS_AXI_ERROR, 1, 40, "AXI_ERROR after a SLVERR response");
    clear_sticky(32'h4);
    repeat (100) @(posedge clk);
    expect_register(REG_STATUS, 32'h10, "STATUS after clearing AXI_ERROR");

    // a DECERR on a block's last burst is seen again
    first = block_serial;
    inject_last_response[first + 2] = 2'b11;
    draws.add(16 * 4, 3, KIND_NARROW, 0);
    send_draft();
    drain_traffic(20000);
    wait_status(STATUS_AXI_ERROR, 1, 40, "AXI_ERROR after a second error response");
    clear_sticky(32'h4);

    // two errors on consecutive bursts of neighbouring blocks
    first = block_serial;
    inject_last_response[first + 1] = 2'b10;
    inject_response[longint'(first + 2) * 256] = 2'b10;
    draws.add(16 * 4, 3, KIND_NARROW, 0);
    send_draft();
    drain_traffic(20000);
    wait_status(STATUS_AXI_ERROR, 1, 40, "AXI_ERROR after two close error responses");
    clear_sticky(32'h4);
    repeat (200) @(posedge clk);
    expect_register(REG_STATUS, 32'h10, "STATUS stays clear after the two close errors");

    // vtx_beats changes inside a block; the block keeps its first count
    draws.add(16, 1, KIND_NARROW, 0);
    draws.beats[10].beats = 2'd2;
    send_draft();
    drain_traffic(20000);
    if (!stream_error_expected) fail("bench: the changed beat count was not seen");
    wait_status(STATUS_STREAM_ERROR, 1, 40, "STREAM_ERROR after vtx_beats changed inside a block");
    clear_sticky(32'h8);

    // vtx_last on the first beat of a two-beat vertex closes the block after that vertex
    draws.add(10, 1, KIND_NARROW, 0);
    draws.beats[12].last = 1'b1;
    send_draft();
    drain_traffic(20000);
    wait_status(STATUS_STREAM_ERROR, 1, 40, "STREAM_ERROR after vtx_last on a beat that ends no vertex");
    clear_sticky(32'h8);
    check_counters();

    // LIMIT reached exactly at the end of the third block
    disable_core();
    draws.add(16 * 12, 3, KIND_NARROW, 0);
    bytes = 0;
    for (int i = 0; i < 3; i++) bytes += 64 * draws.sizes[i];
    limit = cfg_base + bytes;
    configure(cfg_base, limit, 4'h1, 3'h4);
    enable_core();
    send_draft();
    `WAIT_FOR(described_blocks == 3, 20000, "the three blocks that fit below LIMIT")
    wait_status(STATUS_FULL, 1, 400, "FULL once the next block does not fit");
    aw_forbidden = 1;
    begin
      longint last_count = accepted_beats;
      int still = 0;
      for (int i = 0; i < 5000 && still < 600; i++) begin
        @(posedge clk);
        if (accepted_beats == last_count) still++;
        else begin
          still = 0;
          last_count = accepted_beats;
        end
      end
      if (still < 600) fail("the core kept taking vertices after FULL");
      if (source_queue.size() == 0) fail("the draw was taken completely although the buffer is full");
    end
    if (described_blocks != 3) fail($sformatf("%0d blocks described with LIMIT after the third", described_blocks));
    expect_register(REG_BLOCK_COUNT, 3, "BLOCK_COUNT when full");
    expect_register(REG_WRITE_POINTER_LOW, limit[31:0], "WRITE_POINTER_LOW when full");
    source_abort = 1;
    disable_core();
    repeat (40) @(posedge ahb_hclk);
    read_status(status);
    if (status[STATUS_FULL]) fail($sformatf("STATUS %h: FULL stays after the disable", status));
    configure(cfg_base, LIMIT_TOP, 4'h1, 3'h4);
    enable_core();
    draws.add(16 * 2 + 4, 2, KIND_WILD, 0);
    send_draft();
    drain_traffic(20000);
    check_counters();
  endtask

  task automatic test_idle_wake();
    bit [31:0] status;
    start_bench();
    configure(40'h02_0000_01C0, LIMIT_TOP, 4'h7, 3'h3);
    enable_core();
    set_stalls(0, 0, 0, 0, 2, 0, 0);

    for (int round = 0; round < 3; round++) begin
      repeat (round == 0 ? 2000 : 3000) @(posedge clk);
      if (vtx_ready) fail("vtx_ready high while the core is idle");
      watch_next_accept = 1;
      draws.add(round == 1 ? 35 : 16 * 3, round == 1 ? 0 : 3, KIND_NARROW, 0);
      send_draft();
      `WAIT_FOR(!watch_next_accept, 200, "the first beat after idle")
      if (watched_latency != 2)
        fail($sformatf("first beat after idle accepted %0d cycles after VALID, the wake bubble is two", watched_latency));
      drain_traffic(20000);
    end
    check_counters();

    // enable dropped in the middle of a draw
    set_stalls(15, 15, 15, 15, 2, 15, 15);
    draws.add(16 * 20, 3, KIND_NARROW, 0);
    send_draft();
    `WAIT_FOR(described_blocks >= 4, 20000, "four descriptors before the disable")
    disable_window = 1;
    ahb_write(REG_CTRL, 32'h0);
    wait_status(STATUS_CORE_ENABLED, 0, 2000, "CORE_ENABLED after ENABLE was cleared in mid-draw");
    vertex_port_closed = 1;
    aw_forbidden = 1;
    flush_expectations();
    repeat (48) @(posedge ahb_hclk);
    expect_register(REG_BLOCK_COUNT, 32'(described_blocks), "BLOCK_COUNT kept after a disable");
    expect_register(REG_BYTE_COUNT, 32'(full_strobe_bytes), "BYTE_COUNT kept after a disable");
    repeat (300) @(posedge clk);
    if (source_queue.size() == 0) fail("the whole draw was taken before the disable");
    read_status(status);
    if (status[STATUS_BUSY]) fail($sformatf("STATUS %h shows BUSY after the disable", status));
    source_abort = 1;
    repeat (4) @(posedge clk);
    enable_core();
    draws.add(16 * 2 + 1, 3, KIND_NARROW, 0);
    send_draft();
    drain_traffic(20000);
    check_counters();
  endtask

  bit [259:0] file_beats [0:4095];
  bit [255:0] file_words [0:4095];
  bit [63:0] file_descriptors [0:255];
  bit [31:0] file_sizes [0:2];

  function automatic bit file_exists(string name);
    int handle = $fopen(name, "r");
    if (handle == 0) return 0;
    $fclose(handle);
    return 1;
  endfunction

  task automatic run_case(string name, longint base);
    string stem = {"tests/cases/", name};
    int beat_count;
    int word_count;
    int descriptor_count;
    if (!file_exists({stem, ".size.hex"}) || !file_exists({stem, ".beats.hex"}) ||
        !file_exists({stem, ".words.hex"}) || !file_exists({stem, ".desc.hex"})) begin
      fail($sformatf("case %s: files missing under tests/cases", name));
      return;
    end
    $readmemh({stem, ".size.hex"}, file_sizes);
    beat_count = int'(file_sizes[0]);
    word_count = int'(file_sizes[1]);
    descriptor_count = int'(file_sizes[2]);
    if (beat_count > 4096 || word_count > 4096 || descriptor_count > 256) begin
      fail($sformatf("case %s is larger than the bench holds", name));
      return;
    end
    $readmemh({stem, ".beats.hex"}, file_beats);
    $readmemh({stem, ".words.hex"}, file_words);
    $readmemh({stem, ".desc.hex"}, file_descriptors);

    if (vertex_port_closed == 0) disable_core();
    configure(base, LIMIT_TOP, 4'h0, 3'h0);
    enable_core();
    case_words.delete();
    case_descriptors.delete();
    for (int i = 0; i < word_count; i++) case_words.push_back(file_words[i]);
    for (int i = 0; i < descriptor_count; i++) case_descriptors.push_back(file_descriptors[i]);
    for (int i = 0; i < beat_count; i++) begin
      stream_beat beat;
      beat.data = file_beats[i][255:0];
      beat.beats = file_beats[i][257:256];
      beat.last = file_beats[i][258];
      beat.gap = 0;
      draws.beats.push_back(beat);
    end
    case_mode = 1;
    send_draft();
    drain_traffic(40000);
    case_mode = 0;
    if (case_words.size() != 0) fail($sformatf("case %s: %0d data beats of the file never written", name, case_words.size()));
    if (case_descriptors.size() != 0) fail($sformatf("case %s: %0d descriptors of the file never sent", name, case_descriptors.size()));
    note($sformatf("case %s: %0d beats, %0d words, %0d descriptors", name, beat_count, word_count, descriptor_count));
    check_counters();
  endtask

  task automatic test_cases();
    start_bench();
    set_stalls(10, 15, 15, 15, 2, 10, 15);
    run_case("fill_sweep", 40'h00_0000_0000);
    run_case("wide29", 40'h61_0000_0FC0);
    run_case("mixed", 40'h62_FFFF_FE00);
    run_case("beats", 40'h63_0000_0040);
    run_case("special", 40'h64_0000_01C0);
  endtask

  task automatic test_desc_backpressure();
    int quiet;
    longint last_count;
    start_bench();
    configure(40'h0B_0000_0000, LIMIT_TOP, 4'h2, 3'h2);
    enable_core();
    set_stalls(0, 10, 10, 10, 2, 10, 0);
    desc_block = 1;
    draws.add(16 * 14, 3, KIND_NARROW, 0);
    send_draft();

    // wait for the stream and the address channel to stop
    quiet = 0;
    last_count = accepted_beats;
    for (int i = 0; i < 20000 && quiet < 400; i++) begin
      @(posedge clk);
      if (accepted_beats == last_count && !axi_awvalid && outstanding == 0) quiet++;
      else quiet = 0;
      last_count = accepted_beats;
    end
    if (quiet < 400) fail("the stream did not stop with every descriptor held");
    if (waiting_descriptors(core_cycle) != 4)
      fail($sformatf("%0d descriptors waiting when the master stopped, expected four", waiting_descriptors(core_cycle)));
    if (!desc_valid) fail("no descriptor offered while descriptors wait");
    if (!vtx_valid || vtx_ready) fail("vtx_ready did not fall with the queue full");
    if (source_queue.size() == 0) fail("the whole draw was taken although descriptors are held");
    note($sformatf("descriptor backpressure: %0d of %0d blocks taken, %0d described", block_serial, 14, described_blocks));

    desc_block = 0;
    desc_stall_percent = 60;
    drain_traffic(40000);
    if (described_blocks != 14) fail($sformatf("%0d of 14 blocks described", described_blocks));
    check_counters();
  endtask

  // RUNS
  initial if (test_name == "workload") begin
    test_workload();
    finish_bench();
  end

  initial if (test_name == "mixed") begin
    test_mixed();
    finish_bench();
  end

  initial if (test_name == "beats") begin
    test_beats();
    finish_bench();
  end

  initial if (test_name == "late_responses") begin
    test_late_responses();
    finish_bench();
  end

  initial if (test_name == "stalls") begin
    test_stalls();
    finish_bench();
  end

  initial if (test_name == "core_reset") begin
    test_core_reset();
    finish_bench();
  end

  initial if (test_name == "fabric_reset") begin
    test_fabric_reset();
    finish_bench();
  end

  initial if (test_name == "registers") begin
    test_registers();
    finish_bench();
  end

  initial if (test_name == "errors") begin
    test_errors();
    finish_bench();
  end

  initial if (test_name == "idle_wake") begin
    test_idle_wake();
    finish_bench();
  end

  initial if (test_name == "cases") begin
    test_cases();
    finish_bench();
  end

  initial if (test_name == "desc_backpressure") begin
    test_desc_backpressure();
    finish_bench();
  end

  initial begin
    if (!(test_name inside {"workload", "mixed", "beats", "late_responses", "stalls", "core_reset", "fabric_reset", "registers", "errors", "idle_wake", "cases", "desc_backpressure"})) begin
      fail($sformatf("unknown test %s", test_name));
      finish_bench();
    end
  end

endmodule
