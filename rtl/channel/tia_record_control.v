// Record and discontinuity control

module tia_record_control #(
    parameter INTERVALS = 8,
    parameter [8*INTERVALS-1:0] DEFAULT_LENGTHS = {8*INTERVALS{1'b0}}
) (
    input  wire                      clk,
    input  wire                      rst_n,
    input  wire [5:0]                phase,
    input  wire                      kind_loop,
    input  wire                      kind_null,
    input  wire                      kind_discard,
    input  wire                      null_start,
    input  wire                      sample,
    input  wire                      restart,
    input  wire                      lock_lost,
    input  wire                      uncalibrated,
    input  wire [31:0]               tie,
    input  wire [15:0]               period_length,
    input  wire                      close_command,
    input  wire                      restart_command,
    input  wire                      cal_command,
    input  wire                      freeze,
    input  wire                      freeze_at_close,
    input  wire [8*INTERVALS-1:0]    lengths_next,
    input  wire                      bank_busy,
    input  wire                      bist_close_request,
    input  wire                      bist_hold,
    input  wire                      bist_end,
    output wire                      null_request,
    output reg                       disc_pending,
    output reg                       cal_mode_load,
    output reg                       cal_pending,
    output reg                       restart_held,
    output wire                      request_wait,
    output wire                      close_decided,
    output wire                      restart_closes,
    output reg  [8*INTERVALS-1:0]    lengths_restart,
    output reg  [31:0]               sample_count,
    output wire [8:0]                sample_index,
    output wire [8:0]                history,
    output wire                      first,
    output reg  [8*INTERVALS-1:0]    lengths,
    output reg  [8*INTERVALS-1:0]    record_lengths,
    output reg                       freeze_set,
    output wire                      tie_req_next,
    output wire [8:0]                tie_addr_next,
    output wire [63:0]               tie_wdata_next,
    output reg  [8:0]                tie_index,
    output reg  [31:0]               discard_count,
    output reg  [15:0]               records_closed,
    output reg  [15:0]               records_lost,
    output wire                      bank_load,
    output wire                      clear,
    output wire [7:0]                record_flags,
    output reg  [15:0]               record_samples,
    output reg  [31:0]               record_discards
);

    localparam COPY_STEP = 3 * INTERVALS + 6;
    localparam CLOSE_STEP = 3 * INTERVALS + 13;

    reg  [15:0] count;
    reg  [31:0] discards;
    reg         uncal_seen;
    reg         close_pending;
    reg         close_after;
    reg         freeze_armed;
    reg         restart_owed;
    reg  [8:0]  history_q;
    reg         disc_host;
    reg         null_host;
    reg  [5:0]  close_step;
    reg         close_running;
    reg         closing_q;
    reg         null_close_q;
    reg         flag_disc;
    reg         flag_uncal;
    reg         flag_host;
    reg         flag_lock;
    reg         lost_pending;
    reg  [31:0] index_next;
    wire [16:0] count_next;
    wire        decide;
    wire        closing_disc;
    wire        closing_sample;
    wire        closing;
    wire        copy_now;
    wire        close_now;
    wire        restart_done;
    wire        held;
    wire        arm;
    wire        freeze_restart;
    wire        loop_undecided;
    wire        frame_settling;
    wire        freeze_early;
    wire        freeze_close;
    wire        close_late;
    wire [8*INTERVALS-1:0] copy_source;

    // Keep the next sample number in its own register
    // It always equals SAMPLE_COUNT + 1, so the TIE ring data and the count
    // need no add behind them.
    assign sample_index = index_next[8:0];
    assign history = (history_q == 9'd511) ? 9'd511 : history_q + 9'd1;
    assign first = (count == 16'd0);
    assign count_next = {1'b0, count} + 17'd1;

    // Decide the record at phase 12
    // A discontinuity closes the record only when it holds a sample. A sample
    // closes it at the end of the period or on the host's close command.
    assign decide = (phase == 6'd12) & (kind_loop | kind_null);
    assign closing_disc = decide & restart & (count != 16'd0);
    assign closing_sample = decide & sample & ((count_next >= {1'b0, period_length}) | close_pending);
    assign closing = closing_disc | closing_sample;

    // Decide a host restart's close at its answer
    // The restart closes the record that holds the events taken before its answer, in a null frame that can come a
    // frame later. It takes CTRL[3] as written up to its answer, and its freeze is done as soon as the frame in
    // progress has decided its sample. A close request answered after the restart waits for its null frame and is
    // kept for the next sample.
    assign held = restart_held | restart_command | cal_command;
    assign arm = (restart_command | cal_command) & ~restart_held;
    assign freeze_restart = arm ? freeze_at_close : freeze_armed;
    assign loop_undecided = kind_loop & (phase != 6'd0) & (phase <= 6'd12);
    assign freeze_early = held & freeze_restart & (count != 16'd0) & ~loop_undecided;
    assign freeze_close = held ? freeze_restart : freeze_at_close;
    assign close_late = close_command & held;

    // Hold register requests while a restart settles
    // An event taken before the answer decides its sample, TIE, lock test and period end by phase 12, and its
    // freeze reaches CTRL two cycles later. Register requests wait for that, so every request after the answer
    // sees the frame in progress done and acts on nothing before the restart.
    assign frame_settling = ~kind_null & (phase != 6'd0) & (phase <= 6'd14);
    assign request_wait = held & (frame_settling | freeze_set);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= 16'd0;
            uncal_seen <= 1'b0;
            sample_count <= 32'd0;
            index_next <= 32'd1;
            history_q <= 9'd0;
            flag_disc <= 1'b0;
            flag_uncal <= 1'b0;
            flag_host <= 1'b0;
            flag_lock <= 1'b0;
            record_samples <= 16'd0;
            freeze_set <= 1'b0;
            freeze_armed <= 1'b0;
        end else begin
            freeze_set <= closing ? freeze_close : freeze_early;
            freeze_armed <= held & freeze_restart & ~closing & ~freeze_early;
            if (closing) begin
                count <= 16'd0;
                uncal_seen <= 1'b0;
                record_samples <= sample ? count_next[15:0] : count;
                flag_disc <= closing_disc;
                flag_uncal <= uncal_seen | (sample & uncalibrated);
                flag_host <= closing_disc ? (kind_null & null_host) : close_pending;
                flag_lock <= closing_disc & lock_lost;
            end else if (decide && sample) begin
                count <= count_next[15:0];
                uncal_seen <= uncal_seen | uncalibrated;
            end
            if (decide && restart) begin
                sample_count <= 32'd0;
                index_next <= 32'd1;
                history_q <= 9'd0;
            end else if (decide && sample) begin
                sample_count <= index_next;
                index_next <= index_next + 32'd1;
                history_q <= history;
            end
        end
    end

    // Count discarded events
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            discard_count <= 32'd0;
            discards <= 32'd0;
            record_discards <= 32'd0;
        end else begin
            if (phase == 6'd1 && kind_discard && !(&discard_count)) begin
                discard_count <= discard_count + 32'd1;
            end
            if (closing) begin
                record_discards <= discards;
                discards <= 32'd0;
            end else if (phase == 6'd1 && kind_discard && !(&discards)) begin
                discards <= discards + 32'd1;
            end
        end
    end

    // Hold host requests for a null frame
    assign null_request = (disc_pending & ~bist_hold) | bist_close_request;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            disc_pending <= 1'b0;
            disc_host <= 1'b0;
            cal_pending <= 1'b0;
            null_host <= 1'b0;
            cal_mode_load <= 1'b0;
            close_pending <= 1'b0;
            close_after <= 1'b0;
        end else begin
            disc_pending <= (disc_pending & ~null_start) | restart_command | cal_command;
            disc_host <= (disc_host & ~null_start) | restart_command;
            cal_pending <= (cal_pending & ~null_start) | cal_command;
            cal_mode_load <= null_start & cal_pending;
            if (null_start) begin
                null_host <= disc_host;
            end
            if (restart_done) begin
                close_after <= 1'b0;
            end else if (close_late) begin
                close_after <= 1'b1;
            end
            if ((restart_done && (close_after || close_late)) || (close_command && !held)) begin
                close_pending <= 1'b1;
            end else if (closing) begin
                close_pending <= 1'b0;
            end
        end
    end

    // Write the TIE ring
    assign tie_req_next = (phase == 6'd6) & kind_loop & sample & ~freeze;
    assign tie_addr_next = index_next[8:0];
    assign tie_wdata_next = {index_next, tie};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tie_index <= 9'd0;
        end else if (tie_req_next) begin
            tie_index <= index_next[8:0];
        end
    end

    // Time the copy and the snapshot
    // The interval lengths change after the last read of this frame and
    // before the first read of the next one. The snapshot waits for the last
    // TDEV sum of the closing sample.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            close_step <= 6'd0;
            close_running <= 1'b0;
            closing_q <= 1'b0;
            null_close_q <= 1'b0;
        end else if (decide && (closing || restart)) begin
            close_step <= 6'd13;
            close_running <= 1'b1;
            closing_q <= closing;
            null_close_q <= kind_null;
        end else if (close_running) begin
            close_step <= close_step + 6'd1;
            if (close_step == CLOSE_STEP[5:0]) begin
                close_running <= 1'b0;
            end
        end
    end

    assign copy_now = close_running & (close_step == COPY_STEP[5:0]);
    assign close_now = close_running & (close_step == CLOSE_STEP[5:0]);
    assign bank_load = close_now & closing_q & ~bank_busy;
    assign clear = close_now;
    assign record_flags = {3'd0, flag_lock, flag_host, lost_pending, flag_uncal, flag_disc};

    // Hold a host restart from its answer until its null frame has copied the lengths
    // The register file shows the restarted state meanwhile, and every copy takes the lengths written before the
    // restart, so that a later M_NEXT write waits for the next close.
    assign restart_done = copy_now & null_close_q & ~disc_pending;
    assign copy_source = restart_held ? lengths_restart : lengths_next;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            restart_held <= 1'b0;
            lengths_restart <= DEFAULT_LENGTHS;
        end else begin
            restart_held <= (restart_held & ~restart_done) | restart_command | cal_command;
            if (restart_command || cal_command || bist_end) begin
                lengths_restart <= lengths_next;
            end
        end
    end

    // Copy the lengths at a close, a restart and the end of a BIST run
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lengths <= DEFAULT_LENGTHS;
            record_lengths <= {8*INTERVALS{1'b0}};
        end else if (bist_end) begin
            lengths <= lengths_next;
        end else if (copy_now) begin
            lengths <= copy_source;
            if (closing_q) begin
                record_lengths <= lengths;
            end
        end
    end

    // Count a close before its snapshot
    // A decided close is counted from the cycle after its decision, and a restart's own close from its answer
    // until its null frame decides it.
    assign close_decided = close_running & closing_q;
    assign restart_closes = restart_owed & (count != 16'd0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            restart_owed <= 1'b0;
        end else if (restart_command || cal_command) begin
            restart_owed <= 1'b1;
        end else if (decide && kind_null) begin
            restart_owed <= 1'b0;
        end
    end

    // Count closed and lost records
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            records_closed <= 16'd0;
            records_lost <= 16'd0;
            lost_pending <= 1'b0;
        end else if (close_now && closing_q) begin
            records_closed <= records_closed + 16'd1;
            if (bank_busy) begin
                records_lost <= records_lost + 16'd1;
                lost_pending <= 1'b1;
            end else begin
                lost_pending <= 1'b0;
            end
        end
    end

endmodule
