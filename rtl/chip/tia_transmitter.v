// Host link transmitter

module tia_transmitter (
    input  wire        hl_gclk,
    input  wire        hl_ogclk,
    input  wire        core_reset_n,
    input  wire        hl_out_ready,
    input  wire        hold,
    input  wire        response_available,
    input  wire [1:0]  response_status,
    input  wire [31:0] response_data,
    output reg         response_pop,
    input  wire        header_valid,
    input  wire        header_channel,
    input  wire [7:0]  header_count,
    output reg         record_taken_q,
    input  wire [1:0]  word_write_pointer,
    input  wire [31:0] word0,
    input  wire [31:0] word1,
    output reg  [1:0]  word_read_pointer_q,
    output wire        record_active,
    output reg         aborted_q,
    output reg  [15:0] packet_aborts_q,
    output reg  [7:0]  hl_out_data_q,
    output reg         hl_out_valid_q
);

    localparam PACKET_NONE = 2'd0;
    localparam PACKET_RESPONSE = 2'd1;
    localparam PACKET_RECORD = 2'd2;

    reg  [1:0]  packet_q;
    reg  [2:0]  index_q;
    reg  [7:0]  length_q;
    reg  [7:0]  words_left_q;
    reg  [1:0]  byte_q;
    reg  [23:0] word_rest_q;
    reg  [10:0] stalled_q;
    reg  [7:0]  offer_data_q;
    wire        response_done;
    reg         offer_valid_q;
    reg  [7:0]  next_data;
    reg         next_valid;
    reg         start_response;
    reg         start_record;
    reg         take_word;
    reg         finish;
    wire        advance;
    wire        word_ready;
    wire [31:0] word_head;
    wire        abort_now;
    wire [16:0] aborts_plus_one;

    // Offer a new byte once the last was taken or none was on offer
    assign advance = ~offer_valid_q | hl_out_ready;
    assign word_ready = (word_write_pointer != word_read_pointer_q);
    assign word_head = word_read_pointer_q[0] ? word1 : word0;

    // Choose the next byte from registered state alone, so that hl_out_ready only selects
    always @(*) begin
        next_data = 8'd0;
        next_valid = 1'b0;
        start_response = 1'b0;
        start_record = 1'b0;
        take_word = 1'b0;
        finish = 1'b0;

        case (packet_q)
            PACKET_NONE: begin
                if (response_available && !response_pop) begin
                    start_response = 1'b1;
                    next_data = 8'h72;
                    next_valid = 1'b1;
                end else if (header_valid && !hold && !response_pop) begin
                    start_record = 1'b1;
                    next_data = {7'b1000000, header_channel};
                    next_valid = 1'b1;
                end
            end

            PACKET_RESPONSE: begin
                next_valid = 1'b1;

                case (index_q)
                    3'd1: next_data = {6'd0, response_status};
                    3'd2: next_data = response_data[31:24];
                    3'd3: next_data = response_data[23:16];
                    3'd4: next_data = response_data[15:8];
                    default: next_data = response_data[7:0];
                endcase

                finish = (index_q == 3'd5);
            end

            default: begin
                if (index_q == 3'd1) begin
                    next_data = length_q;
                    next_valid = 1'b1;
                end else if (words_left_q == 8'd0) begin
                    next_data = aborted_q ? 8'hFF : 8'h00;
                    next_valid = 1'b1;
                    finish = 1'b1;
                end else if (byte_q != 2'd0) begin
                    next_data = aborted_q ? 8'h00 : word_rest_q[23:16];
                    next_valid = 1'b1;
                end else if (aborted_q) begin
                    next_valid = 1'b1;
                end else if (word_ready) begin
                    take_word = 1'b1;
                    next_data = word_head[31:24];
                    next_valid = 1'b1;
                end
            end
        endcase
    end

    // Abort a stalled record only when BIST needs the buffer
    assign abort_now = (packet_q == PACKET_RECORD) & ~aborted_q & hold & stalled_q[10];
    assign aborts_plus_one = {1'b0, packet_aborts_q} + 17'd1;
    // Pop the response queue from a register
    // The queue's entries sit beside the command unit, across u_ch1 from this unit, and in capture mode the link
    // registers run at the core rate: route 8 read -1.47 ns at the slow corner from here through the pop into the
    // queue's head register. The pop now leaves a register one link cycle after the response's last byte. No packet
    // starts in that cycle, because the queue still shows the popped response and a record would pass the next one.
    assign response_done = advance & finish & (packet_q == PACKET_RESPONSE);
    assign record_active = (packet_q == PACKET_RECORD) & ~aborted_q;

    always @(posedge hl_gclk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            packet_q <= PACKET_NONE;
            index_q <= 3'd0;
            words_left_q <= 8'd0;
            byte_q <= 2'd0;
            word_rest_q <= 24'd0;
            length_q <= 8'd0;
            record_taken_q <= 1'b0;
            word_read_pointer_q <= 2'd0;
            aborted_q <= 1'b0;
            packet_aborts_q <= 16'd0;
            stalled_q <= 11'd0;
            offer_data_q <= 8'd0;
            offer_valid_q <= 1'b0;
            response_pop <= 1'b0;
        end else begin
            response_pop <= response_done;

            // Count link cycles of hl_out_ready low inside a record
            if (packet_q != PACKET_RECORD || hl_out_ready) begin
                stalled_q <= 11'd0;
            end else if (!stalled_q[10]) begin
                stalled_q <= stalled_q + 11'd1;
            end

            if (abort_now) begin
                aborted_q <= 1'b1;

                if (!aborts_plus_one[16]) begin
                    packet_aborts_q <= aborts_plus_one[15:0];
                end
            end

            if (advance) begin
                offer_data_q <= next_data;
                offer_valid_q <= next_valid;

                if (start_response) begin
                    packet_q <= PACKET_RESPONSE;
                    index_q <= 3'd1;
                end

                if (start_record) begin
                    packet_q <= PACKET_RECORD;
                    index_q <= 3'd1;
                    words_left_q <= header_count;
                    length_q <= header_count;
                    byte_q <= 2'd0;
                    record_taken_q <= ~record_taken_q;
                end

                if (packet_q == PACKET_RESPONSE) begin
                    index_q <= index_q + 3'd1;
                end

                if (packet_q == PACKET_RECORD && index_q == 3'd1) begin
                    index_q <= 3'd2;
                end

                // Step through the words, four bytes each
                if (packet_q == PACKET_RECORD && index_q != 3'd1 && next_valid && !finish) begin
                    byte_q <= byte_q + 2'd1;
                    word_rest_q <= {word_rest_q[15:0], 8'd0};

                    if (byte_q == 2'd3) begin
                        words_left_q <= words_left_q - 8'd1;
                    end
                end

                if (take_word) begin
                    word_rest_q <= word_head[23:0];
                    word_read_pointer_q <= word_read_pointer_q + 2'd1;
                end

                if (finish) begin
                    packet_q <= PACKET_NONE;
                    index_q <= 3'd0;
                    aborted_q <= 1'b0;
                end
            end
        end
    end

    // Launch the pads one core cycle after hl_clk rises
    always @(posedge hl_ogclk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            hl_out_data_q <= 8'd0;
            hl_out_valid_q <= 1'b0;
        end else begin
            hl_out_data_q <= offer_data_q;
            hl_out_valid_q <= offer_valid_q;
        end
    end

endmodule
