`timescale 1ns / 1ps

module ecd_chip_scan_tb;

  localparam int CHAINS = 2;
  localparam int LONGEST = 20000;
  localparam real HALF_PERIOD = 20.0;

  logic clk = 0;
  logic [1:0] scan_in = '0;
  wire [1:0] scan_out;

  ecd_chip dut (
    .adc_d('0),
    .adc_frame(1'b0),
    .adc_dclk(1'b0),
    .dac_d(),
    .smp_clk(),
    .out_d(),
    .out_clk(),
    .spi_sclk(1'b0),
    .spi_cs_n(1'b1),
    .spi_mosi(1'b0),
    .spi_miso(),
    .irq(),
    .clk(clk),
    .rst_n(1'b1),
    .enc_a(1'b0),
    .enc_b(1'b0),
    .enc_z(1'b0),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int errors = 0;
  int lengths[CHAINS];
  int expected[CHAINS];
  int scan_flops;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) $display("FAIL %s", text);
  endtask

  // one shift: new input before the rising edge, output read after it
  task automatic shift(input logic [1:0] value, output logic [1:0] seen);
    scan_in = value;
    #(HALF_PERIOD);
    clk = 1;
    #(HALF_PERIOD);
    clk = 0;
    seen = scan_out;
  endtask

  initial begin
    logic [1:0] seen;
    string text;
    bit [CHAINS-1:0] found;
    int cycle;
    int longest;
    int shortest;
    int total;

    if (!$value$plusargs("chain_lengths=%s", text) || $sscanf(text, "%d,%d", expected[0], expected[1]) != 2) begin
      $display("FAIL no +chain_lengths=A,B from the stitching");
      $fatal(1);
    end
    if (!$value$plusargs("scan_flops=%d", scan_flops)) begin
      $display("FAIL no +scan_flops=N from the netlists");
      $fatal(1);
    end

    // flush with zeros past any plausible length
    for (int i = 0; i < LONGEST; i++) shift(2'b00, seen);
    if (seen !== 2'b00) fail($sformatf("scan_out %b after %0d zeros", seen, LONGEST));

    // walking one: the length of each chain
    found = '0;
    lengths = '{default: 0};
    shift(2'b11, seen);
    cycle = 1;
    while (found != '1 && cycle <= LONGEST) begin
      for (int c = 0; c < CHAINS; c++) begin
        if (!found[c] && seen[c] === 1'b1) begin
          found[c] = 1;
          lengths[c] = cycle;
        end else if (seen[c] !== 1'b0 && !(found[c] && cycle == lengths[c])) begin
          fail($sformatf("chain %0d: %b at shift %0d of the walking one", c, seen[c], cycle));
        end
      end
      if (found == '1) break;
      shift(2'b00, seen);
      cycle++;
    end
    for (int c = 0; c < CHAINS; c++) begin
      if (!found[c]) fail($sformatf("chain %0d: the walking one never came out", c));
    end

    // 0011 repeated, shifted through twice the longest chain
    longest = lengths[0] > lengths[1] ? lengths[0] : lengths[1];
    if (errors == 0) begin
      logic [1:0] pattern[$];
      for (int k = 0; k < 2 * longest + 8; k++) begin
        logic bit_in;
        bit_in = k[1];
        pattern.push_back({bit_in, bit_in});
        shift({bit_in, bit_in}, seen);
        for (int c = 0; c < CHAINS; c++) begin
          if (k + 1 >= lengths[c] && seen[c] !== pattern[k + 1 - lengths[c]][c]) begin
            fail($sformatf("chain %0d: shift %0d of 0011 gave %b", c, k, seen[c]));
          end
        end
      end
    end

    // lengths against the stitching and the balance
    total = 0;
    shortest = lengths[0] < lengths[1] ? lengths[0] : lengths[1];
    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %0d: %0d flops, %0d from the stitching", c, lengths[c], expected[c]);
      if (lengths[c] != expected[c]) fail($sformatf("chain %0d: %0d flops, the stitching gives %0d", c, lengths[c], expected[c]));
      total += lengths[c];
    end
    if (total != scan_flops) fail($sformatf("the chains hold %0d flops, the netlists have %0d scan flops", total, scan_flops));
    if (shortest * 10 < longest * 9) fail($sformatf("chains of %0d and %0d are not balanced within 10%%", lengths[0], lengths[1]));

    $display("FIGURE scan_chain_lengths %0d,%0d", lengths[0], lengths[1]);
    $display("FIGURE scan_flush_pass %0d", errors == 0);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $fatal(1);
    end
  end

endmodule
