// Flop synchronizer for one level entering this clock domain
module sce_sync #(
    parameter STAGES = 2
) (
    input  wire clk,
    input  wire data_in,
    output wire data_out
);

    reg [STAGES-1:0] stage;

    always @(posedge clk)
        stage <= {stage[STAGES-2:0], data_in};

    assign data_out = stage[STAGES-1];

endmodule
