// Multiply-accumulate array for one output group. Each cycle with load high
// takes one 8-channel source pixel and the weights of one tap, and every
// multiplier row forms the dot product of that pixel with its output channel's
// eight weights. The rows run through multiply, adder tree and accumulate
// stages, and first clears an accumulator instead of adding to it.
module sce_mac_array #(
    parameter LANES = 32
) (
    input  wire                       clk,
    input  wire                       rst_n,
    input  wire                       scan_en,
    input  wire                       load,
    input  wire                       first,
    input  wire [63:0]                pixel,
    input  wire [8*LANES-1:0]         weight,
    output wire [32*(LANES/8)-1:0]    accumulator
);

    localparam OUTPUTS = LANES / 8;

    // Stage valids and clear flags
    reg operand_valid;
    reg operand_first;
    reg product_valid;
    reg product_first;
    reg sum_valid;
    reg sum_first;

    always @(posedge clk) begin
        if (!rst_n) begin
            operand_valid <= 1'b0;
            product_valid <= 1'b0;
            sum_valid <= 1'b0;
        end else begin
            operand_valid <= load;
            product_valid <= operand_valid;
            sum_valid <= product_valid;
        end
    end

    always @(posedge clk) begin
        operand_first <= first;
        product_first <= operand_first;
        sum_first <= product_first;
    end

    genvar row;
    genvar lane;

    generate
        for (row = 0; row < OUTPUTS; row = row + 1) begin : output_row

            // Operand registers
            // Every row keeps its own copy of the pixel, so that each source
            // register drives eight multipliers rather than thirty-two.
            wire operand_clk;
            reg [63:0] pixel_copy;
            reg [63:0] weight_row;

            sce_clock_gate operand_gate (
                .clk(clk),
                .enable(load),
                .test_enable(scan_en),
                .gated_clk(operand_clk)
            );

            always @(posedge operand_clk) begin
                pixel_copy <= pixel;
                weight_row <= weight[64*row +: 64];
            end

            // Multipliers
            wire product_clk;
            wire [127:0] product_next;
            reg [127:0] product;

            for (lane = 0; lane < 8; lane = lane + 1) begin : multiplier
                wire signed [7:0] pixel_byte;
                wire signed [7:0] weight_byte;
                wire signed [15:0] term;

                assign pixel_byte = pixel_copy[8*lane +: 8];
                assign weight_byte = weight_row[8*lane +: 8];
                assign term = pixel_byte * weight_byte;
                assign product_next[16*lane +: 16] = term;
            end

            sce_clock_gate product_gate (
                .clk(clk),
                .enable(operand_valid),
                .test_enable(scan_en),
                .gated_clk(product_clk)
            );

            always @(posedge product_clk) begin
                product <= product_next;
            end

            // Adder tree
            wire sum_clk;
            wire [151:0] term_wide;
            wire [18:0] sum_next;
            reg [18:0] sum;

            for (lane = 0; lane < 8; lane = lane + 1) begin : extend
                assign term_wide[19*lane +: 19] = {{3{product[16*lane+15]}}, product[16*lane +: 16]};
            end

            assign sum_next = term_wide[0 +: 19]
                            + term_wide[19 +: 19]
                            + term_wide[38 +: 19]
                            + term_wide[57 +: 19]
                            + term_wide[76 +: 19]
                            + term_wide[95 +: 19]
                            + term_wide[114 +: 19]
                            + term_wide[133 +: 19];

            sce_clock_gate sum_gate (
                .clk(clk),
                .enable(product_valid),
                .test_enable(scan_en),
                .gated_clk(sum_clk)
            );

            always @(posedge sum_clk) begin
                sum <= sum_next;
            end

            // Accumulator with clear
            wire accumulate_clk;
            wire [31:0] accumulate_base;
            reg [31:0] total;

            assign accumulate_base = sum_first ? 32'd0 : total;

            sce_clock_gate accumulate_gate (
                .clk(clk),
                .enable(sum_valid),
                .test_enable(scan_en),
                .gated_clk(accumulate_clk)
            );

            always @(posedge accumulate_clk) begin
                total <= accumulate_base + {{13{sum[18]}}, sum};
            end

            assign accumulator[32*row +: 32] = total;
        end
    endgenerate

endmodule
