// Channel register file

module tia_registers #(
    parameter INTERVALS = 8,
    parameter [8*INTERVALS-1:0] DEFAULT_LENGTHS = {8*INTERVALS{1'b0}}
) (
    input  wire                      clk,
    input  wire                      rst_n,
    input  wire                      cfg_req,
    input  wire                      cfg_write,
    input  wire [12:0]               cfg_addr,
    input  wire [31:0]               cfg_wdata,
    output reg                       cfg_ack,
    output reg                       cfg_busy,
    output reg  [31:0]               cfg_rdata,
    output reg  [3:0]                ctrl,
    output reg  [15:0]               period_length,
    output reg  [11:0]               loop_shifts,
    output reg  [31:0]               lock_limit,
    output reg  [4:0]                cal_shift,
    output reg  [4:0]                conversion_shift,
    output reg  [3:0]                average_shift,
    output reg  [8*INTERVALS-1:0]    lengths_next,
    output reg                       close_command,
    output reg                       restart_command,
    output reg                       cal_command,
    output wire                      command_now,
    input  wire                      freeze_set,
    input  wire                      bist_end,
    input  wire                      table_valid,
    input  wire                      clearing,
    input  wire                      converting,
    input  wire                      collecting,
    input  wire                      cal_mode,
    input  wire                      cal_held,
    input  wire                      restart_held,
    input  wire                      request_wait,
    input  wire                      close_decided,
    input  wire                      restart_closes,
    input  wire [8*INTERVALS-1:0]    lengths_restart,
    input  wire                      reached,
    input  wire                      locked,
    input  wire                      bist_active,
    input  wire                      draining,
    input  wire                      cal_busy,
    input  wire [24:0]               cal_count,
    input  wire [8:0]                tie_index,
    input  wire [31:0]               sample_count,
    input  wire [31:0]               discard_count,
    input  wire [15:0]               records_closed,
    input  wire [15:0]               records_lost,
    input  wire [8*INTERVALS-1:0]    lengths_used,
    output wire                      host_req,
    output reg  [1:0]                host_table,
    output reg                       host_we,
    output reg  [8:0]                host_index,
    output reg  [31:0]               host_wdata,
    input  wire                      host_grant,
    input  wire                      host_rvalid,
    input  wire [63:0]               host_rdata
);

    localparam [3:0] COUNT = INTERVALS[3:0];

    integer interval;

    localparam IDLE = 2'd0;
    localparam WAIT_GRANT = 2'd1;
    localparam WAIT_DATA = 2'd2;

    localparam TABLE_CAL = 2'd0;
    localparam TABLE_TIE = 2'd1;
    localparam TABLE_TREE = 2'd2;
    localparam TABLE_PREFIX = 2'd3;

    localparam REFUSE_BUSY = 32'd1;
    localparam REFUSE_VALUE = 32'd2;
    localparam REFUSE_ADDRESS = 32'd3;

    reg         req_q;
    reg         write_q;
    reg  [12:0] addr_q;
    reg  [31:0] wdata_q;
    reg  [1:0]  state;
    reg  [31:0] keep_tie;
    reg  [31:0] keep_tree;
    reg  [31:0] keep_prefix;
    reg  [31:0] register_value;
    reg         register_mapped;
    reg         register_writable;
    reg         value_legal;
    wire        is_register;
    wire        is_table;
    wire [1:0]  table_select;
    wire        table_busy;
    wire        pending_busy;
    wire [3:0]  length_index;
    wire [7:0]  written_length;
    wire [31:0] kept_word;
    wire        write_done;
    wire        waiting;
    wire        serving;
    wire        restart_shown;
    wire        control_write;
    wire        entering;
    wire        leaving;
    wire        clearing_shown;
    wire        converting_shown;
    wire [8*INTERVALS-1:0] lengths_shown;
    wire [15:0] records_shown;

    // Register the request
    // A register request that meets a settling restart is kept until the frame in progress is done.
    assign waiting = (state == IDLE) & req_q & is_register & request_wait;
    assign serving = (state == IDLE) & req_q & ~waiting;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            req_q <= 1'b0;
            write_q <= 1'b0;
            addr_q <= 13'd0;
            wdata_q <= 32'd0;
        end else begin
            req_q <= cfg_req | waiting;
            if (!waiting) begin
                write_q <= cfg_write;
                addr_q <= cfg_addr;
                wdata_q <= cfg_wdata;
            end
        end
    end

    // Decode the address
    assign is_register = (addr_q[12:10] == 3'b000);
    assign is_table = (addr_q[12:9] == 4'b0010) | (addr_q[12:10] == 3'b010) | (addr_q[12:10] == 3'b011)
        | (addr_q[12:10] == 3'b100);
    assign table_select = (addr_q[12:10] == 3'b001) ? TABLE_CAL
        : (addr_q[12:10] == 3'b010) ? TABLE_TIE
        : (addr_q[12:10] == 3'b011) ? TABLE_TREE : TABLE_PREFIX;
    assign length_index = addr_q[3:0];
    assign written_length = wdata_q[7:0];

    // Refuse tables that BIST or calibration owns
    assign table_busy = bist_active | ((table_select == TABLE_CAL) & (cal_busy | ctrl[1]));
    assign pending_busy = bist_active | ((host_table == TABLE_CAL) & (cal_busy | ctrl[1]));
    assign kept_word = (table_select == TABLE_TIE) ? keep_tie : (table_select == TABLE_TREE) ? keep_tree : keep_prefix;

    // Show a restart or calibration change as done from its answer
    // Its null frame can follow the frame in progress by up to 3N+13 cycles, and every request answered after the
    // change must see it: no samples, its close counted, the lengths written before it, no lock, and the clear or
    // conversion that the new mode starts. A restart held back by a BIST run shows only after the run.
    assign restart_shown = restart_held & ~bist_active & ~bist_end;
    assign entering = ctrl[1] & ~bist_active & ~clearing & ~converting & ~collecting & (cal_mode | cal_held);
    assign leaving = ~ctrl[1] & ~bist_active & collecting & (~cal_mode | cal_held);
    assign clearing_shown = clearing | entering;
    assign converting_shown = converting | leaving;
    assign lengths_shown = restart_shown ? lengths_restart : lengths_used;

    assign records_shown = records_closed + {15'd0, close_decided} + {15'd0, restart_closes & ~bist_active};

    // Read the registers
    always @(*) begin
        register_value = 32'd0;
        register_mapped = 1'b1;
        register_writable = 1'b0;
        value_legal = 1'b1;
        if (addr_q[9:4] == 6'd1 && length_index < COUNT) begin
            register_value = {24'd0, lengths_next[8*length_index +: 8]};
            register_writable = 1'b1;
            value_legal = (wdata_q[31:8] == 24'd0) && (written_length != 8'd0) && (written_length <= 8'd170);
        end else if (addr_q[9:4] == 6'd2 && length_index < COUNT) begin
            register_value = {24'd0, lengths_shown[8*length_index +: 8]};
        end else if (addr_q[9:4] != 6'd0) begin
            register_mapped = 1'b0;
        end else begin
            case (addr_q[3:0])
                4'h0: begin
                    register_value = {28'd0, ctrl};
                    register_writable = 1'b1;
                    value_legal = (wdata_q[31:6] == 26'd0);
                end
                4'h1: register_value = {24'd0, draining, bist_active, ctrl[2], locked & ~restart_shown,
                    reached & ~entering, converting_shown, clearing_shown, table_valid & ~entering};
                4'h2: begin
                    register_value = {16'd0, period_length};
                    register_writable = 1'b1;
                    value_legal = (wdata_q[31:16] == 16'd0) && (wdata_q[15:0] != 16'd0);
                end
                4'h3: begin
                    register_value = {20'd0, loop_shifts};
                    register_writable = 1'b1;
                    value_legal = (wdata_q[31:12] == 20'd0);
                end
                4'h4: begin
                    register_value = lock_limit;
                    register_writable = 1'b1;
                end
                4'h5: begin
                    register_value = {27'd0, cal_shift};
                    register_writable = 1'b1;
                    value_legal = (wdata_q[31:5] == 27'd0) && (wdata_q[4:0] >= 5'd16) && (wdata_q[4:0] <= 5'd24);
                end
                4'h6: register_value = entering ? 32'd0 : {7'd0, cal_count};
                4'h7: register_value = {23'd0, tie_index};
                4'h8: register_value = restart_shown ? 32'd0 : sample_count;
                4'h9: register_value = discard_count;
                4'hA: register_value = {records_lost, records_shown};
                4'hB: register_value = {28'd0, COUNT};
                default: register_mapped = 1'b0;
            endcase
        end
    end

    // Flag a restart or calibration change while it is decoded
    // The channel stops taking events from the cycle of the acknowledge, so
    // that every event the host sends after it follows the discontinuity.
    assign control_write = serving & write_q & (addr_q == 13'd0);
    assign command_now = control_write & (wdata_q[5] | (ctrl[0] & ~wdata_q[0]) | (wdata_q[1] != ctrl[1]));

    // Serve one request at a time
    assign host_req = (state == WAIT_GRANT) & ~pending_busy;
    assign write_done = host_grant & host_we;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            cfg_ack <= 1'b0;
            cfg_busy <= 1'b0;
            cfg_rdata <= 32'd0;
            host_table <= TABLE_CAL;
            host_we <= 1'b0;
            host_index <= 9'd0;
            host_wdata <= 32'd0;
            keep_tie <= 32'd0;
            keep_tree <= 32'd0;
            keep_prefix <= 32'd0;
        end else begin
            cfg_ack <= 1'b0;
            cfg_busy <= 1'b0;
            case (state)
                IDLE: begin
                    if (serving) begin
                        host_table <= table_select;
                        host_we <= write_q;
                        host_index <= (table_select == TABLE_CAL) ? addr_q[8:0] : addr_q[9:1];
                        host_wdata <= wdata_q;
                        if (is_register) begin
                            cfg_ack <= 1'b1;
                            if (!register_mapped || (write_q && !register_writable)) begin
                                cfg_busy <= 1'b1;
                                cfg_rdata <= REFUSE_ADDRESS;
                            end else if (write_q && !value_legal) begin
                                cfg_busy <= 1'b1;
                                cfg_rdata <= REFUSE_VALUE;
                            end else begin
                                cfg_rdata <= write_q ? 32'd0 : register_value;
                            end
                        end else if (!is_table || (write_q && table_select != TABLE_CAL)) begin
                            cfg_ack <= 1'b1;
                            cfg_busy <= 1'b1;
                            cfg_rdata <= REFUSE_ADDRESS;
                        end else if (table_busy) begin
                            cfg_ack <= 1'b1;
                            cfg_busy <= 1'b1;
                            cfg_rdata <= REFUSE_BUSY;
                        end else if (table_select != TABLE_CAL && addr_q[0]) begin
                            cfg_ack <= 1'b1;
                            cfg_rdata <= kept_word;
                        end else begin
                            state <= WAIT_GRANT;
                        end
                    end
                end
                WAIT_GRANT: begin
                    if (pending_busy) begin
                        state <= IDLE;
                        cfg_ack <= 1'b1;
                        cfg_busy <= 1'b1;
                        cfg_rdata <= REFUSE_BUSY;
                    end else if (write_done) begin
                        state <= IDLE;
                        cfg_ack <= 1'b1;
                        cfg_rdata <= 32'd0;
                    end else if (host_grant) begin
                        state <= WAIT_DATA;
                    end
                end
                default: begin
                    if (host_rvalid) begin
                        state <= IDLE;
                        cfg_ack <= 1'b1;
                        cfg_rdata <= host_rdata[31:0];
                        case (host_table)
                            TABLE_TIE: keep_tie <= host_rdata[63:32];
                            TABLE_TREE: keep_tree <= host_rdata[63:32];
                            TABLE_PREFIX: keep_prefix <= host_rdata[63:32];
                            default: ;
                        endcase
                    end
                end
            endcase
        end
    end

    // Keep the settings that a restart's frames still read
    // The averaging shift is read after phase 12 by a sample taken before a restart. The conversion that a
    // calibration change starts scales by the shift written before the change's answer, or before the end of a
    // BIST run that holds the change back. A change answered during a conversion never starts the next one.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            average_shift <= 4'h4;
            conversion_shift <= 5'd16;
        end else begin
            if (!restart_held) begin
                average_shift <= loop_shifts[11:8];
            end
            if ((cal_command || bist_end) && !converting) begin
                conversion_shift <= cal_shift;
            end
        end
    end

    // Apply register writes
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ctrl <= 4'b0001;
            period_length <= 16'd4096;
            loop_shifts <= 12'h462;
            lock_limit <= 32'h0010_0000;
            cal_shift <= 5'd16;
            lengths_next <= DEFAULT_LENGTHS;
            close_command <= 1'b0;
            restart_command <= 1'b0;
            cal_command <= 1'b0;
        end else begin
            close_command <= 1'b0;
            restart_command <= 1'b0;
            cal_command <= 1'b0;

            // Freeze the ring at a record close
            // A CTRL write in the same cycle is taken as the later request and replaces both bits.
            if (freeze_set) begin
                ctrl[2] <= 1'b1;
                ctrl[3] <= 1'b0;
            end

            if (serving && write_q && is_register && register_mapped && register_writable
                && value_legal) begin
                if (addr_q[9:4] == 6'd1) begin
                    for (interval = 0; interval < INTERVALS; interval = interval + 1) begin
                        if (length_index == interval[3:0]) begin
                            lengths_next[8*interval +: 8] <= written_length;
                        end
                    end
                end else begin
                    case (addr_q[3:0])
                        4'h0: begin
                            ctrl <= wdata_q[3:0];
                            close_command <= wdata_q[4];
                            restart_command <= wdata_q[5] | (ctrl[0] & ~wdata_q[0]);
                            cal_command <= (wdata_q[1] != ctrl[1]);
                        end
                        4'h2: period_length <= wdata_q[15:0];
                        4'h3: loop_shifts <= wdata_q[11:0];
                        4'h4: lock_limit <= wdata_q;
                        4'h5: cal_shift <= wdata_q[4:0];
                        default: ;
                    endcase
                end
            end
            if (bist_end) begin
                ctrl[1] <= 1'b0;
            end
        end
    end

endmodule
