module ecd_chip
  import ecd_pkg::*;
(
  input  wire [ADC_BITS-1:0] adc_d,
  input  wire                adc_frame,
  input  wire                adc_dclk,
  output wire [DAC_BITS-1:0] dac_d,
  output wire                smp_clk,
  output wire [3:0]          out_d,
  output wire                out_clk,
  input  wire                spi_sclk,
  input  wire                spi_cs_n,
  input  wire                spi_mosi,
  output wire                spi_miso,
  output wire                irq,
  input  wire                clk,
  input  wire                rst_n,
  input  wire                enc_a,
  input  wire                enc_b,
  input  wire                enc_z,
  input  wire                test_mode,
  input  wire                scan_en,
  input  wire [1:0]          scan_in,
  output wire [1:0]          scan_out
);

  // core side of the pads
  logic [ADC_BITS-1:0] adc_d_core;
  logic adc_frame_core;
  logic adc_dclk_core;
  logic [DAC_BITS-1:0] dac_d_core;
  logic smp_clk_core;
  logic [3:0] out_d_core;
  logic out_clk_core;
  logic spi_sclk_core;
  logic spi_cs_n_core;
  logic spi_mosi_core;
  logic spi_miso_core;
  logic irq_core;
  logic clk_core;
  logic rst_n_core;
  logic enc_a_core;
  logic enc_b_core;
  logic enc_z_core;
  logic test_mode_core;
  logic scan_en_core;
  logic [1:0] scan_in_core;
  logic [1:0] scan_out_core;

  // the pad pin of an input cell is inout, so each input port drives it through a net
  wire adc_frame_pad;
  wire adc_dclk_pad;
  wire spi_sclk_pad;
  wire spi_cs_n_pad;
  wire spi_mosi_pad;
  wire clk_pad;
  wire rst_n_pad;
  wire enc_a_pad;
  wire enc_b_pad;
  wire enc_z_pad;
  wire test_mode_pad;
  wire scan_en_pad;

  assign adc_frame_pad = adc_frame;
  assign adc_dclk_pad = adc_dclk;
  assign spi_sclk_pad = spi_sclk;
  assign spi_cs_n_pad = spi_cs_n;
  assign spi_mosi_pad = spi_mosi;
  assign clk_pad = clk;
  assign rst_n_pad = rst_n;
  assign enc_a_pad = enc_a;
  assign enc_b_pad = enc_b;
  assign enc_z_pad = enc_z;
  assign test_mode_pad = test_mode;
  assign scan_en_pad = scan_en;

  // west inputs
  for (genvar i = 0; i < ADC_BITS; i++) begin : gen_pad_adc_d
    wire pad_net;

    assign pad_net = adc_d[i];

    sg13g2_IOPadIn u_pad (
      .pad(pad_net),
      .p2c(adc_d_core[i])
    );
  end

  sg13g2_IOPadIn u_pad_adc_frame (
    .pad(adc_frame_pad),
    .p2c(adc_frame_core)
  );

  sg13g2_IOPadIn u_pad_adc_dclk (
    .pad(adc_dclk_pad),
    .p2c(adc_dclk_core)
  );

  // north outputs
  for (genvar i = 0; i < DAC_BITS; i++) begin : gen_pad_dac_d
    sg13g2_IOPadOut16mA u_pad (
      .pad(dac_d[i]),
      .c2p(dac_d_core[i])
    );
  end

  sg13g2_IOPadOut16mA u_pad_smp_clk (
    .pad(smp_clk),
    .c2p(smp_clk_core)
  );

  // east outputs
  for (genvar i = 0; i < 4; i++) begin : gen_pad_out_d
    sg13g2_IOPadOut16mA u_pad (
      .pad(out_d[i]),
      .c2p(out_d_core[i])
    );
  end

  sg13g2_IOPadOut16mA u_pad_out_clk (
    .pad(out_clk),
    .c2p(out_clk_core)
  );

  // spi
  sg13g2_IOPadIn u_pad_spi_sclk (
    .pad(spi_sclk_pad),
    .p2c(spi_sclk_core)
  );

  sg13g2_IOPadIn u_pad_spi_cs_n (
    .pad(spi_cs_n_pad),
    .p2c(spi_cs_n_core)
  );

  sg13g2_IOPadIn u_pad_spi_mosi (
    .pad(spi_mosi_pad),
    .p2c(spi_mosi_core)
  );

  sg13g2_IOPadOut16mA u_pad_spi_miso (
    .pad(spi_miso),
    .c2p(spi_miso_core)
  );

  // interrupt
  sg13g2_IOPadOut16mA u_pad_irq (
    .pad(irq),
    .c2p(irq_core)
  );

  // south inputs
  sg13g2_IOPadIn u_pad_clk (
    .pad(clk_pad),
    .p2c(clk_core)
  );

  sg13g2_IOPadIn u_pad_rst_n (
    .pad(rst_n_pad),
    .p2c(rst_n_core)
  );

  sg13g2_IOPadIn u_pad_enc_a (
    .pad(enc_a_pad),
    .p2c(enc_a_core)
  );

  sg13g2_IOPadIn u_pad_enc_b (
    .pad(enc_b_pad),
    .p2c(enc_b_core)
  );

  sg13g2_IOPadIn u_pad_enc_z (
    .pad(enc_z_pad),
    .p2c(enc_z_core)
  );

  sg13g2_IOPadIn u_pad_test_mode (
    .pad(test_mode_pad),
    .p2c(test_mode_core)
  );

  sg13g2_IOPadIn u_pad_scan_en (
    .pad(scan_en_pad),
    .p2c(scan_en_core)
  );

  for (genvar i = 0; i < 2; i++) begin : gen_pad_scan_in
    wire pad_net;

    assign pad_net = scan_in[i];

    sg13g2_IOPadIn u_pad (
      .pad(pad_net),
      .p2c(scan_in_core[i])
    );
  end

  // scan outputs
  for (genvar i = 0; i < 2; i++) begin : gen_pad_scan_out
    sg13g2_IOPadOut16mA u_pad (
      .pad(scan_out[i]),
      .c2p(scan_out_core[i])
    );
  end

  // supply pads, joined to the rings in the layout
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_west ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_west ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_east0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_east1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_east0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_east1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_south0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_south1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south1 ();

  ecd_core u_core (
    .adc_d(adc_d_core),
    .adc_frame(adc_frame_core),
    .adc_dclk(adc_dclk_core),
    .dac_d(dac_d_core),
    .smp_clk(smp_clk_core),
    .out_d(out_d_core),
    .out_clk(out_clk_core),
    .spi_sclk(spi_sclk_core),
    .spi_cs_n(spi_cs_n_core),
    .spi_mosi(spi_mosi_core),
    .spi_miso(spi_miso_core),
    .irq(irq_core),
    .clk(clk_core),
    .rst_n(rst_n_core),
    .enc_a(enc_a_core),
    .enc_b(enc_b_core),
    .enc_z(enc_z_core),
    .test_mode(test_mode_core),
    .scan_en(scan_en_core),
    .scan_in(scan_in_core),
    .scan_out(scan_out_core)
  );

endmodule
