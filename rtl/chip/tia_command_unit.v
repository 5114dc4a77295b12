// Register access and channel requests

module tia_command_unit (
    input  wire        core_clk,
    input  wire        core_reset_n,
    input  wire        command_valid,
    input  wire        command_write,
    input  wire [15:0] command_address,
    input  wire [31:0] command_data,
    output wire        command_taken,
    output reg         ch0_cfg_req,
    output reg         ch1_cfg_req,
    output reg         cfg_write,
    output reg  [12:0] cfg_addr,
    output reg  [31:0] cfg_wdata,
    input  wire        ch0_cfg_ack,
    input  wire        ch0_cfg_busy,
    input  wire [31:0] ch0_cfg_rdata,
    input  wire        ch1_cfg_ack,
    input  wire        ch1_cfg_busy,
    input  wire [31:0] ch1_cfg_rdata,
    input  wire        response_space,
    output reg         response_push,
    output reg  [1:0]  response_status,
    output reg  [31:0] response_data,
    input  wire [2:0]  chip_status,
    input  wire [15:0] drop_count0,
    input  wire [15:0] drop_count1,
    input  wire [15:0] bad_packets,
    input  wire [15:0] records_dropped,
    input  wire [9:0]  bist_status,
    input  wire [15:0] packet_aborts
);

    localparam STATUS_DONE = 2'd0;
    localparam STATUS_BUSY = 2'd1;
    localparam STATUS_UNMAPPED = 2'd3;

    reg         waiting_q;
    reg         waiting_channel_q;
    reg         refused_valid_q;
    reg  [15:0] refused_address_q;
    reg  [15:0] refused_count_q;
    reg  [15:0] pending_address_q;
    reg         shared_read_q;
    reg         shared_mapped_q;
    reg  [31:0] shared_data_q;
    reg  [31:0] shared_data;
    reg  [2:0]  chip_status_q;
    reg  [15:0] drop_count0_q;
    reg  [15:0] drop_count1_q;
    reg  [15:0] bad_packets_q;
    reg  [15:0] records_dropped_q;
    reg  [9:0]  bist_status_q;
    reg  [15:0] packet_aborts_q;
    reg         shared_mapped;
    wire [1:0]  target;
    wire        to_channel;
    wire        to_shared;
    wire        start;
    wire        ack;
    wire        busy;
    wire [31:0] rdata;
    wire        refuse_now;
    wire        reading_refused;

    assign target = command_address[15:14];
    assign to_channel = ~command_address[13] & ((target == 2'd1) | (target == 2'd2));
    assign to_shared = ~command_address[13] & (target == 2'd0);

    // Hold a read until the response queue has room, counting a push in flight
    // A shared or unmapped read is answered one cycle after it starts: its data is registered next to the status
    // registers it selects and then moved to the response register, so that no single cycle carries the address to
    // those registers and the data back (the read took 9.2 ns at the slow corner on route 5, 8.47 ns allowed).
    assign start = command_valid & ~waiting_q & ~shared_read_q & (command_write | (response_space & ~response_push));
    assign command_taken = start;

    assign ack = waiting_channel_q ? ch1_cfg_ack : ch0_cfg_ack;
    assign busy = waiting_channel_q ? ch1_cfg_busy : ch0_cfg_busy;
    assign rdata = waiting_channel_q ? ch1_cfg_rdata : ch0_cfg_rdata;

    // Take a copy of the status inputs every cycle
    // Their sources lie on both sides of u_ch1, and route 6 still read -0.77 ns at the slow corner from the command
    // address into shared_data_q, because the read mux sat with its sources across the partition from the address
    // and from the register. With local copies the mux and both of its registers sit together; a read returns the
    // values of one cycle earlier.
    always @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            chip_status_q <= 3'd0;
            drop_count0_q <= 16'd0;
            drop_count1_q <= 16'd0;
            bad_packets_q <= 16'd0;
            records_dropped_q <= 16'd0;
            bist_status_q <= 10'd0;
            packet_aborts_q <= 16'd0;
        end else begin
            chip_status_q <= chip_status;
            drop_count0_q <= drop_count0;
            drop_count1_q <= drop_count1;
            bad_packets_q <= bad_packets;
            records_dropped_q <= records_dropped;
            bist_status_q <= bist_status;
            packet_aborts_q <= packet_aborts;
        end
    end

    // Decode the shared registers
    always @(*) begin
        shared_mapped = 1'b1;
        shared_data = 32'd0;

        case (command_address[12:0])
            13'h000: shared_data = 32'h54494101;
            13'h001: shared_data = {29'd0, chip_status_q};
            13'h002: shared_data = {16'd0, drop_count0_q};
            13'h003: shared_data = {16'd0, drop_count1_q};
            13'h004: shared_data = {16'd0, bad_packets_q};
            13'h005: shared_data = {16'd0, records_dropped_q};
            13'h006: shared_data = {16'd0, refused_count_q};
            13'h007: shared_data = {15'd0, refused_valid_q, refused_address_q};
            13'h008: shared_data = {22'd0, bist_status_q};
            13'h009: shared_data = {16'd0, packet_aborts_q};
            default: shared_mapped = 1'b0;
        endcase
    end

    // Refuse every shared write, since those registers are read-only
    assign refuse_now = (start & command_write & ~to_channel) | (waiting_q & ack & cfg_write & busy);
    assign reading_refused = start & ~command_write & to_shared & (command_address[12:0] == 13'h007);

    always @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            waiting_q <= 1'b0;
            waiting_channel_q <= 1'b0;
            ch0_cfg_req <= 1'b0;
            ch1_cfg_req <= 1'b0;
            cfg_write <= 1'b0;
            cfg_addr <= 13'd0;
            cfg_wdata <= 32'd0;
            response_push <= 1'b0;
            response_status <= 2'd0;
            response_data <= 32'd0;
            refused_valid_q <= 1'b0;
            refused_address_q <= 16'd0;
            refused_count_q <= 16'd0;
            pending_address_q <= 16'd0;
            shared_read_q <= 1'b0;
            shared_mapped_q <= 1'b0;
            shared_data_q <= 32'd0;
        end else begin
            ch0_cfg_req <= 1'b0;
            ch1_cfg_req <= 1'b0;
            response_push <= 1'b0;
            shared_read_q <= 1'b0;

            // Issue a channel request, one outstanding in all
            if (start && to_channel) begin
                waiting_q <= 1'b1;
                waiting_channel_q <= (target == 2'd2);
                ch0_cfg_req <= (target == 2'd1);
                ch1_cfg_req <= (target == 2'd2);
                cfg_write <= command_write;
                cfg_addr <= command_address[12:0];
                cfg_wdata <= command_data;
                pending_address_q <= command_address;
            end

            // Take shared and unmapped reads, and answer them in the next cycle
            if (start && !command_write && !to_channel) begin
                shared_read_q <= 1'b1;
                shared_mapped_q <= to_shared & shared_mapped;
                shared_data_q <= (to_shared & shared_mapped) ? shared_data : 32'd0;
            end

            if (shared_read_q) begin
                response_push <= 1'b1;
                response_status <= shared_mapped_q ? STATUS_DONE : STATUS_UNMAPPED;
                response_data <= shared_data_q;
            end

            // Take the channel answer
            if (waiting_q && ack) begin
                waiting_q <= 1'b0;

                if (!cfg_write) begin
                    response_push <= 1'b1;

                    if (!busy) begin
                        response_status <= STATUS_DONE;
                        response_data <= rdata;
                    end else begin
                        response_status <= (rdata[1:0] == 2'd1) ? STATUS_BUSY : STATUS_UNMAPPED;
                        response_data <= 32'd0;
                    end
                end
            end

            // Keep the first refused address until it is read
            if (reading_refused) begin
                refused_valid_q <= 1'b0;
                refused_address_q <= 16'd0;
            end

            if (refuse_now) begin
                if (refused_count_q != 16'hFFFF) begin
                    refused_count_q <= refused_count_q + 16'd1;
                end

                if (!refused_valid_q) begin
                    refused_valid_q <= 1'b1;
                    refused_address_q <= start ? command_address : pending_address_q;
                end
            end
        end
    end

endmodule
