// Core side of the register-file crossings. START and weight-write requests
// arrive as 4-phase handshakes through flop synchronizers, and the held
// register values are copied only in the cycle the synchronized request is
// taken. Status goes back to pclk as plain levels (acknowledges, busy, in reset,
// error) and as one done toggle, all launched from flops of this module.
module sce_config_sync (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         start_request,
    input  wire         weight_request,
    input  wire [6:0]   staged_columns,
    input  wire [6:0]   staged_rows,
    input  wire [15:0]  staged_threshold,
    input  wire [17:0]  staged_shift,
    input  wire [767:0] staged_bias,
    input  wire [383:0] staged_scale,
    input  wire [5:0]   staged_weight_addr,
    input  wire [255:0] staged_weight_data,

    output reg          frame_start,
    output reg  [6:0]   cfg_columns,
    output reg  [6:0]   cfg_rows,
    output reg  [15:0]  cfg_threshold,
    output reg  [17:0]  cfg_shift,
    output reg  [767:0] cfg_bias,
    output reg  [383:0] cfg_scale,
    output reg          weight_write,
    output reg  [5:0]   weight_addr,
    output reg  [255:0] weight_data,

    input  wire         frame_done,
    input  wire         luma_error,
    input  wire         tile_error,

    output reg          start_ack,
    output reg          weight_ack,
    output reg          core_busy,
    output reg          core_in_reset,
    output reg          done_toggle,
    output reg          luma_error_level,
    output reg          tile_error_level
);

    // Request synchronizers
    wire start_seen;
    wire weight_seen;

    sce_sync start_request_sync (
        .clk(clk),
        .data_in(start_request),
        .data_out(start_seen)
    );

    sce_sync weight_request_sync (
        .clk(clk),
        .data_in(weight_request),
        .data_out(weight_seen)
    );

    // Handshake receivers
    // A request is taken only after it has been seen low since the last one
    // or since reset, so a request left high across a core reset never starts
    // a frame or writes a word.
    reg  start_armed;
    reg  weight_armed;
    wire take_start = start_seen & start_armed;
    wire take_weight = weight_seen & weight_armed;

    always @(posedge clk)
        if (!rst_n) begin
            start_armed <= 1'b0;
            start_ack <= 1'b0;
            weight_armed <= 1'b0;
            weight_ack <= 1'b0;
        end
        else begin
            start_armed <= !start_seen;
            start_ack <= start_seen & (start_ack | start_armed);
            weight_armed <= !weight_seen;
            weight_ack <= weight_seen & (weight_ack | weight_armed);
        end

    // Configuration copy
    wire copy_clk;

    sce_clock_gate copy_gate (
        .clk(clk),
        .enable(take_start),
        .test_enable(scan_en),
        .gated_clk(copy_clk)
    );

    always @(posedge copy_clk) begin
        cfg_columns <= staged_columns;
        cfg_rows <= staged_rows;
        cfg_threshold <= staged_threshold;
        cfg_shift <= staged_shift;
        cfg_bias <= staged_bias;
        cfg_scale <= staged_scale;
    end

    // Weight word copy
    wire weight_clk;

    sce_clock_gate weight_gate (
        .clk(clk),
        .enable(take_weight),
        .test_enable(scan_en),
        .gated_clk(weight_clk)
    );

    always @(posedge weight_clk) begin
        weight_addr <= staged_weight_addr;
        weight_data <= staged_weight_data;
    end

    // Frame and weight write pulses
    always @(posedge clk)
        if (!rst_n) begin
            frame_start <= 1'b0;
            weight_write <= 1'b0;
            core_busy <= 1'b0;
        end
        else begin
            frame_start <= take_start;
            weight_write <= take_weight & !core_busy;
            core_busy <= take_start | (core_busy & !frame_done);
        end

    // Events back to pclk
    always @(posedge clk)
        if (!rst_n) begin
            done_toggle <= 1'b0;
            luma_error_level <= 1'b0;
            tile_error_level <= 1'b0;
        end
        else begin
            done_toggle <= done_toggle ^ frame_done;
            luma_error_level <= luma_error | (luma_error_level & !frame_start);
            tile_error_level <= tile_error | (tile_error_level & !frame_start);
        end

    // The register file sees a core reset through this flop
    always @(posedge clk)
        core_in_reset <= !rst_n;

endmodule
