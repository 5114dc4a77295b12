// Test access port

module tia_tap (
    input  wire        tck,
    input  wire        trst_n,
    input  wire        tck_reset_n,
    input  wire        tms,
    input  wire        tdi,
    output reg         tdo,
    input  wire [42:0] pins,
    output wire [9:0]  output_cells,
    output wire        extest,
    output reg         bist_toggle_q,
    input  wire        bist_done,
    input  wire [8:0]  bist_pass
);

    localparam STATE_EXIT2_DR = 4'h0;
    localparam STATE_EXIT1_DR = 4'h1;
    localparam STATE_SHIFT_DR = 4'h2;
    localparam STATE_PAUSE_DR = 4'h3;
    localparam STATE_SELECT_IR = 4'h4;
    localparam STATE_UPDATE_DR = 4'h5;
    localparam STATE_CAPTURE_DR = 4'h6;
    localparam STATE_SELECT_DR = 4'h7;
    localparam STATE_EXIT2_IR = 4'h8;
    localparam STATE_EXIT1_IR = 4'h9;
    localparam STATE_SHIFT_IR = 4'hA;
    localparam STATE_PAUSE_IR = 4'hB;
    localparam STATE_IDLE = 4'hC;
    localparam STATE_UPDATE_IR = 4'hD;
    localparam STATE_CAPTURE_IR = 4'hE;
    localparam STATE_RESET = 4'hF;

    localparam INSTRUCTION_EXTEST = 4'b0000;
    localparam INSTRUCTION_IDCODE = 4'b0001;
    localparam INSTRUCTION_SAMPLE = 4'b0010;
    localparam INSTRUCTION_BIST_START = 4'b1000;
    localparam INSTRUCTION_BIST_STATUS = 4'b1001;

    localparam IDCODE = 32'h17A10001;

    reg  [3:0]  state_q;
    reg  [3:0]  next_state;
    reg  [3:0]  instruction_q;
    reg  [3:0]  instruction_shift_q;
    reg         bypass_q;
    reg  [31:0] idcode_q;
    reg  [9:0]  bist_shift_q;
    reg         data_out;
    wire        boundary_selected;
    wire        idcode_selected;
    wire        status_selected;
    wire        capture_dr;
    wire        shift_dr;
    wire        update_dr;
    wire        boundary_tdo;
    wire        bist_done_sync;

    // Step the controller
    always @(*) begin
        case (state_q)
            STATE_RESET:      next_state = tms ? STATE_RESET : STATE_IDLE;
            STATE_IDLE:       next_state = tms ? STATE_SELECT_DR : STATE_IDLE;
            STATE_SELECT_DR:  next_state = tms ? STATE_SELECT_IR : STATE_CAPTURE_DR;
            STATE_CAPTURE_DR: next_state = tms ? STATE_EXIT1_DR : STATE_SHIFT_DR;
            STATE_SHIFT_DR:   next_state = tms ? STATE_EXIT1_DR : STATE_SHIFT_DR;
            STATE_EXIT1_DR:   next_state = tms ? STATE_UPDATE_DR : STATE_PAUSE_DR;
            STATE_PAUSE_DR:   next_state = tms ? STATE_EXIT2_DR : STATE_PAUSE_DR;
            STATE_EXIT2_DR:   next_state = tms ? STATE_UPDATE_DR : STATE_SHIFT_DR;
            STATE_UPDATE_DR:  next_state = tms ? STATE_SELECT_DR : STATE_IDLE;
            STATE_SELECT_IR:  next_state = tms ? STATE_RESET : STATE_CAPTURE_IR;
            STATE_CAPTURE_IR: next_state = tms ? STATE_EXIT1_IR : STATE_SHIFT_IR;
            STATE_SHIFT_IR:   next_state = tms ? STATE_EXIT1_IR : STATE_SHIFT_IR;
            STATE_EXIT1_IR:   next_state = tms ? STATE_UPDATE_IR : STATE_PAUSE_IR;
            STATE_PAUSE_IR:   next_state = tms ? STATE_EXIT2_IR : STATE_PAUSE_IR;
            STATE_EXIT2_IR:   next_state = tms ? STATE_UPDATE_IR : STATE_SHIFT_IR;
            default:          next_state = tms ? STATE_SELECT_DR : STATE_IDLE;
        endcase
    end

    // Reset from trst_n directly, so that the first tck edge after its release counts
    always @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            state_q <= STATE_RESET;
        end else begin
            state_q <= next_state;
        end
    end

    // Capture and shift the instruction
    always @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            instruction_shift_q <= 4'b0001;
        end else if (state_q == STATE_CAPTURE_IR) begin
            instruction_shift_q <= 4'b0001;
        end else if (state_q == STATE_SHIFT_IR) begin
            instruction_shift_q <= {tdi, instruction_shift_q[3:1]};
        end
    end

    // Update the instruction on the falling edge of tck, as IEEE 1149.1 sets
    always @(negedge tck or negedge trst_n) begin
        if (!trst_n) begin
            instruction_q <= INSTRUCTION_IDCODE;
        end else if (state_q == STATE_RESET) begin
            instruction_q <= INSTRUCTION_IDCODE;
        end else if (state_q == STATE_UPDATE_IR) begin
            instruction_q <= instruction_shift_q;
        end
    end

    assign boundary_selected = (instruction_q == INSTRUCTION_EXTEST) | (instruction_q == INSTRUCTION_SAMPLE);
    assign idcode_selected = (instruction_q == INSTRUCTION_IDCODE);
    assign status_selected = (instruction_q == INSTRUCTION_BIST_STATUS);
    assign capture_dr = (state_q == STATE_CAPTURE_DR);
    assign shift_dr = (state_q == STATE_SHIFT_DR);
    assign update_dr = (state_q == STATE_UPDATE_DR);
    assign extest = (instruction_q == INSTRUCTION_EXTEST);

    // Toggle the BIST request with the instruction's update. It is kept through trst_n, so that a TAP reset neither
    // starts nor stops a run.
    always @(negedge tck or negedge tck_reset_n) begin
        if (!tck_reset_n) begin
            bist_toggle_q <= 1'b0;
        end else if (state_q == STATE_UPDATE_IR && instruction_shift_q == INSTRUCTION_BIST_START) begin
            bist_toggle_q <= ~bist_toggle_q;
        end
    end

    // Synchronize done. The pass bits are held while it is high.
    tia_sync u_done_sync (
        .clk   (tck),
        .rst_n (trst_n),
        .d     (bist_done),
        .q     (bist_done_sync)
    );

    // Capture and shift the data registers
    always @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            bypass_q <= 1'b0;
            idcode_q <= 32'd0;
            bist_shift_q <= 10'd0;
        end else if (capture_dr) begin
            bypass_q <= 1'b0;
            idcode_q <= IDCODE;
            bist_shift_q <= bist_done_sync ? {bist_pass, 1'b1} : 10'd0;
        end else if (shift_dr) begin
            bypass_q <= tdi;
            idcode_q <= {tdi, idcode_q[31:1]};
            bist_shift_q <= {tdi, bist_shift_q[9:1]};
        end
    end

    tia_boundary_scan u_boundary_scan (
        .tck            (tck),
        .trst_n         (trst_n),
        .capture        (capture_dr & boundary_selected),
        .shift          (shift_dr & boundary_selected),
        .update         (update_dr & boundary_selected),
        .tdi            (tdi),
        .pins           (pins),
        .tdo            (boundary_tdo),
        .output_cells_q (output_cells)
    );

    always @(*) begin
        if (boundary_selected) begin
            data_out = boundary_tdo;
        end else if (idcode_selected) begin
            data_out = idcode_q[0];
        end else if (status_selected) begin
            data_out = bist_shift_q[0];
        end else begin
            data_out = bypass_q;
        end
    end

    // Drive tdo from the falling edge of tck
    always @(negedge tck or negedge trst_n) begin
        if (!trst_n) begin
            tdo <= 1'b0;
        end else if (state_q == STATE_SHIFT_IR) begin
            tdo <= instruction_shift_q[0];
        end else if (state_q == STATE_SHIFT_DR) begin
            tdo <= data_out;
        end else begin
            tdo <= 1'b0;
        end
    end

endmodule
