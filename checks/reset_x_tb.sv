// ----------------------------------------------------------------------------
// reset_x_tb.sv : four-state run, control outputs known after reset
// ----------------------------------------------------------------------------
`timescale 1ns/1ps
module reset_x_tb;

  // ----------------------------------------------------------------------------
  // Clocks and timing
  // ----------------------------------------------------------------------------
  localparam real SMP_HALF   = 0.3333;
  localparam real ACQ_HALF   = 0.4;
  localparam real FAB_HALF   = 1.25;
  localparam real SHIFT_HALF = 5.0;

  // The resets are held past the minimum length (80 ns). Outputs are judged
  // from that minimum on, because the ports must be quiet while in reset too.
  localparam real RESET_MINIMUM = 80.0;
  localparam real RESET_HELD    = 100.0;
  localparam real RUN_END       = 2100.0;
  localparam int  REPORT_LIMIT  = 10;

  logic clk_smp   = 1'b0;
  logic clk_acq   = 1'b0;
  logic clk_fab   = 1'b0;
  logic clk_shift = 1'b0;

  always #(SMP_HALF)   clk_smp   = !clk_smp;
  always #(ACQ_HALF)   clk_acq   = !clk_acq;
  always #(FAB_HALF)   clk_fab   = !clk_fab;
  always #(SHIFT_HALF) clk_shift = !clk_shift;

  // ----------------------------------------------------------------------------
  // Design
  // ----------------------------------------------------------------------------
  logic [95:0]  smp_data      = '0;
  logic         smp_valid     = 1'b0;
  logic [95:0]  err_data      = '0;
  logic         err_valid     = 1'b0;
  logic [543:0] acq_bus_in    = '0;
  logic         ahb_hsel      = 1'b0;
  logic [15:0]  ahb_haddr     = '0;
  logic [1:0]   ahb_htrans    = '0;
  logic         ahb_hwrite    = 1'b0;
  logic [2:0]   ahb_hsize     = 3'd2;
  logic [31:0]  ahb_hwdata    = '0;
  logic [31:0]  scan_in       = '0;
  logic         rst_smp_n     = 1'b0;
  logic         rst_acq_n     = 1'b0;
  logic         rst_fab_n     = 1'b0;
  logic [127:0] cor_data;
  logic         cor_valid;
  logic [543:0] acq_bus_out;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  scan_out;

  nlc u_dut (
    .clk_smp       (clk_smp),
    .smp_data      (smp_data),
    .smp_valid     (smp_valid),
    .cor_data      (cor_data),
    .cor_valid     (cor_valid),
    .err_data      (err_data),
    .err_valid     (err_valid),
    .clk_acq       (clk_acq),
    .acq_bus_in    (acq_bus_in),
    .acq_bus_out   (acq_bus_out),
    .clk_fab       (clk_fab),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'd3),
    .ahb_hmastlock (1'b0),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .clk_shift     (clk_shift),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .rst_smp_n     (rst_smp_n),
    .rst_acq_n     (rst_acq_n),
    .rst_fab_n     (rst_fab_n)
  );

  // ----------------------------------------------------------------------------
  // Unknown control outputs
  // ----------------------------------------------------------------------------
  bit    checking = 1'b0;
  int    samples  = 0;
  int    unknowns = 0;
  string last_unknown;

  task automatic judge(string name, logic [543:0] value, int width);
    string text;
    samples++;
    if ($isunknown(value)) begin
      unknowns++;
      text = $sformatf("%h", value);
      last_unknown = $sformatf("%s unknown at %0.3f ns (%s)", name, $realtime,
                               text.substr(text.len() - (width + 3) / 4, text.len() - 1));
      if (unknowns <= REPORT_LIMIT) begin
        $error("reset_x_tb: %s", last_unknown);
      end
    end
  endtask

  always @(posedge clk_smp) begin
    if (checking) begin
      judge("cor_valid", cor_valid, 1);
    end
  end

  always @(posedge clk_acq) begin
    if (checking) begin
      judge("acq_bus_out", acq_bus_out, 544);
    end
  end

  always @(posedge clk_fab) begin
    if (checking) begin
      judge("ahb_hreadyout", ahb_hreadyout, 1);
      judge("ahb_hresp", ahb_hresp, 1);
    end
  end

  // ----------------------------------------------------------------------------
  // Stimulus
  // ----------------------------------------------------------------------------
  always @(negedge clk_smp) begin
    if (rst_smp_n) begin
      smp_valid = $urandom_range(3) != 0;
      smp_data  = {$urandom, $urandom, $urandom};
      err_valid = $urandom_range(3) != 0;
      err_data  = {$urandom, $urandom, $urandom};
    end
  end

  always @(negedge clk_acq) begin
    for (int word = 0; word < 17; word++) begin
      acq_bus_in[32*word +: 32] = $urandom;
    end
  end

  // Single AHB-Lite transfer, HREADY taken from HREADYOUT
  task automatic ahb_transfer(logic write, logic [15:0] address, logic [31:0] data);
    @(negedge clk_fab);
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr  = address;
    ahb_hwrite = write;
    do @(posedge clk_fab); while (ahb_hreadyout !== 1'b1 && $realtime < RUN_END);
    @(negedge clk_fab);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;
    do @(posedge clk_fab); while (ahb_hreadyout !== 1'b1 && $realtime < RUN_END);
  endtask

  initial begin
    #(RESET_MINIMUM);
    checking = 1'b1;
    #(RESET_HELD - RESET_MINIMUM);
    rst_smp_n = 1'b1;
    rst_acq_n = 1'b1;
    rst_fab_n = 1'b1;

    // Local and forwarded registers, then an unmapped address
    repeat (8) @(posedge clk_fab);
    ahb_transfer(1'b0, 16'h0000, '0);
    ahb_transfer(1'b0, 16'h0004, '0);
    ahb_transfer(1'b1, 16'h1014, 32'd64);
    ahb_transfer(1'b0, 16'h1014, '0);
    ahb_transfer(1'b0, 16'h1008, '0);
    ahb_transfer(1'b0, 16'h0ff0, '0);

    if ($realtime < RUN_END) begin
      #(RUN_END - $realtime);
    end
    if (unknowns > 0) begin
      $display("reset_x_tb: last %s", last_unknown);
    end
    $display("reset_x_tb: %0d samples, %0d unknown", samples, unknowns);
    $finish;
  end

endmodule
