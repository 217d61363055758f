// ----------------------------------------------------------------------------
// nlc_branch.sv : one filtered branch, hardened partition
// ----------------------------------------------------------------------------
module nlc_branch
  import nlc_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // Samples and swap, west
  input  logic                     in_valid,
  input  logic [WORD_W-1:0]        in_data,
  input  logic                     in_swap,
  input  logic                     in_swap_armed,

  // Branch estimate, east
  output logic [OUT_WORD_W-1:0]    est_data,

  // Adaptation
  input  logic [4:0]               adapt_weight_shift,
  input  logic [4:0]               adapt_a0_shift,
  input  logic [15:0]              adapt_bp_step,
  input  logic [22:0]              adapt_bp_gap,
  input  logic [13:0]              adapt_bp_low,
  input  logic [13:0]              adapt_bp_high,
  input  logic                     adapt_a0_enable,
  input  logic                     adapt_pass_start,
  input  logic                     adapt_sample_valid,
  input  logic [11:0]              adapt_sample_x,
  input  logic [11:0]              adapt_sample_e,
  input  logic                     adapt_cancel,
  input  logic                     adapt_convert_start,
  output logic                     adapt_pass_busy,
  output logic                     adapt_convert_busy,
  output logic                     adapt_saturated,
  output logic                     adapt_shadow_ready,

  // Canonical state access
  input  logic [4:0]               state_read_index,
  output logic [15:0]              state_read_value,
  input  logic                     state_write,
  input  logic [4:0]               state_write_index,
  input  logic [15:0]              state_write_data,

  // Calibration store
  input  logic                     cal_load_write,
  input  logic [1:0]               cal_load_word,
  input  logic [127:0]             cal_load_data,
  input  logic [1:0]               cal_store_word,
  output logic [127:0]             cal_store_data,

  // Scan
  input  logic                     scan_en,
  input  logic [BRANCH_CHAINS-1:0] scan_in,
  output logic [BRANCH_CHAINS-1:0] scan_out
);

  // ==========================================================================
  // Input registers
  // ==========================================================================
  // Every input is registered alike, so the controls keep their order
  // against each other and only the round trips to the top grow.
  logic                  in_valid_q;
  logic [WORD_W-1:0]     in_data_q;
  logic                  in_swap_q;
  logic                  in_swap_armed_q;

  logic [4:0]            weight_shift_q;
  logic [4:0]            a0_shift_q;
  logic [15:0]           bp_step_q;
  logic [22:0]           bp_gap_q;
  logic [13:0]           bp_low_q;
  logic [13:0]           bp_high_q;
  logic                  a0_enable_q;
  logic                  pass_start_q;
  logic                  sample_valid_q;
  logic [11:0]           sample_x_q;
  logic [11:0]           sample_e_q;
  logic                  cancel_q;
  logic                  convert_start_q;

  logic [4:0]            state_read_index_q;
  logic                  state_write_q;
  logic [4:0]            state_write_index_q;
  logic [15:0]           state_write_data_q;

  logic                  load_write_q;
  logic [1:0]            load_word_q;
  logic [127:0]          load_data_q;
  logic [1:0]            store_word_q;

  // Data path
  always_ff @(posedge clk) begin
    in_valid_q      <= in_valid;
    in_data_q       <= in_data;
    in_swap_q       <= in_swap;
    in_swap_armed_q <= in_swap_armed;
  end

  // Adaptation settings and stream
  always_ff @(posedge clk) begin
    weight_shift_q  <= adapt_weight_shift;
    a0_shift_q      <= adapt_a0_shift;
    bp_step_q       <= adapt_bp_step;
    bp_gap_q        <= adapt_bp_gap;
    bp_low_q        <= adapt_bp_low;
    bp_high_q       <= adapt_bp_high;
    a0_enable_q     <= adapt_a0_enable;
    pass_start_q    <= adapt_pass_start;
    sample_valid_q  <= adapt_sample_valid;
    sample_x_q      <= adapt_sample_x;
    sample_e_q      <= adapt_sample_e;
    cancel_q        <= adapt_cancel;
    convert_start_q <= adapt_convert_start;
  end

  // State access and calibration words
  always_ff @(posedge clk) begin
    state_read_index_q  <= state_read_index;
    state_write_q       <= state_write;
    state_write_index_q <= state_write_index;
    state_write_data_q  <= state_write_data;
    load_write_q        <= cal_load_write;
    load_word_q         <= cal_load_word;
    load_data_q         <= cal_load_data;
    store_word_q        <= cal_store_word;
  end

  // ==========================================================================
  // Branch units
  // ==========================================================================
  logic [LANES*FILTERED_W-1:0] filtered;
  logic [SET_W-1:0]            active_set;
  logic                        conv_start;
  logic                        conv_write;
  logic [SET_W-1:0]            conv_set;
  logic                        pass_busy;
  logic                        convert_busy;
  logic [127:0]                store_data;

  nlc_fir u_fir (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (in_valid_q),
    .in_data     (in_data_q),
    .swap        (in_swap_q),
    .active_taps (active_set[TAP_LSB +: TAPS*TAP_W]),
    .filtered    (filtered)
  );

  // The estimate register of the last stage drives est_data
  nlc_segment_eval u_segment_eval (
    .clk                (clk),
    .rst_n              (rst_n),
    .swap               (in_swap_q),
    .filtered           (filtered),
    .active_breakpoints (active_set[BP_LSB +: BREAKPOINTS*BP_W]),
    .active_slopes      (active_set[SLOPE_LSB +: SEGMENTS*SLOPE_W]),
    .active_intercepts  (active_set[INTERCEPT_LSB +: SEGMENTS*INTERCEPT_W]),
    .estimate           (est_data)
  );

  nlc_coef_bank u_coef_bank (
    .clk          (clk),
    .rst_n        (rst_n),
    .conv_start   (conv_start),
    .conv_write   (conv_write),
    .conv_set     (conv_set),
    .swap_armed   (in_swap_armed_q),
    .swap         (in_swap_q),
    .shadow_ready (adapt_shadow_ready),
    .active_set   (active_set)
  );

  nlc_adapt u_adapt (
    .clk               (clk),
    .rst_n             (rst_n),
    .weight_shift      (weight_shift_q),
    .a0_shift          (a0_shift_q),
    .bp_step           (bp_step_q),
    .bp_gap            (bp_gap_q),
    .bp_low            (bp_low_q),
    .bp_high           (bp_high_q),
    .a0_enable         (a0_enable_q),
    .pass_start        (pass_start_q),
    .sample_valid      (sample_valid_q),
    .sample_x          (sample_x_q),
    .sample_e          (sample_e_q),
    .cancel            (cancel_q),
    .pass_busy         (pass_busy),
    .convert_start     (convert_start_q),
    .convert_busy      (convert_busy),
    .conv_saturated    (adapt_saturated),
    .conv_start        (conv_start),
    .conv_write        (conv_write),
    .conv_set          (conv_set),
    .state_read_index  (state_read_index_q),
    .state_read_value  (state_read_value),
    .state_write       (state_write_q),
    .state_write_index (state_write_index_q),
    .state_write_data  (state_write_data_q),
    .load_write        (load_write_q),
    .load_word         (load_word_q),
    .load_data         (load_data_q),
    .store_word        (store_word_q),
    .store_data        (store_data)
  );

  // ==========================================================================
  // Output registers
  // ==========================================================================
  // est_data, state_read_value, adapt_saturated and adapt_shadow_ready leave
  // straight from registers of the units.
  always_ff @(posedge clk) begin
    adapt_pass_busy    <= pass_busy;
    adapt_convert_busy <= convert_busy;
    cal_store_data     <= store_data;
  end

  // ==========================================================================
  // Scan
  // ==========================================================================
  // Scan stitching after placement drives these from the chain ends
  assign scan_out = '0;

  // ==========================================================================
  // Assertions
  // ==========================================================================
  // They judge only from the first functional reset on, and again only after
  // the next one once the chains have shifted: a gate-level top that starts
  // from all ones, or that loads its registers by scan, feeds this level any
  // state at all until a reset has acted.
`ifndef SYNTHESIS
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (scan_en === 1'b1) begin
      reset_seen <= 1'b0;
    end else if (rst_n === 1'b0) begin
      reset_seen <= 1'b1;
    end
  end

  // The breakpoint loop closes in two cycles, so samples must be spaced
  sample_spacing : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
                                    !(sample_valid_q && $past(sample_valid_q)));

  // The top sees the ready bit two cycles late and arms no swap while a
  // conversion runs, so a copy into the active set must find it set
  swap_of_ready_set : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
                                       !in_swap_armed_q || adapt_shadow_ready);
`endif

endmodule
