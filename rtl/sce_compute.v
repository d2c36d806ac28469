// Compute engine: tile buffers, sequencer, MAC array, requantizer and result port
module sce_compute #(
    parameter LANES = 32
) (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          scan_en,

    input  wire          tile_tvalid,
    output wire          tile_tready,
    input  wire [63:0]   tile_tdata,
    input  wire          tile_tlast,

    output wire          res_tvalid,
    input  wire          res_tready,
    output wire [63:0]   res_tdata,
    output wire          res_tlast,
    output wire [12:0]   res_tuser,

    // The engine takes no action at frame_start, because its ping-pong
    // pointers are back in step whenever a frame has retired all its tiles.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire          frame_start,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [6:0]    cfg_columns,
    input  wire [6:0]    cfg_rows,
    input  wire [17:0]   cfg_shift,
    input  wire [767:0]  cfg_bias,
    input  wire [383:0]  cfg_scale,

    input  wire          weight_write,
    input  wire [5:0]    weight_addr,
    input  wire [255:0]  weight_data,

    input  wire          tile_issue,
    input  wire [12:0]   tile_issue_index,
    input  wire [6:0]    tile_issue_row,
    input  wire [6:0]    tile_issue_col,

    output wire          buffer_release,
    output wire          tile_retired,
    output wire          tile_error
);

    localparam OUTPUTS = LANES / 8;

    // Buffers to sequencer
    wire [1:0] window_ready;
    wire release_index;
    wire source_read;
    wire [1:0] source_target;
    wire [8:0] source_address;
    wire [511:0] source_data;
    wire weight_read;
    wire [5:0] weight_read_address;
    wire [255:0] weight_word;
    wire layer_write;
    wire layer_write_select;
    wire [8:0] layer_write_address;
    wire [63:0] layer_write_data;

    // Datapath
    wire operand_load;
    wire operand_first;
    wire [63:0] operand_pixel;
    wire [8*LANES-1:0] operand_weight;
    wire [32*OUTPUTS-1:0] accumulator;
    wire requant_load;
    wire [2:0] requant_channel_base;
    wire [1:0] requant_layer;
    wire requant_layer_end;
    wire out_valid;
    wire [6:0] out_value;
    wire out_pixel_done;
    wire [1:0] out_layer;
    wire out_layer_done;

    // Result port
    wire result_space;
    wire result_reserve;
    wire result_push;
    wire result_last;
    wire [12:0] result_index;
    wire [55:0] result_data;

    sce_tile_buffers buffers (
        .clk(clk),
        .rst_n(rst_n),
        .tile_issue(tile_issue),
        .tile_tvalid(tile_tvalid),
        .tile_tready(tile_tready),
        .tile_tdata(tile_tdata),
        .tile_tlast(tile_tlast),
        .tile_error(tile_error),
        .window_ready(window_ready),
        .buffer_release(buffer_release),
        .release_index(release_index),
        .source_read(source_read),
        .source_target(source_target),
        .source_address(source_address),
        .source_data(source_data),
        .layer_write(layer_write),
        .layer_write_select(layer_write_select),
        .layer_write_address(layer_write_address),
        .layer_write_data(layer_write_data),
        .weight_read(weight_read),
        .weight_read_address(weight_read_address),
        .weight_word(weight_word),
        .weight_write(weight_write),
        .weight_addr(weight_addr),
        .weight_data(weight_data)
    );

    sce_sequencer #(
        .LANES(LANES)
    ) sequencer (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .cfg_columns(cfg_columns),
        .cfg_rows(cfg_rows),
        .tile_issue(tile_issue),
        .tile_issue_index(tile_issue_index),
        .tile_issue_row(tile_issue_row),
        .tile_issue_col(tile_issue_col),
        .window_ready(window_ready),
        .buffer_release(buffer_release),
        .release_index(release_index),
        .source_read(source_read),
        .source_target(source_target),
        .source_address(source_address),
        .weight_read(weight_read),
        .weight_address(weight_read_address),
        .source_data(source_data),
        .weight_word(weight_word),
        .operand_load(operand_load),
        .operand_first(operand_first),
        .operand_pixel(operand_pixel),
        .operand_weight(operand_weight),
        .requant_load(requant_load),
        .requant_channel_base(requant_channel_base),
        .requant_layer(requant_layer),
        .requant_layer_end(requant_layer_end),
        .out_valid(out_valid),
        .out_value(out_value),
        .out_pixel_done(out_pixel_done),
        .out_layer(out_layer),
        .out_layer_done(out_layer_done),
        .layer_write(layer_write),
        .layer_write_select(layer_write_select),
        .layer_write_address(layer_write_address),
        .layer_write_data(layer_write_data),
        .result_space(result_space),
        .result_reserve(result_reserve),
        .result_push(result_push),
        .result_last(result_last),
        .result_index(result_index),
        .result_data(result_data)
    );

    sce_mac_array #(
        .LANES(LANES)
    ) mac_array (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .load(operand_load),
        .first(operand_first),
        .pixel(operand_pixel),
        .weight(operand_weight),
        .accumulator(accumulator)
    );

    sce_requant #(
        .LANES(LANES)
    ) requant (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .load(requant_load),
        .accumulator(accumulator),
        .channel_base(requant_channel_base),
        .layer(requant_layer),
        .layer_end(requant_layer_end),
        .cfg_bias(cfg_bias),
        .cfg_scale(cfg_scale),
        .cfg_shift(cfg_shift),
        .out_valid(out_valid),
        .out_value(out_value),
        .out_pixel_done(out_pixel_done),
        .out_layer(out_layer),
        .out_layer_done(out_layer_done)
    );

    sce_result_port result_port (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .reserve(result_reserve),
        .space(result_space),
        .push(result_push),
        .push_data(result_data),
        .push_last(result_last),
        .push_index(result_index),
        .res_tvalid(res_tvalid),
        .res_tready(res_tready),
        .res_tdata(res_tdata),
        .res_tlast(res_tlast),
        .res_tuser(res_tuser),
        .tile_retired(tile_retired)
    );

endmodule
