// Reset synchronizer, with assertion and release both taken on the clock
module sce_reset_sync (
    input  wire clk,
    input  wire test_mode,
    input  wire reset_pin_n,
    output wire reset_n
);

    reg first_stage;
    reg second_stage;

    always @(posedge clk) begin
        first_stage <= reset_pin_n;
        second_stage <= first_stage;
    end

    // Scan test drives the pin straight into the domain
    assign reset_n = test_mode ? reset_pin_n : second_stage;

endmodule
