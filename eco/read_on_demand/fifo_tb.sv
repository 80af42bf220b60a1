`timescale 1ns/1ps

module fifo_tb;

  localparam real PERIOD = 6.666;
  localparam int DEPTH = 256;
  localparam int PHASES = 8;
  localparam int REPORT_LIMIT = 6;
  localparam int RANDOM_CYCLES = 20000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic flush = 1'b0;
  logic wr_en = 1'b0;
  logic [63:0] wr_data = '0;
  logic rd_ready;
  logic rd_req = 1'b0;
  logic rd_valid;
  logic [63:0] rd_data;

  substream_fifo dut (
    .clk(clk),
    .rst_n(rst_n),
    .flush(flush),
    .wr_en(wr_en),
    .wr_data(wr_data),
    .rd_ready(rd_ready),
    .rd_req(rd_req),
    .rd_valid(rd_valid),
    .rd_data(rd_data)
  );

  // port B pins of both macros
  wire lo_men = dut.u_sram_lo.u_macro.B_MEN;
  wire lo_ren = dut.u_sram_lo.u_macro.B_REN;
  wire [7:0] lo_addr = dut.u_sram_lo.u_macro.B_ADDR;
  wire [31:0] lo_dout = dut.u_sram_lo.u_macro.B_DOUT;
  wire hi_men = dut.u_sram_hi.u_macro.B_MEN;
  wire hi_ren = dut.u_sram_hi.u_macro.B_REN;
  wire [7:0] hi_addr = dut.u_sram_hi.u_macro.B_ADDR;
  wire [31:0] hi_dout = dut.u_sram_hi.u_macro.B_DOUT;

  always #(PERIOD / 2.0) clk = ~clk;

  // reference model
  logic [63:0] queue[$];
  logic [7:0] read_pointer = '0;
  bit head_read = 1'b0;
  bit stage1_valid = 1'b0;
  bit stage2_valid = 1'b0;
  logic [63:0] stage1_word = '0;
  logic [63:0] stage2_word = '0;

  string phase_name = "reset";
  int phase_reads = 0;
  int phase_takes = 0;
  int phase_errors = 0;
  int total_reads = 0;
  int total_takes = 0;
  int total_errors = 0;
  int phases_run = 0;
  int phases_passed = 0;

  int unsigned random_state = 32'h2f6e_1c35;
  logic [31:0] serial = 32'd1;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    return (next_random() % 100) < percent;
  endfunction

  function automatic void report(string message);
    phase_errors++;
    total_errors++;
    if (phase_errors <= REPORT_LIMIT) begin
      $display("ERROR %s at %0.3f ns: %s", phase_name, $realtime, message);
    end
  endfunction

  // model step at each edge
  // Every check reads the values of the cycle that the edge ends, because the
  // block updates its registers at the same edge through nonblocking writes.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue.delete();
      read_pointer = '0;
      head_read = 1'b0;
      stage1_valid = 1'b0;
      stage2_valid = 1'b0;
    end else begin
      check_edge();
    end
  end

  function automatic void check_edge();
    bit read;
    bit take;
    bit write;
    logic [63:0] word;

    if ($isunknown({rd_ready, rd_valid, lo_men, lo_ren, hi_men, hi_ren})) begin
      report($sformatf("unknown control: rd_ready %b rd_valid %b B_MEN %b%b B_REN %b%b",
                       rd_ready, rd_valid, lo_men, hi_men, lo_ren, hi_ren));
    end
    if (lo_men !== hi_men || lo_ren !== hi_ren || (lo_men && lo_addr !== hi_addr)) begin
      report($sformatf("macros disagree: B_MEN %b/%b B_REN %b/%b B_ADDR %0d/%0d",
                       lo_men, hi_men, lo_ren, hi_ren, lo_addr, hi_addr));
    end
    if (lo_men !== lo_ren) begin
      report($sformatf("B_MEN %b and B_REN %b differ", lo_men, lo_ren));
    end

    // driver protocol
    if (rd_req && !rd_ready) begin
      report("rd_req without rd_ready");
    end
    if (wr_en && !flush && queue.size() >= DEPTH) begin
      report("write to a full FIFO");
    end

    // ready and output
    if (rd_ready !== (queue.size() != 0)) begin
      report($sformatf("rd_ready %b with %0d words waiting", rd_ready, queue.size()));
    end
    if (stage2_valid) begin
      if (rd_valid !== 1'b1) begin
        report($sformatf("word %h taken two cycles ago, rd_valid %b", stage2_word, rd_valid));
      end else if (rd_data !== stage2_word) begin
        report($sformatf("rd_data %h, expected %h", rd_data, stage2_word));
      end
    end else if (rd_valid !== 1'b0) begin
      report($sformatf("rd_valid %b with no take two cycles ago (rd_data %h)", rd_valid, rd_data));
    end

    // port B read rule
    read = lo_men === 1'b1 && lo_ren === 1'b1;
    if (read) begin
      phase_reads++;
      total_reads++;
      if (queue.size() == 0) begin
        report($sformatf("read of address %0d while the FIFO is empty", lo_addr));
      end else if (lo_addr !== read_pointer) begin
        report($sformatf("read of address %0d, the read pointer is %0d", lo_addr, read_pointer));
      end else if (head_read) begin
        report($sformatf("second read of address %0d without a take", lo_addr));
      end else begin
        head_read = 1'b1;
      end
    end

    // take, write and flush
    take = rd_req === 1'b1 && !flush && queue.size() != 0;
    write = wr_en === 1'b1 && !flush;
    stage2_valid = stage1_valid;
    stage2_word = stage1_word;
    stage1_valid = 1'b0;
    if (take) begin
      phase_takes++;
      total_takes++;
      if (!head_read) begin
        report($sformatf("word at address %0d taken with no read since it reached the read pointer",
                         read_pointer));
      end
      word = queue.pop_front();
      read_pointer = read_pointer + 8'd1;
      head_read = 1'b0;
      stage1_valid = 1'b1;
      stage1_word = word;
    end
    if (write) begin
      queue.push_back(wr_data);
    end
    if (flush === 1'b1) begin
      queue.delete();
      read_pointer = '0;
      head_read = 1'b0;
      stage2_valid = 1'b0;
    end
  endfunction

  // one cycle of the writer and the window
  task automatic drive(input bit write, input bit take, input bit clear = 1'b0);
    @(negedge clk);
    wr_en = write && queue.size() < DEPTH;
    wr_data = {serial, next_random()};
    if (wr_en) begin
      serial = serial + 32'd1;
    end
    rd_req = take && rd_ready === 1'b1;
    flush = clear;
  endtask

  // The values are drawn in statements of their own because simulators may
  // evaluate task arguments in any order, and the sequence must not depend on it.
  task automatic drive_random(input int write_percent, input int take_percent, input int flush_period = 0);
    bit write;
    bit take;
    bit clear;
    write = chance(write_percent);
    take = chance(take_percent);
    clear = flush_period != 0 && next_random() % flush_period == 0;
    drive(write, take, clear);
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) drive(1'b0, 1'b0);
  endtask

  task automatic fill(input int words);
    repeat (words) drive(1'b1, 1'b0);
  endtask

  task automatic drain(input int take_percent);
    int guard;
    guard = 0;
    while (queue.size() != 0 && guard < 100 * DEPTH) begin
      drive(1'b0, chance(take_percent));
      guard++;
    end
    if (queue.size() != 0) begin
      report($sformatf("%0d words still waiting after %0d cycles of takes", queue.size(), guard));
    end
    idle(3);
  endtask

  // Release the reset in the middle of a cycle and write in that cycle, so
  // that the first edge after the reset already carries an access.
  task automatic reset_pulse(input int edges, input bit first_write);
    @(negedge clk);
    wr_en = 1'b0;
    rd_req = 1'b0;
    flush = 1'b0;
    #(PERIOD / 4.0);
    rst_n = 1'b0;
    repeat (edges) @(posedge clk);
    @(negedge clk);
    #(PERIOD / 4.0);
    rst_n = 1'b1;
    wr_en = first_write;
    wr_data = {serial, next_random()};
    if (first_write) begin
      serial = serial + 32'd1;
    end
  endtask

  task automatic begin_phase(string name);
    phase_name = name;
    phase_reads = 0;
    phase_takes = 0;
    phase_errors = 0;
  endtask

  task automatic end_phase();
    drain(100);
    if (stage1_valid || stage2_valid) begin
      report("takes still in flight at the end of the phase");
    end
    if (phase_takes == 0) begin
      report("no word was taken");
    end
    phases_run++;
    if (phase_errors == 0) begin
      phases_passed++;
    end
    $display("phase %s: %s reads %0d takes %0d errors %0d", phase_name,
             phase_errors == 0 ? "PASS" : "FAIL", phase_reads, phase_takes, phase_errors);
  endtask

  // scenarios
  task automatic power_up();
    begin_phase("power_up");
    if (!$isunknown(lo_dout) || !$isunknown(hi_dout)) begin
      report($sformatf("B_DOUT %h %h is known before the first read", hi_dout, lo_dout));
    end
    reset_pulse(2, 1'b1);
    drive(1'b0, 1'b1);
    idle(2);
    fill(1);
    idle(5);
    drive(1'b0, 1'b1);
    idle(3);
    fill(3);
    drain(100);
    end_phase();
  endtask

  task automatic drain_and_refill();
    int sizes[8] = '{1, 2, 3, 7, 31, 100, 255, 256};
    int take_percents[4] = '{100, 60, 25, 8};
    begin_phase("drain_refill");
    for (int round = 0; round < 3; round++) begin
      foreach (sizes[i]) begin
        while (queue.size() < sizes[i]) begin
          drive(chance(70), 1'b0);
        end
        drain(take_percents[(i + round) % 4]);
        if (round == 1) begin
          idle(next_random() % 4);
        end
      end
    end
    end_phase();
  endtask

  // The write lands offset cycles after the last of the waiting words is
  // taken. With chase set the window takes the new word at its first chance.
  task automatic write_at_empty_edge();
    begin_phase("write_at_empty_edge");
    for (int words = 1; words <= 3; words++) begin
      for (int wait_cycles = 0; wait_cycles <= 3; wait_cycles += 3) begin
        for (int offset = -2; offset <= 2; offset++) begin
          for (int chase = 0; chase <= 1; chase++) begin
            int write_cycle;
            int first;
            write_cycle = words - 1 + offset;
            first = write_cycle < 0 ? write_cycle : 0;
            fill(words);
            idle(wait_cycles);
            for (int k = first; k <= words + 3; k++) begin
              drive(k == write_cycle, (k >= 0 && k < words) || (chase == 1 && k >= words));
            end
            drain(100);
          end
        end
      end
    end
    end_phase();
  endtask

  task automatic flush_with_arrival();
    int sizes[4] = '{0, 1, 2, 4};
    begin_phase("flush_with_arrival");
    foreach (sizes[i]) begin
      for (int wait_cycles = 0; wait_cycles <= 3; wait_cycles += 3) begin
        for (int case_bits = 0; case_bits < 8; case_bits++) begin
          bit flush_write;
          bit next_write;
          bit take_before;
          flush_write = case_bits[0];
          next_write = case_bits[1];
          take_before = case_bits[2];
          fill(sizes[i]);
          idle(wait_cycles);
          if (take_before) begin
            drive(1'b0, 1'b1);
          end
          drive(flush_write, 1'b0, 1'b1);
          drive(next_write, 1'b0);
          idle(wait_cycles);
          drive(1'b1, 1'b1);
          drive(1'b1, 1'b1);
          drain(100);
        end
      end
    end
    end_phase();
  endtask

  // resets land after a take, over a word that has waited, and just after a write
  task automatic link_reset();
    begin_phase("link_reset");
    for (int round = 0; round < 12; round++) begin
      repeat (20 + next_random() % 30) begin
        drive_random(60, 40);
      end
      case (round % 3)
        0: drive(1'b1, 1'b1);
        1: begin
          fill(2);
          idle(4);
        end
        default: fill(1);
      endcase
      reset_pulse(1 + round % 3, round % 4 != 3);
      repeat (20) begin
        drive_random(60, 50);
      end
      drain(50);
    end
    end_phase();
  endtask

  task automatic back_to_back();
    begin_phase("back_to_back");
    fill(16);
    repeat (300) begin
      drive(1'b1, 1'b1);
    end
    drain(100);
    repeat (200) begin
      drive(1'b1, 1'b1);
    end
    drain(100);
    fill(40);
    drain(100);
    end_phase();
  endtask

  task automatic held_take();
    int waits[7] = '{1, 2, 3, 5, 8, 13, 40};
    begin_phase("held_take");
    foreach (waits[i]) begin
      fill(1);
      idle(waits[i]);
      drive(1'b0, 1'b1);
      idle(2);
    end
    foreach (waits[i]) begin
      fill(3);
      idle(waits[i]);
      drive(1'b0, 1'b1);
      idle(waits[i]);
      drive(1'b1, 1'b1);
      idle(waits[i]);
      drain(100);
    end
    end_phase();
  endtask

  task automatic random_traffic();
    int write_percent;
    int take_percent;
    begin_phase("random");
    write_percent = 50;
    take_percent = 50;
    for (int cycle = 0; cycle < RANDOM_CYCLES; cycle++) begin
      if (cycle % 500 == 0) begin
        write_percent = 5 + next_random() % 95;
        take_percent = 5 + next_random() % 96;
      end
      drive_random(write_percent, take_percent, 300);
    end
    end_phase();
  endtask

  initial begin
    power_up();
    drain_and_refill();
    write_at_empty_edge();
    flush_with_arrival();
    link_reset();
    back_to_back();
    held_take();
    random_traffic();

    $display("reads %0d takes %0d", total_reads, total_takes);
    if (phases_run == PHASES && phases_passed == PHASES && total_errors == 0 && total_takes > 0) begin
      $display("FIFO TEST PASS");
      $finish;
    end
    $display("FIFO TEST FAIL: %0d of %0d phases passed, %0d errors", phases_passed, PHASES, total_errors);
    $fatal(1, "FIFO TEST FAIL");
  end

  // a hang in a phase ends the run as a failure
  initial begin
    #(PERIOD * 200000);
    $display("ERROR %s: the test did not end", phase_name);
    $display("FIFO TEST FAIL: time-out");
    $fatal(1, "FIFO TEST FAIL");
  end

endmodule
