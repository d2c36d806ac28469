// Mask dilation and tile scheduler. The scan walks the frame in tile order and
// shifts one column of three mask bits (the rows above, at and below the tile)
// into a 3x3 window per step, so tile (row, column) is decided once column + 1
// is in. Each of the three rows is read as a linear stream of mask bits, with
// one cached mask word per stream that is read again whenever the detector has
// written bits past those the cache holds. Tiles of the dilated mask become
// descriptors in order, each spending one input-buffer credit.
module sce_scheduler (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        frame_start,
    input  wire [6:0]  cfg_columns,
    input  wire [6:0]  cfg_rows,

    input  wire        mask_write,
    input  wire [7:0]  mask_write_addr,
    input  wire [31:0] mask_write_data,
    input  wire [13:0] tiles_detected,

    output wire        desc_valid,
    input  wire        desc_ready,
    output wire [31:0] desc_data,

    output wire        tile_issue,
    output wire [12:0] tile_issue_index,
    output wire [6:0]  tile_issue_row,
    output wire [6:0]  tile_issue_col,
    input  wire        buffer_release,
    input  wire        tile_retired,
    output reg         frame_done
);

    // Scan position
    // shift_column is the column entering the window. It runs from 0 to
    // cfg_columns, where the last step shifts in the zero column right of the
    // frame. The three stream indices are the mask bits of that column in the
    // rows above, at and below, kept apart by cfg_columns.
    reg        scanning;
    reg [6:0]  row;
    reg [6:0]  shift_column;
    reg [13:0] upper_index;
    reg [13:0] middle_index;
    reg [13:0] lower_index;

    wire        column_in_frame = shift_column != cfg_columns;
    wire        upper_exists = row != 7'd0;
    wire        lower_exists = row + 7'd1 != cfg_rows;
    wire [13:0] lead_index = lower_exists ? lower_index : middle_index;
    wire        lead_ready = !column_in_frame | (lead_index < tiles_detected);

    // Stream caches
    wire [2:0]  stream_exists = {lower_exists, 1'b1, upper_exists};
    wire [41:0] stream_index = {lower_index, middle_index, upper_index};
    wire [2:0]  stream_bit;
    wire [2:0]  stream_available;
    wire [31:0] mask_read_data;
    reg         load_pending;
    reg  [2:0]  load_select;
    wire        step;

    genvar stream;

    generate
        for (stream = 0; stream < 3; stream = stream + 1) begin : stream_cache
            wire [13:0] index = stream_index[14*stream +: 14];
            wire        load = load_pending & load_select[stream];
            wire        word_clk;
            reg  [31:0] word;
            reg  [5:0]  valid_bits;

            sce_clock_gate word_gate (
                .clk(clk),
                .enable(load),
                .test_enable(scan_en),
                .gated_clk(word_clk)
            );

            always @(posedge word_clk)
                word <= mask_read_data;

            // The macro saw no write in the read cycle, so tiles_detected
            // still counts exactly the bits that the word read holds.
            always @(posedge clk)
                if (frame_start | (step & column_in_frame & (index[4:0] == 5'd31)))
                    valid_bits <= 6'd0;
                else if (load)
                    valid_bits <= (tiles_detected[13:5] != index[13:5]) ? 6'd32 : {1'b0, tiles_detected[4:0]};

            assign stream_bit[stream] = stream_exists[stream] & word[index[4:0]];
            assign stream_available[stream] = !stream_exists[stream] | ({1'b0, index[4:0]} < valid_bits);
        end
    endgenerate

    // Mask reads
    // The detector's write has priority, and the read waits for a free cycle.
    wire       need_read = scanning & column_in_frame & lead_ready & !load_pending & !(&stream_available);
    wire       mask_read = need_read & !mask_write;
    wire [2:0] read_select = !stream_available[2] ? 3'b100 : (!stream_available[1] ? 3'b010 : 3'b001);
    wire [7:0] read_addr = read_select[2] ? lower_index[12:5] : (read_select[1] ? middle_index[12:5] : upper_index[12:5]);

    always @(posedge clk)
        if (!rst_n)
            load_pending <= 1'b0;
        else
            load_pending <= mask_read;

    always @(posedge clk)
        if (mask_read)
            load_select <= read_select;

    sce_sram_256x32 mask_mem (
        .clk(clk),
        .ce_in(mask_write | mask_read),
        .we_in(mask_write),
        .addr_in(mask_write ? mask_write_addr : read_addr),
        .wd_in(mask_write_data),
        .rd_out(mask_read_data)
    );

    // Window step
    reg        pending_valid;
    wire       issue;
    reg  [2:0] window_centre;
    reg  [2:0] window_right;
    wire [2:0] new_column = column_in_frame ? stream_bit : 3'b000;
    wire       tile_needed = |{window_centre, window_right, new_column};
    wire       new_pending = step & (shift_column != 7'd0) & tile_needed;

    assign step = scanning & !load_pending & lead_ready & (!column_in_frame | (&stream_available)) & (!pending_valid | issue);

    always @(posedge clk)
        if (frame_start | (step & !column_in_frame)) begin
            window_centre <= 3'b000;
            window_right <= 3'b000;
        end
        else if (step) begin
            window_centre <= window_right;
            window_right <= new_column;
        end

    wire position_clk;

    sce_clock_gate position_gate (
        .clk(clk),
        .enable(frame_start | step),
        .test_enable(scan_en),
        .gated_clk(position_clk)
    );

    always @(posedge position_clk)
        if (frame_start) begin
            row <= 7'd0;
            shift_column <= 7'd0;
        end
        else if (column_in_frame) begin
            shift_column <= shift_column + 7'd1;
        end
        else begin
            row <= row + 7'd1;
            shift_column <= 7'd0;
        end

    wire index_clk;

    sce_clock_gate index_gate (
        .clk(clk),
        .enable(frame_start | (step & column_in_frame)),
        .test_enable(scan_en),
        .gated_clk(index_clk)
    );

    // The upper index starts negative and is not read in row 0
    always @(posedge index_clk)
        if (frame_start) begin
            upper_index <= 14'd0 - {7'd0, cfg_columns};
            middle_index <= 14'd0;
            lower_index <= {7'd0, cfg_columns};
        end
        else begin
            upper_index <= upper_index + 14'd1;
            middle_index <= middle_index + 14'd1;
            lower_index <= lower_index + 14'd1;
        end

    always @(posedge clk)
        if (!rst_n)
            scanning <= 1'b0;
        else if (frame_start)
            scanning <= 1'b1;
        else if (step & !column_in_frame & !lower_exists)
            scanning <= 1'b0;

    // Decided tile
    // At a deciding step the middle index is one past the tile being decided
    wire        pending_clk;
    wire [12:0] decided_index = middle_index[12:0] - 13'd1;
    reg  [12:0] pending_index;
    reg  [6:0]  pending_row;
    reg  [6:0]  pending_column;

    sce_clock_gate pending_gate (
        .clk(clk),
        .enable(new_pending),
        .test_enable(scan_en),
        .gated_clk(pending_clk)
    );

    always @(posedge pending_clk) begin
        pending_index <= decided_index;
        pending_row <= row;
        pending_column <= shift_column - 7'd1;
    end

    always @(posedge clk)
        if (!rst_n)
            pending_valid <= 1'b0;
        else if (new_pending)
            pending_valid <= 1'b1;
        else if (issue)
            pending_valid <= 1'b0;

    // Credits and tiles in flight
    reg [1:0] credits;
    reg [2:0] in_flight;
    reg       desc_valid_reg;

    assign issue = pending_valid & (credits != 2'd0) & !desc_valid_reg;

    always @(posedge clk)
        if (!rst_n)
            credits <= 2'd0;
        else if (frame_start)
            credits <= 2'd2;
        else
            credits <= credits + {1'b0, buffer_release} - {1'b0, issue};

    always @(posedge clk)
        if (!rst_n)
            in_flight <= 3'd0;
        else
            in_flight <= in_flight + {2'd0, issue} - {2'd0, tile_retired};

    // Descriptor port
    reg [12:0] desc_index;
    reg [6:0]  desc_row;
    reg [6:0]  desc_column;

    always @(posedge clk)
        if (!rst_n)
            desc_valid_reg <= 1'b0;
        else if (issue)
            desc_valid_reg <= 1'b1;
        else if (desc_ready)
            desc_valid_reg <= 1'b0;

    always @(posedge clk)
        if (!rst_n) begin
            desc_index <= 13'd0;
            desc_row <= 7'd0;
            desc_column <= 7'd0;
        end
        else if (issue) begin
            desc_index <= pending_index;
            desc_row <= pending_row;
            desc_column <= pending_column;
        end

    assign desc_valid = desc_valid_reg & rst_n;
    assign desc_data = {1'b0, desc_column, 1'b0, desc_row, 3'b000, desc_index};
    assign tile_issue = issue;
    assign tile_issue_index = pending_index;
    assign tile_issue_row = pending_row;
    assign tile_issue_col = pending_column;

    // Frame end
    reg  frame_active;
    wire frame_finished = frame_active & !scanning & !pending_valid & !desc_valid_reg & (in_flight == 3'd0);

    always @(posedge clk)
        if (!rst_n) begin
            frame_active <= 1'b0;
            frame_done <= 1'b0;
        end
        else begin
            frame_active <= frame_start | (frame_active & !frame_finished);
            frame_done <= frame_finished;
        end

endmodule
