// ----------------------------------------------------------------------------
// scan_shift_tb.sv : shifts patterns through the scan netlist chains
// ----------------------------------------------------------------------------
`timescale 1ns/1ps
module scan_shift_tb;

  localparam real SHIFT_PERIOD = 10.0;

  logic         clk_shift;
  logic [31:0]  scan_in;
  logic [31:0]  scan_out;
  logic [127:0] cor_data;
  logic         cor_valid;
  logic [543:0] acq_bus_out;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;

  // PLL and fabric clocks stand still, as on the tester while shifting
  nlc u_dut (
    .clk_smp       (1'b0),
    .smp_data      ('0),
    .smp_valid     (1'b0),
    .cor_data      (cor_data),
    .cor_valid     (cor_valid),
    .err_data      ('0),
    .err_valid     (1'b0),
    .clk_acq       (1'b0),
    .acq_bus_in    ('0),
    .acq_bus_out   (acq_bus_out),
    .clk_fab       (1'b0),
    .ahb_hsel      (1'b0),
    .ahb_haddr     ('0),
    .ahb_htrans    ('0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     ('0),
    .ahb_hburst    ('0),
    .ahb_hprot     ('0),
    .ahb_hmastlock (1'b0),
    .ahb_hready    (1'b1),
    .ahb_hwdata    ('0),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .clk_shift     (clk_shift),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .rst_smp_n     (1'b1),
    .rst_acq_n     (1'b1),
    .rst_fab_n     (1'b1)
  );

  // Shift loop
  // scan_out is read before each rising edge, so a chain of N flops returns
  // the word applied N cycles earlier.
  string       pattern_file;
  string       response_file;
  int          pattern_fd;
  int          response_fd;
  int          cycle;
  logic [31:0] word;

  initial begin
    clk_shift = 1'b0;
    scan_in   = '0;
    if (!$value$plusargs("patterns=%s", pattern_file) || !$value$plusargs("responses=%s", response_file)) begin
      $fatal(1, "scan_shift_tb: +patterns=FILE and +responses=FILE are required");
    end
    pattern_fd  = $fopen(pattern_file, "r");
    response_fd = $fopen(response_file, "w");
    if (pattern_fd == 0 || response_fd == 0) begin
      $fatal(1, "scan_shift_tb: cannot open %s or %s", pattern_file, response_file);
    end

    cycle = 0;
    while ($fscanf(pattern_fd, "%h", word) == 1) begin
      scan_in = word;
      #(SHIFT_PERIOD * 0.2);
      $fdisplay(response_fd, "%b", scan_out);
      #(SHIFT_PERIOD * 0.3) clk_shift = 1'b1;
      #(SHIFT_PERIOD * 0.5) clk_shift = 1'b0;
      cycle++;
    end
    $fclose(pattern_fd);
    $fclose(response_fd);
    $display("scan_shift_tb: %0d shift cycles", cycle);
    $finish;
  end

endmodule
