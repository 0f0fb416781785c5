module pnie_chip (
    input  wire       adc_clk,
    input  wire       adc_valid,
    input  wire [9:0] adc_data,
    input  wire       clk,
    input  wire       rst_n,
    input  wire       spi_sclk,
    input  wire       spi_cs_n,
    input  wire       spi_mosi,
    input  wire       test_mode,
    input  wire       scan_en,
    input  wire       bist_start,
    output wire       dec_clk,
    output wire       dec_valid,
    output wire       dec_sof,
    output wire [9:0] dec_data,
    output wire [1:0] dec_csi,
    output wire       spi_miso,
    output wire       irq,
    output wire       bist_done,
    output wire       bist_fail
);

    wire       adc_clk_core;
    wire       adc_valid_core;
    wire [9:0] adc_data_core;
    wire       clk_core;
    wire       rst_n_core;
    wire       spi_sclk_core;
    wire       spi_cs_n_core;
    wire       spi_mosi_core;
    wire       test_mode_core;
    wire       scan_en_core;
    wire       bist_start_core;
    wire       dec_clk_core;
    wire       dec_valid_core;
    wire       dec_sof_core;
    wire [9:0] dec_data_core;
    wire [1:0] dec_csi_core;
    wire       spi_miso_core;
    wire       irq_core;
    wire       bist_done_core;
    wire       bist_fail_core;

    // west side
    sg13g2_IOPadIn u_pad_adc_clk (
        .pad (adc_clk),
        .p2c (adc_clk_core)
    );

    sg13g2_IOPadIn u_pad_adc_valid (
        .pad (adc_valid),
        .p2c (adc_valid_core)
    );

    sg13g2_IOPadIn u_pad_adc_data_0 (
        .pad (adc_data[0]),
        .p2c (adc_data_core[0])
    );

    sg13g2_IOPadIn u_pad_adc_data_1 (
        .pad (adc_data[1]),
        .p2c (adc_data_core[1])
    );

    sg13g2_IOPadIn u_pad_adc_data_2 (
        .pad (adc_data[2]),
        .p2c (adc_data_core[2])
    );

    sg13g2_IOPadIn u_pad_adc_data_3 (
        .pad (adc_data[3]),
        .p2c (adc_data_core[3])
    );

    sg13g2_IOPadIn u_pad_adc_data_4 (
        .pad (adc_data[4]),
        .p2c (adc_data_core[4])
    );

    sg13g2_IOPadIn u_pad_adc_data_5 (
        .pad (adc_data[5]),
        .p2c (adc_data_core[5])
    );

    sg13g2_IOPadIn u_pad_adc_data_6 (
        .pad (adc_data[6]),
        .p2c (adc_data_core[6])
    );

    sg13g2_IOPadIn u_pad_adc_data_7 (
        .pad (adc_data[7]),
        .p2c (adc_data_core[7])
    );

    sg13g2_IOPadIn u_pad_adc_data_8 (
        .pad (adc_data[8]),
        .p2c (adc_data_core[8])
    );

    sg13g2_IOPadIn u_pad_adc_data_9 (
        .pad (adc_data[9]),
        .p2c (adc_data_core[9])
    );

    (* keep *)
    sg13g2_IOPadVdd u_pad_vdd_west1 ();
    (* keep *)
    sg13g2_IOPadVss u_pad_vss_west1 ();
    (* keep *)
    sg13g2_IOPadIOVdd u_pad_iovdd_west1 ();
    (* keep *)
    sg13g2_IOPadIOVss u_pad_iovss_west1 ();

    // east side
    sg13g2_IOPadOut16mA u_pad_dec_clk (
        .pad (dec_clk),
        .c2p (dec_clk_core)
    );

    sg13g2_IOPadOut16mA u_pad_dec_valid (
        .pad (dec_valid),
        .c2p (dec_valid_core)
    );

    sg13g2_IOPadOut16mA u_pad_dec_sof (
        .pad (dec_sof),
        .c2p (dec_sof_core)
    );

    sg13g2_IOPadOut16mA u_pad_dec_data_0 (
        .pad (dec_data[0]),
        .c2p (dec_data_core[0])
    );

    sg13g2_IOPadOut16mA u_pad_dec_data_1 (
        .pad (dec_data[1]),
        .c2p (dec_data_core[1])
    );

    sg13g2_IOPadOut16mA u_pad_dec_data_2 (
        .pad (dec_data[2]),
        .c2p (dec_data_core[2])
    );

    sg13g2_IOPadOut16mA u_pad_dec_data_3 (
        .pad (dec_data[3]),
        .c2p (dec_data_core[3])
    );

    sg13g2_IOPadOut16mA u_pad_dec_data_4 (
        .pad (dec_data[4]),
        .c2p (dec_data_core[4])
    );

    sg13g2_IOPadOut16mA u_pad_dec_data_5 (
        .pad (dec_data[5]),
        .c2p (dec_data_core[5])
    );

    sg13g2_IOPadOut16mA u_pad_dec_data_6 (
        .pad (dec_data[6]),
        .c2p (dec_data_core[6])
    );

    sg13g2_IOPadOut16mA u_pad_dec_data_7 (
        .pad (dec_data[7]),
        .c2p (dec_data_core[7])
    );

    sg13g2_IOPadOut16mA u_pad_dec_data_8 (
        .pad (dec_data[8]),
        .c2p (dec_data_core[8])
    );

    sg13g2_IOPadOut16mA u_pad_dec_data_9 (
        .pad (dec_data[9]),
        .c2p (dec_data_core[9])
    );

    sg13g2_IOPadOut16mA u_pad_dec_csi_0 (
        .pad (dec_csi[0]),
        .c2p (dec_csi_core[0])
    );

    sg13g2_IOPadOut16mA u_pad_dec_csi_1 (
        .pad (dec_csi[1]),
        .c2p (dec_csi_core[1])
    );

    (* keep *)
    sg13g2_IOPadVdd u_pad_vdd_east1 ();
    (* keep *)
    sg13g2_IOPadVss u_pad_vss_east1 ();
    (* keep *)
    sg13g2_IOPadIOVdd u_pad_iovdd_east1 ();
    (* keep *)
    sg13g2_IOPadIOVdd u_pad_iovdd_east2 ();
    (* keep *)
    sg13g2_IOPadIOVss u_pad_iovss_east1 ();
    (* keep *)
    sg13g2_IOPadIOVss u_pad_iovss_east2 ();

    // south side
    sg13g2_IOPadIn u_pad_clk (
        .pad (clk),
        .p2c (clk_core)
    );

    sg13g2_IOPadIn u_pad_rst_n (
        .pad (rst_n),
        .p2c (rst_n_core)
    );

    sg13g2_IOPadIn u_pad_spi_sclk (
        .pad (spi_sclk),
        .p2c (spi_sclk_core)
    );

    sg13g2_IOPadIn u_pad_spi_cs_n (
        .pad (spi_cs_n),
        .p2c (spi_cs_n_core)
    );

    sg13g2_IOPadIn u_pad_spi_mosi (
        .pad (spi_mosi),
        .p2c (spi_mosi_core)
    );

    sg13g2_IOPadOut16mA u_pad_spi_miso (
        .pad (spi_miso),
        .c2p (spi_miso_core)
    );

    sg13g2_IOPadOut16mA u_pad_irq (
        .pad (irq),
        .c2p (irq_core)
    );

    sg13g2_IOPadIn u_pad_test_mode (
        .pad (test_mode),
        .p2c (test_mode_core)
    );

    sg13g2_IOPadIn u_pad_scan_en (
        .pad (scan_en),
        .p2c (scan_en_core)
    );

    sg13g2_IOPadIn u_pad_bist_start (
        .pad (bist_start),
        .p2c (bist_start_core)
    );

    sg13g2_IOPadOut16mA u_pad_bist_done (
        .pad (bist_done),
        .c2p (bist_done_core)
    );

    sg13g2_IOPadOut16mA u_pad_bist_fail (
        .pad (bist_fail),
        .c2p (bist_fail_core)
    );

    (* keep *)
    sg13g2_IOPadVdd u_pad_vdd_south1 ();
    (* keep *)
    sg13g2_IOPadVdd u_pad_vdd_south2 ();
    (* keep *)
    sg13g2_IOPadVss u_pad_vss_south1 ();
    (* keep *)
    sg13g2_IOPadVss u_pad_vss_south2 ();
    (* keep *)
    sg13g2_IOPadIOVdd u_pad_iovdd_south1 ();
    (* keep *)
    sg13g2_IOPadIOVss u_pad_iovss_south1 ();

    // north side
    (* keep *)
    sg13g2_IOPadVdd u_pad_vdd_north1 ();
    (* keep *)
    sg13g2_IOPadVdd u_pad_vdd_north2 ();
    (* keep *)
    sg13g2_IOPadVss u_pad_vss_north1 ();
    (* keep *)
    sg13g2_IOPadVss u_pad_vss_north2 ();

    pnie_core u_core (
        .adc_clk    (adc_clk_core),
        .adc_valid  (adc_valid_core),
        .adc_data   (adc_data_core),
        .clk        (clk_core),
        .rst_n      (rst_n_core),
        .spi_sclk   (spi_sclk_core),
        .spi_cs_n   (spi_cs_n_core),
        .spi_mosi   (spi_mosi_core),
        .test_mode  (test_mode_core),
        .scan_en    (scan_en_core),
        .bist_start (bist_start_core),
        .dec_clk    (dec_clk_core),
        .dec_valid  (dec_valid_core),
        .dec_sof    (dec_sof_core),
        .dec_data   (dec_data_core),
        .dec_csi    (dec_csi_core),
        .spi_miso   (spi_miso_core),
        .irq        (irq_core),
        .bist_done  (bist_done_core),
        .bist_fail  (bist_fail_core)
    );

endmodule
