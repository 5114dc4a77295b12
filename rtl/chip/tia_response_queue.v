// Read response queue

module tia_response_queue (
    input  wire        core_clk,
    input  wire        hl_gclk,
    input  wire        core_reset_n,
    input  wire        push,
    input  wire [1:0]  push_status,
    input  wire [31:0] push_data,
    output wire        space,
    output wire        available,
    output wire [1:0]  head_status,
    output wire [31:0] head_data,
    input  wire        pop
);

    reg  [33:0] entry_q [0:3];
    reg  [33:0] head_q;
    reg         head_valid_q;
    reg  [2:0]  write_pointer_q;
    reg  [2:0]  read_pointer_q;
    wire [2:0]  occupancy;
    wire        stored;
    wire        load;

    // Push on the core clock, pop on the link clock
    assign occupancy = write_pointer_q - read_pointer_q;
    assign space = (occupancy != 3'd4);
    assign stored = (occupancy != 3'd0);

    // Hand the transmitter its response from a register of its own
    // The transmitter sits in the south band beside the host link pads and the entries beside the command unit, so
    // in capture mode, where the link registers run at the core rate, the pop would return to the read pointer in
    // the same cycle in which the pointer chose the head (route 5: -1.25 ns at the slow corner). The head register
    // takes the oldest entry whenever it is empty or popped, one link cycle after the push, and the queue holds one
    // response more.
    assign load = stored & (~head_valid_q | pop);
    assign available = head_valid_q;

    always @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            write_pointer_q <= 3'd0;
        end else if (push) begin
            write_pointer_q <= write_pointer_q + 3'd1;
        end
    end

    always @(posedge core_clk) begin
        if (push) begin
            entry_q[write_pointer_q[1:0]] <= {push_status, push_data};
        end
    end

    always @(posedge hl_gclk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            read_pointer_q <= 3'd0;
            head_valid_q <= 1'b0;
        end else begin
            if (load) begin
                read_pointer_q <= read_pointer_q + 3'd1;
            end
            if (pop || !head_valid_q) begin
                head_valid_q <= stored;
            end
        end
    end

    always @(posedge hl_gclk) begin
        if (load) begin
            head_q <= entry_q[read_pointer_q[1:0]];
        end
    end

    assign head_status = head_q[33:32];
    assign head_data = head_q[31:0];

    // Check that the transmitter pops only a response it holds
    // The pop comes from a register, so a gate-level run that starts from random register values may hold it high
    // at the first edge, before the reset has reached it (the channel's sign-off saw that from seed3); the check
    // therefore starts from the third edge and leaves out the reset. The counter exists only in simulation.
`ifndef SYNTHESIS
    integer checked_edges = 0;
    always @(posedge hl_gclk) begin
        if (checked_edges < 2) begin
            checked_edges <= checked_edges + 1;
        end else if (pop && core_reset_n) begin
            assert (head_valid_q)
            else $error("tia_response_queue: pop with no response held");
        end
    end
`endif

endmodule
