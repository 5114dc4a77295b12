// Result word queue for one channel

module tia_result_input (
    input  wire        core_clk,
    input  wire        core_reset_n,
    input  wire        res_valid,
    input  wire [31:0] res_data,
    input  wire        res_last,
    output reg         res_ready,
    output reg         head_valid,
    output wire [31:0] head_data,
    output wire        head_last,
    input  wire        pop
);

    reg  [32:0] entry_q [0:3];
    reg  [32:0] head_q;
    reg  [2:0]  write_pointer_q;
    reg  [2:0]  read_pointer_q;
    wire [2:0]  write_pointer_next;
    wire [2:0]  read_pointer_next;
    wire [2:0]  occupancy_next;
    wire        stored;
    wire        load;

    // Hand the reader its word from a register of its own
    // The reader sits in the south band and this queue's entries beside the channel's port, so the reader's pop
    // would otherwise return to the pointers in the same cycle in which they chose its word (route 5: -0.70 ns at
    // the slow corner into the packer's drop count). The head register takes the oldest entry whenever it is empty
    // or popped, so a word reaches the reader one cycle later than before and the queue holds one word more.
    assign stored = (write_pointer_q != read_pointer_q);
    assign load = stored & (~head_valid | pop);

    assign write_pointer_next = write_pointer_q + {2'd0, res_valid};
    assign read_pointer_next = read_pointer_q + {2'd0, load};
    assign occupancy_next = write_pointer_next - read_pointer_next;

    // Lower res_ready once two words are held. The channel registers res_ready, so the word in
    // transit and two more can still arrive, and the four entries take them.
    always @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            write_pointer_q <= 3'd0;
            read_pointer_q <= 3'd0;
            res_ready <= 1'b0;
            head_valid <= 1'b0;
        end else begin
            write_pointer_q <= write_pointer_next;
            read_pointer_q <= read_pointer_next;
            res_ready <= (occupancy_next < 3'd2);

            if (pop || !head_valid) begin
                head_valid <= stored;
            end
        end
    end

    always @(posedge core_clk) begin
        if (load) begin
            head_q <= entry_q[read_pointer_q[1:0]];
        end
    end

    always @(posedge core_clk) begin
        if (res_valid) begin
            entry_q[write_pointer_q[1:0]] <= {res_last, res_data};
        end
    end

    assign head_data = head_q[31:0];
    assign head_last = head_q[32];

    // Check that the channel never overruns the queue and that the reader pops only a word it holds
    always @(posedge core_clk) begin
        if (res_valid) begin
            assert ((write_pointer_q - read_pointer_q) != 3'd4 || load)
            else $error("tia_result_input: result word arrived with the queue full");
        end
        if (pop) begin
            assert (head_valid)
            else $error("tia_result_input: pop with no word held");
        end
    end

endmodule
