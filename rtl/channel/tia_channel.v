// Measurement channel

module tia_channel #(
    parameter INTERVALS = 6
) (
    input  wire        core_clk,
    input  wire        rst_n,
    input  wire        ev_valid,
    output wire        ev_ready,
    input  wire [47:0] ev_data,
    input  wire        cfg_req,
    input  wire        cfg_write,
    input  wire [12:0] cfg_addr,
    input  wire [31:0] cfg_wdata,
    output wire        cfg_ack,
    output wire        cfg_busy,
    output wire [31:0] cfg_rdata,
    output wire        res_valid,
    output wire [31:0] res_data,
    output wire        res_last,
    input  wire        res_ready,
    input  wire        bist_start,
    output wire        bist_done,
    output wire [3:0]  bist_pass,
    // The flow stitches the scan chains, so the RTL leaves test_mode and
    // scan_in unread.
    // verilator lint_off UNUSEDSIGNAL
    input  wire        test_mode,
    // verilator lint_on UNUSEDSIGNAL
    input  wire        scan_en,
    // verilator lint_off UNUSEDSIGNAL
    input  wire [7:0]  scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output wire [7:0]  scan_out
);

    localparam WORDS = 16 + 4 * INTERVALS + (INTERVALS + 3) / 4;
    localparam LENGTH_WORDS = (INTERVALS + 3) / 4;

    // Pick the default interval lengths
    // Doubling lengths stop at 128, and the longer tables end at 170 so that
    // 3m stays within the prefix ring.
    function [8*INTERVALS-1:0] default_lengths;
        input integer unused;
        integer k;
        begin
            default_lengths = {8*INTERVALS{1'b0}};
            for (k = 0; k < INTERVALS; k = k + 1) begin
                if (INTERVALS == 10 && k == 7) begin
                    default_lengths[8*k +: 8] = 8'd96;
                end else if (INTERVALS == 10 && k == 8) begin
                    default_lengths[8*k +: 8] = 8'd128;
                end else if (k >= 8) begin
                    default_lengths[8*k +: 8] = 8'd170;
                end else begin
                    default_lengths[8*k +: 8] = 8'd1 << k;
                end
            end
        end
    endfunction

    localparam [8*INTERVALS-1:0] DEFAULT_LENGTHS = default_lengths(0);

    wire                      clk;
    reg                       bist_start_q;
    wire [5:0]                phase;
    wire                      kind_loop;
    wire                      kind_histogram;
    wire                      kind_discard;
    wire                      kind_null;
    wire                      null_start;
    wire                      null_request;
    wire                      idle;
    wire                      event_flag;
    wire [37:0]               event_coarse;
    wire [8:0]                event_fine;
    wire                      frame_start;
    wire                      sum_update;
    wire [3:0]                ctrl;
    wire [15:0]               period_length;
    wire [11:0]               loop_shifts;
    wire [31:0]               lock_limit;
    wire [4:0]                cal_shift;
    wire [4:0]                conversion_shift;
    wire [3:0]                average_shift;
    wire                      request_wait;
    wire                      close_decided;
    wire                      restart_closes;
    wire [8*INTERVALS-1:0]    lengths_next;
    wire [8*INTERVALS-1:0]    lengths;
    wire [8*INTERVALS-1:0]    record_lengths;
    wire                      close_command;
    wire                      restart_command;
    wire                      cal_command;
    wire                      command_now;
    wire                      freeze_set;
    wire                      table_valid;
    wire                      clearing;
    wire                      converting;
    wire                      reached;
    wire                      cal_busy;
    wire [24:0]               cal_count;
    wire                      loop_allowed;
    wire                      histogram_allowed;
    wire                      cal_mode_load;
    wire                      disc_pending;
    wire                      cal_pending;
    wire                      restart_held;
    wire [8*INTERVALS-1:0]    lengths_restart;
    wire                      collecting;
    wire                      cal_mode;
    wire                      sample;
    wire                      restart;
    wire                      lock_lost;
    wire                      uncalibrated;
    wire                      locked;
    wire [31:0]               tie;
    wire [31:0]               period;
    wire [31:0]               cycle_jitter;
    wire [31:0]               sample_count;
    wire [8:0]                sample_index;
    wire [8:0]                history;
    wire                      first;
    wire [8:0]                tie_index;
    wire [31:0]               discard_count;
    wire [15:0]               records_closed;
    wire [15:0]               records_lost;
    wire                      bank_load;
    wire                      clear;
    wire [7:0]                record_flags;
    wire [15:0]               record_samples;
    wire [31:0]               record_discards;
    wire                      bank_busy;
    wire                      bist_close_request;
    wire                      bist_active;
    wire                      bist_hold;
    wire                      bist_end;
    wire [3:0]                bist_en;
    wire [3:0]                bist_ready;
    wire [3:0]                bist_req;
    wire                      bist_we;
    wire [8:0]                bist_addr;
    wire [63:0]               bist_wdata;
    wire                      host_req;
    wire [1:0]                host_table;
    wire                      host_we;
    wire [8:0]                host_index;
    wire [31:0]               host_wdata;
    wire                      host_grant;
    wire                      host_rvalid;
    wire [63:0]               host_rdata;
    wire                      cal_req_next;
    wire                      cal_we_next;
    wire [8:0]                cal_addr_next;
    wire [31:0]               cal_wdata_next;
    wire                      tie_req_next;
    wire [8:0]                tie_addr_next;
    wire [63:0]               tie_wdata_next;
    wire                      tree_req_next;
    wire                      tree_we_next;
    wire [8:0]                tree_addr_next;
    wire [63:0]               tree_wdata_next;
    wire                      prefix_req_next;
    wire                      prefix_we_next;
    wire [8:0]                prefix_addr_next;
    wire [63:0]               prefix_wdata_next;
    wire                      cal_req;
    wire                      cal_we;
    wire [8:0]                cal_addr;
    wire [31:0]               cal_wdata;
    wire [31:0]               cal_rdata;
    wire                      tie_req;
    wire                      tie_we;
    wire [8:0]                tie_addr;
    wire [63:0]               tie_wdata;
    wire [63:0]               tie_rdata;
    wire                      tree_req;
    wire                      tree_we;
    wire [8:0]                tree_addr;
    wire [63:0]               tree_wdata;
    wire [63:0]               tree_rdata;
    wire                      prefix_req;
    wire                      prefix_we;
    wire [8:0]                prefix_addr;
    wire [63:0]               prefix_wdata;
    wire [63:0]               prefix_rdata;
    wire [32*INTERVALS-1:0]   mtie;
    wire [64*INTERVALS-1:0]   tdev_sums;
    wire [32*INTERVALS-1:0]   tdev_terms;
    wire                      tdev_square_request;
    wire [31:0]               tdev_square_operand;
    wire [4:0]                tdev_square_tag;
    wire                      stats_square_request;
    wire [31:0]               stats_square_operand;
    wire [4:0]                stats_square_tag;
    wire [3:0]                early_index;
    wire                      product_valid;
    wire [4:0]                product_tag;
    wire [63:0]               product;
    wire [31:0]               period_min;
    wire [31:0]               period_max;
    wire [47:0]               period_mean;
    wire [63:0]               period_var;
    wire [31:0]               jitter_min;
    wire [31:0]               jitter_max;
    wire [47:0]               jitter_mean;
    wire [63:0]               jitter_var;
    wire [32*WORDS-1:0]       record_words;
    wire [32*LENGTH_WORDS-1:0] length_words;

    assign clk = core_clk;
    assign scan_out = 8'd0;

    // Register the BIST start
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_start_q <= 1'b0;
        end else begin
            bist_start_q <= bist_start;
        end
    end

    // Take events and run the frame
    tia_event_stage #(.INTERVALS(INTERVALS)) u_event (
        .clk               (clk),
        .rst_n             (rst_n),
        .ev_valid          (ev_valid),
        .ev_data           (ev_data),
        .ev_ready          (ev_ready),
        .block             (disc_pending | bist_active | command_now | restart_command | cal_command),
        .null_request      (null_request),
        .loop_allowed      (loop_allowed),
        .histogram_allowed (histogram_allowed),
        .phase             (phase),
        .kind_loop         (kind_loop),
        .kind_histogram    (kind_histogram),
        .kind_discard      (kind_discard),
        .kind_null         (kind_null),
        .null_start        (null_start),
        .idle              (idle),
        .event_flag        (event_flag),
        .event_coarse      (event_coarse),
        .event_fine        (event_fine)
    );

    assign frame_start = (phase == 6'd2) & kind_loop;
    assign sum_update = (phase == 6'd6) & (kind_loop | kind_null);

    // Keep the calibration table
    tia_calibration u_calibration (
        .clk               (clk),
        .rst_n             (rst_n),
        .phase             (phase),
        .kind_loop         (kind_loop),
        .kind_histogram    (kind_histogram),
        .event_fine        (event_fine),
        .enable            (ctrl[0]),
        .mode_load         (cal_mode_load),
        .mode_value        (ctrl[1]),
        .bist_end          (bist_end),
        .cal_shift         (cal_shift),
        .conversion_shift  (conversion_shift),
        .rdata             (cal_rdata),
        .req_next          (cal_req_next),
        .we_next           (cal_we_next),
        .addr_next         (cal_addr_next),
        .wdata_next        (cal_wdata_next),
        .table_valid       (table_valid),
        .clearing          (clearing),
        .converting        (converting),
        .collecting        (collecting),
        .mode              (cal_mode),
        .reached           (reached),
        .busy              (cal_busy),
        .cal_count         (cal_count),
        .loop_allowed      (loop_allowed),
        .histogram_allowed (histogram_allowed)
    );

    // Recover the ideal clock
    tia_clock_recovery u_loop (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .phase          (phase),
        .kind_loop      (kind_loop),
        .kind_null      (kind_null),
        .event_flag     (event_flag),
        .event_coarse   (event_coarse),
        .event_fine     (event_fine),
        .table_valid    (table_valid),
        .table_fraction (cal_rdata[15:0]),
        .kp             (loop_shifts[3:0]),
        .ki             (loop_shifts[7:4]),
        .lock_limit     (lock_limit),
        .sample         (sample),
        .restart        (restart),
        .lock_lost      (lock_lost),
        .uncalibrated   (uncalibrated),
        .locked         (locked),
        .tie            (tie),
        .period         (period),
        .cycle_jitter   (cycle_jitter)
    );

    // Close records and restart lock
    tia_record_control #(
        .INTERVALS       (INTERVALS),
        .DEFAULT_LENGTHS (DEFAULT_LENGTHS)
    ) u_control (
        .clk                (clk),
        .rst_n              (rst_n),
        .phase              (phase),
        .kind_loop          (kind_loop),
        .kind_null          (kind_null),
        .kind_discard       (kind_discard),
        .null_start         (null_start),
        .sample             (sample),
        .restart            (restart),
        .lock_lost          (lock_lost),
        .uncalibrated       (uncalibrated),
        .tie                (tie),
        .period_length      (period_length),
        .close_command      (close_command),
        .restart_command    (restart_command),
        .cal_command        (cal_command),
        .freeze             (ctrl[2]),
        .freeze_at_close    (ctrl[3]),
        .lengths_next       (lengths_next),
        .bank_busy          (bank_busy),
        .bist_close_request (bist_close_request),
        .bist_hold          (bist_hold),
        .bist_end           (bist_end),
        .null_request       (null_request),
        .disc_pending       (disc_pending),
        .cal_mode_load      (cal_mode_load),
        .cal_pending        (cal_pending),
        .restart_held       (restart_held),
        .request_wait       (request_wait),
        .close_decided      (close_decided),
        .restart_closes     (restart_closes),
        .lengths_restart    (lengths_restart),
        .sample_count       (sample_count),
        .sample_index       (sample_index),
        .history            (history),
        .first              (first),
        .lengths            (lengths),
        .record_lengths     (record_lengths),
        .freeze_set         (freeze_set),
        .tie_req_next       (tie_req_next),
        .tie_addr_next      (tie_addr_next),
        .tie_wdata_next     (tie_wdata_next),
        .tie_index          (tie_index),
        .discard_count      (discard_count),
        .records_closed     (records_closed),
        .records_lost       (records_lost),
        .bank_load          (bank_load),
        .clear              (clear),
        .record_flags       (record_flags),
        .record_samples     (record_samples),
        .record_discards    (record_discards)
    );

    // Track MTIE in the min-max tree
    tia_mtie #(.INTERVALS(INTERVALS)) u_mtie (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .start        (frame_start),
        .sample_index (sample_index),
        .history      (history),
        .lengths      (lengths),
        .tie          (tie),
        .sample       (sample),
        .clear        (clear),
        .rdata        (tree_rdata),
        .req_next     (tree_req_next),
        .we_next      (tree_we_next),
        .addr_next    (tree_addr_next),
        .wdata_next   (tree_wdata_next),
        .mtie         (mtie)
    );

    // Sum TDEV terms from the prefix ring
    tia_tdev #(.INTERVALS(INTERVALS)) u_tdev (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .start          (frame_start),
        .sample_index   (sample_index),
        .history        (history),
        .lengths        (lengths),
        .sum_update     (sum_update),
        .tie            (tie),
        .sample         (sample),
        .restart        (restart),
        .clear          (clear),
        .rdata          (prefix_rdata),
        .req_next       (prefix_req_next),
        .we_next        (prefix_we_next),
        .addr_next      (prefix_addr_next),
        .wdata_next     (prefix_wdata_next),
        .square_request (tdev_square_request),
        .square_operand (tdev_square_operand),
        .square_tag     (tdev_square_tag),
        .early_index    (early_index),
        .product_valid  (product_valid),
        .product_tag    (product_tag),
        .product        (product),
        .sums           (tdev_sums),
        .terms          (tdev_terms)
    );

    // Keep period and jitter statistics
    tia_statistics u_statistics (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .phase          (phase),
        .sample         (sample),
        .first          (first),
        .period         (period),
        .cycle_jitter   (cycle_jitter),
        .average_shift  (average_shift),
        .early_jitter   (early_index[0]),
        .product_valid  (product_valid),
        .product_tag    (product_tag),
        .product        (product),
        .square_request (stats_square_request),
        .square_operand (stats_square_operand),
        .square_tag     (stats_square_tag),
        .period_min     (period_min),
        .period_max     (period_max),
        .period_mean    (period_mean),
        .period_var     (period_var),
        .jitter_min     (jitter_min),
        .jitter_max     (jitter_max),
        .jitter_mean    (jitter_mean),
        .jitter_var     (jitter_var)
    );

    // Share one squarer
    // The frame gives TDEV the cycles 3k+11 and statistics the cycles 12 and
    // 13, so the two never ask at once.
    tia_square u_square (
        .clk           (clk),
        .rst_n         (rst_n),
        .request       (tdev_square_request | stats_square_request),
        .operand       (tdev_square_request ? tdev_square_operand : stats_square_operand),
        .tag           (tdev_square_request ? tdev_square_tag : stats_square_tag),
        .early_index   (early_index),
        .product_valid (product_valid),
        .product_tag   (product_tag),
        .product       (product)
    );

    // Check the squarer's schedule
    // The check is skipped in reset, where both requests can still hold their
    // power-up value.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
        end else if (tdev_square_request) begin
            assert (!stats_square_request)
            else $error("tia_channel: squarer asked twice in one cycle");
        end
    end

    // Assemble the record
    genvar word;
    generate
        for (word = 0; word < LENGTH_WORDS; word = word + 1) begin : gen_length_word
            if (4 * word + 4 <= INTERVALS) begin : gen_full
                assign length_words[32*word +: 32] = record_lengths[32*word +: 32];
            end else begin : gen_part
                assign length_words[32*word +: 32] = {{(32*word+32-8*INTERVALS){1'b0}}, record_lengths[8*INTERVALS-1:32*word]};
            end
        end

        for (word = 0; word < INTERVALS; word = word + 1) begin : gen_interval_word
            assign record_words[32*(16+word) +: 32] = mtie[32*word +: 32];
            assign record_words[32*(16+INTERVALS+2*word) +: 32] = tdev_sums[64*word+32 +: 32];
            assign record_words[32*(17+INTERVALS+2*word) +: 32] = tdev_sums[64*word +: 32];
            assign record_words[32*(16+3*INTERVALS+word) +: 32] = tdev_terms[32*word +: 32];
        end
    endgenerate

    assign record_words[32*0 +: 32] = {8'hA5, WORDS[7:0], INTERVALS[3:0], 4'd0, record_flags};
    assign record_words[32*1 +: 32] = {records_lost, records_closed};
    assign record_words[32*2 +: 32] = {16'd0, record_samples};
    assign record_words[32*3 +: 32] = record_discards;
    assign record_words[32*4 +: 32] = period_min;
    assign record_words[32*5 +: 32] = period_max;
    assign record_words[32*6 +: 32] = period_mean[47:16];
    assign record_words[32*7 +: 32] = {period_mean[15:0], 16'd0};
    assign record_words[32*8 +: 32] = period_var[63:32];
    assign record_words[32*9 +: 32] = period_var[31:0];
    assign record_words[32*10 +: 32] = jitter_min;
    assign record_words[32*11 +: 32] = jitter_max;
    assign record_words[32*12 +: 32] = jitter_mean[47:16];
    assign record_words[32*13 +: 32] = {jitter_mean[15:0], 16'd0};
    assign record_words[32*14 +: 32] = jitter_var[63:32];
    assign record_words[32*15 +: 32] = jitter_var[31:0];
    assign record_words[32*(16+4*INTERVALS) +: 32*LENGTH_WORDS] = length_words;

    // Drain the record bank
    tia_record_bank #(.WORDS(WORDS)) u_bank (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .load      (bank_load),
        .words     (record_words),
        .res_ready (res_ready),
        .res_valid (res_valid),
        .res_data  (res_data),
        .res_last  (res_last),
        .busy      (bank_busy)
    );

    // Serve the registers
    tia_registers #(
        .INTERVALS       (INTERVALS),
        .DEFAULT_LENGTHS (DEFAULT_LENGTHS)
    ) u_registers (
        .clk             (clk),
        .rst_n           (rst_n),
        .cfg_req         (cfg_req),
        .cfg_write       (cfg_write),
        .cfg_addr        (cfg_addr),
        .cfg_wdata       (cfg_wdata),
        .cfg_ack         (cfg_ack),
        .cfg_busy        (cfg_busy),
        .cfg_rdata       (cfg_rdata),
        .ctrl            (ctrl),
        .period_length   (period_length),
        .loop_shifts     (loop_shifts),
        .lock_limit      (lock_limit),
        .cal_shift       (cal_shift),
        .conversion_shift (conversion_shift),
        .average_shift   (average_shift),
        .lengths_next    (lengths_next),
        .close_command   (close_command),
        .restart_command (restart_command),
        .cal_command     (cal_command),
        .command_now     (command_now),
        .freeze_set      (freeze_set),
        .bist_end        (bist_end),
        .table_valid     (table_valid),
        .clearing        (clearing),
        .converting      (converting),
        .collecting      (collecting),
        .cal_mode        (cal_mode),
        .cal_held        (cal_pending | cal_command | cal_mode_load),
        .restart_held    (restart_held),
        .request_wait    (request_wait),
        .close_decided   (close_decided),
        .restart_closes  (restart_closes),
        .lengths_restart (lengths_restart),
        .reached         (reached),
        .locked          (locked),
        .bist_active     (bist_active),
        .draining        (bank_busy),
        .cal_busy        (cal_busy),
        .cal_count       (cal_count),
        .tie_index       (tie_index),
        .sample_count    (sample_count),
        .discard_count   (discard_count),
        .records_closed  (records_closed),
        .records_lost    (records_lost),
        .lengths_used    (lengths),
        .host_req        (host_req),
        .host_table      (host_table),
        .host_we         (host_we),
        .host_index      (host_index),
        .host_wdata      (host_wdata),
        .host_grant      (host_grant),
        .host_rvalid     (host_rvalid),
        .host_rdata      (host_rdata)
    );

    // Arbitrate the SRAM ports
    tia_sram_scheduler u_scheduler (
        .clk               (clk),
        .rst_n             (rst_n),
        .cal_req_next      (cal_req_next),
        .cal_we_next       (cal_we_next),
        .cal_addr_next     (cal_addr_next),
        .cal_wdata_next    (cal_wdata_next),
        .tie_req_next      (tie_req_next),
        .tie_addr_next     (tie_addr_next),
        .tie_wdata_next    (tie_wdata_next),
        .tree_req_next     (tree_req_next),
        .tree_we_next      (tree_we_next),
        .tree_addr_next    (tree_addr_next),
        .tree_wdata_next   (tree_wdata_next),
        .prefix_req_next   (prefix_req_next),
        .prefix_we_next    (prefix_we_next),
        .prefix_addr_next  (prefix_addr_next),
        .prefix_wdata_next (prefix_wdata_next),
        .host_req          (host_req),
        .host_table        (host_table),
        .host_we           (host_we),
        .host_index        (host_index),
        .host_wdata        (host_wdata),
        .host_grant        (host_grant),
        .host_rvalid       (host_rvalid),
        .host_rdata        (host_rdata),
        .cal_req           (cal_req),
        .cal_we            (cal_we),
        .cal_addr          (cal_addr),
        .cal_wdata         (cal_wdata),
        .tie_req           (tie_req),
        .tie_we            (tie_we),
        .tie_addr          (tie_addr),
        .tie_wdata         (tie_wdata),
        .tree_req          (tree_req),
        .tree_we           (tree_we),
        .tree_addr         (tree_addr),
        .tree_wdata        (tree_wdata),
        .prefix_req        (prefix_req),
        .prefix_we         (prefix_we),
        .prefix_addr       (prefix_addr),
        .prefix_wdata      (prefix_wdata),
        .cal_rdata         (cal_rdata),
        .tie_rdata         (tie_rdata),
        .tree_rdata        (tree_rdata),
        .prefix_rdata      (prefix_rdata)
    );

    // Test the SRAMs
    tia_bist u_bist (
        .clk           (clk),
        .rst_n         (rst_n),
        .start         (bist_start_q),
        .idle          (idle),
        .cal_switching (clearing | converting),
        .null_start    (null_start),
        .close_request (bist_close_request),
        .active        (bist_active),
        .hold          (bist_hold),
        .bist_end      (bist_end),
        .bist_done     (bist_done),
        .bist_pass     (bist_pass),
        .bist_en       (bist_en),
        .bist_ready    (bist_ready),
        .bist_req      (bist_req),
        .bist_we       (bist_we),
        .bist_addr     (bist_addr),
        .bist_wdata    (bist_wdata),
        .cal_rdata     (cal_rdata),
        .tie_rdata     (tie_rdata),
        .tree_rdata    (tree_rdata),
        .prefix_rdata  (prefix_rdata)
    );

    // Wrap the SRAMs
    tia_sram_512x32 u_cal_ram (
        .clk        (clk),
        .rst_n      (rst_n),
        .req        (cal_req),
        .we         (cal_we),
        .addr       (cal_addr),
        .wdata      (cal_wdata),
        .rdata      (cal_rdata),
        .bist_en    (bist_en[0]),
        .bist_ready (bist_ready[0]),
        .bist_req   (bist_req[0]),
        .bist_we    (bist_we),
        .bist_addr  (bist_addr),
        .bist_wdata (bist_wdata[31:0])
    );

    tia_sram_512x64 u_tie_ram (
        .clk        (clk),
        .rst_n      (rst_n),
        .req        (tie_req),
        .we         (tie_we),
        .addr       (tie_addr),
        .wdata      (tie_wdata),
        .rdata      (tie_rdata),
        .bist_en    (bist_en[1]),
        .bist_ready (bist_ready[1]),
        .bist_req   (bist_req[1]),
        .bist_we    (bist_we),
        .bist_addr  (bist_addr),
        .bist_wdata (bist_wdata)
    );

    tia_sram_512x64 u_tree_ram (
        .clk        (clk),
        .rst_n      (rst_n),
        .req        (tree_req),
        .we         (tree_we),
        .addr       (tree_addr),
        .wdata      (tree_wdata),
        .rdata      (tree_rdata),
        .bist_en    (bist_en[2]),
        .bist_ready (bist_ready[2]),
        .bist_req   (bist_req[2]),
        .bist_we    (bist_we),
        .bist_addr  (bist_addr),
        .bist_wdata (bist_wdata)
    );

    tia_sram_512x64 u_prefix_ram (
        .clk        (clk),
        .rst_n      (rst_n),
        .req        (prefix_req),
        .we         (prefix_we),
        .addr       (prefix_addr),
        .wdata      (prefix_wdata),
        .rdata      (prefix_rdata),
        .bist_en    (bist_en[3]),
        .bist_ready (bist_ready[3]),
        .bist_req   (bist_req[3]),
        .bist_we    (bist_we),
        .bist_addr  (bist_addr),
        .bist_wdata (bist_wdata)
    );

endmodule
