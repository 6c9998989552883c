--- a/tb/vertex_codec.sv
+++ b/tb/vertex_codec.sv
@@ -40,7 +40,7 @@ package vertex_codec;
     bit [31:0] value [16][32];
 
     // reference coding
-    bit [255:0] words [$];              // padding word included
+    bit [255:0] words [$];              // the block ends on its last coded word
     int coded_bits;
     int wide_planes;
     bit plane_predictor [32];
@@ -80,7 +80,7 @@ package vertex_codec;
     endfunction
 
     function int size_units();
-      return words.size() / 2;
+      return words.size();
     endfunction
 
     function longint bytes();
@@ -147,7 +147,6 @@ package vertex_codec;
         for (int i = 0; i < 256 && first + i < stream.size(); i++) word[i] = stream[first + i];
         words.push_back(word);
       end
-      if (words.size() % 2 == 1) words.push_back('0);
       coded_bits = stream.size();
       wide_planes = widest;
     endfunction
@@ -207,9 +206,8 @@ package vertex_codec;
       end
 
       used_words = (position + 255) / 256;
-      used_words += used_words % 2;
       if (image.size() != used_words)
-        return $sformatf("block holds %0d words, its %0d coded bits need %0d with padding",
+        return $sformatf("block holds %0d words, its %0d coded bits need %0d",
                          image.size(), position, used_words);
       for (int at = position; at < total; at++)
         if (image[at / 256][at % 256])
@@ -252,7 +250,7 @@ package vertex_codec;
   // Builds draws beat by beat, with the coded size of each block for planning.
   class draw_builder;
     stream_beat beats [$];
-    int sizes [$];                      // coded size of each block in 64-byte units
+    int sizes [$];                      // coded size of each block in 32-byte units
     int wide [$];                       // planes wider than 29 bits in each block
     bit [31:0] plane [16];
     bit [31:0] special_values [12];
--- a/tb/vertex_compactor_tb.sv
+++ b/tb/vertex_compactor_tb.sv
@@ -394,6 +394,7 @@ module vertex_compactor_tb;
   bit case_mode = 0;
   bit [255:0] case_words [$];
   bit [63:0] case_descriptors [$];
+  bit [63:0] case_layout [$];          // case descriptors, taken at each block's first burst
 
   bit previous_awvalid = 0;
   bit previous_awready = 0;
@@ -474,6 +475,27 @@ module vertex_compactor_tb;
     return longint'(axi_awaddr) + 32 * (longint'(axi_awlen) + 1) >= block_start + block.bytes();
   endfunction
 
+  function automatic longint next_block_address();
+    return axi_restart ? cfg_base : axi_next_address;
+  endfunction
+
+  // A case block's first address and coded size against the case file, ahead of its descriptor.
+  function automatic void check_case_layout(coded_block block);
+    bit [63:0] expected;
+    longint address;
+    if (case_layout.size() == 0) begin
+      fail($sformatf("block %0d written beyond the blocks of the case file", block.serial));
+      return;
+    end
+    expected = case_layout.pop_front();
+    address = cfg_base + 32 * longint'(expected[34:0]);
+    if (longint'(axi_awaddr) != address)
+      fail($sformatf("case block %0d starts at %h, file gives %h", block.serial, axi_awaddr, address));
+    if (block.size_units() != int'(expected[42:35]))
+      fail($sformatf("case block %0d codes to %0d units, file gives %0d", block.serial, block.size_units(),
+                     expected[42:35]));
+  endfunction
+
   function automatic void handle_aw();
     axi_burst burst = new;
     longint block_end;
@@ -501,6 +523,7 @@ module vertex_compactor_tb;
         axi_block.address = axi_next_address;
         axi_block.address_valid = 1;
         axi_block_word = 0;
+        if (case_mode) check_case_layout(axi_block);
         block_end = axi_block.address + axi_block.bytes();
         if (block_end > cfg_limit && !burst.drain)
           fail($sformatf("block %0d written at %h to %h, above LIMIT %h", axi_block.serial, axi_block.address,
@@ -1797,6 +1820,13 @@ module vertex_compactor_tb;
   // AXI error from the one response of a one-vertex block, which is a single 64-byte burst. The response waits until
   // fire_sticky_event gives it a fabric edge.
   task automatic arm_axi_error();
+    // A block that starts on the last beat of a 512-byte window would be split into two bursts, so a block of three
+    // units, one vertex of two beats, moves the next start off that beat first.
+    if (next_block_address() % 512 == 480) begin
+      draws.add(1, 1, KIND_WILD, 0);
+      send_draft();
+      drain_traffic(5000);
+    end
     response_release_ns = 1.0e12;
     inject_last_response[block_serial] = 2'b10;
     draws.add(1, 0, KIND_WILD, 0);
@@ -2144,8 +2174,40 @@ module vertex_compactor_tb;
     check_counters();
   endtask
 
-  task automatic test_errors();
+  // The draft's first three blocks fit below LIMIT and the fourth does not. FULL rises, the core stops taking
+  // vertices, and the disable clears FULL again.
+  task automatic expect_full_after_three(longint pointer, string what);
     bit [31:0] status;
+    send_draft();
+    `WAIT_FOR(described_blocks == 3, 20000, {"the three blocks that fit below LIMIT, ", what})
+    wait_status(STATUS_FULL, 1, 400, {"FULL once the next block does not fit, ", what});
+    aw_forbidden = 1;
+    begin
+      longint last_count = accepted_beats;
+      int still = 0;
+      for (int i = 0; i < 5000 && still < 600; i++) begin
+        @(posedge clk);
+        if (accepted_beats == last_count) still++;
+        else begin
+          still = 0;
+          last_count = accepted_beats;
+        end
+      end
+      if (still < 600) fail({"the core kept taking vertices after FULL, ", what});
+      if (source_queue.size() == 0) fail({"the draw was taken completely although the buffer is full, ", what});
+    end
+    if (described_blocks != 3)
+      fail($sformatf("%0d blocks described with LIMIT after the third, %s", described_blocks, what));
+    expect_register(REG_BLOCK_COUNT, 3, {"BLOCK_COUNT when full, ", what});
+    expect_register(REG_WRITE_POINTER_LOW, pointer[31:0], {"WRITE_POINTER_LOW when full, ", what});
+    source_abort = 1;
+    disable_core();
+    repeat (40) @(posedge ahb_hclk);
+    read_status(status);
+    if (status[STATUS_FULL]) fail($sformatf("STATUS %h: FULL stays after the disable, %s", status, what));
+  endtask
+
+  task automatic test_errors();
     int first;
     longint limit;
     longint bytes;
@@ -2204,40 +2266,37 @@ module vertex_compactor_tb;
     clear_sticky(32'h8);
     check_counters();
 
-    // LIMIT reached exactly at the end of the third block
+    // Three blocks with an odd number of 32-byte units in all end 32 bytes below LIMIT, which is 64-byte aligned.
+    // The fourth, one vertex of one beat and so two units, would end 32 bytes above it.
     disable_core();
-    draws.add(16 * 12, 3, KIND_NARROW, 0);
+    do begin
+      draws.clear();
+      draws.add(16 * 3, 3, KIND_NARROW, 0);
+    end while ((draws.sizes[0] + draws.sizes[1] + draws.sizes[2]) % 2 == 0);
+    draws.add(1, 0, KIND_NARROW, 0);
+    draws.add(16 * 8, 3, KIND_NARROW, 0);
+    if (draws.sizes[3] != 2) fail($sformatf("bench: a one-vertex block of one beat codes to %0d units", draws.sizes[3]));
+    bytes = 0;
+    for (int i = 0; i < 3; i++) bytes += 32 * draws.sizes[i];
+    limit = cfg_base + bytes + 32;
+    configure(cfg_base, limit, 4'h1, 3'h4);
+    enable_core();
+    expect_full_after_three(cfg_base + bytes, "three blocks ending 32 bytes below LIMIT");
+
+    // The first two blocks have an odd number of units, so the third starts off a 64-byte boundary. It has an odd
+    // number too and ends exactly on LIMIT, so it must be written, and the fourth must be refused.
+    do begin
+      draws.clear();
+      draws.add(16 * 3, 3, KIND_NARROW, 0);
+    end while ((draws.sizes[0] + draws.sizes[1]) % 2 == 0 || draws.sizes[2] % 2 == 0);
+    draws.add(16 * 8, 3, KIND_NARROW, 0);
     bytes = 0;
-    for (int i = 0; i < 3; i++) bytes += 64 * draws.sizes[i];
+    for (int i = 0; i < 3; i++) bytes += 32 * draws.sizes[i];
     limit = cfg_base + bytes;
     configure(cfg_base, limit, 4'h1, 3'h4);
     enable_core();
-    send_draft();
-    `WAIT_FOR(described_blocks == 3, 20000, "the three blocks that fit below LIMIT")
-    wait_status(STATUS_FULL, 1, 400, "FULL once the next block does not fit");
-    aw_forbidden = 1;
-    begin
-      longint last_count = accepted_beats;
-      int still = 0;
-      for (int i = 0; i < 5000 && still < 600; i++) begin
-        @(posedge clk);
-        if (accepted_beats == last_count) still++;
-        else begin
-          still = 0;
-          last_count = accepted_beats;
-        end
-      end
-      if (still < 600) fail("the core kept taking vertices after FULL");
-      if (source_queue.size() == 0) fail("the draw was taken completely although the buffer is full");
-    end
-    if (described_blocks != 3) fail($sformatf("%0d blocks described with LIMIT after the third", described_blocks));
-    expect_register(REG_BLOCK_COUNT, 3, "BLOCK_COUNT when full");
-    expect_register(REG_WRITE_POINTER_LOW, limit[31:0], "WRITE_POINTER_LOW when full");
-    source_abort = 1;
-    disable_core();
-    repeat (40) @(posedge ahb_hclk);
-    read_status(status);
-    if (status[STATUS_FULL]) fail($sformatf("STATUS %h: FULL stays after the disable", status));
+    expect_full_after_three(limit, "third block ending exactly on LIMIT");
+
     configure(cfg_base, LIMIT_TOP, 4'h1, 3'h4);
     enable_core();
     draws.add(16 * 2 + 4, 2, KIND_WILD, 0);
@@ -2305,14 +2364,17 @@ module vertex_compactor_tb;
     return 1;
   endfunction
 
+  // The bench runs from the project's root, and the case files of this revision are made into its source copy.
+  localparam string CASE_FOLDER = "build/eco/source/tests/cases/";
+
   task automatic run_case(string name, longint base);
-    string stem = {"tests/cases/", name};
+    string stem = {CASE_FOLDER, name};
     int beat_count;
     int word_count;
     int descriptor_count;
     if (!file_exists({stem, ".size.hex"}) || !file_exists({stem, ".beats.hex"}) ||
         !file_exists({stem, ".words.hex"}) || !file_exists({stem, ".desc.hex"})) begin
-      fail($sformatf("case %s: files missing under tests/cases", name));
+      fail($sformatf("case %s: files missing under %s", name, CASE_FOLDER));
       return;
     end
     $readmemh({stem, ".size.hex"}, file_sizes);
@@ -2332,8 +2394,10 @@ module vertex_compactor_tb;
     enable_core();
     case_words.delete();
     case_descriptors.delete();
+    case_layout.delete();
     for (int i = 0; i < word_count; i++) case_words.push_back(file_words[i]);
     for (int i = 0; i < descriptor_count; i++) case_descriptors.push_back(file_descriptors[i]);
+    for (int i = 0; i < descriptor_count; i++) case_layout.push_back(file_descriptors[i]);
     for (int i = 0; i < beat_count; i++) begin
       stream_beat beat;
       beat.data = file_beats[i][255:0];
@@ -2348,6 +2412,7 @@ module vertex_compactor_tb;
     case_mode = 0;
     if (case_words.size() != 0) fail($sformatf("case %s: %0d data beats of the file never written", name, case_words.size()));
     if (case_descriptors.size() != 0) fail($sformatf("case %s: %0d descriptors of the file never sent", name, case_descriptors.size()));
+    if (case_layout.size() != 0) fail($sformatf("case %s: %0d blocks of the file never written", name, case_layout.size()));
     note($sformatf("case %s: %0d beats, %0d words, %0d descriptors", name, beat_count, word_count, descriptor_count));
     check_counters();
   endtask
@@ -2360,6 +2425,11 @@ module vertex_compactor_tb;
     run_case("mixed", 40'h62_FFFF_FE00);
     run_case("beats", 40'h63_0000_0040);
     run_case("special", 40'h64_0000_01C0);
+
+    // The model places these blocks in the 512-byte window from a base on its boundary.
+    run_case("odd_ends", 40'h65_0000_0000);
+    run_case("burst_edges", 40'h66_FFFF_FE00);
+    run_case("size_extremes", 40'h68_0000_0A00);
   endtask
 
   task automatic test_desc_backpressure();
