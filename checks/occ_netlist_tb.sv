// ----------------------------------------------------------------------------
// occ_netlist_tb.sv : OCC pulses of the scan netlist in test mode
// ----------------------------------------------------------------------------
`timescale 1ns/1ps
module occ_netlist_tb;

  localparam real SMP_PERIOD   = 0.6666;
  localparam real ACQ_PERIOD   = 0.8;
  localparam real FAB_PERIOD   = 2.5;
  localparam real SHIFT_PERIOD = 10.0;
  localparam real TOLERANCE    = 0.002;

  logic         clk_smp = 1'b0;
  logic         clk_acq = 1'b0;
  logic         clk_fab = 1'b0;
  logic         clk_shift = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [127:0] cor_data;
  logic         cor_valid;
  logic [543:0] acq_bus_out;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  scan_out;

  always #(SMP_PERIOD / 2) clk_smp = ~clk_smp;
  always #(ACQ_PERIOD / 2) clk_acq = ~clk_acq;
  always #(FAB_PERIOD / 2) clk_fab = ~clk_fab;

  nlc u_dut (
    .clk_smp       (clk_smp),
    .smp_data      ('0),
    .smp_valid     (1'b0),
    .cor_data      (cor_data),
    .cor_valid     (cor_valid),
    .err_data      ('0),
    .err_valid     (1'b0),
    .clk_acq       (clk_acq),
    .acq_bus_in    ('0),
    .acq_bus_out   (acq_bus_out),
    .clk_fab       (clk_fab),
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
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       ('0),
    .scan_out      (scan_out),
    .rst_smp_n     (1'b1),
    .rst_acq_n     (1'b1),
    .rst_fab_n     (1'b1)
  );

  // OCC outputs, at the output pins of the two clock OR cells
  wire smp_out = u_dut.\u_occ_smp.u_clock_or.u_cell .Y;
  wire acq_out = u_dut.\u_occ_acq.u_clock_or.u_cell .Y;

  // Edge log
  realtime smp_rise [$];
  realtime acq_rise [$];
  realtime smp_last_edge = 0.0;
  realtime acq_last_edge = 0.0;
  realtime shortest_phase = 1.0e9;
  int      unknown = 0;
  int      errors = 0;
  logic    watch = 1'b0;

  always @(smp_out) begin
    if (watch) begin
      if (smp_out !== 1'b0 && smp_out !== 1'b1)
        unknown++;
      shortest_phase = ($realtime - smp_last_edge < shortest_phase) ? $realtime - smp_last_edge : shortest_phase;
      if (smp_out === 1'b1)
        smp_rise.push_back($realtime);
    end
    smp_last_edge = $realtime;
  end

  always @(acq_out) begin
    if (watch) begin
      if (acq_out !== 1'b0 && acq_out !== 1'b1)
        unknown++;
      shortest_phase = ($realtime - acq_last_edge < shortest_phase) ? $realtime - acq_last_edge : shortest_phase;
      if (acq_out === 1'b1)
        acq_rise.push_back($realtime);
    end
    acq_last_edge = $realtime;
  end

  function automatic void fail(string message);
    errors++;
    $display("  miss: %s", message);
  endfunction

  task automatic shift_pulses(input int count, input string what);
    smp_rise.delete();
    acq_rise.delete();
    repeat (count) begin
      #(SHIFT_PERIOD / 2) clk_shift = 1'b1;
      #(SHIFT_PERIOD / 2) clk_shift = 1'b0;
    end
    if (smp_rise.size() != count || acq_rise.size() != count)
      fail($sformatf("%s: %0d smp and %0d acq pulses for %0d clk_shift pulses", what, smp_rise.size(),
                     acq_rise.size(), count));
  endtask

  // One capture: scan_en falls, then exactly one launch and one capture pulse
  // per domain at the PLL period, the acq pair after the smp pair
  task automatic capture(input int round, input real offset);
    #(offset);
    smp_rise.delete();
    acq_rise.delete();
    scan_en = 1'b0;
    #40.0;
    if (smp_rise.size() != 2 || acq_rise.size() != 2) begin
      fail($sformatf("capture %0d: %0d smp and %0d acq pulses, 2 and 2 expected", round, smp_rise.size(),
                     acq_rise.size()));
    end else begin
      if (smp_rise[1] - smp_rise[0] > SMP_PERIOD + TOLERANCE || smp_rise[1] - smp_rise[0] < SMP_PERIOD - TOLERANCE)
        fail($sformatf("capture %0d: smp pulses %0.3f ns apart", round, smp_rise[1] - smp_rise[0]));
      if (acq_rise[1] - acq_rise[0] > ACQ_PERIOD + TOLERANCE || acq_rise[1] - acq_rise[0] < ACQ_PERIOD - TOLERANCE)
        fail($sformatf("capture %0d: acq pulses %0.3f ns apart", round, acq_rise[1] - acq_rise[0]));
      if (acq_rise[0] <= smp_rise[1])
        fail($sformatf("capture %0d: first acq pulse at %0.3f ns, before the second smp pulse", round, acq_rise[0]));
      if (smp_rise[0] - ($realtime - 40.0) < 10 * SMP_PERIOD)
        fail($sformatf("capture %0d: smp launch %0.3f ns after scan_en fell", round,
                       smp_rise[0] - ($realtime - 40.0)));
    end
    scan_en = 1'b1;
    #1.0;
  endtask

  initial begin
    // The OCC control flops clear while test_mode is low
    repeat (20) @(posedge clk_acq);
    test_mode = 1'b1;
    #5.0;
    scan_en = 1'b1;
    #5.0;
    watch = 1'b1;

    for (int round = 0; round < 3; round++) begin
      shift_pulses(4 + round, $sformatf("shift %0d", round));
      capture(round, 0.137 * round);
    end
    shift_pulses(3, "shift after the last capture");
    watch = 1'b0;

    if (unknown != 0)
      fail($sformatf("%0d unknown values on the OCC outputs", unknown));
    if (shortest_phase < SMP_PERIOD / 2 - TOLERANCE)
      fail($sformatf("shortest high or low phase %0.3f ns, under half a clk_smp period", shortest_phase));
    if (errors == 0)
      $display("PASS occ_netlist: shift pulses follow clk_shift, each capture gives one launch and one capture pulse per domain at full rate, smp then acq");
    else
      $fatal(1, "FAIL occ_netlist: %0d misses", errors);
    $finish;
  end

endmodule
