// ----------------------------------------------------------------------------
// dfe_channel_filter.v : four-engine polyphase channel filter, decimate 4/8/16
// ----------------------------------------------------------------------------

module dfe_channel_filter (
    input  wire        clk,
    input  wire        reset,
    input  wire        scan_en,
    input  wire        fifo_valid,
    input  wire [27:0] fifo_data,
    output wire        fifo_pop,
    input  wire        fifo_flush,
    input  wire        cfg_hold,
    input  wire [1:0]  cfg_decim,
    input  wire        cfg_iq_swap,
    output reg         held,
    input  wire        coef_write,
    input  wire [7:0]  coef_addr,
    input  wire [27:0] coef_data,
    output reg         out_valid,
    output reg  [15:0] out_i,
    output reg  [15:0] out_q
);

    function [35:0] carry;
        input [35:0] a;
        input [35:0] b;
        input [35:0] c;
        begin
            carry = ((a & b) | (a & c) | (b & c)) << 1;
        end
    endfunction

    // ------------------------------------------------------------------------
    // Hold, restart and decimation
    // ------------------------------------------------------------------------

    reg active;
    reg decim_4;
    reg decim_8;

    always @(posedge clk) begin
        if (reset) begin
            held <= 1'b1;
            active <= 1'b0;
        end else begin
            held <= cfg_hold;
            active <= ~cfg_hold & ~fifo_flush;
        end
    end

    // The decimation follows the configuration until the cycle of release.
    always @(posedge clk) begin
        if (!active) begin
            decim_4 <= cfg_decim == 2'd0;
            decim_8 <= cfg_decim == 2'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Sample staging
    // ------------------------------------------------------------------------

    // Word n of a run belongs to engine (-n mod 4). A group holds one word for
    // every engine and is written to the four delay banks in one cycle.
    reg  [1:0]  slot;
    reg         group_pending;
    wire [27:0] group_word [0:3];

    wire write_now;
    wire take = fifo_pop & active;

    assign fifo_pop = fifo_valid & (~active | ~group_pending);

    always @(posedge clk) begin
        if (!active)
            slot <= 2'd0;
        else if (take)
            slot <= slot - 2'd1;
    end

    always @(posedge clk) begin
        if (!active)
            group_pending <= 1'b0;
        else if (take && slot == 2'd0)
            group_pending <= 1'b1;
        else if (write_now)
            group_pending <= 1'b0;
    end

    genvar engine;
    generate
        for (engine = 0; engine < 4; engine = engine + 1) begin : g_staging
            reg [27:0] word;

            // Slots 1 to 3 are cleared while stopped, so the first group of a
            // run carries zeros for the samples before x[0].
            wire load = (take && slot == engine) || (!active && engine != 0);

            always @(posedge clk) begin
                if (load)
                    word <= active ? fifo_data : 28'd0;
            end

            assign group_word[engine] = word;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Schedule
    // ------------------------------------------------------------------------

    reg       reading;
    reg [5:0] tap;
    reg [5:0] read_address;
    reg [5:0] live_limit;
    reg [2:0] groups_needed;
    reg [5:0] write_address;
    reg [5:0] written;

    wire [5:0] last_tap = decim_4 ? 6'd11 : decim_8 ? 6'd23 : 6'd47;
    wire [2:0] group_count = decim_4 ? 3'd1 : decim_8 ? 3'd2 : 3'd4;

    // A pending group takes the banks ahead of a read, but only while the
    // next output still needs it. A write further ahead could land on a
    // word that the running output has yet to read.
    assign write_now = active & group_pending & (groups_needed != 3'd0);

    wire read_now = active & ~write_now & (reading | (groups_needed == 3'd0));
    wire start = read_now & ~reading;

    wire [5:0] tap_now = start ? 6'd0 : tap;
    wire [5:0] address_now = start ? write_address - 6'd1 : read_address;
    wire [5:0] limit_now = start ? written - 6'd1 : live_limit;
    wire       last_now = tap_now == last_tap;

    always @(posedge clk) begin
        if (!active) begin
            reading <= 1'b0;
            groups_needed <= 3'd1;
            write_address <= 6'd0;
            written <= 6'd0;
        end else begin
            if (read_now)
                reading <= ~last_now;

            if (start)
                groups_needed <= group_count;
            else if (write_now)
                groups_needed <= groups_needed - 3'd1;

            if (write_now)
                write_address <= write_address + 6'd1;

            if (write_now && written != 6'd63)
                written <= written + 6'd1;
        end
    end

    always @(posedge clk) begin
        if (read_now) begin
            tap <= tap_now + 6'd1;
            read_address <= address_now - 6'd1;
            live_limit <= limit_now;
        end
    end

    // ------------------------------------------------------------------------
    // Bank commands
    // ------------------------------------------------------------------------

    reg        sample_enable;
    reg        sample_write;
    reg [5:0]  sample_address;
    reg        coef_enable;
    reg [3:0]  coef_write_engine;
    reg [5:0]  coef_address;
    reg [27:0] coef_word;

    always @(posedge clk) begin
        if (reset) begin
            sample_enable <= 1'b0;
            sample_write <= 1'b0;
            coef_enable <= 1'b0;
            coef_write_engine <= 4'd0;
        end else begin
            sample_enable <= write_now | read_now;
            sample_write <= write_now;
            coef_enable <= read_now | coef_write;
            coef_write_engine <= {4{coef_write}} & (4'd1 << coef_addr[1:0]);
        end
    end

    always @(posedge clk) begin
        sample_address <= write_now ? write_address : address_now;
        coef_address <= coef_write ? coef_addr[7:2] : tap_now;
    end

    always @(posedge clk) begin
        if (coef_write)
            coef_word <= coef_data;
    end

    // ------------------------------------------------------------------------
    // Tap tags
    // ------------------------------------------------------------------------

    // Tags follow each read from the command flops (stage 0) to the bank
    // words (2), the compressed terms (3) and the accumulators (4).
    reg [3:1] tag_read;
    reg [2:1] tag_first;
    reg [3:1] tag_last;
    reg       issue_read;
    reg       issue_live;
    reg       issue_first;
    reg       issue_last;
    reg       partial_done;

    always @(posedge clk) begin
        if (!active) begin
            issue_read <= 1'b0;
            tag_read <= 3'd0;
            partial_done <= 1'b0;
        end else begin
            issue_read <= read_now;
            tag_read <= {tag_read[2:1], issue_read};
            partial_done <= tag_read[3] & tag_last[3];
        end
    end

    always @(posedge clk) begin
        issue_live <= read_now & (tap_now <= limit_now);
        issue_first <= start;
        issue_last <= last_now;
        tag_first <= {tag_first[1], issue_first};
        tag_last <= {tag_last[2:1], issue_last};
    end

    // ------------------------------------------------------------------------
    // Engines
    // ------------------------------------------------------------------------

    wire [35:0] partial_i_s [0:3];
    wire [35:0] partial_i_c [0:3];
    wire [35:0] partial_q_s [0:3];
    wire [35:0] partial_q_c [0:3];

    generate
        for (engine = 0; engine < 4; engine = engine + 1) begin : g_engine
            dfe_channel_engine u_engine (
                .clk            (clk),
                .sample_enable  (sample_enable),
                .sample_write   (sample_write),
                .sample_address (sample_address),
                .sample_data    (group_word[engine]),
                .coef_enable    (coef_enable),
                .coef_write     (coef_write_engine[engine]),
                .coef_address   (coef_address),
                .coef_data      (coef_word),
                .tap_live       (issue_live),
                .tap_first      (tag_first[2]),
                .sum_i_s        (partial_i_s[engine]),
                .sum_i_c        (partial_i_c[engine]),
                .sum_q_s        (partial_q_s[engine]),
                .sum_q_c        (partial_q_c[engine])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Combine, round and saturate
    // ------------------------------------------------------------------------

    reg combine_valid;
    reg low_valid;
    reg total_valid;

    always @(posedge clk) begin
        if (reset || !active) begin
            combine_valid <= 1'b0;
            low_valid <= 1'b0;
            total_valid <= 1'b0;
            out_valid <= 1'b0;
        end else begin
            combine_valid <= partial_done;
            low_valid <= combine_valid;
            total_valid <= low_valid;
            out_valid <= total_valid;
        end
    end

    // The eight carry-save vectors of each part and the rounding constant
    // (2^10, round half up) are compressed to two, then added in two halves
    // of 18 bits. The stages run every cycle and the valid bits mark the one
    // that holds an output.
    wire [35:11] total_i;
    wire [35:11] total_q;

    genvar part;
    generate
        for (part = 0; part < 2; part = part + 1) begin : g_combine
            wire [35:0] vector [0:8];
            wire [35:0] level1 [0:5];
            wire [35:0] level2 [0:3];
            wire [35:0] level3 [0:2];
            reg  [35:0] combine_s;
            reg  [35:0] combine_c;
            wire [18:0] low_sum = {1'b0, combine_s[17:0]} + {1'b0, combine_c[17:0]};
            reg  [17:11] low;
            reg         low_carry;
            reg  [35:18] high_s;
            reg  [35:18] high_c;
            reg  [35:11] total;

            for (engine = 0; engine < 4; engine = engine + 1) begin : g_vector
                assign vector[2 * engine] = part == 0 ? partial_i_s[engine] : partial_q_s[engine];
                assign vector[2 * engine + 1] = part == 0 ? partial_i_c[engine] : partial_q_c[engine];
            end
            assign vector[8] = 36'd1024;

            // nine to six
            for (engine = 0; engine < 3; engine = engine + 1) begin : g_level1
                assign level1[2 * engine] = vector[3 * engine] ^ vector[3 * engine + 1] ^ vector[3 * engine + 2];
                assign level1[2 * engine + 1] = carry(vector[3 * engine], vector[3 * engine + 1], vector[3 * engine + 2]);
            end

            // six to four
            assign level2[0] = level1[0] ^ level1[1] ^ level1[2];
            assign level2[1] = carry(level1[0], level1[1], level1[2]);
            assign level2[2] = level1[3] ^ level1[4] ^ level1[5];
            assign level2[3] = carry(level1[3], level1[4], level1[5]);

            // four to three
            assign level3[0] = level2[0] ^ level2[1] ^ level2[2];
            assign level3[1] = carry(level2[0], level2[1], level2[2]);
            assign level3[2] = level2[3];

            always @(posedge clk) begin
                combine_s <= level3[0] ^ level3[1] ^ level3[2];
                combine_c <= carry(level3[0], level3[1], level3[2]);
            end

            // low half
            always @(posedge clk) begin
                low_carry <= low_sum[18];
                low <= low_sum[17:11];
                high_s <= combine_s[35:18];
                high_c <= combine_c[35:18];
            end

            // high half
            always @(posedge clk) begin
                total <= {high_s + high_c + {17'd0, low_carry}, low};
            end

            if (part == 0)
                assign total_i = total;
            else
                assign total_q = total;
        end
    endgenerate

    wire fits_i = &total_i[35:26] | ~|total_i[35:26];
    wire fits_q = &total_q[35:26] | ~|total_q[35:26];

    wire [15:0] result_i = fits_i ? total_i[26:11] : {total_i[35], {15{~total_i[35]}}};
    wire [15:0] result_q = fits_q ? total_q[26:11] : {total_q[35], {15{~total_q[35]}}};

    // CTRL IQ_SWAP (release 1.1) selects the parts only on a load, so each
    // register holds its own value between loads. The registers see the old
    // cfg_iq_swap on the edge that applies a new one.
    always @(posedge clk) begin
        if (total_valid) begin
            out_i <= cfg_iq_swap ? result_q : result_i;
            out_q <= cfg_iq_swap ? result_i : result_q;
        end
    end

endmodule
