// AHB-Lite slave and register file on the fabric clock.
module ahb_registers #(
    parameter LANES = 8
) (
    input  wire        hclk,
    input  wire        hresetn,

    // AHB-Lite slave
    input  wire        hsel,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [11:0] haddr,           // word accesses only, so bits 1 and 0 are not decoded
    input  wire [1:0]  htrans,          // NONSEQ and SEQ are treated alike
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire        hwrite,
    input  wire [2:0]  hsize,
    input  wire [31:0] hwdata,
    input  wire        hready,
    output reg         hreadyout,
    output reg  [31:0] hrdata,
    output reg         hresp,

    // configuration
    output reg         ctrl_enable,
    output reg  [39:6] base,
    output reg  [39:6] limit,
    output reg  [3:0]  awcache,
    output reg  [2:0]  awprot,

    // status from the core
    input  wire        status_busy,
    input  wire        status_full,
    input  wire        status_core_enabled,
    input  wire        status_core_in_reset,
    input  wire [39:0] status_write_pointer,
    input  wire [31:0] status_block_count,
    input  wire [31:0] status_byte_count,
    input  wire        axi_error_set,
    input  wire        stream_error_set
);

    localparam [3:0] ID                 = 4'h0;
    localparam [3:0] CTRL               = 4'h1;
    localparam [3:0] STATUS             = 4'h2;
    localparam [3:0] BASE_LOW           = 4'h3;
    localparam [3:0] BASE_HIGH          = 4'h4;
    localparam [3:0] LIMIT_LOW          = 4'h5;
    localparam [3:0] LIMIT_HIGH         = 4'h6;
    localparam [3:0] AXI_ATTRIBUTES     = 4'h7;
    localparam [3:0] WRITE_POINTER_LOW  = 4'h8;
    localparam [3:0] WRITE_POINTER_HIGH = 4'h9;
    localparam [3:0] BLOCK_COUNT        = 4'hA;
    localparam [3:0] BYTE_COUNT         = 4'hB;

    localparam [7:0] VERSION = 8'd1;
    localparam [7:0] LANE_COUNT = LANES;

    reg        write_pending;       // data phase of an accepted write
    reg  [3:0] write_index;
    reg        axi_error;
    reg        stream_error;

    // DATA PHASE WRITE

    wire       write_ctrl = write_pending & (write_index == CTRL);
    wire       write_status = write_pending & (write_index == STATUS);
    wire       write_base_low = write_pending & (write_index == BASE_LOW);
    wire       write_base_high = write_pending & (write_index == BASE_HIGH);
    wire       write_limit_low = write_pending & (write_index == LIMIT_LOW);
    wire       write_limit_high = write_pending & (write_index == LIMIT_HIGH);
    wire       write_attributes = write_pending & (write_index == AXI_ATTRIBUTES);

    // NEXT VALUES

    wire        ctrl_enable_next = write_ctrl ? hwdata[0] : ctrl_enable;
    wire [39:6] base_next = {write_base_high ? hwdata[7:0] : base[39:32], write_base_low ? hwdata[31:6] : base[31:6]};
    wire [39:6] limit_next = {write_limit_high ? hwdata[7:0] : limit[39:32], write_limit_low ? hwdata[31:6] : limit[31:6]};
    wire [3:0]  awcache_next = write_attributes ? hwdata[3:0] : awcache;
    wire [2:0]  awprot_next = write_attributes ? hwdata[6:4] : awprot;

    // An event in the cycle of the clear wins, so the bit stays set.
    wire        axi_error_next = (axi_error & ~(write_status & hwdata[2])) | axi_error_set;
    wire        stream_error_next = (stream_error & ~(write_status & hwdata[3])) | stream_error_set;

    always @(posedge hclk) begin
        if (~hresetn) begin
            ctrl_enable <= 1'b0;
            axi_error <= 1'b0;
            stream_error <= 1'b0;
        end else begin
            ctrl_enable <= ctrl_enable_next;
            axi_error <= axi_error_next;
            stream_error <= stream_error_next;
        end
    end

    // CONFIGURATION

    // The core copies BASE, LIMIT and AXI_ATTRIBUTES at the third core edge
    // after ENABLE rises, so a fabric reset clears them only once ENABLE has
    // been 0 for two fabric cycles: in a fabric cycle with ENABLE 1, or in the
    // one after it, the clear waits in clear_pending. Writes are locked for
    // 32 cycles after a reset, so none comes between.
    reg         enable_was_set;     // ENABLE in the previous cycle
    reg         clear_pending;

    wire        clear_request = ~hresetn | clear_pending;
    wire        clear_configuration = clear_request & ~ctrl_enable & ~enable_was_set;

    always @(posedge hclk) begin
        enable_was_set <= ctrl_enable;
        clear_pending <= clear_request & ~clear_configuration;
    end

    always @(posedge hclk) begin
        if (clear_configuration) begin
            base <= 34'd0;
            limit <= 34'd0;
            awcache <= 4'd0;
            awprot <= 3'd0;
        end else if (hresetn) begin
            base <= base_next;
            limit <= limit_next;
            awcache <= awcache_next;
            awprot <= awprot_next;
        end
    end

    // CONFIGURATION LOCK
    // CORE_ENABLED is a snapshot that lags the core, so it can still read 0
    // after a short enable pulse that the core has taken. A configuration
    // write is therefore taken only from the 32nd cycle after ENABLE was last
    // 1, when the count below saturates at 31. A fabric reset restarts the
    // count, since the snapshot it clears can lag a core that still runs.
    reg  [4:0]  disabled_cycles;    // cycles since ENABLE was last 1 or since reset, saturating

    wire        enable_settled = &disabled_cycles;

    always @(posedge hclk) begin
        if (~hresetn | ctrl_enable) begin
            disabled_cycles <= 5'd0;
        end else if (~enable_settled) begin
            disabled_cycles <= disabled_cycles + 5'd1;
        end
    end

    // ADDRESS PHASE

    wire        access = hsel & hready & htrans[1];
    wire        in_window = haddr[11:6] == 6'd0;
    wire [3:0]  index = haddr[5:2];

    wire        configuration = in_window & ((index == BASE_LOW) | (index == BASE_HIGH) | (index == LIMIT_LOW) | (index == LIMIT_HIGH) | (index == AXI_ATTRIBUTES));
    // ENABLE as it is now and as it will be after the transfer in its data
    // phase both lock, so a write in the last cycle of an enable pulse is refused.
    wire        locked = ctrl_enable | ctrl_enable_next | status_core_enabled | ~enable_settled;
    wire        size_error = hsize != 3'b010;
    wire        access_error = access & (size_error | (hwrite & configuration & locked));

    always @(posedge hclk) begin
        if (~hresetn) begin
            write_pending <= 1'b0;
            write_index <= 4'd0;
        end else begin
            write_pending <= access & hwrite & ~access_error & in_window;
            if (access) begin
                write_index <= index;
            end
        end
    end

    // READ DATA

    reg  [31:0] read_value;

    always @(*) begin
        read_value = 32'd0;
        if (in_window) begin
            case (index)
                ID:                 read_value = {16'd0, LANE_COUNT, VERSION};
                CTRL:               read_value = {31'd0, ctrl_enable_next};
                STATUS:             read_value = {26'd0, status_core_in_reset, status_core_enabled, stream_error_next, axi_error_next, status_full, status_busy};
                BASE_LOW:           read_value = {base_next[31:6], 6'd0};
                BASE_HIGH:          read_value = {24'd0, base_next[39:32]};
                LIMIT_LOW:          read_value = {limit_next[31:6], 6'd0};
                LIMIT_HIGH:         read_value = {24'd0, limit_next[39:32]};
                AXI_ATTRIBUTES:     read_value = {25'd0, awprot_next, awcache_next};
                WRITE_POINTER_LOW:  read_value = status_write_pointer[31:0];
                WRITE_POINTER_HIGH: read_value = {24'd0, status_write_pointer[39:32]};
                BLOCK_COUNT:        read_value = status_block_count;
                BYTE_COUNT:         read_value = status_byte_count;
                default:            read_value = 32'd0;
            endcase
        end
    end

    always @(posedge hclk) begin
        if (~hresetn) begin
            hrdata <= 32'd0;
        end else if (access & ~hwrite & ~access_error) begin
            hrdata <= read_value;
        end
    end

    // RESPONSE

    // HREADYOUT is high in reset, as AHB-Lite requires of every slave. An
    // error takes two cycles, the first with HREADYOUT low.
    always @(posedge hclk) begin
        if (~hresetn) begin
            hreadyout <= 1'b1;
            hresp <= 1'b0;
        end else if (hresp & ~hreadyout) begin
            hreadyout <= 1'b1;
            hresp <= 1'b1;
        end else begin
            hreadyout <= ~access_error;
            hresp <= access_error;
        end
    end

endmodule
