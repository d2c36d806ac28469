// Change detector. Each luma beat carries eight current and eight reference
// pixels; their absolute differences are summed per beat and accumulated over
// the tile window, and the tile is marked changed when the sum is above the
// threshold. The open mask word is kept in a register and written whole to the
// mask memory after every tile, since the macro has no bit write mask.
module sce_change_detect (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         luma_tvalid,
    output wire         luma_tready,
    input  wire [127:0] luma_tdata,
    input  wire         luma_tlast,

    input  wire         frame_start,
    input  wire [6:0]   cfg_columns,
    input  wire [6:0]   cfg_rows,
    input  wire [15:0]  cfg_threshold,

    output reg          mask_write,
    output wire [7:0]   mask_write_addr,
    output wire [31:0]  mask_write_data,
    output reg  [13:0]  tiles_detected,
    output reg          luma_error
);

    // Port and window position
    reg       ready_reg;
    reg [4:0] beat_count;
    reg       discarding;
    reg [6:0] port_column;
    reg [6:0] port_row;

    assign luma_tready = ready_reg & rst_n;

    wire accept = luma_tvalid & luma_tready;
    wire window_end = accept & luma_tlast;
    wire last_tile = (port_column + 7'd1 == cfg_columns) & (port_row + 7'd1 == cfg_rows);

    always @(posedge clk)
        if (!rst_n)
            ready_reg <= 1'b0;
        else if (frame_start)
            ready_reg <= 1'b1;
        else if (window_end & last_tile)
            ready_reg <= 1'b0;

    // Beats past 32 without luma_tlast are discarded up to the next one
    always @(posedge clk)
        if (frame_start | window_end) begin
            beat_count <= 5'd0;
            discarding <= 1'b0;
        end
        else if (accept) begin
            beat_count <= beat_count + 5'd1;
            discarding <= discarding | (beat_count == 5'd31);
        end

    wire position_clk;

    sce_clock_gate position_gate (
        .clk(clk),
        .enable(frame_start | window_end),
        .test_enable(scan_en),
        .gated_clk(position_clk)
    );

    always @(posedge position_clk)
        if (frame_start) begin
            port_column <= 7'd0;
            port_row <= 7'd0;
        end
        else if (port_column + 7'd1 == cfg_columns) begin
            port_column <= 7'd0;
            port_row <= port_row + 7'd1;
        end
        else begin
            port_column <= port_column + 7'd1;
        end

    // Input register slice
    reg         beat_valid;
    reg [127:0] beat_data;
    reg         beat_counted;
    reg         beat_first;
    reg         beat_end;
    reg         beat_error;

    always @(posedge clk) begin
        beat_data <= luma_tdata;
        beat_counted <= !discarding;
        beat_first <= !discarding & (beat_count == 5'd0);
        beat_end <= luma_tlast;
        beat_error <= discarding | (beat_count != 5'd31);
    end

    always @(posedge clk)
        if (!rst_n)
            beat_valid <= 1'b0;
        else
            beat_valid <= accept;

    // Absolute differences
    wire [63:0] difference;
    reg         difference_valid;
    reg         difference_counted;
    reg         difference_first;
    reg         difference_end;
    reg         difference_error;

    genvar pixel;

    generate
        for (pixel = 0; pixel < 8; pixel = pixel + 1) begin : pixel_difference
            wire [8:0] forward = {1'b0, beat_data[8*pixel +: 8]} - {1'b0, beat_data[64 + 8*pixel +: 8]};
            reg  [7:0] magnitude;

            always @(posedge clk)
                magnitude <= forward[8] ? (8'd0 - forward[7:0]) : forward[7:0];

            assign difference[8*pixel +: 8] = magnitude;
        end
    endgenerate

    always @(posedge clk) begin
        difference_counted <= beat_counted;
        difference_first <= beat_first;
        difference_end <= beat_end;
        difference_error <= beat_error;
    end

    always @(posedge clk)
        if (!rst_n)
            difference_valid <= 1'b0;
        else
            difference_valid <= beat_valid;

    // Beat sum
    wire [8:0]  pair_sum_0 = {1'b0, difference[7:0]} + {1'b0, difference[15:8]};
    wire [8:0]  pair_sum_1 = {1'b0, difference[23:16]} + {1'b0, difference[31:24]};
    wire [8:0]  pair_sum_2 = {1'b0, difference[39:32]} + {1'b0, difference[47:40]};
    wire [8:0]  pair_sum_3 = {1'b0, difference[55:48]} + {1'b0, difference[63:56]};
    wire [10:0] quad_sum_0 = {1'b0, pair_sum_0} + {1'b0, pair_sum_1};
    wire [10:0] quad_sum_1 = {1'b0, pair_sum_2} + {1'b0, pair_sum_3};
    reg  [10:0] beat_sum;
    reg         sum_valid;
    reg         sum_counted;
    reg         sum_first;
    reg         sum_end;
    reg         sum_error;

    always @(posedge clk) begin
        beat_sum <= quad_sum_0 + quad_sum_1;
        sum_counted <= difference_counted;
        sum_first <= difference_first;
        sum_end <= difference_end;
        sum_error <= difference_error;
    end

    always @(posedge clk)
        if (!rst_n)
            sum_valid <= 1'b0;
        else
            sum_valid <= difference_valid;

    // Tile SAD
    // 256 differences of at most 255 fit in 16 bits
    wire        sad_clk;
    reg  [15:0] sad;
    reg         tile_end;
    reg         tile_error;

    sce_clock_gate sad_gate (
        .clk(clk),
        .enable(sum_valid & sum_counted),
        .test_enable(scan_en),
        .gated_clk(sad_clk)
    );

    always @(posedge sad_clk)
        sad <= (sum_first ? 16'd0 : sad) + {5'd0, beat_sum};

    always @(posedge clk)
        tile_error <= sum_error;

    always @(posedge clk)
        if (!rst_n)
            tile_end <= 1'b0;
        else
            tile_end <= sum_valid & sum_end;

    // Open mask word
    // The word restarts at its bit 0, so stale bits of the previous word
    // never reach the macro.
    wire        word_clk;
    reg  [31:0] open_word;
    reg  [12:0] tile_index;
    wire        changed = sad > cfg_threshold;
    wire [31:0] kept_bits = (tile_index[4:0] == 5'd0) ? 32'd0 : open_word;

    sce_clock_gate word_gate (
        .clk(clk),
        .enable(tile_end | frame_start),
        .test_enable(scan_en),
        .gated_clk(word_clk)
    );

    always @(posedge word_clk)
        if (frame_start) begin
            tile_index <= 13'd0;
        end
        else begin
            open_word <= kept_bits | ({31'd0, changed} << tile_index[4:0]);
            tile_index <= tile_index + 13'd1;
        end

    always @(posedge clk)
        if (!rst_n) begin
            mask_write <= 1'b0;
            luma_error <= 1'b0;
        end
        else begin
            mask_write <= tile_end;
            luma_error <= tile_end & tile_error;
        end

    // Mask write and tile count
    wire count_clk;

    sce_clock_gate count_gate (
        .clk(clk),
        .enable(mask_write | frame_start),
        .test_enable(scan_en),
        .gated_clk(count_clk)
    );

    always @(posedge count_clk)
        if (frame_start)
            tiles_detected <= 14'd0;
        else
            tiles_detected <= tiles_detected + 14'd1;

    assign mask_write_addr = tiles_detected[12:5];
    assign mask_write_data = open_word;

endmodule
