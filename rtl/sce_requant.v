// Requantizer: y = sat8(relu((acc + bias) * scale + round) >>> shift). A load
// takes the finished accumulators of one output group, which then leave one
// channel per cycle through four stages: bias add, two half products of the
// scale, their sum, and the rounding shift with clamping to 0..127. Every
// width is exact (33-bit sum, 49-bit product), so no shift from 0 to 63 wraps.
module sce_requant #(
    parameter LANES = 32
) (
    input  wire                       clk,
    input  wire                       rst_n,
    input  wire                       scan_en,
    input  wire                       load,
    input  wire [32*(LANES/8)-1:0]    accumulator,
    input  wire [2:0]                 channel_base,
    input  wire [1:0]                 layer,
    input  wire                       layer_end,
    input  wire [767:0]               cfg_bias,
    input  wire [383:0]               cfg_scale,
    input  wire [17:0]                cfg_shift,
    output reg                        out_valid,
    output reg  [6:0]                 out_value,
    output reg                        out_pixel_done,
    output reg  [1:0]                 out_layer,
    output reg                        out_layer_done
);

    localparam OUTPUTS = LANES / 8;
    localparam [31:0] EMIT_LAST = OUTPUTS - 1;

    // Channel sequencing
    reg emitting;
    reg [1:0] emit;

    wire emit_last = (emit == EMIT_LAST[1:0]);

    always @(posedge clk) begin
        if (!rst_n) begin
            emitting <= 1'b0;
            emit <= 2'd0;
        end else if (load) begin
            emitting <= 1'b1;
            emit <= 2'd0;
        end else if (emitting) begin
            emitting <= !emit_last;
            emit <= emit + 2'd1;
        end
    end

    // Hold and parameter fetch
    // The bias, scale and shift of the next channel are selected while the
    // current one is added, so the 24-way select stays out of the adder stage.
    wire hold_clk;
    reg [32*OUTPUTS-1:0] hold;
    reg [4:0] hold_index;
    reg [31:0] hold_bias;
    reg [15:0] hold_scale;
    reg [5:0] hold_shift;
    reg hold_end;

    wire [4:0] index_next = load ? {layer, channel_base} : hold_index + 5'd1;

    sce_clock_gate hold_gate (
        .clk(clk),
        .enable(load || (emitting && !emit_last)),
        .test_enable(scan_en),
        .gated_clk(hold_clk)
    );

    always @(posedge hold_clk) begin
        hold <= load ? accumulator : hold >> 32;
        hold_index <= index_next;
        hold_bias <= cfg_bias[32*index_next +: 32];
        hold_scale <= cfg_scale[16*index_next +: 16];
        hold_shift <= cfg_shift[6*index_next[4:3] +: 6];
        if (load) begin
            hold_end <= layer_end;
        end
    end

    wire pixel_done = (hold_index[2:0] == 3'd7);

    // Stage 1: bias add
    wire add_clk;
    reg add_valid;
    reg [32:0] add_sum;
    reg [15:0] add_scale;
    reg [5:0] add_shift;
    reg add_pixel_done;
    reg [1:0] add_layer;
    reg add_layer_done;

    sce_clock_gate add_gate (
        .clk(clk),
        .enable(emitting),
        .test_enable(scan_en),
        .gated_clk(add_clk)
    );

    always @(posedge add_clk) begin
        add_sum <= {hold[31], hold[31:0]} + {hold_bias[31], hold_bias};
        add_scale <= hold_scale;
        add_shift <= hold_shift;
        add_pixel_done <= pixel_done;
        add_layer <= hold_index[4:3];
        add_layer_done <= hold_end && pixel_done;
    end

    // Stage 2: half products
    // Each half is written as eight shifted rows of the signed sum, one per
    // scale bit. Synthesis maps the eight-way sum to a carry-save tree, which
    // is faster here than its generic multiplier.
    wire multiply_clk;
    reg multiply_valid;
    reg [40:0] product_low;
    reg [40:0] product_high;
    reg [5:0] multiply_shift;
    reg multiply_pixel_done;
    reg [1:0] multiply_layer;
    reg multiply_layer_done;

    wire [40:0] sum_wide = {{8{add_sum[32]}}, add_sum};
    wire [8*41-1:0] low_rows;
    wire [8*41-1:0] high_rows;

    genvar bit_index;

    generate
        for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin : scale_row
            assign low_rows[41*bit_index +: 41] = add_scale[bit_index] ? (sum_wide << bit_index) : 41'd0;
            assign high_rows[41*bit_index +: 41] = add_scale[8+bit_index] ? (sum_wide << bit_index) : 41'd0;
        end
    endgenerate

    sce_clock_gate multiply_gate (
        .clk(clk),
        .enable(add_valid),
        .test_enable(scan_en),
        .gated_clk(multiply_clk)
    );

    always @(posedge multiply_clk) begin
        product_low <= low_rows[0 +: 41]
                     + low_rows[41 +: 41]
                     + low_rows[82 +: 41]
                     + low_rows[123 +: 41]
                     + low_rows[164 +: 41]
                     + low_rows[205 +: 41]
                     + low_rows[246 +: 41]
                     + low_rows[287 +: 41];
        product_high <= high_rows[0 +: 41]
                      + high_rows[41 +: 41]
                      + high_rows[82 +: 41]
                      + high_rows[123 +: 41]
                      + high_rows[164 +: 41]
                      + high_rows[205 +: 41]
                      + high_rows[246 +: 41]
                      + high_rows[287 +: 41];
        multiply_shift <= add_shift;
        multiply_pixel_done <= add_pixel_done;
        multiply_layer <= add_layer;
        multiply_layer_done <= add_layer_done;
    end

    // Stage 3: full product
    wire product_clk;
    reg product_valid;
    reg [48:0] product;
    reg [5:0] product_shift;
    reg product_pixel_done;
    reg [1:0] product_layer;
    reg product_layer_done;

    sce_clock_gate product_gate (
        .clk(clk),
        .enable(multiply_valid),
        .test_enable(scan_en),
        .gated_clk(product_clk)
    );

    always @(posedge product_clk) begin
        product <= {{8{product_low[40]}}, product_low} + {product_high, 8'd0};
        product_shift <= multiply_shift;
        product_pixel_done <= multiply_pixel_done;
        product_layer <= multiply_layer;
        product_layer_done <= multiply_layer_done;
    end

    // Stage 4: rounding shift, ReLU and saturation
    // Round-half-up is applied after the shift: shifting by one bit less,
    // adding one and halving equals adding 2^(shift-1) first, and needs only
    // an 8-bit increment. Shifts past 48 leave sign bits and give 0, which is
    // exact because the product stays below 2^48 in magnitude.
    wire output_clk;
    wire plain = (product_shift == 6'd0);
    wire [5:0] amount = plain ? 6'd0 : product_shift - 6'd1;
    wire [48:0] shifted = $signed(product) >>> amount;
    wire [7:0] halved = {1'b0, shifted[7:1]} + {7'd0, shifted[0]};
    wire [6:0] plain_value = (|shifted[47:7]) ? 7'd127 : shifted[6:0];
    wire [6:0] round_value = (|shifted[47:8] || halved[7]) ? 7'd127 : halved[6:0];

    sce_clock_gate output_gate (
        .clk(clk),
        .enable(product_valid),
        .test_enable(scan_en),
        .gated_clk(output_clk)
    );

    always @(posedge output_clk) begin
        out_value <= shifted[48] ? 7'd0 : plain ? plain_value : round_value;
        out_pixel_done <= product_pixel_done;
        out_layer <= product_layer;
        out_layer_done <= product_layer_done;
    end

    // Stage valids
    always @(posedge clk) begin
        if (!rst_n) begin
            add_valid <= 1'b0;
            multiply_valid <= 1'b0;
            product_valid <= 1'b0;
            out_valid <= 1'b0;
        end else begin
            add_valid <= emitting;
            multiply_valid <= add_valid;
            product_valid <= multiply_valid;
            out_valid <= product_valid;
        end
    end

endmodule
