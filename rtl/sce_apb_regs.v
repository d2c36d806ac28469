// APB register file on pclk. An access is decoded in its first cycle with psel
// high and answered from registers in the next, and writes take effect on the
// edge that completes the transfer. START and WEIGHT_WRITE become 4-phase
// requests to the core, whose status returns through synchronizers that, like
// their previous-value flops, are never reset, so an APB reset raises no event.
// While the APB reset alone holds the status flags, the done and error
// previous-value flops keep their value, so that a frame that ends in the
// reset sets DONE, with its error flags, on the first edge out of reset.
module sce_apb_regs (
    input  wire         pclk,
    input  wire         presetn,
    input  wire         scan_en,

    input  wire         psel,
    input  wire         penable,
    input  wire         pwrite,
    // Word accesses only, so the two low address bits are ignored
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [11:0]  paddr,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [31:0]  pwdata,
    output wire [31:0]  prdata,
    output wire         pready,
    output wire         pslverr,
    output wire         irq,

    output reg          start_request,
    output reg          weight_request,
    output wire [6:0]   staged_columns,
    output wire [6:0]   staged_rows,
    output wire [15:0]  staged_threshold,
    output wire [17:0]  staged_shift,
    output wire [767:0] staged_bias,
    output wire [383:0] staged_scale,
    output reg  [5:0]   staged_weight_addr,
    output wire [255:0] staged_weight_data,

    input  wire         start_ack,
    input  wire         weight_ack,
    input  wire         core_busy,
    input  wire         core_in_reset,
    input  wire         done_toggle,
    input  wire         luma_error_level,
    input  wire         tile_error_level
);

    // Core status synchronizers
    wire start_ack_seen;
    wire weight_ack_seen;
    wire core_busy_seen;
    wire in_reset_seen;
    wire done_seen;
    wire luma_error_seen;
    wire tile_error_seen;

    sce_sync start_ack_sync (
        .clk(pclk),
        .data_in(start_ack),
        .data_out(start_ack_seen)
    );

    sce_sync weight_ack_sync (
        .clk(pclk),
        .data_in(weight_ack),
        .data_out(weight_ack_seen)
    );

    sce_sync core_busy_sync (
        .clk(pclk),
        .data_in(core_busy),
        .data_out(core_busy_seen)
    );

    sce_sync in_reset_sync (
        .clk(pclk),
        .data_in(core_in_reset),
        .data_out(in_reset_seen)
    );

    // One stage more than the in-reset level, so that the level always
    // masks the toggle change that a core reset causes.
    sce_sync #(
        .STAGES(3)
    ) done_sync (
        .clk(pclk),
        .data_in(done_toggle),
        .data_out(done_seen)
    );

    sce_sync luma_error_sync (
        .clk(pclk),
        .data_in(luma_error_level),
        .data_out(luma_error_seen)
    );

    sce_sync tile_error_sync (
        .clk(pclk),
        .data_in(tile_error_level),
        .data_out(tile_error_seen)
    );

    // Previous values
    reg       in_reset_before;
    reg       done_before;
    reg       luma_error_before;
    reg       tile_error_before;
    reg [1:0] core_busy_before;

    // While the register file alone is held in reset, the done and error
    // previous values keep their last value, so that a core event that
    // arrives then is raised on the first edge out of reset. While the core
    // is seen in reset they follow their levels, so that the core reset's
    // clearing of the done toggle and of the error levels is never an event.
    wire hold_events = !presetn & !in_reset_seen;

    always @(posedge pclk) begin
        in_reset_before <= in_reset_seen;
        core_busy_before <= {core_busy_before[0], core_busy_seen};
        if (!hold_events) begin
            done_before <= done_seen;
            luma_error_before <= luma_error_seen;
            tile_error_before <= tile_error_seen;
        end
    end

    // Core events
    // An error level can fall and rise again between two pclk edges when a
    // frame fails right after START, so the done event also records a level
    // that is high.
    reg  busy_flag;
    wire status_busy = busy_flag | core_busy_seen;
    wire reset_entry = in_reset_seen & !in_reset_before;
    wire done_event = (done_seen ^ done_before) & !in_reset_seen;
    wire luma_error_rise = luma_error_seen & !luma_error_before & !in_reset_seen;
    wire tile_error_rise = tile_error_seen & !tile_error_before & !in_reset_seen;
    wire luma_error_event = luma_error_rise | (done_event & luma_error_seen);
    wire tile_error_event = tile_error_rise | (done_event & tile_error_seen);

    // The synchronized busy level can drop up to two cycles before the
    // in-reset level rises, so its last two values count as BUSY too.
    wire abort_event = (in_reset_seen & busy_flag) | (reset_entry & (core_busy_seen | (|core_busy_before)));

    // Address decode
    wire [9:0] word_address = paddr[11:2];
    wire select_ctrl = word_address == 10'h000;
    wire select_status = word_address == 10'h001;
    wire select_irq_enable = word_address == 10'h002;
    wire select_frame_size = word_address == 10'h003;
    wire select_threshold = word_address == 10'h004;
    wire select_shift = word_address == 10'h005;
    wire select_weight_data = word_address[9:3] == 7'h02;
    wire select_weight_write = word_address == 10'h018;
    wire select_bias = (word_address[9:5] == 5'h02) & (word_address[4:3] != 2'b11);
    wire select_scale = (word_address[9:4] == 6'h06) & (word_address[3:2] != 2'b11);

    // Access control
    reg  pready_reg;
    reg  pslverr_reg;
    wire waiting = psel & !pready_reg & !weight_request;
    wire control_blocked = status_busy | in_reset_seen;
    wire start_access = pwrite & select_ctrl & pwdata[0];
    wire weight_access = pwrite & select_weight_write;
    wire config_access = pwrite & (select_frame_size | select_threshold | select_shift | select_bias | select_scale);
    wire columns_valid = (pwdata[6:0] != 7'd0) & (pwdata[6:0] <= 7'd120);
    wire rows_valid = (pwdata[22:16] != 7'd0) & (pwdata[22:16] <= 7'd68);
    wire size_error = pwrite & select_frame_size & !(columns_valid & rows_valid);
    wire access_error = ((start_access | weight_access) & control_blocked) | size_error;

    // Configuration writes wait until the core has copied the registers for
    // the frame being started.
    wire answer = waiting & !(config_access & start_request) & !(weight_access & !control_blocked);
    wire weight_launch = waiting & weight_access & !control_blocked & !weight_ack_seen;
    wire weight_finish = weight_request & (in_reset_seen | weight_ack_seen);
    wire complete = psel & penable & pready_reg;
    wire write_commit = complete & pwrite & !pslverr_reg;
    wire start_commit = write_commit & select_ctrl & pwdata[0];

    always @(posedge pclk)
        if (!presetn) begin
            pready_reg <= 1'b0;
            pslverr_reg <= 1'b0;
        end
        else if (answer) begin
            pready_reg <= 1'b1;
            pslverr_reg <= access_error;
        end
        else if (weight_finish) begin
            pready_reg <= 1'b1;
            pslverr_reg <= in_reset_seen;
        end
        else if (complete) begin
            pready_reg <= 1'b0;
            pslverr_reg <= 1'b0;
        end

    // Requests to the core
    always @(posedge pclk)
        if (!presetn)
            weight_request <= 1'b0;
        else if (weight_launch)
            weight_request <= 1'b1;
        else if (weight_finish)
            weight_request <= 1'b0;

    always @(posedge pclk)
        if (!presetn)
            staged_weight_addr <= 6'd0;
        else if (weight_launch)
            staged_weight_addr <= pwdata[5:0];

    always @(posedge pclk)
        if (!presetn)
            start_request <= 1'b0;
        else if (start_commit)
            start_request <= 1'b1;
        else if (start_ack_seen | in_reset_seen)
            start_request <= 1'b0;

    // Busy flag
    // A done event clears the flag only once START has been acknowledged, so
    // the late done of the previous frame cannot clear it.
    reg busy_seen_high;

    always @(posedge pclk)
        if (!presetn)
            busy_seen_high <= 1'b0;
        else
            busy_seen_high <= busy_flag & (busy_seen_high | core_busy_seen);

    always @(posedge pclk)
        if (!presetn)
            busy_flag <= 1'b0;
        else if (start_commit)
            busy_flag <= 1'b1;
        else if (in_reset_seen | (busy_seen_high & !core_busy_seen) | (done_event & !start_request))
            busy_flag <= 1'b0;

    // Status and interrupt
    reg       status_done;
    reg       status_abort;
    reg       status_luma_error;
    reg       status_tile_error;
    reg [4:1] irq_enable;
    reg       irq_reg;
    wire      status_clear = write_commit & select_status;

    always @(posedge pclk)
        if (!presetn) begin
            status_done <= 1'b0;
            status_abort <= 1'b0;
            status_luma_error <= 1'b0;
            status_tile_error <= 1'b0;
        end
        else begin
            status_done <= done_event | (status_done & !(status_clear & pwdata[1]));
            status_abort <= abort_event | (status_abort & !(status_clear & pwdata[2]));
            status_luma_error <= luma_error_event | (status_luma_error & !(status_clear & pwdata[3]));
            status_tile_error <= tile_error_event | (status_tile_error & !(status_clear & pwdata[4]));
        end

    always @(posedge pclk)
        if (!presetn)
            irq_enable <= 4'd0;
        else if (write_commit & select_irq_enable)
            irq_enable <= pwdata[4:1];

    always @(posedge pclk)
        if (!presetn)
            irq_reg <= 1'b0;
        else
            irq_reg <= |({status_tile_error, status_luma_error, status_abort, status_done} & irq_enable);

    // Frame size, threshold and shifts
    wire frame_size_clk;
    wire threshold_clk;
    wire shift_clk;
    reg [6:0]  columns;
    reg [6:0]  rows;
    reg [15:0] threshold;
    reg [17:0] shift;

    sce_clock_gate frame_size_gate (
        .clk(pclk),
        .enable(!presetn | (write_commit & select_frame_size)),
        .test_enable(scan_en),
        .gated_clk(frame_size_clk)
    );

    always @(posedge frame_size_clk)
        if (!presetn) begin
            columns <= 7'd120;
            rows <= 7'd68;
        end
        else begin
            columns <= pwdata[6:0];
            rows <= pwdata[22:16];
        end

    sce_clock_gate threshold_gate (
        .clk(pclk),
        .enable(!presetn | (write_commit & select_threshold)),
        .test_enable(scan_en),
        .gated_clk(threshold_clk)
    );

    always @(posedge threshold_clk)
        if (!presetn)
            threshold <= 16'd0;
        else
            threshold <= pwdata[15:0];

    sce_clock_gate shift_gate (
        .clk(pclk),
        .enable(!presetn | (write_commit & select_shift)),
        .test_enable(scan_en),
        .gated_clk(shift_clk)
    );

    always @(posedge shift_clk)
        if (!presetn)
            shift <= 18'd0;
        else
            shift <= {pwdata[21:16], pwdata[13:8], pwdata[5:0]};

    assign staged_columns = columns;
    assign staged_rows = rows;
    assign staged_threshold = threshold;
    assign staged_shift = shift;

    // Biases, scales and weight staging
    genvar word;

    generate
        for (word = 0; word < 24; word = word + 1) begin : bias_word
            localparam [4:0] INDEX = word;
            wire       write_clk;
            reg [31:0] value;

            sce_clock_gate write_gate (
                .clk(pclk),
                .enable(!presetn | (write_commit & select_bias & (word_address[4:0] == INDEX))),
                .test_enable(scan_en),
                .gated_clk(write_clk)
            );

            always @(posedge write_clk)
                if (!presetn)
                    value <= 32'd0;
                else
                    value <= pwdata;

            assign staged_bias[32*word +: 32] = value;
        end

        for (word = 0; word < 12; word = word + 1) begin : scale_word
            localparam [3:0] INDEX = word;
            wire       write_clk;
            reg [31:0] value;

            sce_clock_gate write_gate (
                .clk(pclk),
                .enable(!presetn | (write_commit & select_scale & (word_address[3:0] == INDEX))),
                .test_enable(scan_en),
                .gated_clk(write_clk)
            );

            always @(posedge write_clk)
                if (!presetn)
                    value <= 32'd0;
                else
                    value <= pwdata;

            assign staged_scale[32*word +: 32] = value;
        end

        for (word = 0; word < 8; word = word + 1) begin : weight_word
            localparam [2:0] INDEX = word;
            wire       write_clk;
            reg [31:0] value;

            sce_clock_gate write_gate (
                .clk(pclk),
                .enable(!presetn | (write_commit & select_weight_data & (word_address[2:0] == INDEX))),
                .test_enable(scan_en),
                .gated_clk(write_clk)
            );

            always @(posedge write_clk)
                if (!presetn)
                    value <= 32'd0;
                else
                    value <= pwdata;

            assign staged_weight_data[32*word +: 32] = value;
        end
    endgenerate

    // Read data
    reg [31:0] read_value;

    always @(*) begin
        read_value = 32'd0;
        if (select_status)
            read_value = {27'd0, status_tile_error, status_luma_error, status_abort, status_done, status_busy};
        if (select_irq_enable)
            read_value = {27'd0, irq_enable, 1'b0};
        if (select_frame_size)
            read_value = {9'd0, rows, 9'd0, columns};
        if (select_threshold)
            read_value = {16'd0, threshold};
        if (select_shift)
            read_value = {10'd0, shift[17:12], 2'd0, shift[11:6], 2'd0, shift[5:0]};
        if (select_weight_data)
            read_value = staged_weight_data[32*word_address[2:0] +: 32];
        if (select_weight_write)
            read_value = {26'd0, staged_weight_addr};
        if (select_bias)
            read_value = staged_bias[32*word_address[4:0] +: 32];
        if (select_scale)
            read_value = staged_scale[32*word_address[3:0] +: 32];
    end

    wire       read_clk;
    reg [31:0] prdata_reg;

    sce_clock_gate read_gate (
        .clk(pclk),
        .enable(!presetn | (answer & !pwrite)),
        .test_enable(scan_en),
        .gated_clk(read_clk)
    );

    always @(posedge read_clk)
        if (!presetn)
            prdata_reg <= 32'd0;
        else
            prdata_reg <= read_value;

    // Outputs stay low while the register file is in reset
    assign pready = pready_reg & presetn;
    assign pslverr = pslverr_reg & presetn;
    assign prdata = prdata_reg & {32{presetn}};
    assign irq = irq_reg & presetn;

endmodule
