// Status snapshot and error events from the core domain to the fabric domain.
module status_crossing (
    // core domain
    input  wire        clk,
    input  wire        reset,
    input  wire        core_busy,
    input  wire        core_full,
    input  wire        core_active,
    input  wire [39:0] core_write_pointer,
    input  wire [31:0] core_block_count,
    input  wire [31:0] core_byte_count,
    input  wire        axi_error_event,
    input  wire        stream_error_event,

    // fabric domain
    input  wire        hclk,
    input  wire        hresetn,
    input  wire        rst_n,
    output reg         status_busy,
    output reg         status_full,
    output reg         status_core_enabled,
    output wire        status_core_in_reset,
    output reg  [39:0] status_write_pointer,
    output reg  [31:0] status_block_count,
    output reg  [31:0] status_byte_count,
    output wire        axi_error_set,
    output wire        stream_error_set
);

    reg          snapshot_acknowledge;
    reg  [1:0]   error_acknowledge;

    // CORE SIDE SNAPSHOT

    // The snapshot is loaded only while the request and its returned
    // acknowledge are both low, so it is still whenever the fabric side
    // copies it. A core reset clears the request, which the fabric can still
    // see high and copy up to three fabric cycles later, so neither reset
    // changes the snapshot, and it is loaded again only from the 15th core
    // cycle after a core reset, by which time the acknowledge of such a copy
    // has returned.
    reg  [106:0] snapshot;
    reg          snapshot_request;
    reg  [3:0]   reset_cycles;      // core cycles since the core reset, saturating
    wire         snapshot_acknowledge_sync;
    wire [1:0]   error_acknowledge_sync;

    wire         reset_settled = &reset_cycles;
    wire         snapshot_load = reset_settled & ~snapshot_request & ~snapshot_acknowledge_sync;

    always @(posedge clk) begin
        if (reset) begin
            reset_cycles <= 4'd0;
        end else if (~reset_settled) begin
            reset_cycles <= reset_cycles + 4'd1;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            snapshot_request <= 1'b0;
        end else begin
            snapshot_request <= snapshot_load | (snapshot_request & ~snapshot_acknowledge_sync);
        end
        if (~reset & snapshot_load) begin
            snapshot <= {core_busy, core_full, core_active, core_write_pointer, core_block_count, core_byte_count};
        end
    end

    // CORE SIDE ERROR EVENTS

    // An error waits in error_pending until its request can rise. Errors that
    // arrive while a request is up are kept for one further request, because
    // the fabric may already have taken the first one.
    reg  [1:0]   error_pending;
    reg  [1:0]   error_request;

    wire [1:0]   error_event = {stream_error_event, axi_error_event};
    wire [1:0]   error_raise = (error_pending | error_event) & ~error_request & ~error_acknowledge_sync;

    always @(posedge clk) begin
        if (reset) begin
            error_pending <= 2'd0;
            error_request <= 2'd0;
        end else begin
            error_pending <= (error_pending | error_event) & ~error_raise;
            error_request <= error_raise | (error_request & ~error_acknowledge_sync);
        end
    end

    sync_cell #(
        .WIDTH (3)
    ) acknowledge_stages (
        .clk      (clk),
        .data_in  ({error_acknowledge, snapshot_acknowledge}),
        .data_out ({error_acknowledge_sync, snapshot_acknowledge_sync})
    );

    // FABRIC SIDE

    wire         snapshot_request_sync;
    wire [1:0]   error_request_sync;
    wire         rst_n_sync;
    reg  [1:0]   error_seen;

    sync_cell #(
        .WIDTH (4)
    ) request_stages (
        .clk      (hclk),
        .data_in  ({rst_n, error_request, snapshot_request}),
        .data_out ({rst_n_sync, error_request_sync, snapshot_request_sync})
    );

    assign status_core_in_reset = ~rst_n_sync;

    // The acknowledge follows the synchronized request in reset too, so the
    // fabric copies only a request that rises after the reset, and a fabric
    // reset never returns an acknowledge that the core has not earned.
    always @(posedge hclk) begin
        snapshot_acknowledge <= snapshot_request_sync;
    end

    always @(posedge hclk) begin
        if (~hresetn) begin
            status_busy <= 1'b0;
            status_full <= 1'b0;
            status_core_enabled <= 1'b0;
            status_write_pointer <= 40'd0;
            status_block_count <= 32'd0;
            status_byte_count <= 32'd0;
        end else begin
            if (snapshot_request_sync & ~snapshot_acknowledge) begin
                {status_busy, status_full, status_core_enabled, status_write_pointer, status_block_count, status_byte_count} <= snapshot;
            end
        end
    end

    // A request that is already high when the fabric reset ends is taken as
    // seen, so the reset itself creates no event.
    always @(posedge hclk) begin
        if (~hresetn) begin
            error_acknowledge <= 2'd0;
            error_seen <= error_request_sync;
        end else begin
            error_acknowledge <= error_request_sync;
            error_seen <= error_request_sync;
        end
    end

    assign axi_error_set = error_request_sync[0] & ~error_seen[0];
    assign stream_error_set = error_request_sync[1] & ~error_seen[1];

endmodule
