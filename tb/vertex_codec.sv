package vertex_codec;

  function automatic bit [31:0] order_map(bit [31:0] x);
    return x[31] ? ~x : (x ^ 32'h8000_0000);
  endfunction

  function automatic bit [31:0] order_unmap(bit [31:0] u);
    return u[31] ? (u ^ 32'h8000_0000) : ~u;
  endfunction

  function automatic int bit_length(bit [31:0] r);
    for (int i = 31; i >= 0; i--)
      if (r[i]) return i + 1;
    return 0;
  endfunction

  function automatic bit [31:0] zigzag(bit [31:0] d);
    return (d << 1) ^ (d[31] ? 32'hFFFF_FFFF : 32'h0);
  endfunction

  function automatic bit [31:0] unzigzag(bit [31:0] z);
    return (z >> 1) ^ (z[0] ? 32'hFFFF_FFFF : 32'h0);
  endfunction

  function automatic bit [31:0] read_bits(ref bit [255:0] image [$], input int position, input int count);
    bit [31:0] value = '0;
    for (int i = 0; i < count; i++) begin
      int at = position + i;
      value[i] = image[at / 256][at % 256];
    end
    return value;
  endfunction

  class coded_block;
    int serial;
    int epoch;
    int beats;                          // beats per vertex less one
    int vertices;
    bit end_of_draw;
    bit [31:0] value [16][32];

    // reference coding
    bit [255:0] words [$];              // padding word included
    int coded_bits;
    int wide_planes;
    bit plane_predictor [32];
    int plane_length [32];
    bit plane_shared [32];
    bit [31:0] plane_base [32];

    // write progress seen at the AXI port
    longint address;
    bit address_valid;
    int bursts;
    int responses;
    bit issue_complete;
    bit error;
    longint last_response_cycle;

    function new(int serial, int epoch, int beats);
      this.serial = serial;
      this.epoch = epoch;
      this.beats = beats;
      vertices = 0;
      end_of_draw = 0;
      coded_bits = 0;
      wide_planes = 0;
      address = 0;
      address_valid = 0;
      bursts = 0;
      responses = 0;
      issue_complete = 0;
      error = 0;
      last_response_cycle = 0;
      foreach (value[v, p]) value[v][p] = '0;
    endfunction

    function int planes();
      return 8 * (beats + 1);
    endfunction

    function int size_units();
      return words.size() / 2;
    endfunction

    function longint bytes();
      return 32 * words.size();
    endfunction

    // Absent vertices of a short block repeat the last present one. The stream is built in a local queue, since
    // the simulator (Verilator 5.046) loses member stores made ahead of a call to a method that updates them.
    function void encode();
      bit stream [$];
      int widest = 0;
      words.delete();
      for (int v = vertices; v < 16; v++)
        for (int p = 0; p < 32; p++)
          value[v][p] = value[vertices - 1][p];

      for (int p = 0; p < planes(); p++) begin
        bit [31:0] u [16];
        bit [31:0] minimum;
        bit [31:0] maximum;
        bit [31:0] residual [16];
        int length0;
        int length1;
        bit shared;
        bit predictor;
        int length;
        bit [39:0] header;

        for (int v = 0; v < 16; v++) u[v] = order_map(value[v][p]);
        minimum = u[0];
        maximum = u[0];
        shared = 1;
        for (int v = 1; v < vertices; v++) begin
          if (u[v] < minimum) minimum = u[v];
          if (u[v] > maximum) maximum = u[v];
          if (value[v][p][31:23] != value[0][p][31:23]) shared = 0;
        end
        length0 = bit_length(maximum - minimum);
        length1 = 0;
        for (int v = 1; v < 16; v++) begin
          int length_here = bit_length(zigzag(u[v] - u[v - 1]));
          if (length_here > length1) length1 = length_here;
        end
        predictor = length1 < length0;
        length = predictor ? length1 : length0;
        for (int v = 0; v < 16; v++)
          residual[v] = predictor ? (v == 0 ? 32'h0 : zigzag(u[v] - u[v - 1])) : u[v] - minimum;

        plane_predictor[p] = predictor;
        plane_length[p] = length;
        plane_shared[p] = shared;
        plane_base[p] = predictor ? u[0] : minimum;
        if (length > 29) widest++;

        header = {plane_base[p], shared, 6'(length), predictor};
        for (int i = 0; i < 40; i++) stream.push_back(header[i]);
        for (int v = 0; v < 16; v++)
          for (int i = 0; i < length; i++) stream.push_back(residual[v][i]);
      end

      for (int first = 0; first < stream.size(); first += 256) begin
        bit [255:0] word;
        word = '0;
        for (int i = 0; i < 256 && first + i < stream.size(); i++) word[i] = stream[first + i];
        words.push_back(word);
      end
      if (words.size() % 2 == 1) words.push_back('0);
      coded_bits = stream.size();
      wide_planes = widest;
    endfunction

    // Independent decode of a written image. Returns an empty string when it matches.
    function string check_image(bit [255:0] image [$]);
      int position = 0;
      int total = 256 * image.size();
      int used_words;

      for (int p = 0; p < planes(); p++) begin
        bit [39:0] header;
        bit predictor;
        int length;
        bit shared;
        bit [31:0] base;
        bit [31:0] residual [16];
        bit [31:0] u [16];

        if (position + 40 > total)
          return $sformatf("plane %0d header lies past the %0d written words", p, image.size());
        header[31:0] = read_bits(image, position, 32);
        header[39:32] = 8'(read_bits(image, position + 32, 8));
        position += 40;
        predictor = header[0];
        length = int'(header[6:1]);
        shared = header[7];
        base = header[39:8];
        if (length > 32)
          return $sformatf("plane %0d header gives bit length %0d", p, length);
        if (position + 16 * length > total)
          return $sformatf("plane %0d residuals run past the %0d written words", p, image.size());
        for (int v = 0; v < 16; v++) begin
          residual[v] = read_bits(image, position, length);
          position += length;
        end

        if (predictor) begin
          if (residual[0] != 0)
            return $sformatf("plane %0d uses the previous-vertex predictor with residual 0 = %h", p, residual[0]);
          u[0] = base;
          for (int v = 1; v < 16; v++) u[v] = u[v - 1] + unzigzag(residual[v]);
        end else begin
          for (int v = 0; v < 16; v++) u[v] = base + residual[v];
        end

        for (int v = 0; v < vertices; v++)
          if (order_unmap(u[v]) != value[v][p])
            return $sformatf("plane %0d vertex %0d decodes to %h, sent %h (header %h)",
                             p, v, order_unmap(u[v]), value[v][p], header);

        if (predictor != plane_predictor[p] || length != plane_length[p] ||
            shared != plane_shared[p] || base != plane_base[p])
          return $sformatf("plane %0d decodes correctly but its header is predictor %0d length %0d shared %0d base %h, expected %0d %0d %0d %h",
                           p, predictor, length, shared, base,
                           plane_predictor[p], plane_length[p], plane_shared[p], plane_base[p]);
      end

      used_words = (position + 255) / 256;
      used_words += used_words % 2;
      if (image.size() != used_words)
        return $sformatf("block holds %0d words, its %0d coded bits need %0d with padding",
                         image.size(), position, used_words);
      for (int at = position; at < total; at++)
        if (image[at / 256][at % 256])
          return $sformatf("fill bit %0d after the last plane is set", at);
      foreach (image[i])
        if (image[i] != words[i])
          return $sformatf("word %0d is %h, expected %h", i, image[i], words[i]);
      return "";
    endfunction

    function int planes_not_of_length(int bits);
      int count = 0;
      for (int p = 0; p < planes(); p++)
        if (plane_length[p] != bits) count++;
      return count;
    endfunction
  endclass

  typedef struct {
    bit [255:0] data;
    bit [1:0] beats;
    bit last;
    int gap;
  } stream_beat;

  localparam int KIND_NARROW = 0;
  localparam int KIND_MIXED = 1;
  localparam int KIND_WILD = 2;
  localparam int KIND_SPAN29 = 3;                   // every plane of a full block codes to 29 bits

  localparam int STYLE_CONSTANT = 0;
  localparam int STYLE_MANTISSA = 1;
  localparam int STYLE_SMOOTH = 2;
  localparam int STYLE_SPAN29 = 3;
  localparam int STYLE_TINY = 4;
  localparam int STYLE_CROSSING = 5;
  localparam int STYLE_RANDOM = 6;
  localparam int STYLE_SPECIAL = 7;

  // Builds draws beat by beat, with the coded size of each block for planning.
  class draw_builder;
    stream_beat beats [$];
    int sizes [$];                      // coded size of each block in 64-byte units
    int wide [$];                       // planes wider than 29 bits in each block
    bit [31:0] plane [16];
    bit [31:0] special_values [12];

    function new();
      special_values = '{32'h0000_0000, 32'h8000_0000, 32'h7F80_0000, 32'hFF80_0000,
                         32'h7FC0_0000, 32'hFFC0_0001, 32'h0000_0001, 32'h807F_FFFF,
                         32'h7F7F_FFFF, 32'hFF7F_FFFF, 32'h3F80_0000, 32'hFFFF_FFFF};
    endfunction

    function void clear();
      beats.delete();
      sizes.delete();
      wide.delete();
    endfunction

    function bit [31:0] random_float();
      return {1'($urandom), 8'(100 + $urandom_range(60)), 23'($urandom)};
    endfunction

    function void make_plane(int style);
      bit [31:0] x;
      bit [31:0] u;
      int first;
      int second;
      int step_bits;
      case (style)
        STYLE_CONSTANT: begin
          x = random_float();
          for (int v = 0; v < 16; v++) plane[v] = x;
        end
        STYLE_MANTISSA: begin
          x = random_float();
          for (int v = 0; v < 16; v++) plane[v] = {x[31:23], 23'($urandom)};
        end
        STYLE_SMOOTH: begin
          u = 32'hC000_0000 + ($urandom & 32'h0FFF_FFFF);
          step_bits = 4 + $urandom_range(16);
          for (int v = 0; v < 16; v++) begin
            plane[v] = order_unmap(u);
            u = u + 32'($urandom_range((1 << step_bits) - 1)) - 32'(1 << (step_bits - 1));
          end
        end
        STYLE_SPAN29: begin
          // range of exactly 2^29 - 1, the widest plane that keeps the full block rate
          u = 32'hA000_0000 + ($urandom & 32'h0FFF_FFC0);
          first = $urandom_range(15);
          second = (first + 1 + $urandom_range(14)) % 16;
          for (int v = 0; v < 16; v++) plane[v] = order_unmap(u + ($urandom & 32'h1FFF_FFFF));
          plane[first] = order_unmap(u);
          plane[second] = order_unmap(u + 32'h1FFF_FFFF);
        end
        STYLE_TINY: begin
          u = 32'hBF80_0000 + 32'($urandom_range(1000));
          for (int v = 0; v < 16; v++) plane[v] = order_unmap(u + 32'($urandom_range(15)));
        end
        STYLE_CROSSING: begin
          for (int v = 0; v < 16; v++) plane[v] = {1'($urandom), 8'(118 + $urandom_range(14)), 23'($urandom)};
        end
        STYLE_RANDOM: begin
          for (int v = 0; v < 16; v++) plane[v] = $urandom;
        end
        default: begin
          for (int v = 0; v < 16; v++) plane[v] = $urandom_range(3) == 0 ? $urandom : special_values[$urandom_range(11)];
        end
      endcase
    endfunction

    function int narrow_style();
      int roll = $urandom_range(99);
      if (roll < 15) return STYLE_CONSTANT;
      if (roll < 45) return STYLE_MANTISSA;
      if (roll < 70) return STYLE_SMOOTH;
      if (roll < 85) return STYLE_SPAN29;
      return STYLE_TINY;
    endfunction

    function int choose_style(int kind, int index);
      int roll;
      if (kind == KIND_NARROW) return narrow_style();
      if (kind == KIND_SPAN29) return STYLE_SPAN29;
      if (kind == KIND_MIXED) begin
        // position, normal and tangent planes cross zero
        if (index < 3 || (index >= 4 && index < 7) || (index >= 8 && index < 11)) return STYLE_CROSSING;
        if (index == 3 || index == 11) return STYLE_CONSTANT;
        return narrow_style();
      end
      roll = $urandom_range(99);
      if (roll < 12) return STYLE_CONSTANT;
      if (roll < 24) return STYLE_MANTISSA;
      if (roll < 36) return STYLE_SMOOTH;
      if (roll < 48) return STYLE_SPAN29;
      if (roll < 58) return STYLE_TINY;
      if (roll < 72) return STYLE_CROSSING;
      if (roll < 88) return STYLE_RANDOM;
      return STYLE_SPECIAL;
    endfunction

    // Appends one draw. A pause of 8 to 48 cycles goes before a beat of vertex 15 at pause_percent.
    function void add(int vertices, int beat_count, int kind, int pause_percent);
      int remaining = vertices;
      while (remaining > 0) begin
        int count;
        bit closes_draw;
        coded_block plan;
        count = remaining > 16 ? 16 : remaining;
        closes_draw = count == remaining;
        plan = new(-1, -1, beat_count);
        // A span plane whose previous-vertex steps happen to be short codes below 29 bits, so such a block is drawn again.
        for (int attempt = 0; attempt < 20; attempt++) begin
          for (int p = 0; p < 8 * (beat_count + 1); p++) begin
            make_plane(choose_style(kind, p));
            for (int v = 0; v < 16; v++) plan.value[v][p] = plane[v];
          end
          plan.vertices = count;
          plan.end_of_draw = closes_draw;
          plan.encode();
          if (kind != KIND_SPAN29 || count < 16 || plan.planes_not_of_length(29) == 0) break;
        end
        sizes.push_back(plan.size_units());
        wide.push_back(plan.wide_planes);
        for (int v = 0; v < count; v++)
          for (int k = 0; k <= beat_count; k++) begin
            stream_beat beat;
            for (int i = 0; i < 8; i++) beat.data[32 * i +: 32] = plan.value[v][8 * k + i];
            beat.beats = 2'(beat_count);
            beat.last = closes_draw && v == count - 1 && k == beat_count;
            beat.gap = (v == 15 && pause_percent > 0 && $urandom_range(99) < pause_percent) ? 8 + $urandom_range(40) : 0;
            beats.push_back(beat);
          end
        remaining -= count;
      end
    endfunction
  endclass

endpackage
