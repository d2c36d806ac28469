// Tile input port and the compute engine's memories. Each issued descriptor
// opens one 22x22 window on the tile stream, which is written pixel by pixel
// into the free input buffer of the ping-pong pair. A window ends at beat 484
// or at tile_tlast, whichever comes first: a short one is completed with zero
// pixels, and the surplus beats of a long one are taken and dropped.
module sce_tile_buffers (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          tile_issue,

    input  wire          tile_tvalid,
    output wire          tile_tready,
    input  wire [63:0]   tile_tdata,
    input  wire          tile_tlast,
    output reg           tile_error,

    output reg  [1:0]    window_ready,
    input  wire          buffer_release,
    input  wire          release_index,

    input  wire          source_read,
    input  wire [1:0]    source_target,
    input  wire [8:0]    source_address,
    output wire [511:0]  source_data,

    input  wire          layer_write,
    input  wire          layer_write_select,
    input  wire [8:0]    layer_write_address,
    input  wire [63:0]   layer_write_data,

    input  wire          weight_read,
    input  wire [5:0]    weight_read_address,
    output wire [255:0]  weight_word,
    input  wire          weight_write,
    input  wire [5:0]    weight_addr,
    input  wire [255:0]  weight_data
);

    // Port handshake
    reg ready;
    reg [1:0] windows_expected;
    reg [8:0] beat_index;
    reg discarding;
    reg filling;

    assign tile_tready = ready && rst_n;

    wire accept = tile_tvalid && tile_tready;
    wire take = accept && !discarding;
    wire beat_final = (beat_index == 9'd483);
    wire short_end = take && tile_tlast && !beat_final;
    wire long_start = take && !tile_tlast && beat_final;
    wire discard_end = accept && discarding && tile_tlast;
    wire window_done = (take && tile_tlast) || discard_end;

    wire [1:0] expected_next = windows_expected + {1'b0, tile_issue} - {1'b0, window_done};
    wire filling_next = (filling && !beat_final) || short_end;
    wire discarding_next = (discarding && !discard_end) || long_start;

    always @(posedge clk) begin
        if (!rst_n) begin
            ready <= 1'b0;
            windows_expected <= 2'd0;
            beat_index <= 9'd0;
            discarding <= 1'b0;
            filling <= 1'b0;
            tile_error <= 1'b0;
        end else begin
            ready <= (expected_next != 2'd0) && !filling_next;
            windows_expected <= expected_next;
            if (take || filling) begin
                beat_index <= beat_final ? 9'd0 : beat_index + 9'd1;
            end
            discarding <= discarding_next;
            filling <= filling_next;
            tile_error <= short_end || long_start;
        end
    end

    // Input register slice
    // The data register loads on every cycle and is masked while filling, so
    // the port keeps a plain ungated register at its edge.
    reg write_valid;
    reg [8:0] write_address;
    reg [63:0] write_data;

    always @(posedge clk) begin
        if (!rst_n) begin
            write_valid <= 1'b0;
        end else begin
            write_valid <= take || filling;
        end
    end

    always @(posedge clk) begin
        write_address <= beat_index;
        write_data <= tile_tdata & {64{!filling}};
    end

    // Ping-pong state
    reg write_pointer;
    wire write_final = write_valid && (write_address == 9'd483);

    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= 1'b0;
        end else if (write_final) begin
            write_pointer <= !write_pointer;
        end
    end

    genvar buffer;

    generate
        for (buffer = 0; buffer < 2; buffer = buffer + 1) begin : ready_flag
            always @(posedge clk) begin
                if (!rst_n) begin
                    window_ready[buffer] <= 1'b0;
                end else if (write_final && (write_pointer == buffer)) begin
                    window_ready[buffer] <= 1'b1;
                end else if (buffer_release && (release_index == buffer)) begin
                    window_ready[buffer] <= 1'b0;
                end
            end
        end
    endgenerate

    // Macro access
    // Macros 0 to 7 are in0, in1, l1 and l2, low half first. By construction
    // no macro is read and written in the same cycle: the port writes only a
    // released input buffer, and a layer starts after its source is complete.
    wire [7:0] macro_select;
    wire [7:0] macro_write;
    wire [63:0] macro_address;

    genvar macro;

    generate
        for (macro = 0; macro < 8; macro = macro + 1) begin : access
            localparam [31:0] TARGET = macro / 2;
            localparam [31:0] HALF = macro % 2;
            wire read_here;
            wire write_here;
            wire [7:0] write_word;

            assign read_here = source_read && (source_target == TARGET[1:0]) && (source_address[8] == HALF[0]);

            if (macro < 4) begin : input_buffer
                assign write_here = write_valid && (write_pointer == TARGET[0]) && (write_address[8] == HALF[0]);
                assign write_word = write_address[7:0];
            end else begin : layer_buffer
                assign write_here = layer_write && (layer_write_select == TARGET[0]) && (layer_write_address[8] == HALF[0]);
                assign write_word = layer_write_address[7:0];
            end

            assign macro_select[macro] = read_here || write_here;
            assign macro_write[macro] = write_here;
            assign macro_address[8*macro +: 8] = write_here ? write_word : source_address[7:0];
        end
    endgenerate

    // Input buffers
    sce_sram_256x64 in0_lo (
        .clk(clk),
        .ce_in(macro_select[0]),
        .we_in(macro_write[0]),
        .addr_in(macro_address[0 +: 8]),
        .wd_in(write_data),
        .rd_out(source_data[0 +: 64])
    );

    sce_sram_256x64 in0_hi (
        .clk(clk),
        .ce_in(macro_select[1]),
        .we_in(macro_write[1]),
        .addr_in(macro_address[8 +: 8]),
        .wd_in(write_data),
        .rd_out(source_data[64 +: 64])
    );

    sce_sram_256x64 in1_lo (
        .clk(clk),
        .ce_in(macro_select[2]),
        .we_in(macro_write[2]),
        .addr_in(macro_address[16 +: 8]),
        .wd_in(write_data),
        .rd_out(source_data[128 +: 64])
    );

    sce_sram_256x64 in1_hi (
        .clk(clk),
        .ce_in(macro_select[3]),
        .we_in(macro_write[3]),
        .addr_in(macro_address[24 +: 8]),
        .wd_in(write_data),
        .rd_out(source_data[192 +: 64])
    );

    // Layer outputs
    sce_sram_256x64 l1_lo (
        .clk(clk),
        .ce_in(macro_select[4]),
        .we_in(macro_write[4]),
        .addr_in(macro_address[32 +: 8]),
        .wd_in(layer_write_data),
        .rd_out(source_data[256 +: 64])
    );

    sce_sram_256x64 l1_hi (
        .clk(clk),
        .ce_in(macro_select[5]),
        .we_in(macro_write[5]),
        .addr_in(macro_address[40 +: 8]),
        .wd_in(layer_write_data),
        .rd_out(source_data[320 +: 64])
    );

    sce_sram_256x64 l2_lo (
        .clk(clk),
        .ce_in(macro_select[6]),
        .we_in(macro_write[6]),
        .addr_in(macro_address[48 +: 8]),
        .wd_in(layer_write_data),
        .rd_out(source_data[384 +: 64])
    );

    sce_sram_256x64 l2_hi (
        .clk(clk),
        .ce_in(macro_select[7]),
        .we_in(macro_write[7]),
        .addr_in(macro_address[56 +: 8]),
        .wd_in(layer_write_data),
        .rd_out(source_data[448 +: 64])
    );

    // Weights
    sce_sram_64x256 weight_mem (
        .clk(clk),
        .ce_in(weight_write || weight_read),
        .we_in(weight_write),
        .addr_in(weight_write ? weight_addr : weight_read_address),
        .wd_in(weight_data),
        .rd_out(weight_word)
    );

endmodule
