// Tynset-EC chip with pad ring

module tynset_chip (
  input  wire       clk_core,
  input  wire       clk_afe,
  input  wire       clk_ring,
  input  wire       rst_n,
  input  wire       afe_a_adc_data,
  input  wire       afe_a_adc_sync,
  output wire       afe_a_dac_data,
  output wire       afe_a_dac_sync,
  input  wire       afe_b_adc_data,
  input  wire       afe_b_adc_sync,
  output wire       afe_b_dac_data,
  output wire       afe_b_dac_sync,
  input  wire       frm_sync,
  input  wire       frm_tx_data,
  output wire       frm_rx_data,
  input  wire       ring_sync,
  input  wire       ring_din,
  output wire       ring_dout,
  output wire       alarm_a,
  output wire       alarm_b,
  input  wire       test_mode,
  input  wire       scan_en,
  input  wire [1:0] scan_in,
  output wire [1:0] scan_out
);

  // pad to core
  logic clk_core_p2c;
  logic clk_afe_p2c;
  logic clk_ring_p2c;
  logic rst_n_p2c;
  logic afe_a_adc_data_p2c;
  logic afe_a_adc_sync_p2c;
  logic afe_b_adc_data_p2c;
  logic afe_b_adc_sync_p2c;
  logic frm_sync_p2c;
  logic frm_tx_data_p2c;
  logic ring_sync_p2c;
  logic ring_din_p2c;
  logic test_mode_p2c;
  logic scan_en_p2c;
  logic scan_in_0_p2c;
  logic scan_in_1_p2c;

  // core to pad
  logic afe_a_dac_data_c2p;
  logic afe_a_dac_sync_c2p;
  logic afe_b_dac_data_c2p;
  logic afe_b_dac_sync_c2p;
  logic frm_rx_data_c2p;
  logic ring_dout_c2p;
  logic alarm_a_c2p;
  logic alarm_b_c2p;
  logic scan_out_0_c2p;
  logic scan_out_1_c2p;

  // north side, west to east
  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_north_0 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_north_0 ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_north_0 ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_north_0 ();

  sg13g2_IOPadIn u_pad_frm_sync (
    .pad(frm_sync),
    .p2c(frm_sync_p2c)
  );

  sg13g2_IOPadIn u_pad_frm_tx_data (
    .pad(frm_tx_data),
    .p2c(frm_tx_data_p2c)
  );

  sg13g2_IOPadOut16mA u_pad_frm_rx_data (
    .pad(frm_rx_data),
    .c2p(frm_rx_data_c2p)
  );

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_north_1 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_north_1 ();

  sg13g2_IOPadIn u_pad_ring_sync (
    .pad(ring_sync),
    .p2c(ring_sync_p2c)
  );

  sg13g2_IOPadIn u_pad_ring_din (
    .pad(ring_din),
    .p2c(ring_din_p2c)
  );

  sg13g2_IOPadOut16mA u_pad_ring_dout (
    .pad(ring_dout),
    .c2p(ring_dout_c2p)
  );

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_north_1 ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_north_1 ();

  // east side, north to south
  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_east_0 ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_east_0 ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_east_0 ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_east_1 ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_east_1 ();

  sg13g2_IOPadIn u_pad_afe_b_adc_data (
    .pad(afe_b_adc_data),
    .p2c(afe_b_adc_data_p2c)
  );

  sg13g2_IOPadIn u_pad_afe_b_adc_sync (
    .pad(afe_b_adc_sync),
    .p2c(afe_b_adc_sync_p2c)
  );

  sg13g2_IOPadOut16mA u_pad_afe_b_dac_data (
    .pad(afe_b_dac_data),
    .c2p(afe_b_dac_data_c2p)
  );

  sg13g2_IOPadOut16mA u_pad_afe_b_dac_sync (
    .pad(afe_b_dac_sync),
    .c2p(afe_b_dac_sync_c2p)
  );

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_east_2 ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_east_2 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_east_0 ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_east_3 ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_east_3 ();

  // south side, west to east
  sg13g2_IOPadIn u_pad_test_mode (
    .pad(test_mode),
    .p2c(test_mode_p2c)
  );

  // The scan input pads stay unread until the chains are stitched, so they are kept like the supply pads.
  (* keep *)
  sg13g2_IOPadIn u_pad_scan_en (
    .pad(scan_en),
    .p2c(scan_en_p2c)
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_scan_in_0 (
    .pad(scan_in[0]),
    .p2c(scan_in_0_p2c)
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_scan_in_1 (
    .pad(scan_in[1]),
    .p2c(scan_in_1_p2c)
  );

  sg13g2_IOPadIn u_pad_rst_n (
    .pad(rst_n),
    .p2c(rst_n_p2c)
  );

  sg13g2_IOPadIn u_pad_clk_ring (
    .pad(clk_ring),
    .p2c(clk_ring_p2c)
  );

  sg13g2_IOPadIn u_pad_clk_afe (
    .pad(clk_afe),
    .p2c(clk_afe_p2c)
  );

  sg13g2_IOPadIn u_pad_clk_core (
    .pad(clk_core),
    .p2c(clk_core_p2c)
  );

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_south_0 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_south_0 ();

  sg13g2_IOPadOut16mA u_pad_scan_out_0 (
    .pad(scan_out[0]),
    .c2p(scan_out_0_c2p)
  );

  sg13g2_IOPadOut16mA u_pad_scan_out_1 (
    .pad(scan_out[1]),
    .c2p(scan_out_1_c2p)
  );

  sg13g2_IOPadOut16mA u_pad_alarm_a (
    .pad(alarm_a),
    .c2p(alarm_a_c2p)
  );

  sg13g2_IOPadOut16mA u_pad_alarm_b (
    .pad(alarm_b),
    .c2p(alarm_b_c2p)
  );

  // west side, north to south
  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_west_0 ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_west_0 ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_west_0 ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_west_1 ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_west_1 ();

  sg13g2_IOPadIn u_pad_afe_a_adc_data (
    .pad(afe_a_adc_data),
    .p2c(afe_a_adc_data_p2c)
  );

  sg13g2_IOPadIn u_pad_afe_a_adc_sync (
    .pad(afe_a_adc_sync),
    .p2c(afe_a_adc_sync_p2c)
  );

  sg13g2_IOPadOut16mA u_pad_afe_a_dac_data (
    .pad(afe_a_dac_data),
    .c2p(afe_a_dac_data_c2p)
  );

  sg13g2_IOPadOut16mA u_pad_afe_a_dac_sync (
    .pad(afe_a_dac_sync),
    .c2p(afe_a_dac_sync_c2p)
  );

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_west_2 ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_west_2 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_west_0 ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_west_3 ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_west_3 ();
  // core
  tynset_core u_core (
    .clk_core(clk_core_p2c),
    .clk_afe(clk_afe_p2c),
    .clk_ring(clk_ring_p2c),
    .rst_n(rst_n_p2c),
    .test_mode(test_mode_p2c),
    .scan_en(scan_en_p2c),
    .scan_in({scan_in_1_p2c, scan_in_0_p2c}),
    .scan_out({scan_out_1_c2p, scan_out_0_c2p}),
    .afe_a_adc_data(afe_a_adc_data_p2c),
    .afe_a_adc_sync(afe_a_adc_sync_p2c),
    .afe_a_dac_data(afe_a_dac_data_c2p),
    .afe_a_dac_sync(afe_a_dac_sync_c2p),
    .afe_b_adc_data(afe_b_adc_data_p2c),
    .afe_b_adc_sync(afe_b_adc_sync_p2c),
    .afe_b_dac_data(afe_b_dac_data_c2p),
    .afe_b_dac_sync(afe_b_dac_sync_c2p),
    .frm_sync(frm_sync_p2c),
    .frm_tx_data(frm_tx_data_p2c),
    .frm_rx_data(frm_rx_data_c2p),
    .ring_sync(ring_sync_p2c),
    .ring_din(ring_din_p2c),
    .ring_dout(ring_dout_c2p),
    .alarm_a(alarm_a_c2p),
    .alarm_b(alarm_b_c2p)
  );

endmodule
