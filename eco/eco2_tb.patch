--- a/README.rst
+++ b/README.rst
@@ -121,7 +121,12 @@
        Conversion of extreme canonical states and of states outside the
        canonical range (a1 above and below it), ``CONV_SAT`` against the
        model and its clearing, each set active for one block of extreme
-       words.
+       words. From release 2.1 also ``COR_SAT`` (``+test=cor_sat`` runs it
+       alone): a clamp on each lane at both signs (and, with two or three
+       branches, at the branch sum), words with valid low or in bypass that
+       would clamp, the cycle of the set against a STATUS read and a
+       clearing write (seven offsets each, from the ports), bits 6 to 9
+       cleared apart, and rst_smp_n for 80 ns with clamped words in flight.
    * - ``+test=cal``
      - STORE against the model's packing, STORE after LOAD reproduces the
        set, the loaded set goes active. Command priority, refused commands,
--- a/nlc_tb.sv
+++ b/nlc_tb.sv
@@ -20,6 +20,7 @@
   localparam int    AUTO_FLUSH         = 3000;
   localparam int    CANCEL_SEARCH_LOW  = 17382;
   localparam int    CANCEL_SEARCH_HIGH = 17446;
+  localparam logic [7:0] ID_VERSION    = 8'd2;
 
   // State table entries written by the vector generator
   localparam int S_A                 = 0;
@@ -40,6 +41,11 @@
   localparam int STATE_COUNT         = 18;
   localparam int S_ZERO              = -1;
 
+  // Sets of the clamp steps, written and converted by the bench itself
+  localparam int S_CLAMP_DIFFERENCE  = 100;
+  localparam int S_CLAMP_SUM_HIGH    = 101;
+  localparam int S_CLAMP_SUM_LOW     = 102;
+
   // Parameter table entries
   localparam int P_WORKLOAD_CYCLES = 0;
   localparam int P_WORKLOAD_WORDS  = 1;
@@ -270,7 +276,10 @@
   function automatic set_group_t group_of(int entry);
     set_group_t group;
     group = '0;
-    if (entry >= 0)
+    if (entry >= S_CLAMP_DIFFERENCE)
+      for (int b = 0; b < branches; b++)
+        group[b*SET_W +: SET_W] = clamp_set(entry, b);
+    else if (entry >= 0)
       for (int b = 0; b < branches; b++)
         group[b*SET_W +: SET_W] = set_table[entry*branches + b];
     return group;
@@ -280,17 +289,56 @@
     return state_table[(entry*branches + branch)*STATE_WORDS + index];
   endfunction
 
+  // State fields of the clamp sets: tap 0, a0 and a1, all others 0. With tap
+  // 0 alone a lane's estimate follows its own sample (y = -x or y = x), so
+  // one lane can be driven to a limit without the others.
+  //   difference: branch 0 only, estimate about -2x, 16x - estimate clamps for |x| > 1820
+  //   sum high:   branches 0 and 1, estimate 14000 + 2x each, the sum clamps for x = 2047
+  //   sum low:    branches 0 and 1, estimate -14000 + 2x each, the sum clamps for x = -2048
+  function automatic logic [15:0] clamp_field(int entry, int branch, int index);
+    logic sum_set;
+    sum_set = entry != S_CLAMP_DIFFERENCE;
+    if (branch > (sum_set ? 1 : 0))
+      return '0;
+    case (index)
+      0:       return sum_set ? 16'(2047) : 16'hF800;
+      20:      return entry == S_CLAMP_SUM_HIGH ? 16'(14000) : entry == S_CLAMP_SUM_LOW ? 16'(-14000) : 16'h0;
+      21:      return 16'(8191);
+      default: return '0;
+    endcase
+  endfunction
+
+  // With w and b zero the converter gives every segment slope a1 and
+  // intercept a0, and breakpoints of 0
+  function automatic set_t clamp_set(int entry, int branch);
+    set_t        set;
+    logic [15:0] tap0;
+    logic [15:0] a0;
+    logic [15:0] a1;
+    tap0 = clamp_field(entry, branch, 0);
+    a0 = clamp_field(entry, branch, 20);
+    a1 = clamp_field(entry, branch, 21);
+    set = '0;
+    set[0 +: 12] = tap0[11:0];
+    for (int s = 0; s < 9; s++) begin
+      set[160 + 18*s +: 18] = {{2{a1[15]}}, a1};
+      set[322 + 19*s +: 19] = {{3{a0[15]}}, a0};
+    end
+    return set;
+  endfunction
+
   // ==========================================================================
   // Sample stream driver
   // ==========================================================================
   // The driver runs at every falling clk_smp edge and takes its words from
   // the source selected by the running test. Every word is logged with the
   // cycle count, and the checker maps outputs back through the log.
-  typedef enum int {SOURCE_IDLE, SOURCE_RANDOM, SOURCE_TABLE, SOURCE_SCRIPT, SOURCE_LOOP} source_t;
+  typedef enum int {SOURCE_IDLE, SOURCE_RANDOM, SOURCE_TABLE, SOURCE_SCRIPT, SOURCE_LOOP, SOURCE_SCHEDULE} source_t;
 
   source_t      source = SOURCE_IDLE;
   int           source_position = 0;
   int           source_length = 0;
+  int           schedule_base = 0;
   int           gap_per_256 = 0;
   int           word_limit = -1;
   int           words_driven = 0;
@@ -374,6 +422,13 @@
             source_position = (source_position + 1) % BLOCK_WORDS;
           end
         end
+        // stream_table entry i is driven in cycle schedule_base + i
+        SOURCE_SCHEDULE: begin
+          if (smp_cycle >= schedule_base && smp_cycle < schedule_base + source_length) begin
+            valid = stream_table[smp_cycle - schedule_base][96];
+            word = stream_table[smp_cycle - schedule_base][95:0];
+          end
+        end
         default: ;
       endcase
 
@@ -444,6 +499,13 @@
 
   logic         candidates_dirty = 1'b1;
 
+  // Clamp reference: words whose correction clamps, and the edge at which
+  // the last of them raised cor_valid
+  logic         clamp_tracking = 1'b0;
+  int           clamp_words = 0;
+  int           clamp_edge = -1;
+  logic [15:0]  last_clamps = '0;
+
   // Only records the entries; the checker unpacks them before its next word
   // Inside a block, the block keeps to the sets that fitted it so far
   function automatic void set_candidates(int count, int e0, int e1 = S_ZERO, int e2 = S_ZERO, int e3 = S_ZERO);
@@ -519,6 +581,43 @@
     return result;
   endfunction
 
+  // Lanes clamped at the branch sum (bits 7:0) and at the subtraction (15:8)
+  function automatic logic [15:0] word_clamps(int c, logic bypass, logic [95:0] word, logic [35:0] past);
+    int          x [0:10];
+    logic [15:0] clamps;
+    longint      accumulator;
+    longint      y;
+    longint      total;
+    longint      difference;
+    int          s;
+    for (int i = 0; i < 3; i++)
+      x[i] = int'(signed'(past[12*i +: 12]));
+    for (int i = 0; i < LANES; i++)
+      x[i + 3] = int'(signed'(word[12*i +: 12]));
+    clamps = '0;
+    for (int lane = 0; lane < LANES; lane++) begin
+      total = 0;
+      if (!bypass) begin
+        for (int b = 0; b < branches; b++) begin
+          accumulator = 0;
+          for (int k = 0; k < 4; k++)
+            accumulator += longint'(cand_tap[c][b][k]) * x[lane + 3 - k];
+          y = saturate((accumulator + 1024) >>> 11, 14);
+          s = 0;
+          for (int k = 0; k < 8; k++)
+            if (y >= cand_bp[c][b][k])
+              s++;
+          total += saturate(((cand_sl[c][b][s] * y + 2048) >>> 12) + cand_ic[c][b][s], 16);
+        end
+        clamps[lane] = total != saturate(total, 16);
+        total = saturate(total, 16);
+      end
+      difference = longint'(x[lane + 3]) * 16 - total;
+      clamps[8 + lane] = difference != saturate(difference, 16);
+    end
+    return clamps;
+  endfunction
+
   function automatic void restart_model();
     history = '0;
     accepted = 0;
@@ -593,6 +692,13 @@
       block_mask = mask;
       if (bypass_match == 2)
         bypass_now = bypass_next;
+      if (clamp_tracking) begin
+        last_clamps = word_clamps(lowest_bit(block_mask), bypass_now, word, history);
+        if (last_clamps != '0) begin
+          clamp_words++;
+          clamp_edge = out_cycle;
+        end
+      end
     end
 
     if (compare_table) begin
@@ -1250,15 +1356,21 @@
     check_identity();
   endtask
 
+  // Only the ahb run checks the version field, so that on the RTL before
+  // ECO 2 the other runs fail only where that RTL differs. The other runs
+  // compare later ID reads with the value read here.
+  logic [31:0] identity = '0;
+
   task automatic check_identity();
     logic [31:0] id;
     reg_read(ADDR_ID, id);
-    if (id[31:8] !== 24'h4E4C01 || id[7:0] < 1 || id[7:0] > MAX_BRANCHES) begin
+    if (id[31:16] !== 16'h4E4C || id[7:0] < 1 || id[7:0] > MAX_BRANCHES) begin
       fail($sformatf("ID reads %h", id));
     end else if (int'(id[7:0]) != branches) begin
       branches = int'(id[7:0]);
       note($sformatf("ID gives BRANCHES = %0d", branches));
     end
+    identity = id;
     load_common();
     restart_model();
   endtask
@@ -2377,7 +2489,7 @@
     void'(xfer_add(ADDR_CTRL, 1'b0));
     void'(xfer_add(ADDR_ID, 1'b0));
     ahb_execute();
-    expect_xfer(0, 1'b0, {16'h4E4C, 8'd1, 8'(branches)}, '1, "back to back");
+    expect_xfer(0, 1'b0, {16'h4E4C, ID_VERSION, 8'(branches)}, '1, "back to back");
     expect_xfer(1, 1'b0, '0, '0, "back to back");
     expect_xfer(2, 1'b0, 32'h4, '1, "back to back");
     expect_xfer(3, 1'b0, 32'h0, 32'h1, "back to back");
@@ -2391,7 +2503,7 @@
     expect_xfer(11, 1'b0, 32'h1010, '1, "SEQ");
     expect_xfer(13, 1'b0, 32'hFFFF_8001, '1, "back to back");
     expect_xfer(14, 1'b0, 32'h4, '1, "CTRL after a BUSY transfer");
-    expect_xfer(15, 1'b0, {16'h4E4C, 8'd1, 8'(branches)}, '1, "back to back");
+    expect_xfer(15, 1'b0, {16'h4E4C, ID_VERSION, 8'(branches)}, '1, "back to back");
     if (xfer_waits[9] != 0 || xfer_waits[10] != 0)
       fail("IDLE or BUSY transfer with wait states");
     reg_write(ADDR_CTRL, 32'h0);
@@ -2420,7 +2532,7 @@
     void'(xfer_add(ADDR_CTRL, 1'b0));
     ahb_execute();
     expect_xfer(1, 1'b0, '0, '0, "write behind another slave");
-    expect_xfer(3, 1'b0, {16'h4E4C, 8'd1, 8'(branches)}, '1, "ID behind another slave");
+    expect_xfer(3, 1'b0, {16'h4E4C, ID_VERSION, 8'(branches)}, '1, "ID behind another slave");
     expect_xfer(4, 1'b0, 32'h99, '1, "ERR_OFFSET written behind another slave");
     expect_xfer(6, 1'b0, 32'h0, '1, "CTRL untouched by transfers to another slave");
 
@@ -2542,7 +2654,7 @@
         ahb_single(ADDR_STATUS, 1'b0, '0, value, error);
         if (error !== 1'b1 || xfer_waits[0] != 1)
           fail("smp read during rst_smp_n not answered by an ERROR at once");
-        reg_expect(ADDR_ID, {16'h4E4C, 8'd1, 8'(branches)}, "ID during rst_smp_n");
+        reg_expect(ADDR_ID, identity, "ID during rst_smp_n");
       end
     join
     // the first access after the release still sees the reset
@@ -2770,7 +2882,7 @@
     join
     expect_xfer(0, 1'b0, '0, '0, "write at the first edge after rst_fab_n");
     expect_xfer(1, 1'b0, 32'h0, '1, "read at the second edge after rst_fab_n");
-    expect_xfer(2, 1'b0, {16'h4E4C, 8'd1, 8'(branches)}, '1, "read at the third edge after rst_fab_n");
+    expect_xfer(2, 1'b0, identity, '1, "read at the third edge after rst_fab_n");
     expect_xfer(3, 1'b0, previous_offset, '1, "ERR_OFFSET after a write that was not taken");
   endtask
 
@@ -3080,7 +3192,7 @@
   // at the following clk_shift edge.
   task automatic test_mode_fab();
     logic [31:0] id;
-    id = {16'h4E4C, 8'd1, 8'(branches)};
+    id = identity;
     @(posedge clk_shift);
     #1.0;
     ahb_hsel = 1'b1;
@@ -3522,6 +3634,409 @@
   endtask
 
   // ==========================================================================
+  // Run: output clamp flag
+  // ==========================================================================
+  localparam logic [31:0] COR_SAT      = 32'h200;
+  localparam int          LAUNCH_LEAD  = 4;
+  localparam int          ANCHOR_LIMIT = 10;
+  localparam int          SWEEP_STEPS  = 3;
+
+  // Last clk_smp rise, its count (equal to smp_cycle) and the measured period
+  realtime smp_rise_time = 0.0;
+  realtime smp_rise_period = 0.0;
+  int      smp_rises = 0;
+
+  always @(posedge clk_smp) begin
+    if (smp_rises > 0)
+      smp_rise_period = $realtime - smp_rise_time;
+    smp_rise_time = $realtime;
+    smp_rises++;
+  end
+
+  // One lane at value, the other lanes drawn from low to high
+  function automatic logic [95:0] lane_word(int lane, int value, int low, int high);
+    logic [95:0] word;
+    for (int other = 0; other < LANES; other++)
+      word[12*other +: 12] = other == lane ? 12'(value) : 12'(low + random_below(high - low + 1));
+    return word;
+  endfunction
+
+  // Small samples, which no clamp set drives to a limit
+  function automatic logic [95:0] small_word();
+    return lane_word(0, 0, -255, 255);
+  endfunction
+
+  task automatic schedule_words(input int base, input int count);
+    if (base <= smp_cycle)
+      fail($sformatf("words scheduled from cycle %0d in cycle %0d", base, smp_cycle));
+    schedule_base = base;
+    source_length = count;
+    source = SOURCE_SCHEDULE;
+  endtask
+
+  // Waits until the last scheduled word has left cor_data
+  task automatic finish_schedule();
+    while (smp_cycle < schedule_base + source_length + LATENCY + 2)
+      @(negedge clk_smp);
+    source = SOURCE_IDLE;
+  endtask
+
+  // One word; the reference must clamp exactly the lanes given
+  task automatic send_word(input logic [95:0] word, input logic [15:0] clamps, input string what);
+    int clamps_before;
+    clamps_before = clamp_words;
+    stream_table[0] = {1'b1, word};
+    schedule_words(smp_cycle + 2, 1);
+    finish_schedule();
+    if (clamp_words != clamps_before + (clamps != '0 ? 1 : 0) || last_clamps !== clamps)
+      fail($sformatf("%s: the reference clamps %h (sum lanes low byte, difference lanes high byte), %h intended",
+                     what, last_clamps, clamps));
+  endtask
+
+  // Valid words up to the next block start
+  task automatic pad_to_block();
+    int count;
+    count = (BLOCK_WORDS - words_driven % BLOCK_WORDS) % BLOCK_WORDS;
+    for (int i = 0; i < count; i++)
+      stream_table[i] = {1'b1, small_word()};
+    if (count > 0) begin
+      schedule_words(smp_cycle + 2, count);
+      finish_schedule();
+    end
+  endtask
+
+  task automatic install_clamp_set(input int entry, input int previous);
+    pad_to_block();
+    for (int b = 0; b < branches; b++) begin
+      reg_write(state_address(b, 0), state_extend(0, clamp_field(entry, b, 0)));
+      reg_write(state_address(b, 20), state_extend(20, clamp_field(entry, b, 20)));
+      reg_write(state_address(b, 21), state_extend(21, clamp_field(entry, b, 21)));
+    end
+    reg_write(ADDR_CTRL, 32'h0);
+    command(CMD_CONVERT);
+    wait_status(32'h7F, 32'h20, 3000.0, "conversion of a clamp set without CONV_SAT");
+    set_candidates(2, previous, entry);
+    reg_write(ADDR_CTRL, 32'h1);
+    send_word(small_word(), '0, "block start word of a clamp set");
+    set_candidates(1, entry);
+  endtask
+
+  // Clamp, read, clear and read again
+  task automatic clamp_case(input logic [95:0] word, input logic [15:0] clamps, input string what);
+    send_word(word, clamps, what);
+    reg_expect(ADDR_STATUS, COR_SAT, {what, ": STATUS after the clamp"}, 32'h3FF);
+    reg_write(ADDR_STATUS, COR_SAT);
+    reg_expect(ADDR_STATUS, 32'h0, {what, ": STATUS after writing 1 to COR_SAT"}, 32'h3FF);
+  endtask
+
+  // CTRL.bypass drops the estimates, so a word that clamps without it does not
+  task automatic bypass_case(input logic [95:0] word, input string what);
+    bypass_next = 1'b1;
+    reg_write(ADDR_CTRL, 32'h5);
+    for (int i = 0; i < 4; i++)
+      send_word(small_word(), '0, {what, ": word after CTRL.bypass"});
+    send_word(word, '0, what);
+    if (bypass_now !== 1'b1)
+      fail({what, ": CTRL.bypass set, but the output never showed the scaled input"});
+    reg_expect(ADDR_STATUS, 32'h0, {what, ": STATUS"}, 32'h3FF);
+    bypass_next = 1'b0;
+    reg_write(ADDR_CTRL, 32'h1);
+    for (int i = 0; i < 4; i++)
+      send_word(small_word(), '0, {what, ": word after CTRL.bypass cleared"});
+    if (bypass_now !== 1'b0)
+      fail({what, ": CTRL.bypass cleared, but the output never returned to the corrected input"});
+  endtask
+
+  // ------------------------------------------------------------------------
+  // Accesses at a known phase
+  // ------------------------------------------------------------------------
+  // An access is presented LAUNCH_LEAD clk_fab falling edges after the one at
+  // which this task returns, chosen so that the edge A1, at which the request
+  // rises, lies between 0.3 and 0.7 of a clk_smp period after a rising edge.
+  // The smp side then performs every such access, read or write, the same
+  // number of clk_smp edges after the last rising edge before A1
+  // (request_cycle). The ports do not give that number and the bench may not
+  // read the response register inside the design, so the anchor step measures
+  // it with CTRL writes and the swap rule, and the timing steps take the same
+  // number for STATUS reads and writes. This holds in RTL and netlist runs.
+  task automatic plan_launch(output int request_cycle);
+    realtime since;
+    real     edges;
+    real     phase;
+    repeat (12) @(negedge clk_fab);
+    forever begin
+      @(negedge clk_fab);
+      since = $realtime - smp_rise_time;
+      if (since > 0.01 && since < smp_rise_period - 0.01) begin
+        edges = ($realtime + (real'(LAUNCH_LEAD) + 1.5) * FAB_PERIOD - smp_rise_time) / smp_rise_period;
+        phase = edges - $floor(edges);
+        if (phase > 0.3 && phase < 0.7) begin
+          request_cycle = smp_rises + int'($floor(edges));
+          break;
+        end
+      end
+    end
+  endtask
+
+  task automatic launch_access(input logic [15:0] addr, input logic write, input logic [31:0] wdata,
+                               output logic [31:0] rdata);
+    logic error;
+    logic presented;
+    repeat (LAUNCH_LEAD - 1) @(negedge clk_fab);
+    presented = 1'b0;
+    fork
+      ahb_single(addr, write, wdata, rdata, error);
+      begin
+        @(negedge clk_fab);
+        #0.01;
+        presented = ahb_hsel === 1'b1 && ahb_htrans === 2'b10 && ahb_haddr === addr;
+      end
+    join
+    if (!presented)
+      fail($sformatf("access to %h not presented at the planned clk_fab edge", addr));
+    if (error !== 1'b0)
+      fail($sformatf("access to %h at a planned phase answered %s", addr, error === 1'b1 ? "ERROR" : "nothing"));
+  endtask
+
+  // The smp side performs a CTRL write at edge request_cycle + delay. A block
+  // start word sampled at edge n swaps only if swap_enable was set before n,
+  // so with the word driven in cycle request_cycle + offset (sampled at the
+  // edge after it) the block swaps exactly when offset >= delay.
+  task automatic find_access_delay(output int delay);
+    int          request_cycle;
+    logic [31:0] swaps_before;
+    logic [31:0] swaps_after;
+    logic [31:0] data;
+    int          swaps;
+    string       pattern;
+    delay = -1;
+    swaps = 0;
+    pattern = "";
+    pad_to_block();
+    for (int offset = 1; offset <= ANCHOR_LIMIT && swaps < 2; offset++) begin
+      reg_write(ADDR_CTRL, 32'h0);
+      command(CMD_CONVERT);
+      wait_status(32'h3F, 32'h20, 3000.0, "conversion before an anchor trial");
+      reg_read(ADDR_SWAP_COUNT, swaps_before);
+      for (int i = 0; i < BLOCK_WORDS; i++)
+        stream_table[i] = {1'b1, small_word()};
+      plan_launch(request_cycle);
+      schedule_words(request_cycle + offset, BLOCK_WORDS);
+      launch_access(ADDR_CTRL, 1'b1, 32'h1, data);
+      finish_schedule();
+      if (block_start_cycle != request_cycle + offset)
+        fail($sformatf("anchor: block start word driven in cycle %0d, planned %0d", block_start_cycle,
+                       request_cycle + offset));
+      reg_read(ADDR_SWAP_COUNT, swaps_after);
+      pattern = {pattern, swaps_after != swaps_before ? "s" : "-"};
+      if (swaps_after != swaps_before) begin
+        swaps++;
+        if (delay < 0)
+          delay = offset;
+      end else if (delay >= 0) begin
+        fail($sformatf("anchor: block swapped with its start word at offset %0d, not at %0d", delay, offset));
+      end
+    end
+    note($sformatf("anchor: swap per offset from 1 (s swapped): %s, CTRL written at edge request + %0d",
+                   pattern, delay));
+    // two or three edges to see the request, one to four to perform it
+    if (delay < 0)
+      fail($sformatf("anchor: no block swapped at offsets 1 to %0d", ANCHOR_LIMIT));
+    else if (delay < 3 || delay > 7)
+      fail($sformatf("anchor: CTRL written %0d clk_smp edges after the request edge, 3 to 7 allowed", delay));
+  endtask
+
+  // A STATUS read performed at edge D returns COR_SAT set exactly when the
+  // clamped word raised cor_valid at D or earlier. The word's cor_valid edge
+  // is moved from D - SWEEP_STEPS to D + SWEEP_STEPS.
+  task automatic read_timing(input int delay);
+    int          request_cycle;
+    int          access_edge;
+    int          clamps_before;
+    logic [31:0] data;
+    logic        expected;
+    string       pattern;
+    string       edge_name;
+    pattern = "";
+    for (int step = -SWEEP_STEPS; step <= SWEEP_STEPS; step++) begin
+      reg_write(ADDR_STATUS, COR_SAT);
+      reg_expect(ADDR_STATUS, 32'h0, "COR_SAT clear before a read timing trial", COR_SAT);
+      clamps_before = clamp_words;
+      plan_launch(request_cycle);
+      access_edge = request_cycle + delay;
+      stream_table[0] = {1'b1, lane_word((step + SWEEP_STEPS) % LANES, 2047, -255, 255)};
+      schedule_words(access_edge + step - LATENCY, 1);
+      launch_access(ADDR_STATUS, 1'b0, '0, data);
+      finish_schedule();
+      if (clamp_words != clamps_before + 1 || clamp_edge != access_edge + step)
+        fail($sformatf("read timing: clamped word out at edge %0d, planned %0d", clamp_edge, access_edge + step));
+      expected = step <= 0;
+      pattern = {pattern, data[9] === 1'b1 ? "1" : data[9] === 1'b0 ? "0" : "x"};
+      edge_name = step < 0 ? $sformatf("D%0d", step) : $sformatf("D+%0d", step);
+      if (data[9] !== expected)
+        fail($sformatf("read timing: STATUS read at edge D returned COR_SAT %b for a clamped word out at %s, %b expected",
+                       data[9], edge_name, expected));
+      reg_expect(ADDR_STATUS, COR_SAT, "COR_SAT after a read timing trial", COR_SAT);
+    end
+    note($sformatf("read timing: COR_SAT read for cor_valid edges D-%0d to D+%0d: %s", SWEEP_STEPS, SWEEP_STEPS,
+                   pattern));
+  endtask
+
+  // A clearing write performed at edge D meets a clamp that sets the flag at
+  // the edge before the word's cor_valid edge. The flag stays set when that
+  // edge is D or later, since a set in the cycle of the clear wins.
+  task automatic clear_timing(input int delay);
+    int          request_cycle;
+    int          access_edge;
+    int          clamps_before;
+    logic [31:0] data;
+    logic        expected;
+    string       pattern;
+    string       edge_name;
+    pattern = "";
+    for (int step = -SWEEP_STEPS; step <= SWEEP_STEPS; step++) begin
+      send_word(lane_word(LANES - 1, -2048, -255, 255), 16'h8000, "clamp before a clear timing trial");
+      reg_expect(ADDR_STATUS, COR_SAT, "COR_SAT set before a clear timing trial", COR_SAT);
+      clamps_before = clamp_words;
+      plan_launch(request_cycle);
+      access_edge = request_cycle + delay;
+      stream_table[0] = {1'b1, lane_word((step + SWEEP_STEPS) % LANES, -2048, -255, 255)};
+      schedule_words(access_edge + step + 1 - LATENCY, 1);
+      launch_access(ADDR_STATUS, 1'b1, COR_SAT, data);
+      finish_schedule();
+      if (clamp_words != clamps_before + 1 || clamp_edge != access_edge + step + 1)
+        fail($sformatf("clear timing: clamped word out at edge %0d, planned %0d", clamp_edge, access_edge + step + 1));
+      reg_read(ADDR_STATUS, data);
+      expected = step >= 0;
+      pattern = {pattern, data[9] === 1'b1 ? "1" : data[9] === 1'b0 ? "0" : "x"};
+      edge_name = step < 0 ? $sformatf("D%0d", step) : $sformatf("D+%0d", step);
+      if (data[9] !== expected)
+        fail($sformatf("clear timing: COR_SAT %b after a clear at edge D and a set at %s, %b expected", data[9],
+                       edge_name, expected));
+    end
+    note($sformatf("clear timing: COR_SAT after a clear at D and a set from D-%0d to D+%0d: %s", SWEEP_STEPS,
+                   SWEEP_STEPS, pattern));
+    reg_write(ADDR_STATUS, COR_SAT);
+  endtask
+
+  // ------------------------------------------------------------------------
+  // Steps
+  // ------------------------------------------------------------------------
+  task automatic run_cor_sat();
+    int          delay;
+    string       what;
+    string       side;
+    logic [95:0] word;
+    int          clamps_before;
+
+    random_extremes = 1'b0;
+    bring_up();
+    clamp_tracking = 1'b1;
+    clamp_words = 0;
+    reg_expect(ADDR_STATUS, 32'h0, "STATUS after reset", 32'h3FF);
+
+    // each lane alone at both limits of the subtraction
+    install_clamp_set(S_CLAMP_DIFFERENCE, S_ZERO);
+    for (int lane = 0; lane < LANES; lane++)
+      for (int sign = 0; sign < 2; sign++) begin
+        side = sign ? "low" : "high";
+        what = $sformatf("lane %0d clamped %s at the subtraction", lane, side);
+        clamp_case(lane_word(lane, sign ? -2048 : 2047, -255, 255), 16'h100 << lane, what);
+      end
+
+    // words with valid low next to valid words, never counted
+    clamps_before = clamp_words;
+    for (int i = 0; i < 12; i++) begin
+      word = {LANES{i % 2 ? 12'h800 : 12'h7FF}};
+      stream_table[i] = i % 4 == 1 || i == 6 ? {1'b1, small_word()} : {1'b0, word};
+    end
+    schedule_words(smp_cycle + 2, 12);
+    finish_schedule();
+    if (clamp_words != clamps_before)
+      fail("the reference clamps a valid small word");
+    reg_expect(ADDR_STATUS, 32'h0, "STATUS after clamping words with valid low", 32'h3FF);
+    bypass_case(lane_word(2, 2047, -255, 255), "bypass with a difference clamp set");
+
+    // exact cycles of the set against a read and against a clearing write
+    find_access_delay(delay);
+    if (delay >= 0) begin
+      read_timing(delay);
+      clear_timing(delay);
+    end
+    reg_write(ADDR_CTRL, 32'h0);
+    reg_expect(ADDR_STATUS, 32'h0, "STATUS after the timing steps", 32'h3FF);
+
+    // bits 6 to 8 and bit 9 are cleared independently: capture and pass done
+    // from an ADAPT that waits for the swap, CONV_SAT from an a1 beyond its range
+    source = SOURCE_RANDOM;
+    gap_per_256 = 0;
+    error_gap_per_256 = 0;
+    command(CMD_ADAPT);
+    wait_status(32'h100, 32'h100, 40000.0, "pass for the sticky bits", 64);
+    source = SOURCE_IDLE;
+    drain_outputs();
+    command(CMD_ABORT);
+    wait_idle("ABORT in the swap wait");
+    reg_write(state_address(0, 21), 32'h0000_4000);
+    command(CMD_CONVERT);
+    wait_idle("conversion of an a1 beyond the canonical range");
+    send_word(lane_word(5, 2047, -255, 255), 16'h2000, "clamp beside the other sticky bits");
+    reg_expect(ADDR_STATUS, 32'h3E0, "sticky bits 6 to 9 set", 32'h3FF);
+    reg_write(ADDR_STATUS, COR_SAT);
+    reg_expect(ADDR_STATUS, 32'h1E0, "writing 1 to bit 9 alone", 32'h3FF);
+    send_word(lane_word(6, -2048, -255, 255), 16'h4000, "clamp after bit 9 was cleared");
+    reg_expect(ADDR_STATUS, 32'h3E0, "COR_SAT set again", 32'h3FF);
+    reg_write(ADDR_STATUS, 32'h1C0);
+    reg_expect(ADDR_STATUS, 32'h220, "writing 1 to bits 6 to 8", 32'h3FF);
+    reg_write(ADDR_STATUS, 32'h1FF);
+    reg_expect(ADDR_STATUS, 32'h220, "writing 1 to every bit but 9", 32'h3FF);
+    reg_write(ADDR_STATUS, COR_SAT);
+    reg_expect(ADDR_STATUS, 32'h020, "writing 1 to bit 9 after bits 6 to 8", 32'h3FF);
+
+    // rst_smp_n with clamped words in the pipeline and more arriving in reset
+    for (int i = 0; i < 40; i++)
+      stream_table[i] = {1'b1, lane_word(i % LANES, i % 2 ? -2048 : 2047, -255, 255)};
+    schedule_words(smp_cycle + 2, 40);
+    repeat (24) @(negedge clk_smp);
+    pulse_reset(1'b1, 1'b0, 1'b0, 80.0, 1'b1);
+    words_driven = 0;
+    finish_schedule();
+    wait_fab_status(1'b0, "after rst_smp_n with clamped words");
+    reg_expect(ADDR_STATUS, 32'h0, "STATUS after rst_smp_n with clamped words in flight", 32'h3FF);
+
+    // the zero set after the reset: outputs at the limits, and words of
+    // -2048 and 2047 with valid low, leave COR_SAT clear
+    clamps_before = clamp_words;
+    for (int i = 0; i < 24; i++)
+      stream_table[i] = {i % 3 != 2, {LANES{i % 2 ? 12'h800 : 12'h7FF}}};
+    schedule_words(smp_cycle + 2, 24);
+    finish_schedule();
+    if (clamp_words != clamps_before)
+      fail("the reference clamps a word of the zero set");
+    reg_expect(ADDR_STATUS, 32'h0, "STATUS after -2048 and 2047 words with the zero set", 32'h3FF);
+
+    // the branch sum of two estimates, each lane alone at both limits
+    if (branches > 1) begin
+      install_clamp_set(S_CLAMP_SUM_HIGH, S_ZERO);
+      for (int lane = 0; lane < LANES; lane++)
+        clamp_case(lane_word(lane, 2047, 0, 255), 16'h1 << lane,
+                   $sformatf("lane %0d clamped high at the branch sum", lane));
+      install_clamp_set(S_CLAMP_SUM_LOW, S_CLAMP_SUM_HIGH);
+      for (int lane = 0; lane < LANES; lane++)
+        clamp_case(lane_word(lane, -2048, -255, 0), 16'h1 << lane,
+                   $sformatf("lane %0d clamped low at the branch sum", lane));
+      bypass_case(lane_word(4, -2048, -255, 0), "bypass with a branch sum clamp set");
+    end else begin
+      note("BRANCHES = 1: one estimate cannot clamp at the branch sum");
+    end
+
+    clamp_tracking = 1'b0;
+    note($sformatf("%0d clamped words seen by the reference", clamp_words));
+    source = SOURCE_IDLE;
+    drain_outputs();
+  endtask
+
+  // ==========================================================================
   // Main
   // ==========================================================================
   initial begin
@@ -3558,7 +4073,12 @@
       "capture_gaps": run_capture_gaps();
       "adapt":        run_adapt();
       "swap_window":  run_swap_window();
-      "limits":       run_limits();
+      // Sign-off takes at most 12 runs, so limits also runs the clamp flag steps
+      "limits": begin
+        run_limits();
+        run_cor_sat();
+      end
+      "cor_sat":      run_cor_sat();
       "cal":          run_cal();
       "ahb":          run_ahb();
       "resets":       run_resets();
