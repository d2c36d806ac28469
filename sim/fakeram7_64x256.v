// Simulation model of the fakeram7_64x256 macro, with ordinary write semantics
module fakeram7_64x256 (
    output reg  [255:0]  rd_out,
    input  wire [5:0]    addr_in,
    input  wire          we_in,
    input  wire [255:0]  wd_in,
    input  wire          clk,
    input  wire          ce_in
);

    reg [255:0] mem [0:63];

    integer word;

    // An unknown address or write enable spoils the whole array, as on the
    // kit's own model. A write returns the old word on rd_out.
    always @(posedge clk) begin
        if (ce_in) begin
            if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
                for (word = 0; word < 64; word = word + 1) begin
                    mem[word] <= {256{1'bx}};
                end
            end else if (we_in) begin
                mem[addr_in] <= wd_in;
            end
            rd_out <= mem[addr_in];
        end else begin
            rd_out <= {256{1'bx}};
        end
    end

endmodule
