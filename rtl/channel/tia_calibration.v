// Calibration table control

module tia_calibration (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [5:0]  phase,
    input  wire        kind_loop,
    input  wire        kind_histogram,
    input  wire [8:0]  event_fine,
    input  wire        enable,
    input  wire        mode_load,
    input  wire        mode_value,
    input  wire        bist_end,
    input  wire [4:0]  cal_shift,
    input  wire [4:0]  conversion_shift,
    input  wire [31:0] rdata,
    output reg         req_next,
    output reg         we_next,
    output reg  [8:0]  addr_next,
    output reg  [31:0] wdata_next,
    output reg         table_valid,
    output wire        clearing,
    output wire        converting,
    output wire        collecting,
    output reg         mode,
    output wire        reached,
    output wire        busy,
    output reg  [24:0] cal_count,
    output wire        loop_allowed,
    output wire        histogram_allowed
);

    localparam IDLE = 2'd0;
    localparam CLEAR = 2'd1;
    localparam COLLECT = 2'd2;
    localparam CONVERT = 2'd3;

    reg  [1:0]  state;
    reg  [10:0] step;
    reg  [26:0] cumulative;
    reg  [26:0] twice;
    reg  [31:0] increment;
    wire [4:0]  scale;
    wire [24:0] hits;
    wire [26:0] scaled;
    wire [15:0] entry;
    wire        convert_read;
    wire        convert_take;
    wire        convert_write;
    wire        histogram_write;

    assign clearing = (state == CLEAR);
    assign converting = (state == CONVERT);
    assign collecting = (state == COLLECT);
    assign reached = (cal_count >= (25'd1 << cal_shift));
    assign busy = (state != IDLE) | mode;
    assign loop_allowed = enable & (state == IDLE) & ~mode;
    assign histogram_allowed = enable & (state == COLLECT) & mode & ~reached;

    // Schedule the conversion
    // Entries are read at even steps and taken three steps later, and each
    // is written two steps after that. The sum and the increment are
    // registered between the read data and the write, so neither carry
    // chain lies on a path from the table.
    assign convert_read = converting & ~step[0] & (step <= 11'd1022);
    assign convert_take = converting & step[0] & (step >= 11'd3) & (step <= 11'd1025);
    assign convert_write = converting & step[0] & (step >= 11'd5);
    assign histogram_write = (phase == 6'd5) & kind_histogram;

    // Form the cumulative entry
    assign hits = rdata[24:0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            twice <= 27'd0;
            increment <= 32'd0;
        end else begin
            if (convert_take) begin
                twice <= {cumulative[25:0], 1'b0} + {2'b00, hits};
            end
            increment <= rdata + 32'd1;
        end
    end

    assign scale = conversion_shift - 5'd15;
    assign scaled = twice >> scale;
    assign entry = (|scaled[26:16]) ? 16'hFFFF : scaled[15:0];

    // Choose the next access
    always @(*) begin
        req_next = 1'b0;
        we_next = 1'b0;
        addr_next = 9'd0;
        wdata_next = 32'd0;
        if (clearing) begin
            req_next = 1'b1;
            we_next = 1'b1;
            addr_next = step[8:0];
        end else if (convert_read) begin
            req_next = 1'b1;
            addr_next = step[9:1];
        end else if (convert_write) begin
            req_next = 1'b1;
            we_next = 1'b1;
            addr_next = step[9:1] - 9'd2;
            wdata_next = {16'd0, entry};
        end else if (phase == 6'd1 && (kind_loop || kind_histogram)) begin
            req_next = 1'b1;
            addr_next = event_fine;
        end else if (histogram_write) begin
            req_next = 1'b1;
            we_next = 1'b1;
            addr_next = event_fine;
            wdata_next = increment;
        end
    end

    // Step through clear, collect and convert
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            mode <= 1'b0;
            step <= 11'd0;
            cumulative <= 27'd0;
            cal_count <= 25'd0;
            table_valid <= 1'b0;
        end else if (bist_end) begin
            state <= IDLE;
            mode <= 1'b0;
            step <= 11'd0;
            table_valid <= 1'b0;
        end else begin
            if (mode_load) begin
                mode <= mode_value;
            end
            case (state)
                IDLE: begin
                    if (mode) begin
                        state <= CLEAR;
                        step <= 11'd0;
                        cal_count <= 25'd0;
                        table_valid <= 1'b0;
                    end
                end
                CLEAR: begin
                    step <= step + 11'd1;
                    if (step == 11'd511) begin
                        state <= mode ? COLLECT : CONVERT;
                        step <= 11'd0;
                        cumulative <= 27'd0;
                    end
                end
                COLLECT: begin
                    if (histogram_write) begin
                        cal_count <= cal_count + 25'd1;
                    end
                    if (!mode) begin
                        state <= CONVERT;
                        step <= 11'd0;
                        cumulative <= 27'd0;
                    end
                end
                default: begin
                    step <= step + 11'd1;
                    if (convert_take) begin
                        cumulative <= cumulative + {2'b00, hits};
                    end
                    if (step == 11'd1027) begin
                        state <= mode ? CLEAR : IDLE;
                        step <= 11'd0;
                        table_valid <= ~mode;
                        if (mode) begin
                            cal_count <= 25'd0;
                        end
                    end
                end
            endcase
        end
    end

endmodule
