// Lulo-SCE region-of-interest skip convolution engine
module lulo_sce #(
    parameter LANES = 32
) (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         luma_tvalid,
    output wire         luma_tready,
    input  wire [127:0] luma_tdata,
    input  wire         luma_tlast,

    input  wire         tile_tvalid,
    output wire         tile_tready,
    input  wire [63:0]  tile_tdata,
    input  wire         tile_tlast,

    output wire         res_tvalid,
    input  wire         res_tready,
    output wire [63:0]  res_tdata,
    output wire         res_tlast,
    output wire [12:0]  res_tuser,

    output wire         desc_valid,
    input  wire         desc_ready,
    output wire [31:0]  desc_data,

    input  wire         pclk,
    input  wire         presetn,
    input  wire         psel,
    input  wire         penable,
    input  wire         pwrite,
    input  wire [11:0]  paddr,
    input  wire [31:0]  pwdata,
    output wire [31:0]  prdata,
    output wire         pready,
    output wire         pslverr,
    output wire         irq,

    input  wire         test_mode,
    input  wire         scan_en,
    // The chains are stitched into the netlist after placement
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [7:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [7:0]   scan_out
);

    assign scan_out = 8'd0;

    // Resets
    wire core_reset_n;
    wire apb_reset_n;

    sce_reset_sync core_reset_sync (
        .clk(clk),
        .test_mode(test_mode),
        .reset_pin_n(rst_n),
        .reset_n(core_reset_n)
    );

    sce_reset_sync apb_reset_sync (
        .clk(pclk),
        .test_mode(test_mode),
        .reset_pin_n(presetn),
        .reset_n(apb_reset_n)
    );

    // Register file to core
    wire         start_request;
    wire         weight_request;
    wire [6:0]   staged_columns;
    wire [6:0]   staged_rows;
    wire [15:0]  staged_threshold;
    wire [17:0]  staged_shift;
    wire [767:0] staged_bias;
    wire [383:0] staged_scale;
    wire [5:0]   staged_weight_addr;
    wire [255:0] staged_weight_data;

    // Core to register file
    wire start_ack;
    wire weight_ack;
    wire core_busy;
    wire core_in_reset;
    wire done_toggle;
    wire luma_error_level;
    wire tile_error_level;

    sce_apb_regs apb_regs (
        .pclk(pclk),
        .presetn(apb_reset_n),
        .scan_en(scan_en),
        .psel(psel),
        .penable(penable),
        .pwrite(pwrite),
        .paddr(paddr),
        .pwdata(pwdata),
        .prdata(prdata),
        .pready(pready),
        .pslverr(pslverr),
        .irq(irq),
        .start_request(start_request),
        .weight_request(weight_request),
        .staged_columns(staged_columns),
        .staged_rows(staged_rows),
        .staged_threshold(staged_threshold),
        .staged_shift(staged_shift),
        .staged_bias(staged_bias),
        .staged_scale(staged_scale),
        .staged_weight_addr(staged_weight_addr),
        .staged_weight_data(staged_weight_data),
        .start_ack(start_ack),
        .weight_ack(weight_ack),
        .core_busy(core_busy),
        .core_in_reset(core_in_reset),
        .done_toggle(done_toggle),
        .luma_error_level(luma_error_level),
        .tile_error_level(tile_error_level)
    );

    // Configuration
    wire         frame_start;
    wire [6:0]   cfg_columns;
    wire [6:0]   cfg_rows;
    wire [15:0]  cfg_threshold;
    wire [17:0]  cfg_shift;
    wire [767:0] cfg_bias;
    wire [383:0] cfg_scale;
    wire         weight_write;
    wire [5:0]   weight_addr;
    wire [255:0] weight_data;
    wire         frame_done;
    wire         luma_error;
    wire         tile_error;

    sce_config_sync config_sync (
        .clk(clk),
        .rst_n(core_reset_n),
        .scan_en(scan_en),
        .start_request(start_request),
        .weight_request(weight_request),
        .staged_columns(staged_columns),
        .staged_rows(staged_rows),
        .staged_threshold(staged_threshold),
        .staged_shift(staged_shift),
        .staged_bias(staged_bias),
        .staged_scale(staged_scale),
        .staged_weight_addr(staged_weight_addr),
        .staged_weight_data(staged_weight_data),
        .frame_start(frame_start),
        .cfg_columns(cfg_columns),
        .cfg_rows(cfg_rows),
        .cfg_threshold(cfg_threshold),
        .cfg_shift(cfg_shift),
        .cfg_bias(cfg_bias),
        .cfg_scale(cfg_scale),
        .weight_write(weight_write),
        .weight_addr(weight_addr),
        .weight_data(weight_data),
        .frame_done(frame_done),
        .luma_error(luma_error),
        .tile_error(tile_error),
        .start_ack(start_ack),
        .weight_ack(weight_ack),
        .core_busy(core_busy),
        .core_in_reset(core_in_reset),
        .done_toggle(done_toggle),
        .luma_error_level(luma_error_level),
        .tile_error_level(tile_error_level)
    );

    // Change detection
    wire        mask_write;
    wire [7:0]  mask_write_addr;
    wire [31:0] mask_write_data;
    wire [13:0] tiles_detected;

    sce_change_detect change_detect (
        .clk(clk),
        .rst_n(core_reset_n),
        .scan_en(scan_en),
        .luma_tvalid(luma_tvalid),
        .luma_tready(luma_tready),
        .luma_tdata(luma_tdata),
        .luma_tlast(luma_tlast),
        .frame_start(frame_start),
        .cfg_columns(cfg_columns),
        .cfg_rows(cfg_rows),
        .cfg_threshold(cfg_threshold),
        .mask_write(mask_write),
        .mask_write_addr(mask_write_addr),
        .mask_write_data(mask_write_data),
        .tiles_detected(tiles_detected),
        .luma_error(luma_error)
    );

    // Scheduling
    wire        tile_issue;
    wire [12:0] tile_issue_index;
    wire [6:0]  tile_issue_row;
    wire [6:0]  tile_issue_col;
    wire        buffer_release;
    wire        tile_retired;

    sce_scheduler scheduler (
        .clk(clk),
        .rst_n(core_reset_n),
        .scan_en(scan_en),
        .frame_start(frame_start),
        .cfg_columns(cfg_columns),
        .cfg_rows(cfg_rows),
        .mask_write(mask_write),
        .mask_write_addr(mask_write_addr),
        .mask_write_data(mask_write_data),
        .tiles_detected(tiles_detected),
        .desc_valid(desc_valid),
        .desc_ready(desc_ready),
        .desc_data(desc_data),
        .tile_issue(tile_issue),
        .tile_issue_index(tile_issue_index),
        .tile_issue_row(tile_issue_row),
        .tile_issue_col(tile_issue_col),
        .buffer_release(buffer_release),
        .tile_retired(tile_retired),
        .frame_done(frame_done)
    );

    // Compute engine
    sce_compute #(
        .LANES(LANES)
    ) compute (
        .clk(clk),
        .rst_n(core_reset_n),
        .scan_en(scan_en),
        .tile_tvalid(tile_tvalid),
        .tile_tready(tile_tready),
        .tile_tdata(tile_tdata),
        .tile_tlast(tile_tlast),
        .res_tvalid(res_tvalid),
        .res_tready(res_tready),
        .res_tdata(res_tdata),
        .res_tlast(res_tlast),
        .res_tuser(res_tuser),
        .frame_start(frame_start),
        .cfg_columns(cfg_columns),
        .cfg_rows(cfg_rows),
        .cfg_shift(cfg_shift),
        .cfg_bias(cfg_bias),
        .cfg_scale(cfg_scale),
        .weight_write(weight_write),
        .weight_addr(weight_addr),
        .weight_data(weight_data),
        .tile_issue(tile_issue),
        .tile_issue_index(tile_issue_index),
        .tile_issue_row(tile_issue_row),
        .tile_issue_col(tile_issue_col),
        .buffer_release(buffer_release),
        .tile_retired(tile_retired),
        .tile_error(tile_error)
    );

endmodule
