// Compute sequencer. For each tile it walks the three layers, every output
// pixel in raster order, every output group and every tap, and issues one
// source pixel read and one weight word read per cycle. The source mux and
// the frame-edge zeroing sit on the read data on its way into the MAC operand
// registers, and the write stage gathers the requantized channels into pixel
// words for L1, L2 or the result FIFO.
module sce_sequencer #(
    parameter LANES = 32
) (
    input  wire                  clk,
    input  wire                  rst_n,
    input  wire                  scan_en,
    input  wire [6:0]            cfg_columns,
    input  wire [6:0]            cfg_rows,
    input  wire                  tile_issue,
    input  wire [12:0]           tile_issue_index,
    input  wire [6:0]            tile_issue_row,
    input  wire [6:0]            tile_issue_col,

    input  wire [1:0]            window_ready,
    output reg                   buffer_release,
    output wire                  release_index,
    output wire                  source_read,
    output wire [1:0]            source_target,
    output wire [8:0]            source_address,
    output wire                  weight_read,
    output wire [5:0]            weight_address,
    input  wire [511:0]          source_data,
    input  wire [255:0]          weight_word,

    output wire                  operand_load,
    output wire                  operand_first,
    output wire [63:0]           operand_pixel,
    output wire [8*LANES-1:0]    operand_weight,

    output wire                  requant_load,
    output wire [2:0]            requant_channel_base,
    output wire [1:0]            requant_layer,
    output wire                  requant_layer_end,
    input  wire                  out_valid,
    input  wire [6:0]            out_value,
    input  wire                  out_pixel_done,
    input  wire [1:0]            out_layer,
    input  wire                  out_layer_done,

    output wire                  layer_write,
    output wire                  layer_write_select,
    output wire [8:0]            layer_write_address,
    output wire [63:0]           layer_write_data,

    input  wire                  result_space,
    output wire                  result_reserve,
    output wire                  result_push,
    output wire                  result_last,
    output wire [12:0]           result_index,
    output wire [55:0]           result_data
);

    localparam GROUP_BITS = (LANES == 32) ? 1 : 2;
    localparam TAG_BITS = GROUP_BITS + 3;
    localparam [GROUP_BITS-1:0] GROUP_FIRST = 0;
    localparam [GROUP_BITS-1:0] GROUP_LAST = {GROUP_BITS{1'b1}};

    // Tile queue
    reg issue_pointer;
    wire queue0_clk;
    wire queue1_clk;
    reg [12:0] queue0_index;
    reg [6:0] queue0_row;
    reg [6:0] queue0_col;
    reg [12:0] queue1_index;
    reg [6:0] queue1_row;
    reg [6:0] queue1_col;

    always @(posedge clk) begin
        if (!rst_n) begin
            issue_pointer <= 1'b0;
        end else if (tile_issue) begin
            issue_pointer <= !issue_pointer;
        end
    end

    sce_clock_gate queue0_gate (
        .clk(clk),
        .enable(tile_issue && !issue_pointer),
        .test_enable(scan_en),
        .gated_clk(queue0_clk)
    );

    always @(posedge queue0_clk) begin
        queue0_index <= tile_issue_index;
        queue0_row <= tile_issue_row;
        queue0_col <= tile_issue_col;
    end

    sce_clock_gate queue1_gate (
        .clk(clk),
        .enable(tile_issue && issue_pointer),
        .test_enable(scan_en),
        .gated_clk(queue1_clk)
    );

    always @(posedge queue1_clk) begin
        queue1_index <= tile_issue_index;
        queue1_row <= tile_issue_row;
        queue1_col <= tile_issue_col;
    end

    // Tile and layer state
    reg next_buffer;
    reg tile_active;
    reg issuing;
    reg waiting;
    reg [1:0] layer;
    wire issue;
    wire layer_last;
    wire layer_written;

    wire tile_start = !tile_active && window_ready[next_buffer];
    wire layer_advance = waiting && layer_written;
    wire layer_begin = tile_start || layer_advance;

    always @(posedge clk) begin
        if (!rst_n) begin
            tile_active <= 1'b0;
            issuing <= 1'b0;
            waiting <= 1'b0;
            layer <= 2'd0;
        end else if (tile_start) begin
            tile_active <= 1'b1;
            issuing <= 1'b1;
            layer <= 2'd0;
        end else if (issue && layer_last) begin
            tile_active <= (layer != 2'd2);
            issuing <= 1'b0;
            waiting <= (layer != 2'd2);
        end else if (layer_advance) begin
            issuing <= 1'b1;
            waiting <= 1'b0;
            layer <= layer + 2'd1;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            next_buffer <= 1'b0;
        end else if (tile_start) begin
            next_buffer <= !next_buffer;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            buffer_release <= 1'b0;
        end else begin
            buffer_release <= issue && layer_last && (layer == 2'd0);
        end
    end

    reg tile_buffer;

    always @(posedge clk) begin
        if (tile_start) begin
            tile_buffer <= next_buffer;
        end
    end

    assign release_index = tile_buffer;

    // Current tile
    wire tile_clk;
    reg [12:0] tile_index;
    reg at_top;
    reg at_bottom;
    reg at_left;
    reg at_right;

    wire [12:0] start_index = next_buffer ? queue1_index : queue0_index;
    wire [6:0] start_row = next_buffer ? queue1_row : queue0_row;
    wire [6:0] start_col = next_buffer ? queue1_col : queue0_col;

    sce_clock_gate tile_gate (
        .clk(clk),
        .enable(tile_start),
        .test_enable(scan_en),
        .gated_clk(tile_clk)
    );

    always @(posedge tile_clk) begin
        tile_index <= start_index;
        at_top <= (start_row == 7'd0);
        at_bottom <= (start_row == cfg_rows - 7'd1);
        at_left <= (start_col == 7'd0);
        at_right <= (start_col == cfg_columns - 7'd1);
    end

    wire result_index_clk;
    reg [12:0] result_tile;

    sce_clock_gate result_index_gate (
        .clk(clk),
        .enable(layer_advance && (layer == 2'd1)),
        .test_enable(scan_en),
        .gated_clk(result_index_clk)
    );

    always @(posedge result_index_clk) begin
        result_tile <= tile_index;
    end

    // Layer geometry
    // The source tile is 22, 20 or 18 pixels wide, and its first row and
    // column lie 3, 2 or 1 pixels before the tile in the frame.
    reg [4:0] last_coordinate;
    reg [8:0] row_step;
    reg [5:0] layer_word;
    reg [4:0] edge_low;
    reg [4:0] edge_high;

    always @(*) begin
        case (layer)
            2'd0: begin
                last_coordinate = 5'd19;
                row_step = 9'd20;
                layer_word = 6'd0;
                edge_low = 5'd3;
                edge_high = 5'd19;
            end
            2'd1: begin
                last_coordinate = 5'd17;
                row_step = 9'd18;
                layer_word = 6'd18;
                edge_low = 5'd2;
                edge_high = 5'd18;
            end
            default: begin
                last_coordinate = 5'd15;
                row_step = 9'd16;
                layer_word = 6'd36;
                edge_low = 5'd1;
                edge_high = 5'd17;
            end
        endcase
    end

    // Loop counters
    wire counter_clk;
    reg [1:0] kx;
    reg [1:0] ky;
    reg [GROUP_BITS-1:0] group;
    reg [4:0] ox;
    reg [4:0] oy;
    reg [8:0] pixel_address;
    reg [8:0] tap_address;
    reg [5:0] word_address;

    wire kx_last = (kx == 2'd2);
    wire tap_first = (kx == 2'd0) && (ky == 2'd0);
    wire tap_last = kx_last && (ky == 2'd2);
    wire group_last = (group == GROUP_LAST);
    wire pixel_first = tap_first && (group == GROUP_FIRST);
    wire pixel_last = tap_last && group_last;
    wire row_last = pixel_last && (ox == last_coordinate);
    assign layer_last = row_last && (oy == last_coordinate);

    assign issue = issuing && (!layer[1] || !pixel_first || result_space);
    assign result_reserve = issue && layer[1] && pixel_first;

    wire [8:0] pixel_next = row_last ? pixel_address + 9'd3 : pixel_address + 9'd1;
    wire [8:0] tap_next = pixel_last ? pixel_next : tap_last ? pixel_address : kx_last ? tap_address + row_step : tap_address + 9'd1;
    wire [5:0] begin_word = tile_start ? 6'd0 : layer_word + 6'd18;
    wire [5:0] word_next;

    generate
        if (LANES == 32) begin : word_order
            assign word_next = pixel_last ? layer_word : word_address + 6'd1;
        end else begin : word_order
            // Two groups share each word, so an even group steps back to the
            // word's first tap for its odd partner.
            assign word_next = pixel_last ? layer_word : (tap_last && !group[0]) ? word_address - 6'd8 : word_address + 6'd1;
        end
    endgenerate

    sce_clock_gate counter_gate (
        .clk(clk),
        .enable(issue || layer_begin),
        .test_enable(scan_en),
        .gated_clk(counter_clk)
    );

    always @(posedge counter_clk) begin
        if (layer_begin) begin
            kx <= 2'd0;
            ky <= 2'd0;
            group <= GROUP_FIRST;
            ox <= 5'd0;
            oy <= 5'd0;
            pixel_address <= 9'd0;
            tap_address <= 9'd0;
            word_address <= begin_word;
        end else begin
            kx <= kx_last ? 2'd0 : kx + 2'd1;
            if (kx_last) begin
                ky <= (ky == 2'd2) ? 2'd0 : ky + 2'd1;
            end
            if (tap_last) begin
                group <= group_last ? GROUP_FIRST : group + 1'b1;
            end
            if (pixel_last) begin
                ox <= (ox == last_coordinate) ? 5'd0 : ox + 5'd1;
                pixel_address <= pixel_next;
            end
            if (row_last) begin
                oy <= oy + 5'd1;
            end
            tap_address <= tap_next;
            word_address <= word_next;
        end
    end

    // Source and weight reads
    assign source_read = issue;
    assign source_target = (layer == 2'd0) ? {1'b0, tile_buffer} : layer + 2'd1;
    assign source_address = tap_address;
    assign weight_read = issue;
    assign weight_address = word_address;

    // Frame-edge zeroing
    wire [4:0] source_y = oy + {3'd0, ky};
    wire [4:0] source_x = ox + {3'd0, kx};
    wire outside = (at_top && (source_y < edge_low))
                || (at_bottom && (source_y >= edge_high))
                || (at_left && (source_x < edge_low))
                || (at_right && (source_x >= edge_high));

    wire [7:0] select_next = outside ? 8'd0 : (8'd1 << {source_target, tap_address[8]});

    // Read stage
    reg read_valid;
    reg read_first;
    reg read_last;
    reg [GROUP_BITS-1:0] read_group;
    reg [1:0] read_layer;
    reg read_end;
    reg [7:0] read_select;

    always @(posedge clk) begin
        if (!rst_n) begin
            read_valid <= 1'b0;
        end else begin
            read_valid <= issue;
        end
    end

    always @(posedge clk) begin
        read_first <= tap_first;
        read_last <= tap_last;
        read_group <= group;
        read_layer <= layer;
        read_end <= layer_last;
        read_select <= select_next;
    end

    // The one-hot select is all zero for a pixel outside the frame, so the
    // mux itself does the zeroing.
    assign operand_pixel = ({64{read_select[0]}} & source_data[0 +: 64])
                         | ({64{read_select[1]}} & source_data[64 +: 64])
                         | ({64{read_select[2]}} & source_data[128 +: 64])
                         | ({64{read_select[3]}} & source_data[192 +: 64])
                         | ({64{read_select[4]}} & source_data[256 +: 64])
                         | ({64{read_select[5]}} & source_data[320 +: 64])
                         | ({64{read_select[6]}} & source_data[384 +: 64])
                         | ({64{read_select[7]}} & source_data[448 +: 64]);

    assign operand_load = read_valid;
    assign operand_first = read_first;

    generate
        if (LANES == 32) begin : weight_path
            assign operand_weight = weight_word;
        end else begin : weight_path
            reg read_half;

            always @(posedge clk) begin
                read_half <= group[0];
            end

            assign operand_weight = read_half ? weight_word[255:128] : weight_word[127:0];
        end
    endgenerate

    // Capture tags, aligned with the accumulators
    reg [3:0] capture_valid;
    reg [4*TAG_BITS-1:0] capture_tag;

    always @(posedge clk) begin
        if (!rst_n) begin
            capture_valid <= 4'd0;
        end else begin
            capture_valid <= {capture_valid[2:0], read_valid && read_last};
        end
    end

    always @(posedge clk) begin
        capture_tag <= {capture_tag[3*TAG_BITS-1:0], read_group, read_layer, read_end};
    end

    wire [GROUP_BITS-1:0] capture_group = capture_tag[4*TAG_BITS-1 -: GROUP_BITS];

    assign requant_load = capture_valid[3];
    assign requant_layer = capture_tag[3*TAG_BITS+1 +: 2];
    assign requant_layer_end = capture_tag[3*TAG_BITS];

    generate
        if (LANES == 32) begin : channel_order
            assign requant_channel_base = {capture_group, 2'd0};
        end else begin : channel_order
            assign requant_channel_base = {capture_group, 1'd0};
        end
    endgenerate

    // Write stage
    wire assembly_clk;
    reg [55:0] assembly;
    reg write_valid;
    reg [1:0] write_layer;
    reg write_last;
    reg [8:0] write_address;

    sce_clock_gate assembly_gate (
        .clk(clk),
        .enable(out_valid),
        .test_enable(scan_en),
        .gated_clk(assembly_clk)
    );

    always @(posedge assembly_clk) begin
        assembly <= {out_value, assembly[55:7]};
    end

    always @(posedge clk) begin
        if (out_valid && out_pixel_done) begin
            write_layer <= out_layer;
            write_last <= out_layer_done;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            write_valid <= 1'b0;
            write_address <= 9'd0;
        end else begin
            write_valid <= out_valid && out_pixel_done;
            if (write_valid) begin
                write_address <= write_last ? 9'd0 : write_address + 9'd1;
            end
        end
    end

    assign layer_written = write_valid && write_last && !write_layer[1];

    assign layer_write = write_valid && !write_layer[1];
    assign layer_write_select = write_layer[0];
    assign layer_write_address = write_address;

    genvar channel;

    generate
        for (channel = 0; channel < 8; channel = channel + 1) begin : widen
            assign layer_write_data[8*channel +: 8] = {1'b0, assembly[7*channel +: 7]};
        end
    endgenerate

    assign result_push = write_valid && write_layer[1];
    assign result_last = write_last;
    assign result_index = result_tile;
    assign result_data = assembly;

endmodule
