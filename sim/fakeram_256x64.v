// Simulation model of the fakeram_256x64 macro, with ordinary write semantics
module fakeram_256x64 (
    output reg  [63:0]  rd_out,
    input  wire [7:0]   addr_in,
    input  wire         we_in,
    input  wire [63:0]  wd_in,
    input  wire         clk,
    input  wire         ce_in
);

    reg [63:0] mem [0:255];

    integer word;

    // An unknown address or write enable spoils the whole array, as on the
    // kit's own model. A write returns the old word on rd_out.
    always @(posedge clk) begin
        if (ce_in) begin
            if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
                for (word = 0; word < 256; word = word + 1) begin
                    mem[word] <= {64{1'bx}};
                end
            end else if (we_in) begin
                mem[addr_in] <= wd_in;
            end
            rd_out <= mem[addr_in];
        end else begin
            rd_out <= {64{1'bx}};
        end
    end

endmodule
