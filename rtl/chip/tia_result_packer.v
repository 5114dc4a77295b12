// Result packer into the packet buffer

module tia_result_packer (
    input  wire        core_clk,
    input  wire        core_reset_n,
    input  wire        ch0_valid,
    input  wire [31:0] ch0_data,
    input  wire        ch0_last,
    output wire        ch0_pop,
    input  wire        ch1_valid,
    input  wire [31:0] ch1_data,
    input  wire        ch1_last,
    output wire        ch1_pop,
    input  wire        hold,
    output wire        idle,
    input  wire        reader_request,
    input  wire [9:0]  read_pointer,
    input  wire        header_fetched,
    input  wire        header_pending,
    input  wire        clear,
    output wire        write_request,
    output wire [8:0]  write_address,
    output wire [31:0] write_data,
    output reg  [9:0]  commit_pointer_q,
    output reg  [15:0] records_dropped_q
);

    reg         busy_q;
    reg         dropping_q;
    reg         drop_pending_q;
    reg         channel_q;
    reg         last_channel_q;
    reg         header_due_q;
    reg  [7:0]  count_q;
    reg  [9:0]  records_q;
    wire        pick;
    wire        channel;
    wire        head_valid;
    wire [31:0] head_data;
    wire        head_last;
    wire        start;
    wire [9:0]  used;
    wire [10:0] free_words;
    wire [10:0] needed;
    wire        fits;
    wire        take;
    wire        store;
    wire        header_write;
    wire [9:0]  word_pointer;
    wire [10:0] records_total;
    wire [16:0] dropped_plus_one;
    wire [16:0] dropped_plus_cleared;

    // Alternate between channels, whole records at a time
    assign pick = last_channel_q ? ~ch0_valid : ch1_valid;
    assign channel = busy_q ? channel_q : pick;
    assign head_valid = channel ? ch1_valid : ch0_valid;
    assign head_data = channel ? ch1_data : ch0_data;
    assign head_last = channel ? ch1_last : ch0_last;
    assign start = ~busy_q & ~header_due_q & ~hold & head_valid;

    // Decide from the length in word 0 whether the record and its header fit. The decision
    // takes a cycle of its own to keep it off the res_ready path.
    assign used = commit_pointer_q - read_pointer;
    assign free_words = 11'd512 - {1'b0, used};
    assign needed = {3'd0, head_data[23:16]} + 11'd1;
    assign fits = (needed <= free_words);

    // Let a word wait while the reader has the port
    assign take = busy_q & head_valid & (dropping_q | ~reader_request);
    assign store = take & ~dropping_q;
    assign header_write = header_due_q & ~reader_request;
    assign ch0_pop = take & ~channel;
    assign ch1_pop = take & channel;

    // Write the words after the header slot, and the header last
    assign word_pointer = commit_pointer_q + {2'd0, count_q} + 10'd1;
    assign write_request = header_write | store;
    assign write_address = header_write ? commit_pointer_q[8:0] : word_pointer[8:0];
    assign write_data = header_write ? {23'd0, channel_q, count_q} : head_data;
    assign idle = ~busy_q & ~header_due_q;

    // A dropped record is counted one cycle after its last word, so that the count's enable is a register and not
    // the take decision, which depends on the result inputs across u_ch1 (route 5: -0.70 ns at the slow corner into
    // records_dropped_q). A clear in that cycle adds the pending record to the count it keeps.
    assign records_total = {1'b0, records_q} + {10'd0, header_pending};
    assign dropped_plus_one = {1'b0, records_dropped_q} + 17'd1;
    assign dropped_plus_cleared = {1'b0, records_dropped_q} + {6'd0, records_total} + {16'd0, drop_pending_q};

    always @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            busy_q <= 1'b0;
            dropping_q <= 1'b0;
            channel_q <= 1'b0;
            last_channel_q <= 1'b1;
            header_due_q <= 1'b0;
            count_q <= 8'd0;
            commit_pointer_q <= 10'd0;
            records_q <= 10'd0;
            records_dropped_q <= 16'd0;
            drop_pending_q <= 1'b0;
        end else if (clear) begin
            busy_q <= 1'b0;
            header_due_q <= 1'b0;
            count_q <= 8'd0;
            commit_pointer_q <= 10'd0;
            records_q <= 10'd0;
            records_dropped_q <= dropped_plus_cleared[16] ? 16'hFFFF : dropped_plus_cleared[15:0];
            drop_pending_q <= 1'b0;
        end else begin
            drop_pending_q <= 1'b0;

            if (drop_pending_q && !dropped_plus_one[16]) begin
                records_dropped_q <= dropped_plus_one[15:0];
            end

            if (start) begin
                busy_q <= 1'b1;
                dropping_q <= ~fits;
                channel_q <= pick;
            end

            if (store) begin
                count_q <= count_q + 8'd1;
            end

            // Close the record on its last word
            if (take && head_last) begin
                busy_q <= 1'b0;
                last_channel_q <= channel;

                if (dropping_q) begin
                    drop_pending_q <= 1'b1;
                end else begin
                    header_due_q <= 1'b1;
                end
            end

            // Publish the record once its header is written
            if (header_write) begin
                header_due_q <= 1'b0;
                count_q <= 8'd0;
                commit_pointer_q <= word_pointer;
            end

            if (header_write && !header_fetched) begin
                records_q <= records_q + 10'd1;
            end else if (!header_write && header_fetched) begin
                records_q <= records_q - 10'd1;
            end
        end
    end

endmodule
