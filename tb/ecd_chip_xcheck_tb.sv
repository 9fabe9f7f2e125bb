`timescale 1ps / 1ps

module ecd_chip_xcheck_tb;

  localparam int CLK_HALF = 4255;
  localparam int ADC_HALF = 12755;
  localparam int SPI_HALF = 40000;
  localparam int RESET_CYCLES = 20;
  localparam int IDLE_CYCLES = 3000;
  localparam int TAIL_CYCLES = 2000;
  localparam logic [31:0] CHIP_ID = 32'hECD0_0104;

  logic clk = 0;
  logic adc_dclk = 0;
  logic rst_n;
  logic spi_sclk = 0;
  logic spi_cs_n = 1;
  logic spi_mosi = 0;

  wire [13:0] dac_d;
  wire smp_clk;
  wire [3:0] out_d;
  wire out_clk;
  wire spi_miso;
  wire irq;
  wire [1:0] scan_out;

  always #(CLK_HALF) clk = ~clk;
  always #(ADC_HALF) adc_dclk = ~adc_dclk;

  ecd_chip dut (
    .adc_d(14'd0),
    .adc_frame(1'b0),
    .adc_dclk(adc_dclk),
    .dac_d(dac_d),
    .smp_clk(smp_clk),
    .out_d(out_d),
    .out_clk(out_clk),
    .spi_sclk(spi_sclk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .irq(irq),
    .clk(clk),
    .rst_n(rst_n),
    .enc_a(1'b0),
    .enc_b(1'b0),
    .enc_z(1'b0),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(2'b00),
    .scan_out(scan_out)
  );

  // every output pin, from the release of the reset on
  logic watching = 0;
  int unknowns = 0;
  int errors = 0;
  int samples = 0;

  task automatic report_unknown(input string where);
    unknowns++;
    if (unknowns <= 20) begin
      $display("FAIL %0t ps (%s): dac_d %b smp_clk %b out_d %b out_clk %b spi_miso %b irq %b scan_out %b", $time, where,
               dac_d, smp_clk, out_d, out_clk, spi_miso, irq, scan_out);
    end
  endtask

  always @(negedge clk) begin
    if (watching) begin
      samples++;
      if ($isunknown({dac_d, smp_clk, out_d, out_clk, spi_miso, irq, scan_out})) report_unknown("clock");
    end
  end

  always @(dac_d or smp_clk or out_d or out_clk or spi_miso or irq or scan_out) begin
    #1;
    if (watching && $isunknown({dac_d, smp_clk, out_d, out_clk, spi_miso, irq, scan_out})) report_unknown("change");
  end

  // spi mode 0, most significant bit first; miso is sampled before the rising edge that follows its launch
  task automatic spi_frame(input logic read, input logic [6:0] address, input logic [31:0] data, output logic [31:0] result);
    logic [47:0] bits;
    bits = {read, address, read ? 32'd0 : data, 8'd0};
    result = '0;
    spi_cs_n = 0;
    #(SPI_HALF);
    for (int n = 0; n < 48; n++) begin
      spi_mosi = bits[47 - n];
      #(SPI_HALF);
      if (n >= 16) result = {result[30:0], spi_miso};
      spi_sclk = 1;
      #(SPI_HALF);
      spi_sclk = 0;
    end
    #(SPI_HALF);
    spi_cs_n = 1;
    spi_mosi = 0;
    #(5 * SPI_HALF);
  endtask

  task automatic spi_write(input logic [6:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    spi_frame(1'b0, address, data, ignored);
  endtask

  task automatic spi_read(input logic [6:0] address, input logic [31:0] expected);
    logic [31:0] value;
    spi_frame(1'b1, address, 32'd0, value);
    if (value !== expected) begin
      errors++;
      $display("FAIL read of 0x%02h gave 0x%08h, expected 0x%08h", address, value, expected);
    end
  endtask

  // the reset falls from unknown, as at power-up, so that every asynchronous clear sees an edge
  initial begin
    string run = "";
    void'($value$plusargs("run=%s", run));
    #(CLK_HALF / 2);
    rst_n = 0;
    repeat (RESET_CYCLES) @(posedge clk);
    #(CLK_HALF / 2);
    rst_n = 1;
    watching = 1;

    // inputs idle
    repeat (IDLE_CYCLES) @(posedge clk);

    // register traffic: outputs, notch and interrupts on, one tone, then reads
    spi_read(7'h00, CHIP_ID);
    spi_write(7'h03, 32'h0000_007F);
    spi_write(7'h40, 32'h0800_0000);
    spi_write(7'h44, 32'h0000_4000);
    spi_write(7'h01, 32'h0000_000C);
    spi_read(7'h01, 32'h0000_000C);
    spi_read(7'h03, 32'h0000_007F);
    spi_read(7'h40, 32'h0800_0000);
    repeat (TAIL_CYCLES) @(posedge clk);

    $display("%0d clock samples, %0d unknown", samples, unknowns);
    $display("FIGURE four_state_unknown_outputs%s %0d", run, unknowns);
    if (unknowns == 0 && errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("BENCH FAIL (%0d unknown outputs, %0d read errors)", unknowns, errors);
    end
    $finish;
  end

endmodule
