// Shared logic

module tia_shared (
    input  wire        core_clk,
    input  wire        cap_clk,
    input  wire [15:0] cap_data,
    input  wire        cap_frame,
    input  wire [7:0]  hl_in_data,
    input  wire        hl_in_valid,
    input  wire        hl_out_ready,
    input  wire        rst_n,
    input  wire        cap_rst_n,
    input  wire        tck,
    input  wire        tms,
    input  wire        tdi,
    input  wire        trst_n,
    input  wire        test_mode,
    input  wire        scan_en,
    output wire        hl_clk,
    output wire [7:0]  hl_out_data,
    output wire        hl_out_valid,
    output wire        tdo,
    output wire        channel_reset_n,
    output wire        ch0_ev_valid,
    input  wire        ch0_ev_ready,
    output wire [47:0] ch0_ev_data,
    output wire        ch1_ev_valid,
    input  wire        ch1_ev_ready,
    output wire [47:0] ch1_ev_data,
    output wire        ch0_cfg_req,
    output wire        ch1_cfg_req,
    output wire        cfg_write,
    output wire [12:0] cfg_addr,
    output wire [31:0] cfg_wdata,
    input  wire        ch0_cfg_ack,
    input  wire        ch0_cfg_busy,
    input  wire [31:0] ch0_cfg_rdata,
    input  wire        ch1_cfg_ack,
    input  wire        ch1_cfg_busy,
    input  wire [31:0] ch1_cfg_rdata,
    input  wire        ch0_res_valid,
    input  wire [31:0] ch0_res_data,
    input  wire        ch0_res_last,
    output wire        ch0_res_ready,
    input  wire        ch1_res_valid,
    input  wire [31:0] ch1_res_data,
    input  wire        ch1_res_last,
    output wire        ch1_res_ready,
    output wire        bist_start,
    input  wire        ch0_bist_done,
    input  wire [3:0]  ch0_bist_pass,
    input  wire        ch1_bist_done,
    input  wire [3:0]  ch1_bist_pass,
    input  wire [7:0]  chain_scan_out
);

    wire        cap_clock;
    wire        cap_reset_n;
    wire        tck_reset_n;
    wire        core_reset_in_cap_n;
    wire        cap_reset_in_core_n;
    wire        write_clear;
    wire        read_clear;
    wire        write_sync_reset_n;
    wire        read_sync_reset_n;
    wire [15:0] capture_data;
    wire        capture_frame;
    wire        event_valid;
    wire [47:0] event_data;
    wire [15:0] drop_gray0;
    wire [15:0] drop_gray1;
    wire [15:0] drop_gray0_sync;
    wire [15:0] drop_gray1_sync;
    reg  [15:0] drop_count0;
    reg  [15:0] drop_count1;
    wire        hl_clk_core;
    wire        hl_gclk;
    wire        hl_ogclk;
    wire [9:0]  receive_entry;
    wire [4:0]  receive_commit;
    wire [4:0]  parser_pointer;
    wire        command_valid;
    wire        command_write;
    wire [15:0] command_address;
    wire [31:0] command_data;
    wire        command_taken;
    wire [15:0] bad_packets;
    wire        response_space;
    wire        response_push;
    wire [1:0]  response_push_status;
    wire [31:0] response_push_data;
    wire        response_available;
    wire [1:0]  response_status;
    wire [31:0] response_data;
    wire        response_pop;
    wire        queue0_valid;
    wire [31:0] queue0_data;
    wire        queue0_last;
    wire        queue0_pop;
    wire        queue1_valid;
    wire [31:0] queue1_data;
    wire        queue1_last;
    wire        queue1_pop;
    wire        packer_idle;
    wire        packer_write;
    wire [8:0]  packer_address;
    wire [31:0] packer_data;
    wire [9:0]  commit_pointer;
    wire [15:0] records_dropped;
    wire [9:0]  read_pointer;
    wire        reader_request;
    wire [8:0]  reader_address;
    wire        header_valid;
    wire        header_channel;
    wire [7:0]  header_count;
    wire        header_fetched;
    wire        reader_idle;
    wire [1:0]  word_write_pointer;
    wire [1:0]  word_read_pointer;
    wire [31:0] word0;
    wire [31:0] word1;
    wire        record_taken;
    wire        record_active;
    wire        record_aborted;
    wire [15:0] packet_aborts;
    wire [7:0]  out_data;
    wire        out_valid;
    wire [31:0] ram_rdata;
    wire        ram_bist_en;
    wire        ram_bist_ready;
    wire        ram_bist_req;
    wire        ram_bist_we;
    wire [8:0]  ram_bist_addr;
    wire [31:0] ram_bist_wdata;
    wire        bist_hold;
    wire        engine_start;
    wire        engine_done;
    wire        engine_pass;
    wire        buffer_clear;
    wire        bist_running;
    wire        bist_done;
    wire [8:0]  bist_pass;
    wire        bist_toggle;
    wire [42:0] boundary_pins;
    wire [9:0]  output_cells;
    wire        extest;
    wire [7:0]  out_data_core;
    wire        buffer_empty;

    // Synchronize resets and select the capture clock
    tia_reset_sync u_core_reset_sync (
        .clk        (core_clk),
        .rst_n_in   (rst_n),
        .test_mode  (test_mode),
        .rst_n_test (rst_n),
        .rst_n_out  (core_reset_n)
    );

    // Release the channels one core cycle after the shared logic
    // The synchronizer sits with the shared logic, and on chip route 14 its release reached the record banks' clock
    // gates inside the channels 0.2 ns after the channels' reset budget (flat timing). This register is placed
    // beside the channels' reset pins and repeats the release one cycle later; it asserts with the core reset, and
    // in scan test the pad's reset passes straight through, as at the synchronizer. No channel handshake can start
    // in the first cycle after the release: the event FIFOs are empty and the host link has not delivered a command.
    reg channel_reset_q;

    always @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            channel_reset_q <= 1'b0;
        end else begin
            channel_reset_q <= 1'b1;
        end
    end

    assign channel_reset_n = test_mode ? rst_n : channel_reset_q;

    tia_clock_mux u_cap_clock_mux (
        .clk0    (cap_clk),
        .clk1    (core_clk),
        .select  (test_mode),
        .clk_out (cap_clock)
    );

    tia_reset_sync u_cap_reset_sync (
        .clk        (cap_clock),
        .rst_n_in   (cap_rst_n),
        .test_mode  (test_mode),
        .rst_n_test (rst_n),
        .rst_n_out  (cap_reset_n)
    );

    tia_reset_sync u_tck_reset_sync (
        .clk        (tck),
        .rst_n_in   (rst_n),
        .test_mode  (test_mode),
        .rst_n_test (rst_n),
        .rst_n_out  (tck_reset_n)
    );

    // Carry each side reset into the other domain, assertion and release alike
    tia_sync u_core_reset_to_cap (
        .clk   (cap_clock),
        .rst_n (cap_reset_n),
        .d     (core_reset_n),
        .q     (core_reset_in_cap_n)
    );

    tia_sync u_cap_reset_to_core (
        .clk   (core_clk),
        .rst_n (core_reset_n),
        .d     (cap_reset_n),
        .q     (cap_reset_in_core_n)
    );

    assign write_clear = ~core_reset_in_cap_n;
    assign read_clear = ~cap_reset_in_core_n;

    // Reset the crossing synchronizers of each side with that side, from the rst_n pad alone in scan test
    assign write_sync_reset_n = test_mode ? rst_n : core_reset_in_cap_n;
    assign read_sync_reset_n = test_mode ? rst_n : cap_reset_in_core_n;

    // Capture and steer events
    tia_capture_regs u_capture_regs (
        .cap_clock   (cap_clock),
        .cap_reset_n (cap_reset_n),
        .cap_data    (cap_data),
        .cap_frame   (cap_frame),
        .data_q      (capture_data),
        .frame_q     (capture_frame)
    );

    tia_deserializer u_deserializer (
        .cap_clock     (cap_clock),
        .cap_reset_n   (cap_reset_n),
        .clear         (write_clear),
        .data          (capture_data),
        .frame         (capture_frame),
        .event_valid_q (event_valid),
        .event_data_q  (event_data)
    );

    tia_event_fifo u_event_fifo0 (
        .write_clock        (cap_clock),
        .write_reset_n      (cap_reset_n),
        .write_clear        (write_clear),
        .write_sync_reset_n (write_sync_reset_n),
        .write_valid        (event_valid & ~event_data[47]),
        .write_data         (event_data[46:0]),
        .drop_gray_q        (drop_gray0),
        .read_clock         (core_clk),
        .read_reset_n       (core_reset_n),
        .read_clear         (read_clear),
        .read_sync_reset_n  (read_sync_reset_n),
        .ev_valid           (ch0_ev_valid),
        .ev_ready           (ch0_ev_ready),
        .ev_data            (ch0_ev_data)
    );

    tia_event_fifo u_event_fifo1 (
        .write_clock        (cap_clock),
        .write_reset_n      (cap_reset_n),
        .write_clear        (write_clear),
        .write_sync_reset_n (write_sync_reset_n),
        .write_valid        (event_valid & event_data[47]),
        .write_data         (event_data[46:0]),
        .drop_gray_q        (drop_gray1),
        .read_clock         (core_clk),
        .read_reset_n       (core_reset_n),
        .read_clear         (read_clear),
        .read_sync_reset_n  (read_sync_reset_n),
        .ev_valid           (ch1_ev_valid),
        .ev_ready           (ch1_ev_ready),
        .ev_data            (ch1_ev_data)
    );

    // Pass the Gray drop counts one stage behind the capture reset, so they read 0 while the read side is in reset
    tia_sync #(.WIDTH(16), .STAGES(3)) u_drop_sync0 (
        .clk   (core_clk),
        .rst_n (read_sync_reset_n),
        .d     (drop_gray0),
        .q     (drop_gray0_sync)
    );

    tia_sync #(.WIDTH(16), .STAGES(3)) u_drop_sync1 (
        .clk   (core_clk),
        .rst_n (read_sync_reset_n),
        .d     (drop_gray1),
        .q     (drop_gray1_sync)
    );

    integer bit_index;

    always @(*) begin
        drop_count0[15] = drop_gray0_sync[15];
        drop_count1[15] = drop_gray1_sync[15];

        for (bit_index = 14; bit_index >= 0; bit_index = bit_index - 1) begin
            drop_count0[bit_index] = drop_count0[bit_index + 1] ^ drop_gray0_sync[bit_index];
            drop_count1[bit_index] = drop_count1[bit_index + 1] ^ drop_gray1_sync[bit_index];
        end
    end

    // Derive the link clocks
    tia_clock_divider u_clock_divider (
        .core_clk     (core_clk),
        .core_reset_n (core_reset_n),
        .scan_en      (scan_en),
        .extest       (extest),
        .extest_value (output_cells[0]),
        .hl_clk_out   (hl_clk),
        .hl_clk_core  (hl_clk_core),
        .hl_gclk      (hl_gclk),
        .hl_ogclk     (hl_ogclk)
    );

    // Receive and decode requests
    tia_host_receiver u_host_receiver (
        .hl_gclk          (hl_gclk),
        .core_reset_n     (core_reset_n),
        .hl_in_data       (hl_in_data),
        .hl_in_valid      (hl_in_valid),
        .read_pointer     (parser_pointer),
        .read_index       (parser_pointer[3:0]),
        .read_entry       (receive_entry),
        .commit_pointer_q (receive_commit)
    );

    tia_packet_parser u_packet_parser (
        .core_clk          (core_clk),
        .core_reset_n      (core_reset_n),
        .entry             (receive_entry),
        .commit_pointer    (receive_commit),
        .read_pointer_q    (parser_pointer),
        .command_valid_q   (command_valid),
        .command_write_q   (command_write),
        .command_address_q (command_address),
        .command_data_q    (command_data),
        .command_taken     (command_taken),
        .bad_packets_q     (bad_packets)
    );

    assign buffer_empty = (commit_pointer == read_pointer) & ~header_valid;

    tia_command_unit u_command_unit (
        .core_clk        (core_clk),
        .core_reset_n    (core_reset_n),
        .command_valid   (command_valid),
        .command_write   (command_write),
        .command_address (command_address),
        .command_data    (command_data),
        .command_taken   (command_taken),
        .ch0_cfg_req     (ch0_cfg_req),
        .ch1_cfg_req     (ch1_cfg_req),
        .cfg_write       (cfg_write),
        .cfg_addr        (cfg_addr),
        .cfg_wdata       (cfg_wdata),
        .ch0_cfg_ack     (ch0_cfg_ack),
        .ch0_cfg_busy    (ch0_cfg_busy),
        .ch0_cfg_rdata   (ch0_cfg_rdata),
        .ch1_cfg_ack     (ch1_cfg_ack),
        .ch1_cfg_busy    (ch1_cfg_busy),
        .ch1_cfg_rdata   (ch1_cfg_rdata),
        .response_space  (response_space),
        .response_push   (response_push),
        .response_status (response_push_status),
        .response_data   (response_push_data),
        .chip_status     ({bist_done, bist_running, buffer_empty}),
        .drop_count0     (drop_count0),
        .drop_count1     (drop_count1),
        .bad_packets     (bad_packets),
        .records_dropped (records_dropped),
        .bist_status     ({bist_pass, bist_done}),
        .packet_aborts   (packet_aborts)
    );

    tia_response_queue u_response_queue (
        .core_clk     (core_clk),
        .hl_gclk      (hl_gclk),
        .core_reset_n (core_reset_n),
        .push         (response_push),
        .push_status  (response_push_status),
        .push_data    (response_push_data),
        .space        (response_space),
        .available    (response_available),
        .head_status  (response_status),
        .head_data    (response_data),
        .pop          (response_pop)
    );

    // Pack records into the result buffer
    tia_result_input u_result_input0 (
        .core_clk     (core_clk),
        .core_reset_n (core_reset_n),
        .res_valid    (ch0_res_valid),
        .res_data     (ch0_res_data),
        .res_last     (ch0_res_last),
        .res_ready    (ch0_res_ready),
        .head_valid   (queue0_valid),
        .head_data    (queue0_data),
        .head_last    (queue0_last),
        .pop          (queue0_pop)
    );

    tia_result_input u_result_input1 (
        .core_clk     (core_clk),
        .core_reset_n (core_reset_n),
        .res_valid    (ch1_res_valid),
        .res_data     (ch1_res_data),
        .res_last     (ch1_res_last),
        .res_ready    (ch1_res_ready),
        .head_valid   (queue1_valid),
        .head_data    (queue1_data),
        .head_last    (queue1_last),
        .pop          (queue1_pop)
    );

    tia_result_packer u_result_packer (
        .core_clk          (core_clk),
        .core_reset_n      (core_reset_n),
        .ch0_valid         (queue0_valid),
        .ch0_data          (queue0_data),
        .ch0_last          (queue0_last),
        .ch0_pop           (queue0_pop),
        .ch1_valid         (queue1_valid),
        .ch1_data          (queue1_data),
        .ch1_last          (queue1_last),
        .ch1_pop           (queue1_pop),
        .hold              (bist_hold),
        .idle              (packer_idle),
        .reader_request    (reader_request),
        .read_pointer      (read_pointer),
        .header_fetched    (header_fetched),
        .header_pending    (header_valid),
        .clear             (buffer_clear),
        .write_request     (packer_write),
        .write_address     (packer_address),
        .write_data        (packer_data),
        .commit_pointer_q  (commit_pointer),
        .records_dropped_q (records_dropped)
    );

    tia_result_reader u_result_reader (
        .core_clk             (core_clk),
        .core_reset_n         (core_reset_n),
        .hold                 (bist_hold),
        .clear                (buffer_clear),
        .commit_pointer       (commit_pointer),
        .read_pointer_q       (read_pointer),
        .read_request_q       (reader_request),
        .read_address         (reader_address),
        .read_data            (ram_rdata),
        .header_valid_q       (header_valid),
        .header_channel_q     (header_channel),
        .header_count_q       (header_count),
        .header_fetched       (header_fetched),
        .record_taken         (record_taken),
        .record_aborted       (record_aborted),
        .word_write_pointer_q (word_write_pointer),
        .word_read_pointer    (word_read_pointer),
        .word0_q              (word0),
        .word1_q              (word1),
        .idle                 (reader_idle)
    );

    // Give the reader the port first
    tia_sram_512x32 u_result_ram (
        .clk        (core_clk),
        .rst_n      (core_reset_n),
        .req        (reader_request | packer_write),
        .we         (~reader_request),
        .addr       (reader_request ? reader_address : packer_address),
        .wdata      (packer_data),
        .rdata      (ram_rdata),
        .bist_en    (ram_bist_en),
        .bist_ready (ram_bist_ready),
        .bist_req   (ram_bist_req),
        .bist_we    (ram_bist_we),
        .bist_addr  (ram_bist_addr),
        .bist_wdata (ram_bist_wdata)
    );

    // Send packets to the host
    tia_transmitter u_transmitter (
        .hl_gclk             (hl_gclk),
        .hl_ogclk            (hl_ogclk),
        .core_reset_n        (core_reset_n),
        .hl_out_ready        (hl_out_ready),
        .hold                (bist_hold),
        .response_available  (response_available),
        .response_status     (response_status),
        .response_data       (response_data),
        .response_pop        (response_pop),
        .header_valid        (header_valid),
        .header_channel      (header_channel),
        .header_count        (header_count),
        .record_taken_q      (record_taken),
        .word_write_pointer  (word_write_pointer),
        .word0               (word0),
        .word1               (word1),
        .word_read_pointer_q (word_read_pointer),
        .record_active       (record_active),
        .aborted_q           (record_aborted),
        .packet_aborts_q     (packet_aborts),
        .hl_out_data_q       (out_data),
        .hl_out_valid_q      (out_valid)
    );

    // Run memory BIST
    tia_bist_control u_bist_control (
        .core_clk        (core_clk),
        .core_reset_n    (core_reset_n),
        .start_toggle    (bist_toggle),
        .channel_start_q (bist_start),
        .hold_q          (bist_hold),
        .packer_idle     (packer_idle),
        .reader_idle     (reader_idle),
        .record_active   (record_active),
        .engine_start_q  (engine_start),
        .engine_done     (engine_done),
        .engine_pass     (engine_pass),
        .clear_q         (buffer_clear),
        .ch0_done        (ch0_bist_done),
        .ch0_pass        (ch0_bist_pass),
        .ch1_done        (ch1_bist_done),
        .ch1_pass        (ch1_bist_pass),
        .running_q       (bist_running),
        .done_q          (bist_done),
        .pass_q          (bist_pass)
    );

    tia_march_engine u_march_engine (
        .core_clk     (core_clk),
        .core_reset_n (core_reset_n),
        .start        (engine_start),
        .done_q       (engine_done),
        .pass_q       (engine_pass),
        .bist_en      (ram_bist_en),
        .bist_ready   (ram_bist_ready),
        .bist_req     (ram_bist_req),
        .bist_we      (ram_bist_we),
        .bist_addr    (ram_bist_addr),
        .bist_wdata   (ram_bist_wdata),
        .rdata        (ram_rdata)
    );

    // Connect the TAP and boundary scan
    assign out_data_core = test_mode ? chain_scan_out : out_data;

    assign boundary_pins = {scan_en, test_mode, cap_rst_n, rst_n, hl_out_ready, out_valid, out_data_core,
                            hl_clk_core, hl_in_valid, hl_in_data, core_clk, cap_frame, cap_data, cap_clk};

    tia_tap u_tap (
        .tck           (tck),
        .trst_n        (trst_n),
        .tck_reset_n   (tck_reset_n),
        .tms           (tms),
        .tdi           (tdi),
        .tdo           (tdo),
        .pins          (boundary_pins),
        .output_cells  (output_cells),
        .extest        (extest),
        .bist_toggle_q (bist_toggle),
        .bist_done     (bist_done),
        .bist_pass     (bist_pass)
    );

    // Drive the output pads, boundary scan nearest the pad
    assign hl_out_data = extest ? output_cells[8:1] : out_data_core;
    assign hl_out_valid = extest ? output_cells[9] : out_valid;

endmodule
