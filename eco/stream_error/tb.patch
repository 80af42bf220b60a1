--- a/tb/vdcm_edec_tb.sv
+++ b/tb/vdcm_edec_tb.sv
@@ -17,6 +17,12 @@
   localparam int START_RAISE_EDGES = 3;
   localparam int CFG_RESET_CYCLES = 4;
   localparam int CFG_RESET_EDGES = 3;
+  localparam real SLOW_CORE_PERIOD = 250.0;
+  localparam int SLOW_PROBES = 12;
+  localparam real RECOVERY = 0.5;
+  localparam real EDGE_SLACK = 0.01;
+  localparam int PHASE_BINS = 8;
+  localparam string ERROR_CASES = "build/eco/stream_error/cases/";
 
   localparam logic [15:0] ADDR_ID = 16'h0000;
   localparam logic [15:0] ADDR_SLICE_BLOCKS = 16'h0004;
@@ -25,11 +31,14 @@
   localparam logic [15:0] ADDR_COMMIT = 16'h0010;
   localparam logic [15:0] ADDR_START = 16'h0014;
   localparam logic [15:0] ADDR_STATUS = 16'h0018;
+  localparam logic [15:0] ADDR_REVISION = 16'h001C;
 
   localparam logic [31:0] BLOCK_ID = 32'h45444543;
   localparam logic [31:0] COMMITTED = 32'h1;
   localparam logic [31:0] BUSY = 32'h8;
   localparam logic [31:0] LINK_RESET = 32'h10;
+  localparam logic [31:0] STREAM_ERROR = 32'h20;
+  localparam logic [31:0] RELEASE_ID = 32'h0000_0101;
 
   logic clk_core;
   logic clk_link;
@@ -154,6 +163,64 @@
   real reset_least_cycles;
   real reset_most_cycles;
 
+  // stream error log
+  real header_parse_least [$];
+  real header_parse_most [$];
+  real header_core [$];
+  real header_cfg [$];
+  int header_word [$];
+  int header_restart [$];
+  real reset_start [$];
+  real reset_end [$];
+  bit reset_config [$];
+  int core_reset_open;
+  real clear_edge [$];
+  real clear_previous [$];
+  int clear_probe [$];
+  real read_edge [$];
+  real read_previous [$];
+  bit read_flag [$];
+  int read_probe [$];
+  int read_role [$];
+  int read_expect [$];
+  int read_verdict [$];
+  string read_part [$];
+  string part;
+  real clock_changes [$];
+  real core_period_most;
+  real cfg_period_most;
+  int probe_tag;
+  int role_tag;
+  int expect_tag;
+
+  // set windows
+  real window_least [$];
+  real window_most [$];
+  bit window_certain [$];
+
+  // probes
+  int probe_kind [$];
+  int probe_group [$];
+  int probe_word [$];
+  int probe_first [$];
+  int probe_restart [$];
+  int probe_pattern [$];
+  bit claims [7];
+  bit claim_sweep;
+  bit claim_clears;
+  int targets [$];
+  int corrupt_first;
+
+  // output register loads
+  real core_edge_times [3];
+  bit word_waiting;
+  bit output_waited;
+  real group_parse_least;
+  int restarts;
+  real word_load_time [OUT_DEPTH];
+  int word_load_restart [OUT_DEPTH];
+  event word_loaded;
+
   // idle watch after a short reset that follows an acknowledged START
   bit idle_watch;
   realtime idle_broken_time;
@@ -229,10 +296,29 @@
     idle_watch = 1'b0;
     idle_broken_time = 0;
     idle_broken_signal = "";
+    core_reset_open = -1;
+    core_period_most = 0.0;
+    cfg_period_most = 0.0;
+    probe_tag = -1;
+    role_tag = 0;
+    expect_tag = -1;
+    claim_sweep = 1'b0;
+    claim_clears = 1'b0;
+    corrupt_first = -1;
+    word_waiting = 1'b0;
+    output_waited = 1'b0;
+    group_parse_least = 0.0;
+    restarts = 0;
+    for (int index = 0; index < 7; index++)
+      claims[index] = 1'b0;
+    for (int index = 0; index < 3; index++)
+      core_edge_times[index] = 0.0;
     for (int index = 0; index < OUT_DEPTH; index++) begin
       out_time[index] = 0;
       out_link[index] = 0;
       out_cfg_edge[index] = 0;
+      word_load_time[index] = 0.0;
+      word_load_restart[index] = -1;
     end
   end
 
@@ -411,6 +497,82 @@
   always @(negedge rst_cfg_n or posedge rst_cfg_n)
     cfg_reset_edge = cfg_edge;
 
+  // reset log
+  always @(negedge rst_core_n or negedge rst_link_n) begin
+    output_waited = 1'b0;
+    if (core_reset_open < 0) begin
+      core_reset_open = reset_start.size();
+      reset_start.push_back($realtime);
+      reset_end.push_back(-1.0);
+      reset_config.push_back(1'b0);
+    end
+  end
+
+  always @(posedge rst_core_n or posedge rst_link_n)
+    if (rst_core_n === 1'b1 && rst_link_n === 1'b1) begin
+      group_parse_least = $realtime;
+      if (core_reset_open >= 0)
+        reset_end[core_reset_open] = $realtime;
+      core_reset_open = -1;
+    end
+
+  always @(negedge rst_cfg_n) begin
+    reset_start.push_back($realtime);
+    reset_end.push_back(-1.0);
+    reset_config.push_back(1'b1);
+  end
+
+  always @(posedge rst_cfg_n)
+    for (int index = reset_start.size() - 1; index >= 0; index--)
+      if (reset_config[index] && reset_end[index] < 0.0) begin
+        reset_end[index] = $realtime;
+        break;
+      end
+
+  // output register loads
+  // A group 0 word is parsed two edges before it is loaded, or earlier once a
+  // word has been held back since the last core or link reset.
+  always @(posedge clk_core) begin
+    core_edge_times[2] = core_edge_times[1];
+    core_edge_times[1] = core_edge_times[0];
+    core_edge_times[0] = $realtime;
+  end
+
+  always @(negedge clk_core) begin
+    real parse_most;
+    real parse_least;
+
+    if (reset_checks && rst_core_n === 1'b1 && rst_link_n === 1'b1) begin
+      if (out_valid === 1'b1 && !word_waiting) begin
+        if (out_data[145:144] == 2'd0) begin
+          parse_most = core_edge_times[2];
+          parse_least = output_waited ? group_parse_least + 4.0 * core_period : parse_most;
+          if (parse_least > parse_most)
+            parse_least = parse_most;
+          group_parse_least = parse_least;
+          if (out_data[147:146] == 2'd3) begin
+            header_parse_least.push_back(parse_least);
+            header_parse_most.push_back(parse_most);
+            header_core.push_back(core_period);
+            header_cfg.push_back(cfg_period);
+            header_word.push_back(out_check ? out_index : -1);
+            header_restart.push_back(restarts);
+          end
+        end
+        if (out_check && out_index >= 0 && out_index < OUT_DEPTH) begin
+          word_load_time[out_index] = core_edge_times[0];
+          word_load_restart[out_index] = restarts;
+        end
+        -> word_loaded;
+      end
+      word_waiting = out_valid === 1'b1 && out_ready !== 1'b1;
+      if (word_waiting)
+        output_waited = 1'b1;
+    end else begin
+      word_waiting = 1'b0;
+    end
+  end
+
   // The core's part of the START round trip is 2 to 3 clk_core cycles, and
   // every clk_cfg edge inside it delays cfg_ack by one edge.
   function automatic int start_ack_least();
@@ -518,13 +680,13 @@
     cfg_reset_edge_sampled <= cfg_reset_edge;
   end
 
-  // register access, driven between edges
+  // register access, driven between edges, sampled after sample_after
   task automatic cfg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
-                            output logic [31:0] read_data, input int hold = 0);
+                            output logic [31:0] read_data, input int hold = 0, input real sample_after = 0.0);
     int waited;
 
     @(negedge clk_cfg);
-    while (cfg_ack !== 1'b0)
+    while (cfg_ack !== 1'b0 || $realtime + cfg_period / 2.0 <= sample_after)
       @(negedge clk_cfg);
     cfg_req = 1'b1;
     cfg_write = write;
@@ -542,6 +704,8 @@
     cfg_last_wait = waited - 1;
     cfg_ack_time = $realtime - cfg_period / 2.0;
     read_data = cfg_rdata;
+    if (address == ADDR_STATUS)
+      log_status(write, write ? data : read_data);
 
     // a slow requester keeps cfg_req up after the acknowledge
     repeat (hold) begin
@@ -559,23 +723,562 @@
     cfg_access(1'b1, address, data, unused);
   endtask
 
+  // STREAM_ERROR in a STATUS read is judged by the model at the end of the run
   task automatic cfg_read_check(input logic [15:0] address, input logic [31:0] expected,
                                 input logic [31:0] mask = 32'hFFFF_FFFF);
     logic [31:0] value;
+    logic [31:0] checked;
+
+    checked = (address == ADDR_STATUS) ? mask & ~STREAM_ERROR : mask;
     cfg_access(1'b0, address, $urandom, value);
-    if ((value & mask) !== (expected & mask))
-      fail($sformatf("register %04h reads %08h, expected %08h under mask %08h", address, value, expected, mask));
+    if ((value & checked) !== (expected & checked))
+      fail($sformatf("register %04h reads %08h, expected %08h under mask %08h", address, value, expected, checked));
+  endtask
+
+  // STATUS read whose STREAM_ERROR the interface must fix at flag
+  task automatic status_check(input logic [31:0] expected, input logic [31:0] mask, input bit flag);
+    expect_tag = flag;
+    cfg_read_check(ADDR_STATUS, expected, mask);
+    expect_tag = -1;
+  endtask
+
+  function automatic void log_status(input bit write, input logic [31:0] value);
+    if (write && value[5]) begin
+      clear_edge.push_back(edge_time);
+      clear_previous.push_back(previous_edge_time);
+      clear_probe.push_back(probe_tag);
+    end
+    if (!write) begin
+      read_edge.push_back(edge_time);
+      read_previous.push_back(previous_edge_time);
+      read_flag.push_back(value[5]);
+      read_probe.push_back(probe_tag);
+      read_role.push_back(role_tag);
+      read_expect.push_back(expect_tag);
+      read_part.push_back(part);
+    end
+  endfunction
+
+  task automatic status_read_after(input real sample_after, input int probe, input int role, output bit flag);
+    logic [31:0] value;
+
+    probe_tag = probe;
+    role_tag = role;
+    cfg_access(1'b0, ADDR_STATUS, $urandom, value, 0, sample_after);
+    probe_tag = -1;
+    role_tag = 0;
+    flag = value[5];
+  endtask
+
+  task automatic status_clear_after(input real sample_after, input int probe);
+    logic [31:0] unused;
+
+    probe_tag = probe;
+    cfg_access(1'b1, ADDR_STATUS, STREAM_ERROR, unused, 0, sample_after);
+    probe_tag = -1;
+  endtask
+
+  function automatic void note_clock_change();
+    clock_changes.push_back($realtime);
+    if (core_period > core_period_most)
+      core_period_most = core_period;
+    if (cfg_period > cfg_period_most)
+      cfg_period_most = cfg_period;
+  endfunction
+
+  task automatic set_core_period(input real period);
+    note_clock_change();
+    core_period = period;
+    note_clock_change();
   endtask
 
   task automatic cfg_read(input logic [15:0] address, output logic [31:0] value);
     cfg_access(1'b0, address, $urandom, value);
   endtask
 
+  // STREAM_ERROR model
+  // Each reserved header sets the flag at one clk_cfg edge of a window after
+  // its parse edge, a certain window or, once a reset cuts into it, a possible
+  // one. A read returns 1 when a set edge lies from the last clear, which a set
+  // at the same edge overrides, to the edge before the read, so it must be 1
+  // when a certain window lies there and 0 when no window reaches there.
+  function automatic real later(input real first, input real second);
+    return (first > second) ? first : second;
+  endfunction
+
+  function automatic real earlier(input real first, input real second);
+    return (first < second) ? first : second;
+  endfunction
+
+  function automatic void build_windows();
+    real busy_end;
+    real previous_parse;
+    real core_most;
+    real cfg_most;
+    real least_list [$];
+    real most_list [$];
+    bit certain_list [$];
+    real next_least [$];
+    real next_most [$];
+    bit next_certain [$];
+
+    core_most = later(core_period_most, core_period);
+    cfg_most = later(cfg_period_most, cfg_period);
+    foreach (header_core[index]) begin
+      core_most = later(core_most, header_core[index]);
+      cfg_most = later(cfg_most, header_cfg[index]);
+    end
+    foreach (reset_end[index])
+      if (reset_end[index] < 0.0)
+        reset_end[index] = $realtime;
+
+    window_least.delete();
+    window_most.delete();
+    window_certain.delete();
+    busy_end = -1.0e12;
+    previous_parse = -1.0e12;
+    foreach (header_parse_most[header]) begin
+      real core;
+      real cfg;
+      real least;
+      real most;
+      real lower;
+      real upper;
+      bit certain;
+      bit changed;
+
+      core = header_core[header];
+      cfg = header_cfg[header];
+      least = header_parse_least[header];
+      most = header_parse_most[header];
+
+      // a core or link reset ends every handshake; a config reset lets the
+      // one in flight deliver again
+      foreach (reset_start[index])
+        if (reset_start[index] > previous_parse && reset_start[index] <= most) begin
+          if (!reset_config[index])
+            busy_end = -1.0e12;
+          else if (reset_start[index] < busy_end)
+            busy_end = later(busy_end, reset_end[index] + 6.0 * cfg) + 16.0 * core + 16.0 * cfg;
+        end
+
+      changed = 1'b0;
+      foreach (clock_changes[index])
+        if (clock_changes[index] > least - cfg_most && clock_changes[index] < most + 8.0 * core_most + 12.0 * cfg_most)
+          changed = 1'b1;
+
+      if (changed) begin
+        lower = least;
+        upper = most + 8.0 * core_most + 12.0 * cfg_most;
+        certain = 1'b0;
+      end else begin
+        lower = least + core + 2.0 * cfg;
+        upper = most + ((least > busy_end) ? core + 4.0 * cfg : 8.0 * core + 12.0 * cfg);
+        certain = 1'b1;
+      end
+      busy_end = later(busy_end, upper + (changed ? 8.0 * core_most + 4.0 * cfg_most : 8.0 * core + 4.0 * cfg));
+      previous_parse = most;
+
+      least_list = '{lower};
+      most_list = '{upper};
+      certain_list = '{certain};
+      foreach (reset_start[index]) begin
+        real start;
+        real stop;
+        real extra;
+        real delivered;
+
+        start = reset_start[index];
+        stop = reset_end[index];
+        if (start <= least && (!reset_config[index] || stop + 6.0 * cfg <= least))
+          continue;
+        extra = 8.0 * core + 12.0 * cfg;
+        next_least.delete();
+        next_most.delete();
+        next_certain.delete();
+        foreach (least_list[window]) begin
+          real low;
+          real high;
+          bit sure;
+
+          low = least_list[window];
+          high = most_list[window];
+          sure = certain_list[window];
+          if (!reset_config[index]) begin
+            // lost unless set before the reset began
+            if (high < start - RECOVERY) begin
+              next_least.push_back(low);
+              next_most.push_back(high);
+              next_certain.push_back(sure);
+            end else if (low < start + RECOVERY) begin
+              next_least.push_back(low);
+              next_most.push_back(earlier(high, start + RECOVERY));
+              next_certain.push_back(1'b0);
+            end
+          end else begin
+            // delivered after the reset unless set before it, and set again
+            // after it when set less than 4 Tcore before it. A header parsed
+            // just after the reset waits for the register file's reset
+            // synchronizer as well, which the 6 Tcfg cover.
+            delivered = later(high, stop + 6.0 * cfg);
+            if (least >= stop) begin
+              next_least.push_back(low);
+              next_most.push_back(delivered);
+              next_certain.push_back(sure);
+            end else if (high < start - 4.0 * core) begin
+              next_least.push_back(low);
+              next_most.push_back(high);
+              next_certain.push_back(sure);
+            end else if (high < start) begin
+              next_least.push_back(low);
+              next_most.push_back(high);
+              next_certain.push_back(sure);
+              next_least.push_back(stop);
+              next_most.push_back(stop + 6.0 * cfg + extra);
+              next_certain.push_back(1'b0);
+            end else if (low >= start) begin
+              next_least.push_back(later(low, stop));
+              next_most.push_back(delivered);
+              next_certain.push_back(sure && stop - start >= core);
+              next_least.push_back(delivered);
+              next_most.push_back(delivered + extra);
+              next_certain.push_back(1'b0);
+            end else begin
+              next_least.push_back(low);
+              next_most.push_back(start);
+              next_certain.push_back(1'b0);
+              next_least.push_back(stop);
+              next_most.push_back(delivered + extra);
+              next_certain.push_back(1'b0);
+            end
+          end
+        end
+        least_list = next_least;
+        most_list = next_most;
+        certain_list = next_certain;
+      end
+
+      foreach (least_list[window]) begin
+        window_least.push_back(least_list[window]);
+        window_most.push_back(most_list[window]);
+        window_certain.push_back(certain_list[window]);
+      end
+    end
+  endfunction
+
+  // read verdicts: 1 or 0, or -1 where the interface leaves the flag open
+  task automatic judge_reads(output int set_count, output int clear_count, output int open_count);
+    set_count = 0;
+    clear_count = 0;
+    open_count = 0;
+    read_verdict.delete();
+    foreach (read_edge[read]) begin
+      real sampled;
+      real previous;
+      real clear_at;
+      real clear_before;
+      bit must_set;
+      bit must_clear;
+      int verdict;
+
+      sampled = read_edge[read];
+      previous = read_previous[read];
+      clear_at = -1.0e12;
+      clear_before = -1.0e12;
+      foreach (clear_edge[clear])
+        if (clear_edge[clear] < sampled - EDGE_SLACK && clear_edge[clear] > clear_at) begin
+          clear_at = clear_edge[clear];
+          clear_before = clear_previous[clear];
+        end
+      foreach (reset_start[index])
+        if (reset_config[index] && reset_end[index] < sampled && reset_end[index] > clear_at) begin
+          clear_at = reset_end[index];
+          clear_before = reset_end[index] - 2.0 * EDGE_SLACK;
+        end
+
+      must_set = 1'b0;
+      must_clear = 1'b1;
+      foreach (window_least[window]) begin
+        if (window_certain[window] && window_least[window] >= clear_before + EDGE_SLACK
+            && window_most[window] < sampled - EDGE_SLACK)
+          must_set = 1'b1;
+        if (!(window_most[window] < clear_at - EDGE_SLACK || window_least[window] >= previous + EDGE_SLACK))
+          must_clear = 1'b0;
+      end
+      verdict = must_set ? 1 : must_clear ? 0 : -1;
+      read_verdict.push_back(verdict);
+      if (verdict == 1)
+        set_count++;
+      else if (verdict == 0)
+        clear_count++;
+      else
+        open_count++;
+
+      if (must_set && must_clear)
+        fail($sformatf("STATUS read at %t: the STREAM_ERROR model finds a certain set window with no edge in it", sampled));
+      else if (verdict >= 0 && read_flag[read] != verdict[0])
+        fail($sformatf("%s: STATUS read at %t returned STREAM_ERROR %0d, the interface requires %0d (last clear at %t)",
+                       read_part[read], sampled, read_flag[read], verdict, clear_at));
+      if (read_expect[read] >= 0 && verdict != read_expect[read])
+        fail($sformatf("%s: STATUS read at %t needs STREAM_ERROR fixed at %0d, the interface gives %s",
+                       read_part[read], sampled, read_expect[read], verdict < 0 ? "either value" : $sformatf("%0d", verdict)));
+    end
+  endtask
+
+  function automatic int find_header(input int restart, input int word);
+    for (int index = header_word.size() - 1; index >= 0; index--)
+      if (header_restart[index] == restart && header_word[index] == word)
+        return index;
+    return -1;
+  endfunction
+
+  // set times of the probed headers against the bounds of the interface. A
+  // bound counts as held where the read that shows it is the tightest one: the
+  // first edge after the least time, or the edge after the most.
+  task automatic report_probes();
+    string names [7] = '{"lone header", "waiting header", "lone header at the slow clk_core",
+                         "waiting header at the slow clk_core", "lone header after a reset",
+                         "waiting header after a reset", "corrupt slice"};
+    int probes [7];
+    int lower_held [7];
+    int upper_held [7];
+    real least [7];
+    real most [7];
+    real bound_low [7];
+    real bound_high [7];
+    bit phase_seen [PHASE_BINS];
+    int bin_count;
+    int clears [4];
+    int clears_set [4];
+    int clears_fixed [4];
+    int flight;
+    int flight_held;
+    real back_least;
+    real back_most;
+
+    for (int key = 0; key < 7; key++) begin
+      probes[key] = 0;
+      lower_held[key] = 0;
+      upper_held[key] = 0;
+      least[key] = 1.0e12;
+      most[key] = -1.0e12;
+      bound_low[key] = 0.0;
+      bound_high[key] = 0.0;
+    end
+    for (int bin = 0; bin < PHASE_BINS; bin++)
+      phase_seen[bin] = 1'b0;
+    for (int shift = 0; shift < 4; shift++) begin
+      clears[shift] = 0;
+      clears_set[shift] = 0;
+      clears_fixed[shift] = 0;
+    end
+    flight = 0;
+    flight_held = 0;
+    back_least = 1.0e12;
+    back_most = -1.0e12;
+
+    foreach (probe_kind[probe]) begin
+      int key;
+      int header;
+      int first;
+      int previous;
+      real parse;
+      real core;
+      real cfg;
+      real lower;
+      real upper;
+      bit all_clear;
+      bit seen;
+
+      key = (probe_kind[probe] == 2) ? 6 : 2 * probe_group[probe] + probe_kind[probe];
+
+      if (probe_kind[probe] == 2) begin
+        // flag set again after a clear
+        real clear_at;
+        real clear_before;
+
+        clear_at = -1.0;
+        foreach (clear_edge[clear])
+          if (clear_probe[clear] == probe) begin
+            clear_at = clear_edge[clear];
+            clear_before = clear_previous[clear];
+          end
+        header = -1;
+        foreach (header_parse_least[index])
+          if (header < 0 && header_restart[index] == probe_restart[probe]
+              && header_parse_least[index] + header_core[index] + 2.0 * header_cfg[index] >= clear_before + EDGE_SLACK)
+            header = index;
+        if (clear_at < 0.0 || header < 0)
+          continue;
+        parse = header_parse_most[header];
+        upper = parse + 8.0 * header_core[header] + 12.0 * header_cfg[header];
+        bound_high[key] = upper - parse;
+        probes[key]++;
+        foreach (read_edge[read])
+          if (read_probe[read] == probe && read_flag[read] && read_edge[read] > clear_at) begin
+            if (read_previous[read] <= upper && read_verdict[read] != 0) begin
+              upper_held[key]++;
+              most[key] = later(most[key], read_previous[read] - parse);
+              back_least = earlier(back_least, read_edge[read] - clear_at);
+              back_most = later(back_most, read_edge[read] - clear_at);
+            end
+            break;
+          end
+        continue;
+      end
+
+      header = find_header(probe_restart[probe], probe_word[probe]);
+      if (header < 0 || header_parse_least[header] != header_parse_most[header])
+        continue;
+      parse = header_parse_most[header];
+      core = header_core[header];
+      cfg = header_cfg[header];
+
+      if (probe_kind[probe] == 0) begin
+        lower = parse + core + 2.0 * cfg;
+        upper = parse + core + 4.0 * cfg;
+        bound_low[key] = core + 2.0 * cfg;
+        bound_high[key] = core + 4.0 * cfg;
+        probes[key]++;
+        all_clear = 1'b1;
+        seen = 1'b0;
+        foreach (read_edge[read]) begin
+          if (read_probe[read] != probe)
+            continue;
+          if (read_verdict[read] >= 0 && key == 0) begin
+            real first_edge;
+            int bin;
+
+            // first clk_cfg edge after the request
+            first_edge = read_edge[read] - cfg * $floor((read_edge[read] - parse - core) / cfg);
+            if (first_edge <= parse + core)
+              first_edge += cfg;
+            bin = int'($floor((first_edge - parse - core) / cfg * PHASE_BINS - 0.001));
+            if (bin >= 0 && bin < PHASE_BINS)
+              phase_seen[bin] = 1'b1;
+          end
+          if (read_role[read] == 1 && read_verdict[read] == 0 && !read_flag[read]
+              && read_previous[read] <= lower && read_edge[read] > lower) begin
+            lower_held[key]++;
+            least[key] = earlier(least[key], read_edge[read] - parse);
+          end
+          if (read_role[read] == 2 && read_verdict[read] == 1 && read_flag[read]
+              && read_previous[read] <= upper && read_edge[read] > upper) begin
+            upper_held[key]++;
+            most[key] = later(most[key], read_previous[read] - parse);
+          end
+          if (read_role[read] == 0) begin
+            if (probe_pattern[probe] == 1 && (read_verdict[read] != 0 || read_flag[read]))
+              all_clear = 1'b0;
+            // second read after the clear
+            if (probe_pattern[probe] >= 2 && seen) begin
+              clears[probe_pattern[probe] - 2]++;
+              if (read_flag[read])
+                clears_set[probe_pattern[probe] - 2]++;
+              if (read_verdict[read] == ((probe_pattern[probe] <= 3) ? 1 : (probe_pattern[probe] == 5) ? 0 : -1))
+                clears_fixed[probe_pattern[probe] - 2]++;
+            end
+            seen = 1'b1;
+          end
+        end
+        if (probe_pattern[probe] == 1) begin
+          flight++;
+          if (all_clear)
+            flight_held++;
+        end
+        continue;
+      end
+
+      // waiting header, parsed after the request of the first one rose and
+      // before its handshake can have ended
+      first = find_header(probe_restart[probe], probe_first[probe]);
+      if (first < 0 || header_parse_least[first] != header_parse_most[first])
+        continue;
+      if (parse <= header_parse_most[first] + core || parse >= header_parse_most[first] + 5.0 * core + 4.0 * cfg)
+        continue;
+      lower = parse + core + 2.0 * cfg;
+      upper = parse + 8.0 * core + 12.0 * cfg;
+      bound_low[key] = core + 2.0 * cfg;
+      bound_high[key] = 8.0 * core + 12.0 * cfg;
+      probes[key]++;
+      previous = -1;
+      foreach (read_edge[read]) begin
+        if (read_probe[read] != probe || read_role[read] != 3)
+          continue;
+        if (read_flag[read]) begin
+          if (previous >= 0 && !read_flag[previous]) begin
+            if (read_edge[previous] > lower) begin
+              lower_held[key]++;
+              least[key] = earlier(least[key], read_edge[previous] - parse);
+            end
+            if (read_previous[read] <= upper && read_verdict[read] != 0) begin
+              upper_held[key]++;
+              most[key] = later(most[key], read_previous[read] - parse);
+            end
+          end
+          break;
+        end
+        previous = read;
+      end
+    end
+
+    for (int key = 0; key < 7; key++) begin
+      if (key == 6 && probes[key] > 0)
+        $display("%s: %0d clears while handshakes were in flight, %0d followed by a set by the bound of the first header parsed after the clear (at most %.1f ns after its parse edge), %.1f to %.1f ns after the clear; most %.1f ns",
+                 names[key], probes[key], upper_held[key], bound_high[key], back_least, back_most, most[key]);
+      else if (probes[key] > 0)
+        $display("%s: %0d probes, %0d held to more than %.1f ns after the parse edge (least %.1f ns), %0d to at most %.1f ns (most %.1f ns)",
+                 names[key], probes[key], lower_held[key], bound_low[key], least[key], upper_held[key], bound_high[key], most[key]);
+      if (claims[key] && (upper_held[key] == 0 || (key != 6 && lower_held[key] == 0)))
+        fail($sformatf("%s: no set held to both bounds of the interface", names[key]));
+    end
+
+    bin_count = 0;
+    for (int bin = 0; bin < PHASE_BINS; bin++)
+      bin_count += phase_seen[bin];
+    if (probes[0] > 0)
+      $display("lone header: the request met clk_cfg in %0d of %0d phase bins of %.1f ns", bin_count, PHASE_BINS,
+               cfg_period / PHASE_BINS);
+    if (claim_sweep && bin_count < PHASE_BINS)
+      fail($sformatf("lone header: the request met clk_cfg in only %0d of %0d phase bins", bin_count, PHASE_BINS));
+
+    for (int shift = 0; shift < 4; shift++) begin
+      string outcome;
+
+      if (shift == 2)
+        outcome = "left open";
+      else if (shift == 3)
+        outcome = "held clear";
+      else
+        outcome = "held set";
+      if (clears[shift] > 0)
+        $display("clear at edge %0d from the first edge of the set window: %0d times, STREAM_ERROR read back 1 %0d times, %0d of them %s by the interface",
+                 shift - 1, clears[shift], clears_set[shift], clears_fixed[shift], outcome);
+    end
+    if (flight > 0)
+      $display("clear while the handshake was in flight: %0d times, flag read back clear up to 10 cycles later %0d times",
+               flight, flight_held);
+    if (claim_clears && (clears_fixed[0] == 0 || clears_fixed[1] == 0 || clears_fixed[3] == 0 || flight_held == 0))
+      fail("clears around the set edge or in flight were not all held to the interface");
+  endtask
+
+  task automatic judge_stream_error();
+    int set_count;
+    int clear_count;
+    int open_count;
+
+    build_windows();
+    judge_reads(set_count, clear_count, open_count);
+    $display("STREAM_ERROR: %0d reserved headers, %0d STATUS reads, %0d must show it set, %0d clear, %0d either",
+             header_parse_most.size(), read_edge.size(), set_count, clear_count, open_count);
+    report_probes();
+  endtask
+
   // case files
-  task automatic load_case(input string name);
+  task automatic load_case(input string name, input string root = "tests/cases/");
     string directory;
 
-    directory = {"tests/cases/", name, "/"};
+    directory = {root, name, "/"};
     for (int index = 0; index < PARAM_DEPTH; index++)
       params[index] = 32'h0;
     $readmemh({directory, "params.hex"}, params);
@@ -636,6 +1339,7 @@
 
   task automatic output_restart();
     @(negedge clk_core);
+    restarts++;
     out_index = 0;
     out_check = 1'b1;
     out_quiet = 1'b0;
@@ -778,6 +1482,394 @@
     $display("%s: words %0d to %0d, %0d stall cycles", label, first, last, gaps);
   endtask
 
+  // reserved headers of the loaded case, and the first of eight in a row
+  function automatic void find_targets();
+    int run;
+
+    targets.delete();
+    corrupt_first = -1;
+    for (int word = 0; word < out_count; word += 4)
+      if (out_words[word][147:146] == 2'd3)
+        targets.push_back(word);
+    run = 0;
+    foreach (targets[index]) begin
+      run = (index > 0 && targets[index] == targets[index - 1] + 4) ? run + 1 : 0;
+      if (run == 7 && corrupt_first < 0)
+        corrupt_first = targets[index - 7];
+    end
+  endfunction
+
+  function automatic int new_probe(input int kind, input int group, input int word, input int first, input int pattern);
+    probe_kind.push_back(kind);
+    probe_group.push_back(group);
+    probe_word.push_back(word);
+    probe_first.push_back(first);
+    probe_restart.push_back(restarts);
+    probe_pattern.push_back(pattern);
+    return probe_kind.size() - 1;
+  endfunction
+
+  // edge that loaded the word into the output register, 0 if it never came
+  task automatic wait_loaded(input int word, output real load_time);
+    int waited;
+
+    load_time = 0.0;
+    if (word < 0 || word >= OUT_DEPTH)
+      return;
+    waited = 0;
+    while (word_load_restart[word] != restarts && waited < stall_cycles(STALL_LIMIT)) begin
+      @(word_loaded or posedge clk_core);
+      waited++;
+    end
+    load_time = (word_load_restart[word] == restarts) ? word_load_time[word] : 0.0;
+  endtask
+
+  // The parse edge of the target word is predicted from the load of the word
+  // two before it, which leaves time for an access before the set window even
+  // at a slow clk_core. A wrong prediction only loosens a probe, because the
+  // model judges every read against the parse edge seen later.
+  task automatic predict_parse(input int word, output real parse);
+    real load_time;
+
+    wait_loaded(word - 2, load_time);
+    parse = load_time;
+    if (load_time == 0.0 || $realtime > load_time + core_period)
+      parse = 0.0;
+  endtask
+
+  // clear after a header left unprobed
+  task automatic settle_after(input int word);
+    real load_time;
+    bit flag;
+
+    wait_loaded(word, load_time);
+    status_clear_after(load_time + 6.0 * core_period + 12.0 * cfg_period, -1);
+    status_read_after(0.0, -1, 0, flag);
+  endtask
+
+  // Patterns for a lone header: 0 reads at the first edges after the least
+  // and the most set time; 1 a read at the first, then a clear in flight and
+  // five reads; 2 to 5 a clear at edge -1, 0, +1 or +2 from the first edge
+  // after the least set time, then two reads. The flag is clear at the start.
+  task automatic probe_lone(input int word, input int pattern, input int group);
+    real parse;
+    real lower;
+    int probe;
+    bit flag;
+
+    predict_parse(word, parse);
+    if (parse == 0.0) begin
+      $display("reserved header at word %0d: no prediction, not probed", word);
+      settle_after(word);
+      return;
+    end
+    lower = parse + core_period + 2.0 * cfg_period;
+    probe = new_probe(0, group, word, -1, pattern);
+
+    case (pattern)
+      0: begin
+        status_read_after(lower, probe, 1, flag);
+        status_read_after(0.0, probe, 2, flag);
+        status_clear_after(0.0, -1);
+      end
+      1: begin
+        status_read_after(lower, probe, 1, flag);
+        status_clear_after(0.0, probe);
+        repeat (5)
+          status_read_after(0.0, probe, 0, flag);
+      end
+      default: begin
+        status_clear_after(lower + (pattern - 3) * cfg_period, probe);
+        repeat (2)
+          status_read_after(0.0, probe, 0, flag);
+        status_clear_after(0.0, -1);
+      end
+    endcase
+    status_read_after(0.0, -1, 0, flag);
+  endtask
+
+  // The second header of a pair is parsed while the handshake of the first is
+  // in flight. The read at the first edge after the least set time of the
+  // first header is clear, the clear that follows falls before the second
+  // can set the flag, and reads go on past its waiting bound.
+  task automatic probe_pair(input int first, input int second, input int group);
+    real parse;
+    real lower;
+    real limit;
+    int probe;
+    bit flag;
+
+    predict_parse(first, parse);
+    if (parse == 0.0) begin
+      $display("reserved headers at words %0d and %0d: no prediction, not probed", first, second);
+      settle_after(second);
+      return;
+    end
+    lower = parse + core_period + 2.0 * cfg_period;
+    limit = parse + (second - first + 8) * core_period + 14.0 * cfg_period;
+    probe = new_probe(0, group, first, -1, -1);
+    status_read_after(lower, probe, 1, flag);
+    status_clear_after(0.0, -1);
+    probe = new_probe(1, group, second, first, -1);
+    while (edge_time < limit)
+      status_read_after(0.0, probe, 3, flag);
+    status_clear_after(0.0, -1);
+    status_read_after(0.0, -1, 0, flag);
+  endtask
+
+  // corrupt slice, cleared and read to some time after its last header
+  task automatic probe_corrupt(input int first, input int last);
+    real load_time;
+    int probe;
+    bit flag;
+    int reads;
+
+    wait_loaded(first, load_time);
+    while (word_load_restart[last] != restarts || $realtime < word_load_time[last] + 20.0 * cfg_period) begin
+      probe = new_probe(2, 0, -1, -1, -1);
+      status_clear_after(0.0, probe);
+      reads = 0;
+      do begin
+        status_read_after(0.0, probe, 3, flag);
+        reads++;
+      end while (!flag && reads < 20);
+    end
+    status_clear_after(0.0, -1);
+    repeat (3)
+      status_read_after(0.0, -1, 0, flag);
+  endtask
+
+  // The stream error case at the rated clocks or with clk_core slowed down
+  // after the START. Single headers take the patterns in turn, pairs the pair
+  // probe, and at the rated clocks the corrupt slice is probed to its end. The
+  // slow run stops after a few probes.
+  task automatic play_stream_error(input bit slow);
+    int patterns [10] = '{0, 2, 0, 3, 0, 4, 0, 5, 0, 1};
+    int slow_patterns [4] = '{0, 3, 0, 1};
+    real rated;
+    int group;
+    int index;
+    int turn;
+    int done;
+
+    pulse_core_reset();
+    load_case("stream_error", ERROR_CASES);
+    find_targets();
+    if (corrupt_first < 0 || targets.size() < 12) begin
+      fail("the stream error case has no corrupt slice or too few reserved headers");
+      return;
+    end
+    link_stall = 0;
+    out_stall = 0;
+    commit_picture(0);
+    link_restart(1'b1);
+    output_restart();
+    cfg_write_register(ADDR_START, 32'h1);
+    rated = core_period;
+    if (slow) begin
+      repeat (2) @(negedge clk_cfg);
+      set_core_period(SLOW_CORE_PERIOD);
+    end
+    status_clear_after(0.0, -1);
+
+    group = slow ? 1 : 0;
+    part = slow ? "stream error case at the slow clk_core" : "stream error case";
+    claims[2 * group] = 1'b1;
+    claims[2 * group + 1] = 1'b1;
+    index = 0;
+    turn = 0;
+    done = 0;
+    while (targets[index] < corrupt_first && !(slow && done >= SLOW_PROBES)) begin
+      if (targets[index + 1] - targets[index] <= 16) begin
+        probe_pair(targets[index], targets[index + 1], group);
+        index += 2;
+      end else begin
+        probe_lone(targets[index], slow ? slow_patterns[turn % 4] : patterns[turn % 10], group);
+        turn++;
+        index++;
+      end
+      done++;
+    end
+
+    if (slow) begin
+      pulse_core_reset();
+      set_core_period(rated);
+      part = test_name;
+      return;
+    end
+    claims[6] = 1'b1;
+    claim_sweep = 1'b1;
+    claim_clears = 1'b1;
+    part = "corrupt slice";
+    probe_corrupt(corrupt_first, targets[targets.size() - 1]);
+    wait_words(out_count);
+    expect_quiet(300);
+    part = test_name;
+  endtask
+
+  // next single reserved header still to come
+  function automatic int next_single();
+    foreach (targets[index])
+      if (word_load_restart[targets[index] - 2] != restarts
+          && (index == 0 || targets[index] - targets[index - 1] > 16)
+          && (index + 1 == targets.size() || targets[index + 1] - targets[index] > 16))
+        return targets[index];
+    return -1;
+  endfunction
+
+  // STATUS access raised as a reset ends, with the clk_cfg edges to its acknowledge
+  task automatic status_access_now(input bit write, output int edges, output logic [31:0] value);
+    if (edge_time + cfg_period - $realtime < 1.0)
+      #(edge_time + cfg_period - $realtime + 1.0);
+    cfg_req = 1'b1;
+    cfg_write = write;
+    cfg_addr = ADDR_STATUS;
+    cfg_wdata = write ? STREAM_ERROR : $urandom;
+    edges = 0;
+    do begin
+      @(posedge clk_cfg);
+      #0.1;
+      edges++;
+    end while (cfg_ack !== 1'b1 && edges < 2 * CFG_RESET_EDGES + 2);
+    value = cfg_rdata;
+    if (cfg_ack === 1'b1)
+      log_status(write, write ? STREAM_ERROR : value);
+    @(negedge clk_cfg);
+    cfg_req = 1'b0;
+  endtask
+
+  // A reset alone meets the handshake of a reserved header: before the first
+  // synchronizer stage takes the request (phase 0), after the first or the
+  // second stage (1, 2), after the set window (3 for a core or link reset),
+  // and for the config reset at the first edge of the set window (3) and once
+  // the handshake is over (4). A STATUS read or write is raised as the reset
+  // ends, and the round after shows that a new reserved header sets the flag.
+  task automatic stream_error_across_reset(input int kind, input int phase, input bit write_first);
+    string names [3] = '{"rst_core_n", "rst_link_n", "rst_cfg_n"};
+    logic [31:0] value;
+    logic [31:0] expected;
+    real parse;
+    real request;
+    real first_edge;
+    real moment;
+    string seen;
+    string access;
+    int word;
+    int edges;
+    int header;
+    bit flag;
+
+    part = $sformatf("%s round, phase %0d", names[kind], phase);
+    pulse_core_reset();
+    link_stall = 0;
+    out_stall = 0;
+    commit_picture(0);
+    link_restart(1'b1);
+    output_restart();
+    cfg_write_register(ADDR_START, 32'h1);
+    status_clear_after(0.0, -1);
+    probe_lone(targets[0], 0, 2);
+
+    word = targets[1];
+    predict_parse(word, parse);
+    if (parse == 0.0) begin
+      fail($sformatf("%s round: no prediction for the reserved header at word %0d", names[kind], word));
+      return;
+    end
+    request = parse + core_period;
+    first_edge = edge_time + cfg_period * ($floor((request - edge_time) / cfg_period) + 1.0);
+    case (phase)
+      0: moment = first_edge - 2.0;
+      1: moment = first_edge + 1.0;
+      2: moment = first_edge + cfg_period + 1.0;
+      3: moment = first_edge + ((kind == 2) ? 2.0 : 4.0) * cfg_period + 1.0;
+      default: moment = first_edge + 6.0 * cfg_period + 1.0;
+    endcase
+    if (moment <= request)
+      moment = request + 0.5 * (first_edge - request);
+    if (moment <= $realtime) begin
+      fail($sformatf("%s round: the reset moment has passed", names[kind]));
+      return;
+    end
+    #(moment - $realtime);
+
+    case (kind)
+      0: rst_core_n = 1'b0;
+      1: rst_link_n = 1'b0;
+      default: rst_cfg_n = 1'b0;
+    endcase
+    if (kind == 2) begin
+      repeat (2) @(negedge clk_cfg);
+      rst_cfg_n = 1'b1;
+    end else begin
+      out_check = 1'b0;
+      link_restart(1'b0);
+      wait_core(20);
+      rst_core_n = 1'b1;
+      rst_link_n = 1'b1;
+    end
+
+    // access in the first clk_cfg cycle after the reset
+    status_access_now(write_first, edges, value);
+    if (edges != ((kind == 2) ? CFG_RESET_EDGES : 1))
+      fail($sformatf("STATUS access raised as %s ended acknowledged at clk_cfg edge %0d", names[kind], edges));
+    expected = (kind == 2) ? BUSY : (kind == 1) ? COMMITTED | LINK_RESET : COMMITTED;
+    if (!write_first && (value & (COMMITTED | BUSY | LINK_RESET)) !== expected)
+      fail($sformatf("STATUS %08h read as %s ended, %08h expected under mask %08h", value, names[kind], expected,
+                     COMMITTED | BUSY | LINK_RESET));
+
+    // event delivered or lost, read before the next header can set the flag
+    status_read_after(0.0, -1, 0, flag);
+    if (kind < 2)
+      expect_tag = (phase < 3 || write_first) ? 0 : 1;
+    else
+      expect_tag = (phase < 3) ? 1 : (phase == 4) ? 0 : -1;
+    status_read_after(0.0, -1, 0, flag);
+    expect_tag = -1;
+    header = find_header(restarts, word);
+    if (header < 0)
+      seen = "its word never reached the output";
+    else if (header_parse_most[header] == parse)
+      seen = "parse edge as predicted";
+    else
+      seen = $sformatf("parse edge %.1f ns off the prediction", header_parse_most[header] - parse);
+    access = write_first ? "write" : "read";
+    $display("%s %.1f ns after the request of the reserved header at word %0d (%s, STATUS %s first): STREAM_ERROR %0d after it",
+             names[kind], moment - request, word, seen, access, flag);
+    if (kind == 1)
+      cfg_write_register(ADDR_STATUS, LINK_RESET | STREAM_ERROR);
+    else
+      status_clear_after(0.0, -1);
+    status_read_after(0.0, -1, 0, flag);
+
+    // decoding went on through the config reset
+    if (kind == 2) begin
+      word = next_single();
+      if (word < 0)
+        fail("no reserved header left after the config reset");
+      else
+        probe_lone(word, 0, 2);
+    end
+  endtask
+
+  task automatic play_stream_error_resets();
+    int kinds [13] = '{0, 0, 0, 0, 1, 1, 1, 1, 2, 2, 2, 2, 2};
+    int phases [13] = '{0, 1, 2, 3, 0, 1, 2, 3, 0, 1, 2, 3, 4};
+    bit writes [13] = '{0, 1, 0, 1, 1, 0, 1, 0, 0, 0, 0, 1, 1};
+
+    load_case("stream_error", ERROR_CASES);
+    find_targets();
+    if (targets.size() < 4) begin
+      fail("the stream error case has too few reserved headers");
+      return;
+    end
+    claims[4] = 1'b1;
+    foreach (kinds[index])
+      stream_error_across_reset(kinds[index], phases[index], writes[index]);
+    pulse_core_reset();
+    part = test_name;
+  endtask
+
   // runs
   task automatic test_workload();
     real figure;
@@ -793,6 +1885,9 @@
         fail($sformatf("%.3f core cycles per block in the steady state, at most 4.0 allowed", figure));
     end
     expect_quiet(200);
+
+    // the case has reserved headers in mid-traffic
+    status_check(32'h0, 32'h0, 1'b1);
   endtask
 
   task automatic test_stalls();
@@ -865,6 +1960,10 @@
     power_on(1'b0);
     run_case("headers", 25, 25);
     expect_quiet(200);
+    status_check(32'h0, 32'h0, 1'b1);
+
+    play_stream_error(1'b0);
+    play_stream_error(1'b1);
   endtask
 
   task automatic test_resets();
@@ -1019,6 +2118,8 @@
       held_commit_across_config_reset(commit_offsets[index], waiting);
     if (waiting == 0)
       fail("no config reset came while a COMMIT write was held");
+
+    play_stream_error_resets();
   endtask
 
   task automatic test_registers();
@@ -1034,12 +2135,16 @@
     cfg_read_check(ADDR_FILL_TARGET, 32'h10);
     cfg_read_check(ADDR_COMMIT, 32'h0);
     cfg_read_check(ADDR_START, 32'h0);
-    cfg_read_check(ADDR_STATUS, 32'h0);
+    status_check(32'h0, 32'hFFFF_FFFF, 1'b0);
+    cfg_read_check(ADDR_REVISION, RELEASE_ID);
 
     // requests held high after their acknowledge
     cfg_access(1'b0, ADDR_ID, $urandom, value, 3);
     if (value !== BLOCK_ID)
       fail($sformatf("held read of ID gave %08h", value));
+    cfg_access(1'b0, ADDR_REVISION, $urandom, value, 3);
+    if (value !== RELEASE_ID)
+      fail($sformatf("held read of REVISION gave %08h", value));
     cfg_access(1'b1, ADDR_SLICE_BLOCKS, 32'h0000_0042, value, 2);
     cfg_read_check(ADDR_SLICE_BLOCKS, 32'h0000_0042);
 
@@ -1056,6 +2161,11 @@
     // read-only and write-only registers
     cfg_write_register(ADDR_ID, 32'h0);
     cfg_read_check(ADDR_ID, BLOCK_ID);
+    cfg_write_register(ADDR_REVISION, 32'h0);
+    cfg_read_check(ADDR_REVISION, RELEASE_ID);
+    cfg_write_register(ADDR_REVISION, 32'hFFFF_FFFF);
+    cfg_read_check(ADDR_REVISION, RELEASE_ID);
+    cfg_read_check(ADDR_ID, BLOCK_ID);
     cfg_write_register(ADDR_STATUS, 32'hFFFF_FFFF);
     cfg_read_check(ADDR_STATUS, 32'h0);
 
@@ -1063,12 +2173,13 @@
     cfg_write_register(ADDR_SLICE_BLOCKS, 32'h0000_1234);
     cfg_write_register(ADDR_PICTURE_SLICES, 32'h0000_00A5);
     cfg_write_register(ADDR_FILL_TARGET, 32'h0000_0155);
-    unmapped = '{16'h001C, 16'h0020, 16'h0040, 16'h0104, 16'h100C, 16'h8004, 16'h8010, 16'hFFFC};
+    unmapped = '{16'h0024, 16'h0020, 16'h0040, 16'h0104, 16'h100C, 16'h8004, 16'h8010, 16'hFFFC};
     foreach (unmapped[index]) begin
       cfg_write_register(unmapped[index], 32'hFFFF_FFFF);
       cfg_read_check(unmapped[index], 32'h0);
     end
     cfg_read_check(ADDR_ID, BLOCK_ID);
+    cfg_read_check(ADDR_REVISION, RELEASE_ID);
     cfg_read_check(ADDR_SLICE_BLOCKS, 32'h0000_1234);
     cfg_read_check(ADDR_PICTURE_SLICES, 32'h0000_00A5);
     cfg_read_check(ADDR_FILL_TARGET, 32'h0000_0155);
@@ -1137,12 +2248,43 @@
     // wait for the previous acknowledge to fall before it asks again, whatever the
     // clock ratio, or the register file never sees a new request.
     cfg_period = SLOW_CFG_PERIOD;
+    note_clock_change();
     play_short_slices(0, 0);
     cfg_period = CFG_PERIOD;
+    note_clock_change();
     repeat (4) @(negedge clk_cfg);
     cfg_read_check(ADDR_STATUS, COMMITTED | BUSY);
 
     play_commit_sweep();
+
+    // STREAM_ERROR and LINK_RESET cleared together and alone; a link reset
+    // keeps STREAM_ERROR
+    part = "STATUS clears";
+    status_check(COMMITTED | BUSY, 32'hFFFF_FFFF, 1'b1);
+    pulse_link_reset();
+    status_check(COMMITTED | LINK_RESET, 32'hFFFF_FFFF, 1'b1);
+    cfg_write_register(ADDR_STATUS, LINK_RESET);
+    status_check(COMMITTED, 32'hFFFF_FFFF, 1'b1);
+    pulse_link_reset();
+    cfg_write_register(ADDR_STATUS, STREAM_ERROR);
+    status_check(COMMITTED | LINK_RESET, 32'hFFFF_FFFF, 1'b0);
+    pulse_core_reset();
+    run_case("reset_core", 0, 0);
+    expect_quiet(300);
+    status_check(COMMITTED | BUSY | LINK_RESET, 32'hFFFF_FFFF, 1'b1);
+    cfg_write_register(ADDR_STATUS, LINK_RESET | STREAM_ERROR);
+    status_check(COMMITTED | BUSY, 32'hFFFF_FFFF, 1'b0);
+  endtask
+
+  task automatic pulse_link_reset();
+    @(negedge clk_link);
+    rst_link_n = 1'b0;
+    out_check = 1'b0;
+    link_restart(1'b0);
+    repeat (4) @(negedge clk_cfg);
+    @(negedge clk_link);
+    rst_link_n = 1'b1;
+    repeat (4) @(negedge clk_cfg);
   endtask
 
   // Each picture boundary gets a COMMIT of the same set P at a swept offset from
@@ -1865,6 +3007,7 @@
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
     $display("test %s, clk_core period %.3f ns, clk_link period %.3f ns", test_name, core_period, link_period);
+    part = test_name;
 
     case (test_name)
       "workload": test_workload();
@@ -1890,6 +3033,7 @@
                reset_acks, reset_least, reset_most, reset_least_cycles, reset_most_cycles);
     if (request_acks + reset_acks == 0)
       fail("no START acknowledge was held to its bounds");
+    judge_stream_error();
 
     $display("test %s: %0d words checked, %0d errors, %0d core cycles", test_name, out_index, errors, core_cycle);
     if (errors == 0)
