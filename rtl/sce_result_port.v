// Result FIFO and output register slice. The sequencer reserves a slot before
// it issues a layer-3 pixel, so a push always finds room and the datapath
// never stalls. Each entry carries its tile index and the tile's last-beat
// flag, and tile_retired pulses after the last beat has transferred.
module sce_result_port (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          scan_en,

    input  wire          reserve,
    output wire          space,
    input  wire          push,
    input  wire [55:0]   push_data,
    input  wire          push_last,
    input  wire [12:0]   push_index,

    output wire          res_tvalid,
    input  wire          res_tready,
    output wire [63:0]   res_tdata,
    output wire          res_tlast,
    output wire [12:0]   res_tuser,
    output reg           tile_retired
);

    localparam [2:0] DEPTH = 3'd4;
    localparam ENTRY_BITS = 70;

    // Slot credits
    reg [2:0] credits;
    wire pop;

    assign space = (credits != 3'd0);

    always @(posedge clk) begin
        if (!rst_n) begin
            credits <= DEPTH;
        end else begin
            credits <= credits - {2'd0, reserve} + {2'd0, pop};
        end
    end

    // Storage
    reg [1:0] write_slot;
    reg [1:0] read_slot;
    reg [2:0] count;
    wire [ENTRY_BITS-1:0] push_entry = {push_last, push_index, push_data};
    wire [4*ENTRY_BITS-1:0] storage;

    genvar slot;

    generate
        for (slot = 0; slot < DEPTH; slot = slot + 1) begin : entry
            wire slot_clk;
            reg [ENTRY_BITS-1:0] content;

            sce_clock_gate slot_gate (
                .clk(clk),
                .enable(push && (write_slot == slot)),
                .test_enable(scan_en),
                .gated_clk(slot_clk)
            );

            always @(posedge slot_clk) begin
                content <= push_entry;
            end

            assign storage[ENTRY_BITS*slot +: ENTRY_BITS] = content;
        end
    endgenerate

    // Output register slice
    reg out_valid;
    reg out_last;
    reg [ENTRY_BITS-2:0] out_entry;

    assign res_tvalid = out_valid && rst_n;

    wire transfer = res_tvalid && res_tready;
    assign pop = (count != 3'd0) && (!out_valid || transfer);

    always @(posedge clk) begin
        if (!rst_n) begin
            write_slot <= 2'd0;
            read_slot <= 2'd0;
            count <= 3'd0;
            out_valid <= 1'b0;
            out_last <= 1'b0;
            tile_retired <= 1'b0;
        end else begin
            if (push) begin
                write_slot <= write_slot + 2'd1;
            end
            if (pop) begin
                read_slot <= read_slot + 2'd1;
            end
            count <= count + {2'd0, push} - {2'd0, pop};
            if (pop) begin
                out_valid <= 1'b1;
                out_last <= storage[ENTRY_BITS*read_slot + ENTRY_BITS - 1];
            end else if (transfer) begin
                out_valid <= 1'b0;
            end
            tile_retired <= transfer && res_tlast;
        end
    end

    always @(posedge clk) begin
        if (pop) begin
            out_entry <= storage[ENTRY_BITS*read_slot +: ENTRY_BITS-1];
        end
    end

    genvar channel;

    generate
        for (channel = 0; channel < 8; channel = channel + 1) begin : widen
            assign res_tdata[8*channel +: 8] = {1'b0, out_entry[7*channel +: 7]};
        end
    endgenerate

    assign res_tuser = out_entry[68:56];
    assign res_tlast = out_last;

endmodule
