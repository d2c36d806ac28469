// Simulation model of fakeram7_256x32 that replaces a word on write instead of ORing into it
module fakeram7_256x32 (
    rd_out,
    addr_in,
    we_in,
    wd_in,
    clk,
    ce_in
);

    output reg [31:0] rd_out;
    input      [7:0]  addr_in;
    input             we_in;
    input      [31:0] wd_in;
    input             clk;
    input             ce_in;

    reg [31:0] mem [0:255];

    integer word;

    always @(posedge clk) begin
        if (ce_in) begin
            if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
                for (word = 0; word < 256; word = word + 1)
                    mem[word] <= {32{1'bx}};
            end
            else if (we_in) begin
                mem[addr_in] <= wd_in;
            end
            rd_out <= mem[addr_in];
        end
        else begin
            rd_out <= {32{1'bx}};
        end
    end

endmodule
