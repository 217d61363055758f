--- a/nlc_tb.sv
+++ b/nlc_tb.sv
@@ -3187,6 +3187,341 @@
   endtask
 
   // ==========================================================================
+  // Run: calibration sets kept through scan test
+  // ==========================================================================
+  localparam int KEEP_SETS         = 64;
+  localparam int KEEP_SHIFT_EDGES  = 450;
+  localparam int KEEP_ROUNDS       = 3;
+  localparam int KEEP_LOAD_SET     = 41;
+  localparam int KEEP_EARLY_EDGES  = 16;
+  localparam int KEEP_WAIT_LIMIT   = 40;
+
+  // A STORE issued this many edges before the shift ends is still writing at
+  // the two capture pulses. The RTL gives that for 8 to 12 edges.
+  localparam int KEEP_LATE_EDGES   = 10;
+
+  logic [31:0]  scan_random = 32'hB529_7A4D;
+  logic         scan_random_on = 1'b0;
+
+  logic         keep_counting = 1'b0;
+  int           keep_outputs = 0;
+  int           keep_first_output = -1;
+  int           keep_last_output = -1;
+
+  always @(negedge clk_shift)
+    if (scan_random_on) begin
+      scan_random = xorshift(scan_random);
+      scan_in = scan_random;
+    end
+
+  always @(negedge clk_smp)
+    if (keep_counting && cor_valid === 1'b1) begin
+      if (keep_first_output < 0)
+        keep_first_output = smp_cycle;
+      keep_last_output = smp_cycle;
+      keep_outputs++;
+    end
+
+  // Field i of branch b in set r. The first field of each word holds {b, r}
+  // in its low byte and differs in every set, and the other fields differ
+  // only between branches, so that a set takes few writes. The loaded set
+  // holds state P, whose conversion the checker knows.
+  function automatic logic [15:0] kept_field(int set, int branch, int index);
+    logic [31:0] value;
+    logic        per_set;
+    if (set == KEEP_LOAD_SET)
+      return state_value(S_P, branch, index);
+    per_set = index == 0 || index == 4 || index == 12 || index == 20;
+    value = xorshift(32'h6A09_E667 ^ 32'((per_set ? set * 4099 : 0) + branch * 263 + index * 37 + 1));
+    value = xorshift(value ^ 32'(index << 20));
+    if (per_set)
+      value[7:0] = {2'(branch), 6'(set)};
+    return value[15:0];
+  endfunction
+
+  // Stored word of the rounded state
+  function automatic logic [127:0] kept_word(int set, int branch, int word);
+    logic [127:0] data;
+    logic [15:0]  value;
+    data = '0;
+    case (word)
+      0:
+        for (int k = 0; k < 4; k++) begin
+          value = kept_field(set, branch, k);
+          data[12*k +: 12] = value[11:0];
+        end
+      1:
+        for (int k = 0; k < 8; k++) begin
+          value = kept_field(set, branch, 4 + k);
+          data[14*k +: 14] = value[13:0];
+        end
+      2:
+        for (int k = 0; k < 8; k++)
+          data[16*k +: 16] = kept_field(set, branch, 12 + k);
+      default:
+        data[31:0] = {kept_field(set, branch, 21), kept_field(set, branch, 20)};
+    endcase
+    return data;
+  endfunction
+
+  // Expected words checked against the model's packing of P, against zero
+  // and against each other
+  task automatic check_kept_words();
+    logic [127:0] words [$];
+    logic [127:0] data;
+    for (int b = 0; b < branches; b++)
+      for (int word = 0; word < 4; word++)
+        if (kept_word(KEEP_LOAD_SET, b, word) !== cal_table[4 * b + word])
+          fail($sformatf("bench packing of state P, branch %0d word %0d, is %h, the model gives %h", b, word,
+                         kept_word(KEEP_LOAD_SET, b, word), cal_table[4 * b + word]));
+    for (int set = 0; set < KEEP_SETS; set++)
+      for (int b = 0; b < branches; b++)
+        for (int word = 0; word < 4; word++) begin
+          data = kept_word(set, b, word);
+          if (data == '0)
+            fail($sformatf("set %0d branch %0d word %0d is zero", set, b, word));
+          foreach (words[i])
+            if (words[i] == data)
+              fail($sformatf("set %0d branch %0d word %0d repeats an earlier word", set, b, word));
+          words.push_back(data);
+        end
+  endtask
+
+  // Every set written through the state window and STORE, with only the
+  // fields that differ from the previous set, one batch of transfers per
+  // branch. A STATE write that meets the previous STORE waits for it.
+  task automatic store_kept_sets();
+    for (int set = 0; set < KEEP_SETS; set++)
+      for (int b = 0; b < branches; b++) begin
+        xfer_clear();
+        for (int i = 0; i < STATE_WORDS; i++)
+          if (set == 0 || kept_field(set, b, i) != kept_field(set - 1, b, i))
+            void'(xfer_add(state_address(b, i), 1'b1, state_extend(i, kept_field(set, b, i))));
+        if (b == branches - 1)
+          void'(xfer_add(ADDR_CMD, 1'b1, CMD_STORE | (32'(set) << 8)));
+        ahb_execute();
+        for (int x = 0; x < xfer_count; x++)
+          if (xfer_error[x] !== 1'b0)
+            fail($sformatf("set %0d branch %0d: write to %h answered %s", set, b, xfer_addr[x],
+                           xfer_error[x] === 1'b1 ? "ERROR" : "nothing"));
+      end
+    wait_idle("last STORE");
+  endtask
+
+  // The four words of one set and branch, in one batch of transfers
+  task automatic read_kept_words(input int set, input int branch, output logic [127:0] words [0:3],
+                                 output logic error);
+    xfer_clear();
+    for (int word = 0; word < 4; word++)
+      for (int slice = 0; slice < 4; slice++) begin
+        void'(xfer_add(ADDR_MEM_ADDR, 1'b1,
+                       (32'd2 << 30) | (32'(branch) << 12) | (32'(4 * set + word) << 4) | 32'(slice)));
+        void'(xfer_add(ADDR_MEM_DATA, 1'b0));
+      end
+    ahb_execute();
+    error = 1'b0;
+    for (int word = 0; word < 4; word++)
+      for (int slice = 0; slice < 4; slice++) begin
+        words[word][32*slice +: 32] = xfer_rdata[8 * word + 2 * slice + 1];
+        error |= xfer_error[8 * word + 2 * slice] !== 1'b0 || xfer_error[8 * word + 2 * slice + 1] !== 1'b0;
+      end
+  endtask
+
+  task automatic expect_kept_set(input int set, input string what, output int wrong);
+    logic [127:0] words [0:3];
+    logic [127:0] expected;
+    logic         error;
+    wrong = 0;
+    for (int b = 0; b < branches; b++) begin
+      read_kept_words(set, b, words, error);
+      if (error)
+        fail($sformatf("%s: a read of set %0d branch %0d answered ERROR or nothing", what, set, b));
+      for (int word = 0; word < 4; word++) begin
+        expected = kept_word(set, b, word);
+        if (words[word] !== expected) begin
+          wrong++;
+          fail($sformatf("%s: set %0d branch %0d word %0d read %h, stored %h", what, set, b, word, words[word],
+                         expected));
+        end
+      end
+    end
+  endtask
+
+  task automatic expect_kept_sets(input string what);
+    int    wrong;
+    int    set_wrong;
+    string changed;
+    wrong = 0;
+    changed = "";
+    for (int set = 0; set < KEEP_SETS; set++) begin
+      expect_kept_set(set, what, set_wrong);
+      if (set_wrong > 0)
+        changed = {changed, $sformatf(" %0d", set)};
+      wrong += set_wrong;
+    end
+    if (wrong == 0)
+      note($sformatf("%s: all %0d words of the %0d sets read back as stored", what, KEEP_SETS * 4 * branches,
+                     KEEP_SETS));
+    else
+      fail($sformatf("%s: %0d of %0d calibration words changed, in sets%s", what, wrong, KEEP_SETS * 4 * branches,
+                     changed));
+  endtask
+
+  // AHB-Lite write on clk_shift, on which the fab domain runs in test mode.
+  // The response is not awaited or judged, because in a scanned netlist the
+  // slave registers hold chain data while scan_en is high.
+  task automatic shift_clock_write(input logic [15:0] addr, input logic [31:0] data, input int ready_limit);
+    int cycles;
+    cycles = 0;
+    while (ahb_hreadyout !== 1'b1 && cycles < ready_limit) begin
+      @(negedge clk_shift);
+      cycles++;
+    end
+    ahb_hsel = 1'b1;
+    ahb_htrans = 2'b10;
+    ahb_haddr = addr;
+    ahb_hwrite = 1'b1;
+    ahb_hsize = 3'd2;
+    @(negedge clk_shift);
+    ahb_hsel = 1'b0;
+    ahb_htrans = 2'b00;
+    ahb_hwdata = data;
+  endtask
+
+  // Random data into every chain for longer than the longest chain. The RTL
+  // has no chains, so a STORE is also issued over AHB-Lite. A design that
+  // clocks and enables the calibration macro in test mode then overwrites a
+  // set, as a scanned netlist would with chain data. A STORE issued late in
+  // the shift is still writing when the capture pulses come.
+  task automatic random_shift(input int store_set, input logic late);
+    if (!shift_running) begin
+      @(negedge clk_smp);
+      shift_running = 1'b1;
+    end
+    scan_random_on = 1'b1;
+    fork
+      repeat (KEEP_SHIFT_EDGES) @(negedge clk_shift);
+      begin
+        repeat (late ? KEEP_SHIFT_EDGES - KEEP_LATE_EDGES : KEEP_EARLY_EDGES) @(negedge clk_shift);
+        shift_clock_write(ADDR_CMD, CMD_STORE | (32'(store_set) << 8), late ? 0 : KEEP_WAIT_LIMIT);
+        note($sformatf("test mode: STORE to set %0d issued at shift edge %0d", store_set,
+                       late ? KEEP_SHIFT_EDGES - KEEP_LATE_EDGES : KEEP_EARLY_EDGES));
+      end
+    join
+    shift_running = 1'b0;
+    scan_random_on = 1'b0;
+  endtask
+
+  // Capture with clk_shift stopped: both OCCs pulse, then one clk_shift
+  // pulse clocks the fab domain
+  task automatic keep_capture(input logic leave);
+    #4.0;
+    @(posedge clk_smp);
+    #0.2;
+    scan_en = 1'b0;
+    #24.0;
+    shift_running = 1'b1;
+    @(posedge clk_shift);
+    shift_running = 1'b0;
+    @(negedge clk_shift);
+    #1.0;
+    if (!leave)
+      scan_en = 1'b1;
+  endtask
+
+  function automatic int test_store_set(int round);
+    case (round)
+      0:       return 0;
+      1:       return 22;
+      default: return KEEP_SETS - 1;
+    endcase
+  endfunction
+
+  task automatic run_scan_keep();
+    int outputs;
+    int wrong;
+
+    bring_up();
+    $readmemh(variant_file("cal_expect.hex"), cal_table);
+    check_kept_words();
+    store_kept_sets();
+
+    // sets addressed by the test-mode STOREs
+    for (int round = 0; round < KEEP_ROUNDS; round++)
+      expect_kept_set(test_store_set(round), "before scan test", wrong);
+
+    // test mode entry
+    check_state = CHECK_OFF;
+    acq_check = 1'b0;
+    rst_smp_n = 1'b0;
+    rst_acq_n = 1'b0;
+    rst_fab_n = 1'b0;
+    repeat (40) @(negedge clk_fab);
+    test_mode = 1'b1;
+    repeat (4) @(negedge clk_shift);
+    rst_smp_n = 1'b1;
+    rst_acq_n = 1'b1;
+    rst_fab_n = 1'b1;
+    @(negedge clk_shift);
+    scan_en = 1'b1;
+
+    // shift and capture rounds, the last capture in the exit
+    for (int round = 0; round < KEEP_ROUNDS; round++) begin
+      random_shift(test_store_set(round), round == 1);
+      if (round < KEEP_ROUNDS - 1)
+        keep_capture(1'b0);
+    end
+
+    // Test mode exit as the interface gives it: the last capture with the
+    // resets high, then every reset low and test_mode low. The store's
+    // registers may still hold chain or capture data when test_mode falls,
+    // and the arm register must keep the macro closed until the reset.
+    keep_capture(1'b1);
+    rst_smp_n = 1'b0;
+    rst_acq_n = 1'b0;
+    rst_fab_n = 1'b0;
+    #2.0;
+    test_mode = 1'b0;
+    shift_running = 1'b1;
+    scan_in = '0;
+    bring_up();
+
+    // sets after test mode
+    expect_kept_sets("after scan test");
+
+    // correction with a kept set
+    command(CMD_LOAD, KEEP_LOAD_SET);
+    wait_idle("LOAD after scan test");
+    reg_expect(ADDR_STATUS, 32'h20, "shadow ready after LOAD", 32'h1FF);
+    expect_state(S_P, $sformatf("state after LOAD of set %0d", KEEP_LOAD_SET));
+    gap_per_256 = 0;
+    set_candidates(2, S_ZERO, S_P);
+    reg_write(ADDR_CTRL, 32'h1);
+    word_limit = 0;
+    source = SOURCE_RANDOM;
+    keep_outputs = 0;
+    keep_first_output = -1;
+    keep_counting = 1'b1;
+    run_blocks(2);
+    keep_counting = 1'b0;
+    expect_block_choice(0, S_P, "kept set");
+    expect_block_choice(1, S_P, "kept set");
+    reg_expect(ADDR_SWAP_COUNT, 32'h1, "swaps after the kept set");
+    outputs = keep_outputs;
+    if (outputs != 2 * BLOCK_WORDS || keep_last_output - keep_first_output + 1 != outputs)
+      fail($sformatf("kept set: %0d cor words in %0d clk_smp cycles, %0d in as many expected", outputs,
+                     keep_last_output - keep_first_output + 1, 2 * BLOCK_WORDS));
+    else if (keep_first_output - first_word_cycle != LATENCY)
+      fail($sformatf("kept set: first cor word %0d cycles after its input word, %0d expected",
+                     keep_first_output - first_word_cycle, LATENCY));
+    else
+      note($sformatf("kept set: %0d cor words in as many clk_smp cycles, 8 samples per cycle, %0d cycles latency",
+                     outputs, LATENCY));
+    source = SOURCE_IDLE;
+    drain_outputs();
+  endtask
+
+  // ==========================================================================
   // Main
   // ==========================================================================
   initial begin
@@ -3229,6 +3564,7 @@
       "resets":       run_resets();
       "occ":          run_occ();
       "cancel":       run_cancel();
+      "scan_keep":    run_scan_keep();
       default:        fail($sformatf("unknown run %s", test_name));
     endcase
     finish_run();
--- a/README.rst
+++ b/README.rst
@@ -168,6 +168,21 @@
        the conversion that follows the pass, and an ABORT 60 cycles after it
        (in the swap wait) must each leave the converted set ready, since a
        conversion runs to its end.
+   * - ``+test=scan_keep``
+     - Every word of the 64 calibration sets written with known, distinct
+       values through the state window and STORE, set 41 with state P. Test
+       mode entered with the resets low, then three rounds of 450 shift
+       cycles with random data on every ``scan_in`` bit, the first two
+       followed by a capture on both OCCs and one clk_shift pulse. In each
+       shift a STORE to set 0, 22 or 63 is written over AHB-Lite on
+       clk_shift, which overwrites that set in a design that clocks and
+       enables the calibration macro in test mode. The second is issued 10
+       edges before the shift ends and is still writing at the capture
+       pulses. Exit after a last capture with the resets high: every reset
+       low, ``test_mode`` low, then the bring-up, so that the store's
+       registers hold capture data as ``test_mode`` falls. Every word of
+       every set read back, then set 41 loaded and two blocks corrected with
+       it at one word per cycle and 12 cycles latency.
    * - ``nlc_occ_tb`` ``+seed=1``, ``+seed=2``
      - Output pulses against their source in functional and shift mode, two
        pulses per domain in each of seven captures with moving phase, launch
