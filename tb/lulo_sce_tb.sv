// Self-checking top-level testbench of lulo_sce
`timescale 1ns/1ps

module lulo_sce_tb;

    // Case file limits
    localparam int FRAME_WORDS = 64;
    localparam int MAX_FRAMES = 16;
    localparam int MAX_LUMA = 256;
    localparam int MAX_WINDOWS = 64;
    localparam int MAX_DESCRIPTORS = 256;
    localparam int MAX_RESULTS = 256 * 32;
    localparam int MAX_ORDINALS = 64;
    localparam int WEIGHT_SETS = 4;
    localparam int WEIGHT_WORDS = 54;

    // Register map
    localparam logic [11:0] CTRL = 12'h000;
    localparam logic [11:0] STATUS = 12'h004;
    localparam logic [11:0] IRQ_ENABLE = 12'h008;
    localparam logic [11:0] FRAME_SIZE = 12'h00C;
    localparam logic [11:0] THRESHOLD = 12'h010;
    localparam logic [11:0] SHIFT = 12'h014;
    localparam logic [11:0] WEIGHT_DATA = 12'h040;
    localparam logic [11:0] WEIGHT_WRITE = 12'h060;
    localparam logic [11:0] BIAS = 12'h100;
    localparam logic [11:0] SCALE = 12'h180;
    localparam logic [31:0] BUSY = 32'h01;
    localparam logic [31:0] DONE = 32'h02;
    localparam logic [31:0] ABORT = 32'h04;
    localparam logic [31:0] FLAGS = 32'h1E;
    localparam logic [31:0] FRAME_SIZE_RESET = 32'h0044_0078;

    localparam int LUMA_BEATS = 32;
    localparam int WINDOW_BEATS = 484;
    localparam int TILE_BEATS = 256;
    localparam int TILE_BUDGET = 18000;
    localparam real PCLK_PERIOD = 10.0;
    localparam real RESET_MINIMUM = 40.0;

    // DUT ports
    logic clk = 1'b0;
    logic rst_n = 1'b0;
    wire luma_tvalid;
    logic luma_tready;
    wire [127:0] luma_tdata;
    wire luma_tlast;
    wire tile_tvalid;
    logic tile_tready;
    wire [63:0] tile_tdata;
    wire tile_tlast;
    logic res_tvalid;
    wire res_tready;
    logic [63:0] res_tdata;
    logic res_tlast;
    logic [12:0] res_tuser;
    logic desc_valid;
    wire desc_ready;
    logic [31:0] desc_data;
    logic pclk = 1'b0;
    logic presetn = 1'b0;
    logic psel = 1'b0;
    logic penable = 1'b0;
    logic pwrite = 1'b0;
    logic [11:0] paddr = '0;
    logic [31:0] pwdata = '0;
    logic [31:0] prdata;
    logic pready;
    logic pslverr;
    logic irq;
    logic test_mode = 1'b0;
    logic scan_en = 1'b0;
    logic [7:0] scan_in = '0;
    logic [7:0] scan_out;

    // Stream inputs change a little after the clock edge, as they would behind the DMA's
    // output registers. Driving them on the edge itself lets Verilator clock the new value
    // into registers behind a clock gate.
    localparam real STREAM_SKEW = 0.1;
    localparam real APB_SKEW = 2.0;

    logic luma_valid_drive = 1'b0;
    logic [127:0] luma_data_drive = '0;
    logic luma_last_drive = 1'b0;
    logic tile_valid_drive = 1'b0;
    logic [63:0] tile_data_drive = '0;
    logic tile_last_drive = 1'b0;
    logic res_ready_drive = 1'b0;
    logic desc_ready_drive = 1'b0;

    assign #(STREAM_SKEW) luma_tvalid = luma_valid_drive;
    assign #(STREAM_SKEW) luma_tdata = luma_data_drive;
    assign #(STREAM_SKEW) luma_tlast = luma_last_drive;
    assign #(STREAM_SKEW) tile_tvalid = tile_valid_drive;
    assign #(STREAM_SKEW) tile_tdata = tile_data_drive;
    assign #(STREAM_SKEW) tile_tlast = tile_last_drive;
    assign #(STREAM_SKEW) res_tready = res_ready_drive;
    assign #(STREAM_SKEW) desc_ready = desc_ready_drive;

    lulo_sce dut (
        .clk(clk),
        .rst_n(rst_n),
        .luma_tvalid(luma_tvalid),
        .luma_tready(luma_tready),
        .luma_tdata(luma_tdata),
        .luma_tlast(luma_tlast),
        .tile_tvalid(tile_tvalid),
        .tile_tready(tile_tready),
        .tile_tdata(tile_tdata),
        .tile_tlast(tile_tlast),
        .res_tvalid(res_tvalid),
        .res_tready(res_tready),
        .res_tdata(res_tdata),
        .res_tlast(res_tlast),
        .res_tuser(res_tuser),
        .desc_valid(desc_valid),
        .desc_ready(desc_ready),
        .desc_data(desc_data),
        .pclk(pclk),
        .presetn(presetn),
        .psel(psel),
        .penable(penable),
        .pwrite(pwrite),
        .paddr(paddr),
        .pwdata(pwdata),
        .prdata(prdata),
        .pready(pready),
        .pslverr(pslverr),
        .irq(irq),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    // Case data
    logic [31:0] frame_words [0:MAX_FRAMES * FRAME_WORDS - 1];
    logic [63:0] luma_entries [0:MAX_LUMA - 1];
    logic [31:0] window_entries [0:MAX_WINDOWS - 1];
    logic [31:0] desc_expected [0:MAX_DESCRIPTORS - 1];
    logic [63:0] result_expected [0:MAX_RESULTS - 1];
    logic [255:0] weight_memory [0:WEIGHT_SETS * WEIGHT_WORDS - 1];

    string test_name;
    int unsigned seed;
    int errors = 0;
    int mismatches = 0;
    real clk_period;
    real clk_high;
    real clk_low;
    longint cycle = 0;

    // Clocks
    initial begin
        if (!$value$plusargs("period_ns=%f", clk_period)) begin
            clk_period = 0.943;
        end
        clk_high = $floor(clk_period * 500.0 + 0.5) / 1000.0;
        clk_low = clk_period - clk_high;
        forever begin
            #(clk_low) clk = 1'b1;
            #(clk_high) clk = 1'b0;
        end
    end

    // The APB clock starts at an odd phase so that its edges walk across the core clock.
    initial begin
        #3.217;
        forever begin
            pclk = 1'b1;
            #(PCLK_PERIOD / 2.0);
            pclk = 1'b0;
            #(PCLK_PERIOD / 2.0);
        end
    end

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // Reporting
    task automatic finish_run();
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("%0d errors", errors);
            $display("BENCH FAIL");
        end
        $finish;
    endtask

    task automatic fail(input string message);
        errors++;
        $display("ERROR at %0.3f ns, clk cycle %0d: %s", $realtime, cycle, message);
        if (errors >= 40) begin
            finish_run();
        end
    endtask

    // Test data
    function automatic logic [31:0] xorshift(input logic [31:0] value);
        logic [31:0] x;
        x = (value == 0) ? 32'h1234_5678 : value;
        x = x ^ (x << 13);
        x = x ^ (x >> 17);
        x = x ^ (x << 5);
        return x;
    endfunction

    function automatic logic [31:0] pixel_hash(input logic [31:0] hash_seed, input logic [31:0] x,
                                               input logic [31:0] y, input logic [31:0] channel);
        logic [31:0] h;
        h = hash_seed * 32'h9E37_79B1 + x * 32'h85EB_CA77 + y * 32'hC2B2_AE3D + channel * 32'h27D4_EB2F;
        h = h ^ (h >> 15);
        h = h * 32'h2C1B_3C6D;
        h = h ^ (h >> 12);
        h = h * 32'h297A_2D39;
        h = h ^ (h >> 15);
        return h;
    endfunction

    // Frame under test, shared by the bench DMA and the result checker
    logic [31:0] frame_seed = 0;
    int frame_columns = 1;
    int frame_rows = 1;
    logic frame_constant = 1'b0;
    logic [7:0] frame_constant_value = '0;
    int luma_offset = 0;
    int luma_count = 0;
    int desc_offset = 0;
    int desc_count = 0;
    int window_length [0:MAX_ORDINALS - 1];
    logic luma_hold_on = 1'b0;
    int luma_hold_tile = 0;
    int luma_hold_beat = 0;
    int luma_release_window = 0;
    int luma_release_beat = 0;
    logic luma_released = 1'b0;

    int arm_epoch = 0;
    logic streams_armed = 1'b0;
    logic start_accepted = 1'b0;
    longint start_cycle = 0;

    // Traffic shaping
    logic luma_pause = 1'b0;
    int luma_gap_percent = 0;
    int tile_gap_percent = 0;
    int res_stall_percent = 0;
    int desc_stall_percent = 0;
    logic desc_hold = 1'b0;
    logic long_stalls = 1'b0;
    logic res_hold_last = 1'b0;

    function automatic int frame_word(input int frame, input int word);
        return int'(frame_words[frame * FRAME_WORDS + word]);
    endfunction

    function automatic logic [127:0] luma_beat_data(input int tile, input int beat, input logic [1:0] mode,
                                                    input int amount);
        logic [127:0] data;
        int row;
        int column;
        int pixel_row;
        int pixel_column;
        int position;
        int difference;
        logic [31:0] base_hash;
        logic [31:0] base;
        logic [31:0] other;
        logic [31:0] low;
        logic [7:0] reference;
        logic [7:0] current;
        row = tile / frame_columns;
        column = tile % frame_columns;
        pixel_row = beat / 2;
        for (int k = 0; k < 8; k++) begin
            pixel_column = (beat % 2) * 8 + k;
            position = pixel_row * 16 + pixel_column;
            base_hash = pixel_hash(frame_seed, 16 * column + pixel_column, 16 * row + pixel_row, 8);
            base = base_hash & 32'hFF;
            other = pixel_hash(frame_seed, 16 * column + pixel_column, 16 * row + pixel_row, 9) & 32'hFF;
            difference = amount - 255 * position;
            if (difference < 0) difference = 0;
            if (difference > 255) difference = 255;
            if (beat >= LUMA_BEATS || mode == 2'd1) begin
                reference = base[7:0];
                current = other[7:0];
            end else if (difference == 0) begin
                reference = base[7:0];
                current = base[7:0];
            end else begin
                low = (base * (256 - difference)) >> 8;
                reference = base_hash[8] ? 8'(low + difference) : low[7:0];
                current = base_hash[8] ? low[7:0] : 8'(low + difference);
            end
            data[8 * k +: 8] = current;
            data[64 + 8 * k +: 8] = reference;
        end
        return data;
    endfunction

    function automatic logic [63:0] window_beat_data(input int row, input int column, input int beat);
        logic [63:0] data;
        logic [31:0] h;
        int x;
        int y;
        data = '0;
        if (beat >= WINDOW_BEATS) begin
            for (int c = 0; c < 8; c++) begin
                h = pixel_hash(frame_seed ^ 32'hA5A5_A5A5, beat, 7, c);
                data[8 * c +: 8] = h[7:0];
            end
            return data;
        end
        y = 16 * row - 3 + beat / 22;
        x = 16 * column - 3 + beat % 22;
        if (y < 0 || x < 0 || y >= 16 * frame_rows || x >= 16 * frame_columns) begin
            return data;
        end
        for (int c = 0; c < 8; c++) begin
            h = pixel_hash(frame_seed, x, y, c);
            data[8 * c +: 8] = frame_constant ? frame_constant_value : h[7:0];
        end
        return data;
    endfunction

    // Luma DMA
    longint luma_error_cycle = 0;
    longint window_error_cycle = 0;
    int luma_epoch = -1;
    int luma_tile = 0;
    int luma_beat = 0;
    int luma_entry = 0;
    int luma_taken = 0;
    logic luma_done = 1'b0;
    logic [31:0] luma_random = 32'h0;

    function automatic logic luma_entry_here();
        return luma_entry < luma_count && int'(luma_entries[luma_offset + luma_entry][12:0]) == luma_tile;
    endfunction

    function automatic int luma_length();
        return luma_entry_here() ? int'(luma_entries[luma_offset + luma_entry][21:16]) : LUMA_BEATS;
    endfunction

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            luma_valid_drive <= 1'b0;
            luma_last_drive <= 1'b0;
            luma_tile = 0;
            luma_beat = 0;
            luma_entry = 0;
            luma_taken = 0;
            luma_done = 1'b0;
        end else begin
            logic accepted;
            logic offer;
            logic [1:0] mode;
            int amount;
            int length;
            if (luma_epoch != arm_epoch) begin
                luma_epoch = arm_epoch;
                luma_tile = 0;
                luma_beat = 0;
                luma_entry = 0;
                luma_taken = 0;
                luma_done = 1'b0;
            end
            accepted = luma_tvalid && luma_tready;
            if (accepted) begin
                luma_valid_drive <= 1'b0;
                luma_taken++;
                luma_beat++;
                if (luma_beat == luma_length() && luma_beat != LUMA_BEATS) luma_error_cycle = cycle;
                if (luma_beat == luma_length()) begin
                    if (luma_entry_here()) luma_entry++;
                    luma_tile++;
                    luma_beat = 0;
                    if (luma_tile == frame_columns * frame_rows) luma_done = 1'b1;
                end
            end
            luma_random = xorshift(luma_random);
            offer = streams_armed && !luma_done && !luma_pause && (!luma_valid_drive || accepted);
            if (luma_hold_on && !luma_released && luma_tile == luma_hold_tile && luma_beat == luma_hold_beat) begin
                offer = 1'b0;
            end
            if (luma_gap_percent > 0 && int'(luma_random % 100) < luma_gap_percent) offer = 1'b0;
            if (offer) begin
                mode = luma_entry_here() ? luma_entries[luma_offset + luma_entry][25:24] : 2'd0;
                amount = luma_entry_here() ? int'(luma_entries[luma_offset + luma_entry][63:32]) : 0;
                length = luma_length();
                luma_data_drive <= luma_beat_data(luma_tile, luma_beat, mode, amount);
                luma_last_drive <= (luma_beat == length - 1);
                luma_valid_drive <= 1'b1;
            end
        end
    end

    // Tile DMA: takes descriptors and answers each with its window
    int tile_epoch = -1;
    logic [31:0] desc_queue [0:MAX_DESCRIPTORS - 1];
    int desc_seen = 0;
    int windows_done = 0;
    int window_beat = 0;
    int desc_stall = 0;
    logic [31:0] tile_random = 32'h0;
    logic [31:0] desc_random = 32'h0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            desc_ready_drive <= 1'b0;
            tile_valid_drive <= 1'b0;
            tile_last_drive <= 1'b0;
            desc_seen = 0;
            windows_done = 0;
            window_beat = 0;
            desc_stall = 0;
        end else begin
            logic accepted;
            logic offer;
            logic ready;
            int row;
            int column;
            if (tile_epoch != arm_epoch) begin
                tile_epoch = arm_epoch;
                desc_seen = 0;
                windows_done = 0;
                window_beat = 0;
            end

            // Descriptor port
            if (desc_valid && desc_ready) begin
                if (!streams_armed || desc_seen >= desc_count) begin
                    fail($sformatf("unexpected descriptor %08h", desc_data));
                end else if (desc_data !== desc_expected[desc_offset + desc_seen]) begin
                    fail($sformatf("descriptor %0d is %08h, expected %08h", desc_seen, desc_data,
                                   desc_expected[desc_offset + desc_seen]));
                end
                desc_queue[desc_seen % MAX_DESCRIPTORS] = desc_data;
                desc_seen++;
                if (desc_seen - windows_done > 2) begin
                    fail($sformatf("%0d descriptors outstanding without their window", desc_seen - windows_done));
                end
                if (long_stalls && (desc_seen == 2 || desc_seen == 6)) begin
                    desc_stall = (desc_seen == 2) ? 25000 : 4000;
                end
            end
            desc_random = xorshift(desc_random);
            ready = !desc_hold;
            if (desc_stall > 0) begin
                desc_stall--;
                ready = 1'b0;
            end
            if (desc_stall_percent > 0 && int'(desc_random % 100) < desc_stall_percent) ready = 1'b0;
            desc_ready_drive <= ready;

            // Window stream
            accepted = tile_tvalid && tile_tready;
            if (accepted) begin
                tile_valid_drive <= 1'b0;
                if (luma_hold_on && windows_done == luma_release_window && window_beat == luma_release_beat) begin
                    luma_released = 1'b1;
                end
                window_beat++;
                if (window_beat == window_length[windows_done % MAX_ORDINALS] && window_beat != WINDOW_BEATS) begin
                    window_error_cycle = cycle;
                end
                if (window_beat == window_length[windows_done % MAX_ORDINALS]) begin
                    windows_done++;
                    window_beat = 0;
                end
            end
            tile_random = xorshift(tile_random);
            offer = streams_armed && windows_done < desc_seen && (!tile_valid_drive || accepted);
            if (tile_gap_percent > 0 && int'(tile_random % 100) < tile_gap_percent) offer = 1'b0;
            if (offer) begin
                row = int'(desc_queue[windows_done % MAX_DESCRIPTORS][22:16]);
                column = int'(desc_queue[windows_done % MAX_DESCRIPTORS][30:24]);
                tile_data_drive <= window_beat_data(row, column, window_beat);
                tile_last_drive <= (window_beat == window_length[windows_done % MAX_ORDINALS] - 1);
                tile_valid_drive <= 1'b1;
            end
        end
    end

    // Result checker
    int result_epoch = -1;
    int result_tile = 0;
    int result_beat = 0;
    int res_stall = 0;
    longint tile_done_cycle [0:MAX_ORDINALS - 1];
    logic [31:0] res_random = 32'h0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            res_ready_drive <= 1'b0;
            result_tile = 0;
            result_beat = 0;
            res_stall = 0;
        end else begin
            logic ready;
            logic [63:0] expected;
            logic [12:0] expected_index;
            if (result_epoch != arm_epoch) begin
                result_epoch = arm_epoch;
                result_tile = 0;
                result_beat = 0;
            end
            if (res_tvalid && res_tready) begin
                if (!streams_armed || result_tile >= desc_count) begin
                    fail($sformatf("unexpected result beat, tuser %0d", res_tuser));
                end else begin
                    expected = result_expected[(desc_offset + result_tile) * TILE_BEATS + result_beat];
                    expected_index = desc_expected[desc_offset + result_tile][12:0];
                    if (res_tdata !== expected || res_tuser !== expected_index ||
                        res_tlast !== (result_beat == TILE_BEATS - 1)) begin
                        mismatches++;
                        if (mismatches <= 8) begin
                            fail($sformatf("tile %0d beat %0d: data %016h tuser %0d tlast %0d, expected %016h tuser %0d tlast %0d",
                                           result_tile, result_beat, res_tdata, res_tuser, res_tlast, expected,
                                           expected_index, result_beat == TILE_BEATS - 1));
                        end
                    end
                end
                result_beat++;
                if (result_beat == TILE_BEATS) begin
                    tile_done_cycle[result_tile % MAX_ORDINALS] = cycle;
                    result_tile++;
                    result_beat = 0;
                end
                if (long_stalls && result_tile == 1 && result_beat == 100) res_stall = 20000;
                if (long_stalls && result_tile == 4 && result_beat == 255) res_stall = 6000;
                if (long_stalls && result_tile == 7 && result_beat == 0) res_stall = 3000;
            end
            res_random = xorshift(res_random);
            ready = 1'b1;
            if (res_stall > 0) begin
                res_stall--;
                ready = 1'b0;
            end
            if (res_stall_percent > 0 && int'(res_random % 100) < res_stall_percent) ready = 1'b0;
            if (res_hold_last && result_tile == desc_count - 1 && result_beat == TILE_BEATS - 1) ready = 1'b0;
            res_ready_drive <= ready;
        end
    end

    // Port rules
    int reset_edges = 0;
    int luma_idle_ready = 0;
    int tile_idle_ready = 0;
    logic res_waiting = 1'b0;
    logic [77:0] res_waiting_beat = '0;
    logic desc_waiting = 1'b0;
    logic [31:0] desc_waiting_data = '0;

    always @(posedge clk) begin
        if (!rst_n) begin
            reset_edges <= reset_edges + 1;
            res_waiting <= 1'b0;
            desc_waiting <= 1'b0;
            // The 2-flop synchronizer has asserted by the third edge, and every ready and valid
            // is gated by its output.
            if (reset_edges >= 2 && (luma_tready || tile_tready || res_tvalid || desc_valid)) begin
                fail("a stream ready or valid is high while the core is in reset");
            end
        end else begin
            reset_edges <= 0;

            // Held beats stay unchanged until taken
            if (res_waiting && (!res_tvalid || {res_tdata, res_tlast, res_tuser} !== res_waiting_beat)) begin
                fail("result beat changed or withdrawn before it was taken");
            end
            if (desc_waiting && (!desc_valid || desc_data !== desc_waiting_data)) begin
                fail("descriptor changed or withdrawn before it was taken");
            end
            res_waiting <= res_tvalid && !res_tready;
            res_waiting_beat <= {res_tdata, res_tlast, res_tuser};
            desc_waiting <= desc_valid && !desc_ready;
            desc_waiting_data <= desc_data;

            // No frame runs without an accepted START
            if (luma_tvalid && luma_tready && (!start_accepted || luma_done)) begin
                fail("luma beat taken with no frame started");
            end
            luma_idle_ready <= (luma_tready && (!start_accepted || luma_done)) ? luma_idle_ready + 1 : 0;
            if (luma_idle_ready == 2) begin
                fail($sformatf("luma_tready is high while no frame needs luma (started %0d, luma tiles %0d of %0d)",
                               start_accepted, luma_tile, frame_columns * frame_rows));
            end
            tile_idle_ready <= (tile_tready && !desc_valid && desc_seen == windows_done) ? tile_idle_ready + 1 : 0;
            if (tile_idle_ready == 2) begin
                fail("tile_tready is high while no window is expected");
            end
        end
    end

    // APB requester
    int apb_waits = 0;

    real last_pclk_rise = 0.0;

    always @(posedge pclk) begin
        last_pclk_rise = $realtime;
    end

    // A requester signal that changes on a pclk edge would be sampled on either side of it.
    task automatic apb_slot();
        real phase;
        phase = $realtime - last_pclk_rise;
        if (phase < 1.0 || phase > PCLK_PERIOD - 2.0) begin
            @(posedge pclk);
            #(APB_SKEW);
        end
    endtask

    task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error);
        int waits;
        apb_slot();
        psel = 1'b1;
        penable = 1'b0;
        pwrite = write;
        paddr = address;
        pwdata = data;
        @(posedge pclk);
        #(APB_SKEW);
        penable = 1'b1;
        @(posedge pclk);
        waits = 0;
        while (pready !== 1'b1) begin
            waits++;
            if (waits > 400) begin
                fail($sformatf("APB access to %03h never completed", address));
                break;
            end
            @(posedge pclk);
        end
        read_data = prdata;
        error = pslverr;
        apb_waits = waits;
        #(APB_SKEW);
        psel = 1'b0;
        penable = 1'b0;
    endtask

    task automatic write_register(input logic [11:0] address, input logic [31:0] data);
        logic [31:0] unused;
        logic error;
        apb_access(1'b1, address, data, unused, error);
        if (error !== 1'b0) fail($sformatf("write of %08h to %03h got pslverr", data, address));
    endtask

    task automatic read_register(input logic [11:0] address, output logic [31:0] data);
        logic error;
        apb_access(1'b0, address, 32'h0, data, error);
        if (error !== 1'b0) fail($sformatf("read of %03h got pslverr", address));
    endtask

    task automatic expect_register(input logic [11:0] address, input logic [31:0] expected,
                                   input logic [31:0] mask = 32'hFFFF_FFFF);
        logic [31:0] data;
        read_register(address, data);
        if ((data & mask) !== (expected & mask)) begin
            fail($sformatf("register %03h reads %08h, expected %08h under mask %08h", address, data, expected, mask));
        end
    endtask

    task automatic wait_pclk(input int count);
        repeat (count) @(posedge pclk);
    endtask

    task automatic wait_clk(input int count);
        repeat (count) @(posedge clk);
    endtask

    // Configuration
    int loaded_set = -1;

    task automatic stage_weight(input logic [255:0] word);
        for (int k = 0; k < 8; k++) begin
            write_register(WEIGHT_DATA + 12'(4 * k), word[32 * k +: 32]);
        end
    endtask

    task automatic load_weights(input int set);
        for (int index = 0; index < WEIGHT_WORDS; index++) begin
            stage_weight(weight_memory[set * WEIGHT_WORDS + index]);
            write_register(WEIGHT_WRITE, index);
        end
        expect_register(WEIGHT_WRITE, WEIGHT_WORDS - 1, 32'h3F);
        loaded_set = set;
    endtask

    task automatic program_frame(input int frame);
        if (frame_word(frame, 4) != loaded_set) load_weights(frame_word(frame, 4));
        write_register(FRAME_SIZE, frame_words[frame * FRAME_WORDS + 1]);
        write_register(THRESHOLD, frame_words[frame * FRAME_WORDS + 2]);
        write_register(SHIFT, frame_words[frame * FRAME_WORDS + 3]);
        for (int k = 0; k < 24; k++) begin
            write_register(BIAS + 12'(4 * k), frame_words[frame * FRAME_WORDS + 16 + k]);
        end
        for (int k = 0; k < 12; k++) begin
            write_register(SCALE + 12'(4 * k), frame_words[frame * FRAME_WORDS + 40 + k]);
        end
    endtask

    // Points the bench DMA and the checker at a frame
    task automatic arm_frame(input int frame);
        int windows;
        int first;
        frame_seed = frame_words[frame * FRAME_WORDS];
        frame_columns = frame_word(frame, 1) & 32'h7F;
        frame_rows = (frame_word(frame, 1) >> 16) & 32'h7F;
        frame_constant = frame_words[frame * FRAME_WORDS + 5][0];
        frame_constant_value = frame_words[frame * FRAME_WORDS + 5][15:8];
        luma_offset = frame_word(frame, 6);
        luma_count = frame_word(frame, 7);
        desc_offset = frame_word(frame, 10);
        desc_count = frame_word(frame, 11);
        first = frame_word(frame, 8);
        windows = frame_word(frame, 9);
        for (int k = 0; k < MAX_ORDINALS; k++) window_length[k] = WINDOW_BEATS;
        for (int k = 0; k < windows; k++) begin
            window_length[int'(window_entries[first + k][12:0])] = int'(window_entries[first + k][25:16]);
        end
        luma_hold_on = frame_words[frame * FRAME_WORDS + 13][31];
        luma_hold_tile = int'(frame_words[frame * FRAME_WORDS + 13][12:0]);
        luma_hold_beat = int'(frame_words[frame * FRAME_WORDS + 13][21:16]);
        luma_release_window = int'(frame_words[frame * FRAME_WORDS + 14][12:0]);
        luma_release_beat = int'(frame_words[frame * FRAME_WORDS + 14][25:16]);
        luma_released = 1'b0;
        mismatches = 0;
        arm_epoch++;
        streams_armed = 1'b1;
    endtask

    task automatic clear_status();
        write_register(STATUS, FLAGS);
        expect_register(STATUS, 32'h0);
    endtask

    task automatic write_start(output logic error);
        logic [31:0] unused;
        apb_access(1'b1, CTRL, 32'h1, unused, error);
        if (error === 1'b0) begin
            start_accepted = 1'b1;
            start_cycle = cycle;
        end
    endtask

    task automatic start_frame(input int frame);
        logic error;
        clear_status();
        write_register(IRQ_ENABLE, DONE);
        arm_frame(frame);
        write_start(error);
        if (error !== 1'b0) fail("START on an idle engine got pslverr");
    endtask

    // START until accepted, for the first accesses after a core reset
    task automatic start_with_retry();
        logic error;
        for (int attempt = 0; attempt < 30; attempt++) begin
            write_start(error);
            if (error === 1'b0) return;
            wait_pclk(2);
        end
        fail("START is still refused 60 pclk cycles after the core reset");
    endtask

    function automatic longint frame_cycle_limit();
        return 30000 + longint'(desc_count) * 22000 + 40 * longint'(frame_columns * frame_rows);
    endfunction

    task automatic check_frame_complete(input int frame);
        if (!luma_done) fail($sformatf("frame %0d ended with luma outstanding, tile %0d beat %0d", frame, luma_tile, luma_beat));
        if (desc_seen != desc_count) fail($sformatf("frame %0d issued %0d descriptors, expected %0d", frame, desc_seen, desc_count));
        if (windows_done != desc_count) fail($sformatf("frame %0d took %0d windows, expected %0d", frame, windows_done, desc_count));
        if (result_tile != desc_count || result_beat != 0) begin
            fail($sformatf("frame %0d returned %0d tiles and %0d beats, expected %0d tiles", frame, result_tile, result_beat, desc_count));
        end
        if (mismatches > 0) fail($sformatf("frame %0d had %0d result beats wrong", frame, mismatches));
    endtask

    task automatic wait_frame_done(input int frame);
        longint limit;
        logic [31:0] status;
        limit = cycle + frame_cycle_limit();
        while (irq !== 1'b1 && cycle < limit) @(posedge pclk);
        if (irq !== 1'b1) begin
            fail($sformatf("frame %0d: no DONE after %0d cycles (luma tile %0d, descriptors %0d, windows %0d, results %0d)",
                           frame, frame_cycle_limit(), luma_tile, desc_seen, windows_done, result_tile));
            return;
        end
        check_frame_complete(frame);
        read_register(STATUS, status);
        if (status !== (DONE | frame_words[frame * FRAME_WORDS + 12])) begin
            fail($sformatf("frame %0d ends with STATUS %02h, expected %02h", frame, status,
                           DONE | frame_words[frame * FRAME_WORDS + 12]));
        end
        start_accepted = 1'b0;
        write_register(STATUS, FLAGS);
        wait_pclk(2);
        if (irq !== 1'b0) fail("irq stays high after DONE is cleared");
        $display("frame %0d done at cycle %0d, %0d tiles", frame, cycle - start_cycle, desc_count);
    endtask

    task automatic run_frame(input int frame);
        program_frame(frame);
        start_frame(frame);
        wait_frame_done(frame);
    endtask

    // Resets
    task automatic disarm_streams();
        streams_armed = 1'b0;
        start_accepted = 1'b0;
        desc_hold = 1'b0;
        luma_pause = 1'b0;
    endtask

    task automatic power_on_reset(input real length);
        rst_n = 1'b0;
        presetn = 1'b0;
        #(length);
        rst_n = 1'b1;
        presetn = 1'b1;
        wait_pclk(4);
    endtask

    logic [31:0] main_random = 32'h0;

    function automatic real random_fraction();
        main_random = xorshift(main_random);
        return real'(main_random % 1000) / 1000.0;
    endfunction

    // Runs

    task automatic test_workload();
        longint interval;
        longint largest;
        longint latency;
        int bound;
        run_frame(0);
        largest = 0;
        for (int k = 1; k < desc_count; k++) begin
            interval = tile_done_cycle[k] - tile_done_cycle[k - 1];
            if (interval > largest) largest = interval;
        end
        $display("FIGURE tile_cycles %0d", largest);
        if (largest > longint'(TILE_BUDGET)) fail($sformatf("tile interval %0d cycles is above %0d", largest, TILE_BUDGET));

        // First tile: luma up to bit columns + 1, its window, one tile of compute, and the START crossing
        latency = tile_done_cycle[0] - start_cycle;
        bound = 32 * (frame_columns + 2) + WINDOW_BEATS + TILE_BUDGET + 40;
        $display("first tile latency %0d cycles, bound %0d", latency, bound);
        if (latency > longint'(bound)) fail("first tile latency above its bound");
    endtask

    task automatic test_large_frame();
        run_frame(0);
    endtask

    task automatic test_edges_stalls();
        luma_gap_percent = 30;
        tile_gap_percent = 25;
        res_stall_percent = 50;
        desc_stall_percent = 50;
        long_stalls = 1'b1;
        run_frame(0);
    endtask

    task automatic test_tlast();
        for (int frame = 0; frame < 4; frame++) begin
            run_frame(frame);
            $display("last luma window error at cycle %0d, last tile window error at cycle %0d",
                     luma_error_cycle, window_error_cycle);
        end
    endtask

    task automatic test_requant();
        for (int frame = 0; frame < 5; frame++) run_frame(frame);
    endtask

    // Core reset while each stream is busy, then a frame started by the first accesses after it
    task automatic test_core_reset();
        string stream_name [4] = '{"luma", "tile", "result", "descriptor"};
        logic [31:0] status;
        for (int stream = 0; stream < 4; stream++) begin
            program_frame(0);
            if (stream == 3) desc_hold = 1'b1;
            start_frame(0);
            case (stream)
                0: while (luma_taken < 10) @(posedge clk);
                1: while (window_beat < 200) @(posedge clk);
                2: while (result_beat < 100) @(posedge clk);
                default: begin
                    while (!desc_valid) @(posedge clk);
                    wait_clk(5);
                end
            endcase
            #(clk_period * random_fraction());
            $display("core reset during a %s transfer", stream_name[stream]);
            rst_n = 1'b0;
            disarm_streams();
            arm_frame(stream + 1);
            #(RESET_MINIMUM + 40.0 * random_fraction());
            rst_n = 1'b1;

            read_register(STATUS, status);
            if (status !== ABORT) fail($sformatf("first STATUS read after the core reset is %02h, expected ABORT alone", status));
            clear_status();
            program_frame(stream + 1);
            write_register(IRQ_ENABLE, DONE);
            start_with_retry();
            wait_frame_done(stream + 1);
        end
    endtask

    // APB reset mid-frame, then alone while idle, then the register fields
    task automatic test_apb_reset();
        logic [31:0] status;
        logic [31:0] unused;
        logic error;
        program_frame(0);
        start_frame(0);
        while (result_beat < 100) @(posedge clk);
        #(PCLK_PERIOD * random_fraction());
        presetn = 1'b0;
        #(RESET_MINIMUM + 40.0 * random_fraction());
        presetn = 1'b1;

        expect_register(FRAME_SIZE, FRAME_SIZE_RESET);
        expect_register(THRESHOLD, 32'h0);
        expect_register(SHIFT, 32'h0);
        expect_register(IRQ_ENABLE, 32'h0);
        expect_register(BIAS, 32'h0);
        expect_register(SCALE + 12'h2C, 32'h0);
        expect_register(WEIGHT_DATA + 12'h1C, 32'h0);
        expect_register(STATUS, BUSY);

        // BUSY outlives the APB reset, so a weight write is still refused
        stage_weight({8{32'hDEAD_BEEF}});
        apb_access(1'b1, WEIGHT_WRITE, 32'h4, unused, error);
        if (error !== 1'b1) fail("WEIGHT_WRITE during the frame after an APB reset got no pslverr");
        write_register(IRQ_ENABLE, DONE);

        // DONE only once the last result beat has left
        forever begin
            read_register(STATUS, status);
            if ((status & DONE) != 0) break;
            if (status !== BUSY) fail($sformatf("STATUS reads %02h while the frame runs", status));
            if (cycle - start_cycle > frame_cycle_limit()) begin
                fail("no DONE after the APB reset");
                break;
            end
            wait_pclk(40);
        end
        check_frame_complete(0);
        if (status !== DONE) fail($sformatf("STATUS reads %02h at the end of the frame, expected DONE", status));
        wait_pclk(2);
        if (irq !== 1'b1) fail("irq is low with DONE set and enabled");
        start_accepted = 1'b0;
        clear_status();

        // Alone while idle: the first access completes and no event appears
        wait_pclk(3);
        #(PCLK_PERIOD * random_fraction());
        presetn = 1'b0;
        #(RESET_MINIMUM);
        presetn = 1'b1;
        write_register(THRESHOLD, 32'h0000_1234);
        expect_register(THRESHOLD, 32'h0000_1234);
        wait_pclk(20);
        expect_register(STATUS, 32'h0);
        if (irq !== 1'b0) fail("irq is high after an APB reset");

        // Field widths, reserved bits and unlisted addresses
        expect_register(CTRL, 32'h0);
        write_register(IRQ_ENABLE, 32'hFFFF_FFFF);
        expect_register(IRQ_ENABLE, 32'h0000_001E);
        write_register(IRQ_ENABLE, 32'h0);
        write_register(SHIFT, 32'hFFFF_FFFF);
        expect_register(SHIFT, 32'h003F_3F3F);
        write_register(THRESHOLD, 32'hFFFF_FFFF);
        expect_register(THRESHOLD, 32'h0000_FFFF);
        write_register(THRESHOLD + 12'h3, 32'h0000_0042);
        expect_register(THRESHOLD, 32'h0000_0042);
        write_register(BIAS + 12'h5C, 32'h8000_0001);
        expect_register(BIAS + 12'h5C, 32'h8000_0001);
        write_register(SCALE + 12'h14, 32'hFFFF_0001);
        expect_register(SCALE + 12'h14, 32'hFFFF_0001);
        write_register(12'h070, 32'hFFFF_FFFF);
        expect_register(12'h070, 32'h0);
        expect_register(12'hFFC, 32'h0);
        write_register(FRAME_SIZE, 32'h0001_0001);
        for (int k = 0; k < 4; k++) begin
            logic [31:0] bad;
            logic [31:0] unused;
            bad = (k == 0) ? 32'h0001_0000 : (k == 1) ? 32'h0001_0079 : (k == 2) ? 32'h0000_0001 : 32'h0045_0001;
            apb_access(1'b1, FRAME_SIZE, bad, unused, error);
            if (error !== 1'b1) fail($sformatf("FRAME_SIZE write %08h out of range got no pslverr", bad));
        end
        expect_register(FRAME_SIZE, 32'h0001_0001);
        write_register(FRAME_SIZE, FRAME_SIZE_RESET);
        expect_register(FRAME_SIZE, FRAME_SIZE_RESET);

        // Weights survive the APB resets
        run_frame(1);

        // A frame whose last result beat leaves while presetn alone holds the register file in
        // reset still sets DONE. The beat is released 2, 6 and 10 pclk cycles into a reset of
        // about 12, so that the done event arrives inside the reset or as it ends.
        for (int shot = 0; shot < 3; shot++) begin
            program_frame(1);
            res_hold_last = 1'b1;
            start_frame(1);
            while (!(res_tvalid && result_tile == desc_count - 1 && result_beat == TILE_BEATS - 1)) begin
                if (cycle - start_cycle > frame_cycle_limit()) break;
                @(posedge clk);
            end
            #(PCLK_PERIOD * random_fraction());
            presetn = 1'b0;
            #(real'(2 + 4 * shot) * PCLK_PERIOD + PCLK_PERIOD * random_fraction());
            res_hold_last = 1'b0;
            while (result_tile != desc_count) @(posedge clk);
            #(real'(10 - 4 * shot) * PCLK_PERIOD);
            presetn = 1'b1;
            for (int k = 0; k < 20; k++) begin
                read_register(STATUS, status);
                if ((status & BUSY) == 0) break;
            end
            wait_pclk(4);
            read_register(STATUS, status);
            check_frame_complete(1);
            if (status !== DONE) begin
                fail($sformatf("frame ended %0d pclk cycles into an APB reset: STATUS %02h, expected DONE", 2 + 4 * shot, status));
            end
            start_accepted = 1'b0;
            clear_status();
        end
    endtask

    // Minimum-length resets swept over the START handshake
    int sweep_refused = 0;
    int sweep_ran = 0;

    task automatic sweep_point(input int kind, input real offset);
        logic [31:0] status;
        logic [31:0] unused;
        logic start_error;
        logic started;
        bit core;
        bit apb;
        core = (kind != 1);
        apb = (kind != 0);

        write_register(FRAME_SIZE, frame_words[1]);
        clear_status();
        write_register(IRQ_ENABLE, DONE);
        luma_pause = 1'b1;
        arm_frame(0);
        // START completes 8 pclk edges after this one, so the reset can also fall before it.
        @(posedge pclk);
        fork
            begin
                wait_pclk(6);
                #(APB_SKEW);
                write_start(start_error);
            end
            begin
                #(8.0 * PCLK_PERIOD + offset);
                if (core) begin
                    rst_n = 1'b0;
                    disarm_streams();
                    arm_frame(0);
                end
                if (apb) presetn = 1'b0;
                #(RESET_MINIMUM);
                rst_n = 1'b1;
                presetn = 1'b1;
            end
        join
        luma_pause = 1'b0;
        if (core) start_accepted = 1'b0;

        // First access after the reset
        read_register(STATUS, status);
        if (kind == 0) begin
            // A read that starts as the abort lands can still show BUSY. ABORT is required below.
            if (start_error === 1'b0 && status !== ABORT && status !== BUSY) begin
                fail($sformatf("core reset %0.2f ns after START: STATUS %02h, expected ABORT", offset, status));
            end
            if (start_error !== 1'b0 && status !== 32'h0) begin
                fail($sformatf("core reset %0.2f ns before a refused START: STATUS %02h", -offset, status));
            end
        end else begin
            expect_register(FRAME_SIZE, FRAME_SIZE_RESET);
            if ((status & ~BUSY) !== 32'h0) fail($sformatf("STATUS %02h after an APB reset", status));
        end

        // Whatever runs now must have come from that START
        started = 1'b0;
        repeat (300) begin
            @(posedge clk);
            if (luma_taken > 0) started = 1'b1;
        end
        if (kind == 1) begin
            if (started) begin
                if ((status & BUSY) == 0) fail("BUSY read 0 after an APB reset while the frame ran");
                write_register(IRQ_ENABLE, DONE);
                repeat (400) if (irq !== 1'b1) @(posedge pclk);
                check_frame_complete(0);
            end else begin
                if ((status & BUSY) != 0) fail("BUSY read 1 after an APB reset with no frame running");
                if (offset > 2.0 * PCLK_PERIOD) fail($sformatf("frame lost to an APB reset %0.2f ns after START", offset));
                start_accepted = 1'b0;
            end
        end
        if (start_error !== 1'b0) sweep_refused++;
        if (started) sweep_ran++;
        wait_pclk(4);
        expect_register(STATUS, (kind == 1 && started) ? DONE : (kind == 0 && start_error === 1'b0) ? ABORT : 32'h0);

        // The engine still runs a frame after it
        if (apb) write_register(FRAME_SIZE, frame_words[1]);
        clear_status();
        write_register(IRQ_ENABLE, DONE);
        arm_frame(0);
        start_with_retry();
        wait_frame_done(0);
    endtask

    task automatic test_reset_sweep();
        string kind_name [3] = '{"core", "APB", "both"};
        int first;
        int step;
        for (int kind = 0; kind < 3; kind++) begin
            first = (kind == 0) ? -50 : -10;
            step = (kind == 0) ? 1 : 2;
            sweep_refused = 0;
            sweep_ran = 0;
            for (int offset = first; offset <= 90; offset += step) begin
                sweep_point(kind, (real'(offset) + random_fraction()) * clk_period);
            end
            $display("%s reset swept from %0d to 90 cycles after START: %0d points, START refused %0d, frame ran %0d",
                     kind_name[kind], first, (90 - first) / step + 1, sweep_refused, sweep_ran);
            run_frame(1);
        end
    endtask

    // Requests that meet a running frame or a core reset
    task automatic test_busy();
        logic [31:0] status;
        logic [31:0] unused;
        logic error;
        int waits;

        // STATUS right after START, then START and WEIGHT_WRITE while busy
        program_frame(0);
        clear_status();
        write_register(IRQ_ENABLE, DONE);
        arm_frame(0);
        write_start(error);
        if (error !== 1'b0) fail("START on an idle engine got pslverr");
        read_register(STATUS, status);
        if ((status & BUSY) == 0) fail("STATUS read right after START shows BUSY low");
        apb_access(1'b1, CTRL, 32'h1, unused, error);
        if (error !== 1'b1) fail("START while busy got no pslverr");
        stage_weight({8{32'hDEAD_BEEF}});
        apb_access(1'b1, WEIGHT_WRITE, 32'h4, unused, error);
        if (error !== 1'b1) fail("WEIGHT_WRITE while busy got no pslverr");
        expect_register(STATUS, BUSY);
        wait_frame_done(0);

        // Configuration written while START crosses belongs to the next frame
        program_frame(1);
        clear_status();
        write_register(IRQ_ENABLE, DONE);
        arm_frame(1);
        write_start(error);
        write_register(FRAME_SIZE, frame_words[2 * FRAME_WORDS + 1]);
        waits = apb_waits;
        write_register(THRESHOLD, frame_words[2 * FRAME_WORDS + 2]);
        write_register(SHIFT, frame_words[2 * FRAME_WORDS + 3]);
        for (int k = 0; k < 24; k++) write_register(BIAS + 12'(4 * k), frame_words[2 * FRAME_WORDS + 16 + k]);
        for (int k = 0; k < 12; k++) write_register(SCALE + 12'(4 * k), frame_words[2 * FRAME_WORDS + 40 + k]);
        $display("configuration write after START waited %0d pclk cycles", waits);
        wait_frame_done(1);
        start_frame(2);
        wait_frame_done(2);

        // WEIGHT_WRITE with the core held in reset
        rst_n = 1'b0;
        disarm_streams();
        wait_pclk(6);
        stage_weight(weight_memory[4]);
        apb_access(1'b1, WEIGHT_WRITE, 32'h4, unused, error);
        if (error !== 1'b1) fail("WEIGHT_WRITE with the core in reset got no pslverr");
        rst_n = 1'b1;
        wait_pclk(8);
        expect_register(STATUS, 32'h0);

        // WEIGHT_WRITE that is waiting when the core enters reset
        for (int delay = -12; delay <= 40; delay += 4) begin
            @(posedge pclk);
            fork
                begin
                    @(posedge pclk);
                    #(APB_SKEW);
                    apb_access(1'b1, WEIGHT_WRITE, 32'h4, unused, error);
                end
                begin
                    #(2.0 * PCLK_PERIOD + real'(delay) * clk_period);
                    rst_n = 1'b0;
                    #(RESET_MINIMUM);
                    rst_n = 1'b1;
                end
            join
            if (delay < 0 && error !== 1'b1) begin
                fail($sformatf("WEIGHT_WRITE with the core entering reset %0d cycles earlier got no pslverr", -delay));
            end
            wait_pclk(8);
            expect_register(STATUS, 32'h0);
        end

        // Weights are whole after all of it
        write_register(WEIGHT_WRITE, 32'h4);
        run_frame(3);

        busy_at_frame_end();
    endtask

    // STATUS in every pclk cycle at the end of a frame
    // Core busy and the done toggle change on one clk edge. Counting pclk edges from there, core
    // busy is seen low after two, the busy flag clears on the third, the done toggle is seen after
    // three, DONE is set on the fourth and irq rises on the fifth. A read shows the state before
    // the edge that ends its setup phase, so the read ending on the irq edge shows DONE alone, the
    // one a cycle earlier shows neither bit, and every read before it shows BUSY.
    real end_irq_edge;
    real end_setup [$];
    logic [31:0] end_status [$];

    task automatic busy_at_frame_end();
        real release_delay [3] = '{0.5, 4.0, 7.5};
        int hits [3] = '{0, 0, 0};
        int offset;
        real release_edge;
        logic [31:0] expected;
        for (int shot = 0; shot < 6; shot++) begin
            end_irq_edge = -1.0;
            end_setup.delete();
            end_status.delete();
            res_hold_last = 1'b1;
            start_frame(3);
            while (!(res_tvalid && result_tile == desc_count - 1 && result_beat == TILE_BEATS - 1)) begin
                if (cycle - start_cycle > frame_cycle_limit()) break;
                @(posedge clk);
            end

            // Last result beat released at a set phase, reads from that cycle or the next
            @(posedge pclk);
            release_edge = $realtime;
            fork
                begin
                    #(release_delay[shot / 2]);
                    res_hold_last = 1'b0;
                end
                begin
                    real edge_time;
                    for (int k = 0; k < 40 && end_irq_edge < 0.0; k++) begin
                        @(posedge pclk);
                        edge_time = $realtime;
                        #1.0;
                        if (irq === 1'b1) end_irq_edge = edge_time;
                    end
                end
                begin
                    logic [31:0] status;
                    #(APB_SKEW + real'(shot % 2) * PCLK_PERIOD);
                    for (int k = 0; k < 20; k++) begin
                        read_register(STATUS, status);
                        end_setup.push_back($realtime - APB_SKEW - PCLK_PERIOD);
                        end_status.push_back(status);
                        if (end_irq_edge >= 0.0 && end_setup[$] > end_irq_edge) break;
                    end
                end
            join

            if (end_irq_edge < 0.0) begin
                fail($sformatf("end of frame %0d: irq did not rise", shot));
                return;
            end
            foreach (end_setup[k]) begin
                offset = int'($floor((end_setup[k] - end_irq_edge) / PCLK_PERIOD + 0.5));
                expected = (offset < -1) ? BUSY : (offset == -1) ? 32'h0 : DONE;
                if (end_status[k] !== expected) begin
                    fail($sformatf("end of frame %0d: STATUS read on the pclk edge %0d from the rise of irq is %02h, expected %02h",
                                   shot, offset, end_status[k], expected));
                end
                if (offset >= -2 && offset <= 0) hits[offset + 2]++;
            end
            $display("end of frame %0d: last result beat released %0.1f ns after a pclk edge, irq rose %0.0f ns later",
                     shot, release_delay[shot / 2], end_irq_edge - release_edge - release_delay[shot / 2]);
            wait_frame_done(3);
        end
        if (hits[0] == 0 || hits[1] == 0 || hits[2] == 0) begin
            fail($sformatf("STATUS reads on the pclk edges 2, 1 and 0 before irq rose: %0d, %0d, %0d", hits[0], hits[1], hits[2]));
        end
    endtask

    // Main sequence
    initial begin
        for (int k = 0; k < MAX_ORDINALS; k++) begin
            window_length[k] = WINDOW_BEATS;
            tile_done_cycle[k] = 0;
        end
        if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        main_random = xorshift(seed * 32'h0101_0101 + 32'h5151);
        luma_random = xorshift(main_random ^ 32'h1111);
        tile_random = xorshift(main_random ^ 32'h2222);
        res_random = xorshift(main_random ^ 32'h3333);
        desc_random = xorshift(main_random ^ 32'h4444);

        $readmemh({"tests/cases/", test_name, "_frames.hex"}, frame_words);
        $readmemh({"tests/cases/", test_name, "_luma.hex"}, luma_entries);
        $readmemh({"tests/cases/", test_name, "_windows.hex"}, window_entries);
        $readmemh({"tests/cases/", test_name, "_desc.hex"}, desc_expected);
        $readmemh({"tests/cases/", test_name, "_results.hex"}, result_expected);
        $readmemh("tests/cases/weights.hex", weight_memory);
        $display("test %s, seed %0d, clk %0.3f ns", test_name, seed, clk_period);

        power_on_reset(test_name == "reset_sweep" ? RESET_MINIMUM : 2.0 * RESET_MINIMUM);
        case (test_name)
            "workload": test_workload();
            "large_frame": test_large_frame();
            "edges_stalls": test_edges_stalls();
            "tlast": test_tlast();
            "requant": test_requant();
            "core_reset": test_core_reset();
            "apb_reset": test_apb_reset();
            "reset_sweep": test_reset_sweep();
            "busy": test_busy();
            default: fail({"unknown test ", test_name});
        endcase
        finish_run();
    end

    // Watchdog
    initial begin
        real limit;
        #1;
        limit = 0.6e6;
        if (test_name == "large_frame") limit = 1.0e6;
        #(limit);
        fail($sformatf("watchdog expired after %0.0f ns", limit));
        finish_run();
    end

endmodule
