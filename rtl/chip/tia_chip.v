// Lohja-TIA chip top

module tia_chip (
    input  wire        cap_clk,
    input  wire [15:0] cap_data,
    input  wire        cap_frame,
    input  wire        core_clk,
    input  wire [7:0]  hl_in_data,
    input  wire        hl_in_valid,
    output wire        hl_clk,
    output wire [7:0]  hl_out_data,
    output wire        hl_out_valid,
    input  wire        hl_out_ready,
    input  wire        rst_n,
    input  wire        cap_rst_n,
    input  wire        tck,
    input  wire        tms,
    input  wire        tdi,
    output wire        tdo,
    input  wire        trst_n,
    input  wire        test_mode,
    input  wire        scan_en
);

    // Pad to core nets
    wire        cap_clk_core;
    wire [15:0] cap_data_core;
    wire        cap_frame_core;
    wire        core_clk_core;
    wire [7:0]  hl_in_data_core;
    wire        hl_in_valid_core;
    wire        hl_clk_core;
    wire [7:0]  hl_out_data_core;
    wire        hl_out_valid_core;
    wire        hl_out_ready_core;
    wire        rst_n_core;
    wire        cap_rst_n_core;
    wire        tck_core;
    wire        tms_core;
    wire        tdi_core;
    wire        tdo_core;
    wire        trst_n_core;
    wire        test_mode_core;
    wire        scan_en_core;

    // Channel nets
    wire        channel_reset_n;
    wire        bist_start;
    wire        cfg_write;
    wire [12:0] cfg_addr;
    wire [31:0] cfg_wdata;
    wire        ch0_ev_valid;
    wire        ch0_ev_ready;
    wire [47:0] ch0_ev_data;
    wire        ch0_cfg_req;
    wire        ch0_cfg_ack;
    wire        ch0_cfg_busy;
    wire [31:0] ch0_cfg_rdata;
    wire        ch0_res_valid;
    wire [31:0] ch0_res_data;
    wire        ch0_res_last;
    wire        ch0_res_ready;
    wire        ch0_bist_done;
    wire [3:0]  ch0_bist_pass;
    wire [7:0]  ch0_scan_out;
    wire        ch1_ev_valid;
    wire        ch1_ev_ready;
    wire [47:0] ch1_ev_data;
    wire        ch1_cfg_req;
    wire        ch1_cfg_ack;
    wire        ch1_cfg_busy;
    wire [31:0] ch1_cfg_rdata;
    wire        ch1_res_valid;
    wire [31:0] ch1_res_data;
    wire        ch1_res_last;
    wire        ch1_res_ready;
    wire        ch1_bist_done;
    wire [3:0]  ch1_bist_pass;
    wire [7:0]  ch1_scan_out;

    // West signal pads
    sg13g2_IOPadIn u_pad_cap_clk (
        .pad (cap_clk),
        .p2c (cap_clk_core)
    );

    sg13g2_IOPadIn u_pad_cap_data_0 (
        .pad (cap_data[0]),
        .p2c (cap_data_core[0])
    );

    sg13g2_IOPadIn u_pad_cap_data_1 (
        .pad (cap_data[1]),
        .p2c (cap_data_core[1])
    );

    sg13g2_IOPadIn u_pad_cap_data_2 (
        .pad (cap_data[2]),
        .p2c (cap_data_core[2])
    );

    sg13g2_IOPadIn u_pad_cap_data_3 (
        .pad (cap_data[3]),
        .p2c (cap_data_core[3])
    );

    sg13g2_IOPadIn u_pad_cap_data_4 (
        .pad (cap_data[4]),
        .p2c (cap_data_core[4])
    );

    sg13g2_IOPadIn u_pad_cap_data_5 (
        .pad (cap_data[5]),
        .p2c (cap_data_core[5])
    );

    sg13g2_IOPadIn u_pad_cap_data_6 (
        .pad (cap_data[6]),
        .p2c (cap_data_core[6])
    );

    sg13g2_IOPadIn u_pad_cap_data_7 (
        .pad (cap_data[7]),
        .p2c (cap_data_core[7])
    );

    sg13g2_IOPadIn u_pad_cap_data_8 (
        .pad (cap_data[8]),
        .p2c (cap_data_core[8])
    );

    sg13g2_IOPadIn u_pad_cap_data_9 (
        .pad (cap_data[9]),
        .p2c (cap_data_core[9])
    );

    sg13g2_IOPadIn u_pad_cap_data_10 (
        .pad (cap_data[10]),
        .p2c (cap_data_core[10])
    );

    sg13g2_IOPadIn u_pad_cap_data_11 (
        .pad (cap_data[11]),
        .p2c (cap_data_core[11])
    );

    sg13g2_IOPadIn u_pad_cap_data_12 (
        .pad (cap_data[12]),
        .p2c (cap_data_core[12])
    );

    sg13g2_IOPadIn u_pad_cap_data_13 (
        .pad (cap_data[13]),
        .p2c (cap_data_core[13])
    );

    sg13g2_IOPadIn u_pad_cap_data_14 (
        .pad (cap_data[14]),
        .p2c (cap_data_core[14])
    );

    sg13g2_IOPadIn u_pad_cap_data_15 (
        .pad (cap_data[15]),
        .p2c (cap_data_core[15])
    );

    sg13g2_IOPadIn u_pad_cap_frame (
        .pad (cap_frame),
        .p2c (cap_frame_core)
    );

    sg13g2_IOPadIn u_pad_core_clk (
        .pad (core_clk),
        .p2c (core_clk_core)
    );

    // North signal pads
    sg13g2_IOPadIn u_pad_hl_in_data_0 (
        .pad (hl_in_data[0]),
        .p2c (hl_in_data_core[0])
    );

    sg13g2_IOPadIn u_pad_hl_in_data_1 (
        .pad (hl_in_data[1]),
        .p2c (hl_in_data_core[1])
    );

    sg13g2_IOPadIn u_pad_hl_in_data_2 (
        .pad (hl_in_data[2]),
        .p2c (hl_in_data_core[2])
    );

    sg13g2_IOPadIn u_pad_hl_in_data_3 (
        .pad (hl_in_data[3]),
        .p2c (hl_in_data_core[3])
    );

    sg13g2_IOPadIn u_pad_hl_in_data_4 (
        .pad (hl_in_data[4]),
        .p2c (hl_in_data_core[4])
    );

    sg13g2_IOPadIn u_pad_hl_in_data_5 (
        .pad (hl_in_data[5]),
        .p2c (hl_in_data_core[5])
    );

    sg13g2_IOPadIn u_pad_hl_in_data_6 (
        .pad (hl_in_data[6]),
        .p2c (hl_in_data_core[6])
    );

    sg13g2_IOPadIn u_pad_hl_in_data_7 (
        .pad (hl_in_data[7]),
        .p2c (hl_in_data_core[7])
    );

    sg13g2_IOPadIn u_pad_hl_in_valid (
        .pad (hl_in_valid),
        .p2c (hl_in_valid_core)
    );

    // East signal pads
    sg13g2_IOPadOut16mA u_pad_hl_clk (
        .pad (hl_clk),
        .c2p (hl_clk_core)
    );

    sg13g2_IOPadOut16mA u_pad_hl_out_data_0 (
        .pad (hl_out_data[0]),
        .c2p (hl_out_data_core[0])
    );

    sg13g2_IOPadOut16mA u_pad_hl_out_data_1 (
        .pad (hl_out_data[1]),
        .c2p (hl_out_data_core[1])
    );

    sg13g2_IOPadOut16mA u_pad_hl_out_data_2 (
        .pad (hl_out_data[2]),
        .c2p (hl_out_data_core[2])
    );

    sg13g2_IOPadOut16mA u_pad_hl_out_data_3 (
        .pad (hl_out_data[3]),
        .c2p (hl_out_data_core[3])
    );

    sg13g2_IOPadOut16mA u_pad_hl_out_data_4 (
        .pad (hl_out_data[4]),
        .c2p (hl_out_data_core[4])
    );

    sg13g2_IOPadOut16mA u_pad_hl_out_data_5 (
        .pad (hl_out_data[5]),
        .c2p (hl_out_data_core[5])
    );

    sg13g2_IOPadOut16mA u_pad_hl_out_data_6 (
        .pad (hl_out_data[6]),
        .c2p (hl_out_data_core[6])
    );

    sg13g2_IOPadOut16mA u_pad_hl_out_data_7 (
        .pad (hl_out_data[7]),
        .c2p (hl_out_data_core[7])
    );

    sg13g2_IOPadOut16mA u_pad_hl_out_valid (
        .pad (hl_out_valid),
        .c2p (hl_out_valid_core)
    );

    sg13g2_IOPadIn u_pad_hl_out_ready (
        .pad (hl_out_ready),
        .p2c (hl_out_ready_core)
    );

    // South signal pads
    sg13g2_IOPadIn u_pad_rst_n (
        .pad (rst_n),
        .p2c (rst_n_core)
    );

    sg13g2_IOPadIn u_pad_cap_rst_n (
        .pad (cap_rst_n),
        .p2c (cap_rst_n_core)
    );

    sg13g2_IOPadIn u_pad_tck (
        .pad (tck),
        .p2c (tck_core)
    );

    sg13g2_IOPadIn u_pad_tms (
        .pad (tms),
        .p2c (tms_core)
    );

    sg13g2_IOPadIn u_pad_tdi (
        .pad (tdi),
        .p2c (tdi_core)
    );

    sg13g2_IOPadOut16mA u_pad_tdo (
        .pad (tdo),
        .c2p (tdo_core)
    );

    sg13g2_IOPadIn u_pad_trst_n (
        .pad (trst_n),
        .p2c (trst_n_core)
    );

    sg13g2_IOPadIn u_pad_test_mode (
        .pad (test_mode),
        .p2c (test_mode_core)
    );

    sg13g2_IOPadIn u_pad_scan_en (
        .pad (scan_en),
        .p2c (scan_en_core)
    );

    // Supply pads, kept although nothing in the netlist reads them
    (* keep *)
    sg13g2_IOPadVdd u_pad_vdd_0 ();

    (* keep *)
    sg13g2_IOPadVdd u_pad_vdd_1 ();

    (* keep *)
    sg13g2_IOPadVdd u_pad_vdd_2 ();

    (* keep *)
    sg13g2_IOPadVdd u_pad_vdd_3 ();

    (* keep *)
    sg13g2_IOPadVdd u_pad_vdd_4 ();

    (* keep *)
    sg13g2_IOPadVss u_pad_vss_0 ();

    (* keep *)
    sg13g2_IOPadVss u_pad_vss_1 ();

    (* keep *)
    sg13g2_IOPadVss u_pad_vss_2 ();

    (* keep *)
    sg13g2_IOPadVss u_pad_vss_3 ();

    (* keep *)
    sg13g2_IOPadVss u_pad_vss_4 ();

    (* keep *)
    sg13g2_IOPadIOVdd u_pad_iovdd_0 ();

    (* keep *)
    sg13g2_IOPadIOVdd u_pad_iovdd_1 ();

    (* keep *)
    sg13g2_IOPadIOVdd u_pad_iovdd_2 ();

    (* keep *)
    sg13g2_IOPadIOVdd u_pad_iovdd_3 ();

    (* keep *)
    sg13g2_IOPadIOVdd u_pad_iovdd_4 ();

    (* keep *)
    sg13g2_IOPadIOVdd u_pad_iovdd_5 ();

    (* keep *)
    sg13g2_IOPadIOVdd u_pad_iovdd_6 ();

    (* keep *)
    sg13g2_IOPadIOVdd u_pad_iovdd_7 ();

    (* keep *)
    sg13g2_IOPadIOVss u_pad_iovss_0 ();

    (* keep *)
    sg13g2_IOPadIOVss u_pad_iovss_1 ();

    (* keep *)
    sg13g2_IOPadIOVss u_pad_iovss_2 ();

    (* keep *)
    sg13g2_IOPadIOVss u_pad_iovss_3 ();

    (* keep *)
    sg13g2_IOPadIOVss u_pad_iovss_4 ();

    (* keep *)
    sg13g2_IOPadIOVss u_pad_iovss_5 ();

    (* keep *)
    sg13g2_IOPadIOVss u_pad_iovss_6 ();

    (* keep *)
    sg13g2_IOPadIOVss u_pad_iovss_7 ();

    // Shared logic
    tia_shared u_shared (
        .core_clk       (core_clk_core),
        .cap_clk        (cap_clk_core),
        .cap_data       (cap_data_core),
        .cap_frame      (cap_frame_core),
        .hl_in_data     (hl_in_data_core),
        .hl_in_valid    (hl_in_valid_core),
        .hl_out_ready   (hl_out_ready_core),
        .rst_n          (rst_n_core),
        .cap_rst_n      (cap_rst_n_core),
        .tck            (tck_core),
        .tms            (tms_core),
        .tdi            (tdi_core),
        .trst_n         (trst_n_core),
        .test_mode      (test_mode_core),
        .scan_en        (scan_en_core),
        .hl_clk         (hl_clk_core),
        .hl_out_data    (hl_out_data_core),
        .hl_out_valid   (hl_out_valid_core),
        .tdo            (tdo_core),
        .channel_reset_n (channel_reset_n),
        .ch0_ev_valid   (ch0_ev_valid),
        .ch0_ev_ready   (ch0_ev_ready),
        .ch0_ev_data    (ch0_ev_data),
        .ch1_ev_valid   (ch1_ev_valid),
        .ch1_ev_ready   (ch1_ev_ready),
        .ch1_ev_data    (ch1_ev_data),
        .ch0_cfg_req    (ch0_cfg_req),
        .ch1_cfg_req    (ch1_cfg_req),
        .cfg_write      (cfg_write),
        .cfg_addr       (cfg_addr),
        .cfg_wdata      (cfg_wdata),
        .ch0_cfg_ack    (ch0_cfg_ack),
        .ch0_cfg_busy   (ch0_cfg_busy),
        .ch0_cfg_rdata  (ch0_cfg_rdata),
        .ch1_cfg_ack    (ch1_cfg_ack),
        .ch1_cfg_busy   (ch1_cfg_busy),
        .ch1_cfg_rdata  (ch1_cfg_rdata),
        .ch0_res_valid  (ch0_res_valid),
        .ch0_res_data   (ch0_res_data),
        .ch0_res_last   (ch0_res_last),
        .ch0_res_ready  (ch0_res_ready),
        .ch1_res_valid  (ch1_res_valid),
        .ch1_res_data   (ch1_res_data),
        .ch1_res_last   (ch1_res_last),
        .ch1_res_ready  (ch1_res_ready),
        .bist_start     (bist_start),
        .ch0_bist_done  (ch0_bist_done),
        .ch0_bist_pass  (ch0_bist_pass),
        .ch1_bist_done  (ch1_bist_done),
        .ch1_bist_pass  (ch1_bist_pass),
        .chain_scan_out (ch1_scan_out)
    );

    // Chain the channels' scan segments from hl_in_data. The flow puts the top segment in front of u_ch0.
    tia_channel u_ch0 (
        .core_clk   (core_clk_core),
        .rst_n      (channel_reset_n),
        .ev_valid   (ch0_ev_valid),
        .ev_ready   (ch0_ev_ready),
        .ev_data    (ch0_ev_data),
        .cfg_req    (ch0_cfg_req),
        .cfg_write  (cfg_write),
        .cfg_addr   (cfg_addr),
        .cfg_wdata  (cfg_wdata),
        .cfg_ack    (ch0_cfg_ack),
        .cfg_busy   (ch0_cfg_busy),
        .cfg_rdata  (ch0_cfg_rdata),
        .res_valid  (ch0_res_valid),
        .res_data   (ch0_res_data),
        .res_last   (ch0_res_last),
        .res_ready  (ch0_res_ready),
        .bist_start (bist_start),
        .bist_done  (ch0_bist_done),
        .bist_pass  (ch0_bist_pass),
        .test_mode  (test_mode_core),
        .scan_en    (scan_en_core),
        .scan_in    (hl_in_data_core),
        .scan_out   (ch0_scan_out)
    );

    tia_channel u_ch1 (
        .core_clk   (core_clk_core),
        .rst_n      (channel_reset_n),
        .ev_valid   (ch1_ev_valid),
        .ev_ready   (ch1_ev_ready),
        .ev_data    (ch1_ev_data),
        .cfg_req    (ch1_cfg_req),
        .cfg_write  (cfg_write),
        .cfg_addr   (cfg_addr),
        .cfg_wdata  (cfg_wdata),
        .cfg_ack    (ch1_cfg_ack),
        .cfg_busy   (ch1_cfg_busy),
        .cfg_rdata  (ch1_cfg_rdata),
        .res_valid  (ch1_res_valid),
        .res_data   (ch1_res_data),
        .res_last   (ch1_res_last),
        .res_ready  (ch1_res_ready),
        .bist_start (bist_start),
        .bist_done  (ch1_bist_done),
        .bist_pass  (ch1_bist_pass),
        .test_mode  (test_mode_core),
        .scan_en    (scan_en_core),
        .scan_in    (ch0_scan_out),
        .scan_out   (ch1_scan_out)
    );

endmodule
